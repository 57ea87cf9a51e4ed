#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
GROUPS = ("disp_*", "flush_*", "credit_*", "issue_*", "issued_tag*", "load_*", "ring_in_*",
          "ring_out_*", "scan_*")
CORNERS = ("ss", "ff")
LOAD_FF = 3.0

# views and functional constraints of each level as make builds them
LEVELS = {
    "torun_iq": (ROOT / "build" / "views", ROOT / "constraints" / "func.sdc"),
    "torun_iq64": (ROOT / "build" / "iq64" / "views", ROOT / "build" / "iq64" / "source" / "constraints"
                   / "func.sdc"),
}


class BudgetError(Exception):
    pass


# liberty

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    return TOKEN.findall(text)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def parse_liberty(path):
    words = tokens(path.read_text())
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(words):
            raise BudgetError(f"{path.name}: unexpected end of file")
        word = words[position]
        if expected is not None and word != expected:
            raise BudgetError(f"{path.name}: expected '{expected}', found '{word}' at token {position}")
        position += 1
        return word

    def arguments():
        values = []
        take("(")
        while words[position] != ")":
            word = take()
            if word != ",":
                values.append(word.strip('"'))
        take(")")
        return values

    def body(group):
        take("{")
        while words[position] != "}":
            name = take()
            if words[position] == ":":
                take(":")
                value = take()
                while words[position] != ";":
                    value += " " + take()
                take(";")
                group.attributes[name] = value.strip('"')
            elif words[position] == "(":
                values = arguments()
                if words[position] == "{":
                    child = Group(name, values)
                    body(child)
                    group.children.append(child)
                else:
                    if words[position] == ";":
                        take(";")
                    group.attributes.setdefault(name, values)
            else:
                raise BudgetError(f"{path.name}: cannot parse '{name} {words[position]}' at token {position}")
        take("}")

    kind = take()
    if kind != "library":
        raise BudgetError(f"{path.name}: does not start with a library group")
    try:
        library = Group(kind, arguments())
        body(library)
    except IndexError:
        raise BudgetError(f"{path.name}: unexpected end of file") from None
    if position != len(words):
        raise BudgetError(f"{path.name}: text after the library group")
    return library


def numbers(values):
    return [[float(item) for item in row.split(",")] for row in values]


def interpolate(indices, row, point):
    if point <= indices[0]:
        low, high = 0, 1
    elif point >= indices[-1]:
        low, high = len(indices) - 2, len(indices) - 1
    else:
        high = next(number for number, index in enumerate(indices) if index >= point)
        low = high - 1
    share = (point - indices[low]) / (indices[high] - indices[low])
    return row[low] + share * (row[high] - row[low])


class Model:
    def __init__(self, path, name):
        library = parse_liberty(path)
        unit = library.attributes.get("time_unit", "")
        scales = {"1ps": 1.0, "1ns": 1000.0}
        if unit not in scales:
            raise BudgetError(f"{path.name}: time unit '{unit}' is not ps or ns")
        self.scale = scales[unit]
        self.templates = {template.args[0]: template for template in library.find("lu_table_template")}
        cells = [cell for cell in library.find("cell") if cell.args == [name]]
        if len(cells) != 1:
            raise BudgetError(f"{path.name}: no cell {name}")
        self.pins = {}
        for pin in cells[0].find("pin"):
            self.pins[pin.args[0]] = pin
        for bus in cells[0].find("bus"):
            for pin in bus.find("pin"):
                self.pins[pin.args[0]] = pin

    def index(self, table, number):
        template = self.templates.get(table.args[0]) if table.args else None
        if template is None:
            return None
        values = template.attributes.get(f"index_{number}")
        if table.attributes.get(f"index_{number}"):
            values = table.attributes[f"index_{number}"]
        return [float(item) for item in values[0].split(",")] if values else None

    # constraint tables at zero transition on both pins
    def checks(self, name, kind):
        found = {}
        for timing in self.pins[name].find("timing"):
            if timing.attributes.get("timing_type") != kind:
                continue
            clock = timing.attributes["related_pin"]
            for table in timing.find("rise_constraint") + timing.find("fall_constraint"):
                value = numbers(table.attributes["values"])[0][0] * self.scale
                found[clock] = max(found.get(clock, value), value)
        return found

    # clock-to-output at zero clock transition. The load axis counts the pin's own
    # capacitance, so the specification's load is added to it.
    def delays(self, name):
        load = float(self.pins[name].attributes.get("capacitance", 0)) + LOAD_FF
        found = {}
        for timing in self.pins[name].find("timing"):
            if timing.attributes.get("timing_type") != "rising_edge":
                continue
            clock = timing.attributes["related_pin"]
            for table in timing.find("cell_rise") + timing.find("cell_fall"):
                rows = numbers(table.attributes["values"])
                variables = [self.templates[table.args[0]].attributes.get(f"variable_{number}")
                             for number in (1, 2)]
                if variables[0] == "total_output_net_capacitance":
                    value = interpolate(self.index(table, 1), rows[0], load)
                elif variables[1] == "total_output_net_capacitance":
                    value = interpolate(self.index(table, 2), rows[0], load)
                else:
                    raise BudgetError(f"{name}: clock-to-output table without a load axis")
                value *= self.scale
                early, late = found.get(clock, (value, value))
                found[clock] = (min(early, value), max(late, value))
        return found

    # midpoint of the earliest and latest register clock arrival after the clock pin
    def latency(self, clock):
        if clock not in self.pins:
            raise BudgetError(f"no clock pin {clock} in the model")
        paths = {}
        for timing in self.pins[clock].find("timing"):
            kind = timing.attributes.get("timing_type")
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                table = timing.find("cell_rise")[0]
                paths[kind] = numbers(table.attributes["values"])[0][0] * self.scale
        if len(paths) != 2:
            raise BudgetError(f"no clock tree paths at {clock} in the model")
        return paths["min_clock_tree_path"], paths["max_clock_tree_path"]


