Integration notes
=================

mandalay-acq is handed to chip integration as one hard block, the top
``acq_top``, which holds four placements of the partition ``acq_group``.
The chip places ``acq_top`` from its views and reads the views of
``acq_group`` only for flat analysis or a rebuild of the top. Both
levels run from the supplies ``VDD`` and ``VSS`` alone and have no
pads, analog pins or level shifters.

The tree holds release 1.3, whose views ``make signoff`` writes, and
what the chip sees against release 1.2.1 is listed in Release 1.3 below.
The sections before it describe the views of release 1.2, whose top
release 1.2.1 changed in metal alone (see Release 1.2.1), and name the
run that made each figure. Release 1.3 keeps their dies, pins, supply
pins, grids, clocks, modes and port budgets.

Release 1.2 rebuilds both levels from the RTL, which now holds the
function of release 1.1 (see Release history). It keeps the dies, cores,
pins, supply pins and grids of release 1.0.1, so the outline, pin and
grid figures below are those of the release run of release 1.0.1, a
clean ``make signoff`` at commit ``f5b636c``, measured on its final
databases. The abstracts of release 1.2 compare equal to that run's
(see Views).

The other figures come from the release run at commit ``f8625c8``, and each
says so. They were read from its final layouts (``build/acq_group/final.*``
and ``build/acq_top/final.*``), the views and clock and trunk reports
that ``make views`` wrote from them into ``build/views/LEVEL``, the
project's checks on them, and the sign-off runs of both levels in
``build/signoff/acq_group`` and ``build/signoff/acq_top``, each of which
gave ``SIGNOFF PASS``. The top is built and signed off with the partition's
hand-off views in ``build/views/acq_group``, the only set of partition
views in the release (the views of the placed partition serve only the
landing checks). ``make integration-figures`` prints the outlines, pins,
supply pins, macros and clock insertion again from the final databases
(see Views).

Outlines
--------

Both outlines are rectangles with their origin at the south-west
corner, and both abstracts are ``CLASS BLOCK`` with ``FOREIGN`` at
(0, 0). The core of each level leaves a margin of 9.60 um at the west
and east edges and 7.56 um at the south and north edges.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Run
   * - ``acq_top``
     - 3024.48 x 3749.76
     - (9.60, 7.56) to (3014.88, 3742.20)
     - layouts of the release run at ``f5b636c``
   * - ``acq_group``
     - 1754.40 x 888.30
     - (9.60, 7.56) to (1744.80, 880.74)
     - layouts of the release run at ``f5b636c``

Inside the top, the four partitions stand unrotated (R0) in one column
with their west edges at x = 909.12 um, ``u_group3`` at the south end
(y = 7.56 um) and ``u_group0`` at the north end (y = 2761.92 um), with
channels of 29.82 um between them. The channelizer's three SRAMs stand
end to end along the west edge from its south end, each turned R90 and
64.36 um wide, with ``u_chan.u_hist0`` at y = 7.56 um, ``u_chan.u_coef``
at y = 835.38 um and ``u_chan.u_hist1`` at y = 1663.20 um. The stack ends
at y = 2447.68 um, and the converter pins lie above it. A corridor of rows
above ``u_group0``, from (905.12, 3680.04) to (2667.52, 3734.64), holds
only the repeaters of the nets between the west and east strips and of
the east strip's clock.

Pins
----

Positions are the centre of each pin along its edge, in um from the
south-west corner: y on the west and east edges, x on the north and
south edges. A bus is given as the span of its bits. The abstract holds
each pin's exact shape.

acq_top
~~~~~~~

Figures of the layouts of the release run at commit ``f5b636c``, which
release 1.2 keeps.

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Edge
     - Layer
     - Position (um)
   * - converter stream
     - ``adc_valid``, ``adc_data[31:0]``
     - west
     - Metal3
     - 2470.02 to 2705.22
   * - converter clock
     - ``adc_clk``
     - west
     - Metal5
     - 2546.46
   * - converter reset
     - ``adc_rst_n``
     - west
     - Metal3
     - 2470.86
   * - AHB-Lite slave
     - ``ahb_rst_n``, ``ahb_hsel``, ``ahb_haddr[15:0]``,
       ``ahb_htrans[1]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
       ``ahb_hwdata[31:0]``, ``ahb_hready``, ``ahb_hreadyout``,
       ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - north
     - Metal2
     - 559.20 to 669.60
   * - AHB-Lite clock
     - ``ahb_clk``
     - north
     - Metal4
     - 614.88
   * - AHB-Lite, unread bit
     - ``ahb_htrans[0]``
     - north
     - Metal2
     - 2.40
   * - core clock
     - ``core_clk``
     - north
     - Metal4
     - 435.84
   * - core reset
     - ``core_rst_n``
     - north
     - Metal2
     - 558.24
   * - AXI4-Stream master
     - ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tdata[63:0]``,
       ``m_axis_tlast``
     - east
     - Metal3
     - 1405.74 to 2020.62
   * - scan inputs, chains 0 to 7
     - ``scan_in[7:0]``
     - south
     - Metal2
     - 879.84 to 886.56
   * - scan outputs, chains 0 to 7
     - ``scan_out[7:0]``
     - south
     - Metal2
     - 2685.60 to 2692.32
   * - scan, chains 8 and 9
     - ``scan_in[8]``, ``scan_in[9]``, ``scan_out[8]``, ``scan_out[9]``
     - south
     - Metal2
     - 150.24, 151.20, 877.92, 878.88
   * - test controls
     - ``scan_en``, ``test_mode``
     - south
     - Metal2
     - 673.44, 723.36

The three clock pins stand on the trunk layers at trunk width, each
0.40 um wide and 1.00 um long, and each clock enters through a
``sg13g2_buf_16`` beside its pin. The buffers of ``core_clk`` and
``ahb_clk`` are placed in the row under the north edge, at
(424.80, 3738.42) and (603.84, 3738.42), and that of ``adc_clk`` at the
start of its pin's row on the west edge, at (9.60, 2543.94). On the
west edge ``adc_valid`` and ``adc_rst_n`` are at 2470.02 and 2470.86 um,
below the data bits, and ``adc_clk`` is at 2546.46 um, among them. On
the north edge ``ahb_rst_n`` is at 608.16 um and ``ahb_clk`` at
614.88 um, among the AHB-Lite pins, and ``core_rst_n`` is at 558.24 um,
just west of them. The inputs of chains 0 to 7 are under the east side
of the west strip, and their outputs under the east strip, east of the
partition column. The slave does not read ``ahb_htrans[0]`` (it treats
SEQ like NONSEQ and BUSY like IDLE), and the pin placer put that pin at
the north-west corner.

acq_group
~~~~~~~~~

Figures of the layouts of the release run at commit ``f5b636c``, which
release 1.2 keeps.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Position (um)
   * - ``core_clk``
     - west
     - Metal5
     - 444.36
   * - ``core_rst_n``
     - west
     - Metal3
     - 459.06
   * - ``sample_valid``, ``sample_first``, ``sample_restart``,
       ``sample_i[11:0]``, ``sample_q[11:0]``
     - west
     - Metal3
     - 160.02 to 219.66
   * - ``scan_en``, ``test_mode``
     - west
     - Metal3
     - 289.38, 459.90
   * - ``scan_in[7:0]``
     - west
     - Metal3
     - 2.10 to 885.78
   * - ``config_valid``, ``config_write``, ``config_addr[7:0]``,
       ``config_wdata[31:0]``, ``config_ready``, ``config_rdata[31:0]``
     - north
     - Metal2
     - 401.76 to 472.80
   * - ``report_valid``, ``report_data[31:0]``
     - east
     - Metal3
     - 338.94 to 572.46
   * - ``replay_valid``, ``replay_ready``, ``replay_first``,
       ``replay_last``, ``replay_channel[3:0]``, ``replay_number[7:0]``,
       ``replay_lost``, ``replay_data[7:0]``
     - east
     - Metal3
     - 158.34 to 288.54
   * - ``scan_out[7:0]``
     - east
     - Metal3
     - 417.06 to 471.66

