Release 1.1 functional ECO
==========================

Release 1.1 is built from the routed top of release 1.0.1 by a script
that adds the logic of ``CONTROL.REPLAY_OFF`` (interface specification,
Replays off) and changes nothing else. The partition, the die, the pins,
the power grid and every start cell that keeps a function stay where they
are. The start is ``build/acq_top/final.odb``, which ``make`` rebuilds from
the frozen RTL, and the stages are in ``flow/eco.mk``. The figures below
are from the ECO build of commit ``99a4328`` (``make eco``); the release
run at commit ``2f48ad4`` built the same final DEF.

Logic
-----

The patched RTL is synthesized with the top's own synthesis call and
settings. The top grows from 37,475 to 37,902 synthesized cells and from
8,804 to 8,856 registers (67 added, 15 dropped). Synthesis rebuilds
arithmetic differently from one run to the next, so the changed logic is
found by function and not by structure. The cone script simulates the old
synthesis, the new synthesis and the routed netlist on common random
words at the register outputs, ports and macro outputs. Two nets are one
function where their structure matches up to buffers, drive strength,
inverter pairs and like pins, or where their words match and a SAT sweep
of one miter proves them equal. Of the 4,096 endpoints that synthesis
rebuilt, 4,095 are proved unchanged. The one left is
``u_regs.access_rdata[0]``, whose new ``CONTROL`` read sits behind a
decode that random words never reach.

An endpoint (register input, partition input or port) whose function
differs between the two syntheses is changed. Its new cone is copied into
the database back to the first nets that the routed netlist already
carries, and each copied input joins the nearest routed copy of its
function in its own strip. A register that the new synthesis no longer
has is removed: the scan chain closes over it and its clock leaf loses a
sink. Start gates that no longer drive anything are removed.

The merger is written so that no partition output reaches a long cone
(see Timing): the round robin is a one-hot pick whose first partition in
turn comes from ``last_group`` alone; the replay header's fields are read
from the served partition's pins under ``replay_select``, since a
partition holds ``replay_channel``, ``replay_number`` and ``replay_lost``
constant over a replay and the header leaves before the replay's
seventeenth byte is taken; a decision leaves its queue from a register one
cycle after its replay's last byte, since the partition offers its next
replay ten cycles after that byte at the earliest; and ``replay_ready`` is
formed as a start term and a collecting term.

.. list-table:: Registers added and dropped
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
     - merger rows
   * - ``acq_merge``
     - ``u_merge.decision_queue[p].count``
     - 16
     - merger rows
   * - ``acq_merge``
     - ``u_merge.decision_pop``
     - 4
     - merger rows
   * - ``acq_merge``
     - ``u_merge.discard_ready``
     - 4
     - merger rows
   * - ``acq_merge`` (dropped)
     - ``u_merge.replay_k``, ``replay_report``, ``replay_window_lost``
     - -15
     - removed from their places, chains and clock leaves

The four flops of the old merger register ``replay_ready`` hold the
function that the patch names ``engine_ready``. They keep their release
1.0.1 instance names and places, so that no start cell is moved, and
equivalence pairs them by function.

.. list-table:: Changed endpoints
   :header-rows: 1

   * - Module
     - Start endpoints changed
   * - ``acq_regs``
     - ``access_rdata[0]`` (``CONTROL`` read, ``ID`` bit 0)
   * - ``acq_merge``
     - ``reports[0..15][92]``, ``out_data`` and ``skid_data`` (the 15 header
       bits), ``mode``, ``collecting``, ``header_pending``, ``last_group``,
       ``replay_select``, ``replay_ready``
   * - partitions
     - pin ``replay_ready`` of ``u_group0`` to ``u_group3`` (an OR gate
       each)

That is 199 changed endpoints (those of new registers included), 65 start
pins moved to new logic, 1,057 gates and 67 flops added, and 517 start
cells removed: the 15 dropped registers, the gates and repair buffers of
the old cones, and 3 diodes on their nets. The 514 removed cells other
than diodes are listed under ``except`` in the ECO's sign-off
configuration, which ``make eco-except-write`` writes from the build's
``reports/eco_removed.tsv`` and ``make eco-except`` checks.

Placement
---------

Each new cell starts at the weighted mean of the pins that it joins. The
start pins that it drives pull four times and the new cells that it joins
twice as hard as its other inputs, so that the new logic gathers at the
registers and partition pins that it feeds. Fill is then removed, every
start cell is set ``LOCKED``, and ``detailed_placement`` moves only the new
cells to free sites. Start cells return to their own status afterwards.
Fill that no new cell covers returns with its name and place, and the
gaps left are filled again.

A new gate that reads a partition output gets an ``sg13g2_antennanp``
beside it (51 diodes), and the diode on each partition ``replay_ready``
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
8 sinks whose sinks centre within 60 um of it, which places 7 flops,
``u_regs.replay_off`` among them. The other 60 are clustered by eights
under 10 new leaf buffers (``eco_clock_leaf_0`` to ``_9``). Each is the
master of the nearest leaf buffer (``sg13g2_buf_2``), stands beside its
flops and hangs on that leaf's parent net where it has room, so that it
stands at the level of its neighbours, but no weaker than the tree's usual
``sg13g2_buf_2``: three leaves of the first build took the ``sg13g2_buf_1``
of their neighbour, and one of them, with eight flops, gave 155 ps of
register clock slew at the typical corner against sign-off's 150 ps. The
parent nets stay trunk nets on
the trunk rule and are routed again on Metal4 and Metal5. The clock slew
at every pin of the tree stays at 0.258 ns or less at the aged slow
corner (make eco-checks).

