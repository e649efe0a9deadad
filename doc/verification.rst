Verification
============

mandalay-acq is verified at both levels, the partition ``acq_group`` and
the top ``acq_top``. The sign-off configurations in ``signoff/`` cover the
testbenches on RTL and netlists, coverage, mutants, equivalence, timing
and the physical checks. The project's own simulations below cover the
scan chains, unknown values on control outputs and the partition's
replay rules inside the top. The scan and four-state runs use the
simulator named in the tools notes (Tools, Steps), with the PDK's cell and SRAM
models, and write their files to ``build/sims/LEVEL/``. The replay rules
run in Verilator, as the sign-off command runs the testbenches, and write
to ``build/replay_rules``.

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
   * - ``make scan-sim`` (``LEVEL=acq_group`` or ``LEVEL=acq_top`` for one
       level)
     - scan shift through every chain of the netlist
   * - ``make xcheck``
     - four-state simulation of the RTL of both levels
   * - ``make xcheck-netlist``
     - the same benches on the netlists of both levels
   * - ``make replay-rules``
     - the replay checker in every partition of the top, in every run of
       the top testbench on the RTL, and on faulted copies

The netlists are ``NETLIST_acq_group`` and ``NETLIST_acq_top`` in
``tests/sims.mk``. Run alone, the targets take the placed netlists
``build/LEVEL/placed.v``. ``make signoff`` gives them the final netlists
``build/LEVEL/final.v``. The top's netlist holds the partitions as black boxes, so the
partition's netlist is linked into each ``u_groupN`` and the top is
simulated flat.

Partition testbench
-------------------

The partition bench ``tb/acq_group_tb.sv`` drives the frames,
configuration requests and ``replay_ready`` windows of the partition
cases (Test cases). It checks the cycle and data of every
report, the cycle and fields of every replay byte taken, the data of
every configuration read and the completion time of every request. It
also requires that the report latency is the same for every report
(``FIGURE report_latency``, 150 cycles), that a waiting replay byte stays
unchanged, that every replay has 256 bytes framed by ``replay_first`` and
``replay_last``, and that no output is active in reset, and it holds the
replay rules below. Each case starts after a core reset of 250 ns, the
specification's minimum, the first of a run with random inputs during
the reset, and a request meets the first edge after each release. The sign-off command runs the bench
in Verilator with the runs that ``designs/acq_group.json`` lists, on the
RTL and on the netlists.

.. list-table:: Runs of the partition bench
   :header-rows: 1

   * - Run
     - Cases
     - Checks beyond the cases' reports, replays and reads
   * - ``workload``
     - ``workload``
     - the power window: ``FIGURE stream_start_ns`` and
       ``FIGURE stream_end_ns`` at the edges that take the first and the
       last sample of the stream. The run fails when a report or a
       replay byte is taken after the last sample.
   * - ``reports``
     - ``reports``, ``mask_bit0``
     - none
   * - ``replay``
     - ``stall``, ``skip``
     - none
   * - ``restart``
     - ``gap``, ``late``
     - none
   * - ``list``
     - ``disabled``, ``live_list``
     - none beyond the case. ``live_list`` fills entry 0, the entry read
       right after the write slot, just before peaks of entry 63's
       address, and reads back an entry written with mask 0
   * - ``lanes``
     - ``refill``, ``noise``
     - none
   * - ``reset``
     - ``reports``, ``stall`` and ``noise``, each cut by a reset, then
       ``gap`` and ``late``
     - a core reset in the middle of the first replay of ``reports``
       and of ``stall`` and while candidates of ``noise`` wait, a reset
       of 1,000 ns before ``gap``, and ``late`` with ``test_mode`` at 1,
       where even the first request ends in one cycle

The ``workload`` run carries one partition's share of the top workload.
Its case holds the top workload's eleven packets four times, once in
every 140 frames, in a stream of 560 frames that the channelizer model
turns into partition 3's samples. The frames come 68 or 69 cycles apart,
as the top dispatches a stream at 128 MS/s, and the partition reports
three times in each 140 frames, which is the rate of the top workload.
``replay_ready`` follows a merger that serves the reports and replays of
all four partitions (Test cases, the ``workload`` case).
Each replay therefore waits behind packets of the other partitions, 68,
761 and 508 cycles from its offer in each period, 132 samples are lost,
and the nine replays after the first period carry ``replay_lost``. Each
period ends 28 frames after its last peak, which leaves room for the
period's replays at the merger, so the last byte of the last replay is
taken 389 cycles before the last sample. Both levels' limits measure
power over the window between the two figures of their ``workload`` run
(``[power]``, ``from_ns`` and ``to_ns``), and both runs fail when a
report or replay of the case comes after the window.

.. list-table:: Workload windows, from ``signoff run --only lock,design,bench``
   :header-rows: 1

   * - Bench
     - ``stream_start_ns``
     - ``stream_end_ns``
     - Window
     - Traffic in the window
   * - partition
     - 8,053.740
     - 287,589.420
     - 279.54 us, 560 frames
     - all 12 reports and 12 replays, the last byte 389 cycles before
       the end
   * - top
     - 41,384.113
     - 111,368.488
     - 69.98 us, 4,480 converter words
     - all 11 reports and 11 replays, the last beat 1.797 us before the
       end

In those runs the partition's ``workload`` run took 0.22 s and its seven
runs 1.66 s together (``rtl_simulation_s``), and the top's ``workload``
run took 2.0 s. The ``gatesim`` check has not been run on the lengthened
cases. Both window checks were seen to fail on the earlier cases, whose
periods were 120 frames, given to the same benches with ``+case_root``.
The partition run stopped with ``last report or replay byte at
254763.612 ns, after the last sample at 247593.420 ns`` and the top run
with ``last beat at 109571.382 ns, after the last converter word at
101368.488 ns``.

List reads after the write slot
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The write slot sets an entry's valid flag at the same edge as it writes
the macro, and the rotation reads entry 0 in the next cycle. A chip
enable formed from the valid flags a cycle ahead would see the old flag
there. The ``live_list`` case covers this (Test cases). Entry 0 is
filled with a full mask before each of three peaks of entry 63's
address, at three phases of the rotation, and emptied between them.
Entry 63 is the last read before the slot, so a skipped read leaves its
word in the capture register and entry 0 wins the tie. The case also
reads back entry 0 after a write of mask 0 and has a peak of that
entry's address without a report. The ``list`` run was built on two
faulted copies of ``rtl/group/group_list.v`` outside the repository,
with the same Verilator options as the sign-off command.

.. list-table::
   :header-rows: 1

   * - Copy
     - Result of the ``list`` run
   * - ``sram_enable`` registered from ``list_valid[position_next]``
       outside the slot, without the slot's own write
     - fails in ``live_list`` at the peaks of frames 175 and 195:
       ``report at cycle 12283 is 040d8000, expected 040d83f0``, entry 0
       in place of entry 63 on channels 0, 3, 5 and 7
   * - ``list_read_word`` loaded only when ``fetch_word`` and
       ``fetch_valid`` are 1, so never for a slot read
     - fails in ``disabled`` at its first list read, and with
       ``+max_errors=100`` also in ``live_list`` at the new read-backs:
       ``read of 00 at cycle 9886 gave ffffffff, expected 00000000``
   * - unchanged RTL
     - passes

Top testbench
-------------

The top bench ``tb/acq_top_tb.sv`` checks every packet on the stream and
every register read against the cases that the reference model writes
(Test cases). The sign-off command runs it in Verilator
with the runs that ``designs/acq_top.json`` lists. Each run of the
bench as it stood before the changes below also passed in the
simulator, and the changed bench has been run in Verilator only.