The clock pin is on Metal5 at the middle of the west edge (0.72 um
deep, 0.20 um wide), where the top's clock branch reaches it between two
Metal5 straps. In the top the four clock pins lie at x = 909.12 um and
y = 451.92 (``u_group3``), 1370.04, 2288.16 and 3206.28 um
(``u_group0``).

Power
-----

Supply pins and grid
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Supply pins
     - Grid
     - Run
   * - ``acq_top``
     - TopMetal2, east-west, 5.00 um wide: 49 ``VDD`` stripes (centres
       y = 63.31 to 3735.80 um) and 49 ``VSS`` stripes (25.06 to
       3697.54 um), each at a pitch of 76.51 um, from x = 9.60 to
       3014.88 um
     - Metal1 rails (0.44 um), Metal5 straps (1.20 um) and TopMetal1
       straps (2.20 um, 37.80 um pitch) in the strips, as in the
       partition, and TopMetal1 straps (3.00 um) every 10 um over each
       SRAM, VDD and VSS alternating. TopMetal2 over the whole die,
       strapped down to the partitions' TopMetal1 pins and the strips'
       TopMetal1 straps
     - layouts of the release run at ``f5b636c``
   * - ``acq_group``
     - TopMetal1, north-south, 2.20 um wide: 46 ``VDD`` stripes
       (centres 42.10 to 1743.10 um) and 46 ``VSS`` stripes (23.20 to
       1724.20 um), each at a pitch of 37.80 um, from y = 7.34 um (6.93 um
       for 18 of the ``VSS`` stripes) to about 881 um
     - Metal1 rails (0.44 um), Metal5 straps (1.20 um) between the
       rails, VDD and VSS alternating every 37.80 um, Metal5 straps
       (1.60 um, 16 um pitch) over the SRAMs, TopMetal1 straps as pins
     - layouts of the release run at ``f5b636c``

The chip's grid connects to the top's TopMetal2 stripes. They end
9.60 um inside the west and east edges, and the abstract closes
TopMetal2 everywhere else over the die, so the chip's straps meet them
on TopMetal2 from the west and east sides. Inside the top, the
TopMetal2 straps repeat with each partition (twelve pairs per partition
and channel), so that no strap ends half on a partition's TopMetal1 pins.

The top's grid also holds five shorter TopMetal2 stripes: ``VSS`` at
y = 810.00 um and ``VDD`` at y = 1642.00 um between the SRAMs of the west
strip, and ``VSS`` at y = 914.00, 1834.00 and 2750.00 um (the last
2.50 um wide) in the channels between the partitions. They are part of
the grid only and carry no pin shapes, so the chip neither reaches them
nor counts them as supplies.

Decap
~~~~~

Both levels hold the kit's decap cells ``sg13g2_decap_8`` and
``sg13g2_decap_4`` between the rails in half of the free row area. None
stands within 10 um of an SRAM in the partition, within 20 um of an SRAM
at the top or in a channel between partitions. The table gives the cells
of the final layouts of the release run at commit ``f8625c8`` and the
capacitance between ``VDD`` and ``VSS`` that they add. The cells, area
and slow-corner capacitance are the flow's count in
``reports/final_decap.tsv`` of each level. The typical-corner figure is
computed from the same cell counts with 35.5 fF for a ``sg13g2_decap_8``
and 17.9 fF for a ``sg13g2_decap_4`` (design plan, Decap), since the
Liberty files give the cells no capacitance.

.. list-table::
   :header-rows: 1

   * - Level
     - ``sg13g2_decap_8``
     - ``sg13g2_decap_4``
     - Cells
     - Area (um2)
     - Slow, 1.08 V, 125 C
     - Typical, 1.20 V, 25 C
   * - ``acq_group``
     - 28,486
     - 2,201
     - 30,687
     - 377,769
     - 1.00 nF
     - 1.05 nF
   * - ``acq_top``, own cells
     - 139,027
     - 4,946
     - 143,973
     - 1,801,650
     - 4.78 nF
     - 5.02 nF
   * - ``acq_top`` with its four partitions
     - 252,971
     - 13,750
     - 266,721
     - 3,312,726
     - 8.79 nF
     - 9.23 nF

The decap cells leak through their gates, about 23 uW per partition and
110 uW in the top's own cells at the typical corner (design plan,
Decap). They are ``FIXED`` in the final DEF, and the hand-off netlist
``LEVEL_logic.v`` leaves them out with the fill.

Static IR drop
~~~~~~~~~~~~~~

The drops of the two levels add, so the 3% per rail of the
specification is shared as 1.5% per rail at each level. The figures are
the sign-off command's static analysis at ``typ_1p20V_25C`` (1.20 V),
with the power of each level's own workload and ideal supplies on every
supply pin shape of the level: 46 of each rail on TopMetal1 at the
partition, and at the top 49 of each rail on TopMetal2, the stripes that
cross the die. The top is fed at those 98 pin shapes alone. Its power,
212 mW, counts each partition with the 38.7 mW of the partition's own
sign-off run. Both figures are from the release run at commit ``f8625c8``. The figures stop at the top's supply pins, and the chip's
grid adds its own drop.

The same analysis gives each grid segment's current. On the baseline of
release 1.3 (sign-off run at commit ``2bd9e5c``) every segment of both
levels stays within the technology LEF's average current limit, taken at
the layer's minimum width or one cut. The highest load is a Metal1 rail
of the top at 53% of that bound (verification notes, Supply grid
current).

.. list-table::
   :header-rows: 1

   * - Level
     - Rail
     - Drop
     - Limit of the level
     - Run
   * - ``acq_group``
     - ``VDD``
     - 0.051% (0.61 mV)
     - 1.5%
     - sign-off of the release run at commit ``f8625c8``
   * - ``acq_group``
     - ``VSS``
     - 0.065% (0.78 mV)
     - 1.5%
     - sign-off of the release run at commit ``f8625c8``
   * - ``acq_top``
     - ``VDD``
     - 0.074% (0.88 mV)
     - 1.5%
     - sign-off of the release run at commit ``f8625c8``
   * - ``acq_top``
     - ``VSS``
     - 0.052% (0.62 mV)
     - 1.5%
     - sign-off of the release run at commit ``f8625c8``

Together the two levels drop 0.124% on ``VDD`` and 0.117% on ``VSS``,
against the 3% of the specification.

Routing over the block
----------------------

Each abstract closes every layer that its level uses, over the whole
die, and leaves the pins open. The partition routes signals on Metal2 to
Metal5 and has its grid on Metal1, Metal5 and TopMetal1, so its abstract
closes Metal1 to TopMetal1 and leaves TopMetal2 free; the top's grid
uses that layer over the partitions. The top routes signals on Metal2 to
TopMetal1 and has its grid on TopMetal2, so its abstract closes Metal1 to
TopMetal2, the kit's top layer. The chip can route nothing over the top,
and reaches every pin from outside the outline on the pin's own layer.

In the release run at commit ``f8625c8`` the top holds 16.0 mm of signal wire
on TopMetal1 and none above it, and the partition none above Metal5.
The sign-off command's routing, antenna and electrical checks pass on
both levels. The electrical check finds no pin over the slew,
capacitance or fanout limits in either mode at any corner (worst slew
at the slow corner 0.576 ns at the top and 0.661 ns in the partition,
against 0.8 ns).

Clocks
------

The top has three clocks, each with its own port and tree, asynchronous
to each other. The partition has ``core_clk`` alone.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Port
     - Level
   * - ``core_clk``
     - 7.2727 ns (137.5 MHz)
     - north edge of the top, west edge of the partition
     - both
   * - ``adc_clk``
     - 15.625 ns (64 MHz)
     - west edge
     - top
   * - ``ahb_clk``
     - 10.0 ns (100 MHz)
     - north edge
     - top

Insertion delay
~~~~~~~~~~~~~~~

The tables give the arrival of the rising edge at the register clock
pins, from the clock port, on the final layout with the sign-off
command's parasitics of each corner and the functional constraints'
port drive, without the OCV derates. Spread is the latest minus the
earliest arrival. ``scripts/clock_insertion.tcl`` measures them, and
``make views`` writes them to ``build/views/LEVEL/LEVEL_clocks.rpt``.
The timing views carry the same tree at each clock pin as
``min_clock_tree_path`` and ``max_clock_tree_path``, against the input
slew and with the derates applied.

