#!/usr/bin/env python3
"""Copy of a netlist with one scan flop cut out of its chain, for the failing run."""

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--chains', required=True, help='chains.json of the intact netlist')
    parser.add_argument('--chain', type=int, default=1)
    parser.add_argument('--pin', choices=('SCD', 'SCE'), required=True,
                        help='SCD: the chain is cut; SCE: the flop no longer shifts')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    with open(args.chains) as handle:
        flops = json.load(handle)['chains'][str(args.chain)]['flops']
    victim = flops[len(flops) // 2]
    with open(args.netlist) as handle:
        text = handle.read()

    # the instance runs from its name to the first semicolon
    start = re.search(r'\s\\?' + re.escape(victim) + r'\s*\(', text)
    if start is None:
        raise SystemExit(f'no instance {victim} in {args.netlist}')
    end = text.index(';', start.end())
    body = text[start.end():end]
    pin = re.compile(r'\.' + args.pin + r'\s*\((?:[^()]|\\\S+\s)*?\)')
    if not pin.search(body):
        raise SystemExit(f'{victim} has no {args.pin} connection')
    body = pin.sub(f".{args.pin}(1'b0)", body, count=1)
    with open(args.out, 'w') as handle:
        handle.write(text[:start.end()] + body + text[end:])
    print(f'{args.out}: {args.pin} of {victim} (flop {len(flops) // 2} of {len(flops)} on chain {args.chain}) tied low')


if __name__ == '__main__':
    sys.exit(main())