The model places the closing reads of a case (``ID``, ``STATUS``, the
top counters and every partition's counters) after the slowest replays
that it allows, 300 cycles for every replay of the case plus 3,000 after
the last frame, which in ``ring`` is about 150 us after the last
packet. The bench therefore presents the
remaining accesses of a case at once when every required packet has
arrived, the last ``m_axis_tready`` window has ended and no beat has
come for 1,500 cycles. A counter that is still moving then reads low and
fails the case. With 600 cycles ``replay_off`` failed in this way
(``REPLAYS`` of partition 3 read 0x12, expected 0x14, because its
discards were still running), so the 1,500 cycles are kept. In
``reset_adc`` the converter reset comes at 73% of ``workload``'s words,
in frame 102 as before the case was lengthened. No case and no check
was dropped, and every run still carries the same traffic up to its last
packet.

The sign-off command adds the CPU time of the runs
(``rtl_simulation_s``), which moves with the load on the machine. The
table gives simulated time, which does not, and the CPU time of
``signoff run signoff/acq_top.toml --only design,bench -j 4`` before
the closing reads were advanced (load average about 11) and twice after
(load averages about 8 and 4).

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated before
     - Simulated after
     - CPU before
     - CPU after
   * - ``workload``
     - 150 us
     - 124 us
     - 1.7 s
     - 2.0 s, 1.6 s
   * - ``cases``
     - 569 us
     - 500 us
     - 8.0 s
     - 6.5 s, 5.7 s
   * - ``overflow``
     - 297 us
     - 261 us
     - 4.4 s
     - 3.2 s, 3.1 s
   * - ``lanes``
     - 546 us
     - 434 us
     - 7.5 s
     - 5.1 s, 5.3 s
   * - ``ring``
     - 663 us
     - 516 us
     - 11.1 s
     - 7.6 s, 5.9 s
   * - ``replay_off``
     - 247 us
     - 185 us
     - 3.4 s
     - 2.4 s, 2.3 s
   * - ``reset_core``
     - 236 us
     - 214 us
     - 3.7 s
     - 2.8 s, 2.8 s
   * - ``reset_adc``
     - 268 us
     - 245 us
     - 4.8 s
     - 3.7 s, 3.2 s
   * - ``reset_ahb``
     - 127 us
     - 104 us
     - 2.1 s
     - 1.8 s, 1.3 s
   * - ``ahb``, ``cross_ahb``, ``cross_adc``
     - 282 us
     - 282 us
     - 4.6 s
     - 4.5 s, 3.4 s
   * - all twelve
     - 3,385 us
     - 2,865 us
     - 51.4 s
     - 39.7 s, 34.4 s

The first measurement after the change, 39.7 s, is under the bench
rule's 40 s but above the 35 s aimed at, so the margin is small on a
loaded machine. Every case starts its stream 2,600 converter cycles
(40.6 us) after the release (``STREAM_START``). That time is fixed by
the cases, and the bench keeps it.

.. list-table:: Runs of the top bench
   :header-rows: 1

   * - Run
     - Cases
     - Checks beyond the cases' packets and reads
   * - ``workload``
     - ``workload``
     - the converter rate (``FIGURE adc_msps``); ``TIME_LO`` and
       ``TIME_HI`` read every 1,500 cycles against the report timestamps;
       the power window (``FIGURE stream_start_ns`` and
       ``FIGURE stream_end_ns``) at the edges that take the first and the
       last word of the case, the stream over which ``adc_msps`` is
       measured. The run fails when any beat of the case is taken after
       the last word.
   * - ``cases``
     - ``stall``, ``gap``, ``ahb_idle``, ``noise``
     - in ``noise``, a replay must come when its report has bit 40 at 1
       and must not when it has 0
   * - ``overflow``
     - ``adc_overflow``, ``report_overflow``
     - the cycle in which each drop shows in ``REPORT_DROPPED`` and
       ``STATUS.REPORT_OVERFLOW``
   * - ``lanes``
     - ``lanes``, ``full_scale``
     - ``m_axis_tready`` also falls in random bursts; every waiting beat
       must stay unchanged
   * - ``ring``
     - ``ring``
     - 23 drops in consecutive cycles, each counted and timed as in
       ``overflow``
   * - ``replay_off``
     - ``replay_off``
     - replays off across frames in which twelve channels report. Each
       of two partitions discards ten replays one after another, and its
       ``REPLAYS`` and ``SAMPLES_LOST`` counts are exact. ``CONTROL`` is
       written within two bursts of reports in consecutive cycles, where
       the decisions must show the old value and then the new one, and
       the first report with the new value must put the write's core
       cycle w two cycles before its timestamp. Replays are turned off
       while one is sent and others wait, and on again, and kept replays
       take turns over the partitions that keep one
   * - ``reset_core``, ``reset_adc``, ``reset_ahb``
     - ``stall`` then ``gap``; ``workload`` then ``gap``; ``gap``
     - each reset alone in mid-traffic, at the minimum length, with an
       access in the first cycle after it ends
   * - ``ahb``
     - none
     - reset values, access sizes, IDLE and BUSY, unmapped addresses,
       coefficients, list accesses with the converter stopped, in reset
       and streaming, ``STATUS`` clearing, ``TIME_LO`` and ``TIME_HI``
       reads, ERROR during core reset, and ``CONTROL`` (its one bit, its
       read-back, an AHB reset and refused or idle transfers leaving it)
   * - ``cross_ahb``, ``cross_adc``
     - none
     - an AHB or core reset in each cycle of an AHB access, and a
       converter or core reset at each position of a word in the FIFO
       crossing, with exact frame and drop counts

Every run expects ``ID`` at 0x4D410104. The ``workload`` case writes
``CONTROL`` with 1 and then 0 before the stream and still gives the
packets of release 1.0.1. The merger's unit bench
(``tests/unit/top_merge_tb.sv``, run by ``tests/unit/top_run.sh``)
checks that a ``CONTROL`` write taken in cycle w decides a report valid
in cycle w + 2 and not one valid in w + 1, for a write of 0 and of 1,
that a replay being sent when the bit rises is sent whole, that a
discard runs beside a stalled packet, and that the round robin passes
over a partition whose replay is discarded.

Timestamps and report drops
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification does not give the cycle in which the core domain takes
an AHB access, so the bench bounds it. A ``TIME_LO`` read gives the count
of a cycle between the end of its address phase and the end of its data
phase. The count minus the bench's own count of ``core_clk`` edges is
the same for every read and every report between two core resets. Each
``TIME_LO`` read bounds it by the span of its access, and each report
packet that starts after 40 cycles without a beat and with
``m_axis_tready`` high bounds it by the 1 to 8 cycles that an idle
merger takes from ``report_valid`` to the first beat. The release of core
reset bounds it too, with 4 cycles for the synchronizer, and all bounds
must meet. ``TIME_HI`` must read 0 after each ``TIME_LO`` read, since no
run takes the counter past 2^32.

For each frame in ``drops.hex`` the bench waits until the frame before
is about to be dispatched, clears ``STATUS.REPORT_OVERFLOW``, reads
``REPORT_DROPPED``, and then reads it and ``STATUS`` in turn with a
``TIME_LO`` read between every two, until the count has risen by the
frame's drops in two reads. After the case, the timestamp that each
dropped report would have carried follows from a kept report of the
same frame (k2 - k1 apart). A read between the counts c1 and c2 of the
``TIME_LO`` reads around it must show every drop with t + 4 <= c1 + 1
and none with t + 4 > c2 - 1, and ``STATUS.REPORT_OVERFLOW`` likewise.
An access takes about 14 core cycles, so each read is placed within 14
to 28 cycles.

.. list-table::
   :header-rows: 1

   * - Case
     - Drops
     - Shown from count
     - Reads
   * - ``report_overflow``
     - 3 (RF channels 34, 36, 38)
     - 12,331 to 12,335
     - 15
   * - ``ring``
     - 23 (RF channels 17 to 39)
     - 11,147 to 11,169
     - 15

The checks were run on copies of ``rtl/top/acq_regs.v`` made to break
them.

.. list-table::
   :header-rows: 1

   * - Copy
     - Result
   * - counter copy reset to 16
     - ``workload`` and ``ring`` fail: ``TIME_LO 5675 leaves no counter
       offset that TIME_LO reads and timestamps agree on``
   * - drops in consecutive cycles counted once
     - ``ring`` fails: ``REPORT_DROPPED rose by 1, expected 23 drops``
   * - each drop counted 40 cycles late
     - ``ring`` fails: ``REPORT_DROPPED read between counts 11149 and
       11179 shows 0 drops, expected 4 to 23``; ``report_overflow``
       passes, because no read was placed inside those 40 cycles
   * - each drop counted 6 cycles late
     - passes, being below the resolution of one access
   * - ``STATUS.REPORT_OVERFLOW`` never set
     - ``overflow`` and ``ring`` fail at the closing read of ``STATUS``

AHB slave at its reset release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top bench cannot place a release of ``ahb_rst_n`` against an edge of
``ahb_clk``, so the slave's unit bench ``tests/unit/top_ahb_tb.sv``
(``make units``) covers it. In eight runs a write or read of
``BIN_BASE`` has its address phase end at the edge 0.05 ns after the
port reset rises. In four of them the reset synchronizer's first flop
takes the release at that edge, and in the other four the bench forces
it to keep 0 for that edge, so the slave leaves reset one edge later.
Each access must end with OKAY after more than two cycles, a read must
return ``BIN_BASE`` and a write must take effect. A second check reads
``ahb_hreadyout`` and ``ahb_hresp`` at every falling edge of ``ahb_clk``
while the port reset is low, from power-up on. It starts at the first
falling edge, because before the first rising edge the simulator leaves
a flop whose reset input started low, with no falling edge, at its random
start value. The bench's master drives IDLE while the port reset is low,
except in the cycle in which a release test lets it rise.

On the slave before its repair (commit ``205d1aa``, with the port reset
input added and unused) the bench failed on 12 of 12 seeds. With the
late release the write was lost (``BIN_BASE`` read 0x15 where 0x17 was
written) and the read returned 0 with OKAY, and ``ahb_hreadyout`` was 0
at 10 ns, in the power-up reset. On commit ``b76c7a3`` 12 of 12 seeds
pass.

Mutants
~~~~~~~

The sign-off command's mutant check was run on the top with the default
draw and with seeds 2 and 3 (``signoff run signoff/acq_top.toml --only
lock,design,bench,mutants --out build/h_mut/finalN [--seed N]``), on the
RTL of commit ``0605458``. The bars are 85% of 30 mutants over all
modules and 70% of 20 in control logic.

.. list-table:: Mutants caught by the top bench
   :header-rows: 1

   * - Draw
     - Run folder
     - All modules
     - Control logic
   * - default
     - ``build/h_mut/final1``
     - 27 of 30 (90%), 1 more proved equivalent
     - 17 of 20 (85%), 1 more proved equivalent
   * - seed 2
     - ``build/h_mut/final2``
     - 27 of 30 (90%)
     - 18 of 20 (90%)
   * - seed 3
     - ``build/h_mut/final3``
     - 26 of 30 (86.7%), 1 more proved equivalent, 1 set aside
     - 16 of 20 (80%), 1 more proved equivalent

Before the cases ``ring``, ``noise`` and ``full_scale``, the bursts of
``m_axis_tready`` and the drop and timestamp checks, the default draw
caught 26 and 16 (on the RTL before ``0605458``), seed 2 caught 24 and 17
and seed 3, with ``ring`` and the bursts already in, 23 and 16
(``build/h_mut/seed1`` to ``seed3``). The survivors of those runs and
what now catches them:

.. list-table:: Earlier survivors and the test that catches them
   :header-rows: 1

   * - Draw, number
     - Change
     - Caught by
   * - default 13
     - ``u_group3.u_history``: every write, masked or not, updates
       ``lost_address`` (``group_history.v:131``)
     - ``ring``: the second replay of RF channel 31 carries
       ``replay_lost``
   * - default 105 (control)
     - ``u_group3.u_lane4.u_qualifier``: the tie rule takes a lower entry
       with a different score (``group_qualifier.v:70``)
     - ``ring`` and ``noise``: a sweep that wraps past entry 63 reports a
       lower entry
   * - seed 2, 10
     - ``u_group1.u_replay``: bit 3 of the history pointer stuck at 1 in
       the write index (``group_replay.v:242``)
     - ``ring``: during the hold, a write a ring behind the half-sent
       replay of RF channel 10 is not masked, and its last beat differs
   * - seed 2, 13
     - stage-16 multiplier: no positive saturation of the real part
       (``chan_multiplier.v:77``)
     - ``full_scale``: the replay of RF channel 39 differs in the frames
       of the tones
   * - seed 2, 14
     - ``u_group1.u_report``: bit 3 of lane 7's entry stuck at 0
       (``group_report.v:31``)
     - ``ring``: RF channel 17 reports entry 55 for 63
   * - seed 2, 103 (control)
     - merger: ``replay_beat_last`` reloaded in every cycle
       (``acq_merge.v:249``)
     - ``lanes``: the last beat of a replay that waits behind a full
       skid register loses ``m_axis_tlast``
   * - seed 3, 0
     - ``u_group2.u_lane9.u_qualifier``: bit 1 of the candidate's score
       stuck at 1 (``group_qualifier.v:147``)
     - ``noise``: the score of a report of RF channel 29
   * - seed 3, 3
     - ``u_group1.u_lane6.u_correlator``: symbol 9 always compared
       (``group_correlator.v:51``)
     - ``noise``: an unexpected report of RF channel 16
   * - seed 3, 4
     - ``u_group1.u_report``: bit 6 of the report number stuck at 0
       (``group_report.v:55``)
     - ``noise``: report numbers of partition 1 past 63

The survivors that remain, and those of the earlier runs that no test
can catch at the top, are listed below. A mutant marked equivalent
changes no output under any input; one marked not observable changes
outputs only in ways that the specification leaves open at the top's
ports.

.. list-table:: Survivors
   :header-rows: 1

   * - Draw, number
     - Change
     - Why no test catches it
   * - default 8
     - ``list_entry_valid`` set in the slot cycle
       (``group_list.v:110``)
     - equivalent: the valid flag reaches the qualifier only together
       with ``score_valid``, which the slot cycle never sets
   * - default 17; seed 3, 22 and 28
     - read enable of a history or list SRAM held at 1 (``sram_*.v:16``)
     - equivalent: the macro then also drives a written word on its
       output, in the cycle after a write, and no read register that a
       lane, the replay or ``config_rdata`` uses takes that cycle
   * - default 26 and 90 (control)
     - window fill count not reset (``group_window.v:45``)
     - not observable at the top: every core reset is followed by five
       restart frames, and the first one clears the count before any
       sweep reads it
   * - seed 2, 8
     - previous phase of the demodulator not reset
       (``group_demod.v:205``)
     - not observable at the top, for the same reason: a restart frame
       records the phase before any difference is taken
   * - default 100 (control)
     - ``running_next`` ignores the last byte (``group_replay.v:216``)
     - equivalent: when the last byte is taken the buffer is empty, so
       ``replay_valid`` falls all the same
   * - default 107 (control)
     - a candidate is dropped four cycles early, on the restart flag
       alone (``group_qualifier.v:126``)
     - not observable: the drop and its count stay, and the
       specification leaves the cycle of the count open ("no later than
       the cycle in which the report would have left")
   * - seed 2, 5 and 106 (control)
     - ``TIME_HI`` latch: bit 63 stuck at 0, and a latch in every cycle
       (``acq_regs.v:109``)
     - not reachable: the first needs 2^63 cycles, the second a change of
       bits 63:32 between a ``TIME_LO`` and a ``TIME_HI`` read, after
       2^32 cycles (31 s of ``core_clk``)
   * - seed 2, 11
     - the dispatch's frame parity cleared in every cycle
       (``chan_dispatch.v:79``)
     - not caught: an odd frame then takes the restart flag of the next,
       which changes an output only for a break whose frame before is not
       late, that is a break from a word that the FIFO drops; which word
       it drops depends on the crossing, so no case predicts those frames
   * - seed 2, 90 (control)
     - the filter's pause count not reset (``chan_input.v:77``)
     - equivalent in effect: the count runs out within two cycles of the
       release, before any word can cross the FIFO
   * - seed 3, 6 and 101 (control)
     - history write 39 or 56 cycles after ``sample_first`` instead of
       40 (``group_history.v:55`` and ``52``)
     - not observable at the top: only the cycle of the write against
       the replay handshakes moves, and the merger's ``replay_ready``
       timing is not specified, so the top cannot tell which writes a
       waiting replay masks
   * - seed 3, 107 (control)
     - the byte mask taken one cycle before the history write
       (``group_history.v:69``)
     - not observable at the top, as above
   * - seed 3, 30
     - channel c's masked write address stored for channel c xor 4
       (``group_history.v``, ``lost_address``)
     - not caught: it clears ``replay_lost`` early, which shows only in a
       report that must carry ``replay_lost`` at 1. At the top that
       needs a replay held until every write it could mask is known,
       and a report within a ring after it; no case does this
   * - seed 3, 92 (control)
     - a confirmed report can be discarded (``group_qualifier.v:128``)
     - equivalent: a report leaves 150 cycles after its sample, before
       the sweep of the frame after next ends, which is the only one
       that could discard it
   * - seed 3, 93 (control)
     - ``sweep_done`` not reset (``group_qualifier.v:73``)
     - equivalent: in the cycle after reset no flag that it would load
       is set

Equivalence here is argued from the RTL, not proved.

Replay rules
------------

The merger reads the replay header from the served partition's pins and
pops a decision in the cycle after the replay's last byte was taken, so
it relies on two rules of the partition's replay port (integration
notes, Partition replay rules). The checker ``tb/replay_rules.sv`` holds
both on the partition's ports:

.. list-table::
   :header-rows: 1

   * - Rule
     - Failure message
   * - ``replay_channel``, ``replay_number`` and ``replay_lost`` hold
       from the first offer of a replay to the cycle in which
       ``replay_valid``, ``replay_ready`` and ``replay_last`` are high
       together
     - ``replay N changed from ... to ... before its last byte was
       taken``
   * - the first offer of a replay comes at least 11 ``core_clk``
       cycles after the cycle in which the last byte of the one before
       was taken
     - ``replay N (...) offered D cycles after the last byte of the one
       before, at least 11 required``

The checker judges nothing before the first reset, since the outputs
start unknown, and starts again at every reset. A violation is an
``$error``, so the run fails. It runs in the partition testbench
(``tb/acq_group_tb.sv``), which the sign-off command runs on the RTL and
the netlists. At the top, ``make replay-rules``
(``tests/replay_rules/run.sh``) binds it into every ``acq_group``
instance (``tests/replay_rules/acq_group_bind.sv``) and runs the top
testbench with each run that ``designs/acq_top.json`` lists, on the RTL
only. It runs outside sign-off because the sign-off command refuses a
top testbench that reaches inside the design. ``make signoff`` runs it.

The same target also runs the checker on bad inputs. It builds a copy of
``group_replay.v`` with two faults that plusargs switch on
(``+fault_header`` changes ``replay_number`` after byte 100,
``+fault_offer`` offers the first byte two cycles early) and a small
bench of the checker alone. A run is as expected when it passes with
``BENCH PASS`` where it should pass, and fails with the rule's message
where it should fail. In the release run at commit ``f8625c8`` it gave 24 of 24
runs as expected (``build/replay_rules/verdicts``).

.. list-table::
   :header-rows: 1

   * - Runs
     - Input
     - Result
   * - checker bench, 1 run
     - replays 11 cycles apart with their header held
     - passes, shortest distance 11 cycles
   * - checker bench, 2 runs
     - next replay offered 9 and 10 cycles after the last byte
     - fails with ``offered 9 cycles`` and ``offered 10 cycles after
       the last byte of the one before, at least 11 required``
   * - checker bench, 3 runs
     - ``replay_number`` changed at byte 100, ``replay_channel`` at the
       last byte, ``replay_lost`` at the first byte
     - fails with ``replay N changed from ... before its last byte
       was taken``
   * - partition bench, ``replay`` test, 2 runs
     - the RTL, and the faulted copy with no fault switched on
     - passes, shortest distance 11 cycles
   * - partition bench, ``replay`` test, 2 runs
     - the faulted copy with ``+fault_header``, and with ``+fault_offer``
     - fails on the changed number, and on an offer 9 cycles after the
       last byte
   * - top bench, 12 runs
     - the RTL, every run of the top testbench
     - passes, shortest distance 11 cycles in 7 runs, and no replay
       followed another in ``ahb``, ``cross_ahb``, ``cross_adc``,
       ``reset_ahb`` and ``reset_core``
   * - top bench, ``replay_off`` run, 2 runs
     - the faulted copy with ``+fault_header``, and with ``+fault_offer``
     - fails in ``u_group0.u_replay_rules`` on the changed number, and on
       an offer 9 cycles after the last byte

Scan shift simulation
---------------------

The plan's scan structure is checked against these chains.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Clock
   * - ``acq_group``
     - 0 to 7
     - ``core_clk``
   * - ``acq_top``
     - 0 to 7, through the top's own flops and then ``u_group0`` to
       ``u_group3``
     - ``core_clk``
   * - ``acq_top``
     - 8
     - ``adc_clk``
   * - ``acq_top``
     - 9
     - ``ahb_clk``

First the RTL is elaborated by Yosys with its hierarchy kept, which lists
every ``sync_2ff`` and ``reset_sync`` instance. ``tests/scan/trace_chains.tcl``
then traces each chain in the netlist from ``scan_out`` back to
``scan_in`` through buffers, inverters and partition pins, and counts its
flops. It fails when a chain breaks, starts at the wrong input, inverts
its data, joins another chain or holds a flop of another clock, when any
flop is not a scan flop or is on no chain, and when the last flop of a
chain is a ``stage1`` register of a synchronizer. A synchronizer whose
first stage cannot be found in the netlist also fails, because its name
would then escape the check.

The spare flops are scan flops on no chain. Both the trace and the
floorplan rules (Floorplan rules) tell them apart by the instance prefix
of their level (``SPARE_PREFIX`` in ``flow/LEVEL/config.mk``,
``spare_group_`` and ``spare_top_``), which ``tests/sims.mk`` passes to
the trace for the top and for each linked partition. A spare flop must
be on no chain, with its scan enable on a tie-low cell and its scan data
on a tie cell. A chain that passes a spare flop fails, and so does a
spare flop whose scan enable or scan data is on any other net. Every
other scan flop must still be on a chain.

The testbench (``tests/scan/LEVEL_scan_tb.sv`` with
``scan_shift_check.sv``) holds ``test_mode`` and ``scan_en`` at 1 and the
resets at 1, and drives every clock port with the 25 MHz shift clock
(40 ns). The netlist starts from unknown values. Each chain gets its own
PRBS-23 sequence of 2L + 256 bits, where L is the longest chain, driven
at the falling edge. ``scan_out`` is sampled 1 ns before the next rising
edge, so a chain of n flops repeats its input exactly n cycles later. For
each chain the bench finds the smallest delay at which the output repeats
the input, with known values, for the rest of the run (at least L + 1
bits). A chain passes when that delay equals its flop count.

Both levels pass on the final netlists of the release run at commit
``f5b636c`` (partition 93,887 instances, top 321,953 instances with the
partition linked in four times, fill and tap cells included).

.. list-table:: ``make scan-sim``, release run at ``f5b636c``
   :header-rows: 1

   * - Level
     - Chain
     - Clock
     - Flops
     - Measured delay
     - Last flop
   * - ``acq_group``
     - 0, 2, 4, 6
     - ``core_clk``
     - 701
     - 701
     - none a synchronizer stage
   * - ``acq_group``
     - 1, 3, 5, 7
     - ``core_clk``
     - 702
     - 702
     - none a synchronizer stage
   * - ``acq_top``
     - 0, 2, 6
     - ``core_clk``
     - 3815
     - 3815
     - in ``u_merge``, none a synchronizer stage
   * - ``acq_top``
     - 1, 3, 5, 7
     - ``core_clk``
     - 3819
     - 3819
     - in ``u_merge``, none a synchronizer stage
   * - ``acq_top``
     - 4
     - ``core_clk``
     - 3814
     - 3814
     - ``u_merge.reports[3][50]``
   * - ``acq_top``
     - 8
     - ``adc_clk``
     - 620
     - 620
     - ``u_adc.store[12][20]``
   * - ``acq_top``
     - 9
     - ``ahb_clk``
     - 97
     - 97
     - ``u_rst_ahb.stage2``, the second stage of a synchronizer

All 5,612 scan flops of the partition and 31,252 of the flat top are on
the chains. The top has 16 synchronizers with 40 first-stage registers,
and the partition has one (``u_rst``). The top's core chains run through
its west share, the four partitions and then the east strip, so each
ends in ``u_merge``.

The check was run once on each of two partition netlists made to break
it, copies of an earlier placed netlist in the build folder.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - ``SCE`` of ``u_report.report_data[29]``, the last flop of chain
       2, tied to 0
     - the trace passes, and the bench fails: ``chain 2 does not repeat
       its pattern at any delay``
   * - ``scan_out[3]`` driven from ``u_rst.stage1``
     - the trace fails: ``chain 3 ends on u_rst.stage1$_DFF_PN0_, the
       first stage of u_rst``, and 761 scan flops are on no chain

The spare probe (Spare cells) adds three cases for the spare flops, on
copies of the placed layout of each level. A spare flop's scan enable
moved onto ``scan_en`` fails the floorplan rules (``spare flop ... has
its test enable on scan_en``), and a spare flop spliced into a chain
fails both the floorplan rules and the trace (``chain N passes the spare
flop ...``).

Four-state simulation
---------------------

The benches ``tests/xcheck/acq_group_xcheck.sv`` and
``tests/xcheck/acq_top_xcheck.sv`` apply reset, hold the inputs at idle
values and then run traffic. From the release of each output's reset
they sample these outputs at every falling edge of its clock and fail on
X or Z, naming the signal and the cycle after the release.

.. list-table::
   :header-rows: 1

   * - Level
     - Outputs
     - Clock
   * - ``acq_group``
     - ``config_ready``, ``report_valid``, ``replay_valid``,
       ``replay_first``, ``replay_last``
     - ``core_clk``
   * - ``acq_top``
     - ``m_axis_tvalid``, ``m_axis_tlast``
     - ``core_clk``
   * - ``acq_top``
     - ``ahb_hreadyout``, ``ahb_hresp``
     - ``ahb_clk``

Every reset is held low for 300 ns, above the specification's 250 ns. At
the top, ``ahb_rst_n``, ``adc_rst_n`` and ``core_rst_n`` are released in
that order, 37 ns and 53 ns apart, and the clocks start at unrelated
phases. The SRAM models start with unknown contents and registers
without reset start unknown, so unknown data reaches the datapath, which
is the condition under test.

The partition bench reads ``REPORTS`` and ``LIST_ADDR[5]`` (an entry
never written), writes ``LIST_STAGE`` and ``LIST_MASK[3]`` so that entry
3 is valid, and sets every ``THRESH[c]`` to -128. It sends 90 frames of
random samples, 68 or 69 cycles apart, with two more reads during
traffic, and then idles for 3,000 cycles. ``replay_ready`` is 1 in three
cycles of four at random. Reports and replays therefore run while the
history still holds words that no frame has written.

The top bench reads ``ID``, ``STATUS``, ``COEF[0][0]`` (unwritten) and
partition 0's ``REPORTS``. Because coefficients must be written before
use, it then writes all 128 coefficient words, one list entry and every
threshold in all partitions by the broadcast addresses, and only then
sends 3,200 converter words at the full rate (100 frames), with reads of
``FRAMES``, ``BREAKS`` and ``TIME_LO`` during traffic. ``m_axis_tready``
is 1 in three cycles of four at random. An AHB access that does not end
within 300 cycles, or ends with ERROR, also fails.

Each level runs with seeds 1, 2 and 3. All runs pass, on the RTL and on
the final netlists of the release run at commit ``f5b636c``, and the
netlist runs give the same counts as the RTL runs.

.. list-table:: ``make xcheck`` and ``make xcheck-netlist``
   :header-rows: 1

   * - Level
     - Seed
     - Cycles checked
     - Traffic
     - Result
   * - ``acq_group``
     - 1
     - 9,192
     - 86 reports, 13 replays, 2,442 of 3,328 replay bytes unknown
     - pass
   * - ``acq_group``
     - 2
     - 9,192
     - 80 reports, 13 replays, 2,508 of 3,399 replay bytes unknown
     - pass
   * - ``acq_group``
     - 3
     - 9,192
     - 85 reports, 13 replays, 2,515 of 3,394 replay bytes unknown
     - pass
   * - ``acq_top``
     - 1
     - 13,652 ``core_clk``, 9,937 ``ahb_clk``
     - 180 packets, 1,008 beats
     - pass
   * - ``acq_top``
     - 2
     - 13,652 ``core_clk``, 9,937 ``ahb_clk``
     - 190 packets, 1,025 beats
     - pass
   * - ``acq_top``
     - 3
     - 13,652 ``core_clk``, 9,937 ``ahb_clk``
     - 179 packets, 1,008 beats
     - pass

The coefficient read before the writes returns ``xxxxxxxx`` with OKAY, as
the specification allows.

Note that RTL simulation takes an unknown ``if`` condition as false, so
an unknown register that only selects a branch does not reach the
outputs there. Two probes showed this: a qualifier in which entries
without a valid flag took part, and a replay queue count without reset,
both passed ``make xcheck`` with no reports or no replays at all. In the
netlist a branch is a multiplexer whose unknown select gives an unknown
output, so ``make xcheck-netlist`` is the stronger check once a netlist
exists. Neither probe was synthesized.

The checks were run once on inputs made to break them.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - copy of ``group_replay.v`` with ``replay_last`` out of reset and
       loaded only at a replay start or a taken byte
       (``RTL_OVERRIDE=rtl/group/group_replay.v=COPY``)
     - ``acq_group`` fails at every seed: ``replay_last is x at cycle 1
       after reset release (327.2 ns)``. ``acq_top`` passes, because the
       merger masks ``replay_last`` with its own ``replay_ready`` until
       the first replay, whose start loads the register.
   * - partition netlist whose ``u_config.config_ready`` flop has
       ``RESET_B`` tied high and holds its own value
       (``NETLIST_acq_group=COPY``)
     - ``make xcheck-netlist`` fails at both levels: ``config_ready is x
       at cycle 1 after reset release`` in the partition, and
       ``ahb_hreadyout is x at ahb_clk cycle 115`` at the top.

Checks on the final layout
--------------------------

Four scripts of the project read each level's final layout for what the
sign-off command does not measure. They run in the router's timer with
OpenROAD commands, one session for each mode (``func``, ``shift``) and
corner (``slow_1p08V_125C_aged``, ``fast_1p32V_m40C``,
``fast_1p32V_m40C_aged``, ``typ_1p20V_25C``), with the mode's SDC from
``constraints/LEVEL/`` and the corner's Liberty files as sign-off takes
them. Each mode and corner is a separate session because the early cell
derate in the constraints depends on the corner. The rules are in
``flow/checks.mk``, and the logs and reports go to ``build/LEVEL/logs``
and ``build/LEVEL/reports``.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Fails when
   * - ``make clock-slew-group``, ``make clock-slew-top``
     - ``scripts/clock_slew.tcl``
     - a pin of a clock network has a slew above 0.4 ns at any mode and
       corner
   * - ``make flat-timing``
     - ``scripts/flat_timing.tcl``
     - setup or hold slack of the flat top is negative
   * - ``make boundary-budgets``
     - ``scripts/boundary_budgets.tcl``
     - the top leaves less than 0.5 ns of a partition pin group's budget
       (``func``, slow corner only)
   * - ``make check-outline-group``, ``make check-outline-top``
     - ``scripts/check_outline.tcl``
     - the partition's utilization, the top's aspect ratio or a channel
       between partitions misses its target

Every script also fails when an input file is missing, when the
parasitics leave a driver unannotated (a SPEF of another layout), and when
nothing was measured. Clock slew and flat timing count apart the drivers
that the layout leaves open, as described below.

Clock slew
~~~~~~~~~~

The constraints limit clock-path slew to 0.4 ns
(``set_max_transition -clock_path``), and the sign-off command reads clock
slew only at register pins. ``clock_slew.tcl`` reads ``final.odb`` with
the sign-off command's parasitics of the session's corner, the SPEF that
the hand-off views keep as ``build/views/LEVEL/spef/LEVEL_CORNER.spef``,
so that the slow corner is judged with sign-off's maximum-RC wire
capacitance (integration notes, Views). It propagates the clocks and
takes every pin that the timer places on a clock network: the clock
ports, buffers, inverters, clock gates, antenna diodes, SRAM clock pins
and register clock pins. The limit is ``CLOCK_SLEW_LIMIT`` in
``flow/checks.mk``. At the top the partition is read through its timing
view of the corner, so the clock pin of each ``u_groupN`` is measured
there (kind ``partition``) and its own tree in the partition's run. A run
also fails when its SPEF is missing, when no clock reaches a register or
when a partition instance has no measured clock pin. The report
``clock_slew_MODE.CORNER.rpt`` names the SPEF, counts the pins by kind,
lists the 40 worst and names the open drivers.

A net without parasitics would read as a fast edge, so every driver must
be annotated. The top's ECO disconnects the macro outputs that nothing
reads, and extraction writes nothing for such a pin. The script therefore
lists the unannotated drivers and counts a driver apart when it has no net
or its net has no load pin and no output port. Any other unannotated
driver, and any partially annotated one, fails the run. The top has 56
open drivers: ``A_DOUT[48]`` to ``A_DOUT[63]`` of ``u_chan.u_hist0`` and
``u_chan.u_hist1``, and ``replay_first`` and ``report_data[27]`` to
``report_data[31]`` of each partition.

Both levels pass at every mode and corner in the release run at commit
``b0839f8``. Both modes give the same figures on the same pins, because
``scan_en`` only opens the clock gates. The partition has 8,242 pins and
the top 12,693, the antenna diodes on the clock nets included.

.. list-table:: ``make clock-slew-group`` and ``make clock-slew-top``, release run at ``b0839f8``
   :header-rows: 1

   * - Corner
     - Partition worst (ns)
     - Top worst (ns)
     - Over 0.4 ns
   * - ``slow_1p08V_125C_aged``
     - 0.331
     - 0.339
     - 0
   * - ``typ_1p20V_25C``
     - 0.217
     - 0.273
     - 0
   * - ``fast_1p32V_m40C_aged``
     - 0.145
     - 0.235
     - 0
   * - ``fast_1p32V_m40C``
     - 0.144
     - 0.233
     - 0

The worst pin of each level is the input of a leaf buffer at every
corner (``clkbuf_leaf_0__00331_/A`` in the partition,
``clkbuf_leaf_3_clock_root24256/A`` at the top), so the slow corner
leaves 0.069 ns of margin in the partition and 0.061 ns at the top.

``make clock-slew-test``, a step of ``make signoff``, runs the check at
the slow corner in ``func`` on each level's final layout with every
``clknet_*`` net's capacitance in the sign-off SPEF multiplied by four
(``tests/clock_slew/``), and passes only when the check fails with pins
over the limit. In the release run it failed as it must, at 0.768 ns with 177 pins
over in the partition (1,107 nets made heavier) and at 1.173 ns with 211
pins over at the top (1,748 nets).

The first pass of the top failed this check at seven pins, the worst at
1.040 ns on a clock leaf net that crossed the partition column with
4.8 mm of wire at minimum width, and the partition of the first release
run failed it at eight pins (0.409 ns) behind one ``sg13g2_buf_1``
branch buffer. Both causes are fixed in the floorplan and the ECO
(see the run records).

Before it read sign-off's parasitics, the check was run on three inputs
made to break it, each a copy of a final SPEF of the first-pass layouts
edited as below (``NET`` is the clock net, ``COPY`` the new
file):

.. code-block:: sh

   # take the net out
   id=$(awk -v net=NET '$2 == net {print $1; exit}' final.spef)
   awk -v id=$id '$1 == "*D_NET" && $2 == id {skip = 1} !skip {print} $1 == "*END" {skip = 0}' final.spef > COPY
   # add CAP pF at its first inner node
   awk -v id=$id -v cap=CAP '$1 == "*D_NET" {net = $2; if (net == id) $3 += cap}
     net == id && $2 == id ":1" && NF == 3 && !done {$3 += cap; done = 1} {print}' final.spef > COPY
   make -k -f flow/level.mk -f flow/checks.mk LEVEL=LEVEL RESULTS_DIR=FOLDER \
     SLEW_LAYOUT=build/LEVEL/final.odb SLEW_SPEF=COPY clock-slew

``RESULTS_DIR`` keeps the logs and reports away from the level's own
folder, and ``SLEW_LAYOUT`` must then be given, since otherwise make looks
for the layout in that folder.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - top, ``clknet_leaf_3_core_clk`` (``u_group0/core_clk``) taken out
     - fails before any slew is read: ``57 unannotated drivers, 56 of
       them open, 0 partially annotated``, ``unannotated
       clkbuf_leaf_3_core_clk/X``
   * - top, 1 pF added to ``clknet_leaf_3_core_clk``
     - ten pins over at the slow corner in both modes: the seven that
       this layout had over,
       ``u_group0/core_clk`` (kind ``partition``) at 0.464 ns, its antenna
       diode and the driver's output
   * - partition, 0.3 pF added to ``clknet_leaf_5_core_clk``
       (``sg13g2_buf_4`` driving eight flops)
     - fails at the slow corner in both modes, 0.556 ns at
       ``u_lane2.u_correlator.word_mask[29]$_DFF_P_/CLK`` and nine pins
       over, and passes at the other corners (worst 0.358 ns, typical)

An earlier run failed on a copy of the partition's database in which the
root buffer ``clkbuf_0_core_clk`` was changed from ``sg13g2_buf_16`` to
``sg13g2_buf_2``: 0.706 ns at ``clkbuf_1_1_0_core_clk/A`` and six pins
over the limit at the slow corner, 0.467 ns at the typical corner, while
both fast corners passed (0.321 and 0.317 ns).

Flat timing
~~~~~~~~~~~

``flat_timing.tcl`` reads the top's ``final.v`` and the partition's
netlist from its hand-off views, links ``acq_top`` so that every
instance of ``acq_group`` holds the partition's netlist, and reads the
sign-off command's parasitics of the corner for the top and, once for
each such instance with ``read_spef -path``, for the partition (both
from ``build/views``). The SDC is read with ``::clock_tree_built`` set, so port budgets
count from the mean clock arrival as in sign-off, and the parasitics are
read again after it because a load that the SDC sets is timed wrongly
until then. The SRAM views are those of both levels. Setup and hold are
judged at every mode and corner, recovery and removal included, and
``flat_timing_MODE.CORNER.rpt`` holds the ten worst paths of each path
group.

``make signoff`` runs it on the top with the four partitions linked. In
the release run at commit ``f5b636c`` it passes at every mode and
corner.

.. list-table:: ``make flat-timing``, release run at ``f5b636c``
   :header-rows: 1

   * - Corner
     - Setup ``func`` (ns)
     - Setup ``shift`` (ns)
     - Hold, both modes (ns)
   * - ``slow_1p08V_125C_aged``
     - 0.317
     - 25.958
     - 0.398
   * - ``typ_1p20V_25C``
     - 1.943
     - 27.571
     - 0.243
   * - ``fast_1p32V_m40C_aged``
     - 2.618
     - 28.245
     - 0.126
   * - ``fast_1p32V_m40C``
     - 2.722
     - 28.349
     - 0.139

Sign-off's own slack check of the top, which reads the partition through
its timing views, gave setup +0.271 ns and hold +0.134 ns in the same
run, so the views and the flat netlist agree within 0.05 ns on setup and
within 0.01 ns on hold. Before the top was routed, the script stopped on
the top's placed netlist, where the estimated parasitics give no wire to
3,822 drivers, as it should.

The spare cells' outputs are on no net. Flat timing counts such an
output apart, as it counts an open bus bit, and every other driver must
still be annotated. In the release run at commit ``f8625c8`` the top has 1,805
outputs on no net and 32 open bus bits, and the check passes at every
mode and corner, with +0.089 ns of setup slack in ``func`` at the slow
corner against +0.317 ns in release 1.0.1. Sign-off's own slack check
of the top, which reads the partition through its timing views, gave
setup +0.125 ns and hold +0.126 ns on that build, so the views and the
flat netlist agree within 0.04 ns on setup and 0.01 ns on hold.

.. list-table:: ``make flat-timing``, release run at commit ``f8625c8``
   :header-rows: 1

   * - Corner
     - Setup ``func`` (ns)
     - Setup ``shift`` (ns)
     - Hold, both modes (ns)
   * - ``slow_1p08V_125C_aged``
     - 0.089
     - 25.974
     - 0.390
   * - ``typ_1p20V_25C``
     - 1.966
     - 27.593
     - 0.241
   * - ``fast_1p32V_m40C_aged``
     - 2.643
     - 28.270
     - 0.124
   * - ``fast_1p32V_m40C``
     - 2.739
     - 28.366
     - 0.135

The check failed on a copy of the partition's netlist in which
``input6262`` (``sg13g2_buf_4``) and ``rebuffer1865`` (``sg13g2_buf_2``)
on the worst ``core_clk`` path from ``replay_ready`` became
``sg13g2_dlygate4sd3_1``: a setup slack of -0.463 ns in ``func`` at the
slow corner, while the other seven runs passed.

Boundary budgets
~~~~~~~~~~~~~~~~

``boundary_budgets.tcl`` reads the top flat as flat timing does, at
``slow_1p08V_125C_aged`` in ``func``, and takes the partition's pin
groups and budgets from ``constraints/acq_group/budgets.tcl``, which the
partition's constraints read too. For each partition it finds the mean
clock arrival at its registers, midway between early and late. An input
pin takes the arrival of the worst ``core_clk`` path at the cell pins
that it drives inside the partition, less that mean. An output pin takes
that mean plus the period, less the setup uncertainty and the required
time at the cell pin inside that drives it. Both are read inside the
partition because the flat netlist has no timing point at the pin
itself, so the partition's own wire from its pin is counted on the top's
side, and the driving cell that the partition's constraints add to an
input is not, and the figure errs high. Partition pins that the top
leaves open are counted and not judged. The check fails where the top
takes more than its budget less 0.5 ns, and where a connected pin has no
timed path. Hold across the boundary is left to flat timing. The margin
was 0.3 ns before release 1.2. The top's repair keeps 0.6 ns of each
budget, the check's 0.5 ns and 0.1 ns for the difference between the
flow's extraction and sign-off's (design plan, Partition budgets at the
top).

On the budgets of release 1.0, 2.9 ns for every group, the check failed
on the layouts of release 1.0.1 in four groups, with the top taking
3.56 ns on the configuration inputs, 3.51 ns on the configuration data,
4.96 ns on the readback and 4.68 ns on the reports (run on layouts that
equal the release run's, with the budgets of release 1.0). With the release's
budgets it passes (integration notes, Port timing budgets). In the release
run at commit ``f8625c8`` it passes with at least 1.18 ns of room in every
group, against 0.34 ns in the configuration and readback groups of
release 1.0.1 and 1.1.

GDS cells
~~~~~~~~~

``make gds-cells-group`` and ``make gds-cells-top`` run
``scripts/gds_cells.py`` on each level's final GDS with the libraries
that it was merged from, and fail where a cell's own shape count differs
from that of a source, or where a cell is defined twice. On the top's GDS
of release 1.0 it failed on 201 of 240 cells, for example
``RM_IHPSG13_1P_CTRL`` with 948 shapes against 237 in its source, because
the merge had added the shapes of the SRAMs' shared subcells once for
each library that held them. The merge now reads each library into its
own layout, stops on a cell that two sources define differently, and
copies each cell once. It also failed on a copy of an SRAM library with
one shape added to ``RM_IHPSG13_1P_CTRL``, where the merge itself stopped
naming the cell.

Outline
~~~~~~~

``check_outline.tcl`` reads ``final.def``. The limits are the level's
floorplan settings in ``flow/LEVEL/config.mk``.

.. list-table::
   :header-rows: 1

   * - Level
     - Rule
     - Settings
   * - ``acq_group``
     - standard cells and macros over the core area, with fill and decap
       cells (class ``CORE SPACER``) left out, 48% +- 2 points
     - ``FINAL_UTILIZATION``, ``UTILIZATION_TOLERANCE``
   * - ``acq_top``
     - die aspect ratio at most 1.25
     - ``MAX_ASPECT``
   * - ``acq_top``
     - every channel between two partitions that face each other, with no
       third between them, at most 30 um, and no partitions overlapping
     - ``PARTITION_CHANNEL_MAX``

A level that sets none of these fails, and so does a level with
partitions that lacks either of the top's settings.

Both final layouts of the release run at commit ``f5b636c`` pass. The
partition's utilization is 48.28% (559,684 um2 of cells and 171,797 um2
of SRAM in a core of 1,515,142 um2). The top's die of
3024.48 x 3749.76 um has an aspect ratio of 1.240, and its three
channels between the partitions measure 29.82 um each.

The check failed on two inputs made to break it: a copy of the final
partition with every fifth standard cell removed (5,561 of 27,806) gave
40.96%, and a copy of the top's ``placed.def`` with a die 4,100 um high
gave an aspect ratio of 1.278.

Floorplan rules
~~~~~~~~~~~~~~~

``check_floorplan.tcl`` holds each level's placed layout (in CI) and its
final layout (``check-final-group``, ``check-final-top``) to the
floorplan and scan settings of ``flow/LEVEL/config.mk``: utilization,
macro edges, orientations and pin sides, keep-outs, the partition column,
pin edges and layers, routing layers, and the scan chains with the spare
flops off them (see Scan shift simulation). It also holds
the SRAMs to three rules of the plan:

.. list-table::
   :header-rows: 1

   * - Rule
     - Layout
   * - every Metal4 supply bar of every SRAM takes at least one via from
       the grid above it
     - placed and final
   * - every SRAM output is captured by a flop within 300 um of its pin,
       followed through buffers
     - placed and final
   * - every SRAM signal net has at most twice its span in routed wire,
       with spans under 50 um taken as 50 um
     - final

The rules were seen to fail on bad inputs. A copy of the top's floorplan
DEF with the three vias of one bar row of ``u_hist1`` removed failed with
two bars without a via (``u_chan.u_hist1.u_macro VDD! bar at 35.13,2440.61
on Metal4 has no via``). The first-pass top layout (commit ``e9f7ffd``,
SRAMs stacked in the south-west corner) failed the span rule on 61 nets,
the worst ``net19587`` with 1,257 um of wire for a span of 360 um. A
first placement of the turned SRAMs with one capture band along the whole
edge failed the reach rule on 18 flops, up to 390 um from their pins,
which led to the band's six pieces.

Spare cells
~~~~~~~~~~~

``check_spares.tcl`` reads a level's layout and finds its spare cells by
the level's prefix (``SPARE_PREFIX``, with the limit ``SPARE_DISTANCE``
of 400 um, both in ``flow/LEVEL/config.mk``). It runs on the placed
partition in CI (``make check-spares-group``, in ``make ci-flow``), on
the placed top by ``make check-spares-top``, and on both final layouts
in ``make signoff`` (``check-spares-final-group``,
``check-spares-final-top``). The log is
``build/LEVEL/logs/check_spares.log`` or ``check_spares_final.log``.

