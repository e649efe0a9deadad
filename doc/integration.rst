Integration notes
=================

mandalay-acq is handed to chip integration as one hard block, the top
``acq_top``, which holds four placements of the partition ``acq_group``.
The chip places ``acq_top`` from its views and reads the views of
``acq_group`` only for flat analysis or a rebuild of the top. Both
levels run from the supplies ``VDD`` and ``VSS`` alone and have no
pads, analog pins or level shifters.

The figures below come from two runs. The partition's are from its
final layout at commit ``e59f9eb``, the run that gave ``SIGNOFF PASS``.
The top's are from its final layout at commit ``e9f7ffd``, which is not
signed off. The top's layout will be redone, so every figure of the top
is marked *to be refreshed*, and ``make integration-figures`` prints
them again from the final run (see Views).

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
     - ``e9f7ffd``, to be refreshed
   * - ``acq_group``
     - 1754.40 x 888.30
     - (9.60, 7.56) to (1744.80, 880.74)
     - ``e59f9eb``

Inside the top, the four partitions stand unrotated (R0) in one column
with their west edges at x = 909.12 um, ``u_group3`` at the south end
(y = 7.56 um) and ``u_group0`` at the north end (y = 2761.92 um), with
channels of 29.82 um between them. The channelizer's three SRAMs stand in
the south-west corner of the west strip.

Pins
----

Positions are the centre of each pin along its edge, in um from the
south-west corner: y on the west and east edges, x on the north and
south edges. A bus is given as the span of its bits. The abstract holds
each pin's exact shape.

acq_top
~~~~~~~

Figures of run ``e9f7ffd``, to be refreshed.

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
     - 868.98 to 1097.46
   * - converter reset
     - ``adc_rst_n``
     - west
     - Metal3
     - 1455.30
   * - AHB-Lite slave
     - ``ahb_clk``, ``ahb_rst_n``, ``ahb_hsel``, ``ahb_haddr[15:0]``,
       ``ahb_htrans[1]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
       ``ahb_hwdata[31:0]``, ``ahb_hready``, ``ahb_hreadyout``,
       ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - north
     - Metal2
     - 770.40 to 886.56
   * - AHB-Lite, unread bit
     - ``ahb_htrans[0]``
     - north
     - Metal2
     - 2.40
   * - core clock
     - ``core_clk``
     - north
     - Metal4
     - 434.88
   * - core reset
     - ``core_rst_n``
     - north
     - Metal2
     - 699.36
   * - AXI4-Stream master
     - ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tdata[63:0]``,
       ``m_axis_tlast``
     - east
     - Metal3
     - 1928.22 to 2138.22
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in[9:0]``, ``scan_out[9:0]``
     - south
     - Metal2
     - 816.48 to 886.56

On the west edge the converter clock is at 1021.02 um and
``adc_valid`` at 1042.02 um, among the data bits. On the north edge
``ahb_clk`` is at 821.28 um and ``ahb_rst_n`` at 849.12 um. The slave
does not read ``ahb_htrans[0]`` (it treats SEQ like NONSEQ and BUSY like
IDLE), and the pin placer put that pin at the north-west corner.

acq_group
~~~~~~~~~

Figures of run ``e59f9eb``.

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
Metal5 straps. In the top of run ``e9f7ffd`` the four clock pins lie at
x = 909.12 um and y = 451.92, 1370.04, 2288.16 and 3206.28 um (to be
refreshed).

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
     - TopMetal2, east-west, 5.00 um wide: 49 ``VDD`` and 49 ``VSS``
       stripes at a pitch of 76.51 um from x = 9.60 to 3014.88 um, and
       three shorter ``VSS`` stripes over the partition column
     - Metal1 rails (0.44 um), Metal5 straps (1.20 um) and TopMetal1
       straps (2.20 um, 37.80 um pitch) in the strips, as in the
       partition; TopMetal2 over the whole die, strapped down to the
       partitions' TopMetal1 pins
     - ``e9f7ffd``, to be refreshed
   * - ``acq_group``
     - TopMetal1, north-south, 2.20 um wide: 46 ``VDD`` stripes
       (centres 42.10 to 1743.10 um) and 46 ``VSS`` stripes (23.20 to
       1724.20 um), each at a pitch of 37.80 um, from y = 7.34 to about
       881 um
     - Metal1 rails (0.44 um), Metal5 straps (1.20 um) between the
       rails, VDD and VSS alternating every 37.80 um, Metal5 straps
       (1.60 um, 16 um pitch) over the SRAMs, TopMetal1 straps as pins
     - ``e59f9eb``

