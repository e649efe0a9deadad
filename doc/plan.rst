Design plan
===========

mandalay-acq is the capture front end of a Bluetooth LE protocol
analyzer. It takes complex samples from a converter at 128 MS/s, splits
them into 64 channels of 2 MHz with a critically sampled polyphase filter
bank, demodulates the 40 BLE channels and searches each of them for a
list of 64 access addresses. A hit is reported on a 64-bit AXI4-Stream
with a timestamp and is followed by a replay of the channel's last 256
frequency samples. The block is built in IHP SG13G2 as two levels: the
partition ``acq_group``, hardened once and placed four times, and the top
``acq_top``. Ports, registers, packet formats and the exact arithmetic are
given in the interface specification; this document gives the structure,
the budgets and the floorplan that follow from them.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock
     - Function
   * - ``u_adc``
     - ``acq_adc_fifo``
     - ``adc_clk``, ``core_clk``
     - converter port register, 16-word asynchronous FIFO, crossed resets
   * - ``u_chan``
     - ``acq_chan``
     - ``core_clk``
     - polyphase filter, 64-point FFT, bin map, staggered dispatch
   * - ``u_group0`` to ``u_group3``
     - ``acq_group``
     - ``core_clk``
     - ten channels each: demodulator, windows, correlators, qualifier,
       history and replay
   * - ``u_merge``
     - ``acq_merge``
     - ``core_clk``
     - timestamps, report FIFO, replay arbitration, AXI4-Stream packets
   * - ``u_regs``
     - ``acq_regs``
     - ``core_clk``
     - register file, partition and coefficient accesses
   * - ``u_ahb``
     - ``acq_ahb``
     - ``ahb_clk``, ``core_clk``
     - AHB-Lite slave and its request handshake

Clocking
--------

``core_clk`` runs at 137.5 MHz (7.2727 ns) and clocks everything but the
converter port, which runs on ``adc_clk`` (64 MHz), and the AHB-Lite
slave, which runs on ``ahb_clk`` (100 MHz). The three clocks are
asynchronous. Data crosses between them at three places only: the
converter FIFO (Gray-coded pointers through two-stage synchronizers, with
the FIFO words qualified by the synchronized pointer), the AHB request
handshake (a request level and its acknowledge through synchronizers,
with address and data held stable while the request is up) and the reset
and status signals that each side carries into the other. Each crossing
is bounded in the constraints by a maximum delay of one period of the
faster clock of the pair (7.27 ns in every pair that involves
``core_clk``), with clock latency ignored, so that no more than one
change of a Gray pointer is in flight at once.

The sign-off mode ``shift`` runs every clock port at the 25 MHz scan
shift clock. Each scan chain stays in one clock domain, so the chains
need no lockup latch.

Grade and corners
-----------------

The fifteen-year grade is built by a script from the installed kit. It
multiplies every cell delay table of the slow and fast Liberty files of
the standard cells and the three SRAMs by 1.05 and caps every
``max_transition`` at 0.8 ns. A check in the script fails when any value
of its output is easier than the kit's. Every corner carries 5% on-chip
variation on cells and nets, early and late. The aged corners divide the
early cell derate by 1.05, so early cell delays stay at the kit's times
0.95.

.. list-table::
   :header-rows: 1

   * - Corner
     - Library
     - Used for
   * - ``slow_1p08V_125C_aged``
     - graded, maximum RC
     - setup sign-off, hold
   * - ``fast_1p32V_m40C``
     - kit, minimum RC
     - hold without the grade
   * - ``fast_1p32V_m40C_aged``
     - graded, minimum RC
     - hold with the grade
   * - ``typ_1p20V_25C``
     - kit
     - power, IR drop, clock slew

The kit's SRAM views have no fast corner at -40 C. The fast corners use
the SRAMs' ``fast_1p32V_m55C`` views, which are faster than a -40 C view
would be and so are conservative for hold.

Timing budget of a cycle
~~~~~~~~~~~~~~~~~~~~~~~~

At the aged slow corner the period of 7.27 ns loses 0.22 ns to setup
uncertainty and about 0.25 ns to the late derate on the clock path and
the capture flop's setup time, which leaves about 6.8 ns from launch to
capture. Cell delays in that window carry the grade and the late OCV
(1.05 x 1.05 = 1.10), so the logic must fit about 6.2 ns of kit delay.
The RTL was written for about 5.6 ns of kit delay per stage, leaving room
for the wire delay and the repair buffers of a 1.8 mm partition.

SRAM read path
~~~~~~~~~~~~~~

The kit's slow view gives a clock-to-output of 5.15 to 5.29 ns for the
64x64 and 256x64 macros and 4.99 to 5.13 ns for the 256x16. With the
grade and the late OCV it becomes 5.7 to 5.8 ns. Setup of the capture
flop (about 0.1 ns), the uncertainty (0.22 ns) and a short wire leave
about 1 ns of the period. Every read port is therefore captured by a
register placed at the macro's pin edge, with no logic between, and the
address and control inputs of each macro come straight from registers.

Channelizer
-----------

One sample enters the filter per cycle at most. The converter delivers
128 MS/s against 137.5 MHz, so a frame of 64 samples arrives every
68.75 cycles on average and the filter has 4.75 idle cycles per frame.
Sample n goes to branch n mod 64. Each branch keeps four samples (8-bit
I and Q each) in one 64-bit word. The word is read from one history SRAM
and the updated word is written to the other two cycles later, and the
two SRAMs swap roles each frame. At a boundary between two frames that
follow back to back, the last writes of frame f would meet the first
reads of frame f+1 on one macro, so the filter pauses its input for two
cycles at each boundary. That uses two of the 4.75 spare cycles and sets
the shortest frame spacing to 66 cycles.

Eight real multipliers (8 by 16 bits) form the four-tap sums of I and Q.
The 64-point FFT is a radix-2^2 single-delay-feedback pipeline (three
stage pairs with feedback delays 32, 16, 8, 4, 2 and 1) with two complex
twiddle multipliers between the pairs. A 16 by 16 multiplication does
not fit one cycle at the aged slow corner, so each twiddle multiplier is
pipelined over several stages. The pipeline advances only with samples,
so a frame's bins leave it while the next frame enters.

Dispatch collects the 40 BLE bins of a frame in a double buffer and
sends them to the partitions staggered: RF channel k leaves in cycle k of
the dispatch, so partition p receives its ten channels in cycles 10p to
10p+9. The forty reports of a frame then reach the merger in forty
different cycles.

Frame spacing
~~~~~~~~~~~~~

Words arrive every 15.625 ns and cross into ``core_clk`` with a
quantization of one core cycle. The spacing of the frames at the filter
is 68.75 cycles on average. The shortest is 66 cycles, set by the
filter's two-cycle pause, and the longest is 70 cycles while the stream
is continuous. A longer spacing, a dropped word or a reset is a stream
break, and the frames that hold samples or filter taps from before the
break are marked with ``sample_restart``.

Partition
---------

The partition serves ten channels on ``core_clk``. The demodulator
computes one channel per cycle with a pipelined CORDIC (two iterations
per cycle) and the phase difference to the channel's previous frame. Each
channel keeps a window of 2 x ``CORR_SYMBOLS`` 3-bit soft values in
flops, behind a clock gate that opens once a frame.

The list SRAM is read in a free-running rotation of 65 cycles: entries 0
to 63 and then one slot for a pending list access. The word is captured
at the macro and broadcast from a second register to the ten lanes. A
lane's sweep is the 64 list words that follow its own window shift, so
the lanes run one cycle apart and each sees every entry once. With the
slot, a sweep spans 64 or 65 cycles, within the shortest frame spacing of
66.

Each lane forms the ``CORR_SYMBOLS`` masked terms of the broadcast entry
against every other sample of its window and sums them in a pipelined
adder tree, one score per cycle. The peak qualifier keeps the sweep's
best score and entry, forms a candidate and confirms it on the next
sweep. A counter started at the sample releases the report exactly
L = 150 cycles after it.

Latency budget
~~~~~~~~~~~~~~

The report of frame f can only leave once the sweep of frame f+1 has
ended. The budget counts from the cycle in which channel c's sample of
frame f is at the port.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Reached
   * - frame spacing to frame f+1, at most
     - 70
     - t+70
   * - demodulator (port register, pre-rotation, five CORDIC stages) and
       window shift
     - 6
     - t+76
   * - sweep, 64 list words and one slot
     - 65
     - t+141
   * - lane copy of the list word, first tree stage, score
     - 3
     - t+144
   * - sweep best and decision
     - 1
     - t+145
   * - confirmation register
     - 1
     - t+146
   * - spare
     - 2
     - t+148
   * - release strobe of the lane
     - 1
     - t+149
   * - report register at the port
     - 1
     - t+150

The list word reaches the lanes from the macro's capture register and
the broadcast register, both of which run ahead of the sweep, so they add
nothing to the sum. L is fixed at 150, the longest that the specification allows. The two
spare cycles absorb a frame that comes up to two cycles late, but the
rule that a candidate is dropped when frame f+1 comes more than 70 cycles
after frame f makes the outcome independent of the pipeline depth.
Because the ten samples of a frame arrive in ten consecutive cycles, the
ten reports of a frame leave in ten different cycles, and the report
port needs no backpressure.

History and replay
~~~~~~~~~~~~~~~~~~

The ten 8-bit frequency samples of a frame are written as one 80-bit word
into a ring of 256 entries (channels 0 to 7 in the 256x64 SRAM, 8 and 9
in the 256x16). The word is written 40 cycles after the frame's first
sample. A report of frame f leaves at least 150 cycles after frame f and,
with spacings of 66 to 70, frame f+1's word is written at most 110
cycles after frame f and frame f+2's at least 172 cycles after it, later
than the last report of frame f (159 cycles). Every replay therefore ends
with the sample of frame f+1, whichever channel it is for.

The ring leaves no lead over the writer. A replay that waits would lose
its oldest samples, so each history write leaves unwritten the byte of
every channel whose replay has not yet taken that word. The channel's new
sample is lost instead, which is counted and flagged in the channel's
next replay.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Instance
     - Macro
     - Size (um)
     - Use
   * - top
     - ``u_chan.u_hist0``, ``u_chan.u_hist1``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.48 x 64.36
     - filter history, alternate frames
   * - top
     - ``u_chan.u_coef``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.48 x 64.36
     - filter coefficients
   * - partition
     - ``u_list``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.48 x 64.36
     - address list and masks
   * - partition
     - ``u_hist_lo``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - history, channels 0 to 7
   * - partition
     - ``u_hist_hi``
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - 236.8 x 118.78
     - history, channels 8 and 9

That is three SRAMs at the top and twelve in the four partitions. Each
stands behind a wrapper that ties the BIST inputs inactive and ``A_DLY``
high.

Floorplan
---------

Partition
~~~~~~~~~

The partition is about twice as wide as it is tall. The list SRAM sits
at the north edge in the middle, with its pins facing south, and its read
and broadcast registers below it next to the north configuration pins.
The two history SRAMs sit along the south edge with their pins facing
north. The demodulator is placed at the west edge beside the sample pins,
the ten lanes fill the middle from west to east, and the report, replay
and history logic sits at the east edge beside their pins. Signals use
Metal1 to Metal5.

Utilization is the area of standard cells and macros over the core area
on the final layout, fill excluded, and must be 48%. The clock tree,
scan and repair add 15 to 20% to the placed cell area on this kit, so the
core is sized from the placed cell area of the first placement with that
growth included. The macro area is 50,490 + 93,180 + 28,127 =
171,797 um2.

