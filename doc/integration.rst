Integration notes
=================

mandalay-acq is handed to chip integration as one hard block, the top
``acq_top``, which holds four placements of the partition ``acq_group``.
The chip places ``acq_top`` from its views and reads the views of
``acq_group`` only for flat analysis or a rebuild of the top. Both
levels run from the supplies ``VDD`` and ``VSS`` alone and have no
pads, analog pins or level shifters.

The figures below come from the release run, a clean ``make signoff``
at commit ``2be08b7``, which gave ``SIGNOFF PASS`` at both levels
(``build/signoff/acq_group`` and ``build/signoff/acq_top`` of that run).
Its views, clock reports and trunk reports are in ``build/views/LEVEL``.
Figures that the run does not print, such as pin and grid positions,
the top's scan chain shares and port budgets, were measured on its final
databases (``build/acq_group/final.*`` and ``build/acq_top/final.*``)
and are given as from the layouts of the release run.
``make integration-figures`` prints the outlines, pins, supply pins,
macros and clock insertion again from the final databases (see Views).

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
     - layouts of the release run at ``2be08b7``
   * - ``acq_group``
     - 1754.40 x 888.30
     - (9.60, 7.56) to (1744.80, 880.74)
     - layouts of the release run at ``2be08b7``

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

Figures of the layouts of the release run at commit ``2be08b7``.

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Edge
     - Layer
     - Position (um)
   * - converter stream
     - ``adc_clk``, ``adc_valid``, ``adc_data[31:0]``
     - west
     - Metal3
     - 2470.02 to 2669.10
   * - converter reset
     - ``adc_rst_n``
     - west
     - Metal3
     - 2470.86
   * - AHB-Lite slave
     - ``ahb_clk``, ``ahb_rst_n``, ``ahb_hsel``, ``ahb_haddr[15:0]``,
       ``ahb_htrans[1]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
       ``ahb_hwdata[31:0]``, ``ahb_hready``, ``ahb_hreadyout``,
       ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - north
     - Metal2
     - 661.92 to 766.56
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
     - 642.72
   * - AXI4-Stream master
     - ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tdata[63:0]``,
       ``m_axis_tlast``
     - east
     - Metal3
     - 1436.82 to 1809.78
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
     - 718.56, 782.88

On the west edge ``adc_valid`` and ``adc_rst_n`` are at 2470.02 and
2470.86 um, below the data bits, and ``adc_clk`` is at 2530.50 um, among
them. On the north edge ``ahb_clk`` is at 707.04 um and ``ahb_rst_n`` at
692.64 um, among the AHB-Lite pins, and ``core_rst_n`` is at 642.72 um,
west of them. The inputs of chains 0 to 7 are under the east side of the
west strip, and their outputs under the east strip, east of the
partition column. The slave does not read ``ahb_htrans[0]`` (it treats
SEQ like NONSEQ and BUSY like IDLE), and the pin placer put that pin at
the north-west corner.

acq_group
~~~~~~~~~

Figures of the layouts of the release run at commit ``2be08b7``.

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
     - 449.82
   * - ``sample_valid``, ``sample_first``, ``sample_restart``,
       ``sample_i[11:0]``, ``sample_q[11:0]``
     - west
     - Metal3
     - 184.38 to 259.98
   * - ``scan_en``, ``test_mode``
     - west
     - Metal3
     - 283.50, 450.66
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
     - 357.42 to 548.94
   * - ``replay_valid``, ``replay_ready``, ``replay_first``,
       ``replay_last``, ``replay_channel[3:0]``, ``replay_number[7:0]``,
       ``replay_lost``, ``replay_data[7:0]``
     - east
     - Metal3
     - 161.70 to 277.62
   * - ``scan_out[7:0]``
     - east
     - Metal3
     - 415.38 to 479.22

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
       3014.88 um, and five shorter stripes inside the die (see below)
     - Metal1 rails (0.44 um), Metal5 straps (1.20 um) and TopMetal1
       straps (2.20 um, 37.80 um pitch) in the strips, as in the
       partition, and TopMetal1 straps (3.00 um) every 10 um over each
       SRAM, VDD and VSS alternating. TopMetal2 over the whole die,
       strapped down to the partitions' TopMetal1 pins and the strips'
       TopMetal1 straps
     - layouts of the release run at ``2be08b7``
   * - ``acq_group``
     - TopMetal1, north-south, 2.20 um wide: 46 ``VDD`` stripes
       (centres 42.10 to 1743.10 um) and 46 ``VSS`` stripes (23.20 to
       1724.20 um), each at a pitch of 37.80 um, from y = 7.34 um (6.93 um
       for 18 of the ``VSS`` stripes) to about 881 um
     - Metal1 rails (0.44 um), Metal5 straps (1.20 um) between the
       rails, VDD and VSS alternating every 37.80 um, Metal5 straps
       (1.60 um, 16 um pitch) over the SRAMs, TopMetal1 straps as pins
     - layouts of the release run at ``2be08b7``

