#!/usr/bin/env python3
# Netlist edits of the symbol 255 mend

import argparse
import random
import re
import sys

import eco_edits as common

LANES = 2
VECTORS = 4096

# Tap selects that mode 3 changes, as truth tables over clamp codes 0 to 3
# Taps a and b take mode 0's samples in mode 3, and tap d and the due test take mode 2's, so each
# select keeps its value of code 0 or code 2 for code 3. Tap c's selects are the same in modes 0,
# 2 and 3, and stay.
REMAP = {
    (1, 0, 0, 0): (1, 0, 0, 1),
    (0, 1, 1, 1): (0, 1, 1, 0),
    (0, 0, 1, 0): (0, 0, 1, 1),
    (1, 1, 0, 1): (1, 1, 0, 0),
}
KEPT = {(0, 1, 0, 0), (1, 0, 1, 1), (0, 0, 1, 1), (1, 1, 0, 0), (0, 1, 0, 1), (1, 0, 1, 0)}
TWO_INPUT = {(1, 0, 0, 1): "XNOR2x1", (0, 1, 1, 0): "XOR2x1"}
class Edits(common.Edits):
    """New cells and nets under names of their own, beside those of release 1.2."""

    def net(self):
        self.count += 1
        name = f"eco2_net_{self.count}"
        self.nets.append(name)
        return ("new", name)

    def cell(self, master, inputs, output_pin="Y"):
        self.count += 1
        name = f"eco2_cell_{self.count}"
        self.cells.append((name, master + common.SUFFIX))
        for pin, net in inputs.items():
            self.connections.append((name, pin, net))
        output = self.net()
        self.connections.append((name, output_pin, output))
        return output


def fail(text):
    print(f"eco-symbol-255-edits: FAIL, {text}")
    sys.exit(1)


def loads_of(cells):
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if not common.is_output(master, pin):
                loads.setdefault(net, []).append((name, pin))
    return loads


def evaluate_code(cells, drivers, functions, net, registers, code, memo):
    """One net's value with the two clamp registers at a code, from clamp-only logic."""
    if net in memo:
        return memo[net]
    name, pin = drivers[net]
    master, pins = cells[name]
    if name in registers:
        bit = (code >> registers[name]) & 1
        value = 1 - bit if pin == "QN" else bit
    else:
        expression = functions[master][pin].replace("!", "~").replace("*", "&").replace("+", "|")
        names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
        values = {input_pin: evaluate_code(cells, drivers, functions, pins[input_pin], registers, code, memo)
                  for input_pin in names}
        value = eval(expression, {}, values) & 1
    memo[net] = value
    return value


def truth_table(cells, drivers, functions, net, registers):
    return tuple(evaluate_code(cells, drivers, functions, net, registers, code, {}) for code in range(4))


# Find the nets that depend on the clamp registers alone
def clamp_cone(cells, loads, roots):
    cone = set(roots)
    changed = True
    while changed:
        changed = False
        for net in list(cone):
            for name, _ in loads.get(net, []):
                master, pins = cells[name]
                if common.is_sequential(master):
                    continue
                inputs = [input_net for pin, input_net in pins.items() if not common.is_output(master, pin)]
                if all(input_net in cone for input_net in inputs):
                    for pin, output_net in pins.items():
                        if common.is_output(master, pin) and output_net not in cone:
                            cone.add(output_net)
                            changed = True
    return cone