At ``CORR_SYMBOLS`` = 32 the first placement has 534,125 um2 of cells,
and the clock tree, repair and the edge diodes were measured to add 4%.
The core area is then (534,125 x 1.04 + 171,797) / 0.48 = 1,515,000
um2. At 2:1, with an odd number of rows so that the clock pin at the
middle of the west edge falls in the middle of a row, the core is
1735.20 x 873.18 um (3615 sites by 231 rows of 3.78 um). A margin of
9.60 um at the sides and 7.56 um at the top and bottom gives a die of
1754.40 x 888.30 um.

Top
~~~

The top is near square (aspect ratio at most 1.25). The four partitions
stand in one column in the middle, unrotated, with plain channels of
29.82 um between them that hold no cells. The channelizer fills a west
strip of 899.52 um, and the merger an east strip of 351.36 um beside the
AXI4-Stream pins. The die is 3024.48 x 3749.76 um.

The three channelizer SRAMs stand end to end along the west edge of the
core from its south corner (``u_hist0``, ``u_coef``, ``u_hist1``), each
turned R90 so that its pin edge faces east, towards the filter that reads
and writes it. No macro stands between an SRAM and its logic, and
``u_coef`` is in the middle because every filter product takes a
coefficient and a history sample. The stack takes 2,433 um of the west
edge, and the converter pins use the 1,272 um above it. Each read port is
captured by a flop in a band of rows 20 to 58 um east of the pin edge.
The band is cut into six pieces along the edge, each holding the flops of
the pins beside it, so that no capture flop stands more than 300 um from
its pin (an SRAM output drives at most 64 fF). The bands are fenced at
placement only, and the clock tree's buffers may stand in them.

The register file sits on the east side of the west strip, centred
between the channels of ``u_group3`` and ``u_group0``, so that its
configuration bus reaches every channel within 1.4 mm. It keeps its own
copy of the timestamp counter and counts dropped reports from a single
registered pulse of the merger, so that one data wire crosses from the
east strip to the west strip.

Wires between the strips take a corridor of 62 um above the column,
which is a strip of rows fenced for the repeaters of those wires. After
the first placement every net with pins in both strips gets a chain of
``sg13g2_buf_8`` from the corridor's end on its driver's side to the end
on the far side, at most 450 um apart and fixed once legal, and its loads
in the far strip move to the end of the chain. These are the drop pulse, the core
reset and scan enable trees, and the 24 scan links from a partition's
east edge to the next partition's west edge. Samples leave the west
strip straight into each partition's west edge, reports leave each east
edge into the merger, and the configuration bus runs along each channel
to the partitions' north edges. Signals use Metal1 to TopMetal1.

During the first global placement every cell of the top is fenced to the
strip of its nearest unit, found through nets of at most 24 pins from
the units' registers, the partitions' pins and the ports. The fences go
after that placement together with the buffers that timing-driven
placement added, so that repair buffers each strip's part of a net anew.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The partition's grid is Metal5 (horizontal) and TopMetal1 (vertical)
straps, with Metal5 straps crossing the SRAMs' Metal4 supply pins, and
its supply pins on TopMetal1. The TopMetal1 straps are 2.20 um wide,
and each net has one every 37.8 um, so that no rail carries its current
more than 18.9 um to a via stack. The Metal5 straps are 1.20 um wide and
run inside the rows, clear of the rails, because a strap over a rail
blocks that rail's via stack. VDD and VSS straps alternate every 37.8
um, and the clock trunk enters between a VDD and a VSS strap. The top's
grid is TopMetal2, strapped down to the partitions' TopMetal1 pins and,
in the strips, to Metal5 and TopMetal1 straps like the partition's.

The channelizer SRAMs are turned R90, so their Metal4 supply bars (68 of
VDD, 64 of VDDARRAY and 68 of VSS per macro, 2.81 um wide) run east-west,
parallel to the Metal5 straps. Each SRAM therefore has a grid of its own:
TopMetal1 straps 3.00 um wide, upright, every 10 um and alternating VDD
and VSS, cover both the array band along the macro's west side and the
periphery band along its pin edge. Each strap drops a stacked via onto
every bar of its net that it crosses, and the TopMetal2 straps take the
TopMetal1 straps up to the top's grid. The floorplan check counts the vias
on every supply bar of every SRAM and fails on a bar without one.

The static drops of the two levels add, so the 3% of the specification
is shared as 1.5% per rail at each level.

Clock trees
~~~~~~~~~~~

Clock nets above the last buffer level run on Metal4 (vertical) and
Metal5 (horizontal) at 0.40 um, twice the minimum width of 0.20 um. At
the top, the ``core_clk`` trunk runs down the west strip on Metal4 and
branches on Metal5 to each partition's clock pin, which is on Metal5 at
the middle of the partition's west edge. The east strip's clock is a
branch of its own: a chain of eight ``sg13g2_buf_16``, at most 300 um
apart on the corridor's rows, starts at the corridor's west end and
drives every clock pin of the east strip, and the tree builder builds
the trees below both ends in the clock tree stage. No clock net crosses
a channel, since a channel has no rows for a buffer over its 1.75 mm.
The clock enters through a root buffer in the row under the clock pin,
with its input under the pin's track, so that the trunk leaves the pin
in a straight drop. In the partition the trunk continues from that pin between the
Metal5 power straps. A project script reports the trunk wire of each
level by layer and width and fails where any trunk wire lies on another
layer or is narrower. A trunk net is a clock net whose loads are all
buffers, inverters or diodes, so a net into a clock gate ends a branch
and the tree behind the gate has a trunk of its own. The way into a
buffer's pin (a segment of at most one row that ends on the cell) and
steps shorter than the layer's width are listed by the report but not
judged. The Liberty fanout limit of 8 binds the tree, and
the clock slew limit is 0.4 ns at every pin of the tree.

Scan
----

Scan flops replace every flop after the floorplan and are stitched by
location after a first placement. The partition has 8 chains. At the
top, chain i of chains 0 to 7 (``core_clk``) runs through a share of the
west strip's core flops, then through chain i of each of the four
partitions in turn, and ends in a share of the east strip's flops, so
that its output leaves on the south edge under the east strip. Chain 8
holds the ``adc_clk`` flops and chain 9 the ``ahb_clk`` flops. Within a
chain the flops follow one clock gate after another, each gate's flops
in rows from south to north, because a link between flops under
different gates shares only the top of the tree and needs hold cells. No chain
ends on a synchronizer's first stage. Clock gates are
``sg13g2_slgcp_1`` behind a wrapper, with the test enable tied to
``scan_en``.

Sizing
------

A cell count is the number of standard-cell instances in a level's
netlist. Fill and decap cells are left out (the design has no tap
cells), tie cells and antenna diodes are counted, and SRAMs and partition
instances are not cells. A routed count is taken on the final layout and
is the figure that the sign-off command reports as placed cells and that
the flow writes at each stage. From release 1.2 it includes the spare
cells, which every record also gives apart. A synthesized count is taken
on the synthesized netlist, before scan, tie cells, spare cells, the
clock tree and repair.
The count of the whole design adds the top's own cells to those of four
partitions. The all-levels figure of the sign-off command is another
quantity (the synthesized cells of every level without buffers and tie
cells, 121,458 for this design) and is not used here.

The requirements estimated 16,000 cells per partition and 17,000 for the
top's own logic, about 81,000 in all. The design with the full function
of the specification and ``CORR_SYMBOLS`` = 32 has the counts below,
taken on the synthesized netlists and the final layouts of commit
``9089e0c``, and these are the planned sizes. Nothing was removed from
the function and nothing was added to reach a figure. The counts of each
run are in the run table.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimated
     - Synthesized
     - Flops
     - Routed
   * - ``acq_group``
     - 16,000
     - 22,040
     - 5,612
     - 27,585
   * - ``acq_top``, own logic
     - 17,000
     - 37,454
     - 8,804
     - 48,042
   * - design, top and four partitions
     - 81,000
     - 125,614
     - 31,252
     - 158,382

Estimate from the function
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each unit is estimated from its registers and its arithmetic. The kit's
library has no enable flop, no full adder and no multiplexing flop other
than the scan flop, so the estimate uses the following costs in cells.

- A register bit is one flop. A bit that holds its value or selects
  between two sources adds a 2:1 multiplexer of 2 cells.
- An adder or subtractor costs 4 cells per bit, an add-or-subtract 5, a
  counter or a negation 3, a comparison 2 and a comparison with a
  constant 1.
- A sum of many terms is a carry-save tree with one full adder (4 cells)
  for each input bit beyond the result width, closed by an adder of the
  result width.
- A signed n x 8 multiplier uses radix-4 Booth recoding, five rows of
  n + 1 bits at 2 cells per bit, compressed and closed as above (510
  cells for 16 x 8).
- An N-way read multiplexer costs 0.65 N cells per bit.

The synthesized count of each unit comes from a synthesis of the same RTL
that keeps every module as a level of hierarchy, the partition's at
commit ``e59f9eb`` (its RTL has not changed since) and the top's at
commit ``9089e0c``. Its totals, 22,185 and 37,681 cells, are 0.7% and
0.6% above the flat netlists from which the layouts were built. S stands
for ``CORR_SYMBOLS``.

.. list-table:: ``acq_group``
   :header-rows: 1

   * - Unit
     - Function
     - Flops
     - Estimate
     - Synthesized
   * - windows
     - 10 x (2S - 1) x 3 bits, clock-gated, fill counters
     - 1,960
     - 2,300
     - 2,247
   * - correlators
     - 10 x (64-bit word copy, S masked terms, four trees of up to 10
       terms into 6 bits, one of 4 terms into 8 bits)
     - 1,260
     - 7,340
     - 8,180
   * - peak qualifiers
     - 10 x (best, previous and candidate score and entry, eight 8-bit
       comparisons, release counter)
     - 820
     - 4,020
     - 3,936
   * - sweep counters
     - 10 x 7-bit counter
     - 70
     - 530
     - 415
   * - demodulator
     - CORDIC of 8 vectoring steps on 14-bit x and y and a 12-bit angle,
       4 registered stages, 10 previous phases
     - 315
     - 2,550
     - 2,272
   * - list read and broadcast
     - 64-bit capture and broadcast registers, 64 valid flags, rotation
     - 235
     - 590
     - 589
   * - configuration
     - five 16-bit counters, 10 thresholds, list staging, read
       multiplexer
     - 276
     - 1,210
     - 1,186
   * - history
     - 80-bit frame word, 10 lost addresses with their comparisons
     - 210
     - 870
     - 952
   * - replay
     - queue of 9 x 21 bits, 9-byte buffer, 80-bit read capture,
       address and byte counters
     - 421
     - 1,950
     - 1,754
   * - report port
     - OR of 10 lanes, report register and number
     - 43
     - 250
     - 253
   * - reset, SRAM wrappers, fanout buffers
     - 
     - 2
     - 2
     - 401
   * - total
     - 
     - 5,612
     - 21,610
     - 22,185

.. list-table:: ``acq_top``, own logic
   :header-rows: 1

   * - Unit
     - Function
     - Flops
     - Estimate
     - Synthesized
   * - converter FIFO
     - 16 x 33-bit store with write enables, 16-way read, Gray
       pointers, drop count, synchronizers
     - 693
     - 2,270
     - 2,231
   * - sample input
     - word split, branch counter, break marking
     - 41
     - 210
     - 323
   * - polyphase filter
     - 8 products of 16 x 8 bits, two four-term sums into 26 bits,
       160 bits of SRAM read capture
     - 620
     - 5,810
     - 5,597
   * - FFT delay lines
     - 63 words of 32 bits, clocked by samples
     - 2,016
     - 2,016
     - 2,016
   * - FFT butterflies and control
     - 6 butterflies of four 18-bit adders with 32-bit output
       registers, rotation in three, position counters, twiddle
       tables, output rounding
     - 265
     - 3,920
     - 3,442
   * - twiddle multipliers
     - 2 x (two 17 x 8 and four 16 x 8 products, four 26-bit digit sums,
       two 34-bit sums)
     - 758
     - 8,940
     - 8,669
   * - bin map and dispatch
     - 40 slots of 24 bits, 4 lane registers of 240 bits with load
       multiplexers, 44 clock gates
     - 1,952
     - 4,140
     - 4,335
   * - merger
     - report FIFO of 16 x 93 bits with 16-way read, 64-bit time
       counter, replay assembly, beat, output and skid registers
     - 2,020
     - 7,410
     - 8,712
   * - register file
     - local registers, copy of the 64-bit time counter, 16-bit and
       32-bit event counters with the drop count, request registers,
       read multiplexer
     - 292
     - 1,360
     - 1,373
   * - AHB-Lite slave
     - held address, data and answer, handshake
     - 179
     - 560
     - 604
   * - resets, SRAM wrappers, fanout buffers
     - 
     - 6
     - 6
     - 379
   * - total
     - 
     - 8,842
     - 36,640
     - 37,681

