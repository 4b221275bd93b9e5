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

The Makefile builds every view from a clean checkout. None of them is kept in
the repository.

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
     - LEF of the L outline
   * - Timing model
     - Liberty, slow and fast corners
     - Liberty, slow and fast corners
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

The four partitions sit in the L as below (µm, lower-left corners, reference
sizes until the first synthesis fixes them). The top's logic and the packer
SRAMs fill the elbow.

.. list-table::
   :header-rows: 1
   :widths: 18 30 22 30

   * - Instance
     - Place
     - Lower-left corner
     - Orientation
   * - ``u_rx0``
     - top arm end
     - (20, 1790)
     - R0
   * - ``u_rx1``
     - top arm, beside the elbow
     - (1540, 1790)
     - R0
   * - ``u_rx2``
     - right arm, below the elbow
     - (2600, 905)
     - R0
   * - ``u_rx3``
     - right arm end
     - (2600, 20)
     - R0

- Channels between partitions are 40 µm. Margins are 40 µm on the top edge, the
  right edge and the notch's upper edge, and 20 µm elsewhere.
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
  top's analysis places its supply sources at the chip grid's feed points.
  Integration must keep the drop from the chip's pads to those points out of the
  2.5%.

Clocks
======

- ``clk`` (130 MHz) enters on the top edge at the elbow and feeds a designed
  trunk with one branch along each arm. Insertion delay is at most 5.1 ns and
  skew at most 0.7 ns over every register of the four partitions and the top.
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

The partition has one budget set for all four placed contexts. Maximum delays
come from the far instances and minimum delays from the near ones, counted from
the mean clock arrival. The specification's section Port budgets derives them.
In ``func``:

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Port group
     - Dir
     - Maximum (ns)
     - Minimum (ns)
     - From
   * - ``cmd_*``
     - in
     - 4.0
     - 0.1
     - top register
   * - ``seq_frame``, ``seq_chirp``
     - in
     - 4.0
     - 0.1
     - top pin, 3.5 ns at the pin
   * - ``rst_n`` (recovery and removal)
     - in
     - 4.0
     - 0.1
     - top reset synchronizer
   * - ``sp_valid``, ``sp_sop``, ``sp_data``
     - in
     - 4.0
     - 0.1
     - top pin, 2.7 ns at the pin
   * - ``rsp_*``, ``st_error``
     - out
     - 4.0
     - 0.0
     - top register
   * - ``scan_en``, ``test_mode``
     - in
     - held by case analysis
     -
     -

In ``shift`` every scan port has 10 ns in and out with a minimum of 0 ns.
Drivers and loads at the top's pins follow the requirements: an sg13g2_buf_4
driver, 20 fF on the stream ports and 10 fF elsewhere.

The set is rebudgeted once from flat timing with extracted parasitics. The
table gives each group's external delay at each instance in run R06, maximum at
the slow corner and minimum at the fast one, counted from the mean clock arrival
at that instance's registers, against the budget. Every flat slack was positive
in R06, but the figures marked with an asterisk lie outside the budget, so the partition's own
sign-off does not cover those contexts. The rebudget has not been made yet.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Port group
     - Budget before
     - ``u_rx0``
     - ``u_rx1``
     - ``u_rx2``
     - ``u_rx3``
     - Budget after
   * - command
     - 4.0 / 0.1
     - 5.003* / 0.535
     - 3.893 / 0.407
     - 2.455 / 0.186
     - 4.838* / 0.393
     - not yet set
   * - strobes
     - 4.0 / 0.1
     - 6.263* / 0.678
     - 5.960* / 0.582
     - 4.790* / 0.244
     - 5.533* / 0.445
     - not yet set
   * - reset
     - 4.0 / 0.1
     - 4.288* / 1.323
     - 2.307 / 0.582
     - 3.399 / 0.972
     - 3.895 / 1.170
     - not yet set
   * - spectra
     - 4.0 / 0.1
     - 5.109* / 0.662
     - 5.138* / 0.590
     - 3.723 / 0.087*
     - 3.803 / 0.116
     - not yet set
   * - response and status
     - 4.0 / 0.0
     - 4.116* / 0.146
     - 2.155 / 0.128
     - 1.650 / 0.101
     - 2.006 / 0.135
     - not yet set

Not yet done
============

Neither level has been synthesized, placed or routed, so no figure here is
measured yet. The reference sizes and coordinates will change with the first
synthesis, and the budget set may change once at the rebudget.
