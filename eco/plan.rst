Release 1.1 functional ECO
==========================

Release 1.1 is built from the routed top of release 1.0.1 by a script
that adds the logic of ``CONTROL.REPLAY_OFF`` (interface specification,
Replays off) and changes nothing else. The partition, the die, the pins,
the power grid and every start cell stay where they are. The start is
``build/acq_top/final.odb``, which ``make`` rebuilds from the frozen RTL.

Logic
-----

The patched RTL is synthesized with the top's own synthesis call and
settings. The top grows from 37,475 to 37,876 synthesized cells and from
8,804 to 8,867 registers. Synthesis rebuilds arithmetic differently from
one run to the next, so the changed logic is found by function. The cone
script simulates the old synthesis, the new synthesis and the routed
netlist on common random words at the register outputs, ports and macro
outputs, and a match that rests on simulation alone is proved by
equivalence checking before it is used. An endpoint (register input,
partition input or port) whose function differs between the two
syntheses is changed. Its new cone is copied into the database back to
the first nets that the routed netlist already carries, those nets are
found by query and joined, and the old gates that no longer drive
anything are removed.

.. list-table:: Registers added
   :header-rows: 1

   * - Module
     - Register
     - Flops
     - Strip
   * - ``acq_regs``
     - ``u_regs.replay_off``
     - 1
     - west, register file
   * - ``acq_merge``
     - ``u_merge.replay_off_local``
     - 1
     - east, end of the corridor
   * - ``acq_merge``
     - ``u_merge.report_off``
     - 1
     - east, beside the report input register
   * - ``acq_merge``
     - ``u_merge.decision_queue[p].decisions``
     - 40
     - east, beside partition p's replay pins
   * - ``acq_merge``
     - ``u_merge.decision_queue[p].count``
     - 16
     - east, beside partition p's replay pins
   * - ``acq_merge``
     - ``u_merge.discard_ready``
     - 4
     - east, beside partition p's replay pins

The four flops of the old merger register ``replay_ready`` hold the
function that the patch names ``engine_ready`` and keep their release
1.0.1 instance names and places, so that no start cell is removed.
Equivalence pairs them by function.

.. list-table:: Registers whose logic changes
   :header-rows: 1

   * - Module
     - Endpoints
     - Change
   * - ``acq_regs``
     - ``access_rdata[0]``
     - read of ``CONTROL`` at 0x000C
   * - ``acq_merge``
     - ``reports[0..15][92]``
     - bit 40 of the first beat is the kept decision
   * - ``acq_merge``
     - ``mode``, ``collecting``, ``header_pending``, ``last_group``,
       ``replay_select``, ``replay_k``, ``replay_report``,
       ``replay_window_lost``, ``replay_ready``
     - round robin over the kept replays only, RF channel formed ahead of
       the pick
   * - partitions
     - ``u_group0`` to ``u_group3`` pin ``replay_ready``
     - OR of the engine's and the discard's ready

The cone comparison gives the final list, and the run record gives its
cell counts by master.

REPLAY_OFF across the column
----------------------------

``u_regs.replay_off`` stands in the register file on the east side of the
west strip, and its read-back stays there. Its only load in the east
strip is ``u_merge.replay_off_local``. Like every other net between the
strips, the net is given a chain of ``sg13g2_buf_8`` repeaters from the
corridor's west end to its east end (corridor lane 27, row 13 of the 14
corridor rows, five stops at most 450 um apart), fixed once legal. The
capture flop is placed at the chain's east end and drives nothing else
before it is registered. The path is one full core cycle, from the
register file up to the corridor, through 1.76 mm of corridor and down
into the merger, about 3.5 mm of wire in all.

Placement
---------

Fill is removed before the edit. Every start cell is set ``LOCKED``,
each new cell is placed at the centroid of the pins that it joins, and
``detailed_placement`` moves only the new cells to the nearest free
sites. Start cells return to their own status afterwards. The fill cells
that do not overlap a new cell return with their names and places, and
the gaps left are filled again.

Where a new gate reads a partition output, it gets an ``sg13g2_antennanp``
beside it, and the diode on each partition ``replay_ready`` pin moves
with the pin to its new net, as the routing stage placed them.

Clock
-----

Every new flop joins the ``core_clk`` tree at the nearest existing leaf
net that has fewer than 8 sinks, because the kit's fanout limit of 8
binds the tree. The east strip has 283 leaf nets behind the east branch
(``clock_east_6_out``) with 244 free sinks between them, and the
register file's leaves take ``u_regs.replay_off``. No clock buffer is
added and no trunk net changes, so the trunk report of release 1.0.1
still holds. Only the leaf nets that take a flop are routed again. A new
flop then has its leaf's latency, within a few picoseconds of its
neighbours.

Scan
----

Every new flop is a scan flop (``sg13g2_sdfrbpq_1``) with its test
enable on the nearest net of the ``scan_en`` tree that has fewer than 8
loads. None stays out of the chains, since none is a synchronizer stage.
The 62 merger flops join the east bands of chains 0 to 7, and
``u_regs.replay_off`` joins the west band of the chain that passes
nearest to it. A new flop is linked in ahead of the nearest flop of a
chain with room, so that its scan input takes that flop's old scan
source. Chain lengths go from 1,011 (seven chains) and 1,010 to 1,019
(six chains) and 1,018 (two chains), which keeps them within one flop of
each other. The scan shift simulation traces the ten chains of the ECO
netlist and shifts through every flop of each.

Repair and routing
------------------

Every start net and start cell that the edit does not touch is held
with ``dont_touch`` while ``repair_design`` and ``repair_timing`` (setup,
then hold at the slow and both fast corners) work, so that only the new
nets and the nets that lost or gained a pin are repaired. The touched
nets lose their wires, are routed globally with ``global_route
-start_incremental`` and ``-end_incremental`` and then in detail, and
antennas are repaired on them. The final database, DEF, netlist,
parasitics and GDS are written as for release 1.0.1.

Timing
------

The new paths are judged at the aged slow corner on the flow's extraction.

.. list-table:: Budgets of the new paths
   :header-rows: 1

   * - Path
     - Budget
     - Reason
   * - ``u_regs.replay_off`` to ``u_merge.replay_off_local``
     - one period, 7.27 ns
     - about 3.5 mm of repeated wire
   * - ``replay_valid`` and ``replay_last`` of a partition into the
       decision queues, ``discard_ready`` and the round robin
     - 5.2 ns outside the partition, less 0.3 ns of margin
     - partition report group budget
   * - merger flops to a partition ``replay_ready`` pin
     - 2.9 ns outside the partition, less 0.3 ns of margin
     - partition ``replay_ready`` budget
   * - report input register to ``reports[*][92]`` and the decision queues
     - one period
     - local to the merger

The OR gate in front of each ``replay_ready`` pin is the risk to the 2.9
ns budget, so it is placed beside the partition pin and the two flops
behind it beside the gate.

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
     - 63 flops, about 550 copied gates, 5 repeaters, repair and diodes
   * - ``nets_rerouted``
     - at most 2,500
     - the nets of the new cells, of the joined leaf and tree nets and of
       the removed gates
