R05: top, timing and layout groups of the sign-off
==================================================

We ran ``signoff run signoff/cdm_top.toml --only timing,layout`` on the routed top
of run R04. It failed three checks:

::

    fail nets: 4 nets break an antenna rule: net1041 on Metal4 at u_rx2/cmd_addr[4] (ratio 307.96, at most 200.00) ...
    fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[10], scan_in[11], scan_in[12]
    fail hold/shift/slow_1p08V_125C: -2.718 ns (at least 0), u_cdc.wdata_h[2]$_DFFE_PP_/Q to u_regs.code_shadow[3][2]$_DFFE_PP0P_/D; 866 of 7405 endpoints miss

Causes and fixes:

- The partition's abstract has no antenna areas, so the top's router could not
  see the gates that its long wires reach inside a partition. Every partition
  input now gets an antenna diode outside its pin before global routing (364).
- Stitching handed some scan inputs straight to a flop, and repair had removed
  their port buffers. Every scan input now drives a held buffer at its pin.
- The shift mode timed the functional crossings between ``clk`` and ``hclk`` as
  synchronous paths. Their hold check is dropped in shift, where the tester
  pulses the clocks apart. A first attempt also bounded them with the func
  mode's 7 ns maximum delay, which the resets' 10 ns input delay then broke
  (-13.8 ns). The resets in test mode now have an input delay of 0, a 20 ns
  bound and no removal check, because the tester changes them only with the
  clocks stopped.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - antenna
     - 4 nets over 200
     - pass
   * - electrical
     - 18 of 19
     - 19 of 19
   * - setup, func, slow
     - +0.153 ns
     - +0.212 ns
   * - hold, worst mode and corner
     - -2.718 ns (shift)
     - +0.051 ns (func, fast)
   * - clock latency, skew (top's registers)
     - 4.78 ns, 0.37 ns
     - 4.78 ns, 0.37 ns
   * - static IR drop
     - 0.075%
     - 0.075%

The IR drop was computed with the supply on every TopMetal2 pin shape of the
top, not at modelled feed points of the chip grid, so it is an estimate. The
power of the partitions is only what their timing views state. The decks (DRC
and LVS) and the function and logic groups were not part of this run.
