R13: outline redrawn at 1.6:1, top held to the partition budget
===============================================================

The R12 box was 4,501.44 by 3,148.74 µm, 1.43:1, where the chip reserves a slot
of about 1.6:1. We redrew the partition at 2:1 with the same area (1,875.36 by
937.44 µm, core 4.80 3.78 1,870.56 933.66), kept its inside as planned (cube
banks facing each other across the ingest channel at the left, window SRAMs
along the top edge) and let the top follow from it. At the same time the top
was held to the partition budget by constraint instead of by a global repair
margin: its layout times the partitions by budget models
(``scripts/budget_model.py``), which are the partition's timing views with
every port check and clock-to-output arc replaced by the ``func`` budget,
counted from the mean clock arrival at the partition's registers.

The top's floorplan check now fails outside 1.55:1 to 1.65:1. Run on the R12
database it fails as it should:

::

    FAIL bounding box 1.55:1 to 1.65:1      4501.44 x 3148.74 um, 14.174 mm2, 1.430:1
    FAIL: 1 of 36 items failed

and on the redrawn top it passes all 36 items:

::

    PASS bounding box 1.55:1 to 1.65:1      4755.84 x 2944.62 um, 14.004 mm2, 1.615:1
    PASS L area                             8.555 mm2
    PASS elbow                              945.60 x 1013.04 um
    PASS utilization, elbow                 71.6% (449539 of 627626 um2)

Top placement
-------------

The first build of the redrawn top failed global routing with 7,787 tracks of
overflow along the top margin over ``u_rx0`` and ``u_rx1``, along the notch's
upper edge and up the right margin. The wirelength after global placement was
2.18 m against 1.49 m on the R12 outline. Comparing the nets of both showed
562 nets of the top's own logic 500 µm or more longer, 0.81 m in all
(estimator power sums, response tags): global placement had pushed 1,004 of
the top's cells out of the elbow, up to 3.7 mm along the margins, against 168
on the R12 outline. The redrawn elbow is 6% smaller (627,626 against 690,445
µm² of rows), so its cells no longer fitted at the placer's density, and the
nets back to the cells in the margins took the partitions' bus tracks.

Placing without the placer's room for routes (``-skip_routability``) made it
worse (2.41 m, 32,558 tracks of overflow). Soft blockages over both arms keep
global placement in the elbow, while repeaters and legalization may still use
the margins' rows. With them the wirelength came back to 1.47 m and global
routing passed, but flat timing then missed the skew limit (0.791 ns against
0.7 ns): 24 response registers were still left in the arms, and the latest,
``u_rsp.data[101]``, sat in the top margin above ``u_rx1`` at the end of a
chain of ten clock buffers along it, 4.682 ns after the clock port. A hook
after global placement (``flow/cdm_top/elbow.tcl``) moves the top's cells that
are left in the arms to the nearest point of the elbow before the chains are
stitched (22 in the final build). The flat skew is now 0.657 ns.

One build with these fixes failed global routing once more, with 599 tracks of
overflow at the mouth of the top margin beside ``u_rx1``'s pins, and the next
one, whose only change was the partition's views, passed. The top margin there
is close to its capacity (the final build's tightest gcell is at 148% of what
detailed routing can fill), which we list as a weakness.

Repair margin
-------------

We read the top's near-critical endpoints (slack under 1.5 ns after
extraction) after the tree, at global route and extracted, all against the
budget models at the slow corner:

::

    after the tree   774 endpoints, median 0.057, 90th percentile 0.655, 99th 1.065, largest 1.416 ns better than extracted
    global route     668 endpoints, median 0.147, 90th percentile 0.614, 99th 1.074, largest 1.316 ns better than extracted

The largest errors are long wires: the register read of the clock crossing
(``u_cdc.rdata_c``, 0.96 ns after the tree, -0.37 ns extracted) and the far
scan input of ``u_rx0``. The top's ``SETUP_SLACK_MARGIN`` is set to 0.6 ns,
the 90th percentile, and the timing ECO mends the rest:

=================================  ==========  ==========
Figure                             margin 0.3  margin 0.6
=================================  ==========  ==========
ECO round 0 (extracted), setup     -0.371      -0.112
After the ECO, setup / hold (ns)   +0.186      +0.164
                                   / +0.108    / +0.105
Placed cells                       31,754      31,737
Buffers and delay cells            5,058       5,303
=================================  ==========  ==========

Results
-------

``make flat-timing`` on the final build:

::

    flat timing func slow: 0 misses
    flat timing func fast: 0 misses
    flat timing shift slow: 0 misses
    flat timing shift fast: 0 misses
    clk    all        35779 insertion 4.153, skew 0.657, latest at u_packer.u_stream.os_data[58]$_DFFE_PP0P_/CLK

=========================================  ===================  ===================
Figure                                     R12 outline (R09)    R13
=========================================  ===================  ===================
Box, ratio                                 4,501.44 x 3,148.74  4,755.84 x 2,944.62
                                           µm, 1.430:1          µm, 1.615:1
L area                                     8.605 mm²            8.555 mm²
Top repair against                         real views, 1.2 ns   budget models,
                                                                0.6 ns
Top placed cells                           31,547               31,737
Top power, typical, estimated wires,       59.3 mW              46.4 mW
input activity 0.1
Flat setup, slow (ns)                      +0.177               +0.164
Flat hold, worst corner (ns)               +0.069               +0.071
Insertion delay, skew, slow (ns)           4.362, 0.491         4.153, 0.657
Insertion delay, skew, fast (ns)           n/a, 0.210           1.648, 0.216
Tightest reset recovery (ns)               +1.930 (u_rx0)       +2.001 (u_rx3)
Worst 512x64 read slack (ns)               +0.483               +0.533
Port figures outside their budget          0                    0
=========================================  ===================  ===================

The power figures come from one script on both databases (typical corner,
placement estimates of the wires, the partition's typical view, 10% input
activity), so they compare the two tops only with each other. Both the outline
and the repair changed between the two columns, so the gain cannot be split
between them. The per-instance figures of every port group are in the
integration notes, section Port budgets, beside those of R06 and R09.

The partition's stage checks after its ECO give setup +0.194 ns and hold
+0.066 ns, and the top's +0.164 ns and +0.105 ns, with the real views. Its
hand-off checks (``make handoff-check``) found the hand-off constraints equal
to the own files in every port group and the partition's model within 2.8 ps
of the routed partition at every corner, once the views were written from the
sign-off's corner capacitance (before: up to 156 ps optimistic at slow).

The plan's review of the redraw expected several figures; they are compared
with these in the design review document, section Review of the outline
redraw. The whole sign-off of each level follows in runs R14 and R15.
