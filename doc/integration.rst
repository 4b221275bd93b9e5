=============================
Surdo-CDM integration notes
=============================

Surdo-CDM is handed to chip integration as one hard block, ``cdm_top``, an L
whose notch holds the range-FFT block. Inside it the receiver partition
``cdm_rx`` is placed four times from one netlist and one abstract. These notes
give what chip integration needs to place, supply, clock, reset and test it. The
ports and registers are in the Surdo-CDM interface document.

Hand-off views
==============

``make`` builds every view from a clean checkout into
``build/flow/LEVEL/views/``. None of them is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - View
     - ``cdm_rx``
     - ``cdm_top``
   * - Layout
     - GDS
     - assembled GDS, with the four partitions merged in
   * - Abstract
     - LEF, TopMetal1 left open between supply straps
     - LEF of the L outline, every layer blocked outside the supply pins
   * - Timing model
     - Liberty, slow, typical and fast corners, each written in a session of
       its own
     - Liberty, slow, typical and fast corners, each in a session of its own;
       the crossings' bounds (path exceptions with -to) are left out of it, so
       it may be tighter than the block
   * - Netlist
     - Verilog with scan stitched
     - Verilog, partitions as hard blocks
   * - Parasitics
     - SPEF
     - SPEF
   * - Constraints
     - the partition's constraint file, one for all four contexts, per mode
     - SDC per mode (``func``, ``shift``)
   * - Timing reports
     -
     - flat timing per instance, and the budget table below

Placements
==========

The four partitions sit in the L as below (µm, lower-left corners, as placed
in run R09). The outline's box is 4,501.44 by 3,148.74 µm, and the notch's
inner corner is at (2,693.28, 2,067.66). The top's logic and the packer SRAMs
fill the elbow.

.. list-table::
   :header-rows: 1
   :widths: 18 30 22 30

   * - Instance
     - Place
     - Lower-left corner
     - Orientation
   * - ``u_rx0``
     - top arm end
     - (19.68, 2,105.46)
     - R0
   * - ``u_rx1``
     - top arm, beside the elbow
     - (1,808.16, 2,105.46)
     - R0
   * - ``u_rx2``
     - right arm, below the elbow
     - (2,712.96, 1,062.18)
     - R0
   * - ``u_rx3``
     - right arm end
     - (2,712.96, 18.90)
     - R0

- Each partition is 1,748.64 by 1,005.48 µm. Channels between partitions are
  37.80 to 39.84 µm, on the row and site grid below 40 µm.
- The notch carries no shapes of ours on any layer, so the range-FFT block may
  use every layer there.
- Each partition's spectra pins face the notch: the bottom edge for the top arm,
  and the notch-side corner for the right arm.

Mirroring
=========

An instance may be mirrored (MX or MY) where that shortens the top's routes. It
is never rotated, because rotation would turn the partition's Metal5 straps and
the SRAMs' Metal4 supply pins across their layers' preferred directions. A
mirrored instance uses the same netlist, abstract, timing model and constraint
file. Its pin sides move with the mirror, and the flat timing is run per
instance, so every placed context is checked with the one budget set.

Supplies
========

- Partitions carry their grid on Metal5 and TopMetal1, with supply pins on
  TopMetal1. Metal5 straps cross the SRAMs' Metal4 supply pins.
- The top routes signals up to TopMetal1 and owns a TopMetal2 grid that joins
  every partition's TopMetal1 supply pins. TopMetal2 is the chip grid, and the
  chip's feed points are where integration connects.
- Static IR drop is limited to 2.5% per rail in total. We allow 1.0% inside a
  partition and 1.5% in the top, because the drops of the two levels add. The
  top's analysis feeds each TopMetal2 strap at its ends on the outline's left
  and right edges, where the chip grid continues; the notch edges feed nothing.
  With that, the drop was 0.41% in the top and 0.117% in a partition (runs R12
  and R11). Integration must keep the drop from the chip's pads to those strap
  ends out of the 2.5%.

Clocks
======

