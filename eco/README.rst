Release 1.1
===========

Release 1.1 adds the ``CONTROL`` register with its ``REPLAY_OFF`` bit, as
given in the interface specification under Replays off. The frozen design
of release 1.0.1 is kept as it is, and the RTL and unit testbench change is
held in ``rtl.patch``. The reference model, the test cases and the top
testbench's directed cases for the new register are held in
``bench.patch``. Both apply with ``patch -p1`` to a copy of the tree, in
either order. ``functional_eco.tcl``, ``flow/eco.mk`` (not yet included
by the Makefile), ``scripts/eco_cones.py`` and ``scripts/eco_design.py``
build the ECO on the routed top of release 1.0.1, and
``signoff/acq_top_eco.toml`` signs it off. On the ECO's layout the sign-off
command's frozen, equivalence, slack, electrical, routing, bench and
gate-level checks passed, and so did the project's flat timing, clock
slew, trunk, floorplan, GDS cell, scan and four-state checks. The
boundary budget check fails on the partition's report pins, where the top
now takes 5.59 ns of the 5.2 ns budget through the replay arbitration
(``plan.rst``). No whole sign-off has run, and release 1.1 is not signed
off.

The register file holds the bit, and the merger captures it in a flop of
its own at the east end of the north corridor. The merger keeps one
decision for each queued replay, at most ten for each partition, and takes
a discarded replay beside the packet engine. While ``CONTROL`` stays 0 every
decision is 0 and the stream is that of release 1.0.1. The RF channel of
each partition's replay is now formed ahead of the round robin, which takes
its adder off the path from ``replay_valid`` that the mask of discarded
replays lengthens.

.. list-table:: Registers added
   :header-rows: 1

   * - Register
     - Flops
     - Function
   * - ``u_regs.replay_off``
     - 1
     - ``CONTROL.REPLAY_OFF``
   * - ``u_merge.replay_off_local``
     - 1
     - capture of the bit at the end of the corridor
   * - ``u_merge.report_off``
     - 1
     - value of the bit in the report's ``report_valid`` cycle
   * - ``u_merge.decision_queue[p].decisions``
     - 40
     - ten decisions for each partition, 1 to discard
   * - ``u_merge.decision_queue[p].count``
     - 16
     - decisions held for each partition
   * - ``u_merge.discard_ready``
     - 4
     - ``replay_ready`` of a discarded replay
