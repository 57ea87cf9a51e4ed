#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELL = "droop_sensor"
CORNERS = ("ss", "tt", "ff")
SIGNAL_PINS = {"clk": "input", "alarm": "output"}
SIGNAL_PINS.update({f"threshold[{bit}]": "input" for bit in range(6)})
NOMINAL_SIZE_UM = (10.0, 8.0)
SIZE_TOLERANCE = 0.1
ALARM_DELAY_PS = 250.0
STRAP_WIDTH_UM = 0.288
NORTH_BAND_UM = 1.0
BLOCKED_LAYERS = ("M1", "M2", "M3", "M4")
POWER_LAYER = "M4"
SIGNAL_LAYER = "M5"
POWER_GROUPS = ("internal_power", "leakage_power")
UNIT_ATTRIBUTES = ("time_unit", "voltage_unit", "current_unit", "leakage_power_unit",
                   "pulling_resistance_unit", "capacitive_load_unit")


class ViewError(Exception):
    pass


# kit files

def kit_file(pattern):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise ViewError("FLOW_HOME is not set")
    matches = sorted(glob.glob(os.path.join(flow_home, "platforms", "asap7", pattern)))
    if len(matches) != 1:
        raise ViewError(f"expected one kit file {pattern}, found {len(matches)}")
    return Path(matches[0])


# lef

def lef_units(path):
    match = re.search(r"\bUNITS\s+DATABASE\s+MICRONS\s+(\d+)\s*;\s*END\s+UNITS", path.read_text())
    if not match:
        raise ViewError(f"{path.name}: no UNITS DATABASE MICRONS")
    return int(match.group(1))


def lef_site(path, name):
    match = re.search(rf"\bSITE\s+{name}\b.*?\bSIZE\s+(\S+)\s+BY\s+(\S+)\s*;", path.read_text(), flags=re.S)
    if not match:
        raise ViewError(f"{path.name}: no SITE {name}")
    return float(match.group(1)), float(match.group(2))


def read_macro_lef(path):
    text = re.sub(r"#[^\n]*", "", path.read_text())
    tokens = re.findall(r'"[^"]*"|;|[^\s;]+', text)
    position = 0

    def statement():
        nonlocal position
        end = tokens.index(";", position)
        words = tokens[position:end]
        position = end + 1
        return words

    def shapes(owner):
        nonlocal position
        layer = None
        while True:
            words = statement() if tokens[position] != "END" else [tokens[position]]
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer and len(words) == 5:
                owner.setdefault(layer, []).append(tuple(float(word) for word in words[1:]))
            elif words == ["END"]:
                position += 1
                return
            else:
                raise ViewError(f"{path.name}: unparsed '{' '.join(words)}'")

    lef = {"units": None, "macros": {}}
    while position < len(tokens):
        keyword = tokens[position]
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            statement()
        elif keyword == "UNITS":
            position += 1
            words = statement()
            if words[:2] != ["DATABASE", "MICRONS"] or tokens[position:position + 2] != ["END", "UNITS"]:
                raise ViewError(f"{path.name}: unparsed UNITS")
            lef["units"] = int(words[2])
            position += 2
        elif keyword == "MACRO":
            name = tokens[position + 1]
            position += 2
            macro = {"pins": {}, "obs": {}, "class": None, "size": None}
            lef["macros"][name] = macro
            while tokens[position] != "END":
                keyword = tokens[position]
                if keyword == "PIN":
                    pin_name = tokens[position + 1]
                    position += 2
                    pin = {"direction": None, "use": "SIGNAL", "rects": []}
                    macro["pins"][pin_name] = pin
                    while tokens[position] != "END":
                        if tokens[position] == "PORT":
                            position += 1
                            layers = {}
                            shapes(layers)
                            pin["rects"] += [(layer, rect) for layer, rects in layers.items() for rect in rects]
                            continue
                        words = statement()
                        if words[0] == "DIRECTION":
                            pin["direction"] = words[1].lower()
                        elif words[0] == "USE":
                            pin["use"] = words[1]
                        elif words[0] != "SHAPE":
                            raise ViewError(f"{path.name}: unparsed '{' '.join(words)}' in pin {pin_name}")
                    if tokens[position + 1] != pin_name:
                        raise ViewError(f"{path.name}: pin {pin_name} not closed")
                    position += 2
                elif keyword == "OBS":
                    position += 1
                    shapes(macro["obs"])
                else:
                    words = statement()
                    if words[0] == "CLASS":
                        macro["class"] = words[1]
                    elif words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                        macro["size"] = (float(words[1]), float(words[3]))
                    elif words[0] not in ("FOREIGN", "ORIGIN", "SYMMETRY"):
                        raise ViewError(f"{path.name}: unparsed '{' '.join(words)}' in macro {name}")
            if tokens[position + 1] != name:
                raise ViewError(f"{path.name}: macro {name} not closed")
            position += 2
        elif tokens[position:position + 2] == ["END", "LIBRARY"]:
            position += 2
        else:
            raise ViewError(f"{path.name}: unparsed '{keyword}'")
    return lef


