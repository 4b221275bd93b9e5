R29: the top's TopMetal2 straps 5.0 µm apart
============================================

The top's chip grid broke the kit's recommended rule TM2.bR
(``cdm_top:drc:rule/TM2.bR``): its TopMetal2 straps are 6.0 µm wide and run
side by side over the whole width of the L, where the rule asks 5.0 µm beside
a line wider than 5.0 µm over a parallel run of more than 50 µm, and a
``VSS`` strap and the ``VDD`` strap above it were 4.0 µm apart. The sign-off's
drc check runs no recommended rule. This run adds a check of the kit's
recommended rules, moves the ``VDD`` straps and lays out the top again. The
partition does not change.

Check
-----

``scripts/recommended_drc.py`` (``make recommended-drc-LEVEL``) runs the
kit's four tables that hold recommended rules (topmetal2, pad, mim,
npnsubstratetie) with the kit's ``run_drc.py``, recommended rules on, and
counts the recommended rules' markers. The deck writes TM2.bR as a shielded
separation from the wide lines: on the cases of ``tests/cases/drc`` it reports
a 6.0 µm line 4.0 µm from a 2.2 µm one, and nothing for two 6.0 µm lines
4.0 µm apart. The script therefore also measures the space between lines that
are both wider than 5.0 µm itself, with the deck's rule values.

.. list-table::
   :header-rows: 1

   * - Input
     - Deck's TM2.bR
     - Wide pairs
     - Outcome
   * - two 6.0 µm lines, 4.0 µm apart (case ``wide``)
     - 0
     - 1
     - fails, as it must
   * - a 6.0 µm and a 2.2 µm line, 4.0 µm apart (case ``narrow``)
     - 1
     - 0
     - fails, as it must
   * - two 6.0 µm lines, 5.0 µm apart (case ``spaced``)
     - 0
     - 0
     - passes
   * - the top's TopMetal2 as built at commit 0d4da79 (floorplan stage,
       straps written to a GDS of their own)
     - 0
     - 49, at (3789.40, 28.78), (3789.40, 88.78), (3789.40, 148.78) and 46
       more
     - fails
   * - the partition's GDS, this run
     - 0
     - 0
     - passes
   * - the top's GDS, this run
     - 0
     - 0
     - passes

Every other recommended rule of the four tables (Pad.fR on each metal, MIM.gR,
npn13G2.bR, npn13G2L.cR, npn13G2V.cR) has no marker on either level; neither
level has pads, MIM capacitors or bipolar transistors.

Layout
------

``flow/cdm_top/pdn.tcl`` puts the TopMetal2 straps 5.0 µm apart: ``VSS`` stays
at y = 20.78 to 26.78 + 60 k µm and ``VDD`` moves up 1.0 µm, to 31.78 to
37.78 + 60 k µm. The straps along the margins and channels keep their
places; the nearest narrow strap to a wide one is the 2.2 µm ``VSS`` strap at
y = 972.04 µm, 5.94 µm from the 6.0 µm ``VDD`` strap at y = 962.00 µm, and the
2.2 µm ``VDD`` strap in the top margin is 5.95 µm from the last wide strap
(the floorplan's TopMetal2 shapes, read from its database). ``make feed-points`` moved the 66 ``VDD`` feed
points of the top's sign-off configuration by 1.0 µm; the counts (69 ``VDD``,
68 ``VSS``) are unchanged.

The top was built by the project's flow from the RTL at 8 threads in about 4
minutes. A build of commit 0d4da79 in a separate folder from the same
partition views reproduced run R28's global route (299 gcell edges over by
315 tracks). Against it, the new build's global placement is the same, cell
for cell, and from detailed placement on every cell's place differs (28,612
instances moved), so the layout is a new one:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run R28
     - Run R29
   * - Global route, gcell edges over adjusted capacity (tracks)
     - 299 (315)
     - 331 (338)
   * - Sign-off setup / hold (ns)
     - +0.229 / +0.050
     - +0.223 / +0.122
   * - Flat setup / hold, both modes (ns)
     - +0.084 / +0.057
     - +0.141 / +0.071
   * - Flat insertion delay / skew, slow (ns)
     - 4.192 / 0.341
     - 4.031 / 0.368
   * - Flat insertion delay / skew, fast (ns)
     - 1.720 / 0.171
     - 1.651 / 0.190
   * - Packer banks' lead over their capture flops, flat, slow (ns)
     - 0.403 and 0.406
     - 0.486 and 0.517
   * - 512x64 read setup slack at the packer, flat, slow (ns)
     - +0.375
     - +0.509
   * - Elbow utilization
     - 78.9%
     - 78.8%
   * - Wire length (µm)
     - 2,292,930
     - 2,284,606
   * - Power (mW)
     - 269.35
     - 269.18
   * - IR drop, worst rail
     - 0.443%
     - 0.443% (``VDD``, 5.31 mV); ``VSS`` 0.424%

In flat timing at slow the partitions' mean clock latencies lie within
0.020 ns (3.822 to 3.842 ns) and the top's registers are 0.102 to 0.122 ns
earlier on average (3.720 ns). Every stage check of the top (place, cts,
route, eco) passes, and the elbow holds no register in the mouth or the right
margin. The tightest gcell was not measured in this run.

Sign-off
--------

``signoff run signoff/cdm_top.toml --only
bench,size,placement,routing,power,slack,constrained,exceptions,sdc,goals
--record`` wrote the new layout's figures into ``runs/signoff.csv``. Then one
``make signoff`` on the working tree of commit 622eb1c with those figures
(the other uncommitted changes were documents) took 80 minutes at 8 threads:

.. code-block:: text

   SIGNOFF PASS cdm_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cdm_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS recommended-drc (225 s)
   PASS flat-timing (24 s)
   PASS handoff (64 s)
   11 passed, 0 failed

Both sign-offs ran with ``--release``, and both records matched. The top's
mutants: 100% of all (30 of 30) and 85% in control logic, with survivors 92,
93 and 104 as in runs R27 and R28; survivor 23 of run R28 is caught. The rtl
check rests 398 of 12,449 compare points on 20,000 random cycles (the
estimator's squarers). The recommended DRC check ran after the change to read
the rule values from the file that the deck names in its log; it passed
again on both levels.

Not run or not met
------------------

- The global route ends over its adjusted capacity (331 edges by 338 tracks);
  no attempt in this run addressed it, and it stays in ``signoff/pending``.
- Release 1.x, 1.4 included, keeps the 4.0 µm space (Surdo-CDM releases,
  section Known weaknesses); its layouts were not rebuilt.
- The sign-off's verdict does not include the recommended rules; the
  project's check runs beside it, in CI and in ``make signoff``.
- No clean-checkout ``make signoff`` was run on the final commit. ``.ci/run``
  (``make ci``) passed in a clean clone of commit 0297a01 with an empty
  ``HOME``: 22 of 22 steps, the recommended DRC check and its bad cases among
  them, in 52 minutes.
