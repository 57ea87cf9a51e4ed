include = ["signoff/torun_iq.limits.toml", "signoff/torun_iq.common.toml", "signoff/torun_iq.release.toml"]
design = "design.json"

# another layout folder: signoff run ... -D flow=build/flow_NAME
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/torun_iq.v"
def = "$flow/results/asap7/torun_iq/eco/6_final.def"
gds = "$flow/results/asap7/torun_iq/eco/6_final.gds"
