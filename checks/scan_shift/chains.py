#!/usr/bin/env python3
"""Scan chains of a layout netlist, traced from SCD to Q, and the bench files for them."""

import argparse
import json
import re
import sys

TOKEN = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|[()\[\]{}.,;:=]|\S")


# Cell models: pin directions and the role of each cell
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.assigns = {}

    @property
    def scan_flop(self):
        return {'SCD', 'SCE', 'CLK'} <= set(self.inputs)

    @property
    def clock_gate(self):
        return 'GCLK' in self.outputs

    def follower(self):
        """(input, output, inverting) for a buffer or an inverter, else None."""
        if len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        value = self.assigns.get(self.outputs[0], '').replace(' ', '')
        if value == self.inputs[0]:
            return self.inputs[0], self.outputs[0], 0
        if value == '~' + self.inputs[0]:
            return self.inputs[0], self.outputs[0], 1
        return None


def read_cells(path):
    cells = {}
    with open(path) as handle:
        text = handle.read()
    for body in re.findall(r'^module\s.*?^endmodule', text, re.M | re.S):
        cell = Cell(re.match(r'module\s+(\w+)', body).group(1))
        for direction, width, names in re.findall(r'^\s*(input|output)\s*(\[[^\]]*\])?\s*([\w\s,]+);', body, re.M):
            target = cell.inputs if direction == 'input' else cell.outputs
            target.extend(name.strip() for name in names.split(','))
        for left, right in re.findall(r'^\s*assign\s+(\w+)\s*=\s*(.*?);', body, re.M):
            cell.assigns[left] = right
        cells[cell.name] = cell
    return cells


# Structural netlists
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f'{name}[{index}]' for index in range(msb, lsb + step, step)]
        return [name]


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Parser:
    def __init__(self, text, path):
        text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
        text = re.sub(r'//[^\n]*', ' ', text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise SystemExit(f'{self.path}: expected "{expected}", found "{token}" (token {self.position})')
        self.position += 1
        return token

    def name(self):
        token = self.take()
        return token[1:] if token.startswith('\\') else token

    def modules(self):
        found = {}
        while self.position < len(self.tokens):
            if self.take() == 'module':
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.name())
        if self.peek() == '(':
            self.take()
            while self.peek() != ')':
                token = self.take()
                if token != ',':
                    module.ports.append(token.lstrip('\\'))
            self.take()
        self.take(';')
        while True:
            token = self.peek()
            if token == 'endmodule':
                self.take()
                return module
            if token in ('input', 'output', 'inout', 'wire'):
                self.declaration(module)
            elif token == 'assign':
                self.take()
                left = self.expression(module)
                self.take('=')
                right = self.expression(module)
                self.take(';')
                module.assigns.extend(zip(left, right))
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()
        span = None
        if self.peek() == '[':
            self.take()
            msb = int(self.take())
            self.take(':')
            lsb = int(self.take())
            self.take(']')
            span = (msb, lsb)
        while True:
            name = self.name()
            if span is not None:
                module.ranges[name] = span
            if kind != 'wire':
                module.directions[name] = kind
            if self.take() == ';':
                return

    def instance(self, module):
        instance = Instance(self.name(), self.name())
        self.take('(')
        while self.peek() != ')':
            if self.take() == ',':
                continue
            pin = self.name()
            self.take('(')
            instance.pins[pin] = self.expression(module) if self.peek() != ')' else []
            self.take(')')
        self.take(')')
        self.take(';')
        module.instances.append(instance)

    def expression(self, module):
        """Bits of an expression, most significant first."""
        token = self.peek()
        if token == '{':
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == '}':
                    return bits
        if "'" in token:
            self.take()
            width, value = token.split("'")
            digits = value[1:].replace('_', '')
            if value[0] not in 'bB':
                raise SystemExit(f'{self.path}: constant {token} is not binary')
            digits = digits.rjust(int(width), '0')[-int(width):]
            return [f"1'b{digit.lower()}" for digit in digits]
        name = self.name()
        if self.peek() == '[':
            self.take()
            first = int(self.take())
            if self.peek() == ':':
                self.take()
                last = int(self.take())
                self.take(']')
                step = -1 if first >= last else 1
                return [f'{name}[{index}]' for index in range(first, last + step, step)]
            self.take(']')
            return [f'{name}[{first}]']
        return module.bits(name)


