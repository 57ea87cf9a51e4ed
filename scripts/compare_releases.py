#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys

SUPPLY = 0.7
RAILS = {"VDD": SUPPLY, "VSS": 0.0}

# noise of a change of spare cells alone, which adds leakage and tie nets
SLACK_PS = 3.0
SLEW_PS = 5.0
DROP_POINTS = 0.05
POWER_PCT = 0.5
LEAKAGE_PCT = 5.0

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
OUTPUT_PINS = {"Y", "QN", "CON", "SN", "GCLK"}
REGISTER = re.compile(r"^(SDF|DFF|DHL|ICG|fakeregfile|droop_sensor)")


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


# the DEF's nets as lists of (instance, pin), PIN for a port, and each instance's master
def connections(def_path):
    text = open(def_path).read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise Unread(f"no NETS in {def_path}")
    nets = {}
    for entry in section.group(1).split(";"):
        head = re.match(r"\s*- (\S+)(.*?)(?:\+ ROUTED|\+ USE|\+ SOURCE|$)", entry, re.S)
        if head:
            nets[head.group(1).replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head.group(2))]
    return nets, masters(def_path)


# the endpoints that a metal-only change explains, each with its group and cause: the scan inputs
# of the grown chain, the used spares' other inputs and every endpoint in their fanout, and every
# path launched or captured on a clock leaf that gained a used spare flop, whose skew the new sink
# moves
def change_scope(def_path, used_path):
    try:
        lines = open(used_path).read().split("\n")
    except OSError as error:
        raise Unread(f"cannot read {used_path}: {error}")
    used = [line.split()[0] for line in lines if line.split() and not line.split()[0].startswith("#")]
    nets, master_of = connections(def_path)
    pins_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pins_of.setdefault(inst, {})[pin] = net
    missing = [name for name in used if name not in pins_of or not name.startswith("spare_")]
    if not used or missing:
        raise Unread(f"{used_path} names {', '.join(missing[:3]) or 'no spare'}, not spares wired in {def_path}")

    endpoints = {}
    leaves = {}
    for spare in used:
        outputs = [net for pin, net in pins_of[spare].items() if pin in OUTPUT_PINS]
        if REGISTER.match(master_of[spare]):
            for pin in ("D", "SI", "SE"):
                endpoints.setdefault(f"{spare}/{pin}", ("grown chain" if pin == "SI" else "used spares", f"into {spare}"))
            if "CLK" not in pins_of[spare]:
                raise Unread(f"{spare} has no clock net in {def_path}")
            leaves[pins_of[spare]["CLK"]] = spare
        seen = set()
        while outputs:
            net = outputs.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in nets.get(net, []):
                if inst == "PIN":
                    endpoints.setdefault(pin, ("used spares", f"after {spare}"))
                elif pin in OUTPUT_PINS or inst not in master_of:
                    continue
                elif REGISTER.match(master_of[inst]):
                    endpoints.setdefault(f"{inst}/{pin}", ("grown chain" if pin == "SI" else "used spares", f"after {spare}"))
                else:
                    outputs += [out for name, out in pins_of[inst].items() if name in OUTPUT_PINS]
    leaf_registers = {}
    sinks = {}
    for leaf, spare in leaves.items():
        sinks[leaf] = {inst for inst, pin in nets[leaf] if pin == "CLK"}
        leaf_registers.update(dict.fromkeys(sinks[leaf], ("leaf", f"on {leaf} with new sink {spare}")))
    return endpoints, leaf_registers, sinks, leaves


# worst slack of each kind from the sign-off timing's endpoint table, with the endpoints that the
# change explains kept apart, and the clock arrival at every sink
def endpoint_slacks(folder, mode, corner, scope):
    path = f"{folder}/timing/{mode}/{corner}/sta.tsv"
    try:
        rows = [line.rstrip("\n").split("\t") for line in open(path)]
    except OSError as error:
        raise Unread(f"cannot read {path}: {error}")
    endpoints, leaf_registers = scope[:2]
    worst = {}
    slacks = {}
    sinks = {}
    for row in rows:
        if row[0] == "sink" and len(row) == 4:
            sinks[row[2]] = float(row[3]) * 1000
        if row[0] != "slack":
            continue
        if len(row) != 7:
            raise Unread(f"unparsed line in {path}: {' '.join(row)}")
        kind = row[2].split()[-1]
        value = float(row[4]) * 1000
        endpoint, start = row[5], row[6]
        cause = endpoints.get(endpoint) or leaf_registers.get(endpoint.rsplit("/", 1)[0]) \
            or leaf_registers.get(start.rsplit("/", 1)[0])
        group, cause = cause or ("rest", "")
        if (kind, group) not in worst or value < worst[(kind, group)][0]:
            worst[(kind, group)] = (value, endpoint, start, cause)
        slacks[(kind, endpoint)] = min(value, slacks.get((kind, endpoint), value))
    if not worst:
        raise Unread(f"{path} has no endpoint slacks")
    return worst, slacks, sinks