.. list-table::
   :header-rows: 1

   * - Rule
     - Failure message
   * - every spare is named ``<prefix><cluster>_<function><n>`` and is
       placed, and corridor clusters stand only at a level with a
       corridor
     - ``spare ... does not name its cluster``, ``spare ... is not
       placed``
   * - each cluster holds the mix of its kind (design plan, Spare cells)
     - ``cluster ... has N MASTER, expected M``
   * - every spare input is on a tie net of its own cluster, RESET_B on
       a tie-high cell and the others on tie-low cells
     - ``spare input ... is on NET, driven by ...``, ``... is tied by ...
       of another cluster``
   * - every spare output is open
     - ``spare output ... drives NET``
   * - every spare flop's clock traces back to a clock port through
       buffers and inverters with no clock gate, and on the final layout
       sits on a leaf of the tree, not on the port net
     - ``spare clock ... not from a clock port``, ``... behind a clock
       gate``, ``... not on a leaf of the tree``
   * - every tie net of the level drives at most 8 pins, and a spare
       tie drives only spares
     - ``tie net ... has N loads, more than 8``
   * - every register that reaches no output (scan outputs aside) and no
       input of a macro or partition is a spare, with scan data pins
       left out of the trace
     - ``register ... reaches no output or macro, and is no spare``
   * - every standard cell (fill, decap, diodes, tie cells and spares
       aside) lies within 400 um of the centre of a logic cluster, or a
       cell of the top's north corridor within 400 um of a corridor
       cluster
     - ``N cells lie farther than 400 um from a logic cluster``, ``N
       corridor cells lie farther ...``
   * - every register lies within 400 um of a spare flop of its own
       clock
     - ``N registers of CLOCK lie farther than 400 um from every spare
       flop of CLOCK``
   * - on the final layout, the spares are 1% to 2% of the level's
       other cells, fill and decap left out
     - ``N spare cells are X% of the level's M cells, outside 1% to 2%``

