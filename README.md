# dfdiv

dfdiv is a decimal floating-point divide and square-root unit, hardened as an
ASAP7 macro for 1.175 GHz (851 ps). It takes IEEE 754-2008 decimal64 and
decimal128 operands in DPD encoding and returns bit-exact results with
preferred exponents, subnormals, the five flags and eight rounding modes. A
Newton-Raphson reciprocal (or inverse square root) from a piecewise-linear
seed in twelve 64x21 SRAMs runs on a shared BCD multiplier array that retires
16 multiplier digits a pass. One operation is in flight at a time.

<img src="doc/figures/layout_release16.png" width="300" alt="final layout of releases 1.6 and 1.7, standard cells coloured by unit">

The picture shows the final layout of releases 1.6 and 1.7 (layout run 31,
100.98 x 151.47 um) with its standard cells coloured by unit: unpack blue, seed orange, multiplier
array green, correction and rounding red, pack purple, sequencer yellow,
register port teal, issue and result registers pink, and the flow's buffers
grey (`make picture`). The twelve SRAMs stand in mirrored pairs along the
north edge, the issue pins lie on the west edge, the result pins on the east
edge and the register port, `rst_n` and the scan pins on the south edge.
Synthesis flattens the design, so most gates take the unit of their netlist
neighbours. The pictures of releases 1.1 to 1.5 stay in `doc/figures`.

## Releases

Each release is a commit. `make signoff` builds release 1.7 from the
sources, from synthesis to the final layout, runs every check of the
project on that layout, its views and its netlist, and then runs the
sign-off command with `signoff/dfdiv.toml`. Release 1.7 has the RTL,
constraints and flow of release 1.6, so its layout is release 1.6's
(layout run 31). It is judged with the locked bench of release 1.6's
reset rule, and the Interface (section Resets) states a limit on a
register requester that withdraws its request when `reg_rst_n` falls.
Release 1.6 made `reg_ack` and `reg_rdata` come from `reg_clk` flops alone,
so that a read that completes carries its whole word whatever the phase of
a reset pin, put `rst_n` back on the south edge and gave the Liberty models
the functional arcs of the reset pins.

Releases 1.0 to 1.6 rebuild by checkout: `git checkout COMMIT && make
signoff` rebuilds their layouts from an empty build folder. The lock holds
the bench of release 1.7 and the exceptions vectors of release 1.5, so the
lock check fails at the commits of releases 1.0 to 1.6 on
`tb/dfdiv_tb.sv`, and for releases 1.0 to 1.4 on
`tests/cases/exceptions.vec` too. `eco/` keeps the two patches as the
record of releases 1.2 and 1.3, outside the build and CI; their make
targets run at commits `fdc7e07` and `c1cb945`. Releases 1.4 to 1.7 have no
ECO.

| Release | Commit | Change | Fresh-clone `make signoff` |
|---|---|---|---|
| 1.7 | `fe7c0fd` | release 1.6's RTL and layout, judged with the locked bench of its reset rule; limit on a request after a fall of `reg_rst_n`; proof of mutant 110 | SIGNOFF PASS: 28 checks passed, 6 not applicable, in 74 minutes (`runs/release.rst`) |
| 1.6 | `aeca224` | `reg_ack` and `reg_rdata` from `reg_clk` flops alone; `rst_n` on the south edge with a lead of 1,000 ps; reset arcs of the models through the clears; slew guard in recovery | SIGNOFF OPEN: 24 checks passed; bench, coverage, mutants and gatesim open on the rows of `tb/pending` (the locked bench of the time); 6 not applicable; in 68 minutes (`runs/release.rst`); the lock check now fails there |
| 1.5 | `f89e1c9` | exact subnormal quotients held at Etiny; reset pins bounded to the handshake outputs, `rst_n` beside `issue_ready`; outline at 63 %; `make signoff` runs every own check | SIGNOFF PASS, 29 checks passed (record 19 of 19 equal to run 13), 5 not applicable, in 70 minutes (`runs/release.rst`); the lock check now fails there |
| 1.4 | `2a8ee2d` | release 1.3's function from the rolled-up sources, laid out again behind release 1.3's abstract: clock gates for enable registers, threshold recovery, scan chains stitched along the clock leaves; standard-cell power 25.6% lower | SIGNOFF PASS, 29 checks passed (record 19 of 19 equal to run 11), 5 not applicable, in 84 minutes (`runs/release.rst`); the lock check now fails there |
| 1.3 | `c1cb945` | issue and register handshake outputs held low over the whole reset span; coupling at asynchronous set and reset pins cured; as an ECO on release 1.2 | SIGNOFF PASS, 30 checks passed (record 18 of 18 equal to run 10), 4 not applicable (`runs/release.rst`); the lock check now fails there |
| 1.2 | `fdc7e07` | register-port handshake re-linked by a toggled flush tag after either reset, as an ECO on release 1.1 | SIGNOFF PASS, 30 checks passed, 4 not applicable; the lock check now fails there |
| 1.1 | `452c236` | clock trees re-centred over a clock slew of 10 to 50 ps at the pins | SIGNOFF PASS, 28 checks passed, 6 not applicable; the lock check now fails there |
| 1.0 | `4a16212` | first release | SIGNOFF PASS, 29 checks passed, 5 not applicable; the lock check now fails there |

