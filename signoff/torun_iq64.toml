include = ["signoff/torun_iq64.limits.toml", "signoff/torun_iq.common.toml", "signoff/torun_iq64.release.toml"]
name = "torun_iq64"
design = "iq64/design.json"

# another layout folder: signoff run ... -D flow=build/iq64/flow_NAME
[vars]
flow = "build/iq64/flow"

[files]
synth = "$flow/synth/torun_iq64.v"
def = "$flow/results/asap7/torun_iq64/eco/6_final.def"
gds = "$flow/results/asap7/torun_iq64/eco/6_final.gds"
