#!/usr/bin/env python3
# ----------------------------------------------------------------------
# start_extraction.py    Sign-off extraction of the ECO's start
# ----------------------------------------------------------------------
"""Fails unless sign-off judged exactly this start DEF and left its
extraction of every corner beside its report."""

import argparse
import hashlib
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report.json of the start's sign-off run")
    parser.add_argument("--def", dest="def_file", required=True, help="the start's DEF")
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    args = parser.parse_args()

    if not os.path.exists(args.report):
        sys.exit("no sign-off report %s: run sign-off on the 1.0 layout first" % args.report)
    report = json.load(open(args.report))
    digest = hashlib.sha256(open(args.def_file, "rb").read()).hexdigest()
    judged = {path: value for path, value in report.get("inputs", {}).items() if path.endswith(".def")}
    if digest not in judged.values():
        sys.exit("sign-off report %s judged %s, not %s (sha256 %s)" % (
            args.report, ", ".join("%s %s" % (p, v[:12]) for p, v in judged.items()) or "no DEF",
            args.def_file, digest[:12]))

    folder = os.path.join(os.path.dirname(args.report), "parasitics")
    for corner in args.corners:
        files = [f for f in os.listdir(folder) if f.startswith(corner + "_") and f.endswith(".spef")] \
            if os.path.isdir(folder) else []
        if len(files) != 1:
            sys.exit("expected one %s_*.spef in %s, found %d" % (corner, folder, len(files)))
    print("start extraction: %s judged %s (sha256 %s)" % (args.report, args.def_file, digest[:12]))


if __name__ == "__main__":
    main()
