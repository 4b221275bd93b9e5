Twenty runs of the ECO's placement and routing stages (``make eco1-route``,
four threads) on release 1.0's routed top, each from the same synthesis and
plan as run R20, judged at the stage's own timer and by sign-off subsets
(``signoff run signoff/cdm_top_eco1.toml --only ...`` with a folder of its
own) and the flat timing after placement and after routing. Run a gave the
placement that is kept (commit cf212ec); runs m to t added a step after the
repair rounds that mends the clock above the latest register, and run t is
the layout of the commit that adds this record. Figures are from the stage
logs (``build/eco1/layout/place.log`` and ``route.log``) unless they say
sign-off or flat.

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

Run t, the layout kept: the repair rounds as run a (setup +0.095 ns, hold
+0.098 ns), then the clock step above; final setup +0.095 ns, hold +0.098 ns
at fast and +0.292 ns at slow. Its sign-off subset (``--only
slack,electrical,clocks,parasitics,frozen,placement,routing,antenna``)
passes all eight: setup +0.131 ns, hold +0.090 ns, frozen figures
cells_added 2,876, cells_removed 239, cells_resized 107, cells_moved 182,
nets_rerouted 5,841. Its flat timing, slow corner, func:

::

    worst setup slack 0.095, worst hold slack 0.253
    clk    top         3647   3.944   4.040   4.228
    clk    u_rx0       8110   3.620   3.749   3.937
    clk    u_rx1       8110   3.566   3.695   3.884
    clk    u_rx2       8110   3.644   3.774   3.962
    clk    u_rx3       8110   3.524   3.653   3.842
    clk    all        36087 insertion 4.228, skew 0.704, latest at u_packer.u_stream.os_data[18]$_DFFE_PP0P_/CLK
    MISS clk skew 0.704 > 0.7

The other three contexts have no miss (fast: setup +2.092 ns, hold
+0.071 ns, skew 0.223 ns). The skew misses by 4 ps: the packer's latest
register is 0.075 ns later than in release 1.0 (4.153 ns), of which about
0.03 ns is common to the whole tree (the partitions' earliest register is
0.028 ns later too) and the rest is the one copy left on its parent, which
no step could move.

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

Runs b to l: rules tried against the skew at placement, not kept
----------------------------------------------------------------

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

   * - g
     - run a with copies priced by the latest release flop anywhere below
       their parent, through clock gates and gated trees, from 0.05 ns
       before the release's latest, and by the parent's slew over 0.2 ns
     - the same three copies on the packer's parent (its latest flop read
       4.057 ns against 4.103 ns); stopped
   * - h
     - g with the price from 0.1 ns before the latest
     - the same three copies (every nearby parent priced alike), 8 clock pins
       over slew; stopped
   * - i
     - g with the release's own routed clock arrivals, read from its
       extracted parasitics before any new flop is clocked, plus what a copy
       adds by the estimates, priced from 0.02 ns before the routed latest
       (4.362 ns in the stage's timer)
     - the packer's parent now read as the latest (4.368 to 4.369 ns with a
       copy), but the same three copies: every candidate near these
       one-flop groups lies under the packer's parents; stopped
   * - j, k
     - i with eight candidates in place of four; k also lets a group of one
       or two flops priced over 0.1 ns join another group's copy within
       200 µm
     - k routed: setup +0.093 ns, one copy left on the packer's parent, but
       a later copy made a new flop the latest register: flat skew 0.796 ns;
       sign-off subset: 10 clock pins of ``u_cdc`` over the typical slew
       limit and one scan-enable buffer input over the slew limit
   * - l
     - k with four candidates and the larger groups first
     - a group of four took a copy of ``clkbuf_leaf_27_clk`` (clocked
       0.4 ns early, on a one-fold parent), the release's latest top flop
       0.25 ns later in the estimate; stopped

The placement's estimates of the release's routed clock tree differ from its
extraction by about 0.05 ns, the latest release flops sit behind one-fold
parents and clock gates, and the one-flop groups near the packer have no
candidate that is not under the packer's parents, so each rule that kept
copies off one parent sent them to another that was worse.

