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
