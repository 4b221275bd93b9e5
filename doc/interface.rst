===================
Surdo-CDM interface
===================

This document specifies what is seen at the ports of ``cdm_top`` and ``cdm_rx``
and in the registers, for LANES = 2. Cycles are ``clk`` cycles unless they are
called ``hclk`` cycles. The design itself is described in the Surdo-CDM
specification.

Top ports
=========

Budgets are input or output delays at the top's pins, relative to the clock
named, with a minimum of 0 ns. The ``shift`` mode runs both clocks at 40 ns with
10 ns in and out on every port.

.. list-table::
   :header-rows: 1
   :widths: 26 7 8 11 26 22

   * - Port
     - Dir
     - Width
     - Clock
     - Edge of the outline
     - Budget (ns)
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     -
     - top, at the elbow
     -
   * - ``hclk``, ``hresetn``
     - in
     - 1, 1
     -
     - top
     -
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``,
       ``hprot``, ``hmastlock``, ``hwdata``, ``hready``
     - in
     - 1, 16, 2, 1, 3, 3, 4, 1, 32, 1
     - ``hclk``
     - top
     - 9.0 in
   * - ``hrdata``, ``hreadyout``, ``hresp``, ``irq``
     - out
     - 32, 1, 1, 1
     - ``hclk``
     - top
     - 9.0 out
   * - ``seq_frame``, ``seq_chirp``
     - in
     - 1, 1
     - ``clk``
     - top
     - 3.5 in
   * - ``spN_valid``, ``spN_sop``, ``spN_data``, N = 0 to 3
     - in
     - 1, 1, 32
     - ``clk``
     - notch inner edges, beside ``u_rxN``
     - 2.7 in
   * - ``os_valid``, ``os_first``, ``os_last``, ``os_data``
     - out
     - 1, 1, 1, 64
     - ``clk``
     - right, at the elbow
     - 4.2 out
   * - ``os_ready``
     - in
     - 1
     - ``clk``
     - right, at the elbow
     - 4.2 in
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - both
     - top
     - 10 in ``shift``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17, 17
     - both
     - top
     - 10 in ``shift``

``hburst``, ``hprot`` and ``hmastlock`` are not used. ``scan_en`` and
``test_mode`` must be 0 in functional operation.

Spectra
-------

Each receiver's range-FFT block sends one bin per cycle with no back-pressure.
``spN_data`` holds I in [31:16] and Q in [15:0].

- ``seq_chirp`` strobe m (m = 0, 1, 2 and so on, counted from the core reset)
  starts chirp m. Its spectrum is written to chirp slot m mod 8. A word in the
  cycle of strobe m belongs to chirp m.
- After strobe m, the first word with ``spN_valid`` and ``spN_sop`` high is bin
  0. The next 255 words with ``spN_valid`` high and ``spN_sop`` low are bins 1 to
  255. Cycles with ``spN_valid`` low may fall anywhere. A word with ``spN_sop``
  high starts the chirp again at bin 0. This holds after bin 255 too, and the
  slot stays complete, so the range-FFT block must not start a chirp again once
  it has sent bin 255.
- The chirp slot is complete once bin 255 is written. A strobe clears its slot's
  completion, so a chirp that did not arrive whole is never taken as complete.
- These words are dropped and counted in CNT_DROPPED_BINS: a valid word with
  ``spN_sop`` low before the first ``spN_sop`` since the strobe, a valid word
  after bin 255, and any valid word before the first strobe after a core reset.
- Bins 0 to 255 of chirp m must arrive before strobe m+1.

Strobes
-------

``seq_chirp`` and ``seq_frame`` are high for one cycle. Every cycle in which one
is high counts as a strobe. The sequencer's nominal chirp is 2,662 cycles.
``seq_frame`` marks the start of a frame and is the commit point for the
configuration. It comes before the ``seq_chirp`` of the frame's first chirp, or in
the same cycle, and a commit taken at it applies from that chirp on. With no ``seq_chirp``
strobes, no target is dispatched.

Output stream
-------------

