R11: whole sign-off of the final partition
==========================================

``signoff run signoff/cdm_rx.toml --record`` on the partition of run R09, with
the rebudgeted port set, the top-level testbench and the partition's own bench:

::

    PASS  bench        10 of 10 items passed, 52 s
    PASS  slack        42 of 42 items passed, 100 s
    PASS  equiv        6 of 6 items passed, 104 s
    PASS  coverage     3 of 3 items passed, 120 s
    PASS  mutants      2 of 2 items passed, 231 s
    PASS  gatesim      14 of 14 items passed, 270 s
    PASS  ir           2 of 2 items passed, 443 s
    PASS  lvs          11 of 11 items passed, 516 s
    PASS  drc          3 of 3 items passed, 1877 s
    SIGNOFF PASS cdm_rx: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

=============================  ==============  ==============
Figure                         R07             R11
=============================  ==============  ==============
Setup, hold slack (ns)         +0.597, +0.064  +0.202, +0.116
Clock latency, skew (ns)       2.39, 0.21      1.99, 0.33
Port skew (ns)                 0.12            0.17
Static IR drop                 0.085%          0.117% (1.4 mV)
Mutants, all and control       86.7%, 95%      86.7%, 95%
Synthesized, placed cells      37,220, 45,177  37,229, 45,575
Power, workload (mW)           62.8            61.9
=============================  ==============  ==============

The setup slack is smaller than in R07 because the budget is harder: the
worst path is now ``sp_data[15]`` into its register at the pin, against a
maximum input delay of 4.5 ns with a minimum of -0.4 ns, where R07 had 4.0 and
0.1 ns. The timing ECO of R09 gave hold its margin. The figures went into
``runs/signoff.csv``. The run took 31 minutes, with layout runs beside it on
the same machine.
