Release 1.1 functional ECO
==========================

Release 1.1 is built from the routed top of release 1.0.1 by a script
that adds the logic of ``CONTROL.REPLAY_OFF`` (interface specification,
Replays off) and changes nothing else. The partition, the die, the pins,
the power grid and every start cell that keeps a function stay where they
are. The start is ``build/acq_top/final.odb``, which ``make`` rebuilds from
the frozen RTL, and the stages are in ``flow/eco.mk``.

Logic
-----

The patched RTL is synthesized with the top's own synthesis call and
settings. The top grows from 37,475 to 37,876 synthesized cells and from
8,804 to 8,867 registers. Synthesis rebuilds arithmetic differently from
one run to the next, so the changed logic is found by function and not by
structure. The cone script simulates the old synthesis, the new synthesis
and the routed netlist on common random words at the register outputs,
ports and macro outputs. Two nets are one function where their structure
matches up to buffers, drive strength, inverter pairs and like pins, or
where their words match and ABC's fraig proves them equal. Of the 4,223
endpoints that synthesis rebuilt, 4,222 are proved unchanged. The one left
is ``u_regs.access_rdata[0]``, whose new ``CONTROL`` read sits behind a
decode that random words never reach.

An endpoint (register input, partition input or port) whose function
differs between the two syntheses is changed. Its new cone is copied into
the database back to the first nets that the routed netlist already
carries, and each copied input joins the nearest routed copy of its
function in its own strip. Start gates that no longer drive anything are
removed.

.. list-table:: Registers added
   :header-rows: 1

   * - Module
     - Register
     - Flops
     - Place
   * - ``acq_regs``
     - ``u_regs.replay_off``
     - 1
     - register file
   * - ``acq_merge``
     - ``u_merge.replay_off_local``
     - 1
     - east end of the north corridor
   * - ``acq_merge``
     - ``u_merge.report_off``
     - 1
     - beside the report input register
   * - ``acq_merge``
     - ``u_merge.decision_queue[p].decisions``
     - 40
     - between partition p's replay pins and the packet engine
   * - ``acq_merge``
     - ``u_merge.decision_queue[p].count``
     - 16
     - between partition p's replay pins and the packet engine
   * - ``acq_merge``
     - ``u_merge.discard_ready``
     - 4
     - between partition p's replay pins and the packet engine

The four flops of the old merger register ``replay_ready`` hold the
function that the patch names ``engine_ready``. They keep their release
1.0.1 instance names and places, so that no start cell is moved, and
equivalence pairs them by function.

.. list-table:: Changed endpoints and copied gates
   :header-rows: 1

   * - Module
     - Start endpoints changed
     - Gates copied
   * - ``acq_regs``
     - ``access_rdata[0]``
     - 35
   * - ``acq_merge``
     - ``reports[0..15][92]``, ``mode``, ``collecting``,
       ``header_pending``, ``last_group``, ``replay_select``, ``replay_k``,
       ``replay_report``, ``replay_window_lost``, ``replay_ready``
     - 521
   * - partitions
     - pin ``replay_ready`` of ``u_group0`` to ``u_group3``
     - (an OR gate each, counted above)

That is 50 start pins moved to new logic, 556 gates and 63 flops added,
and 224 start gates and repair buffers removed with 3 diodes on their
nets. The removed cells are listed under ``except`` in the ECO's
sign-off configuration.

Placement
---------

Each new cell starts at the weighted mean of the pins that it joins. The
start pins that it drives pull four times and the new cells that it joins
twice as hard as its other inputs, so that the new logic gathers at the
registers and partition pins that it feeds. Fill is then removed, every
start cell is set ``LOCKED``, and ``detailed_placement`` moves only the new
cells to free sites, by at most 41 um. Start cells return to their own
status afterwards. Fill that no new cell covers returns with its name and
place, and the gaps left are filled again.

A new gate that reads a partition output gets an ``sg13g2_antennanp``
beside it (48 diodes), and the diode on each partition ``replay_ready``
pin moves with the pin to its new net, as the routing stage placed them.

REPLAY_OFF across the column
----------------------------

``u_regs.replay_off`` stands in the register file on the east side of the
west strip, and its read-back stays there. Its only load in the east
strip is ``u_merge.replay_off_local``. Like every other net between the
strips, the net is given a chain of five ``sg13g2_buf_8`` repeaters from
the corridor's west end to its east end, on corridor lane 27 (row 13 of
the 14 corridor rows) at most 450 um apart, fixed once legal. The capture
flop is placed at the chain's east end and drives nothing before it is
registered. No other net of the ECO crosses the column.

Clock
-----

