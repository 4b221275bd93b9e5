R18: ECO 1 on the release's routed top, first attempts
======================================================

The ECO's stage starts from release 1.0's routed top (``6_final.odb`` after
the timing ECO), synthesizes the patched RTL with the release's script, proves
which registers change against the release's netlist, edits the database
(rewires the estimator's reads of the response register to the new input
stage, inserts the step copies, copies the fan-in of the registers whose
function changed and removes what is left without loads), places the new cells
with every release cell locked, hangs the new flops on leaf clock nets or on
copied leaf buffers, links them into the core scan chains and repairs timing. Only the last
attempt reached detailed routing, and it misses setup after extraction. The scripts are
``scripts/eco_plan.py``, ``scripts/eco_netlist.py``, ``scripts/eco1_place.tcl``
and ``scripts/eco1_measure.tcl``, run by ``make eco1-place``.

Attempt 1: the step in front of the squarers
--------------------------------------------

The first RTL patch put the step (17-bit subtract, halve, clip) between the
response register and the squarers' first stage, keeping the loop at 13
cycles. The release's squarer first stage already takes about 5.4 ns from the
response register (slack +0.256 ns into ``cross_term`` at slow), and the step
alone takes about 2.3 ns. With placement estimates the squarer paths missed by
10.0 ns, and by 19.1 ns after global routing, because the new cells were
scattered over the full elbow. A repair before routing added 2,618 buffers and
still stood at -8.8 ns, and global routing then failed at 287%. The changed
registers were proved by a per-group equivalence run (``high_square`` 112 bits,
``cross_term`` 128, ``low_square`` 120 through their inputs only,
``power_total`` 74, ``left_shift`` 6, ``word_info[0]`` 2, ``lane_clean`` 2).
The RTL patch then got an input stage that registers the step, with the loop
at 14 cycles.

Attempt 2: input stage, nearest free gaps
-----------------------------------------

The elbow is 76.0% full over its rows (477,209 of 627,626 µm², fill left out)
and over 85% around the estimator, whose release cells spread over the whole
elbow (3,820.8 to 4,734.2 µm in x, 1,958.0 to 2,937.1 µm in y). Placing each new
cell into the nearest free gap scattered each step copy over one-site gaps.
Its gates drove 0.08 to 0.12 pF and the step path missed by 12.4 ns at
placement and 14.9 ns after incremental global routing. The placed netlist was
proved equal to the patched synthesis.

Attempt 3: one box of free rows per step copy
---------------------------------------------

A map of the free rows at 20 µm showed no 64 x 64 µm window more than 72% free.
The only contiguous free rows are the halos beside ``u_rx1`` (a 21 µm column,
about 21,000 µm²), beside ``u_rx2`` (a 24 µm strip, about 21,400 µm²) and a band
under the lower packer SRAM (about 12,400 µm²). Each step copy with its
``previous_data`` and ``step_data`` flops was packed into a box of such rows
(``flow/cdm_top_eco1/clusters.txt``), gates first at 80% density, flops around
them, every release cell locked. The step was synthesized for speed (137
cells), since the area build (106 cells, a 27-level ripple) cannot absorb the
350 to 1,000 µm from the response register to the boxes under the SRAM.

.. list-table:: Attempts 2 and 3, slack in ns at placement / incremental global route
   :header-rows: 1

   * - Run
     - Step path
     - step_data to squarers
     - Other new logic
     - Hold (fast)
     - Tightest gcell
     - Cells added
   * - Nearest gaps, 106-cell step
     - -12.44 / -14.92
     - not read
     - not read
     - -0.10 / -0.16
     - 232%
     - 2,305
   * - Boxes, 137-cell step
     - +1.60 / +1.01
     - -0.03 / +0.22
     - -0.40 / -0.17
     - -0.22 / -0.27
     - 167%
     - 2,546

The release's tightest gcell is 148%. In the boxed run, what still fails is
``power_total`` at placement, the release packer path ``deliver_bank`` to
``fifo_level`` (-0.17 ns after global routing) and hold on scan paths between new
flops. One trial repair round at global route, with release cells locked,
reached setup -0.036 ns and hold +0.10 ns for 133 more cells. That netlist is
proved equal to the second RTL patch's synthesis.

Cells
-----

The 2,000-cell target is missed by every attempt. The boxed run's 2,546 cells
are the step copies (1,096), the new flops (307), the copied ``power_total``
cone (477, because synthesis shares its adder with ``difference_sum`` and
across lanes), copies of gates that the estimator shares with the packer
(195), ``lane_clean``, ``loop_max`` and small cones (184), copied clock leaf
buffers (38) and repair buffers (249, about 107 of them on the reset tree and
47 on scan enable). Cuts not yet tried: keeping Psum's release adder with only
its enable changed and the factor of two moved to the scale's shift;
registering the decoded tags in place of the raw ones, which removes the
copies of shared gates; one reset and scan-enable buffer per box.

A fault found by the bench
--------------------------

The patched bench on the second RTL patch failed every run: the scale takes
Psum one cycle ahead of Dsum, and Psum's last term (A of transmitter 3) now
enters with Dsum's, so the normalization missed that term (e 126 against the
model's 107 in a unit run). Handing the scale Psum's next value fixed the
function but made the scale's first stage part of the ECO (624 more cells, a
-5.6 ns path from ``word_info`` through the adder to ``left_shift``) and grew
the ``power_total`` copy to 781 cells. The patch now delays the loop filter's
update by one cycle instead (``update_cycle``), so the loop is 15 cycles, and
the scale is unchanged.

