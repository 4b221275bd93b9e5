R25: release 1.3, the ECO's cell target judged by its sign-off
==============================================================

Release 1.2 met every sign-off check and project check, but the ECO's own
target of at most 2,000 added cells (specification, section ECO 1; design
review, E3) was judged by no check, and its miss stood only in the README.
We made it a goal of ``signoff/cdm_top_eco1.toml`` on the sign-off's
``cells_added`` figure and listed the miss in ``signoff/pending``. In the
same commits the ECO's scripts lost two repeated pieces, and the placement
stage's key gained the plan's arguments.

Scripts and keys
----------------

The clock step's ``reparent_copy`` and ``feed_from_side`` now call one
procedure that finds the nearest net of the tree with room, each with its own
test of a candidate. The repair rounds' ``drive_long_nets`` and
``drive_weak_nets`` call one path walk. The Makefile writes the plan's
arguments to ``build/eco1/keys/plan.args``, which the placement stage's key
holds. ``make eco1-views`` on the working build then ran the placement and
route stages again (about 9 minutes at 4 threads): the netlist plan, the
placed database and the routed and filled database are byte for byte
release 1.2's, and every ``ECO1`` line of the route stage's log is the same.

::

    5fbb21ea...  build/eco1/layout/plan.txt
    c3581bfa...  build/eco1/layout/placed.odb
    d404e62e...  build/eco1/layout/6_1_fill.odb

After release 1.3, one more commit gives the placement stage's group centre
(of the flops on a copied clock leaf and of those on a scan-enable buffer) one
procedure. The placement and route stages ran again on the working build,
and the placed and routed databases and the stages' ``ECO1`` lines were again
the same.

The elbow picture drawn from this build (``make eco1-picture``) is byte for
byte run R21's, which therefore also shows releases 1.2 and 1.3.

The cell goal
-------------

A ``--only frozen,goals`` run with the new goal and an empty pending list
failed on it (the other goals need figures of checks that were left out):

::

    PASS  frozen       6 of 6 items passed, 52 s
    FAIL  goals        0 of 6 items passed, 0 s
            fail cells_added: 2876 (at most 2000)

With the row in ``signoff/pending`` a ``--record`` run of the checks whose
figures the record holds (bench, size, placement, routing, power, slack,
constrained, exceptions, sdc, frozen and goals, 3 minutes at 8 jobs) passed
every check but that item and left ``runs/signoff.csv`` unchanged, so its
ECO rows are release 1.2's figures:

::

    OPEN  goals        5 of 6 items passed, 0 s
            fail cells_added: 2876 (at most 2000) [open: 2,876 cells added ...]
    figures: ... power_mw=269.37 period_ns=7.692 setup_slack_ns=0.13079 hold_slack_ns=0.08999 ...
    SIGNOFF PARTIAL cdm_top_eco1 (not signed off): 10 passed; open: goals; ...

Three layouts missed the target (runs R18, 3,055; R20, 2,869 with setup
missed; R21, 2,876), and the logic alone comes to 2,033 cells before any
buffer: the step copies built for area 1,096, the new flops 308 and the
copied fan-in 629. The miss therefore stays listed with its best figure.

Two earlier findings traced
---------------------------

- Run R22's 12,288 ``metal1_pin_Offgrid`` items (a top run without the
  partition's own run in its folder). We read the marker database
  (``drc/back.lyrdb`` of that run) and the kit's SRAM layouts with KLayout's
  Python module. Every item lies inside one of the eight kit SRAMs of the four
  partitions: 512 in each ``RM_IHPSG13_1P_256x32_c2_bm_bist`` and 1,024 in
  each ``RM_IHPSG13_1P_512x64_c2_bm_bist``. The kit's layouts of these SRAMs
  hold 128 and 256 ``metal1_pin`` shapes with vertices 1 nm off the 5 nm
  grid (of 6,434 and 11,995). The partition's own sign-off checks both SRAMs
  as black boxes, and the top's passes once that run has judged the
  partition.
- Run R23's inconclusive equivalence run of the ``lane_clean`` reuse. Its
  report pairs the registers by name or behaviour, finds one register input
  that differs, and names two release gates and three of the ECO's added
  cells as suspects, but finds no trace to a port. The likely cause is a
  reused net that differs in rare states, as 4,096 patterns had shown, but
  we did not trace it further or run it again, and the reuse stays out.

make signoff and CI
-------------------

One ``make signoff`` in a fresh clone of commit 891bf70, with ``build/`` a
link to an empty folder, an empty environment (``env -i PATH=$PATH
HOME=/tmp/relhome14 make signoff``) and the locked limits beside the clone.
It took about 64 minutes, with CI beside it.

::

    PASS signoff-cdm_rx (614 s)
    PASS signoff-cdm_top (1104 s)
    FAIL signoff-cdm_top_eco1 (1210 s)
    SIGNOFF PASS cdm_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cdm_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF FAIL cdm_top_eco1 (not signed off): 31 passed; failed: goals; not applicable: rebuilt, faults
    FAIL  goals        5 of 6 items passed, 0 s
            fail cells_added: 2876 (at most 2000) [open: 2,876 cells added ...]
    PASS size, floorplan-cdm_top, feed-points, scan, fourstate, flat-timing,
         handoff, eco1-except, eq-cdm_top_eco1, scan-cdm_top_eco1,
         flat-timing-cdm_top_eco1, handoff-cdm_top_eco1
    14 passed, 1 failed

Under ``--release`` an open item fails, so the ECO's top is not signed off,
as intended; its other 31 checks passed, the record among them. Its figures
equal run R24's: setup +0.131 ns, hold +0.090 ns, power 269.37 mW, IR drop
0.445%, cells added 2,876, removed 239, resized 107, moved 182, nets
rerouted 5,842. Flat timing of the ECO's top at the slow corner: insertion
4.215 ns, skew 0.691 ns, latest register ``u_packer.u_stream.os_data[18]``.
The placed and routed databases are byte for byte those above.

CI on the same commit, in a fresh clone with an empty environment
(``env -i PATH=$PATH HOME=/tmp/cihome14 .ci/run``), run beside it: 27 passed,
0 failed, in 31 minutes.