## Targets and results

The table below compares the specification's targets with release 1.7
and release 1.5 (commit `f89e1c9`). Release 1.7's layout is release 1.6's
(layout run 31). Its sign-off figures come from whole run 18
(`runs/release17.rst`, section 3), `make signoff` in a fresh clone of the
release commit, which rebuilt layout run 31 byte for byte; they equal
those of whole run 16 on release 1.6. Its figures of the project's checks
come from the same run. Release 1.5's come from whole run 13.

| Target | Specification | Release 1.5 | Release 1.7 | Source (1.7) |
|---|---|---|---|---|
| Setup, mode func | 851 ps at SS; +10 ps from release 1.4 | +18.5 ps | +18.7 ps; TNS 0 | run 18, slack and goals |
| Hold, every mode | 0 ps or more at SS, TT, FF | +12.4 ps (FF) | +12.8 ps (FF) | run 18, slack |
| Slew and capacitance | Liberty limits at every corner | 0 pins over | 0 pins over | run 18, electrical |
| Decimal128 divide latency | at most 90 cycles | 70 cycles | 70 cycles | run 18, goals |
| Decimal128 square-root latency | reported | 99 cycles | 99 cycles | run 18, bench |
| Synthesized cells | at most 130,000 | 63,149, 12 SRAMs | 62,644, 12 SRAMs | run 18, size |
| Die area | at most 15,625 um2 | 15,459 um2 (101.52 x 152.28 um) | 15,295 um2 (100.98 x 151.47 um) | run 18, goals |
| Starting utilization | 63 %, height 1.5 times the width | 62.76 % | 63.07 %, within the check's band of 1 % | `make check-floorplan` |
| Pin edges | issue, kill and clock west; result east; register port, reset and scan south | `rst_n` on the west edge | every pin on its required edge; `rst_n` in its place on the south edge | `make check-floorplan`, `make check-pins` |
| Abstract | pins in the order and on the edges of the Interface | outline 0.54 um narrower and 0.81 um lower than release 1.3's, `rst_n` moved | outline 1.08 um narrower and 1.62 um lower than release 1.3's; names, order, layers, sizes and edges kept | `make check-abstract` |
| Operand-A / result pin alignment | one track for every bit | 128 of 128 at 0.000 um | 128 of 128 at 0.000 um | `make check-pins` |
| Clock insertion delay | 300 to 380 ps at SS for a pin slew of 10 to 50 ps (built to 305 to 375 ps) | clk 311.6 to 360.2 ps, reg_clk 310.7 to 330.9 ps | clk 319.7 to 370.0 ps, reg_clk 348.5 to 368.0 ps | `make check-clocks` |
| Clock skew | within 60 ps at SS and FF | clk 25.7 / 16.0 ps, reg_clk 4.1 / 4.1 ps | clk 25.9 / 18.5 ps, reg_clk 3.5 / 3.2 ps | `make check-clocks` |
| Port registers | within 30 ps of the mean | 9.3 ps (own check), 8.3 ps (sign-off) | 10.3 ps (own check), 12.0 ps (sign-off) | `make check-clocks`, run 18 |
| Register port under a reset | a read that completes carries its data; no access acknowledged once the domain has seen a reset | bits of `reg_rdata` could read zero (R8-1) | `reg_ack` and `reg_rdata` from `reg_clk` flops alone: no path from either reset pin; a requester that withdraws its request at a fall of `reg_rst_n` raises no new one before the fourth `reg_clk` edge (stated limit) | `make check-resets`; bench, run 18 |
| `rst_n` to `issue_ready` | `issue_ready` low at an edge that the fall leads by the lead | 295.9 ps against 348.0 ps (lead 800 ps) | 463.5 ps against 548.0 ps (lead 1,000 ps) | `make check-resets` |
| SLVT share | at most 32% of cells; 25% from release 1.4 | 12.6% of the synthesis, 10.0% of the final cells | 10.6% of the synthesis, 10.6% of the final cells | `scripts/vt_share.py`, recovery log |
| Standard-cell area | below release 1.3's (9,451.4 um2) | 9,205.4 um2 | 9,179.5 um2 | run 18, goals |
| Static IR drop | 2% per rail, SRAMs at 1.5 mW | 1.27% | 1.28% | run 18, ir |
| Power | reported | 28.92 mW at TT in the workload run (estimate: typical-only SRAM view) | 29.28 mW at TT in the workload run (estimate: typical-only SRAM view) | run 18, power |
| Standard-cell power | 10% below release 1.3's 12.799 mW (11.519 mW) | 9.329 mW | 9.694 mW | run 18, goals; `make report-power` |
| Liberty arcs against flat timing | within 10 ps at SS, TT, FF | worst -1.43 ps (FF), reset arcs through the bypass | worst -1.41 ps (FF), reset arcs through the clears | `make check-arcs` |
| Reset pulse | at least 0.5 ns | pass | pass: 7 of 7 overlap and short-reset runs; the short-reset trials of the bench's `reg_reset` and `reset_overlap` runs pass on the RTL and both netlists | CI step reset-overlap; bench and gatesim, run 18 |
| Coupling at set and reset pins | no net flagged by the repair's check | 0 of 23 flagged | 0 of 30 flagged | `make coupling` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, 6 not applicable | SIGNOFF PASS, 28 checks passed, 6 not applicable | run 18 |

