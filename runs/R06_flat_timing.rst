R06: flat timing of both levels
===============================

We timed the routed top with the routed partition linked four times as a
module, not as a timing view. ``make flat-timing`` runs one session of the
layout tool for each mode and corner (``func`` and ``shift``, slow and fast) and
writes its tables to ``build/flat/MODE_CORNER.rpt``, with the worst paths beside
them. Each session reads the top's and the partition's netlists, the top's SPEF
and the partition's SPEF once for every instance (``read_spef -path u_rxN``), and
the mode's SDC of the top with its 5% OCV derates. It times with propagated
clocks and with recovery and removal checks on. The flow's SPEFs are extracted
at nominal, so the sessions read copies with the capacitance unit scaled by 1.12
at the slow corner and 0.88 at the fast one, as sign-off extracts its corners.
Every driver was annotated in every session:

::

    parasitics: C scaled by 1.12, 0 unannotated and 0 partially annotated drivers

The target fails on a missing netlist or SPEF, on a driver without parasitics,
on any negative slack, on a required port group or reset without a timed path,
and on a clock insertion delay over 5.1 ns or a skew over 0.7 ns.

Runs
----

The first run timed the top as it was routed at the time. The top was then
rebuilt from changed synthesis and placement inputs, and the second run timed
that build with the same partition build.

=========================  ==============  ==============
Figure (func)              First top       Second top
=========================  ==============  ==============
Setup WNS, slow (ns)       +0.010          +0.237
Hold WNS, fast (ns)        +0.052          +0.052
Insertion delay, slow      **5.149**       4.896
Skew, slow (ns)            0.418           0.581
Tightest reset recovery    +0.140 (u_rx0)  +0.495 (u_rx0)
Worst 512x64 read slack    +0.372          +0.507
Verdict                    1 miss          clean
=========================  ==============  ==============

The first top missed the insertion delay by 49 ps at its response registers
(``u_rsp.data[111]``), 85 ps past the latest partition register. With nominal
capacitance that register was at 4.97 ns, so the miss came with the corner's
extra 12% of wire capacitance. The second top brings the mean latency of every
part down by 0.24 to 0.47 ns, but the spread grows to 0.58 ns, between the
earliest registers of ``u_rx3`` (4.316 ns) and the top's response registers
(4.896 ns). The tables below are from the second run.

======  ======  =========  ========  ==========  ========
Mode    Corner  Setup WNS  Hold WNS  Insertion   Skew
======  ======  =========  ========  ==========  ========
func    slow    +0.237     +0.189    4.896       0.581
func    fast    +2.199     +0.052    1.933       0.141
shift   slow    +8.240     +0.189    4.896       0.581
shift   fast    +15.380    +0.052    1.933       0.141
======  ======  =========  ========  ==========  ========

The worst setup path is the strobe ``seq_chirp`` into ``u_rx0``. The worst hold
path is a write data register of ``u_rx3`` into its cube bank 1, 12 ps below the
partition's own sign-off figure of R02 (+0.064 ns).

Clock tree
----------

Latency is taken from the ``clk`` port to the clock pin of every rising-edge
register, midway between the early and the late arrival, so it carries no OCV
derate. The SRAMs are left out, because they may be clocked early on purpose.

========  =====  =============  ==============  =============  =============
Part      Sinks  Slow min (ns)  Slow mean (ns)  Slow max (ns)  Fast max (ns)
========  =====  =============  ==============  =============  =============
top       3339   4.418          4.553           4.896          1.896
u_rx0     8110   4.616          4.714           4.823          1.933
u_rx1     8110   4.538          4.636           4.745          1.922
u_rx2     8110   4.373          4.472           4.580          1.882
u_rx3     8110   4.316          4.414           4.523          1.861
========  =====  =============  ==============  =============  =============

::

    clk    all        35779 insertion 4.896, skew 0.581, latest at u_rsp.data[111]$_DFF_PP0_/CLK

