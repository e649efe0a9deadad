Release 1.2: the all-layer revision with spares and decap
=========================================================

Release 1.2 rebuilds both levels from the RTL with release 1.1's function
in it (``CONTROL.REPLAY_OFF`` and the merger that release 1.1's ECO built,
``ID`` at 0x4D410102), and adds spare cells and decap to both (plan,
Release 1.2). Dies, cores, pins, supply pins and grids are those of
release 1.0.1. The figures below are from the build of commit ``f8625c8``
in ``build/`` and its two whole sign-off runs with ``--record``; the
release run of that commit (``release.rst``) rebuilt the same layouts.
Release 1.1's figures are from its release run at ``2f48ad4``.

Builds
------

The first rebuild of the top from the folded RTL, with the flow of release
1.0.1, kept only 0.30 ns of the configuration budget and 0.34 ns of the
readback budget (boundary budget check on the build of ``0ab09bf``):

.. code-block:: text

   configuration  input       3.90      3.60      0.30      1.11  u_group0/config_addr[4]
   readback       output      5.30      4.96      0.34      1.04  u_group0/config_ready

The configuration path left ``u_regs.config_addr[4]`` 0.35 ns after the
partition's mean register clock and crossed 1.4 mm on six ``buf_2`` and
``buf_4`` that repair had inserted for slew (2.7 ns of the path), because
the partition's own timing view left the path 1.1 ns of slack. The top's
repair stages now time every budgeted partition pin at its budget with
0.6 ns kept (plan, Partition budgets at the top). On the flow's own
extraction the least room rose from 0.47 to 1.32 ns, for 1,967 more cells
(build ``build/j2``).

The pin placer then placed the top's pins differently for the new merger
netlist, so both floorplans now place every signal pin from release
1.0.1's abstract. The first spare-cell builds held a distance rule of
1,500 um from the reach of a ``buf_8`` alone. The rule became 400 um from
the reach of a ``nand2_1`` between a flop and its load, with the clusters
on diamonds and extra clusters where ports, wires and later cells stand,
and then per clock (design review L2, L3). The last rebuild of the top
took 0.116 ns of setup at the flow's finish (0.291 to 0.175 ns), on the
same filter multiplier paths, with one more cluster and 18 spare flops on
new clocks.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS acq_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS acq_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  drc          3 of 3 items passed, 2373 s
   figures: bench_adc_msps=128 synth_cells=38039 ... power_mw=211.92 period_ns=7.2727 setup_slack_ns=0.12478 hold_slack_ns=0.12574

The top's DRC took 2,373 s with the decap, against 1,864 s in release
1.1's run.

Before and after
----------------

.. list-table:: Partition (``acq_group``)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - routed cells (spares included)
     - 27,627
     - 28,086
   * - spare cells, clusters
     - none
     - 378, 21
   * - synthesized cells
     - 22,059
     - 22,059
   * - decap cells, area, capacitance at slow
     - none
     - 30,687, 377,769 um2, 1.00 nF
   * - utilization (fill and decap excluded)
     - 48.36%
     - 48.85%
   * - setup, slow aged
     - +0.369 ns
     - +0.348 ns
   * - hold, worst corner
     - +0.112 ns
     - +0.133 ns
   * - power on the workload
     - 38.2 mW
     - 38.7 mW
   * - static IR drop, VDD and VSS
     - 0.071% worst
     - 0.051%, 0.065%

.. list-table:: Top (``acq_top``)
   :header-rows: 1

   * - Figure
     - Release 1.1 (ECO)
     - Release 1.2
   * - routed cells of the top (spares included)
     - 48,976
     - 50,235
   * - spare cells, logic and corridor clusters
     - none
     - 982, 53 and 4
   * - spare flops by clock
     - none
     - 85 ``core_clk``, 9 ``adc_clk``, 12 ``ahb_clk``
   * - synthesized cells
     - 37,895
     - 38,039
   * - decap cells, area, capacitance at slow
     - none
     - 143,973, 1,801,650 um2, 4.78 nF
   * - utilization (fill and decap excluded)
     - 65.2%
     - 65.4%
   * - setup, slow aged (sign-off)
     - +0.298 ns
     - +0.125 ns
   * - hold, worst corner (sign-off)
     - +0.105 ns
     - +0.126 ns
   * - flat timing, setup and hold
     - +0.298 ns, +0.105 ns
     - +0.089 ns, +0.124 ns
   * - least room of a partition budget
     - 0.34 ns (configuration, readback)
     - 1.18 ns (configuration, config_data)
   * - power on the workload, with the partitions
     - 208.8 mW
     - 211.9 mW
   * - static IR drop, VDD and VSS
     - 0.051%, 0.045%
     - 0.074%, 0.052%
   * - worst clock slew, slow aged
     - 0.258 ns
     - 0.258 ns