The figures that the sign-off command records are in `runs/signoff.csv`
(row `dfdiv` for release 1.7, written by whole run 18; the rows
`dfdiv-eco` and `dfdiv-eco2` are those of releases 1.2 and 1.3).

## Power

Power is given at TT over the workload window of the sign-off run
(`make report-power`). The breakdowns by class of releases 1.3 to 1.5 are
in `runs/power_release13.txt` to `runs/power_release15.txt`, and that of
releases 1.6 and 1.7, which share a layout, in `runs/power_release16.txt`.

| Class | Release 1.5, mW | Releases 1.6 and 1.7, mW |
|---|---|---|
| Clock tree buffers and trunks | 2.166 (317) | 2.555 (454) |
| Clock gates | 0.286 (163 gates) | 0.259 (163 gates) |
| Register clock pins | 1.849 | 1.853 |
| Registers, rest | 0.880 | 0.895 |
| Combinational logic | 3.380 | 3.345 |
| Hold buffers | 0.014 (1,705) | 0.015 (1,531) |
| Setup repair buffers and logic | 0.748 (5,628) | 0.765 (5,616) |
| Port buffers | 0.007 | 0.008 |
| **Standard cells** | **9.329** | **9.694** |
| Leakage at TT, SS, FF | 0.095, 0.686, 0.060 | 0.099, 0.706, 0.062 |
| SRAMs (Liberty and stated) | 19.590 | 19.590 |
| **Total** | **28.920** | **29.285** |

The breakdown adds up to the sign-off figure of whole run 15 within 0.001 %
(whole runs 16 to 18 gave the same figures).
The clock trees of release 1.6 took 137 more buffers than release 1.5's,
and their 0.389 mW more exceed the rise of the standard cells as a whole
(0.365 mW).

## Status

Release 1.7 is signed off. Whole run 18, `make signoff` with `--record` in
a fresh clone of the release commit `fe7c0fd` beside the lock, with empty
build and home folders, rebuilt layout run 31 byte for byte (DEF and
synthesized netlist), passed every project check and ended SIGNOFF PASS:
28 checks passed and 6 were not applicable (frozen, antenna, rebuilt,
levels, faults, and record, which the run wrote). `tb/pending` holds only
the project's 'tool:' row (see Open), which names no check of the sign-off
command. Later commits change documents and records only.

Closed in release 1.7:

- The lock's new bench asserts release 1.6's reset rule at the register
  port. With it the bench, gate-level, coverage and mutant checks pass on
  release 1.6's RTL and layout, from random power-up states too, and the
  seven overlap and short-reset runs of continuous integration pass; no
  row of `tb/pending` is left for them.
- An acknowledge that the register port sets between a fall of `reg_rst_n`
  and the edge at which the register domain's reset takes effect belongs to
  the access in progress at the fall. The Interface (section Resets) states
  that a requester that withdraws its request at the fall raises no new
  request before the fourth `reg_clk` edge after it; from that edge no
  `reg_ack` rises until the domain has left reset and re-linked, which the
  locked bench asserts.
