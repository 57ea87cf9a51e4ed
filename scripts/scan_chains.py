#!/usr/bin/env python3
# scan_chains.py NETLIST CHAINS_OUT --notes NOTES --release RELEASE [--design torun_iq64]
import argparse
import re
import sys
from collections import defaultdict

CHAIN_COUNT = 9
FLOP = re.compile(r"^SDF[HL]x")
REPEATER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(LO|HI)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK"}
POLARITY = ("non-inverting", "inverting")
TABLE_BORDER = re.compile(r"^=+( +=+)*\s*$")
SPARE = "spare_"

# chains and the notes' section of each level. The derivative's core chains are held to release
# 1.1's longest chain, so that its shift time per core is no longer, and its chains to one polarity.
DESIGNS = {
    "torun_iq": {"chains": CHAIN_COUNT, "section": "Scan", "core_limit": None},
    "torun_iq64": {"chains": 12, "section": "Derivative torun_iq64", "core_limit": 683},
}


class NotesError(Exception):
    pass


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        statement = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
        pin = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
        self.inputs = set(re.findall(r"^\s*input\s+(?:\[\d+:\d+\]\s*)?([A-Za-z_]\w*)\s*;", text, re.M))
        self.cells = {}
        self.sinks = defaultdict(list)
        self.drivers = {}
        for match in statement.finditer(text):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            pins = {p: n.strip() for p, n in pin.findall(body)}
            self.cells[name] = (master, pins)
            for p, n in pins.items():
                self.sinks[n].append((name, p))
                if p in OUTPUT_PINS:
                    self.drivers[n] = name
        # a spare flop with its clock tied belongs to no chain and is left out. A spare flop that a
        # metal-only change has clocked is a register like any other and must be on a chain.
        tie_nets = {pins[pin] for master, pins in self.cells.values() if TIE.match(master) for pin in ("L", "H") if pin in pins}
        scan_flops = {name for name, (master, _) in self.cells.items() if FLOP.match(master)}
        self.spares = {name for name in scan_flops if name.startswith(SPARE)
                       and self.cells[name][1].get("CLK") in tie_nets}
        self.used_spares = {name for name in scan_flops if name.startswith(SPARE)} - self.spares
        self.flops = scan_flops - self.spares

    # scan inputs and scan outputs that a net reaches through buffers and inverters
    def next_stops(self, net):
        stops = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            current, inversions = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            port = re.fullmatch(r"scan_out\[(\d+)\]", current)
            if port:
                stops.append(("port", int(port.group(1)), inversions))
            for name, pin_name in self.sinks[current]:
                master, pins = self.cells[name]
                if name in self.flops and pin_name == "SI":
                    stops.append(("flop", name, inversions))
                elif pin_name == "A" and (REPEATER.match(master) or INVERTER.match(master)) and "Y" in pins:
                    frontier.append((pins["Y"], inversions + bool(INVERTER.match(master))))
        return stops

    # the clock port behind a flop, through buffers, inverters and clock gates
    def clock_root(self, flop):
        net = self.cells[flop][1].get("CLK", "")
        for _ in range(64):
            if net in self.inputs:
                return net
            driver = self.drivers.get(net)
            if driver is None:
                return f"undriven net {net}"
            master, pins = self.cells[driver]
            if (REPEATER.match(master) or INVERTER.match(master)) and "A" in pins:
                net = pins["A"]
            elif CLOCK_GATE.match(master) and "CLK" in pins:
                net = pins["CLK"]
            else:
                return f"{driver} ({master})"
        return "a clock path too deep"

    # each chain: flop count, polarity, clocks, and where it ends
    def trace(self, chain_count=CHAIN_COUNT):
        chains = {}
        on_chain = set()
        for index in range(chain_count):
            net = f"scan_in[{index}]"
            flops = []
            inverters = 0
            clocks = set()
            error = ""
            while True:
                stops = self.next_stops(net)
                if len(stops) != 1:
                    found = ", ".join(f"{kind} {where}" for kind, where, _ in stops) or "nothing"
                    error = f"after {len(flops)} flops {net} reaches {found}"
                    break
                kind, where, inversions = stops[0]
                inverters += inversions
                if kind == "port":
                    if where != index:
                        error = f"ends at scan_out[{where}]"
                    break
                if where in on_chain:
                    error = f"meets {where} a second time"
                    break
                on_chain.add(where)
                flops.append(where)
                clocks.add(self.clock_root(where))
                net = self.cells[where][1].get("QN", "")
            chains[index] = {"flops": flops, "length": len(flops), "inverted": (len(flops) + inverters) % 2,
                             "clocks": clocks, "error": error}
        return chains, self.flops - on_chain


