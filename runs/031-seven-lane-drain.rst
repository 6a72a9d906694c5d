..
   ----------------------------------------------------------------------
   031-seven-lane-drain.rst    Drain at each reference point, 7 and 8 lanes
   ----------------------------------------------------------------------

Run 031: the drain from each point of the drain rule at 7 and 8 lanes
======================================================================

The Transmitter Specification, section 6.7, gave the seven-lane drain only
from the commit on an idle link (548 cycles at 2.3 Gb/s, run 030). The
drain rule of the Interface Specification, section 5, counts from the
latest of the commit, the first edge after ``lnk_stop_ack`` falls, the last
end code of the packet before and the first edge after ``lnk_rst_n`` rises,
or from its start for a line that a combined reset holds until ``pix_clk``
restarts. This run measures each of those on the RTL of commit ``3e661c3``
(release 2.5's RTL) at 7 and at 8 lanes and at both grades. It changes no
file of the design or of its tests.

1. Method
---------

The top-level bench was run with a copy of ``tb/slvsec_tx_tb.sv`` that adds
one ``$display`` after the call of ``check_stop_bound`` in the check of each
received line, printing the line's commit edge, the bench's
``lnk_release_edge``, the receiver's start code and last end code edges, the
last end code of the packet before, ``ack_fall_edge`` and ``capture``. The
copy was kept in the build cache only; no check of the bench was changed.
Sources were those of ``tests/line_drain.py`` (``RTL_CHECKS``, and
``BENCH_LANES=7`` for 7 lanes), run by ``bench_run`` of
``tests/stop_at_commit.py`` at the period of ``design.json`` (2.3 Gb/s) and
of ``design-140.json`` (2.8 Gb/s):

* seed 1: ``line_drain``, ``stop_late_phy``, ``stop_mid_frame``,
  ``stop_reset_window``, ``stop_during_lines``, ``modes``, ``resets``,
  ``link_reset_full_rate``, ``scan_capture``, ``workload``;
* seeds 1 to 3: ``reset_overlap`` with ``+cases=200`` and
  ``reset_overlap_release`` with ``+cases=90``.

That is 64 runs, each of which reached its verdict, and 7,425 received
lines. Each line's reference is the latest point of the rule, as
``check_stop_bound`` takes it. A line whose start code came more than 30
edges after the link release is a case with ``pix_clk`` stopped after its
release, and counts from its start. Drains are in ``lnk_clk`` edges as the
receiver takes the codes.

2. Packet length
----------------

From its start code to its last end code every packet took the same number
of edges in every run, at both grades:

==========  ==========  ==========
Format      7 lanes     8 lanes
==========  ==========  ==========
RAW12       540         525
RAW10       527         525
==========  ==========  ==========

3. Drain from each point
------------------------

Latest drain in edges, with the largest start code offset from the point in
brackets. The 2.8 Gb/s figures equal the 2.3 Gb/s ones except where given.

===================================  ==============  ==============  ==============  ==============
Point                                RAW12, 7 lanes  RAW10, 7 lanes  RAW12, 8 lanes  RAW10, 8 lanes
===================================  ==============  ==============  ==============  ==============
Commit                               549 (+9)        536 (+9)        534 (+9)        534 (+9)
First edge after the acknowledge     544 (+4)        \-              529 (+4)        \-
End code of the packet before        545 (+5)        532 (+5)        530 (+5)        530 (+5)
First edge after ``lnk_rst_n`` rose  553 (+13)       540 (+13);      538 (+13)       538 (+13)
                                                     541 (+14) at
                                                     2.8 Gb/s
Start, ``pix_clk`` stopped           540             527             525             525
Commit in capture                    \-              535 (+8)        \-              533 (+8)
===================================  ==============  ==============  ==============  ==============

The largest offsets after ``lnk_rst_n`` come from combined resets that keep
the line; a link reset alone gave +6, and +7 once at 2.8 Gb/s
(``stop_reset_window``). The capture runs took one RAW10 line each in
capture, and none of RAW12.

The stock bench was run too, at seed 1 with ``+verbose``, on
``line_drain``, ``stop_at_commit``, the four stop cases above, ``modes``,
``resets``, ``link_reset_full_rate``, ``reset_overlap`` (``+cases=200``)
and ``reset_overlap_release`` (``+cases=90``) at both lane counts and
grades, 44 runs. At 8 lanes every run passed. At 7 lanes the five stop
cases failed at both grades, each with drain faults only (limit 540), as
the seven-lane drain above implies, and ``line_drain`` failed at 2.8 Gb/s
on its seven-lane limit of 548 with 549 from the commit; the specification
gives 548 for 2.3 Gb/s, the grade at which ``make seven-lanes`` runs it.
The other tests, which do not bound the drain, passed at 7 lanes.

4. Bound
--------

By the steps of the Transmitter Specification, section 6.4, the start code
after a combined reset that keeps the line leaves at most 10 edges and
40 ns after the first edge that follows ``lnk_rst_n`` rising, and the PHY
takes it on the next edge: at most 15 edges after that edge at 2.3 Gb/s
(8.696 ns) and 16 at 2.8 Gb/s (7.143 ns). With the packet lengths above,
this gives 555 and 556 for RAW12 at 7 lanes and 542 and 543 for RAW10, which
the specification, section 6.7, states as 556 and 543. The other points
gave at most +9. At 8 lanes the same sum is 540 at 2.3 Gb/s and 541 at
2.8 Gb/s, one edge over the drain rule, against at most 538 measured here;
the specification, section 10.1, and the README list this as open.
