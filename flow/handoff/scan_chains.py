# ============================================================================
# scan_chains.py : scan chain table traced from a routed database
# ============================================================================

import argparse
import os
import re
import sys

PORT_BIT = re.compile(r"^(scan_in|scan_out)\[(\d+)\]$")
PASS_MASTER = re.compile(r"^(BUF|HB|INV|CKINV|CKBUF)")
INVERTING_MASTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

class Design:
    def __init__(self, path):
        self.name = None
        self.ports = {}
        self.masters = {}
        self.kinds = {}
        self.pins = {}
        self.sinks = {}
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields or fields[0].startswith("#"):
                    continue
                if fields[0] == "design":
                    self.name = fields[1]
                elif fields[0] == "port":
                    name, direction, net = plain(fields[1]), fields[2], fields[3]
                    self.ports[name] = (direction, net)
                    if direction == "OUTPUT" and net != "-":
                        self.sinks.setdefault(net, []).append(("port", name, None))
                elif fields[0] == "pin":
                    inst, master, kind, pin, direction, net = fields[1:7]
                    inst, pin = plain(inst), plain(pin)
                    self.masters[inst] = master
                    self.kinds[inst] = kind
                    self.pins.setdefault(inst, {})[pin] = (direction, net)
                    if direction == "INPUT" and net != "-":
                        self.sinks.setdefault(net, []).append(("pin", inst, pin))
        if self.name is None:
            raise ValueError(f"{path}: no design line")

    def is_flop(self, inst):
        return bool(SCAN_FLOP.match(self.masters[inst]))

    def is_block(self, inst):
        return self.kinds[inst] == "BLOCK"

    def pass_output(self, inst):
        """Output net of a buffer or inverter, or None for any other cell."""
        if not PASS_MASTER.match(self.masters[inst]):
            return None
        pins = self.pins[inst]
        inputs = [pin for pin, (direction, _) in pins.items() if direction == "INPUT"]
        outputs = [net for direction, net in pins.values() if direction == "OUTPUT"]
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        return outputs[0]

    def flop_output(self, inst):
        pins = self.pins[inst]
        for pin, inverted in (("QN", 1), ("Q", 0)):
            if pin in pins and pins[pin][1] != "-":
                return pins[pin][1], inverted
        return None, 0

    # Scan endpoints reached from a net through buffers and inverters: a
    # flop's SI, a block's scan_in pin or a scan_out port
    def endpoints(self, net):
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, inversions = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for kind, owner, pin in self.sinks.get(current, []):
                if kind == "port":
                    if PORT_BIT.match(owner) and owner.startswith("scan_out"):
                        found.append(("port", owner, None, inversions))
                    continue
                if self.is_flop(owner) and pin == "SI":
                    found.append(("flop", owner, None, inversions))
                    continue
                match = PORT_BIT.match(pin)
                if self.is_block(owner) and match and match.group(1) == "scan_in":
                    found.append(("block", owner, int(match.group(2)), inversions))
                    continue
                output = self.pass_output(owner)
                if output is not None and output != "-":
                    step = 1 if INVERTING_MASTER.match(self.masters[owner]) else 0
                    stack.append((output, inversions + step))
        return found


# ----------------------------------------------------------------------------
# Block tables
# ----------------------------------------------------------------------------

def read_block_table(path):
    """Chain lengths and inversions from the Chains section of a table."""
    chains = {}
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if line.startswith("Chains"):
                section = "chains"
            elif line.startswith("Order"):
                section = None
            elif section == "chains" and len(words) == 6 and words[0].isdigit():
                chains[int(words[0])] = (int(words[3]), int(words[4]))
    if not chains:
        raise ValueError(f"{path}: no chain rows")
    return chains


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

