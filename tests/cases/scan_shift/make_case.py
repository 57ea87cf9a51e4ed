#!/usr/bin/env python3
# make_case.py CASE SOURCE OUT: a copy of the netlist, or of the integration notes, with one fault
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../../scripts"))
from scan_chains import Netlist

case, source_path, out_path = sys.argv[1:4]
text = open(source_path).read()
edits = []


def replace_once(pattern, replacement):
    found = list(re.finditer(pattern, text, re.M))
    if len(found) != 1:
        sys.exit(f"{len(found)} matches of {pattern} in {source_path}")
    edits.append((*found[0].span(1), replacement))


# the notes' Scan table stated wrongly
if case == "notes_wrong":
    replace_once(r"^8 +``ring_clk`` +(178) ", "177")
    names = ["chain 8 stated as 177 flops in release 1.0"]
elif case == "notes_unparsed":
    replace_once(r"^Chain +Clock +(Flops in 1\.0)", "Flops       ")
    names = ["the release 1.0 column headed Flops"]
# the derivative's chain 0 stated as 690 flops, split from the row that holds it
elif case == "notes_690":
    section = text.find("\nDerivative torun_iq64\n")
    if section < 0:
        sys.exit(f"no section Derivative torun_iq64 in {source_path}")
    row = re.compile(r"^(0(?: to (\d+))? +)(``clk`` +)((?:\d+ +)+)(non-inverting +)(.*)$", re.M)
    found = row.search(text, section)
    if not found:
        sys.exit(f"no row of chain 0 in the derivative's table of {source_path}")
    chain_width = len(found.group(1))
    flops = re.sub(r"\d+ *", lambda count: "690".ljust(len(count.group(0))), found.group(4))
    lines = ["0".ljust(chain_width) + found.group(3) + flops + found.group(5)
             + "``scan_in[0]``, ``scan_out[0]``"]
    if found.group(2):
        last = int(found.group(2))
        chains = "1" if last == 1 else f"1 to {last}"
        span = "1" if last == 1 else f"1:{last}"
        lines.append(chains.ljust(chain_width) + found.group(3) + found.group(4) + found.group(5)
                     + f"``scan_in[{span}]``, ``scan_out[{span}]``")
    edits.append((found.start(), found.end(), "\n".join(lines)))
    names = ["chain 0 of torun_iq64 stated as 690 flops"]
