#!/usr/bin/env python3
# make_case.py NETLIST OUT: a copy of the netlist in which issue_valid[0] has no reset
import re
import sys

netlist_path, out_path = sys.argv[1:3]
text = open(netlist_path).read()
name = r"\u_issue.issue_valid[0]$_SDFF_PP0_"
flop = re.search(r"^ SDF[HL]x\w+ " + re.escape(name) + r" +\((.*?)\);", text, re.M | re.S)
if not flop:
    sys.exit(f"no {name} in {netlist_path}")
qn = re.search(r"\.QN\(([^()]*)\)", flop.group(1))
data = re.search(r"\.D\(([^()]*)\)", flop.group(1))
if not qn or not data:
    sys.exit(f"{name} has no QN or D pin")

# the flop only has QN, so an inverter feeds its state back to D and it holds forever
start = flop.start(1) + data.start(1)
end = flop.start(1) + data.end(1)
hold = f" INVx1_ASAP7_75t_R case_hold (.A({qn.group(1).strip()}), .Y(case_hold_net));\n"
text = text[:start] + "case_hold_net" + text[end:]
text = text.replace("\n wire ", "\n wire case_hold_net;\n wire ", 1)
text = text.replace("\nendmodule", "\n" + hold + "endmodule", 1)
open(out_path, "w").write(text)
print(f"{name}: D tied to its own state")