.. list-table:: Partition budgets on the top's final layout (make boundary-budgets)
   :header-rows: 1

   * - Group
     - Budget (ns)
     - Taken, release 1.1
     - Taken, release 1.2
     - Room, release 1.2
   * - ``sample``
     - 3.40
     - 1.93
     - 1.98
     - 1.42
   * - ``configuration``
     - 3.90
     - 3.56
     - 2.72
     - 1.18
   * - ``config_data``
     - 4.70
     - 3.51
     - 3.52
     - 1.18
   * - ``replay_ready``
     - 2.90
     - 2.27
     - 1.70
     - 1.20
   * - ``readback``
     - 5.30
     - 4.96
     - 3.90
     - 1.40
   * - ``reports``
     - 5.20
     - 4.15
     - 4.01
     - 1.19

Project checks
--------------

Spare check on the final layouts:

.. code-block:: text

   spares acq_group final: 21 logic and 0 corridor clusters, 378 cells (1.36% of 27708 ...), worst distance 257 um ... (limit 400 um), spare flops by clock: core_clk 42 flops, farthest register 250 um, tie nets up to 8 loads, 42 unread registers (42 spares): pass
   spares acq_top final: 53 logic and 4 corridor clusters, 982 cells (1.99% of 49253 ...), worst distance 378 um at clkbuf_5_5__f_adc_clk_root26013, 216 corridor cells within 259 um (rebuffer26597) (limit 400 um), spare flops by clock: core_clk 85 flops, farthest register 304 um, adc_clk 9 flops, farthest register 294 um, ahb_clk 12 flops, farthest register 270 um, tie nets up to 8 loads, 106 unread registers (106 spares): pass

Abstracts against release 1.0.1's:

.. code-block:: text

   compare_abstracts: pass, acq_group as in the reference, antenna figures differ on 171 pins
   compare_abstracts: pass, acq_top as in the reference, antenna figures differ on 178 pins

The floorplan checks count 5,612 and 8,856 scan flops on the chains and
42 and 106 spare flops off them, the scan shift simulation passes through
all 10 chains, and the replay rules give 24 of 24 runs as expected.

Flat timing first failed on the top with spares, because the spare
cells' open outputs carry no parasitics and the script took each as an
unannotated driver. It now counts an output on no net apart, as it
counted the open bus bits.

What is weaker than before
--------------------------

The top's setup slack at sign-off fell from +0.298 to +0.125 ns, and flat
timing's from +0.298 to +0.089 ns, on the FFT's twiddle multiplier paths
(``u_chan.u_fft.u_stage16.g_twiddle.u_multiplier``). The section below
traces the loss to the setup repair after placement, not to the two spare
clusters that stand beside those paths, and corrects the release 1.1
figure. The top's spare share is 1.99%, at the edge of the 2% that the
spare check allows.

Setup slack of the top
----------------------

The figure of +0.298 ns for release 1.1 is the recovery check of its ECO
(``u_rst_core.stage2`` to ``u_merge.discard_ready[3]``). Its worst setup
check was +0.316 ns in ``u_chan.u_fft.u_stage4``, and release 1.0.1's top,
on which that ECO was built, signed off at +0.271 ns on the
``m_axis_tready`` input to ``u_merge.skid_data[20]``. The FFT's stage16
twiddle multiplier had +0.330 ns in release 1.0.1 (``w_high[7]`` to
``k1_high[23]``) and +0.329 ns in the ECO. In release 1.2 it holds the
worst paths of the top, all from ``sum_low[1]``, ``w_low[1]`` and
``w_low[3]`` to the low half of the products (``k3_low[21..23]``,
``k1_low[22..24]``). The path that was worst at ``k3_low[22]`` in release
1.0.1 (from ``x_im[5]``) has +0.380 ns there and +0.390 ns in release 1.2,
so the loss is on new paths and not on the old ones.