- Mutant 110 of the draw on release 1.6's RTL, the load condition
  `capture` of `rdata_reg` inverted, is proved equivalent in functional use
  by harness 110-func, whose control fails and whose cover run reaches a
  difference of the two registers (`runs/verification.rst`, section 11).

Closed in release 1.6:

- A read that completes at the register port carries its whole word
  whatever the phase of either reset pin to `reg_clk`. In mode func
  `reg_ack` and `reg_rdata` come from `reg_clk` flops alone, no access is
  acknowledged once the register domain has seen a reset, and the read
  data register loads without the asynchronous restart term. `make
  check-resets` now fails on any path from a reset pin to `reg_ack` or
  `reg_rdata`; it failed on release 1.5's layout, rebuilt from its commit
  (`rst_n` to `reg_rdata[27]` 752.4 ps, `reg_rst_n` 445.5 ps), and finds no
  path on release 1.6's. The proofs of the link state, the response bound
  and mutant 108 in functional use pass on the new RTL. The Interface
  (section Resets) states the outcome once.
- `rst_n` is back on the south edge, and the floorplan, pin and abstract
  checks hold every pin to its required edge again. Its lead is 1,000 ps:
  for a fall launched by a `clk` register at edge k that reaches the pin
  within 702 ps, edge k + 2 is the first that is sure to see `issue_ready`
  low, and an operation transferred at edge k + 1 is dropped. `make
  check-resets` gives 463.5 ps from `rst_n` to `issue_ready` at SS against
  548.0 ps.
- The Liberty models carry the reset pins' arcs through the synchronizers'
  clears, and `make check-arcs` compares them with flat timing that uses
  the same arcs. The check failed on release 1.5's views (`rst_n` to
  `issue_ready`, Liberty 181.0 ps against flat 291.7 ps at SS) and passes on
  release 1.6's (worst -1.41 ps). In mode func no reset pin has an arc to
  the register port.
- Recovery takes back a threshold swap whose cell drives a pin above the
  slew limit less 10 %, after whole run 14 found ten pins over the limit on
  layout run 30.

Open:

- The sign-off command's timer leaves set and clear arcs unused and times
  `rst_n` to `issue_ready` through the gate of the test-mode bypass
  (about 340.7 ps, slack +207.3 ps against the bound less the output
  budget, in whole runs 16 to 18, against 463.5 ps through the clear); the
  row was tried again in runs 17 and 18 with the same result. This stays
  open as a 'tool:' row of `tb/pending`; `make check-resets` stands in. The
  sign-off report notes that the reset pins are timed by maximum delays
  alone; input delays on them failed the sign-off's exception, port-hold
  and SDC checks in a trial (`runs/release15.rst`, section 2.2).
- `make check-resets` bounds `rst_n` to the core reset flags' set pins, but
  the timer reports that path through the bypass gate, so no figure says
  how close to a `reg_clk` edge a fall of `rst_n` may come and still be
  seen at it. The outcome at an edge that a fall of `rst_n` leads by less
  than its lead (edge k + 1) rests on reasoning, not on a bench run, which
  is at zero delay.
- The abstract differs from release 1.3's by its outline, 1.08 um narrower
  and 1.62 um lower, since the outline follows the netlist; the pin
  positions along each edge move with it.
- Mutants 24, 107 and 110 survive the sign-off command's draw (29 of 30
  and 18 of 20 caught in run 18). 110 is proved equivalent in functional
  use and 107 at every multiplier start. For 24, 96 directed vectors did
  not reach it, and it was not proved equivalent (`runs/verification.rst`,
  section 9.4).
- The limit on a requester after a fall of `reg_rst_n` is a rule for the
  core, not a mend in the RTL: a requester that raises a new request
  before the fourth `reg_clk` edge after the fall can still have it
  completed by the acknowledge of the withdrawn access. The case was worked
  out from the RTL, not simulated.
- The `response` proof covers `reg_clk` periods of one to four `clk` periods;
  slower ones rest on the bench's watchdog. Mutant 108's harness with
  `test_mode` changing during operation still differs; `test_mode` is held
  at 0 in functional use.
- The recovery stage swaps threshold flavours only, and keeps the 93 cells
  of the reset paths in their flavour. At SS 1,963 of 14,795 endpoints lie
  within 50 ps of zero after recovery (29 within 20 ps, none within 10 ps).
- The edge of `scan_en` to the 163 clock gates' test enables is not timed,
  since both modes hold `scan_en` by case analysis (R7-11).
- At the commits of releases 1.0 to 1.6 the lock check fails, because the
  lock holds release 1.7's bench (and, for 1.0 to 1.4, release 1.5's
  exceptions vectors); their layouts rebuild by checkout as before.
