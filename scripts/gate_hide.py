#!/usr/bin/env python3
# Clock gate hiding checker generator

import argparse
import fnmatch
import gzip
import re
import sys


class Stop(Exception):
    pass


def stop(text):
    raise Stop(text)


# Liberty reading

HEADER = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*(?:,[^)]*)?\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?(.*?)"?\s*;')
QUOTED = re.compile(r'"[^"]*"')

KEPT_GROUPS = {'cell', 'pin', 'bus', 'ff', 'latch', 'statetable', 'memory', 'ff_bank', 'latch_bank'}
PIN_KEYS = {'direction', 'function', 'clock', 'state_function', 'clock_gate_clock_pin',
            'clock_gate_enable_pin', 'clock_gate_test_pin', 'clock_gate_out_pin'}
STATE_KEYS = {'clocked_on', 'next_state', 'clear', 'preset', 'data_in', 'enable', 'clocked_on_also'}
WRITE_KEYS = {'clocked_on'}


def open_text(path):
    if path.endswith('.gz'):
        return gzip.open(path, 'rt', errors='replace')
    return open(path, errors='replace')


def read_liberty(path, cells):
    stack = []
    cell = None
    item = None
    write = None
    try:
        source = open_text(path)
    except OSError as error:
        stop(f'cannot read Liberty {path}: {error}')
    with source:
        for line in source:
            if '{' not in line and '}' not in line:
                if item is not None and len(stack) == item['depth'] and ':' in line:
                    match = ATTRIBUTE.match(line)
                    if match and match.group(1) in item['keys']:
                        item['attributes'][match.group(1)] = match.group(2).strip()
                elif write is not None and len(stack) == write['depth'] and ':' in line:
                    match = ATTRIBUTE.match(line)
                    if match and match.group(1) in write['keys']:
                        write['attributes'][match.group(1)] = match.group(2).strip()
                elif cell is not None and stack and stack[-1] == 'cell' and ':' in line:
                    match = ATTRIBUTE.match(line)
                    if match and match.group(1) == 'clock_gating_integrated_cell':
                        cell['icg_kind'] = match.group(2).strip()
                continue
            bare = QUOTED.sub('""', line)
            header = HEADER.match(bare)
            opens = bare.count('{')
            if header:
                kind, name = header.group(1), header.group(2).strip()
                stack.append(kind)
                opens -= 1
                if kind == 'cell' and len(stack) == 2:
                    cell = {'name': name, 'pins': {}, 'states': [], 'icg_kind': None, 'memory': False,
                            'writes': [], 'source': path}
                    cells.setdefault(name, cell)
                elif cell is not None and kind in ('pin', 'bus') and len(stack) == 3:
                    item = {'keys': PIN_KEYS, 'attributes': {}, 'depth': 3}
                    cell['pins'][name] = item
                elif cell is not None and kind in ('ff', 'latch', 'ff_bank', 'latch_bank') and len(stack) == 3:
                    variables = [word.strip() for word in header.group(0).split('(', 1)[1].split(')')[0].split(',')]
                    item = {'keys': STATE_KEYS, 'attributes': {}, 'kind': kind, 'variables': variables, 'depth': 3}
                    cell['states'].append(item)
                elif cell is not None and kind == 'statetable' and len(stack) == 3:
                    cell['states'].append({'kind': 'statetable', 'attributes': {}, 'variables': []})
                elif cell is not None and kind == 'memory' and len(stack) == 3:
                    cell['memory'] = True
                elif cell is not None and kind == 'memory_write' and len(stack) == 4:
                    # A macro's write port, inside its data pin or bus: the clock that writes it
                    write = {'keys': WRITE_KEYS, 'attributes': {}, 'depth': 4}
                    cell['writes'].append(write)
            stack.extend(['{'] * opens)
            for _ in range(bare.count('}')):
                if not stack:
                    stop(f'unbalanced braces in {path}')
                closed = stack.pop()
                if len(stack) == 2 and closed in ('pin', 'bus', 'ff', 'latch', 'ff_bank', 'latch_bank'):
                    item = None
                if len(stack) == 3 and closed == 'memory_write':
                    write = None
                if len(stack) == 1 and closed == 'cell':
                    cell = None
                    item = None
                    write = None
            if item is not None and len(stack) == item['depth'] and ':' in line:
                match = ATTRIBUTE.match(line)
                if match and match.group(1) in item['keys']:
                    item['attributes'][match.group(1)] = match.group(2).strip()
            if write is not None and len(stack) == write['depth'] and ':' in line:
                match = ATTRIBUTE.match(line)
                if match and match.group(1) in write['keys']:
                    write['attributes'][match.group(1)] = match.group(2).strip()
    if stack:
        stop(f'Liberty {path} ends inside a group')


# Liberty boolean expressions

EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|([!'*&+|^()]))")


def parse_expression(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match or match.end() == position:
            stop(f'cannot read the Liberty expression "{text}"')
        if match.group(1):
            tokens.append(('name', match.group(1)))
        elif match.group(2):
            tokens.append(('constant', match.group(2)))
        else:
            tokens.append(('operator', match.group(3)))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    tokens.append(('end', ''))
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def starts_operand(token):
        return token[0] in ('name', 'constant') or token in (('operator', '('), ('operator', '!'))

    def parse_or():
        node = parse_and()
        while peek() in (('operator', '+'), ('operator', '|')):
            take()
            node = ('or', node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while peek() in (('operator', '*'), ('operator', '&')) or starts_operand(peek()):
            if peek()[0] == 'operator' and peek()[1] in '*&':
                take()
            node = ('and', node, parse_xor())
        return node

    def parse_xor():
        node = parse_unary()
        while peek() == ('operator', '^'):
            take()
            node = ('xor', node, parse_unary())
        return node

    def parse_unary():
        if peek() == ('operator', '!'):
            take()
            return ('not', parse_unary())
        node = parse_primary()
        while peek() == ('operator', "'"):
            take()
            node = ('not', node)
        return node

    def parse_primary():
        token = take()
        if token[0] == 'name':
            return ('name', token[1])
        if token[0] == 'constant':
            return ('constant', token[1])
        if token == ('operator', '('):
            node = parse_or()
            if take() != ('operator', ')'):
                stop(f'unbalanced parentheses in "{text}"')
            return node
        stop(f'cannot read the Liberty expression "{text}"')

    tree = parse_or()
    if peek()[0] != 'end':
        stop(f'cannot read the Liberty expression "{text}"')
    return tree


def expression_names(tree):
    if tree[0] == 'name':
        return {tree[1]}
    if tree[0] == 'constant':
        return set()
    return set().union(*(expression_names(part) for part in tree[1:]))


def write_expression(tree, name_text):
    kind = tree[0]
    if kind == 'name':
        return name_text(tree[1])
    if kind == 'constant':
        return f"1'b{tree[1]}"
    if kind == 'not':
        return f'~{write_expression(tree[1], name_text)}'
    symbol = {'and': '&', 'or': '|', 'xor': '^'}[kind]
    return f'({write_expression(tree[1], name_text)} {symbol} {write_expression(tree[2], name_text)})'


# Cell classes

def classify(cell):
    pins = cell['pins']
    name = cell['name']
    for pin, item in pins.items():
        if 'direction' not in item['attributes']:
            stop(f'pin {pin} of {name} has no direction in {cell["source"]}')
    inputs = [pin for pin, item in pins.items() if item['attributes']['direction'] == 'input']
    outputs = [pin for pin, item in pins.items() if item['attributes']['direction'] == 'output']
    clocked = [pin for pin, item in pins.items() if item['attributes'].get('clock') == 'true']

    if cell['icg_kind'] is not None:
        roles = {}
        for role in ('clock', 'enable', 'test', 'out'):
            found = [pin for pin, item in pins.items() if item['attributes'].get(f'clock_gate_{role}_pin') == 'true']
            if len(found) > 1:
                stop(f'{name} has {len(found)} clock gate {role} pins')
            roles[role] = found[0] if found else None
        if cell['icg_kind'] not in ('latch_posedge', 'latch_posedge_precontrol'):
            stop(f'{name} is a clock gate of kind {cell["icg_kind"]}, for which no check is defined')
        if roles['clock'] is None or roles['enable'] is None or roles['out'] is None:
            stop(f'{name} lacks a clock, enable or output pin in {cell["source"]}')
        return {'class': 'gate', **roles}

    if cell['memory']:
        # A macro is checked only when one pin clocks it, on the rising edge, as its write ports say
        if len(clocked) != 1:
            stop(f'{name} has clock pins {clocked}, for which no check is defined; one is needed')
        if not cell['writes']:
            stop(f'{name} has no memory_write group in {cell["source"]}, so its clock edge is unknown')
        for write in cell['writes']:
            edge = write['attributes'].get('clocked_on')
            if edge is None:
                stop(f'a memory_write group of {name} has no clocked_on in {cell["source"]}')
            tree = parse_expression(edge)
            if tree != ('name', clocked[0]):
                stop(f'{name} writes on "{edge}", not on the rising edge of its clock pin {clocked[0]}, '
                     f'for which no check is defined')
        return {'class': 'macro', 'clock': clocked[0], 'inputs': inputs}

    states = cell['states']
    if not states:
        if clocked:
            stop(f'{name} has clock pins {clocked} but no ff, latch or memory group')
        result = {'class': 'logic', 'inputs': inputs, 'outputs': outputs}
        if len(inputs) == 1 and len(outputs) == 1:
            function = pins[outputs[0]]['attributes'].get('function', '').replace(' ', '')
            function = function[1:-1] if function.startswith('(') and function.endswith(')') else function
            if function == inputs[0]:
                result['class'] = 'buffer'
            elif function in (f'!{inputs[0]}', f"{inputs[0]}'"):
                result['class'] = 'inverter'
        return result

    if len(states) != 1:
        stop(f'{name} has {len(states)} state groups, for which no check is defined')
    state = states[0]
    if state['kind'] == 'latch':
        return {'class': 'latch'}
    if state['kind'] != 'ff':
        stop(f'{name} holds its state in a {state["kind"]} group, for which no check is defined')
    attributes = state['attributes']
    for key in ('clocked_on', 'next_state'):
        if key not in attributes:
            stop(f'the ff group of {name} has no {key}')
    if 'clocked_on_also' in attributes:
        stop(f'{name} is clocked on two pins, for which no check is defined')
    clock = parse_expression(attributes['clocked_on'])
    if clock[0] == 'name' and clock[1] in inputs:
        clock_pin, edge = clock[1], 'posedge'
    elif clock[0] == 'not' and clock[1][0] == 'name' and clock[1][1] in inputs:
        clock_pin, edge = clock[1][1], 'negedge'
    else:
        stop(f'{name} is clocked on "{attributes["clocked_on"]}", for which no check is defined')
    variable, variable_inverse = (state['variables'] + [None, None])[:2]

    # Find the stored value at an output pin
    stored = None
    for pin in outputs:
        function = pins[pin]['attributes'].get('function', '').replace(' ', '')
        if function == variable:
            stored = (pin, False)
        elif function in (variable_inverse, f'!{variable}', f"{variable}'"):
            stored = stored or (pin, True)
    if stored is None:
        stop(f'no output of {name} shows its state {variable}')

    next_state = parse_expression(attributes['next_state'])
    quiet = []
    for key in ('clear', 'preset'):
        if key in attributes:
            quiet.append(parse_expression(attributes[key]))
    for tree in [next_state] + quiet:
        for used in expression_names(tree):
            if used not in inputs and used not in (variable, variable_inverse):
                stop(f'{name} uses {used} in its ff group, which is neither an input pin nor its state')
    return {'class': 'flop', 'clock': clock_pin, 'edge': edge, 'next': next_state, 'quiet': quiet,
            'stored': stored, 'variable': variable, 'variable_inverse': variable_inverse}


# Netlist reading

NETLIST_TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | \\(?P<escaped>\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>.)
""", re.S | re.X)

SIMPLE_NAME = re.compile(r'^[A-Za-z_][A-Za-z0-9_$]*$')
DECLARATIONS = {'input', 'output', 'inout', 'wire', 'tri', 'supply0', 'supply1', 'reg', 'logic', 'wor', 'wand'}


def tokenize(text):
    tokens = []
    for match in NETLIST_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == 'space':
            continue
        if kind == 'escaped':
            value = match.group('escaped')
            tokens.append(('name', value))
        else:
            tokens.append((kind, match.group(kind)))
    return tokens


class Netlist:
    def __init__(self, path, top):
        try:
            with open(path, errors='replace') as source:
                text = source.read()
        except OSError as error:
            stop(f'cannot read the netlist {path}: {error}')
        self.tokens = tokenize(text)
        self.index = 0
        self.modules = {}
        while self.peek() is not None:
            token = self.take()
            if token == ('name', 'module'):
                self.read_module()
            elif token[0] == 'symbol' and token[1] in ';':
                continue
            else:
                stop(f'unexpected {token[1]} outside a module in {path}')
        if not self.modules:
            stop(f'no module in {path}')
        if top is None:
            if len(self.modules) != 1:
                stop(f'{path} holds {len(self.modules)} modules; name the top')
            top = next(iter(self.modules))
        if top not in self.modules:
            stop(f'no module {top} in {path}')
        self.top = self.modules[top]
        self.top_name = top

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self):
        if self.index >= len(self.tokens):
            stop('the netlist ends inside a statement')
        self.index += 1
        return self.tokens[self.index - 1]

    def expect(self, value):
        token = self.take()
        if token[1] != value:
            stop(f'expected "{value}", found "{token[1]}" in the netlist')

    def skip_to(self, value):
        depth = 0
        while True:
            token = self.take()
            if token[0] == 'symbol' and token[1] in '({[':
                depth += 1
            elif token[0] == 'symbol' and token[1] in ')}]':
                depth -= 1
            elif token[0] == 'symbol' and token[1] == value and depth == 0:
                return

    def read_range(self):
        self.expect('[')
        first = self.take()
        if self.peek() == ('symbol', ':'):
            self.take()
            second = self.take()
            self.expect(']')
            return (int(first[1]), int(second[1]))
        self.expect(']')
        return (int(first[1]), int(first[1]))

    def read_reference(self):
        token = self.take()
        if token[0] == 'number':
            return [('constant', token[1])]
        if token == ('symbol', '{'):
            bits = []
            while True:
                bits.extend(self.read_reference())
                token = self.take()
                if token[1] == '}':
                    return bits
                if token[1] != ',':
                    stop(f'unexpected "{token[1]}" in a concatenation')
        if token[0] != 'name':
            stop(f'unexpected "{token[1]}" where a net was expected')
        name = token[1]
        if self.peek() == ('symbol', '['):
            high, low = self.read_range()
            step = -1 if high >= low else 1
            return [(name, bit) for bit in range(high, low + step, step)]
        return [(name, None)]

    def read_module(self):
        name = self.take()[1]
        module = {'instances': [], 'assigns': [], 'directions': {}, 'widths': {}}
        self.modules[name] = module
        self.skip_to(';')
        while True:
            token = self.take()
            if token == ('name', 'endmodule'):
                return
            if token[0] == 'name' and token[1] in DECLARATIONS:
                kind = token[1]
                width = None
                names = []
                while True:
                    token = self.take()
                    if token == ('symbol', ';'):
                        break
                    if token == ('symbol', '['):
                        self.index -= 1
                        width = self.read_range()
                    elif token[0] == 'name' and token[1] not in DECLARATIONS and token[1] not in ('signed', 'wire', 'reg'):
                        names.append(token[1])
                for declared in names:
                    if kind in ('input', 'output', 'inout'):
                        module['directions'][declared] = kind
                    if width is not None:
                        module['widths'][declared] = width
                continue
            if token == ('name', 'assign'):
                while True:
                    left = self.read_reference()
                    self.expect('=')
                    right = self.read_reference()
                    module['assigns'].append((left, right))
                    token = self.take()
                    if token[1] == ';':
                        break
                    if token[1] != ',':
                        stop(f'unexpected "{token[1]}" in an assign')
                continue
            if token[0] != 'name':
                stop(f'unexpected "{token[1]}" in module {name}')
            cell_type = token[1]
            if self.peek() == ('symbol', '#'):
                self.take()
                self.take()
                self.skip_to(')')
            instance = self.take()
            if instance[0] != 'name':
                stop(f'instance of {cell_type} has no name')
            if self.peek() == ('symbol', '['):
                stop(f'instance array {instance[1]} of {cell_type} is not supported')
            self.expect('(')
            connections = {}
            if self.peek() != ('symbol', ')'):
                while True:
                    token = self.take()
                    if token != ('symbol', '.'):
                        stop(f'instance {instance[1]} connects its pins by position, which is not supported')
                    pin = self.take()[1]
                    self.expect('(')
                    if self.peek() == ('symbol', ')'):
                        bits = []
                    else:
                        bits = self.read_reference()
                    self.expect(')')
                    connections[pin] = bits
                    token = self.take()
                    if token[1] == ')':
                        break
                    if token[1] != ',':
                        stop(f'unexpected "{token[1]}" in the pins of {instance[1]}')
            else:
                self.take()
            self.expect(';')
            module['instances'].append((cell_type, instance[1], connections))


def bit_keys(module, reference):
    name, bit = reference
    if name == 'constant':
        return []
    if bit is None and name in module['widths']:
        high, low = module['widths'][name]
        step = -1 if high >= low else 1
        return [(name, index) for index in range(high, low + step, step)]
    return [(name, bit)]


def escape(name):
    return name if SIMPLE_NAME.match(name) else f'\\{name} '


def net_text(key):
    name, bit = key
    return escape(name) + ('' if bit is None else f'[{bit}]')


# Tracing

def main():
    parser = argparse.ArgumentParser(description='Write a checker that fails when a closed clock gate '
                                     'hides a flop whose next state differs from its stored state, or '
                                     'an access of a memory macro whose chip enable is high.')
    parser.add_argument('netlist')
    parser.add_argument('--liberty', action='append', default=[], required=True)
    parser.add_argument('--top')
    parser.add_argument('--scope', required=True, help='hierarchical path of the netlist instance')
    parser.add_argument('--clock-source', action='append', default=[],
                        help='glob of gate instances whose output is a clock of its own, not a hold gate')
    parser.add_argument('--self-loaded', action='append', default=[],
                        help='glob of gate instances whose enable is the load condition of their flops')
    parser.add_argument('--reset-flop', required=True,
                        help='glob of the one flop whose stored value is the synchronized main reset')
    parser.add_argument('--macro-enable', default='ce_in',
                        help='the chip enable pin of every memory macro, high on an access')
    parser.add_argument('--min-memory-gates', type=int, default=1,
                        help='fewest gates clocking a macro that the check must find (at least 1)')
    parser.add_argument('--module', default='gate_hide_check')
    parser.add_argument('--report-limit', type=int, default=8)
    parser.add_argument('--output', required=True)
    arguments = parser.parse_args()

    # Read the libraries
    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)
    print(f'gate_hide: {len(cells)} cells from {len(arguments.liberty)} Liberty files')

    # Read the netlist
    netlist = Netlist(arguments.netlist, arguments.top)
    module = netlist.top
    print(f'gate_hide: module {netlist.top_name}, {len(module["instances"])} instances, '
          f'{len(module["assigns"])} assigns')

    # Classify every cell type in use
    classes = {}
    for cell_type, instance, _ in module['instances']:
        if cell_type in classes:
            continue
        if cell_type in netlist.modules:
            stop(f'{instance} is an instance of module {cell_type} of the netlist; the netlist must be flat')
        if cell_type not in cells:
            stop(f'cell {cell_type} ({instance}) is in no Liberty file given')
        classes[cell_type] = classify(cells[cell_type])
    counts = {}
    for cell_type, info in classes.items():
        counts.setdefault(info['class'], []).append(cell_type)
    for kind in sorted(counts):
        print(f'gate_hide: {len(counts[kind]):4d} cell types of class {kind}')

    # Index the loads of every net bit
    loads = {}
    for number, (cell_type, instance, connections) in enumerate(module['instances']):
        pins = cells[cell_type]['pins']
        for pin, references in connections.items():
            if pin not in pins:
                stop(f'{instance} connects pin {pin}, which {cell_type} lacks')
            if pins[pin]['attributes']['direction'] == 'output':
                continue
            for reference in references:
                for key in bit_keys(module, reference):
                    loads.setdefault(key, []).append((number, pin))
    aliases = {}
    for left, right in module['assigns']:
        left_bits = [key for reference in left for key in bit_keys(module, reference)]
        right_bits = [key for reference in right for key in bit_keys(module, reference)]
        if len(left_bits) == len(right_bits):
            for target, source in zip(left_bits, right_bits):
                aliases.setdefault(source, []).append(target)
        else:
            for source in right_bits:
                aliases.setdefault(source, []).append(None)

    def single_net(number, pin):
        cell_type, instance, connections = module['instances'][number]
        references = connections.get(pin, [])
        keys = [key for reference in references for key in bit_keys(module, reference)]
        if len(keys) != 1:
            stop(f'pin {pin} of {instance} is not on one net')
        return keys[0]

    # Trace each gate's output through buffers
    gates = [number for number, (cell_type, _, _) in enumerate(module['instances'])
             if classes[cell_type]['class'] == 'gate']
    print(f'gate_hide: {len(gates)} clock gates')
    if not gates:
        stop('no clock gate in the netlist')

    def trace(number):
        cell_type, instance, _ = module['instances'][number]
        start = single_net(number, classes[cell_type]['out'])
        flops, cascaded, buffers, macros = [], [], [], []
        pending = [start]
        seen = set()
        while pending:
            key = pending.pop()
            if key in seen:
                continue
            seen.add(key)
            if key[0] in module['directions']:
                stop(f'the gated clock of {instance} reaches port {net_text(key)}, for which no check is defined')
            for target in aliases.get(key, []):
                if target is None:
                    stop(f'the gated clock of {instance} reaches an assign that is not one net to one net')
                pending.append(target)
            for load, pin in loads.get(key, []):
                load_type, load_name, _ = module['instances'][load]
                info = classes[load_type]
                kind = info['class']
                if kind == 'buffer':
                    buffers.append(load)
                    pending.append(single_net(load, info['outputs'][0]))
                elif kind == 'flop' and pin == info['clock'] and info['edge'] == 'posedge':
                    flops.append(load)
                elif kind == 'gate' and pin == info['clock']:
                    cascaded.append(load)
                elif kind == 'macro' and pin == info['clock']:
                    macros.append(load)
                else:
                    detail = f'{kind} {load_type}'
                    if kind == 'flop' and pin == info['clock']:
                        detail = f'falling-edge flop {load_type}'
                    stop(f'the gated clock of {instance} reaches pin {pin} of {load_name}, a {detail}, '
                         f'for which no check is defined')
        return flops, cascaded, buffers, macros

    sources = []
    for pattern in arguments.clock_source:
        matched = [number for number in gates if fnmatch.fnmatchcase(module['instances'][number][1], pattern)]
        if not matched:
            stop(f'no clock gate matches the clock source pattern {pattern}')
        sources.extend(matched)

    self_loaded = []
    for pattern in arguments.self_loaded:
        matched = [number for number in gates if fnmatch.fnmatchcase(module['instances'][number][1], pattern)]
        if not matched:
            stop(f'no clock gate matches the self-loaded pattern {pattern}')
        self_loaded.extend(matched)

    # Find the synchronized reset
    reset_flops = [number for number, (cell_type, instance, _) in enumerate(module['instances'])
                   if classes[cell_type]['class'] == 'flop' and fnmatch.fnmatchcase(instance, arguments.reset_flop)]
    if len(reset_flops) != 1:
        stop(f'{len(reset_flops)} flops match the reset pattern {arguments.reset_flop}, one is needed')
    reset_type, reset_name, _ = module['instances'][reset_flops[0]]
    reset_info = classes[reset_type]
    reset_clock = single_net(reset_flops[0], reset_info['clock'])
    print(f'gate_hide: main reset from {reset_name}, clocked by {net_text(reset_clock)}')

    # Every macro's chip enable pin, an input of its cell
    macro_numbers = [number for number, (cell_type, _, _) in enumerate(module['instances'])
                     if classes[cell_type]['class'] == 'macro']
    for number in macro_numbers:
        cell_type, instance, connections = module['instances'][number]
        if arguments.macro_enable not in classes[cell_type]['inputs']:
            stop(f'macro {instance} ({cell_type}) has no input pin {arguments.macro_enable}, '
                 f'the chip enable named by --macro-enable')
        if not connections.get(arguments.macro_enable):
            stop(f'pin {arguments.macro_enable} of macro {instance} is not connected')
    print(f'gate_hide: {len(macro_numbers)} memory macros, chip enable pin {arguments.macro_enable}')

    checked = []
    memory_checked = []
    total_flops = 0
    skipped_flops = 0
    for number in gates:
        flops, cascaded, buffers, macros = trace(number)
        instance = module['instances'][number][1]
        if number in sources:
            if macros:
                stop(f'the clock source {instance} clocks macro {module["instances"][macros[0]][1]}, '
                     f'for which no check is defined')
            print(f'gate_hide: clock source {instance}: {len(flops)} flops, {len(cascaded)} gates, not checked')
            continue
        if not flops and not cascaded and not macros:
            stop(f'the gate {instance} clocks no flop and no macro')
        total_flops += len(flops)
        if number in self_loaded:
            skipped_flops += len(flops)
            print(f'gate_hide: gate {instance}: {len(flops)} flops loaded by the gate itself, not checked')
        gate_clock = single_net(number, classes[module['instances'][number][0]]['clock'])
        if gate_clock != reset_clock and (macros or number not in self_loaded):
            stop(f'the gate {instance} is clocked by {net_text(gate_clock)}, not by the reset clock '
                 f'{net_text(reset_clock)}, for which no check is defined')
        # A gate that clocks a macro is a memory gate, checked against each macro's chip enable
        if macros:
            enable_net = single_net(number, classes[module['instances'][number][0]]['enable'])
            for macro in macros:
                macro_name = module['instances'][macro][1]
                chip_enable = [key for reference in module['instances'][macro][2][arguments.macro_enable]
                               for key in bit_keys(module, reference)]
                print(f'gate_hide: memory gate {instance}: macro {macro_name} checked, {len(buffers)} buffers, '
                      f'enable {net_text(enable_net)}, chip enable '
                      f'{"on the same net" if chip_enable == [enable_net] else "on another net"}')
            memory_checked.append((number, macros))
        if number in self_loaded:
            continue
        if flops or not macros:
            print(f'gate_hide: gate {instance}: {len(flops)} flops checked, {len(buffers)} buffers, '
                  f'{len(cascaded)} gates')
        if flops:
            checked.append((number, flops))

    checked_flops = sum(len(flops) for _, flops in checked)
    checked_macros = sum(len(macros) for _, macros in memory_checked)
    print(f'gate_hide: {len(gates) - len(sources)} gates with {total_flops} flops; '
          f'{len(checked)} gates and {checked_flops} flops checked, '
          f'{skipped_flops} flops loaded by their gate itself, not checked')
    print(f'gate_hide: {len(memory_checked)} memory gates checked, clocking {checked_macros} '
          f'of {len(macro_numbers)} macros')
    if not checked or checked_flops == 0:
        stop('no gated flop to check')
    unclocked = [module['instances'][number][1] for number in macro_numbers
                 if not any(number in macros for _, macros in memory_checked)]
    for name in unclocked:
        print(f'gate_hide: macro {name} is behind no clock gate')
    minimum = max(1, arguments.min_memory_gates)
    if len(memory_checked) < minimum:
        stop(f'{len(memory_checked)} memory gates found, at least {minimum} needed')

    # Name pins by the nets on them
    # The checker reads nets of the netlist's top, so that no cell model's inside is named.
    def pin_text(number, pin):
        cell_type, instance, connections = module['instances'][number]
        references = connections.get(pin)
        if references is None:
            return f'{scope}.{escape(instance)}.{pin}'
        if len(references) == 1 and references[0][0] == 'constant':
            value = references[0][1].split("'")[-1][-1:]
            if value not in '01':
                stop(f'pin {pin} of {instance} is tied to {references[0][1]}')
            return f"1'b{value}"
        return f'{scope}.{net_text(single_net(number, pin))}'

    def stored_text(number):
        info = classes[module['instances'][number][0]]
        stored_pin, inverted = info['stored']
        return f'{"~" if inverted else ""}{pin_text(number, stored_pin)}'

    # Write the checker
    scope = arguments.scope
    limit = arguments.report_limit
    clock = f'{scope}.{net_text(reset_clock)}'
    # Read the reset as its data value, whatever the polarity of the state variable
    reset_next = reset_info['next']
    if reset_next[0] == 'name':
        reset = stored_text(reset_flops[0])
    elif reset_next[0] == 'not' and reset_next[1][0] == 'name':
        reset = f'~({stored_text(reset_flops[0])})'
    else:
        stop(f'the reset flop {reset_name} is of type {reset_type}, whose next state is not its data pin')
    lines = [
        '// Clock gate hiding check',
        f'// Written by scripts/gate_hide.py from {arguments.netlist}; do not edit.',
        '',
        f'module {arguments.module};',
        '',
        '    longint unsigned closed_samples = 0;',
        '    longint unsigned failures = 0;',
        '    longint unsigned undecided = 0;',
        '    longint unsigned checked_edges = 0;',
        '    longint unsigned early_edges = 0;',
        '    longint unsigned memory_accesses = 0;',
        '    longint unsigned memory_closed = 0;',
        '    longint unsigned memory_failures = 0;',
        '    longint unsigned memory_undecided = 0;',
        '    int unsigned reset_phase = 0;',
        '    int unsigned late_samples = 0;',
        '    bit sampled = 1\'b0;',
        '    realtime fall_time = -1.0;',
        '    realtime low_time = 0.0;',
        '    realtime start_time = 0.0;',
        '',
    ]
    for index, (number, flops) in enumerate(checked):
        cell_type, instance, _ = module['instances'][number]
        names = [module['instances'][flop][1] for flop in flops]
        lines += [
            f'    string names_{index} [{len(flops)}] = \'{{',
            ',\n'.join(f'        "{name}"' for name in reversed(names)),
            '    };',
        ]
    lines.append('')

    # One task a gate, run only at the sample before an edge
    for index, (number, flops) in enumerate(checked):
        cell_type, instance, _ = module['instances'][number]
        gate = classes[cell_type]
        width = len(flops)
        next_bits, stored_bits, quiet_bits = [], [], []
        for flop in flops:
            info = classes[module['instances'][flop][0]]
            stored = stored_text(flop)

            def name_text(name, flop=flop, stored=stored, info=info):
                if name == info['variable']:
                    return f'({stored})'
                if name == info['variable_inverse']:
                    return f'(~{stored})'
                return pin_text(flop, name)

            next_bits.append(write_expression(info['next'], name_text))
            stored_bits.append(stored)
            if info['quiet']:
                active = ' | '.join(write_expression(tree, name_text) for tree in info['quiet'])
                quiet_bits.append(f'~({active})')
            else:
                quiet_bits.append("1'b1")
        enable = pin_text(number, gate['enable'])
        test = pin_text(number, gate['test']) if gate['test'] else "1'b0"
        lines += [
            f'    // {instance}',
            f'    task automatic check_{index};',
            f'        logic [{width - 1}:0] next_value, stored_value, quiet_value, differ;',
            '        logic enable_value, test_value;',
            '        int unsigned shown, definite;',
            f'        enable_value = {enable};',
            f'        test_value = {test};',
            '        if ($isunknown({enable_value, test_value})) begin',
            '            undecided++;',
            f'            if (undecided <= {limit})',
            f'                $display("ERROR: gate_hide: gate {instance} has enable %b, test %b at %t",',
            '                         enable_value, test_value, $realtime);',
            '            return;',
            '        end',
            '        if (enable_value || test_value) return;',
            '        closed_samples++;',
            '        next_value = {',
            ',\n'.join(f'            {bit}' for bit in next_bits),
            '        };',
            '        stored_value = {',
            ',\n'.join(f'            {bit}' for bit in stored_bits),
            '        };',
            '        quiet_value = {',
            ',\n'.join(f'            {bit}' for bit in quiet_bits),
            '        };',
            '        differ = (next_value ^ stored_value) & quiet_value;',
            "        if (differ === '0) return;",
            '',
            '        // Count a definite difference as a failure and an unknown one as undecided',
            '        definite = 0;',
            f'        for (int bit_index = 0; bit_index < {width}; bit_index++)',
            "            if (differ[bit_index] === 1'b1) definite++;",
            '        if (definite > 0) begin',
            '            failures++;',
            '            shown = 0;',
            f'            for (int bit_index = 0; bit_index < {width}; bit_index++) begin',
            "                if (differ[bit_index] === 1'b1) begin",
            f'                    if (shown < {limit} && failures <= {limit})',
            f'                        $display("ERROR: gate_hide: closed gate {instance} hides %s: next %b, stored %b at %t",',
            f'                                 names_{index}[bit_index], next_value[bit_index], stored_value[bit_index], $realtime);',
            '                    shown++;',
            '                end',
            '            end',
            f'            if (shown > {limit} && failures <= {limit})',
            f'                $display("ERROR: gate_hide: closed gate {instance} hides %0d more flops", shown - {limit});',
            '        end else begin',
            '            undecided++;',
            f'            for (int bit_index = 0; bit_index < {width}; bit_index++) begin',
            f"                if (differ[bit_index] !== 1'b0 && undecided <= {limit})",
            f'                    $display("ERROR: gate_hide: closed gate {instance} leaves %s undecided: next %b, stored %b at %t",',
            f'                             names_{index}[bit_index], next_value[bit_index], stored_value[bit_index], $realtime);',
            '            end',
            '        end',
            '    endtask',
            '',
        ]

    # One task a memory gate and macro: a closed gate must not meet a high chip enable
    # The gate's latch takes enable and test while the clock is low, so the values just before
    # the rising edge decide whether the edge reaches the macro, which takes its chip enable at it.
    memory_pairs = [(number, macro) for number, macros in memory_checked for macro in macros]
    for index, (number, macro) in enumerate(memory_pairs):
        cell_type, instance, _ = module['instances'][number]
        macro_name = module['instances'][macro][1]
        gate = classes[cell_type]
        enable = pin_text(number, gate['enable'])
        test = pin_text(number, gate['test']) if gate['test'] else "1'b0"
        chip_enable = pin_text(macro, arguments.macro_enable)
        lines += [
            f'    // {instance} clocks {macro_name}',
            f'    longint unsigned memory_accesses_{index} = 0;',
            f'    longint unsigned memory_closed_{index} = 0;',
            f'    task automatic check_memory_{index};',
            '        logic enable_value, test_value, chip_enable_value;',
            f'        enable_value = {enable};',
            f'        test_value = {test};',
            f'        chip_enable_value = {chip_enable};',
            "        if (chip_enable_value === 1'b1) begin",
            '            memory_accesses++;',
            f'            memory_accesses_{index}++;',
            '        end',
            '        if ($isunknown({enable_value, test_value})) begin',
            '            memory_undecided++;',
            f'            if (memory_undecided <= {limit})',
            f'                $display("ERROR: gate_hide: memory gate {instance} of macro {macro_name} has enable %b, '
            f'test %b, chip enable %b before the edge at %t",',
            '                         enable_value, test_value, chip_enable_value, $realtime + 0.001);',
            '            return;',
            '        end',
            '        if (enable_value || test_value) return;',
            '        memory_closed++;',
            f'        memory_closed_{index}++;',
            "        if (chip_enable_value === 1'b1) begin",
            '            memory_failures++;',
            f'            if (memory_failures <= {limit})',
            f'                $display("ERROR: gate_hide: closed memory gate {instance} hides an access of macro '
            f'{macro_name}: enable %b, test %b, chip enable %b at the edge at %t",',
            '                         enable_value, test_value, chip_enable_value, $realtime + 0.001);',
            "        end else if (chip_enable_value !== 1'b0) begin",
            '            memory_undecided++;',
            f'            if (memory_undecided <= {limit})',
            f'                $display("ERROR: gate_hide: closed memory gate {instance} leaves the access of macro '
            f'{macro_name} undecided: chip enable %b at the edge at %t", chip_enable_value, $realtime + 0.001);',
            '        end',
            '    endtask',
            '',
        ]

    calls = [f'            check_{index}();' for index in range(len(checked))]
    calls += [f'            check_memory_{index}();' for index in range(len(memory_pairs))]
    lines += [
        '    // Time the low phase of the clock',
        f'    always @(posedge {clock}) begin',
        '        if (fall_time >= 0.0) low_time = $realtime - fall_time;',
        '        if (reset_phase == 2) begin',
        '            if (sampled) begin',
        '                checked_edges++;',
        '            end else begin',
        '                late_samples++;',
        '                if (late_samples <= 1) $display("ERROR: gate_hide: no sample before the edge at %t", $realtime);',
        '            end',
        '        end else begin',
        '            early_edges++;',
        '        end',
        "        sampled = 1'b0;",
        '    end',
        '',
        '    // Sample one picosecond before each rising edge',
        '    // The bench drives on the falling edge and the design settles in zero time, so the values',
        '    // just before the rising edge are those that the edge takes.',
        f'    always @(negedge {clock}) begin',
        '        fall_time = $realtime;',
        '        if (low_time > 0.002) begin',
        '            #(low_time - 0.001);',
        f"            if ({clock} !== 1'b0) begin",
        '                late_samples++;',
        '                if (late_samples <= 1) $display("ERROR: gate_hide: clock not low at the sample at %t", $realtime);',
        '            end',
        f'            if (reset_phase == 0 && {reset} === 1\'b1) reset_phase = 1;',
        f'            if (reset_phase == 1 && {reset} === 1\'b0) begin',
        '                reset_phase = 2;',
        '                start_time = $realtime;',
        '            end',
        '            if (reset_phase == 2) begin',
        "                sampled = 1'b1;",
    ] + ['    ' + call for call in calls] + [
        '            end',
        '        end',
        '    end',
        '',
        '    // Report the totals',
        '    final begin',
        '        if (reset_phase == 2)',
        f'            $display("gate_hide: checked from the first edge after the main reset ({reset_name}) was high and then low, at %t; %0d earlier edges not judged", start_time, early_edges);',
        '        else',
        f'            $display("ERROR: gate_hide: the main reset ({reset_name}) was never high and then low");',
        f'        $display("gate_hide: {len(checked)} gates, {checked_flops} flops, %0d edges, %0d closed gate samples, '
        '%0d failures, %0d undecided", checked_edges, closed_samples, failures, undecided);',
    ] + [
        f'        $display("gate_hide: memory gate {module["instances"][number][1]} macro '
        f'{module["instances"][macro][1]}: %0d accesses, %0d closed samples", '
        f'memory_accesses_{index}, memory_closed_{index});'
        for index, (number, macro) in enumerate(memory_pairs)
    ] + [
        f'        $display("gate_hide: {len(memory_checked)} memory gates, {len(memory_pairs)} macros, '
        '%0d edges, %0d accesses, %0d closed memory gate samples, %0d failures, %0d undecided", '
        'checked_edges, memory_accesses, memory_closed, memory_failures, memory_undecided);',
        '        if (failures == 0 && undecided == 0 && late_samples == 0 && closed_samples > 0 && reset_phase == 2'
        ' && memory_failures == 0 && memory_undecided == 0 && memory_closed > 0)',
        '            $display("gate_hide: PASS");',
        '        else',
        '            $display("gate_hide: FAIL");',
        '    end',
        '',
        'endmodule',
        '',
        '// Place the checker inside the bench, which stays the only top',
        f'bind {scope.split(".")[0]} {arguments.module} u_{arguments.module} ();',
        '',
    ]
    with open(arguments.output, 'w') as output:
        output.write('\n'.join(lines))
    print(f'gate_hide: wrote {arguments.output}')


if __name__ == '__main__':
    try:
        main()
    except Stop as error:
        print(f'gate_hide: ERROR {error}')
        sys.exit(1)