The worst path of release 1.2, from the setup report of its sign-off run
(functional mode, slow aged corner, capacitance in fF):

.. code-block:: text

   Startpoint: u_chan.u_fft.u_stage16.g_twiddle.u_multiplier.sum_low[1]$_DFF_P_
   Endpoint: u_chan.u_fft.u_stage16.g_twiddle.u_multiplier.k3_low[22]$_DFF_P_
        8   40.8293    0.1740    0.5252    2.8977 ^ u_chan.u_fft.u_stage16.g_twiddle.u_multiplier.sum_low[1]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
        4   27.6508    0.3833    0.4680    3.3657 ^ _38625_/Y (sg13g2_nor2b_1)
        6   40.8956    0.2779    0.4206    3.7863 v _38719_/Y (sg13g2_inv_1)
        3   16.3731    0.1023    0.2662    4.0526 v fanout21247/X (sg13g2_buf_1)
                                 0.3811    9.3908   clock reconvergence pessimism
                                           0.1248   slack (MET)

The same pair on release 1.0.1's final layout, from a timing run of the
project's own with that layout's sign-off parasitics and effective constraints
(capacitance in pF):

.. code-block:: text

        4    0.0181    0.1414    0.4596    3.1597 ^ u_chan.u_fft.u_stage16.g_twiddle.u_multiplier.sum_low[1]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
        1    0.0032    0.0786    0.1491    3.3099 v _37828_/Y (sg13g2_o21ai_1)
        2    0.0116    0.0908    0.1126    3.4226 ^ _37829_/Y (sg13g2_inv_1)
                                 0.3278    9.6704   clock reconvergence pessimism
                                           0.4572   slack (MET)

The clock does not explain the difference. The capture clock arrives
0.410 and 0.416 ns before the launch clock, and with the reconvergence
credit the clock costs the pair 0.082 ns in release 1.0.1 and 0.034 ns in
release 1.2. The data path
is 0.365 ns longer (6.549 against 6.184 ns) and its first three stages
take 1.41 ns against 0.72 ns, because ``sum_low[1]``, ``_38625_`` and
``_38719_`` each drive 4 to 8 loads spread over 57 to 107 um.

To find the stage at which the paths were lost, the multiplier's endpoints
were timed on the synthesized netlists without wires, on the placed
databases with the flow's placement estimate, and on the final layouts
with the sign-off parasitics, all with ideal clocks, and the final layouts
also with the tree. The layout positions come from the DEF files of each
stage.

.. list-table:: Stage16 twiddle multiplier, slow aged corner
   :header-rows: 1

   * - Figure
     - Release 1.0.1 top
     - Release 1.2 top
   * - ``sum_low[1]`` to ``k3_low[22]``, synthesized, no wires
     - +1.578 ns
     - +1.647 ns
   * - same pair, placed database, ideal clocks
     - +0.570 ns
     - +0.714 ns
   * - same pair, final layout, ideal clocks
     - +0.568 ns
     - +0.191 ns
   * - same pair, sign-off
     - +0.457 ns
     - +0.125 ns
   * - worst multiplier endpoint, placed, ideal clocks
     - +0.496 ns
     - +0.445 ns
   * - worst multiplier endpoint, sign-off
     - +0.330 ns
     - +0.125 ns
   * - pair's data path: cells, buffers, extracted wire, summed half
       perimeter of its nets
     - 31, none, 52 fF, 361 um
     - 25, one ``buf_1``, 115 fF, 647 um
   * - multiplier centre, mean distance of its cells from it
     - (698, 2808) um, 166 um
     - (672, 1947) um, 158 um
   * - wire length of the multiplier's own nets (half perimeter)
     - 110.4 mm
     - 108.8 mm
   * - nearest spare cell to a cell of the six worst paths
     - no spares
     - 54 to 83 um (clusters ``c12`` and ``c13``)
   * - setup repair of the tree stage: violating ends, TNS at start
     - 139, -67.1 ns
     - 227, -178.0 ns
   * - cells that setup repair of the tree stage resized, of them down
     - 1,372, 596
     - 3,046, 1,081