A word moves when ``os_valid`` and ``os_ready`` are both high at a ``clk`` edge.
While ``os_valid`` is high and ``os_ready`` low, ``os_data``, ``os_first`` and
``os_last`` hold. ``os_valid`` may fall between words of a block, so the host
must not expect a block to stream without gaps. No word is lost or repeated when
``os_ready`` falls.

Each round produces one block of 1 + 32 × ntargets words, where ntargets is the
number of targets in the round, unless the block is cut (below). A round with no targets produces no block. The
first word is the header, with ``os_first`` high. The last word has ``os_last``
high.

.. list-table:: Header word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [63:56]
     - 0xA5
   * - [55:52]
     - incomplete mask. Bit r is set when receiver r's results in this block are
       flagged, because the chirp slot that they read was not complete
   * - [51:48]
     - 0
   * - [47:40]
     - ntargets
   * - [39:32]
     - 0
   * - [31:0]
     - chirp number c (the round for chirp c is requested at strobe c+1)

After the header the block holds the targets in dispatch order: index k = 0 to
7, and for each k lane 0 then lane 1, leaving out the entries that are not
members. For each target it holds transmitters 0 to 3, for each transmitter kept
bins 0 to 3 (window bins 15 to 18), and for each kept bin two words:

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - Word
     - [63:32]
     - [31:0]
   * - W0
     - receiver 1 (``u_rx1``)
     - receiver 0 (``u_rx0``)
   * - W1
     - receiver 3 (``u_rx3``)
     - receiver 2 (``u_rx2``)

Each 32-bit value is a second-pass bin in the sample format. A receiver whose
result is missing in the cycle of the others reads as 0 and counts in
CNT_MISALIGNED. A flagged result's value is free.

The block is admitted when the round's first result arrives and the banks then
have at least 1 + 32 × ntargets free words. Otherwise the whole block is dropped,
CNT_DROPPED_CHIRPS counts and STATUS.chirp_dropped is set. None of its words
appear, and the stream goes on with the next admitted block.

A result whose flags the header's mask does not cover cuts its block. Only a
target that read a chirp slot overwritten during its round gives one (section
Shared resources). That result and the rest of the round are not written,
CNT_DROPPED_CHIRPS counts and STATUS.chirp_dropped is set. The cut block has no
``os_last`` and the next block starts with ``os_first``, so the host drops the
unfinished one, as after a core reset. Until the stream has passed the cut, a
new block is refused.

AHB-Lite slave
==============

The slave serves 32-bit registers on ``hclk``.

- A transfer is taken when ``hsel``, ``htrans[1]``, ``hready`` and
  ``hreadyout`` are high at an ``hclk`` edge. Burst transfers are served as
  single ones.
- A word access (``hsize`` = 2, ``haddr[1:0]`` = 0) to a mapped address crosses
  to ``clk``, with ``hreadyout`` low meanwhile, and completes OKAY.
- A transfer of another size, a misaligned address, an unmapped address, or any
  transfer while the core is in reset gets the two-cycle ERROR response: a cycle
  with ``hreadyout`` low and ``hresp`` high, then a cycle with both high.
- An access that is waiting or crossing when the core enters reset also ends
  with ERROR, unless its acknowledge is already on its way back (section
  Resets).
- Writes to read-only registers are ignored and complete OKAY.

An access to an idle slave completes 5 or 6 ``hclk`` cycles after its address
phase, and so does an access right after an ERROR response, which has no
handshake to wait for. The first access after a fabric reset, at f0+2, completes
6 or 7 cycles after its address phase. An access that follows another at once
waits for the previous handshake to return to zero and completes 6 or 7 cycles
after its address phase. Every access completes within 12 ``hclk`` cycles while
the core is out of reset.

Registers
---------

Byte addresses. Fields that are not listed read 0. e runs from 0 to TARGETS-1,
and entry e belongs to lane e div 8 and target index e mod 8. Every other address
is unmapped, including 0x10C + 16e.