def simple_table(lines, start):
    spans = [match.span() for match in re.finditer(r"=+", lines[start])]
    rows = []
    borders = 1
    line_number = start + 1
    while line_number < len(lines) and borders < 3:
        line = lines[line_number].rstrip()
        if TABLE_BORDER.match(line):
            if [match.span() for match in re.finditer(r"=+", line)] != spans:
                raise NotesError(f"line {line_number + 1}: table border does not match the first one")
            borders += 1
        elif line.strip():
            for gap_start, gap_end in zip([end for _, end in spans[:-1]], [begin for begin, _ in spans[1:]]):
                if line[gap_start:gap_end].strip():
                    raise NotesError(f"line {line_number + 1}: text between columns: {line.strip()}")
            cells = [line[begin:end].strip() for begin, end in spans[:-1]] + [line[spans[-1][0]:].strip()]
            kind = "header" if borders == 1 else "row"
            if cells[0] or not rows or rows[-1][0] != kind:
                rows.append([kind, line_number + 1, cells])
            else:
                rows[-1][2] = [f"{old} {new}".strip() for old, new in zip(rows[-1][2], cells)]
        line_number += 1
    if borders < 3:
        raise NotesError(f"line {start + 1}: the table has no closing border")
    header = [row for row in rows if row[0] == "header"]
    if len(header) != 1:
        raise NotesError(f"line {start + 1}: the table has no single header row")
    return header[0][2], [(number, cells) for kind, number, cells in rows if kind == "row"], line_number - 1


# per chain clock, flop count and polarity of one release, from the table of the notes' section
def read_notes(path, release, section_title="Scan", chain_count=CHAIN_COUNT):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise NotesError(str(error))
    titles = [n for n in range(len(lines) - 1) if lines[n].strip() and re.fullmatch(r"-{3,}", lines[n + 1].strip())]
    scan = [n for n in titles if lines[n].strip() == section_title]
    if len(scan) != 1:
        raise NotesError(f"{len(scan)} sections titled {section_title}")
    after = [n for n in titles if n > scan[0]]
    section = range(scan[0] + 2, after[0] if after else len(lines))

    chain_tables = []
    n = section.start
    while n < section.stop:
        if TABLE_BORDER.match(lines[n]):
            start = n
            header, rows, n = simple_table(lines, start)
            if header and header[0] == "Chain":
                chain_tables.append((start, header, rows))
        n += 1
    if len(chain_tables) != 1:
        raise NotesError(f"{len(chain_tables)} tables with a Chain column in the {section_title} section")
    start, header, rows = chain_tables[0]

    # a column of flop counts serves each release that its title names, as in "Flops in 2.0 and 2.1"
    flops_title = f"Flops in {release}"
    for name in header:
        if name.startswith("Flops in ") and release in re.split(r",\s*|\s+and\s+", name[len("Flops in "):]):
            flops_title = name
    wanted = {"Chain": None, "Clock": None, flops_title: None, "Polarity": None, "Ports": None}
    for column, name in enumerate(header):
        if name in wanted:
            wanted[name] = column
    missing = [name for name, column in wanted.items() if column is None]
    if missing:
        raise NotesError(f"line {start + 2}: no column {', '.join(missing)} in the {section_title} table (columns: {', '.join(header)})")
    chain_column, clock_column, flops_column, polarity_column, ports_column = wanted.values()

    chains = {}
    for number, cells in rows:
        where = f"line {number}"
        indices = re.fullmatch(r"(\d+)(?: to (\d+))?", cells[chain_column])
        clock = re.fullmatch(r"``(\w+)``", cells[clock_column])
        flops = re.fullmatch(r"\d+", cells[flops_column])
        counts = all(re.fullmatch(r"\d+", cell) for cell, name in zip(cells, header) if name.startswith("Flops"))
        if not (indices and clock and flops and counts and cells[polarity_column] in POLARITY):
            raise NotesError(f"{where}: unparsed row: {' | '.join(cells)}")
        first = int(indices.group(1))
        last = int(indices.group(2) or first)
        span = f"{first}" if first == last else f"{first}:{last}"
        ports = f"``scan_in[{span}]``, ``scan_out[{span}]``"
        if cells[ports_column] != ports:
            raise NotesError(f"{where}: ports {cells[ports_column]}, expected {ports}")
        for index in range(first, last + 1):
            if index in chains:
                raise NotesError(f"{where}: chain {index} is listed twice")
            chains[index] = {"clock": clock.group(1), "length": int(flops.group(0)),
                             "inverted": POLARITY.index(cells[polarity_column])}
    if sorted(chains) != list(range(chain_count)):
        raise NotesError(f"the {section_title} table lists chains {sorted(chains)}, not 0 to {chain_count - 1}")
    return chains