# constraints

def read_constraints(path):
    text = re.sub(r"\\\n", " ", path.read_text())
    periods = {}
    uncertainty = {}
    derates = {}
    references = {}
    collections = {}
    delays = {}
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "create_clock":
            match = re.search(r"-name (\S+) -period (\S+)", line)
            if not match:
                raise BudgetError(f"{path.name}: cannot read '{line}'")
            periods[match.group(1)] = float(match.group(2))
        elif words[0] == "set_clock_uncertainty":
            match = re.fullmatch(r"set_clock_uncertainty -(setup|hold) (\S+) \[all_clocks\]", line)
            if not match:
                raise BudgetError(f"{path.name}: cannot read '{line}'")
            uncertainty[match.group(1)] = float(match.group(2))
        elif words[0] == "set_timing_derate" and line.endswith("-cell_delay"):
            match = re.fullmatch(r"set_timing_derate -(early|late) (\S+) -cell_delay", line)
            if not match:
                raise BudgetError(f"{path.name}: cannot read '{line}'")
            derates[match.group(1)] = float(match.group(2))
        elif words[0] == "set" and len(words) > 2 and words[2] == "[at_mean_arrival":
            references[words[1]] = words[3].rstrip("]")
        elif words[0] == "set" and len(words) > 2 and words[2].startswith("[get_ports"):
            collections[words[1]] = patterns(line.split(None, 2)[2], path)
        elif words[0] in ("set_input_delay", "set_output_delay"):
            match = re.fullmatch(r"(set_\w+_delay) \{\*\}\$(\w+) -(max|min) (\S+) (.+)", line)
            if not match or match.group(2) not in references:
                raise BudgetError(f"{path.name}: cannot read '{line}'")
            target = match.group(5)
            if target.startswith("$"):
                if target[1:] not in collections:
                    raise BudgetError(f"{path.name}: no collection {target}")
                names = collections[target[1:]]
            else:
                names = patterns(target, path)
            direction = "input" if match.group(1) == "set_input_delay" else "output"
            for pattern in names:
                delays.setdefault((direction, pattern), {})
                delays[(direction, pattern)]["clock"] = references[match.group(2)]
                delays[(direction, pattern)][match.group(3)] = float(match.group(4))
    for name, found in (("clock", periods), ("uncertainty", uncertainty), ("cell derate", derates)):
        if not found:
            raise BudgetError(f"{path.name}: no {name} found")
    return periods, uncertainty, derates, delays


def patterns(text, path):
    match = re.fullmatch(r"\[get_ports (?:\{([^}]*)\}|(\S+))\]", text.strip())
    if not match:
        raise BudgetError(f"{path.name}: cannot read ports '{text}'")
    return (match.group(1) or match.group(2)).split()


def matches(pattern, name):
    expression = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern)
    return re.fullmatch(expression, name) or re.fullmatch(expression, name.split("[")[0])


def budget(delays, direction, name):
    found = None
    for (side, pattern), values in delays.items():
        if side == direction and matches(pattern, name):
            found = values
    return found


# table