def read_tracks(path, layer):
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:2] == ["make_tracks", layer]:
            options = dict(zip(words[2::2], words[3::2]))
            return float(options["-x_offset"]), float(options["-x_pitch"])
    raise ViewError(f"no tracks for {layer} in {path.name}")


def to_units(value, units):
    return round(value * units)


def covered_area(rects):
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        top = None
        length = 0
        for low, high in spans:
            if top is None or low > top:
                length += high - low
                top = high
            elif high > top:
                length += high - top
                top = high
        area += (right - left) * length
    return area


# liberty

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def liberty_tokens(path):
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    return TOKEN.findall(text)


def parse_liberty(path):
    tokens = liberty_tokens(path)
    position = 0

    def expect(token):
        nonlocal position
        if position >= len(tokens) or tokens[position] != token:
            found = tokens[position] if position < len(tokens) else "end of file"
            raise ViewError(f"{path.name}: expected '{token}', found '{found}'")
        position += 1

    def group_body(kind, arguments):
        nonlocal position
        group = {"kind": kind, "args": arguments, "attrs": {}, "complex": [], "groups": []}
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] != ";":
                    if tokens[position] in "{}":
                        raise ViewError(f"{path.name}: unterminated attribute {name}")
                    value.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                group["attrs"][name] = " ".join(value)
            elif tokens[position] == "(":
                position += 1
                values = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if tokens[position] == "{":
                    position += 1
                    group["groups"].append(group_body(name, values))
                    expect("}")
                else:
                    if tokens[position] == ";":
                        position += 1
                    group["complex"].append((name, values))
            else:
                raise ViewError(f"{path.name}: unparsed text at '{name} {tokens[position]}'")
        return group

    if tokens[:2] != ["library", "("]:
        raise ViewError(f"{path.name}: no library group")
    position = 2
    name = tokens[position].strip('"')
    position += 1
    expect(")")
    expect("{")
    library = group_body("library", [name])
    expect("}")
    if position != len(tokens):
        raise ViewError(f"{path.name}: text after the library group")
    return library


def subgroups(group, kind):
    return [child for child in group["groups"] if child["kind"] == kind]


def all_groups(group):
    yield group
    for child in group["groups"]:
        yield from all_groups(child)


def complex_value(group, name):
    for key, values in group["complex"]:
        if key == name:
            return values
    return None


def liberty_cell(library):
    cells = [cell for cell in subgroups(library, "cell") if cell["args"] == [CELL]]
    if len(cells) != 1:
        raise ViewError(f"expected one cell {CELL}, found {len(cells)}")
    return cells[0]


def liberty_pins(library):
    cell = liberty_cell(library)
    types = {group["args"][0]: group["attrs"] for group in subgroups(library, "type")}
    pins = {}
    for pin in subgroups(cell, "pin"):
        pins[pin["args"][0]] = pin
    for bus in subgroups(cell, "bus"):
        bus_type = types.get(bus["attrs"].get("bus_type"))
        if bus_type is None:
            raise ViewError(f"bus {bus['args'][0]} has no type")
        low, high = sorted((int(bus_type["bit_from"]), int(bus_type["bit_to"])))
        for bit in range(low, high + 1):
            pins[f"{bus['args'][0]}[{bit}]"] = bus
    return pins


def scalar_values(group):
    values = complex_value(group, "values")
    if values is None:
        raise ViewError(f"table {group['kind']} has no values")
    return [float(number) for entry in values for number in entry.split(",") if number.strip()]


# verilog ports

