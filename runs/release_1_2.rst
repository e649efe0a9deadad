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
(``u_chan.u_fft.u_stage16.g_twiddle.u_multiplier``), beside which two
spare clusters stand. The top's spare share is 1.99%, at the edge of the
2% that the spare check allows.