The estimate of every unit of more than 1,000 cells lies within 15% of
its synthesized count. The merger is the furthest above its estimate,
because each write enable and read select of the report FIFO drives 93
bits, and synthesis buffers them (885 buffers in the unit). The register
file's copy of the time counter and the drop count, which moved there
from the merger (80 flops in all), add 236 cells to it. The Flops column
gives the registers of the estimate, which count 38 more in the twiddle
multipliers and the butterflies than synthesis keeps. The synthesized
counts also hold buffers and inverters that synthesis adds for fanout at
each level's own glue (the last rows), and layout replaces most of them.

The counts follow from storage held in flops and from arithmetic that
runs at one sample a cycle. In the partition the ten windows hold 1,960
bits and the correlators form 320 masked terms every cycle, which
together with the qualifiers take 14,363 of the 22,185 cells. At the top
the FFT delay lines (2,016 bits), the dispatch buffers (1,920 bits, half
of them behind load multiplexers), the report FIFO (1,488 bits) and the
converter FIFO (528 bits) are registers, and the twiddle multipliers and
the filter take 14,266 cells. Each symbol of ``CORR_SYMBOLS``
adds 6 window bits and one term to each lane, 60 flops and about 220
cells by the estimate. Synthesis at 40 and 32 symbols measured 60 flops
and 278 cells a symbol (24,267 and 22,040 cells), and the first
placements 303 cells (27,691 and 25,266). ``CORR_SYMBOLS`` is 32, the
lowest accepted value, which brings the partition nearest its estimate.

Growth from synthesis to the routed layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The added cells are counted in the final layouts of commit ``9089e0c``
against their synthesized netlists, by the names that each step gives
its cells and by their masters. A buffer of repair is charged to the
scan enable or to a constant net when the port or tie cell at the head
of its chain is one. Scan replacement swaps each flop for its scan twin
in place and adds no cell. A cell keeps the cause of the step that added
it when a later step resizes it, so 119 cells at the top (86 of them
port buffers) and 13 in the partition are delay cells outside the hold
row.

.. list-table::
   :header-rows: 1

   * - Cause
     - ``acq_group``
     - ``acq_top``
   * - synthesized
     - 22,040
     - 37,454
   * - synthesized buffers and inverters removed
     - -643
     - -1,982
   * - synthesized gates rebuilt by repair (removed, added)
     - -108, +103
     - -148, +240
   * - synthesized tie cells replaced
     - -2
     - -2
   * - clock tree buffers
     - +883
     - +1,495
   * - hold buffers and delay cells
     - +1,092
     - +1,137
   * - setup, slew and fanout repair on logic nets
     - +1,622
     - +5,182
   * - scan enable distribution
     - +1,136
     - +1,647
   * - corridor repeaters
     - 
     - +135
   * - tie cells
     - +1,103
     - +1,759
   * - buffers on constant nets
     - 0
     - 0
   * - port buffers
     - +179
     - +199
   * - antenna diodes
     - +180
     - +926
   * - routed
     - 27,585
     - 48,042
   * - growth
     - 25.2%
     - 28.3%

