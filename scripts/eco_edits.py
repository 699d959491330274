#!/usr/bin/env python3
# Netlist edits of the clipped-segment counter

import argparse
import glob
import gzip
import random
import re
import sys
from collections import defaultdict

FIELDS = 42
VECTORS = 2048
LIB_GLOB = "lib/NLDM/asap7sc7p5t_*_SS_*"
SUFFIX = "_ASAP7_75t_L"
SEQUENTIAL = ("DFF", "SDF", "ICG", "fakeram", "DHL", "DLL", "ASYNC")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}

# Registers of the change, in the changed netlist, other than the clip flags
COPIED = [r"u_combiner\.write_lane_q\[\d\]", r"u_combiner\.seg_clip_q\[\d\]", r"u_status\.clipped_q\[\d\]",
          r"u_status\.clear_clipped_q", r"u_status\.count_clipped_q\[\d+\]"]


def fail(text):
    print(f"eco-edits: FAIL, {text}")
    sys.exit(1)


# Read a flat netlist
def parse_netlist(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name.lstrip("\\")] = (master, pins)
    if not cells:
        fail(f"no cells read from {path}")
    return cells


def is_output(master, pin):
    if master.startswith("fakeram"):
        return pin.startswith("rd_out")
    return pin in OUTPUT_PINS


def is_sequential(master):
    return master.startswith(SEQUENTIAL)


def drivers_of(cells):
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if is_output(master, pin):
                drivers[net] = (name, pin)
    return drivers


REGISTERS = {}


def find_register(cells, pattern):
    if id(cells) not in REGISTERS:
        REGISTERS[id(cells)] = {}
        for name, (master, _) in cells.items():
            if is_sequential(master):
                REGISTERS[id(cells)].setdefault(name.split("$")[0], []).append(name)
    literal = pattern.replace("\\", "")
    found = REGISTERS[id(cells)].get(literal, [])
    if len(found) != 1:
        fail(f"{len(found)} registers match {pattern}")
    return found[0]


# Read the cell functions from the slow-corner Liberty
def load_functions(platform):
    functions = {}
    paths = sorted(glob.glob(f"{platform}/{LIB_GLOB}"))
    if not paths:
        fail(f"no Liberty under {platform}")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        for cell_match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text):
            end = text.find("\n  cell (", cell_match.end())
            body = text[cell_match.end(): end if end > 0 else len(text)]
            outputs = {}
            for pin_match in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                segment = body[pin_match.end(): pin_match.end() + 3000]
                direction = re.search(r'direction\s*:\s*"?(\w+)', segment)
                function = re.search(r'\bfunction\s*:\s*"([^"]+)"', segment)
                if direction and direction.group(1) == "output" and function:
                    outputs[pin_match.group(1)] = function.group(1)
            if outputs:
                functions[cell_match.group(1)] = outputs
    return functions


class Simulator:
    """Bit-parallel values of the nets of a netlist, from random register states."""

    def __init__(self, cells, functions, seed):
        self.cells = cells
        self.drivers = drivers_of(cells)
        self.functions = functions
        self.random = random.Random(seed)
        self.mask = (1 << VECTORS) - 1
        self.states = {}
        self.values = {}
        self.compiled = {}

    def state(self, register):
        if register not in self.states:
            self.states[register] = self.random.getrandbits(VECTORS)
        return self.states[register]

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            if master not in self.functions or pin not in self.functions[master]:
                fail(f"no Liberty function for {master}/{pin}")
            expression = self.functions[master][pin].replace("!", "~").replace("*", "&").replace("+", "|")
            names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
            self.compiled[key] = (names, eval("lambda M, " + ", ".join(names) + ": (" + expression + ") & M"))
        return self.compiled[key]

    def value(self, net):
        if net in self.values:
            return self.values[net]
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return self.mask
        if net not in self.drivers:
            fail(f"net {net} has no driver")
        name, pin = self.drivers[net]
        master, pins = self.cells[name]
        if is_sequential(master):
            state = self.state(name)
            result = (~state & self.mask) if pin == "QN" else state
        else:
            names, function = self.function(master, pin)
            result = function(self.mask, *[self.value(pins[input_pin]) for input_pin in names])
        self.values[net] = result
        return result