Partition, release run at commit ``f8625c8`` (5654 registers, 42 of them spare
flops). The SRAM column gives the earliest and latest arrival at the
three SRAM clock pins:

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest (ns)
     - Mean (ns)
     - Latest (ns)
     - Spread (ns)
     - SRAMs (ns)
   * - ``slow_1p08V_125C_aged``
     - 1.160
     - 1.229
     - 1.340
     - 0.181
     - 1.145 to 1.274
   * - ``fast_1p32V_m40C``
     - 0.429
     - 0.486
     - 0.538
     - 0.109
     - 0.449 to 0.505
   * - ``fast_1p32V_m40C_aged``
     - 0.449
     - 0.508
     - 0.563
     - 0.114
     - 0.469 to 0.528
   * - ``typ_1p20V_25C``
     - 0.675
     - 0.736
     - 0.806
     - 0.131
     - 0.684 to 0.765

Top, release run at commit ``f8625c8``. The ``core_clk`` rows count the top's
own 8224 registers (85 of them spare flops), the ``adc_clk`` rows 629 (9)
and the ``ahb_clk`` rows 109 (12). The partitions' registers follow
their clock pins by the partition's own insertion above, so at the slow
corner they lie about 2.08 to 2.31 ns after the top's clock port, and
every ``core_clk`` register of the design lies within 2.05 to 2.31 ns.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest (ns)
     - Mean (ns)
     - Latest (ns)
     - Spread (ns)
     - Partition clock pins (ns)
     - SRAMs (ns)
   * - ``core_clk``
     - ``slow_1p08V_125C_aged``
     - 2.052
     - 2.164
     - 2.290
     - 0.238
     - 0.922 to 0.965
     - 2.082 to 2.167
   * - ``core_clk``
     - ``fast_1p32V_m40C``
     - 0.902
     - 0.964
     - 1.048
     - 0.146
     - 0.375 to 0.474
     - 0.917 to 0.984
   * - ``core_clk``
     - ``fast_1p32V_m40C_aged``
     - 0.940
     - 1.005
     - 1.092
     - 0.152
     - 0.392 to 0.490
     - 0.955 to 1.025
   * - ``core_clk``
     - ``typ_1p20V_25C``
     - 1.299
     - 1.371
     - 1.468
     - 0.169
     - 0.559 to 0.637
     - 1.316 to 1.387
   * - ``adc_clk``
     - ``slow_1p08V_125C_aged``
     - 0.738
     - 0.790
     - 0.824
     - 0.086
     - 
     - 
   * - ``adc_clk``
     - ``fast_1p32V_m40C``
     - 0.315
     - 0.335
     - 0.360
     - 0.045
     - 
     - 
   * - ``adc_clk``
     - ``fast_1p32V_m40C_aged``
     - 0.329
     - 0.350
     - 0.375
     - 0.046
     - 
     - 
   * - ``adc_clk``
     - ``typ_1p20V_25C``
     - 0.457
     - 0.484
     - 0.511
     - 0.054
     - 
     - 
   * - ``ahb_clk``
     - ``slow_1p08V_125C_aged``
     - 0.656
     - 0.681
     - 0.704
     - 0.048
     - 
     - 
   * - ``ahb_clk``
     - ``fast_1p32V_m40C``
     - 0.273
     - 0.298
     - 0.320
     - 0.047
     - 
     - 
   * - ``ahb_clk``
     - ``fast_1p32V_m40C_aged``
     - 0.285
     - 0.311
     - 0.333
     - 0.048
     - 
     - 
   * - ``ahb_clk``
     - ``typ_1p20V_25C``
     - 0.399
     - 0.425
     - 0.448
     - 0.049
     - 
     - 

On the final layout of the release run at commit ``f8625c8``, ``core_clk``
enters the top through its ``sg13g2_buf_16`` at (424.80, 3738.42). The
east strip's clock is a branch of its own from that buffer. It runs
through seven ``sg13g2_buf_16`` on the corridor's rows at
y = 3708.18 um, from x = 922.08 to 2638.56 um, and the tree below the
last of them drives every clock pin of the east strip. The three SRAM
clock pins of the west strip take 2.08 to 2.17 ns at the slow corner,
and the latest registers 2.29 ns.

Clock trunk
~~~~~~~~~~~

The trunk of every clock runs above its last buffer level on Metal4 and
Metal5 at 0.40 um, twice the minimum width. At the top a partition's
clock pin is a trunk load, so the nets from the leaf buffers into the
partitions' clock pins belong to the trunk of ``core_clk``.
``scripts/trunk_report.tcl`` reports the trunk wire of each clock by
layer and width, on a line for each clock, and ``make views`` writes its
report to ``build/views/LEVEL/LEVEL_trunk.rpt``. The table gives the
release run at commit ``f8625c8``.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Trunk nets
     - Metal4 at 0.40 um
     - Metal5 at 0.40 um
     - Narrower or on other layers
   * - ``acq_group``
     - ``core_clk``
     - 156
     - 22.8 mm
     - 22.9 mm
     - none (pass)
   * - ``acq_top``
     - ``core_clk``
     - 299
     - 46.0 mm
     - 34.1 mm
     - none (pass)
   * - ``acq_top``
     - ``adc_clk``
     - 29
     - 3.54 mm
     - 3.21 mm
     - none (pass)
   * - ``acq_top``
     - ``ahb_clk``
     - 7
     - 2.09 mm
     - 1.43 mm
     - none (pass)

The report lists apart, and does not judge, the 0.20 um wire of at most
one row that enters a pin of the net, steps shorter than the layer's own
width, and the router's patches. In the release run at commit ``f8625c8`` the
wire into pins comes to 362 um at the partition, and at the top to
342 um for ``core_clk``, 23 um for ``adc_clk`` and 3.2 um for
``ahb_clk``. The short steps come to 0.03 um (``core_clk``) at the top
and to none elsewhere. Because the router now and then turns a wide
trunk wire through a longer step at 0.20 um, the ECO stage of each level
routes every trunk net with such a step again.

Resets
------

Each clock has an active-low reset port: ``core_rst_n``, ``adc_rst_n``
and ``ahb_rst_n`` at the top, ``core_rst_n`` at the partition. A reset
is asserted asynchronously and released through a two-stage
synchronizer of its own domain. Every reset must be held low for at
least 250 ns, which is 16 cycles of ``adc_clk``, 25 of ``ahb_clk`` and
34 of ``core_clk`` (interface specification, Clocks and resets). A
shorter pulse has an undefined effect.

Inside the top, each partition's ``core_rst_n`` comes from the top's own
``core_clk`` synchronizer and is synchronized again in the partition,
which leaves reset two cycles after its ``core_rst_n`` rises. In the
constraints, each reset port is bounded to one ``core_clk`` period
(7.2727 ns) with clock latency ignored, and its removal is not timed.
Besides its synchronizer, ``ahb_rst_n`` reaches one gate of the AHB
slave, which masks at ``ahb_hreadyout`` the flop that holds an address
phase taken while the synchronizer still holds the slave. The port
therefore reads 1 from the start of the reset, and the path from
``ahb_rst_n`` to ``ahb_hreadyout`` is combinational, under the same
bound. In ``shift`` the bound is the shift period (40 ns), and the reset ports
must be held high while shifting.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``core_clk`` 137.5 MHz, ``adc_clk`` 64 MHz, ``ahb_clk`` 100 MHz
   * - ``shift``
     - 1
     - 1
     - 25 MHz (40 ns) on every clock port, the three treated as
       asynchronous

With ``test_mode`` at 1 every reset wrapper passes its port reset
straight past its synchronizer, so that a shift through the
synchronizer's flops cannot reset a domain. ``scan_en`` drives the test
enable of every clock gate. The chip must hold both pins at 0 in
functional operation, since the constraints of ``func`` take them as
constants.

Scan chains
-----------

