#!/usr/bin/env python3
# Scan chain tracer
import argparse
import json
import re
import sys
import time


class TraceError(Exception):
    pass


LIBERTY_TOKEN = re.compile(r'''
    (?P<space>(?:\s|\\\n)+) |
    (?P<comment>/\*.*?\*/) |
    (?P<open>[A-Za-z_]\w*\s*\((?:"[^"]*"|[^)"])*\)\s*\{) |
    (?P<close>\}) |
    (?P<attribute>[A-Za-z_]\w*\s*:\s*(?:"[^"]*"|[^;"]*?)\s*;) |
    (?P<complex>[A-Za-z_]\w*\s*\((?:"[^"]*"|[^)"])*\)\s*;)
''', re.S | re.X)


def read_liberty(path):
    text = open(path).read()
    cells = {}
    stack = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count('\n', 0, position) + 1
            raise TraceError(f'{path}:{line}: unparsed Liberty text')
        position = match.end()
        kind = match.lastgroup
        if kind == 'open':
            group, argument = re.match(r'(\w+)\s*\(([^)]*)\)', match.group()).groups()
            argument = argument.strip().strip('"')
            entry = {'group': group, 'name': argument, 'attributes': {}}
            if group == 'cell' and len(stack) == 1:
                cells[argument] = {'pins': {}, 'ff': None}
            elif len(stack) == 2 and stack[1]['group'] == 'cell':
                cell = cells[stack[1]['name']]
                if group == 'pin':
                    cell['pins'][argument] = entry['attributes']
                elif group == 'ff':
                    cell['ff'] = [name.strip() for name in argument.split(',')]
            stack.append(entry)
        elif kind == 'close':
            if not stack:
                raise TraceError(f'{path}: unbalanced braces')
            stack.pop()
        elif kind == 'attribute':
            name, value = match.group().rstrip(';').split(':', 1)
            stack[-1]['attributes'][name.strip()] = value.strip().strip('"')
    if stack:
        raise TraceError(f'{path}: unterminated group {stack[-1]["group"]}')
    if not cells:
        raise TraceError(f'{path}: no cells')
    return cells


def classify(cells):
    kinds = {}
    for name, cell in cells.items():
        pins = cell['pins']
        inputs = [pin for pin, attributes in pins.items() if attributes.get('direction') == 'input']
        outputs = [pin for pin, attributes in pins.items() if attributes.get('direction') == 'output']
        entry = {'inputs': set(inputs), 'outputs': set(outputs)}

        # Scan flops
        if cell['ff'] and 'SCD' in inputs and 'SCE' in inputs:
            state, inverse = cell['ff']
            entry['kind'] = 'scan'
            entry['polarity'] = {}
            for pin in outputs:
                function = pins[pin].get('function', '').replace(' ', '')
                if function == state:
                    entry['polarity'][pin] = 0
                elif function == inverse:
                    entry['polarity'][pin] = 1

        # Buffers, delay cells and inverters
        elif len(inputs) == 1 and len(outputs) == 1:
            function = re.sub(r'[\s()]', '', pins[outputs[0]].get('function', ''))
            if function == inputs[0]:
                entry['kind'] = 'repeater'
                entry['inversion'] = 0
            elif function in ('!' + inputs[0], inputs[0] + "'"):
                entry['kind'] = 'repeater'
                entry['inversion'] = 1

        # Clock gates
        clock_pins = [pin for pin, attributes in pins.items() if attributes.get('clock_gate_clock_pin') == 'true']
        if clock_pins:
            entry['kind'] = 'clock_gate'
            entry['clock'] = clock_pins[0]
        kinds[name] = entry
    return kinds


