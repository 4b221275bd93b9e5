====================
Design review record
====================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and then reviewed a second time. The redraw of the
outline after the first full pass changed the floorplan and was reviewed in the
same way. Each finding below was shown with a failing case. The plan and the
specification carry every fix.

Runs named by a plain word are runs of the top-level testbench (``+test=NAME``).
"passes" means that the run passes on the RTL of this commit (``make sim`` and the
sign-off's bench check, twelve runs). Flow runs are recorded in ``runs/``.
"planned" marks a run or report that has not been made yet.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Target n+1's corrected slope reached the single rotator slope by slot
       cycle 183, while target n's second pass used it from 160 to 287.
       Samples 23 to 127 of target n were rotated with the wrong slope
     - high
     - Each lane keeps a pending slope, which the loop writes, and a
       second-pass slope, loaded from it when the second pass starts. The loop
       is counted to the pending register
     - workload, bit exact against the model, and the assertion that the
       second-pass slope is constant through a pass (passes)
   * - R2
     - Code words crossed one handshake at a time over about 21 cycles, so a
       ``seq_frame`` between words 2 and 3 ran a frame with old and new codes
     - high
     - Shadow and active sets behind an explicit commit taken whole at
       ``seq_frame``. Descriptors name the set and the partitions keep both
     - ahb (commit in every cycle position around ``seq_frame``, back-to-back
       frames) and workload, bit exact (passes)
   * - R3
     - The top left reset at edge k and each partition synchronized again, at
       k+2 or k+3. A strobe or descriptor at k+1 was lost in some partitions
       and lockstep was lost for good
     - high
     - ``rst_n`` is synchronized once in the top and sent as one timed net
       with equal stages, so all core logic leaves reset on one edge. The
       first accepted cycle of each port is specified
     - reset_core and reset_both (a transfer at every port in the first
       cycle), CNT_MISALIGNED read as 0 at the end of every run (passes), and
       recovery and removal per instance in the flat timing (run R09, tightest
       recovery +1.930 ns at ``u_rx0``; run R13, +2.001 ns at ``u_rx3``)
   * - R4
     - A core reset alone cleared the partitions' codes while the register
       file kept the host's codes, so results were despread with reset codes
     - high
     - Configuration and target table live only on ``clk``. The ``hclk`` side
       holds the slave and its handshakes. A core reset restores defaults and
       sets a sticky status bit
     - reset_core and reset_fabric: each reset alone in mid-traffic, then
       readback and a chirp checked against the model (passes)
   * - R5
     - A descriptor for chirp c at bin 200, while the writer was at bin 100,
       read stale words of chirp c-8, and after reset read unwritten words.
       The stale peaks stayed in the target table
     - high
     - A completion bit per chirp slot. A descriptor for an incomplete chirp
       runs its slot with flagged results and marked peaks that the estimator
       leaves out. Windows wrap inside their chirp
     - incomplete: the chirp being written, a chirp never written since
       reset (incomplete, passes), windows at bins 0 and 255 (edges, passes)
   * - R6
     - About 190 nets per partition did not fit a 20 µm notch margin (about
       55 tracks) or the channel junctions (180 nets on 166 tracks)
     - high
     - One command bus in and one response bus out, about 150 ports and 112
       nets from each far instance. ``u_rx3`` routes up the right margin and
       over ``u_rx2`` on TopMetal1. Margins sized from a net count
     - net count per junction in the specification's floorplan section, and
       routing of the top: global route leaves overflow that the detailed router
       clears, with no DRC violation (run R04)
   * - R7
     - Four SRAMs (0.399 mm²) and about 4,000 scan flip-flops (0.254 mm²)
       left 4.9 µm² per remaining cell in 1.25 mm² at 62%. Partitions of
       1.35 to 1.46 mm² give an L of 6.9 to 7.4 mm²
     - high
     - Partition and outline sized from the first synthesis, with scan
       flip-flops and halos counted. Storage-heavy units reported on their
       own. A miss of 6.3 or 7 mm² stays listed with its figure
     - size report per unit from the first synthesis (run R01) and the top's
       floorplan check (runs R04 and R13): the partition is 1.758 mm² and the
       L 8.555 mm² on the redrawn outline, both stated as misses in the
       specification, section Results
   * - R8
     - 7.442 ns less a derated 6.82 ns read and 0.30 ns setup leaves 0.32 ns
       on the 512x64 read, less 0.1 ns per ns of unshared clock path, and
       negative at the slow-slew end of the macro's table
     - high
     - Each data output drives one flip-flop at its pin, the macro and its
       capture flip-flops share one leaf branch, the macro may be clocked early
       by a measured amount, and the A_CLK slew is capped
     - slow-corner report of every cube and packer read in the flat timing
       (run R09: all ten positive, worst +0.483 ns at a packer bank, whose
       clock leads its capture flip-flops by 0.59 ns; run R13: all ten
       positive, worst +0.533 ns at packer bank 0, which leads by 0.474 ns)
   * - R9
     - The locked cell figures, twice the estimates, accept about three times
       the estimate at sign-off
     - medium
     - None to the limits: synthesis settings alone move the count by half,
       so the locked values stay a ceiling against gross error. The sizing
       parameter and a size report against the plan hold the size. The plan
       was corrected to the design at LANES = 2
     - size report in CI, which holds each level within 10% of its corrected
       plan of 37,200 and 26,400 cells (run R13: 37,229 and 26,478, both
       within)
   * - R10
     - A collision or reset run with a 17-cycle loop passed, because the
       goals bounded only the workload run
     - medium
     - The goal is on the longest loop over every run, and every run with
       loop traffic prints it. A goal of at least 8 targets per chirp on the
       slowest lane
     - the top's sign-off goals over all runs (bench check passes, loop 13)
   * - R11
     - One budget set would take its minimum delays from the far instances,
       which hides hold failures at ``u_rx1`` and ``u_rx2``
     - medium
     - The set is an envelope: maximum delays from the far instances,
       minimum delays from the near ones
     - flat timing per instance against each port group's budget, before
       (run R06) and after the one rebudget (run R09: every group inside its
       budget at all four instances, minima at the fast and slow corners),
       and on the redrawn layout (run R13, the same)
   * - R12
     - At LANES = 3 a chirp is 768 words, so ping-pong 512-word banks failed,
       and a core reset with ``os_ready`` low ended a block without
       ``os_last``
     - medium
     - A 1,024-word FIFO that streams as it fills and admits a chirp only
       with room for all of it, a header with the chirp number on each block,
       and a skid stage
     - backpressure: throttled until a chirp is dropped and the stream
       recovers, and a core reset during a stalled stream (passes)

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R13
     - A target without a loop update ran its second pass with the previous
       target's slope, left in the pending register
     - high
     - At the start of each second pass the pending register is reloaded with
       the first-pass slope of the target whose first pass just ended
     - incomplete (targets with no update) and bit-exact results (passes)
   * - R14
     - The last chirp of a frame was despread with the next frame's codes
     - high
     - Each chirp records the active set at its ``seq_chirp`` strobe, and
       descriptors name that set. A commit waits until the inactive set is
       free
     - ahb, the commit cases (passes)
   * - R15
     - A missing spectrum left a slot completed eight chirps earlier marked
       complete
     - high
     - ``seq_chirp`` clears the slot's completion bit, which is set only after
       bin 255
     - incomplete (passes)
   * - R16
     - A fabric reset during a register write could corrupt another core
       register
     - high
     - The crossing's data registers have no reset and load only while both
       sides are idle, so the write is made whole or not at all
     - reset_fabric, with the reset in every cycle of a write (passes).
       RTL simulation cannot show a torn capture, so the argument above
       covers that part
   * - R17
     - A late loop update overwrote a target entry that the host had replaced
     - medium
     - A host write sets the entry's host-written flag, which blocks the
       update's table write until the next dispatch
     - collision (passes)
   * - R18
     - After a core reset in the middle of a block, the host could not
       recognise the next header
     - medium
     - ``os_first`` marks every header word
     - backpressure, the core reset during a stalled stream (passes)

Review of the outline redraw
============================

After the first full pass the partition was redrawn from 1.74:1 to 2:1 at the
same area, so that the box comes to about 1.6:1. The review was held once, by
reading, after the first full pass and before the redrawn layout was built. The
reviewer had the requirements, the plan and the first pass's built design, and
recomputed the box, the partition's fit, the far buses and the loop, the route
cuts, the clock and the IR drop.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - The plan still asked for a designed clock trunk with delayed near
       branches. Run R10 built one and measured 1.205 ns of skew against the
       limit of 0.7 ns, because its taps were balanced on placement estimates.
       The redraw moves ``u_rx0``'s clock pin about 127 µm farther from the
       clock port and ``u_rx3``'s about 136 µm nearer, which widens a trunk's
       imbalance
     - medium
     - The plan names the bounded stock tree as the structure, with each
       partition's clock pin balanced against its own tree latency and each
       packer SRAM clocked early. The trunk stays off
     - flat insertion delay and skew over all four instances and the top, at
       both corners, on the redrawn build (run R13: 4.153 ns and 0.657 ns at
       the slow corner, 1.648 ns and 0.216 ns at the fast corner, within 5.1
       and 0.7 ns, with only 0.043 ns of skew to spare at the slow corner)

The review found no fault in the items below. Each expected figure is confirmed
or refuted by the run named against it.

.. list-table::
   :header-rows: 1
   :widths: 20 27 39 14

   * - Item
     - Expected
     - Measured
     - Run
   * - Bounding box and L
     - about 4,755.84 × 2,944.62 µm, 1.615:1, 14.004 mm², L 8.555 mm²
     - 4,755.84 × 2,944.62 µm, 1.615:1, 14.004 mm², L 8.555 mm² (the top's
       floorplan check)
     - R13
   * - Elbow
     - about 945.6 × 1,013.04 µm, top logic near 70% beside the packer
       SRAMs, close to the check's 75%
     - 945.60 × 1,013.04 µm, 71.6% (449,539 of 627,626 µm²)
     - R13
   * - Partition fit
     - SRAMs, keep-outs and the spectra gap fit, with a logic band of about
       262 µm between the cube banks and the window SRAMs
     - band 261.38 µm between the keep-outs (277.38 µm between the macros),
       ingest channel 148.86 µm, spectra gap 120 µm. The stage checks of
       keep-outs, facing banks and window SRAMs pass
     - R13
   * - ``u_rx0``'s pins, maximum delays
     - about 127 µm farther from the elbow, at most 0.12 ns more on each
       group, at least 0.88 ns left to each budget
     - 126.72 µm farther. Against R09, five groups rose by 0.38 to 0.99 ns
       and three fell (table below). The least left is 0.377 ns on
       ``scan_in`` and 0.469 ns on the strobes. This differs from the
       expectation
     - R09, R13
   * - ``u_rx0``'s spectra minimum
     - near -0.26 ns against -0.4 ns
     - +0.141 ns at the fast corner and +0.393 ns at the slow corner (R09:
       -0.165 ns). This differs from the expectation, in the safe direction
     - R09, R13
   * - Correction loop
     - 13 cycles
     - 13 cycles at most, in every bench run of both sign-offs
     - R15
   * - Route cuts
     - net counts unchanged
     - unchanged (147 ports, pin sides kept, 112 nets per far instance, 34
       spectra nets). The top's global route ends 515 tracks over the
       adjusted capacity, all on edges with free tracks, and the detailed
       router finishes with no violation
     - R13
   * - Top IR drop
     - near 0.47% of 1.5%
     - 0.439% (5.27 mV) at the 137 feed points of the redrawn grid
     - R15

External delays of ``u_rx0``, func (ns). Maxima are at the slow corner, minima
the lower of the slow and fast corners.

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 12 12 12 12 8

   * - Group
     - R09 max
     - R13 max
     - Change
     - Budget
     - R09 min
     - R13 min
     - Budget
   * - command in
     - 4.442
     - 3.958
     - -0.484
     - 6.0
     - 0.500
     - 0.600
     - 0.0
   * - strobes in
     - 4.889
     - 5.531
     - +0.642
     - 6.0
     - 0.215
     - 0.509
     - 0.0
   * - reset in
     - 3.238
     - 3.079
     - -0.159
     - 4.9
     - 0.904
     - 0.861
     - 0.1
   * - spectra in
     - 2.985
     - 3.911
     - +0.926
     - 4.5
     - -0.165
     - 0.141
     - -0.4
   * - response out
     - 2.920
     - 3.296
     - +0.376
     - 5.5
     - 0.376
     - 0.357
     - -0.1
   * - status out
     - 2.123
     - 3.110
     - +0.987
     - 5.5
     - 0.546
     - 0.843
     - -0.1
   * - scan in
     - 4.500
     - 5.123
     - +0.623
     - 5.5
     - 0.115
     - 0.290
     - 0.0
   * - scan out
     - 2.724
     - 2.682
     - -0.042
     - 5.5
     - 0.582
     - 0.558
     - -0.1

Two of the expectations did not hold, though every group stays inside its
budget at every instance.

- The expectation counted only the 127 µm of extra route. Between R09 and R13
  the top also moved from timing the partitions' real paths with 1.2 ns of
  repair margin to budget models with 0.6 ns. Its repair therefore leaves
  alone a route that the estimate puts 0.6 ns inside its budget, and several
  routes to ``u_rx0`` came out longer than in R09. ``scan_in`` and the strobes
  keep less than the expected 0.88 ns, while the command bus fell by 0.48 ns.
- The spectra minimum rose above zero instead of falling toward -0.26 ns. The
  top's ports count from the top's own registers, which in R13 are clocked 0.2
  to 0.3 ns after the partitions' mean at the slow corner (0.1 ns before them
  in R09). The spectra therefore reach the partition later against its clock,
  which leaves more hold margin than expected.

