#!/usr/bin/env python3
"""Summarize the flow's static drop by rail at the payload macros, the standard cells and the
sensor's pins, from the voltage files of analyze_power_grid.

Usage: ir_summary.py IR_DIR PLACED_DEF
"""

import csv
import re
import sys

SUPPLY = 0.7
RAILS = {"VDD": SUPPLY, "VSS": 0.0}


def masters(def_path):
    found = {}
    text = open(def_path).read()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not components:
        sys.exit(f"ir_summary: no COMPONENTS in {def_path}")
    for name, master in re.findall(r"^\s*- (\S+) (\S+)", components.group(1), re.M):
        found[name.replace("\\", "")] = master
    return found


def main():
    folder, def_path = sys.argv[1], sys.argv[2]
    master_of = masters(def_path)
    power = open(f"{folder}/power.rpt").read()
    total = re.search(r"^Total\s+\S+\s+\S+\s+\S+\s+(\S+)", power, re.M)
    macro = re.search(r"^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)", power, re.M)
    if not total or not macro:
        sys.exit("ir_summary: power.rpt has no Total or Macro line")
    print(f"power {float(total.group(1)) * 1e3:.1f} mW, of which macros {float(macro.group(1)) * 1e3:.1f} mW "
          "(typical corner, default activity)")
    print(f"{'rail':6} {'payload macros':>22} {'standard cells':>22} {'sensor pins':>22}")
    for rail, nominal in RAILS.items():
        worst = {"macros": 0.0, "cells": 0.0, "sensor": 0.0}
        seen = {key: 0 for key in worst}
        with open(f"{folder}/{rail}.voltage.csv") as file:
            for row in csv.DictReader(file):
                name = row["Instance"].replace("\\", "")
                master = master_of.get(name)
                if master is None:
                    sys.exit(f"ir_summary: {name} of {rail}.voltage.csv is not in the DEF")
                key = "macros" if master == "fakeregfile_32x46" else "sensor" if master == "droop_sensor" else "cells"
                worst[key] = max(worst[key], abs(float(row["Voltage"]) - nominal))
                seen[key] += 1
        if not all(seen.values()):
            sys.exit(f"ir_summary: {rail}.voltage.csv lacks a class of pins: {seen}")
        cells = " ".join(f"{worst[key] * 1e3:9.1f} mV {worst[key] / SUPPLY * 100:6.2f}%"
                         for key in ("macros", "cells", "sensor"))
        print(f"{rail:6} {cells}")


if __name__ == "__main__":
    main()
