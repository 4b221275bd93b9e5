R15: make signoff from a clean checkout
=======================================

One ``make signoff`` in a fresh clone of commit 49393b5, with ``build/`` empty
and an empty environment (``env -i PATH=$PATH HOME=/tmp/relhome make
signoff``). It rebuilt both levels from synthesis to GDS and views, ran the
whole sign-off of the partition and then of the top, each with ``--record``
and eight jobs, and then the project's own checks. It took 117 minutes: about
3 for both layouts, 35 for the partition's sign-off, 78 for the top's (its
decks ran beside its other checks and ended last) and one for the scripts. The rebuilt final DEFs of both levels are byte for byte those of run
R13 in the working checkout, so the figures of R13 (flat timing, stage checks,
floorplan) are this build's figures.

::

    PASS signoff-cdm_rx (2109 s)
    PASS signoff-cdm_top (4659 s)
    SIGNOFF PASS cdm_rx: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cdm_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    PASS size (1 s)
    PASS floorplan-cdm_top (1 s)
    PASS feed-points (2 s)
    PASS scan (6 s)
    PASS fourstate (5 s)
    PASS flat-timing (15 s)
    PASS handoff (30 s)
    9 passed, 0 failed

The sign-off's lock check was not applicable in the clone, because the lock
lies outside the clone's folder, so nothing was compared. It passed for both
levels in the working checkout on the same configuration (``signoff run
CONFIG --only lock``, and in run R14).

The top's sign-off, as printed:

::

    N/A   lock         (no lock beside the clone, nothing compared)
    PASS  bench        16 of 16 items passed, 84 s
    PASS  slack        45 of 45 items passed, 114 s
    PASS  clocks       16 of 16 items passed, 202 s
    PASS  ir           2 of 2 items passed, 617 s
    PASS  lvs          11 of 11 items passed, 686 s
    PASS  mutants      2 of 2 items passed, 955 s
    PASS  drc          3 of 3 items passed, 4655 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS cdm_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

=============================  ==============  ==============
Figure                         R12             R15
=============================  ==============  ==============
Box (µm), die area             4,501.44 x      4,755.84 x
                               3,148.74,       2,944.62,
                               14.174 mm²      14.004 mm²
Die area goal, 14.1 mm²        (not set)       pass
Setup slack, slow (ns)         +0.580          +0.101
Hold slack, fast (ns)          +0.093          +0.101
Clock latency, skew (ns)       not read        3.91, 0.22
Port skew, clk, slow (ns)      not read        0.135
Static IR drop                 0.41%           0.439% (5.27 mV)
Feed points                    151             137
Mutants, all and control       100%, 90%       100%, 90%
Synthesized, placed cells      26,415, 31,960  26,478, 32,176
All levels' cells              169,134         169,283
Power, workload (mW)           264.7           266.0
=============================  ==============  ==============

The top's worst setup path is the read of the register file across the clock
crossing (``u_cdc.addr_h[6]`` to ``u_cdc.rdata_c[13]``, under its 7.0 ns
bound). Its worst hold path is the packer's read pointer into bank 0 at the
fast corner. R12's top was repaired with 1.2 ns in hand on the real views;
this one keeps 0.6 ns on the budget models, and its worst path is a crossing
bound, not a partition port. The partition's
figures equal those of run R14 (setup +0.293 ns, hold +0.073 ns, IR 0.220%).
The IR drop of the top is its own share, measured at the 137 feed points of
the redrawn grid, with the worst point on ``u_rx1``'s supply pins; the two
levels together drop at most 0.66% of the 2.5% per rail.

The figures of both levels went into ``runs/signoff.csv``.
