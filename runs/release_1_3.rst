Release 1.3
===========

Release 1.3 is one ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of commit ``c10e399``, with an empty build folder at 8 threads a
stage. It built both levels with the power measures of the plan (design
plan, Release 1.3), signed them off and renewed the record in
``runs/signoff.csv``. The partition signed off. The top passed every
sign-off check but the mutants, and three of the project's checks failed
on the top: the clock trunk report, the spare check and the spare window
test, which fails with the spare check. The run ended ``make signoff:
FAIL`` after 86 minutes. Every miss is listed in ``signoff/pending``
with its figure, and none of them is a power, timing or layout rule of
the sign-off command.

.. code-block:: text

   SIGNOFF PASS acq_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL acq_top (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, faults, record
     fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
   unit worst end: flat_slow_1p08V_125C_aged 0.450 ns u_chan.u_fft.u_stage16.g_twiddle.u_multiplier.k1_high[0]$_DFF_P_/Q -> ...im_high[24]$_DFF_P_/D
   flat timing pass func   slow_1p08V_125C_aged  setup 0.450 ns, hold 0.389 ns, 4 partitions
   flat timing pass func   fast_1p32V_m40C_aged  setup 3.240 ns, hold 0.128 ns, 4 partitions
   boundary budgets: pass, the top leaves at least 0.50 ns of every partition budget
   clock slew pass func   slow_1p08V_125C_aged  worst 0.385 ns at clkbuf_leaf_3_clock_root22991/A, 12844 clock pins, 0 over 0.4 ns
   clock trunk of core_clk: 525 nets, Metal3 0.20 um 1.0 um, Metal4 0.40 um 77346.7 um, Metal5 0.40 um 49356.5 um: fail
   FAIL 888 spare cells are 2.03% of the level's 43750 cells, outside 1.0% to 2.0%
   compare_abstracts: pass, acq_top as in the reference, antenna figures differ on 185 pins
   make signoff: failed signoff-top trunk-top check-spares-final-top spares-window-test
   make signoff: FAIL

After the run, the top's sign-off ran once more on the same build with
the pending list of ``signoff/pending`` (34 minutes, output in
``build/signoff_open/acq_top``), and read ``SIGNOFF OPEN acq_top (not
signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt,
faults``, the record compared equal.

The power goals hold at both levels: the partition draws 19.052 mW
(goal 21.5 mW), the top 155.998 mW with its partitions (goal 168.5 mW),
and the top's own logic 79.79 mW (goal 82.5 mW, held by ``make
power-breakdown``). Against the baseline the partition's power fell by
50.5% and the top's by 37.5%.

Before and after
----------------

The baseline is the run at ``2bd9e5c`` (Release 1.3 baseline record).
Sign-off figures come from each level's ``report.json``, the others from
the project's checks in the same runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Baseline ``acq_group``
     - Release ``acq_group``
     - Baseline ``acq_top``
     - Release ``acq_top``
   * - power on the workload window, ``typ_1p20V_25C``
     - 38.499 mW
     - 19.052 mW
     - 249.587 mW (own logic 95.59)
     - 155.998 mW (own logic 79.79)
   * - clock network
     - 6.390 mW
     - 4.236 mW
     - 15.292 mW
     - 11.815 mW
   * - sequential cells
     - 23.338 mW
     - 10.459 mW
     - 52.572 mW
     - 40.552 mW
   * - combinational cells
     - 2.819 mW
     - 2.777 mW
     - 12.346 mW
     - 12.042 mW
   * - SRAM macros (the top's with its partitions)
     - 5.952 mW
     - 1.580 mW
     - 169.377 mW
     - 91.589 mW
   * - leakage
     - 0.031 mW
     - 0.031 mW
     - 0.124 mW
     - 0.125 mW
   * - cells placed (synthesized)
     - 28,086 (22,059)
     - 27,074 (20,664)
     - 51,004 (38,034)
     - 44,638 (31,608)
   * - cell area
     - 568,308 um2
     - 560,492 um2
     - 973,094 um2
     - 923,007 um2
   * - clock gates
     - 10
     - 184
     - 45
     - 101
   * - spare cells, share of the other cells
     - 378, 1.36%
     - 378, 1.42%
     - 964, 1.93%
     - 888, 2.03% (over the 2% bound)
   * - setup, hold at sign-off
     - +0.348 ns, +0.133 ns
     - +0.313 ns, +0.128 ns
     - +0.455 ns, +0.122 ns
     - +0.451 ns, +0.131 ns
   * - stage16 multiplier's worst end, flat timing on sign-off's
       parasitics at ``slow_1p08V_125C_aged``
     -
     -
     - not measured so (flow +0.519 ns)
     - +0.450 ns (flow +0.510 ns after the ECO stage)
   * - flat timing, ``func``, setup and hold
     -
     -
     - +0.440 ns, +0.087 ns
     - +0.450 ns, +0.128 ns
   * - least room of a partition pin budget
     -
     -
     - 1.41 ns
     - 1.30 ns (``replay_ready``)
   * - static IR drop, worst rail
     - 0.068%
     - 0.056%
     - 0.182%
     - 0.085%
   * - clock-path slew, worst pin and corner
     - 0.184 ns
     - 0.339 ns
     - 0.297 ns
     - 0.385 ns
   * - mutants caught, all and control
     - 100%, 85%
     - 93%, 95%
     - 90%, 85%
     - 80%, 75% (all below the 85% bar)
   * - run time of ``make signoff``
     - 76 min (one run)
     -
     -
     - 86 min (one run)

What was built
--------------

Every measure of the plan's table was built (design plan, Release 1.3,
Measures), 174 new clock gates in each partition and 56 at the top, each
a ``clock_gate`` with its test enable on ``scan_en``. Each enable is the
OR of its group's load terms in the baseline RTL, and ``make
gating-proof`` proves each gated unit equal to its baseline version in
every output and register from equal start states (13 proofs, about
6 minutes). The partition's list macro is read only for valid entries
(0.168 reads a cycle on the workload against 0.985). The top's repair
kept its 0.3 ns margin without sizing down, and the flow's estimate of
the stage16 multiplier's worst end stayed above it at every stage (+0.221
ns before the placement repair, +0.363 after it, +0.496 after the tree,
+0.585 after global routing, +0.510 after the ECO stage).