NETLIST_TOKEN = re.compile(r'''
    (?P<space>\s+) |
    (?P<comment>//[^\n]*|/\*.*?\*/) |
    (?P<escaped>\\\S+) |
    (?P<name>[A-Za-z_][A-Za-z0-9_$]*) |
    (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+) |
    (?P<number>\d+) |
    (?P<punctuation>[()\[\]{}:;,.=#])
''', re.S | re.X)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.module = None
        self.inputs = {}
        self.outputs = {}
        self.instances = {}
        self.assigns = []
        self.pinless = []

    def line(self, position):
        return self.text.count('\n', 0, position) + 1

    def fail(self, position, message):
        raise TraceError(f'{self.path}:{self.line(position)}: {message}')

    def statements(self):
        tokens = []
        position = 0
        text = self.text
        while position < len(text):
            match = NETLIST_TOKEN.match(text, position)
            if not match:
                self.fail(position, f'unparsed text "{text[position:position + 40].splitlines()[0]}"')
            kind = match.lastgroup
            if kind not in ('space', 'comment'):
                tokens.append((kind, match.group(), match.start()))
                if match.group() == ';' or match.group() == 'endmodule':
                    yield tokens, match.end()
                    tokens = []
            position = match.end()
        if tokens:
            self.fail(tokens[0][2], 'statement without end')

    def parse(self):
        ended = False
        for tokens, end in self.statements():
            head = tokens[0][1]
            start = tokens[0][2]
            if ended:
                self.fail(start, 'text after endmodule, only one flat module is expected')
            if head == 'module':
                if self.module:
                    self.fail(start, 'second module, only one flat module is expected')
                self.module = tokens[1][1]
            elif self.module is None:
                self.fail(start, f'"{head}" outside a module')
            elif head == 'endmodule':
                ended = True
            else:
                try:
                    self.statement(tokens, end)
                except IndexError:
                    self.fail(start, 'statement ends early')
        if not ended:
            raise TraceError(f'{self.path}: no endmodule')

    def statement(self, tokens, end):
        head = tokens[0][1]
        if head in ('input', 'output', 'inout', 'wire'):
            self.declaration(tokens)
        elif head == 'assign':
            self.assign(tokens)
        elif tokens[0][0] in ('name', 'escaped'):
            self.instance(tokens, end)
        else:
            self.fail(tokens[0][2], f'unexpected "{head}"')

    def declaration(self, tokens):
        kind = tokens[0][1]
        rest = tokens[1:-1]
        width = None
        if rest and rest[0][1] == '[':
            if len(rest) < 5 or rest[2][1] != ':' or rest[4][1] != ']':
                self.fail(tokens[0][2], f'unparsed range in {kind}')
            msb, lsb = int(rest[1][1]), int(rest[3][1])
            width = (msb, lsb)
            rest = rest[5:]
        names = [token[1] for token in rest if token[1] != ',']
        if not names or any(token[0] not in ('name', 'escaped', 'punctuation') for token in rest):
            self.fail(tokens[0][2], f'unparsed {kind} declaration')
        if kind == 'inout':
            self.fail(tokens[0][2], 'inout ports are not expected')
        for name in names:
            if kind == 'input':
                self.inputs[name] = width
            elif kind == 'output':
                self.outputs[name] = width

    def reference(self, tokens, index):
        # Return one net or constant and the index after it
        kind, text, position = tokens[index]
        if kind == 'constant':
            return ('constant', text), index + 1
        if kind not in ('name', 'escaped'):
            self.fail(position, f'expected a net, found "{text}"')
        if index + 3 < len(tokens) and tokens[index + 1][1] == '[':
            if tokens[index + 2][0] != 'number' or tokens[index + 3][1] != ']':
                self.fail(position, f'unparsed select on {text}')
            return f'{text}[{tokens[index + 2][1]}]', index + 4
        return text, index + 1

    def expression(self, tokens, index):
        # Return the bits of a connection, most significant first
        if tokens[index][1] == '{':
            bits = []
            index += 1
            while True:
                bit, index = self.reference(tokens, index)
                bits.append(bit)
                if tokens[index][1] == '}':
                    return bits, index + 1
                if tokens[index][1] != ',':
                    self.fail(tokens[index][2], 'unparsed concatenation')
                index += 1
        bit, index = self.reference(tokens, index)
        return [bit], index

    def assign(self, tokens):
        target, index = self.reference(tokens, 1)
        if tokens[index][1] != '=':
            self.fail(tokens[0][2], 'unparsed assign')
        source, index = self.reference(tokens, index + 1)
        if index != len(tokens) - 1:
            self.fail(tokens[0][2], 'assign of an expression, only plain nets are expected')
        self.assigns.append((target, source))

    def instance(self, tokens, end):
        master, name = tokens[0][1], tokens[1][1]
        start = tokens[0][2]
        if tokens[1][0] not in ('name', 'escaped') or tokens[2][1] != '(':
            self.fail(start, f'unparsed statement starting with "{master}"')
        if tokens[3][1] == ')' and len(tokens) == 5:
            line_start = self.text.rfind('\n', 0, start) + 1
            if self.text[line_start:start].isspace() and self.text.startswith('\n', end):
                start, end = line_start, end + 1
            self.pinless.append((start, end))
            return
        pins = {}
        index = 3
        while True:
            if tokens[index][1] != '.' or tokens[index + 1][0] != 'name' or tokens[index + 2][1] != '(':
                self.fail(tokens[index][2], f'unparsed connection on {name}')
            pin = tokens[index + 1][1]
            index += 3
            if tokens[index][1] == ')':
                bits = []
            else:
                bits, index = self.expression(tokens, index)
            if tokens[index][1] != ')':
                self.fail(tokens[index][2], f'unparsed connection {name}.{pin}')
            pins[pin] = bits
            index += 1
            if tokens[index][1] == ')':
                break
            if tokens[index][1] != ',':
                self.fail(tokens[index][2], f'unparsed connection list on {name}')
            index += 1
        if index != len(tokens) - 2:
            self.fail(start, f'unparsed end of instance {name}')
        if name in self.instances:
            self.fail(start, f'instance {name} appears twice')
        self.instances[name] = (master, pins)

    def write_without_pinless(self, path):
        # Drop fill and decap cells, which have no simulation model
        with open(path, 'w') as out:
            position = 0
            for start, end in self.pinless:
                out.write(self.text[position:start])
                position = end
            out.write(self.text[position:])


