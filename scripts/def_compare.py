#!/usr/bin/env python3
# ============================================================================
# def_compare.py
# Cells and net wiring that differ between two DEFs
# ============================================================================

"""Compare two DEF files: components (added, removed, moved) and net routing."""
import re, sys

def sections(path):
    comps, nets, special = {}, {}, {}
    section = None
    entry = []
    with open(path) as f:
        for line in f:
            s = line.strip()
            if section is None:
                m = re.match(r'^(COMPONENTS|NETS|SPECIALNETS)\s+\d+\s*;', s)
                if m:
                    section = m.group(1); entry = []
                continue
            if s.startswith('END ' + section):
                section = None; continue
            entry.append(s)
            if s.endswith(';'):
                text = ' '.join(entry); entry = []
                m = re.match(r'^-\s+(\S+)\s+(.*);$', text)
                if not m:
                    raise SystemExit(f'unparsed {section} entry in {path}: {text[:120]}')
                name, body = m.group(1), m.group(2)
                if section == 'COMPONENTS':
                    parts = body.split(None, 1)
                    comps[name] = (parts[0], parts[1] if len(parts) > 1 else '')
                else:
                    conn_end = body.find('+')
                    conns = body if conn_end < 0 else body[:conn_end]
                    route = '' if conn_end < 0 else body[conn_end:]
                    segs = sorted(x.strip() for x in re.split(r'\bNEW\b', re.sub(r'\+\s*(ROUTED|FIXED|COVER)', 'NEW', route)) if x.strip())
                    pins = sorted(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', conns))
                    (nets if section == 'NETS' else special)[name] = (pins, segs)
    return comps, nets, special

a_comps, a_nets, a_special = sections(sys.argv[1])
b_comps, b_nets, b_special = sections(sys.argv[2])
if not a_comps or not a_nets or not b_comps or not b_nets:
    raise SystemExit('empty COMPONENTS or NETS section')

fill = lambda master: master.startswith(('FILLER', 'DECAP'))
added = [n for n in b_comps if n not in a_comps]
removed = [n for n in a_comps if n not in b_comps]
place = lambda c: (c[0], re.search(r'\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)', c[1]).groups())
moved = [n for n in a_comps if n in b_comps and place(a_comps[n]) != place(b_comps[n])]
other = [n for n in a_comps if n in b_comps and n not in moved and a_comps[n] != b_comps[n]]
print(f'components: start {len(a_comps)}, result {len(b_comps)}')
print(f'  added {len(added)} ({sum(1 for n in added if fill(b_comps[n][0]))} fill), '
      f'removed {len(removed)} ({sum(1 for n in removed if fill(a_comps[n][0]))} fill), '
      f'changed master or place {len(moved)}, other attributes {len(other)}')
for n in sorted(added):
    if not fill(b_comps[n][0]): print('  + ', n, *b_comps[n])
for n in sorted(removed):
    if not fill(a_comps[n][0]): print('  - ', n, *a_comps[n])
for n in sorted(moved):
    print('  ~ ', n, a_comps[n], '->', b_comps[n])

new_nets = [n for n in b_nets if n not in a_nets]
gone_nets = [n for n in a_nets if n not in b_nets]
pins_changed = [n for n in a_nets if n in b_nets and a_nets[n][0] != b_nets[n][0]]
rerouted = [n for n in a_nets if n in b_nets and a_nets[n][1] != b_nets[n][1]]
print(f'nets: start {len(a_nets)}, result {len(b_nets)}, new {len(new_nets)}, removed {len(gone_nets)}, '
      f'pins changed {len(pins_changed)}')
print(f'nets of the start whose routing differs: {len(rerouted)} '
      f'({len([n for n in rerouted if n in pins_changed])} with changed pins, '
      f'{len([n for n in rerouted if n not in pins_changed])} neighbours)')
for n in sorted(rerouted):
    print('  r ', n, 'pins' if n in pins_changed else 'neighbour',
          f'{len(a_nets[n][1])} -> {len(b_nets[n][1])} segments')
sp = [n for n in a_special if n in b_special and a_special[n][1] != b_special[n][1]]
print(f'special nets whose wiring differs: {len(sp)}')
