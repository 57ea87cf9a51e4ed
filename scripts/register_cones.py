#!/usr/bin/env python3
# scripts/register_cones.py BEFORE.v AFTER.v [REGISTER ...]
import re
import sys
from collections import Counter

OUTPUTS = ("Y", "QN", "Q", "CON", "SN", "GCLK")
FLOP = re.compile(r"^(DFF|SDF)")
SUFFIX = re.compile(r"\$_\w+_$")


def read(path):
    text = open(path).read()
    cells = {}
    drivers = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in statement.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = name
    registers = {SUFFIX.sub("", name.lstrip("\\")): name for name, (master, _) in cells.items() if FLOP.match(master)}
    return cells, drivers, registers


# gates and registers that reach a register's data pin, counted by master
def cone(cells, drivers, net):
    found = Counter()
    stack = [net]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        name = drivers[net]
        master, pins = cells[name]
        if FLOP.match(master):
            found["register " + SUFFIX.sub("", name.lstrip("\\"))] += 1
            continue
        found[master] += 1
        stack += [n for pin, n in pins.items() if pin not in OUTPUTS]
    return found


before = read(sys.argv[1])
after = read(sys.argv[2])
print(f"cells {len(before[0])} and {len(after[0])}, registers {len(before[2])} and {len(after[2])}")
print(f"registers only before: {' '.join(sorted(set(before[2]) - set(after[2]))) or 'none'}")
print(f"registers only after: {' '.join(sorted(set(after[2]) - set(before[2]))) or 'none'}")
for register in sys.argv[3:]:
    cones = []
    for cells, drivers, registers in (before, after):
        if register in registers:
            cones.append(cone(cells, drivers, cells[registers[register]][1]["D"]))
        else:
            cones.append(Counter())
    readers = lambda found: {key[9:] for key in found if key.startswith("register ")}
    print(f"{register}: cone {'the same' if cones[0] == cones[1] else 'differs'};"
          f" registers read only after: {' '.join(sorted(readers(cones[1]) - readers(cones[0]))) or 'none'};"
          f" only before: {' '.join(sorted(readers(cones[0]) - readers(cones[1]))) or 'none'}")
