Release 1.2.1: COUNT_OFF in metal from the spare cells
======================================================

Release 1.2.1 adds ``CONTROL.COUNT_OFF`` (interface specification,
Counting off) to the routed top of release 1.2 in the metal and via
layers alone (plan, Release 1.2.1). The figures below are from the
change's build of commit ``7e8e5ef`` in ``build/eco``, on release 1.2's
build in ``build/`` (the same files as release 1.2's release run), and
from the change's whole sign-off run with ``--record``. The release run
of commit ``4533b3d`` (``release.rst``) built the same change, DEF for
DEF, and its sign-off gave the same figures. Release 1.2's figures are
from its release run at ``f8625c8``.

What failed first
-----------------

The first layout routed the changed nets in place, with the router's
incremental routes on release 1.2's database. The router moved 24
neighbouring nets to make way, and the change touched 64 nets and every
layer from Metal1 to TopMetal1. Holding the other nets dont_touch changed
nothing, and limiting the routing layers to Metal4 routed 349 nets
again, since the router reroutes every net with wire above its top layer.
The change is therefore routed in a session in which every other net's
wiring is fixed special wiring, and only the changed nets' DEF entries
are spliced into release 1.2's DEF.

In that session the router stopped because two spare outputs,
``spare_top_c12_inv0/Y`` and ``spare_top_c12_flop0/Q``, had no point of
access (the message is quoted in ``tools/README.rst``). A Metal2 wire of ``net26515`` runs over ``inv0``'s output and one of
``net26940`` over ``flop0``'s, and both nets have wire on Metal5, so
rerouting them would change that mask. The change took the cluster's
other inverter and flop, whose outputs are free. Nets whose Metal1 or
Metal2 wire passes within 0.5 um of a changed pin, and that stay below
Metal5, are routed again with the change (18 of them).

The first trial of sign-off's frozen and equivalence checks passed on a
layout that kept the spares' names. The same layout with the register
renamed failed:

.. code-block:: text

   FAIL  frozen       7 of 9 items passed, 95 s
           fail placement: 1 changes: spare_top_c12_flop1 (removed)
           fail clock_tree: 2 changes: eco_count_off_reg (added), spare_top_c12_flop1 (removed)

so the spares keep their names and the change table lists them (design
review M2). Timing and slew then failed twice:

.. code-block:: text

   fail setup/func/slow_1p08V_125C_aged: -0.10355 ns (at least 0), u_regs.bin_base[0]$_DFFE_PP1P_/Q to u_regs.access_rdata[0]$_DFFE_PP_/D
   fail slew/func/slow_1p08V_125C_aged: 5 pins over; worst _31056_/B 0.9127 ns (at most 0.8), remap25324/A 0.9126 ns (at most 0.8)

The ``ID`` bit had been set by a multiplexer at the flop's data pin, on
the worst path of the read data, which comes from ``BIN_BASE`` through
the merger's corridor and back (+0.6 ns of detour and slew). It now sets
the or-term that ``remap27695`` takes, off that path. The
``REPORT_DROPPED`` enable was driven 240 um by a ``nor2_1``, and is now
a ``nand2_1`` and an ``inv_1``. A third trial took the inverted local read
from ``_01104_``, a ``nand2b_1`` that then drove five loads at 0.806 ns,
and the change now inverts ``net27123`` in the cluster's exclusive OR.

A check of the spare rule run on ``build/eco`` through the level's make
file without the change's finish source rebuilt a whole top from the
patched RTL in that folder, over the change's layout. The change was
built again, its checks run through its own targets, and a review pass
found the mask list of that time stale (design review P1). The release
run builds the change from a clean checkout.

Spares used and nets rerouted
-----------------------------

.. list-table::
   :header-rows: 1

   * - Cluster
     - Used
     - Left as spares
   * - ``c12`` (866, 1815 um)
     - ``flop1``, ``mux0``, ``nand0``, ``nand1``, ``inv1``, ``buf0``
     - ``flop0``, ``inv0``, ``nor0``, ``nor1``, ``a21oi0``, ``o21ai0``,
       ``xor0``, tie cells
   * - ``c13`` (595, 2099 um)
     - ``inv0``, ``inv1``, ``nand0``, ``nand1``, ``nor0``, ``nor1``,
       ``a21oi0``, ``o21ai0``, ``mux0``, ``xor0``, ``buf0``
     - ``flop0``, ``flop1``, tie cells

.. code-block:: text

   eco: 62 pin changes in eco/count_off.tsv
   eco: 17 spare cells taken into use
   eco: wiring of 49175 other nets held
   eco: 60 nets routed again, 10 of them on their own wire
   eco: 0 nets break the antenna rule
   eco_splice: 43 nets replaced, 17 added, 49175 kept as they were

Of the 60 nets, the sign-off command's frozen check counts 54 as
rerouted (goal at most 60): 17 new, 15 of release 1.2 whose pins changed,
the two clusters' tie nets and 18 neighbours. The spare check counts 965
spare cells (1.96%) and the 17 used ones as logic. The scan rules give
chains of 1,017 and 1,018 of the top's own flops, 8,857 of 8,857 scan
flops, and the shift simulation passes through all ten chains, chain 1
with 3,826 flops.

.. code-block:: text

   gds_layers: 24 layers drawn by the top cell, 9 changed: Metal1.drawing Metal2.drawing Via1.drawing Via2.drawing Metal3.drawing Via3.drawing Metal4.drawing Via4.drawing Metal5.drawing
   gds_layers: via cells placed 563554 before, 563826 after; placed cells and cell definitions the same

Before and after
----------------

The change's whole sign-off run, with ``--record`` (50 minutes, DRC
3,012 s of them):