The kit's fanout limit of 8 binds the ``core_clk`` tree, so a leaf with 8
sinks takes no more. A new flop joins an existing leaf net with fewer than
8 sinks whose sinks centre within 60 um of it, which places 16 flops,
``u_regs.replay_off`` among them. The other 47 are clustered by eights
under 10 new leaf buffers (``eco_clock_leaf_0`` to ``_9``). Each is the
master of the nearest leaf buffer (``sg13g2_buf_2``), stands beside its
flops and hangs on that leaf's parent net where it has room, so that it
stands at the level of its neighbours. The parent nets stay trunk nets on
the trunk rule and are routed again on Metal4 and Metal5. The clock slew
at every pin of the tree stays at 0.29 ns or less at the aged slow corner.

Scan
----

Every new flop is a scan flop (``sg13g2_sdfrbpq_1``) with its test
enable on the nearest net of the ``scan_en`` tree that has fewer than 8
loads. None stays out of the chains, since none is a synchronizer stage.
The chain lengths must end within one flop of each other, so the 63 flops
fill the room of chains 0 to 7 from the shortest up. ``u_regs.replay_off``
joins chain 3 in the west strip, 9 um from its neighbour. The 62 merger
flops are cut from south to north into runs of 7 to 9, one run per chain
in the order of the chains' east bands, and each run is linked in ahead
of the band flop nearest to its first flop, so that the run pays one long
link in and one out (490 to 830 um). The lengths go from 1,011 (seven
chains) and 1,010 to 1,019 (six chains) and 1,018 (two chains). The scan
shift simulation traces the ten chains of the ECO netlist with the
partitions linked and shifts through all 31,315 flops.

Repair and routing
------------------

Every start net and start cell that the edit does not touch is held with
``dont_touch`` while ``repair_design`` and ``repair_timing`` (setup, then
hold at the slow and both fast corners) work, so that only the new nets
and the nets that lost or gained a pin are repaired. The first round
repairs on placement estimates, since the edit's nets have no wires, and
the second on the extracted wires. In each round the touched nets lose
their wires and are routed with ``global_route -start_incremental`` and
``-end_incremental`` and then in detail, with antenna repair on them. The
setup repair keeps a margin of 0.5 ns, because the paths from the
partitions' replay ports read about 0.4 ns worse in flat timing on
sign-off's extraction than on the flow's. The final database, DEF,
netlist, parasitics and GDS are written as for release 1.0.1.

Timing
------

The new paths at the aged slow corner, on sign-off's extraction, with the
partitions' timing views:

.. list-table::
   :header-rows: 1

   * - Path
     - Setup slack (ns)
     - Hold slack (ns)
   * - ``u_regs.replay_off`` to ``u_merge.replay_off_local``
     - 4.13
     - 1.64
   * - into ``u_merge.report_off``
     - 5.84
     - 0.69
   * - into the decision queues
     - 0.60
     - 0.46
   * - into ``u_merge.discard_ready``
     - 3.70
     - 0.88
   * - into ``reports[*][92]``
     - 1.90
     - 0.71
   * - to the partitions' ``replay_ready`` pins
     - 0.93
     - 1.21
   * - from the partitions' ``replay_valid`` pins
     - 0.26
     - 1.16
   * - into ``u_regs.access_rdata[0]``
     - 1.76
     - 0.90

Flat timing with the partitions' netlists gives the worst setup slack
across the design as 0.162 ns at the aged slow corner (0.317 ns in
release 1.0.1) and the worst hold slack as 0.112 ns at the aged fast
corner (0.126 ns).

The partition's pin budgets bind harder than the top's own timing. The
top takes 2.45 ns of the 2.90 ns ``replay_ready`` budget and 4.97 ns of
the 5.30 ns readback budget, both with the 0.30 ns margin left. The
report group does not: from ``replay_valid`` the mask of discarded
replays, the rotating pick and the selection of ``replay_k`` and
``replay_report`` are 17 gate levels after synthesis, and the top takes
5.59 ns of the 5.20 ns budget (4.68 ns in release 1.0.1). Placement and
repair of the copied cones do not recover the 0.69 ns that the budget and
its margin need. A fix needs the arbitration restructured in the RTL or a
new report budget for the partition, and neither is part of this ECO.

Own targets
-----------

The ECO's sign-off configuration holds it to these figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Basis
   * - ``cells_moved``
     - 0
     - start cells are locked
   * - ``cells_added``
     - at most 1,000
     - 63 flops, 556 copied gates, 5 repeaters, 10 clock buffers, repair
   * - ``cells_removed``
     - at most 250
     - the start gates and repair buffers of the changed cones, 224 in the
       build, each listed under ``except``
   * - ``nets_rerouted``
     - at most 2,500
     - the nets of the new cells, the clock leaves and parents that they
       join and the nets of the removed gates
