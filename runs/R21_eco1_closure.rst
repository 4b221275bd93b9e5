R21: ECO 1 meets the sign-off's setup and slew, flat skew 0.723 ns
=================================================================

Six runs of the ECO's placement and routing stages (``make eco1-route``, four
threads) on release 1.0's routed top, each from the same synthesis and plan
as run R20, judged at the stage's own timer and, for the one kept, by sign-off
subsets (``signoff run signoff/cdm_top_eco1.toml --only ...`` with a folder
of its own) and the flat timing after placement and after routing. Run a is
kept: it is the layout of commit cf212ec. Figures are from the stage logs
(``build/eco1/layout/place.log`` and ``route.log``) unless they say sign-off or
flat.

What run R20 left, and why
--------------------------

- Sign-off slack: -0.021 ns at ``u_cdc.rdata_c[4]``, a crossing read path of
  release cells under a 7 ns bound. Against release 1.0 its one-fold
  ``a21oi_1`` ``_42516_`` drove 0.069 pF in place of 0.050 pF (0.90 ns of
  slew, 0.75 ns of delay): the router had lengthened its net. Sizing in place
  found no room, and the ECO's buffers for long nets started at 0.15 pF and
  only on paths under 0 ns at the stage's timer, where this path read
  +0.002 ns.
- Sign-off electrical: 16 scan-enable pins of input-stage flops over the slew
  limit. The new flops were hung on the nearest release scan-enable net with
  room, ``net3191``, whose release buffer ``load_slew3191`` then drove them
  too (2.516 ns at its output).
- Flat skew 0.962 ns: three new flops on ``clknet_leaf_5_clk``, a release
  leaf that arrives 0.3 ns before the top's other registers.

Changes of run a
----------------

- Scan enable: each group of up to eight near new flops gets a two-fold
  buffer of the ECO's own (``eco1_scan_enable_*``, 67 of them), fed from the
  nearest net of the planned scan-enable tree with room; the release's nets
  gain one pin for each group. The repair at placement then added 195 buffers
  in place of 244.
- Leaf nets with room take a new flop only where they clock within 0.05 ns of
  the release's flops around it and inside the release's span at both
  corners; 2 flops went on such leaves (6 before), none on
  ``clknet_leaf_5_clk``.
- Leaf copies are priced by the latest release flop on their parent's other
  leaves and by the new flops' arrival at the fast corner as well.
- Each repair round gives a four-fold buffer beside its driver to every net on
  a path under the setup target (0.08 ns) whose driver is one-fold, whose load
  is at least 0.04 pF and whose slew is at least 0.4 ns, and the eight-fold
  buffers for long nets start at 0.12 pF on paths under the same target.

Run a, stage figures:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ns)
     - TNS (ns)
     - Hold fast / slow (ns)
   * - placed, estimates
     - -1.820
     - not read
     - +0.049
   * - incremental global route
     - -0.636
     - not read
     - +0.001
   * - after the repair at global route
     - +0.236
     - 0
     - +0.106 / +0.306
   * - routed and extracted (round 0)
     - -1.904
     - -4.77
     - +0.098 / +0.299
   * - round 1 (6 cells sized in place, 7 buffers for long nets, 9 for loaded
       one-fold drivers, 6 for nets over their limits)
     - +0.089
     - 0
     - +0.098 / +0.292
   * - rounds 2 to 4, final
     - +0.095
     - 0
     - +0.098 / +0.284

Sign-off subset on run a (``--only
slack,electrical,clocks,parasitics,frozen,placement,routing,antenna``): all
eight pass but for the two pending rows, under which nothing failed any more,
so ``signoff/pending`` is now empty. Setup +0.131 ns and hold +0.090 ns (func,
slow and fast), frozen figures cells_added 2,878, cells_removed 239,
cells_resized 107, cells_moved 182 (estimator cells), nets_rerouted 5,841.

Flat timing of run a (``make flat-timing-cdm_top_eco1``, script of commit
cebdfff), slow corner, func:

::

    worst setup slack 0.095, worst hold slack 0.253
    clk    top         3647   3.944   4.040   4.247
    clk    u_rx0       8110   3.620   3.749   3.937
    clk    u_rx1       8110   3.566   3.695   3.884
    clk    u_rx2       8110   3.644   3.774   3.962
    clk    u_rx3       8110   3.524   3.653   3.842
    clk    all        36087 insertion 4.247, skew 0.723, latest at u_packer.u_stream.os_data[18]$_DFFE_PP0P_/CLK
    MISS clk skew 0.723 > 0.7

