#!/usr/bin/env python3
# scan_chains.py NETLIST CHAINS_OUT
import re
import sys
from collections import defaultdict

CHAIN_COUNT = 9
FLOP = re.compile(r"^SDF[HL]x")
REPEATER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")

netlist_path, chains_path = sys.argv[1:3]
text = open(netlist_path).read()

# instances and their pin connections
statement = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
pin = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
cells = {}
sinks = defaultdict(list)
for match in statement.finditer(text):
    master, name, body = match.groups()
    if master in ("module", "input", "output", "wire", "inout", "assign"):
        continue
    pins = {p: n.strip() for p, n in pin.findall(body)}
    cells[name] = (master, pins)
    for p, n in pins.items():
        sinks[n].append((name, p))

flops = {name for name, (master, _) in cells.items() if FLOP.match(master)}
if not flops:
    sys.exit(f"no scan flops in {netlist_path}")


# scan inputs and scan outputs that a net reaches through buffers and inverters
def next_stops(net):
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
        for name, pin_name in sinks[current]:
            master, pins = cells[name]
            if name in flops and pin_name == "SI":
                stops.append(("flop", name, inversions))
            elif pin_name == "A" and (REPEATER.match(master) or INVERTER.match(master)) and "Y" in pins:
                frontier.append((pins["Y"], inversions + bool(INVERTER.match(master))))
    return stops


# each chain: flop count, inverters, and where it ends
results = []
on_chain = set()
for index in range(CHAIN_COUNT):
    net = f"scan_in[{index}]"
    length = 0
    inverters = 0
    error = ""
    while True:
        stops = next_stops(net)
        if len(stops) != 1:
            found = ", ".join(f"{kind} {where}" for kind, where, _ in stops) or "nothing"
            error = f"after {length} flops {net} reaches {found}"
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
        length += 1
        net = cells[where][1].get("QN", "")
    results.append((index, length, (length + inverters) % 2, error))

# every scan flop belongs to one chain
unchained = len(flops - on_chain)

with open(chains_path, "w") as out:
    for index, length, inverted, error in results:
        out.write(f"{index} {length} {inverted} {error or 'ok'}\n")
    out.write(f"unchained {unchained}\n")

for index, length, inverted, error in results:
    state = f"error: {error}" if error else f"{length} flops, {'inverting' if inverted else 'non-inverting'}"
    print(f"chain {index}: {state}")
print(f"scan flops {len(flops)}, on no chain {unchained}")
if unchained or any(error for *_, error in results):
    sys.exit(1)
