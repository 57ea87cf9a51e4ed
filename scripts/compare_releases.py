#!/usr/bin/env python3
"""Before-and-after table of two sign-off runs of the same level: setup and hold in every mode and
corner, the worst slew, the static drop of each rail at the payload macros, the standard cells
and the sensor's pins, and power with leakage apart.

Usage: compare_releases.py BEFORE_OUT BEFORE_DEF AFTER_OUT AFTER_DEF [--names 2.0 2.1]

BEFORE_OUT and AFTER_OUT are sign-off out folders (report.json, ir/VDD.voltage.csv and
ir/VSS.voltage.csv); the DEFs give each instance's master. The layouts differ by spare cells
alone, which add leakage and tie nets, so every other figure must stay within the noise that
this script states: slack 3 ps either way, worst slew 5 ps, drop 0.05 points of the supply,
power without leakage 0.5%. Leakage may grow by at most 5%. The script fails on a move beyond
these, and on any figure that it cannot read.
"""

import argparse
import csv
import json
import re
import sys

SUPPLY = 0.7
RAILS = {"VDD": SUPPLY, "VSS": 0.0}
SLACK_PS = 3.0
SLEW_PS = 5.0
DROP_POINTS = 0.05
POWER_PCT = 0.5
LEAKAGE_PCT = 5.0


class Unread(Exception):
    pass


def masters(def_path):
    text = open(def_path).read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Unread(f"no COMPONENTS in {def_path}")
    return {name.replace("\\", ""): master for name, master in re.findall(r"^\s*- (\S+) (\S+)", section.group(1), re.M)}


def drops(folder, def_path):
    master_of = masters(def_path)
    found = {}
    for rail, nominal in RAILS.items():
        worst = {"macros": 0.0, "cells": 0.0, "sensor pins": 0.0}
        seen = dict.fromkeys(worst, 0)
        path = f"{folder}/ir/{rail}.voltage.csv"
        try:
            rows = list(csv.DictReader(open(path)))
        except OSError as error:
            raise Unread(f"cannot read {path}: {error}")
        for row in rows:
            name = row["Instance"].replace("\\", "")
            master = master_of.get(name)
            if master is None:
                raise Unread(f"{name} of {path} is not in {def_path}")
            key = "macros" if master == "fakeregfile_32x46" else "sensor pins" if master == "droop_sensor" else "cells"
            worst[key] = max(worst[key], abs(float(row["Voltage"]) - nominal))
            seen[key] += 1
        if not all(seen.values()):
            raise Unread(f"{path} lacks a class of pins: {seen}")
        for key, value in worst.items():
            found[f"drop {rail} {key} (%)"] = value / SUPPLY * 100
    return found


def figures(folder, def_path):
    try:
        report = json.load(open(f"{folder}/report.json"))
    except (OSError, ValueError) as error:
        raise Unread(f"cannot read {folder}/report.json: {error}")
    values = report.get("figures", {})
    found = {}
    for mode in ("func", "shift"):
        for corner in ("SS", "TT", "FF"):
            for kind in ("setup", "hold"):
                key = f"{kind}_slack_{mode}_{corner}_ns"
                if key not in values:
                    raise Unread(f"{folder}/report.json has no {key}")
                found[f"{kind} {mode} {corner} (ps)"] = values[key] * 1000
    slews = []
    for item in report.get("checks", {}).get("electrical", {}).get("items", []):
        if item["name"].startswith("slew/"):
            match = re.search(r"worst (\S+) ([\d.]+) ns", item["text"])
            if not match:
                raise Unread(f"unparsed slew item {item['name']}: {item['text']}")
            slews.append((float(match.group(2)) * 1000, match.group(1)))
    if not slews:
        raise Unread(f"{folder}/report.json has no slew items")
    found["worst slew (ps)"] = max(slews)[0]
    for key in ("power_mw", "leakage_power_mw", "macro_power_mw"):
        if key not in values:
            raise Unread(f"{folder}/report.json has no {key}")
    found["power without leakage (mW)"] = values["power_mw"] - values["leakage_power_mw"]
    found["leakage (mW)"] = values["leakage_power_mw"]
    found["macro power (mW)"] = values["macro_power_mw"]
    found["power (mW)"] = values["power_mw"]
    found.update(drops(folder, def_path))
    return found, max(slews)[1]


# the bound on a figure's move from before to after, or None where it is only shown
def beyond(name, before, after):
    change = after - before
    if name.startswith(("setup", "hold")):
        return abs(change) > SLACK_PS, f"{SLACK_PS:g} ps"
    if name.startswith("worst slew"):
        return abs(change) > SLEW_PS, f"{SLEW_PS:g} ps"
    if name.startswith("drop"):
        return abs(change) > DROP_POINTS, f"{DROP_POINTS:g} points"
    if name.startswith("power without leakage"):
        return abs(change) > POWER_PCT / 100 * before, f"{POWER_PCT:g}%"
    if name.startswith("leakage"):
        return change < 0 or change > LEAKAGE_PCT / 100 * before, f"0 to +{LEAKAGE_PCT:g}%"
    return False, "shown"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before_out")
    parser.add_argument("before_def")
    parser.add_argument("after_out")
    parser.add_argument("after_def")
    parser.add_argument("--names", nargs=2, default=["before", "after"])
    arguments = parser.parse_args()
    try:
        before, before_slew = figures(arguments.before_out, arguments.before_def)
        after, after_slew = figures(arguments.after_out, arguments.after_def)
    except Unread as error:
        print(f"FAIL compare: {error}")
        return 1

    first, second = arguments.names
    print(f"{'figure':32} {first:>10} {second:>10} {'change':>9}  bound")
    moved = []
    for name in before:
        change = after[name] - before[name]
        out, bound = beyond(name, before[name], after[name])
        mark = "BEYOND" if out else ""
        print(f"{name:32} {before[name]:10.2f} {after[name]:10.2f} {change:+9.2f}  {bound} {mark}".rstrip())
        if out:
            moved.append(name)
    print(f"worst slew at {before_slew} ({first}), {after_slew} ({second})")
    if moved:
        print(f"FAIL compare: {len(moved)} figures moved beyond their bound: {', '.join(moved)}")
        return 1
    print(f"PASS compare: every figure of {second} within its bound of {first}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