def trace(design, block_tables, block_chains, limit):
    errors = []
    chains = []
    owner = {}
    bits = {}
    for name in design.ports:
        match = PORT_BIT.match(name)
        if match:
            bits.setdefault(match.group(1), set()).add(int(match.group(2)))
    ins = sorted(bits.get("scan_in", set()))
    outs = bits.get("scan_out", set())
    if not ins:
        errors.append("no scan_in port")
    if set(ins) != outs:
        errors.append(f"scan_in bits {len(ins)} and scan_out bits {len(outs)} do not pair up")

    reached = set()
    for bit in ins:
        start = f"scan_in[{bit}]"
        net = design.ports[start][1]
        flops, through, inversions, end = [], [], 0, None
        where = start
        if net == "-":
            errors.append(f"chain {bit}: {start} is not connected")
            continue
        while True:
            found = design.endpoints(net)
            if not found:
                errors.append(f"chain {bit}: broken after {where}, no SI, lane pin or scan_out follows")
                break
            if len(found) > 1:
                names = ", ".join(sorted(f"{entry[1]}" for entry in found)[:4])
                errors.append(f"chain {bit}: forks after {where} to {names}")
                break
            kind, name, index, steps = found[0]
            inversions += steps
            if kind == "port":
                end = name
                break
            if kind == "flop":
                if name in owner:
                    errors.append(f"chain {bit}: {name} is reached twice (chain {owner[name]})")
                    break
                owner[name] = bit
                flops.append(name)
                net, inverted = design.flop_output(name)
                inversions += inverted
                where = name
                if net is None:
                    errors.append(f"chain {bit}: broken at {name}, whose output is not connected")
                    break
                continue

            # Through a hardened block, from its scan_in[c] to its scan_out[c]
            if block_chains:
                expected = (bit // block_chains, bit % block_chains)
                digits = re.search(r"(\d+)$", name)
                if digits is None or (int(digits.group(1)), index) != expected:
                    errors.append(f"chain {bit}: enters {name}/scan_in[{index}], not lane "
                                  f"{expected[0]} chain {expected[1]}")
                    break
            if (name, index) in owner:
                errors.append(f"chain {bit}: {name}/scan_in[{index}] is reached twice")
                break
            owner[(name, index)] = bit
            through.append((name, index))
            table = block_tables.get(design.masters[name])
            if table is not None:
                if index not in table:
                    errors.append(f"chain {bit}: {design.masters[name]} has no chain {index} in its table")
                    break
                inversions += table[index][1]
            pin = f"scan_out[{index}]"
            net = design.pins[name].get(pin, (None, "-"))[1]
            where = f"{name}/{pin}"
            if net == "-":
                errors.append(f"chain {bit}: broken at {where}, which is not connected")
                break
        if end is None:
            continue
        if end != f"scan_out[{bit}]":
            errors.append(f"chain {bit}: ends at {end}, not scan_out[{bit}]")
            continue
        reached.add(end)

        length = len(flops)
        for name, index in through:
            table = block_tables.get(design.masters[name])
            if table is not None:
                length += table[index][0]
        if length == 0:
            errors.append(f"chain {bit}: no flop between its ports")
        if length > limit:
            errors.append(f"chain {bit}: {length} flops, over the limit of {limit}")
        chains.append({"bit": bit, "flops": flops, "through": through,
                       "length": length, "inversions": inversions})

    # Full scan: every scan flop on exactly one chain
    loose = sorted(inst for inst in design.masters if design.is_flop(inst) and inst not in owner)
    if loose:
        errors.append(f"{len(loose)} scan flops on no chain, first {', '.join(loose[:3])}")
    for bit in sorted(outs):
        if f"scan_out[{bit}]" not in reached and not any(error.startswith(f"chain {bit}:") for error in errors):
            errors.append(f"scan_out[{bit}] is reached by no chain")
    return chains, errors


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def write_table(path, design, chains, source):
    total = sum(chain["length"] for chain in chains)
    lines = [
        f"Scan chains of {design.name}, traced from {source}",
        "",
        f"{len(chains)} chains and {total} flops, those of the blocks included. The inversions",
        "column counts the inverting stages from scan in to scan out, flop outputs and inverters.",
        "",
        "Chains",
        "",
        f"{'chain':<7}{'scan in':<15}{'scan out':<15}{'flops':<8}{'inversions':<12}through",
    ]
    for chain in chains:
        through = ",".join(f"{name}/scan_in[{index}]" for name, index in chain["through"]) or "-"
        lines.append(f"{chain['bit']:<7}{'scan_in[%d]' % chain['bit']:<15}"
                     f"{'scan_out[%d]' % chain['bit']:<15}{chain['length']:<8}"
                     f"{chain['inversions']:<12}{through}")
    lines += ["", "Order", "", f"{'chain':<7}{'position':<10}flop"]
    for chain in chains:
        for position, flop in enumerate(chain["flops"]):
            lines.append(f"{chain['bit']:<7}{position:<10}{flop}")
    with open(path + ".partial", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(path + ".partial", path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("nets")
    parser.add_argument("table")
    parser.add_argument("--source", default=None)
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=TABLE")
    parser.add_argument("--block-chains", type=int, default=0)
    parser.add_argument("--limit", type=int, default=400)
    arguments = parser.parse_args()

    design = Design(arguments.nets)
    block_tables = {}
    for entry in arguments.block:
        master, path = entry.split("=", 1)
        block_tables[master] = read_block_table(path)

    chains, errors = trace(design, block_tables, arguments.block_chains, arguments.limit)
    for error in errors:
        print(f"FAIL scan {design.name}: {error}")
    if errors:
        sys.exit(1)
    write_table(arguments.table, design, chains, arguments.source or arguments.nets)
    lengths = [chain["length"] for chain in chains]
    print(f"PASS scan {design.name}: {len(chains)} chains, {sum(lengths)} flops, "
          f"{min(lengths)} to {max(lengths)} a chain, each one path from scan_in to scan_out")


if __name__ == "__main__":
    main()
