include = ["signoff/torun_iq64.limits.toml", "signoff/torun_iq.common.toml", "signoff/torun_iq64.release.toml"]
name = "torun_iq64_eco1"
design = "iq64/design.json"

# release 2.1: release 2.0's layout with spare cells. Another layout folder:
# signoff run ... -D flow=build/iq64/flow_NAME, and another flow variant -D variant=NAME
[vars]
flow = "build/iq64/flow"
variant = "spare"

# release 2.0's synthesized netlist is the reference, since the spares change no function
[files]
synth = "$flow/synth/torun_iq64.v"
def = "$flow/results/asap7/torun_iq64/$variant/6_final.def"
gds = "$flow/results/asap7/torun_iq64/$variant/6_final.gds"

# release 2.0 as the flow rebuilds it. Every cell and connection of release 2.0 is kept, its
# clock tree too; the spares are the only cells added, and the goal on cells_added holds them to
# the set's count. The command counts no filler cell, so the fillers that the spares replaced
# need no exception.
[frozen]
start = "$flow/results/asap7/torun_iq64/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic", "netlist"]
except = ["spare_*"]
reason = "the spare cells of release 2.1, 80 clusters of 14 named spare_ with the cluster's grid column and row, each with its two tie nets: netlist lists every added cell, and clock_tree and logic list each added flop, although its clock pin is tied low and it is no sink of the tree"

# The spares' tied inputs and open outputs are no finding of the structure check, which fails an
# [[allow]] entry that matches no finding (runs/spares.rst, trial of the allow entries), so none
# is listed.

# no cell of release 2.0 moves, and the cells added are 80 clusters of 14
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
min = 1120
max = 1120

# the trial layout, whose DEF is the release's (sha256 383b14bc), routed 437 nets again, the tie nets
# and the neighbours that the router moved; the bound leaves a tenth more
[[goal]]
figure = "nets_rerouted"
max = 480