- ``clk`` (130 MHz) enters on the top edge at the elbow and feeds one tree,
  bounded to 0.2 ns of skew at the top. Insertion delay is at most 5.1 ns and
  skew at most 0.7 ns over every register of the four partitions and the top;
  run R09 measured 4.362 ns and 0.491 ns at the slow corner. The packer SRAMs
  are clocked 0.54 to 0.59 ns ahead of their capture flip-flops on purpose.
- ``hclk`` (50 MHz) enters on the top edge and is asynchronous to ``clk``. The
  only crossing between them is the register handshake inside the top.
- In ``shift`` both clocks run at 25 MHz.

Resets
======

- ``rst_n`` and ``hresetn`` are active low, assert asynchronously and are
  synchronized inside the block. They may be released in either order.
- Each must stay low for at least 160 ns with both clocks running.
- A core reset alone loses the configuration and the target table, which the
  host must write again. STATUS.core_reset tells the host that this happened,
  and reads 1 after power-up.
- In test mode the synchronizers pass the reset pins straight through, so the
  tester drives every register's reset directly. It keeps both resets high
  during shift and capture, except in patterns that test the resets.

Scan and test
=============

There are 17 chains, shifted at 25 MHz with ``scan_en`` high and ``test_mode``
high. Chains never mix the two clocks.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Chains
     - Clock
     - Path
   * - 0 to 7
     - ``clk``
     - ``scan_in[j]``, ``u_rx0`` chain j, ``u_rx1`` chain j, the top's
       ``clk`` registers (208 or 209), ``scan_out[j]``
   * - 8 to 15
     - ``clk``
     - ``scan_in[j]``, ``u_rx3`` chain j-8, ``u_rx2`` chain j-8, the top's
       ``clk`` registers (208 or 209), ``scan_out[j]``
   * - 16
     - ``hclk``
     - the top's ``hclk`` registers

Capture pulses one clock at a time: ``clk`` for chains 0 to 15, then ``hclk``
for chain 16. No capture path therefore crosses between the clocks, and capture
is not a timing mode. Clock gates are transparent while ``scan_en`` is high. The
SRAMs' BIST inputs are tied off inside the block.

Port budgets
============

The partition has one budget set for all four placed contexts, in its
constraint file for each mode. Delays count from the mean clock arrival at the
partition's registers. The set was rebudgeted once from flat timing, and the
Surdo-CDM specification, section Port budgets, gives the reasons.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Ports
     - Maximum (ns)
     - Minimum (ns)
     - Mode
   * - ``cmd_*``, ``seq_frame``, ``seq_chirp``
     - 6.0
     - 0.0
     - ``func``
   * - ``sp_valid``, ``sp_sop``, ``sp_data``
     - 4.5
     - -0.4
     - ``func``
   * - ``rst_n`` (recovery and removal)
     - 4.9
     - 0.1
     - ``func``
   * - ``scan_in``
     - 5.5
     - 0.0
     - ``func``
   * - ``scan_en``, ``test_mode`` (held by case analysis or unread)
     - 4.5
     - 0.1
     - ``func``
   * - ``rsp_*``, ``st_error``, ``scan_out``
     - 5.5
     - -0.1
     - ``func``
   * - every input (``sp_*`` with -0.4 ns)
     - 13.0
     - 0.0
     - ``shift``
   * - every output
     - 10.0
     - -0.1
     - ``shift``

Drivers and loads at the partition's pins are an sg13g2_buf_4 and 10 fF. The
timing views are written without the driver, since it would be counted into
every arc.

The tables give each group's external delay at each instance against the
budget before the rebudget (run R06, the plan's set) and after it (run R09,
the final layout). A figure in bold lies outside its budget. In R09 every
figure lies inside, and ``make flat-timing`` fails on any that does not. The
minimum figures of R06 are those of the fast corner only, because the script
then judged no other.

Maximum external delay, func, slow corner (ns):

