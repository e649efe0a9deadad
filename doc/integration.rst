Integration notes
=================

mandalay-acq is handed to chip integration as one hard block, the top
``acq_top``, which holds four placements of the partition ``acq_group``.
The chip places ``acq_top`` from its views and reads the views of
``acq_group`` only for flat analysis or a rebuild of the top. Both
levels run from the supplies ``VDD`` and ``VSS`` alone and have no
pads, analog pins or level shifters.

The figures below come from the release run of release 1.0.1, a clean
``make signoff`` at commit ``f5b636c``, which gave ``SIGNOFF PASS`` at
both levels (``build/signoff/acq_group`` and ``build/signoff/acq_top``
of that run). The top is built and signed off with the partition's
hand-off views in ``build/views/acq_group``, the only set of partition
views in the release (the views of the placed partition serve only the
landing checks). The views, clock reports and trunk reports of both
levels are in ``build/views/LEVEL``. Figures that the run does not
print, such as pin and grid positions, the top's scan chain shares and
the read-back of the views, were measured on its final databases
(``build/acq_group/final.*`` and ``build/acq_top/final.*``) and are
given as from the layouts of the release run. ``make
integration-figures`` prints the outlines, pins, supply pins, macros and
clock insertion again from the final databases (see Views).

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

Figures of the layouts of the release run at commit ``f5b636c``.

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

Figures of the layouts of the release run at commit ``f5b636c``.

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

Static IR drop
~~~~~~~~~~~~~~

The drops of the two levels add, so the 3% per rail of the
specification is shared as 1.5% per rail at each level. The figures are
the sign-off command's static analysis at ``typ_1p20V_25C`` (1.20 V),
with the power of each level's own workload and ideal supplies on every
supply pin shape of the level: 46 of each rail on TopMetal1 at the
partition, and at the top 49 of each rail on TopMetal2, the stripes that
cross the die. The top is fed at those 98 pin shapes alone. Its power,
208 mW, counts each partition with the 38.2 mW of its own run. The
figures stop at the top's supply pins, and the chip's grid adds its own
drop.

.. list-table::
   :header-rows: 1

   * - Level
     - Rail
     - Drop
     - Limit of the level
     - Run
   * - ``acq_group``
     - ``VDD``
     - 0.058% (0.69 mV)
     - 1.5%
     - release run at ``f5b636c``
   * - ``acq_group``
     - ``VSS``
     - 0.071% (0.85 mV)
     - 1.5%
     - release run at ``f5b636c``
   * - ``acq_top``
     - ``VDD``
     - 0.051% (0.61 mV)
     - 1.5%
     - release run at ``f5b636c``
   * - ``acq_top``
     - ``VSS``
     - 0.047% (0.56 mV)
     - 1.5%
     - release run at ``f5b636c``

Together the two levels drop 0.109% on ``VDD`` and 0.118% on ``VSS``,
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

In the release run at commit ``f5b636c`` the top holds 14.0 mm of
signal wire on TopMetal1 and none above it, and the sign-off command's
routing, antenna and electrical checks pass on it. The electrical check
finds no pin over the slew, capacitance or fanout limits in either mode
at any corner (worst slew 0.627 ns at the slow corner against 0.8 ns).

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