def verilog_ports(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", path.read_text(), flags=re.S)
    match = re.search(rf"module\s+{CELL}\s*\((.*?)\)\s*;", text, flags=re.S)
    if not match:
        raise ViewError(f"{path.name}: no module {CELL} with a port list")
    ports = {}
    for declaration in match.group(1).split(","):
        words = re.match(r"\s*(input|output|inout)\s+(?:logic|wire|reg)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)\s*$",
                         declaration)
        if not words:
            raise ViewError(f"{path.name}: unparsed port '{declaration.strip()}'")
        direction, bus, first, last, name = words.groups()
        if bus:
            low, high = sorted((int(first), int(last)))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports


# checks

def compare_pins(reference, other):
    problems = []
    for name in sorted(set(reference) | set(other)):
        if name not in other:
            problems.append(f"{name} missing")
        elif name not in reference:
            problems.append(f"{name} extra")
        elif reference[name] != other[name]:
            problems.append(f"{name} is {other[name]}, not {reference[name]}")
    return problems


def check_lef_units(context):
    units = context["lef"]["units"]
    technology = context["technology_units"]
    if units is None:
        return False, "no UNITS DATABASE MICRONS"
    return units == technology, f"{units} per um, technology {technology}"


def check_lef_size(context):
    macro = context["macro"]
    units = context["technology_units"]
    width, height = macro["size"]
    site_width, row_height = context["site"]
    width_rest = to_units(width, units) % to_units(site_width, units)
    height_rest = to_units(height, units) % to_units(row_height, units)
    problems = []
    if macro["class"] != "BLOCK":
        problems.append(f"class {macro['class']}")
    if width_rest:
        problems.append(f"width not a multiple of the {site_width} um site")
    if height_rest:
        problems.append(f"height not a multiple of the {row_height} um row")
    for value, nominal in zip((width, height), NOMINAL_SIZE_UM):
        if abs(value - nominal) > SIZE_TOLERANCE * nominal:
            problems.append(f"{value} um far from {nominal} um")
    detail = f"{width} x {height} um, {width / site_width:.2f} sites by {height / row_height:.2f} rows"
    return not problems, "; ".join([detail] + problems)


def check_pins_against(source):
    def check(context):
        problems = compare_pins(SIGNAL_PINS, context["pins"][source])
        return not problems, "; ".join(problems) or f"{len(SIGNAL_PINS)} signal pins"
    return check


def check_signal_pins_placed(context):
    macro = context["macro"]
    units = context["technology_units"]
    offset, pitch = context["tracks"]
    problems = []
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["rects"]:
            problems.append(f"{name} has no shape")
        for layer, (left, bottom, right, top) in pin["rects"]:
            centre = to_units((left + right) / 2, units)
            if layer != SIGNAL_LAYER:
                problems.append(f"{name} on {layer}")
            elif (centre - to_units(offset, units)) % to_units(pitch, units):
                problems.append(f"{name} off the {SIGNAL_LAYER} tracks")
            if bottom != 0:
                problems.append(f"{name} not on the south edge")
    return not problems, "; ".join(problems) or f"on {SIGNAL_LAYER} tracks at the south edge"


def check_power_pins(context):
    macro = context["macro"]
    width, height = macro["size"]
    problems = []
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(name)
        if pin is None:
            problems.append(f"{name} missing")
            continue
        if pin["use"] != use:
            problems.append(f"{name} is USE {pin['use']}")
        if not pin["rects"]:
            problems.append(f"{name} has no shape")
        for layer, (left, bottom, right, top) in pin["rects"]:
            if layer != POWER_LAYER:
                problems.append(f"{name} on {layer}")
            if bottom < height - NORTH_BAND_UM:
                problems.append(f"{name} lies below the north band")
            if right - left < 0.9 * width:
                problems.append(f"{name} spans {right - left:.3f} of {width} um")
            if top - bottom < STRAP_WIDTH_UM:
                problems.append(f"{name} is {top - bottom:.3f} um, narrower than the strap")
    return not problems, "; ".join(problems) or f"VDD and VSS on {POWER_LAYER} along the north edge"


def check_obstructions(context):
    macro = context["macro"]
    units = context["technology_units"]
    width, height = macro["size"]
    body = to_units(width, units) * to_units(height, units)
    problems = []
    for layer in BLOCKED_LAYERS:
        rects = list(macro["obs"].get(layer, []))
        for pin in macro["pins"].values():
            if pin["use"] in ("POWER", "GROUND"):
                rects += [rect for pin_layer, rect in pin["rects"] if pin_layer == layer]
        clipped = [tuple(to_units(value, units) for value in (max(rect[0], 0), max(rect[1], 0),
                                                              min(rect[2], width), min(rect[3], height)))
                   for rect in rects]
        share = covered_area([rect for rect in clipped if rect[0] < rect[2] and rect[1] < rect[3]]) / body
        if share < 1:
            problems.append(f"{layer} covers {100 * share:.2f}%")
    return not problems, "; ".join(problems) or f"{' '.join(BLOCKED_LAYERS)} cover the body"


def check_liberty_units(corner):
    def check(context):
        library = context["liberty"][corner]
        kit = context["kit_liberty"][corner]
        problems = []
        for name in UNIT_ATTRIBUTES:
            ours = library["attrs"].get(name, complex_value(library, name))
            theirs = kit["attrs"].get(name, complex_value(kit, name))
            if ours != theirs:
                problems.append(f"{name} {ours}, kit {theirs}")
        return not problems, "; ".join(problems) or f"as {kit['args'][0]}"
    return check


def check_liberty_conditions(corner):
    def check(context):
        library = context["liberty"][corner]
        kit = context["kit_liberty"][corner]
        problems = []
        for name in ("nom_voltage", "nom_temperature", "nom_process", "default_operating_conditions"):
            if library["attrs"].get(name) != kit["attrs"].get(name):
                problems.append(f"{name} {library['attrs'].get(name)}, kit {kit['attrs'].get(name)}")
        ours = {group["args"][0]: group["attrs"] for group in subgroups(library, "operating_conditions")}
        theirs = {group["args"][0]: group["attrs"] for group in subgroups(kit, "operating_conditions")}
        if ours != theirs:
            problems.append(f"operating_conditions {ours}, kit {theirs}")
        maps = sorted(tuple(values) for key, values in library["complex"] if key == "voltage_map")
        kit_maps = sorted(tuple(values) for key, values in kit["complex"]
                          if key == "voltage_map" and values[0] in ("VDD", "VSS"))
        if maps != kit_maps:
            problems.append(f"voltage_map {maps}, kit {kit_maps}")
        expected_name = f"{CELL}_{corner.upper()}_nldm"
        if library["args"][0] != expected_name:
            problems.append(f"library {library['args'][0]}, not {expected_name}")
        detail = f"{library['args'][0]}, {library['attrs'].get('default_operating_conditions')}"
        return not problems, "; ".join(problems) or detail
    return check


def check_liberty_arcs(corner):
    def check(context):
        library = context["liberty"][corner]
        pins = liberty_pins(library)
        problems = []
        if pins["clk"]["attrs"].get("clock") != "true":
            problems.append("clk is not a clock")
        arcs = [timing for timing in subgroups(pins["alarm"], "timing")
                if timing["attrs"].get("related_pin") == "clk"
                and timing["attrs"].get("timing_type") == "rising_edge"]
        if len(arcs) != 1:
            problems.append(f"{len(arcs)} rising-edge arcs from clk to alarm")
        else:
            for table in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                tables = subgroups(arcs[0], table)
                if not tables:
                    problems.append(f"no {table}")
                elif table.startswith("cell") and any(value != ALARM_DELAY_PS for value in scalar_values(tables[0])):
                    problems.append(f"{table} {scalar_values(tables[0])}")
        constraints = {timing["attrs"].get("timing_type") for timing in subgroups(pins["threshold[0]"], "timing")
                       if timing["attrs"].get("related_pin") == "clk"}
        for kind in ("setup_rising", "hold_rising"):
            if kind not in constraints:
                problems.append(f"threshold has no {kind}")
        return not problems, "; ".join(problems) or f"clk to alarm {ALARM_DELAY_PS:g} ps, threshold setup and hold"
    return check


def check_liberty_power(corner):
    def check(context):
        library = context["liberty"][corner]
        cell = liberty_cell(library)
        found = [group["kind"] for group in all_groups(cell) if group["kind"] in POWER_GROUPS]
        problems = [f"{len(found)} power groups"] if found else []
        leakage = cell["attrs"].get("cell_leakage_power")
        if leakage is not None and float(leakage) != 0:
            problems.append(f"cell_leakage_power {leakage}")
        return not problems, "; ".join(problems) or "no power groups"
    return check


def check_liberty_area(corner):
    def check(context):
        cell = liberty_cell(context["liberty"][corner])
        units = context["technology_units"]
        width, height = context["macro"]["size"]
        lef_area = to_units(width, units) * to_units(height, units)
        area = float(cell["attrs"].get("area", "nan"))
        return round(area * units * units) == lef_area, f"{area} um2, LEF {lef_area / units / units:g} um2"
    return check


def run_tool(command, timeout=120):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        return False, str(error)
    output = result.stdout + result.stderr
    messages = [line.strip() for line in output.splitlines() if re.match(r"\s*(error|warning)", line, re.I)]
    if result.returncode != 0 or messages:
        return False, f"{len(messages)} messages, first: {(messages or [f'exit {result.returncode}'])[0]}"
    return True, "read without messages"


def check_sta_reads(corner):
    def check(context):
        path = context["liberty_paths"][corner]
        with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
            script.write(f"read_liberty {path}\nputs [get_full_name [get_lib_cells */{CELL}]]\n")
        try:
            return run_tool(["sta", "-no_init", "-no_splash", "-threads", "4", "-exit", script.name])
        finally:
            os.unlink(script.name)
    return check


def check_yosys_reads(corner):
    def check(context):
        path = context["liberty_paths"][corner]
        return run_tool(["yosys", "-q", "-p", f"read_liberty -lib {path}"])
    return check


def load(context, views, stub, model):
    context["technology_units"] = lef_units(kit_file("lef/asap7_tech_*.lef"))
    context["site"] = lef_site(kit_file("lef/asap7sc7p5t_28_R_1x_*.lef"), "asap7sc7p5t")
    context["tracks"] = read_tracks(kit_file("openRoad/make_tracks.tcl"), SIGNAL_LAYER)
    context["lef"] = read_macro_lef(views / f"{CELL}.lef")
    if CELL not in context["lef"]["macros"]:
        raise ViewError(f"no MACRO {CELL}")
    context["macro"] = context["lef"]["macros"][CELL]
    context["pins"] = {
        "lef": {name: pin["direction"] for name, pin in context["macro"]["pins"].items()
                if pin["use"] not in ("POWER", "GROUND")},
        "stub": verilog_ports(stub),
        "model": verilog_ports(model),
    }
    context["liberty_paths"] = {corner: (views / f"{CELL}_{corner}.lib").resolve() for corner in CORNERS}
    context["liberty"] = {corner: parse_liberty(path) for corner, path in context["liberty_paths"].items()}
    context["kit_liberty"] = {corner: parse_liberty(kit_file(f"lib/NLDM/asap7sc7p5t_SEQ_RVT_{corner.upper()}_nldm_*.lib"))
                              for corner in CORNERS}
    for corner in CORNERS:
        context["pins"][corner] = {name: group["attrs"].get("direction")
                                   for name, group in liberty_pins(context["liberty"][corner]).items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", nargs="?", default=ROOT / "views", type=Path)
    parser.add_argument("--stub", default=ROOT / "rtl" / f"{CELL}.sv", type=Path)
    parser.add_argument("--model", default=ROOT / "tb" / f"{CELL}_model.sv", type=Path)
    arguments = parser.parse_args()

    context = {}
    try:
        load(context, arguments.views, arguments.stub, arguments.model)
    except (OSError, ViewError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL read views: {error}")
        return 1

    checks = [
        ("lef units", check_lef_units),
        ("lef size", check_lef_size),
        ("pins lef", check_pins_against("lef")),
        ("pins stub", check_pins_against("stub")),
        ("pins model", check_pins_against("model")),
    ]
    checks += [(f"pins {corner}", check_pins_against(corner)) for corner in CORNERS]
    checks += [
        ("signal pins", check_signal_pins_placed),
        ("power pins", check_power_pins),
        ("obstructions", check_obstructions),
    ]
    for corner in CORNERS:
        checks += [
            (f"units {corner}", check_liberty_units(corner)),
            (f"conditions {corner}", check_liberty_conditions(corner)),
            (f"arcs {corner}", check_liberty_arcs(corner)),
            (f"no power {corner}", check_liberty_power(corner)),
            (f"area {corner}", check_liberty_area(corner)),
            (f"sta reads {corner}", check_sta_reads(corner)),
            (f"yosys reads {corner}", check_yosys_reads(corner)),
        ]

    failures = 0
    for name, check in checks:
        try:
            passed, detail = check(context)
        except (ViewError, ValueError, KeyError, IndexError, TypeError) as error:
            passed, detail = False, f"{type(error).__name__}: {error}"
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        failures += not passed
    print(f"{len(checks) - failures} of {len(checks)} checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