The clock tree of the top serves 8,094 ``core_clk`` sinks (registers,
SRAM clock pins and partition clock pins, some behind the 45 clock
gates) with 1,383 buffers. Up to 12 buffers stand between the port and a
register of the west strip, and 15 before a register of the merger at
the end of the east strip's branch. The converter and AHB clocks take 94
and 18 buffers. The partition's tree serves 5,615 sinks with 883 buffers,
at most 6 deep. The scan enable reaches every flop and clock gate of a
level (5,622 pins in the partition, and 8,849 at the top besides the
partitions' pins) through trees of 1,136 and 1,647 buffers and, at the
top, 5 corridor repeaters. The other corridor repeaters carry the 24
scan links between the partitions (120), the core reset and the drop
pulse (5 each).

Every flop without a reset has its reset pin held high, and no buffer
stands on a constant net at either level. The partition's ECO holds its
4,318 such pins with 711 tie cells of at most 8 loads. At the top,
placement gives every constant pin a tie cell beside it, which repair
then shares between pins close together, so that 1,179 tie cells of at
most 8 loads hold the 8,136 reset pins and a few data pins. Every tied
SRAM pin has a tie cell of its own (392 in the partition, 580 at the
top).

The top's 5,182 repair buffers stand behind 1,903 drivers, and 1,436 of
them are in trees of ten or more buffers behind one driver. The largest
are the core reset behind the test bypass (198 buffers to 559 reset pins
and the four partitions) and the dispatch load select and its complement
(146 and 140 buffers, each to 861 multiplexer inputs).

Hold buffers
~~~~~~~~~~~~

Hold repair runs at the slow and both fast corners with a margin of
0.10 ns beside the 0.05 ns hold uncertainty. In the final layouts of
commit ``9089e0c`` it added 1,137 cells at the top (1,049 buffers and 88
delay cells) and 1,092 in the partition (745 buffers and 347 delay
cells), 11% and 20% of each level's growth. The layouts before them,
the top at commit ``e9f7ffd`` and the partition at commit ``e59f9eb``,
had 4,461 and 1,349. Each hold cell is charged in equal shares to the
endpoints that its chain of buffers reaches. A scan link is classed by
the clock gate and the leaf buffer that drive the clock pins of its two
flops.

.. list-table:: Hold cells by endpoint, final layouts of commit ``9089e0c``
   :header-rows: 1

   * - Endpoint
     - ``acq_group``
     - ``acq_top``
   * - scan links between leaves of one clock gate
     - 374
     - 262
   * - scan links across clock gates
     - 1
     - 13
   * - scan inputs and scan enable from ports
     - 3
     - 2
   * - functional paths into registers
     - 108
     - 635
   * - SRAM inputs
     - 504
     - 186
   * - output ports
     - 40
     - 24
   * - gates
     - 62
     - 15
   * - total
     - 1,092
     - 1,137

.. list-table:: Hold cells of the top by capturing unit, final layout of commit ``9089e0c``
   :header-rows: 1

   * - Capturing unit
     - Scan shift paths
     - Functional paths
     - SRAM inputs
   * - dispatch
     - 16
     - 494
     - 
   * - FFT
     - 100
     - 99
     - 
   * - merger
     - 106
     - 1
     - 
   * - filter
     - 30
     - 29
     - 
   * - SRAM macros
     - 
     - 
     - 186
   * - other units
     - 25
     - 12
     - 
   * - output ports and gates
     - 
     - 39
     - 
   * - total
     - 277
     - 674
     - 186

In the partition the SRAM inputs take 504 hold cells (324 on the history
writes, 157 on the list writes from the configuration registers and 23
from the list read), and the lanes' flops 323, most of them on scan
links.

Two changes of the layouts removed most of the earlier hold cells. The
chains now follow one clock gate after another (Scan). At the top 45 of
the 8,804 links join flops under different gates, against 2,065 before,
and they carry 13 hold cells instead of 2,658. In the partition 10 links
cross a gate (1,604 before), with one hold cell (746 before). The links
within one leaf went from 1,338 to 5,037 at the top and carry none. The
links between leaves of one gate still carry 262 hold cells at the top
(334 before), most of them in the merger and the FFT, and 374 in the
partition.

The east strip's clock is now a branch of its own (Clock trees), which
the tree builder balances with the rest. In the layout of commit
``e9f7ffd`` the median early clock arrival at the merger's registers was
0.47 ns after that of the west strip's registers at the aged slow corner
and 0.40 ns after it at the aged fast corner. In the layout of commit
``9089e0c`` the medians differ by 0.054 and 0.002 ns (table below), and
the late arrivals by 0.043 and 0.012 ns. The hold cells into the merger
fell from 417 to 107, all but one of them on scan links inside it, and
none is left on the report paths from the partitions (113 before).

Of the functional hold cells that remain, 479 stand on the dispatch's
loads from the slot registers into the lane registers, each a path from
the subtree of one clock gate into that of another. At the aged fast
corner the two clocks of such a path arrive within 0.04 ns of each other
when both are taken early (median 0.02 ns), but the capture clock taken
late comes 0.21 ns (median) after the launch clock taken early, and hold
is checked between those two.

The partitions' clock latency is not a cause. At the slew of their clock
pins (about 0.10 ns at the aged slow corner and 0.07 ns at the aged fast
corner), their timing views give an internal latency of 1.05 ns early
and 1.25 ns late at the aged slow corner, and 0.47 and 0.59 ns at the
aged fast corner. The tree balances the top's registers against it.

.. list-table:: Early clock arrival at the registers (ns), final top of commit ``9089e0c``
   :header-rows: 1

   * - Corner
     - Partition clock pins
     - Earliest partition register, by the views
     - West strip registers, 10th percentile, median, 90th percentile
     - East strip registers, 10th percentile, median, 90th percentile
     - East minus west, median
   * - ``slow_1p08V_125C_aged``
     - 0.99 to 1.00
     - 2.04 to 2.05
     - 2.02, 2.05, 2.11
     - 2.09, 2.11, 2.12
     - +0.054
   * - ``fast_1p32V_m40C_aged``
     - 0.50 to 0.51
     - 0.97 to 0.98
     - 0.96, 0.97, 0.99
     - 0.96, 0.97, 0.98
     - -0.002

No hold cell stands on a path into a partition, whose worst hold slack is
0.27 ns at the aged fast corner, and the report paths from the
partitions into the merger have 0.23 ns. The timing figures of this
section were taken on the final top with its parasitics, the partitions'
timing views and the layout's constraints, which leave ``scan_en`` free
so that shift and functional paths are timed together.

RTL freeze
----------

The RTL was frozen at commit ``e59f9eb``, after the first pass of both
levels through routing and sign-off. A later RTL change needs a reason
from a sign-off report, a review or a failing test, and its commit names
that reason. One change followed: sign-off's electrical report on the
first top layout found slew up to 2.06 ns on the time and drop counts
that the register file read from the merger across the partition column,
so the register file now keeps its own timestamp copy and counts drops
from one registered pulse (commit ``0605458``). The partition's RTL is
unchanged since the freeze.

The outlines that the final layouts give are the following, for the
limits:

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Die area
     - Basis
   * - ``acq_group``
     - 1754.40 x 888.30
     - 1.558 mm2
     - 48.36% utilization on the final layout
   * - ``acq_top``
     - 3024.48 x 3749.76
     - 11.341 mm2
     - aspect 1.240 with channels of 29.82 um

Release 1.2
-----------

Release 1.2 is an all-layer revision of both levels. It carries the
function of release 1.1 in the RTL, readies both levels for later
changes in the metal layers alone with spare cells and decap, and keeps
the dies, cores, pins, supply pins and grids of release 1.0.1, so that
the abstracts that chip integration holds stay valid. Both levels are
synthesized, laid out and signed off from the RTL, as in release 1.0.1.

Function
~~~~~~~~

The RTL holds ``CONTROL.REPLAY_OFF`` as the interface specification
gives it (Replays off), with the merger as release 1.1 built it. Release
1.1 made that change as an ECO on the routed top, and its report budget
forced the merger's structure, which the RTL keeps:

- The round robin is a one-hot pick. The partition first in turn comes
  from ``last_group`` alone, so no partition output reaches the
  rotation.
- The replay header's fields are read from the served partition's pins
  under ``replay_select``, in place of the 15 header registers of
  release 1.0.1. A partition holds ``replay_channel``, ``replay_number``
  and ``replay_lost`` constant from the first to the last byte of a
  replay, and the header leaves before the replay's seventeenth byte is
  taken.
- A decision leaves its queue from a register in the cycle after its
  replay's last byte was taken. A partition offers its next replay 11
  cycles after the cycle in which that byte was taken at the earliest.
- ``replay_ready`` is formed from a start term and a collecting term.

The two partition behaviours that the merger relies on are checked on
the partition's ports by one checker: in the partition testbench, which
sign-off runs on the RTL and the netlists, and at the top by a project
script that binds it into all four partition instances for every run of
the top testbench on the RTL (the sign-off command refuses a top
testbench that reaches inside the design). ``ID`` reads 0x4D410102. The
partition's RTL is unchanged.

Partition budgets at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each partition pin group has a budget (Port timing budgets in the
integration notes), and the top must leave at least 0.5 ns of each on
its final layout. In release 1.0.1 the top's repair timed the
partition pins with the partitions' own timing views, which have more
than a nanosecond of slack on these paths. Repair then left the
configuration bus on chains of ``sg13g2_buf_2`` inserted for slew, and
the configuration and readback groups kept only 0.34 ns of room each
in the release run of 1.0.1. In release 1.2 the top's placement, tree, routing and ECO stages
time every budgeted pin at its budget at the slow corner: an output is
seen driven as late as its budget allows (a cell arc from the
partition's clock pin, divided by the late derate that scales it), and
an input must arrive by its budget (a setup arc to the clock pin). Both
count from the partition's mean register insertion in its clock report
and keep 0.6 ns, which is the 0.5 ns of the boundary budget check and
0.1 ns for the difference between the flow's extraction and sign-off's.
The partition's budgets are unchanged.

Outlines, pins and grids
~~~~~~~~~~~~~~~~~~~~~~~~

Both levels keep the die, core, rows, power grids and supply pins of
release 1.0.1, whose scripts are unchanged. The pin placer chooses
positions from the netlist, and for the top's new merger it moved most of
the top's pins. Both floorplans therefore place every signal pin on the
layer and rectangle that release 1.0.1's abstract gives it. That abstract
is kept in the repository for each level, and ``make abstracts-compare``
compares the abstract of each final layout with it: class, size, every
pin with its direction, use and shapes, the supply pins and the
obstructions must be equal, and the antenna figures of the pins, which
follow the new wiring, are listed only. The partition's pin budgets are
those of release 1.0.1.

Spare cells
~~~~~~~~~~~

Both levels carry clusters of unused cells, placed and routed with the
design, so that a later logic change can be made in the metal layers
alone. Every input of a spare cell sits on a tie cell of its own cluster
and every output is left open, except the flops' clock pins, which are on
leaves of the clock tree. Logic clusters stand over the logic of both
levels, and the top has small clusters in its north corridor as well.

Mix
^^^

A logic cluster holds 18 cells, the same at both levels.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Pins
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - D, SCD and SCE tied low, RESET_B tied high, CLK on a clock net,
       Q open
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - inputs tied low, output open
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``,
       ``sg13g2_xor2_1``
     - 1 each
     - inputs tied low, output open
   * - ``sg13g2_inv_1``
     - 2
     - input tied low, output open
   * - ``sg13g2_buf_8``
     - 1
     - input tied low, output open
   * - ``sg13g2_tielo``
     - 4
     - drives 7 of the cluster's 28 tie-low pins
   * - ``sg13g2_tiehi``
     - 1
     - drives the two RESET_B pins

The NAND and NOR gates and the inverters give the basic functions of two
inputs. The and-or gates add or remove a term of a condition in one cell,
a common correction of control logic. The multiplexer selects a
default or a bypass, and the exclusive OR inverts a signal under control,
as a polarity or parity fix needs. The flops add a pipeline stage or a
state bit. They are the design's scan flop type, so that a new register
resets and times like its neighbours. The buffer drives a long wire (see
below). Each tie net drives at most 8 pins, the Liberty fanout limit.

Before the clock tree is built, a cluster's first spare flop joins the
clock of the nearest register, and its second flop the clock of the
nearest register of another domain within D_MAX, or else the first
flop's. Where a register still has no spare flop of its own clock within
D_MAX less 100 um, the second flop of the nearest cluster whose flops
share a clock takes that clock, or a cluster is added beside the
register. Each flop's CLK joins the net of the nearest register of its
clock that the clock port reaches without a clock gate. The tree builder
then gives it a leaf like any other register, and a new register needs
no clock wire of its own. At the top this puts 85 spare flops on
``core_clk``, 9 on ``adc_clk`` and 12 on ``ahb_clk``. The flops
are added after the scan chains are stitched and are on no chain. Their
reset is held inactive and their data input low.

The spare gates and tie cells and the tie nets are marked dont_touch, so
that no repair sizes, buffers or removes them. The flops are not marked,
because the tree builder passes over a dont_touch sink. The flow's repairs
leave them as they are, since they lie on no timed path.

A corridor cluster holds 7 cells: two ``sg13g2_buf_8``, two
``sg13g2_inv_2``, one ``sg13g2_nand2_1``, one ``sg13g2_nor2_1`` and one
``sg13g2_tielo`` for their 8 inputs. It serves a change on a wire between
the strips (a new repeater, an inversion or a gated copy) without a detour
out of the corridor. One cluster stands halfway between each pair of
repeater stops, on the fourth row of the corridor, and is fixed there
like the repeaters.

Placement
^^^^^^^^^

The clusters are inserted after the first global placement and the scan
chains, and are legalized with the rest of the design. They follow the
registers of the logic units, found by their hierarchical names:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Region
     - Units
   * - partition
     - demodulator (``u_demod``), the ten lanes (``u_lane0`` to
       ``u_lane9``), report and replay (``u_report``, ``u_replay``,
       ``u_history``)
   * - top, west strip
     - channelizer (``u_chan``), register file (``u_regs``), converter
       FIFO (``u_adc``), AHB slave (``u_ahb``)
   * - top, east strip
     - merger (``u_merge``)

The box of each region's placed cells is cut into diamonds (squares turned
by 45 degrees) whose every point lies within the pitch of the centre in
Manhattan distance, 225 um in the partition and 300 um at the top. A
diamond covers twice the area of a square of the same reach. Each diamond
that holds at least 10 of those cells gets a cluster at its centre, which
moves into the box where it falls outside. The cluster then moves to the
nearest place where its four rows fit in free rows. No cluster stands
under an SRAM or in its halo, in a placement blockage (the partition
channels), over the partition column or in the corridor. A cluster that
falls into the register file's fence joins that group, and the fences of
the SRAM read flops keep clusters out. The top's pitch is D_MAX less the
margin below. The partition's is smaller, so that its spares stay above 1%
of its cells.

The diamonds leave out cells away from the units' registers, and repair
and the clock tree add cells after the insertion. The insertion therefore
also covers the ports, beside which the port buffers will stand, and points
every 100 um along both L-shaped paths from the driver of each net of up
to 8 loads to each of its loads, wherever a cell can stand, since repair
buffers a long wire along its route. While any cell or point lies farther
than D_MAX less 100 um from every logic cluster, the farthest gets a
cluster at the free place nearest to it. The 100 um are left for
legalization and for the cells that later stages add elsewhere. In the
partition this adds two clusters along the north edge, at the list write
pins and in the north-east corner. At the top it adds 23: 14 in the east
strip, which carries the wires from the partitions to the merger over its
whole height, 6 in the west strip north of the units' registers, where the
AHB and clock wires come in from the north edge, and 3 along the south
edge at the scan ports, and the clock domains one more beside the
converter FIFO. The placement stage fails when a cell of the
legalized placement is out of reach by the rule below.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Level
     - Logic clusters
     - Corridor clusters
     - Spare cells
     - Other cells of the final layout
     - Spare share
   * - ``acq_group``
     - 21
     - 0
     - 378
     - 27,708
     - 1.36%
   * - ``acq_top``
     - 53
     - 4
     - 982
     - 49,253
     - 1.99%

The share is counted against the final layout's cells other than spares,
fill and decap, and must lie between 1% and 2%. It is not held on the
placed layout, to which the clock tree, the port buffers and repair still
add 10% to 15% more cells.

Reach and D_MAX
^^^^^^^^^^^^^^^

A metal-only change takes an existing signal to a spare gate and the
gate's output back to a load, both on new wires from the cluster. The
source is an existing cell, often a weak one, which drives the new wire on
top of its own load. The spare gate drives the whole return wire, since no
new cell stands near the load. D_MAX is therefore set by the weakest
drivers on both sides, with the data slew limit of 0.8 ns at the graded
slow corner and the flow's wire estimate (2.07 ohm/um and 0.173 fF/um).

A change takes its signal from a flop output, a buffer or an inverter,
whichever of them carries it nearest the cluster. About 39% of the signal
nets of each level are driven by single-stage x1 gates (``a22oi_1``,
``o21ai_1``, ``nor2_1``, ``xnor2_1`` and the like), and with their own
loads these reach only 130 to 250 um further, so a change does not tap
such a net beyond that reach. The weakest source that a change taps is
then the design's scan flop, ``sg13g2_sdfrbpq_1``. Of its 5,477 output nets in the partition, the median
has 3 loads (one of them the next flop's scan input) over 37 um of
half-perimeter, and the 90th percentiles are 5 loads and 91 um. With its
median net and a new wire to one spare input the flop reaches 615 um, and
with 5 loads over 81 um it reaches 525 um. On the return side, the table gives the
length of straight wire to one buffer input that each spare gate drives
within the limit, with an input slew of 0.15 ns and with the 0.55 ns that
the median flop gives it from 400 um away. Liberty's tables with the same
wire give the first column within 5%.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Driver
     - Reach, 0.15 ns input (um)
     - Reach, flop 400 um away (um)
   * - ``sg13g2_o21ai_1``
     - 275
     - 280
   * - ``sg13g2_a21oi_1``
     - 325
     - 330
   * - ``sg13g2_nor2_1``
     - 330
     - 330
   * - ``sg13g2_xor2_1``
     - 300
     - 300
   * - ``sg13g2_nand2_1``
     - 460
     - 445
   * - ``sg13g2_inv_1``
     - 695
     -
   * - ``sg13g2_buf_8``
     - 1,670
     -

The first column drives every input of the gate from the signal and the
second one input, so the and-or gates reach a little farther in the
second.

The NAND gate is the cluster's general gate, which with the inverters
forms any function of two inputs. With the source and the load both d
from the cluster, the median flop gives the gate 0.60 ns and the gate gives
the load 0.80 ns at d = 440 um (430 um from the flop with 5 loads), so 440 um
is the longest such change within the limit. The flop is not the limit
there. The NOR, XOR and and-or gates reach 280 to 330 um, and a change
that needs one of them farther drives the cluster's ``sg13g2_buf_8``
beside it. A cluster has one buffer, so a change with two such gates
driving far loads takes a second cluster. Through a NOR gate and the buffer, a load
400 um from the cluster sees 0.09 ns of slew, 0.50 ns after the gate's
input. D_MAX is the NAND gate's reach less 10% for routing detours:

   D_MAX = 400 um

At 400 um the spare input sees 0.55 ns and the load 0.73 ns, and the gate
and its return wire add 0.91 ns. The tap also loads the source, which
adds 0.35 ns to a median flop output with the late derate (0.84 ns to an
``o21ai_1``), and that delay lands on every path through the source as
well. A change at the full distance therefore costs about 1.26 ns on its
own path, and the source's other paths must have the 0.35 ns; the final
layouts' worst setup slack is below that at both levels, so the worst
paths' sources are tapped nearer.

Every standard cell of a level (fill, decap, antenna diodes, tie cells and
spares aside) must lie within D_MAX, in Manhattan distance, of the centre
of a logic cluster, the mean of its cells' centres, and every register
within D_MAX of a spare flop of its own clock. A cell of the top's
north corridor may instead lie within D_MAX of a corridor cluster, because
a change on the wires between the strips takes one of those. The corridor
counts from the fence's south edge to the core's north edge between the
fence's ends, so that it includes the two free rows above the fence, where
only repair buffers stand. Its middle lies about 880 um from either strip.

On the final layouts the distances are as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - Level
     - Cells within 275 um
     - Cells within 330 um
     - Farthest cell
   * - ``acq_group``
     - 26,421 of 26,421
     - 26,421
     - 257 um, a flop of the demodulator at the south edge
   * - ``acq_top``
     - 43,225 of 46,061
     - 46,060
     - 338 um, a buffer of the east strip's clock branch

The top's 208 corridor cells lie within 255 um of a corridor or logic
cluster.

A metal-only change
^^^^^^^^^^^^^^^^^^^

A change on the routed layout takes the nearest cluster that has the
cells it needs, with a spare flop on the clock of the register that it
adds. The spare gates, the tie cells and the tie nets are dont_touch, so
the change first clears that mark on exactly the cells and tie nets that
it edits, and sets it again on what remains. The cells' input pins leave
the cluster's tie nets and join the change's signals, and their outputs
join its loads. A spare that a change uses keeps its name, because the
sign-off command's frozen check reads a renamed instance as a removed
and an added cell (Release 1.2.1). The change's table lists every pin
that moves, and the spare check, the floorplan and scan rules and the
scan tracer read the used spares from it and count them as logic. Only
the changed nets are routed again, in a session that holds every other
net's wiring fixed, and their routes are spliced into the layout. No
cell moves, so the base layers stay as they are. A spare flop needs D
and Q wired, since its clock is already a leaf of the tree, its RESET_B
moves to the design's reset where the new register must reset, and its
scan pins move to a chain where the chains stay balanced. A tie cell
whose pins have all been taken stays in place with its output open,
because removing it would change the base layers. For the same reason a
metal-only change does not run the build's removal of unloaded tie cells.

Names
^^^^^

Every spare instance and every net that a spare tie cell drives starts
with the level's prefix, ``spare_group_`` in the partition and
``spare_top_`` at the top. An instance is named
``<prefix><cluster>_<function><n>``. Logic clusters are ``c00``, ``c01``
and on, and the top's corridor clusters ``n00`` to ``n03`` from west to
east. The functions are ``flop``, ``nand``, ``nor``, ``a21oi``,
``o21ai``, ``mux``, ``xor``, ``inv``, ``buf``, ``tie_lo`` and ``tie_hi``,
and n counts from 0 within the cluster (``spare_group_c07_nand1``,
``spare_top_n02_tie_lo0``). A tie cell's net is ``<prefix><cluster>_lo<n>``
or ``<prefix><cluster>_hi<n>`` with the cell's own n.

Decap
~~~~~

Both levels place the kit's decap cells ``sg13g2_decap_8`` and
``sg13g2_decap_4`` in half of the row area that is free after the
repair at global routing. They are inserted after the antenna repair on
the global routes and before the first fill and the detailed routing,
so that the router sees their Metal1 and keeps clear of it, which keeps
rule M1.b of the kit clean. The cells go first where the static
analysis of ``VDD`` at the slow corner finds the highest drop. Every
other cell keeps four free sites (1.92 um) on each side, enough for a
``sg13g2_buf_1``, a tie cell or an antenna diode beside it, and the rest
of the free area takes plain fill cells. The ECO stage's port buffers
(``sg13g2_buf_4``, 8 sites) and hold cells (``sg13g2_dlygate4sd3_1``, 9
sites) do not fit that clearance and take their sites in the half of the
free area that holds no decap. Decap stands only in rows that
the floorplan leaves open, so none comes within 10 um of an SRAM in the
partition, within 20 um of an SRAM at the top or into a channel between
partitions.

Decap cells are locked once placed. The fill is removed before the
antenna repair of the routing stage and at the start of the ECO stage,
and that removal takes every spacer that is not locked. Each of these
stages counts the decap cells after its last refill and fails if the
count has changed.

Half of the free area goes to decap because the ECO stage and later
ECOs need free sites near the cells that they serve: hold and port
buffers, tie cells, antenna diodes and the spare cells. With the
clearance above, decap could take at most 79% of the free area of the
partition. At half, the layouts changed as below against the same flow
without decap.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``acq_group`` without decap
     - ``acq_group`` with decap
     - ``acq_top`` without decap
     - ``acq_top`` with decap
   * - Setup slack, slow corner
     - 0.251 ns
     - 0.244 ns
     - 0.295 ns
     - 0.311 ns
   * - Hold slack, fast corner
     - 0.125 ns
     - 0.125 ns
     - 0.129 ns
     - 0.129 ns
   * - Hold buffers of the ECO stage
     - 619
     - 623
     - 1,877
     - 1,872
   * - Largest move in the ECO stage
     - 30.8 um
     - 30.8 um
     - 0.0 um
     - 0.0 um
   * - Routed cells
     - 28,276
     - 28,280
     - 50,637
     - 50,632
   * - Utilization, fill and decap left out
     - 48.86%
     - 48.86%
     - 65.5%
     - 65.5%

The gate leakage of the decap cells is 0.20 nW for a ``sg13g2_decap_8``
at the slow corner and 0.79 nW at the typical corner, as in the kit's
Liberty, so the decap of a partition leaks about 23 uW at the typical
corner and that of the top about 110 uW.

The capacitance of each cell comes from the kit's SPICE netlist and
its transistor models, as the small-signal capacitance between the
rails at the supply voltage of each corner. The Liberty files mark both
cells as decap cells but give no capacitance.

.. list-table::
   :header-rows: 1

   * - Cell
     - Area (um2)
     - Slow, 1.08 V, 125 C
     - Typical, 1.20 V, 25 C
     - Fast, 1.32 V, -40 C
   * - ``sg13g2_decap_4``
     - 7.26
     - 17.1 fF
     - 17.9 fF
     - 18.6 fF
   * - ``sg13g2_decap_8``
     - 12.70
     - 33.8 fF
     - 35.5 fF
     - 36.9 fF

The flow counts the capacitance of each level at the slow corner, from
the values in its settings, and writes it with the cells by master in
``reports/final_decap.tsv`` of the level.

.. list-table::
   :header-rows: 1

   * - Level
     - ``sg13g2_decap_8``
     - ``sg13g2_decap_4``
     - Area (um2)
     - Share of the free area
     - Capacitance, slow
   * - ``acq_group``
     - 28,550
     - 2,110
     - 377,921
     - 50.2%
     - 1.00 nF
   * - ``acq_top``, own cells
     - 138,790
     - 4,529
     - 1,795,614
     - 50.1%
     - 4.77 nF

Release 1.2.1
-------------

Release 1.2.1 adds ``CONTROL.COUNT_OFF`` (interface specification,
Counting off) as a change in the metal and via layers of the routed top
of release 1.2. The partition and its views are not touched. No cell is
added, removed, resized or moved, so the wells, diffusion, poly, implants,
contacts, fill and decap of release 1.2 stay as they are, and every gate
of the change is a spare cell of the clusters beside the register file.
The register file's new function reads 0x4D410103 from ``ID``. The RTL,
specification, model, cases and benches of the change were patches in
``eco/`` that the build of commit ``4533b3d`` applies to a copy of the
tree, so that make there still builds release 1.2 from the RTL and
scripts as they stand. Release 1.3 carries the function in the RTL.

Gate-level edit
~~~~~~~~~~~~~~~

The edit is written on the netlist of release 1.2's final layout. In that
netlist the three counters' increment logic reads the registered event
pulses ``u_regs.events[1]`` to ``events[3]``, which also set the
``STATUS`` bits (through ``a21o`` gates) and feed the next flop's scan
input. Each counter's loads move to an enable, the event ANDed with the
inverted ``COUNT_OFF``, and the ``STATUS`` gate and the scan input stay
on the event net. The read data of a local register is the next value of
``u_regs.access_rdata``, a flop with a hold term. In a read of
``CONTROL`` bit 1 of that value is 0 and in a read of ``ID`` bit 0 is 0,
so the change ORs ``COUNT_OFF`` into bit 1 under a decode of the
``CONTROL`` read and forces bit 0 to 1 under a decode of the ``ID`` read.

The synthesized read multiplexer is flat, and no net in it carries the
``CONTROL`` read decode. The function of each candidate net was found by
simulating the netlist's cones on 4,096 patterns of the register file's
flops (addresses drawn mostly from 0x00, 0x0C and the other local
registers), and the change uses the nets below. The equivalence check of
the sign-off run proves the result against the synthesized patched RTL.

.. list-table:: Nets of release 1.2 that the change taps
   :header-rows: 1
   :widths: 22 26 52

   * - Net
     - Driver
     - Function, and why it is taken
   * - ``u_regs.events[1]``, ``[2]``, ``[3]``
     - the event flops
     - the dropped report, the marked break and the sent frame, one cycle
       after the merger's and the channelizer's pulses; their counter
       loads move, their ``STATUS`` and scan loads stay
   * - ``_29638_``
     - ``_58766_`` (``inv_1``)
     - not ``control_write``: it selects ``REPLAY_OFF``'s write data in
       its own multiplexer, so both bits take a write in the same cycle
   * - ``net19218``
     - ``load_slew19218`` (``buf_4``)
     - write data bit 1, the copy that the register file's other loads
       use, nearest cluster ``c13``
   * - ``net27123``
     - ``rebuffer27311`` (``inv_1``)
     - a local read in the cycle in which the access starts
   * - ``_01261_``
     - ``_30389_`` (``nand2_1``)
     - address bit 4 or bit 5
   * - ``net27470``
     - ``remap27682`` (``inv_2``)
     - address bits 2 and 3, which synthesis forms in the merger's
       corridor and brings back, and which the ``CONTROL`` write decode
       uses
   * - ``_01220_``
     - ``_30348_`` (``a22oi_1``)
     - the inverted next value of ``access_rdata[1]``, which the inverter
       ``_30349_`` turned into the flop's data. That inverter is left with
       no load.
   * - ``_01481_``
     - ``_30609_`` (``or2_1``)
     - not a read of ``ID``, the decode that the other ``ID`` bits use
   * - ``net25578``
     - ``remap25730`` (``inv_1``)
     - the or-term that ``remap27695`` takes on its B1 input. With the
       ``ID`` read ORed in there, ``remap27695`` drives 0 into
       ``remap27697``, whose other term is 0 in an ``ID`` read, so that
       ``access_rdata[0]`` takes 1. The bit is set off the flop's worst
       path, which comes from ``BIN_BASE`` through ``remap27697``'s A1.
   * - ``net24130``, ``net23257``
     - buffers of the core reset tree and the ``scan_en`` tree
     - reset and test enable of the new register, each with 6 loads
   * - ``u_chan.u_fft.warm[0]``
     - a flop of chain 1
     - scan data of the new register (see Scan)

The change takes cluster ``c12`` for the register, its write multiplexer
and the ``REPORT_DROPPED`` enable, whose loads lie 240 um from ``c12``
and 330 um from ``c13``, and cluster ``c13`` for the ``BREAKS`` and
``FRAMES`` enables and the read data, all within 220 um of it. The two
clusters stand 555 um apart, and each buffer carries one signal across.
A first layout with the read data of bit 0 through the multiplexer at the
flop's data pin missed setup by 0.104 ns on the ``BIN_BASE`` path, and a
``nor2_1`` that drove the ``REPORT_DROPPED`` enable broke the slew limit
(0.913 ns), so bit 0 moved to the or-term above and the enable to an
inverter. A second layout took the inverted local read from ``_01104_``,
the ``nand2b_1`` output of which ``net27123`` is the inverse, and its five
loads then reached 0.806 ns of slew, so the change inverts ``net27123``
in the cluster's exclusive OR instead.

.. list-table:: Spare cells of the change
   :header-rows: 1
   :widths: 24 18 58

   * - Cell
     - Function
     - Inputs and output
   * - ``spare_top_c12_flop1``
     - ``COUNT_OFF``
     - D from the write multiplexer, RESET_B on ``net24130``, SCE on
       ``net23257``, SCD on ``u_chan.u_fft.warm[0]``, clock on its leaf
       ``clknet_leaf_64`` as placed; Q is ``eco_count_off``
   * - ``spare_top_c12_mux0``
     - write multiplexer
     - S ``_29638_``, A0 ``eco_write_data1``, A1 ``eco_count_off``
   * - ``spare_top_c12_nand1``
     - ``COUNT_OFF`` inverted
     - both inputs on ``eco_count_off``
   * - ``spare_top_c12_nand0``, ``spare_top_c12_inv1``
     - ``REPORT_DROPPED`` enable
     - ``events[1]`` and the inverted ``COUNT_OFF``; drives ``_31056_``
       B and ``remap25324`` A
   * - ``spare_top_c12_buf0``
     - ``COUNT_OFF`` to ``c13``
     - ``eco_count_off_far``, 541 um of wire
   * - ``spare_top_c13_inv0``
     - ``COUNT_OFF`` inverted
     - ``eco_count_off_n`` to four gates of ``c13``
   * - ``spare_top_c13_nand0``, ``spare_top_c13_inv1``
     - ``BREAKS`` enable
     - ``events[2]``; drives ``_31086_`` B and ``_31087_`` B
   * - ``spare_top_c13_nand1``, ``spare_top_c13_nor0``
     - ``FRAMES`` enable
     - ``events[3]``; the NOR has both inputs on the NAND's output and
       drives ``_31117_`` B, ``_31118_`` A2, ``_31119_`` C and
       ``remap25329`` B
   * - ``spare_top_c13_xor0``
     - local read inverted
     - ``net27123`` and the cluster's tie-high net
   * - ``spare_top_c13_nor1``
     - local read of 0x00 to 0x0C
     - the inverted local read and ``_01261_``
   * - ``spare_top_c13_a21oi0``
     - ``CONTROL`` read inverted
     - A1 the NOR, A2 ``net27470``, B1 tied low as placed
   * - ``spare_top_c13_o21ai0``
     - read data bit 1
     - A1 the read decode, A2 ``eco_count_off_n``, B1 ``_01220_``;
       drives ``access_rdata[1]`` D
   * - ``spare_top_c13_mux0``
     - ``ID`` bit 0
     - S ``_01481_``, A0 the cluster's tie-high net, A1 ``net25578``;
       drives ``remap27695`` B1
   * - ``spare_top_c13_buf0``
     - write data bit 1 to ``c12``
     - ``net19218`` in, ``eco_write_data1`` out, 535 um of wire

The change uses 16 of the two clusters' 22 gates (5 of ``c12``, all 11
of ``c13``) and one of their four flops. The used spares keep their names. A trial with the register renamed
failed sign-off's frozen check on placement and clock tree, which read it
as a removed and an added cell (base layers passed), so the change table
``eco/count_off.tsv`` lists every pin that moves, and the change's build,
the spare check, the floorplan and scan rules and the scan tracer read
the used spares from its first column and count them as logic.

Every new net stays within the reach of its driver in Reach and D_MAX,
with the wire that the change's layout gives it: the two buffers drive
551 and 544 um (reach 1,670 um), the inverters of the enables 286 and
92 um (695 um), the ``o21ai_1`` of bit 1 209 um (275 um) and the
multiplexer of bit 0 265 um. The taps keep the x1 sources within the 130
to 250 um that such a gate reaches with its own loads, apart from the
``inv_1`` ``_58766_`` (269 um of wire, reach 695 um), and the ``inv_2``
of ``net27470`` drives 525 um. The table gives the tapped nets of the
change's layout beside release 1.2's, from ``make eco-nets``
(``reports/eco_nets.tsv`` of the change's build). Setup and hold are the
worst slack of any path through the net at the flow's three repair
corners, on each layout's own extraction, and the slew is the worst at a
load.

.. list-table:: Tapped nets before and after the change
   :header-rows: 1

   * - Net
     - Driver
     - Loads, wire after
     - Slew (ns)
     - Setup slack (ns)
     - Hold slack (ns)
   * - ``u_regs.events[1]``
     - flop
     - 3, 421 um
     - 0.313 to 0.628
     - 1.958 to 0.980
     - 0.244 to 0.318
   * - ``u_regs.events[2]``
     - flop
     - 3, 158 um
     - 0.201 to 0.242
     - 2.696 to 2.189
     - 0.164 to 0.175
   * - ``u_regs.events[3]``
     - flop
     - 2, 174 um
     - 0.272 to 0.287
     - 1.927 to 1.155
     - 0.185 to 0.191
   * - ``_29638_``
     - ``inv_1``
     - 2, 269 um
     - 0.088 to 0.395
     - 1.967 to 1.393
     - 0.720 to 0.852
   * - ``net19218``
     - ``buf_4``
     - 5, 782 um
     - 0.246 to 0.283
     - 4.597 to 4.553
     - 0.462 to 0.476
   * - ``net27123``
     - ``inv_1``
     - 3, 144 um
     - 0.138 to 0.316
     - 0.969 to 0.650
     - 0.732 to 0.811
   * - ``_01261_``
     - ``nand2_1``
     - 5, 196 um
     - 0.302 to 0.507
     - 2.434 to 2.151
     - 0.735 to 0.795
   * - ``net27470``
     - ``inv_2``
     - 2, 525 um
     - 0.159 to 0.291
     - 1.967 to 1.393
     - 1.399 to 1.461
   * - ``_01220_``
     - ``a22oi_1``
     - 2, 146 um
     - 0.132 to 0.488
     - 2.329 to 1.382
     - 0.341 to 0.595
   * - ``_01481_``
     - ``or2_1``
     - 7, 163 um
     - 0.286 to 0.379
     - 1.753 to 1.482
     - 0.822 to 0.865
   * - ``net25578``
     - ``inv_1``
     - 2, 239 um
     - 0.092 to 0.382
     - 1.867 to 0.951
     - 0.376 to 0.457
   * - ``net24130``, ``net23257``
     - ``buf_1``
     - 7 each, 298 and 184 um
     - 0.297 to 0.617, 0.283 to 0.345
     - 2.495 to 2.017, 2.232 to 2.166
     - 1.440 to 1.547, 0.967 to 0.984
   * - ``u_chan.u_fft.warm[0]``
     - flop
     - 7, 250 um
     - 0.213 to 0.387
     - 4.644 to 4.443
     - 0.215 to 0.221

The new nets' worst slew is 0.688 ns, on the read data of bit 1, their
least setup slack 0.589 ns, on ``COUNT_OFF`` and the ``FRAMES`` enable,
and their least hold slack 0.215 ns, on ``COUNT_OFF`` through the scan
link. The top's worst setup path stays the stage16 twiddle multiplier,
which the change does not touch.

Reset, clock and scan
~~~~~~~~~~~~~~~~~~~~~

The register resets with the core domain: its RESET_B joins a buffer of
the core reset tree, whose root is the reset multiplexer that also feeds
the register file. Its clock pin has been on an ungated leaf of
``core_clk`` since release 1.2's tree was built, so it needs no clock wire.

All 293 register-file flops stand on chain 5, which holds 1,018 flops of
the top's own, and a register added there would make 1,019 and break the
balance that the floorplan rules hold (a spread of at most one). The
register therefore joins chain 1 (1,017 flops) between
``u_chan.u_fft.warm[0]`` and ``u_chan.u_fft.out_valid``, the chain's two
flops nearest cluster ``c12``, 240 um away, both on the ungated leaf
``clknet_leaf_58``. ``out_valid``'s scan input moves from ``warm[0]`` to
the register's output. Both links are timed in shift mode at both fast
corners by the sign-off run, since a metal-only change can add no hold
cell. The chains then hold 1,017 or 1,018 flops of the top's own, and the
scan count and the scan shift simulation run on the changed layout.

Routing and layers
~~~~~~~~~~~~~~~~~~

Only the nets whose pins change are routed again. The change is routed in
a session of its own on a copy of release 1.2's database, in which every
other net's wiring is turned into fixed special wiring, so that the
router leads the changed nets round it and moves no other wire. A net
that only gains pins keeps its wire, and the router joins the new pins to
it. A net that loses a pin is routed again from its pins, with global
routes within Metal2 to Metal4. A net whose Metal1 or Metal2 wire passes
within 0.5 um of a pin that the change connects would shut that pin in,
so such a net, if none of its wire lies above Metal4, is routed again with
the change. Only the changed nets' entries are then taken from that
session into release 1.2's DEF, and every other line of it is kept. The
change routes 60 nets: the 17 new ones, 15 nets of release 1.2 whose pins
change (10 of them only gain pins and keep their wire), the 10 tie nets of
the two clusters and 18 nets that passed over a spare output. The
sign-off command's frozen check counts 54 of them as rerouted, since the
others came out of the session as they were.

The revision's mask set is the list of layers on which release 1.2's GDS
and the change's differ (``make eco-layers``): Metal1 to Metal5 and Via1
to Via4, nine masks. Metal5 and Via4 change on two nets only, a segment
of ``u_regs.events[2]``, which lost pins and was routed again below
Metal5, and two segments that the detailed router took on Metal5 for
``u_regs.events[1]``. TopVia1, TopMetal1, TopVia2 and TopMetal2 (the
grid) are unchanged, and sign-off's frozen check holds them.

Targets
~~~~~~~

The change's sign-off configuration includes the top's limits and a
frozen table against release 1.2's final top that keeps the base layers,
the placement, the clock tree, ports, pins, pin order, outline and the
layers TopVia1 to TopMetal2, with no exceptions. Its own goals are no
cell added, removed, resized or moved, and at most 60 nets rerouted.

Release 1.3
-----------

Release 1.3 is an all-layer revision of both levels for lower power on
the workload. The test systems that carry the block run without a stop
for fifteen years, so the power of the sustained converter stream is what
the rack pays for. The release comes in two steps. The first brings main
to the release's function, fixes how power is measured, builds and signs
off a baseline and breaks its power down, so that the measures are chosen
from figures. The second builds the measures against benches that are
frozen from then on. This section plans the second step from the
baseline.

Function
~~~~~~~~

The function is release 1.2.1's, now in the RTL: ``CONTROL.COUNT_OFF``
joins ``REPLAY_OFF`` in the register file as hand-written logic (a flop
reset by the core reset, the write beside ``REPLAY_OFF``'s, a gate on each
of the three counters' increments and the read-back of bit 1), and ``ID``
reads 0x4D410104. Release 1.2.1's spare-cell structure, its change table
and its own sign-off configuration are not part of release 1.3, and
release 1.2.1 is rebuilt from its own commit.

Power measure
~~~~~~~~~~~~~

Power is measured as the sign-off command measures it: the final netlist
with its extracted parasitics at ``typ_1p20V_25C``, with the activity of a
gate-level simulation of the bench's ``workload`` run, at the signed-off
period. The rack streams without pause, so both levels measure over the
sustained converter stream alone, from the figure ``stream_start_ns`` to
the figure ``stream_end_ns`` that the run prints (review S2). The top's
run streams 4,480 converter words for 69.98 us. The partition's run
carries one partition's share of that traffic for 560 frames (279.54 us):
ten channels a frame at the stream's spacing of 68 or 69 cycles, the top
workload's packets four times, once in every 140 frames, and
``replay_ready`` as the merger takes replays. Each stream runs on until
the last replay of its case has been taken, and the run fails when a
beat or byte comes after the stream's last word or sample (review W5). The locked limits hold the run and the window, so no later change
can move the measure. The top's figure counts each partition at the
partition's own figure, so the top's own logic is the top's figure less
four partitions (review S7).

The simulation has no cell delays, so glitches are not counted, and no
measure of this release is chosen for glitches (review S4).

Setup repair of the top
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 lost 0.4 to 0.6 ns on the stage16 twiddle multiplier's paths
in the setup repair of the tree and global routing stages, which sized
down seven of their cells (release 1.2 record, Setup slack of the top).
From release 1.3 on, that repair runs on ``core_clk`` with a setup margin
of 0.3 ns and without sizing any cell down (review S5), and each repair
stage reports the multiplier's worst end before and after its repair. The
partition's repair is unchanged, since no partition run has shown a loss
of that kind. The margin applies to every clock of the top, but only
``core_clk`` has ends within 0.3 ns.

A trial with release 1.2's repair on the same RTL and placement shows
what the remedy changes. Both arrive at the same final figure, because on
this placement the old repair also ended above the margin, but the old
repair took the multiplier down to +0.238 ns before the global routing
repair mended it, while the remedy never let it fall below +0.3 ns after
the tree.

.. list-table:: Stage16 twiddle multiplier's worst end, flow's timing at ``slow_1p08V_125C_aged``
   :header-rows: 1

   * - Stage
     - Release 1.2's repair (trial)
     - Remedy (baseline)
   * - placement, before and after its setup repair
     - +0.103, +0.417 ns
     - +0.103, +0.417 ns
   * - tree, before and after setup repair
     - +0.261, +0.341 ns
     - +0.261, +0.482 ns
   * - global routing, before and after setup repair
     - +0.238, +0.639 ns
     - +0.315, +0.469 ns
   * - routed, after hold repair
     - +0.521 ns
     - +0.519 ns
   * - cells sized down by setup repair (tree, global routing)
     - 989, 13
     - 0, 0
   * - placed cells, cell area
     - 50,621, 967,743 um2
     - 51,004, 973,094 um2
   * - sign-off setup slack of the top
     - not run
     - +0.455 ns

The remedy costs 383 cells and 5,351 um2 on this build. Measures and any
later sizing stop at the 0.3 ns margin, and each level must still sign
off with at least +0.1 ns of setup slack at ``slow_1p08V_125C_aged``.

Baseline
~~~~~~~~

One ``make signoff`` from a clean checkout of commit ``2bd9e5c`` built
both levels with the remedy and signed them off (``SIGNOFF PASS`` on
``acq_group`` and ``acq_top``), and its figures renewed the record. The
baseline is not a release. Its run record gives every figure.

.. list-table:: Baseline of release 1.3
   :header-rows: 1

   * - Figure
     - ``acq_group``
     - ``acq_top``
   * - setup, hold slack at sign-off
     - +0.348 ns, +0.133 ns
     - +0.455 ns, +0.122 ns
   * - placed cells (synthesized)
     - 28,086 (22,059)
     - 51,004 (38,034)
   * - spare cells, share of the other cells
     - 378, 1.36%
     - 964, 1.93%
   * - power on the window
     - 38.499 mW
     - 249.587 mW, of it 95.591 mW the top's own logic

Where the power goes
~~~~~~~~~~~~~~~~~~~~

``make power-breakdown`` splits each level's sign-off power from the
sign-off run's own power inputs by class, unit, register group and SRAM,
and its tables for the baseline are in the baseline's run record (Release
1.3 baseline, Power breakdown). Both totals agree with the sign-off
figure to 0.001 mW. The registers' clock pins are the largest share at
both levels: about 5.8 uW for each flop at the typical corner whether or
not it loads, 19.9 mW (52%) of the partition's 38.5 mW and 33.0 mW (35%)
of the top's own 95.6 mW, an estimate from a second power run with every
other pin of the register at zero toggle rate. The windows, the FFT and
the dispatch buffers are already behind clock gates, so that part of the
figure comes from registers that hold most of the time behind a hold
multiplexer.

Each register group's load share is the share of its clock's cycles in
the window in which any of its bits changes, from a cycle-by-cycle run
of the same bench and window whose toggle counts match the sign-off
activity for every flop. The already gated groups are the windows (load
share 0.014), the FFT's delay lines and twiddle multipliers (0.93) and
the dispatch buffers (0.55 and 0.57), and no saving is counted there
(review S6). The ungated groups that hold most of the time are the ones
the measures below take.

Of the SRAMs only the list reads more than the function needs. The sweep
reads an entry in every cycle in which a lane is within its sweep (0.985
reads a cycle, 5.32 mW in each partition), but an entry whose valid flag
is clear can never win a sweep, and the workload's list holds 11 valid
entries of 64, so 0.169 reads a cycle would do. The history SRAMs and the
channelizer's three SRAMs are accessed exactly as the function needs.

Measures
~~~~~~~~

Each measure stops the clock of a register group in the cycles in which
it would hold, with a clock gate behind the existing wrapper in place of
the group's hold multiplexer, or stops an SRAM access that the function
does not need. A gate itself costs about 2 uW of internal power at the
typical corner, which is left out of the estimates.

The estimates below come from ``scripts/power_estimates.py`` on the
baseline run at ``2bd9e5c``: its sign-off folders of both levels, their
power breakdown and a simulation of the partition's ``workload`` run over
the same window (38,440 core cycles). They replace the first estimates of
this section, which charged one flat tree rate per held bit in every
clock domain and one open share to the correlators' three stages
(design review, release 1.3 measures, Y1 and Y3).

A measure's register saving is the clock-pin power of each gated register
times one less the share of its clock's cycles in which its gate is open.
For a gate over one register that share is the register's load share. For
a gate over several registers it is the share of cycles in which any of
them loads, and for the correlators' and the list's new gates it is the
count of cycles in which the gate's own enable holds in the simulation.
The list read saving is the list macro's power times the share of reads
that an invalid entry makes, less the disabled cycle's 0.25 pJ against a
read's 39.05 pJ.

The tree share is taken from the per-cell spread of the baseline's clock
tree in the gate's own clock domain (``core_clk``, ``adc_clk`` at 64 MHz,
``ahb_clk`` at 100 MHz). A gate over n sinks is credited, for each of its
sinks, the power of every tree buffer whose subtree holds at most n sinks,
since the tree builder will rebuild such buffers below the gate, and the
sink's own share of the net switching of each larger buffer that drives it
directly. The per-sink figure is then multiplied by the gate's sinks and by
one less its open share. Subtrees that already sit behind a gate count as
one sink at their gate. The following figures result per sink.

.. list-table:: Tree power a sink, baseline (uW)
   :header-rows: 1

   * - Domain
     - Sinks
     - Whole tree
     - Below a gate of 8
     - Below a gate of 33
     - Below a gate of 64
     - Below a gate of 93
   * - ``acq_group``, ``core_clk``
     - 3,777
     - 1.668
     - 1.251
     - 1.264
     - 1.516
     - 1.516
   * - ``acq_top``, ``core_clk``
     - 3,406
     - 2.423
     - 1.448
     - 1.571
     - 1.907
     - 1.964
   * - ``acq_top``, ``adc_clk``
     - 632
     - 1.661
     - 1.148
     - 1.216
     - 1.507
     - 1.507
   * - ``acq_top``, ``ahb_clk``
     - 107
     - 5.381
     - 3.662
     - 4.608
     - 5.069
     - 5.069

The report FIFO's trial gives a check of the method. Its clock power fell
by 2.73 mW (15.290 to 12.563 mW), against 2.92 mW by this method and
3.11 mW by the plan's flat rate. The clock tree at ``adc_clk`` draws about
as much a sink as ``core_clk`` at the partition, because its buffers are
large for 632 sinks, so the converter FIFO's tree share is 0.60 mW and not
the 0.48 mW that scaling by the clock ratio would give. Each tree share
still assumes that the tree builder places every gate at the root of its
own group, and the goals count it at half.

The correlator's three gates per lane are open in 0.1600 of the cycles
in every lane. The word copy is opened by
``list_entry_valid`` and ``word_valid``, the partial sums by the next
stage's markers ``entry_valid_delay[0]`` and ``valid_delay[0]``, and the
score by ``entry_valid_delay[1]`` and ``valid_delay[1]``. The list's
capture and broadcast registers are open in 0.1691 of the cycles, the
valid reads. The correlator saves 4.256 mW a partition in its registers
(word copies 2.797 mW, partial sums 1.096 mW, score 0.362 mW) and 1.152 mW
in its tree.

.. list-table:: Measures ranked by estimated saving at the top's figure (partition measures count four times)
   :header-rows: 1

   * - Measure
     - Saving, registers and SRAM (mW)
     - Saving, tree (mW, estimate)
     - At the top's figure (mW)
     - Cells, area
     - Slack
   * - list entries: the list read only for valid entries, its capture register only when the macro is enabled (slot accesses included), the correlators' word copies, partial sums and score only for valid entries, a gate for each stage (partition)
     - 9.186
     - 1.313
     - 42.00
     - about +60 cells (three gates a lane, the chip enable from the valid flags), +0.002 mm2
     - the chip enable from the valid flag of the next read address, or from a slot write to that address in the same cycle; the SRAM's address had 5 ns to spare
   * - qualifier state, gates a lane for candidate, best, previous sweep and the sweep and release counts (partition)
     - 2.883
     - 0.626
     - 14.04
     - about -500 cells, -0.003 mm2
     - enables from the sweep's end and the candidate decision, within the lane
   * - merger report FIFO, a gate for each of its 16 entries (top)
     - 8.473
     - 2.923
     - 11.40
     - -2,684 cells, -0.020 mm2 (trial)
     - the entry's write enable from ``report_push``, inside the reports budget of 5.2 ns
   * - configuration registers, counters, list request and valid flags (partition)
     - 1.858
     - 0.440
     - 9.19
     - about -310 cells, -0.003 mm2
     - enables from the decoded configuration request, north pins' budget of 3.9 ns
   * - replay queue, a gate an entry (partition)
     - 1.098
     - 0.236
     - 5.34
     - about -180 cells, -0.001 mm2
     - enqueue and shift enables
   * - replay engine, byte buffer, read words and state (partition)
     - 1.028
     - 0.302
     - 5.32
     - about -210 cells, -0.002 mm2
     - enables from the replay handshake and the read pipeline, ``replay_ready`` budget of 2.9 ns
   * - history lost addresses and write data (partition)
     - 0.756
     - 0.225
     - 3.93
     - about -160 cells, -0.001 mm2
     - frame write enable
   * - register file and AHB holding registers (top, the holding registers on ``ahb_clk``)
     - 1.380
     - 0.640
     - 2.02
     - about -250 cells, -0.002 mm2
     - the handshake's enables, which cross no clock
   * - merger packet, output and skid registers (top)
     - 1.477
     - 0.528
     - 2.01
     - about -320 cells, -0.003 mm2
     - ``m_axis_tready`` into the skid, 2.9 ns
   * - window fill counters (partition)
     - 0.384
     - 0.063
     - 1.78
     - about -60 cells
     - none new
   * - converter FIFO storage, a gate an entry (top, ``adc_clk``)
     - 1.046
     - 0.602
     - 1.65
     - about -510 cells, -0.004 mm2
     - ``write_accept`` decode in ``adc_clk``
   * - demodulator's previous phases, a gate a channel (partition)
     - 0.317
     - 0.087
     - 1.62
     - about -70 cells
     - the sample's channel decode, once a frame for each channel

Cells count one hold cell for each gated bit and one clock gate for each
enable. The area counts 9 um2 for a hold cell and 31 um2 for a
``sg13g2_slgcp_1``. The trial of the report FIFO below removed 1.8 cells
for each gated bit, so these counts are low. At 1.8 cells a bit the
partition measures remove about 2,850 of its 27,708 other cells and the
top's about 4,690 of its 50,040.

One measure was tried in a build folder of its own on the baseline's RTL
and partition: the report FIFO with a clock gate for each of its 16
entries (``sg13g2_slgcp_1`` behind the wrapper, open in the cycle that
writes the entry, forced open by ``scan_en``). The top bench passed on
it, and the top was laid out with the flow as it stands and judged by
the sign-off command's power and slack checks. The top's power fell from
249.587 to 239.093 mW (10.49 mW against the estimate of 11.57 mW, of
which 3.11 mW is the tree's share), and its clock power from 15.29 to
12.56 mW. Synthesis gave 3,835 cells fewer (34,199), and the routed top
held 48,320 cells (2,684 fewer) on 952,874 um2 (20,220 um2 less). Setup
slack at sign-off fell from +0.455 to +0.277 ns, on the stage16
multiplier again (``sum_high[2]`` to ``k3_high[22]``), because placement
moved, although the flow's own timing held that end at +0.362 ns after
its repair. The 0.3 ns margin of the repair therefore holds the flow's
estimate only, which read 0.085 ns more than sign-off here, and each
measure's build must show the multiplier's end at sign-off. With the
baseline's spare mix the trial's top would hold 964 spares against 47,356
other cells, 2.04%, and fail the spare check, as review S1 foresaw. The
trial was not signed off whole, and its layout is not kept.

The list measure's saving holds only as long as most of the list is
invalid. The workload's list has 11 valid entries of 64, so 83% of the
reads and word loads go. A list of 64 valid entries loads as before, so
the measure saves nothing on it and costs its enable logic. The other
measures hold for any list. The breakdown does not count the power that a
measure adds in its enable logic, and the tree share assumes gates near
the root, so the estimates are an upper bound and the goals below take
less.

At 64 valid entries the list measure saves almost nothing, and the list
path draws more. The list macro reads as before, since every entry is
needed, and the correlators' gates are open in 0.931 of the cycles, which
leaves 0.41 mW of the measure's saving (tree at half). The data power of
the list words and the correlators' copies, partial sums and score
(0.940 mW in the workload) grows with the share of cycles in which a new
word arrives, from 0.200 to 0.985, and the correlators' and list's logic
(0.965 mW) grows with the valid entries, 64 against 11. The partition's
baseline design would then draw about 46.8 mW, 8.3 mW more than on the
workload's list, and with the measures about 38.1 mW, so a full list
brings the partition back to about its baseline figure and about 16.6 mW
above its goal. The top with four such partitions would draw about 235 mW.
This is an estimate from the breakdown of the workload run and was not
simulated. It leaves out the qualifier, whose best and candidate registers
load more often as more entries compete in a sweep.

The sign-off benches, the unit benches and the fault probe judge every
measure. The fault probe plants a missed load in each group that a
measure gates, and an extra load in each that holds today (the list and
the correlators' copies load in every cycle now, so an extra load there
is today's behaviour), and each fault fails a bench (verification notes,
Fault probe). A gate enable that misses a load, or a hold that should
load, is therefore caught. The sign-off run then judges power on the same
window, the slack of the gated registers (the gating check included),
the clocks and skew at the gated groups, and the spare share.

Spare cells
~~~~~~~~~~~

The spare check holds each level's spares between 1% and 2% of its other
cells on the final layout, and every cell within 400 um of a logic
cluster, every register within 400 um of a spare flop of its clock. The
clusters' positions follow reach alone (the diamond pitch and the points
that the insertion covers), so their count does not fall when a measure
removes cells. A measure that replaces hold multiplexers by clock gates
removes one to two cells for every held bit. The top stood at 1.93% in
the baseline (964 spares against 50,040 other cells), and the measures
above remove about 4,690 of them, which would take it to 2.13% and fail
the check (review S1). The report FIFO's trial alone took it to 2.04%. The count of cells in a cluster is therefore set from
the cell count that the measures leave.

Release 1.2.1's change took 16 gates and one flop, and 11 of the gates
had to stand in one cluster within 220 um of the read multiplexer,
because the read path's x1 drivers reach only 130 to 250 um (Release
1.2.1, Gate-level edit). A cluster near control logic therefore keeps the
full mix of 11 gates. At the top, a logic cluster keeps its 18 cells
where a register of the register file, the AHB slave, the converter FIFO
or the merger lies within 300 um of its centre, which holds for 22 of
the baseline's 52 logic clusters. The other 30 stand over the
channelizer's datapath and drop to 14 cells: two scan flops, one each of
``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_a21oi_1``,
``sg13g2_o21ai_1``, ``sg13g2_mux2_1``, ``sg13g2_xor2_1``,
``sg13g2_inv_1`` and ``sg13g2_buf_8``, three ``sg13g2_tielo`` for the 23
tie-low pins and one ``sg13g2_tiehi``. The corridor clusters keep their 7
cells. The top then holds 844 spares (22 x 18 + 30 x 14 + 4 x 7), 1.86%
of the 45,350 other cells that the measures leave, and the share stays
between 1% and 2% for 42,200 to 84,400 other cells. The partition keeps
its 18-cell mix, since its 378 spares are 1.52% of the 24,860 other cells
left after its measures. Every cluster keeps its two spare flops, so the
reach of spare flops of each clock is unchanged, and the cluster
positions and the reach rules stay as they are. The spare check on both
final layouts judges the result.

