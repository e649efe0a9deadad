Release runs
============

Release 1.3
-----------

Release 1.3 is commit ``b0839f8``, the first release run's commit with
the AHB slave's reset release, the clock slew check's parasitics and
four crossing reasons repaired. One ``make signoff
SIGNOFF_FLAGS=--record`` ran from a clean checkout of it, with an empty
``build`` folder, in 87 minutes at 8 threads a stage. ``acq_group`` gave
``SIGNOFF PASS`` (29 passed) with the figures of the first run.
``acq_top`` gave ``SIGNOFF OPEN`` with the drawn mutants (80% against 85%)
as its only open item, which ``signoff/pending`` lists, and every project
check passed, so the run ended ``make signoff: FAIL`` on ``signoff-top``
alone. ``release_1_3_repair.rst`` gives the run's lines and figures.

.. code-block:: text

   SIGNOFF PASS acq_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN acq_top (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
   clock slew pass func   slow_1p08V_125C_aged  worst 0.339 ns at clkbuf_leaf_3_clock_root24256/A, 12693 clock pins, 0 over 0.4 ns
   trunk_report: pass, the trunk of every clock (core_clk adc_clk ahb_clk) on Metal4 Metal5 at 0.40 um or wider
   check_spares: pass
   acq_top: own logic 78.886 mW (155.092 mW less 4 x 19.052 mW), bound 82.500 mW: pass
   gating proof: all 13 as expected in 155 s
   make signoff: failed signoff-top
   make signoff: FAIL

The first release run of release 1.3, at commit ``c10e399``, is kept
below.

First run of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~

One ``make signoff
SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit ``c10e399``,
with an empty ``build`` folder, in 86 minutes at 8 threads a stage. ``acq_group`` gave
``SIGNOFF PASS`` (29 passed). ``acq_top`` gave ``SIGNOFF FAIL`` on the
drawn mutants alone (80% against 85%), and the project's trunk report,
spare check and spare window test failed on the top, so the run ended
``make signoff: FAIL``. Every other check passed, the power goals among
them (19.052 mW, 155.998 mW, and 79.791 mW for the top's own logic). The
misses stood in ``signoff/pending``, and a second sign-off of the same
top with that list read ``SIGNOFF OPEN`` (30 passed, open: mutants).
``release_1_3.rst`` gives the run's lines and figures.

.. code-block:: text

   SIGNOFF PASS acq_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL acq_top (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, faults, record
   acq_top: own logic 79.791 mW (155.998 mW less 4 x 19.052 mW), bound 82.500 mW: pass
   gating proof: all 13 as expected
   make signoff: failed signoff-top trunk-top check-spares-final-top spares-window-test
   make signoff: FAIL

Release 1.2.1
-------------

Release 1.2.1 is commit ``4533b3d``. One ``make signoff`` ran from a
clean checkout of it, with an empty ``build`` folder, in 134 minutes at 8
threads a stage. It built both levels of release 1.2 to GDS and their
views, then the change of release 1.2.1 on the routed top into
``build/eco`` and its views, ran the sign-off command on each of the three
configurations, whole and one at a time, and the project's checks on the
final netlists and layouts of release 1.2 and of the change. All three
gave ``SIGNOFF PASS`` with the lock compared and the sign-off record
matched, every project check passed, and the run ended ``make signoff:
PASS``. ``signoff/pending`` is empty. The final DEFs of both levels and of
the change are the same as those of the builds recorded in
``release_1_2.rst`` and ``release_1_2_1.rst``. The summary, result lines
only:

.. code-block:: text

   make signoff: eco
   eco: 62 pin changes in eco/count_off.tsv
   eco: 17 spare cells taken into use
   eco: 60 nets routed again, 10 of them on their own wire
   eco_splice: 43 nets replaced, 17 added, 49175 kept as they were
   make signoff: signoff-group
   SIGNOFF PASS acq_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
   make signoff: signoff-top
   SIGNOFF PASS acq_top: 31 passed; not applicable: frozen, rebuilt, faults
   make signoff: signoff-eco
   SIGNOFF PASS acq_top_eco: 32 passed; not applicable: rebuilt, faults
   make signoff: scan-sim
   SCAN PASS: 8 chains, 1660 shifts
   SCAN PASS: 10 chains, 7908 shifts
   flat timing pass func   slow_1p08V_125C_aged  setup 0.089 ns, hold 0.390 ns, 4 partitions
   replay rules: 24 of 24 runs as expected
   make signoff: eco-checks
   flat timing pass func   slow_1p08V_125C_aged  setup 0.088 ns, hold 0.390 ns, 4 partitions
   flat timing pass func   fast_1p32V_m40C_aged  setup 2.642 ns, hold 0.124 ns, 4 partitions
   boundary budgets: pass, the top leaves at least 0.50 ns of every partition budget
   scan chains 1017 1018 1017 1017 1018 1018 1018 1017, 8857 of 8857 scan flops, 8857 test enables on scan_en, 105 spare flops off the chains
   spares acq_top final: 53 logic and 4 corridor clusters, 965 cells (1.96% of 49270 ...), worst distance 378 um ...: pass
   spares taken into use, counted as logic: 17 (spare_top_c12_buf0 spare_top_c12_flop1 ...)
   SCAN PASS: 10 chains, 7908 shifts
   gds_layers: 24 layers drawn by the top cell, 9 changed: Metal1.drawing Metal2.drawing Via1.drawing Via2.drawing Metal3.drawing Via3.drawing Metal4.drawing Via4.drawing Metal5.drawing
   gds_layers: held layers unchanged: TopVia1.drawing TopMetal1.drawing TopVia2.drawing TopMetal2.drawing
   top units: 36 passed, 0 failed
   compare_abstracts: pass, acq_top as in the reference, antenna figures differ on 178 pins
   eco-checks: PASS
   make signoff: PASS

The change's sign-off gave setup +0.119 ns and hold +0.126 ns, 0 cells
added, removed, resized or moved, 54 nets rerouted, and its DRC took
2,544 s. Release 1.2's results in the same run are those of its own
release run below.

Release 1.2
-----------

Release 1.2 is commit ``f8625c8``. One ``make signoff`` ran from a clean
checkout of it, with an empty ``build`` folder, in 67 minutes at 8
threads a stage. It built both levels to GDS and their views, ran the
sign-off command on each, whole and one at a time, and the project's
checks on the final netlists and layouts, the spare check, the abstract
comparison and the replay rules among them. Both levels gave ``SIGNOFF
PASS`` with the lock compared and the sign-off record matched, every
project check passed, and the run ended ``make signoff: PASS``.
``signoff/pending`` is empty. Both final DEFs are the same files as those
of the build recorded in ``release_1_2.rst``. The summary, result lines
only:

.. code-block:: text

   make signoff: views
   trunk_report: pass, the trunk of every clock (core_clk) on Metal4 Metal5 at 0.40 um or wider
   trunk_report: pass, the trunk of every clock (core_clk adc_clk ahb_clk) on Metal4 Metal5 at 0.40 um or wider
   make signoff: signoff-group
   SIGNOFF PASS acq_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
   make signoff: signoff-top
   SIGNOFF PASS acq_top: 31 passed; not applicable: frozen, rebuilt, faults
   make signoff: scan-sim
   SCAN PASS: 8 chains, 1660 shifts
   SCAN PASS: 10 chains, 7908 shifts
   make signoff: gds-cells-group
   225 cells compared, 0 differ
   make signoff: gds-cells-top
   243 cells compared, 0 differ
   clock slew pass func   slow_1p08V_125C_aged  worst 0.184 ns at clkbuf_leaf_154_core_clk/A, 7405 clock pins, 0 over 0.4 ns
   clock slew pass func   slow_1p08V_125C_aged  worst 0.258 ns at clkbuf_leaf_4_clock_root26012/A, 12045 clock pins, 0 over 0.4 ns
   flat timing pass func   slow_1p08V_125C_aged  setup 0.089 ns, hold 0.390 ns, 4 partitions
   flat timing pass func   fast_1p32V_m40C_aged  setup 2.643 ns, hold 0.124 ns, 4 partitions
   boundary budgets: pass, the top leaves at least 0.50 ns of every partition budget
   utilization 48.85% (cells 568308 um2, macros 171797 um2, core 1515142 um2), target 48% +- 2
   aspect 1.240 (die 3024.48 x 3749.76 um), at most 1.25
   scan chains 701 702 701 702 701 702 701 702, 5612 of 5612 scan flops, 5612 test enables on scan_en, 42 spare flops off the chains
   scan chains 1017 1017 1017 1017 1018 1018 1018 1017, 8856 of 8856 scan flops, 8856 test enables on scan_en, 106 spare flops off the chains
   spares acq_group final: 21 logic and 0 corridor clusters, 378 cells (1.36% of 27708 ...), worst distance 257 um ...: pass
   spares acq_top final: 53 logic and 4 corridor clusters, 982 cells (1.99% of 49253 ...), worst distance 378 um ...: pass
   compare_abstracts: pass, acq_group as in the reference, antenna figures differ on 171 pins
   compare_abstracts: pass, acq_top as in the reference, antenna figures differ on 178 pins
   replay rules: 24 of 24 runs as expected
   make signoff: PASS

The three-state and netlist runs of ``xcheck`` gave the same cycle,
packet and replay counts as in release 1.1's run.

Release 1.1
-----------

Release 1.1 is commit ``2f48ad4`` (tag ``v1.1``). One ``make signoff``
ran from a clean checkout of it, with an empty ``build`` folder, in 96
minutes at 8 threads a stage. It built both levels of release 1.0.1 to
GDS and their views, then release 1.1's ECO on the routed top of release
1.0.1 and its views, ran the sign-off command on all three, whole and
one at a time, and the project's checks on the final netlists and
layouts of each. All three gave ``SIGNOFF PASS``, with the lock compared
and the sign-off record matched (``acq_top_eco``: 32 passed, the record
among them), every project check passed, and the run ended ``make
signoff: PASS``. ``signoff/pending`` is empty. The ECO's final DEF is the
same file as that of the build recorded in ``release_1_1_eco.rst``, and
release 1.0.1's figures equal those of its own release run below. The
summary, result lines only:

.. code-block:: text

   make signoff: finish-group
   make signoff: synth-top
   make signoff: floorplan-top
   make signoff: place-top
   make signoff: cts-top
   make signoff: route-top
   make signoff: finish-top
   make signoff: views
   trunk_report: pass, the trunk of every clock (core_clk) on Metal4 Metal5 at 0.40 um or wider
   views of acq_group in build/views/acq_group
   trunk_report: pass, the trunk of every clock (core_clk adc_clk ahb_clk) on Metal4 Metal5 at 0.40 um or wider
   views of acq_top in build/views/acq_top
   make signoff: eco
   eco_cones: 4096 endpoints rebuilt by synthesis, 4095 of them proved unchanged
   eco_cones: 136 routed nets alike by simulation, 133 proved equal
   eco_cones: 199 changed endpoints, 1057 gates to copy, 67 new registers, 30 endpoints gone
   eco: 1124 new nets, 67 registers, 1057 gates
   eco: 65 start pins moved to new logic
   eco: 51 partition diodes beside new gates
   eco: 15 registers that the change drops removed from their chains
   eco: chain lengths before 1011 1011 1007 1011 1010 1011 1005 1006
   eco: chain lengths after 1018 1018 1018 1017 1017 1017 1017 1017
   eco: 517 start cells removed as dead
   eco: 93769 start nets and cells held through repair
   eco: 360 partition outputs at their budgets, mean insertion 1.280 ns
   eco: 0 trunk nets with narrow wire away from their pins
   eco: corner slow_1p08V_125C_aged, touched paths setup 0.191 ns, hold 0.436 ns, design setup -0.006 ns, hold 0.264 ns
   eco: corner fast_1p32V_m40C, touched paths setup 2.674 ns, hold 0.142 ns, design setup 2.674 ns, hold 0.088 ns
   eco: corner fast_1p32V_m40C_aged, touched paths setup 2.606 ns, hold 0.148 ns, design setup 2.606 ns, hold 0.090 ns
   make signoff: eco-views
   trunk_report: pass, the trunk of every clock (core_clk adc_clk ahb_clk) on Metal4 Metal5 at 0.40 um or wider
   views of acq_top in build/eco/views
   make signoff: signoff-group
   SIGNOFF PASS acq_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
   make signoff: signoff-top
   SIGNOFF PASS acq_top: 31 passed; not applicable: frozen, rebuilt, faults
   make signoff: xcheck
   xcheck acq_group seed 1: 9192 cycles checked, 86 reports, 13 replays, 2442 of 3328 replay bytes unknown
   xcheck acq_group seed 2: 9192 cycles checked, 80 reports, 13 replays, 2508 of 3399 replay bytes unknown
   xcheck acq_group seed 3: 9192 cycles checked, 85 reports, 13 replays, 2515 of 3394 replay bytes unknown
   xcheck acq_top seed 1: 13652 core and 9937 AHB cycles checked, 180 packets, 1008 beats
   xcheck acq_top seed 2: 13652 core and 9937 AHB cycles checked, 190 packets, 1025 beats
   xcheck acq_top seed 3: 13652 core and 9937 AHB cycles checked, 179 packets, 1008 beats
   make signoff: xcheck-netlist
   xcheck_netlist acq_group seed 1: 9192 cycles checked, 86 reports, 13 replays, 2442 of 3328 replay bytes unknown
   xcheck_netlist acq_group seed 2: 9192 cycles checked, 80 reports, 13 replays, 2508 of 3399 replay bytes unknown
   xcheck_netlist acq_group seed 3: 9192 cycles checked, 85 reports, 13 replays, 2515 of 3394 replay bytes unknown
   xcheck_netlist acq_top seed 1: 13652 core and 9937 AHB cycles checked, 180 packets, 1008 beats
   xcheck_netlist acq_top seed 2: 13652 core and 9937 AHB cycles checked, 190 packets, 1025 beats
   xcheck_netlist acq_top seed 3: 13652 core and 9937 AHB cycles checked, 179 packets, 1008 beats
   make signoff: scan-sim
   trace_chains: pass
   SCAN PASS: 8 chains, 1660 shifts
   trace_chains: pass
   SCAN PASS: 10 chains, 7894 shifts
   make signoff: trunk-group
   clock trunk of core_clk: 160 nets, Metal4 0.40 um 21860.7 um, Metal5 0.40 um 23299.8 um: pass
   trunk_report: pass, the trunk of every clock (core_clk) on Metal4 Metal5 at 0.40 um or wider
   make signoff: trunk-top
   clock trunk of core_clk: 335 nets, Metal4 0.40 um 51573.3 um, Metal5 0.40 um 36119.2 um: pass
   clock trunk of adc_clk: 20 nets, Metal4 0.40 um 2259.9 um, Metal5 0.40 um 2579.9 um: pass
   clock trunk of ahb_clk: 6 nets, Metal4 0.40 um 1792.9 um, Metal5 0.40 um 240.0 um: pass
   trunk_report: pass, the trunk of every clock (core_clk adc_clk ahb_clk) on Metal4 Metal5 at 0.40 um or wider
   make signoff: gds-cells-group
   223 cells compared, 0 differ
   make signoff: gds-cells-top
   241 cells compared, 0 differ
   make signoff: clock-slew-group
   clock slew pass func   slow_1p08V_125C_aged  worst 0.232 ns at clkbuf_6_8__f_core_clk/A, 7375 clock pins, 0 over 0.4 ns
   clock slew pass func   fast_1p32V_m40C       worst 0.104 ns at clkbuf_1_0_0_core_clk/A, 7375 clock pins, 0 over 0.4 ns
   clock slew pass func   fast_1p32V_m40C_aged  worst 0.105 ns at clkbuf_1_0_0_core_clk/A, 7375 clock pins, 0 over 0.4 ns
   clock slew pass func   typ_1p20V_25C         worst 0.150 ns at clkbuf_6_8__f_core_clk/A, 7375 clock pins, 0 over 0.4 ns
   clock slew pass shift  slow_1p08V_125C_aged  worst 0.232 ns at clkbuf_6_8__f_core_clk/A, 7375 clock pins, 0 over 0.4 ns
   clock slew pass shift  fast_1p32V_m40C       worst 0.104 ns at clkbuf_1_0_0_core_clk/A, 7375 clock pins, 0 over 0.4 ns
   clock slew pass shift  fast_1p32V_m40C_aged  worst 0.105 ns at clkbuf_1_0_0_core_clk/A, 7375 clock pins, 0 over 0.4 ns
   clock slew pass shift  typ_1p20V_25C         worst 0.150 ns at clkbuf_6_8__f_core_clk/A, 7375 clock pins, 0 over 0.4 ns
   make signoff: clock-slew-top
   clock slew pass func   slow_1p08V_125C_aged  worst 0.258 ns at clkbuf_leaf_207_clock_root25658/A, 12039 clock pins, 0 over 0.4 ns
   clock slew pass func   fast_1p32V_m40C       worst 0.131 ns at clkbuf_2_2_0_clock_root25658/A, 12039 clock pins, 0 over 0.4 ns
   clock slew pass func   fast_1p32V_m40C_aged  worst 0.133 ns at clkbuf_2_2_0_clock_root25658/A, 12039 clock pins, 0 over 0.4 ns
   clock slew pass func   typ_1p20V_25C         worst 0.168 ns at clkbuf_leaf_207_clock_root25658/A, 12039 clock pins, 0 over 0.4 ns
   clock slew pass shift  slow_1p08V_125C_aged  worst 0.258 ns at clkbuf_leaf_207_clock_root25658/A, 12039 clock pins, 0 over 0.4 ns
   clock slew pass shift  fast_1p32V_m40C       worst 0.131 ns at clkbuf_2_2_0_clock_root25658/A, 12039 clock pins, 0 over 0.4 ns
   clock slew pass shift  fast_1p32V_m40C_aged  worst 0.133 ns at clkbuf_2_2_0_clock_root25658/A, 12039 clock pins, 0 over 0.4 ns
   clock slew pass shift  typ_1p20V_25C         worst 0.168 ns at clkbuf_leaf_207_clock_root25658/A, 12039 clock pins, 0 over 0.4 ns
   make signoff: flat-timing
   flat timing pass func   slow_1p08V_125C_aged  setup 0.317 ns, hold 0.398 ns, 4 partitions
   flat timing pass func   fast_1p32V_m40C       setup 2.722 ns, hold 0.139 ns, 4 partitions
   flat timing pass func   fast_1p32V_m40C_aged  setup 2.618 ns, hold 0.126 ns, 4 partitions
   flat timing pass func   typ_1p20V_25C         setup 1.943 ns, hold 0.243 ns, 4 partitions
   flat timing pass shift  slow_1p08V_125C_aged  setup 25.958 ns, hold 0.398 ns, 4 partitions
   flat timing pass shift  fast_1p32V_m40C       setup 28.349 ns, hold 0.139 ns, 4 partitions
   flat timing pass shift  fast_1p32V_m40C_aged  setup 28.245 ns, hold 0.126 ns, 4 partitions
   flat timing pass shift  typ_1p20V_25C         setup 27.571 ns, hold 0.243 ns, 4 partitions
   make signoff: boundary-budgets
   group          way       budget     taken      room     slack  worst_pin
   sample         input       3.40      1.93      1.47      3.70  u_group0/sample_q[5]
   configuration  input       3.90      3.56      0.34      1.08  u_group0/config_addr[3]
   config_data    input       4.70      3.51      1.19      2.10  u_group0/config_wdata[31]
   replay_ready   input       2.90      2.13      0.77      1.14  u_group3/replay_ready
   readback       output      5.30      4.96      0.34      0.98  u_group0/config_ready
   reports        output      5.20      4.68      0.52      1.13  u_group0/replay_valid  (24 pins open at the top)
   boundary budgets: pass, the top leaves at least 0.30 ns of every partition budget
   make signoff: check-outline-group
   check_outline: pass
   make signoff: check-outline-top
   check_outline: pass
   make signoff: check-final-group
   check_floorplan: pass
   make signoff: check-final-top
   check_floorplan: pass
   make signoff: eco-except
   eco_except: signoff/acq_top_eco.toml lists the 514 removed cells of build/eco/reports/eco_removed.tsv
   make signoff: signoff-eco
   SIGNOFF PASS acq_top_eco: 32 passed; not applicable: rebuilt, faults
   make signoff: eco-checks
   eco-checks: eco-flat-timing
   flat timing pass func   slow_1p08V_125C_aged  setup 0.298 ns, hold 0.282 ns, 4 partitions
   flat timing pass func   fast_1p32V_m40C       setup 2.785 ns, hold 0.118 ns, 4 partitions
   flat timing pass func   fast_1p32V_m40C_aged  setup 2.677 ns, hold 0.105 ns, 4 partitions
   flat timing pass func   typ_1p20V_25C         setup 2.016 ns, hold 0.197 ns, 4 partitions
   flat timing pass shift  slow_1p08V_125C_aged  setup 26.094 ns, hold 0.282 ns, 4 partitions
   flat timing pass shift  fast_1p32V_m40C       setup 28.412 ns, hold 0.118 ns, 4 partitions
   flat timing pass shift  fast_1p32V_m40C_aged  setup 28.305 ns, hold 0.105 ns, 4 partitions
   flat timing pass shift  typ_1p20V_25C         setup 27.644 ns, hold 0.197 ns, 4 partitions
   eco-checks: eco-boundary-budgets
   group          way       budget     taken      room     slack  worst_pin
   sample         input       3.40      1.93      1.47      3.70  u_group0/sample_q[5]
   configuration  input       3.90      3.56      0.34      1.08  u_group0/config_addr[3]
   config_data    input       4.70      3.51      1.19      2.10  u_group0/config_wdata[31]
   replay_ready   input       2.90      2.27      0.63      1.01  u_group3/replay_ready
   readback       output      5.30      4.96      0.34      1.04  u_group0/config_ready
   reports        output      5.20      4.15      1.05      1.61  u_group0/replay_valid  (24 pins open at the top)
   boundary budgets: pass, the top leaves at least 0.30 ns of every partition budget
   eco-checks: eco-clock-slew
   clock slew pass func   slow_1p08V_125C_aged  worst 0.258 ns at clkbuf_leaf_207_clock_root25658/A, 12111 clock pins, 0 over 0.4 ns
   clock slew pass func   fast_1p32V_m40C       worst 0.152 ns at eco_clock_leaf_9/A, 12111 clock pins, 0 over 0.4 ns
   clock slew pass func   fast_1p32V_m40C_aged  worst 0.154 ns at eco_clock_leaf_9/A, 12111 clock pins, 0 over 0.4 ns
   clock slew pass func   typ_1p20V_25C         worst 0.179 ns at eco_clock_leaf_9/A, 12111 clock pins, 0 over 0.4 ns
   clock slew pass shift  slow_1p08V_125C_aged  worst 0.258 ns at clkbuf_leaf_207_clock_root25658/A, 12111 clock pins, 0 over 0.4 ns
   clock slew pass shift  fast_1p32V_m40C       worst 0.152 ns at eco_clock_leaf_9/A, 12111 clock pins, 0 over 0.4 ns
   clock slew pass shift  fast_1p32V_m40C_aged  worst 0.154 ns at eco_clock_leaf_9/A, 12111 clock pins, 0 over 0.4 ns
   clock slew pass shift  typ_1p20V_25C         worst 0.179 ns at eco_clock_leaf_9/A, 12111 clock pins, 0 over 0.4 ns
   eco-checks: eco-trunk
   clock trunk of core_clk: 335 nets, Metal4 0.40 um 55328.0 um, Metal5 0.40 um 36453.6 um: pass
   clock trunk of adc_clk: 20 nets, Metal4 0.40 um 2259.9 um, Metal5 0.40 um 2579.9 um: pass
   clock trunk of ahb_clk: 6 nets, Metal4 0.40 um 1792.9 um, Metal5 0.40 um 240.0 um: pass
   trunk_report: pass, the trunk of every clock (core_clk adc_clk ahb_clk) on Metal4 Metal5 at 0.40 um or wider
   eco-checks: eco-check-outline
   check_outline: pass
   eco-checks: eco-check-final
   check_floorplan: pass
   eco-checks: eco-gds-cells
   241 cells compared, 0 differ
   eco-checks: eco-scan-sim
   trace_chains: pass
   SCAN PASS: 10 chains, 7908 shifts
   eco-checks: eco-xcheck
   xcheck acq_top seed 1: 13652 core and 9937 AHB cycles checked, 180 packets, 1008 beats
   xcheck acq_top seed 2: 13652 core and 9937 AHB cycles checked, 190 packets, 1025 beats
   xcheck acq_top seed 3: 13652 core and 9937 AHB cycles checked, 179 packets, 1008 beats
   eco-checks: eco-xcheck-netlist
   xcheck_netlist acq_top seed 1: 13652 core and 9937 AHB cycles checked, 180 packets, 1008 beats
   xcheck_netlist acq_top seed 2: 13652 core and 9937 AHB cycles checked, 190 packets, 1025 beats
   xcheck_netlist acq_top seed 3: 13652 core and 9937 AHB cycles checked, 179 packets, 1008 beats
   eco-checks: PASS
   make signoff: PASS

Release 1.0.1
-------------

Release 1.0.1 is commit ``f5b636c`` (tag ``v1.0.1``). One ``make
signoff`` ran from a clean checkout of it, with an empty ``build``
folder, in 59 minutes at 8 threads a stage. It built both levels to GDS
and their views, ran the sign-off command on each level, whole and one
at a time, and the project's checks on the final netlists and layouts.
Both levels gave ``SIGNOFF PASS``, with the lock compared and the
sign-off record matched, every project check passed, and the run ended
``make signoff: PASS``. ``signoff/pending`` is empty. The fixes of this
release are in ``hand_off_fixes.rst``, and every figure of this run
equals that of the whole runs recorded there.

.. code-block:: text

   make signoff: finish-group
   make signoff: synth-top
   make signoff: floorplan-top
   make signoff: place-top
   make signoff: cts-top
   make signoff: route-top
   make signoff: finish-top
   make signoff: views
   trunk_report: pass, the trunk of every clock (core_clk) on Metal4 Metal5 at 0.40 um or wider
   trunk_report: pass, the trunk of every clock (core_clk adc_clk ahb_clk) on Metal4 Metal5 at 0.40 um or wider
   make signoff: signoff-group
   SIGNOFF PASS acq_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
   make signoff: signoff-top
   SIGNOFF PASS acq_top: 31 passed; not applicable: frozen, rebuilt, faults
   make signoff: xcheck
   xcheck acq_group seed 1: 9192 cycles checked, 86 reports, 13 replays, 2442 of 3328 replay bytes unknown
   xcheck acq_group seed 2: 9192 cycles checked, 80 reports, 13 replays, 2508 of 3399 replay bytes unknown
   xcheck acq_group seed 3: 9192 cycles checked, 85 reports, 13 replays, 2515 of 3394 replay bytes unknown
   xcheck acq_top seed 1: 13652 core and 9937 AHB cycles checked, 180 packets, 1008 beats
   xcheck acq_top seed 2: 13652 core and 9937 AHB cycles checked, 190 packets, 1025 beats
   xcheck acq_top seed 3: 13652 core and 9937 AHB cycles checked, 179 packets, 1008 beats
   make signoff: xcheck-netlist
   xcheck_netlist acq_group seed 1: 9192 cycles checked, 86 reports, 13 replays, 2442 of 3328 replay bytes unknown
   xcheck_netlist acq_group seed 2: 9192 cycles checked, 80 reports, 13 replays, 2508 of 3399 replay bytes unknown
   xcheck_netlist acq_group seed 3: 9192 cycles checked, 85 reports, 13 replays, 2515 of 3394 replay bytes unknown
   xcheck_netlist acq_top seed 1: 13652 core and 9937 AHB cycles checked, 180 packets, 1008 beats
   xcheck_netlist acq_top seed 2: 13652 core and 9937 AHB cycles checked, 190 packets, 1025 beats
   xcheck_netlist acq_top seed 3: 13652 core and 9937 AHB cycles checked, 179 packets, 1008 beats
   make signoff: scan-sim
   trace_chains: pass
   SCAN PASS: 8 chains, 1660 shifts
   trace_chains: pass
   SCAN PASS: 10 chains, 7894 shifts
   make signoff: trunk-group
   clock trunk of core_clk: 160 nets, Metal4 0.40 um 21860.7 um, Metal5 0.40 um 23299.8 um: pass
   trunk_report: pass, the trunk of every clock (core_clk) on Metal4 Metal5 at 0.40 um or wider
   make signoff: trunk-top
   clock trunk of core_clk: 335 nets, Metal4 0.40 um 51573.3 um, Metal5 0.40 um 36119.2 um: pass
   clock trunk of adc_clk: 20 nets, Metal4 0.40 um 2259.9 um, Metal5 0.40 um 2579.9 um: pass
   clock trunk of ahb_clk: 6 nets, Metal4 0.40 um 1792.9 um, Metal5 0.40 um 240.0 um: pass
   trunk_report: pass, the trunk of every clock (core_clk adc_clk ahb_clk) on Metal4 Metal5 at 0.40 um or wider
   make signoff: gds-cells-group
   223 cells compared, 0 differ
   make signoff: gds-cells-top
   241 cells compared, 0 differ
   make signoff: clock-slew-group
   clock slew pass func   slow_1p08V_125C_aged  worst 0.232 ns at clkbuf_6_8__f_core_clk/A, 7375 clock pins, 0 over 0.4 ns
   clock slew pass func   fast_1p32V_m40C       worst 0.104 ns at clkbuf_1_0_0_core_clk/A, 7375 clock pins, 0 over 0.4 ns
   clock slew pass func   fast_1p32V_m40C_aged  worst 0.105 ns at clkbuf_1_0_0_core_clk/A, 7375 clock pins, 0 over 0.4 ns
   clock slew pass func   typ_1p20V_25C         worst 0.150 ns at clkbuf_6_8__f_core_clk/A, 7375 clock pins, 0 over 0.4 ns
   clock slew pass shift  slow_1p08V_125C_aged  worst 0.232 ns at clkbuf_6_8__f_core_clk/A, 7375 clock pins, 0 over 0.4 ns
   clock slew pass shift  fast_1p32V_m40C       worst 0.104 ns at clkbuf_1_0_0_core_clk/A, 7375 clock pins, 0 over 0.4 ns
   clock slew pass shift  fast_1p32V_m40C_aged  worst 0.105 ns at clkbuf_1_0_0_core_clk/A, 7375 clock pins, 0 over 0.4 ns
   clock slew pass shift  typ_1p20V_25C         worst 0.150 ns at clkbuf_6_8__f_core_clk/A, 7375 clock pins, 0 over 0.4 ns
   make signoff: clock-slew-top
   clock slew pass func   slow_1p08V_125C_aged  worst 0.258 ns at clkbuf_leaf_207_clock_root25658/A, 12039 clock pins, 0 over 0.4 ns
   clock slew pass func   fast_1p32V_m40C       worst 0.131 ns at clkbuf_2_2_0_clock_root25658/A, 12039 clock pins, 0 over 0.4 ns
   clock slew pass func   fast_1p32V_m40C_aged  worst 0.133 ns at clkbuf_2_2_0_clock_root25658/A, 12039 clock pins, 0 over 0.4 ns
   clock slew pass func   typ_1p20V_25C         worst 0.168 ns at clkbuf_leaf_207_clock_root25658/A, 12039 clock pins, 0 over 0.4 ns
   clock slew pass shift  slow_1p08V_125C_aged  worst 0.258 ns at clkbuf_leaf_207_clock_root25658/A, 12039 clock pins, 0 over 0.4 ns
   clock slew pass shift  fast_1p32V_m40C       worst 0.131 ns at clkbuf_2_2_0_clock_root25658/A, 12039 clock pins, 0 over 0.4 ns
   clock slew pass shift  fast_1p32V_m40C_aged  worst 0.133 ns at clkbuf_2_2_0_clock_root25658/A, 12039 clock pins, 0 over 0.4 ns
   clock slew pass shift  typ_1p20V_25C         worst 0.168 ns at clkbuf_leaf_207_clock_root25658/A, 12039 clock pins, 0 over 0.4 ns
   make signoff: flat-timing
   flat timing pass func   slow_1p08V_125C_aged  setup 0.317 ns, hold 0.398 ns, 4 partitions
   flat timing pass func   fast_1p32V_m40C       setup 2.722 ns, hold 0.139 ns, 4 partitions
   flat timing pass func   fast_1p32V_m40C_aged  setup 2.618 ns, hold 0.126 ns, 4 partitions
   flat timing pass func   typ_1p20V_25C         setup 1.943 ns, hold 0.243 ns, 4 partitions
   flat timing pass shift  slow_1p08V_125C_aged  setup 25.958 ns, hold 0.398 ns, 4 partitions
   flat timing pass shift  fast_1p32V_m40C       setup 28.349 ns, hold 0.139 ns, 4 partitions
   flat timing pass shift  fast_1p32V_m40C_aged  setup 28.245 ns, hold 0.126 ns, 4 partitions
   flat timing pass shift  typ_1p20V_25C         setup 27.571 ns, hold 0.243 ns, 4 partitions
   make signoff: boundary-budgets
   group          way       budget     taken      room     slack  worst_pin
   sample         input       3.40      1.93      1.47      3.70  u_group0/sample_q[5]
   configuration  input       3.90      3.56      0.34      1.08  u_group0/config_addr[3]
   config_data    input       4.70      3.51      1.19      2.10  u_group0/config_wdata[31]
   replay_ready   input       2.90      2.13      0.77      1.14  u_group3/replay_ready
   readback       output      5.30      4.96      0.34      0.98  u_group0/config_ready
   reports        output      5.20      4.68      0.52      1.13  u_group0/replay_valid  (24 pins open at the top)
   boundary budgets: pass, the top leaves at least 0.30 ns of every partition budget
   make signoff: check-outline-group
   utilization 48.28% (cells 559684 um2, macros 171797 um2, core 1515142 um2), target 48% +- 2
   check_outline: pass
   make signoff: check-outline-top
   aspect 1.240 (die 3024.48 x 3749.76 um), at most 1.25
   check_outline: pass
   make signoff: check-final-group
   utilization 48.3% now, 48.3% expected on the final layout, target 48% +- 2
   scan chains 701 702 701 702 701 702 701 702, 5612 of 5612 scan flops, 5612 test enables on scan_en
   check_floorplan: pass
   make signoff: check-final-top
   utilization 65.1%, no target at this level
   scan chains 1011 1011 1011 1011 1010 1011 1011 1011, 8804 of 8804 scan flops, 8804 test enables on scan_en
   check_floorplan: pass
   make signoff: PASS

Sign-off figures of the run:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``acq_group``
     - ``acq_top``
   * - setup slack, slow corner (ns)
     - +0.369
     - +0.271
   * - hold slack, worst corner (ns)
     - +0.112
     - +0.134
   * - placed cells, every standard cell but fill
     - 27,627
     - 47,990
   * - cells after synthesis
     - 22,059
     - 37,468
   * - cell area (um2)
     - 559,684
     - 926,841
   * - wire length (m)
     - 1.246
     - 3.290
   * - static IR drop, VDD and VSS
     - 0.058%, 0.071%
     - 0.051%, 0.047%
   * - power on the workload (mW)
     - 38.23
     - 208.29, partitions included
   * - mutants caught, all and control
     - 100%, 85%
     - 90%, 85%
   * - line and branch coverage
     - 100%, 100%
     - 100%, 98.9%
   * - DRC violations
     - 0
     - 0

Release 1.0
-----------

Release 1.0 is commit ``2be08b7``. One ``make signoff`` ran from a clean
checkout of it, with an empty ``build`` folder, in 60 minutes at 8
threads a stage. It built both levels to GDS and their views, ran the
sign-off command on each level, whole and one at a time, and the
project's checks on the final netlists and layouts. Both levels gave
``SIGNOFF PASS``, the lock check compared the locked limits this time,
every project check passed, and the run ended ``make signoff: PASS``.
``signoff/pending`` is empty.

.. code-block:: text

   make signoff: finish-group
   make signoff: synth-top
   make signoff: floorplan-top
   make signoff: place-top
   make signoff: cts-top
   make signoff: route-top
   make signoff: finish-top
   make signoff: views
   trunk_report: pass, every trunk segment on Metal4 Metal5 at 0.40 um or wider
   trunk_report: pass, every trunk segment on Metal4 Metal5 at 0.40 um or wider
   make signoff: signoff-group
   SIGNOFF PASS acq_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
   make signoff: signoff-top
   SIGNOFF PASS acq_top: 31 passed; not applicable: frozen, rebuilt, faults
   make signoff: xcheck
   make signoff: xcheck-netlist
   make signoff: scan-sim
   trace_chains: pass
   trace_chains: pass
   make signoff: trunk-group
   trunk_report: pass, every trunk segment on Metal4 Metal5 at 0.40 um or wider
   make signoff: trunk-top
   trunk_report: pass, every trunk segment on Metal4 Metal5 at 0.40 um or wider
   make signoff: clock-slew-group
   clock slew pass func   slow_1p08V_125C_aged  worst 0.354 ns at clkbuf_leaf_14_core_clk/A, 7403 clock pins, 0 over 0.4 ns
   clock slew pass func   fast_1p32V_m40C       worst 0.151 ns at clkbuf_leaf_14_core_clk/A, 7403 clock pins, 0 over 0.4 ns
   clock slew pass func   fast_1p32V_m40C_aged  worst 0.153 ns at clkbuf_leaf_14_core_clk/A, 7403 clock pins, 0 over 0.4 ns
   clock slew pass func   typ_1p20V_25C         worst 0.230 ns at clkbuf_leaf_14_core_clk/A, 7403 clock pins, 0 over 0.4 ns
   clock slew pass shift  slow_1p08V_125C_aged  worst 0.354 ns at clkbuf_leaf_14_core_clk/A, 7403 clock pins, 0 over 0.4 ns
   clock slew pass shift  fast_1p32V_m40C       worst 0.151 ns at clkbuf_leaf_14_core_clk/A, 7403 clock pins, 0 over 0.4 ns
   clock slew pass shift  fast_1p32V_m40C_aged  worst 0.153 ns at clkbuf_leaf_14_core_clk/A, 7403 clock pins, 0 over 0.4 ns
   clock slew pass shift  typ_1p20V_25C         worst 0.230 ns at clkbuf_leaf_14_core_clk/A, 7403 clock pins, 0 over 0.4 ns
   make signoff: clock-slew-top
   clock slew pass func   slow_1p08V_125C_aged  worst 0.245 ns at clkbuf_2_0__f_clock_root25397/A, 11869 clock pins, 0 over 0.4 ns
   clock slew pass func   fast_1p32V_m40C       worst 0.206 ns at clkbuf_2_0__f_clock_root25397/A, 11869 clock pins, 0 over 0.4 ns
   clock slew pass func   fast_1p32V_m40C_aged  worst 0.208 ns at clkbuf_2_0__f_clock_root25397/A, 11869 clock pins, 0 over 0.4 ns
   clock slew pass func   typ_1p20V_25C         worst 0.218 ns at clkbuf_2_0__f_clock_root25397/A, 11869 clock pins, 0 over 0.4 ns
   clock slew pass shift  slow_1p08V_125C_aged  worst 0.245 ns at clkbuf_2_0__f_clock_root25397/A, 11869 clock pins, 0 over 0.4 ns
   clock slew pass shift  fast_1p32V_m40C       worst 0.206 ns at clkbuf_2_0__f_clock_root25397/A, 11869 clock pins, 0 over 0.4 ns
   clock slew pass shift  fast_1p32V_m40C_aged  worst 0.208 ns at clkbuf_2_0__f_clock_root25397/A, 11869 clock pins, 0 over 0.4 ns
   clock slew pass shift  typ_1p20V_25C         worst 0.218 ns at clkbuf_2_0__f_clock_root25397/A, 11869 clock pins, 0 over 0.4 ns
   make signoff: flat-timing
   flat timing pass func   slow_1p08V_125C_aged  setup 0.299 ns, hold 0.403 ns, 4 partitions
   flat timing pass func   fast_1p32V_m40C       setup 2.759 ns, hold 0.139 ns, 4 partitions
   flat timing pass func   fast_1p32V_m40C_aged  setup 2.649 ns, hold 0.134 ns, 4 partitions
   flat timing pass func   typ_1p20V_25C         setup 2.073 ns, hold 0.244 ns, 4 partitions
   flat timing pass shift  slow_1p08V_125C_aged  setup 26.323 ns, hold 0.403 ns, 4 partitions
   flat timing pass shift  fast_1p32V_m40C       setup 28.386 ns, hold 0.139 ns, 4 partitions
   flat timing pass shift  fast_1p32V_m40C_aged  setup 28.276 ns, hold 0.134 ns, 4 partitions
   flat timing pass shift  typ_1p20V_25C         setup 27.700 ns, hold 0.244 ns, 4 partitions
   make signoff: check-outline-group
   utilization 48.23% (cells 558977 um2, macros 171797 um2, core 1515142 um2), target 48% +- 2
   check_outline: pass
   make signoff: check-outline-top
   aspect 1.240 (die 3024.48 x 3749.76 um), at most 1.25
   check_outline: pass
   make signoff: check-final-group
   utilization 48.2% now, 48.2% expected on the final layout, target 48% +- 2
   scan chains 701 702 701 702 701 702 701 702, 5612 of 5612 scan flops, 5612 test enables on scan_en
   check_floorplan: pass
   make signoff: check-final-top
   utilization 65.1%, no target at this level
   scan chains 1011 1011 1011 1011 1010 1011 1011 1011, 8804 of 8804 scan flops, 8804 test enables on scan_en
   check_floorplan: pass
   make signoff: PASS

Sign-off figures of the run:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``acq_group``
     - ``acq_top``
   * - setup slack, slow corner (ns)
     - +0.792
     - +0.345
   * - hold slack, worst corner (ns)
     - +0.131
     - +0.134
   * - placed cells, every standard cell but fill
     - 27,560
     - 47,942
   * - cells after synthesis
     - 22,040
     - 37,499
   * - cell area (um2)
     - 558,977
     - 925,344
   * - wire length (m)
     - 1.231
     - 3.266
   * - static IR drop, worst rail
     - 0.053%
     - 0.059%
   * - power on the workload (mW)
     - 38.16
     - 208.24, partitions included
   * - mutants caught, all and control
     - 100%, 85%
     - 90%, 85%
   * - line and branch coverage
     - 100%, 100%
     - 100%, 98.9%
   * - DRC violations
     - 0
     - 0

The top's six surviving mutants (three in the whole draw, three among
the control mutants) are named in its sign-off report. The layouts of
this run are byte-identical at the routed stage to those of the run at
``e5df238`` that it follows: only the ECO changed
(``top_eco_hold_slew.rst``).

Earlier runs
------------

First run
~~~~~~~~~

One ``make signoff`` ran from a clean checkout of commit ``2fcbd72`` with
an empty ``build`` folder, in 64 minutes at 8 threads a stage. It built
both levels to GDS and their views, ran the sign-off command on each
level, whole and one at a time, and the project's checks on the final
netlists and layouts. Both levels gave ``SIGNOFF PASS``, and every step
passed but ``clock-slew-group``, so the run ended ``make signoff: FAIL``.

.. code-block:: text

   make signoff: finish-group
   make signoff: synth-top
   make signoff: floorplan-top
   make signoff: place-top
   make signoff: cts-top
   make signoff: route-top
   make signoff: finish-top
   make signoff: views
   trunk_report: pass, every trunk segment on Metal4 Metal5 at 0.40 um or wider
   trunk_report: pass, every trunk segment on Metal4 Metal5 at 0.40 um or wider
   make signoff: signoff-group
   SIGNOFF PASS acq_group: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   make signoff: signoff-top
   SIGNOFF PASS acq_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   make signoff: xcheck
   make signoff: xcheck-netlist
   make signoff: scan-sim
   make signoff: trunk-group
   trunk_report: pass, every trunk segment on Metal4 Metal5 at 0.40 um or wider
   make signoff: trunk-top
   trunk_report: pass, every trunk segment on Metal4 Metal5 at 0.40 um or wider
   make signoff: clock-slew-group
   clock slew FAIL func   slow_1p08V_125C_aged  worst 0.409 ns at clkbuf_leaf_22_core_clk/A, 7403 clock pins, 8 over 0.4 ns
   make signoff: clock-slew-top
   clock slew pass func   slow_1p08V_125C_aged  worst 0.343 ns at clkbuf_leaf_3_clock_root25671/A, 11947 clock pins, 0 over 0.4 ns
   clock slew pass func   fast_1p32V_m40C       worst 0.298 ns at clkbuf_leaf_3_clock_root25671/A, 11947 clock pins, 0 over 0.4 ns
   clock slew pass func   fast_1p32V_m40C_aged  worst 0.300 ns at clkbuf_leaf_3_clock_root25671/A, 11947 clock pins, 0 over 0.4 ns
   clock slew pass func   typ_1p20V_25C         worst 0.312 ns at clkbuf_leaf_3_clock_root25671/A, 11947 clock pins, 0 over 0.4 ns
   clock slew pass shift  slow_1p08V_125C_aged  worst 0.343 ns at clkbuf_leaf_3_clock_root25671/A, 11947 clock pins, 0 over 0.4 ns
   clock slew pass shift  fast_1p32V_m40C       worst 0.298 ns at clkbuf_leaf_3_clock_root25671/A, 11947 clock pins, 0 over 0.4 ns
   clock slew pass shift  fast_1p32V_m40C_aged  worst 0.300 ns at clkbuf_leaf_3_clock_root25671/A, 11947 clock pins, 0 over 0.4 ns
   clock slew pass shift  typ_1p20V_25C         worst 0.312 ns at clkbuf_leaf_3_clock_root25671/A, 11947 clock pins, 0 over 0.4 ns
   make signoff: flat-timing
   flat timing pass func   slow_1p08V_125C_aged  setup 0.263 ns, hold 0.368 ns, 4 partitions
   flat timing pass func   fast_1p32V_m40C       setup 2.683 ns, hold 0.132 ns, 4 partitions
   flat timing pass func   fast_1p32V_m40C_aged  setup 2.586 ns, hold 0.098 ns, 4 partitions
   flat timing pass func   typ_1p20V_25C         setup 2.013 ns, hold 0.223 ns, 4 partitions
   flat timing pass shift  slow_1p08V_125C_aged  setup 26.219 ns, hold 0.368 ns, 4 partitions
   flat timing pass shift  fast_1p32V_m40C       setup 28.310 ns, hold 0.132 ns, 4 partitions
   flat timing pass shift  fast_1p32V_m40C_aged  setup 28.214 ns, hold 0.098 ns, 4 partitions
   flat timing pass shift  typ_1p20V_25C         setup 27.641 ns, hold 0.223 ns, 4 partitions
   make signoff: check-outline-group
   utilization 48.23% (cells 558984 um2, macros 171797 um2, core 1515142 um2), target 48% +- 2
   check_outline: pass
   make signoff: check-outline-top
   aspect 1.240 (die 3024.48 x 3749.76 um), at most 1.25
   check_outline: pass
   make signoff: check-final-group
   utilization 48.2% now, 48.2% expected on the final layout, target 48% +- 2
   scan chains 701 702 701 702 701 702 701 702, 5612 of 5612 scan flops, 5612 test enables on scan_en
   check_floorplan: pass
   make signoff: check-final-top
   utilization 65.2%, no target at this level
   scan chains 1011 1011 1011 1011 1010 1011 1011 1011, 8804 of 8804 scan flops, 8804 test enables on scan_en
   check_floorplan: pass
   make signoff: failed clock-slew-group
   make signoff: FAIL

The sign-off command did not compare the locked limits in this clone
(``N/A lock``), since no lock lies beside it; the limits in ``signoff/``
are the locked ones, and the lock check passed in the working checkout.

The one miss is the partition's clock-path slew: 0.409 ns at the inputs
of the seven leaf buffers behind ``clkbuf_4_8__f_core_clk``, a
``sg13g2_buf_1`` that the tree builder sized on estimated wires, and at
its own output. The partition's ECO now gives such a buffer the next
size (commit ``e5df238``). On the rebuilt partition three buffers were
sized up and the check passes at 0.354 ns in every mode and corner, with
sign-off's slack check at setup +0.792 ns and hold +0.131 ns and its
record check passing. The top built on it moved its wire length by 4.4%,
which was recorded again from sign-off's routing check. A whole run on
that layout was started after this record was written and is not part of
it.

The layouts of this run are byte-identical (DEF, database, netlist and
parasitics) to those built in the working checkout at the same commit,
from which the integration notes' figures were measured.

Second run
~~~~~~~~~~

A second ``make signoff`` ran from a clean checkout of commit ``e5df238``
in 60 minutes. The partition gave ``SIGNOFF PASS`` (setup +0.792 ns,
hold +0.131 ns) and its clock-path slew now passes at 0.354 ns. The top
gave ``SIGNOFF FAIL`` on one check, electrical: two pins over the 0.8 ns
data slew limit at the slow corner, both on the net of one repair
buffer. Every project check passed, flat timing at setup +0.299 ns and
hold +0.134 ns, the top's clock slew at 0.245 ns.

.. code-block:: text

   fail slew/func/slow_1p08V_125C_aged: 2 pins over; worst load_slew21045/A 0.9331 ns (at most 0.8), load_slew21046/X 0.9252 ns (at most 0.8)

   make signoff: finish-group
   make signoff: synth-top
   make signoff: floorplan-top
   make signoff: place-top
   make signoff: cts-top
   make signoff: route-top
   make signoff: finish-top
   make signoff: views
   trunk_report: pass, every trunk segment on Metal4 Metal5 at 0.40 um or wider
   trunk_report: pass, every trunk segment on Metal4 Metal5 at 0.40 um or wider
   make signoff: signoff-group
   SIGNOFF PASS acq_group: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   make signoff: signoff-top
   SIGNOFF FAIL acq_top (not signed off): 29 passed; failed: electrical; not applicable: lock, frozen, rebuilt, faults
   make signoff: xcheck
   make signoff: xcheck-netlist
   make signoff: scan-sim
   make signoff: trunk-group
   trunk_report: pass, every trunk segment on Metal4 Metal5 at 0.40 um or wider
   make signoff: trunk-top
   trunk_report: pass, every trunk segment on Metal4 Metal5 at 0.40 um or wider
   make signoff: clock-slew-group
   clock slew pass func   slow_1p08V_125C_aged  worst 0.354 ns at clkbuf_leaf_14_core_clk/A, 7403 clock pins, 0 over 0.4 ns
   clock slew pass func   fast_1p32V_m40C       worst 0.151 ns at clkbuf_leaf_14_core_clk/A, 7403 clock pins, 0 over 0.4 ns
   clock slew pass func   fast_1p32V_m40C_aged  worst 0.153 ns at clkbuf_leaf_14_core_clk/A, 7403 clock pins, 0 over 0.4 ns
   clock slew pass func   typ_1p20V_25C         worst 0.230 ns at clkbuf_leaf_14_core_clk/A, 7403 clock pins, 0 over 0.4 ns
   clock slew pass shift  slow_1p08V_125C_aged  worst 0.354 ns at clkbuf_leaf_14_core_clk/A, 7403 clock pins, 0 over 0.4 ns
   clock slew pass shift  fast_1p32V_m40C       worst 0.151 ns at clkbuf_leaf_14_core_clk/A, 7403 clock pins, 0 over 0.4 ns
   clock slew pass shift  fast_1p32V_m40C_aged  worst 0.153 ns at clkbuf_leaf_14_core_clk/A, 7403 clock pins, 0 over 0.4 ns
   clock slew pass shift  typ_1p20V_25C         worst 0.230 ns at clkbuf_leaf_14_core_clk/A, 7403 clock pins, 0 over 0.4 ns
   make signoff: clock-slew-top
   clock slew pass func   slow_1p08V_125C_aged  worst 0.245 ns at clkbuf_2_0__f_clock_root25397/A, 11869 clock pins, 0 over 0.4 ns
   clock slew pass func   fast_1p32V_m40C       worst 0.206 ns at clkbuf_2_0__f_clock_root25397/A, 11869 clock pins, 0 over 0.4 ns
   clock slew pass func   fast_1p32V_m40C_aged  worst 0.208 ns at clkbuf_2_0__f_clock_root25397/A, 11869 clock pins, 0 over 0.4 ns
   clock slew pass func   typ_1p20V_25C         worst 0.218 ns at clkbuf_2_0__f_clock_root25397/A, 11869 clock pins, 0 over 0.4 ns
   clock slew pass shift  slow_1p08V_125C_aged  worst 0.245 ns at clkbuf_2_0__f_clock_root25397/A, 11869 clock pins, 0 over 0.4 ns
   clock slew pass shift  fast_1p32V_m40C       worst 0.206 ns at clkbuf_2_0__f_clock_root25397/A, 11869 clock pins, 0 over 0.4 ns
   clock slew pass shift  fast_1p32V_m40C_aged  worst 0.208 ns at clkbuf_2_0__f_clock_root25397/A, 11869 clock pins, 0 over 0.4 ns
   clock slew pass shift  typ_1p20V_25C         worst 0.218 ns at clkbuf_2_0__f_clock_root25397/A, 11869 clock pins, 0 over 0.4 ns
   make signoff: flat-timing
   flat timing pass func   slow_1p08V_125C_aged  setup 0.299 ns, hold 0.403 ns, 4 partitions
   flat timing pass func   fast_1p32V_m40C       setup 2.759 ns, hold 0.139 ns, 4 partitions
   flat timing pass func   fast_1p32V_m40C_aged  setup 2.658 ns, hold 0.134 ns, 4 partitions
   flat timing pass func   typ_1p20V_25C         setup 2.076 ns, hold 0.244 ns, 4 partitions
   flat timing pass shift  slow_1p08V_125C_aged  setup 26.323 ns, hold 0.403 ns, 4 partitions
   flat timing pass shift  fast_1p32V_m40C       setup 28.386 ns, hold 0.139 ns, 4 partitions
   flat timing pass shift  fast_1p32V_m40C_aged  setup 28.286 ns, hold 0.134 ns, 4 partitions
   flat timing pass shift  typ_1p20V_25C         setup 27.704 ns, hold 0.244 ns, 4 partitions
   make signoff: check-outline-group
   check_outline: pass
   make signoff: check-outline-top
   aspect 1.240 (die 3024.48 x 3749.76 um), at most 1.25
   check_outline: pass
   make signoff: check-final-group
   scan chains 701 702 701 702 701 702 701 702, 5612 of 5612 scan flops, 5612 test enables on scan_en
   check_floorplan: pass
   make signoff: check-final-top
   scan chains 1011 1011 1011 1011 1010 1011 1011 1011, 8804 of 8804 scan flops, 8804 test enables on scan_en
   check_floorplan: pass
   make signoff: failed signoff-top
   make signoff: FAIL

The top's layout changed with the rebuilt partition, and the net of
``load_slew21045`` was not studied before the session's end. The miss is
in ``signoff/pending``. Neither run is clean: the first has both levels
``SIGNOFF PASS`` with the partition's clock slew over, the second the
partition clean with two slew pins over at the top.
