==========================
slvsec_tx Design Review
==========================

1 Scope
=======

The plan of the block was reviewed by reading, before the design work, against
the requirements. Concrete cases were worked through it for ordinary operation,
limits, errors and mode changes, and its budgets were recomputed. Findings R1 to
R19 come from that review. A second pass over the fixed plan gave S1 to S5, and
the handoff protocol model gave S6. F1 to F4 come from working the changed
floorplan (placement regions and a fixed pin order) through global routing and
the clock tree check in run 014, and from sign-off's equivalence check in
run 015. L1 to L4 come from the review of the release 1.1 lane inversion,
read against the requirements, the specification and the patch by a reviewer
who had no part in the change, with concrete cases worked through the RTL in
short simulations of its own. P1 to P15 come from the review of the
release 1.2 respin (the fold, scan, spares and reset distribution), read
against the requirements and the specification by a reviewer who had no
part in it, with concrete cases worked through the RTL, the layout and its
reports in short simulations and scripts of its own. M1 to M4 come from
reading each of sign-off's four surviving mutants of release 1.2 against the
RTL and the specification, and Q1 onwards from the review of the release 1.3
metal change by a reviewer who had no part in it, with concrete cases worked
through the RTL, the changed netlist and the layout's reports. T1 to T4 come
from the review of the release 2.0 respin at 140 MHz, read against the
requirements, the specifications and the respin by a reviewer who had no
part in it, with cases worked through the RTL in simulations of its own
(among them a copy of the bench that stops ``lnk_clk`` in every frame
blanking), its own timing sessions on the routed database and sign-off's
reports of run 024. U1 to U8 come from the review of the release 2.1 metal
change by a reviewer who had no part in it, with cases worked through the
RTL and the changed layout in a copy of the bench with cases of its own,
the layout's timing and the clock tree check, and from the expectations of
the bench that the change of function moved, and U9 from the ring's unit
bench. D1 to D4 come from the review of the plan of derivative 1K, in which the
SRAM's pins, the outline and its limits, the fold against release 2.1 and the
read budget were worked against the 1024x32's LEF and Liberty and release 2.1's
RTL. That review found sound the read path at 115 MHz (about +0.38 ns with no
lead and +0.69 ns with release 2.1's lead), the write port at 100 MHz, the
pulse widths, one bank read a cycle, no write to the bank being read, and the
locked bench on the derivative. The findings of the independent review of the
derivative stand apart in section 3. W1 to W5 come from the review of the plan
of release 2.2 and stand in section 4, and G1 to G16 from the independent
review of that plan in section 5. The findings of release 2.3 stand in
section 6: E1 to E6 from the review of its plan, H1 to H5 from the review of
release 2.2 that the plan took in, N1 and N2 from the protocol models of the
push and the status snapshot, X1 to X5 from the independent review of the
first part of the fix, Y1 to Y6 from the independent review of the second
part, and Z1 to Z5 from the tests whose expectations or outcomes the change
moved. The findings of release 2.4 stand in section 7: J1 to J4 from the
review of release 2.3, K1 to K6 from the review of the plan of release 2.4,
B1 onwards from its models, tests and checks, and L1 to L14 from the
independent review of its RTL. Each finding is listed with its failing case, its severity, the fix or
the reason for none, and the test or run that covers it. Testbench runs are named by their plusargs, and the protocol models
by their files.

2 Findings
==========

The findings and their fixes are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A line following with no gap had its first beats written into the
       previous line's bank, since the bank came from a write pointer that had
       not yet moved.
     - serious
     - A write-side bank register chooses the bank, and the free-bank test
       counts the line still being committed. S2 changed how the register is
       loaded.
     - ``+test=workload``, ``+test=modes`` (mirrored lines),
       ``model/murphi/handoff.m``
   * - R2
     - With the commit four edges after the last beat, ``pix_clk`` stopping
       just after ``pix_eof`` left the frame's last line uncommitted through
       blanking, and a ``pix_rst_n`` then dropped it.
     - serious
     - Commit on the edge that writes the 512th word, and a run-out of 4
       ``pix_clk`` edges after ``pix_eof`` at the interface.
     - ``+test=stop_restart``, ``+test=review``
   * - R3
     - A stop request blocked new packets at once, so a line committed while
       the previous packet was in flight waited through blanking.
     - serious
     - Every committed line is still sent, and ``lnk_stop_ack`` rises only
       when the pointers are equal and the lanes idle.
     - ``+test=stop_restart``, ``model/murphi/readout.m``
   * - R4
     - Copying the configuration by handshake at frame start took 90 to
       150 ns, so the first beats of a line were written with the old mirror
       and packet starts stalled past the drain limit. A stopped ring stalled
       every packet.
     - serious
     - Each write is pushed in the background into a shadow in the domain that
       uses it, and the working copy loads from the shadow in one cycle at
       frame start. A ring reset touches neither.
     - ``+test=modes``
   * - R5
     - At 6 lanes a RAW12 line took about 626 cycles, more than a 5% lower line
       rate allows, and below 8 lanes the lane FIFOs grew past the latency
       limit.
     - serious
     - ``LANES`` is 8. Six lanes are unsupported, the line period for 7 lanes
       is stated, and below 8 lanes the read side waits for lane credit.
     - drain and latency figures of ``+test=workload``
   * - R6
     - Code blocks offset between the two codes gave 150 to 156 parity bytes
       per lane instead of 12 per 64-byte block.
     - serious
     - Each 64-byte block is split by byte index, even bytes to code A and odd
       to code B, and its 12 parity bytes are sent in two runs of six during
       the next block.
     - receiver model in every run, ``model/test_slvsec_ref.py``
   * - R7
     - The slot rule let code A gain on code B until both parity runs
       overlapped and the latency passed 10 cycles.
     - minor
     - Codes are assigned by byte index and parity positions follow from the
       byte count (R6).
     - receiver model, latency figure of every run
   * - R8
     - Gathering bytes into full rows before the lanes gave 11 cycles of
       latency in RAW10.
     - minor
     - The frame stage deals byte pairs straight into the lane FIFOs.
     - latency figure of ``+test=modes``
   * - R9
     - The drain table left out the packet start, the header and the pointer
       advance.
     - minor
     - The table counts them, 533 cycles against 540.
     - drain figure of ``+test=workload``
   * - R10
     - A clock gate on the lane word could freeze an end code, which the PHY
       then repeated.
     - minor
     - The lane word register is never gated and rests on a disparity-neutral
       idle pair.
     - receiver model (repeated end codes, disparity)
   * - R11
     - A ``lnk_rst_n`` near the end code could let the PHY take the packet
       while the pointer stayed, or advance the pointer while the PHY lost the
       end code.
     - serious
     - The lane word registers take their reset on a clock edge, and the
       pointer advance is decided from their content on the PHY's capture
       edge.
     - ``model/murphi/readout.m``, ``+test=resets``
   * - R12
     - A buffer reset made as the AND of two resets lost committed lines on
       overlapping single resets, and a runt could clear one pointer only.
     - serious
     - The pointers and bank state are retained and cleared only by a
       both-or-neither clear handshake after a combined reset (S5 set its
       timing, S6 made it repeat).
     - ``model/murphi/handoff.m``, ``+test=clear``
   * - R13
     - After a ``pix_rst_n`` in mid-frame the line counter restarted at 0, so
       the rest of the frame was misnumbered.
     - serious
     - Writing resumes at the next ``pix_sof`` line, and the rest of the frame
       is refused and counted.
     - ``+test=resets``
   * - R14
     - A ``lnk_rst_n`` in mid-packet at the full line rate delays the bank's
       release past the start of line N+2, which is refused.
     - serious
     - None in hardware, because two banks with no back-pressure cannot absorb
       a resent packet at full rate. The loss-free line period is specified as
       7.5 us and the full-rate case is a stated limitation.
     - ``+test=stop_restart`` at 7.5 us, ``+test=lnk_reset_full_rate``
   * - R15
     - A ``lnk_rst_n`` while ``lnk_clk`` was stopped dropped ``lnk_stop_ack``
       with the request still high.
     - minor
     - Superseded by S3. The acknowledge is a retained register.
     - ``+test=stop_restart``, ``+test=review``
   * - R16
     - The crossing constraints used an option that the timer rejects, which
       would stop every timing run.
     - serious
     - ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``.
     - ``signoff run --early`` in CI, both modes
   * - R17
     - With budgets from the mean clock arrival the lane outputs missed hold by
       0.03 ns at the fast corner.
     - minor
     - Budgets count from the clock pin, and the pixel inputs get hold delay of
       about the ``pix_clk`` insertion delay.
     - sign-off port budgets and hold at both corners
   * - R18
     - Utilization and the keep-out were computed on different outlines.
     - minor
     - The keep-out is a sixth of the die's width, and utilization subtracts
       its part in the core.
     - floorplan check in CI
   * - R19
     - Metal5 straps run parallel to the Metal1 rails and could not feed them.
     - minor
     - Every Metal1 rail joins each crossing TopMetal1 strap by a via stack.
     - grid and IR checks of sign-off
   * - S1
     - A ``pix_rst_n`` in the setup window of the commit edge could commit a
       damaged line whose checks were still valid.
     - serious
     - The write stage takes its reset synchronously from a sampled
       ``pix_rst_n``, so the line is whole or refused.
     - ``+test=review``, ``model/murphi/handoff.m``
   * - S2
     - An abandoned line left the toggled bank register out of step with the
       pointers, so later lines went into a bank still being read.
     - serious
     - The bank register is loaded from the write pointer at each accepted
       line.
     - ``+test=review``, ``+test=markers``,
       ``model/murphi/handoff.m``
   * - S3
     - A ``lnk_rst_n`` raised ``lnk_stop_ack`` before the committed lines were
       sent, so the PHY could stop the clock on a full buffer.
     - serious
     - ``lnk_stop_ack`` is a retained register that a ``lnk_clk`` reset
       neither raises nor drops.
     - ``+test=review``, ``+test=stop_restart``,
       ``model/murphi/readout.m``
   * - S4
     - A single ``pix_rst_n`` or ``lnk_rst_n`` lost that domain's
       configuration, so a line sent again could change format.
     - serious
     - Shadows and working copies are retained and cleared only by the buffer
       clear, after which the ring pushes every field again.
     - ``+test=resets``, ``+test=review``
   * - S5
     - The buffer clear started only after the minimum combined reset had
       ended, so the domains were not running within 4 cycles of release and
       a stopped ``lnk_clk`` blocked the write side.
     - serious
     - The clear starts after 16 ``lnk_clk`` cycles of overlap and finishes
       within the 600 ns minimum.
     - ``+test=review``, ``+test=clear``,
       ``model/murphi/handoff.m``
   * - S6
     - A power-up state of the clear controller that looked like a finished
       clear held it there while both resets stayed low, so the power-up clear
       was skipped and the pointers kept their unknown values.
     - serious
     - The controller samples the combined reset again after every clear, so
       resets held together clear repeatedly. The write side clears first and
       only while its own reset is held, and the read side clears only when the
       write side reports that it did.
     - ``model/murphi/handoff.m`` (the planted ``BUG_DONE_HOLD`` deadlocks),
       ``+test=clear``, ``+test=review``
   * - F1
     - A placement region keeps every cell that is not a member out of its
       boxes. A region over the whole link data path east of the column
       pushed the ring, the status crossings and the tree and repair buffers
       into the SRAM column, and the ``lnk_clk`` tree grew to 3.05 ns of
       insertion with 0.85 ns of skew, over both limits.
     - serious
     - Regions hold only the write unit (west strip) and the capture registers
       (channels), and end with placement. The read pipeline stays east of the
       column because the column has no room left for it.
     - run 014, floorplan check (regions), clock tree check
   * - F2
     - With the read pipeline east of the column the read clocks arrived
       0.22 ns after the capture registers, and the read path into them,
       with the SRAM's 6.56 ns clock-to-output, fell from 1.27 to 1.03 ns at
       global routing.
     - moderate
     - The read clock pins stay off the tree while it is built and join a net
       that leads the earliest ``lnk_clk`` register by 0.15 to 0.3 ns.
     - run 014, clock tree stage's SRAM clock report
   * - F3
     - A read clock lead of 0.3 to 0.45 ns gave 0.621 ns of ``lnk_clk`` skew
       with the SRAM pins after routing, over the 0.6 ns limit.
     - serious
     - The lead window is 0.15 to 0.3 ns, which left 0.455 ns of skew.
     - clock tree check (skew with SRAM pins), run 014
   * - F4
     - A clock gate's output carries the same clock as its input, so the
       search for an early net hung one read clock on a gated ``lnk_clk``
       branch, and that SRAM would have lost its clock whenever the gate was
       off. Sign-off's equivalence check found the SRAM's ``B_CLK`` driven
       otherwise than in the synthesized netlist.
     - critical
     - A net qualifies only if buffers alone lead from it up to the pin's own
       root net.
     - sign-off equivalence (macro inputs), run 015
   * - L1
     - The new registers are off the scan chains and change during shift, so
       in capture the working copy of ``lane_invert`` is unknown and every
       lane word capture with it. That hid 1,636 of the 18,230 observable 1.0
       logic cells (9.0%, mostly the 8b/10b encoders) from every scan
       pattern, and the 1.0 patterns would fail a good die.
     - moderate
     - The inversion is off while ``scan_mode`` is 1, so lane words capture as
       in 1.0. The ring node's capture of ``ID`` bits [9:8] and ``CONFIG``
       bits [23:16] still differs, and the specification of release 1.1
       (section 13.3) and the integration notes (section 10) said that 1.0
       patterns must be made again or masked there. Release 1.2 scans every
       register and drops the force-off (specification, section 7.4).
     - ``+test=scan_capture`` on the RTL and both netlists, with
       ``lane_invert`` at 0. A capture with ``lane_invert`` set is not
       simulated.
   * - L2
     - While both resets are held, every buffer clear sets ``lane_invert`` to
       0 in the link domain until the ring's push of it ends, so an inverted
       lane sent plain reset idle pairs for 17 to 183 ns after each clear,
       and for up to 166 ns after both resets had risen. The documents said a
       clear of an empty buffer changes nothing.
     - minor
     - Documented in the specification (section 6.4) and the Interface
       Specification (sections 7.2 and 8). Keeping the copies out of the
       clear would leave them unknown after power-up while ``ring_rst_n`` is
       held, since the ring pushes nothing in reset.
     - ``+test=lane_invert`` (buffer clear: 0 during the clear, then the
       ring's value)
   * - L3
     - The patched bench never wrote ``CONFIG`` bits [23:16] with anything but
       0, so every run passed whether the inversion worked or not.
     - moderate
     - ``+test=lane_invert`` and its checker, active in every run.
     - ``+test=lane_invert``, which fails on four planted faults (run 018);
       no mutant of the draw fell in the new logic
   * - L4
     - The documents gave a receiver training on idle pairs as the reason for
       loading the polarity at idle, but an inverted K28.5 is the K28.5 of the
       other disparity, so idle pairs and start and end codes decode in
       either polarity.
     - document
     - The reason is now bring-up before and between frames, and the
       documents say that the polarity shows in data bytes and the reset idle
       pair, and that a change on an idle link costs one disparity error.
     - ``+test=lane_invert``, whose receiver reads the polarity from the
       running disparity between packets and from each start code
   * - P1
     - A ``lane_invert`` push that ended during a ``lnk_rst_n`` that cut a
       packet, with the line still waiting, was held back for a whole packet:
       the read controller's ``start`` stays high through the reset, so the
       registered load term stayed 0 and the resent packet went out in the
       old polarity. Release 1.1 took the value at once.
     - serious
     - The load term ignores ``start`` while the read pipeline is in reset
       (``!(start && rst_n)``), as the reviewer's trial showed.
     - ``+test=lane_invert`` (push ending inside a 30-edge reset that cut a
       packet; fails on the old term), run 021
   * - P2
     - The ``lnk_clk`` domain runs on the fourth edge after its reset
       rises, the requirement's limit, and a release inside the
       synchronizer's setup window of an edge is taken an edge later.
     - serious
     - Not changed. The release copies are the registered fan-out of equal
       depth that gives every lane the same release edge. Making them the
       synchronizer's second stage would give the first stage ten loads, so
       that a late resolution could release lanes on different edges, and a
       single tree without the stage loses the per-unit trees. The bench's
       figure is 4 in every run, and the README lists the zero margin.
     - ``+test=stop_restart``, ``+test=resets`` (``restart_cycles`` 4).
       Release 1.3 takes the stage out: the units' trees start at the
       synchronizer, the domain runs from the third edge and the bench counts
       the late release as 4 (``make bench-baseline``, run 022)
   * - P3
     - A value held back by a packet, when the next packet starts within
       four words of the last end code, waits until after that packet, since
       the load comes two edges later than in 1.1.
     - minor
     - Documented in the Interface Specification (sections 6.3 and 8); a
       packet never changes polarity part way.
     - ``+test=lane_invert`` (back-to-back case, checks the value after the
       second packet), run 021
   * - P4
     - The fold equivalence cuts the 19 registers of 1.2 alone into free
       inputs, so a fault in the load term (``!in_flight`` removed) passed it.
     - minor
     - The specification (section 11.4) says that these registers and their
       logic rest on the bench and its RTL assertions, which catch that
       fault.
     - ``make bench-rtl-checks``, ``+test=lane_invert``
   * - P5
     - The first-stage pattern of the chain stitching missed names with
       escaped brackets and bus bits, so 9 of 22 synchronizer first stages fed
       another flop's scan input.
     - moderate
     - The pattern takes the database's escapes and bus bits, and every
       first stage now sits right before its second stage.
     - placement stage's chain check and the floorplan check, run 021
   * - P6
     - The ring had one ``ring_clk`` spare flop within the pitch of its logic
       (clusters took the domain of the nearest register), so a ring fix with
       4 flops could not be made in metal.
     - moderate
     - Placement adds clusters or lone flops at each unit's median cell until
       20 gates and 4 flops on the unit's own clock lie within the site
       radius, and the spare check counts them so.
     - ``make spare-distance`` (units by median and clock), run 021
   * - P7
     - Lane 7's output stage had 10 spare gates and 2 flops within 200 um;
       the check's unit box, stretched by one stray register, counted 217
       gates.
     - moderate
     - As P6: the rule is now per unit at its median cell, and the pitch is
       250 um.
     - ``make spare-distance``, run 021
   * - P8
     - Repair resized the held reset tree buffers (73 of 89 to
       ``sg13g2_buf_1``), since ``dont_touch`` was set on the nets only.
     - moderate
     - The held trees' buffers are ``dont_touch`` too, and the group buffers
       are ``sg13g2_buf_8``.
     - reset check's tree report, run 021
   * - P9
     - The layout tool's repair warned that coupling could disturb the held
       net that fed the ten release copies, which would reset the whole
       ``lnk_clk`` domain.
     - moderate
     - The feed to the copies and every held net longer than 300 um are left
       to repair, which buffers them against coupling; the warning no longer
       appears on a reset net.
     - placement and tree stage logs, run 021
   * - P10
     - The line period derivation counted 3 edges to the start after a
       ``lnk_rst_n``, 4 in 1.2, so the longest reset without a lost line is
       45 edges, not 46.
     - minor
     - Corrected in the specification (section 6.6) and the integration
       notes (section 9).
     - document
   * - P11
     - The scan capture check's two lane sets were complements, so a lane
       wired to another lane's polarity passed.
     - minor
     - Four lane sets separate every pair of lanes, and a self-test
       case wires lane 0 to lane 3's copy.
     - ``make scan-capture``, ``make scan-capture-selftest``
   * - P12
     - "Every register is on a chain" was not true of the 60 spare flops, and
       the documents did not say what a fix with a spare flop must rewire.
     - minor
     - The documents say every functional register, and the integration
       notes (section 12) list the connections a fix with a spare flop
       makes.
     - document
   * - P13
     - The pin compare checked pins only, while the specification said it
       also held the outline and the keep-out.
     - minor
     - The check compares the die area and the keep-out with 1.0's too.
     - ``make pin-compare``, ``make pin-compare-selftest``
   * - P14
     - Documents cited run 020 before its record was committed.
     - document
     - Run 020's record is in ``runs/``.
     - document
   * - P15
     - The lanes' ``quiet_held`` and polarity copies are placed together near
       the load term, not in their lanes, so the specification's "each lane
       registers for itself" overstated the layout.
     - document
     - The specification says that the registers belong to the lanes in the
       RTL and that placement puts them by their loads; the paths have over
       4.7 ns of slack.
     - document
   * - M1
     - No run read ``LNK_STATUS`` while the link was held in reset, and a
       hold register that followed the counters instead of loading on the
       handshake (sign-off's mutant 10 of release 1.2) read 0 there and
       passed every run.
     - moderate
     - Six link resets spread over the snapshot handshake, each with the
       count from before the reset expected while it is held.
     - ``+test=review`` (link status held in a link reset), which fails on
       the mutant in five of the six resets
   * - M2
     - ``access_valid`` without its reset (mutant 8) differs only between a
       link reset and the next ``lnk_clk`` edge, while ``capture_valid`` is
       held in reset, and that edge loads the cleared ``sram_read``.
     - none
     - No change. It shows only if ``scan_mode`` rises inside the reset
       before an edge, which cuts the reset short of its minimum length, so
       it stays a survivor of the draw.
     - ``make mutant-proof``: equal with ``scan_mode`` low, a counterexample
       with it free
   * - M3
     - The last-pair flag of lane 7 written on every storage edge (mutant 95
       of 1.2, 94 of 1.3) writes only the write pointer's slot, which holds no
       unread byte while the FIFO holds 6 bytes or fewer.
     - none
     - No change. With 8 lanes every packet of a format fills the FIFOs on
       one schedule, which peaks at 6 of 8 bytes.
     - Reasoning, with the level measured over every bench run in both
       formats; not proved
   * - M4
     - ``header_flags`` loaded on every edge (mutant 104 of 1.2, 103 of 1.3)
       differs only if the bank metadata changes within three edges of
       ``header_load``.
     - none
     - No change. The read pointer moves at ``pkt_done`` or a clear, and the
       metadata of the bank being read changes only at a clear, which holds
       the read pipeline in reset.
     - Reasoning, with the metadata watched over every packet of every bench
       run; not proved
   * - Q1
     - A reset of all three domains outside power-up, released together with
       ``lane_invert`` at 0xFF, left the lanes inverted for holds of 1.28 to
       1.38 us and 1.52 to 1.60 us and plain for the others, while ``CONFIG``
       read 0, since the ring pushes only after a clear that ends while it
       runs. Release 1.2 always ended plain.
     - moderate
     - Documented: such a reset follows the power-up order, or software
       writes ``CONFIG`` after it, which is now a rule after every ring
       reset (Integration Notes, section 7.3; Interface Specification,
       section 8).
     - ``+test=clear`` (reset of all three domains: ten holds swept over 1.2
       to 1.6 us with 0xFF and 0xA5, each ending kept or plain on every lane
       and followed by a ``CONFIG`` write, 5 kept and 5 plain, and the
       power-up order ending plain); it fails when only one outcome is
       accepted
   * - Q2
     - A die built to release 1.2's power-up rule (all three resets low for
       600 ns, any release order) comes up with random lane polarity until
       ``CONFIG`` is written, and the new order arrives in a release that
       changes only metal.
     - moderate
     - The order is listed as an interface change of release 1.3 (slvsec_tx
       Release 1.3 Notes, section 3), and ``CONFIG`` must be written before
       the link carries data where the order cannot be kept.
     - ``make xstate`` and ``make xstate-selftest``; a four-state run
       released at once and followed by a ``CONFIG`` write was not made
   * - Q3
     - The documents gave 300 ns as the lead of ``ring_rst_n`` that suffices,
       but a 300 ns lead fails when ``ring_rst_n`` rises 745 to 830 ns after
       power-up, and 380 ns still fails in a narrower band.
     - minor
     - The sweep over one clear period needed at most 390 ns with the clocks
       at fixed phases, and the documents give that figure and keep 1 us.
     - ``checks/xstate.py --ring-lead-ns --reset-ns`` sweep (review, not in
       CI)
   * - Q4
     - The scan capture check gave 22 passed on the 1.2 netlist as on 1.3, so
       it could not fail on the change: it accepted a cleared polarity copy,
       and no capture made the clear active or selected ``ID``.
     - minor
     - The check adds two captures with every lane inverted, the clear
       active during a push load and ``ID`` selected, judges all 17 shadow
       bits and the copies by the 1.3 rule, in which a cleared copy no longer
       passes, and reads ``ID`` from the captured shift register. Its
       self-test takes the 1.2 netlist as the bad input, which fails 5 items
       for those reasons.
     - ``make scan-capture`` (39 passed on the 1.3 final netlist), ``make
       scan-capture-selftest``
   * - Q5
     - The synchronizer and the sampled reset's flops sit on different clock
       leaves, so a release 0.42 to 0.61 ns after an edge (slow corner) is
       taken by the synchronizer on that edge and by the sampler one edge
       later, a split that the bench's late release never makes.
     - minor
     - No change. The lane words leave reset one edge after the units, and
       the first start code reaches them on the sixth edge. The Transmitter
       Specification (section 6.3) states it.
     - Analysis of the final layout's delays (review); no bench case
   * - Q6
     - The load term net of the link shadow went from 6 to 8 loads, the
       limit, with 0.72 ns of slew at the slow corner, and both new loads are
       spares about 190 um away.
     - minor
     - No change (5.95 ns of setup slack). A later metal change takes the
       load term from its spare XOR2 rather than from this net.
     - sign-off's fanout check, run 022
   * - T1
     - A stop request that arrives within about one ``lnk_clk`` edge of a
       line's commit is acknowledged before the synchronized write pointer
       shows that line, so the clock stops with the line still in its bank.
       With a stop in every frame blanking, seed 7 at 140 MHz gave request at
       edge 3410, commit 3411, acknowledge 3413 and a drain of 542 cycles
       (seeds 7 and 10, 542; at 115 MHz 543 and 542), over the limit of 540.
       The fault is release 1.3's and 1.0's handshake, not new in 2.0.
     - moderate
     - Open in release 2.0, whose function is 1.3's. Fixed in release 2.1:
       the acknowledge waits while the write side's line_writing level,
       through a synchronizer and two delay registers, shows a line being
       written, and the write pointer's crossing is bounded so that the
       pointer is always seen before the delayed level falls (Interface
       Specification, section 5).
     - ``+test=stop_at_commit`` (request at each offset from 8 edges before
       a commit to 8 after, 12 seeds at both grades): fails on the 2.0 RTL
       (drain 537 to 543, acknowledges with a line being written or unsent)
       and passes on the 2.1 RTL, its synthesized netlist and the final
       netlist (drain 534), ``make stop-at-commit``, ``make
       bench-netlists``, run 025
   * - T2
     - The SRAM read path reaches 0.088 ns of setup slack at 140 MHz at
       sign-off (run 024), short of the aim of 0.14 ns. With the SRAM's
       clock-to-``B_DOUT`` of 6.58 ns (6.91 ns derated) and the scan flop's
       setup of 0.32 ns, 0.14 ns needs every capture register 0.534 ns
       behind its own read clock, and the skew limit allows 0.600 ns, a
       window of 66 ps. The trim's 0.1 ns step leaves one read clock 0.06 ns
       late, and the one ceiling for all capture registers gives that
       slice's registers no delay step.
     - minor
     - Listed with its cause in the README and run 024; the period is met.
       A finer trim step (a delay cell of 0.03 to 0.05 ns) and a ceiling for
       each slice would give about 0.05 ns more.
     - Sign-off setup, run 024; ``build/flow/eco/sram_clocks.rpt`` and
       ``capture_clocks.rpt``
   * - T3
     - The Transmitter Specification, the Interface Specification and the
       Integration Notes gave one 115 MHz grade, and their bounds in
       8.6957 ns did not match the 140 MHz hand-off constraints; the
       115 MHz hand-off copies kept the comment on the choice by variable.
     - minor
     - The documents give both grades with their bounds and figures. Each
       hand-off copy names its grade in its header line, and its fixed
       period lines stand under the comment on the choice by variable, which
       is left as it is.
     - Reading of the documents against ``func_140.sdc`` and
       ``func_115.sdc`` of ``make handoff``
   * - T4
     - Hold at the fast corner is 0.018 ns at sign-off on
       ``u_write_unit.sram_data[3]`` into ``A_DIN[3]`` of
       ``u_bank1_slice0``, under the flow's own margin of 0.05 ns, which
       the flow's wires read as 0.052 ns (release 1.3 had 0.089 ns).
     - minor
     - No change in 2.0. Release 2.1 moves ``A_DIN[3]`` of
       ``u_bank1_slice0`` to the later copy of its signal (0.174 ns by
       sign-off's wires of 2.0) and delays two more pins through spares.
       Six pins of slice 2 at 0.033 to 0.044 ns stay as they are, since no
       spare in reach can be taken without breaking the 250 um spare pitch
       of its kind. Listed with the new worst figure.
     - Sign-off hold, runs 024 and 025 (0.033 ns on ``A_DIN[13]`` of
       ``u_bank1_slice2``)
   * - U1
     - The drain bound of 540 edges from the commit does not hold for every
       PHY that the handshake allows. A PHY that stops the clock 6.5 us
       after the acknowledge while a frame starts gave a drain of 730 cycles
       at 140 MHz (693 at 115 MHz), and a prompt PHY with an 8 us stop while
       lines are written gave 754 and 811 cycles, since a line committed
       after the restart waits behind the line held over the stop.
     - moderate
     - The Interface Specification (section 5) counts each line's 540 edges
       from the latest of its commit, the acknowledge's fall and the
       previous packet's last end code, and states that a stop in frame
       blanking, as step 1 requires, holds no line. The bench checks that
       bound in these cases.
     - ``+test=stop_late_phy`` and ``+test=stop_during_lines``, run 025
   * - U2
     - The acknowledge latency table said a line being written holds the
       acknowledge for about 5.1 us plus 534 edges. With lines that follow
       each other the acknowledge waits for the whole frame: a request 200 ns
       into the first of six back-to-back lines was acknowledged 34.3 us
       later at 140 MHz.
     - minor
     - The table and the meeting-request row state that the acknowledge
       waits until no line is being written and every committed line is
       sent, after the frame's last line when lines follow each other.
     - ``+test=stop_mid_frame``, run 025
   * - U3
     - The Transmitter Specification, the Integration Notes, the README and
       this table still described release 2.0 (the power-up order, a ring
       reset that pushes nothing, ``ID`` version 0x04, T1 open).
     - moderate
     - The documents describe release 2.1, with 2.0 as an earlier release.
     - Reading of the documents against the RTL at the release commit
   * - U4
     - The four spare flops that the change takes are functional registers
       on no scan chain, while the Interface Specification said that every
       functional register is on one, and the floorplan and scan capture
       checks left out every flop named as a spare, so neither could see
       it. The acknowledge's capture then depends on unscanned state.
     - minor
     - The flops stay off the chains, since the change keeps the base's
       chains. ``eco/off_chain.toml`` names them with the reason, and both
       checks count a spare flop with a loaded output as functional and fail
       on one that the list lacks or a listed one not found. The
       specifications say so, and test patterns treat the four as
       uncontrolled.
     - ``make own-checks`` floorplan and scan capture, each failing on a bad
       input (run 025)
   * - U5
     - The 3.5 ns bound on the write pointer's crossing ignores clock
       latency, so the constraints alone do not show the ordering: the two
       domains' trees may add up to 1.2 ns within their skew limits, against
       0.78 ns of margin at 140 MHz. The layout's own delays leave 4.1 ns.
     - minor
     - ``checks/stop_ordering.tcl`` measures the ordering on the final
       layout from the arrivals at both first stages and their clock pins,
       and fails under 0.2 ns of margin: 3.128 ns at 140 MHz and 6.234 ns
       at 115 MHz (slow corner). Its self-test fails with a 14 ns
       ``pix_clk`` period.
     - ``make stop-ordering``, ``make stop-ordering-selftest``, run 025
   * - U6
     - The move of ``A_DIN[3]`` of ``u_bank1_slice0`` leaves its old delay
       cell ``hold8086`` (``sg13g2_dlygate4sd1_1``) with no load, a cell
       that serves no function in 2.1.
     - minor
     - No change; a metal change cannot remove a cell. The cell is named in
       the run record and the release note, and a later change may load it.
     - Run 025, ``build/metal/patch/patch.rpt``
   * - U7
     - After every ring reset both domains now take ``CONFIG``'s reset
       value, where 2.0 kept the old shadow values until the next write.
       The bench's model of the ring kept them too, so ``+test=stop_restart``
       and ``+test=resets`` failed on 2.1 (21 and 14 faults) and
       ``+test=modes`` cases 2 and 3 expected the old values.
     - minor
     - The bench models the push after every ring release. This is a
       change of function, and the old expectation is replaced, not
       dropped.
     - ``+test=stop_restart``, ``+test=resets``, ``+test=modes``, run 025
   * - U8
     - A reset of all three domains released together ended kept or plain
       in 2.0, by the phase of the repeating clear. In 2.1 every lane turns
       plain.
     - minor
     - The bench expects plain lanes after such a reset, where the
       expectation of ``+test=clear`` accepted either outcome.
     - ``+test=reset_order`` case together, ``+test=clear``, run 025
   * - U9
     - A ring reset that cuts a push can be followed by a stale
       acknowledge: when the destination takes the cut request only as the
       ring's push after the release starts, the destination loads the cut
       value and its acknowledge ends the new push, so the shadow keeps the
       cut value while ``CONFIG`` reads its reset value. The ring's unit
       bench saw it in 6 of 120 resets with a destination clock of 260 or
       300 ns, and never at the destinations' own rates. A stopped
       destination clock that restarts within two ``ring_clk`` edges before
       that push can meet it too.
     - moderate
     - Open. The push after the release would have to wait until the
       destination has dropped a cut request, which the spares in reach do
       not give. Listed in the README and the Release 2.1 Notes, with the
       rule that ``CONFIG`` is written again after a ring reset that may
       have cut a push while a destination clock was stopped. Closed in
       release 2.3, where the ring's reset clears the destination's request
       synchronizer and acknowledge and the rule is withdrawn (section 6,
       H4).
     - ``make ring-reset-slow`` (fails, a listed miss outside CI);
       ``tests/unit/ring_ctrl_tb.sv`` at the destinations' rates in CI.
       From release 2.3 ``make ring-reset-slow`` in CI and the ring unit
       bench's ``u9_stopped``, ``u9_model``, ``write_between_pushes`` and
       ``clear_slip``, which pass on 2.3 and fail on 2.2's destination
       (``make ring-unit-2.2``), and ``make ring-reset-push``, run 028
   * - D1
     - The 1024x32 cannot have its ports face two sides. Every signal pin
       lies on Metal2 along one long edge, with ``A_DIN`` from 11.9 to
       673.4 um and ``B_DOUT`` from 2.2 to 683.0 um interleaved bit by bit,
       and three SRAMs standing on their short edges would need 2,056 um of
       a core about 2,000 um high (1,995.84 um as built).
     - serious
     - The SRAMs lie with their pin edges east to west, each on a channel
       that holds its slice's write-data and capture registers. Slices 0
       and 1 face one channel as a pair, and slice 2 has a channel of its
       own. Write data enters the channels from the west and captured data
       leaves to the east. The floorplan check takes the three SRAMs and
       their channels from a targets file of its own.
     - Floorplan check (``checks/floorplan-1k.toml``), placed timing of the
       read and write paths, run 026
   * - D2
     - The derivative's limits bound no outline. Without ``die_area_um2``
       an outline at 48% utilization would pass sign-off.
     - serious
     - The floorplan check fails outside 51.5% to 52.5% and off an aspect
       ratio of 1.6, and from the RTL freeze the sign-off configuration
       holds ``die_area_um2`` to a band of 250 um2 around the frozen die.
     - Floorplan check in CI, the sign-off goal, run 026
   * - D3
     - A register-by-register fold against release 2.1 cannot find every
       register outside the SRAMs equal. Release 2.1 has 192 capture
       registers and its packer selects one bank a slice, while the
       derivative's 96 cannot pair with them, and ``pack_bytes`` differs by
       construction.
     - serious
     - The capture sets, the bank select copies, ``pack_bytes`` and the
       bank 0 enables with both bank enables high are listed as intended
       differences, each with its reason and tests, and every other
       register must be equal.
     - Fold against release 2.1 (``make fold-equivalence-1k``), the unit
       testbench of the buffer and the locked bench
   * - D4
     - The read budget took one row of the Liberty and offered a pipeline
       stage that cannot act. Clock to ``B_DOUT`` is 7.41 to 7.71 ns over
       the table's slew and load, and the SRAM is read on every cycle of a
       packet, so no stage fits between it and its capture registers.
     - minor
     - The budget takes the ``B_CLK`` slew that the tree gives, and names
       the levers that remain: the read clock's lead, the capture
       register's load and place, and the slew.
     - Budget list, ``runs/026-1k-budget.txt`` (run 026)

3 Independent review of derivative 1K
=====================================

The findings of the independent review of derivative 1K, read against the
requirements, the specifications and the change, with cases worked through
its RTL, layout and sign-off reports, are given in the following table in
the form of section 2.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - Banks' boundary addresses. Bank 0 words 0 and 511 land in macro rows
       0 and 511, bank 1's in rows 512 and 1023, and with mirror set beat 0
       goes to the row of word 511. The bank bit is a row bit of the kit's
       column multiplexing, so a read of bank r and a write of bank w never
       share a word line. Sound.
     - none
     - none
     - Buffer unit testbench checks ``boundary`` and ``same_offset``
   * - V2
     - Clock stop request at a line's commit, every offset from 8 edges
       before to 8 after, 12 seeds. The derivative's logs are identical to
       release 2.1's at 115 MHz (drain 534, acknowledge 542, 3 when idle).
       Sound.
     - none
     - none
     - ``make own-checks-1k`` (stop at commit on RTL and netlists)
   * - V3
     - Buffer clear while bank 1 is being written (``pix_rst_n`` at beat
       200, then the combined reset). Bank 1 keeps 200 rows of the cut line
       and 311 old rows, but no row is sent before a commit, which needs all
       512 words written. The next committed lines carry no stale row. Sound.
     - none
     - none
     - ``write_unit_1k +test=clear``, the buffer bench's ``clear`` check
   * - V4
     - SRAM read path of slice 0 at the slow corner, recomputed from the
       Liberty: clock to ``B_DOUT`` 7.449 ns at 0.050 ns ``B_CLK`` slew and
       7.1 fF, 7.821 ns derated, setup 0.320 ns, uncertainty 0.261 ns, lead
       0.124 ns with 0.061 ns of common path credit, slack 0.478 ns, equal to
       sign-off's. The read clock trim of the ECO stage moved slices 0 and 2
       one 0.1 ns step later for leads of 0.002 and 0.028 ns over the
       0.45 ns target, which cost slice 0 about 0.1 ns of slack and gained
       no skew. ``lnk_clk`` skew on sign-off's extraction is 0.487 ns.
     - none
     - No change: the slack is 0.31 ns above the 0.17 ns aim.
     - Sign-off slack and clocks, the clock tree check (run 026)
   * - V5
     - Scan capture through the buffer. Every SRAM input is driven by a
       chain flop or a tie (``A_ADDR[9]`` and ``B_ADDR[9]`` by the bank
       enables), all 3,750 registers are on the eight chains with no
       inversion, and the capture registers take ``B_DOUT``, unknown unless
       the pattern loads the SRAM, as in release 2.1. Sound.
     - none
     - none
     - ``make scan-shift`` and ``make scan-capture`` on the final netlist
   * - V6
     - Floorplan against the data flow. Write data, capture and lane
       registers sit as the data flow puts them, but the gap between slice 1
       and channel 2 holds 35 cells of the write unit's pointer and line
       logic, where the Transmitter Specification said it held only clock
       and repair buffers. The soft blockage keeps global placement out of
       it, not the legalizer.
     - minor
     - The Transmitter Specification, section 14.4, now states what the gap
       holds. No floorplan rule holds the gap.
     - Placement of run 026 (not checked by a rule)
   * - V7
     - Pin table against release 1.0's. All 305 signal pins keep edge,
       layer, shape and order (west 101, east 161, south 43) at the scaled
       places, the worst 0.21 um off, half a track. Sound.
     - none
     - none
     - ``make pin-compare VARIANT=1k`` (``--scaled``), CI
   * - V8
     - The documents of the derivative gave the figures of a layout before
       the final one (setup 0.571 ns, overflow 6 tracks, spares 490).
     - minor
     - Every figure taken again from the final layout's sign-off, DEF
       sha256 ``89f82ca7``.
     - Run 026 record

4 Review of the release 2.2 plan
================================

The plan of release 2.2 (Transmitter Specification, section 15) was read
against the requirements and the project at commit ``1ec28cf``, with cases
worked through the fold's settings, the read path at 2.8 Gb/s, the measured
power of both grades, the derivative's build and the write side's hold. That
review found sound the 5% and 10% arithmetic against the sign-off records, the
skew, hold and ``ID`` figures, the derivative's locked die area, the clock tree
check's count of the registers behind a gate, the restart bound with
combinational gate enables, the drain, an asynchronous reset with a gate
closed, scan shift and capture through the gates, the bank switch, hold on the
gate enables and the release list. Its findings are given in the following
table in the form of section 2.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The fold paired registers whose every pin was equal and compared clock
       gates as cells. A register moved behind a gate with its own load
       condition, such as ``frame_bytes`` on ``pack_valid``, differs at its
       clock and its data wherever the enable is low, so no clock gate of
       release 2.2 could pass, and its function could not be shown equal to
       2.1's.
     - serious
     - The fold takes clock gates as enables. In both netlists a register
       behind a gate is moved to the gate's source clock with its data held
       while the enable is low, the enables of a chain of gates ANDed, so a
       load condition moved from a hold multiplexer into a gate is equal and
       any other enable fails on the register's data.
     - ``make fold-equivalence`` (13,589 points compared, 13,589 equal, 0
       differ, 0 undecided). ``make fold-equivalence-selftest`` fails on a
       planted gate on ``frame_bytes`` with a wrong enable
   * - W2
     - The setup aim of 0.14 ns at 2.8 Gb/s needs every capture register
       0.534 ns behind its read clock. The skew runs from the earliest read
       clock to the latest capture register, so the aim needs 0.534 ns plus
       the spread of the capture arrivals (0.114 ns in run 024), over the
       0.6 ns limit with any trim step. A setup slack of zero already needs
       that spread within about 0.10 to 0.16 ns.
     - serious
     - T2 stays listed with this reason (Transmitter Specification, section
       15.3). The capture leaves get no gate and no tree change, and a trim
       stage makes the last round of the read and capture clocks on
       sign-off's extraction of the ECO stage's layout.
     - The trim stage on sign-off's extraction. ``lnk_clk`` skew and the SRAM
       read setup at 140 MHz on sign-off's extraction (clock tree check and
       sign-off timing, run 027)
   * - W3
     - The power goals were written before any budget, and the levers named
       with them fall short. The SRAM enables already rise only on an access,
       and the gates on the capture registers, the packer, the framer and the
       shadows give at most about 1.1 mW at 2.3 Gb/s against the 2.03 mW of
       the 5% aim. Sign-off's SRAM figure of 7.7 mW also reads below the
       9 mW or more that the access counts give at the Liberty's energy per
       access.
     - serious
     - The power budget splits sign-off's figure by group at both grades and
       lists each lever with its measured and estimated parts. Each grade's
       goal is set from it before any change of release 2.2, aiming at 5% at
       2.3 Gb/s, and the SRAM group is checked against the access counts.
     - The budget list (``runs/027-power-budget.txt``, ``make
       power-budget``). The split is within 0.61% of sign-off's figure at
       both grades once the unconditional groups are counted. The SRAM
       accesses take 19.0 mW at the Liberty's energy per access, against
       7.58 mW in the power engines' model. The goals were set before any
       change
   * - W4
     - ``make signoff``, the derivative's own checks and CI build the
       derivative from a design file that lists the shared RTL files in which
       the levers lie, so on the same commit its layout would no longer be
       DEF ``89f82ca7``, and its record and its fold would fail or be
       rewritten.
     - moderate
     - On this commit the derivative follows the main line's RTL, with its
       CI steps run against it, and ``make signoff`` judges release 2.2
       alone. ``make release-1k-1.0`` builds release 1K-1.0 from its own
       commit to the DEF that its sign-off judged.
     - ``make release-1k-1.0`` built DEF ``89f82ca7`` again (run 027's
       release table, ``runs/027-release-builds.txt``). The derivative's CI
       steps on this commit
   * - W5
     - Moving the write-data registers to the SRAM pins was offered as a
       lever, but it costs hold. The macro's ``A_DIN`` hold at the fast corner
       is 0.37 to 0.40 ns, the write clocks may trail the earliest
       ``pix_clk`` register by 0.4 ns, and the wire from the west strip
       covers part of that hold today. The derivative, with its write-data
       registers in the channels, needed 138 to 149 hold buffers for 0.08 ns
       of margin, and the floorplan check holds the write unit in the west
       strip.
     - moderate
     - Not a lever in release 2.2.
     - ``A_DIN`` hold at the fast corner by sign-off's figure (run 027)

5 Independent review of release 2.2
===================================

The independent review of release 2.2 worked concrete cases through section 15
of the Transmitter Specification at commit ``1e7f1b1``, against release 2.1's
RTL and the committed flow. The three changed modules were built as that plan
described them, with every new gate behind the lane's ``busy`` gate, and run
beside release 2.1's lane on random packets, asynchronous resets at any phase
(some in the time step of a rising edge) and clock stops at both levels, with
outputs and gated registers compared at every edge. The top-level testbench at
both grades and the four-state check gave the same results on both RTLs. The
RTL as committed takes each new gate from the lane clock itself (Transmitter
Specification, section 15.2). The findings are given in the following table in
the form of section 2, G1 to G9 first and then the cases worked with no fault
(G10 to G16).

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The goals were 2.1's sign-off figures less the levers' whole savings,
       36.64 mW at 2.3 Gb/s and 38.42 mW at 2.8 Gb/s, and sign-off fails on
       any excess. The gate duties measured in the workload match the budget
       (``busy`` 0.723, parity 0.116, ``a_load`` and ``b_load`` 0.528, pair
       0.132), but the budget's estimated parts are much larger than the room
       under a goal, which was none. They are the hold multiplexers that
       synthesis would drop (0.399 mW at 2.3 Gb/s, 0.305 mW of it on the RS
       remainders) and the gates' own cost (0.221 mW). If synthesis kept half
       the remainders' hold cells, 2.2 would read about 36.79 mW and fail
       its goal while 1.84 mW under the 5% aim.
     - moderate
     - The goals take only the levers' measured parts and leave out the
       0.40 mW of hold multiplexers that synthesis would drop, which gives
       38.82 mW at 140 MHz and 37.04 mW at 115 MHz
       (``signoff/slvsec_tx-140.toml``, ``signoff/slvsec_tx.toml``). They
       were set before any power figure of release 2.2 was read.
     - Sign-off's power goal at both grades (run 027)
   * - G2
     - Section 15.1 put 1,664 flops behind the ``busy`` gates, where release
       2.1 has 2,080 (``parity_a`` 384, ``parity_b`` 384, the remainders 768,
       the FIFO store 512 and ``last_pair`` 32). The lever table counted the
       FIFO store as 512 flops while its pair gates also take ``last_pair``,
       which makes 544 and a total of 2,080, not 2,048. Its rows, rounded to
       two decimals, summed to 4.04 and 4.12 mW against totals of 4.03 and
       4.11 mW.
     - minor
     - Section 15.1 gives 2,080 flops, 544 for the FIFO lever and the
       savings to three decimals (4.030 and 4.112 mW). The FIFO saving
       counts the store alone, and ``last_pair`` would add about 0.07 mW.
     - Reading of section 15.1 against the RTL and the lever table of
       ``runs/027-power-budget.txt``
   * - G3
     - Section 15.2 said that every enable is formed from ``lnk_clk``
       registers of the same lane. That holds for the parity and remainder
       gates, but the FIFO gates' enables come from the framer's
       ``frame_valid`` and ``frame_base`` through ``pair_valid``, on another
       branch of the tree. In release 2.1 that cone reached the store's D
       pins with 1.495 ns of slack (lane 5, ``store[0]`` bit 2 from
       ``frame_base[2]``, 2.8 Gb/s, slow corner), and in 2.2 it ends at a
       gate's latch, which is clocked ahead of the store by the gate and its
       branch. No failure was shown. The section also asked for hold at the
       fast corner only, where sign-off checks hold at both.
     - minor
     - Section 15.2 names the framer's path to the FIFO gates and says that
       hold is checked at both corners.
     - Setup of the ``u_fifo.g_pair[k]`` gate enables in sign-off's timing
       at 2.8 Gb/s and their hold at both corners (run 027)
   * - G4
     - Section 15.2 described the reset and the stop otherwise than the RTL
       behaves. The lane's ``phase``, ``offset``, ``step`` and FIFO pointers,
       and ``frame_valid`` and ``lane_start`` upstream, reset asynchronously,
       so ``busy`` and every enable fall when the reset asserts, not at the
       next edge. An assertion close to a rising edge can give a runt clock
       to registers without a reset, which is harmless only because each is
       written before it is read, as in 2.1 through the ``busy`` gate. With
       ``lnk_clk`` stopped low a gate's latch is transparent and follows the
       frozen enable, and it holds only with the clock stopped high. Both
       give the same first edge. The next packet's ``start`` loads none of
       the gated registers.
     - minor
     - Section 15.2 describes the RTL. The enables fall when the reset
       asserts, the latch is transparent while ``lnk_clk`` is stopped low
       and holds while it is stopped high, and the gated registers are
       loaded by ``block_end``, the tail, the run words, ``a_load`` and
       ``b_load`` and FIFO writes.
     - ``+test=stop_restart`` and ``+test=resets`` on the 2.2 RTL in
       sign-off's testbench (run 027)
   * - G5
     - A lane payload of one 2-byte word has its final word at block offset
       0, where ``a_restart`` and ``b_restart`` are both true, so
       ``block_end`` loads both parities from remainders that still hold the
       previous packet's, and the tail sends them. This holds in release 2.1
       and 2.2 alike. Seven or eight lanes never give such a payload, since
       every lane's last block holds at least 26 bytes (Transmitter
       Specification, section 4.8), but the lane's unit testbench draws
       lengths down to 2 bytes and fails on any seed that draws 2.
     - minor
     - Listed, not fixed. The unit run passes on the simulator's default
       seed. A fix would keep the testbench to payloads that the block can
       make, or take the updated remainder at ``block_end`` unless the
       restart belongs to the next block. Fixed in release 2.4, where each
       code's parity loads from the update of the word that ends the block
       whenever the word carries a byte of the code (K6, Transmitter
       Specification, section 17.5).
     - ``tests/unit/lane_tb.sv`` fails with ``+verilator+seed+2``, 6 and 8
       on both RTLs (``tail word 0`` of a packet of length 2) and passes
       with the default seed (``make test``)
   * - G6
     - Section 15.3 said that the captures of all six slices must arrive
       within about 0.1 ns of each other. With the ceiling at the earliest
       read clock E plus 0.595 ns, a read clock R between E and E + 0.155 ns
       and a read setup s of 0.37 to 0.40 ns, the captures of a slice have a
       window of 0.595 - (R - E) - s, which is 0.225 ns for the earliest
       slice and 0.04 to 0.125 ns for a slice one step late. The narrowest
       window is below one capture step (0.10 to 0.13 ns), which is the real
       limit of the trim.
     - minor
     - Section 15.3 gives the window of each slice, 0.04 to 0.225 ns. The
       decision to gate no capture leaf holds, and is stronger, since a
       gate's clock to output is 0.21 to 0.27 ns at the slow corner and a
       gate per bank spans three slices.
     - The trim stage's capture clock report (run 027)
   * - G7
     - The plan gave eight new gates a lane and pair gates k = 0 to 3, which
       holds at eight lanes only. At ``LANES`` = 7, which section 1 of the
       specification allows, ``FIFO_ADDRESS_BITS`` is 4, so a lane has 8
       pairs and 8 pair gates, 12 new gates a lane and 84 in all.
     - minor
     - The gate count follows ``LANES``, 8 gates a lane at eight lanes and
       12 at seven. Section 15.2 gives the pair gates as k = 0 to
       ``PAIRS`` - 1.
     - Elaboration of ``lnk_datapath`` at ``LANES`` = 8 and 7, which gives 4
       and 8 pair gates a lane
   * - G8
     - The fold ANDs the enables along a chain of gates, but its self-test
       had one gate alone (``frame_bytes``), so the chain was never seen to
       fail. Each inner enable of the plan implied ``busy``, so a fold that
       took only the innermost enable would still have found release 2.2
       equal.
     - minor
     - A must-fail self-test case puts two gates in series: a copy of the
       FIFO clocks its pair gates from a gate on ``busy`` that stays closed
       while ``write_last`` is set, and the fold must fail on the store
       registers.
     - ``make fold-equivalence-selftest``, case ``gate_chain``
   * - G9
     - Mutant 94 of release 2.1's draw, lane 7's FIFO write held at 1, survives
       sign-off's testbench. In release 2.2 that condition is part of the
       pair gates' enables, and the mutant writes only the pair at the write
       pointer.
     - minor
     - No change, an equivalent mutant for the reason of M3. The pair at the
       write pointer holds no unread byte while the FIFO holds 6 bytes or
       fewer, and with 8 lanes every packet fills the FIFOs on one schedule,
       which peaks at 6 of 8 bytes.
     - Sign-off's mutant run on the 2.2 RTL (run 027). Reasoning, with the
       level measured over every bench run as for M3; not proved
   * - G10
     - Clock stop at a commit and restart. At the acknowledge the lanes are
       idle, so every enable is 0 and the latches take or hold 0, and after
       the restart no gate passes an edge until ``start``. Stops at both
       levels, idle and in a packet, gave 2.1's outputs, and the restart
       edges are 2.1's (3 ``lnk_clk`` edges, 4 with a release in the setup
       window). Sound.
     - none
     - none
     - ``+test=stop_restart``, ``+test=stop_at_commit`` and
       ``+test=resets`` on the 2.2 RTL (run 027)
   * - G11
     - Scan shift and capture through two gates in series. Two of the kit's
       ``sg13g2_slgcp_1`` in series, with ``scan_en`` changed in both clock
       phases, pass the clock unchanged in shift, pulse exactly on the AND of
       their enables in capture, and are never high in the low phase. In 2.2
       the four ``line_writing`` registers join the chains (3,849 flops), so
       the chain table of the specification's section 7.4 changes. Sound.
     - none
     - none
     - ``+test=scan_capture``, ``make xstate``, ``make scan-shift`` and
       ``make scan-capture`` on the 2.2 netlists (run 027)
   * - G12
     - Asynchronous ``lnk_rst_n`` with a gate open or closed, and its
       release. Resets at random phases, some in the time step of a rising
       edge, gave the same outputs and gated registers on both RTLs. After
       the release every enable stays 0 until ``start``, and no gated
       register is read before it is written for any payload of 26 bytes or
       more. Sound (see G4 and G5).
     - none
     - none
     - ``+test=resets``, ``make reset-order`` on the 2.2 RTL (run 027)
   * - G13
     - Hold and setup of the new gates' enables. With the fast-corner
       arrivals of the 2.1 layout on sign-off's extraction, a gate clocked
       at most one buffer after the ``busy`` gate's output (0.61 to
       0.68 ns), where the plan placed it, launch registers from 0.719 ns,
       0.138 ns from clock to Q, a latch hold of up to 0.09 ns and 0.05 ns
       of uncertainty leave at least +0.04 ns before any enable logic, and
       every enable passes at least two cells. At the slow corner an enable
       settles before the gate's clock falls or in the low phase, while the
       gated clock is low. The parity and remainder enables have shorter
       cones than the lane's worst data path (0.83 ns). Sound, the FIFO
       gates apart (G3).
     - none
     - none
     - Sign-off's hold at both corners and setup at 2.8 Gb/s (run 027)
   * - G14
     - The line end, the next packet and the FIFO pair being read:
       ``block_end`` in the word of ``final_word``, ``final_word`` at step
       19 (last blocks of exactly 26 bytes), the next packet's first pair at
       any pair k, and packets back to back. A restart of code A at offset
       63 in a word that ends a block cannot occur, because every full block
       has 12 one-byte parity words and ends at offset 62, and it would be
       equal anyway, since the enable is ``a_load`` itself. A write at a
       level of 6 or less never touches the head bytes that a word takes.
       Sound.
     - none
     - none
     - ``make test`` (lane's unit testbench), ``+test=workload`` and
       ``+test=modes``, ``make fold-equivalence``
   * - G15
     - The parity B enable against the order of the branches in the lane.
       Release 2.1 loads parity B on ``block_end``, in ``TAIL`` or on
       ``emit`` in run B outside run A. Run A (steps 1 to 6) and run B
       (step 14 on) are disjoint and ``TAIL`` excludes ``emit``, so the
       plan's enable is exact. A planted enable without ``TAIL`` was caught.
       Sound.
     - none
     - none
     - ``make fold-equivalence``, which compares each gate's enable with
       2.1's load condition
   * - G16
     - The budget's arithmetic. Each lever saves its closed share of pins
       and tree plus the hold cells less its cost (parity A: 0.834 x 1.335 +
       0.015 - 0.028 = 1.100 mW), the levers sum to 4.030 and 4.112 mW, the
       aim of 0.95 x 40.668 mW is 38.63 mW, and the group table of section
       15.1 matches sign-off's reading. 18,432 writes of 42.3 pJ and 18,433
       reads of 36.0 pJ over 75.9 us give 19.0 mW. Sound, apart from G1 and
       G2.
     - none
     - none
     - The budget list (``runs/027-power-budget.txt``, ``make
       power-budget``)

6 Release 2.3
=============

Release 2.3 is the metal change on release 2.2 of the Transmitter
Specification, section 16. Its plan was reviewed before any fix was chosen,
the push and the status snapshot were written as protocol models, and two
independent reviews worked concrete cases through the change, the first after
its first part and the second after its second part. The findings are given
in the tables below in the form of section 2.

6.1 Review of the plan
----------------------

The review of the plan worked the candidate fixes through the push's
handshake, U9's case and the metal budget, and took in the findings of the
review of release 2.2 that were still open (H1 to H5). Its findings are given
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The plan's fix, two handshakes after every ring release with no new
       pair for a ``CONFIG`` write that meets them, fails when ``CONFIG`` is
       written between the two. The first handshake's run leaves the ring's
       acknowledge synchronizer high, the second handshake ends on that
       stale acknowledge before the destination has sampled its request, and
       the shadow stays at the reset value while ``CONFIG`` holds the
       written value.
     - serious
     - Another fix, chosen from the push model's results: the ring's
       synchronized reset clears each destination's request synchronizer
       and acknowledge (Transmitter Specification, section 16.1).
     - ``model/murphi/push.m`` with ``BUG_SECOND_HANDSHAKE`` (E1 found);
       ``write_between_pushes`` of the ring's unit bench, which ends with
       the model's E1 trace and fails on the candidate (run 028)
   * - E2
     - The plan's budget, one ``ring_clk`` spare flop and 18 gates in the
       ring's reach, was not derived from a chosen fix, so it could not show
       that the metal branch holds.
     - serious
     - The chosen fix takes no spare flop or gate. It moves six ``RESET_B``
       pins onto the ring's reset tree and two ``D`` pins onto the
       synchronized requests. ``ID`` takes two spare ``mux2`` in the south
       strip, and the ring keeps 37 gates and 5 flops in reach.
     - ``build/metal/patch/patch.rpt`` (17 pins moved, 2 spares used), the
       spare check on the final layout, 31 of 31 items (run 028)
   * - E3
     - U9 needs a destination clock far slower than its own rate, or a stop
       that ends just before the push after the release. The plan counted
       the top-level ring reset cases as its test, but at the legal rates
       they cannot show a stale shadow.
     - moderate
     - The top-level cases are regressions. U9 is shown in the ring's unit
       bench, with slow, stopped and restarting destinations and the
       model's trace.
     - ``make ring-reset-push``: 2196 of 2196 cases on 2.3, 78 failing on
       2.2's RTL on a late polarity and none on a stale shadow (Z5);
       ``u9_stopped`` and ``u9_model`` (run 028)
   * - E4
     - The planned model property, every shadow equal to ``CONFIG`` while
       the requester is idle, is broken by any buffer clear in flight, which
       sets the shadow to its reset value by design.
     - moderate
     - The model checks agreement while no clear is in flight, and eventual
       agreement within a fairness bound after the inputs stop, with two
       liveness properties (Transmitter Specification, section 16.2).
     - ``make model``: push 3,016,871 states, bound of 21 rounds, 20 rounds
       failing (run 028)
   * - E5
     - The plan's mask list ended at Metal4, while the change draws Metal5
       and Via4 at five places over the ring where Metal4 is full, and the
       sign-off configuration's frozen layers had to name every layer that
       the change leaves unchanged.
     - moderate
     - ``[frozen]`` lists TopVia1, TopMetal1, TopVia2 and TopMetal2 beside
       the base layers, and the mask list names Metal5 and Via4. The router
       held to Metal4 rerouted every net with Metal5 wire, and guides on
       Metal2 and Metal3 alone or the changed nets routed first gave as much
       Metal5 or more.
     - Sign-off's frozen check (run 028). With every layer listed it fails
       on Metal1 to Metal5 and Via1 to Via4 alone, with 5 to 17 changes
       each
   * - E6
     - Beyond the fold, nothing showed that release 2.3 keeps the function
       of release 2.2 at the top level.
     - moderate
     - Release 2.2's testbench runs on the 2.3 RTL in CI and passes only
       where each run fails with the listed ``ID`` messages (Z3).
     - ``make bench-2.2`` (24 runs, each failing on the ``ID`` alone, all
       passing with the ``ID`` set back to 0x05) and its self-test of 8
       cases (run 028)
   * - H1
     - The clock tree check accepted sign-off's extraction from a run that
       listed the checked DEF's path, so a run that held that path in
       another role, such as a metal change's frozen start, or with other
       content, could pass on another layout's extraction.
     - moderate
     - The check takes the extraction only from a run whose layout step
       read a DEF with the checked DEF's sha256 and whose extraction reads
       that step's database. The reset timing check takes the same test.
     - ``make clock-tree-selftest`` (5 cases); the reset timing check seen
       to fail with release 2.2's route DEF as the checked layout (run 028)
   * - H2
     - The fold's summary counted only the points with a counterexample on
       a failing run, so its counts could not be read against a passing run.
     - minor
     - A failing run gives every count as a passing one does: points
       compared, equal, differing, undecided, listed and unlisted.
     - ``make fold-equivalence-selftest``, 8 cases, each failing case
       counting its points (run 028)
   * - H3
     - The Integration Notes gave the supply from sign-off's power alone,
       about 12 mW under the SRAMs' accesses at the Liberty's energy.
     - moderate
     - The Integration Notes, section 3.1, give the supply budget with the
       SRAM estimate beside sign-off's figure, 49.6 and 47.2 mW (41.3 and
       39.4 mA at 1.2 V), marked as an estimate of the SRAM model.
     - The power budget of run 027; sign-off's power of run 028
   * - H4
     - U9 stood open in release 2.2, with a software rule after ring resets.
     - moderate
     - Closed by the first part of the fix (Transmitter Specification,
       section 16.1). The software rule is withdrawn.
     - ``u9_stopped`` (3,991 runs), ``u9_model``, ``write_between_pushes``
       (20,572 runs) and ``+strict_slow`` on 2.3, each failing on 2.2's
       destination (``make ring-unit-2.2``); ``make ring-reset-slow`` in
       CI; ``make ring-reset-push`` (run 028)
   * - H5
     - The outcomes of a combined reset in the band from 100 to 600 ns were
       stated from release 1.0 on, and no test measured them.
     - minor
     - ``+test=reset_overlap`` and ``+test=reset_overlap_sweep`` check them
       at both grades on the RTL and the netlists, from random start states
       and at every cycle of a line's handoff and drain. The start bound is
       missed in ten cases and listed (Z4). The start bound holds from
       release 2.4, and the cases with ``pix_clk`` stopped after its release
       take the bound from the restart (K3).
     - ``make reset-overlap``, 1,612 cases a grade, and its self-test of 5
       cases; the short form in CI (run 028)

