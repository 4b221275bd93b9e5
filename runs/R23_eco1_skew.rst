R23: ECO 1, the last copy on the packer's parent fed from the side
==================================================================

Runs of ECO 1's route stage on run R21 t's placement (``make eco1-route``,
four threads, the placement unchanged), three probes of the clock step on
run R21 t's routed database, and one run of the whole stage with a changed
netlist plan in a second working copy. Figures are from the stage logs
(``build/eco1/layout/route.log``) and from ``make flat-timing-cdm_top_eco1``,
slow corner, unless they say otherwise. The stage's timer reads the
partitions through their budget models, so its clock arrivals are about
0.21 ns later than the flat ones.

What run R21 left
-----------------

The flat skew was 0.704 ns against 0.7 ns. The latest register is the
packer's ``u_packer.u_stream.os_data[18]``, on ``clknet_leaf_9_clk`` below
``clknet_24_0__f_clk``. That parent, driven by a two-fold buffer, also fed
one copied leaf buffer, ``eco1_clock_leaf_64``, which clocks two step
registers (``step_data[3][9]`` and ``step_data[3][15]``) at the elbow's
right edge, 99 µm from the parent's driver. The release's leaves there all
carry eight sinks, the library's fanout limit, so no step of run R21 could
hang those flops on a release leaf; the only nets with room within 400 µm
are the packer's two parents and nets a level or more higher in the tree.

Probes on run R21 t's routed database
-------------------------------------

Each probe loaded ``7_route_repaired.odb`` with its last extraction and ran
one more kind of trial through the stage's own trial procedure (routed,
extracted, kept only if the latest register comes earlier with setup, hold
and clock slew no worse). The probe scripts were copies of the clock step and
are not committed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Trial
     - Result (stage timer)
   * - hang the copy's two flops on other copies with room within 200 µm
       whose outputs arrive 0.05 to 0.35 ns before the latest register
     - no candidate: the nearest copies with room are 320 µm and more away
   * - move the copy beside the parent's driver, one size stronger, every
       other cell locked
     - it landed 47.8 µm from the driver (no room nearer); the packer's
       register went from 4.440 to 4.463 ns; taken back
   * - feed the copy from ``clknet_23_1_0_clk`` (one load, 54 µm away, a
       sibling branch two levels up)
     - the packer's register 4.440 to 4.427 ns and the latest register of
       the top 4.427 ns; setup +0.095 ns and hold +0.098 ns unchanged; the
       copy's flops at 3.951 ns (slow) and 1.408 ns (fast)

Run a: the step's new trial
---------------------------

The clock step of ``scripts/eco1_route.tcl`` gets one more kind of trial,
tried after the feed from a net arriving a little earlier and before the
feed from the net above: the copy with the fewest flops is fed from the
nearest net of the tree within 300 µm that has room, is not above the latest
register and arrives earlier than the copy's parent. The trial is kept only
if, besides the earlier conditions, no other register becomes the latest and
the copy's flops stay within 0.6 ns of the latest register at both corners
(span_limit), so that they cannot set the skew.

The nearest such net was ``clknet_18_1_0_clk``, 48.8 µm away and far up the
tree: the copy's two flops came out of span, setup fell from +0.095 to
-0.199 ns and hold from +0.098 to -0.082 ns, and the trial was taken back.
The feed from the net above followed and was taken back as in run R21.

Run b: the kept layout
----------------------

Run a with the candidates limited to nets arriving less than span_limit less
0.1 ns (0.5 ns) before the copy's parent (commit 4c1a523). The stage repeated
run R21 t's rounds and first two steps exactly, then:

::

    ECO1 clock parents: eco1_clock_leaf_64 fed from clknet_23_1_0_clk, 54.1 um away
      above u_packer.u_stream.os_data[18]$_DFFE_PP0P_/CLK, 4.440 to 4.427 ns
      (latest register 4.427, 0 flops out of span); setup 0.095 to 0.095,
      hold 0.098 to 0.098, 2 nets routed again
    ECO1 clock parents: no copy above the latest register
      u_packer.u_stream.os_data[18]$_DFFE_PP0P_/CLK (4.427 ns)

