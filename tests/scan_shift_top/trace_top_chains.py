#!/usr/bin/env python3
"""Scan chains of the sau_top netlist, from scan_in[c] to scan_out[c], through the partitions."""

import re
import sys

CHAINS = 36
HEAD_CHAINS = 4
HEADS = 8
STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+|[^()\s]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[^=\s]+)\s*=\s*(\\\S+|[^=\s]+)\s*$", re.S)
DECLARATION = re.compile(r"^\s*(?:input|output|inout|wire)\s+\[(\d+):(\d+)\]\s+(.*)$", re.S)
PART_SELECT = re.compile(r"^([A-Za-z_][\w$]*)\[(\d+):(\d+)\]$")
HEAD_CHAIN = re.compile(r"^chain (\d+) length (\d+) invert ([01])$")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
PORT_GATE = re.compile(r"^AND2x")


def fail(message):
    print(f"trace_top_chains: {message}")
    sys.exit(1)


def read_head_chains(path):
    chains = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        match = HEAD_CHAIN.match(line.strip())
        if match:
            chains[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
    if sorted(chains) != list(range(HEAD_CHAINS)):
        fail(f"{path} does not give all {HEAD_CHAINS} partition chains")
    return chains


def expand(expression, widths):
    """Bits of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        bits = []
        for element in expression[1:-1].split(","):
            bits.extend(expand(element, widths))
        return bits
    select = PART_SELECT.match(expression)
    if select:
        name, left, right = select.group(1), int(select.group(2)), int(select.group(3))
        step = -1 if left >= right else 1
        return [f"{name}[{index}]" for index in range(left, right + step, step)]
    if expression in widths:
        left, right = widths[expression]
        step = -1 if left >= right else 1
        return [f"{expression}[{index}]" for index in range(left, right + step, step)]
    return [expression]


def read_top(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"//[^\n]*", "", text)
    start = text.find("module sau_top")
    end = text.find("endmodule", start)
    if start < 0 or end < 0:
        fail(f"{path} holds no module sau_top")
    statements = text[start:end].split(";")

    # Bus widths
    widths = {}
    for statement in statements:
        declaration = DECLARATION.match(statement)
        if declaration:
            for name in declaration.group(3).split(","):
                widths[name.strip()] = (int(declaration.group(1)), int(declaration.group(2)))

    cells = {}
    aliases = {}
    for statement in statements:
        assign = ASSIGN.match(statement)
        if assign:
            aliases[assign.group(2).strip()] = assign.group(1).strip()
            continue
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire"):
            continue
        pins = {}
        for pin, net in CONNECTION.findall(match.group(3)):
            if not net:
                continue
            if match.group(1) == "sau_head" and pin in ("scan_in", "scan_out"):
                bits = expand(net, widths)
                if len(bits) != HEAD_CHAINS:
                    fail(f"{match.group(2)}: {pin} has {len(bits)} bits")
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{HEAD_CHAINS - 1 - index}]"] = bit
            else:
                pins[pin] = net.strip()
        cells[match.group(2).strip()] = (match.group(1), pins)
    if not cells:
        fail(f"no cell instances in {path}")
    return cells, aliases


def stage_kind(master, pin):
    if master.startswith("SDF") and pin == "SI":
        return "flop"
    if master == "sau_head" and pin.startswith("scan_in["):
        return "head"
    if BUFFER.match(master) and pin == "A":
        return "buffer"
    if PORT_GATE.match(master) and pin in ("A", "B"):
        return "gate"
    return None


def main():
    if len(sys.argv) != 3:
        fail("usage: trace_top_chains.py TOP_NETLIST PARTITION_CHAINS")
    cells, aliases = read_top(sys.argv[1])
    head_chains = read_head_chains(sys.argv[2])

    # Loads of every net
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            kind = stage_kind(master, pin)
            if kind:
                loads.setdefault(net, []).append((name, master, pin, kind))

    def reaches(net, port, through_gate):
        """True when net leads through buffers to a scan input, or through buffers and the port gate to the port."""
        pending = [(net, through_gate)]
        seen = set()
        while pending:
            net, through_gate = pending.pop()
            if net is None or (net, through_gate) in seen:
                continue
            seen.add((net, through_gate))
            net = aliases.get(net, net)
            if net == port:
                return True
            for name, master, pin, kind in loads.get(net, []):
                if kind in ("flop", "head") and not through_gate:
                    return True
                if kind in ("buffer", "gate"):
                    pending.append((cells[name][1].get("Y"), through_gate or kind == "gate"))
        return False

    heads = {name for name, (master, _) in cells.items() if master == "sau_head"}
    if len(heads) != HEADS:
        fail(f"{len(heads)} sau_head instances, expected {HEADS}")
    scan_flops = {name for name, (master, _) in cells.items() if master.startswith("SDF")}
    chained = set()
    used_head_chains = set()
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        port = f"scan_out[{chain}]"
        length = 0
        inversions = 0
        flops = 0
        passed = []
        while net != port:
            if net in aliases:
                net = aliases[net]
                continue

            # Next stage: a scan input, else a buffer or the port gate that leads to one or to the port
            candidates = loads.get(net, [])
            steps = [load for load in candidates if load[3] in ("flop", "head")]
            if not steps:
                steps = [load for load in candidates if load[3] in ("buffer", "gate")
                         and reaches(cells[load[0]][1].get("Y"), port, load[3] == "gate")]
            if len(steps) != 1:
                fail(f"chain {chain}: {len(steps)} next stages on net {net} after {length} flops")
            name, master, pin, kind = steps[0]
            pins = cells[name][1]
            if kind == "flop":
                if name in chained:
                    fail(f"chain {chain}: {name} is on a chain twice")
                chained.add(name)
                length += 1
                flops += 1
                inversions += 1
                net = pins.get("QN")
            elif kind == "head":
                bit = int(pin[len("scan_in["):-1])
                if (name, bit) in used_head_chains:
                    fail(f"chain {chain}: {name} chain {bit} is on a top chain twice")
                used_head_chains.add((name, bit))
                passed.append(f"{name}/{bit}")
                length += head_chains[bit][0]
                inversions += head_chains[bit][1]
                net = pins.get(f"scan_out[{bit}]")
            else:
                inversions += master.startswith(("INV", "CKINV"))
                net = pins.get("Y")
            if net is None:
                fail(f"chain {chain}: {name} ({master}) has no output net")

        # The RTL gives scan_in[4h+c] to chain c of u_head<h>, and the top's own flops to bits 32 to 35
        expected = [f"u_head{chain // HEAD_CHAINS}/{chain % HEAD_CHAINS}"] if chain < HEADS * HEAD_CHAINS else []
        if passed != expected:
            fail(f"chain {chain}: passes partition chains {passed or 'none'}, expected {expected or 'none'}")
        print(f"chain {chain} length {length} invert {inversions % 2} top_flops {flops}"
              f" partition {passed[0] if passed else '-'}")

    missing = scan_flops - chained
    if missing:
        fail(f"{len(missing)} top scan flops on no chain, for example {sorted(missing)[0]}")
    print(f"top scan flops {len(scan_flops)}, all on the chains")
    print(f"partition chains {len(used_head_chains)}, each on its own top chain")


if __name__ == "__main__":
    main()