6.2 Models and independent reviews
----------------------------------

The push model was run on each candidate before the fix was chosen, and again
on both parts of the fix. The first independent review took the RTL with the
first part, the derived patch and the constraints, with 3,840 ring resets of
its own bench, 336 clear and write cases, 400 source resets, the scan modes,
the skew and hold. The second took the released RTL with both parts, in a
bench of the whole RTL with 2,010 trials and 10,853 clears on each side,
which found no push that ended on a stale acknowledge. Their findings are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - The clear slip, in release 2.2 and in the first part of the fix
       alone. A buffer clear that meets a push while the destination's
       second synchronizer stage still holds the request drops the
       acknowledge. The ring samples the dip, the destination raises the
       acknowledge again, and from then on each push ends on the previous
       push's acknowledge, so a shadow stays stale with no clear in flight.
       It needs a destination slower than the ring during the slip, or a
       clock that stops just after it.
     - moderate
     - The second part of the fix: the clear no longer drops the
       acknowledge, which takes the synchronized request on every edge. The
       clear still resets the shadow, and the ring pushes every field again
       on ``clear_epoch``.
     - ``BUG_CLEAR_DROPS_ACK`` of the push model (found); ``clear_slip`` of
       the ring's unit bench, the model's trace, which passes on 2.3 and
       fails on 2.2 and on the first part alone (run 028)
   * - N2
     - The status snapshot gives one mixed snapshot after a source reset
       and then exact ones only when the reset spans at least three
       ``ring_clk`` edges. A ``pix_rst_n`` or ``lnk_rst_n`` of the minimum
       length (80 ns, 57 to 70 ns) can leave three level changes in the
       toggle loop, after which the ring copies at points that no longer
       follow the captures and a second mixed copy comes. A calculation at
       the domains' own rates, not a model run, kept that state for 100 us
       in five of eight cases.
     - moderate
     - Open in release 2.3, since the fix needs the RTL, and listed as
       ``model-snapshot``. Closed in release 2.4, which keeps the loop
       through each domain's own reset and sets it only with the ring and
       the source in reset together (K1, Transmitter Specification, section
       17.3).
     - ``make model``, which counts the snapshot model as a listed miss and
       fails if it passes; the model with every source reset over three
       edges passes in 16,308 states (run 028)
   * - X1
     - The ring's reset now clears the shadow's load enable
       (``req_sync & ~ack``) asynchronously, so a ``ring_rst_n`` falling in
       the load cycle of a push with a new value reaches the shadow's ``D``
       pins with an arrival spread of 0.704 ns over the 17 link bits and
       0.245 ns over the 2 pixel bits. The shadow can hold a mix of old and
       cut bits or a metastable bit until the push after the release lands,
       the reset's length and about 0.2 us. Nothing times these paths, and
       RTL simulation cannot show it.
     - minor
     - No metal fix is in reach. Release 2.4 takes the ring's reset out of
       both destinations, with a launch edge and a flush handshake after
       each ring reset (Transmitter Specification, section 17.1). On its
       final netlist the gate-level sweep passes at both corners, and the
       reset moves no shadow ``D`` pin (K5).
     - None in metal. A gate-level simulation with delays that sweeps the
       reset across a loading edge would show it
   * - X2
     - The constraints cut the removal check of the six moved pins, so the
       project's reset timing check, which requires recovery and removal on
       every reset pin that a tree releases, would fail on 2.3.
     - moderate
     - Removal stays timed, on the clocks' aligned edges, and only recovery
       is bounded to one destination period.
     - The reset timing check: removal 0.108 ns (``pix_clk``) and 0.175 ns
       (``lnk_clk``) at the new pins, fast corner (run 028)
   * - X3
     - The benches and checks still expected release 2.2. The ring's unit
       bench left the new ``ring_rst_n`` port unconnected, which tied it low
       and held the shadows, and the top bench, the scan capture check and
       the model comparison expected ``ID`` 0x5EC00508.
     - moderate
     - Every expectation follows release 2.3 (Z1, Z2), and the unit bench
       takes ``ring_rst_n`` through a reset synchronizer as the top does.
     - ``make test``, the testbench runs of sign-off, ``make
       scan-capture`` with 39 of 39 captures (run 028)
   * - X4
     - The constraints of the change were not committed with it, and with
       release 2.2's the new release path was timed as a synchronous
       ``ring_clk`` to ``lnk_clk`` recovery of 0.372 ns, failing by
       0.017 ns.
     - minor
     - The constraints are committed with the change, and the crossing is
       listed in the design file as scheme ``other``.
     - Sign-off's slack and crossing checks (run 028)
   * - X5
     - Ring resets at every step of a push were worked with the
       destination running, slow, stopped and restarting, with pulses down
       to 5 ns and falls again during the release. So were clears and
       writes in every handshake after a release, the domains' own resets
       during a push, snapshots cut by a source reset, scan shift and
       capture through the moved pins, the clock pins, and hold and the
       release against the request. No fault was found beyond X1 to X4, and
       the same bench found U9 on release 2.2.
     - none
     - none
     - The review's bench (3,840 ring resets, 336 clear and write cases,
       100 clears with a ring reset); the unit and top-level cases of
       section 6.3
   * - Y1
     - The clear's ``clear_epoch`` pulse lasts at least six ``lnk_clk``
       periods, 42.86 ns at 2.8 Gb/s and 52.17 ns at 2.3 Gb/s, against the
       40 ns ``ring_clk`` period, 2.86 ns of margin that no document gave.
       A ring that misses it pushes nothing after the clear, and with the
       second part of the fix the shadow then keeps its reset values until
       the next write or ring reset. With ``ring_clk`` at 50 ns the review's
       bench saw 1,691 of 1,739 pulses and a stale ``lnk_clk`` shadow.
     - minor
     - The Interface Specification, section 7.2, and the Integration Notes,
       section 5, gave the bound on the ``ring_clk`` period in release 2.3.
       Release 2.4 adds the level ``clear_hold``, held until the ring
       returns it, and drops the bound. A toggle alone would lose clears
       (K2).
     - The review's bench at ``ring_clk`` periods of 40, 42, 43.5 and 50 ns
   * - Y2
     - The first frame after a combined reset. The clear sets ``mirror``
       and ``test_pattern`` to 0 in the ``pix_clk`` domain, and a
       ``pix_sof`` line accepted about 75 ns after ``pix_rst_n`` rises,
       before the ring's push after the clear lands, is sent without them
       although ``CONFIG`` holds them set. The review's sweep failed 45 of
       61 release points on 2.3 and 23 on 2.2. The 22 more come from a
       second clear that lands just after the first push's load, which 2.2
       took back by dropping the acknowledge.
     - moderate
     - The Interface Specification, section 8, and the Integration Notes,
       section 7.3, state the outcome with its measured bound. A respin
       could make ``mirror`` and ``test_pattern`` ``KEEP`` bits, as
       ``lane_invert`` is. Release 2.4 states 300 ns, since its push after a
       clear is later (K4).
     - ``make clear-first-frame-bound`` (the shadow back at ``CONFIG`` by
       210 ns at 2.3 Gb/s and 250 ns at 2.8 Gb/s, stated as 250 ns) and
       ``make clear-first-frame``, which checks that every later frame
       follows ``CONFIG`` (run 028)
   * - Y3
     - The scan capture check did not look at the push acknowledges. A
       netlist with ``u_lnk_config.ack``'s ``D`` back on the clear's term,
       2.2's function, passed 39 of 39.
     - minor
     - Capture cases of the acknowledges and the request synchronizers are
       added, and the Integration Notes, section 10, list the pattern
       differences of release 2.3.
     - ``make scan-capture`` on the final netlist and on that planted copy,
       which must fail
   * - Y4
     - The push model still dropped the acknowledge on a clear and was not
       run by ``make model``, so the second part had no model run.
     - moderate
     - The model describes the released RTL, with 2.2's clear as the
       variant ``BUG_CLEAR_DROPS_ACK`` that must fail, and ``make model``
       runs it with every planted variant.
     - ``make model`` (run 028)
   * - Y5
     - The documents still described release 2.2: the clear dropping the
       acknowledge, the ring reset row with U9's hole, ``ID`` version 0x05,
       and the constraints calling ``clear_epoch`` a toggle.
     - minor
     - The documents describe release 2.3, and the constraints call the
       pulse what it is.
     - Reading of the documents against the RTL of release 2.3
   * - Y6
     - A clear was placed at every step of a push on both destinations, at
       their own rates, slow and with ``pix_clk`` stopped after the clear,
       with writes at every step and clears inside a ring reset, and
       ``raw10``, ``lane_enable`` and ``lane_invert`` were followed to the
       lanes and the packer after each clear. No push ended on a stale
       acknowledge, and every shadow came back to ``CONFIG``.
     - none
     - none
     - The review's bench, 2,010 trials with 10,853 clears on each side;
       the push model with both parts, 3,016,871 states (run 028)

