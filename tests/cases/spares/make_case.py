#!/usr/bin/env python3
# make_case.py CASE DEF OUT: a damaged copy of release 2.1's final DEF, or one with spares in use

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


def move_pin(text, inst, pin, net):
    pattern = re.compile(r"\( " + re.escape(inst) + " " + pin + r" \) ?")
    text, count = pattern.subn("", text)
    if count != 1:
        sys.exit(f"make_case: {count} pins {inst} {pin}")
    head = re.compile(r"^(\s*- " + re.escape(net) + " )", re.M)
    text, count = head.subn(lambda m: f"{m.group(1)}( {inst} {pin} ) ", text, count=1)
    if count != 1:
        sys.exit(f"make_case: no net {net}")
    return text


def net_of(text, inst, pin):
    match = re.search(r"^\s*- (\S+) [^;]*?\( " + re.escape(inst) + " " + pin + r" \)", text, re.M)
    if not match:
        sys.exit(f"make_case: {inst} {pin} is on no net")
    return match.group(1)


# the spare flop of cluster c00_r03 wired before quota_hold in its chain, on its leaf, with the
# cluster's inv_a after it, as the metal-only change of release 2.2 uses them
def wire_spares(text, clock_tied=False):
    register = "u_regs.quota_hold$_SDFFE_PP0P_"
    flop = "spare_c00_r03_flop"
    inverter = "spare_c00_r03_inv_a"
    scan_in = net_of(text, register, "SI")
    if not clock_tied:
        text = move_pin(text, flop, "CLK", net_of(text, register, "CLK"))
    text = move_pin(text, flop, "SE", net_of(text, register, "SE"))
    text = move_pin(text, flop, "SI", scan_in)
    text = re.sub(r"\( " + re.escape(register) + r" SI \) ?", "", text, count=1)
    text = re.sub(r"\( " + inverter + r" A \) ?", "", text, count=1)
    nets = (f"    - scan_case_q ( {flop} QN ) ( {inverter} A ) + USE SIGNAL ;\n"
            f"    - scan_case_si ( {inverter} Y ) ( {register} SI ) + USE SIGNAL ;\n")
    text = text.replace("\nEND NETS", "\n" + nets.rstrip("\n") + "\nEND NETS", 1)
    return re.sub(r"^NETS (\d+) ;", lambda m: f"NETS {int(m.group(1)) + 2} ;", text, count=1, flags=re.M)


def main():
    case, source, target = sys.argv[1:4]
    text = open(source).read()
    if case == "removed_cell":
        # one spare out, so that its cluster is incomplete
        names = lambda name: name == "spare_c04_r03_xor2"
        text = drop_pins(drop_components(text, names), names)
    elif case == "clusters_removed":
        # the four clusters around (102, 62) um, cells and tie nets
        gone = ("spare_c04_r03_", "spare_c05_r03_", "spare_c04_r04_", "spare_c05_r04_")
        names = lambda name: name.startswith(gone)
        text = drop_pins(drop_components(text, names), names)
    elif case == "far_cell":
        # the first buffer of the logic in the component list
        match = re.search(r"^\s*- ((?!spare_)\S+) BUFx\S+ .*?\+ PLACED", text, re.M)
        if not match:
            sys.exit("make_case: no buffer")
        text = move(text, match.group(1), 2160, 2160)
    elif case in ("tie_open", "unused_untied"):
        # an unused spare's tied input left open and its output wired instead
        if case == "unused_untied":
            text = wire_spares(text)
        old = "( spare_c00_r00_and2 A )"
        if old not in text:
            sys.exit("make_case: no tied pin spare_c00_r00_and2 A")
        text = text.replace(old, "( spare_c00_r00_and2 Y )", 1)
    elif case == "spares_wired":
        text = wire_spares(text)
    elif case == "clock_tied":
        text = wire_spares(text, clock_tied=True)
    elif case == "in_halo":
        # into the halo of the first payload macro
        text = move(text, "spare_c00_r00_buf", 3000, 10260)
    else:
        sys.exit(f"make_case: no case {case}")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
