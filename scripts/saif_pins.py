#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("saif", help="net activity of the design's own scope")
parser.add_argument("output", help="the same activity on every cell pin")
parser.add_argument("--window", nargs=2, type=int, metavar=("FROM_PS", "TO_PS"))
args = parser.parse_args()


def fail(text):
    sys.exit(f"saif_pins: {text}")


def plain(name):
    return name.strip().lstrip("\\").strip()


# The timer's SAIF reader takes the flat names as they are, with the brackets escaped.
def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


# cell pins by net, from the netlist
with open(args.netlist) as file:
    text = re.sub(r"/\*.*?\*/", "", file.read(), flags=re.S)
text = re.sub(r"//[^\n]*", "", text)
statement = re.compile(r"(?:^|(?<=;))\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S)
connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
alias = dict((plain(left), plain(right)) for left, right in
             re.findall(r"\bassign\s+(\\\S+\s|[\w$\[\]]+)\s*=\s*(\\\S+\s|[\w$\[\]]+)\s*;", text))
cells = []
for master, name, body in re.findall(statement, text):
    if master in ("module", "input", "output", "inout", "wire", "assign"):
        continue
    pins = []
    for pin, net in connection.findall(body):
        if net.startswith("{"):
            bits = [plain(bit) for bit in re.findall(r"\\\S+\s|[^,{}\s]+", net)]
            pins += [(f"{pin}\\[{len(bits) - 1 - index}\\]", bit) for index, bit in enumerate(bits)]
        elif re.fullmatch(r"\\\S+\s|[\w$\[\]]+", net):
            pins.append((pin, plain(net)))
    cells.append((plain(name), pins))
if not cells:
    fail(f"no cells in {args.netlist}")

# net activity: the first NET block of the innermost named scope
with open(args.saif) as file:
    saif = file.read()
header = re.search(r"\(TIMESCALE [^)]*\)\s*\(DURATION \d+\)", saif)
scopes = re.findall(r"\(INSTANCE (\S+)\s*\(INSTANCE (\S+)\s*\(NET\s*(.*?)\n\)", saif, flags=re.S)
if header is None or not scopes:
    fail(f"cannot read {args.saif}")
timescale, duration = re.fullmatch(r"\(TIMESCALE ([^)]*)\)\s*\(DURATION (\d+)\)", header.group(0)).groups()
# A run cut off at the window's end records up to its last event, which lies less than a clock
# phase earlier, so the duration may fall short by that much and no more.
window = args.window[1] - args.window[0] if args.window else None
if window is not None and (timescale != "1 ps" or not window - 1000 < int(duration) <= window):
    fail(f"{args.saif} covers {duration} x {timescale}, not the window {args.window[0]} to {args.window[1]} ps")
outer, inner, body = scopes[0]
activity = {}
for name, values in re.findall(r"^\((\S+) (\(T0 .*?)\)$", body, flags=re.M):
    activity[plain(name.replace("\\", ""))] = values
if not activity:
    fail(f"no nets in {args.saif}")


def find(net):
    seen = 0
    while net not in activity and net in alias and seen < 100:
        net = alias[net]
        seen += 1
    return activity.get(net)


annotated = 0
missing = 0
with open(args.output, "w") as file:
    file.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n{header.group(0)}\n')
    file.write(f"(INSTANCE {outer}\n(INSTANCE {inner}\n(NET\n{body}\n)\n")
    for name, pins in cells:
        entries = []
        for pin, net in pins:
            values = find(net)
            if values is None:
                missing += 1
                continue
            entries.append(f"({pin} {values})")
        annotated += len(entries)
        if entries:
            file.write(f"(INSTANCE {escaped(name)}\n(NET\n" + "\n".join(entries) + "\n)\n)\n")
    file.write(")\n)\n)\n")

print(f"{len(cells)} cells, {annotated} pins with activity, {missing} pins on nets without one")
if missing > 0.05 * (annotated + missing):
    fail(f"{missing} of {annotated + missing} cell pins lie on nets that the simulation did not record")
