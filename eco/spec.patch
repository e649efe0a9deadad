--- a/doc/interface.rst	2026-12-25 07:31:37.000000000 +0000
+++ b/doc/interface.rst	2026-12-25 09:06:49.543463059 +0000
@@ -312,7 +312,7 @@
      - ``ID``
      - RO
      - 0x4D410100 (release 1.0 and 1.0.1), 0x4D410101 (release 1.1),
-       0x4D410102 (release 1.2)
+       0x4D410102 (release 1.2), 0x4D410103 (release 1.2.1)
      - block identifier [31:16] and release [15:0]
    * - 0x0004
      - ``STATUS``
@@ -330,7 +330,9 @@
      - RW
      - 0
      - [0] ``REPLAY_OFF`` (from release 1.1; in release 1.0.1 the address is
-       unmapped), see Replays off; the other bits read 0 and ignore writes
+       unmapped), see Replays off; [1] ``COUNT_OFF`` (from release 1.2.1;
+       in releases 1.1 and 1.2 it reads 0 and ignores writes), see Counting
+       off; the other bits read 0 and ignore writes
    * - 0x0010
      - ``TIME_LO``
      - RO
@@ -476,7 +478,7 @@
 Replays off
 ~~~~~~~~~~~
 
-Release 1.1 added ``CONTROL.REPLAY_OFF``, and release 1.2 keeps it, for a host that needs only the
+Release 1.1 added ``CONTROL.REPLAY_OFF``, and releases 1.2 and 1.2.1 keep it, for a host that needs only the
 reports. With the bit at 1 the merger sends no replay packets. It still
 takes every replay from its partition and discards it, so the partitions
 and their replay timing are unchanged. While every report since reset
@@ -509,14 +511,57 @@
 partition then starts its next replay as after a replay taken without a
 pause. Kept replays are served in round robin over the partitions whose
 waiting replay is kept, and a discarded replay does not move the round
-robin. ``ID`` reads 0x4D410101 in release 1.1 and 0x4D410102 in release 1.2,
-so a host tells the releases apart without writing ``CONTROL``. A partition has at most ten
+robin. ``ID`` reads 0x4D410101 in release 1.1, 0x4D410102 in release 1.2
+and 0x4D410103 in release 1.2.1, so a host tells the releases apart
+without writing ``CONTROL``. A partition has at most ten
 replays queued or in progress, so the merger holds at most ten decisions
 for each partition. A decision leaves the merger in the cycle after its
 replay's last byte was taken, before the partition can offer its next
 replay, which comes 11 cycles after the cycle in which that byte was taken
 at the earliest (History and replay).
 
+Counting off
+~~~~~~~~~~~~
+
+Release 1.2.1 adds ``CONTROL.COUNT_OFF`` for a host that reads the
+counters as a snapshot. While the bit is 1, ``REPORT_DROPPED``, ``BREAKS``
+and ``FRAMES`` keep their values and count no event. Everything else
+goes on as before: each drop and break still sets its ``STATUS`` bit,
+frames are dispatched and reports are made and dropped as usual, and
+``ADC_DROPPED``, which is counted in the ``adc_clk`` domain, keeps
+counting. An event that is not counted is not counted later either. A
+write of ``CONTROL`` sets both of its bits, so a host that changes one
+bit writes the other with its present value. Core reset clears the bit.
+
+Each event is decided once, by the value of ``COUNT_OFF`` in a cycle
+tied to the event. For a write of ``CONTROL`` that the core domain takes
+in cycle w, the written value decides the events in the table below,
+and the value before the write decides every earlier event of the same
+counter. An event in the write's own cycle w is therefore decided by the
+new value in all three counters.
+
+.. list-table:: Events decided by a write taken in cycle w
+   :header-rows: 1
+
+   * - Counter
+     - Event
+     - Decided by the written value when
+   * - ``REPORT_DROPPED``
+     - a report dropped by a full report FIFO
+     - its ``report_valid`` cycle is w - 2 or later
+   * - ``BREAKS``
+     - a marked break
+     - its first sample reaches the filter in cycle w - 1 or later
+   * - ``FRAMES``
+     - a frame dispatched
+     - its dispatch starts in cycle w or later
+
+In each row these are exactly the events that would show in the counter
+in cycle w + 2 or later, as given under Requests that meet. A write of 1
+in cycle w thus still counts a frame whose dispatch starts in cycle
+w - 1, a break whose first sample reaches the filter in cycle w - 2 and
+a drop whose report is valid in cycle w - 3, but none after them.
+
 acq_group ports
 ---------------
 
@@ -866,6 +911,13 @@
        arrives later waits for the next boundary.
    * - ``STATUS`` event against a write that clears its bit
      - The bit stays set.
+   * - ``CONTROL.COUNT_OFF`` write against an event that
+       ``REPORT_DROPPED``, ``BREAKS`` or ``FRAMES`` counts
+     - With w the cycle in which the core domain takes the write, the
+       written value decides every event that would show in the counter
+       in cycle w + 2 or later, and the value before the write decides
+       the others (Counting off). A drop or break sets its ``STATUS``
+       bit either way.
    * - ``REPORT_DROPPED`` or ``STATUS`` read against a report drop
      - The read returns the drop if the core domain takes it in the
        cycle in which the drop shows in the registers (under AXI4-Stream
@@ -883,6 +935,9 @@
      - A read whose first cycle is Q includes every event up to cycle
        Q-2 and none from cycle Q on. Whether an event of cycle Q-1 is
        included is free. A report counts in its ``report_valid`` cycle, a
-       replay in the cycle in which its last byte is taken and a lost
-       sample in the cycle of its history write. ``REPORT_DROPPED``
+       replay in the cycle in which its last byte is taken, a lost
+       sample in the cycle of its history write, a frame in the first
+       cycle of its dispatch and a break in the cycle after its first
+       sample reaches the filter. For a register of the top, Q is the
+       cycle in which the core domain takes the read. ``REPORT_DROPPED``
        follows its own row above.