# the timing figures of a metal-only change: each slack figure without the endpoints that the
# change explains, the worst of those apart, and each grown leaf's skew
def change_figures(folder, report_figures, scope):
    found = {}
    slacks = {}
    for mode in MODES:
        for corner in CORNERS:
            worst, slacks[(mode, corner)], sinks = endpoint_slacks(folder, mode, corner, scope)
            for kind in ("setup", "hold"):
                name = f"{kind} {mode} {corner} (ps)"
                overall = min(value for (which, _), (value, *_) in worst.items() if which == kind)
                if abs(overall - report_figures[name]) > 0.01:
                    raise Unread(f"{folder}/timing/{mode}/{corner}/sta.tsv gives {kind} {overall:.3f} ps, report.json {report_figures[name]:.3f}")
                if (kind, "rest") not in worst:
                    raise Unread(f"{folder}/timing/{mode}/{corner}/sta.tsv has no {kind} endpoint outside the change")
                found[name] = worst[(kind, "rest")]
                for group in ("grown chain", "used spares", "leaf"):
                    if (kind, group) in worst:
                        found[f"{kind} {mode} {corner}, {group} (ps)"] = worst[(kind, group)]
            for leaf, registers in scope[2].items():
                arrivals = [time for pin, time in sinks.items() if pin.endswith("/CLK") and pin.rsplit("/", 1)[0] in registers]
                if arrivals:
                    found[f"skew {leaf} {mode} {corner} (ps)"] = (max(arrivals) - min(arrivals), "", "", f"new sink {scope[3][leaf]}")
    return found, slacks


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
    parser.add_argument("--used")
    arguments = parser.parse_args()
    try:
        before, before_slew = figures(arguments.before_out, arguments.before_def)
        after, after_slew = figures(arguments.after_out, arguments.after_def)
        if arguments.used:
            scope = change_scope(arguments.after_def, arguments.used)
            before_timing, before_slacks = change_figures(arguments.before_out, before, scope)
            after_timing, after_slacks = change_figures(arguments.after_out, after, scope)
    except Unread as error:
        print(f"FAIL compare: {error}")
        return 1

    # a metal-only change: slack figures keep their bound on the endpoints that the change leaves
    # alone, and those it explains are shown apart, with their cause
    explained = {}
    if arguments.used:
        for name, found in after_timing.items():
            if name in before:
                before[name] = before_timing[name][0]
                after[name] = found[0]
            else:
                explained[name] = found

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

    if arguments.used:
        endpoints, registers = scope[:2]
        print(f"\nexplained by the change: {len(endpoints)} endpoints in and after the used spares and"
              f" {len(registers)} registers on {', '.join(scope[3])}, shown with no bound and judged by the sign-off timing")
        for name, (value, endpoint, start, cause) in explained.items():
            earlier = before_timing.get(name)
            shown = f"{earlier[0]:10.2f}" if earlier else f"{'-':>10}"
            change = f"{value - earlier[0]:+9.2f}" if earlier else f"{'':9}"
            where = f", {start} to {endpoint}" if endpoint else ""
            print(f"{name:38} {shown} {value:10.2f} {change}  {cause}{where}")
        for name in moved:
            if name in after_timing:
                value, endpoint, start, _ = after_timing[name]
                mode, corner = name.split()[1:3]
                kind = name.split()[0]
                earlier = before_slacks[(mode, corner)].get((kind, endpoint))
                print(f"{name} {second}: worst at {endpoint} from {start}, outside the change,"
                      f" {'with ' + format(earlier, '.2f') + ' ps' if earlier is not None else 'unconstrained'} in {first}")
            else:
                print(f"{name}: no part of the change explains it")

    if moved:
        print(f"FAIL compare: {len(moved)} figures moved beyond their bound: {', '.join(moved)}")
        return 1
    print(f"PASS compare: every figure of {second} within its bound of {first}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
