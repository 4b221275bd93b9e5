R14: whole sign-off of the redrawn partition
============================================

``signoff run signoff/cdm_rx.toml --record -j 6`` on the partition of run R13
(1,875.36 by 937.44 µm), with the locked goal on ``die_area_um2`` copied in.
It took 36 minutes, with layout runs of the top beside it.

::

    PASS  slack        42 of 42 items passed, 138 s
    PASS  equiv        6 of 6 items passed, 161 s
    PASS  bench        10 of 10 items passed, 234 s
    PASS  coverage     3 of 3 items passed, 314 s
    PASS  ir           2 of 2 items passed, 671 s
    PASS  lvs          11 of 11 items passed, 553 s
    PASS  mutants      2 of 2 items passed, 1163 s
    PASS  drc          3 of 3 items passed, 2168 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS cdm_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=============================  ==============  ==============
Figure                         R11             R14
=============================  ==============  ==============
Outline (µm)                   1,748.64 x      1,875.36 x
                               1,005.48        937.44
Die area, goal 1.77 mm²        1.758 mm²       1.758 mm² (pass)
Setup, hold slack (ns)         +0.202, +0.116  +0.293, +0.073
Clock latency, skew (ns)       1.99, 0.33      2.04, 0.31
Port skew (ns)                 0.17            0.18
Static IR drop                 0.117%          0.220% (2.6 mV)
Mutants, all and control       86.7%, 95%      86.7%, 95%
Synthesized, placed cells      37,229, 45,575  37,229, 44,778
Wire length                    1.97 m          2.03 m
Power, workload (mW)           61.9            62.2
=============================  ==============  ==============

The worst setup path is now inside a lane, from the rotator's cosine index to
its coefficient difference register (+0.293 ns), and the worst hold path the
write data into cube bank 1 (``u_ingest.write_data[43]`` to the SRAM, +0.073
ns at the fast corner). In R11 the worst setup path was ``sp_data[15]`` into
its register at the pin. We did not trace why the IR drop rose from 0.117% to
0.220%; it stays inside the partition's 1.0% share. The figures went into
``runs/signoff.csv``.
