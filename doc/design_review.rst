====================
Design review record
====================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and then reviewed a second time. Each finding below
was shown with a failing case. The plan and the specification carry every fix.

Runs named by a plain word are runs of the top-level testbench (``+test=NAME``).
"passes" means that the run passes on the RTL of this commit (``make sim`` and the
sign-off's bench check, twelve runs). Flow runs are recorded in ``runs/``.
"planned" marks a run or report that has not been made yet.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Target n+1's corrected slope reached the single rotator slope by slot
       cycle 183, while target n's second pass used it from 160 to 287.
       Samples 23 to 127 of target n were rotated with the wrong slope
     - high
     - Each lane keeps a pending slope, which the loop writes, and a
       second-pass slope, loaded from it when the second pass starts. The loop
       is counted to the pending register
     - workload, bit exact against the model, and the assertion that the
       second-pass slope is constant through a pass (passes)
   * - R2
     - Code words crossed one handshake at a time over about 21 cycles, so a
       ``seq_frame`` between words 2 and 3 ran a frame with old and new codes
     - high
     - Shadow and active sets behind an explicit commit taken whole at
       ``seq_frame``. Descriptors name the set and the partitions keep both
     - ahb (commit in every cycle position around ``seq_frame``, back-to-back
       frames) and workload, bit exact (passes)
   * - R3
     - The top left reset at edge k and each partition synchronized again, at
       k+2 or k+3. A strobe or descriptor at k+1 was lost in some partitions
       and lockstep was lost for good
     - high
     - ``rst_n`` is synchronized once in the top and sent as one timed net
       with equal stages, so all core logic leaves reset on one edge. The
       first accepted cycle of each port is specified
     - reset_core and reset_both (a transfer at every port in the first
       cycle), CNT_MISALIGNED read as 0 at the end of every run (passes), and
       recovery and removal per instance in the flat timing (run R09, tightest
       recovery +1.930 ns at ``u_rx0``)
   * - R4
     - A core reset alone cleared the partitions' codes while the register
       file kept the host's codes, so results were despread with reset codes
     - high
     - Configuration and target table live only on ``clk``. The ``hclk`` side
       holds the slave and its handshakes. A core reset restores defaults and
       sets a sticky status bit
     - reset_core and reset_fabric: each reset alone in mid-traffic, then
       readback and a chirp checked against the model (passes)
   * - R5
     - A descriptor for chirp c at bin 200, while the writer was at bin 100,
       read stale words of chirp c-8, and after reset read unwritten words.
       The stale peaks stayed in the target table
     - high
     - A completion bit per chirp slot. A descriptor for an incomplete chirp
       runs its slot with flagged results and marked peaks that the estimator
       leaves out. Windows wrap inside their chirp
     - incomplete: the chirp being written, a chirp never written since
       reset (incomplete, passes), windows at bins 0 and 255 (edges, passes)
   * - R6
     - About 190 nets per partition did not fit a 20 µm notch margin (about
       55 tracks) or the channel junctions (180 nets on 166 tracks)
     - high
     - One command bus in and one response bus out, about 150 ports and 112
       nets from each far instance. ``u_rx3`` routes up the right margin and
       over ``u_rx2`` on TopMetal1. Margins sized from a net count
     - net count per junction in the specification's floorplan section, and
       routing of the top: global route leaves overflow that the detailed router
       clears, with no DRC violation (run R04)
   * - R7
     - Four SRAMs (0.399 mm²) and about 4,000 scan flip-flops (0.254 mm²)
       left 4.9 µm² per remaining cell in 1.25 mm² at 62%. Partitions of
       1.35 to 1.46 mm² give an L of 6.9 to 7.4 mm²
     - high
     - Partition and outline sized from the first synthesis, with scan
       flip-flops and halos counted. Storage-heavy units reported on their
       own. A miss of 6.3 or 7 mm² stays listed with its figure
     - size report per unit from the first synthesis (run R01) and the top's
       floorplan check (run R04): the partition is 1.76 mm² and the L 8.6 mm²,
       both listed as misses
   * - R8
     - 7.442 ns less a derated 6.82 ns read and 0.30 ns setup leaves 0.32 ns
       on the 512x64 read, less 0.1 ns per ns of unshared clock path, and
       negative at the slow-slew end of the macro's table
     - high
     - Each data output drives one flip-flop at its pin, the macro and its
       capture flip-flops share one leaf branch, the macro may be clocked early
       by a measured amount, and the A_CLK slew is capped
     - slow-corner report of every cube and packer read in the flat timing
       (run R09: all ten positive, worst +0.483 ns at a packer bank, whose
       clock leads its capture flip-flops by 0.59 ns)
   * - R9
     - The locked cell figures, twice the estimates, accept about three times
       the estimate at sign-off
     - medium
     - None to the limits: synthesis settings alone move the count by half,
       so the locked values stay a ceiling against gross error. The sizing
       parameter and a size report against 29,000 and 20,000 hold the plan
     - size report in CI (37,229 and 26,491 cells, listed as misses)
   * - R10
     - A collision or reset run with a 17-cycle loop passed, because the
       goals bounded only the workload run
     - medium
     - The goal is on the longest loop over every run, and every run with
       loop traffic prints it. A goal of at least 8 targets per chirp on the
       slowest lane
     - the top's sign-off goals over all runs (bench check passes, loop 13)
   * - R11
     - One budget set would take its minimum delays from the far instances,
       which hides hold failures at ``u_rx1`` and ``u_rx2``
     - medium
     - The set is an envelope: maximum delays from the far instances,
       minimum delays from the near ones
     - flat timing per instance against each port group's budget, before
       (run R06) and after the one rebudget (run R09: every group inside its
       budget at all four instances, minima at the fast and slow corners)
   * - R12
     - At LANES = 3 a chirp is 768 words, so ping-pong 512-word banks failed,
       and a core reset with ``os_ready`` low ended a block without
       ``os_last``
     - medium
     - A 1,024-word FIFO that streams as it fills and admits a chirp only
       with room for all of it, a header with the chirp number on each block,
       and a skid stage
     - backpressure: throttled until a chirp is dropped and the stream
       recovers, and a core reset during a stalled stream (passes)

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R13
     - A target without a loop update ran its second pass with the previous
       target's slope, left in the pending register
     - high
     - At the start of each second pass the pending register is reloaded with
       the first-pass slope of the target whose first pass just ended
     - incomplete (targets with no update) and bit-exact results (passes)
   * - R14
     - The last chirp of a frame was despread with the next frame's codes
     - high
     - Each chirp records the active set at its ``seq_chirp`` strobe, and
       descriptors name that set. A commit waits until the inactive set is
       free
     - ahb, the commit cases (passes)
   * - R15
     - A missing spectrum left a slot completed eight chirps earlier marked
       complete
     - high
     - ``seq_chirp`` clears the slot's completion bit, which is set only after
       bin 255
     - incomplete (passes)
   * - R16
     - A fabric reset during a register write could corrupt another core
       register
     - high
     - The crossing's data registers have no reset and load only while both
       sides are idle, so the write is made whole or not at all
     - reset_fabric, with the reset in every cycle of a write (passes).
       RTL simulation cannot show a torn capture, so the argument above
       covers that part
   * - R17
     - A late loop update overwrote a target entry that the host had replaced
     - medium
     - A host write sets the entry's host-written flag, which blocks the
       update's table write until the next dispatch
     - collision (passes)
   * - R18
     - After a core reset in the middle of a block, the host could not
       recognise the next header
     - medium
     - ``os_first`` marks every header word
     - backpressure, the core reset during a stalled stream (passes)