.. list-table::
   :header-rows: 1
   :widths: 15 20 13 15 37

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0xCD40_0201
     - [31:16] 0xCD40, [15:8] LANES, [7:0] 0x01
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] run, [1] loop enable
   * - 0x008
     - STATUS
     - RO, W1C
     - 0x0000_0001
     - see below
   * - 0x00C
     - IRQ_EN
     - RW
     - 0
     - [6:0], one per STATUS bit. Only the fabric reset clears it
   * - 0x010
     - COMMIT
     - WO, reads 0
     -
     - [0] arms a commit when written 1
   * - 0x014
     - LOOP
     - RW, shadow
     - 0x0000_0302
     - [3:0] kp_shift, [11:8] ki_shift
   * - 0x020 to 0x02C
     - CODE0 to CODE3
     - RW, shadow
     - 0
     - bit n is chip n of transmitter k
   * - 0x034
     - LOOP_ACTIVE
     - RO
     - 0x0000_0302
     - active copy of LOOP
   * - 0x040 to 0x04C
     - CODE_ACTIVE0 to 3
     - RO
     - 0
     - active copies of CODE0 to CODE3
   * - 0x050
     - CNT_CHIRPS
     - RO
     - 0
     - ``seq_chirp`` strobes
   * - 0x054
     - CNT_DROPPED_CHIRPS
     - RO
     - 0
     - blocks refused or cut by the packer
   * - 0x058
     - CNT_SKIPPED
     - RO
     - 0
     - loop updates not made because a peak was marked, the peaks were not
       aligned or the entry was written by the host
   * - 0x05C
     - CNT_MISALIGNED
     - RO
     - 0
     - cycles in which peak or result words were not present from all four
       partitions with one tag. Tags are compared on bits 8 to 0
   * - 0x060
     - CNT_DROPPED_BINS
     - RO
     - 0
     - spectrum words dropped, summed over the four receivers
   * - 0x064
     - CNT_OVERRUNS
     - RO
     - 0
     - waiting rounds replaced by a newer request
   * - 0x068
     - LOOP_MAX
     - RO
     - 0
     - [7:0] longest correction loop in cycles
   * - 0x06C
     - FIFO_LEVEL
     - RO
     - 0
     - [10:0] words in the packer FIFO, from their entry until they are read
       from the banks. Up to four more wait in the stream's output stage
   * - 0x100 + 16e
     - ENTRY_CTRL(e)
     - RW
     - 0
     - [31] valid, [7:0] range bin
   * - 0x104 + 16e
     - ENTRY_SLOPE(e)
     - RW
     - 0
     - [15:0] slope, in 2^-16 turns per sample
   * - 0x108 + 16e
     - ENTRY_STATE(e)
     - RO
     - 0
     - [15:0] loop-filter state, the previous error e ≈ 2048 (A - B) /
       (A + B)

Counters are 32 bits, count from the core reset and wrap. A loop that is
disabled neither updates nor counts.

LOOP_MAX is the longest correction loop, in cycles, over every corrected slope
sent since the core reset. For each one the estimator counts the 8 cycles
from the target's last peak (kept bin 3 of transmitter 3) in its input stage to
the corrected slope in the top's command register. It adds one for
the top's input register and 5 for the cycles outside the top at s = 0 (the
specification's section Correction loop), so LOOP_MAX reads 14 once a slope has
been sent. The 5 cycles are a constant, so repeater stations would not show in
it.

ENTRY_STATE holds the early-late error e of the specification's section
Estimator and loop filter, A and B being the squared halved steps into kept
bins 2 and 1. Release 1.0 held e ≈ 4096 d / P(kept bin 1) there, with
d = P(kept bin 2) - P(kept bin 0), and its loop was 13 cycles. Release 1.x's
ECO 1 had release 2.0's error and a loop of 15 cycles. The corrected slopes of
release 2.0 therefore differ from release 1.0's. LOOP, its reset value, every
other reset value and the register map are release 1.0's. IRQ_EN keeps its value
through a core reset.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 10 22 13 55

   * - Bit
     - Name
     - Access
     - Set by
   * - 0
     - core_reset
     - W1C
     - the core being in reset, as seen on ``hclk``, and a fabric reset. Held
       on the ``hclk`` side, so it survives the core reset
   * - 1
     - commit_pending
     - RO
     - a COMMIT write, until the commit is taken
   * - 2
     - chirp_dropped
     - W1C
     - a block refused or cut by the packer
   * - 3
     - overrun
     - W1C
     - a replaced round request
   * - 4
     - bins_dropped
     - W1C
     - a dropped spectrum word
   * - 5
     - update_skipped
     - W1C
     - a skipped loop update
   * - 6
     - misaligned
     - W1C
     - a misaligned cycle
   * - 8
     - active set
     - RO
     - the configuration set in use, toggled by each commit

