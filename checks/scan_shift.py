#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_shift.py    Scan shift simulation of the placed netlist
# ----------------------------------------------------------------------

import argparse
import json
import os
import re
import sys

from simulation import ROOT, design_models, run

CHAINS = 8
SPARE_PREFIX = "spare_"


def chain_lengths(report):
    lengths = {}
    with open(report) as lines:
        for line in lines:
            match = re.match(r"^chain\s+(\d+)\s+\S+\s+(\d+)\s+flops", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    if sorted(lengths) != list(range(CHAINS)):
        sys.exit(f"scan_shift: {report} lists chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json", help="design file that names the SRAMs")
    parser.add_argument("--netlist", default="build/netcheck/placed/slvsec_tx.v")
    parser.add_argument("--chains", default="build/flow/place/scan_chains.rpt")
    parser.add_argument("--work", default="build/netcheck/scan")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    for path in (args.chains, args.netlist):
        if not os.path.isfile(path):
            sys.exit(f"scan_shift: missing {path}")
    lengths = chain_lengths(args.chains)

    # spare flops are on no chain
    with open(args.netlist) as netlist:
        names = re.findall(r"^\s*sg13g2_sdf\w+\s+\\?(\S+)", netlist.read(), re.M)
    spares = sum(1 for name in names if name.startswith(SPARE_PREFIX))
    scan_flops = len(names) - spares
    print(f"scan_shift: {spares} spare flops left out")
    if scan_flops != sum(lengths.values()):
        print(f"scan_shift: the netlist has {scan_flops} scan flops, the chains {sum(lengths.values())}")
        print("0 passed, 1 failed")
        return 1

    with open(os.path.join(ROOT, args.design)) as handle:
        models = design_models(json.load(handle))
    sources = models + [os.path.abspath(args.netlist),
                        os.path.join(ROOT, "tests", "scan", "scan_shift_tb.sv")]
    plusargs = [f"+length{c}={lengths[c]}" for c in range(CHAINS)]
    return run("scan_shift", "scan_shift_tb", sources, plusargs, args.work, args.timeout, ["chain "])


if __name__ == "__main__":
    sys.exit(main())