Partition, release run at commit ``f5b636c`` (5612 registers; the three
SRAM clock pins lie within the registers' range):

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest (ns)
     - Mean (ns)
     - Latest (ns)
     - Spread (ns)
     - SRAMs (ns)
   * - ``slow_1p08V_125C_aged``
     - 1.189
     - 1.280
     - 1.373
     - 0.184
     - 1.213 to 1.308
   * - ``fast_1p32V_m40C``
     - 0.450
     - 0.504
     - 0.548
     - 0.098
     - 0.471 to 0.510
   * - ``fast_1p32V_m40C_aged``
     - 0.471
     - 0.527
     - 0.573
     - 0.102
     - 0.493 to 0.534
   * - ``typ_1p20V_25C``
     - 0.702
     - 0.766
     - 0.825
     - 0.124
     - 0.727 to 0.780

Top, release run at commit ``f5b636c``. The ``core_clk`` rows count the
top's own 8087 registers. The partitions' registers follow their clock
pins by the partition's own insertion above, so at the slow corner they
lie about 2.51 to 2.74 ns after the top's clock port, and every
``core_clk`` register of the design lies within 2.41 to 2.74 ns.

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
     - 2.407
     - 2.533
     - 2.679
     - 0.272
     - 1.318 to 1.363
     - 2.439 to 2.545
   * - ``core_clk``
     - ``fast_1p32V_m40C``
     - 1.004
     - 1.076
     - 1.147
     - 0.144
     - 0.547 to 0.610
     - 1.010 to 1.054
   * - ``core_clk``
     - ``fast_1p32V_m40C_aged``
     - 1.047
     - 1.123
     - 1.196
     - 0.148
     - 0.570 to 0.635
     - 1.053 to 1.100
   * - ``core_clk``
     - ``typ_1p20V_25C``
     - 1.476
     - 1.564
     - 1.642
     - 0.166
     - 0.806 to 0.865
     - 1.490 to 1.554
   * - ``adc_clk``
     - ``slow_1p08V_125C_aged``
     - 0.609
     - 0.630
     - 0.654
     - 0.045
     - 
     - 
   * - ``adc_clk``
     - ``fast_1p32V_m40C``
     - 0.256
     - 0.272
     - 0.298
     - 0.042
     - 
     - 
   * - ``adc_clk``
     - ``fast_1p32V_m40C_aged``
     - 0.268
     - 0.284
     - 0.310
     - 0.043
     - 
     - 
   * - ``adc_clk``
     - ``typ_1p20V_25C``
     - 0.371
     - 0.389
     - 0.416
     - 0.044
     - 
     - 
   * - ``ahb_clk``
     - ``slow_1p08V_125C_aged``
     - 0.619
     - 0.635
     - 0.651
     - 0.031
     - 
     - 
   * - ``ahb_clk``
     - ``fast_1p32V_m40C``
     - 0.266
     - 0.278
     - 0.289
     - 0.023
     - 
     - 
   * - ``ahb_clk``
     - ``fast_1p32V_m40C_aged``
     - 0.278
     - 0.290
     - 0.302
     - 0.024
     - 
     - 
   * - ``ahb_clk``
     - ``typ_1p20V_25C``
     - 0.383
     - 0.396
     - 0.409
     - 0.025
     - 
     - 

On the layouts of the release run at commit ``f5b636c``, ``core_clk``
enters the top through its ``sg13g2_buf_16`` at (424.80, 3738.42). The
east strip's clock is a branch of its own from that buffer. It runs
through seven ``sg13g2_buf_16`` on the corridor's rows at
y = 3708.18 um, from x = 920.64 to 2640.00 um, and the tree below the
last of them drives every clock pin of the east strip. At the slow
corner the last output switches 1.44 ns after the clock port. The
latest ``core_clk`` registers are the registers of the first slot of
the channelizer's dispatch (``u_chan.u_dispatch.g_slot[0]``) at the
east side of the west strip, near y = 2000 um, at 2.68 ns at the slow
corner. The three SRAM clock pins take 2.44 (``u_chan.u_hist0``) to
2.55 ns (``u_chan.u_hist1``) there.

Clock trunk
~~~~~~~~~~~

The trunk of every clock runs above its last buffer level on Metal4 and
Metal5 at 0.40 um, twice the minimum width. At the top a partition's
clock pin is a trunk load, so the nets from the leaf buffers into the
partitions' clock pins belong to the trunk of ``core_clk``.
``scripts/trunk_report.tcl`` reports the trunk wire of each clock by
layer and width, on a line for each clock, and ``make views`` writes its
report to ``build/views/LEVEL/LEVEL_trunk.rpt``. The table gives the
release run at commit ``f5b636c``.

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
     - 160
     - 21.9 mm
     - 23.3 mm
     - none (pass)
   * - ``acq_top``
     - ``core_clk``
     - 335
     - 51.6 mm
     - 36.1 mm
     - none (pass)
   * - ``acq_top``
     - ``adc_clk``
     - 20
     - 2.26 mm
     - 2.58 mm
     - none (pass)
   * - ``acq_top``
     - ``ahb_clk``
     - 6
     - 1.79 mm
     - 0.24 mm
     - none (pass)

The report lists apart, and does not judge, the 0.20 um wire of at most
one row that enters a pin of the net, steps shorter than the layer's own
width, and the router's patches. In the release run the wire into pins
comes to 401 um at the partition, and at the top to 574 um for
``core_clk``, 14 um for ``adc_clk`` and 3.5 um for ``ahb_clk``. The short
steps come to 0.32 um (``core_clk``) and 0.09 um (``adc_clk``) at the
top and to none at the partition. Because the router now and then turns
a wide trunk wire through a longer step at 0.20 um, the ECO of each
level routes every trunk net with such a step again.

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
In ``shift`` the bound is the shift period (40 ns), and the reset ports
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

Every flop is a scan flop on one chain, and each chain stays in one
clock domain, so no chain needs a lockup latch. No chain ends on the
first stage of a synchronizer.

The partition has 8 chains on ``core_clk``, ``scan_in[i]`` to
``scan_out[i]``, of 701 flops (chains 0, 2, 4 and 6) and 702 flops
(chains 1, 3, 5 and 7), 5612 in all (release run at commit ``f5b636c``).

The top has 10 chains. Chain i of 0 to 7 runs from ``scan_in[i]``
through a share of the west strip's ``core_clk`` flops, then through
chain i of ``u_group0``, ``u_group1``, ``u_group2`` and ``u_group3`` in
turn, and ends in a share of the east strip's flops at ``scan_out[i]``.
Chains 8 and 9 lie in the west strip. The top's own flops per chain are
from ``build/acq_top/reports/scan_chains.tsv`` of the release run at
commit ``f5b636c``, and their split between the strips is counted along
each chain's scan links in ``build/acq_top/final.odb`` of the same
layouts.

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
     - 253
     - 3815
   * - 1, 3
     - ``core_clk``
     - 758
     - 4 x 702
     - 253
     - 3819
   * - 4
     - ``core_clk``
     - 758
     - 4 x 701
     - 252
     - 3814
   * - 5, 7
     - ``core_clk``
     - 759
     - 4 x 702
     - 252
     - 3819
   * - 6
     - ``core_clk``
     - 759
     - 4 x 701
     - 252
     - 3815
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
clock. The check fails where the top leaves less than 0.3 ns of a budget
(verification notes, Boundary budgets). The table is its report in the
release run at commit ``f5b636c`` (``build/acq_top/logs/boundary_budgets.log``).
Worst slack is that of the paths through the group's pins of any
partition, from the same flat timing.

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
     - 1.93
     - 1.47
     - ``u_group0/sample_q[5]``
     - +3.70
   * - configuration
     - ``config_valid``, ``config_write``, ``config_addr`` (inputs)
     - 3.9
     - 3.56
     - 0.34
     - ``u_group0/config_addr[3]``
     - +1.08
   * - configuration data
     - ``config_wdata`` (inputs)
     - 4.7
     - 3.51
     - 1.19
     - ``u_group0/config_wdata[31]``
     - +2.10
   * - replay handshake
     - ``replay_ready`` (input)
     - 2.9
     - 2.13
     - 0.77
     - ``u_group3/replay_ready``
     - +1.14
   * - readback
     - ``config_ready``, ``config_rdata`` (outputs)
     - 5.3
     - 4.96
     - 0.34
     - ``u_group0/config_ready``
     - +0.98
   * - reports
     - ``report_*``, ``replay_*`` (outputs)
     - 5.2
     - 4.68
     - 0.52
     - ``u_group0/replay_valid``
     - +1.13

The 24 partition outputs that the top leaves open (``replay_first`` and
``report_data[31:27]`` of each partition) are counted apart and not
judged. The configuration and readback groups keep the least room,
0.34 ns, so a later change to either level can use it up, and the check
then fails.

Crossings between the top's clocks are bounded to one ``core_clk``
period (7.2727 ns in ``func``, 40 ns in ``shift``) with clock latency
ignored, and have no hold check. They are inside the top and need
nothing from the chip.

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

Antenna rules
-------------

The sign-off command's antenna check found no net that breaks the
technology LEF's antenna rules at either level in the release run at
commit ``f5b636c``. Every signal port of each level carries an antenna
diode (``sg13g2_antennanp``) on its own net, beside the pin for an input
and beside the driver for an output, so a long wire that the next level
brings to a pin is discharged inside the block. The abstracts carry the
pins' antenna areas (``ANTENNAGATEAREA``, ``ANTENNADIFFAREA`` and the
partial metal and cut areas) for the chip's own check.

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
       cells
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
Flat timing and the boundary budget check read these per-corner
parasitics of both levels.

