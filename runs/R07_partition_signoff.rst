R07: whole sign-off of the partition
====================================

``signoff run signoff/cdm_rx.toml --record`` on the partition routed in R02 (its
flow rerun unchanged after the lane assertions were guarded by reset), with the
top-level testbench and the partition's own bench:

::

    PASS  bench        10 of 10 items passed, 234 s
    PASS  equiv        6 of 6 items passed, 237 s
    PASS  coverage     3 of 3 items passed, 241 s
    PASS  slack        42 of 42 items passed, 273 s
    PASS  lvs          11 of 11 items passed, 1122 s
    PASS  ir           2 of 2 items passed, 1595 s
    PASS  gatesim      14 of 14 items passed, 1672 s
    PASS  mutants      2 of 2 items passed, 1898 s
    PASS  drc          3 of 3 items passed, 2022 s
    SIGNOFF PASS cdm_rx: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, hold slack
     - +0.597 ns, +0.064 ns
   * - Clock latency, skew, port skew
     - 2.39 ns, 0.21 ns, 0.12 ns
   * - Static IR drop
     - 0.085% (1.0 mV), limit 1.0%
   * - Mutants caught, all and control logic
     - 86.7%, 95%
   * - Synthesized and placed cells
     - 37,220 and 45,177
   * - Power, workload
     - 62.8 mW

The figures went into ``runs/signoff.csv``. The run took 34 minutes with 4 jobs.
The partition's budget holds only within its own sign-off: run R06 shows several
port groups of the far instances outside it, and the rebudget has not been made.
The planned cell count (29,000) is a project figure that the sign-off does not
judge; its miss stays in ``signoff/pending``.