Every flop of the design is a scan flop on one chain, and each chain
stays in one clock domain, so no chain needs a lockup latch. No chain
ends on the first stage of a synchronizer. The spare flops (see Spare
cells) are scan flops on no chain, with their scan enable and scan data
on tie cells.

The partition has 8 chains on ``core_clk``, ``scan_in[i]`` to
``scan_out[i]``, of 701 flops (chains 0, 2, 4 and 6) and 702 flops
(chains 1, 3, 5 and 7), 5612 in all (release run at commit ``f8625c8``).

The top has 10 chains. Chain i of 0 to 7 runs from ``scan_in[i]``
through a share of the west strip's ``core_clk`` flops, then through
chain i of ``u_group0``, ``u_group1``, ``u_group2`` and ``u_group3`` in
turn, and ends in a share of the east strip's flops at ``scan_out[i]``.
Chains 8 and 9 lie in the west strip. The top's own flops per chain are
from ``build/acq_top/reports/scan_chains.tsv`` of the release run at commit
``f8625c8``, and their split between the strips is counted along each
chain's scan links in ``build/acq_top/final.def`` of the same build.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - West strip flops
     - Partition flops
     - East strip flops
     - Length
   * - 0, 2
     - ``core_clk``
     - 758
     - 4 x 701
     - 259
     - 3821
   * - 1, 3
     - ``core_clk``
     - 758
     - 4 x 702
     - 259
     - 3825
   * - 4, 6
     - ``core_clk``
     - 759
     - 4 x 701
     - 259
     - 3822
   * - 5
     - ``core_clk``
     - 759
     - 4 x 702
     - 259
     - 3826
   * - 7
     - ``core_clk``
     - 759
     - 4 x 702
     - 258
     - 3825
   * - 8
     - ``adc_clk``
     - 620
     - 
     - 
     - 620
   * - 9
     - ``ahb_clk``
     - 97
     - 
     - 
     - 97

``make scan-sim`` shifts a pattern through every chain of the netlist
and checks that each chain delays it by its flop count (verification
document, Scan shift simulation).

Port timing budgets
-------------------

Every port budget counts from the mean clock arrival at the level's
registers. The constraints express it with ``-reference_pin`` on the
register nearest that mean, so an input delay of 2.9 ns means that the
input must be stable 2.9 ns after the clock edge reaches that register,
which is the insertion delay above later than the edge at the clock
port. The minimum delay of every port is 0 ns. Inputs are driven by
``sg13g2_buf_4`` and outputs load 20 fF.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Clock
     - ``func``
     - ``shift``
   * - ``acq_top``
     - ``adc_valid``, ``adc_data``
     - ``adc_clk``
     - 7.0 ns input
     - 10 ns
   * - ``acq_top``
     - ``m_axis_*``
     - ``core_clk``
     - 2.9 ns each way
     - 10 ns
   * - ``acq_top``
     - ``ahb_h*``
     - ``ahb_clk``
     - 5.0 ns each way
     - 10 ns
   * - ``acq_top``
     - ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``, ``test_mode``
     - ``core_clk``
     - 1.818 ns (a quarter period)
     - 10 ns
   * - ``acq_top``
     - ``scan_in[8]``, ``scan_out[8]``
     - ``adc_clk``
     - 3.906 ns (a quarter period)
     - 10 ns
   * - ``acq_top``
     - ``scan_in[9]``, ``scan_out[9]``
     - ``ahb_clk``
     - 2.5 ns (a quarter period)
     - 10 ns
   * - ``acq_group``
     - the pin groups below
     - ``core_clk``
     - one budget per group
     - 10 ns
   * - ``acq_group``
     - ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``, ``test_mode``
     - ``core_clk``
     - 2.9 ns each way
     - 10 ns

In ``shift`` every port has a quarter of the 40 ns shift period each
way. The sign-off configurations of both levels hold the constraints to
these budgets.

Each pin group of the partition has a budget of its own, which the
partition's constraints and its sign-off configuration share
(``constraints/acq_group/budgets.tcl``). The budgets were set from the
time that the top's final layout takes outside the partition, with
room left for the top. ``make boundary-budgets`` reads the top flat at
``slow_1p08V_125C_aged`` in ``func``, with both levels' sign-off
parasitics, and gives the time that the top takes outside the worst
partition for each group, counted from that partition's mean register
clock. The check fails where the top leaves less than 0.5 ns of a budget
(verification notes, Boundary budgets). The table is its report in the
release run at commit ``f8625c8`` (``build/acq_top/logs/boundary_budgets.log``),
where the four partitions' mean register clocks lie between 1.993 and
2.024 ns. Worst slack is that of the paths through the group's pins of
any partition, from the same flat timing.

.. list-table::
   :header-rows: 1

   * - Pin group
     - Partition pins
     - Budget (ns)
     - Taken by the top (ns)
     - Room (ns)
     - Worst pin
     - Worst slack (ns)
   * - samples
     - ``sample_*`` (inputs)
     - 3.4
     - 1.98
     - 1.42
     - ``u_group0/sample_valid``
     - +3.20
   * - configuration
     - ``config_valid``, ``config_write``, ``config_addr`` (inputs)
     - 3.9
     - 2.72
     - 1.18
     - ``u_group3/config_addr[4]``
     - +1.69
   * - configuration data
     - ``config_wdata`` (inputs)
     - 4.7
     - 3.52
     - 1.18
     - ``u_group0/config_wdata[9]``
     - +1.84
   * - replay handshake
     - ``replay_ready`` (input)
     - 2.9
     - 1.70
     - 1.20
     - ``u_group0/replay_ready``
     - +1.54
   * - readback
     - ``config_ready``, ``config_rdata`` (outputs)
     - 5.3
     - 3.90
     - 1.40
     - ``u_group0/config_ready``
     - +2.18
   * - reports
     - ``report_*``, ``replay_*`` (outputs)
     - 5.2
     - 4.01
     - 1.19
     - ``u_group0/report_valid``
     - +2.16

The 24 partition outputs that the top leaves open (``replay_first`` and
``report_data[31:27]`` of each partition) are counted apart and not
judged. The top's placement, clock tree, routing and ECO stages time
every budgeted partition pin at its budget and keep 0.6 ns of it, the
check's 0.5 ns and 0.1 ns for the difference between the flow's
extraction and sign-off's (design plan, Partition budgets at the top).
In the build every group keeps at least 1.18 ns, where release 1.0.1 and
release 1.1 left 0.34 ns in the configuration and readback groups.

Crossings between the top's clocks are bounded to one ``core_clk``
period (7.2727 ns in ``func``, 40 ns in ``shift``) with clock latency
ignored, and have no hold check. They are inside the top and need
nothing from the chip.

Partition replay rules
----------------------

The top's merger reads the replay header from the served partition's
pins and pops a replay decision in the cycle after the replay's last
byte was taken. It therefore relies on two rules that every partition
keeps on its replay port (interface specification, History and replay):

.. list-table::
   :header-rows: 1

   * - Rule
     - Pins
   * - ``replay_channel``, ``replay_number`` and ``replay_lost`` hold
       their values from the first offer of a replay to the cycle in
       which its last byte is taken
     - ``replay_valid``, ``replay_ready``, ``replay_last`` and the three
       header fields
   * - the next replay is first offered 11 cycles after the cycle in
       which the last byte of the one before was taken, or later
     - ``replay_valid``, ``replay_ready``, ``replay_last``

The checker ``tb/replay_rules.sv`` holds both rules on the partition's
ports. It runs in the partition testbench, which the sign-off command
runs on the RTL and the netlists, and ``make replay-rules`` binds it into
all four partitions of the top for every run of the top testbench on the
RTL (verification notes, Replay rules). A rebuild of the partition must
keep both rules.

SRAMs
-----

Every SRAM stands behind a wrapper in ``rtl/common`` that ties its
built-in self-test port inactive, so the chip cannot reach the macros'
BIST. The macros are tested through the functional ports only.

.. list-table::
   :header-rows: 1

   * - Pin
     - Tied to
     - Reason
   * - ``A_DLY``
     - 1
     - the datasheet's recommended delay setting
   * - ``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``,
       ``A_BIST_REN``, ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``
     - 0
     - BIST port unused
   * - ``A_REN``
     - the inverse of ``A_WEN``
     - not tied: a read whenever the access is no write

