R02: partition area recovered, outline resized
==============================================

Cause: the four 16x16 real products of each complex multiply (the W32 twiddle
and the rotator, two of each per partition) cost about 940 cells each in this
library, and the two result queues of ``rx_port`` held 16 words per lane, 1,536
flip-flops in all.

Fix: each complex multiply uses three real products, bit-exact because the
integer sums before scaling are equal. The twiddle exponent is registered a cycle
early. The result queues hold two words per lane: the two lanes' bursts of four
kept bins are 16 cycles apart, so a queue never holds more than one.
Port behaviour was compared cycle for cycle over 20,000 cycles, and the twelve
testbench runs pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Synthesized cells
     - 43,068
     - 37,045 (37,220 with the flow's register settings)
   * - Flip-flops
     - 9,132
     - 8,086
   * - ``rx_port`` cells
     - 3,268
     - 737
   * - Core
     - 1.93 mm²
     - 1.74 mm² (die 1,748.64 x 1,005.48 µm)

The routed partition passes the timing groups of the sign-off:

::

    figures: period_ns=7.692 setup_slack_ns=0.59727 hold_slack_ns=0.064386 timed_endpoints=49416

The partition is still 28% over its planned cell count and 35% over its planned
area, which sets the L at 8.6 mm² (run R04). Both misses stand in signoff/pending.