.. code-block:: text

   gating proof: all 13 as expected
   clock gates: 184, 91 of them driving clock pins without a buffer      (partition)
   clock gates: 101, 0 of them driving clock pins without a buffer       (top)
   clock trunk of core_clk: 408 nets, Metal4 0.40 um 17009.8 um, Metal5 0.40 um 36002.0 um: pass   (partition)
   spares acq_group final: 21 logic (21 full) and 0 corridor clusters, 378 cells (1.42% of 26696 ...): pass

A gate over at most eight flops drives them itself, and the clock slew
check holds every tree pin within 0.4 ns at every corner and mode (worst
0.339 ns in the partition and 0.385 ns at the top, both at a leaf
buffer's input at the slow corner).

Power by unit
-------------

``make power-breakdown`` in the same run split each level's figure by
unit. Its totals agree with sign-off's, and it held the top's own logic
to its goal (``acq_top: own logic 79.791 mW (155.998 mW less 4 x 19.052
mW), bound 82.500 mW: pass``). The baseline's tables are in its record.

.. list-table:: Power by unit (mW, each unit with its share of the clock tree where the breakdown traces it)
   :header-rows: 1

   * - Unit
     - Baseline
     - Release 1.3
   * - partition: list read and broadcast
     - 6.847
     - 1.570
   * - partition: correlators
     - 9.315
     - 4.500
   * - partition: qualifier
     - 4.933
     - 2.200
   * - partition: history and replay
     - 4.173
     - 1.547
   * - partition: configuration
     - 2.032
     - 1.019
   * - partition: windows
     - 0.763
     - 0.396
   * - partition: demodulator
     - 3.550
     - 3.486
   * - partition: clock tree
     - 6.367
     - 3.809
   * - top: merger
     - 11.888
     - 1.885
   * - top: converter FIFO
     - 2.152
     - 1.715
   * - top: register file, AHB slave
     - 1.858, 0.840
     - 0.959, 0.112
   * - top: polyphase filter, FFT stages, bin dispatch
     - 25.723, 32.576, 4.549
     - 25.661, 32.435, 4.569
   * - top: clock tree
     - 15.184
     - 11.599
   * - top: the four partitions
     - 153.995
     - 76.206

The demodulator's previous phases saved almost nothing (3.550 to 3.486
mW) against the 0.40 mW estimated, and the channelizer, which no measure
touched, stayed within 0.2 mW.