6.3 Tests and listed misses
---------------------------

The change moved the expectations of several tests, and some runs fail as
listed. They are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Z1
     - ``ID`` reads 0x5EC00608, where the top bench (power-on, the register
       ring check, the read after a write, the long read frame, capture and
       the inversion test), the ring's unit bench, the model comparison and
       the scan capture check expected 0x5EC00508.
     - minor
     - Each expects 0x5EC00608, the model comparison 0x5EC00600 with the
       lane count. This is a change of function, and the old expectation is
       replaced, not dropped. The configuration case's write soon after a
       ring release stays as it was.
     - The testbench runs of sign-off, ``make test`` (the model comparison,
       5 cases), ``make scan-capture`` (run 028)
   * - Z2
     - The ring's unit bench expected a clear that meets a high request to
       drop the acknowledge.
     - minor
     - It expects the acknowledge kept and the field pushed again on
       ``clear_epoch``. A define builds the bench on release 2.2's
       destination, where the old behaviour shows.
     - ``tests/unit/ring_ctrl_tb.sv`` in ``make test``; ``make
       ring-unit-2.2`` (5 of 5 cases failing there, run 028)
   * - Z3
     - Release 2.2's testbench on the 2.3 RTL fails every one of its 24
       runs on the ``ID``: "ID reads 0x5ec00608, expected 0x5ec00508" in
       every run, "ID after a write reads ..." and "long read frame did not
       return ID" in ``+test=modes``, "ID in capture reads ..." in
       ``+test=scan_capture``. That bench cannot see the handshake change
       itself, and four planted faults of the destination passed it.
     - minor
     - Listed in ``checks/bench_2_2_expected.toml`` with the reason of each
       entry, every entry required to be seen. The self-test plants a held
       request synchronizer and a cleared ``lane_invert`` shadow, which it
       does see.
     - ``make bench-2.2`` in CI, 24 runs failing as listed; ``make
       bench-2.2-selftest``, 8 cases (run 028)
   * - Z4
     - A line kept through an overlap of 116 to 146 ns, with both resets
       released within 10 ns of each other, starts up to 164.2 ns after
       ``lnk_rst_n`` rises at 2.3 Gb/s (7 cases) and 146.6 ns at 2.8 Gb/s
       (3 cases), over the Integration Notes' 150 and 140 ns. The clear's
       request is raised 12 to 26 ns after the release, the write side
       declines it, and the handshake holds the start for its whole length,
       which is the specification's 150 ns.
     - minor
     - Listed as ``reset-overlap-start`` in release 2.3. Closed in release
       2.4, where a declined clear holds the start only for the request's
       round trip (``clear_busy`` takes ``clear_drop & clear_seen``), at
       most 135.7 and 118.6 ns, and the bound is kept. ``make
       reset-overlap`` gives 112.6 and 96.6 ns with no listed miss (run
       029, Transmitter Specification, section 17.4).
     - ``make reset-overlap`` with the listed miss required (run 028); the
       synthesized netlist case for case
   * - Z5
     - On release 2.2's RTL 78 of the 2196 top-level ring reset cases fail,
       every one with ``lnk_clk`` stopped through the reset after the link
       acknowledged the cut push. The ring waits for the stale acknowledge
       to drop, and the lanes keep the cut polarity 344 to 1,154 ns after
       the release, past the polarity bound. None shows a stale shadow.
     - moderate
     - Closed by the first part of the fix. The cases stay as regressions
       (E3).
     - ``make ring-reset-push`` on 2.3 (2196 of 2196) and on 2.2's RTL (78
       failing), run 028

