Interface specification
=======================

mandalay-acq has two levels. The partition ``acq_group`` demodulates and
correlates ten Bluetooth LE channels and is placed four times. The top
``acq_top`` holds the converter port, the channelizer, the dispatch of
bins to the partitions, the report merger and the AHB-Lite configuration
slave. This document gives what is seen at the ports and registers of
both levels, with the exact arithmetic that the reference model and the
testbenches check against. All numbers are decimal unless written in
hexadecimal (``0x``). Signed values are two's complement.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Logic
   * - ``core_clk``
     - 7.2727 ns (137.5 MHz)
     - FIFO read side, channelizer, dispatch, partitions, merger,
       register file
   * - ``adc_clk``
     - 15.625 ns (64 MHz)
     - converter port register and FIFO write side
   * - ``ahb_clk``
     - 10.0 ns (100 MHz)
     - AHB-Lite slave and its side of the request handshake

The three clocks are asynchronous to each other. Each clock may be up
to 300 ppm off its period. A slower ``core_clk`` can fill the converter
FIFO, which then drops words as given under Converter stream.

Each clock has an active-low reset (``core_rst_n``, ``adc_rst_n``,
``ahb_rst_n``). A reset is asserted asynchronously and released through
a two-stage synchronizer in its own domain. The partition synchronizes
its ``core_rst_n`` again. A release that meets a clock edge can leave
the synchronizer one edge later, and every count of edges after the
release then moves by one edge of each synchronizer that it passes.
When a reset is carried into another domain it is synchronized there on
both edges and applied as a synchronous clear, so that no register of a
running domain changes on another domain's asynchronous edge.

Every reset must be held low for at least 250 ns (16 cycles of
``adc_clk``, the slowest clock, 25 of ``ahb_clk`` and 34 of
``core_clk``). That length covers the synchronizers of every domain that
the reset is carried into. A shorter pulse has an undefined effect.

.. list-table:: Effect of each reset alone
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Clears the channelizer, dispatch, partitions, merger, register
       file and the timestamp counter. The converter FIFO is emptied on
       both sides and its write side drops words until both sides are out
       of reset. ``m_axis_tvalid`` is 0 during the reset, and a packet in
       progress is cut without ``m_axis_tlast``. An AHB access to
       core-domain state during the reset ends with an ERROR response.
       The first five frames after release carry ``sample_restart``.
   * - ``adc_rst_n``
     - Clears the converter port register, the FIFO write pointer and the
       ``ADC_DROPPED`` count. Carried into ``core_clk``, it empties the
       FIFO read side and clears the channelizer's sample pipeline: the
       filter restarts at branch 0 and a frame whose dispatch has not
       started is dropped. A dispatch that has started is completed. The
       next five frames dispatched carry
       ``sample_restart``. Registers, lists, coefficients and partitions
       keep their state.
   * - ``ahb_rst_n``
     - Clears the AHB-Lite slave. ``ahb_hreadyout`` is 1 and
       ``ahb_hresp`` is 0 during the reset. A request already passed to
       the core domain completes there, and its answer is discarded.
       Whether a write that was in progress when the reset fell takes
       effect is free.

No port accepts a transfer while the logic behind it is in reset: the
converter port drops words, the AHB slave answers ERROR for core-domain
state, the partition holds ``config_ready``, ``report_valid`` and
``replay_valid`` at 0, and the merger holds ``m_axis_tvalid`` at 0.

A configuration request or an AHB access may start in the first cycle
after a reset is released, while the synchronizers still hold the logic
behind the port in reset. It then waits and completes normally. An AHB
access to core-domain state may instead end with ERROR and no effect, as
during the reset. No access ends with OKAY without taking effect.
Converter words at the first edges after a release are dropped as given
under Converter stream.

Modes
-----

In the functional mode ``func``, ``scan_en`` and ``test_mode`` are 0. In
the scan shift mode ``shift`` both are 1 and every clock port carries the
25 MHz shift clock. With ``test_mode`` at 1 every reset wrapper passes
its port reset straight through, so that shifting through a
synchronizer's flops cannot reset the domain. ``scan_en`` drives the test
enable of every clock gate. Each scan chain stays inside one clock
domain.

