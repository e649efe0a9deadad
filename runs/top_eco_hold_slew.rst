Top ECO: hold repair and the slew of long wires
===============================================

The whole run at ``e5df238`` failed the top's electrical check on two
pins at the slow corner:

.. code-block:: text

   fail slew/func/slow_1p08V_125C_aged: 2 pins over; worst load_slew21045/A 0.9331 ns (at most 0.8), load_slew21046/X 0.9252 ns (at most 0.8)

Diagnosis
---------

Read from that run's saved databases (placement, clock tree, global
route, detailed route, ECO, final). The net is the write data bit 38 of
``u_chan.u_hist0``: an inverter of the filter at (142.6, 1682.1) um
drives a repair buffer ``load_slew21046`` at (128.6, 1421.3), which
drives 809 um of wire to ``load_slew21045`` at (143.0, 650.2), which
drives 215 um to the SRAM pin at y = 507.5 um. Up to the routed stage
``load_slew21046`` was a ``sg13g2_buf_2``; in ``eco.odb`` it is a
``sg13g2_dlygate4sd2_1``. The ECO's hold repair sizes cells as well as
adding them (``Resized 112 instances`` in its first round, ``Resized 7
instances`` in its second, where it only padded ends that met hold
narrowly), and it gave this repair buffer the delay cell's weak output
on 809 um of wire. The ECO's own limit report after the edits showed
the two pins (0.84 and 0.83 ns on its extraction); the flow did not
stop on it. The run at ``2fcbd72``, on the partition's earlier views,
had no such resize.

Fix
---

During both of the ECO's hold repairs, every driver of a routed signal
wire longer than ``ECO_HOLD_KEEP_LENGTH`` (200 um) is marked do-not-touch
and released afterwards, so that hold repair delays its loads with cells
of its own and does not weaken it (``flow/acq_top/eco.tcl``,
``keep_long_wire_drivers``). 3,364 drivers were kept in the first round
and 3,358 in the second.

Result
------

Trial: the ECO, finish and GDS stages run again on the routed database
of the run at ``e5df238`` (copied into a trial folder, the partition's
views unchanged), then sign-off's slack, electrical, routing and clocks
checks on it.

.. code-block:: text

   eco: 3364 drivers of routed wires over 200 um keep their cell through hold repair
   [INFO RSZ-0132] Resized 60 instances.
   [INFO RSZ-0032] Inserted 990 hold buffers.
   eco: 3358 drivers of routed wires over 200 um keep their cell through hold repair
   [INFO RSZ-0132] Resized 1 instances.
   [INFO RSZ-0032] Inserted 62 hold buffers.
   FAIL  electrical   25 of 26 items passed, 74 s
           fail pending/*: nothing fails under the pending row acq_top:electrical: remove the row
   PASS  slack        60 of 60 items passed, 74 s
   PASS  routing      6 of 6 items passed, 157 s
   PASS  clocks       28 of 28 items passed, 159 s
   figures: wire_length_um=3.2664e+06 period_ns=7.2727 setup_slack_ns=0.34503 hold_slack_ns=0.1339

The only failed item is the pending row, which no longer has a miss
under it; the row was taken out. The ECO's limit report after the edits
is empty. Before and after, at sign-off: slew 2 pins over (0.933 ns) and
0 pins over; setup +0.347 ns and +0.345 ns; hold +0.134 ns and +0.134 ns.
The whole clean run that follows decides the release.