The fast corner and the shift mode have no miss (fast: hold +0.071 ns, skew
0.223 ns). After placement, on the global routes' estimates (``make
flat-timing-cdm_top_eco1-placed``): setup -0.023 ns and skew 0.762 ns at slow,
skew 0.344 ns at fast.

No new flop is early any more; the skew is now set by the release's own
registers. In release 1.0 the latest was the packer's ``os_data`` at
4.153 ns and the earliest a flop of ``u_rx3`` at 3.496 ns (0.657 ns). Run a
makes both later: the partitions by about 0.03 ns, as the wire from the clock
port to the root buffer gains capacitance (0.092 to 0.094 pF) beside the
ECO's new wires, and the packer's leaf by 0.094 ns, because three one-flop
copies (``eco1_clock_leaf_63`` to ``65``, copies of ``clkbuf_leaf_11_clk``)
went on ``clknet_24_0__f_clk``, the parent of the packer's latest leaf
(fanout 5 to 8, 0.055 to 0.068 pF). The placement's estimate read that
parent's latest release flop at 4.057 to 4.074 ns against the release's
latest at 4.103 ns, so the pricing did not stop them.

Runs b to f: rules tried against the skew, not kept
---------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 55 40

   * - Run
     - Change on top of run a
     - Result (placement stage unless routed)
   * - b
     - one copy for each parent; no copy on a parent whose latest release
       flop is within 0.05 ns of the release's latest; groups of one or two
       flops join a copy of another group within 150 µm; reset buffers of the
       ECO's own as for scan enable
     - the last groups found parents only up to 1.1 mm away and early leaves
       that feed clock gates; setup -3.000 ns, 29 clock pins over slew;
       stopped
   * - c
     - b with two copies for each parent
     - a copy of a sixteen-fold leaf buffer on a one-fold parent took that
       parent to 0.34 ns of slew and the leaves below it 0.19 ns later; setup
       -2.952 ns, 12 clock pins over slew; stopped
   * - d
     - c with the reset tree as in run a and a copy priced by its parent's
       slew over 0.2 ns
     - two copies of ``clkbuf_leaf_27_clk``, which feeds the clock gates of
       ``u_targets``, on its one-fold parent (0.43 ns of slew); the release's
       latest top flop 0.29 ns later; stopped
   * - e
     - d with only leaf buffers clocked inside the release's span copied
     - the release's latest unchanged, but copies up to 500 µm from their
       joined flops: 12 clock pins over slew, new flops 0.08 ns after the
       release's latest; stopped
   * - f
     - run a with a copy on a parent whose latest release flop is within
       0.05 ns of the release's latest priced as outside the span
     - routed: setup +0.094 ns, but 375 repair buffers at global route (225
       in run a), the release's latest top flop 0.22 ns later in the
       estimate and 5 clock pins over slew after routing; not kept

The placement's estimates of the release's routed clock tree differ from its
extraction by about 0.05 ns, and the latest release flops sit behind one-fold
parents and clock gates whose siblings the pricing does not see, so each rule
that kept copies off one parent sent them to another that was worse. The skew
stays a listed miss for release 1.1.

The elbow after run a, the release's cells in grey and the ECO's in red
(``make eco1-picture``):

.. image:: images/R21_eco1_elbow.png
   :width: 500
   :alt: The elbow after ECO 1, run R21 a

Project checks on run a: ``make eq-cdm_top_eco1`` (the routed netlist equal
to the patched RTL), ``make scan-cdm_top_eco1`` (every chain shifts) and
``make handoff-check-cdm_top_eco1`` passed; ``make eco1-except-check`` found
the except list equal to the 239 removed cells.

Record: ``signoff run signoff/cdm_top_eco1.toml --record --only
bench,size,placement,routing,power,slack,constrained,exceptions,sdc`` wrote the
ECO's rows into ``runs/signoff.csv`` (the kit's extra DRC decks of a
non-release run, which stopped run R20's whole ``--record`` run before it
wrote anything, are not among these checks).