# Work out each field's exact sum and mask from the registers
def field_references(sim, start, field):
    def bits(pattern):
        return [sim.state(find_register(start, pattern.format(index))) for index in range(6 * field, 6 * field + 6)]

    ram0 = bits(r"g_cw_mem\[0\]\.u_cw_mem\.rdata\[{}\]")
    ram1 = bits(r"g_cw_mem\[1\]\.u_cw_mem\.rdata\[{}\]")
    sums = bits(r"u_combiner\.sum_q\[{}\]")
    pend0 = bits(r"u_combiner\.g_lane\[0\]\.pend_data_q\[{}\]")
    pend1 = bits(r"u_combiner\.g_lane\[1\]\.pend_data_q\[{}\]")
    mask0 = sim.state(find_register(start, rf"u_combiner\.g_lane\[0\]\.pend_mask_q\[{field}\]"))
    mask1 = sim.state(find_register(start, rf"u_combiner\.g_lane\[1\]\.pend_mask_q\[{field}\]"))
    lane0 = sim.state(find_register(start, r"u_combiner\.s2_lane_q\[0\]"))
    lane1 = sim.state(find_register(start, r"u_combiner\.s2_lane_q\[1\]"))
    take0 = sim.state(find_register(start, r"u_combiner\.s2_take_q\[0\]"))
    take1 = sim.state(find_register(start, r"u_combiner\.s2_take_q\[1\]"))
    use_sum = sim.state(find_register(start, r"u_combiner\.s2_use_sum_q"))
    old = [(take0 & ram0[bit]) | (take1 & ram1[bit]) | (use_sum & sums[bit]) for bit in range(6)]
    new = [(lane0 & pend0[bit]) | (lane1 & pend1[bit]) for bit in range(6)]
    total = [0] * 7
    clip = 0
    for vector in range(VECTORS):
        a = sum(((old[bit] >> vector) & 1) << bit for bit in range(6))
        b = sum(((new[bit] >> vector) & 1) << bit for bit in range(6))
        exact = (a - 64 if a & 32 else a) + (b - 64 if b & 32 else b)
        for bit in range(7):
            if (exact >> bit) & 1:
                total[bit] |= 1 << vector
        if exact > 31 or exact < -31:
            clip |= 1 << vector
    mask = (lane0 & mask0) | (lane1 & mask1)
    references = {f"S{bit}": total[bit] for bit in range(7)}
    references["mask"] = mask
    return references, mask & clip


# Find nets of the release 1.1 netlist that carry the references, either polarity
def match_nodes(sim, start, field, references):
    cone = set()
    pending = [start[find_register(start, rf"u_combiner\.sum_q\[{index}\]")][1]["D"]
               for index in range(6 * field, 6 * field + 6)]
    while pending:
        net = pending.pop()
        if net in cone or net not in sim.drivers:
            continue
        name, _ = sim.drivers[net]
        master, pins = start[name]
        if is_sequential(master):
            continue
        cone.add(net)
        pending.extend(net_in for pin, net_in in pins.items() if not is_output(master, pin))
    # Prefer a net that a gate drives over the weak output of an adder cell
    candidates = {key: [] for key in references}
    for net in sorted(cone):
        value = sim.value(net)
        for key, reference in references.items():
            if value == reference or value == (~reference & sim.mask):
                weak = start[sim.drivers[net][0]][0].startswith(("FA", "HA", "MAJ"))
                candidates[key].append((weak, net, value != reference))
    missing = sorted(key for key, found in candidates.items() if not found)
    if missing:
        fail(f"field {field}: no net carries {', '.join(missing)}")
    return {key: min(found)[1:] for key, found in candidates.items()}