The timing views model ``func``. Each is written in a session with its
own corner loaded alone, because with several corners loaded every view
takes the slow corner's clock to output, and without
``set_driving_cell``, which the model would count into every arc through
the clock port. ``scan_en`` and ``test_mode`` are constants in ``func``
and have no arcs in the views.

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
``fast_1p32V_m40C``).

Release 1.1
-----------

Release 1.1 is the routed top of release 1.0.1 with the functional ECO
of ``CONTROL.REPLAY_OFF`` (``eco/plan.rst``). The partition is untouched
and keeps its views in ``build/views/acq_group``. The figures here are
from the ECO build of commit ``99a4328``; the release run of release
1.1 at commit ``2f48ad4`` built the same final DEF and gave the same
figures.

What the chip sees differently:

- Register map: ``CONTROL`` at 0x000C (RW, reset 0, bit 0 ``REPLAY_OFF``;
  interface specification, Replays off), where release 1.0.1 answers an
  unmapped address, and ``ID`` reads 0x4D410101 in place of 0x4D410100.
  With ``CONTROL`` left at 0 the stream is that of release 1.0.1, beat
  for beat.
- Views: ``make eco-views`` writes release 1.1's views of the top into
  ``build/eco/views`` as ``make views`` does for release 1.0.1. The
  abstract ``acq_top.lef`` is the same file as release 1.0.1's (no line
  differs): outline, pins, pin order, supply pins and blockages are
  unchanged, which the ECO's frozen check also shows. The GDS, the
  netlists, the parasitics, the timing views and the constraints are new.
  A chip that places release 1.0.1 takes release 1.1 by swapping these
  files, with no change to its floorplan or routing.
