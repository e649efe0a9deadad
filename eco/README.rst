Release 1.1
===========

Release 1.1 adds the ``CONTROL`` register with its ``REPLAY_OFF`` bit, as
given in the interface specification under Replays off, and reads
0x4D410101 from ``ID``. The frozen design of release 1.0.1 is kept as it
is, and the RTL and unit testbench change is held in ``rtl.patch``. The
reference model, the test cases and the top testbench's directed cases
for the new register are held in ``bench.patch``. Both apply with
``patch -p1`` to a copy of the tree, in either order, and ``make eco``
applies them to a copy in ``build/eco/tree``. ``functional_eco.tcl``,
``flow/eco.mk``, ``scripts/eco_cones.py``, ``scripts/eco_design.py`` and
``scripts/eco_except.py`` build the ECO on the routed top of release
1.0.1, ``make eco-views`` writes its hand-off views, and
``signoff/acq_top_eco.toml`` signs it off. ``make signoff`` builds both
levels of release 1.0.1, then the ECO, and signs off all three.
``plan.rst`` is the ECO plan with the figures of its build; the README of
the project gives the sign-off results and the commit that they come
from.

The register file holds the bit, and the merger captures it in a flop of
its own at the east end of the north corridor. The merger keeps one
decision for each queued replay, at most ten for each partition, and takes
a discarded replay beside the packet engine. While ``CONTROL`` stays 0 every
decision is 0 and the stream is that of release 1.0.1. The round robin is
a one-hot pick, the replay header is read from the served partition's
pins (which hold its fields over the replay) in place of the 15 header
registers of release 1.0.1, and a decision leaves its queue from a
register in the cycle after its replay's last byte, so that no partition
output reaches a long cone.

.. list-table:: Registers added and dropped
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
   * - ``u_merge.decision_pop``
     - 4
     - a replay's last byte taken, one cycle later
   * - ``u_merge.replay_k``, ``replay_report``, ``replay_window_lost``
     - -15
     - dropped: the header is read from the partition's pins
