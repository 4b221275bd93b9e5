R19: ECO 1, from a routed miss to a finished layout
===================================================

This session rebuilt everything from committed files (the build folder was
gone): ``make all`` gave both release levels again, and ``make eco1-route``
gave attempt 4 of run R18 back exactly (setup -0.259 ns, TNS -2.60 ns, hold
+0.097 ns). Every figure below is from the ECO's own stage log
(``build/eco1/layout/route.log``, slow corner setup, both corners hold) unless it
says sign-off; sign-off figures are from ``signoff run
signoff/cdm_top_eco1.toml --only ...`` with its own folder.

What the first sign-off subsets found
-------------------------------------

The stage gained a finish (``make eco1-gds``: the flow's final report, GDS
merge and DEF in ``build/eco1``), and the sign-off's layout and timing checks
ran on attempt 4 for the first time:

- ``frozen`` could not read its start: the sign-off's timer refuses the layout
  tool's database (schema 0.139 against 0.129). The start is now the release
  top's DEF (``build/flow/cdm_top/final.def``), which the check takes.
- ``parasitics`` failed on 991 nets. The new cells had been created with the
  plan's names, whose brackets were not escaped as the release's netlist
  reader escapes them; written to the DEF and read back, such a name is
  another name, so every pin of a new flop lost its parasitics (clock leaves,
  resets, scan enables). ``scripts/eco1_place.tcl`` now escapes them
  (``odb_name``), and the check passes.
- ``clocks``: 110 clock pins over the 150 ps slew limit at the typical corner
  (up to 371 ps), on the copied leaf buffers, whose eight flops were grouped in
  a snake through the elbow and lay up to several hundred µm apart.
- ``electrical``: 3 to 10 pins over the load limit, on new flops' outputs and on
  release nets that the router had lengthened.
- ``slack``: setup -0.169 ns (``u_cdc.addr_h`` to ``u_cdc.rdata_c``, a release
  crossing path) and hold -0.018 ns on a scan path into a release flop; the
  hold miss went with the naming fault.

Why release paths slow down
---------------------------

The failing release paths have the release's cells and pins. The path from
``u_cdc.addr_h[2]`` to ``u_cdc.rdata_c[1]`` lost 0.345 ns between the release
and attempt 4 with the same extraction: the wiring of ``_19163_`` is identical
in both DEFs, but its capacitance rose from 33 to 37 fF, and nine ECO nets
(step words, step copies, ``loop_max``) run beside it on Metal5; the net
``_01020_`` was routed again by the router and gained 46 fF. In a later run
the detailed router took ``net1907`` (a release fan-out buffer of one-fold
drive, cells unmoved) on a detour to 0.297 pF and 1.86 ns of slew, and the
packer's ``fifo_level`` paths fell to -1.36 ns. The ECO's repair held every
release cell, so it could not mend either.

Changes, one run each
---------------------

.. list-table:: ECO stage runs of this session (stage figures; sign-off where
   named)
   :header-rows: 1
   :widths: 5 45 20 30

   * - Run
     - Change
     - After routing and repair
     - Notes
   * - a
     - attempt 4 of R18, rebuilt
     - -0.259, TNS -2.60
     - identical to R18
   * - b
     - escaped names; input taps (a two-fold buffer beside the release
       driver for each of the 40 input-stage flops outside the step boxes);
       sizing in place; repair priced at ``-area_per_period 20``; hold margin
       0.1 ns
     - -0.146, TNS -0.22
     - sign-off: setup -0.117 ns (4 ends, all ``u_cdc.rdata_c``), hold +0.114
       ns, parasitics pass, clocks 110 pins over, 3 pins over load
   * - c
     - leaf copies amid their flops, groups of the eight nearest
     - -0.899, TNS -15.5
     - the parent nets got long branches: 32 clock pins over slew at the slow
       corner, trunk buffers among them, and release leaves clocked later
   * - d
     - leaf copies beside the leaf that they copy again, groups within 50 µm
       (64 copies); rounds as trials taken back when worse; slew and load
       repair first in each round
     - -1.409, TNS -38.8
     - 0 clock pins over slew and 4 new flops outside the release's clock span
       (114 in R18); the first round made -3.202 (TNS -176.6) and was taken
       back: its hold repair put 348 buffers into the elbow for one hold miss
   * - e
     - release cells that repair_design moved or resized beyond their place
       put back
     - -1.409
     - the same hold repair, taken back again
   * - f
     - hold repair only where hold misses its target
     - -1.013, TNS -10.2
     - four rounds, each a little better
   * - g
     - a four-fold buffer beside the driver of each net over 0.15 pF on a
       failing path
     - -0.485, TNS -0.77
     - round 2 was worse and taken back; repeated exactly as run i
   * - h
     - the ECO's own cells sized beyond their places
     - failed
     - round 1 -0.775, TNS -33.5; round 2's route had 384 shorts and the
       extraction stopped. Not kept; a round that fails is now taken back
   * - i
     - g again, with a round that fails taken back
     - -0.485, TNS -0.77
     - sign-off: setup -0.142 ns (2 ends, ``u_cdc.rdata_c``), hold +0.090 ns;
       frozen, equiv, placement, antenna, parasitics and clocks pass;
       electrical: 16 scan-enable pins of new flops over the slew limit (2.582
       against 2.507 ns), 3 pins over the load limit
   * - j
     - an eight-fold buffer beside the driver of each net over its load or
       slew limit, in each round; a round that mends such a net is kept
     - -0.618, TNS -1.27
     - sign-off: setup -0.276 ns (4 ends, ``lane_clean`` worst), 16
       scan-enable pins over the slew limit (3.187 ns), 1 pin over the load
       limit