Attempt 4: the final RTL patch, routed
--------------------------------------

On the final RTL patch (the update waits for ``update_cycle``, the scale is
untouched) the stage was extended by a repair round at global route with the
release's cells locked, and by the route stage (``make eco1-route``,
``scripts/eco1_route.tcl``): incremental global route, the wires of every net
whose pins differ from the release's destroyed, detailed route, extraction,
three repair rounds and fill. Four faults of the earlier stage were found and
fixed on the way: the sweep removed the buffer that drives ``scan_out[16]``
through an assign (so that port was undriven in attempt 3 too, which the
equivalence run, with ``scan_en`` held at 0 and scan outputs not compared,
could not see); ``repair_design`` and ``repair_timing`` had moved 100 and 297
release cells by a site or two, which are now put back before the new cells
are legalized; nets whose pins moved onto existing wires were not routed
again (41 router warnings); and the two stages wrote the same database name.

.. list-table:: Attempt 4, slack in ns (setup at slow, hold at fast)
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - into step_data
     - step_data to squarers
     - Tightest gcell
   * - Placed (estimates)
     - -1.951
     - -0.320 (scan)
     - +1.704
     - -0.013
     - not read
   * - Global route
     - -0.656
     - -0.290 (scan)
     - +1.150
     - +0.307
     - 155%
   * - After the repair round at global route
     - +0.207
     - +0.086
     - +1.224
     - +0.407
     - 140%
   * - Routed, extracted, three repair rounds
     - -0.259 (TNS -2.60, 25 endpoints)
     - +0.097
     - -0.093
     - -0.214
     - routed, 0 violations

Detailed routing took 204 s and left no violation. Right after it, extracted
setup was -0.746 ns; the three repair rounds added 110 buffers. What still
fails is the squarers' first stage (to -0.214 ns), ``lane_clean`` (-0.192 ns),
``u_cdc.rdata_c`` (-0.096 ns) and, worst, a release path from ``u_rsp.tag[30]``
to ``u_packer.count_misaligned``: the new ``input_tag`` flop hangs a long wire
on that release net (0.32 pF, 1.79 ns clock to output), and repair cannot
mend it because every cell on the path is the release's. The next round
should give each input-stage flop that reads a release net a buffer beside the
release driver. The placed and the routed netlists (``6_1_fill.v``) are proved
equal to the patched synthesis by the equivalence tool with ``scan_en`` held
at 0, and ``make eq-cdm_top_eco1`` proves the routed netlist equal to the
patched RTL (EQUIVALENT in 15 s; against release 1.0's RTL the same netlist is
NOT EQUIVALENT). Elbow utilization is 76.0%
before, 82.2% after placement and 82.9% after the repair round.

The cells added are 3,055: new flops 308, step copies 1,096 (8 x 137), copied
fan-in 627, copies of shared gates 180, inverters 27, copied clock leaf
buffers 38, repair buffers 775 (hold 250, fanout 242, rebuffering 138,
capacitance 69, slew 44, remapped gates 32) and 4 antenna diodes; 239 release
cells were removed. The [frozen] except list of ``signoff/cdm_top_eco1.toml``
is generated from this database, in groups with their reasons. The stage
removes every fill cell and fills again, so 14,831 of the release's fill
cells are gone and 355 moved, which the sign-off's placement freeze may count.

.. image:: images/R18_eco1_elbow.png
   :width: 500
   :alt: The elbow after attempt 4, the release's cells in grey and the ECO's in red

The picture is the elbow of attempt 4's routed database (x 3,800 to 4,760 µm,
y 1,920 to 2,950 µm; the two white blocks are the packer's SRAMs), with the
release's cells in grey and the ECO's in red. It was drawn by
``scripts/eco1_cell_boxes.tcl`` (run in the layout tool with ``ODB``, ``BOX``
and ``OUT``) and ``scripts/eco1_picture.py`` (``klayout -zz -r``). The step
boxes fill the halo column beside ``u_rx1`` on the left, the band under the
lower SRAM and the strip beside ``u_rx2`` at the bottom; the rest are copied
fan-in, clones and repair buffers among the release's cells.

A later round buffered the 40 input-stage flops outside the step boxes beside
the release drivers: the release path to ``u_packer.count_misaligned`` went
from -0.259 to +1.239 ns, but a release crossing path
(``u_cdc.addr_h[6]`` to ``u_cdc.rdata_c[4]``, only release cells and unchanged
wire lengths) fell to -0.281 ns, so the worst slack was 22 ps worse and the
change was not kept. Buffering every new flop's input (169 buffers) gave
-1.333 ns, because the area around the response register is full and the
buffers landed up to 231 µm from their drivers. Five ``step_data`` outputs
still miss (to -0.214 ns, 268 to 991 µm from their loads).

During that round, a run of the ECO's first equivalence target rewrote the
release top's synthesis key, so the release top was rebuilt; its database and
DEF came out byte for byte those of run R17. The target was changed so that it
no longer touches the release's keys.

Clock
-----

114 of the new flops are clocked outside the release's span (the earliest,
``previous_position[2]``, at 1.248 ns at the fast corner against 1.485 ns for
the release's earliest top flop). Flat skew and insertion delay after the ECO
were not measured, so review finding E4 is open.

Not done
--------

The finish to GDS and DEF, the views, flat timing, the scan shift simulation
on the ECO's netlist, the antenna figures, and every layout check of the ECO's
sign-off. The stage reruns from synthesis whenever a tracked file changes,
because the ECO's copy is keyed on every tracked file; the results came out
the same each time.
