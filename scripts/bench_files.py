#!/usr/bin/env python3
import json
import sys
import tomllib

design = json.load(open("design.json"))
config = tomllib.load(open("signoff/torun_iq.toml", "rb"))

models = []
stubs = set()
for macro in config.get("macro", []):
    for model in macro.get("model", []):
        models.append(model)
    stubs.add(macro["name"])

# the stubs of macros give way to their models
rtl = [path for path in design["files"] if path.rsplit("/", 1)[-1][:-3] not in stubs]
for path in rtl + models + design["bench"]["files"]:
    print(path)