class Nets:
    """Connectivity of one module, with assigned nets merged."""

    def __init__(self, module, cells, modules):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            self.union(left, right)
        self.loads = {}
        self.drivers = {}
        self.pin_net = {}
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                names = self.pin_bits(instance, pin, len(bits), modules)
                for pin_bit, bit in zip(names, bits):
                    net = self.find(bit)
                    self.pin_net[instance.name, pin_bit] = net
                    if self.is_output(instance.master, pin, cells, modules):
                        self.drivers.setdefault(net, []).append((instance, pin_bit))
                    else:
                        self.loads.setdefault(net, []).append((instance, pin_bit))
        self.port_bits = {}
        for port in module.ports:
            for bit in module.bits(port):
                self.port_bits.setdefault(self.find(bit), []).append((module.directions.get(port), bit))

    @staticmethod
    def pin_bits(instance, pin, count, modules):
        if instance.master in modules:
            return modules[instance.master].bits(pin)
        return [pin] if count == 1 else [f'{pin}[{index}]' for index in range(count - 1, -1, -1)]

    @staticmethod
    def is_output(master, pin, cells, modules):
        if master in cells:
            return pin in cells[master].outputs
        if master in modules:
            return modules[master].directions.get(pin) == 'output'
        raise SystemExit(f'no model for {master}')

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            # constants stay the representative, so a tied pin reads as a constant
            if first.startswith("1'b"):
                first, second = second, first
            self.parent[first] = second

    def net(self, instance, pin):
        return self.pin_net.get((instance.name, pin))


class Tracer:
    def __init__(self, cells, modules, scan_in, scan_out):
        self.cells = cells
        self.modules = modules
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.results = {}
        self.errors = []

    def error(self, text):
        self.errors.append(text)

    def trace(self, name):
        """Chains of one module, keyed by scan_in bit index."""
        if name in self.results:
            return self.results[name]
        module = self.modules[name]
        for instance in module.instances:
            if instance.master in self.modules:
                self.trace(instance.master)
        nets = Nets(module, self.cells, self.modules)
        flops = [instance for instance in module.instances
                 if instance.master in self.cells and self.cells[instance.master].scan_flop]
        visited = set()
        chains = {}
        for bit in reversed(module.bits(self.scan_in)):
            index = int(bit[bit.index('[') + 1:-1]) if '[' in bit else 0
            chains[index] = self.chain(module, nets, index, bit, visited)
        left = [flop.name for flop in flops if flop.name not in visited]
        if left:
            self.error(f'{name}: {len(left)} scan flops on no chain, first {left[0]}')
        result = {'module': name, 'chains': chains, 'scan_flops': len(flops)}
        self.results[name] = result
        return result

    def successors(self, nets, starts):
        found = []
        stack = list(starts)
        seen = set()
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for direction, bit in nets.port_bits.get(net, []):
                if direction == 'output' and (bit.startswith(self.scan_out + '[') or bit == self.scan_out):
                    found.append(('out', bit, parity))
            for instance, pin in nets.loads.get(net, []):
                if instance.master in self.modules:
                    if pin.startswith(self.scan_in):
                        found.append(('sub', (instance, pin), parity))
                    continue
                cell = self.cells[instance.master]
                if cell.scan_flop and pin == 'SCD':
                    found.append(('flop', instance, parity))
                    continue
                follower = cell.follower()
                if follower and pin == follower[0]:
                    output = nets.net(instance, follower[1])
                    if output is not None:
                        stack.append((output, parity ^ follower[2]))
        return found

    def chain(self, module, nets, index, bit, visited):
        where = f'{module.name} chain {index}'
        starts = [(nets.find(bit), 0)]
        length = 0
        clocks = set()
        segments = []
        flops = []
        last = bit
        while True:
            found = self.successors(nets, starts)
            if not found:
                self.error(f'{where}: broken after {last} ({length} flops)')
                return None
            if len(found) > 1:
                self.error(f'{where}: forks after {last} into '
                           + ', '.join(self.describe(item) for item in found[:4]))
                return None
            kind, item, parity = found[0]
            if kind == 'out':
                if item != f'{self.scan_out}[{index}]':
                    self.error(f'{where}: comes out on {item}')
                    return None
                if length == 0:
                    self.error(f'{where}: holds no flops')
                    return None
                break
            if kind == 'flop':
                if item.name in visited:
                    self.error(f'{where}: loops back to {item.name}')
                    return None
                visited.add(item.name)
                flops.append(item.name)
                length += 1
                clocks.add(self.clock(nets, nets.net(item, 'CLK')))
                if not segments or segments[-1]['kind'] != 'flops':
                    segments.append({'kind': 'flops', 'count': 0, 'first': item.name})
                segments[-1]['count'] += 1
                segments[-1]['last'] = item.name
                last = item.name
                starts = [(nets.net(item, pin), parity ^ flip) for pin, flip in (('Q', 0), ('Q_N', 1))
                          if nets.net(item, pin) is not None]
                continue
            instance, pin = item
            if f'{instance.name}/{pin}' in visited:
                self.error(f'{where}: enters {instance.name}/{pin} a second time')
                return None
            visited.add(f'{instance.name}/{pin}')
            inner = self.results[instance.master]['chains'].get(int(pin[pin.index('[') + 1:-1]))
            if inner is None:
                self.error(f'{where}: enters a broken chain at {instance.name}/{pin}')
                return None
            length += inner['length']
            parity ^= inner['invert']
            for clock in inner['clocks']:
                port_net = nets.net(instance, clock.lstrip('~'))
                if port_net is None:
                    clocks.add(f'{instance.name}/{clock}')
                else:
                    root = self.clock(nets, port_net)
                    clocks.add(root if not clock.startswith('~') else
                               (root[1:] if root.startswith('~') else '~' + root))
            segments.append({'kind': 'instance', 'instance': instance.name, 'pin': pin,
                             'count': inner['length']})
            out_pin = inner['exit']
            last = f'{instance.name}/{out_pin}'
            if nets.net(instance, out_pin) is None:
                self.error(f'{where}: {last} is unconnected')
                return None
            starts = [(nets.net(instance, out_pin), parity)]
        return {'length': length, 'invert': parity, 'clocks': sorted(clocks),
                'exit': f'{self.scan_out}[{index}]', 'segments': segments, 'flops': flops}

    def clock(self, nets, net):
        """Port (or driving pin) at the root of a clock net, '~' when inverted."""
        parity = 0
        for _ in range(1000):
            if net is None:
                return 'unconnected'
            for direction, bit in nets.port_bits.get(net, []):
                if direction == 'input':
                    return ('~' if parity else '') + bit
            drivers = nets.drivers.get(net, [])
            if len(drivers) != 1:
                return f'{len(drivers)} drivers'
            instance, pin = drivers[0]
            if instance.master not in self.cells:
                return f'{instance.name}/{pin}'
            cell = self.cells[instance.master]
            follower = cell.follower()
            if follower:
                net = nets.net(instance, follower[0])
                parity ^= follower[2]
            elif cell.clock_gate:
                net = nets.net(instance, 'CLK')
            else:
                return f'{instance.name}/{pin}'
        return 'clock loop'

    @staticmethod
    def describe(item):
        kind, target, _ = item
        if kind == 'flop':
            return target.name
        if kind == 'sub':
            return f'{target[0].name}/{target[1]}'
        return target


