#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a flat netlist for the equivalence check.")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--top", required=True)
parser.add_argument("--remove-output", action="append", default=[], dest="outputs")
parser.add_argument("--physical", default=r"(TAPCELL|FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_(R|L|SL)")
arguments = parser.parse_args()

removed = set(arguments.outputs)
physical = re.compile(r"\s*(%s)\s+\S+\s*\(\s*\)\s*;\s*$" % arguments.physical)
output_declaration = re.compile(r"\s*output\s+(\[\d+:\d+\]\s+)?(\w+)\s*;\s*$")
header_start = re.compile(r"\s*module\s+%s\b" % re.escape(arguments.top))

in_top = False
in_header = False
found = set()
dropped = 0

with open(arguments.netlist) as source, open(arguments.output, "w") as target:
    for line in source:

        # port list of the top
        if not in_top and header_start.match(line):
            in_top = True
            in_header = True
        if in_header:
            kept = line
            for name in re.split(r"[(),;\s]+", line):
                if name in removed:
                    kept = re.sub(r"\b%s\b\s*,?" % re.escape(name), "", kept)
            if ");" in line:
                in_header = False
                kept = re.sub(r",(\s*)\);", r"\1);", kept)
            target.write(kept)
            continue

        # removed outputs become internal nets
        if in_top:
            match = output_declaration.match(line)
            if match and match.group(2) in removed:
                target.write(" wire %s%s;\n" % (match.group(1) or "", match.group(2)))
                found.add(match.group(2))
                continue
            if line.strip() == "endmodule":
                in_top = False

        # fill, decap and tap cells carry no logic and have no timing view
        if physical.match(line):
            dropped += 1
            continue

        target.write(line)

missing = removed - found
if missing:
    sys.exit("no output %s in the top %s of %s" % (", ".join(sorted(missing)), arguments.top, arguments.netlist))
print("removed outputs %s, dropped %d physical cells" % (", ".join(sorted(found)), dropped))
