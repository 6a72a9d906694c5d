#!/usr/bin/env python3
# ----------------------------------------------------------------------
# extracted_layout.py    The DEF that a sign-off run extracted
# ----------------------------------------------------------------------

import argparse
import hashlib
import json
import os
import re
import sys
from pathlib import Path

SETTING = re.compile(r'^set ::so::(\w+) "([^"]*)"$', re.M)


class RunError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def settings(script):
    if not script.is_file():
        raise RunError(f"no script {script}")
    found = {}
    for name, value in SETTING.findall(script.read_text()):
        if name in found:
            raise RunError(f"{script} sets ::so::{name} twice")
        found[name] = value
    return found


# The run's layout step reads the DEF and writes the database that every
# extraction script of the run reads. The report lists inputs by their
# path from the project's root, and the layout step names its DEF by an
# absolute path, so the longest listed path that ends it is the DEF's.
def extracted_layout(run):
    layout_script = run / "layout" / "export.tcl"
    layout = settings(layout_script)
    if layout.get("odb"):
        raise RunError(f"{layout_script} reads the database {layout['odb']}, not a DEF")
    source = layout.get("def")
    if not source:
        raise RunError(f"{layout_script} names no DEF")

    database = os.path.realpath(run / "layout" / "final.odb")
    scripts = sorted((run / "parasitics").glob("*.tcl"))
    if not scripts:
        raise RunError(f"no extraction script in {run / 'parasitics'}")
    for script in scripts:
        read = settings(script).get("odb", "")
        if not read or os.path.realpath(read) != database:
            raise RunError(f"{script} extracts {read or 'no database'}, not the run's own layout {database}")

    report = run / "report.json"
    try:
        with open(report) as handle:
            inputs = json.load(handle).get("inputs")
    except (OSError, ValueError, AttributeError) as error:
        raise RunError(f"sign-off report {report} unread: {error}")
    if not isinstance(inputs, dict):
        raise RunError(f"sign-off report {report} has no inputs section")
    keys = [key for key in inputs if source == key or source.endswith("/" + key)]
    if not keys:
        raise RunError(f"sign-off report {report} lists no sha256 for the run's layout {source}")
    key = max(keys, key=len)
    if not isinstance(inputs[key], str):
        raise RunError(f"sign-off report {report} lists {key} with no sha256")
    return key, inputs[key], inputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, type=Path, help="sign-off run folder")
    parser.add_argument("--def", dest="def_file", required=True, help="the checked DEF")
    args = parser.parse_args()

    try:
        digest = sha256(args.def_file)
        key, listed, inputs = extracted_layout(args.run)
    except (OSError, RunError) as error:
        print(error)
        return 1

    if listed == digest:
        print(f"sign-off run {args.run} extracted {key} (sha256 {listed[:12]}), the checked DEF {args.def_file}")
        return 0
    others = sorted(path for path, value in inputs.items() if value == digest)
    elsewhere = f", and lists the checked DEF as another input ({', '.join(others)})" if others else ""
    print(f"sign-off run {args.run} extracted {key} (sha256 {listed[:12]}), not the checked DEF "
          f"{args.def_file} (sha256 {digest[:12]}){elsewhere}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