The chip's grid connects to the top's TopMetal2 stripes. They end
9.60 um inside the west and east edges, and the abstract closes
TopMetal2 everywhere else over the die, so the chip's straps meet them
on TopMetal2 from the west and east sides. Inside the top, the
TopMetal2 straps repeat with each partition (twelve pairs per partition
and channel), so that no strap ends half on a partition's TopMetal1 pins.

Static IR drop
~~~~~~~~~~~~~~

The drops of the two levels add, so the 3% per rail of the
specification is shared as 1.5% per rail at each level. The figures are
the sign-off command's static analysis at ``typ_1p20V_25C`` (1.20 V),
with the power of each level's own workload and ideal supplies on the
level's supply pins. The top's power counts each partition with the
38.2 mW of its own run. The figures stop at the top's supply pins, and
the chip's grid adds its own drop.

.. list-table::
   :header-rows: 1

   * - Level
     - Rail
     - Drop
     - Limit of the level
     - Run
   * - ``acq_group``
     - ``VDD``
     - 0.053% (0.64 mV)
     - 1.5%
     - ``e59f9eb``
   * - ``acq_group``
     - ``VSS``
     - 0.044% (0.53 mV)
     - 1.5%
     - ``e59f9eb``
   * - ``acq_top``
     - ``VDD``
     - 0.129% (1.54 mV)
     - 1.5%
     - ``e9f7ffd``, to be refreshed
   * - ``acq_top``
     - ``VSS``
     - 0.094% (1.13 mV)
     - 1.5%
     - ``e9f7ffd``, to be refreshed

Together the two levels drop 0.18% on ``VDD`` and 0.14% on ``VSS``,
against the 3% of the specification.

Routing over the block
----------------------

Each abstract closes every layer that its level uses, over the whole
die, and leaves the pins open. The partition routes signals on Metal2 to
Metal5 and has its grid on Metal1, Metal5 and TopMetal1, so its abstract
closes Metal1 to TopMetal1 and leaves TopMetal2 free; the top's grid
uses that layer over the partitions. The top routes signals on Metal2 to
TopMetal1 (40.5 mm of signal wire on TopMetal1) and has its grid on
TopMetal2, so its abstract closes Metal1 to TopMetal2, the kit's top
layer. The chip can route nothing over the top, and reaches every pin
from outside the outline on the pin's own layer.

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

