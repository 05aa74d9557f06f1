#!/usr/bin/env python3
"""Four-state Verilog models of the standard cells, written from their Liberty."""

import argparse
import itertools
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    tokens = TOKEN.findall(text)
    position = 0

    def statement(parent):
        nonlocal position
        name = tokens[position]
        position += 1
        if tokens[position] == ':':
            value = tokens[position + 1]
            position += 2
            if tokens[position] == ';':
                position += 1
            parent.attrs[name] = value.strip('"')
            return
        if tokens[position] != '(':
            raise SystemExit(f'{path}: cannot parse near "{name} {tokens[position]}"')
        position += 1
        args = []
        while tokens[position] != ')':
            if tokens[position] != ',':
                args.append(tokens[position].strip('"'))
            position += 1
        position += 1
        if tokens[position] == '{':
            position += 1
            group = Group(name, args)
            while tokens[position] != '}':
                statement(group)
            position += 1
            parent.groups.append(group)
        elif tokens[position] == ';':
            position += 1

    root = Group('root', [])
    while position < len(tokens):
        statement(root)
    return root.groups[0]


# Liberty boolean functions
class Expression:
    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
        self.position = 0
        self.verilog = self.disjunction()
        if self.position != len(self.tokens):
            raise SystemExit(f'cannot parse function "{text}"')

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def disjunction(self):
        terms = [self.conjunction()]
        while self.peek() in ('+', '|'):
            self.take()
            terms.append(self.conjunction())
        return terms[0] if len(terms) == 1 else '(' + ' | '.join(terms) + ')'

    def conjunction(self):
        terms = [self.exclusive()]
        while self.peek() is not None and self.peek() not in ('+', '|', ')'):
            if self.peek() in ('*', '&'):
                self.take()
            terms.append(self.exclusive())
        return terms[0] if len(terms) == 1 else '(' + ' & '.join(terms) + ')'

    def exclusive(self):
        terms = [self.unary()]
        while self.peek() == '^':
            self.take()
            terms.append(self.unary())
        return terms[0] if len(terms) == 1 else '(' + ' ^ '.join(terms) + ')'

    def unary(self):
        if self.peek() == '!':
            self.take()
            return '~' + self.unary()
        token = self.take()
        if token == '(':
            value = self.disjunction()
            if self.take() != ')':
                raise SystemExit('unbalanced function')
        elif token in ('0', '1'):
            value = "1'b" + token
        else:
            value = token
        while self.peek() == "'":
            self.take()
            value = '~' + value
        return value


def verilog(text):
    return Expression(text).verilog


# The statetable of an integrated clock gate must latch the OR of its enables
# while the clock is low; the model is written for that and checked against it.
def check_gate_table(cell, enables):
    table = cell.find('statetable')[0]
    inputs = table.args[0].split()
    rows = [row.split(':') for row in table.attrs['table'].split(',')]
    for values in itertools.product('LH', repeat=len(enables)):
        state = dict(zip(enables, values), CLK='L')
        expected = 'H' if 'H' in values else 'L'
        for row in rows:
            pattern = row[0].split()
            if all(p == '-' or p == state[name] for p, name in zip(pattern, inputs)):
                if row[2].strip() != expected:
                    raise SystemExit(f'{cell.args[0]}: statetable is not a latched OR of {enables}')
                break
        else:
            raise SystemExit(f'{cell.args[0]}: statetable has no row for {state}')


def model(cell):
    name = cell.args[0]
    pins = [pin for pin in cell.find('pin') if pin.attrs.get('direction') in ('input', 'output')]
    inputs = [pin.args[0] for pin in pins if pin.attrs['direction'] == 'input']
    outputs = [pin for pin in pins if pin.attrs['direction'] == 'output']
    lines = [f'module {name} ({", ".join(pin.args[0] for pin in pins)});']
    if inputs:
        lines.append(f'  input {", ".join(inputs)};')
    if outputs:
        lines.append(f'  output {", ".join(pin.args[0] for pin in outputs)};')

    # registers
    for kind in ('ff', 'latch'):
        for group in cell.find(kind):
            state, inverse = group.args
            lines.append(f'  reg {state};')
            lines.append(f'  wire {inverse} = ~{state};')
            clear = verilog(group.attrs['clear']) if 'clear' in group.attrs else "1'b0"
            preset = verilog(group.attrs['preset']) if 'preset' in group.attrs else "1'b0"
            lines.append(f'  wire clear = {clear};')
            lines.append(f'  wire preset = {preset};')
            if kind == 'ff':
                lines.append(f'  wire data = {verilog(group.attrs["next_state"])};')
                lines.append(f'  always @(posedge {verilog(group.attrs["clocked_on"])} or posedge clear or posedge preset)')
                lines.append(f"    if (clear === 1'b1) {state} <= 1'b0;")
                lines.append(f"    else if (preset === 1'b1) {state} <= 1'b1;")
                lines.append(f"    else if (clear === 1'b0 && preset === 1'b0) {state} <= data;")
                lines.append(f"    else {state} <= 1'bx;")
            else:
                lines.append(f'  wire enable = {verilog(group.attrs["enable"])};')
                lines.append('  always_latch')
                lines.append(f"    if (clear === 1'b1) {state} = 1'b0;")
                lines.append(f"    else if (preset === 1'b1) {state} = 1'b1;")
                lines.append(f'    else if (enable) {state} = {verilog(group.attrs["data_in"])};')

    # integrated clock gates
    if 'clock_gating_integrated_cell' in cell.attrs:
        enables = [pin for pin in inputs if pin != 'CLK']
        check_gate_table(cell, enables)
        internal = cell.find('statetable')[0].args[1]
        lines.append(f'  reg {internal};')
        lines.append('  always_latch')
        lines.append(f'    if (!CLK) {internal} = {" | ".join(enables)};')

    for pin in outputs:
        function = pin.attrs.get('function') or pin.attrs.get('state_function')
        if function is None:
            raise SystemExit(f'{name}: output {pin.args[0]} has no function')
        value = verilog(function)
        if 'three_state' in pin.attrs:
            value = f"{verilog(pin.attrs['three_state'])} ? 1'bz : {value}"
        lines.append(f'  assign {pin.args[0]} = {value};')
    lines.append('endmodule')
    return '\n'.join(lines)


# Memories hold no scan flops, so their outputs are tied low
def stub(path):
    with open(path) as handle:
        text = handle.read()
    name = re.search(r'^\s*module\s+(\w+)', text, re.M).group(1)
    ports = re.findall(r'^\s*(input|output)\s*(\[[^\]]*\])?\s*(\w+)\s*;', text, re.M)
    lines = [f'module {name} ({", ".join(port[2] for port in ports)});']
    for direction, width, port in ports:
        lines.append(f'  {direction} {width + " " if width else ""}{port};')
        if direction == 'output':
            lines.append(f"  assign {port} = '0;")
    lines.append('endmodule')
    return '\n'.join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--memory', action='append', default=[], help='kit Verilog model of a memory')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    library = parse_liberty(args.liberty)
    cells = library.find('cell')
    modules = [model(cell) for cell in cells]
    modules += [stub(path) for path in args.memory]
    with open(args.out, 'w') as handle:
        handle.write(f'// Generated by checks/scan_shift/cells.py from {args.liberty}\n')
        handle.write('`timescale 1ns/1ps\n')
        handle.write('\n\n'.join(modules) + '\n')
    print(f'cells: {len(cells)} cell models, {len(args.memory)} memory stubs in {args.out}')


if __name__ == '__main__':
    sys.exit(main())
