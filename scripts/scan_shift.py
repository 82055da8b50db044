#!/usr/bin/env python3
import argparse
import collections
import re
import sys

CHAINS = 16
SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7")

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--report", help="chain report of the scan stage, compared with the netlist")
parser.add_argument("--plusargs", required=True, help="file for the chain lengths and polarities")
args = parser.parse_args()


def fail(text):
    print(f"SCAN FAIL: {text}")
    sys.exit(1)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip()
    return text


# netlist
with open(args.netlist) as file:
    text = re.sub(r"/\*.*?\*/", "", file.read(), flags=re.S)
text = re.sub(r"//[^\n]*", "", text)
if len(re.findall(r"^\s*module\b", text, flags=re.M)) != 1:
    fail(f"{args.netlist} is not one flat module")

alias = {}


def find(net):
    while alias.get(net, net) != net:
        net = alias[net]
    return net


for left, right in re.findall(r"\bassign\s+(\\\S+\s|[\w$\[\]]+)\s*=\s*(\\\S+\s|[\w$\[\]]+)\s*;", text):
    alias[find(net_name(left))] = find(net_name(right))

instances = {}
loads = collections.defaultdict(list)
statement = re.compile(r"(?:^|(?<=;))\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S)
connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
for master, name, body in statement.findall(text):
    if master in ("module", "input", "output", "inout", "wire", "assign"):
        continue
    pins = {pin: find(net_name(net)) for pin, net in connection.findall(body) if net.strip()}
    instances[net_name(name)] = (master, pins)
    for pin, net in pins.items():
        loads[net].append((net_name(name), pin))

scan_flops = {name for name, (master, _) in instances.items() if SCAN_FLOP.match(master)}
if not scan_flops:
    fail(f"no scan flops in {args.netlist}")


def reached(net, port):
    """SI pins and the scan output reached from a net through buffers and inverters."""
    found = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        net, inversion = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == port:
            found.append((None, inversion))
        for name, pin in loads[net]:
            master, pins = instances[name]
            if name in scan_flops and pin == "SI":
                found.append((name, inversion))
            elif pin == "A" and "Y" in pins and (BUFFER.match(master) or INVERTER.match(master)):
                frontier.append((pins["Y"], inversion ^ bool(INVERTER.match(master))))
    return found


# chains from scan_in to scan_out
chains = []
on_chain = set()
for chain in range(CHAINS):
    net = find(f"scan_in[{chain}]")
    port = find(f"scan_out[{chain}]")
    flops = []
    inversion = 0
    while True:
        found = reached(net, port)
        if len(found) != 1:
            where = flops[-1] if flops else f"scan_in[{chain}]"
            fail(f"chain {chain} forks or stops after {where} ({len(found)} successors)")
        flop, step_inversion = found[0]
        inversion ^= step_inversion
        if flop is None:
            break
        if flop in on_chain:
            fail(f"chain {chain} meets {flop} a second time")
        on_chain.add(flop)
        flops.append(flop)
        pins = instances[flop][1]
        if "QN" in pins:
            inversion ^= 1
            net = pins["QN"]
        elif "Q" in pins:
            net = pins["Q"]
        else:
            fail(f"{flop} drives nothing")
    if not flops:
        fail(f"chain {chain} holds no flop")
    chains.append((len(flops), inversion))

for chain, (length, inversion) in enumerate(chains):
    print(f"chain {chain:2d}: {length:6d} flops, {'inverted' if inversion else 'same'}")
off_chain = scan_flops - on_chain
if off_chain:
    fail(f"{len(off_chain)} scan flops on no chain, e.g. {sorted(off_chain)[0]}")
print(f"{len(scan_flops)} scan flops, all on chains")

# the scan stage's own account of its chains
if args.report:
    with open(args.report) as file:
        lines = re.findall(r"^chain (\d+): (\d+) flops, .* (inverted|same)$", file.read(), flags=re.M)
    if len(lines) != CHAINS:
        fail(f"{args.report} lists {len(lines)} chains")
    for chain, length, _ in lines:
        if chains[int(chain)][0] != int(length):
            fail(f"chain {chain}: report {length} flops, netlist {chains[int(chain)][0]}")

with open(args.plusargs, "w") as file:
    for chain, (length, inversion) in enumerate(chains):
        file.write(f"+chain_length_{chain}={length} +chain_inverted_{chain}={inversion}\n")
