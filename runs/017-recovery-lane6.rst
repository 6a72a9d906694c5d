..
   ----------------------------------------------------------------------
   017-recovery-lane6.rst    Recovery loss on the lnk_clk reset tree
   ----------------------------------------------------------------------

Run 017: recovery on the lnk_clk reset tree
===========================================

Recovery on the ``lnk_clk`` reset tree fell from 3.285 ns (run 010) to
1.880 ns (run 015) at the slow corner in ``func``, and the worst end moved
from lane 5 to lane 6. The worst path of both layouts was timed again as
the reset check reads a layout: the final DEF, the slow libraries alone
and the functional constraints, with sign-off's own slow extraction of
that DEF. The layout of run 010 is the one in ``build/flow_run012``,
whose final DEF has the sha256 that run 010 judged (``40ba4140``), so it
was not built again. The two paths read 3.287 and 1.881 ns, within 2 ps
of sign-off.

The clocks do not explain the change. The launch clock reaches the
synchronizer 0.112 ns earlier in run 015 and the capture clock reaches the
lane flop 0.120 ns earlier, so the two cancel. The loss lies in the reset
tree from the synchronizer's output to the reset pin, which grew from
4.420 to 5.829 ns. The worst end of run 015 had 4.243 ns in run 010.

The tree is not built by the tree builder. It is the repair's buffering
of the synchronizer's output, one ``sg13g2_nand2b_1`` and about a hundred
buffers to 422 reset pins. Each stage database of both layouts was timed
on placement estimates to find the step that made the change. After the
clock tree both layouts were at about 2.8 ns, and the repair at global
routing then took 1.25 ns from lane 6 in run 015 against 0.09 ns in run
010. On the path to lane 6 it resized 12 buffers from ``sg13g2_buf_2`` to
``sg13g2_buf_1`` and added ten buffers behind them (nine ``sg13g2_buf_4``
and one ``sg13g2_buf_2``), so the path now runs through 30 buffers, where
the worst path of run 010 has 18. A rerun of that stage from the clock
tree database of run 015, in a scratch build, reproduced the change and
showed that no slew, capacitance or fanout limit was broken before the
repair. The repair
therefore buffered the tree against coupling noise into reset pins, which
no limit of the flow asks for. It counted 19 nets into set or reset pins
as exposed to switching neighbours in run 015, against 10 in run 010. The
trunk to the north lanes runs along x = 1,063 to 1,075 um, through the
most crowded area of the global route (92 % at x = 1,051 to 1,080 um,
y = 1,037 to 1,066 um).

The placement after the regions of run 014 adds a smaller share. The
release stage of the synchronizer sits 128 um further south, nearer
``lnk_rst_n`` on the south edge, and the registers of lane 6 lie 64 um
further north, so the end is about 200 um further from the synchronizer.
After the clock tree this cost run 015 about 0.18 ns into lane 6.

The paths at the slow corner, with sign-off's extraction (times in ns,
trunk and clock buffers left out)::

    run 010
      1.896  ^ u_lnk_reset_sync.release_stage[1]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
      2.231  ^ u_lnk_reset_sync.release_stage[1]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
      4.647  ^ fanout6446/A (sg13g2_buf_1)
      6.651  ^ u_lnk_datapath.g_lane[5].u_lane.u_fifo.read_pointer[2]$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)
     10.428  ^ u_lnk_datapath.g_lane[5].u_lane.u_fifo.read_pointer[2]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
     -0.261   10.167   clock uncertainty
      0.088   10.255   clock reconvergence pessimism
     -0.317    9.938   library recovery time
                3.287   slack (MET)

    run 015
      1.784  ^ u_lnk_reset_sync.release_stage[1]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
      2.115  ^ u_lnk_reset_sync.release_stage[1]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
      2.648  ^ load_slew7625/A (sg13g2_buf_4)
      5.124  ^ rebuffer4044/A (sg13g2_buf_2)
      7.944  ^ u_lnk_datapath.g_lane[6].u_lane.code1[6]$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)
     10.308  ^ u_lnk_datapath.g_lane[6].u_lane.code1[6]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
     -0.261   10.047   clock uncertainty
      0.076   10.123   clock reconvergence pessimism
     -0.298    9.825   library recovery time
                1.881   slack (MET)

The figures of the two worst paths and of the tree are given in the
following table.

===============================================  ====================  ====================
Figure                                           run 010               run 015
===============================================  ====================  ====================
worst end                                        lane 5,               lane 6,
                                                 ``read_pointer[2]``   ``code1[6]``
recovery, sign-off (ns)                          3.285                 1.880
recovery, this run (ns)                          3.287                 1.881
launch clock at the synchronizer (ns)            1.896                 1.784
reset tree, output to reset pin (ns)             4.420                 5.829
capture clock at the flop (ns)                   1.732                 1.612
recovery time of the flop (ns)                   0.317                 0.298
cells from the synchronizer to the pin           19                    31
of these added at global routing                 1                     10
path length, cell to cell (um)                   1,602                 2,216
release stage of the synchronizer (um)           (919.2, 340.2)        (901.0, 211.7)
centre of the lane 6 registers (um)              (1,148.7, 1,515.6)    (1,185.8, 1,579.9)
cells of the tree, added at global routing       96, 4                 102, 15
deepest branch of the tree (cells)               19                    30
recovery, typical and fast corner (ns)           5.295, 6.437          4.395, 5.820
===============================================  ====================  ====================

The worst recovery of each lane at three points of the flow is given in
the next table, in ns. The first two pairs are the stage databases on
placement estimates, the last pair the final layout on sign-off's
extraction.

====  ==============  ==============  ==============  ==============  ==============  ==============
Lane  tree, 010       tree, 015       global, 010     global, 015     final, 010      final, 015
====  ==============  ==============  ==============  ==============  ==============  ==============
0     5.280           4.337           5.280           4.291           5.435           4.531
1     5.470           3.678           5.470           3.575           5.680           3.771
2     4.601           3.965           4.603           3.588           4.933           3.793
3     4.379           3.468           4.380           3.144           4.668           3.366
4     3.424           3.035           3.334           2.401           3.735           2.675
5     2.957           3.355           2.867           2.721           3.287           2.946
6     2.979           2.798           2.890           1.548           3.410           1.881
7     2.779           3.705           2.689           2.709           3.292           2.942
====  ==============  ==============  ==============  ==============  ==============  ==============

The loss costs margin but breaks no limit. Recovery keeps 1.880 ns at the
slow corner, so release 1.0 and the ECO built on its layout need no change
for it. Reset timing is a known risk of the requirements, and the repair
that took 1.25 ns answers no limit, so the next base release should win
the margin back. A trial in the same scratch build held the 88 nets of
this tree out of the repair at global routing (``set_dont_touch``). The
end of lane 6 then kept 2.85 ns at that stage on the global routes'
estimates, against 1.69 ns without the hold, and no limit was broken.

Not checked: the trial was not carried through detailed routing and
sign-off, and removal on the faster tree was not timed. No check of the
flow or of sign-off measures coupling noise, so whether the trunk needs
the buffering that the repair gave it was not judged.
