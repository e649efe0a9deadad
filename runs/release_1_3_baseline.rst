Release 1.3 baseline
====================

The baseline of release 1.3 is one ``make signoff SIGNOFF_FLAGS=--record``
from a clean checkout of commit ``2bd9e5c``, with an empty build folder at
8 threads a stage. It built both levels from the RTL that holds
``CONTROL.COUNT_OFF`` and ``ID`` 0x4D410104, with the top's setup repair
at a 0.3 ns margin and no sizing down, signed both off and renewed the
record in ``runs/signoff.csv``. Every step passed, the power breakdown
among them, and it ended ``make signoff: PASS`` after 76 minutes.

.. code-block:: text

   SIGNOFF PASS acq_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS acq_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   flat timing pass func   slow_1p08V_125C_aged  setup 0.440 ns, hold 0.388 ns, 4 partitions
   flat timing pass func   fast_1p32V_m40C_aged  setup 2.721 ns, hold 0.087 ns, 4 partitions
   boundary budgets: pass, the top leaves at least 0.50 ns of every partition budget
   spares acq_top final: 52 logic and 4 corridor clusters, 964 cells (1.93% of 50040 ...): pass
   compare_abstracts: pass, acq_top as in the reference, antenna figures differ on 189 pins
   top units: 36 passed, 0 failed
   make signoff: PASS

The record check reads "not applicable" because the run wrote the record.
The partition's RTL and flow are those of release 1.2, and its layout came
out the same (28,086 cells, +0.348 ns, +0.133 ns).

First run and what changed
--------------------------

A first run of the same kind at commit ``987b556`` also passed every
step (82 minutes, ``SIGNOFF PASS`` at both levels, 38.481 and 249.773
mW). A review of it then showed that its power windows ended before the
last replays of the workload (6.6 of 11 at the top, 10.2 of 12 in the
partition), that the top bench's twelve runs took 40.8 s, and that the
breakdown inverted the clock ratio of ``adc_clk`` and ``ahb_clk``
(design review, W4 to W7). The streams were lengthened by 20 frames, both
workload runs now fail when a beat or byte comes after the window, the
bench sends its closing reads once the traffic has drained, the
placement stage reports the multiplier's end before its repair too, and
the breakdown was corrected. The second run at ``2bd9e5c`` is the
baseline. Its final layouts are the same files as the first run's (equal
DEF checksums at both levels), so only the bench, power and IR figures
moved.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run, ``987b556``
     - Baseline, ``2bd9e5c``
   * - top window, words
     - 59.98 us, 3,840
     - 69.98 us, 4,480
   * - partition window, frames
     - 239.54 us, 480
     - 279.54 us, 560
   * - replays inside the window, top and partition
     - 6.6 of 11, 10.2 of 12
     - 11 of 11, 12 of 12
   * - top bench, twelve runs (``rtl_simulation_s``)
     - 40.8 s
     - 38.3 s
   * - partition's power
     - 38.481 mW
     - 38.499 mW
   * - top's power, own logic
     - 249.773 mW, 95.849 mW
     - 249.587 mW, 95.591 mW

Before and after
----------------

Release 1.2's figures are those of release 1.2.1's release run at
``4533b3d``, which built release 1.2 unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 top
     - Baseline top
   * - setup, hold slack at sign-off
     - +0.125 ns, +0.126 ns
     - +0.455 ns, +0.122 ns
   * - flat timing, setup and hold in ``func``
     - +0.089 ns, +0.124 ns
     - +0.440 ns, +0.087 ns
   * - least room of a partition pin budget
     - 1.18 ns (configuration)
     - 1.41 ns (configuration, ``replay_ready``)
   * - placed cells, synthesized cells
     - 50,235, 38,039
     - 51,004, 38,034
   * - cell area
     - 953,768 um2
     - 973,094 um2
   * - spare cells, share of the other cells
     - 982, 1.99%
     - 964, 1.93%
   * - clock slew at every tree pin, worst (own check)
     - 0.258 ns
     - 0.297 ns
   * - clock skew, as sign-off reports it
     - 0.146 ns
     - 0.279 ns
   * - static IR drop, worst rail
     - 0.074%
     - 0.182%
   * - power, window
     - 211.9 mW, whole workload run (150.5 us)
     - 249.6 mW, sustained stream (69.98 us)
   * - partition's power, window
     - 38.7 mW, first run (123.7 us)
     - 38.5 mW, ``workload`` run (279.54 us)