def report(passed, item, text):
    print(f"{'PASS' if passed else 'FAIL'} {item:<20} {text}")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains_out")
    parser.add_argument("--notes", required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("--design", default="torun_iq", choices=sorted(DESIGNS))
    arguments = parser.parse_args()
    design = DESIGNS[arguments.design]
    chain_count = design["chains"]
    source = f"the notes for release {arguments.release}"

    try:
        stated = read_notes(arguments.notes, arguments.release, design["section"], chain_count)
    except NotesError as error:
        report(False, "notes", f"{arguments.notes}: {error}")
        return 2

    # the simulation is driven with the notes' figures
    with open(arguments.chains_out, "w") as out:
        for index, chain in sorted(stated.items()):
            out.write(f"{index} {chain['length']} {chain['inverted']}\n")

    netlist = Netlist(arguments.netlist)
    if not netlist.flops:
        report(False, "trace", f"no scan flops in {arguments.netlist}")
        return 1
    traced, unchained = netlist.trace(chain_count)

    passed = True
    for index in range(chain_count):
        found = traced[index]
        notes = stated[index]
        if found["error"]:
            passed = report(False, f"chain {index} trace", found["error"]) and passed
            continue
        faults = 0
        if found["length"] != notes["length"]:
            faults += 1
            report(False, f"chain {index} length", f"{found['length']} flops traced, {notes['length']} in {source}")
        if found["inverted"] != notes["inverted"]:
            faults += 1
            report(False, f"chain {index} polarity", f"{POLARITY[found['inverted']]} traced, {POLARITY[notes['inverted']]} in {source}")
        if found["clocks"] != {notes["clock"]}:
            faults += 1
            report(False, f"chain {index} clock", f"{', '.join(sorted(found['clocks'])) or 'none'} traced, {notes['clock']} in {source}")
        if faults:
            passed = False
        else:
            report(True, f"chain {index}", f"{found['length']} flops, {POLARITY[found['inverted']]}, on {notes['clock']}, as in {source}")

    # the derivative's own limits, whatever the notes state
    limit = design["core_limit"]
    if limit is not None:
        faults = 0
        for index in range(chain_count):
            found = traced[index]
            if found["error"]:
                continue
            core = stated[index]["clock"] == "clk"
            if core and found["length"] > limit:
                faults += 1
                report(False, f"chain {index} limit", f"{found['length']} flops on clk, more than release 1.1's {limit}")
            if found["inverted"] or stated[index]["inverted"]:
                faults += 1
                report(False, f"chain {index} limit", f"{POLARITY[found['inverted']]} traced, {POLARITY[stated[index]['inverted']]} stated, where every chain must be non-inverting")
        cores = sum(1 for chain in stated.values() if chain["clock"] == "clk")
        if faults:
            passed = False
        else:
            report(True, "chain limits", f"{cores} core chains of at most {limit} flops, every chain non-inverting")

    on_chain = len(netlist.flops) - len(unchained)
    details = ""
    if netlist.used_spares:
        used = len(netlist.used_spares)
        details += f", {used} spare {'flop' if used == 1 else 'flops'} in use among them ({', '.join(sorted(netlist.used_spares)[:3])})"
    if netlist.spares:
        details += f", {len(netlist.spares)} spare flops with their clock tied left out"
    if unchained:
        details += f", off: {', '.join(sorted(unchained)[:3])}"
    passed = report(not unchained, "chain coverage", f"{on_chain} of {len(netlist.flops)} scan flops on a chain{details}") and passed
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
