#!/usr/bin/env python3
#==============================================================
# eco_cone.py  Fan-in cones of changed endpoints for an ECO
#==============================================================
"""Reads a flattened netlist (Yosys JSON) and writes, as Tcl lists, the
fan-in cones of the given endpoints back to registers, macros, pads and
ports, in the naming of the routed database."""
import argparse
import collections
import json
import re
import sys

SEQUENTIAL = re.compile(r'^sg13g2_(s?dfrbp|slgcp|lgcp|dll)')
TIES = {'sg13g2_tiehi': 1, 'sg13g2_tielo': 0}


def pattern(text):
    """Glob with '*' as the only wildcard, as sign-off names objects."""
    return re.compile('^' + '.*'.join(re.escape(part) for part in text.split('*')) + '$')


def db_name(cell):
    """Flattened names keep the hierarchy in hdlname, one word a level.
    The database escapes brackets inside instance names."""
    words = cell['attributes']['hdlname'].split(' ')
    return '/'.join(word.replace('[', '\\[').replace(']', '\\]') for word in words)


def is_stop(cell):
    kind = cell['type']
    return (SEQUENTIAL.match(kind) or kind.startswith('RM_') or kind.startswith('sg13g2_IOPad')
            or kind in TIES)


def tcl_word(text):
    return '{' + text + '}'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True, help='flattened netlist, Yosys JSON')
    parser.add_argument('--top', default='sdu_chip')
    parser.add_argument('--endpoint', action='append', required=True,
                        help='CELL:PIN of a changed endpoint, * as wildcard in CELL')
    parser.add_argument('--prefix', default='eco_', help='prefix of new cell and net names')
    parser.add_argument('--out', required=True, help='Tcl file of the cones')
    parser.add_argument('--summary', required=True, help='text summary of the cones')
    args = parser.parse_args()

    with open(args.netlist) as handle:
        module = json.load(handle)['modules'][args.top]
    cells = {name: cell for name, cell in module['cells'].items() if cell['type'] != '$scopeinfo'}

    # Drivers of every bit
    drivers = {}
    for name, cell in cells.items():
        for pin, bits in cell['connections'].items():
            if cell['port_directions'].get(pin) == 'output':
                for index, bit in enumerate(bits):
                    drivers[bit] = (name, pin, index, len(bits))
    ports = {}
    for name, port in module['ports'].items():
        if port['direction'] == 'input':
            for index, bit in enumerate(port['bits']):
                ports[bit] = name if len(port['bits']) == 1 else f'{name}[{index}]'

    # Endpoints
    endpoints = []
    for text in args.endpoint:
        cell_text, pin = text.rsplit(':', 1)
        match = pattern(cell_text)
        found = 0
        for name in sorted(cells):
            cell = cells[name]
            if match.match(name) and pin in cell['connections']:
                bits = cell['connections'][pin]
                for index, bit in enumerate(bits):
                    pin_name = pin if len(bits) == 1 else f'{pin}[{index}]'
                    endpoints.append((db_name(cell), pin_name, bit))
                found += 1
        if not found:
            sys.exit(f'eco_cone: endpoint {text} matches no cell')

    # Cones back to stop points
    cone = set()
    stack = [bit for _, _, bit in endpoints]
    seen = set()
    while stack:
        bit = stack.pop()
        if bit in seen or bit in ('0', '1'):
            continue
        seen.add(bit)
        if bit in ports:
            continue
        if bit not in drivers:
            sys.exit(f'eco_cone: bit {bit} has no driver')
        name = drivers[bit][0]
        if is_stop(cells[name]) or name in cone:
            continue
        cone.add(name)
        cell = cells[name]
        for pin, bits in cell['connections'].items():
            if cell['port_directions'].get(pin) == 'input':
                stack.extend(bits)

    # Nets: new ones inside the cone, the rest found by their driver
    def scope(name):
        return db_name(cells[name]).rsplit('/', 1)[0]

    nets = {}

    def net_key(bit):
        if bit in ('0', '1'):
            nets.setdefault(f'const{bit}', ('const', bit))
            return f'const{bit}'
        if bit in ports:
            nets.setdefault(f'port{bit}', ('port', ports[bit]))
            return f'port{bit}'
        name, pin, index, width = drivers[bit]
        cell = cells[name]
        if name in cone:
            nets.setdefault(f'n{bit}', ('new', f'{scope(name)}/{args.prefix}net_{bit}'))
            return f'n{bit}'
        if cell['type'] in TIES:
            nets.setdefault(f'const{TIES[cell["type"]]}', ('const', str(TIES[cell['type']])))
            return f'const{TIES[cell["type"]]}'
        pin_name = pin if width == 1 else f'{pin}[{index}]'
        nets.setdefault(f'd{bit}', ('driver', f'{{{db_name(cell)}}} {pin_name}'))
        return f'd{bit}'

    new_cells = []
    for name in sorted(cone):
        cell = cells[name]
        leaf = db_name(cell).rsplit('/', 1)
        pins = []
        for pin, bits in sorted(cell['connections'].items()):
            if len(bits) != 1:
                sys.exit(f'eco_cone: {name} pin {pin} is a bus')
            pins += [pin, net_key(bits[0])]
        new_cells.append((f'{leaf[0]}/{args.prefix}{leaf[1].strip("_")}', cell['type'], pins))
    ends = [(inst, pin, net_key(bit)) for inst, pin, bit in endpoints]

    with open(args.out, 'w') as handle:
        handle.write('# Generated by flow/lib/eco_cone.py from ' + args.netlist + '\n')
        handle.write('set eco_nets {\n')
        for key, (kind, value) in sorted(nets.items()):
            handle.write(f'  {{{key} {kind} {tcl_word(value)}}}\n')
        handle.write('}\nset eco_cells {\n')
        for name, kind, pins in new_cells:
            handle.write(f'  {{{tcl_word(name)} {kind} {{{" ".join(pins)}}}}}\n')
        handle.write('}\nset eco_endpoints {\n')
        for inst, pin, key in ends:
            handle.write(f'  {{{tcl_word(inst)} {tcl_word(pin)} {key}}}\n')
        handle.write('}\n')

    # Summary by scope
    by_scope = collections.defaultdict(collections.Counter)
    for name in cone:
        by_scope[scope(name)][cells[name]['type']] += 1
    kinds = collections.Counter(kind for kind, _ in nets.values())
    with open(args.summary, 'w') as handle:
        handle.write(f'endpoints {len(ends)}\ncells {len(cone)}\n')
        handle.write(f'nets new {kinds["new"]} driver {kinds["driver"]} port {kinds["port"]} '
                     f'const {kinds["const"]}\n')
        for name in sorted(by_scope):
            counts = by_scope[name]
            handle.write(f'scope {name} cells {sum(counts.values())} '
                         + ' '.join(f'{kind}:{count}' for kind, count in sorted(counts.items())) + '\n')


if __name__ == '__main__':
    main()