Builds before the release run
-----------------------------

Two trial builds in the working tree judged the measures at placement,
routing and the sign-off power check before the release run. The first
carried the list, correlator, qualifier and window measures and the new
spare mix and clock stage (partition 23.575 mW, the top's own logic
78.869 mW by the power check alone). The second carried every measure
(partition 27,252 cells, flow setup +0.203 ns, 18.898 mW; top 44,885
cells, flow setup +0.448 ns, the top's own logic 79.797 mW). A whole
sign-off of the second partition passed every check but the record,
which a run without ``--record`` cannot pass. The whole sign-off of its
top failed gate-level simulation in all 24 runs: a report of RF channel
34 came out right after reset, and a read of partition 3's register at
0x04 gave ``fae83bff`` for ``000003ff``.

The release review (design review, Z1) showed the cause in RTL
simulation from random start states. Gated groups with an asynchronous
reset got no clock edge while the reset was held low from time zero,
because such a reset never falls in simulation, so they kept their
power-up values (the list valid flags, the qualifier's candidate and
sweep state, the window's fill counter and the merger's output data).
Each such group then took the reset into its gate's enable, and one-flop
groups went back to the ungated clock.

A first release run at ``9553f2a`` carried that fix and was stopped after
the partition's sign-off and the top's flow. The partition failed the
reset crossing check (``core_rst_n reaches
u_config.threshold_register[0].u_gate_threshold.u_cell.GATE, which is no
flip-flop`` and 1,071 more), and the top's flow ended at -1.370 ns on the
path from its core reset synchronizer to ``u_group3/core_rst_n``. The
inverted reset in the enables came from the synchronizer's test-mode
multiplexer, which the timing repair had rebuilt so that the port stayed
sensitized under ``test_mode`` = 0, and the partition's view then asked
2.2 ns of setup at ``core_rst_n`` (``-0.58`` ns in the baseline). Since
``c10e399`` the gates take ``reset_held``, the synchronizer's second
stage inverted and held low in test mode, so that no path runs from a
reset port to a gate. The view's setup at ``core_rst_n`` went back to
-0.81 ns, and the release run of this record is the second.

Misses of the run
-----------------

The top's drawn mutants: 24 of 30 of the ``all`` draw were caught (80%,
at least 85%) and 15 of 20 of the control draw (75%, at least 70%). The
survivors are faults in groups that now hold between loads, which the
locked top bench does not reach: a history lost-address bit, a
qualifier previous-score bit, the history macro's read enable held
during writes, the window fill gate held open, a slot read taken as a
valid list word, and one gate clocked on the inverted clock. The
partition's own draw caught 93% and 95%. The benches are locked for the
power work, so no better test could be added.

The top's spare share: 888 spares against 43,750 other cells, 2.03%.
Placement gave 54 logic clusters, 26 of them within reach of a control
register and so with the full mix, where the plan counted 52 and 22, and
the measures removed more cells than it counted (43,750 other cells
against 45,350). A top built afterwards with 12-cell datapath clusters
held 832 spares (1.95%), but the spare check holds the plan's mixes and
failed its 28 datapath clusters, so that change was taken back and the
share stays open. The spare window test fails with the spare check on
the layout as built, and its second half passed (the check fails on
``spare_top_c00_a21oi0/Y`` alone when a wire crosses its window).

The top's clock trunk: 2 of 525 ``core_clk`` trunk nets carry a 0.48 um
Metal3 jog at 0.20 um, each beside the output of the root buffer below a
report FIFO gate (entries 8 and 11), at the end of a 2 um Metal2 stub
that the report counts as the way into the pin. The same top built with
the 12-cell spare mix showed three such pieces in two other nets (4.92 um
of Metal3 in one), so the router's access at the root buffers' outputs
needs a fix of its own.

What was not checked
--------------------

The run's figures of the power breakdown come from the sign-off power
session at the typical corner with activity from a simulation without
cell delays, so glitches are left out. The partition at a full list is
an estimate from the breakdown and was not simulated. The fault probe
ran on ``c10e399`` outside the release run (67 of 68 caught, 49 min at
four jobs). The gating proofs and their planted misses ran inside it
and in CI. Scan capture, the top's scan faults and whole-level proofs
were not run.