def expand(spec):
    """'0-15=core_clk' -> {0: 'core_clk', ..., 15: 'core_clk'}"""
    chains, clock = spec.split('=')
    first, _, last = chains.partition('-')
    return {index: clock for index in range(int(first), int(last or first) + 1)}


def harness(module, args, chains):
    count = len(chains)
    connections = []
    noise = 0
    for port in module.ports:
        direction = module.directions.get(port)
        width = len(module.bits(port))
        if port in args.clock_port:
            value = 'clock'
        elif port in args.high_port:
            value = "1'b1"
        elif port == args.scan_in:
            if module.bits(port)[0] != f'{port}[{count - 1}]':
                raise SystemExit(f'{port} must run [{count - 1}:0]')
            value = 'scan_in'
        elif port == args.scan_out:
            value = 'scan_out'
        elif direction == 'input':
            value = f'noise[{noise + width - 1}:{noise}]' if width > 1 else f'noise[{noise}]'
            noise += width
        else:
            value = ''
        connections.append(f'    .{port}({value})')
    missing = [port for port in args.clock_port + args.high_port if port not in module.ports]
    if missing:
        raise SystemExit(f'{module.name} has no port {", ".join(missing)}')
    lines = ['// Generated by checks/scan_shift/chains.py',
             f'module scan_dut (input logic clock, input logic [{count - 1}:0] scan_in,',
             f'                 output logic [{count - 1}:0] scan_out, input logic [{max(noise, 1) - 1}:0] noise);',
             f'  {module.name} dut (']
    lines.append(',\n'.join(connections))
    lines.append('  );')
    lines.append('endmodule')
    header = ['// Generated by checks/scan_shift/chains.py',
              f'localparam int SCAN_CHAINS = {count};',
              f'localparam int NOISE_WIDTH = {max(noise, 1)};',
              f'localparam int LONGEST = {max(chain["length"] for chain in chains.values())};',
              'function automatic int chain_length(int chain);',
              '  case (chain)']
    header += [f'    {index}: return {chain["length"]};' for index, chain in sorted(chains.items())]
    header += ['    default: return 0;', '  endcase', 'endfunction',
               'function automatic bit chain_invert(int chain);', '  case (chain)']
    header += [f"    {index}: return 1'b{chain['invert']};" for index, chain in sorted(chains.items())]
    header += ["    default: return 1'b0;", '  endcase', 'endfunction']
    return '\n'.join(lines) + '\n', '\n'.join(header) + '\n'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--cells', required=True, help='cell models from cells.py')
    parser.add_argument('--netlist', action='append', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--clock-port', action='append', default=[])
    parser.add_argument('--high-port', action='append', default=[], help='held at 1 (scan enable, test mode, resets)')
    parser.add_argument('--chain-clock', action='append', default=[], help='chains=clock root, e.g. 16-19=core_clk')
    parser.add_argument('--scan-in', default='scan_in')
    parser.add_argument('--scan-out', default='scan_out')
    parser.add_argument('--out', required=True, help='folder for chains.json, chains.svh and scan_dut.sv')
    args = parser.parse_args()

    cells = read_cells(args.cells)
    modules = {}
    for path in args.netlist:
        with open(path) as handle:
            modules.update(Parser(handle.read(), path).modules())
    if args.top not in modules:
        raise SystemExit(f'no module {args.top} in {", ".join(args.netlist)}')
    unknown = {instance.master for module in modules.values() for instance in module.instances
               if instance.master not in cells and instance.master not in modules}
    if unknown:
        raise SystemExit(f'no model for {", ".join(sorted(unknown))}')

    tracer = Tracer(cells, modules, args.scan_in, args.scan_out)
    result = tracer.trace(args.top)
    chains = result['chains']

    expected = {}
    for spec in args.chain_clock:
        expected.update(expand(spec))
    for index, chain in sorted(chains.items()):
        if chain is None:
            continue
        if len(chain['clocks']) != 1:
            tracer.error(f'chain {index}: crosses clocks {", ".join(chain["clocks"])}')
        elif index in expected and chain['clocks'] != [expected[index]]:
            tracer.error(f'chain {index}: on {chain["clocks"][0]}, not {expected[index]}')

    # flops of the whole hierarchy against the chains through it
    def flop_count(name):
        module = modules[name]
        own = tracer.results[name]['scan_flops']
        return own + sum(flop_count(instance.master) for instance in module.instances
                         if instance.master in modules)
    total = flop_count(args.top)
    chained = sum(chain['length'] for chain in chains.values() if chain)
    if chained != total and not tracer.errors:
        tracer.error(f'{chained} flops on chains, {total} scan flops in the hierarchy')

    print(f'{"chain":>5}  {"length":>6}  {"invert":>6}  clock  segments')
    for index, chain in sorted(chains.items()):
        if chain is None:
            print(f'{index:>5}  {"broken":>6}')
            continue
        parts = ', '.join(f'{segment["count"]} in {segment["instance"]}' if segment['kind'] == 'instance'
                          else f'{segment["count"]} flops' for segment in chain['segments'])
        print(f'{index:>5}  {chain["length"]:>6}  {chain["invert"]:>6}  {",".join(chain["clocks"])}  {parts}')
    print(f'{args.top}: {len(chains)} chains, {chained} flops on chains, {total} scan flops')

    with open(f'{args.out}/chains.json', 'w') as handle:
        json.dump({'top': args.top, 'netlists': args.netlist, 'scan_flops': total,
                   'chains': {str(index): chain for index, chain in sorted(chains.items())},
                   'errors': tracer.errors}, handle, indent=1)
    if tracer.errors:
        for text in tracer.errors:
            print(f'ERROR: {text}')
        print(f'TRACE FAIL: {len(tracer.errors)} errors')
        return 1

    dut, header = harness(modules[args.top], args, chains)
    with open(f'{args.out}/scan_dut.sv', 'w') as handle:
        handle.write(dut)
    with open(f'{args.out}/chains.svh', 'w') as handle:
        handle.write(header)
    print('TRACE PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
