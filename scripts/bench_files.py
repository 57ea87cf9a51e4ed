#!/usr/bin/env python3
import json
import sys
import tomllib


# macros of a configuration and of the files that it includes
def macros(path):
    config = tomllib.load(open(path, "rb"))
    included = config.get("include", [])
    found = list(config.get("macro", []))
    for other in [included] if isinstance(included, str) else included:
        found += macros(other)
    return found


design = json.load(open("design.json"))
models = []
stubs = set()
for macro in macros("signoff/torun_iq.toml"):
    for model in macro.get("model", []):
        models.append(model)
    stubs.add(macro["name"])
if not stubs:
    sys.exit("error: signoff/torun_iq.toml names no macro")

# the stubs of macros give way to their models
rtl = [path for path in design["files"] if path.rsplit("/", 1)[-1][:-3] not in stubs]
for path in rtl + models + design["bench"]["files"]:
    print(path)
