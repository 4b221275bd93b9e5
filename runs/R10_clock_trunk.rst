R10: designed clock trunk at the top
====================================

The plan asks for a designed trunk at the top: one branch along the top arm to
``u_rx1`` and ``u_rx0``, one down the right arm to ``u_rx2`` and ``u_rx3``, with
the near branches delayed to match the far ones. ``flow/cdm_top/clock_trunk.tcl``
builds it ahead of the tree builder when ``CLOCK_TRUNK = 1``:

- ``sg13g2_buf_16`` cells at most 500 µm apart along each arm, in the top margin
  and the elbow, one tap beside each partition's clock pin, one for the elbow's
  registers, one for its clock gates and one for the packer SRAMs;
- delay cells ahead of each tap, from a trial run of the tree builder for the
  elbow's latency and the partition view's own tree latency (2.163 ns, its
  ``max_clock_tree_path``), so that the partitions' registers and the top's meet;
- the elbow's nets left to the tree builder (``-clk_nets``).

We built it on the final partition of run R09 and timed it flat:

=========================  ==============  ==============
Figure (func, slow)        Bounded tree    Trunk
=========================  ==============  ==============
Insertion delay (ns)       4.362           4.028
Skew (ns)                  0.491           1.205
Top registers (ns)         3.999 to 4.362  3.504 to 4.028
Partition registers (ns)   3.871 to 4.316  2.823 to 3.361
Packer read slack (ns)     +0.483          +1.348
Flat misses                0               9
=========================  ==============  ==============

The taps were balanced on placement estimates before the tree existed, and
after routing the elbow's registers came out about 0.7 ns later than the
partitions'. The response outputs of the near partitions then also fell under
their minimum budget. An earlier build with a partition of the same size, but
before the final budget, reached 3.544 ns of insertion and 0.476 ns of skew,
against 4.202 and 0.510 ns for the unbounded stock tree on that build, but
failed setup at the route stage by 29 ps.

The trunk would need a trim of each tap after routing. The bounded stock tree
meets both limits with 0.74 ns and 0.21 ns to spare, so the top uses it, and the
trunk stays in the flow switched off. This is a departure from the plan.
