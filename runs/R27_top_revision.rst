R27: the top's second revision, first layouts
=============================================

Release 2.0 puts ECO 1's early-late discriminator into the top's RTL and lays
the top out again with a designed clock and a relieved mouth; the partition
does not change. These are the first layouts of that revision, all built by
the project's flow from the RTL at 4 threads, each in about 2 minutes.

RTL and bench
-------------

``top_estimator`` takes ECO 1's input stage, steps and sums, and its scale
now reads Psum's next value while the lane's sum is written, so the update
is made at control stage 6 again. ``make sim`` passed 12 of 12 runs with
``FIGURE loop_cycles 14`` in each (15 in release 1.x), and
``check_numerics.py`` passed every loop target. ECO 1's cases became the
cases, byte for byte the files that the ECO's copy had written.

Placement and the mouth
-----------------------

The first placement put the elbow at 77.5% of its rows, inside the plan's 76
to 78%. The per-region check then failed, as it should: legalization next to
the full elbow edge had shifted three response registers up to 5.3 µm into
the mouth. The placement stage now returns them with the mouth blocked for
them alone, and the check passes with no register in the mouth or the right
margin.

``u_rx0``'s own outputs and scan inputs (53 nets with loads) run along
``u_rx1``'s lower side through two held buffers each. At the mouth:

.. list-table::
   :header-rows: 1

   * - Global route
     - Tightest gcell
     - Edges over adjusted capacity (tracks)
   * - release 1.0's top (run R13)
     - 148%
     - 435 (515)
   * - release 2.0's RTL, no split
     - 166%
     - 394 (425)
   * - with the split, bounded tree
     - 132%
     - 427 (470)
   * - with the split, designed clock
     - 126%
     - 410 (453)

The split relieves the mouth, but the global route still ends over its
adjusted capacity, mostly on vertical edges. Binned by 200 µm, the largest
excesses lie at x 4,600 to 4,800 µm beside the packer SRAMs (95 and 37
tracks at y 2,400 and 2,200 µm) and below them in the right margin (up to 26
tracks per bin from y 1,000 to 1,800 µm), and at x 3,800 to 4,000 µm, left
of the SRAMs (84 and 59 tracks). The two banks fill x 3,921 to 4,706 µm of
the elbow's 946 µm at y 2,389 to 2,894 µm, so the vertical traffic into the
elbow's upper part from ``u_rx2`` and ``u_rx3`` passes through the 111 µm
strip left of them or the 50 µm gap right of them, and ``u_rx3``'s nets come
up the 40 µm right margin. No attempt has addressed that yet; it is listed
in ``signoff/pending``, and release 2.0 needs no overflow.

Clock
-----

With release 2.0's RTL the bounded tree gave a flat skew of 0.680 ns (0.706
ns with the split, over the 0.7 ns limit). The designed trunk, switched on
after a fix to its reading of the partition's view, gave 0.627 ns untrimmed.
A trim on the routed clock alone moved the taps to a common mean, but hold
repair had already run against the untrimmed clock and left up to 1.45 ns of
hold delay on the ``os_ready`` inputs, which then failed flat setup by
0.117 to 0.480 ns. Trimming the taps after the tree on estimates as well, so
that hold repair sees a balanced clock, and again after routing on
extraction, gave the figures below (flat, ``make flat-timing``):

.. list-table:: Latency per part, ns: minimum, mean, maximum
   :header-rows: 1

   * - Part
     - Untrimmed, slow
     - Trimmed, slow
     - Trimmed, fast
   * - top
     - 2.981, 3.169, 3.533
     - 3.280, 3.464, 3.555
     - 1.308, 1.425, 1.474
   * - ``u_rx0``
     - 3.015, 3.144, 3.333
     - 3.460, 3.589, 3.778
     - 1.454, 1.496, 1.556
   * - ``u_rx1``
     - 2.905, 3.035, 3.223
     - 3.427, 3.557, 3.745
     - 1.419, 1.461, 1.521
   * - ``u_rx2``
     - 3.116, 3.245, 3.433
     - 3.436, 3.566, 3.754
     - 1.431, 1.473, 1.534
   * - ``u_rx3``
     - 3.059, 3.188, 3.377
     - 3.458, 3.588, 3.776
     - 1.441, 1.483, 1.543
   * - all: insertion, skew
     - 3.533, 0.627
     - 3.778, 0.497
     - 1.556, 0.248

The trim's stage log (after routing):

::

    ECO trim routed: gates 3.576 elbow 3.502 u_rx0 3.502 u_rx1 3.471 u_rx2 3.463 u_rx3 3.330, spread 0.247, packer lead 0.567
    ECO trim pass 1: gates 3.579 elbow 3.652 u_rx0 3.649 u_rx1 3.616 u_rx2 3.626 u_rx3 3.648, spread 0.073, packer lead 0.618

The shortest delay step that a tap takes is about 0.13 ns, so the trim stops
at a spread of 0.1 ns; a second pass at 0.087 ns made it 0.136 ns in one
trial. The packer banks lead their capture flops by 0.618 ns.

The layout check at the ECO stage then failed hold at fast by 28 ps on the
``os_ready`` and strobe inputs while the ECO read +0.075 ns. The check read
the constraints before the parasitics, so the port budgets' reference
register was picked without them; read after them, as the sign-off does
(``--only slack`` on this layout: setup +0.038 ns, hold +0.078 ns), the
check agrees with the ECO. The check now reads parasitics first. A trial
that asked the ECO for 0.15 ns of hold margin instead ended with one router
violation and was dropped.

Checks on the last layout
-------------------------

Every stage check of both levels, the floorplan check, the flat timing in
four contexts (worst setup +0.118 ns, hold +0.071 ns), equivalence of the top
(EQUIVALENT), the scan shift, the four-state benches, the size report (28,547
cells, 108.1% of the top's plan of 26,400, then 100.3% of the plan corrected
to 28,470) and the hand-off checks passed.
The partition's database, DEF, LEF, netlist and Liberty rebuilt byte for
byte equal to release 1.4's; its GDS was not compared.

Not done: the global route's overflow stands open.

make signoff and CI
-------------------

One ``make signoff`` in a fresh clone of commit 2ffd996, with ``build/`` a
link to an empty folder, an empty environment and the locked limits beside
the clone, took 40 minutes:

::

    SIGNOFF PASS cdm_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cdm_top: 31 passed; not applicable: frozen, rebuilt, faults
    9 passed, 0 failed

The top's record (written by a ``--record`` run on the working build before
that commit) was compared and passed, and its routed database is byte for
byte the working build's. The partition's database, DEF, LEF, netlist and
three Liberty files are byte for byte release 1.4's (run R26); its GDS
differs in the date stamps of its library and structure headers alone (275
structure records and one library record), as design review F4 expects. The
sign-off's rtl check notes that 402 of 12,251 compare points, all in the
estimator's squarers, rest on 20,000 random cycles rather than a proof.
Flat timing, global route and trim figures are those above. The two commits
after 2ffd996 correct the top's size plan (the size report's plan only) and
the tools notes; they change no build input of a database.
