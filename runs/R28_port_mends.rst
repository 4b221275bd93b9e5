R28: the top with four port mends, and a trim for its clock gates
=================================================================

Four faults of the top's RTL were found at its ports, and their mends went
into one new layout of the top on the main line. The partition does not
change. Each layout below was built by the project's flow from the RTL at 8
threads, in about 4 minutes; the last one was then signed off from a clean
checkout.

Mends and their checks
----------------------

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Fault
     - Mend
     - Check, on commit 1b0ec18 and after
   * - A block carried results of chirp c+8, unflagged, under chirp c's header
       when chirps came faster than about 370 cycles
     - ``top_seq`` marks a target stale when the strobe that overwrites its
       round's slot comes before the end of its dispatch slot, ``top_rsp``
       flags its peaks and results, and ``top_packer`` cuts the block at the
       first result that the header's mask does not cover
     - ``incomplete`` run: at 300 cycles 448 of 4,096 unflagged results of
       zero chirps were not 0 before, 0 of 3,392 after, with 5 blocks cut
   * - A host write in the cycle of a loop update kept ENTRY_STATE without
       counting the skip
     - ``top_targets``'s host-written output includes the same-cycle write
     - ``collision`` run: "write 477 cycles after the dispatch kept
       ENTRY_STATE(0), but CNT_SKIPPED went 13 to 13" before, passes after
   * - The core reset reached the AHB slave's registers asynchronously
     - the slave's view of ``rst_n`` is a ``cdm_sync2``, reset to ready by the
       fabric reset
     - ``make reset-check``: 83 of 105 ``hclk`` registers listed before
       (``u_ahb.phase``, ``hreadyout``, ``hresp``, ``hrdata``,
       ``core_reset_h``, ``clear_reset_q``, ``u_cdc.req_h`` and the
       crossing's payload), none of 120 after
   * - A core reset cleared IRQ_EN
     - IRQ_EN is a register of ``top_ahb``, cleared only by the fabric reset;
       STATUS bits 1 to 6 cross as levels
     - ``reset_core`` run: "IRQ_EN reads 00000000 after a core reset,
       expected 00000053" before, passes after; ``reset_fabric`` checks the
       fabric reset's clear

The first mend of the first fault held every header in the FIFO until its
block's last result, so that the mask could cover the whole block. It passed
its check, but it delayed every block by about a round in normal operation,
and the workload's longest interval between target completions, read on the
stream, fell from 288 to 76 cycles, which then measured the FIFO's drain and
not the lane. The packer now cuts an overtaken block instead, and the figure
reads 288 again.

With the synchronized view, an access whose acknowledge was on its way back
when ``rst_n`` fell can complete OKAY up to the third ``hclk`` edge after the
fall. The ``reset_both`` runs saw writes complete 34.8 to 50.8 ns into a core
reset and failed on the old rule; the bench and the interface document now
give the new one.

Layouts
-------

.. list-table::
   :header-rows: 1
   :widths: 26 13 13 16 16 16

   * - Build
     - ECO setup (ns)
     - ECO hold (ns)
     - Flat skew, slow (ns)
     - Global route over (edges, tracks)
     - Outcome
   * - 1, header held
     - -0.043
     - +0.101
     - not run
     - 362, 379
     - setup missed at the command register
   * - 2, count's zero test registered
     - +0.147
     - +0.101
     - 0.476
     - 171, 179
     - closed, then replaced by the cut
   * - 3, block cut
     - +0.291
     - +0.069
     - 0.731
     - 365, 386
     - skew and the right margin missed
   * - 4, registers out of the right margin
     - +0.211
     - +0.084
     - 0.754
     - 366, 382
     - skew missed
   * - 5, gated trees built first
     - not reached
     - not reached
     - not run
     - 4,395, 6,131
     - stopped in detailed routing
   * - 6, gates trimmed
     - +0.084
     - +0.054
     - 0.341
     - 299, 315
     - closed; signed off

Build 1's worst path ran from ``chirp_count`` through the request's 32-bit
zero test, the round start and the descriptor's valid bit, which the stale
logic loaded further, into the command register. The test is now a register
loaded with the count's next zero test at each strobe, equal to
``chirp_count != 0`` in every cycle.

In build 3 legalization had shifted ``u_rsp.data[8]`` a row down into the
right margin beside ``u_rx2``, and the per-region check failed on it. The
placement's repair step returns registers from the right margin as it does
from the mouth (two in build 4).

Builds 3 and 4 put the flat skew over 0.7 ns. The trim had brought every
group's mean together, but one tap feeds all twenty clock gates. At slow on
the ECO's extraction of build 4:

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Mean latency (ns)
   * - behind ``u_regs.u_active_gate``
     - 140
     - 4.043
   * - behind ``u_regs.u_shadow_gate``
     - 140
     - 3.658
   * - behind the table entries' gates 0 to 7, 13
     - 41 each
     - 3.487 to 3.588
   * - behind the table entries' gates 8 to 12, 14, 15
     - 41 each
     - 3.262 to 3.389
   * - the elbow's ungated registers
     - 2,439
     - 3.521

The gates' own tree reached the gates 0.29 ns apart (2.678 to 2.966 ns), and
the trees behind them took 0.37 to 0.75 ns. Building the gated trees in a
pass of their own first, so that the gates' tree would see their delays
(build 5), overflowed global routing by 6,131 tracks, and the detailed router
still had 29,830 violations at its 20th pass after 26 minutes, so the run was
stopped. The trim instead puts delay cells ahead of each gate until its
registers meet the latest gate's, then trims the taps (build 6): the gates lie
0.121 ns apart after the second pass, and every part's mean within 0.058 ns.

Build 6 at slow: the top's 28,916 cells are 101.6% of the size plan, the elbow
is at 78.9% with no register in the mouth or the right margin, and the
tightest gcell is at 111% (x 3,830 to 3,859 µm, y 2,390 to 2,419 µm, left of
the packer SRAMs). The remaining overflow is vertical left and right of the
packer SRAMs and horizontal at the mouth; it stays in ``signoff/pending``.

Sign-off
--------

One ``make signoff`` from a clean clone of commit 4f8b783, with the lock beside
it and an empty environment, took 52 minutes at 8 threads:

.. code-block:: text

   SIGNOFF PASS cdm_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cdm_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS flat-timing (20 s)
   PASS handoff (47 s)
   PASS reset-crossings (2 s)
   10 passed, 0 failed

Both sign-offs ran with ``--release``, and the top's record matched the
figures that ``--record`` had written from the same layout. The partition's
LEF, slow Liberty and netlist are byte for byte those of the working build.
The top's figures: setup +0.229 ns, hold +0.050 ns, 28,916 cells, 269.35 mW,
IR drop 0.443%, mutants 96.7% of all and 85.0% in control logic. The rtl check
rests 399 of 12,449 compare points on 20,000 random cycles (the estimator's
squarers). Four mutants survived, inside the allowance: 92, 93 and 104 as in
run R27, and 23 (``u_seq.open_index[2]`` stuck at 1 in the stale window's
compare), which a better test answers after this run. The flat timing equals
the working build's: skew 0.341 ns and insertion 4.192 ns at slow.

After the run
-------------

The testbench then gained cases in which the overwriting strobe lands just
after the window take in an open dispatch slot, each with the other lane's
open target left out of the round, so that the tested target is the first
stale one. A scratch copy of the RTL with the survivor's change on entry 3
alone, and one on entry 11 alone, each fail the ``incomplete`` run. On the
same layout, ``signoff run --only lock,design,bench,coverage,mutants`` passed
on commit 0df5386 with survivors 92, 93 and 104 only (mutants 1,289 s before
the last case, 784 s with it), and gatesim passed on 7690e51, the commit
before, which lacks the case for entry 11.

Not run or not met
------------------

- The global route ends over its adjusted capacity (299 edges by 315 tracks),
  as in run R27; no attempt in this run addressed it.
- The packer banks lead their capture flip-flops by 0.403 ns in flat timing,
  under the trim's aim of 0.5 ns; the reads keep +0.375 ns of setup slack.
- The bench runs at LANES = 2 only.