Runs m to q: the clock mended after routing
-------------------------------------------

Run a's placement is kept, and the route stage gains a step after its repair
rounds (``CLOCK PARENTS`` in ``scripts/eco1_route.tcl``): it finds the latest
register of the core clock and the first net above it that drives copies,
and changes that net as a trial, with the changed nets routed again and
extracted, kept only if that register comes earlier, no clock pin is over
its slew limit, hold is no worse and setup no worse or above half the
repair's target. Each run repeated run a's rounds exactly (setup +0.095 ns)
before the step.

.. list-table::
   :header-rows: 1
   :widths: 5 55 40

   * - Run
     - The step
     - Result
   * - m
     - the net's driver (``clkbuf_24_0__f_clk``, two-fold) takes the next
       stronger cell in place
     - no room in place; nothing changed
   * - n
     - the copies on the net are merged into the one with the most flops,
       and a single copy left is fed from the net above
     - stopped: the clock nets are dont_touch for the repair, and the
       step now lifts that for its own changes
   * - o
     - n
     - merge: the packer's latest flop 4.460 to 4.437 ns at the stage's
       timer, setup +0.095 to +0.055 ns; taken back at the full setup target
   * - p
     - o, setup kept above half the target
     - merge kept; feeding the copy from the net above made the packer
       later (4.437 to 4.507 ns) and was taken back. Flat skew 0.718 ns,
       the latest register now a new flop on the merged copy
       (``step_data[3][7]``, 4.242 ns)
   * - q
     - the latest register of the top, new flops included, is the one
       judged; first the flops of copies with one or two flops move to
       release leaves with room within 200 µm that arrive at least 0.1 ns
       earlier, and those copies go
     - the packer 4.460 to 4.427 ns, but two flops went on an early leaf
       that feeds clock gates: hold +0.098 to +0.026 ns; taken back, and no
       other step tried
   * - r
     - release leaves arriving 0.05 to 0.25 ns earlier; when a step is taken
       back, the next kind is tried
     - one copy's flop moved to ``clknet_leaf_88_clk`` (4.460 to 4.451 ns),
       two copies merged (to 4.440 ns), the remaining copy fed from the net
       above taken back; setup +0.095 ns and hold +0.098 ns unchanged. Flat
       skew 0.704 ns
   * - s
     - r with leaves within 300 µm and 0.05 to 0.35 ns earlier
     - the same as r: no leaf with room for the other two flops
   * - t
     - s, and a copy may also be fed from another net of the tree that
       drives leaf buffers, has room, lies within 300 µm and arrives 0.02 to
       0.15 ns earlier
     - the same as r: no such net. This is the layout kept

One more probe on run t's placement, with a copy of the route script that is
not committed: the flops of the one-flop copies could also move onto other
copies with room. All three then moved (the packer's latest flop 4.460 to
4.427 ns, setup and hold unchanged), but a clock pin went over its slew limit
and the trial was taken back; the merge and the feed from the net above that
followed left the packer at 4.507 ns, later than run t.

The elbow after run t, the release's cells in grey and the ECO's in red
(``make eco1-picture``):

.. image:: images/R21_eco1_elbow.png
   :width: 500
   :alt: The elbow after ECO 1, run R21 t

Project checks on run a (not repeated on run t, whose only changes are
three clock nets; the clean build of run R22 runs them all): ``make eq-cdm_top_eco1`` (the routed netlist equal
to the patched RTL), ``make scan-cdm_top_eco1`` (every chain shifts) and
``make handoff-check-cdm_top_eco1`` passed; ``make eco1-except-check`` found
the except list equal to the 239 removed cells.

Record: ``signoff run signoff/cdm_top_eco1.toml --record --only
bench,size,placement,routing,power,slack,constrained,exceptions,sdc`` wrote the
ECO's 17 rows into ``runs/signoff.csv``, on run a and again on run t (power
269.37 mW, cell area 527,680 µm², wire 2.639 m, setup +0.131 ns, hold
+0.090 ns). The kit's extra DRC decks of a non-release run, which stopped run
R20's whole ``--record`` run before it wrote anything, are not among these
checks.
