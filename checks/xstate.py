#!/usr/bin/env python3
# ----------------------------------------------------------------------
# xstate.py    Four-state simulation of the RTL through reset
# ----------------------------------------------------------------------

import argparse
import json
import os
import sys

from simulation import ROOT, design_models, run


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json", help="design file of the RTL and its SRAMs")
    parser.add_argument("--rtl-root", default=ROOT)
    parser.add_argument("--reset-ns", type=float, default=600.0)
    parser.add_argument("--ring-lead-ns", type=float, default=0.0,
                        help="ring released this long before the others, after them if negative")
    parser.add_argument("--polarity-ns", type=float, default=600.0,
                        help="lane words watched from this long after the last release")
    parser.add_argument("--work", default="build/netcheck/xstate")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    with open(os.path.join(ROOT, args.design)) as handle:
        design = json.load(handle)
    rtl_root = os.path.abspath(args.rtl_root)

    sources = design_models(design) + [os.path.join(rtl_root, path) for path in design["files"]]
    sources.append(os.path.join(ROOT, "tests", "xstate", "xstate_tb.sv"))
    plusargs = [f"+reset_ns={args.reset_ns}", f"+ring_lead_ns={args.ring_lead_ns}",
                f"+polarity_ns={args.polarity_ns}"]
    return run("xstate", "xstate_tb", sources, plusargs, args.work, args.timeout,
               ["lnk_stop_ack", "ring_out", "lane_word", "scan_out"])


if __name__ == "__main__":
    sys.exit(main())
