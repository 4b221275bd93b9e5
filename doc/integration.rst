=============================
Surdo-CDM integration notes
=============================

Surdo-CDM is handed to chip integration as one hard block, ``cdm_top``, an L
whose notch holds the range-FFT block. Inside it the receiver partition
``cdm_rx`` is placed four times from one netlist and one abstract. These notes
give what chip integration needs to place, supply, clock, reset and test it. The
ports and registers are specified in the Surdo-CDM interface document. Unless a
figure names another run, it comes from run R13, the final layout at the
redrawn outline.

Hand-off views
==============

``make`` builds every view from a clean checkout into
``build/flow/LEVEL/views/``. None of them is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 24 22 26 28

   * - File
     - Made by
     - Level
     - Use
   * - ``LEVEL.gds``
     - the flow's GDS merge
     - ``cdm_rx``, and ``cdm_top`` with the four partitions merged in, which
       is the GDS that the top's sign-off runs its decks on
     - layout
   * - ``LEVEL.lef``
     - ``flow/LEVEL/views.tcl``
     - ``cdm_rx`` with TopMetal1 open between its supply straps, and
       ``cdm_top`` with every layer blocked outside its supply pins
     - abstract for placement and routing
   * - ``LEVEL_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - ``flow/LEVEL/views.tcl``, one corner a session, from the parasitics
       scaled to the sign-off's corner capacitance; the top's corrected by
       ``scripts/model_correct.py``
     - both
     - timing model of the ``func`` mode (see Timing models below)
   * - ``cdm_top_shift_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - as above, with the ``shift`` constraints
     - ``cdm_top``
     - timing model of the ``shift`` mode
   * - ``cdm_rx_budget_slow.lib``, ``_fast.lib``
     - ``scripts/budget_model.py``
     - ``cdm_rx``
     - the partition's port budgets as a timing model, for the top's repair
       only
   * - ``LEVEL.v``
     - the flow
     - ``cdm_rx`` with scan stitched, and ``cdm_top`` with the partitions as
       hard blocks
     - netlist
   * - ``LEVEL.spef``
     - the flow's extraction, nominal capacitance
     - both
     - parasitics
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - ``scripts/handoff_sdc.tcl``
     - both
     - constraints per mode, standing alone
   * - ``build/flat/MODE_CORNER.rpt``
     - ``make flat-timing``
     - ``cdm_top`` with its four partitions
     - flat timing per instance and port group, the budget table below

Constraints
-----------

