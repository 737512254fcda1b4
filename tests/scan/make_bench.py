#!/usr/bin/env python3
# ============================================================================
# make_bench.py : scan bench tables from netlists and chain files
# ============================================================================

import argparse
import os
import re
import sys

# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------

INSTANCE = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(')
PIN = re.compile(r'\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\\\S+\s|[^(){},\s]+)\s*\)')
PORT = re.compile(r'^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\\\S+|[A-Za-z_][A-Za-z0-9_]*)\s*;')
CLOCK_PASS = ('BUF', 'INV', 'CKINV', 'HB')
SEQUENTIAL = ('DFF', 'DHL', 'DLL', 'SDFL')


def fail(text):
    print(f'SCAN FAIL chain {text}', flush=True)
    sys.exit(1)


def read_netlist(path):
    """Ports and cell instances of the netlist's only module."""
    module = None
    ports = []
    instances = {}
    statement = ''
    with open(path) as netlist:
        for line in netlist:
            if module is None:
                found = re.match(r'^module\s+(\S+)\s*\(', line)
                if found:
                    module = found.group(1)
                continue
            if not statement:
                port = PORT.match(line)
                if port:
                    ports.append((port.group(1), (port.group(2) or '').strip(), port.group(3)))
                    continue
                found = INSTANCE.match(line)
                if not found or found.group(1) in ('wire', 'assign', 'module', 'endmodule'):
                    continue
            statement += line
            if line.rstrip().endswith(');'):
                found = INSTANCE.match(statement)
                name = found.group(2).lstrip('\\').strip()
                pins = {pin: net.strip() for pin, net in PIN.findall(statement)}
                instances[name] = (found.group(1), pins)
                statement = ''
    if module is None:
        fail(f'- no module in {path}')
    return module, ports, instances


def clock_gated(instances):
    """Flops whose clock passes a clock gate, traced through buffers and inverters."""
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin in ('Y', 'GCLK'):
            if pin in pins:
                drivers[pins[pin]] = name
    gated = set()
    gates = [name for name, (cell, _) in instances.items() if cell.startswith('ICG')]
    for name, (cell, pins) in instances.items():
        if not cell.startswith('SDFH'):
            continue
        net = pins.get('CLK')
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                break
            driver_cell, driver_pins = instances[driver]
            if driver_cell.startswith('ICG'):
                gated.add(name)
                break
            if not driver_cell.startswith(CLOCK_PASS) or 'A' not in driver_pins:
                break
            net = driver_pins['A']
    return gates, gated


# ----------------------------------------------------------------------------
# Chain files
# ----------------------------------------------------------------------------

def read_chains(path):
    chains = {}
    with open(path) as order:
        for line in order:
            if line.startswith('#') or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3:
                fail(f'- unreadable line in {path}: {line.strip()}')
            chain, position, flop = int(fields[0]), int(fields[1]), fields[2]
            chains.setdefault(chain, []).append((position, flop))
    for chain, flops in chains.items():
        flops.sort()
        if [position for position, _ in flops] != list(range(len(flops))):
            fail(f'{chain} positions in {path} are not 0 to {len(flops) - 1}')
    return chains


def escaped(name):
    return '\\' + name + ' '


# ----------------------------------------------------------------------------
# Lane wrapper with bus ports around the bit-blasted netlist
# ----------------------------------------------------------------------------

def write_lane_wrapper(ports, path):
    declarations = {}
    connections = []
    for direction, bus_range, name in ports:
        bit = re.match(r'^\\(\w+)\[(\d+)\]$', name)
        if bit:
            bus, index = bit.group(1), int(bit.group(2))
            width = max(declarations.get(bus, (direction, 0))[1], index + 1)
            declarations[bus] = (direction, width)
            connections.append(f'    .{name} ({bus}[{index}])')
        else:
            declarations[name] = (direction, bus_range)
            connections.append(f'    .{name}({name})')
    with open(path, 'w') as wrapper:
        wrapper.write('module pcl_lane (\n')
        wrapper.write(',\n'.join(f'  {name}' for name in declarations) + '\n);\n\n')
        for name, (direction, size) in declarations.items():
            if isinstance(size, int):
                size = f'[{size - 1}:0]'
            wrapper.write(f'  {direction} wire {size} {name};\n')
        wrapper.write('\n  pcl_lane_flat u_flat (\n')
        wrapper.write(',\n'.join(connections) + '\n  );\n\nendmodule\n')


# ----------------------------------------------------------------------------
# Bench tables
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--mode', choices=('lane', 'top'), required=True)
    parser.add_argument('--lane-netlist', required=True)
    parser.add_argument('--lane-chains', required=True)
    parser.add_argument('--lane-chain-count', type=int, required=True)
    parser.add_argument('--lanes', type=int, default=8)
    parser.add_argument('--top-netlist')
    parser.add_argument('--top-chains')
    parser.add_argument('--top-chain-count', type=int, default=0)
    parser.add_argument('--margin', type=int, default=64)
    parser.add_argument('--snapshots', type=int, default=16)
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    # Lane netlist, renamed under a bus wrapper
    module, lane_ports, lane_instances = read_netlist(arguments.lane_netlist)
    if module != 'pcl_lane':
        fail(f'- lane netlist holds {module}, not pcl_lane')
    with open(arguments.lane_netlist) as source, open(os.path.join(arguments.out, 'pcl_lane_flat.v'), 'w') as copy:
        for line in source:
            copy.write(re.sub(r'^module pcl_lane \(', 'module pcl_lane_flat (', line))
    write_lane_wrapper(lane_ports, os.path.join(arguments.out, 'pcl_lane_wrapper.v'))

    lane_chains = read_chains(arguments.lane_chains)
    if sorted(lane_chains) != list(range(arguments.lane_chain_count)):
        fail(f'- {arguments.lane_chains} holds chains {sorted(lane_chains)[:4]}..., '
             f'not 0 to {arguments.lane_chain_count - 1}')
    lane_gates, lane_gated = clock_gated(lane_instances)
    lane_macros = sorted((name, cell) for name, (cell, _) in lane_instances.items() if cell.startswith('fake'))

    # Probes as (scan bit, position, hierarchical flop, gated)
    probes = []
    lengths = {}
    gates = []
    macros = []
    if arguments.mode == 'lane':
        bits = arguments.lane_chain_count
        for chain, flops in lane_chains.items():
            lengths[chain] = len(flops)
            for position, flop in flops:
                probes.append((chain, position, f'scan_tb.dut.u_flat.{escaped(flop)}', flop in lane_gated))
        gates = [f'scan_tb.dut.u_flat.{escaped(gate)}' for gate in lane_gates]
        macros = [(f'scan_tb.dut.u_flat.{escaped(name)}', cell) for name, cell in lane_macros]
    else:
        bits = arguments.lanes * arguments.lane_chain_count + arguments.top_chain_count
        top_module, _, top_instances = read_netlist(arguments.top_netlist)
        if top_module != 'pcl':
            fail(f'- top netlist holds {top_module}, not pcl')
        top_chains = read_chains(arguments.top_chains)
        first = arguments.lanes * arguments.lane_chain_count
        if sorted(top_chains) != list(range(first, bits)):
            fail(f'- {arguments.top_chains} holds chains {sorted(top_chains)[:4]}..., '
                 f'not {first} to {bits - 1}')
        top_gates, top_gated = clock_gated(top_instances)
        for lane in range(arguments.lanes):
            if f'u_lane{lane}' not in top_instances:
                fail(f'- top netlist has no u_lane{lane}')
            for chain, flops in lane_chains.items():
                bit = lane * arguments.lane_chain_count + chain
                lengths[bit] = len(flops)
                for position, flop in flops:
                    probes.append((bit, position, f'scan_tb.dut.u_lane{lane}.u_flat.{escaped(flop)}',
                                   flop in lane_gated))
            gates += [f'scan_tb.dut.u_lane{lane}.u_flat.{escaped(gate)}' for gate in lane_gates]
            macros += [(f'scan_tb.dut.u_lane{lane}.u_flat.{escaped(name)}', cell) for name, cell in lane_macros]
        for chain, flops in top_chains.items():
            lengths[chain] = len(flops)
            for position, flop in flops:
                probes.append((chain, position, f'scan_tb.dut.{escaped(flop)}', flop in top_gated))
        gates += [f'scan_tb.dut.{escaped(gate)}' for gate in top_gates]

    # Chain files against the netlists, and full scan
    netlists = [(lane_instances, lane_chains)]
    if arguments.mode == 'top':
        netlists.append((top_instances, top_chains))
    for instances, chains in netlists:
        listed = {flop for flops in chains.values() for _, flop in flops}
        absent = sorted(flop for flop in listed if flop not in instances)
        if absent:
            fail(f'- {len(absent)} listed flops are not in the netlist, first {absent[0]}')
        unlisted = [name for name, (cell, _) in instances.items() if cell.startswith('SDF') and name not in listed]
        plain = [name for name, (cell, _) in instances.items() if cell.startswith(SEQUENTIAL)]
        if unlisted:
            fail(f'- {len(unlisted)} scan flops are on no chain, first {unlisted[0]}')
        if plain:
            fail(f'- {len(plain)} sequential cells without scan, first {plain[0]}')

    longest = max(lengths.values())
    cycles = longest + arguments.margin
    out = arguments.out

    # Sizes
    with open(os.path.join(out, 'scan_sizes.vh'), 'w') as sizes:
        sizes.write(f'`define SCAN_BITS {bits}\n')
        sizes.write(f'`define SCAN_FLOPS {len(probes)}\n')
        sizes.write(f'`define SCAN_CYCLES {cycles}\n')
        sizes.write(f'`define SCAN_SNAPSHOTS {arguments.snapshots}\n')
        sizes.write(f'`define SCAN_MACROS {max(len(macros), 1)}\n')
        if arguments.mode == 'top':
            sizes.write('`define SCAN_TOP\n')

    # Chain lengths and flop places
    with open(os.path.join(out, 'chain_length.mem'), 'w') as table:
        for bit in range(bits):
            table.write(f'{lengths.get(bit, 0):x}\n')
    with open(os.path.join(out, 'flop_place.mem'), 'w') as table:
        for bit, position, _, gated in probes:
            table.write(f'{bit:x} {position:x} {int(gated):x}\n')

    # Flop probes
    with open(os.path.join(out, 'scan_probe.v'), 'w') as probe:
        probe.write(f'module scan_probe (output wire [{len(probes) - 1}:0] qn);\n')
        for index, (_, _, path, _) in enumerate(probes):
            probe.write(f'  assign qn[{index}] = {path}.QN;\n')
        probe.write('endmodule\n')

    # Macro read data, folded to one bit each
    with open(os.path.join(out, 'scan_macro_probe.v'), 'w') as probe:
        probe.write(f'module scan_macro_probe (output wire [{max(len(macros), 1) - 1}:0] parity);\n')
        if not macros:
            probe.write("  assign parity = 1'b0;\n")
        for index, (path, cell) in enumerate(macros):
            port = 'rd_out' if cell.startswith('fakeram') else 'rdata_out'
            probe.write(f'  assign parity[{index}] = ^{path}.{port};\n')
        probe.write('endmodule\n')

    # Clock gates held off, so that only their test enable opens them
    with open(os.path.join(out, 'scan_gate_hold.v'), 'w') as hold:
        hold.write('module scan_gate_hold;\n  initial begin\n')
        for path in gates:
            hold.write(f'    force {path}.ENA = 1\'b0;\n')
        hold.write('  end\nendmodule\n')

    gated_count = sum(1 for probe in probes if probe[3])
    gated_chains = len({probe[0] for probe in probes if probe[3]})
    sizes_text = sorted(set(lengths.values()))
    print(f'scan bench: {len(lengths)} chains, {len(probes)} flops, lengths {sizes_text[0]} to {sizes_text[-1]}, '
          f'{cycles} shift cycles')
    print(f'scan bench: {len(macros)} macros, {len(gates)} clock gates held off, {gated_count} gated flops in {gated_chains} chains')


if __name__ == '__main__':
    main()