Distances are Manhattan, between cell centres, and a cluster's centre is
the mean of its cells' centres. The check also fails when either
setting is missing or ``SPARE_DISTANCE`` is no distance, when the layout
is missing and when it finds no spare. Its summary line (``spares LEVEL
STAGE: ...``) gives the clusters, the cells by master, the share, the
farthest cell, the spare flops and farthest register of each clock, the
largest tie fanout and the unread registers.

The equivalence job compares free registers in a mode where only the
outputs and macro pins must agree, so the spare flops, which the RTL
lacks and nothing reads, pass it with no setting of their own. Any other
unread register would pass in the same way, which is why the spare check
fails on every unread register that is not a spare. The equivalence
tool's own key for unread registers takes no instance names and is
refused beside the job's settings, so the job leaves it out (tools
notes, Equivalence).

Both final layouts of the release run at commit ``f8625c8`` pass.

.. list-table:: ``make check-spares-final-group`` and ``check-spares-final-top``, release run at commit ``f8625c8``
   :header-rows: 1

   * - Level
     - Clusters
     - Spare cells
     - Share
     - Farthest cell (um)
     - Farthest register from a spare flop of its clock (um)
     - Unread registers
   * - ``acq_group``
     - 21 logic
     - 378
     - 1.36% of 27,708
     - 257
     - 250 (``core_clk``, 42 flops)
     - 42, all spares
   * - ``acq_top``
     - 53 logic, 4 corridor
     - 982
     - 1.99% of 49,253
     - 378, and 259 for the 216 corridor cells
     - 304 (``core_clk``, 85 flops), 294 (``adc_clk``, 9), 270
       (``ahb_clk``, 12)
     - 106, all spares

