#!/usr/bin/env python3
import argparse
import collections
import re
import sys

LIMIT_PCT = 35.0
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--limit", type=float, default=LIMIT_PCT)
args = parser.parse_args()

with open(args.netlist) as file:
    text = re.sub(r"/\*.*?\*/", "", file.read(), flags=re.S)
text = re.sub(r"//[^\n]*", "", text)

# instance statements: master, name, opening parenthesis
instance = re.compile(r"(?:^|;)\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)
counts = collections.Counter()
others = collections.Counter()
modules = 0
for match in instance.finditer(text):
    master = match.group(1)
    if master in KEYWORDS:
        continue
    cell = re.fullmatch(r"\w+_ASAP7_75t_(\w+)", master)
    if cell is None:
        others[master] += 1
    elif PHYSICAL.match(master):
        others["physical cells"] += 1
    elif cell.group(1) in FLAVORS:
        counts[FLAVORS[cell.group(1)]] += 1
    else:
        sys.exit(f"slvt_share: unknown threshold flavor in {master}")
modules = len(re.findall(r"^\s*module\b", text, flags=re.M))

if modules != 1:
    sys.exit(f"slvt_share: expected one flat module in {args.netlist}, found {modules}")
total = sum(counts.values())
if total == 0:
    sys.exit(f"slvt_share: no standard cells found in {args.netlist}")

for flavor in ("RVT", "LVT", "SLVT", "SRAM"):
    print(f"{flavor:5} {counts[flavor]:8d} {100.0 * counts[flavor] / total:6.2f}%")
print(f"cells {total:8d}")
for master, count in sorted(others.items()):
    print(f"not counted: {count} {master}")

share = 100.0 * counts["SLVT"] / total
print(f"FIGURE slvt_share_pct {share:.2f}")
if share > args.limit:
    print(f"SLVT FAIL: {share:.2f}% of cells, limit {args.limit}%")
    sys.exit(1)
print(f"SLVT PASS: {share:.2f}% of cells, limit {args.limit}%")