.. list-table::
   :header-rows: 1

   * - Level
     - Instance
     - Macro
     - Wrapper
   * - ``acq_top``
     - ``u_chan.u_hist0``, ``u_chan.u_hist1``, ``u_chan.u_coef``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - ``sram_64x64``
   * - ``acq_group``
     - ``u_list``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - ``sram_64x64``
   * - ``acq_group``
     - ``u_hist_lo``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - ``sram_256x64``
   * - ``acq_group``
     - ``u_hist_hi``
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - ``sram_256x16``

Spare cells
-----------

Both levels hold clusters of unused cells, placed and routed with the
design, so that a later logic change can be made in the metal layers
alone. Logic clusters stand over the logic of both levels and hold 18
cells each. The top also has four small clusters of 7 cells on the
fourth row of its north corridor, halfway between the repeater stops,
for changes on the wires between the strips.

.. list-table::
   :header-rows: 1

   * - Cell
     - Logic cluster
     - Corridor cluster
     - Pins
   * - ``sg13g2_sdfrbpq_1``
     - 2
     -
     - D, SCD and SCE tied low, RESET_B tied high, CLK on a leaf of the
       clock tree, Q open
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - 1 each
     - inputs tied low, output open
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``,
       ``sg13g2_xor2_1``
     - 1 each
     -
     - inputs tied low, output open
   * - ``sg13g2_inv_1``
     - 2
     -
     - input tied low, output open
   * - ``sg13g2_inv_2``
     -
     - 2
     - input tied low, output open
   * - ``sg13g2_buf_8``
     - 1
     - 2
     - input tied low, output open
   * - ``sg13g2_tielo``
     - 4
     - 1
     - the cluster's own tie-low nets, at most 8 pins each
   * - ``sg13g2_tiehi``
     - 1
     -
     - the two RESET_B pins

The table gives the clusters by region on the final layouts of the release
run at commit ``f8625c8``, from the spare check
(``build/LEVEL/logs/check_spares_final.log``), with the regions and
clocks read from the final DEF. Every spare flop takes the clock of
registers near it, and every register of the design lies within 400 um
of a spare flop of its own clock.

.. list-table::
   :header-rows: 1

   * - Region
     - Logic clusters
     - Corridor clusters
     - Spare cells
     - Spare flops by clock
   * - ``acq_group``, each partition
     - 21
     - 0
     - 378
     - 42 on ``core_clk``
   * - ``acq_top``, west strip
     - 31
     - 0
     - 558
     - 41 on ``core_clk``, 9 on ``adc_clk``, 12 on ``ahb_clk``
   * - ``acq_top``, east strip
     - 22
     - 0
     - 396
     - 44 on ``core_clk``
   * - ``acq_top``, north corridor
     - 0
     - 4
     - 28
     - none
   * - ``acq_top``, own cells
     - 53
     - 4
     - 982
     - 85 on ``core_clk``, 9 on ``adc_clk``, 12 on ``ahb_clk``

The spares are 1.36% of the partition's other cells (27,708, fill and
decap left out) and 1.99% of the top's (49,253). In the same build every
standard cell of the partition (fill, decap, diodes and tie cells aside)
lies within 257 um of a logic cluster, and every register within 250 um
of a spare flop. At the top every such cell lies within 378 um of a
logic cluster, the 216 cells of the corridor within 259 um of a corridor
or logic cluster, and every register within 304 um (``core_clk``),
294 um (``adc_clk``) and 270 um (``ahb_clk``) of a spare flop of its
clock. The distances are Manhattan, between cell centres.

Every spare instance, and every net that a spare tie cell drives, starts
with the level's prefix, ``spare_group_`` in the partition and
``spare_top_`` at the top. An instance is named
``<prefix><cluster>_<function><n>``, with logic clusters ``c00``,
``c01`` and on, corridor clusters ``n00`` to ``n03`` from west to east,
and n counting from 0 within the cluster (``spare_group_c07_nand1``,
``spare_top_n02_tie_lo0``). A tie net is ``<prefix><cluster>_lo<n>`` or
``<prefix><cluster>_hi<n>`` after its cell. The hand-off netlists hold
the spares with their outputs open, and the spare flops are registers
that nothing reads, so the chip's own equivalence and scan checks must
expect them.

A metal-only change
~~~~~~~~~~~~~~~~~~~

A change takes the nearest cluster that has the cells it needs, with a
spare flop on the clock of each register that it adds. The spare gates,
the tie cells and the tie nets are dont_touch in the level's database,
so the change clears that mark on the cells and tie nets that it edits
and sets it again on what is left. The edited inputs leave their tie
nets for the change's signals, and the outputs are wired to the change's
loads. A spare flop needs D and Q wired, because its clock is already a
leaf of the tree, its RESET_B moves to the design's reset where the new
register must reset, and its scan pins join a chain where the chains
stay balanced. A used spare keeps its name, and the change's table lists
it, so that the spare check counts it as logic and still judges the rest
of its cluster as spares. Only the changed nets are routed again, in a
session that holds every other net's wiring fixed, and no cell moves, so
the base layers stay as they are. A tie cell whose pins have all been
taken stays in place with its output open. Release 1.2.1 is such a
change (Release 1.2.1 below).

The change taps its signal from a flop output, a buffer or an inverter.
A net driven by a single-stage x1 gate is tapped only within that gate's
own reach, 130 to 250 um, because the gate also drives its own loads. A
spare NAND gate drives its load within the slew limit up to 400 um from
the cluster, and the NOR, exclusive OR and and-or gates up to 280 to
330 um, beyond which the change drives the load through the cluster's
``sg13g2_buf_8``. At the full 400 um a change adds about 1.26 ns to its
own path and 0.35 ns to every other path through its source (design
plan, Reach and D_MAX).

Antenna rules
-------------

The sign-off command's antenna check found no net that breaks the
technology LEF's antenna rules at either level in the release run at commit
``f8625c8``. Every signal port of each level carries an antenna
diode (``sg13g2_antennanp``) on its own net, beside the pin for an input
and beside the driver for an output, so a long wire that the next level
brings to a pin is discharged inside the block. The abstracts carry the
pins' antenna areas (``ANTENNAGATEAREA``, ``ANTENNADIFFAREA`` and the
partial metal and cut areas) for the chip's own check. These figures
follow the wiring inside the level, so they differ from those of
release 1.0.1 and 1.1 on most pins (see Views), and the chip's check
must read them from the abstracts of release 1.2.

Grade
-----

The fifteen-year grade is a late derate of 5% on every cell delay, on
top of 5% OCV. ``make grade`` runs ``grade/make_grade.py``, which reads
the installed kit and writes eight Liberty files to ``build/grade``: the
standard cells and the three SRAMs, each at ``slow_1p08V_125C_aged`` and
``fast_1p32V_m40C_aged``. The SRAMs' fast views come from the kit's
``fast_1p32V_m55C`` files, since the kit has no SRAM view at -40 C.

.. list-table::
   :header-rows: 1

   * - Liberty content
     - Graded file
   * - ``cell_rise`` and ``cell_fall`` tables
     - the kit's values times 1.05
   * - ``max_transition``, ``default_max_transition``
     - the kit's value, capped at 0.8 ns
   * - every other attribute and table
     - the kit's, unchanged

The grade only tightens. Each file is compared with the kit's file that
it was made from before it is kept, and a file in which any value is
easier than the kit's (a smaller delay, a larger limit, a dropped arc or
table) or not graded exactly is set aside as ``.rejected`` and fails the
run. ``make grade-test`` loosens copies of graded files in each of these
ways and shows the comparison fail on every one. The aged corners'
constraints divide the early cell derate by 1.05, so early cell delays
stay at the kit's times 0.95. The chip must time the block at the aged
corners with these same files and derates.

Views
-----

