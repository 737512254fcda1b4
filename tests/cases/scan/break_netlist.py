#!/usr/bin/env python3
# ============================================================================
# break_netlist.py : one scan fault written into a netlist copy
# ============================================================================

import argparse
import re
import sys

# Pin and the connection that replaces its net
FAULTS = {
    'tie-se': ('SE', "1'b0"),
    'cut-si': ('SI', ''),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('out')
    parser.add_argument('fault', choices=sorted(FAULTS))
    parser.add_argument('instance', help='instance name as the chain file gives it')
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()

    # A name with brackets or dots is escaped and closed by a space
    names = [re.escape(arguments.instance), re.escape('\\' + arguments.instance) + ' ']
    header = re.compile(r'^\s*[A-Za-z_]\w*\s+(?:' + '|'.join(names) + r')\s*\(', re.MULTILINE)
    found = header.search(text)
    if not found:
        sys.exit(f'break_netlist: no instance {arguments.instance} in {arguments.netlist}')
    end = text.index(');', found.end()) + 2

    pin, replacement = FAULTS[arguments.fault]
    connection = re.compile(r'\.' + pin + r'\(\s*(\\\S+ |[^()\s]+)\s*\)')
    statement = text[found.start():end]
    old = connection.search(statement)
    if not old:
        sys.exit(f'break_netlist: {arguments.instance} has no connected {pin} pin')
    statement = statement[:old.start()] + f'.{pin}({replacement})' + statement[old.end():]

    with open(arguments.out, 'w') as copy:
        copy.write(text[:found.start()] + statement + text[end:])
    print(f'break_netlist: {arguments.instance} {pin} was {old.group(1).strip()}, now '
          f'{replacement or "open"}, written to {arguments.out}')


if __name__ == '__main__':
    main()