The count follows the clusters that placement gives, not the
baseline's. In the release run at ``b0839f8`` placement gave 51 logic
clusters, 24 of them within reach of a control register, and the
measures left 42,937 other cells, so the top holds 838 spares, 1.95%.
The first release run at ``c10e399`` placed 54 and 26 among 43,750 other
cells and held 888, 2.03%, over the bound. The spare check holds this
section's mixes, so a later change of the mix must change the check and
this section with it.

Spare pins in the routed layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2.1 found two spare outputs shut in by Metal2 wires of other
nets, and changed Metal1 where it cut tie connections (review Q1 and Q2).
Release 1.3 keeps every spare output reachable with a Metal2 routing
obstruction over an access window of each spare output pin. A window
over the whole pin, widened by a track, would also cover the Via1
landings of the same cell's inputs (on ``sg13g2_nand2_1`` the output Y
lies at x 0.83 to 1.09 um and input B at 0.33 to 0.62 um, so a pad on B
reaches into Y's widened box), and the tie nets could then not reach the
inputs from Metal2. The window is therefore set for each spare cell type
as the part of the output pin that stays the Metal2 spacing of 0.21 um
clear of every input's Via1 landing (on ``sg13g2_nand2_1`` the part of Y
above y 2.1 um), and pin access is tried on one cluster of each mix
before the build. The outputs are open, so the obstruction blocks no net
of the design, and it carries no shape into the GDS. A later change
removes the obstructions over the pins it uses before it routes. The
spare check on the final layout counts a spare as reachable only where
no wire of another net crosses its window, and fails where a spare output
is not reachable.