The chip's grid connects to the top's TopMetal2 stripes. They end
9.60 um inside the west and east edges, and the abstract closes
TopMetal2 everywhere else over the die, so the chip's straps meet them
on TopMetal2 from the west and east sides. Inside the top, the
TopMetal2 straps repeat with each partition (twelve pairs per partition
and channel), so that no strap ends half on a partition's TopMetal1 pins.

The top has five more supply pins, which are part of its own grid and
which the chip does not reach, since the abstract closes TopMetal2 around
them:

.. list-table::
   :header-rows: 1

   * - Net
     - Centre y (um)
     - Width (um)
     - From x to x (um)
     - Place
   * - ``VSS``
     - 810.00
     - 5.00
     - 9.60 to 99.90
     - between ``u_chan.u_hist0`` and ``u_chan.u_coef``
   * - ``VDD``
     - 1642.00
     - 5.00
     - 9.60 to 118.80
     - between ``u_chan.u_coef`` and ``u_chan.u_hist1``
   * - ``VSS``
     - 914.00
     - 5.00
     - 891.50 to 2670.30
     - channel between ``u_group3`` and ``u_group2``
   * - ``VSS``
     - 1834.00
     - 5.00
     - 891.50 to 2670.30
     - channel between ``u_group2`` and ``u_group1``
   * - ``VSS``
     - 2750.00
     - 2.50
     - 891.50 to 2670.30
     - channel between ``u_group1`` and ``u_group0``

Static IR drop
~~~~~~~~~~~~~~

The drops of the two levels add, so the 3% per rail of the
specification is shared as 1.5% per rail at each level. The figures are
the sign-off command's static analysis at ``typ_1p20V_25C`` (1.20 V),
with the power of each level's own workload and ideal supplies on every
supply pin shape of the level (at the top 50 of ``VDD`` and 53 of
``VSS``, the shorter stripes above included). The top's power, 208 mW,
counts each partition with the 38.2 mW of its own run. The figures stop
at the top's supply pins, and the chip's grid adds its own drop.

.. list-table::
   :header-rows: 1

   * - Level
     - Rail
     - Drop
     - Limit of the level
     - Run
   * - ``acq_group``
     - ``VDD``
     - 0.043% (0.51 mV)
     - 1.5%
     - release run at ``2be08b7``
   * - ``acq_group``
     - ``VSS``
     - 0.053% (0.63 mV)
     - 1.5%
     - release run at ``2be08b7``
   * - ``acq_top``
     - ``VDD``
     - 0.059% (0.71 mV)
     - 1.5%
     - release run at ``2be08b7``
   * - ``acq_top``
     - ``VSS``
     - 0.044% (0.53 mV)
     - 1.5%
     - release run at ``2be08b7``

Together the two levels drop 0.10% on ``VDD`` and 0.10% on ``VSS``,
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

In the release run at commit ``2be08b7`` the top holds 11.8 mm of
signal wire on TopMetal1 and none above it, and the sign-off command's
routing, antenna and electrical checks pass on it. The electrical check
finds no pin over the slew, capacitance or fanout limits in either mode
at any corner (worst slew 0.766 ns at the slow corner against 0.8 ns).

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