Flat timing (``make flat-timing-cdm_top_eco1`` after ``make eco1-views``), no
miss in any of the four contexts:

::

    func slow: worst setup slack 0.095, worst hold slack 0.253
    clk    top         3647   3.761   4.040   4.215
    clk    all        36087 insertion 4.215, skew 0.691, latest at u_packer.u_stream.os_data[18]$_DFFE_PP0P_/CLK
    func fast: worst setup slack 2.087, worst hold slack 0.071
    clk    all        36087 insertion 1.665, skew 0.223, latest at u_targets.g_entry[2].slope_q[9]$_DFFE_PP0P_/CLK

The skew is 0.691 ns against 0.7 ns (design review, E4, met); the earliest
register is still a partition's, and the top's earliest (3.761 ns) is one of
the copy's two flops, now clocked from a branch two levels up. Every other
figure of the layout is run R21 t's: the change touches two clock nets.

The cells added: what a cut can reach
-------------------------------------

The cells added stay 2,876 against at most 2,000 (design review, E3). Their
parts, from the stage logs of run R21 t: step copies 1,096 (8 x 137), new
flops 308, copied fan-in 629 (``power_total`` 481, ``lane_clean`` 128,
``loop_max`` 45, small cones), copies of gates that the estimator shares
with the packer 191, fanout buffers 162 (81 of them on the release's reset
tree for the new flops), hold buffers 136, rebuffering 85, scan-enable
buffers 67, clock leaf copies 64, input taps 40, the rest small.

The cuts that run R18 named were examined:

- Psum's release adder: in release 1.0 the synthesis shares one adder
  between Dsum and Psum (510 of the 693 cells of ``power_total``'s fan-in are
  also ``difference_sum``'s), because the two never added in the same cycle.
  The early-late ratio adds to both in the same cycle, so a second adder is
  needed whatever its enable. A plan that kept the registers and re-read
  their bits one place higher (``--shift``, with the enable re-read from
  ``word_info``) copied 426 gates of that shared adder, saving 50 cells in
  all; it was not run further.
- The step for area: with the step's port delays cut so that its logic gets
  3.2 ns in place of 2.4 ns, the copy has 123 cells in place of 137 (106 for
  a 4.4 ns budget, which took 9 ns in place, run R18); not run in a layout,
  since the step path keeps only 1.4 ns of slack after global routing.
- ``lane_clean`` with reuse: one run of the whole stage in a second working
  copy, the plan's random simulation at 65,536 patterns in place of 4,096 and
  ``lane_clean``'s fan-in reused where simulation finds an equal net (it had
  been copied whole since 4,096 patterns picked a net that differs in rare
  states). The plan copied 4 cells for ``lane_clean`` in place of 128 and added
  2,138 cells in place of 2,260; the repair at placement added 177 buffers
  (195), the repair at global route 185 (225); after routing and the rounds
  about 2,690 cells were added. Setup ended at +0.097 ns and hold at
  +0.096 ns, and the clock step of run b gave the packer's register 4.401 ns
  at the stage (4.427 ns in run b). The plan's stage inputs did not include
  its arguments, which live in the Makefile, so that run also added them to
  the placement stage's key. ``make eq-cdm_top_eco1`` on that routed netlist
  ended INCONCLUSIVE (exit 2 after 552 s: the equivalence tool found no
  relation between the registers), while the machine also ran a clean build
  and CI; it was not traced or repeated, so the reuse is not proved, and the
  run is not part of any release.

Even with all three, the count stays above 2,400: the step copies, the new
flops and Psum's second adder alone are about 1,800 cells, the clock, reset
and scan-enable buffers for 308 new flops about 300, and the repair in a
76%-full elbow several hundred more. A count under 2,000 would need the step
register's 128 flops and their copies gone (the step then lies in the
squarers' first stage, which run R18 found 10 ns short) or a smaller
accumulator for Psum, which changes the numerics.
