#!/usr/bin/env python3
"""Fails on a FAIL line of an own check's report that signoff/pending does not list, on a listed
check that passes, and on a report without its summary line. Rows of own checks carry the check's
name alone (no colon); those that start with FAMILY belong to this report.
"""
import re
import sys

report, pending, family = sys.argv[1], sys.argv[2], sys.argv[3]
with open(report) as handle:
    lines = handle.read().splitlines()
verdicts = {}
for line in lines:
    match = re.match(r"^(\S+)\s+(PASS|FAIL|N/A)\s", line)
    if match:
        verdicts[match.group(1)] = match.group(2)
summary = [line for line in lines if re.match(r"^\S+: \d+ passed, \d+ failed", line)]
if not summary or not verdicts:
    sys.exit(f"check gate: {report} has no verdicts or no summary line, so the check did not run")

listed = set()
with open(pending) as handle:
    for line in handle:
        words = line.split()
        if words and ":" not in words[0] and words[0].startswith(family):
            listed.add(words[0])

failed = 0
for name, verdict in verdicts.items():
    if verdict == "FAIL" and name not in listed:
        print(f"check gate: {name} fails and is not pending")
        failed = 1
    elif verdict == "FAIL":
        print(f"check gate: {name} fails, pending")
    elif name in listed and verdict == "PASS":
        print(f"check gate: {name} passes but is pending: remove the row")
        failed = 1
    else:
        print(f"check gate: {name} {verdict}")
for name in sorted(listed - set(verdicts)):
    print(f"check gate: {name} is pending but the report has no such check")
    failed = 1
sys.exit(failed)