Scan
----

Every new flop is a scan flop (``sg13g2_sdfrbpq_1``) with its test
enable on the nearest net of the ``scan_en`` tree that has fewer than 8
loads. None stays out of the chains, since none is a synchronizer stage.
The 15 dropped registers leave their chains first, which then read
1,011, 1,011, 1,007, 1,011, 1,010, 1,011, 1,005 and 1,006 flops. The
chain lengths must end within one flop of each other, so the 67 flops
fill the room of the chains from the shortest up. ``u_regs.replay_off``
joins chain 7 in the west strip, 2.4 um from its neighbour. The 66 merger
flops are cut from south to north into runs of 6 to 12, one run per chain
in the order of the chains' east bands, and each run is linked in ahead
of the band flop nearest to its first flop, so that the run pays one long
link in and one out (550 to 1,120 um). The lengths end at 1,018 (chains
0 to 2) and 1,017 (chains 3 to 7). The scan shift simulation traces the
ten chains of the ECO netlist with the partitions linked and shifts
through all of them.

Repair and routing
------------------

Every start net and start cell that the edit does not touch is held with
``dont_touch`` while ``repair_design`` and ``repair_timing`` (setup, then
hold at the slow and both fast corners) work, so that only the new nets
and the nets that lost or gained a pin are repaired. At the budget corner
repair sees each partition output of a budget group (readback and
reports, 360 pins) as late as its budget allows plus the boundary check's
margin of 0.3 ns: the arc from the partition's clock pin to the output
is set to the partition's mean register insertion (1.280 ns, from its
clock report) plus the period, less the setup uncertainty and the budget,
plus the margin. A touched path from such a pin then meets the boundary
budget check where repair meets timing; the setup repair keeps a margin
of 0.5 ns besides. The first round repairs on placement estimates, since
the edit's nets have no wires, and the second on the extracted wires. In
each round the touched nets lose their wires and are routed with
``global_route -start_incremental`` and ``-end_incremental`` and then in
detail, with antenna repair on them. The final database, DEF, netlist,
parasitics, GDS and hand-off views (``make eco-views``) are written as for
release 1.0.1.

Timing
------

The first ECO build kept the merger's header registers and the pick
that loads them, and the boundary budget check failed on the report pins:
the top took 5.59 ns of the 5.2 ns budget from ``replay_valid`` through
the mask of discarded replays, the rotating pick and the selection of the
header fields, 17 gate levels after synthesis. Rewriting only the pick
(one-hot) still took 5.70 ns, since the header's selection stayed behind
it; reading the header from the partition's pins took that path away and
left the decision queue's pop from ``replay_last`` at 5.56 ns, which the
registered pop removed. The ``CONTROL`` read's new cone then took 5.17 ns
of the 5.3 ns readback budget until repair saw the partition outputs at
their budgets.

The new paths at the aged slow corner, on sign-off's extraction, with the
partitions' netlists and parasitics (flat, func):

.. list-table::
   :header-rows: 1

   * - Path
     - Setup slack (ns)
     - Hold slack (ns)
   * - into ``u_merge.replay_off_local`` (from ``u_regs.replay_off``)
     - 4.124
     - 1.654
   * - into ``u_merge.report_off``
     - 5.141
     - 1.250
   * - into the decision queues
     - 1.650
     - 0.578
   * - into ``u_merge.decision_pop``
     - 2.261
     - 0.993
   * - into ``u_merge.discard_ready``
     - 3.280
     - 0.951
   * - into ``reports[*][92]``
     - 3.461
     - 0.697
   * - into ``out_data`` and ``skid_data``
     - 0.466
     - 0.646
   * - into the packet engine's registers
     - 1.570
     - 0.768
   * - to the partitions' ``replay_ready`` pins
     - 1.012
     - 1.286
   * - from the partitions' ``replay_valid`` pins
     - 1.605
     - 1.383
   * - from the partitions' ``replay_last`` pins
     - 2.177
     - 0.968
   * - into ``u_regs.access_rdata[0]``
     - 1.426
     - 0.942

Flat timing with the partitions' netlists gives the worst setup slack
across the design as 0.298 ns at the aged slow corner (0.317 ns in
release 1.0.1) and the worst hold slack as 0.105 ns at the aged fast
corner (0.126 ns). The boundary budget check leaves at least 0.34 ns of
every budget: the top takes 4.15 ns of the 5.2 ns report budget (4.68 ns
in release 1.0.1), 4.96 ns of the 5.3 ns readback budget (4.96 ns) and
2.27 ns of the 2.9 ns ``replay_ready`` budget (2.13 ns).

Own targets
-----------

The ECO's sign-off configuration holds it to these figures. The first
plan bounded cells added at 1,000, cells removed at 250 and nets rerouted
at 2,500; the restructured merger copies the output beat's header bits
and drops the header registers, and the bounds follow this plan.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Basis
   * - ``cells_moved``
     - 0
     - start cells are locked
   * - ``cells_added``
     - at most 1,600
     - 67 flops, 1,057 copied gates, 5 repeaters, 10 clock buffers, 51
       diodes, repair
   * - ``cells_removed``
     - at most 600
     - the 15 dropped registers and the start gates and repair buffers of
       the changed cones, 514 in the build, each listed under ``except``
   * - ``nets_rerouted``
     - at most 3,500
     - the nets of the new cells, the clock leaves and parents that they
       join and the nets of the removed cells
