diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst	2026-12-25 09:23:58.000000000 +0000
+++ b/doc/interface.rst	2026-12-25 09:40:29.895556993 +0000
@@ -199,10 +199,12 @@
 filter taps from before the break, and the demodulator's phase
 difference of m0+4 uses m0+3. A frame dispatched more than 70 core cycles
 after the previous frame is also sent with ``sample_restart``. Each
-marked break increments ``BREAKS`` and sets ``STATUS.STREAM_BREAK``. The
+marked break increments ``BREAKS`` (while ``CONTROL.COUNT_OFF`` is 0, see
+Counting off) and sets ``STATUS.STREAM_BREAK``. The
 break of a core or converter reset is marked when the first sample after
 the reset reaches the filter, so after a core reset and the first sample
-``BREAKS`` reads 1 and ``STATUS.STREAM_BREAK`` is set. Any number of
+``BREAKS`` reads 1 and ``STATUS.STREAM_BREAK`` is set, unless
+``COUNT_OFF`` was written to 1 before that break. Any number of
 these events before one sample make one break. A frame that carries
 ``sample_restart`` only because it is late is not a break.
 
@@ -275,7 +277,7 @@
 continuous stream at 128 MS/s they are 66 to 70 cycles apart. A frame
 waits for those samples also when the stream stops after it: after a
 gap it is dispatched late, with ``sample_restart``, and ``FRAMES`` counts
-it only then.
+it only then (while ``CONTROL.COUNT_OFF`` is 0).
 
 AHB-Lite slave
 ~~~~~~~~~~~~~~
@@ -312,8 +314,9 @@
      - ``ID``
      - RO
      - 0x4D410100 (release 1.0 and 1.0.1), 0x4D410101 (release 1.1),
-       0x4D410102 (release 1.2)
-     - block identifier [31:16] and release [15:0]
+       0x4D410102 (release 1.2), 0x4D410103 (release 1.2.1)
+     - block identifier [31:16] and revision [15:0], a number that each
+       release raises by one and that does not encode the release's name
    * - 0x0004
      - ``STATUS``
      - RW1C
@@ -330,7 +333,11 @@
      - RW
      - 0
      - [0] ``REPLAY_OFF`` (from release 1.1; in release 1.0.1 the address is
-       unmapped), see Replays off; the other bits read 0 and ignore writes
+       unmapped), see Replays off; [1] ``COUNT_OFF`` (from release 1.2.1;
+       in releases 1.1 and 1.2 it reads 0 and ignores writes), see Counting
+       off; the other bits read 0 and ignore writes. A host writes every bit
+       that it does not mean to set as 0, since a later release may give it
+       a function, as release 1.2.1 did bit 1.
    * - 0x0010
      - ``TIME_LO``
      - RO
@@ -350,17 +357,18 @@
      - ``REPORT_DROPPED``
      - RO
      - 0
-     - [15:0] reports dropped by a full report FIFO (wraps)
+     - [15:0] reports dropped by a full report FIFO while ``COUNT_OFF`` is
+       0 (wraps)
    * - 0x0020
      - ``BREAKS``
      - RO
      - 0
-     - [15:0] stream breaks marked (wraps)
+     - [15:0] stream breaks marked while ``COUNT_OFF`` is 0 (wraps)
    * - 0x0024
      - ``FRAMES``
      - RO
      - 0
-     - [31:0] frames dispatched (wraps)
+     - [31:0] frames dispatched while ``COUNT_OFF`` is 0 (wraps)
    * - 0x0400 + 8b + 4h
      - ``COEF[b][h]``
      - RW
@@ -449,7 +457,8 @@
 when the merger is idle. With ``m_axis_tready`` held low from an idle
 merger, 17 reports are therefore kept: one presented and 16 in the FIFO.
 A report that meets a full FIFO is dropped, counted in
-``REPORT_DROPPED`` and sets ``STATUS.REPORT_OVERFLOW``; its replay, if
+``REPORT_DROPPED`` (while ``CONTROL.COUNT_OFF`` is 0) and sets
+``STATUS.REPORT_OVERFLOW``; its replay, if
 any, is still sent (unless it is discarded, see Replays off). A report packet precedes the replay packet with the
 same RF channel and report number unless the report was dropped.
 
@@ -471,12 +480,13 @@
 shows in ``REPORT_DROPPED`` and ``STATUS.REPORT_OVERFLOW`` from the
 cycle in which the counter reads t + 4, where t is the timestamp that
 the report would have carried (four cycles after its ``report_valid``
-cycle). Drops in consecutive cycles are each counted.
+cycle). Drops in consecutive cycles are each counted, and each is
+decided apart under Counting off.
 
 Replays off
 ~~~~~~~~~~~
 
-Release 1.1 added ``CONTROL.REPLAY_OFF``, and release 1.2 keeps it, for a host that needs only the
+Release 1.1 added ``CONTROL.REPLAY_OFF``, and releases 1.2 and 1.2.1 keep it, for a host that needs only the
 reports. With the bit at 1 the merger sends no replay packets. It still
 takes every replay from its partition and discards it, so the partitions
 and their replay timing are unchanged. While every report since reset
@@ -509,14 +519,61 @@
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
+A frame whose dispatch starts in cycle d shows in ``FRAMES`` in cycle
+d + 2, a break whose first sample reaches the filter in cycle s shows in
+``BREAKS`` in cycle s + 3, and a drop whose report is valid in cycle t
+shows in ``REPORT_DROPPED`` in cycle t + 4. In each row the written
+value therefore decides exactly the events that show in the counter in
+cycle w + 2 or later. A write of 1
+in cycle w thus still counts a frame whose dispatch starts in cycle
+w - 1, a break whose first sample reaches the filter in cycle w - 2 and
+a drop whose report is valid in cycle w - 3, but none after them.
+
 acq_group ports
 ---------------
 
@@ -866,6 +923,15 @@
        arrives later waits for the next boundary.
    * - ``STATUS`` event against a write that clears its bit
      - The bit stays set.
+   * - ``CONTROL.COUNT_OFF`` write against an event that
+       ``REPORT_DROPPED``, ``BREAKS`` or ``FRAMES`` counts
+     - With w the cycle in which the core domain takes the write, the
+       written value decides a frame whose dispatch starts in cycle w or
+       later, a break whose first sample reaches the filter in cycle
+       w - 1 or later and a drop whose report is valid in cycle w - 2 or
+       later, and the value before the write decides the others
+       (Counting off). A drop or break sets its ``STATUS``
+       bit either way.
    * - ``REPORT_DROPPED`` or ``STATUS`` read against a report drop
      - The read returns the drop if the core domain takes it in the
        cycle in which the drop shows in the registers (under AXI4-Stream
@@ -883,6 +949,9 @@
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