A W1C bit is cleared by writing 1 to it. When an event sets a bit in the cycle in
which a write clears it, the bit stays set. The ``hclk`` side clears core_reset
at the same access.

``irq`` is a level on ``hclk``, high while any STATUS bit 0 to 6 is set with its
IRQ_EN bit. It follows STATUS and IRQ_EN within four ``hclk`` cycles, so it can
stay high for that long after the write that clears the last enabled bit. With
IRQ_EN[0] set, it rises within four ``hclk`` cycles of ``rst_n`` falling and
stays high until the host clears STATUS.core_reset.

Target table and commit
-----------------------

- A host write to ENTRY_CTRL or ENTRY_SLOPE sets the entry's host-written flag.
  While the flag is set, loop updates of that entry are not written to the table
  and count in CNT_SKIPPED. Dispatch of the entry clears the flag.
- A round's members are the entries valid at its ``seq_chirp`` strobe. Each
  descriptor takes the range bin and slope that its entry holds when it is
  dispatched.
- CTRL.run = 0 stops new rounds. A request made while run was 1 still starts.
  A round that is dispatching finishes.
- The shadow set (LOOP, CODE0 to CODE3) becomes active at the first registered
  ``seq_frame`` after a COMMIT write at which the inactive set is free, as the
  specification's section Configuration sets and commit describes. STATUS.1
  shows a commit that is waiting.

Partition ports
===============

Every input of ``cdm_rx`` is registered in the first register stage after the
pin, and every output comes straight from a register. The top drives every input
except the spectra and the strobes from a register and captures every output in a
register, so each path between the levels takes one cycle. The port budgets are given in the
Surdo-CDM integration notes, section Port budgets.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, already synchronized by the top and timed as data
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - clock-gate test enable and scan select, and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan chains, stitched in the netlist
   * - ``sp_valid``, ``sp_sop``, ``sp_data``
     - in
     - 1, 1, 32
     - spectra, as at the top's ``spN_*`` ports
   * - ``seq_frame``, ``seq_chirp``
     - in
     - 1, 1
     - strobes, wired from the top's pins, so the top and every partition
       register a strobe at the same edge. ``seq_frame`` is not used inside
   * - ``cmd_valid``, ``cmd_kind``, ``cmd_lane``, ``cmd_addr``, ``cmd_data``
     - in
     - 1, 2, 2, 6, 32
     - command bus
   * - ``rsp_valid``, ``rsp_kind``, ``rsp_tag``, ``rsp_data``
     - out
     - 1, 1, 10, 32
     - response bus
   * - ``st_error``
     - out
     - 4
     - error pulses

Command bus
-----------

One word per cycle while ``cmd_valid`` is high. The same word reaches all four
partitions in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 18 10 30 34

   * - Kind
     - Meaning
     - Lane
     - ``cmd_addr``
     - ``cmd_data``
   * - 0
     - configuration write
     - ignored
     - [5] set, [4:0] register (0 to 3 = CODE0 to CODE3)
     - the code word, chip n in bit n
   * - 1
     - target descriptor
     - lane
     - [5:3] chirp slot, [2:0] target index
     - [31:16] first-pass slope, [15:8] range bin, [0] configuration set,
       others 0
   * - 2
     - corrected slope
     - lane
     - [2:0] target index
     - [15:0] slope
   * - 3
     - reserved, ignored
     -
     -
     -

A word that the top's command register holds in cycle u is in the partition's
command register in cycle u+1 and takes effect in cycle u+2. For a corrected
slope that is the pending-slope register.

- A descriptor can arrive at any slot cycle and is held until the lane takes it
  at slot cycle 112. The top sends it at slot cycle 0.
- A corrected slope is taken when its index matches the target whose first pass
  ended in the current slot. Otherwise it is ignored and ``st_error[2]`` pulses.