Power rose at the top because the window now holds the sustained stream
alone, where every unit works, in place of a run in which 59% of the time
had no samples. The IR drop follows the power. The partition's figure
barely moved, since its clock-pin power, which does not depend on
traffic, is over half of it.

Setup repair of the top
-----------------------

Each repair stage reports the stage16 twiddle multiplier's worst end
(``reports/*_unit_end.tsv``). A trial with release 1.2's repair (margin
0, sizing down allowed) ran the tree, routing and ECO stages on the
baseline's own placed database, so both builds share synthesis and
placement.

.. list-table:: Worst end of ``u_chan.u_fft.u_stage16.g_twiddle.u_multiplier``, flow's timing at the slow aged corner
   :header-rows: 1

   * - Stage
     - Release 1.2's repair (trial)
     - Remedy (baseline)
   * - placement, before setup repair
     - +0.103 ns
     - +0.103 ns
   * - placement, after setup repair
     - +0.417 ns
     - +0.417 ns
   * - tree, before setup repair
     - +0.261 ns
     - +0.261 ns
   * - tree, after setup repair
     - +0.341 ns
     - +0.482 ns
   * - global routing, before setup repair
     - +0.238 ns
     - +0.315 ns
   * - global routing, after setup and hold repair
     - +0.639 ns
     - +0.456 ns
   * - routed, after the ECO stage
     - +0.521 ns
     - +0.519 ns
   * - cells resized by setup repair, of them down (tree; global routing)
     - 2,523, 989; 880, 13
     - 1,577, 0; 1,733, 0
   * - placed cells, cell area
     - 50,621, 967,743 um2
     - 51,004, 973,094 um2

With release 1.2's repair the multiplier fell to +0.238 ns ahead of the
global routing repair and was mended there, so on this placement both
repairs end the same. The remedy kept it above the 0.3 ns margin from the
tree on, for 383 cells and 5,351 um2 more. The worst end of the
multiplier is ``sum_low[1]`` to ``k3_low[23]`` from global routing on, the
pair that release 1.2 lost. The trial was not signed off, so its sign-off
slack and power are not known.

Power breakdown
---------------

The baseline's ``make signoff`` ran ``make power-breakdown`` on its own
sign-off folders as its last step, with the clock ratio corrected at
commit ``3030ece``. It took about 2.5 minutes and passed:

.. code-block:: text

   acq_group: breakdown total 38.499 mW, sign-off power_mw 38.499 mW, difference +0.0000 mW (+0.000%)
   acq_top: breakdown total 249.587 mW, sign-off power_mw 249.587 mW, difference +0.0000 mW (+0.000%)
   5612 of the 5612 flops traced to the RTL toggle as often as the sign-off activity says (within 1 + 1%)
   8857 of the 8857 flops traced to the RTL toggle as often as the sign-off activity says (within 1 + 1%)
   power-breakdown: PASS

The clock-pin share of the registers and the tree's share of each unit
are estimates, as the script prints. The load shares come from a
Verilator run of the same bench, test and window, because sign-off takes
its activity from Verilator too and the counts then match flop by flop.
A group's load share is the share of its clock's cycles in the window in
which any of its bits changes. ``build/power/LEVEL/`` holds every table
in full (``classes.tsv``, ``units.tsv``, ``register_groups.tsv``,
``flops.tsv``, ``srams.tsv``).

.. list-table:: Power by class on the baseline (mW)
   :header-rows: 1

   * - Class
     - ``acq_group``
     - ``acq_top``, own logic
   * - clock tree buffers and gates, internal
     - 2.016
     - 6.363
   * - clock nets, switching
     - 4.374
     - 8.928
   * - registers' clock pins, internal (estimate)
     - 19.923
     - 32.981
   * - registers, the rest (estimate)
     - 3.412
     - 19.585
   * - combinational cells
     - 2.793
     - 12.229
   * - SRAM macros
     - 5.951
     - 15.382
   * - leakage
     - 0.031
     - 0.124
   * - total
     - 38.499
     - 95.591 (249.587 with four partitions at 38.499)

.. list-table:: Power by unit on the baseline, with the clock tree shared out (mW)
   :header-rows: 1

   * - ``acq_group`` unit
     - Power
     - ``acq_top`` unit
     - Power
   * - correlators
     - 11.620
     - FFT stages
     - 37.682
   * - list read and broadcast
     - 7.232
     - polyphase filter (with its three SRAMs)
     - 27.193
   * - qualifier
     - 6.225
     - merger
     - 16.219
   * - history and replay
     - 5.199
     - bin dispatch
     - 5.597
   * - demodulator
     - 4.062
     - converter FIFO
     - 3.295
   * - configuration
     - 2.474
     - register file
     - 2.468
   * - windows
     - 1.022
     - AHB slave
     - 1.487
   * - report port
     - 0.297
     - spare cells
     - 1.158
   * - spare cells
     - 0.320
     - fill, decap and diodes
     - 0.234
   * - fill, decap, diodes and reset
     - 0.047
     - reset and repeaters
     - 0.046
   * - 
     - 
     - partitions (4 x 38.499 and their share of the top's tree)
     - 154.207

.. list-table:: Ungated register groups that hold most of the time (baseline)
   :header-rows: 1

   * - Level
     - Group
     - Bits
     - Clock-pin power (mW)
     - Load share
   * - ``acq_group``
     - correlators' copies of the list word (``word_address``,
       ``word_mask``)
     - 640
     - 3.330
     - 0.200, 0.062
   * - ``acq_group``
     - correlators' partial sums and score
     - 320
     - 1.736
     - 0.197, 0.188
   * - ``acq_group``
     - replay queue
     - 189
     - 1.098
     - 0.000
   * - ``acq_group``
     - qualifier (candidate, best, previous sweep, sweep and release
       counts)
     - 550
     - 2.930
     - 0.000 to 0.054
   * - ``acq_group``
     - replay engine (byte buffer, read words, state)
     - 215
     - 1.109
     - 0.068 to 0.084
   * - ``acq_group``
     - configuration (thresholds, counters, list request, read data,
       valid flags)
     - 320
     - 1.858
     - 0.000 to 0.003
   * - ``acq_group``
     - history (lost addresses, write data)
     - 160
     - 0.808
     - 0.002, 0.139
   * - ``acq_group``
     - list capture and broadcast
     - 128
     - 0.666
     - 0.231
   * - ``acq_group``
     - window fill counters
     - 70
     - 0.384
     - 0.002
   * - ``acq_group``
     - demodulator's previous phases
     - 80
     - 0.365
     - 0.130
   * - ``acq_top``
     - merger report FIFO
     - 1,488
     - 8.474
     - 0.001
   * - ``acq_top``
     - merger packet, output and skid registers
     - 332
     - 1.866
     - 0.077 to 0.297
   * - ``acq_top``
     - converter FIFO storage (``adc_clk``)
     - 528
     - 1.116
     - 0.999 (one entry in 16, 0.062 each)
   * - ``acq_top``
     - register file and AHB holding registers
     - 256
     - 1.333
     - 0.000 to 0.002

.. list-table:: Register groups already behind a clock gate (baseline)
   :header-rows: 1

   * - Level
     - Group
     - Bits
     - Power (mW)
     - Load share
   * - ``acq_group``
     - window samples
     - 1,890
     - 0.317
     - 0.014
   * - ``acq_top``
     - FFT delay lines
     - 2,016
     - 17.354
     - 0.930
   * - ``acq_top``
     - FFT twiddle multipliers
     - 726
     - 6.357
     - 0.930
   * - ``acq_top``
     - dispatch slots, dispatch lines
     - 960, 960
     - 2.377, 1.144
     - 0.548, 0.570

.. list-table:: SRAM accesses per cycle on the baseline
   :header-rows: 1

   * - SRAM
     - Power (mW)
     - Accesses
     - Needed by the function
   * - ``u_list`` (each partition)
     - 5.319
     - 0.985 reads
     - 0.985 by the sweep rule, 0.169 if only valid entries are read
   * - ``u_hist_lo``, ``u_hist_hi``
     - 0.513, 0.121
     - 0.068, 0.041
     - the same: a write a frame, a read a replayed sample
   * - ``u_chan.u_coef``
     - 5.042
     - 0.930 reads
     - the same: a read a converter sample
   * - ``u_chan.u_hist0``, ``u_hist1``
     - 5.169, 5.172
     - 0.930 each
     - the same: a read and a write a sample over the pair


Trial of the report FIFO measure
--------------------------------

The plan's report FIFO measure was tried in a copy of commit ``ba5b13a``
in a build folder of its own: each of the 16 entries of ``u_merge``'s
report FIFO behind a clock gate of its own, open in the cycle that
writes it and forced open by ``scan_en`` (``u_merge`` gains the
``scan_en`` input). The partition, its views and its sign-off run were
the baseline's. ``signoff run --only design,bench`` passed on the top
(17 of 17), ``make finish-top`` built the top in 2 minutes, and
``signoff run --only power,slack`` judged it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Baseline
     - Trial
   * - power, clock power
     - 249.587 mW, 15.290 mW
     - 239.093 mW, 12.563 mW
   * - synthesized cells, routed cells
     - 38,034, 51,004
     - 34,199, 48,320
   * - cell area
     - 973,094 um2
     - 952,874 um2
   * - setup, hold slack at sign-off
     - +0.455 ns, +0.122 ns
     - +0.277 ns, +0.130 ns
   * - stage16 multiplier's worst end, flow's timing after the ECO stage
     - +0.519 ns
     - +0.362 ns
   * - spare share with the baseline's mix
     - 1.93%
     - 2.04% (964 of 47,356)

.. code-block:: text

   Startpoint: u_chan.u_fft.u_stage16.g_twiddle.u_multiplier.sum_high[2]$_DFF_P_
   Endpoint: u_chan.u_fft.u_stage16.g_twiddle.u_multiplier.k3_high[22]$_DFF_P_
                                           0.2765   slack (MET)

The measure saved 10.49 mW against an estimate of 11.57 mW and removed
1.8 cells for each gated bit, against one in the estimate. The top's
placement moved with the smaller netlist, and the multiplier's worst end
fell below the 0.3 ns margin at sign-off, though the flow's own timing
held it at +0.362 ns. The plan takes all three findings (design plan,
Release 1.3, Measures). The trial's other checks (drc, lvs, gatesim,
the project's checks) were not run, and nothing of it is kept.

Antenna rules read strictly
---------------------------

After the baseline run, ``scripts/antenna_strict.py`` as committed at
``deccf2d`` read the antenna rules strictly (a diffusion protects a layer
only when it joins the net at that layer) on that run's hand-off GDS of
both levels, at 6 threads. This is a reading outside sign-off: the
baseline run did not include it, and the script left the tree in
release 1.3, because it judges again what sign-off's antenna check
judges (design review, release 1.3 groundwork, X1).

.. code-block:: text

   antenna_strict: acq_group strict deck, 31 rule categories, 0 items: pass   (369 s, 2.2 GB)
   antenna_strict: acq_top strict deck, 31 rule categories, 0 items: pass     (1,684 s, 6.4 GB)

Supply grid current
-------------------

``scripts/grid_current.py`` as committed at ``7ac0832`` read the segment currents of the baseline's
sign-off runs (``typ_1p20V_25C``) after the run, each segment against its
layer's average limit at minimum width or one cut. This is a reading
outside sign-off, of a limit that the specification does not set, and
the script left the tree in release 1.3 (design review, release 1.3
groundwork, X1).

.. code-block:: text

   grid_current: acq_group VSS Metal1    worst 0.0585 mA of 0.160 mA (36.6%) at Metal1 402.3850,869.4000
   grid_current: acq_group VDD 347211 segments, 0 above the bound: pass
   grid_current: acq_group VSS 397358 segments, 0 above the bound: pass
   grid_current: acq_top VDD Metal1    worst 0.0851 mA of 0.160 mA (53.2%) at Metal1 879.7100,2475.9000
   grid_current: acq_top VSS Via1      worst 0.0553 mA of 0.400 mA (13.8%) at Metal1 891.9650,2472.1200
   grid_current: acq_top VDD TopMetal1 worst 0.4606 mA of 24.600 mA (1.9%) at TopMetal1 1404.8200,445.8650
   grid_current: acq_top VDD 1128990 segments, 0 above the bound: pass
   grid_current: acq_top VSS 1406351 segments, 0 above the bound: pass

What was not checked
--------------------

The trial with the old repair stopped at the flow's final layout and was
not signed off. The breakdown's estimates (clock-pin share, tree share)
were not measured against a layout with the measures in it, since no
measure is built in this step.
