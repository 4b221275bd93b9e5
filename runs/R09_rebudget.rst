R09: rebudget, timing ECO and flat timing of the final layout
==============================================================

Run R06 left the partition's plan budget (4.0 ns in and out, 0.1 and 0.0 ns
minimum) outside the flat figures of the far instances and of the strobes. We
rebudgeted per port group, rebuilt both levels and timed them flat again. The
first rebuilds showed that every change of the partition's constraints moved
the top's figures by up to 1.5 ns, because the top closes against the
partition's real paths in its timing view and not against the budget, and that
each rebuild closed one path and opened another. Four fixes made the result
hold from build to build:

- A timing ECO stage on each routed level (``scripts/eco.tcl``). It extracts the
  routed and filled database, scales the capacitance by 1.12 and 0.88 as the
  sign-off extracts its corners, repairs setup to 0.12 ns and hold to 0.07 ns,
  routes the touched nets again and extracts again, for up to three rounds.
  On an earlier partition build it took setup and hold from -0.033/-0.046 ns
  after routing to +0.044/+0.064 ns; on the final one it took hold from
  +0.044 to +0.111 ns in one round, with setup at +0.177 ns.
- The top's repair keeps 1.2 ns of setup in hand, so that routes into the
  partitions stay inside the budget. Before, the command bus to ``u_rx0`` had
  grown chains of ``sg13g2_inv_1`` with 1.2 to 1.8 ns a stage (5.0 to 6.5 ns
  after the mean clock) while the top's own slack was met.
- The partitions' reset pins get their own branch from the core reset
  synchronizer. In the tree of the top's 3,300 flops ``u_rx3`` sat 31 buffers
  deep (4.9 to 5.1 ns after its mean clock, 0.23 ns of recovery slack); now
  2.7 ns and 2.5 ns.
- The top's tree builder is bounded to 0.2 ns of skew. Unbounded, it spent
  skew on timing, and the flat skew came out between 0.39 and 0.77 ns over
  five builds. The bound took the packer SRAMs' early clock away (their read
  slack fell to -0.04 ns), so a hook after the tree moves each bank's clock pin
  three levels up its branch, to 0.54 and 0.59 ns ahead of its capture flops.

The flat script now holds every port group to its own budget and counts the
top's own ports from the top's registers, as the top's sign-off does. Before,
it counted them from the mean over all flat registers, which put the top's
``os_data`` hold at -0.104 ns in one build, about 0.1 ns off the top's own view.

Results
-------

``make flat-timing`` on the final build, every figure from
``build/flat/MODE_CORNER.rpt``:

::

    flat timing, mode func, corner slow
    parasitics: C scaled by 1.12, 0 unannotated and 0 partially annotated drivers
    worst setup slack 0.177, worst hold slack 0.113
    clk    all        35779 insertion 4.362, skew 0.491, latest at u_estimator.lane_clean[0]$_DFFE_PP0P_/CLK
    flat timing func slow: 0 misses
    flat timing func fast: 0 misses
    flat timing shift slow: 0 misses
    flat timing shift fast: 0 misses

=========================  ==============  ==============
Figure (func)              R06             R09
=========================  ==============  ==============
Setup WNS, slow (ns)       +0.237          +0.177
Hold WNS, fast (ns)        +0.052          +0.069
Insertion delay, slow      4.896           4.362
Skew, slow (ns)            0.581           0.491
Skew, fast (ns)            0.141           0.210
Tightest reset recovery    +0.495 (u_rx0)  +1.930 (u_rx0)
Worst 512x64 read slack    +0.507          +0.483
Port figures outside       13              0
=========================  ==============  ==============

Clock latency at the slow corner (ns): the top's registers 3.999 to 4.362, the
partitions' 3.871 (``u_rx3``) to 4.316 (``u_rx0``). The table of each port
group's figures against the budget before and after is in the integration
notes, section Port budgets.

Stage checks on extracted parasitics after the ECO:

::

    cdm_rx eco: 40 checks, 0 misses, 0 not pending      (setup +0.177, hold +0.111)
    cdm_top eco: 17 checks, 0 misses, 0 not pending     (setup +0.476, hold +0.069)

Sign-off's timing group, run alone on this layout: the top passed with setup
+0.580 ns and hold +0.093 ns. The partition's figures are those of its whole
run (R11).

Not checked here
----------------

- The typical corner was not timed flat.
- The flow's SPEFs are extracted at nominal and scaled, so their resistance is
  not sign-off's.
- The top's timing views leave out the bounds of its clock crossings.
