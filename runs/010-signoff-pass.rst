..
   ----------------------------------------------------------------------
   010-signoff-pass.rst    Whole sign-off of the committed flow
   ----------------------------------------------------------------------

Run 010: whole sign-off of the committed flow
=============================================

The committed flow of runs 007 and 008 (committed constraints, 1,300 um
core, ECO stage with nothing to repair) went through every check, and
its figures were written to ``runs/signoff.csv``::

    signoff run signoff/slvsec_tx.toml -j 8 --record --out build/signoff_final
    SIGNOFF PASS slvsec_tx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run took 39 minutes. Since run 009 the testbench builds again in
Verilator, so gate simulation, mutants and the workload ran, and the
stale size row was removed from the pending list. A second ``make all``
after the run rebuilt only the ECO stage, which again found nothing,
and gave the same DEF and GDS, byte for byte.

The figures of the judged layout are given in the table, at sign-off's
own extraction (maximum wires at the slow corner, minimum at the fast).

==============================  ==============  ==============
Figure                          run 009         this run
==============================  ==============  ==============
setup, slow corner (ns)         1.211           1.259
hold, fast corner (ns)          0.007           0.049
hold, slow corner (ns)          0.095           0.173
clock skew (ns)                 0.296           0.234
port skew (ns)                  0.201           0.137
clock slew (ps)                 53              52
router violations               0               0
DRC markers                     0               0
LVS faults                      0               0
power, typical (mW)             not run         39.8
static drop, VDD                not run         0.084 % (1.01 mV)
static drop, VSS                not run         0.072 % (0.86 mV)
cell area (um2)                 478,318         476,750
==============================  ==============  ==============

The drop is fed at the 17 TopMetal1 strap pins of each net, which are
the block's supply pins. The worst VDD point is a clock buffer in the
middle SRAM channel (175, 1035 um) and the worst VSS point one at the
east edge (1304, 926 um). The grid was sized for 36 mV (3 %) at an
estimated 60 mW, and at the measured 39.8 mW it drops 1.0 mV.

The worst hold end at the fast corner is the write data into an SRAM,
as in run 009::

    slack  min  hold  0.048798  u_buffer.u_bank1_slice2.u_sram/A_DIN[4]  u_write_unit.sram_data[68]$_DFF_P_/Q

Not checked: the density rules of the DRC deck, the inside of the
SRAMs (the kit's black boxes), and the strict antenna deck of the
closing notes, which sign-off does not run. Six mutants survived
within the bench's allowance and are the testbench's to close.

Report excerpts
---------------

The worst end of each check in each mode and corner, from the run's
``timing/MODE/CORNER/sta.tsv`` (slack in ns, end and start). Shift mode
has no recovery or removal check, since the reset synchronizers are held
off the raw resets there.

::

    func  slow  setup          1.259  u_buffer.capture_bank1_slice0[28]/D       <- u_bank1_slice0.u_sram/B_DOUT[28]
    func  slow  hold           0.173  u_bank1_slice2.u_sram/A_DIN[4]            <- u_write_unit.sram_data[68]/Q
    func  slow  recovery       3.285  g_lane[5].u_lane.u_fifo.read_pointer[2]   <- u_lnk_reset_sync.release_stage[1]/Q
    func  slow  removal        0.772  u_write_unit.marker_errors[14]/RESET_B    <- u_pix_reset_sync.release_stage[1]/Q
    func  slow  output setup   1.616  lane_word[22]                             <- g_lane[1].u_lane.lane_word[2]/Q
    func  slow  output hold    1.441  ring_out_data[4]                          <- u_ring_ctrl.u_node.out_data[4]/Q
    func  fast  setup          4.227  u_write_unit.in_data[92]/D                <- pix_data[92]
    func  fast  hold           0.049  u_bank1_slice2.u_sram/A_DIN[4]            <- u_write_unit.sram_data[68]/Q
    func  fast  recovery       6.437  g_lane[5].u_lane.u_fifo.read_pointer[2]   <- u_lnk_reset_sync.release_stage[1]/Q
    func  fast  removal        0.274  u_pix_status.ack/RESET_B                  <- u_pix_reset_sync.release_stage[1]/Q
    func  fast  output setup   3.145  lane_word[22]                             <- g_lane[1].u_lane.lane_word[2]/Q
    func  fast  output hold    0.572  ring_out_data[4]                          <- u_ring_ctrl.u_node.out_data[4]/Q
    shift slow  setup         20.406  u_write_unit.in_data[21]/D                <- pix_data[21]
    shift slow  hold           0.173  u_bank1_slice2.u_sram/A_DIN[4]            <- u_write_unit.sram_data[68]/Q
    shift fast  setup         21.846  u_write_unit.in_data[92]/D                <- pix_data[92]
    shift fast  hold           0.049  u_bank1_slice2.u_sram/A_DIN[4]            <- u_write_unit.sram_data[68]/Q

The verdict lines of the checks that carry notes::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 1 (all): rtl/write_unit.sv:193: bit 0 of a constant inverted in 'if (clear) begin'
            (six survivors in all, 86.7% of 30 and 90% of 20 caught)
    PASS  coverage     3 of 3 items passed      (lines 99.6%, branches 98.8%)
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 32 of 13445 compare points rest on 20000 random cycles
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD over its 17 pin shapes on TopMetal1
    PASS  drc          3 of 3 items passed
            note: density was not checked
    SIGNOFF PASS slvsec_tx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The recovery and removal reports of every domain at both corners, for
the hand-off, are written by ``checks/reset_timing.tcl`` (``make
check-layout``) under ``build/flow/checks/reset/``; that check passed
18 of 18 items on this layout.
