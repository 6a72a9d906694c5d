#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_tree_selftest.py    The clock tree check against other layouts' extractions
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

from extracted_layout import RunError, extracted_layout, sha256


class SelfTestError(Exception):
    pass


def set_value(text, name, value, script):
    text, count = re.subn(rf'^(set ::so::{name} ")[^"]*(")$', lambda match: match.group(1) + value + match.group(2),
                          text, flags=re.M)
    if count != 1:
        raise SelfTestError(f"{script} sets ::so::{name} {count} times")
    return text


# ----------------------------------------------------------------------------
# Run folders
# ----------------------------------------------------------------------------

# A copy of the good run, with its report, layout script and extraction
# scripts rewritten and its extracted wires linked. Each extraction script
# reads the copy's own database unless the case keeps the good run's.
def copy_run(good, folder, layout_def=None, listed=None, own_extraction=True, layout_script=True):
    if folder.exists():
        shutil.rmtree(folder)
    (folder / "layout").mkdir(parents=True)
    (folder / "parasitics").mkdir()

    report = json.loads((good / "report.json").read_text())
    report["inputs"].update(listed or {})
    (folder / "report.json").write_text(json.dumps(report, indent=2))

    if layout_script:
        script = good / "layout" / "export.tcl"
        text = script.read_text()
        if layout_def:
            text = set_value(text, "def", layout_def, script)
        (folder / "layout" / "export.tcl").write_text(text)

    database = str((folder / "layout" / "final.odb").resolve())
    for script in sorted((good / "parasitics").glob("*.tcl")):
        text = script.read_text()
        if own_extraction:
            text = set_value(text, "odb", database, script)
        (folder / "parasitics" / script.name).write_text(text)
    for spef in sorted((good / "parasitics").glob("*.spef")):
        (folder / "parasitics" / spef.name).symlink_to(spef.resolve())


def run_check(command, folder, def_file, timeout):
    environment = dict(os.environ, CHECK_PARASITICS=str(folder / "parasitics"), CHECK_DEF=def_file)
    environment.pop("CHECK_SCENE", None)
    try:
        result = subprocess.run(command + ["checks/clock_tree.tcl"], env=environment, capture_output=True,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, f"no result within {timeout} s"
    output = result.stdout + result.stderr
    (folder / "check.out").write_text(output)
    return result.returncode, output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, type=Path, help="sign-off run of the checked DEF")
    parser.add_argument("--def", dest="def_file", required=True, help="the checked DEF")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--layout", required=True, help="command that runs a layout script")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one run of the check")
    args = parser.parse_args()

    good = args.run.resolve()
    work = args.work
    work.mkdir(parents=True, exist_ok=True)
    command = shlex.split(args.layout)

    # Another layout, the checked DEF with one comment line more, stands
    # for a metal change started from the checked DEF.
    other = work / "other" / Path(args.def_file).name
    other.parent.mkdir(parents=True, exist_ok=True)
    with open(args.def_file) as source, open(other, "w") as target:
        target.write("# metal change\n")
        shutil.copyfileobj(source, target)
    other_listing = {os.path.relpath(other): sha256(other)}
    try:
        layout_key, listed, _ = extracted_layout(good)
    except RunError as error:
        print(f"FAIL  good run: {error}")
        return 1
    if listed != sha256(args.def_file):
        print(f"FAIL  good run: {good} extracted {layout_key} (sha256 {listed[:12]}), not {args.def_file}")
        return 1

    # Sign-off names the DEF by its path from the project's root made
    # absolute, with no link resolved, so the copies do the same.
    cases = [
        ("frozen_start", "checked DEF as the frozen start",
         dict(layout_def=os.path.abspath(other), listed=other_listing), "as another input"),
        ("other_content", "checked DEF's path with other content",
         dict(listed={layout_key: sha256(other)}), "not the checked DEF"),
        ("other_extraction", "extraction of another run's layout", dict(own_extraction=False),
         "not the run's own layout"),
        ("no_layout_script", "no layout script", dict(layout_script=False), "no script"),
    ]

    passed = failed = 0
    for case, name, options, expected in cases:
        folder = work / case
        try:
            copy_run(good, folder, **options)
        except (OSError, KeyError, ValueError, SelfTestError) as error:
            print(f"FAIL  {name}: run folder not built ({error})")
            failed += 1
            continue
        status, output = run_check(command, folder, args.def_file, args.timeout)
        lines = [line for line in output.splitlines() if line.startswith("FAIL layout: ")]
        caught = status == 1 and any(expected in line for line in lines)
        print(f"{'pass' if caught else 'FAIL'}  {name}: {'refused' if caught else f'not refused (exit {status})'}")
        for line in lines:
            print(f"      {line}")
        passed += caught
        failed += not caught

    # The undamaged copy must pass in full, so that each refusal above is
    # that of its damage.
    folder = work / "good"
    try:
        copy_run(good, folder)
    except (OSError, KeyError, ValueError, SelfTestError) as error:
        print(f"FAIL  good copy: run folder not built ({error})")
        return 1
    status, output = run_check(command, folder, args.def_file, args.timeout)
    lines = output.splitlines()
    accepted = [line for line in lines if line.startswith("layout: ")]
    totals = [line for line in lines if re.fullmatch(r"\d+ passed, \d+ failed", line)]
    ok = status == 0 and accepted and totals and totals[-1].endswith(" 0 failed")
    print(f"{'pass' if ok else 'FAIL'}  good copy: {'accepted' if ok else f'not accepted (exit {status})'}")
    for line in accepted + totals[-1:]:
        print(f"      {line}")
    passed += bool(ok)
    failed += not ok

    print(f"clock tree self-test: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