acq_top ports
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - 
     - core clock and reset
   * - ``adc_clk``, ``adc_rst_n``
     - in
     - 1
     - 
     - converter clock and reset
   * - ``adc_valid``
     - in
     - 1
     - ``adc_clk``
     - ``adc_data`` holds two samples
   * - ``adc_data``
     - in
     - 32
     - ``adc_clk``
     - first sample I [7:0], Q [15:8]; second sample I [23:16], Q [31:24]
   * - ``ahb_clk``, ``ahb_rst_n``
     - in
     - 1
     - 
     - AHB clock and reset
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     - 
     - ``ahb_clk``
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     - 
     - ``ahb_clk``
     - AHB-Lite slave outputs
   * - ``m_axis_tvalid``, ``m_axis_tdata[63:0]``, ``m_axis_tlast``
     - out
     - 
     - ``core_clk``
     - AXI4-Stream master
   * - ``m_axis_tready``
     - in
     - 1
     - ``core_clk``
     - AXI4-Stream ready
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - 
     - test controls, 0 in ``func``
   * - ``scan_in[9:0]``, ``scan_out[9:0]``
     - in, out
     - 10
     - 
     - chains 0 to 7 on ``core_clk``, 8 on ``adc_clk``, 9 on ``ahb_clk``

Converter stream
~~~~~~~~~~~~~~~~

A word is taken at each rising edge of ``adc_clk`` with ``adc_valid`` at
1. The first sample of a word is the earlier in time. Words pass through
a 16-word asynchronous FIFO with Gray-coded pointers. A word that meets a
full FIFO is dropped, counted in ``ADC_DROPPED`` and sets
``STATUS.ADC_OVERFLOW``. Words that arrive while either side is in reset
are dropped and counted too (the count itself is cleared by
``adc_rst_n``). Words lost around a reset do not set
``STATUS.ADC_OVERFLOW``, which only a full FIFO sets.

The converter port cannot make a word wait. After ``adc_rst_n`` rises,
the words taken at the first two rising edges of ``adc_clk`` are dropped
without a count, the word taken at the third is dropped and counted, and
words are accepted from the fourth edge on. A core reset empties the
FIFO, so the words in it are lost without a count. The write side sees
the core reset late, so the first one or two words taken while
``core_rst_n`` is low are written and lost in the same way. These losses
are at most 16 words for each core reset. Every later word taken while
``core_rst_n`` is low is dropped and counted, and so are the words taken
at the first one, two or three rising edges of ``adc_clk`` after it
rises. When ``adc_rst_n`` rises while ``core_rst_n`` is low, the word
taken at the third edge and every later word taken while
``core_rst_n`` is low are dropped and counted.

Stream breaks
~~~~~~~~~~~~~

The channelizer marks a break at its input when any of these occurs:
core reset, converter reset, a word dropped by the FIFO, or a sample that
reaches the filter more than 16 core cycles after the previous one. Let
frame m0 be the frame that holds the first sample after the break. Frames
m0 to m0+4 are dispatched with ``sample_restart``: frames m0 to m0+3 have
filter taps from before the break, and the demodulator's phase
difference of m0+4 uses m0+3. A frame dispatched more than 70 core cycles
after the previous frame is also sent with ``sample_restart``. Each
marked break increments ``BREAKS`` (while ``CONTROL.COUNT_OFF`` is 0, see
Counting off) and sets ``STATUS.STREAM_BREAK``. The
break of a core or converter reset is marked when the first sample after
the reset reaches the filter, so after a core reset and the first sample
``BREAKS`` reads 1 and ``STATUS.STREAM_BREAK`` is set, unless
``COUNT_OFF`` was written to 1 before that break. Any number of
these events before one sample make one break. A frame that carries
``sample_restart`` only because it is late is not a break.

Polyphase filter
~~~~~~~~~~~~~~~~

Samples are numbered n = 0, 1, 2, ... from the last core or converter
reset. Sample n goes to branch b = n mod 64 of frame m = floor(n / 64).
Each branch keeps its four newest samples x(m), x(m-1), x(m-2), x(m-3),
where x(m) is the sample of branch b in frame m. A sample from before
sample 0 (m - k < 0) counts as 0. Tap k of branch b has a signed 16-bit
coefficient c[b][k]. For each component (I and Q alike)

  acc = sum over k = 0..3 of c[b][k] * x(m-k)

  v[b] = sat16((acc + 128) >> 8)

where ``>>`` is an arithmetic shift and sat16 saturates to
-32768..32767. Two 64x64 SRAMs hold the history and swap roles each
frame. The filter pauses its input for two cycles at each frame boundary,
so no macro is asked for two accesses in one cycle.

FFT
~~~

The FFT transforms the 64 branch outputs v[0..63] of a frame into bins
X[j] = sum over b of v[b] * exp(-2 pi i b j / 64), computed exactly as the
following radix-2^2 decimation-in-frequency pipeline with 16-bit complex
data. Let y hold v in natural order. For each of three stage pairs, with
block size M = 64, 16 and 4 (L = M/2, Q = M/4), and for each block of M
elements starting at offset o:

1. First butterfly: for n = 0..L-1, with a = y[o+n] and b = y[o+n+L],
   y[o+n] = S(a + b) and y[o+n+L] = S(a - b).
