=========
slvsec_tx
=========

slvsec_tx is the SLVS-EC transmitter of the sensor's readout die, a flat block
in IHP SG13G2 that takes eight 12-bit pixels per ``pix_clk`` cycle, buffers each
line in six two-port SRAMs (three in derivative 1K) and sends it as one packet
over eight 8b/10b lanes. Its documents are the following:

* the Transmitter Specification, with the data path, reset and clock control,
  floorplan, power grid, budgets, verification plan and results,
* the Interface Specification, with every port, register and protocol seen at
  the block's edge,
* the Integration Notes, with what the die needs from and gives to the block,
* the Design Review, with the findings on the plan and their fixes,
* the Release 1K-1.0 Notes of derivative 1K, and the Release 2.5, 2.4, 2.3,
  2.2, 2.1, 2.0, 1.3, 1.2, 1.1 and 1.0 Notes, with the views, figures and open
  items of each release.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
   release_2_5
   release_2_4
   release_2_3
   release_2_2
   release_1k_1_0
   release_2_1
   release_2_0
   release_1_3
   release_1_2
   release_1_1
   release