def bits_of(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = 1 if msb >= lsb else -1
    return [f'{name}[{bit}]' for bit in range(lsb, msb + step, step)]


def trace(netlist, kinds):
    # Index loads and drivers
    loads = {}
    drivers = {}
    scan_flops = []
    foreign = {}
    for name, (master, pins) in netlist.instances.items():
        kind = kinds.get(master)
        if kind is None:
            foreign[master] = foreign.get(master, 0) + 1
            continue
        for pin, bits in pins.items():
            if len(bits) > 1:
                raise TraceError(f'{name}: bus connection on single-bit pin {master}.{pin}')
            if not bits or isinstance(bits[0], tuple):
                continue
            if pin in kind['inputs']:
                loads.setdefault(bits[0], []).append((name, pin))
            elif pin in kind['outputs']:
                if bits[0] in drivers:
                    raise TraceError(f'net {bits[0]} has two drivers, {drivers[bits[0]][0]} and {name}')
                drivers[bits[0]] = (name, pin)
            else:
                raise TraceError(f'{name}: {master} has no pin {pin} in the Liberty file')
        if kind.get('kind') == 'scan':
            scan_flops.append(name)
    for target, source in netlist.assigns:
        if not isinstance(source, tuple):
            loads.setdefault(source, []).append(('assign', target))
            drivers[target] = ('assign', source)
    for port, width in netlist.inputs.items():
        for bit in bits_of(port, width):
            drivers[bit] = ('port', bit)
    for port, width in netlist.outputs.items():
        for bit in bits_of(port, width):
            loads.setdefault(bit, []).append(('port', bit))

    # Find the clock port behind a clock pin
    roots = {}

    def clock_root(net):
        path = []
        while net not in roots:
            path.append(net)
            driver = drivers.get(net)
            root = None
            if driver is None:
                root = 'undriven'
            elif driver[0] == 'port':
                root = driver[1]
            elif driver[0] == 'assign':
                net = driver[1]
            else:
                master, pins = netlist.instances[driver[0]]
                kind = kinds[master]
                if kind.get('kind') == 'repeater':
                    net = pins[next(iter(kind['inputs']))][0]
                elif kind.get('kind') == 'clock_gate':
                    net = pins[kind['clock']][0]
                else:
                    root = f'{driver[0]}.{driver[1]}'
            if root is not None or len(path) > 1000:
                roots[net] = root or 'loop'
                break
        for visited in path:
            roots[visited] = roots[net]
        return roots[net]

    # Follow a net through repeaters to the next scan data pins and scan outputs
    def reach(starts):
        ends = []
        seen = set()
        stack = list(starts)
        while stack:
            net, inversions = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load in loads.get(net, []):
                if load[0] == 'assign':
                    stack.append((load[1], inversions))
                    continue
                if load[0] == 'port':
                    if load[1].startswith('scan_out['):
                        ends.append((load[1], None, inversions))
                    continue
                instance, pin = load
                master, pins = netlist.instances[instance]
                kind = kinds[master]
                if kind.get('kind') == 'repeater':
                    output = pins.get(next(iter(kind['outputs'])), [])
                    if output:
                        stack.append((output[0], inversions + kind['inversion']))
                elif kind.get('kind') == 'scan' and pin == 'SCD':
                    ends.append((None, instance, inversions))
        return ends

    # Walk each chain from its scan input
    if 'scan_in' not in netlist.inputs or 'scan_out' not in netlist.outputs:
        raise TraceError('the netlist has no scan_in or scan_out port')
    count = len(bits_of('scan_in', netlist.inputs['scan_in']))
    if count != len(bits_of('scan_out', netlist.outputs['scan_out'])):
        raise TraceError('scan_in and scan_out differ in width')
    owner = {}
    chains = []
    errors = []
    for index in range(count):
        starts = [(f'scan_in[{index}]', 0)]
        flops = []
        inversions = 0
        while True:
            ends = reach(starts)
            where = flops[-1] if flops else f'scan_in[{index}]'
            if len(ends) != 1:
                found = ', '.join(port or flop for port, flop, _ in ends[:4]) or 'nothing'
                errors.append(f'chain {index}: {where} reaches {len(ends)} scan data pins or outputs ({found})')
                break
            port, flop, inversions = ends[0]
            if port:
                if port != f'scan_out[{index}]':
                    errors.append(f'chain {index}: {where} reaches {port}')
                break
            if flop in owner:
                errors.append(f'chain {index}: {where} reaches {flop}, already at position {owner[flop][1]} '
                              f'of chain {owner[flop][0]}')
                break
            owner[flop] = (index, len(flops))
            flops.append(flop)
            master, pins = netlist.instances[flop]
            starts = [(pins[pin][0], inversions + polarity)
                      for pin, polarity in kinds[master]['polarity'].items() if pins.get(pin)]
        clocks = sorted({clock_root(netlist.instances[flop][1]['CLK'][0]) for flop in flops
                         if netlist.instances[flop][1].get('CLK')})
        chains.append({'index': index, 'length': len(flops), 'inversions': inversions,
                       'clocks': clocks, 'flops': flops})

    # Check that every scan flop is on a chain
    missing = [flop for flop in scan_flops if flop not in owner]
    if missing:
        errors.append(f'{len(missing)} scan flops are on no chain, for example {", ".join(missing[:3])}')

    # Check that a chain stays on one clock
    # No lockup latches are placed between clocks, so a chain that crosses from one clock tree to the other
    # would race at the tester.
    for chain in chains:
        if not chain['flops']:
            errors.append(f'chain {chain["index"]} holds no flops')
        elif len(chain['clocks']) != 1:
            errors.append(f'chain {chain["index"]} is clocked from {", ".join(chain["clocks"]) or "nothing"}')
    return chains, scan_flops, foreign, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--chains', required=True, help='chain summary to write (JSON)')
    parser.add_argument('--simulation', required=True, help='netlist to write without fill cells')
    args = parser.parse_args()

    started = time.time()
    try:
        kinds = classify(read_liberty(args.liberty))
        netlist = Netlist(args.netlist)
        netlist.parse()
        print(f'trace: {len(netlist.instances)} instances, {len(netlist.pinless)} fill cells, '
              f'{len(netlist.assigns)} assigns in module {netlist.module}', flush=True)
        chains, scan_flops, foreign, errors = trace(netlist, kinds)
    except (TraceError, OSError) as error:
        print(f'trace: {error}')
        return 1

    for master, number in sorted(foreign.items()):
        print(f'trace: {number} x {master} (not a standard cell, not traced)')
    for chain in chains:
        print(f'trace: chain {chain["index"]} on {"+".join(chain["clocks"]) or "no clock"}, '
              f'{chain["length"]} flops, {chain["inversions"]} inversions')
    print(f'trace: {sum(chain["length"] for chain in chains)} of {len(scan_flops)} scan flops on chains')
    for error in errors:
        print(f'trace: ERROR {error}')

    with open(args.chains, 'w') as out:
        json.dump(chains, out, indent=1)
    if errors:
        return 1
    netlist.write_without_pinless(args.simulation)
    print(f'trace: done in {time.time() - started:.1f} s')
    return 0


if __name__ == '__main__':
    sys.exit(main())