- Clock: ten new leaf buffers on ``core_clk`` (``eco_clock_leaf_0`` to
  ``_9``, ``sg13g2_buf_2``) on the parent nets of existing leaves, which
  stay on the trunk rule (335 ``core_clk`` trunk nets, all on Metal4 and
  Metal5 at 0.40 um). The clock pin's insertion to the registers is
  2.407 to 2.766 ns at the aged slow corner (mean 2.544 ns, 8,139
  registers), against 2.407 to 2.679 ns (mean 2.533 ns, 8,087) in release
  1.0.1: the new leaf buffers load the parent nets of the merger's
  leaves, so the latest registers are now the merger's, new and old,
  0.087 ns later than the latest of release 1.0.1. The partition
  clock pins are reached at 1.319 to 1.363 ns, as before.
- Scan: the top's flops on chains 0 to 7 are 1,018 (chains 0 to 2) and
  1,017 (chains 3 to 7), so the chains are 3,822 (0, 2), 3,826 (1),
  3,825 (3, 5, 7) and 3,821 (4, 6) flops long with the partitions'
  shares; chains 8 and 9 keep 620 and 97. The test ports and modes are
  those of release 1.0.1.
- Timing: flat timing with the partitions linked gives setup +0.298 ns
  at the aged slow corner and hold +0.105 ns at the aged fast corner.
  The top takes 4.15 ns of the partition's 5.2 ns report budget (4.68 ns
  in release 1.0.1), 2.27 ns of the 2.9 ns ``replay_ready`` budget
  (2.13 ns) and 4.96 ns of the 5.3 ns readback budget (unchanged); the
  other groups are unchanged.

Open items
----------

* The configuration and readback pin groups keep 0.34 ns of their
  budgets on the top's final layout, 0.04 ns more than the boundary
  budget check requires (see Port timing budgets), in release 1.0.1 and
  in release 1.1. A later ECO that touches the read-back can use it up;
  release 1.1's ECO repair sees the partition outputs at their budgets
  for that reason.
* Release 1.1's merger reads the replay header from the served
  partition's pins and pops a replay decision a cycle after the replay's
  last byte. Both rest on the partition's behaviour that the interface
  specification gives (fields constant over a replay; the next replay
  offered ten cycles after the last byte at the earliest), which a
  rebuild of the partition must keep; no assertion checks them.
* In release 1.1 the merger's registers, new and old, are clocked up to
  2.766 ns after the clock pin at the aged slow corner, 0.087 ns later
  than any register of release 1.0.1, which widens the ``core_clk``
  register spread from 0.272 to 0.359 ns there. Timing and the sign-off
  clock items pass with it.
* The router's timer gives the partition's output paths about 0.16 ns
  less setup slack than the sign-off command (``report_data[3]`` at the
  slow corner: +0.297 ns against +0.458 ns). The router's timer takes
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