elif case in ("si_cut", "si_swap", "se_low", "chain_ring_clock", "chain_inverted", "chain_long", "chain_690",
              "spare_stitched", "spare_unstitched"):
    flop = re.compile(r"^ SDF[HL]x\w+ (\\\S+|\S+) +\((.*?)\);", re.M | re.S)
    flops = list(flop.finditer(text))
    if len(flops) < 3000:
        sys.exit(f"only {len(flops)} scan flops in {source_path}")
    by_name = {match.group(1): match for match in flops}

    def pin_span(match, pin):
        found = re.search(r"\." + pin + r"\(([^()]*)\)", match.group(2))
        if not found:
            sys.exit(f"{match.group(1)} has no {pin} pin")
        return match.start(2) + found.start(1), match.start(2) + found.end(1)

    def pin_net(match, pin):
        start, end = pin_span(match, pin)
        return text[start:end]

    # a flop of chain 3, the chain that release 1.1 lengthens: the first of the core registers, else the middle one
    def chain_3_flop():
        chain = Netlist(source_path).trace()[0][3]
        if chain["error"]:
            sys.exit(f"chain 3 of {source_path}: {chain['error']}")
        registers = [name for name in chain["flops"] if name.startswith("\\u_regs.")]
        return by_name[registers[0] if registers else chain["flops"][len(chain["flops"]) // 2]]

    # flops picked by their place in the file, far apart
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
    elif case == "chain_ring_clock":
        target = chain_3_flop()
        touched = [target]
        edits.append((*pin_span(target, "CLK"), "ring_clk"))
    elif case == "chain_inverted":
        target = chain_3_flop()
        touched = [target]
        edits.append((*pin_span(target, "SI"), "scan_case_si"))
        cells = f" INVx1_ASAP7_75t_R scan_case_inverter (.A({pin_net(target, 'SI')}),\n    .Y(scan_case_si));\n"
        wires = " wire scan_case_si;\n"
    elif case == "chain_690":
        # chain 0 of the derivative lengthened to 690 flops in front of its first flop, and
        # kept non-inverting
        chain = Netlist(source_path).trace(12)[0][0]
        if chain["error"]:
            sys.exit(f"chain 0 of {source_path}: {chain['error']}")
        extra = 690 - chain["length"]
        if extra < 1:
            sys.exit(f"chain 0 of {source_path} already has {chain['length']} flops")
        target = by_name[chain["flops"][0]]
        touched = [target]
        edits.append((*pin_span(target, "SI"), "scan_case_si"))
        previous = pin_net(target, "SI")
        cells = ""
        wires = " wire scan_case_si;\n"
        for index in range(extra):
            cells += (f" SDFHx1_ASAP7_75t_R scan_case_flop_{index} (.CLK({pin_net(target, 'CLK')}),\n"
                      f"    .QN(scan_case_q_{index}),\n    .D(1'b0),\n    .SE({pin_net(target, 'SE')}),\n"
                      f"    .SI({previous}));\n")
            wires += f" wire scan_case_q_{index};\n"
            previous = f"scan_case_q_{index}"
        if extra % 2:
            cells += f" INVx1_ASAP7_75t_R scan_case_inverter (.A({previous}),\n    .Y(scan_case_si));\n"
        else:
            cells += f" BUFx2_ASAP7_75t_R scan_case_buffer (.A({previous}),\n    .Y(scan_case_si));\n"
    elif case == "spare_stitched":
        # release 2.1 with a spare flop wired as release 2.2 wires THROTTLE_FORCE: on the leaf of
        # quota_hold, just before it in chain 4, its QN through a spare inverter
        target = next(match for name, match in by_name.items() if name.startswith("\\u_regs.quota_hold"))
        spare = by_name.get("spare_c00_r03_flop")
        inverter = re.search(r"^ INVx1_ASAP7_75t_L spare_c00_r03_inv_a \((.*?)\);", text, re.M | re.S)
        if spare is None or inverter is None:
            sys.exit(f"no spare flop and inverter of cluster c00_r03 in {source_path}")
        touched = [target, spare]
        edits.append((*spare.span(2), f".CLK({pin_net(target, 'CLK')}),\n    .QN(scan_case_q),\n    .D({pin_net(spare, 'D')}),\n"
                      f"    .SE({pin_net(target, 'SE')}),\n    .SI({pin_net(target, 'SI')})"))
        edits.append((*inverter.span(1), ".A(scan_case_q),\n    .Y(scan_case_si)"))
        edits.append((*pin_span(target, "SI"), "scan_case_si"))
        edits.append((text.index("\n wire ") + 1,) * 2 + (" wire scan_case_q;\n wire scan_case_si;\n",))
    elif case == "spare_unstitched":
        # the spare flop in use taken out of its chain, its scan input tied again and its clock kept
        netlist = Netlist(source_path)
        if len(netlist.used_spares) != 1:
            sys.exit(f"{len(netlist.used_spares)} spare flops in use in {source_path}, not one")
        spare = by_name[next(iter(netlist.used_spares))]
        stops = netlist.next_stops(pin_net(spare, "QN").strip())
        if len(stops) != 1 or stops[0][0] != "flop":
            sys.exit(f"{spare.group(1)} reaches {stops}, not one flop")
        following = by_name[stops[0][1]]
        touched = [spare, following]
        edits.append((*pin_span(following, "SI"), pin_net(spare, "SI")))
        edits.append((*pin_span(spare, "SI"), spare.group(1).rsplit("_", 1)[0] + "_lo"))
    else:
        # one SDFH flop and one inverter, as the CONTROL flop of release 1.1 is stitched
        target = chain_3_flop()
        leaf = by_name.get("\\u_regs.interval[0]$_SDFFE_PP0P_", target)
        touched = [target]
        edits.append((*pin_span(target, "SI"), "scan_case_si"))
        cells = (f" SDFHx1_ASAP7_75t_R \\u_regs.quota_hold$_SDFFE_PP0P_  (.CLK({pin_net(leaf, 'CLK')}),\n"
                 f"    .QN(scan_case_q),\n    .D(1'b0),\n    .SE({pin_net(target, 'SE')}),\n"
                 f"    .SI({pin_net(target, 'SI')}));\n"
                 f" INVx1_ASAP7_75t_R scan_case_inverter (.A(scan_case_q),\n    .Y(scan_case_si));\n")
        wires = " wire scan_case_q;\n wire scan_case_si;\n"
    if case in ("chain_inverted", "chain_long", "chain_690"):
        edits.append((text.index("\n wire ") + 1,) * 2 + (wires,))
        edits.append((text.rindex("endmodule"),) * 2 + (cells,))
    names = [match.group(1) for match in touched]
else:
    sys.exit(f"unknown case {case}")

for start, end, replacement in sorted(edits, reverse=True):
    text = text[:start] + replacement + text[end:]
open(out_path, "w").write(text)
print(f"{case}: {' '.join(names)}")