``tests/spares/probe.sh LEVEL`` writes copies of the level's placed
layout with one fault each (``tests/spares/mutate.tcl``) and requires
the check named beside each to fail with the message given. The
unchanged layout must pass, and a fault that gives no copy counts as
missed. The probe of commit ``16b5ed5`` caught 14 of 14 cases in the
partition and 15 of 15 at the top, which alone has the corridor case.

.. list-table::
   :header-rows: 1

   * - Case
     - Fault
     - Caught by, with
   * - ``input``
     - an input of a spare NAND gate moved onto a register's output net
     - spare check, ``spare input ... driven by sg13g2_sdfrbpq_...``
   * - ``output``
     - a spare inverter's output takes over a load of a design net
     - spare check, ``spare output ... drives probe_spare_output``
   * - ``cluster``
     - one NAND gate of a cluster removed
     - spare check, ``cluster ... has 1 sg13g2_nand2_1, expected 2``
   * - ``distance``
     - every logic cluster moved to the south-west corner of the core
     - spare check, ``N cells lie farther than 400 um``
   * - ``limit``
     - the unchanged layout with ``SPARE_DISTANCE`` 1 um below its
       farthest cell
     - spare check, ``1 cells lie farther than ...``
   * - ``domain``
     - the spare flops of the clock that has fewest moved onto the clock
       that has most, or at a level of one clock moved to the south-west
       corner
     - spare check, ``N registers of CLOCK lie farther than 400 um from
       every spare flop``
   * - ``corridor`` (top)
     - every corridor cluster moved to the corridor's west end
     - spare check, ``N corridor cells lie farther``
   * - ``ties``
     - the loads of two tie-low nets of a cluster moved onto one
     - spare check, ``tie net ... has 14 loads, more than 8``
   * - ``clock``
     - a spare flop's clock pin moved onto a tie net
     - spare check, ``spare clock ... not from a clock port``
   * - ``port_clock``
     - the unchanged placed layout checked as a final one, where the
       spare flops still sit on the port's net
     - spare check, ``... not on a leaf of the tree``
   * - ``unread``
     - a register of the design with its output disconnected
     - spare check, ``register ... reaches no output or macro, and is
       no spare``
   * - ``no_distance``
     - ``SPARE_DISTANCE`` left empty
     - spare check, ``... sets no SPARE_DISTANCE``
   * - ``scan_enable``
     - a spare flop's scan enable moved onto ``scan_en``
     - floorplan rules, ``spare flop ... test enable on scan_en``
   * - ``chain``
     - a spare flop spliced into a chain ahead of a register of the
       design
     - floorplan rules, ``chain N passes the spare flop ...``
   * - ``chain_trace``
     - the same netlist traced by the scan shift simulation
     - scan trace, ``chain N passes the spare flop ...``

Before the full build, the sign-off command's ``equiv`` and ``rtl``
checks were run alone (``--only equiv,rtl`` with an output folder of
their own) on the first placed partition with spares, through a copy of
the partition's configuration whose files named that build's synthesized
netlist and placed DEF. Both passed: ``equiv`` proved 5,612 of 5,612
registers, and ``rtl`` proved 5,537 of 5,624 with 87 points on random
cycles (5,535 and 89 without spares). Neither counts the spare registers.

Abstract comparison
~~~~~~~~~~~~~~~~~~~

Release 1.2 must keep the abstracts that chip integration holds.
``make abstracts-compare`` builds the views of both levels and runs
``scripts/compare_abstracts.py`` on each level's
``build/views/LEVEL/LEVEL.lef`` against release 1.0.1's file in
``flow/abstracts/release_1_0_1/``. It writes one line per difference to
``build/views/LEVEL/logs/abstract_compare.log`` and ends with
``compare_abstracts: pass`` or ``compare_abstracts: FAIL``.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - header, ``UNITS``, macro names
     - identical
   * - ``CLASS``, ``FOREIGN``, ``ORIGIN``, ``SIZE``, ``SYMMETRY``,
       ``SITE``
     - identical, a missing ``ORIGIN`` counted as 0 0
   * - pins, supply pins among them
     - the same names, each with the same ``DIRECTION``, ``USE`` and
       ``SHAPE`` and the same rectangles on the same layers, in any
       order
   * - ``OBS``
     - the same rectangles on the same layers
   * - antenna figures
     - listed as notes where they differ, and not judged

A missing or unreadable file, a file that ends inside a statement or
without ``END LIBRARY``, and a LEF construct that the script does not
read (such as a ``POLYGON`` in a port) fail as well. In the release run at
commit ``f8625c8`` both levels pass, with antenna figures that differ on
171 of the partition's 182 pins and 178 of the top's 220.

``tests/abstracts/probe.sh`` alters copies of the two reference files
and checks each outcome. It gave 18 of 18 cases as expected (run at
commit ``755609f``, whose script and reference files are those of
release 1.2).

.. list-table::
   :header-rows: 1

   * - Copy
     - Expected and seen
   * - unchanged, pins and rectangles in reverse order, one antenna
       figure changed, and the unchanged top
     - pass (4 cases), the antenna change as a note
   * - ``config_addr[0]`` moved by one grid step (0.005 um) and by one
       Metal2 track (0.48 um), ``config_addr[1]`` removed, the pin
       moved to Metal3, its direction changed
     - fail (5 cases), naming the pin and the shape
   * - die 0.48 um wider, one ``VDD`` stripe removed, the TopMetal1
       obstruction removed, one top ``VDD`` stripe moved by 0.005 um
     - fail (4 cases)
   * - file cut inside a statement, without ``END LIBRARY``, with a
       ``POLYGON`` pin shape, missing
     - fail (4 cases), naming the line or the file
   * - the top's abstract against the partition's reference
     - fail, ``macro acq_group: missing from the new abstract``

The abstract holds neither the core area nor the grid below the supply
pins, so the comparison sees the grid only through the supply pin
shapes.

Full sign-off run
-----------------

``make signoff`` runs these steps in order. The build steps are the
flow's own targets. It signs off both levels in one run.

.. list-table::
   :header-rows: 1

   * - Steps
     - Runs
   * - ``finish-group``
     - the partition to GDS
   * - ``synth-top``, ``floorplan-top``, ``place-top``, ``cts-top``,
       ``route-top``, ``finish-top``
     - the partition's hand-off views (abstract, GDS, sign-off parasitics
       and the timing view of each corner), which the top reads, and the
       top to GDS
   * - ``views``
     - the hand-off views of both levels
   * - ``signoff-group``, ``signoff-top``
     - ``signoff run`` on each level, whole and one at a time
   * - ``xcheck``, ``xcheck-netlist``, ``scan-sim``
     - the simulations above, on ``build/LEVEL/final.v``
   * - ``trunk-group``, ``trunk-top``
     - the clock trunk report of each level, one line for each clock
   * - ``gds-cells-group``, ``gds-cells-top``
     - every cell of each level's GDS against its source libraries
   * - ``clock-slew-group``, ``clock-slew-top``, ``clock-slew-test``,
       ``flat-timing``,
       ``boundary-budgets``, ``check-outline-group``,
       ``check-outline-top``
     - the checks on the final layout
   * - ``check-final-group``, ``check-final-top``
     - the floorplan rules on the final layout
   * - ``check-spares-final-group``, ``check-spares-final-top``
     - the spare check on the final layout
   * - ``abstracts-compare``
     - both abstracts against release 1.0.1's
   * - ``replay-rules``
     - the replay checker in the top's four partitions, and its probe
   * - ``units``
     - the unit benches of the channelizer, the partition's lanes and
       memories, and the top's FIFO, AHB slave, register file and merger
   * - ``power-breakdown``
     - each level's sign-off power by class, unit, register group and
       SRAM

Every step runs even after another has failed. A step with no target in
the Makefile is reported as missing, and a sign-off run passes only with
``SIGNOFF PASS``, because ``SIGNOFF OPEN`` still has misses on the pending
list. The run ends with ``make signoff: PASS`` only when every step
passed, and otherwise lists the failed and missing steps and exits 1.
The release run of release 1.0.1, one ``make signoff`` from a clean
checkout of commit ``f5b636c``, gave ``SIGNOFF PASS`` at both levels and
ended with ``make signoff: PASS`` in 59 minutes at 8 threads a stage (the
run records list its summary). The release run of release 1.1, one
``make signoff`` from a clean checkout of commit ``2f48ad4``, gave
``SIGNOFF PASS`` on both levels and on the ECO, every step passed, and
it ended with ``make signoff: PASS`` in 96 minutes. Release 1.1's own
checks (the ECO's patched benches, their coverage and mutants, and the
checks of the ECO's layout) are not part of release 1.2 and are run by
``make signoff`` in a clean checkout of that commit. The same holds for release 1.2.1's
change in metal, whose patches, layout and checks are built by ``make
signoff`` in a clean checkout of commit ``4533b3d``.

Counting off
------------

``CONTROL.COUNT_OFF`` (interface specification, Counting off) came with
release 1.2.1 as a change in metal and is part of the RTL from release
1.3 on. Its cycle rule against a counted event is checked in a unit
bench of the register file alone (``tests/unit/top_regs_tb.sv``, run by
``make units``), since a counter read places an event only to within one
access. For each counter it puts one event at every offset from w - 8 to
w + 7 around a write taken in cycle w, for each pair of old and new
values, and also bursts of events across the write and 200 random
patterns. Each read checks the counter's value against the rule, and the
bench checks that the ``STATUS`` bits still set, that ``ADC_DROPPED``
passes through unchanged, that ``CONTROL`` reads back bits 1 and 0 and 0
elsewhere, that ``ID`` reads 0x4D410104 and that core reset clears the
bit: 6,128 checks in each of six seeds. A copy of the RTL that decides
the events one cycle late or one cycle early fails 162 of them.

The top bench keeps its twelve runs, and the cases of the bit ride in
existing runs and their traffic. ``ring`` sets ``COUNT_OFF`` inside its
23 consecutive report drops and clears it after frame 100. Each drop near
the write must be counted with the old value and then not counted with
the new one, and the write's core cycle must fall within the access that
made it. ``cases`` (the ``gap`` case) clears ``STATUS`` and turns
counting off from frame 85 to 98, across the stream gap, whose break
still sets ``STREAM_BREAK`` but is not counted, so ``BREAKS`` ends at 1
and ``FRAMES`` at 96. ``replay_off`` keeps its writes of all ones and of
2, which also stop the counters (``BREAKS`` reads 0 and ``FRAMES`` 17).
``ahb`` reads ``ID`` and both bits of ``CONTROL`` back, with the core
reset clearing bit 1 and an AHB reset leaving it. ``cross_adc`` sets
``COUNT_OFF`` at every other position of a converter word in the
crossing, where ``ADC_DROPPED`` must still count while ``FRAMES`` and
``BREAKS`` stand still. On release 1.2's RTL these runs fail (for example
``case ring: case access 155: read of 000c gave 00000000, expected
00000002``), and with the bit in place but no gating of the counters
``gap``, ``ring`` and ``cross_adc`` fail. The sign-off command draws its
mutants over the whole top, so the gates of the bit are covered by the
hand-made faults of the fault probe below rather than by a drawn mutant.

Clock gating proofs
-------------------

