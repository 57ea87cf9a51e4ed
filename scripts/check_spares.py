#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from collections import defaultdict

SPARE = re.compile(r"^spare_(c\d+_r\d+)_(\w+)$")
FILL_CLASSES = {"CORE SPACER", "CORE WELLTAP"}


def fail(message):
    print(f"FAIL spares: {message}")
    sys.exit(1)


def read_cluster(path):
    cells = {}
    for line in open(path):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3:
            fail(f"unparsed line in {path}: {line.strip()}")
        role, master, ties = fields
        pins = {}
        if ties != "-":
            for tie in ties.split(" "):
                pin, _, level = tie.partition("=")
                if level not in ("lo", "hi"):
                    fail(f"unparsed tie '{tie}' of {role} in {path}")
                pins[pin] = level
        cells[role] = (master, pins)
    if not cells:
        fail(f"no cells in {path}")
    return cells


def read_lefs(platform, extra):
    sizes = {}
    classes = {}
    pins = {}
    paths = sorted(glob.glob(os.path.join(platform, "lef", "*.lef"))) + extra
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z ]+?)\s*;", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            if kind:
                classes[name] = kind.group(1)
            pins[name] = {
                pin: direction
                for pin, direction in re.findall(r"^\s*PIN (\S+)\s*$.*?DIRECTION (\w+)", body, re.M | re.S)
            }
    return sizes, classes, pins


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not units:
        fail(f"no UNITS in {path}")
    dbu = int(units.group(1))

    section = re.search(r"^COMPONENTS (\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"no COMPONENTS in {path}")
    count = int(section.group(1))
    components = {}
    for entry in section.group(2).split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        match = re.match(r"^- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not match:
            fail(f"unparsed component in {path}: {entry[:120]}")
        name, master, x, y, orient = match.groups()
        components[name.replace("\\", "")] = (master, int(x), int(y), orient)
    if len(components) != count:
        fail(f"{path} declares {count} components and lists {len(components)}")

    # the nets of the spares' pins, with the number of pins on each
    nets = {}
    pin_counts = {}
    section = re.search(r"^NETS (\d+)\s*;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        fail(f"no NETS in {path}")
    for entry in section.group(2).split(";"):
        head = re.match(r"\s*- (\S+)(.*?)(?:\+ ROUTED|\+ USE|\+ SOURCE|$)", entry, re.S)
        if not head:
            if entry.strip():
                fail(f"unparsed net in {path}: {entry.strip()[:120]}")
            continue
        net = head.group(1)
        pins = re.findall(r"\( (\S+) (\S+) \)", head.group(2))
        for inst, pin in pins:
            inst = inst.replace("\\", "")
            if inst.startswith("spare_"):
                nets[(inst, pin)] = net
                pin_counts[net] = len(pins)

    barred = []
    section = re.search(r"^BLOCKAGES \d+\s*;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            if "PLACEMENT" in entry:
                for x0, y0, x1, y1 in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                    barred.append(("placement blockage", int(x0), int(y0), int(x1), int(y1)))
    return dbu, components, nets, pin_counts, barred


# the change's list of used spares: a spare's name and its role on each line, # for comments
def read_used(path, components):
    used = {}
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split(None, 1)
        if not fields or fields[0].startswith("#"):
            continue
        name = fields[0]
        if not SPARE.match(name) or name not in components:
            fail(f"{path} line {number}: {name} is no spare of the layout")
        if name in used:
            fail(f"{path} line {number}: {name} is listed twice")
        used[name] = fields[1].strip() if len(fields) > 1 else ""
    return used


# a spare in use has no input open, its clock and at least one input off its cluster's tie nets,
# and an output that drives a pin. A gate may keep one input on a tie to serve as a smaller gate.
def wiring_faults(inst, pins, nets, pin_counts, ties):
    inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
    tied = [pin for pin in inputs if nets.get((inst, pin)) in ties]
    faults = []
    open_inputs = [pin for pin in inputs if nets.get((inst, pin)) is None]
    if open_inputs:
        faults.append(f"{inst} is in use with {', '.join(open_inputs)} open")
    if inputs and len(tied) == len(inputs):
        faults.append(f"{inst} is in use but still on its ties")
    elif "CLK" in tied:
        faults.append(f"{inst} is in use with its clock still tied")
    for pin in [pin for pin, direction in pins.items() if direction == "OUTPUT"]:
        net = nets.get((inst, pin))
        if net is None or pin_counts.get(net, 0) < 2:
            faults.append(f"{inst} is in use with its output {pin} driving nothing")
    return faults


def write_table(path, boxes, in_use, dbu, def_file):
    rows = []
    for name in sorted(boxes, key=lambda n: (int(n.split("_r")[1]), int(n[1:].split("_")[0]))):
        cx, cy, (x0, y0, x1, y1) = boxes[name]
        rows.append((f"``spare_{name}_*``", f"{cx / dbu:.2f}, {cy / dbu:.2f}",
                     f"{x0 / dbu:.3f}, {y0 / dbu:.3f} to {x1 / dbu:.3f}, {y1 / dbu:.3f}",
                     ", ".join(sorted(in_use.get(name, []))) or "-"))
    heads = ("Cluster", "Centre (um)", "Extent (um)", "Cells in use")
    widths = [max(len(head), *(len(row[i]) for row in rows)) for i, head in enumerate(heads)]
    rule = " ".join("=" * width for width in widths)
    with open(path, "w") as out:
        used_from = " --used" if in_use else ""
        out.write(f".. generated by scripts/check_spares.py --table{used_from} from {def_file}; do not edit\n\n")
        out.write(rule + "\n" + " ".join(h.ljust(w) for h, w in zip(heads, widths)).rstrip() + "\n" + rule + "\n")
        for row in rows:
            out.write(" ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() + "\n")
        out.write(rule + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--cluster", default="flow/spare_cluster.tsv")
    parser.add_argument("--limit", type=float, default=25.0)
    parser.add_argument("--halo", type=float, default=2.16)
    parser.add_argument("--lef", action="append", default=["views/droop_sensor.lef"])
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--table")
    parser.add_argument("--used")
    arguments = parser.parse_args()

    cluster = read_cluster(arguments.cluster)
    sizes, classes, lef_pins = read_lefs(arguments.platform, arguments.lef)
    for role, (master, pins) in cluster.items():
        if master not in sizes:
            fail(f"no LEF size for {master} of {role}")
    dbu, components, nets, pin_counts, barred = read_def(arguments.def_file)
    used = read_used(arguments.used, components) if arguments.used else {}

    # macros with their halos, which hold the channels between the payload macros
    halo = round(arguments.halo * dbu)
    for name, (master, x, y, orient) in components.items():
        if classes.get(master, "").startswith("BLOCK"):
            width, height = sizes[master]
            if orient in ("R90", "R270", "MXR90", "MYR90"):
                width, height = height, width
            barred.append((f"halo of {name}", x - halo, y - halo, x + round(width * dbu) + halo,
                           y + round(height * dbu) + halo))

    # the spares by cluster, and the logic's cells
    clusters = defaultdict(dict)
    logic = []
    logic_area = 0.0
    unknown = set()
    for name, (master, x, y, orient) in components.items():
        if master not in sizes or master not in classes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        match = SPARE.match(name)
        if match:
            clusters[match.group(1)][match.group(2)] = (master, x, y, width, height)
            continue
        if not classes[master].startswith("CORE") or classes[master] in FILL_CLASSES:
            continue
        logic.append((name, x + width * dbu / 2, y + height * dbu / 2))
        logic_area += width * height
    if unknown:
        fail(f"no LEF for {', '.join(sorted(unknown)[:5])}")
    if not logic:
        fail("no standard cells of the logic")

    faults = []
    complete = {}
    boxes = {}
    in_use = {}
    for name in sorted(clusters):
        cells = clusters[name]
        missing = sorted(set(cluster) - set(cells))
        extra = sorted(set(cells) - set(cluster))
        wrong = sorted(role for role in set(cells) & set(cluster) if cells[role][0] != cluster[role][0])
        if missing or extra or wrong:
            faults.append(f"cluster {name} is incomplete: missing {missing or 'none'}, unknown {extra or 'none'},"
                          f" other master {wrong or 'none'}")
            continue
        tie_nets = {}
        for role, (master, pins) in cluster.items():
            if master.startswith("TIELO"):
                tie_nets["lo"] = nets.get((f"spare_{name}_{role}", "L"))
            elif master.startswith("TIEHI"):
                tie_nets["hi"] = nets.get((f"spare_{name}_{role}", "H"))
        ties_wrong = []
        for role, (master, pins) in cluster.items():
            inst = f"spare_{name}_{role}"
            if inst in used:
                in_use.setdefault(name, []).append(role)
                faults += wiring_faults(inst, lef_pins[master], nets, pin_counts, set(tie_nets.values()))
                continue
            for pin, direction in lef_pins[master].items():
                if pin in ("VDD", "VSS") or master.startswith(("TIELO", "TIEHI")):
                    continue
                net = nets.get((inst, pin))
                if pin in pins:
                    if net is None or net != tie_nets.get(pins[pin]):
                        ties_wrong.append(f"{inst}/{pin} on {net}, not the {pins[pin]} tie")
                elif net is not None:
                    ties_wrong.append(f"{inst}/{pin} is on {net}, not open")
        if None in tie_nets.values() or len(tie_nets) != 2:
            ties_wrong.append("a tie cell drives no net")
        if ties_wrong:
            faults.append(f"cluster {name} is not tied as its cell list states: {'; '.join(ties_wrong[:3])}")
            continue
        x0 = min(x for _, x, _, _, _ in cells.values())
        y0 = min(y for _, _, y, _, _ in cells.values())
        x1 = max(x + w * dbu for _, x, _, w, _ in cells.values())
        y1 = max(y + h * dbu for _, _, y, _, h in cells.values())
        boxes[name] = ((x0 + x1) / 2, (y0 + y1) / 2, (x0, y0, x1, y1))
        if name not in in_use:
            complete[name] = boxes[name]

    # no spare in a halo or a blockage
    for name, cells in clusters.items():
        for role, (master, x, y, width, height) in cells.items():
            box = (x, y, x + round(width * dbu), y + round(height * dbu))
            for what, a0, b0, a1, b1 in barred:
                if box[0] < a1 and a0 < box[2] and box[1] < b1 and b0 < box[3]:
                    faults.append(f"spare_{name}_{role} stands in the {what}")

    if not complete:
        faults.append("no complete cluster")
        worst = None
    else:
        # nearest complete cluster of each logic cell, by x plus y
        centres = list(complete.items())
        worst = (-1.0, "", "")
        beyond = []
        for name, cx, cy in logic:
            best = min(centres, key=lambda item: abs(item[1][0] - cx) + abs(item[1][1] - cy))
            distance = (abs(best[1][0] - cx) + abs(best[1][1] - cy)) / dbu
            if distance > worst[0]:
                worst = (distance, name, best[0], cx / dbu, cy / dbu)
            if distance > arguments.limit:
                beyond.append(name)
        # the limit holds for release 2.1's layout, before any spare is used
        if beyond and not arguments.used:
            faults.append(f"{len(beyond)} {'cell' if len(beyond) == 1 else 'cells'} beyond {arguments.limit:g} um of a complete cluster, the worst"
                          f" {worst[1]} at ({worst[3]:.2f}, {worst[4]:.2f}) um, {worst[0]:.2f} um from spare_{worst[2]}")

    cluster_area = sum(sizes[master][0] * sizes[master][1] for master, _ in cluster.values())
    spare_area = cluster_area * len(complete)
    share = 100.0 * spare_area / (logic_area + spare_area)
    spares = sum(len(cells) for cells in clusters.values())
    print(f"{len(cluster)} cells a cluster ({cluster_area:.3f} um2), {len(clusters)} clusters,"
          f" {len(complete)} complete, {spares} spares")
    print(f"spare share {share:.2f}% of {logic_area + spare_area:.1f} um2 of standard cells"
          f" (the logic's {len(logic)} cells and the spares; fill, decap and tap cells aside)")
    if worst:
        print(f"worst distance {worst[0]:.2f} um: {worst[1]} at ({worst[3]:.2f}, {worst[4]:.2f}) um, from spare_{worst[2]}")
    for name, roles in sorted(in_use.items()):
        print(f"cluster {name} in use: {', '.join(sorted(roles))}")
    if arguments.table:
        write_table(arguments.table, boxes, in_use, dbu, arguments.def_file)
    for fault in faults:
        print(f"FAIL spares: {fault}")
    if faults:
        return 1
    if arguments.used:
        print(f"PASS spares: {len(used)} spares in use wired off their ties, every other spare tied; worst distance"
              f" {worst[0]:.2f} um to one of {len(complete)} complete clusters, shown and not held to"
              f" {arguments.limit:g} um, which is release 2.1's limit; no spare in a halo or blockage")
    else:
        print(f"PASS spares: every one of {len(logic)} cells within {arguments.limit:g} um of one of"
              f" {len(complete)} complete clusters, the worst at {worst[0]:.2f} um; no spare in a halo or blockage")
    return 0


if __name__ == "__main__":
    sys.exit(main())