class Edits:
    """New cells and nets, and pins of release 1.1 moved to new nets."""

    def __init__(self):
        self.cells = []
        self.nets = []
        self.connections = []
        self.moves = []
        self.registers = []
        self.count = 0

    def net(self):
        self.count += 1
        name = f"eco_net_{self.count}"
        self.nets.append(name)
        return ("new", name)

    def cell(self, master, inputs, output_pin="Y"):
        self.count += 1
        name = f"eco_cell_{self.count}"
        self.cells.append((name, master + SUFFIX))
        for pin, net in inputs.items():
            self.connections.append((name, pin, net))
        output = self.net()
        self.connections.append((name, output_pin, output))
        return output

    def inverse(self, net):
        return self.cell("INVx1", {"A": net})

    def literal(self, node, inverted):
        net, net_inverted = node
        return ("old", net) if net_inverted == inverted else self.inverse(("old", net))


# Build the flag of one field: mask & (S6 ^ S5 | S6 & (S4..S0 all zero))
# A sum outside -31 to +31 has S6 unlike S5, or is -32. Each sum net of the loop gets one pin, S6
# through an inverter beside it, and only the mask gate follows the exclusive OR of the latest bits.
def build_clip(edits, nodes):
    def literal(key):
        return ("old", nodes[key][0])

    # The inverter gives S6 or its inverse, as the node has it
    high = edits.inverse(literal("S6"))
    high_is_s6 = nodes["S6"][1]
    unlike = edits.cell("XOR2x1" if high_is_s6 == (not nodes["S5"][1]) else "XNOR2x1",
                        {"A": high, "B": literal("S5")})

    # Terms whose AND is S4..S0 all zero
    positive = [literal(f"S{bit}") for bit in range(5) if not nodes[f"S{bit}"][1]]
    negative = [literal(f"S{bit}") for bit in range(5) if nodes[f"S{bit}"][1]]
    terms = []
    if len(positive) == 1:
        terms.append(edits.inverse(positive[0]))
    elif len(positive) in (2, 3):
        terms.append(edits.cell(f"NOR{len(positive)}x1", dict(zip("ABC", positive))))
    elif positive:
        terms.append(edits.inverse(edits.cell(f"OR{len(positive)}x1", dict(zip("ABCDE", positive)))))
    if len(negative) == 1:
        terms.append(negative[0])
    elif negative:
        terms.append(edits.cell(f"AND{len(negative)}x{2 if len(negative) == 2 else 1}",
                                dict(zip("ABCDE", negative))))
    if high_is_s6:
        terms.append(high)
        minimum = edits.cell(f"AND{len(terms)}x{2 if len(terms) == 2 else 1}", dict(zip("ABC", terms)))
    else:
        low = terms[0] if len(terms) == 1 else edits.cell("AND2x2", {"A": terms[0], "B": terms[1]})
        minimum = edits.cell("NOR2x1", {"A": high, "B": edits.inverse(low)})
    if nodes["mask"][1]:
        inside = edits.cell("NOR2x1", {"A": unlike, "B": minimum})
        return edits.cell("NOR2x1", {"A": inside, "B": literal("mask")})
    return edits.cell("OA21x2", {"A1": unlike, "A2": minimum, "B": literal("mask")})


# Evaluate the new cells on the simulator's vectors
def evaluate(edits, sim, functions, net):
    driver = {}
    for name, pin, connected in edits.connections:
        driver.setdefault(name, {})[pin] = connected
    masters = dict(edits.cells)
    outputs = {}
    for name, pins in driver.items():
        for pin, connected in pins.items():
            if is_output(masters[name], pin):
                outputs[connected] = (name, pin)
    memo = {}

    def value(ref):
        kind, name = ref
        if kind == "old":
            return sim.value(name)
        if ref in memo:
            return memo[ref]
        cell, pin = outputs[ref]
        names, function = sim.function(masters[cell], pin)
        memo[ref] = function(sim.mask, *[value(driver[cell][input_pin]) for input_pin in names])
        return memo[ref]

    return value(net)


