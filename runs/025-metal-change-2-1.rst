..
   ----------------------------------------------------------------------
   025-metal-change-2-1.rst    Release 2.1 as a metal change on 2.0
   ----------------------------------------------------------------------

Run 025: release 2.1, a metal change on the 2.0 layout
=======================================================

Release 2.1 holds the clock stop acknowledge while a line is being written,
so that a stop request at a line's commit no longer holds the line over the
stop (design review T1), pushes every ``CONFIG`` field on the ring's first
edge after its reset, so that the lanes' polarity follows ``CONFIG`` in any
order of the resets' releases, and sets the ``ID`` version to 0x05. It is
the routed 2.0 layout changed in metal and vias alone.

Releases rebuilt
----------------

The five released designs were first built again from their own commits in
this job, each to the DEF that its sign-off judged (``flow/release_build.sh``,
logs in ``build/logs/release-*.log``):

=======  ========  ======================================================================
Release  Commit    Final DEF, sha256
=======  ========  ======================================================================
1.0      a9383dd   ``bbb0d8897885eca41cfb9af7a8b047bec73774b6c0eaeed86c7779bf49e1e991``
1.1      14a4742   ``b29fe6511767de7a955125004daa737ac2e8541c4640c71ca6602e2b0a7955c0``
1.2      3990117   ``a3f16d0331f83e82959100557924c1b97ab27be9cf55a7330841b23bffefb658``
1.3      dc48d33   ``e8ed7990c1063463fd830b33848a74571f35be75c6180100991fbdb1aa979b05``
2.0      68f7bf7   ``ec5d29d56d24513ca0cb4342541d5a8591021c520a9db316bc8fcd8f3540b5e0``
=======  ========  ======================================================================

The change starts from the 2.0 DEF so rebuilt, and ``eco/metal.tcl`` stops on
any other. Its layout has DEF sha256 ``2626c5340d92842a``. ``make
handoff-2.0`` built 2.0's views at its commit, with sign-off's extraction at
140 MHz, and ``make handoff`` built 2.1's.

The change
----------

``eco/metal_patch.py`` reads the 2.0 final netlist and DEF, locates each
change by structure and checks it before any pin moves, and takes a spare
only where the spare check's pitch and unit counts still hold. Its report
(``build/metal/patch/patch.rpt``) gives 35 pin moves and 10 new nets::

    ack    spare_27_buf_0 (buf) repeats u_write_unit.line_writing over 534 um
    ack    spare_42_flop_0 holds u_read_handoff.u_line_writing_sync.stage1
    ack    spare_17_flop_0 holds u_read_handoff.u_line_writing_sync.stage2
    ack    spare_62_flop_0 holds u_read_handoff.line_writing_delay[0]
    ack    spare_57_flop_0 holds u_read_handoff.line_writing_delay[1]
    ack    _27488_/A1 from _04132_ to eco21_spare_61_mux2_0
    ring   spare_40_mux2_0 gives _19886_ & u_ring_ctrl.epoch_armed to _39289_, _39285_
    id     bit 8: spare_45_mux2_0 passes _00690_ or, with _00666_ high, a one
    hold   u_buffer.u_bank1_slice0.u_sram/A_DIN[3] (0.018 ns) from net8027 to net7654
    hold   u_buffer.u_bank1_slice0.u_sram/A_DIN[13] (0.044 ns) through spare_39_xor2_0
    hold   u_buffer.u_bank1_slice0.u_sram/A_DIN[14] (0.044 ns) through spare_39_buf_0

The four flops have their reset pins moved from the spare tie to tie-high
nets of the design, since the RTL's synchronizer and delay registers have no
reset. The spare multiplexers serve as AND and OR gates with an input tied to
the select. The hold figures are those of sign-off's extraction of 2.0,
which ``eco/hold_pins.tcl`` reads for every endpoint. The pin ``A_DIN[3]``
of ``u_bank1_slice0`` moves to the output of its bank 0 twin's delay cell,
the later copy of the same signal, and its own delay cell ``hold8086`` is
left with no load. Six write-data pins of slice 2 (0.033 to 0.044 ns) found
no spare in reach that could be taken without breaking the 250 um pitch of
its kind, and stay as they are.

The first script took a busy flop in the ``pix_clk`` domain for the
acknowledge. No ``pix_clk`` spare flop could go: the write unit has exactly
four in reach, and each of the others keeps some cell within the flop pitch.
The RTL was changed to take the existing ``line_writing`` register across
instead, with two delay registers on the ``lnk_clk`` side and the write
pointer's crossing bounded to 3.5 ns (Interface Specification, section 5).
The first route of that change read -0.072 ns of setup, on the new crossing
before it had its bound in the constraints.

``eco/metal.tcl`` routed the 35 touched nets in 17 s with no overflow and
no antenna net. The router keeps Metal5 as its top layer, and eight of the
long new nets use it, so the mask list is Metal1 to Metal5 and Via1 to Via4.
The changed cells and the spares are drawn in ``doc/metal_change.png``.

Sign-off
--------

Both grades' configurations passed with ``--record``, which wrote their rows
in ``runs/signoff.csv``::

    signoff run signoff/slvsec_tx-metal-140.toml --record -j 6
    PASS  frozen       9 of 9 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        18 of 18 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS slvsec_tx-metal-140: 30 passed; not applicable: rebuilt, levels, faults, record

    signoff run signoff/slvsec_tx-metal.toml --record -j 6
    SIGNOFF PASS slvsec_tx-metal: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check found the base layers, ports, pins, pin order, outline and