def lane_edits(edits, cells, drivers, loads, functions, lane):
    prefix = rf"g_lane\[{lane}\]\.u_lane\.u_farrow\."
    clamp = [common.find_register(cells, prefix + rf"clamp_q\[{bit}\]") for bit in range(2)]
    target = [common.find_register(cells, prefix + rf"target_q\[{bit}\]") for bit in range(9)]
    for register in clamp + target:
        if "QN" not in cells[register][1] or "D" not in cells[register][1]:
            fail(f"{register} has no QN or D pin")
    registers = {clamp[0]: 0, clamp[1]: 1}
    roots = [cells[register][1]["QN"] for register in clamp]
    cone = clamp_cone(cells, loads, roots)
    tables = {net: truth_table(cells, drivers, functions, net, registers) for net in cone}

    # Nets of each truth table that the new selects can take as they are
    available = {}
    for net in sorted(cone):
        if tables[net] in KEPT:
            available.setdefault(tables[net], net)

    # Drive each select that mode 3 changes from its new function
    # The old driver stays in place with all of its inputs on the new function, so that it still
    # drives its loads; this works for drivers that then pass or invert that one input.
    redriven = 0
    for net in sorted(cone):
        table = tables[net]
        if table in KEPT:
            continue
        if table not in REMAP:
            fail(f"lane {lane}: select {net} has the unexpected truth table {table}")
        name, _ = drivers[net]
        master, pins = cells[name]
        inputs = [pin for pin in pins if not common.is_output(master, pin)]
        expression = functions[master][[pin for pin in pins if common.is_output(master, pin)][0]]
        expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
        names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))

        # A buffer or gate of changed selects alone follows them
        if all(tables.get(pins[pin]) in REMAP for pin in inputs):
            follows = tuple(eval(expression, {}, {input_pin: REMAP[tables[pins[input_pin]]][code]
                                                  for input_pin in names}) & 1 for code in range(4))
            if follows != REMAP[table]:
                fail(f"lane {lane}: {net} follows changed selects to {follows}, not {REMAP[table]}")
            print(f"eco-symbol-255-edits: lane {lane}: {net} {table} follows its driver {name} ({master})")
            continue
        if any(tables.get(pins[pin]) in REMAP for pin in inputs):
            fail(f"lane {lane}: {net} mixes changed and kept selects")
        passes = [eval(expression, {}, {input_pin: value for input_pin in names}) & 1 for value in (0, 1)]
        wanted = REMAP[table]
        if passes == [0, 1]:
            source_table = wanted
        elif passes == [1, 0]:
            source_table = tuple(1 - value for value in wanted)
        else:
            fail(f"lane {lane}: driver {name} ({master}) of {net} is constant with its inputs tied")
        if source_table in available:
            source = ("old", available[source_table])
        elif source_table in TWO_INPUT:
            # The exclusive OR takes the registers' outputs, and its inverse the inverters after them
            # where they exist, to load each register output with one more pin only
            inputs_of = [("old", roots[1]), ("old", roots[0])]
            if source_table == (0, 1, 1, 0) and (0, 0, 1, 1) in available and (0, 1, 0, 1) in available:
                inputs_of = [("old", available[(0, 0, 1, 1)]), ("old", available[(0, 1, 0, 1)])]
            source = edits.cell(TWO_INPUT[source_table], {"A": inputs_of[0], "B": inputs_of[1]})
        else:
            fail(f"lane {lane}: no net or gate for the table {source_table}")
        for pin in inputs:
            edits.moves.append((name, pin, source))
        redriven += 1
        print(f"eco-symbol-255-edits: lane {lane}: {net} {table} -> {wanted}, driver {name} ({master}) "
              f"from {source[1]}")

    # Load target 511 and mode 3 when the next base is 510 and this symbol is in mode 0 with target 510
    # clamp_q[0]'s D input is 1 exactly when the next base is 510 and the state loads; holding, it
    # is clamp_q[0] itself, which the term excludes.
    qn = [cells[register][1]["QN"] for register in target]
    high = edits.cell("NOR4xp25", dict(zip("ABCD", [("old", qn[bit]) for bit in (8, 7, 6, 5)])))
    low = edits.cell("NOR4xp25", dict(zip("ABCD", [("old", qn[bit]) for bit in (4, 3, 2, 1)])))
    if (0, 0, 1, 1) in available and (0, 1, 0, 1) in available:
        unclamped = edits.cell("NOR2xp33", {"A": ("old", available[(0, 0, 1, 1)]), "B": ("old", available[(0, 1, 0, 1)])})
        mode = edits.cell("AND2x2", {"A": unclamped, "B": ("old", qn[0])})
    else:
        mode = edits.cell("AND3x1", {"A": ("old", roots[0]), "B": ("old", roots[1]), "C": ("old", qn[0])})
    shared = edits.cell("AND3x1", {"A": high, "B": low, "C": mode})
    base_510 = ("old", cells[clamp[0]][1]["D"])
    for register in (clamp[1], target[0]):
        data = edits.cell("AO21x1", {"A1": base_510, "A2": shared, "B": ("old", cells[register][1]["D"])})
        edits.moves.append((register, "D", data))
    if redriven != 4:
        fail(f"lane {lane}: {redriven} selects driven again, expected 4")


