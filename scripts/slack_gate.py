#!/usr/bin/env python3
"""Fails on negative setup or hold slack of the flow that signoff/pending does not list.

The items are the project's own keys: sign-off times the same database apart and has its own rows.
"""
import fnmatch
import sys

report, pending = sys.argv[1], sys.argv[2]

figures = {}
with open(report) as handle:
    for line in handle:
        words = line.split()
        if len(words) != 2:
            sys.exit(f"slack gate: unreadable line in {report}: {line.strip()}")
        figures[words[0]] = float(words[1])

keys = []
with open(pending) as handle:
    for line in handle:
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])

# FIGURES TO PENDING ITEMS
items = {
    "setup_ss_wns_ps": "flow_setup_SS",
    "hold_ss_wns_ps": "flow_hold_SS",
    "hold_ff_wns_ps": "flow_hold_FF",
}
missing = [name for name in items if name not in figures]
if missing:
    sys.exit(f"slack gate: {report} lacks {', '.join(missing)}")

failed = 0
for name, item in items.items():
    value = figures[name]
    listed = any(fnmatch.fnmatchcase(item, key) for key in keys)
    if value < 0 and not listed:
        print(f"slack gate: {name} {value} ps is negative and {item} is not pending")
        failed = 1
    else:
        state = "pending" if value < 0 else "met"
        print(f"slack gate: {name} {value} ps, {state}")
sys.exit(failed)