- The coupling check's formula and limit are not documented by the layout
  tool; the stage relies on its warning, at the slow and fast corners of the
  functional mode. The runt pulses of R6-3 and R6-4 rest on analysis.
- 81 of layout run 31's 454 clock buffers drive less than the first load
  point of their delay tables (the least at 8 % of it), so the timer and
  the models extrapolate their delays (`make report-clock-loads`).
- The models cover the functional mode only, and the LEF abstract carries no
  antenna values. Scan capture is not simulated, and gate-level runs are at
  zero delay.
- DRC ran on sampled windows (36 of 176 in run 18), and ASAP7 has no LVS
  deck (the GDS was traced to the cells' pins). Figures that rest on the
  typical-only SRAM view (paths through the SRAMs, power, IR drop) are
  estimates.

## Building and testing

The project needs the installed sign-off command `signoff`, which is the
project's sign-off, the ASAP7 kit of the OpenROAD flow scripts
(`$FLOW_HOME`, default `/opt/orfs/flow`), Verilator, KLayout and Python 3
with pytest. The synthesis, layout, simulation and equivalence tools and
their settings are described in [tools/README.rst](tools/README.rst).

The test command, which continuous integration runs, is:

    bash scripts/ci.sh

It runs the model and unit tests (the abstract check's among them), the
sign-off command's lock, design, bench, coverage and mutant checks on the
sources, the proofs on mutants 111, 105, 108 and 110 and of the link state, the
overlapping-reset and short-reset runs, the flow to the final layout with
its floorplan, cell, clock and reset-path checks, the sign-off command's early run and
its constraint, layout and slack checks, the hand-off views with their arc,
pin, abstract and insertion checks, and the equivalence of the routed
netlist with the RTL. Items that `tb/pending` lists leave a sign-off
command's verdict open, and the overlap and short-reset step counts its
runs as listed misses only where `tb/pending` names each of them
(`ci:reset-overlap:RUN`). `.ci/run` installs what it needs and calls this
command. `.ci/run` passed in full (six steps) in a fresh clone of the
release commit `fe7c0fd` with no home folder set, at eight threads, in 67
minutes; the overlap and short-reset step passed its seven runs with no
listed miss (`runs/release17.rst`, section 3.2).

Layout stages are `make synth`, `floorplan`, `place`, `cts`, `route`,
`eco`, `recover`, `coupling` and `final`; each reruns only when the content
of its inputs changes. `make signoff` builds them and runs, on the final
layout, the floorplan, cell, clock and reset-path checks, the hand-off views
with their arc, pin, abstract and insertion checks, the scan shift and
four-state reset simulations of the final netlist and its equivalence with
the RTL, and then the sign-off command; it stops at the first check that
fails. `make views` writes the hand-off views of the final layout to `build/views/` (GDS, LEF,
Liberty at SS, TT and FF, netlist, SPEF, SDC and the scan chain order), and
`make check-arcs`, `check-pins`, `check-abstract` and `check-insertion`
check them. `make check-resets` times the reset pins to the handshake
outputs through the synchronizers' clears. `make report-power` breaks the
power of the last sign-off run down by class, `make report-paths` and `make report-cells` give the worst
paths and the cells that the layout inserted, `make report-clock-loads` the
clock buffers loaded under their delay tables, and `make scan-sim` and
`make xcheck` run the scan shift and four-state reset simulations of the
final netlist. `make picture` draws the layout picture. Outputs go to
`build/`, a local folder outside the repository.

## Documents

- Specification: [doc/spec.rst](doc/spec.rst)
- Interface: [doc/interface.rst](doc/interface.rst)
- Algorithm: [doc/algorithm.rst](doc/algorithm.rst)
- Design review: [doc/design_review.rst](doc/design_review.rst)
- Integration note: [doc/integration.rst](doc/integration.rst)
- Run records: [runs/](runs/), release 1.7 in
  [runs/release17.rst](runs/release17.rst), release 1.6 in
  [runs/release16.rst](runs/release16.rst) and its power by class in
  [runs/power_release16.txt](runs/power_release16.txt), release 1.5 in
  [runs/release15.rst](runs/release15.rst) and
  [runs/power_release15.txt](runs/power_release15.txt), release 1.4 in
  [runs/release14.rst](runs/release14.rst) and
  [runs/power_release14.txt](runs/power_release14.txt), release 1.3's power
  in [runs/power_release13.txt](runs/power_release13.txt), and each
  release's fresh-clone sign-off in [runs/release.rst](runs/release.rst)