Partition, run ``e59f9eb`` (5612 registers; the three SRAM clock pins
lie within the registers' range):

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest (ns)
     - Mean (ns)
     - Latest (ns)
     - Spread (ns)
     - SRAMs (ns)
   * - ``slow_1p08V_125C_aged``
     - 1.149
     - 1.245
     - 1.356
     - 0.207
     - 1.209 to 1.280
   * - ``fast_1p32V_m40C``
     - 0.427
     - 0.492
     - 0.563
     - 0.136
     - 0.463 to 0.502
   * - ``fast_1p32V_m40C_aged``
     - 0.447
     - 0.515
     - 0.588
     - 0.141
     - 0.485 to 0.525
   * - ``typ_1p20V_25C``
     - 0.675
     - 0.747
     - 0.828
     - 0.153
     - 0.714 to 0.754

Top, run ``e9f7ffd``, to be refreshed. The ``core_clk`` rows count the
top's own 8023 registers. The partitions' registers follow their clock
pins by the partition's own insertion above, so at the slow corner they
lie about 2.30 to 2.62 ns after the top's clock port.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest (ns)
     - Mean (ns)
     - Latest (ns)
     - Spread (ns)
     - Partition clock pins (ns)
   * - ``core_clk``
     - ``slow_1p08V_125C_aged``
     - 2.411
     - 2.666
     - 3.646
     - 1.235
     - 1.154 to 1.262
   * - ``core_clk``
     - ``fast_1p32V_m40C``
     - 1.057
     - 1.226
     - 1.792
     - 0.734
     - 0.539 to 0.625
   * - ``core_clk``
     - ``fast_1p32V_m40C_aged``
     - 1.099
     - 1.271
     - 1.850
     - 0.751
     - 0.559 to 0.646
   * - ``core_clk``
     - ``typ_1p20V_25C``
     - 1.509
     - 1.714
     - 2.430
     - 0.922
     - 0.747 to 0.844
   * - ``adc_clk``
     - ``slow_1p08V_125C_aged``
     - 1.022
     - 1.057
     - 1.091
     - 0.070
     - 
   * - ``adc_clk``
     - ``fast_1p32V_m40C``
     - 0.385
     - 0.410
     - 0.432
     - 0.047
     - 
   * - ``adc_clk``
     - ``fast_1p32V_m40C_aged``
     - 0.402
     - 0.428
     - 0.450
     - 0.048
     - 
   * - ``adc_clk``
     - ``typ_1p20V_25C``
     - 0.599
     - 0.627
     - 0.652
     - 0.052
     - 
   * - ``ahb_clk``
     - ``slow_1p08V_125C_aged``
     - 0.720
     - 0.734
     - 0.746
     - 0.026
     - 
   * - ``ahb_clk``
     - ``fast_1p32V_m40C``
     - 0.284
     - 0.295
     - 0.303
     - 0.019
     - 
   * - ``ahb_clk``
     - ``fast_1p32V_m40C_aged``
     - 0.297
     - 0.308
     - 0.317
     - 0.019
     - 
   * - ``ahb_clk``
     - ``typ_1p20V_25C``
     - 0.430
     - 0.441
     - 0.451
     - 0.021
     - 

The latest ``core_clk`` registers of this run are the read capture flops
of the filter history SRAM ``u_chan.u_hist0`` in the south-west corner
(3.65 ns at the slow corner), and the three SRAM clock pins take 2.73 to
2.95 ns there.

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
     - 156
     - 21.3 mm
     - 24.3 mm
     - none (pass)
     - ``e59f9eb``
   * - ``acq_top``
     - 307
     - 47.3 mm
     - 42.4 mm
     - 132 um on Metal4 and 240 um on Metal5 at 0.20 um, 1.7 um on
       Metal3 and TopMetal1 (fail)
     - ``e9f7ffd``, to be refreshed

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
(chains 1, 3, 5 and 7), 5612 in all (run ``e59f9eb``).

The top has 10 chains. Chain i of 0 to 7 runs from ``scan_in[i]``
through a band of the top's own ``core_clk`` flops and then through
chain i of ``u_group0``, ``u_group1``, ``u_group2`` and ``u_group3`` in
turn to ``scan_out[i]``. Lengths are from
``build/acq_top/reports/scan_chains.tsv`` of run ``e9f7ffd``, to be
refreshed.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Top's own flops
     - Partition flops
     - Length
   * - 0
     - ``core_clk``
     - 1002
     - 4 x 701
     - 3806
   * - 1, 3, 5, 7
     - ``core_clk``
     - 1003
     - 4 x 702
     - 3811
   * - 2, 4, 6
     - ``core_clk``
     - 1003
     - 4 x 701
     - 3807
   * - 8
     - ``adc_clk``
     - 620
     - 
     - 620
   * - 9
     - ``ahb_clk``
     - 97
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
way. The partition's 2.9 ns follows from the top's floorplan, as its
functional constraints derive it: its longest input, the configuration bus, runs about 4 mm from the register
file and arrives after about 2.3 ns at the aged slow corner, and
reports and replay reach the merger within about 2 mm (1.1 ns). The
sign-off configurations of both levels hold the constraints to these
budgets.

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
technology LEF's antenna rules at either level (runs ``e59f9eb`` and
``e9f7ffd``). Every signal port of each level carries an antenna diode
(``sg13g2_antennanp``) on its own net, beside the pin for an input and
beside the driver for an output, so a long wire that the next level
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
run.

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
the port budgets differ between corners. The ``func`` views at
``slow_1p08V_125C_aged`` and ``fast_1p32V_m40C`` and the ``shift`` views
at ``fast_1p32V_m40C`` were read back on their levels and gave the same
worst setup and hold slack as the source constraints (partition +0.743 ns setup at the slow corner, top
+0.128 ns). The router can pick another reference register than the
sign-off command does when several lie equally near the mean; at the
partition the two picks differ by less than 1 ps in arrival.

Open items
----------

* The top's layout will be redone on the revised floorplan, and every
  figure marked *to be refreshed* changes with it. ``make views`` and
  ``make integration-figures`` on the final run give the new figures.
* The top is not signed off. At run ``e9f7ffd`` its clock trunk holds
  372 um at 0.20 um, and 126 data pins exceed the 0.8 ns slew limit.
* The top was built and signed off with the partition's flow views,
  which take the nominal extraction at every corner. The views handed
  over here take the sign-off command's corner parasitics, and the
  partition's clock tree path differs from the flow's by about 1% (at
  the slow corner 1.418 ns against 1.432 ns at the largest input slew).
* The top's ``core_clk`` spreads 1.235 ns over its own registers at the
  slow corner in run ``e9f7ffd``.
* In both levels' GDS the subcells that the SRAM layouts share are read
  from each SRAM's GDS, and at the top once more from the partition's,
  and their shapes are added again each time. The shapes are identical
  and DRC and LVS are clean, but the files are larger than they need
  to be.
* The top's timing views leave out the path exceptions that name a
  ``-to`` or ``-through`` (the bounds of the crossings), so their arcs
  can be tighter than the constraints.
* The trunk report covers ``core_clk``. The trees of ``adc_clk`` and
  ``ahb_clk`` have no trunk rule.
