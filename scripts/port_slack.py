#!/usr/bin/env python3
# port_slack.py SIGNOFF_OUT: worst setup at SS and hold at FF of each port group, in the func mode
import fnmatch
import math
import sys

GROUPS = [("disp_*", "in"), ("flush_*", "in"), ("credit_count*", "out"), ("issue_*", "out"), ("load_*", "in"),
          ("issued_tag*", "out"), ("ring_in_*", "in"), ("ring_out_*", "out"), ("scan_in*", "in"),
          ("scan_out*", "out"), ("rst_n", "in"), ("ring_rst_n", "in")]


def worst(path, kind):
    result = {}
    lines = 0
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack" or fields[2].split()[-1] != kind:
            continue
        lines += 1
        slack, end, start = float(fields[4]), fields[5], fields[6]
        for group, direction in GROUPS:
            name = start if direction == "in" else end
            if "/" in name or not fnmatch.fnmatch(name, group):
                continue
            if group == "issue_*" and name.startswith("issued_tag"):
                continue
            result[group] = min(result.get(group, math.inf), slack)
    if not lines:
        sys.exit(f"error: no {kind} slack in {path}")
    return result


out = sys.argv[1]
setup = worst(f"{out}/timing/func/SS/sta.tsv", "setup")
hold = worst(f"{out}/timing/func/FF/sta.tsv", "hold")
for group, direction in GROUPS:
    if group not in setup:
        sys.exit(f"error: no setup slack for {group}")
    held = f"{hold[group] * 1000:.1f} ps" if group in hold else "none"
    print(f"{group:16} {direction:4} setup {setup[group] * 1000:9.1f} ps  hold {held}")