def rows_for(model, constraints):
    periods, uncertainty, derates, delays = constraints
    rows = []
    for group in GROUPS:
        names = [name for name in model.pins if fnmatch.fnmatchcase(name, group)]
        if not names:
            raise BudgetError(f"no pins of {group} in the model")
        lines = {}
        for name in names:
            direction = model.pins[name].attributes.get("direction")
            spec = budget(delays, direction, name)
            clock = spec["clock"] if spec else "none"
            key = (direction, clock, spec.get("max") if spec else None, spec.get("min") if spec else None)
            lines.setdefault(key, []).append(name)
        for (direction, clock, largest, smallest), members in sorted(lines.items(), key=str):
            row = {"group": group, "direction": direction, "clock": clock, "pins": len(members),
                   "delay": "none" if largest is None else f"{largest:g} / {smallest:g}"}
            if clock != "none":
                early_tree, late_tree = model.latency(clock)
                reference = (early_tree + late_tree) / 2
                period = periods[clock]
            for side in ("late", "early"):
                worst = None
                for name in members:
                    if direction == "input":
                        kind = "setup_rising" if side == "late" else "hold_rising"
                        value = model.checks(name, kind).get(clock)
                    else:
                        pair = model.delays(name).get(clock)
                        value = None if pair is None else pair[1 if side == "late" else 0] * derates[side]
                    if value is None:
                        continue
                    if worst is None or (value > worst if direction == "input" or side == "late" else value < worst):
                        worst = value
                row[side] = worst
                if worst is None or clock == "none":
                    row[side + " limit"] = None
                    continue
                if direction == "input" and side == "late":
                    limit = period - uncertainty["setup"] - largest - reference
                elif direction == "input":
                    limit = smallest + reference - uncertainty["hold"]
                elif side == "late":
                    limit = period + reference - uncertainty["setup"] - largest
                else:
                    limit = reference + uncertainty["hold"] - smallest
                row[side + " limit"] = limit
                row[side + " margin"] = worst - limit if direction == "output" and side == "early" else limit - worst
            rows.append(row)
    return rows


def number(value):
    return "none" if value is None else str(round(value) or 0)


def table(rows):
    heads = ["Group", "Dir", "Clock", "Pins", "Delay max / min", "Late", "Limit", "Margin",
             "Early", "Limit", "Margin"]
    body = []
    for row in rows:
        body.append([f"``{row['group']}``", {"input": "in", "output": "out"}[row["direction"]], row["clock"], str(row["pins"]),
                     row["delay"], number(row["late"]), number(row.get("late limit")),
                     number(row.get("late margin")), number(row["early"]), number(row.get("early limit")),
                     number(row.get("early margin"))])
    widths = [max(len(line[column]) for line in [heads] + body) for column in range(len(heads))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(head.ljust(width) for head, width in zip(heads, widths)), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)) for line in body]
    lines.append(rule)
    return "\n".join(line.rstrip() for line in lines)


def main():
    parser = argparse.ArgumentParser(description="timing models against the port budgets")
    parser.add_argument("views", nargs="?")
    parser.add_argument("--design", default="torun_iq", choices=sorted(LEVELS))
    parser.add_argument("--sdc")
    options = parser.parse_args()
    views, sdc = LEVELS[options.design]
    try:
        constraints = read_constraints(Path(options.sdc or sdc))
        periods, uncertainty, derates, _ = constraints
        print("Port budgets of the timing models")
        print("=================================")
        print()
        print(f"Times are in ps. Inputs compare the model's setup and hold at the pin, at zero transition, "
              f"with the limits T - {uncertainty['setup']:g} - Dmax - L and Dmin + L - {uncertainty['hold']:g}. "
              f"Outputs compare the late and early clock-to-output with {LOAD_FF:g} fF beside the pin's own, derated by "
              f"{derates['late']:g} and {derates['early']:g}, with T + L - {uncertainty['setup']:g} - Dmax "
              f"(at most) and L + {uncertainty['hold']:g} - Dmin (at least). T is the clock period and Dmax "
              f"and Dmin the external delays of the constraints, which count from the mean clock arrival "
              f"at the registers. L stands for that arrival, taken as the midpoint of the model's earliest "
              f"and latest clock tree path. A positive margin meets the budget.")
        for corner in CORNERS:
            path = Path(options.views or views) / f"{options.design}_{corner}.lib"
            if not path.exists():
                raise BudgetError(f"no model {path}")
            model = Model(path, options.design)
            rows = rows_for(model, constraints)
            title = f"{corner.upper()} ({path.name})"
            print()
            print(title)
            print("-" * len(title))
            print()
            arrivals = []
            for clock in sorted(periods):
                early, late = model.latency(clock)
                arrivals.append(f"{clock} from {early:.0f} to {late:.0f} (L = {(early + late) / 2:.0f})")
            print(f"Clock tree paths: {', '.join(arrivals)}.")
            print()
            print(table(rows))
    except (BudgetError, KeyError, ValueError, IndexError, OSError) as error:
        print(f"liberty budget: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
