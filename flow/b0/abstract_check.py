#!/usr/bin/env python3
"""B0 partition abstract against A0's: the same outline and pins, obstructions within A0's.

The top is laid out around A0's abstract of the partition, and B0 keeps the
outline, pins and top layout. B0's own abstract (write_abstract_lef of the B0
database) is compared with A0's: the size and every PIN block must be equal,
and each of B0's obstruction rectangles must lie within one of A0's on the
same layer. If so, A0's abstract is copied as the B0 partition's hand-off LEF,
so that the top and the partition read the same view; otherwise the check
fails and lists what differs.

usage: abstract_check.py B0_OWN_LEF A0_LEF OUT_LEF
"""
import re
import shutil
import sys


def parse(path):
    with open(path) as source:
        text = source.read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise ValueError(f"{path}: no SIZE")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", text, re.M | re.S):
        pins[match.group(1)] = " ".join(match.group(2).split())
    obs = re.search(r"^  OBS\n(.*?)^  END\s*$", text, re.M | re.S)
    if not obs:
        raise ValueError(f"{path}: no OBS")
    rects = {}
    layer = None
    for line in obs.group(1).splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
            rects.setdefault(layer, [])
        elif words[0] == "RECT" and layer is not None:
            rects[layer].append(tuple(float(value) for value in words[1:5]))
        else:
            raise ValueError(f"{path}: unparsed OBS line: {line.strip()}")
    if not pins:
        raise ValueError(f"{path}: no PIN")
    return (size.group(1), size.group(2)), pins, rects


def inside(rect, outer):
    return (rect[0] >= outer[0] and rect[1] >= outer[1] and rect[2] <= outer[2] and rect[3] <= outer[3])


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        return 2
    own, a0, out = sys.argv[1:]
    own_size, own_pins, own_rects = parse(own)
    a0_size, a0_pins, a0_rects = parse(a0)
    problems = []
    if own_size != a0_size:
        problems.append(f"size {own_size} against A0's {a0_size}")
    for name in sorted(set(own_pins) | set(a0_pins)):
        if own_pins.get(name) != a0_pins.get(name):
            problems.append(f"pin {name} differs")
    for layer, rects in sorted(own_rects.items()):
        for rect in rects:
            if not any(inside(rect, outer) for outer in a0_rects.get(layer, [])):
                problems.append(f"obstruction {layer} {rect} outside A0's")
    if problems:
        for problem in problems[:20]:
            print(f"b0_abstract {problem}")
        print(f"b0_abstract FAIL: {len(problems)} differences from A0's abstract")
        return 1
    shutil.copyfile(a0, out)
    print(f"b0_abstract PASS: {len(own_pins)} pins and the size equal, "
          f"{sum(len(r) for r in own_rects.values())} obstructions within A0's; A0's abstract copied to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