Review of ECO 1
===============

The first plan of ECO 1 replaced the discriminator by
c = Re(conj(X1) (X0 - X2)) on eight general products. One reviewer, with the
requirements and the plan only, worked the discriminator, the loop, the widths,
the cells, the skew and the delivery through it. The plan now uses the
early-late ratio (specification, section ECO 1). The model's checks are those of
``check_numerics.py`` in the ECO's copy, and a bench run named here runs on the
patched RTL with the ECO's cases.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - c changes sign beyond one bin. For a tone 1.2 bins from the centre
       c/\|X1\|² is -5.41 where d/\|X1\|² is +35.5, and c is negative from 1 to 16
       bins, so a loop started at +2,500 units stood at 7,238 after six chirps
       and 12,760 after 20
     - high
     - The early-late ratio R = (A - B) / (A + B), linear near zero, bounded
       by ±1 and of the sign of the offset over the whole window
     - model: R's sign every 0.027 bin to 15.9 bins, and the loop from ±1,900,
       ±2,500 and ±4,000 with both gain settings (within 60 units by chirp 12
       and 28). Bench: the edges run's second case, starts of 1,900 to 4,000
       at the reset gains, bit exact (passes)
   * - E2
     - A new LOOP reset value lies in ``top_regs``, outside the estimator, and
       with today's scale of e the gain near lock rises from about 0.17 to 2
       per bin, so the reset gains give a root at 1.28 and the loop rings
     - medium
     - LOOP and its reset value stay. e takes one more right shift inside the
       estimator (slowest root 0.84 at the reset gains, 0.53 at the cases'),
       and the specification gives the stable range of both gain fields
     - model: the loop at both gain settings and the gain table
       (``--gains``). Bench: every run with the loop, the wide starts at the
       reset gains, and the ahb run's single update at random gains checked
       against its own arithmetic (passes, loop 15 cycles)
   * - E3
     - The general products, hold registers and multiplexers came to 2,591 to
       2,847 cells or more, against 2,562 left under the top's 10% margin
     - medium
     - R reuses the eight squarers and their three stages on the halved step
       from a 128-bit previous word. The first plan expected 800 to 1,200
       cells, at most 2,000, before the input stage's registers. Release 1.4
       corrects the size plan to the measured design, 2,876 cells
       (specification, section ECO 1, Expected figures)
     - the sign-off's goal on the ECO's added cells (``cells_added``), at most
       3,163 since release 1.4, the corrected plan plus 10% (run R26). In
       release 1.3 the goal was the first plan's 2,000 and stood open in
       ``signoff/pending`` (run R25). That target was not met: the routed ECO
       of run R18 added 3,055 cells, that of run R20 2,869,
       and that of run R21 (run t, the layout of release 1.1) 2,876
       (specification, section ECO 1, Layout figures: step copies 1,096,
       copied fan-in 629, new flops 308, scan-enable buffers 67, repair
       buffers about 420). Run R23 weighs the cuts that run R18 named: Psum
       needs an adder of its own, since release 1.0's synthesis shares one
       between Dsum and Psum; reusing ``lane_clean``'s nets and a step for
       area would bring the count to about 2,400 at best. The logic alone
       (step copies, new flops and copied fan-in) is 2,033 cells before any
       buffer, and the step register cannot go, since the step would then lie
       in the squarers' first stage, which run R18 found 10 ns short
   * - E4
     - About 400 new sinks on the nearest leaf buffers would add 40 to 100 ps
       to every sink of 15 to 20 leaves, against 43 ps of skew margin
     - medium
     - The new flip-flops (307 with the input stage) go on leaf nets with
       room or on a cloned leaf buffer matched to its neighbour's latency.
       Skew is measured after the ECO's placement
     - flat insertion delay and skew at both corners on the ECO's build,
       after placement on the global routes' estimates (``make
       flat-timing-cdm_top_eco1-placed``) and after routing (``make
       flat-timing-cdm_top_eco1``). Met in release 1.2: after the clock
       step's new trial fed the last copy on the packer's parent from a
       sibling branch higher in the tree, the slow corner gives insertion
       4.215 ns and skew 0.691 ns after routing, the fast corner 1.665 and
       0.223 ns, with no miss in the four contexts (run R23). Release 1.1
       missed by 4 ps: on run R21's layout
       (run t) the slow corner gives insertion 4.228 ns and skew 0.704 ns
       after routing against 0.7 ns, and 4.238 and 0.762 ns after placement
       on the estimates; the fast corner 1.665 and 0.223 ns after routing,
       1.782 and 0.344 ns after placement. No new flop is early any more
       (leaf nets with room take a new flop only inside the release's span);
       the latest register is the packer's, a release one, 0.075 ns later
       than in release 1.0: about 0.03 ns common to the tree (the
       partitions' earliest register is 0.028 ns later too) and the rest
       from one copied leaf buffer on its parent net. A step after routing
       moved one copy's flop onto a release leaf and merged two copies
       (0.723 to 0.704 ns); no rule at placement and no other step could
       move the last copy (run R21, runs b to t). On run R20's layout the
       skew had been 0.962 ns, with three new flops on an early release leaf
   * - E5
     - The operands depend on the order of the kept bins, which leave the
       transform bit-reversed
     - low, no fault
     - None needed: the bin selector presents bins 15 to 18 in consecutive
       cycles. A step is taken only from the word of the bin before, in the
       cycle before, and a target that breaks this is skipped and counted
     - model: the estimator's input rules with a marked word, one receiver's
       bins 1 and 2 swapped, and a gap before bin 1, each in mid-group (lane 0
       skipped, lane 1 updated, misaligned cycles as expected). The partitions
       cannot present such a group, so no bench run drives it. Bench: every
       loop run is bit exact with CNT_SKIPPED as the model's (passes)

Review of release 2.0
=====================

Release 2.0 folds ECO 1 into the top's RTL, keeps the partition, and lays the
top out again with a designed clock and a relieved mouth. One reviewer, with
the requirements and the plan only, worked the mouth, the elbow, the clock and
the rebuild through it. Run R27 is the work of that revision so far.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - About 110 nets of ``u_rx0``, about 64 of ``u_rx1`` and the top arm's
       clock branch cross the 40 µm cut at ``u_rx1``'s right end (148% at
       its tightest gcell). TopMetal1 over ``u_rx1`` runs in y only, and
       neither the partition's pins nor the outline may change
     - high
     - ``u_rx0``'s own outputs and scan inputs run along ``u_rx1``'s lower
       side into the elbow's lower-left corner, through two held buffers
       each (``flow/cdm_top/elbow.tcl``); the broadcast nets stay on top
     - the tightest global-route gcell, 166% with release 2.0's RTL before
       the split and 126% after it (run R27). Not met: the global route
       still ends with 410 gcell edges over their adjusted capacity, most
       of them in the right margin beside the packer SRAMs, listed in
       ``signoff/pending``
   * - F2
     - 1,500 to 2,000 cells with 256 scan flip-flops bring the elbow to 76
       to 78%, not 75%, and the margins beside it carry far nets
     - medium
     - the per-region check holds the elbow to at most 80% and keeps
       registers out of the mouth and the right margin
       (``scripts/top_floorplan_check.tcl``)
     - ``make floorplan-check-cdm_top``: elbow 77.5%, no register in the
       mouth or the right margin after legalization returns three that it
       had shifted into the mouth (run R27)
   * - F3
     - With 0.5 ns as the release's skew limit, a trunk whose trim does not
       converge would leave the release unable to close although it meets
       the requirements' 0.7 ns
     - medium
     - 0.7 ns stays the limit, 0.5 ns is the designed structure's goal
     - flat skew per part before and after the trim at both corners: 0.627
       ns untrimmed, 0.497 ns trimmed at slow, 0.248 ns at fast (run R27)
   * - F4
     - The GDS writer stamps the date, so a partition rebuilt on another day
       differs in those records
     - low
     - database, DEF, netlist, LEF and Liberty are compared byte for byte,
       the GDS but for its date stamps
     - the partition's rebuild comparison in run R27 (database, DEF, LEF,
       netlist and Liberty equal to release 1.4's)