The partition has one set of views, the hand-off views in
``build/views/acq_group``. The top's flow, its sign-off configuration
and flat timing all read them: the abstract, the GDS, the netlist, and
the timing view and sign-off parasitics of each corner. Before the top's
synthesis, ``make`` writes the partition's abstract, GDS and timing
views from its final database. Views of the placed partition, with
ideal clocks and estimated wires, serve only the landing checks'
synthesis of the top.

``make views`` (rules in ``flow/views.mk``) writes every view of a level
into ``build/views/LEVEL`` from that level's final database as it
stands, and never reruns a stage of the flow: the final databases come
from ``make finish-group`` and ``make finish-top``. Logs are in
``build/views/LEVEL/logs``. ``make integration-figures`` prints the
layout figures of this document (``scripts/integration_figures.tcl``),
the clock insertion and the static IR drop of the last whole sign-off
run in ``build/signoff/LEVEL``, which need not be of the same layout.

.. list-table::
   :header-rows: 1

   * - View (in ``build/views/LEVEL``)
     - Made from
     - Command
   * - ``LEVEL.gds``
     - ``build/LEVEL/final.gds``, which at the top already holds the
       partition's layout four times
     - copied
   * - ``LEVEL.lef``
     - ``build/LEVEL/final.odb``
     - ``scripts/views.tcl`` (``write_abstract_lef
       -bloat_occupied_layers``)
   * - ``LEVEL.v``
     - ``build/LEVEL/final.v``, every cell
     - copied
   * - ``LEVEL_logic.v``
     - ``build/LEVEL/final.odb``, without fill, decap, tap and antenna
       cells (the spare cells stay)
     - ``scripts/views.tcl`` (``write_verilog -remove_cells``)
   * - ``spef/LEVEL_CORNER.spef``, four corners
     - ``build/LEVEL/final.def``
     - ``signoff run signoff/LEVEL.toml --only parasitics --out
       build/views/LEVEL/signoff``, its ``parasitics/CORNER.spef``
       copied
   * - ``LEVEL_CORNER.lib``, four corners
     - ``build/LEVEL/final.odb``, the SPEF of that corner, the
       functional constraints without their input drive; at the top
       also the partition's view of that corner
     - ``scripts/views.tcl`` (``write_timing_model``), one session per
       corner
   * - ``sdc/LEVEL_MODE_CORNER.sdc``, two modes at four corners
     - ``build/LEVEL/final.odb``, the SPEF of that corner,
       ``constraints/LEVEL/MODE.sdc``
     - ``scripts/views.tcl`` (``write_sdc``), one session per mode and
       corner
   * - ``LEVEL_trunk.rpt``
     - ``build/LEVEL/final.def``
     - ``scripts/trunk_report.tcl``
   * - ``LEVEL_clocks.rpt``
     - ``build/LEVEL/final.odb``, the SPEF of each corner,
       ``constraints/LEVEL/func.sdc``
     - ``scripts/clock_insertion.tcl``, one session per corner

The parasitics are the sign-off command's own. It extracts each level
once with the flow's extraction rules and the technology LEF's via
resistances, and writes one SPEF per corner with the capacitance scaled
by 1.12 at ``slow_1p08V_125C_aged`` (maximum RC), 1.00 at
``typ_1p20V_25C`` and 0.88 at both fast corners (minimum RC). The
resistance is not scaled. The top's SPEF holds the top's own nets, and
a flat analysis reads each partition's SPEF under its instance name.
Flat timing, the boundary budget check and the clock slew check read
these per-corner parasitics of both levels.

The timing views model ``func``. Each is written in a session with its
own corner loaded alone, because with several corners loaded every view
takes the slow corner's clock to output, and without
``set_driving_cell``, which the model would count into every arc through
the clock port. ``scan_en`` and ``test_mode`` are constants in ``func``
and have no arcs in the views.
In the views of the baseline of release 1.3 (sign-off run at commit
``2bd9e5c``), ``report_valid`` follows ``core_clk`` by 0.720 ns at
``fast_1p32V_m40C``, 0.753 ns at ``fast_1p32V_m40C_aged``, 1.075 ns at
``typ_1p20V_25C`` and 1.784 ns at ``slow_1p08V_125C_aged``, each at the
table's smallest load, so no view carries another corner's delays.

The constraints views are flat, with every sourced file resolved, in
the units of the Liberty files (ns, pF). They are written per corner as
well as per mode, because the early cell derate (0.95 at the kit's
corners, 0.95 / 1.05 at the aged ones) and the reference register of
the port budgets differ between corners. The ``func`` views of every
corner and the ``shift`` views at ``fast_1p32V_m40C`` of the release run
at commit ``f5b636c`` were read back on the layouts of that run with the
router's timer, and gave the same worst setup and hold slack as the
source constraints (at the slow corner in ``func``, setup +0.297 ns and
hold +0.358 ns at the partition, setup +0.270 ns and hold +0.398 ns at
the top). The router can pick another reference register than the
sign-off command does when several lie equally near the mean. In that
run the two picks differ in arrival by at most 3.6 ps at the partition
(at ``typ_1p20V_25C``) and 4.3 ps at the top (``core_clk`` at
``fast_1p32V_m40C``). The read-back was not repeated on the release run at
commit ``f8625c8``.

