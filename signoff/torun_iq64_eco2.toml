include = ["signoff/torun_iq64.limits.toml", "signoff/torun_iq.common.toml", "signoff/torun_iq64.release.toml"]
name = "torun_iq64_eco2"
design = "eco/torun_iq64_eco2/design.json"

# release 2.2: THROTTLE_FORCE wired from release 2.1's spares. Another layout folder:
# signoff run ... -D flow=build/iq64/flow_NAME, and another flow variant -D variant=NAME
[vars]
flow = "build/iq64/flow"
variant = "eco2"

# the patched copy synthesized with the derivative's script is the reference; no layout is built from it
[files]
synth = "build/iq64_eco2/synth/torun_iq64.v"
def = "$flow/results/asap7/torun_iq64/$variant/6_final.def"
gds = "$flow/results/asap7/torun_iq64/$variant/6_final.gds"

# release 2.1 as the flow rebuilds it. The change is made in metal alone, so every cell stands where
# it stood and the base layers are release 2.1's. M8 and M9 carry only the power grid's straps,
# and they and the vias from M7 up are kept too.
[frozen]
start = "$flow/results/asap7/torun_iq64/spare/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
except = ["spare_c00_r03_flop"]
reason = "the spare flop of cluster c00_r03 becomes the THROTTLE_FORCE register and a sink of the clock leaf of QUOTA_HOLD; logic and netlist are not kept, since the change rewires spare gates into the CONTROL write, the read data and the throttle register's input"

# no cell added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the trial layout, whose DEF is the release's, routed 22 nets again: the 21 that the edit joins
# and one neighbour that the router moved; the bound leaves a tenth more
[[goal]]
figure = "nets_rerouted"
max = 24
