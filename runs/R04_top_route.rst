R04: top routed, pins off the notch
===================================

With the R02 partitions and the new abstract, the top routed in its first try
except at the notch:

::

    [WARNING DRT-9950] 136 violations lie between ports or fixed metal and a notch of the die
    Violations left: 68 Short on Metal3, 68 Short on Metal4.

Cause: the router takes the notch as an obstruction. The spectra pins touched the
notch's edges, and moving them one manufacturing grid step inside left spacing
violations instead. Fix: the pins stand one wire spacing (read from the
technology) inside the notch's edges. The range-FFT block's wires reach them
across that gap.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Router DRC violations
     - 136
     - 0
   * - Setup, slow, stage check
     - not read
     - +0.257 ns
   * - Hold, fast, stage check
     - not read
     - +0.101 ns

The top's floorplan check passes all 36 items: bounding box 4,501.44 x 3,148.74 µm
(14.174 mm², 1.43:1), L area 8.605 mm², channels 39.84 and 37.80 µm, every
instance R0, the notch empty and blocked on every layer. The L is over both the
planned 6.3 mm² and the 7 mm² reserved, because the partitions are 1.76 mm².
Global route started at 22,498 overflowed tracks and the detailed router cleared
what remained. No sign-off has been run on the top yet.
