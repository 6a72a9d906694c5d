#!/usr/bin/env python3
# ----------------------------------------------------------------------
# open_nets.py    Nets that sign-off's extraction read as open
# ----------------------------------------------------------------------
"""Prints the nets of the parasitics check's failures, one a line, and
exits 1 unless every failed item is of loaded nets without parasitics."""

import re
import sys

FAILED = re.compile(r"^\s+fail (\S+): \d+ of \d+ loaded nets have no or partial parasitics \(unrouted or open\?\): (.+)$")

nets = set()
other = []
verdict = ""
for line in open(sys.argv[1]):
    match = FAILED.match(line)
    if match:
        nets.update(match.group(2).replace(",", " ").split())
    elif re.match(r"^\s+fail ", line) or re.match(r"^FAIL\s+(?!parasitics\s)\S", line):
        other.append(line.rstrip())
    if line.startswith("SIGNOFF "):
        verdict = line
if other or not nets or "failed: parasitics;" not in verdict:
    for line in other:
        print(line, file=sys.stderr)
    sys.exit(1)
for net in sorted(nets):
    print(net)
