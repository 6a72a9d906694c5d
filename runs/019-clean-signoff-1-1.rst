..
   ----------------------------------------------------------------------
   019-clean-signoff-1-1.rst    Clean sign-off of 1.0 and the ECO
   ----------------------------------------------------------------------

Run 019: make signoff of both releases from a clean checkout
============================================================

Commit ``14a4742`` was cloned into a new folder beside the project, so that
the lock check compares it with the locked files, with ``build/`` a link to
an empty cache folder, and ``make signoff`` ran there. It built the 1.0
layout from synthesis, ran the sign-off command on it and the project's own
checks, then built the ECO from that layout and sign-off's extraction of it,
and ran the ECO's configuration and the own checks on the ECO's layout.

The 1.0 layout came out byte-identical to the one that release 1.0 signed
off, and the ECO's to the one that run 018 recorded:

============  ================================================================
Layout        Final DEF sha256
============  ================================================================
1.0           ``bbb0d8897885eca41cfb9af7a8b047bec73774b6c0eaeed86c7779bf49e1e991``
1.1 (ECO)     ``b29fe6511767de7a955125004daa737ac2e8541c4640c71ca6602e2b0a7955c0``
============  ================================================================

The verdicts of the two configurations::

    signoff run signoff/slvsec_tx.toml -j 8
    PASS  lock         2 of 2 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS slvsec_tx: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/slvsec_tx-lane_invert.toml -j 8
    PASS  lock         1 of 1 items passed
    PASS  frozen       6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS slvsec_tx-lane_invert: 31 passed; not applicable: rebuilt, levels, faults

Every own check passed on both layouts: clock trees 36 of 36, recovery and
removal 18 of 18, no TopMetal2 3 of 3, floorplan 74 of 74, scan shift 8 of
8, the four-state reset simulation 6 of 6, the drop with the straps fed at
their ends 5 of 5 (worst 0.743% on VSS in 1.1), and the strict antenna deck
3 of 3 with no marker. The make run ended with no failed target.

The ECO's release bars were also run on the layout of run 018, in an output
folder of their own, and passed with its recorded figures::

    signoff run signoff/slvsec_tx-lane_invert.toml --release -j 6
    PASS  record       19 of 19 items passed
    SIGNOFF PASS slvsec_tx-lane_invert: 31 passed; not applicable: rebuilt, levels, faults

The run took 79 minutes of wall time, with the release run above on the
machine for its first 25 minutes. Most of it is the 1.0 sign-off, whose bench compiles one
large generated file several times (about ten minutes each); the ECO's
bench, which runs each test in a process of its own, compiles in under two
minutes.