The tie nets of the spare cells are routed with Metal2 as their lowest
layer, so that a change which moves a spare input off its tie net cuts
only Metal2 and Via1, and the change's own nets are routed the same way.
A Via1 on the pin's own Metal1 shape needs no new Metal1 shape, because
the pin shapes belong to the cell and not to the level's wiring. A change
can still need Metal1 where the detailed router adds a patch for minimum
area or pin access, which it may do on any pin. The change's mask list
then names Metal1, and the plan of that change states its mask set before
routing. Both levels route every signal net from Metal2 up, so the tie
nets already have Metal2 as their lowest routed layer: on the baseline's
final layouts the spare cells' 264 tie nets of the top and 105 of the
partition carry no Metal1 wire or patch, only Via1 cuts onto the pins.
No rule of a net's own is therefore needed, and OpenROAD's commands set
the layer range only for a whole level. A later change that moves a
spare input off its tie net cuts Metal2 and Via1 only, unless its router
adds a Metal1 patch, which its plan then states.

Clock gates in the tree
~~~~~~~~~~~~~~~~~~~~~~~

The measures add about 170 clock gates to each partition and 56 to the
top, each over 4 to 93 flops. The clock stage moves every clock gate,
found by its Liberty property, to the mean place of the clock pins that
its output reaches before the tree is built, so that the gate stands at
the root of its group and the tree builder puts its buffers after it.
The kit's fanout limit of 8 holds on the tree too, so a gate over more
than eight flops drives a buffer level, and a gate over at most eight
drives them itself. The sg13g2_slgcp_1 reaches 0.4 ns of slew at about
62 fF at the slow corner, and eight flops with their wire stay well
below that, which the clock slew check on the final layout judges at
every tree pin, corner and mode. A gate's output that drives a further
buffer level is a trunk net and takes Metal4 and Metal5 at double width
from the trunk hook, as the windows' and the FFT's gates did before.