Every unit that a release 1.3 measure changes is proved sequentially
equivalent to its own RTL at the baseline commit ``2bd9e5c``. Both
versions start from equal states, take the same inputs and must then
agree in every cycle at every output and every register. ``make
gating-proof`` (``flow/proofs.mk``, in ``make signoff``) runs the proofs
with SBY in prove mode, two at a time with two engines each, and writes
to ``build/proofs/units/``. It prints one line for each proof with its
result, engine and run time, and fails when any proof fails, ends
undecided or cannot run. ``tests/proofs/gate_proof.py`` drives the
proofs, and ``tests/proofs/units.toml`` lists them.

For each proof the script takes the baseline's files from git (``git
show 2bd9e5c:PATH``) into the build folder and renames their modules
with the suffix ``_base``, so no baseline copy is kept in the tree. The
gated files are read from the working tree. Yosys reads each version
with ``clock_gate`` as a black box, runs ``proc``, ``flatten`` and
``memory`` and writes the netlist as JSON. The wrapper
``rtl/common/clock_gate.v`` must equal the baseline's, because the gate
model below rests on it.

.. list-table:: Proofs
   :header-rows: 1
   :widths: 16 34 50

   * - Proof
     - Units
     - Notes
   * - ``list``
     - ``group_list`` with ``group_config``
     - the configuration block is the only reader of the list's read
       word, so the proof holds both, connected by port name, and cuts
       at the list macro
   * - ``correlator``
     - ``group_correlator``
     - list words compared for valid entries only
   * - ``lane``
     - ``group_lane`` with its window, correlator and qualifier
       (``CHANNEL`` 0)
     - list words compared for valid entries only
   * - ``qualifier``, ``window``, ``config``, ``history``, ``demod``
     - each unit alone
     -
   * - ``replay``
     - ``group_history`` with ``group_replay``
     - cut at the history macros
   * - ``merge``, ``regs``
     - ``acq_merge``, ``acq_regs``
     - 64-bit timestamp counters
   * - ``adc_fifo``, ``ahb``
     - ``acq_adc_fifo``, ``acq_ahb`` with their synchronizers
     - two clocks each, free against each other (``multiclock on``)

The partition's units are proved at a correlation length of 32 symbols,
the length that ``acq_group`` builds.

Gate model
~~~~~~~~~~

``tests/proofs/gate_model.py`` rewrites the JSON netlist of each
version. Every flop whose clock is the ``gated_clk`` of a ``clock_gate``
is moved to the gate's ``clk`` and given the load enable ``enable |
test_enable`` (a ``$dff`` becomes a ``$dffe``, an ``$adff`` an
``$adffe``, and an existing enable is ANDed with it), and the gate is
removed. This is exact for the ``sg13g2_slgcp_1``: its latch is
transparent while the clock is low and holds ``GATE | SCE`` while it is
high, so the gated clock rises at exactly those clock edges before which
``enable | test_enable`` was high, which are the edges at which the
enable flop loads. A gate clocked by another gate takes the AND of both
enables. The rewrite refuses a gated clock that reaches anything other
than a rising-edge flop clock or another gate's clock input (logic, a
port, a falling-edge flop), and a ``test_enable`` that is not driven by
an input port of the unit. The baseline's own gates (the window
samples) are modelled the same way.

The rewrite then adds an output for each register, named after its net.
A register is the widest name of its bits, names of the same bits are
aliases of one register, and outputs of the unit count as the registers
that drive them.

Proof harness
~~~~~~~~~~~~~

The harness ``proof.sv`` in each proof's folder instantiates both
versions on shared inputs. Registers of the two versions are paired by
name. A memory word of the baseline (``store[3]``) pairs with its slice
of a vector where a measure has packed the memory into one register
(``packed`` in ``units.toml``, the converter FIFO's ``store``). A
baseline register without a partner, or one of another width, stops the
proof, and so does a flop bit of the baseline without a name. A register
that only the gated version has is free in the first cycle and is not
compared, and each run lists these in ``result.json``.

.. list-table:: Assumptions of every proof
   :header-rows: 1
   :widths: 30 70

   * - Assumption
     - Reason
   * - every paired register and every output register equal in the
       first cycle, and nothing else assumed of the state
     - the definition of equivalent start states
   * - ``scan_en`` (and an added ``test_enable``) low in every cycle
     - the function is defined in functional mode. In scan shift every
       gate is open, and the chains are stitched after the floorplan,
       so the RTL has no shift function to compare
   * - ``rst_n`` low in the first cycle, for the ``list`` proof only
     - the list measure adds a flop (``sram_accessed``) that records a
       macro access of the cycle before. From an arbitrary state it can
       disagree with the macro's output register, which no reset state
       allows

The assertions compare every output and every paired register in every
cycle, each under its own label, with the exceptions in the table
below. Each proof uses two engines at once, ``smtbmc z3`` by
k-induction at the depth in ``units.toml`` (2, and 5 for the correlator
and lane) and ``abc pdr`` with ``aigsmt z3`` for its traces, and the
first that decides gives the result. A base case that passes while
induction fails is undecided, and an undecided proof, a time-out (600 s
for each proof), a refused model or an error fails the target. Yices is
not used, because the merger and the register file hold 64-bit sums.

Weakened assertions
~~~~~~~~~~~~~~~~~~~

Two measures leave registers deliberately different. The sweep no
longer reads an invalid entry, so the list macro's output, the capture
register, the broadcast words and the correlators' stages hold the last
valid entry's data where the baseline holds the invalid entry's. The
replay engine's read words load only after a read. Each of these is
compared only where it is used.

.. list-table:: Registers and outputs that are compared under a condition
   :header-rows: 1
   :widths: 16 38 46

   * - Proof
     - Register or output
     - Compared
   * - ``list``
     - ``list_address``, ``list_mask``
     - when ``list_entry_valid`` is set
   * - ``list``
     - ``u_list_ctrl.list_read_word``
     - not compared. Its reader, the configuration block, is in the
       proof, and its outputs are compared in every cycle
   * - ``list``
     - ``sram_enable``
     - not compared. The write strobe ``sram_enable & sram_write`` is
       compared in every cycle, and ``sram_address``, ``sram_write`` and
       ``sram_write_data`` are compared as outputs
   * - ``correlator``
     - ``score``, ``score_entry``
     - when ``score_valid`` and ``score_entry_valid`` are both set, the
       only scores the qualifier takes
   * - ``correlator``
     - ``word_address``, ``word_mask``, ``partials``
     - not compared, observed through ``score``
   * - ``lane``
     - the correlator's ``word_address``, ``word_mask``, ``partials``,
       ``score`` and ``score_entry``
     - not compared. The lane's outputs and every qualifier, window and
       marker register are compared in every cycle
   * - ``replay``
     - ``u_replay.low_word``, ``u_replay.high_word``
     - when ``read_stage[2]`` is set, the cycle that pushes the byte. The
       gated words load only after a read and keep their start value
       until the first one, where the baseline copies the macro output
       in every cycle

In the ``correlator`` and ``lane`` proofs ``list_address`` and
``list_mask`` are separate inputs of the two versions, equal whenever
``list_entry_valid`` is set and free and independent otherwise. This is
exactly what the ``list`` proof shows of the list's outputs, so the two
proofs join at the broadcast.

SRAM cuts
~~~~~~~~~

No macro model is in a proof. The macros' read data are inputs of the
harness (``list_sram.svh`` and ``history_sram.svh`` in ``tests/proofs/``), under
the behaviour of the kit's model ``RM_IHPSG13_1P_core_behavioral_bm_bist``
as the wrappers drive it (``A_REN`` is ``~write``, ``A_BIST_EN`` low): the
output register loads the addressed word in a cycle with chip enable and
without write, and holds in every other cycle, writes included.

.. list-table:: Assumptions at the SRAM cuts
   :header-rows: 1
   :widths: 16 84

   * - Proof
     - Assumption on the read data
   * - ``list``
     - each version has its own ``sram_read_data``. Both are equal in the
       first cycle. Each holds its value in the cycle after one in which
       its own version has ``sram_enable`` low or ``sram_write`` high.
       After a cycle in which both versions read (``sram_enable`` high,
       ``sram_write`` low) at the same ``sram_address``, both are equal.
       The last rests on both macros holding the same words, which the
       compared write strobe, address and write data give
   * - ``replay``
     - both versions share ``low_read_data`` and ``high_read_data``,
       because their macro controls are compared outputs. Each holds its
       value in the cycle after one in which the history block's
       ``low_enable`` (or ``high_enable``) is low or ``sram_write`` is
       high

Seen to fail
~~~~~~~~~~~~

``make gating-proof-test`` (in ``make test``) runs the proofs on changed
copies of the baseline's units (``[faults]`` in ``units.toml``), each
made with a patch from ``tests/proofs/``, a ``sed`` edit or both, and
each with the outcome it must have. The target fails when any outcome
differs. A failure counts only with a counterexample trace
from the base case or the PDR engine.

.. list-table:: Changes to the baseline units
   :header-rows: 1
   :widths: 28 52 20

   * - Change
     - Content
     - Outcome
   * - ``qualifier_gate``
     - a clock gate on the candidate score, entry and release count,
       enabled by ``start | candidate_valid``
     - proves
   * - ``qualifier_release_missed``
     - the same gate enabled by ``start`` alone, which misses the
       release count's count-down
     - fails at ``release_count``
   * - ``correlator_stage_gates``, ``correlator_stage_gates_alone``
     - gates on the word copy, the partial sums and the score, each
       opened by its own stage's markers (lane and correlator proofs)
     - proves
   * - ``correlator_one_gate``
     - the partial sums and score opened by the word's enable
     - fails at the qualifier's ``best_score``
   * - ``list_valid_reads``
     - the macro read only for valid entries with the write bypass, its
       capture only after a read, the broadcast only for a valid entry
     - proves
   * - ``list_write_bypass_missed``
     - the same without the bypass for a slot write to the next entry
     - fails at ``list_address``
   * - ``list_slot_read_missed``
     - the slot read left without chip enable
     - fails at ``config_rdata``
   * - ``replay_word_gate``
     - the read words loaded only with ``read_stage[1]``
     - proves
   * - ``replay_word_late``
     - the read words loaded with ``read_stage[2]``
     - fails at ``high_word``
   * - ``window_falling_edge``
     - the window samples on the falling edge of the gated clock
     - the model refuses it

Results
~~~~~~~

Every proof passed on the measures' RTL in a run of ``gate_proof.py``
at four threads, 83 s in all. The run's ``summary.json`` gives the
checksum of every file proved. The engine is the one that decided first.

.. list-table:: Proofs on the measures' RTL
   :header-rows: 1

   * - Proof
     - Gates
     - Registers paired
     - Engine
     - Time (s)
   * - ``list``
     - 22
     - 23, and ``sram_accessed`` new
     - ``abc pdr``
     - 44.7
   * - ``correlator``
     - 3
     - 9
     - ``abc pdr``
     - 5.5
   * - ``lane``
     - 9
     - 31
     - ``abc pdr``
     - 30.6
   * - ``qualifier``
     - 5
     - 17
     - k-induction
     - 0.9
   * - ``window``
     - 1
     - 2
     - k-induction
     - 0.8
   * - ``config``
     - 19
     - 10
     - k-induction
     - 1.5
   * - ``replay``
     - 42
     - 44
     - k-induction
     - 3.6
   * - ``history``
     - 20
     - 11
     - k-induction
     - 1.3
   * - ``demod``
     - 10
     - 29
     - k-induction
     - 12.8
   * - ``merge``
     - 28
     - 52
     - k-induction
     - 30.9
   * - ``adc_fifo``
     - 16
     - 43
     - k-induction
     - 25.8
   * - ``regs``
     - 7
     - 8
     - k-induction
     - 1.6
   * - ``ahb``
     - 5
     - 18
     - k-induction
     - 1.1

The gate counts include the window samples' gate of the baseline, which
the ``lane`` and ``window`` proofs hold. A register counts once, and so
does each memory word. The registers that are compared under a
condition or not at all are those of the table above. ``make
gating-proof-test`` takes about two minutes, most of it in the three
list cases, whose counterexamples need a full rotation of the list.

Not covered
~~~~~~~~~~~

* Scan shift is not compared, because ``scan_en`` is held low.
* The lane is proved for ``CHANNEL`` 0 only. The parameter sets only the
  channel number that the frame decode compares with.
* The partition and the top are not proved whole. The proofs join at
  the units' ports, and the list and lane proofs at the broadcast
  condition above.
* The macros enter as the kit's functional model, without its timing.

Fault probe
-----------

Release 1.3 puts clock gates (``clock_gate``, test enable from
``scan_en``) in place of the hold multiplexers of register groups that
hold in most cycles, and reads the partition's list SRAM only for valid
entries. A gate's enable must open in every cycle in which its group
loads in the baseline RTL and may open only where the group's input
equals its value otherwise. The benches must therefore catch an enable
that misses a load or opens in a cycle in which the group should hold.
``make fault-probe`` (``tests/faults/run.sh``, target in
``flow/faults.mk``) checks this with faults of the gated RTL, one patch
each in ``tests/faults/``. ``tests/faults/make_patches.py`` writes the
patches from the edits in ``tests/faults/faults.py``, each a text of the
RTL and its replacement. The script stops with an error when a text does
not occur exactly once in its file, so after a change to the RTL the
edits are fixed and every patch is written again (``make
fault-patches``). The first line of a patch marks it as a deliberate
fault written by the script, and the lines after it say what it does to
the gate. For each fault the probe copies the working tree (``rtl``,
``tb``, ``tests``, ``model``, ``designs``, ``signoff``, ``constraints``,
``doc``, ``flow``, ``tools``, ``scripts``, ``grade`` and the
``Makefile``, with ``build/grade`` linked in) to ``build/faults/NAME/``,
applies the patch with no fuzz, compiles the faulted top once in
Verilator and then runs on the copy:

.. list-table::
   :header-rows: 1

   * - Run
     - For a fault in
   * - ``signoff run signoff/acq_top.toml --only design,bench -j 4``
     - any module
   * - ``signoff run signoff/acq_group.toml --only design,bench -j 4``
     - ``rtl/group/``
   * - ``tests/unit/top_run.sh``
     - the register file, merger, AHB slave or converter FIFO
   * - ``tests/unit/group_lane_run.sh``
     - the demodulator, window, correlator or qualifier
   * - ``tests/unit/group_memory_run.sh``
     - the list, configuration, report, history or replay logic
   * - ``tests/unit/chan_run.sh``
     - the channelizer
   * - ``make place-group``, then ``make scan-sim LEVEL=acq_group``
     - a clock gate of the partition whose test enable is tied off, and
       no other run

A fault is caught when any of its runs fails or hangs (900 s for each
run, 2,400 s for the placement). The scan run catches a fault only when
the scan shift simulation reports a chain that does not shift through
its flops, so a netlist that fails to build or to trace is an error. An
unfaulted copy takes the same runs first and must pass them all. The
probe fails when a fault is missed, when a patch does not apply or the
faulted copy does not compile, when a tool, the SRAM models or the
graded libraries are missing, when a test enable fault lies outside
``rtl/group/``, and when the unfaulted copy fails. ``JOBS`` copies run at
a time (two unless set), and each run uses four threads. The last result
stands in ``build/faults/summary.txt``.

The groups below are those that the measures gate, with the enable of
each gate as the RTL forms it. ``COUNT_OFF`` is no gated group. It keeps
the eight faults of its own logic, carried unchanged to the gated
register file.

.. list-table:: Register groups probed
   :header-rows: 1

   * - Group
     - Module
     - Registers
     - Gate enable
   * - qualifier best
     - ``group_qualifier``
     - ``best_found``, ``best_score``, ``best_entry``
     - first score of every sweep, or ``best_take``
   * - qualifier candidate
     - ``group_qualifier``
     - ``candidate_valid``, ``candidate_confirmed``, ``candidate_score``,
       ``candidate_entry``
     - ``start``, ``drop``, ``discard``, ``release_now`` or ``confirm``
   * - qualifier release count
     - ``group_qualifier``
     - ``release_count``
     - ``start``, or a candidate held
   * - qualifier sweep state
     - ``group_qualifier``
     - ``sweep_qualified``, ``sweep_restart``, ``sweep_elapsed``, and
       ``previous_qualified``, ``previous_found``, ``previous_score``
     - ``word_last``, and ``sweep_done``
   * - window fill counters
     - ``group_window``
     - ``fill``
     - ``shift``
   * - correlator word copy
     - ``group_correlator``
     - ``word_address``, ``word_mask``
     - ``list_entry_valid`` and ``word_valid``
   * - correlator partial sums
     - ``group_correlator``
     - ``partials``
     - the same markers one cycle later
   * - correlator score
     - ``group_correlator``
     - ``score``, ``score_entry``
     - the same markers two cycles later
   * - list read
     - ``group_list``
     - the macro's chip enable
     - valid flag of the entry read, or of the slot write to it
   * - list capture register
     - ``group_list``
     - ``list_read_word``
     - an access of the macro in the cycle before
   * - list broadcast registers
     - ``group_list``
     - ``list_address``, ``list_mask``
     - a captured rotation word of a valid entry
   * - list valid flags
     - ``group_list``
     - ``list_valid``
     - a slot write
   * - replay queue
     - ``group_replay``
     - ``queue`` (9 entries, one gate each)
     - the entry's enqueue, or a start from the queue (the last entry
       its enqueue only)
   * - replay header and read pointers
     - ``group_replay``
     - ``start_address``, and ``issue_address``, ``issue_count``
     - ``start``, and ``start`` or ``read_request``
   * - replay read words
     - ``group_replay``
     - ``low_word``, ``high_word``
     - ``read_stage[1]``, the cycle after a read reaches the macros
   * - replay engine state
     - ``group_replay``
     - ``queue_count``, ``busy``, ``outstanding``, ``read_stage``,
       ``buffer_count``, ``offer_wait``, ``taken_count``
     - the OR of every event that changes one of them
   * - replay byte buffer
     - ``group_replay``
     - ``buffer`` (9 bytes, one gate each)
     - a take, or a push at the entry's index (the last byte its push
       only)
   * - history frame word
     - ``group_history``
     - ``frame_word``, one gate a byte
     - the channel's demodulator output
   * - history loss records
     - ``group_history``
     - ``lost_address``, one gate a channel
     - a history write that masks the channel's byte
   * - demodulator phases
     - ``group_demod``
     - ``previous_phase``, one gate a channel
     - the channel's last pipeline stage
   * - partition configuration
     - ``group_config``
     - ``list_stage``, each ``threshold``, the held list request, the
       counters and ``config_rdata``
     - the register's own write, the list request, the counted event,
       and the answer
   * - report register
     - ``group_report``
     - ``number``, ``report_data``
     - not gated, its hold multiplexer stays
   * - report FIFO
     - ``acq_merge``
     - 16 entries of 93 bits, one gate each
     - ``report_push`` at the entry's index
   * - merger beat registers
     - ``acq_merge``
     - ``report_stamp``, the eight assembly byte lanes, ``replay_beat``,
       ``replay_beat_last``
     - ``report_pop``, a byte taken at the lane's index, and
       ``assembly_move``
   * - merger output and skid
     - ``acq_merge``
     - ``out_data``, ``out_last``, ``skid_data``, ``skid_last``
     - a beat that leaves or arrives, and a stalled beat behind the output
   * - register file requests
     - ``acq_regs``
     - ``bin_base``, ``time_high``, ``coef_addr``, ``coef_write``,
       ``coef_wdata``, ``config_addr``, ``config_write``,
       ``config_wdata``, ``access_rdata``
     - their write, read or access start, and the answer of a request
   * - AHB request fields
     - ``acq_ahb``
     - ``hold_addr``, ``hold_write``, ``hold_wdata``, ``hrdata``,
       ``access_addr``, ``access_write``, ``access_wdata``, ``answer``
     - the address phase, ``WAIT_FREE``, the answer's return, the core
       side's request and ``access_ready``
   * - converter FIFO entries
     - ``acq_adc_fifo``
     - 16 entries of 33 bits, one gate each
     - ``write_accept`` at the entry's index