Abstracts of release 1.0.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 keeps the abstracts that chip integration holds for release
1.0.1 and 1.1. Both are kept in ``flow/abstracts/release_1_0_1/``
(``acq_group.lef`` and ``acq_top.lef``, the written files of release
1.1's release run without their first comment line), and
``make abstracts-compare`` builds the views of both levels and compares
each level's ``build/views/LEVEL/LEVEL.lef`` with its file there
(``scripts/compare_abstracts.py``). The class, foreign cell, origin,
size, symmetry and site, every pin with its direction, use and shapes,
the supply pins and the obstructions must be equal. The antenna figures
of the pins, which follow the wiring inside the level, are listed and
not judged. The log is ``build/views/LEVEL/logs/abstract_compare.log``.

In the release run at commit ``f8625c8`` both abstracts compare equal. The
partition's has 182 pins with 272 shapes and 46 shapes of each supply
on TopMetal1, and the top's 220 pins with 316 shapes and 49 of each
supply on TopMetal2. The antenna figures differ on 171 of the
partition's pins and 178 of the top's.

Release history
---------------

.. list-table::
   :header-rows: 1

   * - Release
     - Commit of its release run
     - Content
   * - 1.0.1
     - ``f5b636c``
     - both levels built from the RTL and signed off, with the dies,
       pins, supply pins and grids that the later releases keep
   * - 1.1
     - ``2f48ad4``
     - ``CONTROL.REPLAY_OFF`` added as an ECO on the routed top of
       release 1.0.1, with the partition and both abstracts unchanged
   * - 1.2
     - ``f8625c8``
     - release 1.1's function in the RTL, both levels rebuilt from it
       with spare cells and decap, and the top's repair held to the
       partition pin budgets
   * - 1.2.1
     - ``4533b3d``
     - ``CONTROL.COUNT_OFF`` added to release 1.2's routed top in the
       metal and via layers alone, from its spare cells
   * - 1.3 baseline (not a release)
     - ``2bd9e5c``
     - release 1.2.1's function in the RTL, both levels rebuilt with the
       top's repair held 0.3 ns above zero setup slack
   * - 1.3
     - ``b0839f8`` (first run at ``c10e399``)
     - clock gates in place of the hold multiplexers of seldom loaded
       register groups, and the list SRAM read only for valid entries,
       both levels rebuilt; the AHB slave's reset release repaired

Release 1.1's ECO, its patches and its own sign-off configuration are not
part of release 1.2, whose RTL holds ``CONTROL`` and the merger as
release 1.1 built them. Each earlier release is rebuilt by ``make
signoff`` in a clean checkout of its own commit. Against release 1.1 the
chip sees the following (release 1.1's figures from its release run,
release 1.2's from the release run at commit ``f8625c8``).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.2
   * - die, pins, supply pins and obstructions of both abstracts
     - those of release 1.0.1
     - the same, compared equal (see Abstracts of release 1.0.1)
   * - antenna figures of the pins
     - those of release 1.0.1
     - new on 171 of the partition's 182 pins and 178 of the top's 220
   * - ports and registers
     - ``CONTROL`` at 0x000C (interface specification, Replays off)
     - the same
   * - ``ID``
     - 0x4D410101
     - 0x4D410102
   * - ``core_clk`` insertion at the top's registers, mean at
       ``slow_1p08V_125C_aged``
     - 2.544 ns
     - 2.164 ns
   * - ``core_clk`` insertion at the partition clock pins,
       ``slow_1p08V_125C_aged``
     - 1.319 to 1.363 ns
     - 0.922 to 0.965 ns
   * - top's own flops on scan chains 0 to 7
     - 1,018 (chains 0 to 2), 1,017 (3 to 7)
     - 1,017 (chains 0 to 3 and 7), 1,018 (4 to 6)
   * - scan chain lengths, chains 0 to 7
     - 3,821 to 3,826
     - 3,821 to 3,826, in another order per chain (see Scan chains)
   * - scan chains 8 and 9
     - 620 and 97
     - 620 and 97
   * - cells without a function
     - none
     - spare cells and decap in both levels (see Spare cells, Decap)
   * - flat timing, setup at ``slow_1p08V_125C_aged`` and hold at
       ``fast_1p32V_m40C_aged``
     - +0.298 ns and +0.105 ns
     - +0.089 ns and +0.124 ns

The GDS, the netlists, the parasitics, the timing views and the
constraints views of both levels are new, and the timing views carry
the new clock trees at their clock pins. A chip that places release 1.1
takes release 1.2 by swapping every view of the top, the abstract
included for its antenna figures, with no change to its floorplan or
routing. The port budgets at the top's ports are unchanged.

The sign-off command's figures of release 1.2 are those of the release run at
commit ``f8625c8``. Slack is that of ``func``, with the 5% OCV and the
grade's derate at the aged corners.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``acq_group`` setup (ns)
     - ``acq_group`` hold (ns)
     - ``acq_top`` setup (ns)
     - ``acq_top`` hold (ns)
   * - ``slow_1p08V_125C_aged``
     - +0.348
     - +0.390
     - +0.125
     - +0.410
   * - ``typ_1p20V_25C``
     - +1.020
     - +0.253
     - +2.009
     - +0.262
   * - ``fast_1p32V_m40C_aged``
     - +1.268
     - +0.133
     - +2.576
     - +0.126
   * - ``fast_1p32V_m40C``
     - +1.295
     - +0.148
     - +2.784
     - +0.149

.. list-table::
   :header-rows: 1

   * - Figure
     - ``acq_group``
     - ``acq_top``
   * - verdict
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS``
   * - placed cells
     - 28,086
     - 50,235
   * - cell area
     - 568,308 um2
     - 953,768 um2
   * - utilization
     - 48.85%
     - 65.39%
   * - power of the workload at ``typ_1p20V_25C``
     - 38.7 mW
     - 212 mW, each partition counted at 38.7 mW
   * - worst static IR drop
     - 0.065% (``VSS``)
     - 0.074% (``VDD``)
   * - mean ``core_clk`` register arrival at ``slow_1p08V_125C_aged``
     - 1.207 ns
     - 2.125 ns
   * - clock skew, as the sign-off command reports it
     - 0.143 ns
     - 0.146 ns

Release 1.2.1
-------------

Release 1.2.1 changes nine masks of release 1.2's top and nothing else
(design plan, Release 1.2.1). ``make signoff`` in a clean checkout of
commit ``4533b3d`` builds release 1.2 and then the change on its routed
top into ``build/eco``, signs it off with that commit's
``signoff/acq_top_eco.toml`` and writes its views into
``build/eco/views``. The partition and its views are those of release
1.2. The figures below come from the release run at commit ``4533b3d``,
which gave ``SIGNOFF PASS`` on ``acq_top_eco`` (32 passed) and passed
every project check on the changed top.

.. list-table:: Mask set of release 1.2.1 (``make eco-layers``)
   :header-rows: 1

   * - Layer
     - Shapes removed
     - Shapes added
   * - Metal1, Via1
     - 12, 12
     - 26, 26
   * - Metal2, Via2
     - 241, 59
     - 405, 167
   * - Metal3, Via3
     - 159, 19
     - 605, 167
   * - Metal4, Via4
     - 36, 2
     - 312, 4
   * - Metal5
     - 3
     - 6

Every base layer (wells, diffusion, poly, implants, contacts), the fill
and decap, TopVia1, TopMetal1, TopVia2 and TopMetal2 are unchanged, and
the placed cells and every cell definition of the GDS are the same. The
shapes are those of the top cell's own wires and vias.

The chip sees the following against release 1.2.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - Release 1.2.1
   * - die, pins, supply pins and obstructions of the abstract
     - those of release 1.0.1
     - the same, compared equal
   * - ``CONTROL``
     - bit 0 ``REPLAY_OFF``
     - bit 1 ``COUNT_OFF`` as well (interface specification, Counting
       off); a host writes every other bit as 0
   * - ``ID``
     - 0x4D410102
     - 0x4D410103
   * - ``REPORT_DROPPED``, ``BREAKS``, ``FRAMES``
     - count every event
     - count only while ``COUNT_OFF`` is 0, which it is after reset
   * - top's own flops on scan chain 1, and chain 1's length
     - 1,017, 3,825
     - 1,018, 3,826 (the new register between
       ``u_chan.u_fft.warm[0]`` and ``u_chan.u_fft.out_valid``)
   * - spare cells of the top
     - 982 in 57 clusters
     - 965, with 17 of clusters ``c12`` and ``c13`` used as logic
   * - setup slack at ``slow_1p08V_125C_aged``, sign-off
     - +0.125 ns
     - +0.119 ns
   * - hold slack at ``fast_1p32V_m40C_aged``, sign-off
     - +0.126 ns
     - +0.126 ns
   * - flat timing, setup and hold, ``func``
     - +0.089 ns, +0.124 ns
     - +0.088 ns, +0.124 ns
   * - least room of a partition pin budget
     - 1.18 ns (configuration)
     - 0.81 ns (readback, ``u_group0/config_ready``)

The used spares keep their names, with the prefix ``spare_top_``, and
the change table of commit ``4533b3d`` (``eco/count_off.tsv``) lists them
with every pin that the change moved. A
tool that takes every ``spare_top_`` instance for an unused cell must read
that table: ``spare_top_c12_flop1`` is the ``COUNT_OFF`` register, which
resets with the core domain and is on scan chain 1, and these gates are
logic.

.. list-table:: Spare cells used by release 1.2.1
   :header-rows: 1

   * - Cluster
     - Cells
   * - ``c12`` (866, 1815 um)
     - ``flop1``, ``mux0``, ``nand0``, ``nand1``, ``inv1``, ``buf0``
   * - ``c13`` (595, 2099 um)
     - ``inv0``, ``inv1``, ``nand0``, ``nand1``, ``nor0``, ``nor1``,
       ``a21oi0``, ``o21ai0``, ``mux0``, ``xor0``, ``buf0``

Cluster ``c13`` has only its two flops left, and ``c12`` one flop
and six gates, of which ``inv0``'s output and ``flop0``'s output have no
free way in on Metal2 and would need a neighbour's wire moved. A later
change near the register file takes the clusters next to these. The
timing views, netlists, parasitics and GDS of the top are new, and the
abstract is unchanged. A chip that places release 1.2 takes release 1.2.1
by swapping those views and the masks above.

Release 1.3 baseline
--------------------

The baseline of release 1.3 carries ``CONTROL.COUNT_OFF`` in the RTL, so
no spare cell is used as logic, and it rebuilds both levels with the
top's setup repair held at a margin of 0.3 ns (design plan, Release 1.3).
Its figures come from one ``make signoff`` from a clean checkout of commit
``2bd9e5c``, which gave ``SIGNOFF PASS`` at both levels and passed every
project check. It is not a release, and its views are not handed off.
Against release 1.2.1 the chip would see the following.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2.1
     - Release 1.3 baseline
   * - die, pins, supply pins and obstructions of both abstracts
     - those of release 1.0.1
     - the same, compared equal
   * - ``ID``
     - 0x4D410103
     - 0x4D410104
   * - ``CONTROL.COUNT_OFF``
     - spare cells of clusters ``c12`` and ``c13``
     - synthesized logic of the register file, with all 964 spares of
       the top unused
   * - setup and hold slack of the top at sign-off
     - +0.119 ns, +0.126 ns
     - +0.455 ns, +0.122 ns
   * - flat timing, setup and hold, ``func``
     - +0.088 ns, +0.124 ns
     - +0.440 ns, +0.087 ns
   * - least room of a partition pin budget
     - 0.81 ns (readback)
     - 1.41 ns (configuration and ``replay_ready``)
   * - spare cells of the top, share
     - 965 unused and 17 used, 1.96%
     - 964, 1.93% of 50,040
   * - power, measured over the sustained stream of each level's
       ``workload`` run
     - not measured on that window
     - 38.5 mW for the partition, 249.6 mW for the top with its
       partitions
   * - static IR drop, worst rail
     - 0.074% (top), 0.065% (partition)
     - 0.182% (top), 0.068% (partition)

The power and IR figures of the earlier releases were taken over whole
bench runs with idle time in them, so they are not comparable with the
baseline's, which counts the sustained stream alone.

Release 1.3
-----------

Release 1.3 lowers the power of both levels on the workload with clock
gates in place of the hold multiplexers of register groups that load
seldom, and with list reads of valid entries alone (design plan, Release
1.3). ``ID`` reads 0x4D410104 as in the baseline. The AHB slave's
behaviour at the release of ``ahb_rst_n`` is repaired, and nothing else
seen at a port or register changes. Its figures come from the release
run at commit ``b0839f8`` (``runs/release_1_3_repair.rst``), which gave
``SIGNOFF PASS`` on ``acq_group``. ``acq_top`` passed every sign-off
check but the drawn mutants (80% against 85%), and every project check
passed. Against release 1.2.1 the chip sees the following.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2.1
     - Release 1.3
   * - die, pins, supply pins and obstructions of both abstracts
     - those of release 1.0.1
     - the same, compared equal
   * - ``ID``
     - 0x4D410103
     - 0x4D410104
   * - AHB access whose address phase ends at the first edge after
       ``ahb_rst_n`` rises, with the slave's synchronizer releasing one
       edge late
     - ends OKAY after two wait cycles without effect, a read returning 0
     - waits and completes
   * - ``ahb_hreadyout`` in the reset from power-up
     - can be 0 until the reset's second edge of ``ahb_clk``
     - 1 from the start of the reset, through a combinational path from
       ``ahb_rst_n`` (see Resets)
   * - power over the sustained stream of each level's ``workload``
       run, ``typ_1p20V_25C``
     - not measured on that window (baseline of release 1.3: 38.5 mW
       for the partition, 249.6 mW for the top with its partitions)
     - 19.05 mW for the partition, 155.1 mW for the top with its
       partitions, of it 78.9 mW the top's own logic
   * - partition at a full list of 64 valid entries
     - not estimated
     - about 38.1 mW, an estimate from the baseline's breakdown that was
       not simulated (design plan, Release 1.3, Measures), so about
       235 mW for the top
   * - setup and hold slack of the top at sign-off
     - +0.119 ns, +0.126 ns
     - +0.623 ns, +0.120 ns
   * - flat timing, setup and hold, ``func``
     - +0.088 ns, +0.124 ns
     - +0.555 ns, +0.049 ns
   * - least room of a partition pin budget
     - 0.81 ns (readback)
     - 1.11 ns (``replay_ready``)
   * - core clock arrival at the top's registers, ``slow_1p08V_125C_aged``
       (sign-off's figure ``clock_arrival``)
     - see Insertion delay
     - 2.648 ns (partition 1.494 ns)
   * - static IR drop, worst rail
     - 0.074% (top), 0.065% (partition)
     - 0.099% (top), 0.056% (partition)

The partition's timing views of the four corners are written again from
its release 1.3 layout. Their pins and clocks are those of release 1.2.
The reset pin ``core_rst_n`` asks -0.81 ns of setup against ``core_clk``
at the slow corner (-0.58 ns in the baseline), because the new clock
gates take their reset term from the synchronizer's register and not
from the pin. The power figures are typical-corner figures of the
workload run with activity from a simulation without cell delays, so
they leave out glitches.

Open items
----------

* In release 1.2.1 the read data of ``CONTROL`` and ``ID`` pass two spare
  gates of cluster ``c13``, which stand 150 to 260 um from the read
  multiplexer, and the partitions' readback pins reach the same flops, so
  the least room of a partition pin budget fell from 1.18 ns to 0.81 ns
  (readback, above the check's 0.5 ns).
* Release 1.3's top holds 838 spares, 1.95% of its other cells, near
  the spare check's 2% bound. The count follows the logic clusters that
  placement gives and how many of them lie within reach of a control
  register (51 and 24 in the release run at ``b0839f8``). The first
  release run at ``c10e399`` placed 54 and 26 and failed the check at
  2.03%.
* The top's drawn mutants are 80% caught against 85%, on faults in gated
  groups that the locked top bench does not reach (``signoff/pending``).
* The list measure saves power only while most list entries are invalid.
  At 64 valid entries the partition draws about its baseline figure.
* In release 1.2.1 cluster ``c13`` beside the register file has no spare
  gate left, and ``c12`` has six, two of them with outputs shut in by
  Metal2 wires of nets that also run on Metal5. The baseline of release
  1.3 uses no spare, but nothing yet keeps a spare output free of other
  nets' Metal2 wires (design plan, Release 1.3, Spare pins in the routed
  layout).
* The top's replay rules are checked outside sign-off by ``make
  replay-rules``, and on the RTL only, because the sign-off command
  refuses a top testbench that reaches inside the design. In the
  partition the checker runs in the testbench that sign-off runs on the
  RTL and the netlists.
* The abstract comparison does not see the core area or the grid below
  the supply pin layer. Those are held only by the floorplan and grid
  scripts of release 1.0.1, which release 1.2 keeps unchanged.
* The spare check tells a spare from logic by its name prefix alone. It
  cannot check the dont_touch mark, which the DEF does not carry, so a
  spare that lost the mark in the database would pass.
* The 10% of D_MAX that is left for routing detours is not measured on
  the layouts, so a change at the full 400 um can find a longer wire
  than the reach derivation assumes.
* The spare check's rule on unread registers follows connections, not
  function, so a register whose every path to an output is blocked by
  constant logic counts as read.
* The equivalence tool's own key for unread registers is not used,
  because it takes no instance names and is refused beside the job's
  settings (tools notes, Equivalence). The spare flops pass equivalence
  as free registers, as any other unread register would, and only the
  spare check refuses the others.
* The top's spares are 1.99% of its other cells in release 1.2 and 1.93%
  in the baseline of release 1.3, near the 2% limit of the spare check.
  About 1,840 fewer other cells fail it, and release 1.3's measures are
  estimated to remove about 4,690, so release 1.3 resizes the clusters
  (design plan, Release 1.3, Spare cells).
* Flat timing of the release run at commit ``f8625c8`` leaves the top +0.089 ns
  of setup slack in ``func`` at the slow corner, against +0.298 ns in
  release 1.1. A metal-only change adds 0.35 ns to the other paths of a
  source that it taps at the full 400 um, so it must tap the sources of
  the worst paths nearer.
* The router's timer gives the partition's output paths about 0.16 ns
  less setup slack than the sign-off command (``report_data[3]`` at the
  slow corner in the release run of release 1.0.1, +0.297 ns against
  +0.458 ns). The router's timer takes
  the capture edge of an output budget from the early arrival at the
  reference register, with clock reconvergence pessimism removed, and the
  sign-off command's figure matches the late arrival there. Flat timing
  and the boundary budget check use the router's timer.
* DRC and LVS take the kit's SRAMs as black boxes at both levels, and the
  top's also the partition, which its own run checks. Neither level's
  DRC checked density.
* The top's timing views leave out the path exceptions that name a
  ``-to`` or ``-through`` (the bounds of the crossings), so their arcs
  can be tighter than the constraints.
