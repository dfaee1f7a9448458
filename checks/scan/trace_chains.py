#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser(description="Trace the scan chains of a flat gate-level netlist from scan_in to scan_out.")
parser.add_argument("netlist")
parser.add_argument("--lef", nargs="+", required=True, help="LEF files that give the cells' pin directions")
parser.add_argument("--top", default="vfe")
parser.add_argument("--chains", type=int, default=16)
parser.add_argument("--include", required=True, help="chain table written for the testbench")
args = parser.parse_args()

errors = []


def fail(message):
    sys.exit(f"trace_chains: {message}")


# PIN DIRECTIONS
outputs = defaultdict(set)
masters = set()
for path in args.lef:
    macro = pin = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
            masters.add(macro)
        elif len(words) >= 2 and words[0] == "PIN" and macro:
            pin = words[1]
        elif len(words) >= 2 and words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
            outputs[macro].add(pin)
        elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
            pin = None
if not masters:
    fail("no cell found in the LEF files")

# NETLIST
text = open(args.netlist).read()
text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
text = re.sub(r"//[^\n]*", " ", text)
token_pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.=:#]|\S")
tokens = [t[1:] if t.startswith("\\") else t for t in token_pattern.findall(text)]


def statements(tokens):
    current = []
    for token in tokens:
        if token == "endmodule" and not current:
            yield ["endmodule"]
        elif token == ";":
            yield current
            current = []
        else:
            current.append(token)
    if current:
        fail(f"netlist ends inside a statement: {' '.join(current[:8])}")


def net_bits(words):
    """Bits named by one connection: a net, a bit, a part select, a constant or a concatenation."""
    if not words:
        return []
    if words[0] == "{":
        bits, depth, item = [], 0, []
        for word in words[1:-1]:
            if word == "," and depth == 0:
                bits += net_bits(item)
                item = []
                continue
            depth += word in "[{"
            depth -= word in "]}"
            item.append(word)
        return bits + net_bits(item)
    if re.fullmatch(r"\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+", words[0]):
        return ["const:" + words[0]]
    if len(words) == 1:
        return [words[0]] if words[0] not in widths else [f"{words[0]}[{i}]" for i in widths[words[0]]]
    if len(words) == 4 and words[1] == "[" and words[3] == "]":
        return [f"{words[0]}[{words[2]}]"]
    if len(words) == 6 and words[1] == "[" and words[3] == ":" and words[5] == "]":
        high, low = int(words[2]), int(words[4])
        step = 1 if high >= low else -1
        return [f"{words[0]}[{i}]" for i in range(high, low - step, -step)]
    fail(f"cannot read the connection '{' '.join(words)}'")


widths = {}
ports = {}
instances = {}
aliases = []
module = None
for words in statements(tokens):
    keyword = words[0]
    if keyword == "module":
        module = words[1]
        if module != args.top:
            fail(f"module {module} found: only a flat netlist of {args.top} is read")
    elif keyword == "endmodule":
        module = None
    elif module is None:
        fail(f"statement outside the module: {' '.join(words[:8])}")
    elif keyword in ("input", "output", "inout", "wire"):
        rest = words[1:]
        bits = [None]
        if rest and rest[0] == "[":
            high, low = int(rest[1]), int(rest[3])
            step = 1 if high >= low else -1
            bits = list(range(high, low - step, -step))
            rest = rest[5:]
        for name in [w for w in rest if w != ","]:
            if bits != [None]:
                widths[name] = bits
            if keyword != "wire":
                ports[name] = keyword
    elif keyword == "assign":
        equal = words.index("=")
        left, right = net_bits(words[1:equal]), net_bits(words[equal + 1:])
        if len(left) != len(right):
            fail(f"assign of unequal widths: {' '.join(words[:8])}")
        aliases += zip(left, right)
    elif len(words) >= 4 and words[2] == "(" and words[-1] == ")":
        master, name = words[0], words[1]
        pins = {}
        body = words[3:-1]
        position = 0
        while position < len(body):
            if body[position] == ",":
                position += 1
                continue
            if body[position] != "." or body[position + 2] != "(":
                fail(f"instance {name}: only named connections are read")
            pin = body[position + 1]
            depth, end = 0, position + 2
            while True:
                depth += body[end] == "("
                depth -= body[end] == ")"
                if depth == 0:
                    break
                end += 1
            pins[pin] = net_bits(body[position + 3:end])
            position = end + 1
        instances[name] = (master, pins)
    else:
        fail(f"statement not understood: {' '.join(words[:8])}")

if not instances:
    fail(f"no instance found in {args.netlist}")
for port in ("scan_in", "scan_out", "scan_en"):
    if port not in ports:
        fail(f"the netlist has no port {port}")

# NETS
parent = {}


def find(net):
    while parent.get(net, net) != net:
        net = parent[net]
    return net


for left, right in aliases:
    parent[find(left)] = find(right)

drivers = {}
loads = defaultdict(list)
for name, (master, pins) in instances.items():
    if master not in masters:
        fail(f"cell {master} of {name} is in no LEF")
    for pin, bits in pins.items():
        for bit in bits:
            net = find(bit)
            if pin in outputs[master]:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