A missed load holds a gate's enable low in some cycles in which its
group loads: a term is left out, or the enable is ANDed with a condition
that is false in some load cycle. An added load opens the enable in a
cycle in which the group holds and its input differs from its value, by
an ORed term. Where a fault says "tick", the patch adds a free-running
6-bit counter on the module's clock and reset, whose tick is one cycle
in 64. Where a register keeps a condition behind its gate (the
candidate's score and entry), the added load also lets it take its input
on the tick, as a gate without that condition would. The enables of
gated registers with a reset also open while the reset synchronizer
holds its domain in reset (``reset_held``), and no fault touches that
term. A group that held before release 1.3 gets a missed and an added
load, except the release count, whose added count-down is overwritten at
the next start before it is read, and the engine state, which gets one
missed load. The list, the correlators and the replay read words loaded
in every cycle before release 1.3, so only a missed load is planted
there. The enables that the design review names as traps (Release 1.3
measures) each get a fault of their own: the correlator's partial sums
and score opened by another stage's marker, the qualifier's best without
the first score of every sweep, the release count without its
count-down, the candidate without each of its five terms, the replay
queue without the shift on a start from the queue, the read words
without the read pipeline, the report FIFO written on ``report_valid``
and the converter FIFO written without the full check.
``list_valid_test_enable`` ties the test enable of one gate low, which
only the scan shift simulation can see.

.. list-table:: Faults and the runs that catch them
   :header-rows: 1

   * - Fault
     - Group
     - Change to the gate enable
     - Caught by
   * - ``count_off_drops``
     - ``COUNT_OFF``
     - ``REPORT_DROPPED`` counts while the bit is 1
     - top (``ring``), ``top_regs_tb``
   * - ``count_off_breaks``
     - ``COUNT_OFF``
     - ``BREAKS`` counts while the bit is 1
     - top (6 of 12 runs), ``top_regs_tb``
   * - ``count_off_frames``
     - ``COUNT_OFF``
     - ``FRAMES`` counts while the bit is 1
     - top (7 of 12 runs), ``top_regs_tb``
   * - ``count_off_read_zero``
     - ``COUNT_OFF``
     - ``CONTROL`` bit 1 reads 0
     - top (8 of 12 runs), ``top_ahb_tb``, ``top_regs_tb``
   * - ``count_off_read_other``
     - ``COUNT_OFF``
     - ``CONTROL`` bit 1 reads ``REPLAY_OFF``
     - top (8 of 12 runs), ``top_ahb_tb``, ``top_merge_tb``, ``top_regs_tb``
   * - ``count_off_reset_one``
     - ``COUNT_OFF``
     - reset value 1
     - top (8 of 12 runs), ``top_ahb_tb``, ``top_merge_tb``, ``top_regs_tb``
   * - ``count_off_early``
     - ``COUNT_OFF``
     - the written value takes effect one cycle early
     - ``top_regs_tb``
   * - ``count_off_late``
     - ``COUNT_OFF``
     - the written value takes effect one cycle late
     - ``top_regs_tb``
   * - ``qualifier_best_missed``
     - qualifier best
     - enable low at every sixteenth ``best_take``
     - top (5 of 12 runs), partition (``reports``, ``lanes``, ``reset``), ``group_lane_tb``
   * - ``qualifier_best_extra``
     - qualifier best
     - enable also open on a tick
     - top (9 of 12 runs), partition (7 of 7 runs), ``group_lane_tb``
   * - ``qualifier_best_first``
     - qualifier best
     - enable is ``best_take`` alone, without the first score of the sweep
     - top (``cases``), partition (``lanes``, ``reset``), ``group_lane_tb``
   * - ``qualifier_candidate_missed``
     - qualifier candidate
     - enable low at every fourth ``start``
     - top (``cases``), partition (``workload``, ``lanes``, ``reset``), ``group_lane_tb``
   * - ``qualifier_candidate_extra``
     - qualifier candidate
     - enable also open on a tick, score and entry then take the running sweep's best
     - top (9 of 12 runs), partition (7 of 7 runs), ``group_lane_tb``
   * - ``qualifier_candidate_start``
     - qualifier candidate
     - enable without ``start``
     - top (9 of 12 runs), partition (7 of 7 runs), ``group_lane_tb``
   * - ``qualifier_candidate_drop``
     - qualifier candidate
     - enable without ``drop``
     - top (5 of 12 runs), partition (``restart``, ``lanes``, ``reset``), ``group_lane_tb``
   * - ``qualifier_candidate_discard``
     - qualifier candidate
     - enable without ``discard``
     - **not caught**
   * - ``qualifier_candidate_confirm``
     - qualifier candidate
     - enable without ``confirm``
     - top (9 of 12 runs), partition (7 of 7 runs), ``group_lane_tb``
   * - ``qualifier_candidate_release``
     - qualifier candidate
     - enable without ``release_now``
     - top (9 of 12 runs), partition (7 of 7 runs), ``group_lane_tb``
   * - ``qualifier_release_held``
     - qualifier release count
     - enable is ``start`` alone, so the count does not run down
     - top (9 of 12 runs), partition (7 of 7 runs), ``group_lane_tb``
   * - ``qualifier_sweep_missed``
     - qualifier sweep state
     - previous sweep's enable low at every eighth ``sweep_done``
     - top (``cases``), partition (``lanes``, ``reset``), ``group_lane_tb``
   * - ``qualifier_sweep_extra``
     - qualifier sweep state
     - sweep flags' enable also open on a tick
     - top (5 of 12 runs), partition (4 of 7 runs), ``group_lane_tb``
   * - ``window_fill_missed``
     - window fill counters
     - enable low at odd counts in half of the tick period
     - top (9 of 12 runs), partition (7 of 7 runs), ``group_lane_tb``
   * - ``window_fill_extra``
     - window fill counters
     - enable also open on a tick
     - top (``cases``), partition (``lanes``, ``reset``), ``group_lane_tb``
   * - ``correlator_word_missed``
     - correlator word copy
     - enable low on a tick
     - top (``cases``, ``overflow``, ``lanes``), partition (``lanes``, ``reset``), ``group_lane_tb``
   * - ``correlator_partials_marker``
     - correlator partial sums
     - opened by the word stage's marker
     - top (6 of 12 runs), partition (7 of 7 runs), ``group_lane_tb``
   * - ``correlator_score_marker``
     - correlator score
     - opened by the partial sums' marker
     - top (6 of 12 runs), partition (7 of 7 runs), ``group_lane_tb``
   * - ``list_enable_early``
     - list read
     - chip enable without the bypass of the slot write's flag
     - partition (``list``), ``group_memory_tb`` (6 of 6 tests)
   * - ``list_capture_missed``
     - list capture register
     - enable loses the slot reads
     - top (``cases``), partition (4 of 7 runs), ``group_memory_tb`` (6 of 6 tests)
   * - ``list_broadcast_missed``
     - list broadcast registers
     - enable low on a tick
     - top (``cases``, ``overflow``, ``lanes``), partition (5 of 7 runs), ``group_memory_tb`` (6 of 6 tests)
   * - ``list_valid_missed``
     - list valid flags
     - enable low for a write that clears a flag
     - top (``cases``, ``reset_adc``, ``ahb``), partition (``list``), ``group_memory_tb`` (6 of 6 tests)
   * - ``list_valid_extra``
     - list valid flags
     - enable also open on a tick
     - top (10 of 12 runs), partition (7 of 7 runs), ``group_memory_tb`` (6 of 6 tests)
   * - ``list_valid_test_enable``
     - list valid flags
     - test enable of the gate tied low
     - scan shift simulation (chain 6)
   * - ``replay_queue_missed``
     - replay queue
     - entry 1's enable low at every second enqueue into it
     - top (4 of 12 runs), partition (``lanes``), ``group_memory_tb`` (``list``, ``reset``, ``sparse``)
   * - ``replay_queue_extra``
     - replay queue
     - shifting entries' enable also open on a tick
     - top (7 of 12 runs), partition (7 of 7 runs), ``group_memory_tb`` (6 of 6 tests)
   * - ``replay_queue_shift``
     - replay queue
     - entry enables without the shift on a start from the queue
     - top (5 of 12 runs), partition (``reports``, ``lanes``, ``reset``), ``group_memory_tb`` (6 of 6 tests)
   * - ``replay_header_missed``
     - replay header and read pointers
     - ``start_address`` enable low for a replay that starts straight from a report of the channel just replayed
     - top (``ring``, ``replay_off``), partition (``reports``), ``group_memory_tb`` (``sparse``, ``stall``)
   * - ``replay_pointer_extra``
     - replay header and read pointers
     - issue enable also open on a tick, so address and count advance
     - top (7 of 12 runs), partition (6 of 7 runs), ``group_memory_tb`` (6 of 6 tests)
   * - ``replay_read_word_stage``
     - replay read words
     - opened by ``read_stage[2]`` in place of ``read_stage[1]``
     - top (6 of 12 runs), partition (7 of 7 runs), ``group_memory_tb`` (6 of 6 tests)
   * - ``replay_state_wait``
     - replay engine state
     - enable without the ``offer_wait`` term
     - ``group_memory_tb`` (5 of 6 tests)
   * - ``replay_buffer_missed``
     - replay byte buffer
     - push term low at every 128th push
     - top (``lanes``), ``group_memory_tb`` (4 of 6 tests)
   * - ``replay_buffer_extra``
     - replay byte buffer
     - enables also open on a tick, so the buffer shifts
     - top (``lanes``, ``ring``), partition (4 of 7 runs), ``group_memory_tb`` (6 of 6 tests)
   * - ``history_word_missed``
     - history frame word
     - byte enables low on a tick
     - top (7 of 12 runs), partition (7 of 7 runs), ``group_memory_tb`` (6 of 6 tests)
   * - ``history_word_extra``
     - history frame word
     - byte enables also open on a tick
     - top (9 of 12 runs), partition (7 of 7 runs), ``group_memory_tb`` (6 of 6 tests)
   * - ``history_lost_missed``
     - history loss records
     - enable low while the channel is already flagged
     - partition (``workload``, ``lanes``), ``group_memory_tb`` (5 of 6 tests)
   * - ``history_lost_extra``
     - history loss records
     - enables also open on a tick
     - top (``replay_off``), partition (4 of 7 runs), ``group_memory_tb`` (6 of 6 tests)
   * - ``demod_phase_missed``
     - demodulator phases
     - channel enables low on a tick
     - top (9 of 12 runs), partition (7 of 7 runs), ``group_demod_tb``, ``group_lane_tb``
   * - ``demod_phase_extra``
     - demodulator phases
     - channel enables also open on a tick
     - top (9 of 12 runs), partition (7 of 7 runs), ``group_demod_tb``, ``group_lane_tb``
   * - ``config_threshold_missed``
     - partition configuration
     - ``THRESH[9]`` enable without its write
     - top (9 of 12 runs), partition (4 of 7 runs), ``group_memory_tb`` (6 of 6 tests)
   * - ``config_registers_extra``
     - partition configuration
     - ``LIST_STAGE`` and ``THRESH`` enables also open on a tick
     - top (10 of 12 runs), partition (7 of 7 runs), ``group_memory_tb`` (6 of 6 tests)
   * - ``report_register_missed``
     - report register
     - not loaded for a report of the channel that reported last
     - top (5 of 12 runs), partition (4 of 7 runs), ``group_memory_tb`` (6 of 6 tests)
   * - ``report_register_extra``
     - report register
     - also loads on a tick
     - top (9 of 12 runs), partition (7 of 7 runs), ``group_memory_tb`` (6 of 6 tests)
   * - ``merge_fifo_missed``
     - report FIFO
     - entry enable low when a push meets a pop
     - top (5 of 12 runs), ``top_merge_tb``
   * - ``merge_fifo_extra``
     - report FIFO
     - entry enable at the write pointer also open on a tick
     - top (``overflow``, ``ring``), ``top_merge_tb``
   * - ``merge_fifo_valid``
     - report FIFO
     - entry enable from ``report_valid`` in place of ``report_push``
     - top (9 of 12 runs), ``top_merge_tb``
   * - ``merge_beat_missed``
     - merger beat registers
     - ``replay_beat`` enable low when the move meets the acceptance of the beat before
     - top (``lanes``), ``top_merge_tb``
   * - ``merge_beat_extra``
     - merger beat registers
     - ``report_stamp`` enable also open on a tick
     - top (``lanes``), ``top_merge_tb``
   * - ``merge_assembly_missed``
     - merger beat registers
     - byte lane enables low on a tick
     - top (9 of 12 runs), ``top_merge_tb``
   * - ``merge_output_missed``
     - merger output and skid
     - skid enable low at every fourth load
     - top (``lanes``), ``top_merge_tb``
   * - ``merge_output_extra``
     - merger output and skid
     - skid enable also open on a tick
     - top (5 of 12 runs), ``top_merge_tb``
   * - ``merge_output_stalled``
     - merger output and skid
     - output enable without its term for ``m_axis_tready`` low
     - top (5 of 12 runs), ``top_merge_tb``
   * - ``regs_request_missed``
     - register file requests
     - ``config_wdata`` enable without broadcast accesses
     - top (10 of 12 runs), ``top_ahb_tb``
   * - ``regs_time_extra``
     - register file requests
     - ``time_high`` enable also open on a tick
     - ``top_ahb_tb``
   * - ``regs_rdata_missed``
     - register file requests
     - ``access_rdata`` enable without the partitions' answers
     - top (10 of 12 runs), ``top_ahb_tb``
   * - ``ahb_request_missed``
     - AHB request fields
     - core copy's enable low when the address repeats the last one
     - top (9 of 12 runs), ``top_ahb_tb``
   * - ``ahb_request_extra``
     - AHB request fields
     - ``hold_addr`` and ``hold_write`` enable also open on a tick of ``ahb_clk``
     - top (12 of 12 runs), ``top_ahb_tb``
   * - ``adc_store_missed``
     - converter FIFO entries
     - entry enable low on a tick of ``adc_clk``
     - top (9 of 12 runs), ``top_fifo_tb``
   * - ``adc_store_extra``
     - converter FIFO entries
     - the oldest unread entry's enable open on a tick with no write
     - ``top_fifo_tb``
   * - ``adc_store_full``
     - converter FIFO entries
     - entry enable from the write request without the full check
     - ``top_fifo_tb``

In the last column, top and partition name the sign-off bench of each
level with the runs that failed, and the other names are unit benches.

The table gives the run of ``JOBS=4 make fault-probe`` started on 25
December 2026 at 23:57 UTC on the RTL of commit ``c10e399``, in which
the reset terms of the gate enables come from ``reset_held``. The probe
took 2,942 s. The unfaulted copy passed every run, the scan shift
simulation of its placed partition included (8 chains, 1,660 shifts). 67
of the 68 faults were caught, each by a bench that reported a wrong
value and none by a time-out. ``list_valid_test_enable`` broke chain 6,
which holds the valid flags. Against the probe's earlier run on the
gated RTL before commit ``9553f2a``, only ``window_fill_extra`` changed.
After the AHB slave's reset release was repaired, the slave's two faults
ran again on commit ``b0839f8`` (``JOBS=1 bash tests/faults/run.sh
ahb_request_missed ahb_request_extra``, 503 s) with the result in the
table, and the unfaulted copy passed every run.
The fill count has had a gate of its own since that commit, and the
fault fails only the top's ``cases``, the partition's ``lanes`` and
``reset`` and ``group_lane_tb``, where it failed 9 of the 12 top runs
and every partition run before.

``qualifier_candidate_discard`` was not caught, so the probe failed.
Without its ``discard`` term the candidate gate still opens in every
discard cycle that the benches reach, because each of them also raises
``start`` or ``drop``. A copy of the qualifier at ``c10e399`` that
printed every discard cycle counted 124 in the partition bench (80 in
``lanes``, 44 in ``reset``), all with ``start``, and 4,699 in
``group_lane_tb``, 4,625 with ``start`` and 74 with ``drop``. A discard
alone needs a candidate that is beaten by a sweep that does not form a
new one. This happens when ``THRESH`` of the channel is raised above the
beating score while the candidate is pending, and then the faulted copy
confirms and reports the old candidate. No bench writes the threshold in
that window, so this is a gap of the benches, not of the fault. The
benches are locked, and the gap stays open until a test of that case is
added.

Some faults are caught by one bench only, so these benches belong to the
set that the power work is checked against:

* ``count_off_early`` and ``count_off_late`` are caught only by
  ``top_regs_tb``, because a counter read at the top places an event
  only within one access.
* ``regs_time_extra`` is caught only by ``top_ahb_tb``, which sets the
  timestamp counter just below a carry into bit 32. No top run reaches
  2^32 cycles, so ``TIME_HI`` always reads 0 there.
* ``adc_store_extra`` and ``adc_store_full`` are caught only by
  ``top_fifo_tb``. At the top the core side reads an entry within a few
  cycles of its write, and no top run fills the converter FIFO.
* ``replay_state_wait`` is caught only by ``group_memory_tb``.
* ``list_enable_early`` and ``history_lost_missed`` are caught by the
  partition bench and ``group_memory_tb`` but by no top run.
* ``replay_buffer_missed`` is caught by the top's ``lanes`` run and
  ``group_memory_tb``, but by no partition run.
* ``merge_beat_missed``, ``merge_beat_extra`` and
  ``merge_output_missed`` are caught at the top only by ``lanes``, the
  run whose ``m_axis_tready`` falls in bursts, and by ``top_merge_tb``.

The probe runs the RTL in Verilator with the sign-off command's design
and bench checks only, and the test enable fault on the placed
partition's netlist. Coverage, mutants and the four-state simulator are
not run on the faulted copies. Each fault is a single change, and a tick
keeps a fixed phase from reset, so an added load is tried only at the
phases that the runs give it. A fault that changes no cycle the runs
reach cannot be told from a weak bench, so every miss is traced by hand
as above. No test enable fault is planted at the top, whose scan run
needs the top built with its partitions.

Not covered
-----------

CI runs the floorplan rules and the spare check on the placed partition,
and the partition testbench with its replay checker through the sign-off
command's bench. ``make signoff`` runs every check above. The
four-state benches do not reset a domain in mid-traffic, and the top's
four-state run never leaves the coefficients unwritten while frames are
dispatched, since that use is outside the specification. Scan capture
and scan patterns are not simulated, only the shift. The sign-off
command's comparison of each level's netlist with its RTL is not a full
proof. In the partition's sign-off of the release run at commit ``f8625c8``,
97 of 17,588 compare points (bits of the correlators' partial sums) rest
on 20,000 random cycles, as its own notes say, and 410 of 27,830 of the
top (bits of the FFT's twiddle multipliers) in its sign-off of the same
build.

Release 1.3 leaves these gaps, each from its release run at ``b0839f8``
unless said otherwise:

* The top's drawn mutants are 80% caught (24 of 30), below the 85% bar.
  The survivors sit in gated groups that hold between loads (a history
  lost-address bit, a qualifier previous-score bit, the window fill gate
  held open, the history macro's read enable held during writes, a slot
  read taken as a valid list word, one gate clocked on the inverted
  clock), and the locked top bench reaches none of them. The partition's
  draw passes (93% and 95%). The item is listed in ``signoff/pending``.
* The fault probe misses the discard term of the qualifier's candidate
  gate (Fault probe, above).
* The gated RTL simulates about 1.6 times slower, and the top bench's
  twelve runs took 91.7 s together (``rtl_simulation_s``), above the 40 s
  after which sign-off notes that gate-level simulation and mutants slow
  down.
* The clock gating proofs hold ``scan_en`` low, prove the lane for
  channel 0 and the partition's units at a correlation length of 32, and
  cut at the SRAM wrappers (Clock gating proofs, above). Neither level
  is proved whole.
* A gate's reset term is the synchronizer's second stage, which the
  proofs take as the inverted reset, as it is outside test mode. The
  bench's ``late`` case runs with ``test_mode`` at 1 and saw the earlier
  form of this term load a group after the release.
* The AHB slave's hold of an address phase taken during its reset
  release relies on the master keeping ``ahb_htrans`` at IDLE while
  ``ahb_rst_n`` is low, as the specification requires. An address phase
  that ends at the last edge before the port reset rises is held like
  one at the release edge and served when the slave leaves reset, since
  no register can tell the two edges apart without sampling the port
  reset at the edge that it may meet. One that ends at an earlier edge
  of the reset ends OKAY at the next edge without effect.
* A release one edge late is simulated on the RTL only, by forcing the
  synchronizer's first flop for one edge. No simulation with cell delays
  places the release inside that flop's recovery window.

The new checks of release 1.2 leave these gaps:

* The top's replay rules are checked outside sign-off and on the RTL
  only, because the sign-off command refuses a top testbench that
  reaches inside the design. The partition's netlists are covered by the
  partition testbench.
* The abstract comparison does not see the core area or the grid below
  the supply pin layer, which the abstract does not hold.
* The spare check tells spares apart by name and not by the dont_touch
  mark, which the DEF does not carry.
* The 10% of D_MAX that is left for routing detours is not measured.
* The rule on unread registers is structural. It follows connections,
  so a register whose every path to an output is blocked by constant
  logic counts as read.
* The equivalence tool's own key for unread registers is not used,
  because it takes no instance names, so the spare flops pass
  equivalence only as free registers and the spare check alone refuses
  any other unread register.
* The top's spares are 1.99% of its other cells, at the edge of the 2%
  limit. One more logic cluster, or about 150 fewer other cells, fails
  the share.

``COUNT_OFF`` and the workload runs leave these gaps:

* The cycle rule is checked exactly only in the register file's unit
  bench. The top bench places a drop only within one access.
* No drawn mutant lies in the logic of ``COUNT_OFF``, since the sign-off
  command draws its mutants over the whole top. The fault probe's
  hand-made faults stand in.
* The top bench's twelve runs took 38.3 s together in the baseline's
  sign-off run at commit ``2bd9e5c``, close to the 40 s that sign-off asks
  for, and more on a loaded machine. The sign-off command reports an
  overrun as a note.
* The partition's workload run assumes the merger's timing of
  ``replay_ready`` (a report packet two cycles after ``report_valid``, one
  header cycle before replay bytes), which the specification leaves to
  the merger. The top's own workload run carries the real merger.