About 2.1 ns of each partition's latency is its own tree. The skew leaves
0.12 ns to the 0.7 ns limit, and the top's response registers are again the
latest sinks.

Partition ports
---------------

Slacks are the worst of the paths through each group's pins. The external delay
is the arrival (inputs) or the required time (outputs) at the partition pin,
counted from the mean clock arrival at that instance's registers, which is how
the partition's constraint file counts its budget: 4.0 ns maximum on every port,
0.1 ns minimum on inputs and 0.0 ns on outputs. A maximum above the budget, or a
minimum below it (in bold), is a context that the partition's own sign-off does
not cover.

Setup slack, func, slow corner (ns):

==============  =========  =========  =========  =========
Group               u_rx0      u_rx1      u_rx2      u_rx3
==============  =========  =========  =========  =========
command in          1.417      2.538      4.079      1.615
strobes in          0.237      0.689      1.833      1.079
reset in            0.495      2.630      1.294      0.853
spectra in          1.350      1.402      2.846      2.691
response out        1.901      4.202      4.440      3.484
status out          3.764      4.416      5.691      5.479
scan in             1.249      2.422      4.140      1.186
scan out            2.422      3.527      4.972      4.140
==============  =========  =========  =========  =========

Hold slack, func, fast corner (ns):

==============  =========  =========  =========  =========
Group               u_rx0      u_rx1      u_rx2      u_rx3
==============  =========  =========  =========  =========
command in          0.688      0.491      0.316      0.548
strobes in          0.764      0.604      0.282      0.528
reset in            1.539      0.834      1.170      1.358
spectra in          0.764      0.670      0.182      0.200
response out        0.293      0.305      0.263      0.363
status out          0.767      0.536      0.313      0.377
scan in             0.453      0.749      0.358      0.347
scan out            0.749      0.541      0.302      0.358
==============  =========  =========  =========  =========

Maximum external delay, func, slow corner (ns):

==============  =========  =========  =========  =========  =========
Group               u_rx0      u_rx1      u_rx2      u_rx3     Budget
==============  =========  =========  =========  =========  =========
command in      **5.003**      3.893      2.455  **4.838**        4.0
strobes in      **6.263**  **5.960**  **4.790**  **5.533**        4.0
reset in        **4.288**      2.307      3.399      3.895        4.0
spectra in      **5.109**  **5.138**      3.723      3.803        4.0
response out    **4.116**      2.155      1.650      2.006        4.0
status out          2.499      1.850      0.563      0.573        4.0
scan in         **5.012**      3.600      2.049  **4.976**        4.0
scan out            2.672      2.230      1.126      1.195        4.0
==============  =========  =========  =========  =========  =========

Minimum external delay, func, fast corner (ns):

==============  =========  =========  =========  =========  =========
Group               u_rx0      u_rx1      u_rx2      u_rx3     Budget
==============  =========  =========  =========  =========  =========
command in          0.535      0.407      0.186      0.393        0.1
strobes in          0.678      0.582      0.244      0.445        0.1
reset in            1.323      0.582      0.972      1.170        0.1
spectra in          0.662      0.590  **0.087**      0.116        0.1
response out        0.146      0.128      0.101      0.135        0.0
status out          0.625      0.393      0.165      0.183        0.0
scan in             0.340      0.589      0.232      0.303        0.1
scan out            0.518      0.158      0.068      0.140        0.0
==============  =========  =========  =========  =========  =========

Every slack is positive, yet twelve maxima are over the 4.0 ns budget and one
minimum is under 0.1 ns. The inputs get away with it because each goes straight
to a register at the pin and leaves most of the period to the outside. The
strobes are over at all four instances, the near ones included, because
``seq_chirp`` goes from the top's port, with its 3.5 ns input delay, to every
partition pin without a register in the top:

::

    Startpoint: seq_chirp (input port clocked by clk)
    Endpoint: u_rx0/u_ingest.strobe_q$_DFF_PN0_
       3.500    8.286 ^ input external delay
                11.374   data arrival time
                 0.237   slack (MET)

The spectra of ``u_rx0`` and ``u_rx1`` cross the top from the notch edge in the
same way. The command bus from ``u_cmd`` reaches ``u_rx0`` and ``u_rx3`` about
5 ns after the mean clock arrival, through chains of slew repair buffers along
the arms. ``u_rx2`` spectra arrive only 0.087 ns after its mean clock arrival at
the fast corner, 13 ps earlier than its budget allows, although the flat hold
slack there is +0.182 ns. These figures are the input to the one rebudgeting
that the specification asks for.

Reset
-----

Recovery and removal of the synchronized core reset at each instance's
``rst_n``, func mode (ns):

========  ===============  ================
Instance  Recovery, slow   Removal, fast
========  ===============  ================
u_rx0     0.495            1.539
u_rx1     2.630            0.834
u_rx2     1.294            1.170
u_rx3     0.853            1.358
========  ===============  ================

The reset of ``u_rx0`` leaves ``u_reset.u_core_sync.stage2_q`` at 5.36 ns and
crosses 37 slew repair, fanout and hold buffers in the top and the
partition's reset tree, arriving at 11.33 ns against 11.83 ns required. In
shift mode the tester owns the reset, the SDC drops its removal check, and
recovery, bounded to half the shift period, is met by 8.6 ns or more.

512x64 read paths
-----------------

Worst data output of every cube and packer SRAM at the slow corner, with the
clock arrival at the macro and at its capture flip-flop (ns):

=============================  =========  =====  =====  =======
Macro                          Output     Slack  A_CLK  Capture
=============================  =========  =====  =====  =======
u_packer.u_bank0.u_macro       A_DOUT[0]  0.574  3.906  4.538
u_packer.u_bank1.u_macro       A_DOUT[0]  0.507  3.977  4.536
u_rx0/u_cube.u_bank0.u_macro   A_DOUT[1]  0.992  3.914  4.690
u_rx0/u_cube.u_bank1.u_macro   A_DOUT[8]  0.833  4.101  4.698
u_rx1/u_cube.u_bank0.u_macro   A_DOUT[1]  0.992  3.836  4.612
u_rx1/u_cube.u_bank1.u_macro   A_DOUT[8]  0.833  4.023  4.620
u_rx2/u_cube.u_bank0.u_macro   A_DOUT[1]  0.992  3.671  4.447
u_rx2/u_cube.u_bank1.u_macro   A_DOUT[8]  0.833  3.859  4.456
u_rx3/u_cube.u_bank0.u_macro   A_DOUT[1]  0.992  3.614  4.390
u_rx3/u_cube.u_bank1.u_macro   A_DOUT[8]  0.833  3.801  4.398
=============================  =========  =====  =====  =======

Every cube bank is clocked 0.6 to 0.8 ns ahead of its capture flip-flops and the
packer banks 0.56 to 0.63 ns ahead. The packer's bank 1 has the least margin.

What was not checked
--------------------

* The routed netlists leave out the antenna diodes that the SPEFs name, so the
  timer warns about their nodes and their pin capacitance is missing.
* The flow extracts with the via resistance of its rules, and sign-off sets its
  own, so the scaled SPEFs match sign-off's capacitance but not exactly its
  resistance.
* The top's own port budgets were not judged here, because the SDC takes their
  reference register from the mean over all flat registers, not over the top's.
* The typical corner was not timed.
* Under OpenROAD's sta a partition pin carries no timing, so the script takes
  the cells on the pin's net in its place. On the second top, func at the slow
  corner, that gave the same worst slacks, latencies and read paths within 2 ps
  and port figures within 0.10 ns. The partition drives its scan outputs
  through an assign, which leaves no driver on the port's own net there, so
  those 32 pins fail under sta. A session took about four minutes there,
  against five seconds in the layout tool.