Partition, release run at commit ``2be08b7`` (5612 registers; the three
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
     - 1.074
     - 1.272
     - 1.389
     - 0.316
     - 1.075 to 1.257
   * - ``fast_1p32V_m40C``
     - 0.415
     - 0.508
     - 0.584
     - 0.169
     - 0.416 to 0.517
   * - ``fast_1p32V_m40C_aged``
     - 0.434
     - 0.531
     - 0.611
     - 0.176
     - 0.436 to 0.540
   * - ``typ_1p20V_25C``
     - 0.640
     - 0.766
     - 0.857
     - 0.217
     - 0.640 to 0.766

Top, release run at commit ``2be08b7``. The ``core_clk`` rows count the
top's own 8087 registers. The partitions' registers follow their clock
pins by the partition's own insertion above, so at the slow corner they
lie about 2.06 to 2.47 ns after the top's clock port, and every
``core_clk`` register of the design lies within 2.06 to 2.47 ns.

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
     - 2.102
     - 2.197
     - 2.336
     - 0.234
     - 0.987 to 1.079
     - 2.134 to 2.228
   * - ``core_clk``
     - ``fast_1p32V_m40C``
     - 0.875
     - 0.948
     - 1.022
     - 0.147
     - 0.422 to 0.557
     - 0.886 to 0.973
   * - ``core_clk``
     - ``fast_1p32V_m40C_aged``
     - 0.912
     - 0.988
     - 1.064
     - 0.152
     - 0.439 to 0.575
     - 0.924 to 1.012
   * - ``core_clk``
     - ``typ_1p20V_25C``
     - 1.288
     - 1.368
     - 1.463
     - 0.175
     - 0.612 to 0.740
     - 1.309 to 1.398
   * - ``adc_clk``
     - ``slow_1p08V_125C_aged``
     - 0.770
     - 0.796
     - 0.820
     - 0.051
     - 
     - 
   * - ``adc_clk``
     - ``fast_1p32V_m40C``
     - 0.299
     - 0.312
     - 0.326
     - 0.027
     - 
     - 
   * - ``adc_clk``
     - ``fast_1p32V_m40C_aged``
     - 0.313
     - 0.327
     - 0.341
     - 0.028
     - 
     - 
   * - ``adc_clk``
     - ``typ_1p20V_25C``
     - 0.457
     - 0.474
     - 0.491
     - 0.034
     - 
     - 
   * - ``ahb_clk``
     - ``slow_1p08V_125C_aged``
     - 0.713
     - 0.730
     - 0.748
     - 0.036
     - 
     - 
   * - ``ahb_clk``
     - ``fast_1p32V_m40C``
     - 0.284
     - 0.299
     - 0.308
     - 0.024
     - 
     - 
   * - ``ahb_clk``
     - ``fast_1p32V_m40C_aged``
     - 0.297
     - 0.313
     - 0.322
     - 0.025
     - 
     - 
   * - ``ahb_clk``
     - ``typ_1p20V_25C``
     - 0.426
     - 0.442
     - 0.454
     - 0.028
     - 
     - 

On the layouts of the release run at commit ``2be08b7``, ``core_clk``
enters the top through a ``sg13g2_buf_16`` in the row under its pin, at
(424.80, 3738.42). The east strip's clock is a branch of its own from
that buffer. It runs through seven ``sg13g2_buf_16`` on the corridor's
rows at y = 3708.18 um, from x = 920.64 to 2640.00 um, and the tree
below the last of them drives every clock pin of the east strip. At the
slow corner the last output switches 1.15 ns after the clock port. The
latest ``core_clk`` registers are the slot registers of the channelizer's
dispatch (``u_chan.u_dispatch``) at the east side of the west strip,
near y = 1150 um, at 2.34 ns at the slow corner. The three SRAM clock
pins take 2.13 (``u_chan.u_coef``) to 2.23 ns (``u_chan.u_hist0``) there.

Clock trunk
~~~~~~~~~~~

``core_clk`` runs above its last buffer level on Metal4 and Metal5 at
0.40 um, twice the minimum width. ``scripts/trunk_report.tcl`` reports
the trunk wire by layer and width, and ``make views`` writes its report
to ``build/views/LEVEL/LEVEL_trunk.rpt``.

.. list-table::
   :header-rows: 1

   * - Level
     - Trunk nets
     - Metal4 at 0.40 um
     - Metal5 at 0.40 um
     - Narrower or on other layers
     - Run
   * - ``acq_group``
     - 160
     - 22.4 mm
     - 24.2 mm
     - none (pass)
     - release run at ``2be08b7``
   * - ``acq_top``
     - 314
     - 47.7 mm
     - 35.7 mm
     - none (pass)
     - release run at ``2be08b7``

The report lists apart, and does not judge, the 0.20 um wire of at most
one row that enters a pin of the net, steps shorter than the layer's own
width, and the router's patches. In the release run these come to
346 um and 0.15 um at the partition and to 483 um and none at the
top. Because the router now and then turns a wide trunk wire through a
longer step at 0.20 um, the ECO of each level routes every trunk net
with such a step again.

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
(chains 1, 3, 5 and 7), 5612 in all (release run at commit ``2be08b7``).

The top has 10 chains. Chain i of 0 to 7 runs from ``scan_in[i]``
through a share of the west strip's ``core_clk`` flops, then through
chain i of ``u_group0``, ``u_group1``, ``u_group2`` and ``u_group3`` in
turn, and ends in a share of the east strip's flops at ``scan_out[i]``.
Chains 8 and 9 lie in the west strip. The top's own flops per chain are
from ``build/acq_top/reports/scan_chains.tsv`` of the release run at
commit ``2be08b7``, and their split between the strips is counted along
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
     - every port but ``core_clk`` and ``core_rst_n``
     - ``core_clk``
     - 2.9 ns each way
     - 10 ns

In ``shift`` every port has a quarter of the 40 ns shift period each
way. The partition's 2.9 ns (40% of the period) was set from an
estimate of the wires between the top's strips and the partitions, made
before the top was laid out. The sign-off configurations of both levels
hold the constraints to these budgets.

On the layouts of the release run at commit ``2be08b7`` the top takes
more than 2.9 ns on the configuration bus and on the partitions' east
outputs, and less on the other pins. The table gives the time that the
top takes outside the worst partition, counted from that partition's
mean register clock (the arrival at its clock pin plus its mean
insertion of 1.272 ns), and the worst slack of the paths through those
pins of any partition. Both are from the top's own timing at
``slow_1p08V_125C_aged`` with the derates of ``func``, and with the
sign-off command's parasitics and the partition's timing view from that
run. Every path across the boundary closes, because the partition's
own paths behind these pins take much less than their share.

.. list-table::
   :header-rows: 1

   * - Partition pins
     - Budget (ns)
     - Taken by the top (ns)
     - Worst partition
     - Worst slack (ns)
   * - ``sample_*`` (inputs)
     - 2.9
     - 2.14
     - ``u_group0``
     - +2.80
   * - ``config_valid``, ``config_write``, ``config_addr``,
       ``config_wdata`` (inputs)
     - 2.9
     - 3.33
     - ``u_group3``
     - +1.16
   * - ``replay_ready`` (input)
     - 2.9
     - 1.98
     - ``u_group3``
     - +1.47
   * - ``config_ready``, ``config_rdata`` (outputs)
     - 2.9
     - 4.80
     - ``u_group3``
     - +1.20
   * - ``report_*``, ``replay_*`` (outputs)
     - 2.9
     - 5.11
     - ``u_group3``
     - +1.25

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
commit ``2be08b7``. Every signal port of each level carries an antenna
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
at commit ``2be08b7`` were read back on the layouts of that run with the
router's timer, and gave the same worst setup and hold slack as the
source constraints (at the slow corner in ``func``, setup +0.793 ns and
hold +0.410 ns at the partition, setup +0.312 ns and hold +0.404 ns at
the top). The router can pick another reference register than the
sign-off command does when several lie equally near the mean. In that
run the two picks differ in arrival by at most 3.6 ps at the partition
and 7.4 ps at the top (``core_clk``), both at the slow corner.

Open items
----------

* On the top's layout the configuration bus and the partitions' east
  outputs take more than the partition's 2.9 ns budget, although every
  path across the boundary closes (see Port timing budgets).
* The static IR drop of the top counts its five shorter supply stripes,
  which the chip does not reach, as ideal supplies like the 98 stripes
  that the chip connects.
* The top was built with the partition's flow views, which take the
  nominal extraction at every corner, and its sign-off configuration
  reads them too. The views handed over here take the sign-off command's
  corner parasitics, and the partition's clock tree path differs from
  the flow's by less than 1% (at the slow corner 1.447 ns against
  1.456 ns at the largest input slew).
* In both levels' GDS the subcells that the SRAM layouts share are read
  from each SRAM's GDS, and at the top once more from the partition's,
  and their shapes are added again each time. The shapes are identical,
  and DRC and LVS of both levels are clean in the release run, but the
  files are larger than they need to be. DRC and LVS take the kit's
  SRAMs as black boxes at both levels, and the top's also the partition,
  which its own run checks. Neither level's DRC checked density.
* The top's timing views leave out the path exceptions that name a
  ``-to`` or ``-through`` (the bounds of the crossings), so their arcs
  can be tighter than the constraints.
* The trunk report covers ``core_clk``. The trees of ``adc_clk`` and
  ``ahb_clk`` have no trunk rule.