Response bus
------------

One word per cycle while ``rsp_valid`` is high.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Meaning
   * - ``rsp_kind``
     - 0 first-pass peak, 1 second-pass result
   * - ``rsp_tag[9]``
     - flag: the descriptor named a chirp slot that was not complete at slot
       cycle 112. A flagged peak is marked and left out of the loop
   * - ``rsp_tag[8:7]``
     - lane
   * - ``rsp_tag[6:4]``
     - target index
   * - ``rsp_tag[3:2]``
     - transmitter
   * - ``rsp_tag[1:0]``
     - kept bin k, window bin 15 + k
   * - ``rsp_data``
     - the bin, in the sample format

A peak that the bin selector presents in cycle s is in the partition's output
register in cycle s+2, never later. The estimator takes steps between
neighbouring kept bins, so kept bins 1 and 2 of a transmitter must each follow
the bin before in the cycle before. A group that breaks this has its
update skipped and counted in CNT_SKIPPED. The bin selector always presents the
four kept bins in consecutive cycles. Results wait in a queue of two words per
lane (four at LANES = 3). A lane presents its kept bins in bursts of four every 32
cycles, and at LANES = 2 the two lanes' bursts are 16 cycles apart, so a queue
never holds more than one word. An overflow would pulse ``st_error[3]``.

.. list-table:: st_error, one-cycle pulses
   :header-rows: 1
   :widths: 10 90

   * - Bit
     - Event
   * - 0
     - a spectrum word was dropped
   * - 1
     - a descriptor named a chirp slot that was not complete
   * - 2
     - a corrected slope was ignored
   * - 3
     - a result queue overflowed, which must never happen

Resets
======

Both resets are active low and assert asynchronously. Each must stay low for at
least 160 ns (8 ``hclk`` periods) with both clocks running, alone or together.
That covers the longest chain that a reset must clear: a pending access sees the
core reset through the two-stage synchronizer of the slave's view and ends its
two-cycle ERROR response, while the acknowledge of the crossing returns through
its own synchronizer, about 5 ``hclk`` cycles, with a margin of three.

.. list-table:: What each reset alone does
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Outcome
   * - ``rst_n``
     - Clears the four partitions (cube completion, lanes, queues), the
       configuration (shadow and active, LOOP and codes), the target table and
       host-written flags, the loop, the sequencer and chirp count, the packer
       (the FIFO is emptied and ``os_valid`` is low no later than the next
       ``clk`` edge), every counter and the ``clk`` side of the crossing. Sets
       STATUS.core_reset, which stays set until the host clears it. IRQ_EN
       keeps its value. Every AHB access, new or pending, completes with ERROR
       while the core is in reset, except one whose acknowledge is already on
       its way back (below). A block cut by the reset has no ``os_last``, and
       the next block starts with ``os_first``, so the host drops the
       unfinished one.
   * - ``hresetn``
     - Clears the AHB slave, IRQ_EN and the ``hclk`` side of the crossing, and
       sets STATUS.core_reset. The core runs on. A register write in progress is made
       whole or not at all, and never to another register. A read in progress
       is lost.

.. list-table:: First transfer accepted after a reset
   :header-rows: 1
   :widths: 30 70

   * - Port
     - First accepted transfer
   * - Spectra, strobes, ``os_ready``
     - Let e0 be the first ``clk`` edge at which ``rst_n`` is sampled high.
       The synchronized reset rises after edge e0+1. A value presented before
       edge e2 = e0+2 is registered at e2, which is the first edge at which the
       core captures. e2 is also where the global cycle count g is 0
   * - Stream
     - ``os_valid`` is low from the reset until the first header word, which
       has ``os_first``
   * - AHB after ``hresetn``
     - Let f0 be the first ``hclk`` edge at which ``hresetn`` is sampled high.
       An address phase sampled at f0+2 or later is accepted
   * - AHB after ``rst_n``
     - Let h0 be the first ``hclk`` edge at which ``rst_n`` is sampled high.
       An address phase sampled at h0+1 or earlier gets ERROR, and one sampled
       at h0+2 or later is served. The core is out of reset by then, because
       h0+2 is at least 40 ns after ``rst_n`` rises and the core needs two
       ``clk`` edges
   * - AHB after both
     - the later of the two rules above

