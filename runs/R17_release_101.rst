R17: release 1.0.1, make signoff with the release bars
======================================================

One ``make signoff`` in a fresh clone of commit 0e79212, with ``build/`` a link
to an empty folder, an empty environment (``env -i PATH=$PATH
HOME=/tmp/relhome101 make signoff``) and the locked limits beside the clone, so
that the sign-off's lock comparison ran. ``make signoff`` now runs each level's
whole sign-off with ``--release``, which applies the release bars (mutants and
coverage by the design's own bench alone, nothing open) and compares the main
figures with ``runs/signoff.csv``. It took 31 minutes on a lightly loaded
machine: about 4 for both layouts, 10 for the partition's sign-off, 17 for the
top's and one for the project's scripts.

::

    PASS signoff-cdm_rx (588 s)
    PASS signoff-cdm_top (1027 s)
    SIGNOFF PASS cdm_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cdm_top: 31 passed; not applicable: frozen, rebuilt, faults
    PASS size (1 s)
    PASS floorplan-cdm_top (1 s)
    PASS feed-points (1 s)
    PASS scan (8 s)
    PASS fourstate (5 s)
    PASS flat-timing (19 s)
    PASS handoff (37 s)
    9 passed, 0 failed

From the two sign-offs, as printed:

::

    cdm_rx
    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        6 of 6 items passed, 14 s
    PASS  coverage     3 of 3 items passed, 105 s
    PASS  mutants      2 of 2 items passed, 364 s
    PASS  record       14 of 14 items passed, 0 s
    cdm_top
    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 115 s
    PASS  mutants      2 of 2 items passed, 1022 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s

The first attempt at this run, on commit c6f2a3b, stopped at once: the
sign-off refuses ``--release`` together with ``--record``, because a release
compares with the record. The partition's figures were therefore recorded
first by a whole sign-off of their own (run R16), and ``make signoff`` no longer
records. The same attempt showed that the feed point check fails when another
key stands inside the generated ``[power]`` table, so the top's partition power
moved after it.

.. list-table::
   :header-rows: 1

   * - Figure
     - R15 (release 1.0)
     - R17 (release 1.0.1)
   * - Release bars applied
     - no
     - yes
   * - Lock compared
     - not applicable in the clone
     - passed, both levels
   * - Partition mutants, design bench alone
     - 25 of 30 (top bench)
     - 26 of 30 (partition bench)
   * - Partition control mutants, design bench alone
     - 18 of 20
     - 19 of 20
   * - Partition lines, branches
     - 98.6%, 97.1%
     - 98.6%, 97.7%
   * - Top mutants, control
     - passed (not read)
     - 100%, 90%
   * - Setup, hold (ns), partition
     - +0.293, +0.073
     - +0.293, +0.073
   * - Setup, hold (ns), top
     - +0.101, +0.101
     - +0.101, +0.101
   * - Power, partition / top
     - 62.2 / 266.0 mW
     - 56.1 / 266.1 mW
   * - Static IR drop, partition / top
     - 0.220% / 0.439%
     - 0.136% / 0.439%
   * - Cells, partition / top
     - 37,229 / 26,478
     - 37,229 / 26,478
   * - Top box
     - 14.004 mm²
     - 14.004 mm²

The rebuilt databases and DEFs of both levels, their netlists, LEFs, Liberty
views and hand-off constraints are byte for byte those of the working checkout,
which had been rebuilt once after the partition constraint file's comment
changed (commit 77877e0); that rebuild also left every database and view
unchanged, and only the GDS files' date stamps differed. The design is release
1.0's: this release changes tests, sign-off settings and the sign-off's bars.