# Take the weakest drive of a cell's family, for a cell that loads a net of release 1.1
def smallest(master, functions):
    match = re.fullmatch(r"(.*?)x(\d+)(f?)" + SUFFIX, master)
    if not match:
        return master
    family = []
    for other in functions:
        other_match = re.fullmatch(r"(.*?)x(\d+)(f?)" + SUFFIX, other)
        if other_match and other_match.group(1) == match.group(1):
            family.append((int(other_match.group(2)), other))
    return min(family)[1]


# Copy the cones of the other new registers from the changed netlist
def copy_cones(edits, start, changed, functions):
    drivers = drivers_of(changed)
    registers = sorted({name for pattern in COPIED for name in changed
                        if re.fullmatch(pattern + r"(\$\S*)?", name) and is_sequential(changed[name][0])})
    if len(registers) != 2 + 2 + 2 + 1 + 16:
        fail(f"{len(registers)} copied registers in the changed netlist, expected 23")
    copied = {}
    nets = {}
    leaves = set()

    def map_net(net):
        if net in nets:
            return nets[net]
        if net in ("1'b0", "1'b1"):
            fail(f"constant {net} in a copied cone")
        if net not in drivers:
            fail(f"net {net} of the changed netlist has no driver")
        name, pin = drivers[net]
        master, pins = changed[name]
        if is_sequential(master):
            leaves.add(name)
            if name in start:
                start_master, start_pins = start[name]
                if pin in start_pins:
                    nets[net] = ("near", start_pins[pin])
                elif pin == "QN" and "Q" in start_pins or pin == "Q" and "QN" in start_pins:
                    nets[net] = edits.inverse(("near", start_pins["Q" if pin == "QN" else "QN"]))
                else:
                    fail(f"register {name} has no {pin} in release 1.1")
            else:
                if pin != "QN":
                    fail(f"new register {name} is read at {pin}")
                nets[net] = ("register", name)
            return nets[net]
        copy = f"eco_copy_{name.strip('_')}"
        if name not in copied:
            copied[name] = copy
            taps = any(not is_output(master, input_pin) and input_net in drivers
                       and drivers[input_net][0] in start for input_pin, input_net in pins.items())
            edits.cells.append((copy, smallest(master, functions) if taps else master))
            for output_pin, output_net in sorted(pins.items()):
                if is_output(master, output_pin):
                    nets[output_net] = ("new", f"eco_copy_net_{len(edits.nets)}")
                    edits.nets.append(nets[output_net][1])
                    edits.connections.append((copy, output_pin, nets[output_net]))
            for input_pin, input_net in sorted(pins.items()):
                if not is_output(master, input_pin):
                    edits.connections.append((copy, input_pin, map_net(input_net)))
        return nets[net]

    for register in registers:
        master, pins = changed[register]
        if master != "DFFHQNx1" + SUFFIX:
            fail(f"{register} is a {master}, not the expected DFFHQNx1")
        edits.registers.append((register, map_net(pins["D"])))
    return registers, sorted(leaves), len(copied)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="release 1.1 final netlist")
    parser.add_argument("--changed", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True, help="Tcl file of the edits")
    args = parser.parse_args()

    print(f"eco-edits: reading {args.start} and {args.changed}")
    start = parse_netlist(args.start)
    changed = parse_netlist(args.changed)
    functions = load_functions(args.platform)
    sim = Simulator(start, functions, 1)
    edits = Edits()

    # Tap each field's sum and mask, and check the flag against the exact sum
    for field in range(FIELDS):
        references, clip = field_references(sim, start, field)
        nodes = match_nodes(sim, start, field, references)
        before = len(edits.cells)
        flag = build_clip(edits, nodes)
        if evaluate(edits, sim, functions, flag) != clip:
            fail(f"field {field}: the clip flag differs from mask and exact sum")
        register = find_register(changed, rf"u_combiner\.clip_q\[{field}\]")
        edits.registers.append((register, flag))
        print(f"eco-edits: field {field}: {len(edits.cells) - before} gates, taps "
              + " ".join(f"{key}={'~' if inverted else ''}{net}" for key, (net, inverted) in sorted(nodes.items())))

    # Copy the cones of the other registers
    registers, leaves, copied = copy_cones(edits, start, changed, functions)
    print(f"eco-edits: {len(registers)} registers with copied cones, {copied} cells, {len(leaves)} registers at "
          f"their inputs")

    # Widen the clock gate enables
    def clipped_qn(lane):
        return ("register", find_register(changed, rf"u_status\.clipped_q\[{lane}\]"))

    count_gate = "u_status.u_count_gate.u_icg"
    if count_gate not in start:
        fail(f"no clock gate {count_gate} in release 1.1")
    clear_register = find_register(changed, r"u_status\.clear_clipped_q")
    clear_d = dict(edits.registers)[clear_register]
    count_events = edits.cell("NAND3x1", {"A": ("register", clear_register), "B": clipped_qn(0), "C": clipped_qn(1)})
    count_enable = edits.cell("OR3x1", {"A": ("old", start[count_gate][1]["ENA"]), "B": clear_d, "C": count_events})
    edits.moves.append((count_gate, "ENA", count_enable))

    # Add the counter to the read data at word address 0x00A
    address = [find_register(start, rf"u_registers\.read_address_q\[{bit}\]") for bit in range(10)]
    literals = []
    for bit, register in enumerate(address):
        master, pins = start[register]
        wanted = (0x00A >> bit) & 1
        if "QN" in pins:
            net = ("old", pins["QN"])
            literals.append(net if not wanted else edits.inverse(net))
        else:
            net = ("old", pins["Q"])
            literals.append(net if wanted else edits.inverse(net))
    act = start[find_register(start, r"u_registers\.read_act_q")]
    act_net = ("old", act[1]["QN"]) if "QN" in act[1] else None
    act_literal = edits.inverse(act_net) if act_net else ("old", act[1]["Q"])
    low = edits.cell("AND4x1", dict(zip("ABCD", literals[0:4])))
    middle = edits.cell("AND4x1", dict(zip("ABCD", literals[4:8])))
    high = edits.cell("AND3x1", {"A": literals[8], "B": literals[9], "C": act_literal})
    select_n = edits.cell("NAND3x1", {"A": low, "B": middle, "C": high})
    for bit in range(16):
        target = find_register(start, rf"u_registers\.rdata_q\[{bit}\]")
        counter = ("register", find_register(changed, rf"u_status\.count_clipped_q\[{bit}\]"))
        term = edits.cell("NOR2x1", {"A": select_n, "B": counter})
        data = edits.cell("OR2x2", {"A": ("old", start[target][1]["D"]), "B": term})
        edits.moves.append((target, "D", data))

    # Write the edits
    def tcl_name(name):
        return "{" + name.replace("[", "\\[").replace("]", "\\]") + "}"

    def tcl_net(ref):
        kind, name = ref
        return f"{{{kind} {tcl_name(name)}}}"

    with open(args.out, "w") as handle:
        handle.write("# Edits of the clipped-segment counter, written by scripts/eco_edits.py\n")
        handle.write("set eco_registers {\n")
        for register, data in edits.registers:
            if register.startswith("u_combiner.clip_q"):
                gate = "sum"
            elif register.startswith("u_combiner."):
                gate = "pipe"
            else:
                gate = "count"
            handle.write(f"  {{{tcl_name(register)} {gate} {tcl_net(data)}}}\n")
        handle.write("}\nset eco_nets {\n")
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
    print(f"eco-edits: {len(edits.registers)} registers, {len(edits.cells)} gates, {len(edits.moves)} pins moved, "
          f"written to {args.out}")


if __name__ == "__main__":
    main()
