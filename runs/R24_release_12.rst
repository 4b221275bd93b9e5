R24: release 1.2, make signoff with the release bars and ECO 1
==============================================================

One ``make signoff`` in a fresh clone of commit 4c1a523, with ``build/`` a link
to an empty folder, an empty environment (``env -i PATH=$PATH
HOME=/tmp/relhome13 make signoff``) and the locked limits beside the clone, so
that the sign-off's lock comparison ran. It built both levels and ECO 1
through their hand-off views, ran the whole sign-off of ``cdm_rx``,
``cdm_top`` and ``cdm_top_eco1`` with ``--release`` and then every project
check, release 1.0's and the ECO's. It took about 67 minutes on a machine
that also ran CI.

::

    PASS signoff-cdm_rx (608 s)
    PASS signoff-cdm_top (1048 s)
    PASS signoff-cdm_top_eco1 (1131 s)
    SIGNOFF PASS cdm_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cdm_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS cdm_top_eco1: 32 passed; not applicable: rebuilt, faults
    PASS size, floorplan-cdm_top, feed-points, scan, fourstate, flat-timing,
         handoff, eco1-except, eq-cdm_top_eco1, scan-cdm_top_eco1,
         flat-timing-cdm_top_eco1, handoff-cdm_top_eco1
    15 passed, 0 failed

The ECO's route stage gave the same clock steps as run R23 b (the last copy
on the packer's parent fed from ``clknet_23_1_0_clk``), and its routed
database is byte for byte the working build's. Sign-off figures of
``cdm_top_eco1`` (from its report): setup +0.131 ns, hold +0.090 ns, power
269.37 mW, IR drop 0.445%, cells added 2,876, removed 239, resized 107, moved
182, nets rerouted 5,842 (5,841 in release 1.1: the one net more is the
copy's new input). The record check compared them with ``runs/signoff.csv``
and passed. Flat timing of the ECO's top, slow corner, func: setup
+0.095 ns, hold +0.253 ns, insertion 4.215 ns, skew 0.691 ns, latest register
``u_packer.u_stream.os_data[18]``; fast corner: setup +2.087 ns, hold
+0.071 ns, skew 0.223 ns; shift mode without a miss.

CI on the same commit, in a fresh clone with an empty environment
(``env -i PATH=$PATH HOME=/tmp/cihome13 .ci/run``), run beside this one: 27
passed, 0 failed, in 32 minutes.