.. code-block:: text

   SIGNOFF PASS acq_top_eco: 31 passed; not applicable: rebuilt, faults, record
   pass frozen: base_layers, placement, clock_tree, ports, pins, pin_order, outline: 0 changes; layer/TopVia1, TopMetal1, TopVia2, TopMetal2: 0 changes
   goals: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (at most 0), nets_rerouted 54 (at most 60)
   setup/func/slow_1p08V_125C_aged: 0.11879 ns, u_chan.u_fft.u_stage16.g_twiddle.u_multiplier.sum_low[1]$_DFF_P_/Q to ...k3_low[22]$_DFF_P_/D
   figures: bench_adc_msps=128 synth_cells=38024 ... power_mw=211.93 period_ns=7.2727 setup_slack_ns=0.11879 hold_slack_ns=0.12574

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 top
     - Release 1.2.1 top
   * - setup slack, sign-off, slow aged corner
     - +0.125 ns
     - +0.119 ns
   * - hold slack, sign-off, fast aged corner
     - +0.126 ns
     - +0.126 ns
   * - flat timing, ``func``, setup and hold
     - +0.089 ns, +0.124 ns
     - +0.088 ns, +0.124 ns
   * - least room of a partition pin budget
     - 1.18 ns (configuration)
     - 0.81 ns (readback)
   * - routed cells, spares among them
     - 50,235, 982
     - 50,235, 965 (17 used as logic)
   * - synthesized cells of the RTL, for equivalence
     - 38,039
     - 38,024
   * - power on the workload, typical corner
     - 211.9 mW
     - 211.9 mW
   * - static IR drop, worst rail
     - 0.074% (``VDD``)
     - 0.074% (``VDD``)
   * - line and branch coverage, mutants (all, control)
     - 100%, 98.9%, 90%, 85%
     - 100%, 98.9%, 90%, 85%
   * - DRC time of the sign-off run
     - 2,373 s
     - 3,012 s, with another run beside it

The new register's scan links take the hold of ``COUNT_OFF``'s net,
+0.215 ns at the flow's fast corners, and the sign-off run's shift mode
holds at both fast corners. Setup of every changed net and hold of every
path through it are in ``reports/eco_nets.tsv`` (plan, Release 1.2.1).

What is weaker or unchecked
---------------------------

The least room of a partition pin budget fell from 1.18 ns to 0.81 ns,
on the readback group (``u_group0/config_ready``), whose paths end at the
read data flops that the change's gates now feed (boundary budget check
on the changed layout):

.. code-block:: text

   readback       output      5.30      4.49      0.81      1.66  u_group0/config_ready
   boundary budgets: pass, the top leaves at least 0.50 ns of every partition budget

The top's worst setup path, the stage16 twiddle multiplier, lost 6 ps, because one of its nets (``x_re[5]``) passed over a changed spare pin
and was routed again. The new register's read-back of bit 1 reaches
0.688 ns of slew, 0.11 ns below the limit. Cluster ``c13`` has no gate
left, and ``c12`` has six, two of whose outputs are shut in by wires on
Metal2. The register file's flops are all on chain 5, so the new register
sits on chain 1 among the channelizer's flops. The top bench's mutants
were drawn over the whole design and none lies in the change.
