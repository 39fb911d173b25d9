#!/usr/bin/env python3
# ============================================================================
# liberty_excerpt.py
# Clock pin and sample arcs of a timing model
# ============================================================================

import argparse
import re
import sys


def fail(message):
    print("liberty_excerpt: %s" % message)
    sys.exit(1)


def block_at(content, start):
    depth = 0
    for position in range(content.index("{", start), len(content)):
        if content[position] == "{":
            depth += 1
        elif content[position] == "}":
            depth -= 1
            if depth == 0:
                return content[start:position + 1]
    fail("unbalanced braces after offset %d" % start)


# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

class Model:
    def __init__(self, path):
        with open(path) as text:
            self.content = text.read()
        self.templates = {}
        for match in re.finditer(r"lu_table_template\((\w+)\)", self.content):
            index = re.search(r'index_1\("([^"]+)"\)', block_at(self.content, match.start()))
            if index:
                self.templates[match.group(1)] = [float(value) for value in index.group(1).split(",")]

    def pin(self, name):
        match = re.search(r'pin\("%s"\)\s*\{' % re.escape(name), self.content)
        if not match:
            fail("no pin %s" % name)
        return block_at(self.content, match.start())

    def groups(self, pin, related):
        block = self.pin(pin)
        groups = [block_at(block, match.start()) for match in re.finditer(r"timing\(\)\s*\{", block)]
        return [group for group in groups if 'related_pin : "%s"' % related in group]

    def table(self, group, kind):
        match = re.search(kind + r"\((\w+)\)\s*\{\s*values\((.*?)\);", group, re.S)
        if not match or match.group(1) not in self.templates:
            fail("no %s table with a known template" % kind)
        return match.group(1), re.findall(r'"([^"]+)"', match.group(2))

    # The row of a table at the given slew, with its number
    def row(self, template, rows, slew):
        index = self.templates[template]
        if slew not in index:
            fail("template %s has no point at %g ps" % (template, slew))
        position = index.index(slew)
        return rows[position], position + 1


def kind_of(group):
    return re.search(r"timing_type : (\w+);", group).group(1)


# ----------------------------------------------------------------------------
# Excerpt
# ----------------------------------------------------------------------------

def excerpt(path, name, slew):
    model = Model(path)
    comment = re.search(r'comment : "[^"]*";', model.content)
    lines = ["  library (%s) {" % name, "    " + (comment.group(0) if comment else "")]

    lines += ['      pin("clk") {', "        direction : input;", "        clock : true;"]
    for group in [group for group in model.groups("clk", "clk") if "clock_tree_path" in kind_of(group)]:
        template, rows = model.table(group, "cell_rise")
        lines += ["        timing() {", "          timing_sense : positive_unate;",
                  "          timing_type : %s;" % kind_of(group), "          cell_rise(%s) {" % template,
                  '   values("%s");' % rows[0], "          }", "        }"]
    lines.append("      }")

    lines += ['      pin("issue_operand_a[0]") {', "        direction : input;"]
    for group in [group for group in model.groups("issue_operand_a[0]", "clk")
                  if kind_of(group) in ("hold_rising", "setup_rising")]:
        template, rows = model.table(group, "rise_constraint")
        row, number = model.row(template, rows, slew)
        lines += ["        timing() {", '          related_pin : "clk";', "          timing_type : %s;" % kind_of(group),
                  "          rise_constraint(%s) {" % template,
                  '   values(... "%s" ...);  /* %g ps, row %d of %d */' % (row, slew, number, len(rows)),
                  "          }", "        }"]
    lines.append("      }")

    lines += ['      pin("result_data[0]") {', "        direction : output;"]
    for group in model.groups("result_data[0]", "clk"):
        template, rows = model.table(group, "cell_rise")
        row, number = model.row(template, rows, slew)
        lines += ["        timing() {", '          related_pin : "clk";', "          timing_type : rising_edge;"]
        if "sdf_cond" in group:
            lines.append("          sdf_cond : \"1'b1\";")
        lines += ["          cell_rise(%s) {" % template,
                  '   values(... "%s" ...);  /* %g ps, row %d of %d */' % (row, slew, number, len(rows)),
                  "          }", "        }"]
    lines.append("      }")

    lines += ['      pin("reg_ack") {', "        direction : output;"]
    for group in model.groups("reg_ack", "reg_rst_n")[-1:]:
        template, rows = model.table(group, "cell_rise")
        row, number = model.row(template, rows, slew)
        lines += ["        timing() {", '          related_pin : "reg_rst_n";', "          timing_sense : positive_unate;",
                  "          timing_type : combinational;", "          cell_rise(%s) {" % template,
                  '   values(... "%s" ...);  /* %g ps, row %d of %d */' % (row, slew, number, len(rows)),
                  "          }", "        }"]
    lines += ["      }", "    }"]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Clock pin and sample arcs of a timing model")
    parser.add_argument("liberty")
    parser.add_argument("--library", required=True, help="library name to print")
    parser.add_argument("--slew", type=float, default=40.0, help="row of each table, in ps")
    arguments = parser.parse_args()
    try:
        print("\n".join(excerpt(arguments.liberty, arguments.library, arguments.slew)))
    except OSError as error:
        fail(str(error))
    return 0


if __name__ == "__main__":
    sys.exit(main())