The hand-off constraints of each level and mode are written by the timing tool
from the routed database, with both corners loaded and the constraints read as
the sign-off reads them for that mode. Every port delay names its reference
register, the one nearest the mean clock arrival at both corners, every case
and exception is written out, and no file sources a helper, reads the
environment or names a path of this machine. ``make handoff-check`` reads each
file back on the routed netlist with its parasitics and compares the worst
setup and hold slack of every port group with those of the project's own
constraint files, at the slow and fast corners. In run R13 they were equal in
every group of both levels and both modes (0.0 ps apart). A session that loads
one corner only picks another reference register at the fast corner, and its
slack then differs by up to 22 ps (the top's AHB outputs).

Timing models
-------------

``make handoff-check`` also times each port of the partition through its
Liberty and through the routed partition in the same context (0.1 ns input
transition, 10 fF loads, the 5% derates, the corner's capacitance) and gives
the difference per group. In run R13 the partition's model was within 2.8 ps
of the block at every corner, the largest being ``scan_in`` setup (2.8 ps
optimistic at slow) and ``seq_chirp`` setup (2.1 ps). The top may therefore
use it as the partition's timing. Before the views carried the corner
capacitance (run R12's views), the slow model was optimistic by up to 156 ps
on clock-to-output and 81 ps on hold.

The top has a model of each mode, ``cdm_top_CORNER.lib`` for ``func`` and
``cdm_top_shift_CORNER.lib`` for ``shift``, written from the routed top with
that mode's constraints. The timing tool writes them into ``views/raw/``.
``scripts/model_correct.py`` then times every port check of the routed top and
of the written model in the same context, and moves each arc that is
optimistic by its gain plus 1 ps: a setup or hold constraint up, a late
clock-to-output up, an early one down. The first line of each corrected file
says so. ``make handoff-check`` compares every port check of each model, the
reset pins included, with the routed top at all three corners and fails on an
arc that is optimistic by more than 5 ps. On release 1.3's models it failed in
four port groups at every corner (run R26).

Most corrections are those of bounds that a timing model cannot carry. The
top bounds its resets and clock crossings by ``set_max_delay`` with the clock
latency ignored, while a model's arcs count from the clock pin and so give the
top's clock insertion delay back as margin. The corrected arcs carry the
bound itself, which makes them pessimistic by that latency when the chip times
them against a propagated clock. In run R26 the arcs moved by:

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Check
     - Mode
     - Slow
     - Typical
     - Fast
   * - ``rst_n`` setup (recovery) against ``clk``
     - func
     - 3.630 ns
     - 2.254 ns
     - 1.492 ns
   * - ``hresetn``, ``rst_n``, ``scan_en`` setup against ``hclk``
     - func
     - up to 0.749 ns
     - up to 0.481 ns
     - up to 0.327 ns
   * - ``hwdata`` and ``scan_in`` setup
     - func
     - up to 14.2 ps
     - up to 14.2 ps
     - up to 14.2 ps
   * - ``rst_n`` setup against ``clk``
     - shift
     - 3.594 ns
     - 2.246 ns
     - 1.502 ns
   * - ``hresetn`` setup against ``hclk``
     - shift
     - 0.724 ns
     - 0.464 ns
     - 0.320 ns

The other moved checks, 44 to 46 per mode and corner, were optimistic by
less than 1 ps (the upper data bits of ``sp2`` and ``sp3``, a few ``hwdata``
bits and ``scan_out`` clock-to-output). After the correction every check of
both modes lies between 0 and 9.5 ps pessimistic, except the reset pins'
bounds above, and ``rst_n`` against ``hclk`` in ``shift``, which the written
model already makes 5.57 ns pessimistic at slow.

Three kinds of pin have no arc, and integration applies the top's own
constraint to them:

- ``rst_n`` and ``hresetn`` have no hold (removal) arc in either mode, because
  the top makes no removal check on them. In ``func`` both pass a reset
  synchronizer, and in ``shift`` the tester changes them only while both
  clocks are stopped. At the chip level they need no hold constraint.
- ``test_mode`` has no arc, because each mode holds it constant. Integration
  applies ``set_case_analysis 0`` to it in ``func`` and
  ``set_case_analysis 1`` in ``shift``.
- ``scan_en`` is held constant in ``shift`` (``set_case_analysis 1``), so it
  has no arc in the shift model. In the ``func`` model it is timed as a free
  input against both clocks, so the same model serves a chip that toggles it
  in capture.

The context of the comparison is the hand-off constraints' port budgets,
counted from the clock edge at the port, with a 0.1 ns input transition, the
constraint files' loads (10 fF, 20 fF on ``os_*``), 5% OCV and the corner's
capacitance (1.12, 1.0 and 0.88 of nominal). Each correction is a constant
offset over its whole table, so at other input transitions and loads it is as
large as at the compared point. In release 1.4 the ECO's top
(``build/eco1/views/``) is written, corrected and checked the same way. Its bounds moved by slightly
more, ``rst_n`` against ``clk`` by 3.692 ns at slow in ``func``, since its
clock insertion delay is larger.

Outline and reservation
=======================

The block is an L in a box of 4,755.84 by 2,944.62 µm (14.004 mm², 1.615:1),
with the notch at its lower-left corner and the notch's inner corner at
(2,820.96, 1,931.58). The L covers 8.555 mm² (run R13, the top's floorplan
check). Chip integration must reserve this box. The plan's reservation was 7
mm² for an L of 6.3 mm², which the block exceeds by about 1.6 mm², because each
partition holds 37,229 cells with scan flip-flops at 62% beside its four SRAMs
(1.758 mm², see the Surdo-CDM specification, section Sizing).

The DEF's die area and the GDS's boundary (prBoundary) are the L itself, with
the corners (2,820.96, 0), (2,820.96, 1,931.58), (0, 1,931.58), (0, 2,944.62),
(4,755.84, 2,944.62) and (4,755.84, 0). The LEF's size is the whole box, as a
LEF macro must be, and its obstructions cover the L's two arms on every layer
and leave the notch free (``flow/cdm_top/views.tcl``; the first views of run
R13 still blocked the whole box).

Placements
==========

The four partitions sit in the L as below (µm, lower-left corners, as placed
in run R13). The top's logic and the packer SRAMs fill the elbow, 945.60 by
1,013.04 µm at the upper right.

.. list-table::
   :header-rows: 1
   :widths: 18 30 22 30

   * - Instance
     - Place
     - Lower-left corner
     - Orientation
   * - ``u_rx0``
     - top arm end
     - (19.68, 1,969.38)
     - R0
   * - ``u_rx1``
     - top arm, beside the elbow
     - (1,934.88, 1,969.38)
     - R0
   * - ``u_rx2``
     - right arm, below the elbow
     - (2,840.64, 994.14)
     - R0
   * - ``u_rx3``
     - right arm end
     - (2,840.64, 18.90)
     - R0

- Each partition is 1,875.36 by 937.44 µm. Channels between partitions are
  37.80 to 39.84 µm, on the row and site grid below 40 µm.
- The notch carries no shapes of ours on any layer (the GDS of run R13 holds
  none there), so the range-FFT block may use every layer there. The top's DEF
  holds a blockage on every layer over the notch, 0.5 µm short of its edges.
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

Pins
====

The top has 345 signal pins and the two supply pins, as placed in run R13 (the
top's final DEF and its LEF agree). Pins of a group stand in one row at a fixed
pitch, in the order that ``flow/cdm_top/pins.tcl`` gives them, buses from bit 0
upward. Spans are those of the pin centres, in the coordinates of the
placement table.

.. list-table:: Signal pins, run R13
   :header-rows: 1
   :widths: 30 8 20 10 20 12

   * - Ports
     - Pins
     - Edge
     - Layer
     - Span (µm)
     - Pitch (µm)
   * - ``clk``, ``rst_n``
     - 2
     - top, at the elbow
     - Metal4
     - x 3,932.16 to 3,934.08
     - 1.92
   * - ``seq_frame``, ``seq_chirp``
     - 2
     - top, at the elbow
     - Metal4
     - x 3,982.08 to 3,984.00
     - 1.92
   * - ``scan_en``, ``test_mode``, ``scan_in[16:0]``, ``scan_out[16:0]``
     - 36
     - top, at the elbow
     - Metal4
     - x 3,985.92 to 4,053.12
     - 1.92
   * - ``hclk``, ``hresetn``
     - 2
     - top, at the elbow
     - Metal4
     - x 4,250.88 to 4,252.80
     - 1.92
   * - AHB-Lite inputs (``hsel`` to ``hready``)
     - 64
     - top, at the elbow
     - Metal4
     - x 4,254.72 to 4,375.68
     - 1.92
   * - ``hrdata``, ``hreadyout``, ``hresp``, ``irq``
     - 35
     - top, at the elbow
     - Metal4
     - x 4,377.60 to 4,442.88
     - 1.92
   * - ``os_valid``, ``os_first``, ``os_last``, ``os_ready``, ``os_data``
     - 68
     - right, at the elbow
     - Metal3
     - y 2,629.20 to 2,741.76
     - 1.68
   * - ``sp0_valid``, ``sp0_sop``, ``sp0_data``
     - 34
     - notch upper edge, below ``u_rx0``
     - Metal4
     - x 65.76 to 129.12
     - 1.92
   * - ``sp1_*``
     - 34
     - notch upper edge, below ``u_rx1``
     - Metal4
     - x 1,980.96 to 2,044.32
     - 1.92
   * - ``sp2_*``
     - 34
     - notch right edge, beside ``u_rx2``
     - Metal3
     - y 995.82 to 1,023.54
     - 0.84
   * - ``sp3_*``
     - 34
     - notch right edge, beside ``u_rx3``
     - Metal3
     - y 20.58 to 48.30
     - 0.84

- Pins on the top and right edges are 0.2 by 0.72 µm and reach the outline.
- The spectra pins are 0.2 by 1.0 µm and stand 0.21 µm inside the notch's
  edges (from y 1,931.79 on the upper edge, from x 2,821.17 on the right edge),
  because the router holds metal to its Metal3 and Metal4 spacing from the
  notch. The range-FFT block's wires must cross that gap to reach them. Each
  spectra pin of the top arm lies straight below its partition pin.
- The budgets at these pins are given in the Surdo-CDM interface document,
  section Top ports. The constraints drive every input with an sg13g2_buf_4
  and load every output with 10 fF, and the ``os_*`` outputs with 20 fF.

Supplies
========

The block has one supply, ``VDD`` and ``VSS``. The SRAMs' array supply is
joined to ``VDD`` inside the block.

- Partitions carry their grid on Metal5 and TopMetal1, with supply pins on
  TopMetal1. Metal5 straps cross the SRAMs' Metal4 supply pins.
- The top routes signals up to TopMetal1 and owns a TopMetal2 grid that joins
  every partition's TopMetal1 supply pins. These TopMetal2 straps are the chip
  grid. The chip continues them past the outline and draws no TopMetal2 grid
  of its own over the block.
- The top's supply pins are the TopMetal2 straps themselves, all horizontal.

.. list-table:: Supply pins, run R29
   :header-rows: 1
   :widths: 12 14 14 60

   * - Pin
     - Layer
     - Straps
     - Feed points
   * - ``VDD``
     - TopMetal2
     - 52
     - 69, 18 on the left edge and 51 on the right edge
   * - ``VSS``
     - TopMetal2
     - 52
     - 68, 17 on the left edge and 51 on the right edge

- The straps are 6.0 µm wide at a pitch of 60 µm per rail, with ``VDD``
  centred at y = 34.78 + 60 k µm and ``VSS`` at y = 23.78 + 60 k µm, and 2.2 µm
  straps along the margins and channels. A ``VSS`` strap and the ``VDD`` strap
  above it are 5.0 µm apart, the space that the kit's recommended rule TM2.bR
  asks beside a line wider than 5.0 µm over a parallel run of more than
  50 µm. The chip's straps that continue them keep that space, and no chip
  TopMetal2 shape may come nearer than 5.0 µm to them along such a run.
  ``make recommended-drc-cdm_top`` holds the top's GDS to the kit's
  recommended rules (Surdo-CDM releases, section Known weaknesses, says what
  it covers that the sign-off does not).
- The top arm's straps run across the whole width (x 0 to 4,755.84 µm), so they
  end on both the left and the right edge. The right arm's straps start 2 µm
  right of the notch's right edge (x 2,822.96 µm) and end on the right edge
  only. The notch edges feed nothing.
- Two straps, along a channel and a margin, reach neither edge and are fed
  through the grid alone (``VDD`` at y 962.00 µm between ``u_rx3`` and
  ``u_rx2``, and ``VSS`` at y 2,934.00 µm in the top margin).
- Every strap end on the left or right edge is a feed point, where the chip
  grid connects. The LEF gives each one as a 2 µm piece of the supply pin at the
  strap's end. ``scripts/feed_points.py`` finds them in the top's DEF, ``make
  feed-points`` writes them into the top's sign-off configuration as the supply
  sources of the IR analysis, and ``make feed-points-check`` fails when the two
  differ. The counts above are that script's rule applied to the DEF of run
  R29.

Static IR drop is limited to 2.5% per rail in total. We allow 1.0% inside a
partition and 1.5% in the top, because the drops of the two levels add. The
top's analysis feeds the supply at the feed points only. Integration must keep
the drop from the chip's pads to those strap ends out of the 2.5%.

.. list-table:: Static IR drop, worst rail
   :header-rows: 1
   :widths: 22 14 34 30

   * - Level
     - Share
     - First outline (runs R11, R12)
     - Final layout (runs R14, R15)
   * - ``cdm_rx``
     - 1.0%
     - 0.117% (R11)
     - 0.220%, 2.6 mV (R14, R15)
   * - ``cdm_top``, at the feed points
     - 1.5%
     - 0.41%, 4.9 mV (R12)
     - 0.439%, 5.3 mV, at 137 feed points (R15)
   * - Sum of both levels
     - 2.5%
     - 0.53% (R11 and R12)
     - 0.66% (R15)

Clocks
======

- ``clk`` (130 MHz) enters on the top edge at the elbow. From release 2.0 on
  it feeds a designed trunk, one branch along each arm with a tap beside each
  partition's clock pin and taps for the elbow's registers, its clock gates and
  the packer SRAMs. The taps are trimmed after the tree on estimates and after
  routing on extracted parasitics, so that the mean latency of each
  partition's registers, of the top's and of each clock gate's registers meet
  (run R29, table below). Release
  1.x fed one tree, bounded to 0.2 ns of skew at the top, with each
  partition's clock pin balanced against the partition's own tree latency. Insertion delay is at
  most 5.1 ns and skew at most 0.7 ns over every register of the four
  partitions and the top. Run R13 measured 4.153 ns and 0.657 ns at the slow
  corner and 1.648 ns and 0.216 ns at the fast corner. The packer SRAMs are
  clocked ahead of their capture flip-flops on purpose (0.46 and 0.47 ns at
  the slow corner in R13).

.. list-table:: Clock latency at each part, slow corner, run R13 (ns)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Part
     - Minimum
     - Mean
     - Maximum
   * - the top
     - 3.867
     - 3.955
     - 4.153
   * - ``u_rx0``
     - 3.611
     - 3.740
     - 3.928
   * - ``u_rx1``
     - 3.550
     - 3.679
     - 3.868
   * - ``u_rx2``
     - 3.611
     - 3.740
     - 3.929
   * - ``u_rx3``
     - 3.496
     - 3.626
     - 3.814

.. list-table:: Clock latency at each part, release 2.0's designed clock, run R29 (ns)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Part
     - Minimum, slow (fast)
     - Mean, slow (fast)
     - Maximum, slow (fast)
   * - the top
     - 3.663 (1.461)
     - 3.720 (1.528)
     - 3.806 (1.569)
   * - ``u_rx0``
     - 3.693 (1.549)
     - 3.822 (1.591)
     - 4.011 (1.651)
   * - ``u_rx1``
     - 3.698 (1.533)
     - 3.828 (1.575)
     - 4.016 (1.635)
   * - ``u_rx2``
     - 3.705 (1.536)
     - 3.835 (1.578)
     - 4.023 (1.638)
   * - ``u_rx3``
     - 3.713 (1.548)
     - 3.842 (1.590)
     - 4.031 (1.650)

Flat insertion delay is 4.031 ns and skew 0.368 ns at slow, 1.651 ns and
0.190 ns at fast. The packer banks lead their capture flip-flops by 0.486 and
0.517 ns in flat timing with OCV, which leaves the 512x64 reads +0.509 ns of
setup slack (run R29).

- ``hclk`` (50 MHz) enters on the top edge and is asynchronous to ``clk``. The
  only crossings between them are inside the top: the register handshake,
  STATUS bits 1 to 6 for the interrupt, and the AHB slave's view of the core
  reset, each through a two-stage synchronizer.
- In ``shift`` both clocks run at 25 MHz.

Resets
======

- ``rst_n`` and ``hresetn`` are active low, assert asynchronously and are
  synchronized inside the block, each by two register stages. They may be
  released in either order.
- Each must stay low for at least 160 ns (8 ``hclk`` periods) with both clocks
  running, alone or together. The top-level testbench applies them at that
  length (``make sim``).
- A core reset alone loses the configuration and the target table, which the
  host must write again, together with CTRL. IRQ_EN keeps its value.
  STATUS.core_reset tells the host that this happened, raises ``irq`` when
  IRQ_EN[0] is set, and reads 1 after power-up. An AHB access whose
  acknowledge is already on its way back when ``rst_n`` falls may still
  complete OKAY in the first two or three ``hclk`` edges; every other one gets
  ERROR.
- A fabric reset alone clears the AHB slave, IRQ_EN and the ``hclk`` side of
  the crossing, and sets STATUS.core_reset. The core runs on.
- In test mode the synchronizers pass the reset pins straight through, so the
  tester drives every register's reset directly. It keeps both resets high
  during shift and capture, except in patterns that test the resets, and
  changes them only while both clocks are stopped. The ``shift`` constraints
  bound their recovery to half the shift period (20 ns).

The first transfer that each port accepts is specified in the Surdo-CDM
interface document, section Resets, which is the reference. In brief, with e0
the first ``clk`` edge and h0 the first ``hclk`` edge at which ``rst_n`` is
sampled high, and f0 the first ``hclk`` edge at which ``hresetn`` is sampled
high:

.. list-table:: First transfer accepted after a reset
   :header-rows: 1
   :widths: 30 35 35

   * - Port
     - After ``rst_n``
     - After ``hresetn`` alone
   * - Spectra, strobes, ``os_ready``
     - a value registered at edge e0+2, the first edge at which the core
       captures
     - not affected
   * - Output stream
     - ``os_valid`` low until the first header word, which has ``os_first``
     - not affected
   * - AHB-Lite
     - an address phase at h0+2 or later, ERROR at h0+1 or earlier
     - an address phase at f0+2 or later

After both resets the later of the two AHB-Lite rules holds. Spectrum words
before the first ``seq_chirp`` strobe after a core reset are dropped and
counted (Surdo-CDM interface document, section Spectra), and the first round
is requested at strobe 1, for chirp 0.

Scan and test
=============

There are 17 chains, shifted at 25 MHz with ``scan_en`` high and ``test_mode``
high. Both must be low in functional operation. Chains never mix the two
clocks, every flip-flop is an sg13g2_sdfrbpq cell on a chain, and no chain
inverts its data.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Chains
     - Clock
     - Path
   * - 0 to 7
     - ``clk``
     - ``scan_in[j]``, ``u_rx0`` chain j, ``u_rx1`` chain j, the top's
       ``clk`` registers, ``scan_out[j]``
   * - 8 to 15
     - ``clk``
     - ``scan_in[j]``, ``u_rx3`` chain j-8, ``u_rx2`` chain j-8, the top's
       ``clk`` registers, ``scan_out[j]``
   * - 16
     - ``hclk``
     - the top's ``hclk`` registers

The lengths below were counted by ``make scan``, whose tracer follows each
chain in the routed netlists of run R13 from ``scan_in[j]`` through every
scan input, buffer and inverter to ``scan_out[j]``, and takes the partitions'
segments from a trace of the partition's own netlist. The same make target then
shifts a pattern through every chain in simulation, which measured the same
lengths. There are 8,110 scan flip-flops in each partition and 3,444 in the top
(3,339 on ``clk``, 105 on ``hclk``), 35,884 in all.

.. list-table:: Chain lengths in flip-flops, run R13
   :header-rows: 1
   :widths: 16 14 20 20 14 16

   * - Chain
     - Clock
     - ``u_rx0`` or ``u_rx3``
     - ``u_rx1`` or ``u_rx2``
     - Top
     - Length
   * - 0, 8, 12
     - ``clk``
     - 1,013
     - 1,013
     - 208
     - 2,234
   * - 4
     - ``clk``
     - 1,013
     - 1,013
     - 209
     - 2,235
   * - 2, 5
     - ``clk``
     - 1,014
     - 1,014
     - 208
     - 2,236
   * - 1, 3, 6, 7, 9, 10, 11, 13, 14, 15
     - ``clk``
     - 1,014
     - 1,014
     - 209
     - 2,237
   * - 16
     - ``hclk``
     -
     -
     - 105
     - 105

The longest chain takes 2,237 shift cycles, 89.5 µs at 25 MHz.

- Capture pulses one clock at a time: ``clk`` for chains 0 to 15, then
  ``hclk`` for chain 16. No capture path therefore crosses between the clocks,
  and capture is not a timing mode. The ``shift`` constraints drop the hold
  check between the clocks, because the tester pulses them apart, and time
  their setup against the 40 ns period.
- Every clock gate (84 in each partition and 20 in the top, counted in the
  DEFs of run R13) takes ``scan_en`` as its test enable, so it is transparent
  during shift.
- No lockup latches are used and the netlists hold no latch. Hold along the
  chains, across the partition boundaries included, is closed by the layout
  and checked by the flat timing of the ``shift`` mode (0 misses at both
  corners in run R13).
- In ``shift`` every port has 10 ns of input or output delay. In ``func`` the
  ``clk`` scan ports keep the spectra's and the stream's budgets (2.7 ns in,
  4.2 ns out) and ``scan_in[16]`` and ``scan_out[16]`` the AHB-Lite budget of
  9 ns.
- Every scan input drives one buffer at its pin, and ``scan_out[16]`` is driven
  by a buffer at its pin.

SRAMs
=====

The block holds 18 SRAMs of the PDK, all behind the project's wrappers
``cdm_sram_512x64`` and ``cdm_sram_256x32``.

.. list-table::
   :header-rows: 1
   :widths: 14 34 32 8 12

   * - Level
     - Instances
     - Macro
     - Count
     - Orientation
   * - ``cdm_rx``, in each ``u_rxN``
     - ``u_cube.u_bank0.u_macro``, ``u_cube.u_bank1.u_macro``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 8
     - MX, R0
   * - ``cdm_rx``, in each ``u_rxN``
     - ``g_lane[0].u_lane.u_window.u_macro``,
       ``g_lane[1].u_lane.u_window.u_macro``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 8
     - R0, R0
   * - ``cdm_top``
     - ``u_packer.u_bank0.u_macro``, ``u_packer.u_bank1.u_macro``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 2
     - MX, R0

Both wrappers tie the same pins, so no SRAM can be reached from the block's
pins for memory test:

.. list-table:: Tie-offs in both wrappers
   :header-rows: 1
   :widths: 45 55

   * - Pins
     - Value
   * - ``A_DLY``
     - 1
   * - ``A_BM`` (write mask)
     - all ones, so every write is a whole word
   * - ``A_BIST_EN``
     - 0, so the functional pins are always in use
   * - ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``
     - 0
   * - ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``
     - 0

``A_REN`` is driven as ``A_MEN`` and not ``A_WEN``, so a cycle reads or writes,
never both. In the layout the ties are tie cells beside each macro.

The sign-off's LVS and DRC treat the PDK's SRAM macros as black boxes, not
checked inside, in the partition (run R11) and in the top (run R12, where the
partition is a black box too, checked by its own sign-off). The chip's decks
must treat them the same way or check them with the PDK's own views.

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

The top's layout is held to these budgets by constraint. Its placement, tree
and repairs time each partition through a budget model of it
(``cdm_rx_budget_*.lib``), whose input checks and clock-to-output arcs are the
budgets above, counted from the partition's mean clock arrival (1.933 ns at
the slow corner and 0.792 ns at the fast corner in run R13). A route into a
partition that takes more than its budget is therefore a violation in the
top's own repair, whatever the partition's real paths would allow. The real
timing models and flat timing judge the result.

The tables give each group's external delay at each instance against the
budget before the rebudget (run R06, the plan's set), after it (run R09) and
on the final layout at the redrawn outline (run R13). A figure in bold lies
outside its budget. In R09 and R13 every figure lies inside, and ``make
flat-timing`` fails on any that does not. The minimum figures of R06 are those
of the fast corner only, because the script then judged no other.

Maximum external delay, func, slow corner (ns):

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 6 6 6 7 7 6 6 6 7 6 6 6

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
     - R13 u_rx0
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
     - 3.958
     - 2.852
     - 2.716
     - 4.713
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
     - 5.531
     - 5.191
     - 4.936
     - 5.101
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
     - 3.079
     - 2.343
     - 2.289
     - 3.093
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
     - 3.911
     - 3.345
     - 3.317
     - 3.436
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
     - 3.296
     - 2.705
     - 1.402
     - 2.101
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
     - 3.110
     - 1.533
     - 1.329
     - 1.829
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
     - 5.123
     - 3.280
     - 2.890
     - 5.087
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
     - 2.682
     - 2.665
     - 1.517
     - 2.320

Minimum external delay, func, at the fast corner in R06 and the lower of the slow and fast corners in R09 and R13 (ns):

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 6 6 6 7 7 6 6 6 7 6 6 6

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
     - R13 u_rx0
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
     - 0.600
     - 0.496
     - 0.280
     - 0.533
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
     - 0.509
     - 0.393
     - 0.363
     - 0.450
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
     - 0.861
     - 0.651
     - 0.675
     - 0.918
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
     - 0.141
     - 0.051
     - 0.050
     - 0.090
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
     - 0.357
     - 0.237
     - 0.299
     - 0.316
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
     - 0.843
     - 0.466
     - 0.402
     - 0.406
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
     - 0.290
     - 0.634
     - 0.534
     - 0.431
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
     - 0.558
     - 0.359
     - 0.364
     - 0.420


The largest changes from R06 to R09 came from three fixes at the top, not from
the budget. The top's repair then kept 1.2 ns of setup in hand, which took the
command bus to ``u_rx0`` from 5.0 to 4.4 ns. The partitions' reset pins got a
branch of their own from the synchronizer, which took the far reset from 4.3
to 3.2 ns. The spectra minimum fell below zero because the top's ports count
from the top's own registers, as in the top's sign-off, and those were then
clocked about 0.1 ns before the partitions'.

From R09 to R13 the outline was redrawn (``u_rx0``'s far edge 0.25 mm farther
from the elbow) and the top was held to the budget by the budget models with
0.6 ns of repair margin in place of 1.2 ns. The command bus to ``u_rx0`` fell
from 4.4 to 4.0 ns, while the strobes to ``u_rx0`` rose from 4.9 to 5.5 ns
(budget 6.0 ns). The figure closest to its budget is the scan input of
``u_rx0``, 5.12 ns against 5.5 ns. The spectra minimum is now positive
at every instance (0.05 to 0.14 ns at the fast corner), because the top's
registers are clocked 0.2 to 0.3 ns after the partitions' mean in R13.

Release 2.0's work keeps the budget set. On its layout of run R29 every group
at every instance lies inside its budget, in flat timing of the four contexts
in both modes and at both corners. The table gives the maximum external delay
at slow and the minimum at fast, each with its budget.

.. list-table:: External delay at each instance, func, run R29 (ns): maximum at slow, minimum at fast
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - Group
     - Budget
     - ``u_rx0``
     - ``u_rx1``
     - ``u_rx2``
     - ``u_rx3``
   * - command
     - 6.00 / 0.00
     - 4.716 / 0.333
     - 2.552 / 0.242
     - 3.227 / 0.208
     - 4.189 / 0.426
   * - strobes
     - 6.00 / 0.00
     - 5.075 / 0.260
     - 4.917 / 0.241
     - 4.736 / 0.215
     - 4.800 / 0.239
   * - reset
     - 4.90 / 0.10
     - 3.106 / 0.900
     - 1.483 / 0.418
     - 1.917 / 0.562
     - 2.784 / 0.808
   * - spectra
     - 4.50 / -0.40
     - 3.255 / -0.008
     - 3.435 / 0.024
     - 3.253 / -0.014
     - 3.309 / -0.006
   * - response
     - 5.50 / -0.10
     - 3.510 / 0.475
     - 2.496 / 0.312
     - 1.496 / 0.333
     - 2.337 / 0.374
   * - status
     - 5.50 / -0.10
     - 3.818 / 0.975
     - 1.660 / 0.416
     - 1.636 / 0.441
     - 3.031 / 0.725
   * - scan_in
     - 5.50 / 0.00
     - 4.999 / 0.513
     - 3.044 / 0.541
     - 2.893 / 0.617
     - 4.549 / 0.281
   * - scan_out
     - 5.50 / -0.10
     - 2.444 / 0.476
     - 1.921 / 0.275
     - 1.445 / 0.364
     - 2.375 / 0.541

Release 1.1 (ECO 1)
===================

Release 1.1 is release 1.0's top after a functional ECO of its estimator
(specification, section ECO 1; interface, register notes). ``make
eco1-views`` builds its hand-off views into ``build/eco1/views/`` with the
same names, tools and checks as release 1.0's (``make
handoff-check-cdm_top_eco1``), and ``make flat-timing-cdm_top_eco1`` writes
its flat timing reports to ``build/eco1/views/flat/``. The partition
``cdm_rx`` and all its views are release 1.0's.

Unchanged for integration: the ports, the pin shapes, layers and order, the
outline and notch, the supply grid and its feed points, the clock and reset
ports and their trees' roots, the register map and every reset value, the
port budget set, and the constraint files from which the hand-off constraints
are written. The sign-off's ``frozen`` check holds ports, pins, pin order,
outline and the placement of every release cell outside the estimator to
release 1.0's routed top.

Changed:

- The netlist, GDS, DEF and SPEF: about 2,900 new cells in the elbow's free
  rows (run R21 gives the count and its parts), the estimator's cells moved or
  resized, and nets routed again around them.
- The LEF abstract differs only in the antenna figures of pins whose nets were
  routed again (28 of 347 pins in run R19's layout; not counted again on run
  R21's).
- The core clock's latency at the registers: in release 1.2 flat insertion
  4.215 ns at slow (4.153 ns in release 1.0) and 1.665 ns at fast, and flat
  skew 0.691 ns at slow against the specification's 0.7 ns (run R23; release
  1.1 had 4.228 ns and 0.704 ns, run R21). Setup and hold are clean flat in
  all four contexts. Release 1.2 differs from release 1.1 only in two clock
  nets of the core clock: one copied leaf buffer of the ECO is fed from
  another branch of the tree. Release 1.3 has release 1.2's layout byte for
  byte, so its views are the same; it differs only in the sign-off, which
  now judges the ECO's cell count and leaves it open (run R25). Release 1.4
  has the same layout again. Its timing models are corrected where the
  written ones were optimistic, and the ``shift`` mode has models of its own
  (see Timing models).
- The Liberty views carry the new timing. The hand-off constraints hold the
  same constraints; the register whose clock pin serves as a port group's
  reference can be another one, since the pick follows the mean clock
  arrival.
- Scan: still 17 chains with the same ports and clocks. The 308 new flops are
  linked into core chains 0, 3, 5 and 8 (77 each), which are then 2,311 to
  2,314 flops long instead of 2,234 to 2,237; the other chains keep their
  lengths. Test patterns must be generated again.
- Function: ENTRY_STATE's scale and LOOP_MAX (15 instead of 13 cycles), as the
  interface document gives them.

Release 2.0 (work on main)
==========================

The checkout's main line carries release 2.0 work since release 1.4 (commit
3233280, which ``git checkout 3233280 && make`` rebuilds with its ECO). For
integration it differs from release 1.4 in:

- Function: the early-late discriminator is part of the top's RTL, the
  correction loop takes 14 cycles and LOOP_MAX reads 14 (15 in release 1.x),
  as the interface document gives it. There is no ECO and no
  ``build/eco1/views/``.
- Mends of four faults that release 1.x has at the top's ports: with chirps
  faster than about 370 cycles, a block is cut where a later chirp has
  overwritten its round's slot, instead of carrying that chirp's results
  unflagged; a host write in the cycle of a loop update counts its skip;
  the AHB slave sees the core reset through a synchronizer, so an access whose
  acknowledge is on its way back may complete OKAY in the first two or three
  ``hclk`` edges after ``rst_n`` falls; IRQ_EN keeps its value through a core
  reset, and ``irq`` stays high on a core reset with IRQ_EN[0] set (interface
  document, sections Output stream, AHB-Lite slave, Registers and Resets).
- Clock: the designed trunk with trimmed taps and clock gates (section
  Clocks). The chip's clock is balanced against 4.19 ns of insertion at slow
  instead of 4.22 ns.
- Layout: the top is laid out again from its RTL; the partition, the
  outline, the placements, channels, pins, supplies, feed points and scan
  architecture are release 1.0's. ``u_rx0``'s own outputs and scan inputs run
  along ``u_rx1``'s lower side. Test patterns must be generated again.
- The views are built and checked as release 1.4's (section Timing models).

Release 2.0 is not declared: the top's global route still ends over its
adjusted capacity (``signoff/pending``).

Known weaknesses
================

These affect integration, each with the run that showed it.

- Release 1.x, 1.4 included, has four faults at the top's ports that the main
  line mends (section Release 2.0). With chirps faster than about 370 cycles
  a block can carry results of chirp c+8, unflagged, under chirp c's header;
  a host write in the cycle of a loop update is not counted in CNT_SKIPPED;
  a fall of ``rst_n`` near an ``hclk`` edge can split the AHB slave's
  registers (an OKAY read with mixed data, a one-cycle ERROR); and a core
  reset clears IRQ_EN, so the core-reset interrupt is a one-cycle pulse. A
  chip on release 1.4 must keep chirps at least 440 cycles apart, avoid
  ENTRY_SLOPE writes near a loop update, reset the fabric with the core and
  write IRQ_EN again after a core reset.

- The top's Liberty carries its reset and crossing bounds as arcs that
  ignore the clock latency, so those arcs are pessimistic by the top's clock
  insertion delay, up to 3.63 ns at slow on ``rst_n`` (run R26, see Timing
  models). A chip whose reset timing is tight can time those pins flat with
  the top's constraints instead.
- The box of 14.004 mm² with an L of 8.555 mm² exceeds the plan's 7 mm²
  reservation (run R13, see Outline and reservation).
- Global routing at the mouth of the top margin beside ``u_rx1``'s pins (x
  3,421 to 3,602 µm) is close to its capacity. In the final build the tightest
  gcell, (3,643.2, 2,880.0) to (3,672.0, 2,908.8) µm, is at 148% of what
  detailed routing can fill, and one build of run R13 failed global routing
  there with 599 tracks of overflow (tightest gcell at 236%). The next build,
  whose only change was the partition's views, passed. A request that adds nets
  along the top margin, or moves the top edge's pins toward the top arm, needs
  a new route of the top before it is accepted.
- In release 1.x the designed clock trunk is built but switched off (run
  R10), and the top uses the tree builder's bounded tree (flat skew 0.657 ns
  against 0.7 ns, run R13). Release 2.0's work switches it on with a trim
  after the tree and after routing (flat skew 0.368 ns, run R29).
- The estimator's discriminator grows with the cube of the slope error near
  zero, so the loop settles at about 0.12 bin of residual error
  (``make check-numerics`` gives 235 to 315 slope units after six chirps). It
  does not affect the ports, timing, floorplan or supplies. It limits the
  accuracy of the slopes that the host reads and of the despread bins, which
  concerns the radar's processing. A fix would change the top's estimator
  only.
- LANES = 3 cannot be used as built, because two lanes' first-pass peaks meet
  on the response bus and the delayed one would make an 18-cycle loop (Surdo-CDM
  specification, section Lanes). The block is delivered at LANES = 2 (ID reads
  0xCD40_0201), with 16 targets per chirp per partition, so this does not
  affect its integration. A chip that needs more targets cannot get them by the
  parameter, and any change of LANES would change the partition's size and the
  outline.