the layers TopVia1, TopMetal1, TopVia2 and TopMetal2 unchanged, 0 cells
added, removed, resized or moved, and 38 nets rerouted. Equivalence proved
the final netlist equal to the synthesis of the 2.1 RTL on all 3,849
registers.

The figures of 2.0 and 2.1 are given below, all by sign-off except the skew
and the ordering margin (own checks on the final layout).

=========================================  ===========  ===========  ===========  ===========
Figure                                     2.0, 140     2.1, 140     2.0, 115     2.1, 115
=========================================  ===========  ===========  ===========  ===========
Setup, func slow / fast (ns)               0.088        0.088        1.595        1.595
Setup, shift slow (ns, output)             18.835       18.835       18.835       18.835
Hold, slow / fast (ns)                     0.124/0.018  0.190/0.033  0.124/0.018  0.190/0.033
Lane word setup / hold (ns)                0.204/0.656  0.204/0.656  1.711/0.656  1.711/0.656
Recovery ``lnk`` / ``pix`` / ``ring``      3.392/7.836  3.384/7.836  4.899        4.891
(ns, slow)                                 /37.243      /37.243
Removal ``lnk`` / ``pix`` / ``ring``       0.525/0.363  0.526/0.363  same         same
(ns, fast)                                 /0.369       /0.369
Skew ``lnk`` / ``pix`` / ``ring`` (ns)     0.593/0.364  0.593/0.364  same layout  same layout
                                           /0.040       /0.040
Insertion delay, worst (ns)                2.161        2.161        same         same
Power, workload (mW)                       42.5         42.5         40.7         40.7
Drop along the straps / at their ends      0.080% /     0.080% /     0.075%       0.075%
                                           0.731-0.833  0.731-0.833
Drain, workload / stop at a commit         534 / 542    534 / 534    534 / 543    534 / 534
Stop ordering margin, slow (ns)            none         3.128        none         6.234
=========================================  ===========  ===========  ===========  ===========

The worst paths of each mode and corner at 140 MHz are the SRAM read path
(func slow setup 0.088 ns, ``u_bank1_slice1`` to ``capture_bank1_slice1[9]``),
the write pointer's crossing at typical and fast (2.589 and 2.938 ns, now
against its 3.5 ns bound), the lane words at the outputs (0.204 ns), and
hold on ``sram_data[77]`` into ``A_DIN[13]`` of slice 2 (0.190 ns slow, 0.033
ns fast, both modes). The worst reset path is ``u_lnk_reset_sync`` to
``g_lane[5].u_lane.step[1]``, 3.384 ns of recovery at 140 MHz. Through the
changed nets, on the change's own extraction (``build/metal/eco/
changed_paths.rpt``), the worst setup at the slow corner is 2.136 ns into
``stop_ack`` and 5.761 ns on the new crossing against its bound, and the
worst hold at the fast corner is 0.074 ns on ``A_DIN[14]`` of
``u_bank0_slice0``, whose net the hold repair touched.

Bench
-----

The stop at a commit, with a request at each offset from 8 edges before a
line's commit to 8 after in every run, failed on 2.0's RTL and passed on
2.1's, at both grades, 12 seeds each (``tests/stop_at_commit.py``)::

    2.0  115 MHz  seed 4  FAIL  drain 543  ack with a committed line unsent 4, with a line being written 5
    2.0  140 MHz  seeds 3, 4, 9  drain 542, 543, 543
    2.1  24 passed, 0 failed   drain 534   ack 542/543 edges after the request at offset -8, 3 when idle

The same passed on the synthesized netlist and the final netlist. The reset
order test passed on 2.1 in all ten cases, and failed on 2.0 with the ring
reset alone, the ring released last or in the middle, and all released
together in most runs. The mutants of the acknowledge's writing term and of
the push after a ring reset were each caught by their test at both grades.
The stop cases from the review (a late PHY, a stop while lines are written,
a request inside a frame, link resets around a commit) pass 64 of 64 runs
on 2.1.

Release bars and a clean checkout
---------------------------------

``--release`` passed at both grades on the same layout (SIGNOFF PASS, 31
passed each, record 22 of 22). ``make signoff`` from a clean clone placed
beside the project built 2.0 from its commit to its DEF, applied the change
to the same 2.1 DEF (``2626c5340d92842a``) and passed both configurations
and every own check, exit 0 in 62 minutes. A first clean run, of commit
``14d0750``, passed both configurations and stopped in ``bench-netlists``,
whose prerequisites named the netlist check folder before the Makefile had
set it; the variable now comes first. CI from a fresh clone with an empty
HOME passed 30 of 30 steps. Its first run failed two steps, the ring's unit
bench and the model comparison, which still expected ``ID`` 0x04 and no
push after a ring reset; their expectations now follow 2.1, and the unit
bench's ring reset during a push at slow destination clocks is the listed
miss ``make ring-reset-slow`` (design review U9).

What failed or went unchecked
-----------------------------

The first version of the bound in the stop cases left out a link reset's
release, and ``+test=stop_reset_window`` failed on every seed with lines
that a reset aborted (up to 560 edges from the commit, at most 536 from the
release). The Interface Specification now counts from that release too.

Hold at the fast corner stays under the flow's 0.05 ns margin on six pins
of slice 2 (0.033 ns). A ring reset that cuts a push to a slow or stopped
destination can leave the cut value (design review U9). The four spare flops are off the scan chains. Scan
patterns were not generated. The drop was not read with a die's own bumps.
