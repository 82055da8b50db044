#!/usr/bin/env python3
"""Fails on negative slack, router markers or unrouted nets of the last layout stage that
signoff/pending does not list (keys layout_setup, layout_hold, layout_drc, layout_unrouted)."""
import re
import sys

stage = sys.argv[1]
pending = set()
for line in open("signoff/pending"):
    words = line.split()
    if words and not words[0].startswith("#"):
        pending.add(words[0])


def figure(path, pattern):
    match = re.search(pattern, open(path).read(), re.M)
    if not match:
        sys.exit("error: no figure in %s" % path)
    return float(match.group(1))


drc = open("%s/drc.rpt" % stage).read()
found = {
    "layout_setup": figure("%s/setup.rpt" % stage, r"^worst slack max (\S+)"),
    "layout_hold": figure("%s/hold.rpt" % stage, r"^worst slack min (\S+)"),
    "layout_drc": -float(len(re.findall(r"violation type", drc, re.I))),
    "layout_unrouted": -figure("%s/unrouted.rpt" % stage, r"^unrouted nets (\d+)"),
}

failed = 0
for key, value in found.items():
    listed = key in pending
    state = "pass" if value >= 0 else ("listed" if listed else "FAIL")
    print("%-16s %10.1f  %s" % (key, abs(value) if key in ("layout_drc", "layout_unrouted") else value, state))
    if value < 0 and not listed:
        failed += 1
    if value >= 0 and listed:
        print("%s is listed in signoff/pending but passes: remove the row" % key)
        failed += 1
print("%d passed, %d failed" % (len(found) - failed, failed))
sys.exit(1 if failed else 0)
