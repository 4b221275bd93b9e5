R20: release 1.1 candidate, make signoff with the release bars and ECO 1
========================================================================

One ``make signoff`` in a fresh clone of commit 7cf4358, with ``build/`` a link
to an empty folder, an empty environment (``env -i PATH=$PATH
HOME=/tmp/relhome11 make signoff``) and the locked limits beside the clone, so
that the sign-off's lock comparison ran. ``make signoff`` now builds both
levels and ECO 1 (through its hand-off views), then runs the whole sign-off of
``cdm_rx``, ``cdm_top`` and ``cdm_top_eco1`` with ``--release`` and every
project check, release 1.0's and the ECO's. It took 54 minutes on a machine
that also ran CI: about 9 for the builds, 8 for the partition's sign-off, 17
for the top's, 18 for the ECO's and 2 for the project's scripts.

::

    PASS signoff-cdm_rx (474 s)
    PASS signoff-cdm_top (1006 s)
    FAIL signoff-cdm_top_eco1 (1094 s)
    SIGNOFF PASS cdm_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cdm_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF FAIL cdm_top_eco1 (not signed off): 29 passed; failed: slack, electrical, record; not applicable: rebuilt, faults
    PASS size (1 s)
    PASS floorplan-cdm_top (1 s)
    PASS feed-points (1 s)
    PASS scan (7 s)
    PASS fourstate (5 s)
    PASS flat-timing (20 s)
    PASS handoff (32 s)
    PASS eco1-except (2 s)
    PASS eq-cdm_top_eco1 (6 s)
    PASS scan-cdm_top_eco1 (6 s)
    FAIL flat-timing-cdm_top_eco1 (8 s)
    PASS handoff-cdm_top_eco1 (26 s)
    failed steps: signoff-cdm_top_eco1 flat-timing-cdm_top_eco1
    13 passed, 2 failed

Both release levels signed off as in run R17 (setup +0.293 and +0.101 ns, hold
+0.073 and +0.101 ns, power 56.1 and 266.1 mW), and their databases, DEFs and
Liberty views equal the working build's byte for byte.

The ECO's stages repeated run R19's run n exactly (setup -0.286 ns, TNS
-0.31 ns, hold +0.098 ns at the stage's own timer), with the one net without
loads taken off at placement.

The ECO's sign-off, as printed (notes shortened):

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  structure    7 of 7 items passed, 26 s
    PASS  grid         7 of 7 items passed, 110 s
    PASS  placement    3 of 3 items passed, 133 s
    PASS  antenna      1 of 1 items passed, 148 s
    PASS  bench        16 of 16 items passed, 154 s
    PASS  crossings    7 of 7 items passed, 160 s
    PASS  equiv        6 of 6 items passed, 161 s
    PASS  parasitics   3 of 3 items passed, 191 s
    FAIL  electrical   17 of 19 items passed, 192 s
            fail slew/func/slow_1p08V_125C: 16 pins over; worst u_estimator.input_tag[3][0]$_DFF_PP0_/SCE 2.576 ns (at most 2.507), u_estimator.input_tag[
            fail slew/shift/slow_1p08V_125C: 16 pins over; worst u_estimator.input_tag[3][0]$_DFF_PP0_/SCE 2.576 ns (at most 2.507), u_estimator.input_tag
    FAIL  slack        44 of 45 items passed, 196 s
            fail setup/func/slow_1p08V_125C: -0.021095 ns (at least 0), u_cdc.addr_h[5]$_DFFE_PP_/Q to u_cdc.rdata_c[4]$_DFFE_PP_/D; 1 of 8024 endpoints m
    PASS  corners      12 of 12 items passed, 198 s
    PASS  frozen       6 of 6 items passed, 232 s
    PASS  macros       11 of 11 items passed, 245 s
    PASS  clocks       16 of 16 items passed, 292 s
    PASS  constrained  19 of 19 items passed, 293 s
    PASS  exceptions   3 of 3 items passed, 294 s
    PASS  sdc          23 of 23 items passed, 294 s
    PASS  gatesim      24 of 24 items passed, 384 s
    PASS  coverage     3 of 3 items passed, 394 s
    PASS  power        4 of 4 items passed, 507 s
    PASS  routing      6 of 6 items passed, 677 s
    PASS  ir           2 of 2 items passed, 823 s
    PASS  lvs          11 of 11 items passed, 855 s
    PASS  drc          3 of 3 items passed, 878 s
    PASS  rtl          7 of 7 items passed, 1056 s
    PASS  mutants      2 of 2 items passed, 1088 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for cdm_top_eco1: run once with --record, and commit it
    SIGNOFF FAIL cdm_top_eco1 (not signed off): 29 passed; failed: slack, electrical, record; not applicable: rebuilt, faults

The sign-off's frozen figures: cells_added 2,860, cells_removed 239,
cells_resized 121, cells_moved 174 (the estimator's cells that the repair
moved, which the except list allows with the 239 removed cells: 413 changes).
Counted from the two DEFs without fill, the ECO adds 2,869 cells, the
sign-off's 2,860 and 9 antenna diodes. Layout figures of the ECO against
release 1.0:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (R17)
     - Release 1.1 (R20)
   * - Cells of the top, without fill
     - 26,478
     - about 29,100 (2,869 added, 239 removed)
   * - Cells resized
     - 
     - 121, 34 of them release cells outside the estimator, each in place
   * - Release cells moved
     - 
     - none outside the estimator (frozen placement passes)
   * - Elbow utilization
     - 76.0%
     - 82.7% after the repair at global route
   * - Tightest global-route gcell
     - 148%
     - 153% after the incremental global route, 137% after its repair
   * - Sign-off setup / hold, func
     - +0.101 / +0.101 ns
     - -0.021 / +0.091 ns
   * - Flat skew and insertion, slow
     - 0.657 / 4.153 ns (R13)
     - 0.962 / 4.224 ns
   * - Static IR drop, top
     - 0.439%
     - 0.445%
   * - Power, top with partitions
     - 266.1 mW
     - 269.4 mW
   * - Loop
     - 13 cycles
     - 15 cycles

Nets routed again: the route stage destroyed and routed again the wires of
4,313 nets whose pins changed, and each repair round those of the cells it
added, resized or moved (1,000 to 1,400 in round 1, 300 to 600 later); the
router also moved wires of nets that it was not asked to route, which the
stage does not count.

The project's checks of the ECO in this run used the scripts of commit
7cf4358. Its flat timing stopped on the unused inverted output of one new
flop, which that commit's script counted as an unannotated driver; the script
of commit cebdfff leaves pins on no net out, and on this run's layout it gives
the figures above in all four contexts: setup -0.286 ns and clk skew 0.962 ns
at the slow corner in func (two misses), and no miss in the other three
(hold +0.071 ns at fast, skew 0.352 ns). After placement, on the global
routes' estimates (``make flat-timing-cdm_top_eco1-placed``), the same script
gives setup -0.018 ns and skew 1.100 ns at slow, hold +0.071 ns and skew
0.496 ns at fast.

A whole run with ``--record`` (not a release run, so the kit's extra DRC decks
ran too) followed on the same build, to write the ECO's rows into
``runs/signoff.csv``. Every check up to mutants gave the result above
(electrical and slack failing, the rest passing); it was stopped after 48
minutes with two extra DRC decks still running, before it wrote anything, so
the record check stays failed until a later run records.
