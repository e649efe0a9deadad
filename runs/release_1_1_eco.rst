Release 1.1: the functional ECO on the routed top
=================================================

Release 1.1 adds ``CONTROL.REPLAY_OFF`` to the routed top of release
1.0.1 as a functional ECO (``eco/plan.rst``). This record gives the ECO
builds that decided its form and the whole sign-off of the last one. All
builds ran ``make eco`` (``flow/eco.mk``) on the same start, the routed
top of release 1.0.1 (``build/acq_top/final.odb``), at 8 threads; each
takes about 90 s from the patched synthesis to GDS.

Builds
------

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Result
   * - first (commit ``3907d6d``)
     - merger as first patched: rotating pick over the kept replays, the
       header registers loaded from the pick
     - sign-off frozen, equivalence, slack (setup +0.155 ns, hold
       +0.113 ns), electrical, routing, bench and gatesim pass; boundary
       budgets fail: the top takes 5.59 ns of the 5.2 ns report budget
       from ``u_group0/replay_valid``, 17 gate levels to the header
       registers
   * - pick
     - one-hot pick, header fields loaded at every turn, queue and
       ``replay_ready`` written with the pin as the last select
     - reports 5.70 ns at ``u_group3/replay_valid``: the queue and
       ``replay_ready`` endpoints now keep over 1.0 ns of slack, and the
       header registers' selection alone binds (weak drivers on the long
       wires from the pick to the 15 header bits)
   * - header from the pins
     - the header read from the served partition's pins under
       ``replay_select``; the 15 header registers dropped
     - reports 5.56 ns at ``u_group3/replay_last``, through the decision
       queue's pop into its count; readback 5.02 ns of 5.3
   * - registered pop, dropped registers removed
     - the queue pops one cycle after the last byte; the ECO removes the
       dropped registers and closes their scan chains
     - reports 4.68 ns, ``replay_ready`` 2.28 ns; readback 5.17 ns of 5.3,
       through the ``CONTROL`` read's copied cone
   * - repair at the budgets
     - repair sees the 360 partition outputs of the readback and report
       groups at their budgets plus the 0.3 ns margin
     - boundary budgets pass (reports 4.16, readback 4.97, ``replay_ready``
       2.27 ns); frozen, equivalence, slack (+0.294 / +0.104 ns),
       electrical, bench, gatesim and every project check pass; a whole
       sign-off failed on ``clocks`` and was stopped during ``drc``: 155.46 ps of register clock
       slew at the typical corner against 150 ps, at the eight flops of
       ``eco_clock_leaf_1``, a ``sg13g2_buf_1`` copied from its neighbour
   * - final (commit ``99a4328``)
     - new leaf buffers no weaker than ``sg13g2_buf_2``
     - ``clocks`` 28 of 28; the whole sign-off below

Whole sign-off of the final build
---------------------------------

``signoff run signoff/acq_top_eco.toml --record`` on the final build
(commit ``2f48ad4`` records its figures in ``signoff.csv``), 36.6 minutes:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 289 s
           note: placement: frozen.except allows 514 changes
   PASS  equiv        6 of 6 items passed, 401 s
   PASS  clocks       28 of 28 items passed, 248 s
   PASS  ir           2 of 2 items passed, 686 s
   PASS  lvs          11 of 11 items passed, 1046 s
   PASS  drc          3 of 3 items passed, 2189 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: bench_adc_msps=128 synth_cells=37895 die_area_um2=1.1341e+07 core_area_um2=1.1224e+07 cell_area_um2=9.3816e+05 wire_length_um=3.4492e+06 power_mw=208.83 period_ns=7.2727 setup_slack_ns=0.29769 hold_slack_ns=0.1054 timed_endpoints=38337 exceptions=24 excepted_endpoints=2114 max_delays_ns=47.273
   SIGNOFF PASS acq_top_eco: 31 passed; not applicable: rebuilt, faults, record

Frozen check and ECO figures
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Goal
   * - start pins moved to new logic (start cells changed)
     - 65 pins on 65 cells
     -
   * - cells added (``cells_added``; diodes aside)
     - 1,452, of which 67 flops, 1,057 copied gates, 5 corridor
       repeaters, 10 clock leaf buffers and the rest from repair; and 51
       diodes
     - at most 1,600
   * - cells removed (``cells_removed``; diodes aside)
     - 514, of which the 15 dropped header registers; and 3 diodes
     - at most 600
   * - cells resized, cells moved
     - 0, 0
     - 0 moved
   * - nets rerouted (``nets_rerouted``)
     - 3,099
     - at most 3,500
   * - frozen ports, placement, pins, pin order, outline
     - 0 changes each, and no listed name that matches no change
     -
   * - standard cells but fill
     - 48,976 (47,990 in release 1.0.1)
     -
   * - synthesized cells
     - 37,895 (37,468)
     -

Timing before and after
-----------------------

Sign-off's worst slack in ``func`` at each corner, before (release
1.0.1's top, ``signoff run signoff/acq_top.toml``) and after (the ECO),
in ns:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - ``slow_1p08V_125C_aged``
     - +0.271
     - +0.298
     - +0.398
     - +0.283
   * - ``fast_1p32V_m40C``
     - +2.780
     - +2.824
     - +0.144
     - +0.133
   * - ``fast_1p32V_m40C_aged``
     - +2.585
     - +2.645
     - +0.134
     - +0.105
   * - ``typ_1p20V_25C``
     - +2.015
     - +2.065
     - +0.251
     - +0.216

Flat timing with the partitions linked (``make eco-checks``): setup
+0.298 ns at the aged slow corner (+0.317 ns before), hold +0.105 ns at
the aged fast corner (+0.126 ns before). Static IR drop: 0.051% on
``VDD`` (unchanged) and 0.045% on ``VSS`` (0.047%). Power on the
workload: 208.8 mW (208.3 mW).

The ECO's route stage printed ``design setup -0.006 ns`` at the aged
slow corner in the release run, against +0.298 ns at sign-off. That
figure is the worst slack over the whole design in the stage's own
session, and its path runs from ``u_group0/config_ready`` to
``u_regs.access_rdata[10]``. For repair the stage holds every partition
output at its budget plus the 0.30 ns margin of the boundary budget
check, as an assigned cell arc (3.333 ns for the readback group), and the
late cell derate of 1.05 scales that arc once more (+0.167 ns). It is
therefore the budget with its margin, not a path of the layout. With the
partition's own clock-to-output arc, the same path has +1.331 ns on the
flow's extraction and +1.029 ns at sign-off (``func``), and the boundary
budget check passed with 0.34 ns of room. It was reproduced on the
stage's database (``eco_route.odb``) with its constraints, corners and
extraction, and with derate 1.0 on ``u_group0`` it reads +0.161 ns.
Release 1.2 drops the ECO, and the top's repair now divides such budget
arcs by the late derate.