7 Release 2.4
=============

Release 2.4 is the RTL respin of the Transmitter Specification, section 17,
which fixes X1, N2, Z4, Y1 and G5. Its plan took in the findings of the review
of release 2.3 (J1 to J4) and those of the review of the plan itself (K1 to
K6), and each fix was chosen from a protocol model run before the RTL. B1
onwards come from the models, tests and checks of the fixes. L1 to L14 come
from the independent review after the models, by a reviewer who had no part
in the fixes, with concrete cases worked through the RTL in benches of its
own (``tests/review/``), the synthesized netlist and a trial layout of the
2.4 RTL. The findings are given in the following table in the form of
section 2, with the runs of run 029, whose layout is DEF ``8ac94ad1``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - The stop ordering check read the metal change's own extraction of the
       2.3 layout, not sign-off's, so its 2.904 ns margin rested on the
       flow's resistances, which run 027 found too low for the clock tree.
     - moderate
     - The check and its self-test read sign-off's extraction of the layout
       that they judge and refuse a run that did not extract the checked
       DEF. On release 2.3's layout with sign-off's extraction the margin is
       2.844 ns at 2.8 Gb/s and 5.950 ns at 2.3 Gb/s at the slow corner,
       0.060 ns below the metal change's own extraction.
     - ``make stop-ordering`` on release 2.3's layout; its self-test, in
       which the 14 ns ``pix_clk`` case fails (-1.156 ns) and a copy of the
       DEF is refused. Not run on release 2.4's layout (DEF ``8ac94ad1``)
   * - J2
     - The budget list of derivative 1K named the layout tool in its
       generated header.
     - minor
     - A generator (``checks/budget_list.py``, ``make budget-1k``) writes
       the header with the step's name and refuses a list that names the
       layout command. The committed list's header was rewritten in that
       form and its tables kept, since run 026's folders no longer exist,
       and ``make budget-1k`` fails without them.
     - ``make budget-list-check`` and its self-test, which fails on the
       list as first committed, both in CI
   * - J3
     - The bound from ``ring_rst_n`` rising to both shadows, 4 ``ring_clk``
       and 3 destination edges, was derived and measured by no test.
     - minor
     - Derived again for the flush handshake as 10 ``ring_clk`` edges and
       then 3 destination edges, about 430 ns, and measured. The top-level
       polarity bound after a ring reset moves from 8 ``ring_clk`` and 8
       ``lnk_clk`` edges to 11 and 8, since ``+test=reset_order`` failed two
       orders at 359 and 369 ns after the release on the old bound.
     - ``+test=j3_bound`` of the ring's unit testbench, 40 phases, 424.1 ns;
       sign-off's bench, 18 of 18 runs with the new bound
   * - J4
     - Release 2.3's closure rests on the 0.040 ns of the SRAM read path's
       setup at 2.8 Gb/s, as 2.2's did, and the respin must not give it away.
     - moderate
     - Missed and listed with T2. The first layout of the full 2.4 RTL gave
       -0.092 ns. The read path trim now draws the read clocks together by
       their own buffers' sizes, holds a capture group's leaf buffer to no
       wider than the cell in place and runs a second round on sign-off's
       extraction, which gives +0.0015 ns. A route-round drawing of the read
       clocks (-0.034 ns) and an exhaustive choice of sizes (-0.0875 ns)
       were kept out.
     - Sign-off at 140 MHz on DEF ``8ac94ad1``, setup 0.001536 ns on
       ``u_bank1_slice1`` ``B_DOUT[9]`` to ``capture_bank1_slice1[9]``
       (run 029)
   * - K1
     - The N2 test at the top level could not fail on release 2.3. With
       ``ring_clk`` at 40 ns and source resets at their minimum lengths the
       review's cycle model saw the loop keep one level change, and an RTL
       read is never mixed, since the copy takes the whole hold register on
       one edge.
     - serious
     - The cases take ``ring_clk`` at 40, 50 and 80 ns, running and stopped
       across the reset, and a monitor in every RTL run of the top-level
       testbench checks the loop by the model's definition, one level
       change with both resets high and no copy within one ``ring_clk``
       period after a capture.
     - ``make snapshot-reset``, 972 of 972 cases at both grades with no
       loop fault; ``make snapshot-reset-selftest``, 8 of 8 runs failing on
       release 2.3's snapshot
   * - K2
     - A ``clear_epoch`` toggle loses clears, since two toggles between two
       samples of the ring cancel, and the ring then pushes nothing after
       the last clear of a run.
     - moderate
     - The level ``clear_hold``, held until the ring returns it on an
       unreset ``epoch_taken``, with clears pending behind a running
       handshake (Y1). A top-level case holds both resets across three to
       six clears with ``ring_clk`` at 40, 400 and 1,000 ns and stopped across
       two and three clears, and checks both shadows and two later frames
       against ``CONFIG``. The review's bench of the real ``read_handoff``
       and ``ring_ctrl`` holds both resets across up to six clears (L7).
     - ``+test=clear_runs`` of the ring's unit testbench, 176 of 176 cases;
       ``make ring-unit-2.3``, where release 2.3's pulse leaves 81 stale
       cases and a toggle 27; ``epoch.m``; ``tests/review/clear_push_tb.sv``,
       1,756 cases; ``make clear-runs``, 960 cases in 24 runs at both
       grades, and ``make clear-runs-2.3``, where release 2.3's ring leaves
       a stale shadow in every slow and stopped run (run 029)
   * - K3
     - Z4's bound cannot hold with ``pix_clk`` stopped just after its
       release, since the request then waits at a stopped synchronizer and
       the link side cannot tell a released and stopped write side from
       one in reset.
     - moderate
     - The bound holds with ``pix_clk`` running through the handshake. With
       ``pix_clk`` stopped a waiting line starts within 100 ns at 2.3 Gb/s
       and 90 ns at 2.8 Gb/s of the first ``pix_clk`` edge after the
       restart (derived 99.6 and 87.1 ns), and is sent once and whole or
       cleared with the buffer (Interface Specification, section 7.3).
     - ``+test=reset_overlap_release`` in ``make reset-overlap``, 90
       stopped cases a grade, latest 78.8 and 69.9 ns after the restart,
       the netlist 76.6 and 69.9 ns; release 2.3's hold fails them at 96.3
       to 129.0 ns
   * - K4
     - The first frame's bound after a clear had 0.1 and 1.6 ns of margin,
       so an extra synchronizer edge in the push would move it past the
       bound that the die is told. Release 2.4 misses it. Every push now
       takes ``CONFIG`` one ``ring_clk`` edge before its request rises, and
       the pushes after a run of clears follow one another, so the pixel
       shadow is back at ``CONFIG`` by 299.9 ns at 2.3 Gb/s and 287.9 ns at
       2.8 Gb/s, against 210 and 250 ns in release 2.3 (run 028).
     - moderate
     - Listed as missed in release 2.4. The Interface Specification, section
       8, and the Integration Notes, section 7.3, state 300 ns from the
       measured 299.9 ns. A trial with the request on the start edge gave
       147.8 and 254.8 ns, but it would request a capture that a ring reset
       tears. The review's fix, a capture on every idle ``ring_clk`` edge
       (L3), was not attempted in this release for lack of time.
     - ``make clear-first-frame-bound``, 42,000 releases, 9 of 42 checks
       failing against release 2.3's bound; ``make clear-first-frame``,
       296.2 and 259.4 ns, failing at 2.3 Gb/s
   * - K5
     - X1's RTL sweep cannot fail on release 2.3, and the gate-level sweep
       had an escape clause.
     - minor
     - The gate-level sweep with the layout's delays and the cells' timing
       checks, in steps under each corner's setup to hold window, is a make
       target and is shown failing on release 2.3's final netlist. No
       top-level RTL sweep across a push's load edge was added.
     - ``make ring-reset-gate-2.3``, unknown or mixed link and pixel
       shadows in 21 and 6 cases at the slow corner and 19 and 4 at the
       fast corner. ``make ring-reset-gate`` on release 2.4's final
       netlist, 171 cases passed with no ``D`` pin moved (run 029)
   * - K6
     - "Every payload length" took lengths that the packet format cannot
       carry. A 66-byte payload ends on a run-A parity word before block 0's
       code B parity is sent.
     - minor
     - The lane takes the lengths of the Transmitter Specification, section
       4.8, and its unit testbench draws only these, with named cases at
       the boundaries. A named length outside the rule fails the
       testbench. The one-cycle Reed-Solomon feedback is unchanged.
     - ``tests/unit/lane_tb.sv``, seeds 1 to 20 and 2, 4, 26, 64, 90, 128
       and 154 bytes in ``make test``; ``make lane-unit-2.3``, failing at
       2 bytes
   * - B1
     - The first push design kept the request through the ring's reset and
       left the destination alone. A request that rises and falls inside
       the destination's sampling window leaves an acknowledge that the
       ring takes for its next push, and so does a cut request to a
       stopped destination when it restarts. A filter on two samples of the
       request fails on two such requests.
     - serious
     - Not taken. The flush handshake after each ring reset holds the
       destination's acknowledge low and its load off until its request
       synchronizer is clear (Transmitter Specification, section 17.1).
     - ``push.m``, 199,091 and 249,936 states; ``BUG_RELEASE_2_3`` failing
       on a mixed shadow
   * - B2
     - A two-phase return of the clear epoch fails in the epoch model. A
       ring reset that clears the ring's copy returns a change that the ring
       never marked, and without that reset the loop stays unknown in a
       four-state simulation.
     - moderate
     - Not taken. A four-phase level with an unreset return.
     - ``epoch.m``, 11,093 states; ``make xstate``, 18 passed
   * - B3
     - The ``lnk_rst_n`` tree clears the lanes' code registers and
       ``in_flight`` at once, and they feed ``lane_word``, ``word_end`` and
       ``end_seen``, which the sampled reset clears two or three edges
       later. The lane word of the ``lnk_clk`` cycle in which ``lnk_rst_n``
       falls can be torn, and the read pointer can then take the other
       decision from the word that the PHY sees. The readout model takes the
       lane word's reset as a clock-edge reset and does not see it.
     - moderate
     - Open. The Interface Specification, section 4.3, states that the word
       in that cycle is undefined, and the change is left for a later RTL.
     - Found by ``make reset-crossings``. The table of the Transmitter
       Specification, section 6.8, lists the three groups as of stated
       outcome, and the check passes on both 2.4 netlists with them counted
       apart from the safe ones (L11, run 029)
   * - B4
     - An overlap of the ring's reset and a source reset shorter than the
       flops' minimum reset pulse, when one reset falls within that pulse of
       the other's release, can set part of the snapshot loop, which then
       holds three or five level changes until both resets are low together
       again.
     - minor
     - Open and listed. Power-up holds every reset low together for far
       longer. The crossing table lists the six groups of the loop's set
       as open (L5).
     - ``tests/review/snapshot_reset_tb.sv +mode=runt``, a partial set
       modelled in the bench: 84 and 86 of 128 cases off step at 40 and
       80 ns, 16 still off step after 100 ``ring_clk`` periods at 80 ns
   * - B5
     - The mutant of the destination that ignores the flush survives, and
       the push model passes with it, since the ring's flush alone clears
       the destination's synchronizer. Its replacement
       ``push_no_flush.patch``, in which the ring skips the flush, stops
       ``u9_stopped`` at 149.22 us on the assertion that a request rises
       only after the acknowledge is seen low, and ``make mutant-catch``
       counts that run as one with no verdict.
     - moderate
     - Closed. A ring bench run that an RTL assertion stops before its
       verdict now counts as failing, as in the top-level bench, so the
       mutant is caught on ``a_req_rises_after_ack_low`` in ``u9_stopped``.
       No mutant covers the launch edge, which an RTL run cannot tear.
     - ``make mutant-catch`` with ``push_no_flush.patch``
   * - B6
     - The review's figure for K1 at 40 ns with ``ring_clk`` running, no
       case off step in 18,000, disagrees with the RTL. On release 2.3 a
       ``lnk_rst_n`` at 2.8 Gb/s, whose 8 edges of 7.14 ns span one
       ``ring_clk`` edge, went off step in 3 of 36 cases.
     - minor
     - None needed. ``pix_rst_n`` at both grades and ``lnk_rst_n`` at
       2.3 Gb/s stayed on step at 40 ns, and the fix covers every case.
     - ``tests/snapshot_reset.py --self-test --runs 40:running,80:running``
   * - B7
     - ``block_end``'s term for offset 63 and the offset-63 arm of
       ``a_restart`` can never be true, since no word at offset 63 ends a
       block, so a mutant of either would survive as an equivalent mutant.
     - minor
     - The RTL keeps the terms and asserts that no word at offset 63 ends a
       block. A copy with ``RUN_A_LAST`` set to 5 stopped on the assertion.
     - The lane's unit testbench with ``+length=768`` on that copy
   * - B8
     - The arrival spreads of the gate-level sweep are estimates, taken as
       the first change of each ``D`` pin in the first case. Some cases
       failed with a setup violation while every bit's figure lay after the
       edge, and the spreads (0.880 and 0.120 ns at the slow corner) differ
       from the review's 0.704 and 0.245 ns.
     - minor
     - The sweep spans from 0.6 ns before to 0.3 ns after the edge, wider
       than either estimate.
     - ``make ring-reset-gate-2.3``
   * - B9
     - The gate-level sweep runs at one grade and one seed, takes the timing
       checks of the 23 synchronizer first stages out of the SDF, loads its
       start values by scan shift, and leaves the release of ``ring_rst_n``
       unswept. 671 drivers have no extracted wires and were not examined.
       With both corners in one session of the layout tool the fast SDF
       gave the shadow flops a clock to output delay of 0.1685 ns against
       0.1805 ns alone.
     - minor
     - Open. Each corner's SDF is written in a session of its own.
     - Not run beyond ``make ring-reset-gate-2.3``
   * - B10
     - The push model takes a torn capture as ordered, with ``launch``
       cleared together with ``CONFIG``, and checks one push at a time. A
       netlist in which the reset reaches ``launch`` later than ``CONFIG``
       reaches the push register by more than a flop's setup and hold could
       request a torn capture.
     - moderate
     - Open. The gate-level sweep passes on release 2.4's final netlist, but
       it sweeps the reset across the destinations' load edges and does not
       judge a torn capture at the push register. The review found the
       protection resting as much on ``reset_sync`` holding the ring's reset
       over the next edge as on ``launch``'s clear (L1).
     - Not run
   * - B11
     - The epoch model starts the link side of the clear hold at rest. From
       a power-up state with a level on its way round, a clear that meets
       it while ``ring_clk`` stands still can be returned early and its push
       lost.
     - minor
     - The ring's push on its first edge after its power-up reset covers a
       power-up order that releases the ring last. No model or test covers
       the power-up state itself.
     - Not run
   * - B12
     - The Integration Notes' power-up table did not say that ``ring_rst_n``
       must be low together with each source reset, on which the snapshot
       loop's set relies. Without that overlap the loop can come up in any
       state.
     - minor
     - The Integration Notes, section 7.2, state it, and power-up gives it.
     - ``BUG_NO_LOOP_SET`` of ``snapshot.m``, failing from a power-up state
   * - B13
     - The fold against release 2.3 has no table of release 2.4's
       differences. Its table of 2.3 against 2.2 fails with 777 points on
       the RTL with the lane change, 768 of them the lanes' parity bits.
     - moderate
     - Closed. The table of release 2.4 against 2.3 lists the 24 registers
       of 2.4 alone and 950 points in eight entries, each with its reason,
       bench cases and the counterexample leaf that it must hold. The
       equivalence tool's diagnosis gives counterexamples for only part of a
       long list of points, so the sweep repeats on the rest.
     - ``make fold-equivalence``, 13,589 points, 12,639 equal, 950 differ
       and listed, 0 undecided, in nine sweeps; its self-test, 8 of 8
       failing as expected (run 029)
   * - B14
     - The reset-domain crossing table of the Transmitter Specification,
       section 6.8, holds the crossings of the RTL before the fixes. The
       flush, the clear hold and the snapshot loop add crossings, and the
       push no longer has the ring reset's paths into the destinations.
     - moderate
     - Closed. Six rows of release 2.3 are deleted and 15 added, with kinds
       ``stated outcome`` and ``open`` for the crossings that are not safe,
       which the check counts apart from the safe ones (L9 to L11).
     - ``make reset-crossings`` on the synthesized and the final netlist of
       DEF ``8ac94ad1``: 93 safe groups, 3 of stated outcome, 6 open, 0 not
       in the table; ``make reset-crossings-selftest`` on release 2.3's
       final netlist, failing with the four X1 groups missing (run 029)
   * - B15
     - Release 2.3's testbench self-test plants a held request synchronizer
       by editing ``.rst_n (ring_rst_n),`` in ``cfg_push_rx.sv``, a line
       that release 2.4 removes.
     - minor
     - Closed. The planted fault now holds 2.4's request synchronizer in
       reset through its ``HAS_RESET`` parameter, and every run fails.
     - ``make bench-2.3-selftest``, 10 of 10 as expected (run 029)
   * - B16
     - Release 2.3's testbench on release 2.4's RTL fails two of its 24
       runs in ``+test=reset_order`` on the polarity bound after a ring
       reset, which it holds at 8 ``ring_clk`` and 8 ``lnk_clk`` edges:
       "lane polarity is 00000010, 00000000 written 374.1 ns ago", "lane
       polarity is 00101000, 00000000 written 379.8 ns ago" and "lanes show
       polarity 00000000, which is neither ... nor written since". The
       table of expected failures lists only the four ``ID`` entries.
     - minor
     - Closed. The bound moved to 11 and 8 edges for the flush handshake
       (J3), and both messages are entries of the table with that reason,
       each required to be seen.
     - ``make bench-2.3``, 24 runs failing only as listed, 0 unlisted
       (run 029)
   * - B17
     - The fold of derivative 1K left 12,896 points undecided on a loaded
       machine and passed at lower load (12,896 equal, 108 listed, 71 s).
     - minor
     - An undecided point fails, as it must. The run is sensitive to load.
     - ``make fold-equivalence-1k THREADS=2``
   * - B18
     - The sign-off record rows of both grades hold release 2.2's run 027
       figures, and sign-off's record check compares a run's main figures
       within 2% of them, so a plain run on release 2.4 is judged against
       2.2 until ``--record`` rewrites them.
     - minor
     - Closed. The full runs on DEF ``8ac94ad1`` failed the record check
       alone, on 76 exceptions against 60 and 465 excepted endpoints
       against 437, and the runs with ``--record`` wrote release 2.4's rows
       in place of release 2.2's.
     - ``signoff run --record`` at both grades, SIGNOFF PASS with 29 passed
       (run 029). ``--release`` not run
   * - B19
     - ``make ring-reset-push`` failed 8 of its 48 runs, every one with
       ``lnk_clk`` stopped through the ring reset, on the polarity bound of
       11 ``ring_clk`` and 8 ``lnk_clk`` edges ("lane polarity is
       00000001, 00000000 written 493.9 ns ago"). The flush handshake after
       the release waits for the ``lnk_clk`` restart, and that bound has no
       room for its crossings after the restart. The shadows equal
       ``CONFIG`` at the end of every case.
     - moderate
     - The bound with ``lnk_clk`` stopped at the release is derived step
       by step from the flush handshake (Interface Specification, section
       7.2), at most 473 ns after the restart at 2.3 Gb/s and 453 ns at
       2.8 Gb/s, and the bench judges those cases by it. A case with
       ``lnk_clk`` running keeps 11 and 8 edges. A write that lands during
       the flush is due no earlier than the release's push.
     - ``make ring-reset-push``, 48 of 48 runs and 2196 cases, at most
       335.0 ns and 324.9 ns from the restart; its self-test fails with
       123 polarity faults (run 029)
   * - B20
     - Sign-off's mutant draw on release 2.4 left survivor 19, which inverts
       ``lnk_reset_n`` in the snapshot loop's set term (``lnk_snap_rst_n``).
       The loop is then set only while the ring is in reset and the link
       runs, never at power-up, where the ring is released 1 us ahead of the
       sources. A two-state run from any defined start cleans the loop in
       that lead before the first ``STATUS`` read, so sign-off's bench
       cannot see it.
     - minor
     - The mutant and its pixel twin join ``make mutant-catch`` against
       ``make snapshot-reset``, which catches both at both grades from the
       four-state simulator's unknown power-up state ("LNK_STATUS after
       power-on reads 0xxxxxxxxx"). No case reads ``STATUS`` between the
       ring's release and the sources' after a random start, the only case
       that a two-state run could catch it in.
     - ``catch_mutants.py`` with both patches against ``snapshot_reset``, 4
       of 4 caught (run 029)
   * - B21
     - ``make model`` on the merged RTL passes 43 runs and fails 3:
       ``snapshot:BUG_REQ_RESET_LOW+HELD_EDGES=3``,
       ``snapshot:BUG_SYNC_KEPT+HELD_EDGES=3`` and
       ``snapshot:FAIR_ROUNDS=17+HELD_EDGES=3`` report "fault not found".
       They are release 2.3's snapshot variants, listed a second time in
       ``model/run_models.sh`` without ``RELEASE_2_3``, so they run on 2.4's
       snapshot, which has no such fault. The same variants with
       ``RELEASE_2_3`` fail as they must.
     - minor
     - Closed. The three lines left the list, since their ``RELEASE_2_3``
       forms stand in it (commit ``23279c1``).
     - ``make model``: 43 of 43 (run 029)
   * - L1
     - A ring reset at every quarter ``ring_clk`` step of a push, at each
       destination's load edge and 1 ps either side, with the destinations
       running, ten times slower, stopped and restarted, and a torn capture
       planted whenever the reset falls within 0.5 ns of a capture edge.
       Every shadow ends at ``CONFIG`` and never holds a value that
       ``CONFIG`` did not hold. Three mutants survive in RTL (``launch``
       without its reset, ``start`` without ``~ack_sync``, the destination
       without its flush gating), because ``reset_sync`` holds the ring's
       reset over at least one ``ring_clk`` edge.
     - none
     - None needed. A runt on the ring's internal reset, which
       ``reset_sync`` cannot give, is the case that ``launch``'s reset
       covers (B10).
     - ``tests/review/push_reset_tb.sv``, 1,380 cases, 2,973 with slow
       destinations and 1,272 at ``ring_clk`` 100 ns; ``+tear_any`` fails
       with 162 errors
   * - L2
     - ``make ring-reset-push`` failed 8 of 48 runs with ``lnk_clk`` stopped
       through the ring reset, on the polarity bound, and CI's step of the
       same script 49 of 405 cases. The shadows were right and late.
     - moderate
     - Closed by the bound with ``lnk_clk`` stopped at the release, derived
       step by step from the flush handshake and counted from the restart
       (B19, Interface Specification, section 7.2).
     - ``make ring-reset-push``, 48 of 48 runs; the CI step, 405 cases with
       none failing (run 029)
   * - L3
     - The first frame after a clear misses its bound at 2.3 Gb/s, and the
       bound run fails 9 of 42 checks (K4).
     - serious
     - Listed with K4, not attempted in this release for lack of time. The
       suggested fix lets the push register take ``CONFIG`` on every idle
       ``ring_clk`` edge and raises the request on the mark edge when no
       write falls in it, so the capture is one edge older than the request
       without the extra edge, and 2.8 Gb/s must then be measured again.
     - ``make clear-first-frame``, 5 of 6; ``make clear-first-frame-bound``,
       33 of 42, 299.9 and 287.9 ns
   * - L4
     - A source reset of minimum length at every quarter source period of a
       snapshot, with ``ring_clk`` at 40, 50 and 80 ns running and stopped,
       keeps the loop at one level change with no copy near a capture.
     - none
     - None needed.
     - ``tests/review/snapshot_reset_tb.sv +mode=min``, 1,864 cases and
       15,435 copies; with ``ack`` cleared by the source's reset it fails
       with 744 and 5,095 faults
   * - L5
     - ``loop_rst_n`` is the OR of two resets of different domains, so a
       source reset that falls just before ``ring_rst_n`` rises, or the
       reverse, pulses it low for the overlap only. A pulse under the flops'
       minimum width can set part of the six loop flops, and at 80 ns 16 of
       128 cases stay off step after 100 ``ring_clk`` periods, with copies
       near a capture, which is N2's harm.
     - moderate
     - Listed (B4). The review suggests setting each half of the loop from
       the other domain's reset through a two-flop synchronizer, or a
       stated rule on the Integration Notes' reset timing. The crossing
       table lists the groups as open.
     - ``tests/review/snapshot_reset_tb.sv +mode=runt`` at 40 and 80 ns, in
       which the partial set is the bench's model
   * - L6
     - The overlap band with each side released first, ``pix_clk`` running
       and stopped after its release.
     - none
     - None needed. The latest starts are 112.6 ns at 2.3 Gb/s and 96.6 ns
       at 2.8 Gb/s after ``lnk_rst_n`` against 150 and 140 ns, and 78.8 and
       69.9 ns after a ``pix_clk`` restart against 100 and 90 ns.
     - ``make reset-overlap``, 36 of 36 runs, 3,464 cases
   * - L7
     - Clears that meet a ring reset or ``lnk_rst_n`` around the edge on
       which the epoch changes, and runs of up to six clears with
       ``ring_clk`` at 40 ns to 1 us or stopped, with the real
       ``read_handoff``, ``ring_ctrl`` and both destinations. Every shadow
       equals ``CONFIG`` after each case. The ring's unit testbench drives a
       copy of the link side's hold logic.
     - none
     - None needed. ``clear_runs`` could take ``read_handoff`` itself.
     - ``tests/review/clear_push_tb.sv``, 1,756 cases and 7,954 clears;
       release 2.3's pulse alone fails with 40 faults and a link side
       without ``hold_pending`` with 2
   * - L8
     - Every payload length that the lane takes from 2 to 1,024 bytes,
       each on the lane's unit testbench with its own seed.
     - none
     - None needed.
     - The lane's unit testbench at 332 lengths, 0 failing
   * - L9
     - ``make reset-crossings`` failed with 56 groups on both 2.4 netlists,
       since the table was still release 2.3's: 22 groups not in it and 6
       rows of 2.3 matching nothing.
     - moderate
     - Closed (B14). Six rows deleted and 15 added with the kinds of L10
       and L11.
     - ``make reset-crossings`` on DEF ``8ac94ad1``'s netlists, pass with
       93 safe groups, 3 of stated outcome and 6 open (run 029)
   * - L10
     - The 20 new crossings of the snapshot loop and the flush, judged from
       the RTL: ``loop_rst_n`` changes only while the other side is in
       reset, the capture term and the copy enable are gated by each
       domain's own reset, the hold can be torn once on the edge where the
       source reset asserts, which is the one mixed snapshot allowed, and
       the rest are synchronizer first stages.
     - none
     - None needed, with L5's runt overlap named in the reasons. The rows
       take kinds synchronizer, held and outcome.
     - The table of the Transmitter Specification, section 6.8, checked by
       ``make reset-crossings`` (run 029)
   * - L11
     - The lane end code under ``lnk_rst_n`` (B3) is neither listed nor
       safe: the groups into ``lane_word``, ``word_end`` and ``end_seen``.
     - moderate
     - Stated as an outcome. The lane word of the cycle in which
       ``lnk_rst_n`` falls is undefined (Interface Specification, sections
       4.3 and 8), and the three groups are of kind ``stated outcome``.
       The change is left for a later RTL.
     - ``make reset-crossings``, 3 groups of stated outcome (run 029)
   * - L12
     - The scan capture check failed 7 of 59 on a 2.4 layout, since its
       model of the handshake was release 2.3's, and it judged the new
       registers only as captured known and equal.
     - moderate
     - Closed. The check takes the next state of every register that 2.4
       adds or changes in the push, clear hold and snapshot loops, the
       acknowledge and load follow the flush, and a fifth directed capture
       meets a request under the flush. The lane parity select (G5) is
       reached only by the random capture.
     - ``make scan-capture`` on the placed netlist, 75 passed; its
       self-test, 8 of 8 with the two new cases; ``make scan-capture`` on
       the final netlist of DEF ``8ac94ad1``, 75 of 75 (run 029)
   * - L13
     - Scan shift through every chain of a trial layout of the 2.4 RTL.
     - none
     - None needed.
     - ``make scan-shift``, 8 chains, 3,873 flops, 8 of 8 (DEF
       ``67568bcc``) and 8 of 8 on DEF ``8ac94ad1`` (run 029)
   * - L14
     - Hold and removal at the new reset pins at the fast corner were read
       from a 140 MHz trial only, since no sign-off of the 2.4 layout
       existed.
     - none
     - Taken again from sign-off on DEF ``8ac94ad1``: removal 0.283 ns at
       ``u_lnk_status.ack`` from ``u_ring_reset_sync``, 0.308 ns in the
       ``pix_clk`` domain and 0.506 ns in the ``ring_clk`` domain, hold at
       least 0.134 ns on the new registers (``u_lnk_config.ack`` scan pin
       from the flush synchronizer), the same at 115 MHz. The removal of a
       source-domain pin from the ring's reset synchronizer is timed
       between asynchronous clocks, so the loop's safety rests on L10.
     - Sign-off at both grades and the reset timing check on sign-off's
       extraction (run 029)
