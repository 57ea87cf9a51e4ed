#!/usr/bin/env python3
# make_case.py CASE NETLIST OUT: a copy of the netlist with one scan fault
import re
import sys

case, netlist_path, out_path = sys.argv[1:4]
text = open(netlist_path).read()
flop = re.compile(r"^ SDF[HL]x\w+ (\\\S+|\S+) +\((.*?)\);", re.M | re.S)
flops = list(flop.finditer(text))
if len(flops) < 3000:
    sys.exit(f"only {len(flops)} scan flops in {netlist_path}")


def pin_span(match, pin):
    found = re.search(r"\." + pin + r"\(([^()]*)\)", match.group(2))
    if not found:
        sys.exit(f"{match.group(1)} has no {pin} pin")
    return match.start(2) + found.start(1), match.start(2) + found.end(1)


# flops picked by their place in the file, far apart
edits = []
if case == "si_cut":
    touched = [flops[1000]]
    edits.append((*pin_span(flops[1000], "SI"), ""))
elif case == "si_swap":
    touched = [flops[1000], flops[3000]]
    first = pin_span(flops[1000], "SI")
    second = pin_span(flops[3000], "SI")
    edits.append((*first, text[second[0]:second[1]]))
    edits.append((*second, text[first[0]:first[1]]))
elif case == "se_low":
    touched = [flops[2000]]
    edits.append((*pin_span(flops[2000], "SE"), "1'b0"))
else:
    sys.exit(f"unknown case {case}")
names = [match.group(1) for match in touched]

for start, end, replacement in sorted(edits, reverse=True):
    text = text[:start] + replacement + text[end:]
open(out_path, "w").write(text)
print(f"{case}: {' '.join(names)}")