for port, direction in ports.items():
    for bit in (net_bits([port])):
        if direction == "input":
            drivers[find(bit)] = ("port", bit)


def kind(master):
    if re.match(r"SDF[HL]x", master):
        return "scan"
    if re.match(r"(INV|CKINV)", master):
        return "inverter"
    if re.match(r"(BUF|HB\d|CKBUF)", master):
        return "buffer"
    if re.match(r"(DLL|DHL)x", master):
        return "latch"
    if re.match(r"ICGx", master):
        return "gate"
    if re.match(r"(DFF|ASYNC)", master):
        return "flop"
    return "logic"


# CHAIN TRACE
scan_out_nets = {find(f"scan_out[{i}]"): i for i in range(args.chains)}


def next_stops(net):
    """Scan inputs and scan outputs reached from a net through buffers, inverters and latches."""
    stops, todo, seen = [], [(net, 0)], set()
    while todo:
        net, inversions = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in scan_out_nets:
            stops.append(("out", scan_out_nets[net], inversions))
        for name, pin in loads[net]:
            master, pins = instances[name]
            role = kind(master)
            if role == "scan" and pin == "SI":
                stops.append(("flop", name, inversions))
            elif role in ("buffer", "inverter") or (role == "latch" and pin == "D"):
                for out_pin in outputs[master]:
                    for bit in pins.get(out_pin, []):
                        todo.append((find(bit), inversions + (role == "inverter")))
    return stops


def clock_root(net, depth=0):
    source = drivers.get(net)
    if source is None or depth > 200:
        return "undriven"
    name, pin = source
    if name == "port":
        return pin
    master, pins = instances[name]
    role = kind(master)
    if role in ("buffer", "inverter"):
        input_pin = [p for p in pins if p not in outputs[master]][0]
        return clock_root(find(pins[input_pin][0]), depth + 1)
    if role == "gate":
        return clock_root(find(pins["CLK"][0]), depth + 1)
    return f"{name}/{pin}"


chains = []
chained = set()
for index in range(args.chains):
    net = find(f"scan_in[{index}]")
    flops, inversions, domains = [], 0, set()
    while True:
        stops = next_stops(net)
        if len(stops) != 1:
            what = "nothing" if not stops else ", ".join(str(s[1]) for s in stops)
            last = flops[-1] if flops else f"scan_in[{index}]"
            errors.append(f"chain {index}: after {last} the scan path reaches {what}")
            break
        stop, target, steps = stops[0]
        inversions += steps
        if stop == "out":
            if target != index:
                errors.append(f"chain {index} ends at scan_out[{target}]")
            break
        if target in chained:
            errors.append(f"chain {index} runs into {target}, already in a chain")
            break
        chained.add(target)
        flops.append(target)
        master, pins = instances[target]
        if not pins.get("CLK") or not pins.get("QN"):
            errors.append(f"chain {index}: {target} has no clock or no output connected")
            break
        inversions += 1
        domains.add(clock_root(find(pins["CLK"][0])))
        net = find(pins["QN"][0])
    chains.append((index, flops, inversions % 2, sorted(domains)))

# REPORT
scan_flops = [n for n, (m, p) in instances.items() if kind(m) == "scan"]
other_flops = [n for n, (m, p) in instances.items() if kind(m) == "flop"]
print(f"netlist {args.netlist}: {len(instances)} instances, {len(scan_flops)} scan flops, "
      f"{len(other_flops)} flops without scan")
print(f"{'chain':>5} {'length':>6} {'inverts':>7}  clock  first and last flop")
for index, flops, inverts, domains in chains:
    ends = f"{flops[0]} .. {flops[-1]}" if flops else "-"
    print(f"{index:>5} {len(flops):>6} {inverts:>7}  {'+'.join(domains) or '-'}  {ends}")
    if len(domains) > 1:
        errors.append(f"chain {index} mixes the clocks {', '.join(domains)}")
    if not flops:
        errors.append(f"chain {index} holds no flop")


def tied(bits):
    if not bits:
        return True
    net = find(bits[0])
    source = drivers.get(net)
    return net.startswith("const:") or (source is not None and source[0] != "port"
                                        and instances[source[0]][0].startswith("TIE"))


# Spare flops of an ECO reserve have their data and scan inputs tied off and stay out of the chains.
unchained = [n for n in scan_flops if n not in chained]
spares = [n for n in unchained if tied(instances[n][1].get("D")) and tied(instances[n][1].get("SI"))]
unchained = [n for n in unchained if n not in spares]
print(f"{len(chained)} scan flops in chains, {len(spares)} spare scan flops with tied inputs left out")
if unchained:
    errors.append(f"{len(unchained)} scan flops are in no chain, such as {unchained[0]}")

with open(args.include, "w") as out:
    out.write(f"// Written by checks/scan/trace_chains.py from {args.netlist}\n")
    for index, flops, inverts, domains in chains:
        out.write(f"chain_length[{index}] = {len(flops)}; chain_inverts[{index}] = {inverts};\n")

for error in errors:
    print("ERROR", error)
sys.exit(1 if errors else 0)
