Runs
====

One line per run that decided something. Slacks are the worst at the slow corner
(setup) and the fast corner (hold). "Stage check" figures come from the flow's own
check with estimated or extracted parasitics as noted; "sign-off" figures come
from ``signoff run`` with extracted parasitics and 5% OCV.

.. list-table::
   :header-rows: 1
   :widths: 6 9 12 10 8 9 14 7 25

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - R01
     - cdm_rx
     - routed, layout and decks sign-off
     - +0.227 (sign-off)
     - 0
     - +0.057 (sign-off)
     - none left
     - 0
     - 43,200 cells, core 1.93 mm²
   * - R02
     - cdm_rx
     - routed, timing sign-off
     - +0.597 (sign-off)
     - 0
     - +0.064 (sign-off)
     - none left
     - 0
     - 37,220 cells, die 1.758 mm², 66.3% routed
   * - R03
     - cdm_top
     - placed, global route
     - +0.30 (placed)
     - 0
     - -0.50 (before tree)
     - 174 tracks (2,766 with the old abstract)
     - not routed
     - 29,489 cells, L 9.47 mm² (R01 partitions)
   * - R04
     - cdm_top
     - routed, GDS
     - +0.257 (stage check)
     - 0
     - +0.101 (stage check)
     - cleared by the detailed router
     - 0 (136 before the pin fix)
     - 26,491 cells, L 8.605 mm², box 14.174 mm²
   * - R05
     - cdm_top
     - routed, timing and layout sign-off
     - +0.212 (sign-off)
     - 0
     - +0.051 (sign-off)
     - cleared by the detailed router
     - 0
     - 364 partition input diodes added; IR 0.075% (estimate)
   * - R06
     - both, flat
     - flat timing of the routed levels
     - +0.237
     - 0
     - +0.052
     - 
     - 
     - insertion 4.896 ns, skew 0.581 ns
   * - R07
     - cdm_rx
     - whole sign-off, SIGNOFF PASS
     - +0.597
     - 0
     - +0.064
     - none left
     - 0
     - 37,220 cells, IR 0.085%
   * - R08
     - cdm_top
     - decks of the assembled GDS
     - 
     - 
     - 
     - 
     - 2 (M3.d), DRC not finished
     - LVS pass
   * - R09
     - both, flat
     - rebudget, ECO stage, flat timing of the final layout
     - +0.177 (flat)
     - 0
     - +0.069 (flat)
     - none left
     - 0
     - insertion 4.362 ns, skew 0.491 ns; every port group inside its budget
   * - R10
     - cdm_top
     - designed clock trunk, trial
     - +0.110 (flat)
     - 
     - +0.103 (flat)
     - 
     - 
     - skew 1.205 ns (miss), not adopted
   * - R11
     - cdm_rx
     - whole sign-off, SIGNOFF PASS
     - +0.202
     - 0
     - +0.116
     - none left
     - 0
     - 37,229 cells, IR 0.117%, rebudgeted ports
   * - R12
     - cdm_top
     - whole sign-off, SIGNOFF PASS
     - +0.580
     - 0
     - +0.093
     - none left
     - 0
     - 26,415 cells, IR 0.41% at the feed points
   * - R13
     - both
     - redrawn at 1.6:1, ECO, flat timing
     - +0.164 (flat)
     - 0
     - +0.071 (flat)
     - none left
     - 0
     - box 14.004 mm², 1.615:1; skew 0.657 ns; top held to the budget by models
   * - R14
     - cdm_rx
     - whole sign-off, SIGNOFF PASS
     - +0.293
     - 0
     - +0.073
     - none left
     - 0
     - 1,875.36 x 937.44 µm, die goal met, IR 0.220%
   * - R15
     - both
     - make signoff, clean checkout, SIGNOFF PASS both
     - +0.293 / +0.101
     - 0
     - +0.073 / +0.101
     - none left
     - 0
     - every project check passed; IR 0.220% and 0.439%; 117 minutes
   * - R16
     - cdm_rx
     - whole sign-off with its own bench, SIGNOFF PASS
     - +0.293
     - 0
     - +0.073
     - none left
     - 0
     - mutants 26/30 by the design bench; IR 0.136%
   * - R17
     - both
     - make signoff, clean checkout, release bars, SIGNOFF PASS both
     - +0.293 / +0.101
     - 0
     - +0.073 / +0.101
     - none left
     - 0
     - release 1.0.1; lock compared; 31 minutes
   * - R18
     - cdm_top_eco1
     - ECO 1 routed and extracted, repair rounds
     - -0.259
     - -2.60
     - +0.097
     - none (tightest gcell 140% at global route)
     - 0
     - 3,055 cells added against at most 2,000
   * - R19
     - cdm_top_eco1
     - ECO 1 stage runs a to n, finished to GDS and views; sign-off subsets
     - -0.286 (stage); -0.021 (sign-off)
     - -0.31 (stage)
     - +0.098 (stage); +0.089 (sign-off)
     - none (tightest gcell 137% after the repair at global route)
     - 0
     - frozen, equiv, parasitics, clocks pass; 16 scan-enable pins over slew
   * - R20
     - all three
     - make signoff, clean checkout of 7cf4358, release bars
     - +0.293 / +0.101 / -0.021
     - 0 / 0 / -0.021
     - +0.073 / +0.101 / +0.091
     - none left
     - 0
     - SIGNOFF PASS cdm_rx and cdm_top; cdm_top_eco1 FAIL (slack, electrical,
       record); 13 of 15 scripts; 54 minutes
   * - R21
     - cdm_top_eco1
     - ECO 1 stage runs a to t; sign-off subsets, flat timing and record of
       runs a and t
     - +0.095 (stage); +0.131 (sign-off)
     - 0
     - +0.098 (stage); +0.090 (sign-off)
     - none (tightest gcell 144% after the repair at global route)
     - 0
     - slack, electrical, clocks, frozen pass; flat skew 0.704 ns against
       0.7; 2,876 cells added
   * - R22
     - all three
     - make signoff, clean checkout of f1ba5a7, release bars
     - +0.293 / +0.101 / +0.131
     - 0 / 0 / 0
     - +0.073 / +0.101 / +0.090
     - none left
     - 0
     - SIGNOFF PASS cdm_rx, cdm_top and cdm_top_eco1; 14 of 15 scripts (ECO
       flat skew 0.704 ns); 64 minutes
   * - R23
     - cdm_top_eco1
     - ECO 1 route stage, runs a and b, and probes of the clock step on run
       R21 t's placement; one stage run with ``lane_clean`` reused
     - +0.095 (stage)
     - 0
     - +0.098 (stage)
     - none (the placement of run R21 t)
     - 0
     - flat skew 0.691 ns (0.704 in R21 t), insertion 4.215 ns, no flat
       miss; 2,876 cells added (about 2,690 with ``lane_clean`` reused)
   * - R24
     - all three
     - make signoff, clean checkout of 4c1a523, release bars
     - +0.293 / +0.101 / +0.131
     - 0 / 0 / 0
     - +0.073 / +0.101 / +0.090
     - none left
     - 0
     - SIGNOFF PASS cdm_rx, cdm_top and cdm_top_eco1; 15 of 15 scripts (ECO
       flat skew 0.691 ns); about 67 minutes
   * - R25
     - all three
     - ECO stages again after the script clean-up (byte-equal databases);
       make signoff, clean checkout of 891bf70, release bars, with the ECO's
       cell goal
     - +0.293 / +0.101 / +0.131
     - 0 / 0 / 0
     - +0.073 / +0.101 / +0.090
     - none left
     - 0
     - SIGNOFF PASS cdm_rx and cdm_top; SIGNOFF FAIL cdm_top_eco1 on its
       open cell goal alone (2,876 cells added, at most 2,000); 12 of 12
       project checks; about 64 minutes
   * - R26
     - all three
     - make signoff, clean checkout of 3573ddf, release bars; the ECO's size
       plan corrected (goal at most 3,163), corrected top timing models
     - +0.293 / +0.101 / +0.131
     - 0 / 0 / 0
     - +0.073 / +0.101 / +0.090
     - none left
     - 0
     - SIGNOFF PASS cdm_rx, cdm_top and cdm_top_eco1; 12 of 12 project
       checks; databases byte for byte release 1.3's; about 69 minutes
   * - R27
     - top
     - release 2.0's first layouts: RTL estimator, designed clock trimmed
       after the tree and after routing, u_rx0's nets along u_rx1's lower
       side
     - +0.038 (sign-off)
     - 0
     - +0.078 (sign-off)
     - 410 gcell edges over adjusted capacity
     - 0
     - 28,547 cells in the top; flat skew 0.497 ns, insertion 3.778 ns at
       slow; every stage check passes
   * - R28
     - top
     - the four port mends in a new layout of the top, the clock trim per
       clock gate; make signoff from a clean checkout of 4f8b783
     - +0.229 (sign-off)
     - 0
     - +0.050 (sign-off)
     - 299 gcell edges over adjusted capacity
     - 0
     - 28,916 cells in the top; flat skew 0.341 ns, insertion 4.192 ns at
       slow; SIGNOFF PASS cdm_rx (30) and cdm_top (31)
       with the release bars, 8 of 8 project checks; about 52 minutes
   * - R29
     - top
     - the TopMetal2 straps 5.0 µm apart for the kit's rule TM2.bR, the top
       laid out again; make signoff on the working tree of 622eb1c
     - +0.223 (sign-off)
     - 0
     - +0.122 (sign-off)
     - 331 gcell edges over adjusted capacity
     - 0
     - 28,916 cells in the top; flat skew 0.368 ns, insertion 4.031 ns at
       slow; SIGNOFF PASS cdm_rx (30) and cdm_top (31) with the release
       bars, 9 of 9 project checks, the recommended DRC check among them;
       about 80 minutes