Four more runs followed. In run k the ECO's sessions left ``scan_en`` free,
as the release's flow does: its nets' slew was then timed, but so were the
release's scan-enable paths in the functional constraints (-1.03 ns at
``u_cdc.wdata_h``, release cells only), which the repair rounds cannot mend
and which hid every other change from their judgement; it was stopped, and
only the checks and repairs of slew and load now free ``scan_en``
(``with_scan_free``). Run l freed it for the repair at placement and in the
rounds: the router then stopped with 476 violations in a round (its count no
longer fell), the extraction refused the shorts and the round was taken back;
the router is now called again from its wires, up to three times, and run l
ended at -0.842 ns (sign-off -0.744 ns over 51 ends, the packer's
``fifo_level`` behind a release net that the router took on a detour). Run m,
with ``scan_en`` free for the placement's repair only (routed in a folder of
its own), ended at -0.914 ns. Run n, with it free only for the checks of slew
and load, is the one kept:

.. list-table:: Run n, the layout of commit fae58d1 (stage figures)
   :header-rows: 1

   * - Step
     - Setup (ns)
     - TNS (ns)
     - Hold fast / slow (ns)
   * - placed, estimates
     - -1.746
     - not read
     - -0.039
   * - incremental global route
     - -0.676
     - not read
     - -0.119
   * - after the repair at global route
     - +0.234
     - 0
     - +0.106 / +0.306
   * - routed and extracted
     - -1.409
     - -38.79
     - +0.097 / +0.309
   * - after repair rounds 1 to 3 (round 4 taken back)
     - -0.286
     - -0.31
     - +0.098 / +0.302

Its sign-off subsets (``--only slack,electrical,clocks,parasitics``) gave
setup -0.021 ns at one end (``u_cdc.addr_h[5]`` to ``u_cdc.rdata_c[4]``),
hold +0.089 ns, clocks and parasitics passing, and 16 scan-enable pins of new
flops over the slew limit (2.576 against 2.507 ns), which the stage's timer
read 3% faster, under the limit. The scan-enable pins now count from 90% of
the limit in the stage's check; the rounds of run n, repeated with that
check, found none of them over it either (the round's own slew repair had
sized their drivers before the check ran, and the round that did so was taken
back), so the miss stands.

A whole sign-off of run n (``signoff run signoff/cdm_top_eco1.toml --record``)
was stopped after 45 minutes in the decks, to leave the machine to the clean
run R20; by then lock, design, size, structure, grid, antenna, placement,
bench, constrained, exceptions, sdc, macros, gatesim, coverage, power, routing,
ir, rtl and mutants had passed (mutants with control survivors 92, 93 and 105,
coverage and mutants over the patched sources), and lvs stopped at the
partition, which had no whole sign-off of its own in this build folder yet. It
recorded nothing.

The flat timing of run n's top could not run: one new flop, resized to a cell
with an inverted output, kept a net that only that output touched, with no
wire and no parasitics, and the flat timing counts its driver unannotated.
The stages now take such nets off (one in run n), at placement and at the end
of routing.

The elbow after run n, the release's cells in grey and the ECO's in red, drawn
by ``make eco1-picture``:

.. image:: images/R19_eco1_elbow.png
   :width: 500
   :alt: The elbow after ECO 1, run n

Sizing in place (``scripts/eco1_size.tcl``) gives a cell on a failing path
the next stronger cell of its kind where that fits on its own origin; on run a's
database it took setup from -0.259 to -0.192 ns and TNS from -2.60 to -1.09 ns
in one pass, but none of the cells of the ``u_cdc`` read path has room. A
repair at ``-area_per_period 20`` with the release cells held mended the new
logic's paths (to -0.13 ns) and left ``u_cdc`` as it was; a repair allowed only
to buffer (``-sequence buffer``) added nothing.

During run i, four make targets started side by side rewrote the partition's
stage keys: the keys' temporary file was shared, so one make moved another's
half-written hash into place, and every stage of ``cdm_rx`` from the
floorplan on started again. Those runs were stopped, the key update now writes
a file of its own, and ``make all`` rebuilt both levels: their databases, DEFs
and Liberty views came out byte for byte as before (the GDS differs in its
date stamps only).
