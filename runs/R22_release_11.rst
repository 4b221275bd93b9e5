R22: release 1.1, make signoff with the release bars and ECO 1
==============================================================

One ``make signoff`` in a fresh clone of commit f1ba5a7, with ``build/`` a link
to an empty folder, an empty environment (``env -i PATH=$PATH
HOME=/tmp/relhome12 make signoff``) and the locked limits beside the clone, so
that the sign-off's lock comparison ran. It built both levels and ECO 1
through their hand-off views, ran the whole sign-off of ``cdm_rx``,
``cdm_top`` and ``cdm_top_eco1`` with ``--release`` and then every project
check, release 1.0's and the ECO's. It took 64 minutes on a machine that also
ran CI: about 15 for the builds, 10 for the partition's sign-off, 20 for the
top's, 20 for the ECO's and 2 for the project's scripts.

::

    PASS signoff-cdm_rx (594 s)
    PASS signoff-cdm_top (1177 s)
    PASS signoff-cdm_top_eco1 (1181 s)
    SIGNOFF PASS cdm_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cdm_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS cdm_top_eco1: 32 passed; not applicable: rebuilt, faults
    PASS size (1 s)
    PASS floorplan-cdm_top (1 s)
    PASS feed-points (1 s)
    PASS scan (7 s)
    PASS fourstate (4 s)
    PASS flat-timing (14 s)
    PASS handoff (28 s)
    PASS eco1-except (2 s)
    PASS eq-cdm_top_eco1 (6 s)
    PASS scan-cdm_top_eco1 (5 s)
    FAIL flat-timing-cdm_top_eco1 (19 s)
    PASS handoff-cdm_top_eco1 (24 s)
    failed steps: flat-timing-cdm_top_eco1
    14 passed, 1 failed

The databases of both release levels and the ECO's routed database and
netlist equal those of the working build byte for byte, so the ECO's stages
repeated run R21's run t exactly.

The ECO's sign-off, as printed (notes left out):

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    7 of 7 items passed, 27 s
    PASS  antenna      1 of 1 items passed, 90 s
    PASS  grid         7 of 7 items passed, 106 s
    PASS  placement    3 of 3 items passed, 118 s
    PASS  bench        16 of 16 items passed, 127 s
    PASS  crossings    7 of 7 items passed, 153 s
    PASS  parasitics   3 of 3 items passed, 153 s
    PASS  electrical   19 of 19 items passed, 155 s
    PASS  equiv        6 of 6 items passed, 158 s
    PASS  slack        45 of 45 items passed, 158 s
    PASS  corners      12 of 12 items passed, 164 s
    PASS  clocks       16 of 16 items passed, 238 s
    PASS  constrained  19 of 19 items passed, 239 s
    PASS  exceptions   3 of 3 items passed, 239 s
    PASS  sdc          23 of 23 items passed, 240 s
    PASS  frozen       6 of 6 items passed, 242 s
    PASS  macros       11 of 11 items passed, 257 s
    PASS  gatesim      24 of 24 items passed, 425 s
    PASS  coverage     3 of 3 items passed, 426 s
    PASS  power        4 of 4 items passed, 550 s
    PASS  routing      6 of 6 items passed, 742 s
    PASS  ir           2 of 2 items passed, 854 s
    PASS  lvs          11 of 11 items passed, 935 s
    PASS  drc          3 of 3 items passed, 946 s
    PASS  rtl          7 of 7 items passed, 1116 s
    PASS  mutants      2 of 2 items passed, 1176 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cdm_top_eco1: 32 passed; not applicable: rebuilt, faults

Figures of the three sign-offs:

.. list-table::
   :header-rows: 1

   * - Figure
     - cdm_rx
     - cdm_top (release 1.0)
     - cdm_top_eco1 (release 1.1)
   * - Setup / hold, worst of modes and corners
     - +0.293 / +0.073 ns
     - +0.101 / +0.101 ns
     - +0.131 / +0.090 ns
   * - Power
     - 56.1 mW
     - 266.1 mW
     - 269.4 mW
   * - Static IR drop
     - 0.136%
     - 0.439%
     - 0.445%
   * - Frozen figures
     - 
     - 
     - 2,876 cells added, 239 removed, 107 resized, 182 moved (estimator
       cells), 5,841 nets routed again; the except list allows 421 changes

The one project check that fails is the ECO's flat timing (``make
flat-timing-cdm_top_eco1``): at the slow corner in func, setup +0.095 ns and
hold +0.253 ns, clock insertion 4.228 ns and skew 0.704 ns against the
specification's 0.7 ns, the latest register the packer's
``os_data[18]``; the fast corner (skew 0.223 ns, hold +0.071 ns) and shift
mode have no miss. Run R21 gives its cause and the steps tried.

CI on the same commit, in a fresh clone with an empty environment
(``env -i PATH=$PATH HOME=/tmp/cihome12 .ci/run``), run beside this one: 27
passed, 0 failed, in 39 minutes; the ECO's stages through routing and the GDS
(``eco1-layout``, 602 s), its except-list check, early sign-off and
equivalence among them.

After the release, with the project's own row for the flat skew added to
``signoff/pending``, a whole ``signoff run signoff/cdm_top_eco1.toml
--release`` ran in the working build folder, where ``cdm_rx`` had no whole
run of its own: SIGNOFF FAIL, 29 passed, failed lvs and levels (no run of
the partition's own has judged its GDS, as the sign-off says) and drc. The
row itself drew no complaint. Without the partition's run the top's DRC
checked the partitions' insides flat and found 12,288 items of
``metal1_pin_Offgrid`` at points 1 nm off the 5 nm grid (x = 2,819.649 µm
and others, spread from x = 26 to 3,748 µm over the partitions' area); in
R20 and R22, where the partition was signed off first in the same folder,
the top's DRC passed, and the partition's own DRC passed too. Which shapes
these are was not traced in this session; it is listed as open.