The AHB slave sees the core reset through a two-stage synchronizer on ``hclk``,
so its registers change state only at ``hclk`` edges. Let r1 be the first
``hclk`` edge after ``rst_n`` falls. An access whose acknowledge had reached the
``hclk`` side's synchronizer before the fall can still have its OKAY response
registered at r1 or r1+1, or at r1+2 when a synchronizer's first flip-flop
resolves late. Its read data are the register's value before the reset, and a
write that it made is undone by the reset. From r1+2 (r1+3) on, a pending access
ends with ERROR, and so does every new transfer until h0+2 (table above).

After a core reset the host must write the configuration, the target table and
CTRL again, and clear STATUS.core_reset. The first round is requested at strobe 1
for chirp 0.

Shared resources
================

Where two requests can meet on one address or resource, the outcome is as
follows.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Resource
     - Requests
     - Outcome
   * - Cube bank
     - spectrum write and a lane's window read
     - The write goes first and the read waits a cycle. The slot schedule does
       not move. In normal operation they never meet, since a lane reads the
       last complete chirp, in the other bank
   * - Cube bank
     - two lanes' window reads
     - never meet: the fetches are 144 cycles apart
   * - Window SRAM
     - target n+1's writes and target n's reads
     - never in one cycle (slot cycles 0 to 31 against 160 to 287), and on
       different words
   * - Chirp slot
     - strobe m and the fetches of the round for chirp m-8, which chirps
       faster than about 370 cycles allow
     - Chirp m overwrites the slot. Every target of that round that is not yet
       dispatched at the strobe, or is in its dispatch slot (a strobe sampled
       in the slot's last cycle counts in the next slot), is stale. Its peaks
       are marked and its results flagged, so its block is cut (section
       Output stream)
   * - Target-table entry
     - host write and loop update in one cycle
     - The host write wins. The update's table write is discarded and counted
       in CNT_SKIPPED, and the corrected slope is still sent to the partitions
   * - Target-table entry
     - host write, then a loop update before the entry's next dispatch
     - The host's value stays in the table. The update is handled as in the
       row above, and the slope that it sends is computed from the host's
       value
   * - Target-table entry
     - host write and dispatch in one cycle
     - The descriptor carries the value held before the write, and the
       host-written flag stays set
   * - Target-table entry
     - host write and the round snapshot at ``seq_chirp``
     - The snapshot takes the valid bit held before the write
   * - Commit
     - COMMIT write and registered ``seq_frame`` in one cycle
     - taken at the next ``seq_frame``
   * - Commit
     - shadow write and the commit being taken in one cycle
     - The active set takes the value held before the write, which stays in
       the shadow for the next commit
   * - Commit
     - commit taken and ``seq_chirp`` in one cycle
     - The chirp records the new set
   * - STATUS bit
     - event and W1C clear in one cycle
     - The bit stays set
   * - Packer FIFO
     - result writes and stream reads
     - Writes go first. The stream may pause for a cycle. Every admitted word
       leaves exactly once, in order
   * - Packer FIFO
     - admission test and a word leaving in the same cycle
     - Order free: the test may count that word as held or as free, so a block
       that needs exactly the free space plus one word may go either way
   * - Command bus
     - corrected slope, descriptor, configuration word
     - Slope first, then descriptor, then configuration. A waiting word goes
       in the next free cycle. A descriptor is needed only at slot cycle 112,
       and configuration words only before the first descriptor that names the
       new set, a chirp later
   * - Response bus
     - a peak and a result of one partition
     - The peak goes and the result waits in its lane's queue. At LANES = 2
       the two lanes' peaks never meet
   * - AHB slave
     - an access and a core reset
     - ERROR, or OKAY in the first edges for an access whose acknowledge is on
       its way back, as in Resets. A write that the core side had already made
       is undone by the reset itself
   * - AHB slave
     - an access and a fabric reset
     - The write is made whole or not at all. A torn or changed write cannot
       happen, because the crossing's data registers have no reset and load
       only while both sides are idle