.. list-table::
   :header-rows: 1
   :widths: 16 10 9 9 9 9 10 9 9 9 9

   * - Group
     - Before
     - R06 u_rx0
     - u_rx1
     - u_rx2
     - u_rx3
     - After
     - R09 u_rx0
     - u_rx1
     - u_rx2
     - u_rx3
   * - command in
     - 4.0
     - **5.003**
     - 3.893
     - 2.455
     - **4.838**
     - 6.0
     - 4.442
     - 3.513
     - 2.305
     - 3.814
   * - strobes in
     - 4.0
     - **6.263**
     - **5.960**
     - **4.790**
     - **5.533**
     - 6.0
     - 4.889
     - 4.706
     - 4.735
     - 5.373
   * - reset in
     - 4.0
     - **4.288**
     - 2.307
     - 3.399
     - 3.895
     - 4.9
     - 3.238
     - 1.615
     - 2.187
     - 2.717
   * - spectra in
     - 4.0
     - **5.109**
     - **5.138**
     - 3.723
     - 3.803
     - 4.5
     - 2.985
     - 3.015
     - 3.129
     - 3.166
   * - response out
     - 4.0
     - **4.116**
     - 2.155
     - 1.650
     - 2.006
     - 5.5
     - 2.920
     - 2.198
     - 1.171
     - 2.217
   * - status out
     - 4.0
     - 2.499
     - 1.850
     - 0.563
     - 0.573
     - 5.5
     - 2.123
     - 0.532
     - 0.367
     - 1.586
   * - scan in
     - 4.0
     - **5.012**
     - 3.600
     - 2.049
     - **4.976**
     - 5.5
     - 4.500
     - 3.144
     - 1.812
     - 4.450
   * - scan out
     - 4.0
     - 2.672
     - 2.230
     - 1.126
     - 1.195
     - 5.5
     - 2.724
     - 2.110
     - 0.468
     - 1.338

Minimum external delay, func, at the fast corner in R06 and the lower of the slow and fast corners in R09 (ns):

.. list-table::
   :header-rows: 1
   :widths: 16 10 9 9 9 9 10 9 9 9 9

   * - Group
     - Before
     - R06 u_rx0
     - u_rx1
     - u_rx2
     - u_rx3
     - After
     - R09 u_rx0
     - u_rx1
     - u_rx2
     - u_rx3
   * - command in
     - 0.1
     - 0.535
     - 0.407
     - 0.186
     - 0.393
     - 0.0
     - 0.500
     - 0.363
     - 0.089
     - 0.315
   * - strobes in
     - 0.1
     - 0.678
     - 0.582
     - 0.244
     - 0.445
     - 0.0
     - 0.215
     - 0.143
     - 0.153
     - 0.376
   * - reset in
     - 0.1
     - 1.323
     - 0.582
     - 0.972
     - 1.170
     - 0.1
     - 0.904
     - 0.405
     - 0.579
     - 0.775
   * - spectra in
     - 0.1
     - 0.662
     - 0.590
     - **0.087**
     - 0.116
     - -0.4
     - -0.165
     - -0.134
     - -0.108
     - -0.070
   * - response out
     - 0.0
     - 0.146
     - 0.128
     - 0.101
     - 0.135
     - -0.1
     - 0.376
     - 0.147
     - 0.103
     - 0.126
   * - status out
     - 0.0
     - 0.625
     - 0.393
     - 0.165
     - 0.183
     - -0.1
     - 0.546
     - 0.203
     - 0.193
     - 0.387
   * - scan in
     - 0.1
     - 0.340
     - 0.589
     - 0.232
     - 0.303
     - 0.0
     - 0.115
     - 0.681
     - 0.311
     - 0.095
   * - scan out
     - 0.0
     - 0.518
     - 0.158
     - 0.068
     - 0.140
     - -0.1
     - 0.582
     - 0.153
     - 0.165
     - 0.194


The largest changes come from three fixes at the top, not from the budget.
The top's repair now keeps 1.2 ns of setup in hand, which took the command bus
to ``u_rx0`` from 5.0 to 4.4 ns. The partitions' reset pins got a branch of
their own from the synchronizer, which took the far reset from 4.3 to 3.2 ns.
The spectra minimum fell below zero because the top's ports now count from the
top's own registers, as in the top's sign-off, and those are clocked about
0.1 ns before the partitions'.
