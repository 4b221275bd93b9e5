R16: the partition signed off by its own bench
==============================================

At a release the sign-off counts mutants and coverage by the design's own bench
alone. Until now that was the top-level testbench with the mutants planted in
``u_rx0``, and it caught 25 of 30 drawn mutants, one short of the bar of 26
(control 18 of 20). The partition testbench ran as an extra bench, which a
release leaves out.

Why the top bench cannot reach the survivors
--------------------------------------------

Each survivor was run in a private copy of the top with an unmutated copy of
the partition beside ``u_rx0`` on the same inputs, comparing every partition
output in every cycle over all twelve top runs and a run with short core
resets in mid-traffic.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Mutant
     - Change
     - Why no top-level test sees it
   * - 0
     - tag queue count of lane 1, bit 2 of ``count - 1`` stuck at 1
     - the lane's engine runs without a break from reset, a tag is pushed every
       32 cycles and popped 48 cycles later, so the queue holds one or two
       entries and its empty and full flags never change
   * - 2
     - ``slope_ignored`` inverted
     - shows only on ``st_error[2]``, which the top does not use; the top never
       sends a mismatched or swap-cycle slope
   * - 4
     - the last butterfly stage's ``active`` of lane 1 never cleared
     - transforms enter back to back every 32 cycles, and the stage's start
       does not depend on ``active``
   * - 6
     - the inverse flag stuck at 0 in the tag queue's push data
     - inverse tags have ``keep`` = 0, and the bit is read only for kept bins
   * - 16
     - the rotator product register of lane 0 never reset
     - its inputs are reset registers and the clock runs during reset, so it
       already reads 0
   * - 94 (control)
     - the schedule's ``take`` stuck at 1
     - only a descriptor between slot cycles 113 and 286 would show it, and
       the top sends each at slot cycle 0
   * - 95 (control)
     - the transform's ``out_valid`` of lane 0 held high
     - differs only before the first transform after reset, when nothing is
       kept

The partition testbench drives the partition's ports as the top never does and
reaches 2 and 94. It missed 3, 10 and 20, which the top bench had caught: they
need a full-scale imaginary sample at the transform's output conjugate, reads
from the upper chirp slots of each cube bank, and bit 4 of the first-pass
slope.

Change
------

- ``tb/rx/cdm_rx_tb.sv`` is the design bench of ``designs/cdm_rx.json``, with a
  new case ``rx_cube`` (all eight chirp slots written back to back, every target
  read from slots 4 to 7, full-scale windows and tones whose inverse transform
  reaches Q = -32768, every first-pass slope and correction with bit 4 set).
- The top-level testbench runs as the partition's extra bench, with each
  mutant in all four instances.
- The partition bench no longer requires ``scan_out`` to be 0: the netlist's
  scan chain drives it, so the power run on the final netlist failed there.
- The partition's power now comes from its own bench's first run (56.1 mW
  against 62.2 mW in the top's workload). The top's configuration keeps 62.2 mW
  for each partition (``power.macro_mw``), so its power and IR drop are as in
  R15 (266.1 mW, 0.439%, checked with ``--only power,ir``).

Result
------

One whole sign-off of the partition in the working checkout with ``--record``
(the partition's inputs of commit c6f2a3b, 35 minutes at ``-j 8``):

::

    PASS  bench        6 of 6 items passed, 14 s
    PASS  coverage     3 of 3 items passed, 121 s
    PASS  mutants      2 of 2 items passed, 465 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release
    PASS  ir           2 of 2 items passed, 340 s
    PASS  drc          3 of 3 items passed, 1968 s
    SIGNOFF PASS cdm_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=============================  ==============  ==============
Figure                         R14             R16
=============================  ==============  ==============
Design bench                   top-level       partition
Mutants by the design bench    25 of 30        26 of 30
Control mutants, design bench  18 of 20        19 of 20
Lines, branches (all benches)  98.6%, 97.1%    98.9%, 97.9%
Power                          62.2 mW         56.1 mW
Static IR drop                 0.220%          0.136%
Setup, hold (ns)               +0.293, +0.073  +0.293, +0.073
=============================  ==============  ==============

The survivors 0, 4, 6 and 16 and control 95 stay, with the reasons above; the
sign-off's own proofs of them ran out of time frames without a decision. The
record in ``runs/signoff.csv`` lost the four bench figures of the top bench,
which the partition bench does not print. The top's design bench and its
figures are unchanged.
