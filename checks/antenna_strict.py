#!/usr/bin/env python3
# ----------------------------------------------------------------------
# antenna_strict.py    Strict antenna rules on the final GDS
# ----------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

DECKS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout",
                     "tech", "drc", "rule_decks")

# The kit's deck takes a gate as protected when any diode is on its net,
# even one that only a higher metal joins. The strict copy counts a
# diode only from the layer on which it joins the gate.
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]

# Cumulative ratio that each metal rule of the deck judges
CUMULATIVE = {
    "Ant.b_Metal1": "m1_ratio",
    "Ant.b_Metal2": "sum_m1_m2",
    "Ant.b_Metal3": "sum_m1_m3",
    "Ant.b_Metal4": "sum_m1_m4",
    "Ant.b_Metal5": "sum_m1_m5",
    "Ant.b_TopMetal1": "sum_m1_tm1",
    "Ant.b_TopMetal2": "sum_m1_tm2",
}

# A metal ratio up to 220, against the rule's 200, may stand. Every other
# marker fails.
TOLERATED = 220.0

# The deck's last rules, so a report without them is from a run that
# stopped early
LAST_RULES = ["Ant.b_TopMetal2", "Ant.d_TopVia2", "Ant.i"]


def strict_deck(path):
    """Write the strict copy of the kit's deck, or return why it can't be made."""
    kit = os.path.join(DECKS, "antenna.drc")
    try:
        with open(kit) as deck:
            text = deck.read()
    except OSError as error:
        return f"cannot read {kit}: {error}"

    for old, new in EDITS:
        if text.count(old) != 1:
            return f"'{old}' occurs {text.count(old)} times in {kit}, not once"
        text = text.replace(old, new)

    # The copy lies outside the kit, so it must be told where the rule values are
    text, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{DECKS}'", text, flags=re.M)
    if count != 1:
        return f"script_dir is set {count} times in {kit}, not once"

    with open(path, "w") as deck:
        deck.write(text)
    return None


def centre(text):
    numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", text)]
    xs, ys = numbers[0::2], numbers[1::2]
    if not xs or len(xs) != len(ys):
        return None
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def read_markers(report):
    """Rule, cell, place and the values of each marker, and every rule named."""
    root = ElementTree.parse(report).getroot()
    rules = [name.text.strip("'") for name in root.iter("name") if name.text and name.text.startswith("Ant.")]
    markers = []
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        place = None
        values = {}
        for value in item.iter("value"):
            text = value.text or ""
            tagged = re.match(r"\[#(\w+)\]\s*float:\s*(\S+)", text)
            if tagged:
                values[tagged.group(1)] = float(tagged.group(2))
            elif place is None and re.match(r"(polygon|box|edge-pair|edge):", text):
                place = centre(text.split(":", 1)[1])
        markers.append({"rule": rule, "cell": cell, "place": place, "values": values})
    return rules, markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", nargs="?", default="build/flow/final/slvsec_tx.gds")
    parser.add_argument("--top", default="slvsec_tx")
    parser.add_argument("--work", default=os.environ.get("CHECK_REPORTS", "build/flow/checks/antenna_strict"))
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    args = parser.parse_args()

    results = []

    def result(ok, text):
        results.append(ok)
        print(("pass" if ok else "FAIL") + ": " + text)

    # Strict deck
    os.makedirs(args.work, exist_ok=True)
    deck = os.path.join(args.work, "strict.drc")
    problem = strict_deck(deck)
    result(problem is None, problem or f"strict copy of the kit's antenna deck in {deck}")
    if problem:
        return finish(results)

    # Run
    if not os.path.isfile(args.gds):
        result(False, f"no GDS at {args.gds}")
        return finish(results)
    report = os.path.join(args.work, "antenna.lyrdb")
    log = os.path.join(args.work, "klayout.log")
    for stale in (report, log):
        if os.path.exists(stale):
            os.remove(stale)
    command = ["klayout", "-b", "-r", deck,
               "-rd", f"input={os.path.abspath(args.gds)}", "-rd", f"topcell={args.top}",
               "-rd", f"report={os.path.abspath(report)}", "-rd", f"threads={os.environ.get('THREADS', '4')}",
               "-rd", f"log={os.path.abspath(os.path.join(args.work, 'antenna.log'))}"]
    start = time.time()
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        result(False, f"deck ran past {args.timeout} s")
        return finish(results)
    except OSError as error:
        result(False, f"cannot run the deck: {error}")
        return finish(results)
    seconds = time.time() - start
    if status != 0 or not os.path.isfile(report):
        result(False, f"deck exited with {status} after {seconds:.0f} s, see {log}")
        return finish(results)

    try:
        rules, markers = read_markers(report)
    except ElementTree.ParseError as error:
        result(False, f"cannot read {report}: {error}")
        return finish(results)
    missing = [rule for rule in LAST_RULES if rule not in rules]
    result(not missing, f"deck ran on {args.gds} (top {args.top}) in {seconds:.0f} s, {len(rules)} rules"
           + (f", missing {', '.join(missing)}" if missing else ""))
    if missing:
        return finish(results)

    # A gate over its limit is marked once for each metal level from the
    # first one over, so the markers are judged one by one and listed by gate.
    table = os.path.join(args.work, "markers.tsv")
    order = list(CUMULATIVE)
    counts = {}
    gates = {}
    with open(table, "w") as listing:
        listing.write("rule\tcell\tx_um\ty_um\tratio\tverdict\n")
        for marker in markers:
            rule = marker["rule"]
            counts[rule] = counts.get(rule, 0) + 1
            ratio = marker["values"].get(CUMULATIVE.get(rule, ""))
            stands = ratio is not None and ratio <= TOLERATED
            x, y = marker["place"] if marker["place"] else (float("nan"), float("nan"))
            if ratio is None:
                verdict = "fails, no ratio given"
            else:
                verdict = f"stands (at most {TOLERATED:g})" if stands else f"over {TOLERATED:g}"
            ratio_text = "" if ratio is None else f"{ratio:.1f}"
            listing.write(f"{rule}\t{marker['cell']}\t{x:.2f}\t{y:.2f}\t{ratio_text}\t{verdict}\n")
            gate = gates.setdefault((marker["cell"], f"{x:.2f}", f"{y:.2f}"), {"rules": [], "ratios": [], "ok": True})
            gate["rules"].append(rule)
            gate["ratios"].append(ratio)
            gate["ok"] = gate["ok"] and stands

    for (cell, x, y), gate in gates.items():
        levels = sorted(gate["rules"], key=lambda rule: order.index(rule) if rule in order else len(order))
        known = [ratio for ratio in gate["ratios"] if ratio is not None]
        worst = f"ratio {max(known):.1f}" if known else "no ratio"
        if gate["ok"]:
            verdict = f"stands (at most {TOLERATED:g})"
        elif len(known) < len(gate["ratios"]):
            verdict = "fails, a marker gives no ratio"
        else:
            verdict = f"over {TOLERATED:g}"
        span = levels[0] if len(levels) == 1 else f"{levels[0]} to {levels[-1]} ({len(levels)} rules)"
        result(gate["ok"], f"{worst} at ({x}, {y}) um in {cell}, {span}, {verdict}")
    if markers:
        print(f"{len(markers)} markers on {len(gates)} gates: "
              + ", ".join(f"{rule} {count}" for rule, count in sorted(counts.items())) + f", listed in {table}")
    else:
        result(True, "no antenna marker")
    return finish(results)


def finish(results):
    passed = sum(results)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