The paths were lost after placement. On the placed database, which already
holds the spare clusters, legalized, the ends that fail later stand at
+0.63 to +0.80 ns, within 0.03 ns of release 1.0.1's figures or above
them, and the multiplier's worst end is 0.05 ns below release 1.0.1's.
Between the placed and the final database 76 of the 91 cells of the six
worst paths move by 2 um or less and the others by 7 um or less, apart
from two resized inverters (25 and 26 um) and one rebuilt buffer (80 um).
The repair of the tree stage sized down six cells on them (``_37159_``,
``_38618_``, ``_38621_`` from ``inv_2`` to ``inv_1``, ``_37166_``
``nor2_2`` to ``nor2_1``, ``_37168_`` ``nand2_2`` to ``nand2_1``,
``_39057_`` ``a21oi_2`` to ``a21oi_1``), and the global routing stage's
repair a seventh (``_37313_``, ``inv_2`` to ``inv_1``). The tree stage
also rebuilt the buffer on net ``_09591_``. On the placed database
``_38719_`` drove ``_38734_``, two other gates and ``fanout21247``, which
drove five more. After the tree stage it drives those five and the buffer,
and ``_38734_`` on the path sits behind the buffer, so the path takes both
the ``inv_1`` with six loads over 107 um (0.421 ns) and the ``buf_1``
(0.266 ns). Read with the router from the databases of the two stages
(stage names added):

.. code-block:: text

   place: _38719_ sg13g2_inv_1 at 788.64 1969.38 net _09591_: 4 loads: _38734_/A2 _38727_/A2 _38722_/A1 fanout21247/A
   cts:   _38719_ sg13g2_inv_1 at 789.12 1969.38 net _09591_: 6 loads: fanout21247/A _38940_/A2 _38915_/A2 _38876_/A2 _38853_/A2 _38762_/A2

With the seven placement-stage sizes put back on the final layout for
timing only (same parasitics), ``w_low[3]`` to ``k1_low[23]`` goes from
+0.143 to +0.447 ns, ``sum_low[1]`` to ``k3_low[21]`` from +0.223 to
+0.300 ns, and the multiplier's worst endpoint from +0.125 to +0.189 ns
(``k3_low[22]``, still behind the rebuilt buffer). Setup repair runs with a
margin of 0 ns, so it never returns to a path that still meets the clock.

What this shows is that the loss comes from the repair of the tree and
global routing stages, which weakened cells and rebuilt a buffer on paths
whose ends had +0.63 to +0.80 ns on the placed database. The reason for
that repair is only likely. In release 1.2 it started from 227 violating
ends and -178 ns of TNS against 139 and -67 ns, and it resized twice as
many cells. The partition budgets, timed in that repair since release
1.2, are a likely source of the added violating ends, but the log does
not tie any single down-sizing to a budgeted pin, and the tree stage keeps
no database between its repair steps.

The other causes were checked and are not supported. The spare clusters
nearest to the worst paths, ``c12`` and ``c13``, stand 79 to 97 um from
their cells (centre to cell), and the worst paths were fine on the placed
database that holds them. No cell of the six worst paths was added by
repair after placement, and their one buffer (``fanout21247``) is already
in the placed database. The multiplier moved 860 um south between the
releases, and global placement of release 1.2 stayed at an overflow of
0.206 from iteration 260 to 1,426 before its timing-driven pass (release
1.0.1 reached it at 279), but the multiplier is as compact as before.
Synthesis maps the unchanged FFT RTL differently in release 1.2
(``sum_low[1]`` drives 7 loads against 3, and the cell mix of the
multiplier's 3,814 cells differs), yet without wires its worst endpoint
times within 0.11 ns of release 1.0.1 and this pair 0.07 ns faster.

It was not checked which repair move or violating end led to each
down-sizing, and the top was not rebuilt with the budgets off, with a
setup margin or without down-sizing. The rebuilt buffer was not put back for
timing, because the parasitics of its nets would no longer hold. The
displacement of cells by legalization of the clusters was not measured,
since the flow keeps no placement from before the insertion. The flat
timing figure of +0.089 ns (``w_low[1]`` to ``k1_low[23]``, +0.144 ns at
sign-off on the same pair) was not traced, and the fast corners, hold and
the shift mode were not looked at for this finding. Release 1.1's ECO
database was read only from its sign-off report. The project's timing runs
used the timer on the DEF of each final layout with its sign-off
parasitics and the effective constraints that sign-off wrote, and they
reproduce the sign-off slack of both tops to 0.1 ps.
