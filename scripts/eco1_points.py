#!/usr/bin/env python3
# eco1_points.py NETLIST POINTS_TCL
import glob
import gzip
import itertools
import os
import re
import sys

# each point is the net of the routed netlist whose function of the named registers equals the
# release's expression. The patched expression is that net ORed with the address 0x07 term.
POINTS = {
    "read_first": (
        ["u_ring_node.decode_age[0]", "u_ring_node.decode_age[1]", "u_ring_node.decode_age[2]",
         "u_ring_node.decode_write"] + [f"u_ring_node.line_data[{bit}]" for bit in range(8)],
        lambda age, write, address: age == 2 and not write and (address <= 0x06 or 0x08 <= address <= 0x13),
    ),
    "write_wanted": (
        ["u_ring_node.decode_age[0]", "u_ring_node.decode_age[1]", "u_ring_node.decode_age[2]",
         "u_ring_node.decode_write"] + [f"u_ring_node.decode_address[{bit}]" for bit in range(8)],
        lambda age, write, address: age == 6 and write and address <= 0x06,
    ),
}
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|fakeregfile|droop_sensor|TIE)")
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}

netlist_path, points_path = sys.argv[1:3]


# cell functions from the kit's typical libraries
def cell_functions():
    functions = {}
    libraries = glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_TT_nldm_2*.lib*"))
    if not libraries:
        sys.exit("error: no cell libraries found")
    for path in libraries:
        text = gzip.open(path, "rt").read() if path.endswith(".gz") else open(path).read()
        for cell in re.finditer(r"\n\s*cell\s*\((\w+)\)(.*?)(?=\n\s*cell\s*\(|\Z)", text, re.S):
            for output in re.finditer(r"pin\s*\((\w+)\)\s*\{[^{}]*?direction\s*:\s*output;[^{}]*?function\s*:\s*\"([^\"]*)\"",
                                      cell.group(2), re.S):
                expression = output.group(2).strip().replace("!", " not ").replace("*", " and ").replace("+", " or ")
                functions.setdefault(cell.group(1), {})[output.group(1)] = compile(expression.strip(), cell.group(1), "eval")
    return functions


functions = cell_functions()

# netlist
text = open(netlist_path).read()
statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
cells = {}
driver = {}
for match in statement.finditer(text):
    master, name, body = match.groups()
    if master in ("module", "input", "output", "wire", "inout", "assign"):
        continue
    name = name.lstrip("\\")
    pins = {pin: net.strip() for pin, net in pin_pattern.findall(body)}
    cells[name] = (master, pins)
    for pin, net in pins.items():
        if pin in OUTPUTS:
            driver[net] = (name, pin)

register_output = {}
for name, (master, pins) in cells.items():
    if re.match(r"^(SDF|DFF)", master):
        register_output[name.split("$")[0]] = pins.get("QN")


def is_leaf(net):
    return net not in driver or SEQUENTIAL.match(cells[driver[net][0]][0])


support_memo = {}


def support(net):
    if net in support_memo:
        return support_memo[net]
    support_memo[net] = frozenset()
    if is_leaf(net):
        result = frozenset([net])
    else:
        name, _ = driver[net]
        master, pins = cells[name]
        if master not in functions:
            result = frozenset([net])
        else:
            result = frozenset()
            for pin, source in pins.items():
                if pin not in functions[master]:
                    result |= support(source)
    support_memo[net] = result
    return result


def evaluate(net, values, memo):
    if net in values:
        return values[net]
    if net in memo:
        return memo[net]
    name, pin = driver[net]
    master, pins = cells[name]
    inputs = {p: evaluate(source, values, memo) for p, source in pins.items() if p not in functions[master]}
    memo[net] = bool(eval(functions[master][pin], {}, inputs))
    return memo[net]


def cone_reaches(net, target, seen):
    if net == target:
        return True
    if net in seen or is_leaf(net):
        return False
    seen.add(net)
    name, _ = driver[net]
    master, pins = cells[name]
    return any(cone_reaches(source, target, seen) for p, source in pins.items() if p not in functions.get(master, {}))


lines = []
failed = False
for point, (registers, expression) in POINTS.items():
    missing = [register for register in registers if register not in register_output]
    if missing:
        print(f"error: {point}: no register {', '.join(missing)}")
        failed = True
        continue
    outputs = [register_output[register] for register in registers]
    matches = []
    for net in driver:
        if is_leaf(net) or cells[driver[net][0]][0] not in functions:
            continue
        if not support(net) or not support(net) <= set(outputs) or len(support(net)) < 4:
            continue
        same = opposite = True
        for bits in itertools.product((0, 1), repeat=len(registers)):
            # register outputs are inverted (QN)
            values = {output: not bit for output, bit in zip(outputs, bits)}
            age = bits[0] + 2 * bits[1] + 4 * bits[2]
            address = sum(bit << position for position, bit in enumerate(bits[4:]))
            want = expression(age, bits[3] == 1, address)
            got = evaluate(net, values, {})
            same &= got == want
            opposite &= got != want
            if not same and not opposite:
                break
        if same or opposite:
            matches.append((net, same))
    roots = [net for net, same in matches if same and not any(other != net and cone_reaches(net, other, set()) for other, _ in matches)]
    if len(roots) != 1:
        print(f"error: {point}: {len(roots)} nets compute it at the root ({', '.join(roots)}), 1 expected")
        failed = True
        continue
    root = roots[0]
    stray = [net for net, _ in matches if net != root and not cone_reaches(net, root, set())]
    if stray:
        print(f"error: {point}: nets {', '.join(stray)} compute it without passing through {root}")
        failed = True
        continue
    copies = ", ".join(f"{net}{'' if same else ' (inverted)'}" for net, same in matches if net != root)
    print(f"{point}: {root}, driven by {driver[root][0]} ({cells[driver[root][0]][0]}); after it: {copies or 'none'}")
    lines.append(f"set eco_point({point}) {{{root}}}")

if failed:
    sys.exit(1)
with open(points_path, "w") as file:
    file.write("# generated by scripts/eco1_points.py\n" + "\n".join(lines) + "\n")