2. Second butterfly: for each half h = 0, 1 of the block, starting at
   o' = o + h L, and for n = 0..Q-1, with a = y[o'+n] and b = y[o'+n+Q],
   where b is first replaced by -i b in half 1 (re, im) -> (im, -re):
   y[o'+n] = S(a + b) and y[o'+n+Q] = S(a - b).
3. Twiddle, for M = 64 and 16 only: element o + q Q + n (quarter q = 0..3,
   n = 0..Q-1) is multiplied by W = exp(-2 pi i n t / M), with t = 0, 2,
   1, 3 for q = 0, 1, 2, 3.

S(v) = sat16((v + 1) >> 1) on each component, applied to the full-width
sum. A twiddle has components wr = round(16384 cos theta) and
wi = round(-16384 sin theta), theta = 2 pi n t / M, rounded half away
from zero. The product (xr + i xi)(wr + i wi) is formed exactly and each
component is sat16((p + 8192) >> 14). After the third pair, position p
holds X[bitrev6(p)], and the FFT emits positions in order p = 0..63.

Each bin is rounded to the 12-bit partition sample
s = sat12((X + 8) >> 4), saturated to -2048..2047.

Bin map and dispatch
~~~~~~~~~~~~~~~~~~~~

RF channel k (0 to 39, 2402 + 2k MHz) is bin (k + BIN_BASE) mod 64.
``BIN_BASE`` is read once per frame, so the 40 channels of a frame use
one value. Once all 64 bins of a frame have left the FFT, the frame is
dispatched: in
consecutive cycles 0 to 39 of the dispatch, RF channel k is sent in cycle
k to partition floor(k / 10) as its channel k mod 10. Partition p thus
sees ``sample_valid`` for ten consecutive cycles starting 10p cycles
after the frame's dispatch start, with ``sample_first`` on the first.
``sample_restart`` is the same for all 40 samples of a frame.

The FFT advances only with samples. The dispatch of frame m starts 9
core cycles after sample 64m + 140 reaches the filter, while frame m+2
enters it. Dispatch starts of consecutive frames are therefore at least
66 core cycles apart (64 samples and one two-cycle pause), and with a
continuous stream at 128 MS/s they are 66 to 70 cycles apart. A frame
waits for those samples also when the stream stops after it: after a
gap it is dispatched late, with ``sample_restart``, and ``FRAMES`` counts
it only then (while ``CONTROL.COUNT_OFF`` is 0).

AHB-Lite slave
~~~~~~~~~~~~~~

Only aligned 32-bit accesses (``ahb_hsize`` = 2, ``ahb_haddr[1:0]`` = 0)
are supported. Any other size, a misaligned address, and any access to
core-domain state while the core domain is in reset, ends with the
two-cycle ERROR response, and a write then has no effect. The whole
register map is core-domain state, unmapped addresses included. IDLE and
BUSY transfers get a zero-wait OKAY response. An unmapped address reads 0
and ignores writes, with OKAY. The slave passes each access to the core
domain by a request and acknowledge handshake and holds
``ahb_hreadyout`` low until the answer returns, so every access has at
least one wait state. Every access ends within 200 ``ahb_clk`` cycles.

The slave sees the core reset, and its end, through a two-stage
synchronizer in ``ahb_clk``. An access whose address phase ends less
than 60 ns after ``core_rst_n`` rises may therefore still end with
ERROR. An access whose address phase ends while the slave's own reset
synchronizer still holds it in reset is kept, and its data phase waits
until the slave can serve it. The master keeps ``ahb_htrans`` at IDLE
while ``ahb_rst_n`` is low, as AHB-Lite requires, except in the cycle
in which it rises.

.. list-table:: Register map (byte addresses)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ``ID``
     - RO
     - 0x4D410100 (release 1.0 and 1.0.1), 0x4D410101 (release 1.1),
       0x4D410102 (release 1.2), 0x4D410103 (release 1.2.1), 0x4D410104
       (release 1.3)
     - block identifier [31:16] and revision [15:0], a number that each
       release raises by one and that does not encode the release's name
   * - 0x0004
     - ``STATUS``
     - RW1C
     - 0
     - [0] ``ADC_OVERFLOW``, [1] ``REPORT_OVERFLOW``, [2]
       ``STREAM_BREAK``; sticky, a 1 written clears the bit
   * - 0x0008
     - ``BIN_BASE``
     - RW
     - 45
     - [5:0] bin of RF channel 0
   * - 0x000C
     - ``CONTROL``
     - RW
     - 0
     - [0] ``REPLAY_OFF`` (from release 1.1; in release 1.0.1 the address is
       unmapped), see Replays off; [1] ``COUNT_OFF`` (from release 1.2.1;
       in releases 1.1 and 1.2 it reads 0 and ignores writes), see Counting
       off; the other bits read 0 and ignore writes. A host writes every bit
       that it does not mean to set as 0, since a later release may give it
       a function, as release 1.2.1 did bit 1.
   * - 0x0010
     - ``TIME_LO``
     - RO
     - 0
     - timestamp counter [31:0]; a read also latches [63:32]
   * - 0x0014
     - ``TIME_HI``
     - RO
     - 0
     - timestamp counter [63:32] as latched by the last ``TIME_LO`` read
   * - 0x0018
     - ``ADC_DROPPED``
     - RO
     - 0
     - [15:0] converter words dropped (wraps)
   * - 0x001C
     - ``REPORT_DROPPED``
     - RO
     - 0
     - [15:0] reports dropped by a full report FIFO while ``COUNT_OFF`` is
       0 (wraps)
   * - 0x0020
     - ``BREAKS``
     - RO
     - 0
     - [15:0] stream breaks marked while ``COUNT_OFF`` is 0 (wraps)
   * - 0x0024
     - ``FRAMES``
     - RO
     - 0
     - [31:0] frames dispatched while ``COUNT_OFF`` is 0 (wraps)
   * - 0x0400 + 8b + 4h
     - ``COEF[b][h]``
     - RW
     - none
     - branch b (0 to 63), half h: [15:0] c[b][2h], [31:16] c[b][2h+1]
   * - 0x1000 + 0x400p + 4a
     - partition p
     - 
     - 
     - partition p (0 to 3), its register a (below)
   * - 0x2000 + 4a
     - all partitions
     - 
     - 
     - a write goes to register a of all four partitions; a read
       returns partition 0's

Bits outside a register's fields read 0 and ignore writes.

Coefficients power up unknown and must be written before use. A
coefficient access waits for a cycle in which the filter does not read
the coefficient SRAM, at most one frame while samples stream. A write
lands between two filter reads; a frame in progress may use the old or
the new value of the branch being written, and the two halves of a branch
are written separately, so a frame may use two new and two old taps.

AXI4-Stream packets
~~~~~~~~~~~~~~~~~~~

The merger writes 64-bit beats. ``m_axis_tvalid`` stays high and the beat
stays unchanged until ``m_axis_tready`` takes it. Packets are never
interleaved. At each packet boundary a waiting report goes first; else
replays are served one at a time, round robin over the partitions.

.. list-table:: Report packet
   :header-rows: 1

   * - Beat
     - Bits
     - Content
   * - 0
     - [3:0]
     - packet type, 1
   * - 0
     - [13:8]
     - RF channel k
   * - 0
     - [21:16]
     - list entry
   * - 0
     - [31:24]
     - score, signed
   * - 0
     - [39:32]
     - report number (the partition's, as in ``report_data``)
   * - 0
     - [40]
     - 1 if a replay packet follows for this report
   * - 1
     - [63:0]
     - timestamp; ``m_axis_tlast`` is 1

.. list-table:: Replay packet
   :header-rows: 1

   * - Beat
     - Bits
     - Content
   * - 0
     - [3:0]
     - packet type, 2
   * - 0
     - [13:8]
     - RF channel k
   * - 0
     - [39:32]
     - report number that the replay belongs to
   * - 0
     - [41]
     - 1 if a sample in the window was lost to masking
   * - 1 to 32
     - [8i+7:8i]
     - frequency sample 8(beat-1)+i of the window, oldest first;
       ``m_axis_tlast`` on beat 32

Every other bit is 0. The report FIFO holds 16 reports. A report leaves
the FIFO when its packet starts, which is within 8 cycles of its arrival
when the merger is idle. With ``m_axis_tready`` held low from an idle
merger, 17 reports are therefore kept: one presented and 16 in the FIFO.
A report that meets a full FIFO is dropped, counted in
``REPORT_DROPPED`` (while ``CONTROL.COUNT_OFF`` is 0) and sets
``STATUS.REPORT_OVERFLOW``; its replay, if
any, is still sent (unless it is discarded, see Replays off). A report packet precedes the replay packet with the
same RF channel and report number unless the report was dropped.

While ``m_axis_tready`` stays high, a waiting packet's first beat
follows the previous packet's last beat in the next cycle, a report
packet takes two cycles and replay bytes are taken at one a cycle. Reports that arrive faster than one every two cycles
therefore fill the FIFO. A frame in which all 40 channels report, in 40
consecutive cycles, loses 5 reports from an idle merger.

The timestamp is the value of the 64-bit core cycle counter (0 in the
cycle after the second rising edge of ``core_clk`` at which
``core_rst_n`` is 1, +1 each cycle) in the cycle in which the report
was valid at the partition's ``report_valid``. The sample that completed
the address entered partition p in cycle timestamp - 150, and the frame's
dispatch started in cycle timestamp - 150 - k for RF channel k (k =
10p + c).

``TIME_LO`` returns the count that stamps the reports, as it stands in
the cycle in which the core domain takes the read. A dropped report
shows in ``REPORT_DROPPED`` and ``STATUS.REPORT_OVERFLOW`` from the
cycle in which the counter reads t + 4, where t is the timestamp that
the report would have carried (four cycles after its ``report_valid``
cycle). Drops in consecutive cycles are each counted, and each is
decided apart under Counting off.

Replays off
~~~~~~~~~~~

Release 1.1 added ``CONTROL.REPLAY_OFF``, and releases 1.2 and 1.2.1 keep it, for a host that needs only the
reports. With the bit at 1 the merger sends no replay packets. It still
takes every replay from its partition and discards it, so the partitions
and their replay timing are unchanged. While every report since reset
has been decided with the merger's copy at 0, the stream is that of
release 1.0.1, beat for beat.

Each report is decided once, in the cycle in which it is valid at its
partition's ``report_valid`` (the cycle that its timestamp counts), by
the merger's copy of ``REPLAY_OFF``, which follows the register one cycle
later. A report that queued a replay (bit 26 of ``report_data`` at 1)
keeps it if the copy was 0 in that cycle, and its replay is discarded if
the copy was 1. Bit [40] of the report
packet's first beat is 1 exactly when the report's replay is kept. A
report dropped by a full report FIFO is decided in the same way, and a
kept replay of a dropped report is still sent.

A write of ``CONTROL`` that the core domain takes in cycle w decides
every report whose ``report_valid`` cycle is w + 2 or later, and reports
valid in cycle w + 1 or earlier keep the value before the write. A read
returns the register as the last write left it. A change of the bit
never acts on a replay whose report was decided before it: a replay that
is being sent or discarded goes on to its last byte, and a waiting
replay is sent or discarded as its report was decided.

A discarded replay does not pass through the packet engine. The merger
takes its first byte in the cycle after the byte is offered and every
later byte in the cycle in which it is offered, so that it takes 257
cycles from the first offer, beside whatever packet is being sent. It
therefore delays no report and no replay of another partition, and its
partition then starts its next replay as after a replay taken without a
pause. Kept replays are served in round robin over the partitions whose
waiting replay is kept, and a discarded replay does not move the round
robin. ``ID`` reads 0x4D410101 in release 1.1, 0x4D410102 in release 1.2,
0x4D410103 in release 1.2.1 and 0x4D410104 in release 1.3, so a host tells
the releases apart
without writing ``CONTROL``. A partition has at most ten
replays queued or in progress, so the merger holds at most ten decisions
for each partition. A decision leaves the merger in the cycle after its
replay's last byte was taken, before the partition can offer its next
replay, which comes 11 cycles after the cycle in which that byte was taken
at the earliest (History and replay).

Counting off
~~~~~~~~~~~~

Release 1.2.1 adds ``CONTROL.COUNT_OFF`` for a host that reads the
counters as a snapshot. While the bit is 1, ``REPORT_DROPPED``, ``BREAKS``
and ``FRAMES`` keep their values and count no event. Everything else
goes on as before: each drop and break still sets its ``STATUS`` bit,
frames are dispatched and reports are made and dropped as usual, and
``ADC_DROPPED``, which is counted in the ``adc_clk`` domain, keeps
counting. An event that is not counted is not counted later either. A
write of ``CONTROL`` sets both of its bits, so a host that changes one
bit writes the other with its present value. Core reset clears the bit.

Each event is decided once, by the value of ``COUNT_OFF`` in a cycle
tied to the event. For a write of ``CONTROL`` that the core domain takes
in cycle w, the written value decides the events in the table below,
and the value before the write decides every earlier event of the same
counter. An event in the write's own cycle w is therefore decided by the
new value in all three counters.

.. list-table:: Events decided by a write taken in cycle w
   :header-rows: 1

   * - Counter
     - Event
     - Decided by the written value when
   * - ``REPORT_DROPPED``
     - a report dropped by a full report FIFO
     - its ``report_valid`` cycle is w - 2 or later
   * - ``BREAKS``
     - a marked break
     - its first sample reaches the filter in cycle w - 1 or later
   * - ``FRAMES``
     - a frame dispatched
     - its dispatch starts in cycle w or later

A frame whose dispatch starts in cycle d shows in ``FRAMES`` in cycle
d + 2, a break whose first sample reaches the filter in cycle s shows in
``BREAKS`` in cycle s + 3, and a drop whose report is valid in cycle t
shows in ``REPORT_DROPPED`` in cycle t + 4. In each row the written
value therefore decides exactly the events that show in the counter in
cycle w + 2 or later. A write of 1
in cycle w thus still counts a frame whose dispatch starts in cycle
w - 1, a break whose first sample reaches the filter in cycle w - 2 and
a drop whose report is valid in cycle w - 3, but none after them.

acq_group ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - clock and reset
   * - ``sample_valid``, ``sample_first``, ``sample_restart``
     - in
     - 1
     - sample strobe, first of the frame, restart frame
   * - ``sample_i``, ``sample_q``
     - in
     - 12
     - signed channel sample
   * - ``config_valid``, ``config_write``
     - in
     - 1
     - configuration request and direction
   * - ``config_addr``
     - in
     - 8
     - register address (word)
   * - ``config_wdata``
     - in
     - 32
     - write data
   * - ``config_ready``
     - out
     - 1
     - request completes in this cycle
   * - ``config_rdata``
     - out
     - 32
     - read data, valid with ``config_ready``
   * - ``report_valid``
     - out
     - 1
     - one-cycle report strobe
   * - ``report_data``
     - out
     - 32
     - report fields (below)
   * - ``replay_valid``, ``replay_ready``
     - out, in
     - 1
     - replay byte handshake
   * - ``replay_first``, ``replay_last``
     - out
     - 1
     - first and last (256th) byte of a replay
   * - ``replay_channel``
     - out
     - 4
     - channel of the replay
   * - ``replay_number``
     - out
     - 8
     - report number that the replay belongs to
   * - ``replay_lost``
     - out
     - 1
     - a sample of the window was lost to masking
   * - ``replay_data``
     - out
     - 8
     - frequency sample
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - scan chains

Every input is sampled and every output is driven at the rising edge of
``core_clk``. The partition leaves reset two cycles after ``core_rst_n``
rises, so its inputs are first sampled at the third rising edge at which
``core_rst_n`` is 1. The partition has one parameter, ``CORR_SYMBOLS`` (32 to
40, default 32), which the top does not override. P = CORR_SYMBOLS - 32
is the number of preamble symbols in front of the access address.

Samples and frames
~~~~~~~~~~~~~~~~~~

A frame is ten samples in ten consecutive cycles with ``sample_valid`` at
1, channel 0 first with ``sample_first`` at 1. ``sample_restart`` is read
in the cycle with ``sample_first`` and applies to the frame. The
``sample_first`` cycles of consecutive frames must be at least 66 cycles
apart.

Demodulator
~~~~~~~~~~~

Each sample (I, Q) gives a phase by a vectoring CORDIC on 14-bit signed
values with a 12-bit angle z in units of 1/4096 turn. I and Q enter
sign-extended from 12 bits, and no step overflows 14 bits.

1. If I < 0, set (I, Q) = (-I, -Q) and z = 2048, else z = 0.
2. For i = 0..9: if Q >= 0, (I, Q) = (I + (Q >> i), Q - (I >> i)) and
   z = z + A[i], else (I, Q) = (I - (Q >> i), Q + (I >> i)) and
   z = z - A[i], with arithmetic shifts of the values before the step and
   A = 512, 302, 160, 81, 41, 20, 10, 5, 3, 1.
3. The phase is ((z + 8) >> 4) mod 256.

The frequency sample is the channel's phase minus its phase in the
previous frame, mod 256, taken as signed 8-bit (-128..127). The soft
value is min(3, f >> 3) for f >= 0 and -min(3, (-f) >> 3) for f < 0.
A restart frame only records the phase: its frequency sample is 0 and it
enters no window. Reset sets the previous phase of every channel to 0.

Windows
~~~~~~~

Each channel keeps a window of 2 x CORR_SYMBOLS soft values, w[0] newest.
A frame that is not a restart shifts its soft value in. A restart frame
empties the window (its fill count becomes 0) and drops the channel's
pending candidate, which is counted in ``CAND_DROPPED``. A window is full
when it holds 2 x CORR_SYMBOLS values from frames after the last restart
or reset.

Address list and sweeps
~~~~~~~~~~~~~~~~~~~~~~~

The list has 64 entries, each a 32-bit address a[31:0] and a 32-bit mask
m[31:0], with a valid flag that reset clears. Address bit a[0] is sent
first. Mask bit 1 means that the bit is compared. A sweep of channel c
correlates its window, as it stands after the frame's shift, with all 64
entries once. For symbol s = 0..CORR_SYMBOLS-1 (0 oldest) the window
value is w[2(CORR_SYMBOLS-1-s)], and the expected bit and its mask are:

* for s >= P, bit a[s-P] under mask m[s-P];
* for s < P (preamble), bit a[0] if P - s is even and NOT a[0] if odd,
  under mask m[0].

The score is the sum over s of +w for a compared 1, -w for a compared 0
and 0 where masked, a signed value within +-3 x CORR_SYMBOLS. Entries
whose valid flag is 0 take no part.

Peak qualifier
~~~~~~~~~~~~~~

A sweep's best is its highest score among valid entries, ties going to
the lower entry; a sweep with no valid entry has no best. A sweep is
qualified when it ran on a full window. For channel c:

* Sweep f forms a candidate when sweeps f and f-1 are both qualified,
  best(f) >= ``THRESH[c]`` and best(f) > best(f-1) (any best beats no
  best).
* The candidate is reported when frame f+1 is not a restart, its
  ``sample_first`` cycle is at most 70 cycles after frame f's, and best(f+1)
  <= best(f) or sweep f+1 has no best.
* If best(f+1) > best(f), the candidate is replaced by sweep f+1's, when
  that forms one, and otherwise discarded without a count.
* A candidate whose frame f+1 is a restart or comes late is dropped and
  counted in ``CAND_DROPPED``, whatever best(f+1) is. A late frame that
  is not a restart still shifts its window, and its sweep can form a
  candidate by the first rule.

Frame f+1 alone decides a candidate of sweep f. A restart in frame f+2
therefore drops only a candidate of sweep f+1, even though it reaches the
port before the report of frame f leaves. A drop is counted no later
than the cycle in which the report would have left, also when frame f+1
never comes.

The report of channel c leaves exactly L = 150 cycles after channel c's
sample of frame f was at the port: ``report_valid`` is 1 in that cycle.
The reports of one frame therefore leave in ten different cycles.

.. list-table:: report_data
   :header-rows: 1

   * - Bits
     - Content
   * - [3:0]
     - channel c (0 to 9)
   * - [9:4]
     - list entry
   * - [17:10]
     - score, signed
   * - [25:18]
     - report number: 0 for the first report after reset, +1 for each
       report, mod 256
   * - [26]
     - 1 if a replay was queued for this report
   * - [31:27]
     - 0

History and replay
~~~~~~~~~~~~~~~~~~

Exactly 40 cycles after each frame's ``sample_first`` cycle, the frame's
ten frequency samples are written as one history word (channels 0 to 7
to the 256x64 SRAM, byte c; channels 8 and 9 to the 256x16 SRAM) at the
next write address of a 256-entry ring. A report of channel c latches the
address of the newest word and queues a replay of channel c, unless the
channel already has a replay queued or in progress: the report then has
bit 26 at 0 and is counted in ``REPLAY_SKIPPED``. A report of frame f is
made after frame f+1's word is written and before frame f+2's, so the
replay ends with the sample of frame f+1. Words that no frame has written
since reset hold unknown data, and so do the replay bytes read from
them.

Queued replays run one at a time in report order. A replay sends the
channel's 256 samples from the word after the latched address round to
the latched address, oldest first, one byte per ``replay_valid`` and
``replay_ready`` handshake. ``replay_channel``, ``replay_number`` and
``replay_lost`` are constant over the replay. ``replay_valid`` stays high
and the byte stays unchanged until it is taken.

A replay becomes the head of the queue in the cycle of its report, when
no other replay is queued or in progress, or else in the cycle after the
previous replay's last byte was taken. A replay is queued or in
progress up to and including the cycle in which its last byte is taken.
Its first byte is offered
(``replay_valid`` at 1) exactly 10 cycles after it became the head, and
each later byte in the cycle after the previous one was taken. A byte
taken in cycle t counts as read by a history write in cycle t+1 or later.
Every byte takes one SRAM read, and a replay taken without a pause meets
up to four history writes, each of which holds the SRAM for a cycle. The
first byte therefore waits until the replay engine has read far enough
ahead that the bytes can follow each other without a gap.

Each history write leaves the byte of a channel unwritten (byte mask)
when that channel's queued or running replay has not yet read that word.
The sample is lost and counted in ``SAMPLES_LOST``. ``replay_lost`` is 1
when any of the 256 words of the window holds a sample lost this way for
that channel, that is when a write to the channel was masked within the
last 256 history writes before the latch.

Configuration port
~~~~~~~~~~~~~~~~~~

A request is held on ``config_valid``, ``config_write``, ``config_addr``
and ``config_wdata`` until ``config_ready`` is 1, which ends it; a read's
data is on ``config_rdata`` in that cycle. A request to a register ends
in the next cycle. A request to the list waits for the list slot: the
list SRAM is read in a free-running rotation of 65 cycles, entries 0 to
63 and then one slot for a pending list access, whether or not samples
arrive. A list request therefore ends 4 to 68 cycles after its first
cycle.

.. list-table:: Partition registers (word address a)
   :header-rows: 1

   * - a
     - Name
     - Access
     - Reset
     - Content
   * - 0x00 + e
     - ``LIST_MASK[e]``
     - RW
     - none
     - entry e's mask. A write stores {mask, ``LIST_STAGE``} as entry e
       in one slot and sets its valid flag to (mask != 0).
   * - 0x40 + e
     - ``LIST_ADDR[e]``
     - RO
     - none
     - entry e's address
   * - 0x80
     - ``LIST_STAGE``
     - RW
     - 0
     - address held for the next ``LIST_MASK`` write
   * - 0x81
     - ``LIST_VALID0``
     - RO
     - 0
     - valid flags of entries 0 to 31
   * - 0x82
     - ``LIST_VALID1``
     - RO
     - 0
     - valid flags of entries 32 to 63
   * - 0x88
     - ``SYMBOLS``
     - RO
     - 
     - ``CORR_SYMBOLS``
   * - 0x90 + c
     - ``THRESH[c]``
     - RW
     - 0x7F
     - [7:0] signed threshold of channel c (0 to 9)
   * - 0xA0
     - ``REPORTS``
     - RO
     - 0
     - [15:0] reports made
   * - 0xA1
     - ``CAND_DROPPED``
     - RO
     - 0
     - [15:0] candidates dropped by a restart or a late frame
   * - 0xA2
     - ``REPLAY_SKIPPED``
     - RO
     - 0
     - [15:0] reports made without a replay
   * - 0xA3
     - ``SAMPLES_LOST``
     - RO
     - 0
     - [15:0] history bytes not written because of a waiting replay
   * - 0xA4
     - ``REPLAYS``
     - RO
     - 0
     - [15:0] replays completed

Counters wrap. Bits outside a register's fields read 0 and ignore
writes. Unlisted addresses read 0 and ignore writes. A write to a
read-only register, ``LIST_ADDR[e]`` included, is ignored and ends in the
next cycle.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``LIST_MASK[e]`` write while lanes sweep
     - Address, mask and valid flag change together in the slot. A sweep
       sees entry e wholly old or wholly new, never mixed: entries are
       read after the slot in rotation order, so a sweep that passed e
       before the slot used the old entry.
   * - Coefficient write against the filter reading that branch
     - Order free within a frame, as above.
   * - ``BIN_BASE`` write against a frame leaving the FFT
     - The frame uses the old or the new value for all 40 channels.
   * - Report against a replay packet being sent
     - The report waits in the FIFO until the replay packet ends.
   * - Report against a waiting replay at a packet boundary
     - The merger chooses the next packet in the cycle B in which the
       previous packet's last beat enters its output register or the
       skid register behind it: for a report packet, the first cycle in
       which its first beat is presented; for a replay packet, a cycle
       from the first in which beat 31 is presented to the one before
       beat 32 is. A report whose ``report_valid`` cycle is B - 2 or
       earlier goes first. If nothing waits in cycle B, the merger is
       idle and starts the first report or replay that comes; otherwise
       a later report waits for the next boundary.
   * - ``THRESH[c]`` write against a sweep
     - A sweep of channel c compares its best with ``THRESH[c]`` once,
       76 cycles after the channel's sample (75 when the sweep reads
       entries 0 to 63 without the list slot between them). A write is
       used from the cycle after its ``config_ready`` cycle.
   * - ``STATUS`` event against a write that clears its bit
     - The bit stays set.
   * - ``CONTROL.COUNT_OFF`` write against an event that
       ``REPORT_DROPPED``, ``BREAKS`` or ``FRAMES`` counts
     - With w the cycle in which the core domain takes the write, the
       written value decides a frame whose dispatch starts in cycle w or
       later, a break whose first sample reaches the filter in cycle
       w - 1 or later and a drop whose report is valid in cycle w - 2 or
       later, and the value before the write decides the others
       (Counting off). A drop or break sets its ``STATUS``
       bit either way.
   * - ``REPORT_DROPPED`` or ``STATUS`` read against a report drop
     - The read returns the drop if the core domain takes it in the
       cycle in which the drop shows in the registers (under AXI4-Stream
       packets) or later, and else does not.
   * - AHB access against a core reset
     - ERROR if the core domain is in reset when the access reaches it;
       an access accepted before the reset falls ends with ERROR or
       OKAY, and whether a write took effect is free.
   * - History write against a replay read of the same word
     - The byte of the replaying channel is masked; other channels are
       written.
   * - Two reports in one cycle at the merger
     - Cannot occur: the reports of a frame leave in 40 different cycles.
   * - Counter read against an event that it counts
     - A read whose first cycle is Q includes every event up to cycle
       Q-2 and none from cycle Q on. Whether an event of cycle Q-1 is
       included is free. A report counts in its ``report_valid`` cycle, a
       replay in the cycle in which its last byte is taken, a lost
       sample in the cycle of its history write, a frame in the first
       cycle of its dispatch and a break in the cycle after its first
       sample reaches the filter. For a register of the top, Q is the
       cycle in which the core domain takes the read. ``REPORT_DROPPED``
       follows its own row above.