# Apply the edits to a copy of the netlist
def edited_netlist(cells, edits):
    result = {name: (master, dict(pins)) for name, (master, pins) in cells.items()}
    for name, master in edits.cells:
        result[name] = (master, {})
    for name, pin, (kind, net) in edits.connections:
        result[name][1][pin] = net
    for name, pin, (kind, net) in edits.moves:
        result[name][1][pin] = net
    return result


class Vectors:
    """Bit-parallel values of a netlist's nets, from register states and inputs shared by name."""

    def __init__(self, cells, functions, states, inputs):
        self.cells = cells
        self.drivers = common.drivers_of(cells)
        self.functions = functions
        self.states = states
        self.inputs = inputs
        self.values = {}
        self.compiled = {}
        self.mask = (1 << VECTORS) - 1
        self.memory_fed = set()

    def state(self, name):
        key = name.split("$")[0]
        if key not in self.states:
            fail(f"no state for register {key}")
        return self.states[key]

    def value(self, net):
        if net in self.values:
            return self.values[net]
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return self.mask
        if net not in self.drivers:
            if net in self.inputs:
                return self.inputs[net]
            self.memory_fed.add(net)
            return 0
        name, pin = self.drivers[net]
        master, pins = self.cells[name]
        if master.startswith("fakeram"):
            result = 0
            self.memory_fed.add(net)
        elif common.is_sequential(master) and not master.startswith("ICG"):
            state = self.state(name)
            result = (~state & self.mask) if pin == "QN" else state
        else:
            key = (master, pin)
            if key not in self.compiled:
                expression = self.functions[master][pin].replace("!", "~").replace("*", "&").replace("+", "|")
                names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
                if names:
                    self.compiled[key] = (names, eval("lambda M, " + ", ".join(names) + ": (" + expression + ") & M"))
                else:
                    constant = self.mask if eval(expression) & 1 else 0
                    self.compiled[key] = ([], lambda M: constant)
            names, function = self.compiled[key]
            result = function(self.mask, *[self.value(pins[input_pin]) for input_pin in names])
            if any(pins[input_pin] in self.memory_fed for input_pin in names):
                self.memory_fed.add(net)
        self.values[net] = result
        return result


# Register states that reach mode 3 often: a lane's farrow in mode 0 at target 510 with the next
# base on 510 and a due sample, in a third of the vectors
def draw_states(cells, seed):
    generator = random.Random(seed)
    states = {}
    for name, (master, _) in cells.items():
        if common.is_sequential(master) and not master.startswith(("ICG", "fakeram")):
            states[name.split("$")[0]] = generator.getrandbits(VECTORS)

    def set_field(name, width, values):
        for bit in range(width):
            key = f"{name}[{bit}]" if width > 1 else name
            if key not in states:
                fail(f"no register {key} to set")
            word = states[key]
            for vector, value in values.items():
                if (value >> bit) & 1:
                    word |= 1 << vector
                else:
                    word &= ~(1 << vector)
            states[key] = word

    for lane in range(LANES):
        farrow = f"g_lane[{lane}].u_lane.u_farrow."
        chosen = [vector for vector in range(VECTORS) if generator.random() < 1 / 3]
        rates = {vector: generator.randrange(256) for vector in chosen}
        times = {vector: 510 * 1024 - (2048 - rates[vector]) + generator.randrange(1024) for vector in chosen}
        set_field(farrow + "rate_q", 8, rates)
        set_field(farrow + "time_q", 19, times)
        set_field(farrow + "target_q", 9, {vector: 510 for vector in chosen})
        set_field(farrow + "window_index_q", 9, {vector: 510 for vector in chosen})
        set_field(farrow + "clamp_q", 2, {vector: generator.choice((0, 0, 1, 2, 3)) for vector in chosen})
        set_field(farrow + "symbol_active_q", 1, {vector: 1 for vector in chosen})
    return states


