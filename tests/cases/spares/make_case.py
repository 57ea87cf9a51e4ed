#!/usr/bin/env python3
"""make_case.py CASE DEF OUT: a damaged copy of release 2.1's final DEF for the spare distance
check, which must fail on each.

removed_cell      one spare of cluster c04_r03 taken out, so that the cluster is incomplete
clusters_removed  the four clusters around (102, 62) um taken out, cells and tie nets
far_cell          one cell of the logic moved to the core's lower left corner, 30 um from a cluster
tie_open          a spare's tied input left open and its output wired instead
in_halo           a spare moved into the halo of the first payload macro
"""

import re
import sys


def drop_components(text, names):
    head, rest = text.split("\nCOMPONENTS ", 1)
    count, rest = rest.split(";", 1)
    body, tail = rest.split("\nEND COMPONENTS", 1)
    kept = []
    dropped = 0
    for entry in body.split(";"):
        match = re.match(r"\s*- (\S+) ", entry)
        if match and names(match.group(1)):
            dropped += 1
            continue
        kept.append(entry)
    if not dropped:
        sys.exit("make_case: no component dropped")
    return f"{head}\nCOMPONENTS {int(count) - dropped} ;" + ";".join(kept) + "\nEND COMPONENTS" + tail


def drop_pins(text, names):
    # pins of the dropped cells leave their nets, and the tie nets go with them
    text = re.sub(r"\( (\S+) \S+ \)", lambda m: "" if names(m.group(1)) else m.group(0), text)
    return text


def move(text, name, x, y):
    pattern = re.compile(r"(- " + re.escape(name) + r" \S+ .*?\+ PLACED \( )(-?\d+) (-?\d+)( \))", re.S)
    text, count = pattern.subn(lambda m: f"{m.group(1)}{x} {y}{m.group(4)}", text, count=1)
    if count != 1:
        sys.exit(f"make_case: {name} not found")
    return text


def main():
    case, source, target = sys.argv[1:4]
    text = open(source).read()
    if case == "removed_cell":
        names = lambda name: name == "spare_c04_r03_xor2"
        text = drop_pins(drop_components(text, names), names)
    elif case == "clusters_removed":
        gone = ("spare_c04_r03_", "spare_c05_r03_", "spare_c04_r04_", "spare_c05_r04_")
        names = lambda name: name.startswith(gone)
        text = drop_pins(drop_components(text, names), names)
    elif case == "far_cell":
        # the first buffer of the logic in the component list
        match = re.search(r"^\s*- ((?!spare_)\S+) BUFx\S+ .*?\+ PLACED", text, re.M)
        if not match:
            sys.exit("make_case: no buffer")
        text = move(text, match.group(1), 2160, 2160)
    elif case == "tie_open":
        old = "( spare_c00_r00_and2 A )"
        if old not in text:
            sys.exit("make_case: no tied pin spare_c00_r00_and2 A")
        text = text.replace(old, "( spare_c00_r00_and2 Y )", 1)
    elif case == "in_halo":
        text = move(text, "spare_c00_r00_buf", 3000, 10260)
    else:
        sys.exit(f"make_case: no case {case}")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
