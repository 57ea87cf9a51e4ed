include = ["signoff/torun_iq.limits.toml", "signoff/torun_iq.common.toml", "signoff/torun_iq.release.toml"]
name = "torun_iq_eco1"
design = "eco/design.json"

# another layout folder: signoff run ... -D flow=build/flow_NAME. With -D variant=eco the
# netlist of release 1.0 is compared with the patched one, which lists the change.
[vars]
flow = "build/flow"
variant = "eco1"

# the synthesized patched copy is the reference of the ECO netlist
[files]
synth = "build/eco1/synth/torun_iq.v"
def = "$flow/results/asap7/torun_iq/$variant/6_final.def"
gds = "$flow/results/asap7/torun_iq/$variant/6_final.gds"

# release 1.0 as the flow rebuilds it
[frozen]
start = "$flow/results/asap7/torun_iq/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs.quota_hold$_SDFFE_PP0P_"]
reason = "the CONTROL flop is the one new sink of the clk tree, on the ungated leaf that clocks INTERVAL[4]"

# no cell of release 1.0 moves, and the edit list adds 42 cells
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
min = 42
max = 42

# the trial run of 6d27122 rerouted 98 nets, the ones that the edits touched; the bound
# leaves a tenth more for neighbours that the router may move
[[goal]]
figure = "nets_rerouted"
max = 108
