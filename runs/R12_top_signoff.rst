R12: whole sign-off of the top
==============================

``signoff run signoff/cdm_top.toml --record`` on the top of run R09, with the
partition of run R11 as a hardened block and the supply fed at the chip grid's
feed points (the TopMetal2 strap ends on the outline's left and right edges,
151 points for both rails together; an earlier version of this record said
151 for each rail).

First run
---------

Every check passed except the pending list itself:

::

    PASS  slack        45 of 45 items passed
    PASS  ir           2 of 2 items passed, 688 s
    PASS  mutants      2 of 2 items passed, 721 s
    PASS  lvs          11 of 11 items passed, 811 s
    FAIL  drc          3 of 4 items passed, 5368 s
            fail pending/*: nothing fails under the pending row cdm_top:drc: remove the row
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL cdm_top (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, faults, record

The deck counted no violation (``drc_violations`` 0). One of its parts still
drew a Metal3 minimum-area marker at the lower edge of ``u_rx3``, where the
black-box view of the partition keeps a Metal3 jog without its via
enclosures, but the sign-off did not count it. The row ``cdm_top:drc`` had been
written for the two such markers of run R08, which came from a run whose
deck had not finished and which we had read from its marker files. We removed
the row, and with it the project's own re-measurement of those markers, which
would only have repeated the sign-off's check.

=================================  ==================
Figure                             First run
=================================  ==================
Setup, hold slack (ns)             +0.580, +0.093
Clock latency, skew (top's own)    4.04 ns, 0.34 ns
Port skew (ns)                     0.17
Static IR drop                     0.41% (4.9 mV)
Mutants, all and control           100%, 90%
Synthesized, placed cells          26,415, 31,960
Cells of all levels                169,134
Power, workload (mW)               264.7 (248.1 in the SRAMs and partitions)
DRC violations counted             0
=================================  ==================

Second run
----------

The same command on the same layout, with the row removed:

::

    PASS  slack        45 of 45 items passed
    PASS  ir           2 of 2 items passed, 766 s
    PASS  mutants      2 of 2 items passed, 797 s
    PASS  lvs          11 of 11 items passed, 904 s
    PASS  drc          3 of 3 items passed, 5971 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS cdm_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Its figures equal the first run's, and went into ``runs/signoff.csv``. With
the partition's SIGNOFF PASS of run R11 on the same build, and the flat timing,
scan shift, four-state and feed point scripts passing on it, both levels are
signed off. The two runs were made one after the other with the commands that
``make signoff`` runs, not by one ``make signoff`` from a clean checkout; a
clean clone's CI rebuilt the same layouts, with the same flat figures.

The IR drop is 0.41% with the supply at the strap ends, against 0.075% in run
R05 with the supply on every TopMetal2 pin. The decks took 89 and 100 minutes, most of it in the extra rules' latch-up
part.