In the release run two trunk nets at the top broke the trunk rule by
0.48 um each. Both are the nets after the root buffers below two report
FIFO gates, whose output the router left on a 2 um Metal2 stub and a
Metal3 jog before climbing to Metal4, beside the dense trees of the 16
FIFO entries. The next build must leave room for the via stack over
each root buffer's output in the merger's strip, and the trunk report
judges it again.

What stays fixed
~~~~~~~~~~~~~~~~

The grade, the clocks, the modes, the port budgets and the locked limits
are unchanged, as are the dies, pins, supply pins and grids of release
1.0.1, whose abstracts must still compare equal, and the decap at both
levels. The top's repair on ``core_clk`` keeps its 0.3 ns setup margin
without sizing cells down, no measure or sizing takes an end below that
margin, and each level signs off with at least +0.1 ns of setup slack at
``slow_1p08V_125C_aged``. The sign-off benches, their cases and the unit
benches are frozen at the baseline, so a measure that changes what is seen
at a port or register fails them and is a change of function, not a power
measure. No measure is chosen for glitches, because the sign-off power's
activity comes from a simulation without cell delays, in which a glitch
does not occur (review S4).

Power goals
~~~~~~~~~~~

Each level's figure by the rule is its baseline less nine tenths of the
estimated saving, with registers and the list counted in full and the tree
at half. The goals stand above that figure. The top's own logic is
249.587 mW less four partitions at 38.499 mW, both as sign-off computes
them before rounding.

.. list-table:: Power goals
   :header-rows: 1

   * - Level
     - Baseline
     - Registers and SRAM, tree at half
     - By the rule
     - Goal
   * - ``acq_group``
     - 38.499 mW
     - 17.511 + 1.646 = 19.157 mW, nine tenths 17.241 mW
     - 21.26 mW
     - at most 21.5 mW
   * - ``acq_top``, own logic (the top's figure less four partitions)
     - 95.592 mW
     - 12.377 + 2.346 = 14.723 mW, nine tenths 13.251 mW
     - 82.34 mW
     - at most 82.5 mW
   * - ``acq_top`` with its partitions
     - 249.587 mW
     -
     - 167.37 mW
     - at most 168.5 mW (4 x 21.5 + 82.5)

The partition's and the top's goals stand in each level's sign-off
configuration as goals on the figure ``power_mw``, beside the locked
limits, which they do not change. The goal of the top's own logic is held
by ``make power-breakdown``, which fails above 82.5 mW. A full list of 64
valid entries takes most of the list measure's saving away (Measures,
above), so the goals hold for the workload's list only.
