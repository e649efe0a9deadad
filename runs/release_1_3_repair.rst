Release 1.3, repaired top
=========================

This run rebuilt release 1.3 after four repairs of the top: the AHB
slave at its reset release (two faults), the clock slew check's
parasitics and four crossing reasons of the top's sign-off
configuration. It is one ``make signoff SIGNOFF_FLAGS=--record`` from a
clean checkout of commit ``b0839f8``, with an empty build folder at 8
threads a stage, and took 87 minutes. The partition signed off with the
same figures as in the first release run at ``c10e399``
(``release_1_3.rst``), since its inputs did not change. The top read
``SIGNOFF OPEN`` with the drawn mutants as its only open item, and every
project check passed, so the run ended ``make signoff: FAIL`` on
``signoff-top`` alone.

.. code-block:: text

   SIGNOFF PASS acq_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN acq_top (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
     fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
   clock slew pass func   slow_1p08V_125C_aged  worst 0.339 ns at clkbuf_leaf_3_clock_root24256/A, 12693 clock pins, 0 over 0.4 ns
   pass: the check fails with 1748 nets matching clknet_* scaled by 4: func   slow_1p08V_125C_aged  worst 1.173 ns at clkbuf_leaf_3_clock_root24256/A, 12693 clock pins, 211 over 0.4 ns
   flat timing pass func   slow_1p08V_125C_aged  setup 0.555 ns, hold 0.357 ns, 4 partitions
   flat timing pass func   fast_1p32V_m40C_aged  setup 1.950 ns, hold 0.049 ns, 4 partitions
   clock trunk of core_clk: 420 nets, Metal4 0.40 um 75453.0 um, Metal5 0.40 um 48941.4 um: pass
   spares acq_top final: 51 logic (24 full) and 4 corridor clusters, 838 cells (1.95% of 42937 ...): pass
   acq_top: own logic 78.886 mW (155.092 mW less 4 x 19.052 mW), bound 82.500 mW: pass
   make signoff: failed signoff-top
   make signoff: FAIL

AHB slave at its reset release
------------------------------

An address phase that ends at the edge e1 just after ``ahb_rst_n``
rises is taken while the slave's reset synchronizer still holds it in
reset. The slave kept it in two flops without reset, ``early_first`` and
``early_second``, for exactly two edges, and held ``ahb_hreadyout`` low
meanwhile. That assumed that the synchronizer releases at its second
edge. With the release 0.05 ns before e1, inside the recovery window of
the synchronizer's first flop, that flop may keep 0 at e1, and the state
machine then first runs at e4, where the hold has already ended. The data
phase ended OKAY after two wait cycles with no request sent to the core
domain: a write of 0x15 to ``BIN_BASE`` was lost, and a read returned the
read register's reset value. The same two flops reached
``ahb_hreadyout`` with their power-up values until the reset's second
edge.

The slave now holds such an address phase in one flop,
``early_pending``, from the edge that takes it until the state machine
takes it, as long as the data phase waits (``ahb_hready`` low), whichever
edge the synchronizer releases at. The flop has no reset, because the
release may meet the edge that takes the address phase. Every edge of
the port reset clears it, since the master keeps ``ahb_htrans`` at IDLE
then, and the port reset masks it at ``ahb_hreadyout`` until the first
edge. ``acq_ahb`` therefore takes the port reset as an input besides the
synchronized one.

The rest of the RTL was read for logic that holds a value or a pulse for
a fixed number of edges after a release. The converter FIFO, the
register file, the merger, the channelizer's input and the partition's
units act on the level of a synchronized reset or of ``reset_held``,
and none counts edges from a release, so nothing else changed.

The slave's unit bench gained the release-edge case, with the
synchronizer's first flop taking the release at e1 or forced to keep 0
for that edge, and a check of ``ahb_hreadyout`` and ``ahb_hresp`` at
every falling edge of the reset from power-up (verification notes, AHB
slave at its reset release).

.. list-table::
   :header-rows: 1

   * - Bench
     - Slave before the repair (``205d1aa``)
     - Repaired slave (``b76c7a3``)
   * - ``top_ahb_tb``, 12 seeds
     - 12 fail: late release loses the write (``BIN_BASE`` reads 0x15
       for 0x17) and returns 0 for the read; ``ahb_hreadyout`` 0 at
       10 ns in the power-up reset
     - 12 pass, 3,860 to 3,927 checks each
   * - gating proof of ``acq_ahb`` against its baseline with the same
       repair
     -
     - pass, k-induction at depth 2
   * - fault probe, ``ahb_request_missed`` and ``ahb_request_extra``
     - caught (probe at ``c10e399``)
     - caught, by the same runs (503 s)

Clock slew on sign-off's parasitics
-----------------------------------

The clock slew check read the flow's single extraction
(``final.spef``) at every corner, so the slow corner was judged without
the 1.12 scaling of wire capacitance that sign-off applies there. In the
first release run the top read 0.385 ns on that file, 15 ps under the
limit. The check now reads the SPEF of each corner that sign-off
extracts and the hand-off views keep. On this layout sign-off's
parasitics give a slightly lower slew than the flow's extraction (at the
slow corner 0.331 against 0.339 ns in the partition, 0.339 against
0.347 ns at the top, read on the trial build of ``b76c7a3``, whose layouts
equal this run's), so no repair of the tree was needed. ``make
clock-slew-test`` makes every clock tree net four times as heavy in the
slow corner's SPEF and must see the check fail. It did at both levels.

.. list-table:: Worst clock-tree pin in ``func`` (``shift`` reads the same), limit 0.4 ns
   :header-rows: 1

   * - Corner
     - Partition
     - Top
   * - ``slow_1p08V_125C_aged``
     - 0.331 ns
     - 0.339 ns
   * - ``typ_1p20V_25C``
     - 0.217 ns
     - 0.273 ns
   * - ``fast_1p32V_m40C_aged``
     - 0.145 ns
     - 0.235 ns
   * - ``fast_1p32V_m40C``
     - 0.144 ns
     - 0.233 ns

Crossing reasons
----------------

Four reasons of the top's ``[[crossing]]`` entries did not describe the
RTL. An entry of ``u_adc.store`` loads at the same ``adc_clk`` edge as
``write_gray``, not a cycle before it. A core reset takes
``u_ahb.core_state`` from DONE (11) to IDLE (00) at once, so it does not
change one bit a step, and its torn values (01, 10) are neither state
that the slave acts on. The request fields and the read data load at
the qualifier's own edge. Each reason now says so and names the
``set_max_delay`` of one ``core_clk`` period on its clock pair. The
crossing check passed in both runs, 12 of 12 items in this one.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (top)
     - First release run, ``c10e399``
     - This run, ``b0839f8``
   * - sign-off verdict
     - ``FAIL``, mutants (``OPEN`` with the later pending list)
     - ``OPEN``, mutants
   * - setup, hold at sign-off
     - +0.451 ns, +0.131 ns
     - +0.623 ns, +0.120 ns
   * - power on the workload window, own logic
     - 155.998 mW, 79.791 mW
     - 155.092 mW, 78.886 mW
   * - cells placed (synthesized)
     - 44,638 (31,608)
     - 43,775 (31,559)
   * - spare cells, share, logic clusters (full)
     - 888, 2.03%, 54 (26), fail
     - 838, 1.95%, 51 (24), pass
   * - ``core_clk`` trunk nets, off Metal4 and Metal5
     - 525, 2 with a 0.48 um Metal3 jog, fail
     - 420, none, pass
   * - clock-path slew, worst pin
     - 0.385 ns on the flow's extraction
     - 0.339 ns on sign-off's parasitics
   * - flat timing, ``func``, setup and hold
     - +0.450 ns, +0.128 ns
     - +0.555 ns, +0.049 ns
   * - stage16 multiplier's worst end, flat, slow corner
     - +0.450 ns
     - +0.620 ns
   * - least room of a partition pin budget
     - 1.30 ns (``replay_ready``)
     - 1.11 ns (``replay_ready``)
   * - static IR drop, worst rail
     - 0.085%
     - 0.099%
   * - mutants caught, all and control
     - 80%, 75%
     - 80%, 75%, the same six survivors

The top's netlist differs from the first run's by the slave's repair
alone, but placement moved enough that the spare clusters, the trunk's
nets and the timing changed with it. The trunk and spare misses of the
first run do not recur, and their rows left ``signoff/pending``. The
flat hold slack of +0.049 ns at ``fast_1p32V_m40C_aged`` is the smallest
that any check reads in this run. It passes, but it is 79 ps below the
partition's own +0.128 ns.

Trial and what was not run
--------------------------

A trial built both levels at ``b76c7a3`` in a folder of its own. Its
final DEF and netlist of both levels are byte-equal to this run's. Its
top sign-off passed every check but the mutants (open) and LVS, which
refused the partition because no sign-off of the partition had run in
that folder (``inside/acq_group: nothing shows that this macro is
clean``); in this run the partition's sign-off came first and LVS
passed. The trial's DRC was stopped after 50 minutes to free the cores
for this run, which ran DRC in full. The top's mutant draw stays below
its bar because the benches are locked (``signoff/pending``).