# Read the input ports of a netlist, bit by bit
def input_ports(path):
    ports = []
    for match in re.finditer(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", open(path).read(), re.M):
        high, low, name = match.groups()
        if high is None:
            ports.append(name)
        else:
            ports += [f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
    if not ports:
        fail(f"no input ports read from {path}")
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="release 1.2 final netlist")
    parser.add_argument("--changed", required=True, help="netlist synthesized from the mended RTL")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True, help="Tcl file of the edits")
    args = parser.parse_args()

    print(f"eco-symbol-255-edits: reading {args.start} and {args.changed}")
    start = common.parse_netlist(args.start)
    changed = common.parse_netlist(args.changed)
    functions = common.load_functions(args.platform)
    drivers = common.drivers_of(start)
    loads = loads_of(start)
    edits = Edits()
    for lane in range(LANES):
        lane_edits(edits, start, drivers, loads, functions, lane)
    for _, master in edits.cells:
        if master not in functions:
            fail(f"no Liberty cell {master}")

    # Compare every register input and clock gate enable with the mended netlist
    # Memory outputs connect as buses, which the netlist reader does not split, so inputs that a
    # memory feeds are left out. The unedited netlist must differ, and the edited one must not.
    states = draw_states(changed, 1)
    generator = random.Random(2)
    ports = input_ports(args.changed)
    inputs = {port: 0 if port.startswith("scan_en") else generator.getrandbits(VECTORS) for port in ports}
    for port in input_ports(args.start):
        if port not in inputs:
            inputs[port] = 0 if port.startswith("scan_en") else generator.getrandbits(VECTORS)

    def compare(cells):
        mine = Vectors(cells, functions, states, inputs)
        theirs = Vectors(changed, functions, states, inputs)
        theirs_by_name = {name.split("$")[0]: (master, pins) for name, (master, pins) in changed.items()
                          if common.is_sequential(master)}
        compared = 0
        skipped = 0
        differ = []
        for name, (master, pins) in sorted(cells.items()):
            if not common.is_sequential(master) or master.startswith("fakeram"):
                continue
            key = name.split("$")[0]
            if key not in theirs_by_name:
                fail(f"register {key} is not in the mended netlist")
            other_master, other_pins = theirs_by_name[key]
            pin = "ENA" if master.startswith("ICG") else "D"
            if pin not in pins or pin not in other_pins:
                fail(f"{key} has no {pin} pin in both netlists")
            value = mine.value(pins[pin])
            other = theirs.value(other_pins[pin])
            if pins[pin] in mine.memory_fed or other_pins[pin] in theirs.memory_fed:
                skipped += 1
                continue
            compared += 1
            if value != other:
                differ.append(key)
        return compared, skipped, differ

    compared, skipped, differ = compare(start)
    if not differ:
        fail("the unedited netlist already equals the mended one on these vectors")
    print(f"eco-symbol-255-edits: unedited, {len(differ)} of {compared} register inputs differ from the "
          f"mended netlist, first {differ[:3]}")
    compared, skipped, differ = compare(edited_netlist(start, edits))
    if differ:
        fail(f"{len(differ)} of {compared} register inputs differ from the mended netlist, first {differ[:5]}")
    print(f"eco-symbol-255-edits: edited, {compared} register inputs and enables equal the mended netlist's on "
          f"{VECTORS} vectors ({skipped} fed by memories left out)")

    # Write the edits
    def tcl_name(name):
        return "{" + name.replace("[", "\\[").replace("]", "\\]") + "}"

    def tcl_net(ref):
        kind, name = ref
        return f"{{{kind} {tcl_name(name)}}}"

    with open(args.out, "w") as handle:
        handle.write("# Edits of the symbol 255 mend, written by scripts/eco_symbol_255_edits.py\n")
        handle.write("set eco_registers {\n}\nset eco_nets {\n")
        for net in edits.nets:
            handle.write(f"  {tcl_name(net)}\n")
        handle.write("}\nset eco_cells {\n")
        for name, master in edits.cells:
            handle.write(f"  {{{tcl_name(name)} {master}}}\n")
        handle.write("}\nset eco_connections {\n")
        for name, pin, net in edits.connections:
            handle.write(f"  {{{tcl_name(name)} {pin} {tcl_net(net)}}}\n")
        handle.write("}\nset eco_moves {\n")
        for name, pin, net in edits.moves:
            handle.write(f"  {{{tcl_name(name)} {pin} {tcl_net(net)}}}\n")
        handle.write("}\n")
    print(f"eco-symbol-255-edits: {len(edits.cells)} gates, {len(edits.moves)} pins moved, written to {args.out}")


if __name__ == "__main__":
    main()
