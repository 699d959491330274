#!/usr/bin/env python3
# Threshold flavours of the synthesized netlist

import argparse
import re
import sys
import time
from collections import Counter
from pathlib import Path

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign",
                "parameter", "localparam", "defparam"}

# Comments and attributes are dropped with the blanks. An escaped name runs to the next blank, so
# it may hold brackets, dots and semicolons.
TOKEN = re.compile(r"""
    (?P<blank>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<name>\\\S+|[A-Za-z_][\w$]*)
  | (?P<number>[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ?_]+|[0-9][0-9_]*)
  | (?P<string>"(?:\\.|[^"\\\n])*")
  | (?P<other>\S)
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


class Tokens:
    def __init__(self, path):
        self.path = path
        self.text = path.read_text(errors="replace")
        self.items = [(match.lastgroup, match.group(), match.start())
                      for match in TOKEN.finditer(self.text) if match.lastgroup != "blank"]
        self.index = 0

    def line(self, position):
        return self.text.count("\n", 0, position) + 1

    def fail(self, message, position=None):
        if position is None:
            position = self.items[self.index][2] if self.index < len(self.items) else len(self.text)
        raise NetlistError(f"{self.path}:{self.line(position)}: {message}")

    def at_end(self):
        return self.index >= len(self.items)

    def peek(self):
        if self.at_end():
            self.fail("the file ends inside a statement")
        return self.items[self.index]

    def take(self):
        item = self.peek()
        self.index += 1
        return item

    def expect(self, text):
        kind, value, position = self.take()
        if value != text:
            self.fail(f"'{text}' expected, found '{value}'", position)

    # Skip a declaration or assignment
    # A parenthesis or dot in one means a lost semicolon, which would hide the instance after it.
    def skip_declaration(self):
        while True:
            kind, value, position = self.take()
            if value == ";":
                return
            if value in {"(", ")", "."}:
                self.fail(f"'{value}' in a declaration, where a ';' may be missing", position)

    def skip_group(self):
        self.expect("(")
        depth = 1
        while depth:
            kind, value, position = self.take()
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
            elif value == ";":
                self.fail("';' inside a parenthesis, which is not closed", position)


# Read one instance statement
# A statement may place several instances of one cell, separated by commas.
def read_instances(tokens, cells):
    kind, cell, position = tokens.take()
    if kind != "name":
        tokens.fail(f"an instance must begin with a cell name, found '{cell}'", position)
    if tokens.peek()[1] == "#":
        tokens.take()
        tokens.skip_group()
    while True:
        kind, instance, position = tokens.take()
        if kind != "name":
            tokens.fail(f"cannot read '{cell} {instance}' as a cell instance", position)
        if tokens.peek()[1] == "[":
            tokens.fail(f"instance array {instance} of {cell} is not read", position)
        if tokens.peek()[1] != "(":
            tokens.fail(f"instance {instance} of {cell} has no connection list")
        tokens.skip_group()
        cells.append((cell, instance, position))
        separator = tokens.take()[1]
        if separator == ";":
            return
        if separator != ",":
            tokens.fail(f"';' expected after instance {instance}, found '{separator}'")


def read_netlist(path):
    tokens = Tokens(path)
    cells = []
    modules = []
    module = None
    while not tokens.at_end():
        kind, value, position = tokens.peek()
        if module is None:
            if value != "module":
                tokens.fail(f"'module' expected, found '{value}'", position)
            tokens.take()
            kind, module, position = tokens.take()
            if kind != "name":
                tokens.fail(f"module without a name, found '{module}'", position)
            modules.append(module)
            if tokens.peek()[1] == "(":
                tokens.skip_group()
            tokens.expect(";")
        elif value == "module":
            tokens.fail(f"a module begins inside module {module}", position)
        elif value == "endmodule":
            tokens.take()
            module = None
        elif value in DECLARATIONS:
            tokens.skip_declaration()
        else:
            read_instances(tokens, cells)
    if module is not None:
        tokens.fail(f"module {module} has no endmodule")
    return tokens, modules, cells


def main():
    parser = argparse.ArgumentParser(description="Count the synthesized netlist's cells by threshold "
                                     "flavour and fail on any SLVT cell.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--macro", action="append", default=[],
                        help="memory macro cell name, which has no flavour (repeat for each)")
    arguments = parser.parse_args()
    macros = set(arguments.macro)
    start = time.monotonic()

    # Read the netlist
    print(f"check_synth_vt: reading {arguments.netlist}", flush=True)
    try:
        tokens, modules, cells = read_netlist(arguments.netlist)
    except OSError as error:
        print(f"check_synth_vt: cannot read the netlist: {error}")
        return 1
    except NetlistError as error:
        print(f"check_synth_vt: {error}")
        return 1
    if not cells:
        print(f"check_synth_vt: no cell instance in {arguments.netlist}")
        return 1
    print(f"check_synth_vt: {len(cells)} instances in module {', '.join(modules)}")

    # Sort the cells by flavour
    counts = Counter()
    macro_counts = Counter()
    slvt_cells = Counter()
    unknown = []
    for cell, instance, position in cells:
        match = CELL_SUFFIX.search(cell)
        if match:
            flavour = FLAVOURS[match.group(1)]
            counts[flavour] += 1
            if flavour == "SLVT":
                slvt_cells[cell] += 1
        elif cell in macros:
            counts["macro"] += 1
            macro_counts[cell] += 1
        elif cell in modules:
            unknown.append((f"module {cell} of the netlist itself (a hierarchical netlist is not read)",
                            instance, position))
        else:
            unknown.append((f"cell {cell} with no known flavour", instance, position))

    # Report the counts
    standard_cells = counts["LVT"] + counts["RVT"] + counts["SLVT"]
    for flavour in ("LVT", "RVT", "SLVT"):
        share = 100.0 * counts[flavour] / standard_cells if standard_cells else 0.0
        print(f"check_synth_vt: {flavour:<5} {counts[flavour]:8d}  {share:6.2f}% of standard cells")
    print(f"check_synth_vt: macro {counts['macro']:8d}"
          + "".join(f"  {name} {count}" for name, count in sorted(macro_counts.items())))

    # Judge
    status = 0
    if unknown:
        for text, instance, position in unknown[:10]:
            print(f"check_synth_vt: {arguments.netlist}:{tokens.line(position)}: {instance} is a {text}")
        if len(unknown) > 10:
            print(f"check_synth_vt: {len(unknown) - 10} more instances of unknown cells")
        print(f"check_synth_vt: instances with no known flavour: {len(unknown)}")
        status = 1
    if slvt_cells:
        for cell, count in sorted(slvt_cells.items()):
            print(f"check_synth_vt: SLVT {cell} {count}")
        print(f"check_synth_vt: SLVT instances in the netlist: {counts['SLVT']}, where none is allowed")
        status = 1
    print(f"check_synth_vt: {'failed' if status else 'passed, no SLVT cell'} "
          f"({time.monotonic() - start:.1f} s)")
    return status


if __name__ == "__main__":
    sys.exit(main())
