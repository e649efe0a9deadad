Design review
=============

The plan was reviewed before design work in review passes that had no
part in it and were given only the requirements and the plan. Each
worked concrete cases through it and reported the faults that it could
show.
A second review of the plan and the requirements added the cases R1 to
R6. Every fix is in the design plan and the interface specification.

The first full pass of the top left its sign-off open on slew and on the
clock trunk. A review of what had landed (T1 to T6) and a review of the
revised top floorplan (V1 to V4) followed, and the floorplan as built was
then reviewed once more in a pass with no part in it, which worked
concrete cases through the scripts and a trial layout (F1 to F3).

Release 1.0 was then read as an integrator reads a hand-off, with one
clean ``make signoff`` of it run for comparison, which matched the
README's figures. That reading gave H1 to H6, fixed in release 1.0.1.

Before the functional ECO of release 1.1 was built, its specification
and ECO plan were reviewed in a pass with no part in them, which worked
concrete cases through them, the RTL patch and the routed top of
release 1.0.1 (E1 to E5), and the ECO's own checks added E6. Each is fixed in the ECO as built; the
figures are those of the ECO build that the release run repeats.

Release 1.1 was then read once more for the all-layer revision of
release 1.2 (J1 to J3). The plan's own review of release 1.2 found K1 to
K5, whose fixes are in the plan. Before the build, a review pass with no
part in the plan read the requirements, the specification and the plan's
sections on the fold-in, the spare cells and the decap, worked concrete
changes, distances and budgets through them on trial layouts, and
reported L1 to L9.

Release 1.2 was then read for the metal-only change of release 1.2.1 (M1
to M3), and the plan's own review of that change found N1 to N3. After
the change was first laid out, a review pass with no part in it read the
requirements, the specification change, the change's plan and table,
and the layouts of release 1.2 and of the change, evaluated the changed
netlist's cones against the RTL and timed the new scan links, and
reported P1 to P8.

Release 1.2.1 was then read for release 1.3 (Q1 to Q4), and the plan of
release 1.3 was reviewed in a pass that read only the requirements and
the plan (S1 to S7). Once release 1.3's function, workload runs, baseline
and plan section had landed, a review pass with no part in them read the
requirements, the fold-in, the workload runs, the baseline's data and the
plan, worked concrete cases through them in simulation and on the
layout's cells, and reported W1 to W7.

The groundwork as landed was then read (X1 to X4), and the measures'
enables were read against the RTL before they were built (Y1 to Y3).
Before release 1.3's run, a review pass with no part in the measures
read the gated RTL against the baseline's, the proofs and the plan, ran
the locked benches from random start states, and reported Z1 to Z3.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - All partitions were fed in the same ten cycles with equal latency,
       so RF channels 4 and 14 peaking in one frame reached the single
       report FIFO in one cycle and reports were lost without a count.
     - serious
     - Dispatch is staggered by 10 cycles per partition, so the 40
       reports of a frame arrive in 40 different cycles. The timestamp
       offset is given per channel.
     - top bench, same slot in two and four partitions
   * - D2
     - A replay that waited (a second report, another partition's
       replay, or ``m_axis_tready`` low) had its oldest samples
       overwritten by the next history writes.
     - serious
     - The report latches the write pointer and queues the replay. Each
       history write masks the byte of every channel whose replay has
       not taken that word, and the lost samples are counted and flagged.
     - partition and top benches, stalled replays
   * - D3
     - At a back-to-back frame boundary the filter's last writes to one
       history SRAM met the next frame's first reads of the same macro.
     - serious
     - The filter pauses its input for two cycles at each frame
       boundary.
     - assertion in the filter, top workload
   * - D4
     - A reset of one side of the converter FIFO left the other side's
       pointer running, so stale words were read or the Gray pointer
       jumped by several bits.
     - serious
     - Each side's reset is carried into the other domain. Either reset
       empties the FIFO and restarts both pointers, and the write side
       drops and counts words until both sides are out of reset.
     - top bench, each reset alone in mid-traffic
   * - D5
     - List writes waited for a frame, so with the converter stopped an
       AHB access never ended.
     - serious
     - The list slot is every 65th cycle of a free-running rotation,
       independent of samples.
     - top bench, list accesses with the converter stopped and in reset
   * - D6
     - After a gap in the stream a pending candidate was reported about
       130 cycles late with a wrong timestamp.
     - serious
     - Breaks are marked with ``sample_restart``. A candidate whose next
       frame is a restart or comes more than 70 cycles later is dropped
       and counted. A report leaves exactly L cycles after its sample or
       not at all.
     - partition bench, gap and late frame
   * - D7
     - Sizing the partition to 48% at the first placement gives 53 to 55%
       on the final layout.
     - serious
     - The core is sized from the placed cell area with the measured
       growth of the clock tree and repair.
     - utilization check on the final layout (48.4%); the growth measured
       on the partition was 4%, so the core was sized again from it
   * - D8
     - Shifting zeros through a reset synchronizer's stages reset the
       domain in the middle of a scan shift.
     - minor
     - With ``test_mode`` high each reset wrapper passes the port reset
       through.
     - scan shift simulation
   * - D9
     - A disabled entry still counted its preamble terms (up to +24), and
       entries held random data after reset.
     - minor
     - Each entry has a valid flag, cleared by reset and set by a write
       with a nonzero mask. Invalid entries take no part in a sweep.
     - partition bench, disabled entries with low thresholds
   * - D10
     - A report sent when the confirming sweep ended moved with the frame
       spacing (145 to 148 cycles).
     - minor
     - A counter started at the sample releases the report at exactly L.
     - partition bench, ``FIGURE report_latency`` in every run
   * - D11
     - Queued replays could leave in another order than their reports
       with nothing naming their channel.
     - minor
     - The replay port carries the channel, and the replay packet its
       channel and report number.
     - partition and top benches, stalled replays
   * - D12
     - The placed count adds 13 to 20% to the synthesized count, and the
       top's own logic counted bottom-up at 19,000 to 21,000 cells
       against the estimate of 17,000.
     - minor
     - ``CORR_SYMBOLS`` is set from the placed count, and the top's first
       count replaces its estimate.
     - cell counts in the run table
   * - R1
     - With mask bit 0 clear, the preamble terms were still counted with
       the polarity of the stored bit 0, so a matching packet whose bit 0
       was 1 scored 69 instead of 93 and was missed at a threshold of 90.
     - serious
     - The preamble terms take mask bit 0. Both polarities then score 93,
       and the highest score of such an entry is 31 x 3.
     - partition bench, masked bit 0
   * - R2
     - A converter reset cleared core-side FIFO flops asynchronously
       while the filter and FFT kept running, so their counters could
       disagree about the frame start.
     - serious
     - A reset carried into another domain is synchronized on both edges
       and applied there as a synchronous clear, which also clears the
       channelizer's sample pipeline. The minimum reset length covers the
       synchronizers.
     - top bench, converter reset in mid-traffic
   * - R3
     - With the history written when the last channel's sample was ready,
       whether a replay ended with frame f+1 or f+2 depended on the frame
       spacing and the channel.
     - minor
     - The history word is written exactly 40 cycles after the frame's
       first sample, so every replay ends with the confirming frame.
     - partition bench, replay contents
   * - R4
     - A replay could not be matched to its report, and the lost-sample
       flag had no signal.
     - minor
     - Reports carry an 8-bit number. The replay port carries that
       number and a lost flag, and both are in the packet headers.
     - partition and top benches, second report with a queued replay
   * - R5
     - After a break, frames that mixed old and new samples (in the FFT,
       in the filter taps and in the phase difference) still entered the
       windows.
     - serious
     - The break is marked at the filter input, and the five frames that
       hold samples, taps or a phase from before it carry
       ``sample_restart``, as do the first five after a reset.
     - top bench, converter gap
   * - R6
     - A live list update in two 32-bit writes exposed an entry with the
       new address and the old mask.
     - minor
     - The address is held in ``LIST_STAGE``, and the mask write stores
       address, mask and valid flag together in one slot.
     - partition bench, live list updates
   * - T1
     - ``u_coef`` and ``u_hist0`` faced each other across a band of read
       flops and ``u_hist1`` stood back to back on ``u_hist0``, with the
       filter north of the 784 um stack. 37 read nets ran 1,050 to
       2,170 um for a span of 250 to 400 um, with slew to 2.39 ns.
     - serious
     - The three SRAMs stand end to end on the west edge, turned R90 so
       that their pins face the filter, with no macro between. The
       capture flops are fenced at placement only.
     - floorplan check on the final layout: every SRAM net within twice
       its span (it fails on the first-pass layout with 61 nets over)
   * - T2
     - About 110 nets between the strips (the time and drop counts and
       register file wires) and one clock leaf crossed the column through
       channel ends full of the configuration bus, with up to 4.3 mm of
       wire and slew to 2.06 ns.
     - serious
     - The register file keeps its own timestamp copy and counts drops
       from one registered pulse. Every cell is fenced to its unit's
       strip for the first placement, and the nets that still cross get
       repeater chains in the north corridor, a fenced strip of rows.
     - sign-off electrical (no slew or capacitance miss); the unit
       benches and the top bench check the register timing
   * - T3
     - A clock leaf net crossed the column unbuffered, and the ECO's
       read-flop clock buffers put 372 um of trunk at 0.20 um.
     - serious
     - The east strip has a branch of its own, a chain of buf_16 through
       the corridor built at the clock tree stage, and a root buffer
       under the clock pin. The fences go before the tree, so the ECO
       adds no clock buffer.
     - trunk report of the top
   * - T4
     - The top's clock slew check stopped on 56 unloaded open outputs
       without parasitics.
     - minor
     - Such a driver is listed and counted apart, as flat timing does;
       any other unannotated driver fails.
     - clock slew check at every corner and mode of both levels, seen to
       fail on a SPEF without one loaded clock net and on an overloaded
       clock net
   * - T5
     - The top's mutants sat at the bar (26 of 30, 24 of 30 with seed 2).
     - minor
     - Directed tests for each survivor; the design and the draw stay.
     - sign-off mutants at the default draw and two other seeds
   * - T6
     - Cell counts stood on two bases, the top grew from 37,279 to
       54,344 cells, and the cause of its 4,461 hold cells was unknown.
     - minor
     - One basis (every standard cell but fill). The hold cells sat on
       scan links between clock gates and on the merger's late branch:
       chains now follow one gate after another, and the east branch is
       balanced with the rest.
     - cell counts in the design plan's sizing and the run table
   * - V1
     - Turned R90, an SRAM's Metal4 supply bars run parallel to the
       Metal5 straps, and only 10 to 12 of 68 bars per net got a via.
     - serious
     - A macro grid of upright TopMetal1 straps over both supply bands,
       with a stacked via onto every bar, joined to TopMetal2.
     - floorplan check (a via on every supply bar, seen to fail on a grid
       with one bar's vias removed), sign-off grid and IR
   * - V2
     - The register file at the north end missed the bus to
       ``u_group3`` by 1.1 ns at placement.
     - serious
     - The register file is centred between the channels of
       ``u_group3`` and ``u_group0``.
     - sign-off setup on the configuration ports
   * - V3
     - With the band rule of R0 and MX macros, a turned macro's
       ``A_DOUT[63]`` would have had about 794 um (145 fF) to its flop.
     - serious
     - The capture band follows the pin edge in every orientation and is
       cut into six pieces along it, so each flop stands within 300 um
       of its pin.
     - floorplan check (capture flop within 300 um of its pin), sign-off
       capacitance and SRAM read paths at the slow corner
   * - V4
     - A clock net through a channel has no buffer over 1.75 mm and was
       over 0.8 ns.
     - serious
     - The east branch runs through the north corridor with repeaters on
       its rows (T3).
     - clock slew check and trunk report of the top
   * - F1
     - The corridor repeaters were created 40 um outside the corridor's
       fence, so legalization pulled the end repeaters 370 um inward and
       left gaps of up to 574 um against the planned 450 um.
     - minor
     - The stops lie inside the fence, on its rows, and the repeaters are
       fixed once legal.
     - positions of the repeaters in the placed layout (438 um apart)
   * - F2
     - The top's chain shares are balanced among themselves, but the
       partitions' chains hold 701 or 702 flops, so the whole chains
       differ by up to 5 of 3,819 flops (3,814 to 3,819 in the release run).
     - minor
     - None: the longest chain sets the shift time 0.05% above the
       shortest possible.
     - scan chain report of the top
   * - F3
     - The integration notes gave the first pass's pin positions.
     - minor
     - The tables are printed again from the final layout.
     - integration figures of the release run
   * - H1
     - On the top of release 1.0 the trunks of ``adc_clk`` (23 nets,
       2725 um of Metal4 and 3155 um of Metal5) and ``ahb_clk`` (7 nets,
       1649 um and 565 um) were at 0.20 um, because the rule and the
       trunk report covered ``core_clk`` alone.
     - serious
     - The clock tree stage gives the trunk of every clock of the level
       the rule, and the trunk report judges each clock on a line of its
       own. The other clocks' pins stand on the trunk layers at trunk
       width with a buffer beside each pin, since from Metal2 and Metal3
       pins the router left short narrow jogs on Metal5.
     - trunk report of both levels (fails on the release 1.0 layout for
       all three clocks)
   * - H2
     - The nets from the top's leaf buffers into the partitions' clock
       pins (about 20 um on Metal2 to Metal5 at 0.20 um) counted as
       leaves, although the partition's root buffer stands behind the pin.
     - minor
     - A partition's clock pin is a trunk load at the top, so those four
       nets take the rule and are judged. The way into the pin is listed
       apart.
     - trunk report of the top
   * - H3
     - The partition was signed off with 2.9 ns each way, while the top of
       release 1.0 took 3.33 ns on the configuration inputs and 4.80 and
       5.11 ns on the readback and report outputs, so the partition's
       sign-off said nothing about the top.
     - serious
     - Each pin group has a budget of its own in the partition's
       constraints and sign-off configuration (samples 3.4 ns,
       configuration 3.9, configuration data 4.7, replay_ready 2.9,
       readback 5.3, reports 5.2), and the partition is signed off against
       them.
     - boundary budget check of the top (at least 0.3 ns of each budget
       left; fails with the budgets of release 1.0), partition sign-off
   * - H4
     - The top was built and signed off with the partition's flow views
       (nominal extraction at every corner), while the views handed over
       took the sign-off command's corner parasitics.
     - minor
     - The top's flow, its sign-off configuration and flat timing read the
       hand-off views alone. The views of the placed partition serve only
       the landing checks.
     - top sign-off and flat timing, both from ``build/views/acq_group``
   * - H5
     - The top's static IR drop fed the grid at its five shorter TopMetal2
       stripes, which the chip does not reach, as at the 98 that it does.
     - minor
     - Only the stripes that cross the die are pins. The shorter stripes
       stay part of the grid.
     - sign-off grid and IR of the top (98 supply pin shapes)
   * - H6
     - In both levels' GDS the SRAMs' shared subcells were read again from
       each SRAM library, and at the top once more from the partition
       (``RM_IHPSG13_1P_CTRL``: 948 shapes at the top, 237 in its source).
     - minor
     - The merge reads each library apart, stops on a cell name that two
       sources define differently, and writes each cell once from its
       first source.
     - GDS cell check of both levels (fails on the release 1.0 GDS), DRC
       and LVS of both levels

   * - E1
     - The plan placed the decision queues beside each partition's replay
       pins and hung them on the nearest east-strip clock leaf with room,
       but those leaves stand at y = 1,236 to 2,514 um: ``u_group3``'s
       pins are 1,141 um away, which with a ``sg13g2_buf_2`` gives about
       0.69 ns of clock slew against 0.4 ns, and clocks the flops about
       0.5 ns late.
     - serious
     - The new flops stand in the merger's own rows, with only the OR
       gates beside the pins. A new flop joins an existing leaf with room
       within 60 um, else a new leaf buffer beside a cluster of at most
       eight, on the parent net of the nearest leaf, no weaker than
       ``sg13g2_buf_2``. Worst clock slew 0.258 ns at the aged slow corner;
       the sign-off clock items pass (a ``buf_1`` leaf had given 155 ps
       against 150 ps at the typical corner, and was fixed).
     - clock slew check, flat timing and sign-off clocks of the ECO's
       layout
   * - E2
     - Each OR in front of a partition's ``replay_ready`` pin cannot have
       both its flops beside it, because ``engine_ready`` keeps the place
       of the old ``replay_ready`` flop (1,565 um from ``u_group3``'s pin).
     - minor
     - ``discard_ready[p]`` stands in the merger's rows, and both flops
       are routed to the OR at the pin: the top takes 2.27 ns of the
       2.9 ns ``replay_ready`` budget (2.13 ns in release 1.0.1).
     - boundary budget check of the ECO's layout
   * - E3
     - ``ID`` keeps its value, so a host can tell release 1.1 only by
       writing ``CONTROL`` at 1 and back, which discards the replays of
       every report decided in between.
     - minor
     - ``ID`` reads 0x4D410101 in release 1.1 (interface specification,
       register map); the model, the cases and both benches expect it.
     - top bench ``ahb``, ``reset_ahb`` and ``cross_ahb`` runs and the
       unit bench ``ahb`` (they fail on release 1.1 with the old value)
   * - E4
     - "With ``CONTROL`` at 0 the stream is that of release 1.0.1" is
       false after a write from 1 to 0: a report valid in cycle w + 1 is
       still decided at 1.
     - minor
     - The specification now says so while every report since reset was
       decided with the merger's copy at 0.
     - top bench ``replay_off`` run (decisions around each write)
   * - E5
     - The plan removes gates that become dead and fill under new cells,
       but keeps ``placement`` in the ``[frozen]`` table, which counts
       every removed start cell, and gives no keep list.
     - minor
     - The ``[frozen]`` table keeps ports, pins, pin order, outline and
       placement, with the 514 removed cells (diodes aside) listed under
       ``except`` with their reason, written from the build by
       ``scripts/eco_except.py`` and checked by ``make eco-except``; the
       goals bound the cells removed at 600.
     - frozen check of the ECO's sign-off configuration (0 changes
       outside the list), make eco-except
   * - E6
     - Found by the boundary budget check on the first ECO build, not by
       the review: the mask of discarded replays, the rotating pick and
       the selection of the header fields put 17 gate levels behind
       ``replay_valid``, and the top took 5.59 ns of the 5.2 ns report
       budget; later, the ``CONTROL`` read's copied cone took 5.17 ns of
       the 5.3 ns readback budget.
     - serious
     - One-hot pick, header read from the served partition's pins, the
       decision queue popped from a register, and repair that sees the
       partitions' outputs at their budgets (ECO plan, Timing). The top
       takes 4.15 ns of the report budget and 4.96 ns of the readback
       budget; the readback group keeps only 0.34 ns of room, as in
       release 1.0.1.
     - boundary budget check of the ECO's layout
   * - J1
     - The merger reads the replay header from the served partition's
       pins and pops a decision a cycle after the last byte, relying on
       two partition behaviours (header fields constant over a replay,
       the next replay offered no earlier than 11 cycles after the last
       byte) that no assertion checked, while release 1.2 rebuilds the
       partition.
     - serious
     - One checker on the partition's ports (``tb/replay_rules.sv``): in
       the partition testbench, and bound into all four partitions of
       the top for every run of the top testbench on the RTL. Each rule
       is seen failing on a faulted copy of the replay engine.
     - partition bench (sign-off, RTL and netlists), ``make
       replay-rules`` (24 of 24 runs as expected)
   * - J2
     - The configuration and readback pin groups kept 0.34 ns of room on
       the top, 0.04 ns above the boundary budget check's margin.
     - minor
     - The top's repair times every budgeted partition pin at its budget
       with 0.6 ns kept (plan, Partition budgets at the top); the check's
       margin is 0.5 ns.
     - boundary budget check on the final top
   * - J3
     - The release run of 1.1 printed "design setup -0.006 ns" from the
       ECO flow's timer at the slow corner, and no record said what that
       was.
     - minor
     - Release 1.1's record now says it: the readback budget and its
       margin as an assigned arc, scaled again by the late derate, and
       not a path of the layout (+1.029 ns at sign-off). Release 1.2's
       budget arcs are divided by the derate.
     - reproduced on the ECO stage's database
   * - K1
     - A spare flop with a tied clock is a register without a clock,
       which the flow's constraint check and sign-off's constrained check
       refuse, and a scan flop off the chains fails the project's scan
       count.
     - serious
     - Spare flops are clocked from a leaf of their level's tree and kept
       off the chains; the scan checks tell them apart by name and prove
       them off the chains (scan enable and scan data on ties).
     - spare check, floorplan check, scan shift simulation, sign-off
       clocks and constrained
   * - K2
     - Spare registers are read by nothing and absent from the RTL, so an
       equivalence setting that excuses unread registers could hide a
       real one.
     - serious
     - The spare check fails on every unread register that is not a
       spare. The equivalence tool's own key for such registers takes no
       names and is refused beside this job's settings, so it is left
       out (tools notes).
     - spare check on both final layouts, equivalence in CI, sign-off
       equiv and rtl
   * - K3
     - The kit's decap cells are spacers, and the routing stage's antenna
       retry and the ECO stage remove every unlocked spacer and refill
       with plain fill, so decap inserted once would be lost.
     - serious
     - Decap is inserted before the first fill and locked; each later
       refill stage counts it and fails on a change.
     - flow stages, decap count on the final layouts
   * - K4
     - The north corridor's middle repeater stops stand about 880 um from
       either strip, beyond any cluster over the strips.
     - serious
     - Small clusters in the corridor's rows between the stops, and the
       distance rule lets a corridor cell count them.
     - spare check on the final top
   * - K5
     - The boundary budget check's margin of 0.3 ns could not hold the
       0.5 ns that J2 asks for.
     - minor
     - The margin is 0.5 ns.
     - boundary budget check
   * - L1
     - The spares' gates, ties and tie nets are dont_touch, so a
       metal-only change could not reconnect any of them (the router
       refuses), and a used spare would fail the spare check.
     - serious
     - The plan's change procedure clears dont_touch on what it edits
       and sets it again, and renames a used spare without the level's
       prefix.
     - plan, A metal-only change
   * - L2
     - The reach rule took the scan flop as the weakest source, but 39% of
       the signal nets are driven by x1 gates that reach only 130 to
       250 um with their own loads (0.90 to 1.05 ns of slew on worked
       taps at 251 and 302 um).
     - serious
     - A change taps a flop, buffer or inverter output, or a weak gate
       only within its own reach; the derivation says so.
     - plan, Reach and D_MAX
   * - L3
     - Spare flops took the clock of the nearest register, so 167 of 620
       ``adc_clk`` registers stood over 400 um (up to 1,017 um) from an
       ``adc_clk`` spare flop.
     - serious
     - Each cluster's second flop takes the clock of the nearest
       register of another domain within reach, and the spare check
       requires a spare flop of each register's own clock within D_MAX.
     - spare check on the final top, per clock
   * - L4
     - ``sg13g2_xor2_1`` (300 um reach) was missing from the reach table,
       and a cluster has only one buffer for far loads.
     - minor
     - Added, with the one-buffer limit.
     - plan
   * - L5
     - The cost of a change at the full distance left out the tap's load
       on its source (+0.35 ns on a median flop output), which also
       delays the source's other paths.
     - minor
     - The plan states about 1.26 ns and that the source's own paths must
       have the 0.35 ns.
     - plan
   * - L6
     - The decap clearance of four sites fits no cell that the ECO stage
       places (``sg13g2_buf_4`` 8 sites, ``sg13g2_dlygate4sd3_1`` 9).
     - minor
     - The plan says those take the half of the free area that holds no
       decap.
     - ECO stage of both levels
   * - L7
     - The integration and verification notes still gave the boundary
       check's margin as 0.3 ns.
     - minor
     - Both say 0.5 ns.
     - documents
   * - L8
     - The plan quoted 0.30 ns of configuration room for release 1.0.1,
       where its release run gave 0.34 ns.
     - minor
     - Quoted from the release run.
     - plan
   * - L9
     - The integration notes' open items gave ten cycles and no
       assertion for the replay rules.
     - minor
     - 11 cycles, with the checker named.
     - integration notes
   * - M1
     - The top's setup slack fell from +0.298 to +0.125 ns on the FFT's
       stage16 twiddle multiplier, and the release 1.2 record gave no
       path before and after and no cause.
     - minor
     - Traced with the path lines of both layouts to the setup repair of
       the tree and routing stages (seven cells sized down, one buffer
       rebuilt); +0.298 ns was release 1.1's recovery check. The plan
       (Next all-layer revision) gives the remedy.
     - release 1.2 record, Setup slack of the top
   * - M2
     - Whether a renamed spare passes the frozen check's base layers was
       unknown, and a failure would invite an exception.
     - minor
     - Tried on a first layout of the change: a renamed register failed
       placement and clock tree. The spares keep their names and the
       change table lists them.
     - release 1.2.1 record, frozen trial
   * - M3
     - A spare flop taken into use is a functional register off every
       chain, which the scan count refuses.
     - minor
     - The register joins chain 1 by metal (see N2).
     - scan count and shift simulation on the changed layout
   * - N1
     - The change needs about eleven gates against ten in a cluster, and
       the read multiplexer's x1 drivers reach only 130 to 250 um.
     - serious
     - The edit was written on the release 1.2 netlist first; it takes
       16 gates, 5 of cluster ``c12`` and 11 of ``c13``, with
       ``COUNT_OFF`` and the write data carried between them on the two
       clusters' buffers. The per-net table gives slew, fanout and slack.
     - plan, Release 1.2.1; ``make eco-nets``
   * - N2
     - Joining the nearest chain can break the balance of 1,017 and 1,018
       flops, and a link between gated flops needs a hold cell.
     - serious
     - Every register-file flop is on chain 5 (1,018), so the register
       joins chain 1 (1,017) between two flops on one ungated leaf, and
       both links are timed in shift mode at both fast corners.
     - floorplan rules, scan shift simulation, sign-off of the change
   * - N3
     - A counter read places an event only to within one access, and the
       top bench's twelve runs are near the sign-off time limit.
     - minor
     - The cycle rule is checked in a unit bench of the register file,
       and the top cases ride in existing runs and traffic.
     - ``tests/unit/top_regs_tb.sv``; top runs ``ring``, ``cases``,
       ``cross_adc``
   * - P1
     - The change's checks and mask list had been run on an earlier
       layout than the one in the build, and the plan named TopVia1 and
       TopMetal1 in the mask set, which the final layout leaves alone.
     - serious
     - Checks and mask list run again on the final layout, the mask set
       corrected to nine layers, TopVia1 and TopMetal1 added to the frozen
       table, and the mask list fails when a held layer changes.
     - ``make eco-checks`` in the release run
   * - P2
     - The plan's gate count, net count and wire lengths did not match
       the final layout.
     - minor
     - Taken from the per-net report and the routing log of the final
       layout.
     - plan, Release 1.2.1
   * - P3
     - Stream breaks, the report FIFO, dispatch and the counter rows
       still said that every event counts; a host that writes 2 after
       reset reads ``BREAKS`` at 0.
     - minor
     - Each statement is qualified by ``COUNT_OFF``.
     - specification patch
   * - P4
     - The cycle rule referred to the counter read rule, which leaves an
       event of cycle Q - 1 free, so the rule's cycle could not be
       derived from it.
     - minor
     - The show cycle of each event is stated (d + 2, s + 3, t + 4).
     - specification patch; register file unit bench
   * - P5
     - A host of release 1.1 or 1.2 that wrote all ones to set
       ``REPLAY_OFF`` now also stops the counters.
     - minor
     - The ``CONTROL`` row asks for unused bits written as 0, and the
       integration notes name the change.
     - specification patch; integration notes
   * - P6
     - ``ID``'s low half read as a release name (0x0103 as 1.3).
     - minor
     - Defined as a revision number raised by one each release.
     - specification patch
   * - P7
     - The integration notes said that every ``spare_top_`` instance is
       unused, and referred to a section that did not exist.
     - minor
     - Release 1.2.1 section with the used spares, chain 1 and ``ID``.
     - integration notes
   * - P8
     - A comment of the change's configuration cited a plan section that
       does not exist, and the change's build folder held reports of an
       unrelated run.
     - minor
     - Comment corrected; the release run builds the change from a clean
       checkout.
     - release run of release 1.2.1
   * - Q1
     - Release 1.2.1's mask set has nine layers. Metal5 and Via4 are in it
       for three removed and six added shapes of one rerouted net, and
       Metal1 for the spares' tie and pin connections.
     - minor
     - A later metal-only change fixes its mask set in its plan before
       routing. Release 1.3 routes the spares' tie nets from Metal2 up,
       so that cutting a tie needs no Metal1, and says where Metal1 can
       still be needed.
     - plan, Release 1.3, Spare pins in the routed layout
   * - Q2
     - Two outputs of cluster ``c12`` (``inv0``, ``flop0``) had no access
       point, because Metal2 wires of other nets ran over them, and
       ``c13`` is now empty. A spare that the router cannot reach is no
       spare.
     - minor
     - Release 1.3 puts a Metal2 obstruction over every spare output,
       and the spare check counts only reachable spares. The baseline
       uses no spare.
     - plan, Release 1.3, Spare pins in the routed layout; spare check
       when the measures are built
   * - Q3
     - No drawn mutant lies in the ``COUNT_OFF`` logic, so no run showed
       that the benches catch a fault there.
     - minor
     - Hand-made faults of each counter's gate, the read-back bit, the
       reset value and the write's own cycle run through the sign-off
       and unit benches, and each is caught.
     - ``make fault-probe``
   * - Q4
     - The ``COUNT_OFF`` register rode on chain 1 among the channelizer's
       flops, 240 um from its neighbours, because the register file's
       flops are all on chain 5.
     - observation
     - In release 1.3 the register is synthesized logic, swapped and
       stitched by location like every other flop.
     - floorplan and scan rules of the baseline's final top (chains of
       1,017 and 1,018 flops)
   * - S1
     - The top's spares are 982 of 49,253 other cells (1.99%), and the
       spare check fails above 2.0%. Gating the merger's 320 held bits
       removes about 320 cells (2.006%).
     - serious
     - The top's logic clusters over the channelizer's datapath drop to
       14 cells for the cell count that the measures leave, while the 22
       near control logic keep 18 (844 spares, 1.86% of about 45,350
       cells), with the reach rules kept. The baseline stands at 1.93%,
       and a trial of the report FIFO measure alone reached 2.04%.
     - plan, Release 1.3, Spare cells; spare check of the baseline
   * - S2
     - The top's workload run streams samples for 40.6 to 100.6 us of a
       146.7 us run, so 59% of the averaged time has no samples, and the
       partition has no workload run, so its power came from two
       directed cases with a reset between them.
     - serious
     - Both benches print ``stream_start_ns`` and ``stream_end_ns`` around
       the sustained stream, the partition bench has a ``workload`` run
       with one partition's share of the top workload, and the locked
       limits measure power over that window.
     - baseline run at ``2bd9e5c``: windows of 69.98 and 279.54 us
   * - S3
     - The power run, its window and the partitions' share were in
       unlocked files, and the exact cycle rules of ``REPLAY_OFF`` and
       ``COUNT_OFF`` are checked only in the unit benches.
     - serious
     - The power table is in the locked limits, and the unit benches are
       frozen with the sign-off benches and their cases.
     - locked limits; fault probe
   * - S4
     - Sign-off's activity comes from a simulation without cell delays,
       so a glitch measure in the correlators can only add power to the
       figure that judges it.
     - serious
     - No measure of release 1.3 is chosen for glitches.
     - plan, Release 1.3, Power measure and Measures
   * - S5
     - A baseline built with release 1.2's repair (no margin, 1,081 of
       3,046 resized cells sized down at the tree stage) would charge the
       remedy's larger cells to the power measures, and the plan's
       sizing rule contradicted the remedy's margin.
     - serious
     - The baseline is built with the remedy's repair (0.3 ns, no sizing
       down). Measures and sizing stop at that margin, and +0.1 ns is the
       sign-off floor.
     - baseline run at ``2bd9e5c``; each repair stage's report of the
       multiplier's worst end
   * - S6
     - The FFT's delay lines, butterflies and multipliers already run on
       a gated clock, and the windows shift once a frame, so a saving
       counted there is already taken.
     - minor
     - Savings are counted only for groups that are not gated, and the
       breakdown marks which are.
     - ``make power-breakdown``; plan, Release 1.3, Measures
   * - S7
     - The top's unit list had no row for the partitions, so its total
       could not agree with sign-off's figure.
     - minor
     - The four partitions are one row at their own figure, and each
       level has its own goal, the top's own logic being the top's
       figure less four partitions.
     - ``make power-breakdown`` (0.000% at both levels)
   * - W1
     - The list measure's chip enable, formed from the valid flag of the
       next read address, sees the old flag when the slot write of the
       same cycle validates that entry: after entry 63 is written to
       0xAAAAAAAA and entry 0 to 0x12345678, the sweep scores entry 0
       with entry 63's word.
     - serious
     - The enable also takes a slot write to the next read address, and
       the capture register loads whenever the macro is enabled, slot
       accesses included. The partition's ``list`` run validates entry 0
       right after the write slot at three phases of the rotation.
     - partition run ``list``; faults ``list_enable_early`` and
       ``list_capture_missed``
   * - W2
     - A Metal2 obstruction one track wider than a spare's output pin
       covers the Via1 landings of the same cell's inputs (on
       ``sg13g2_nand2_1`` input B's pad reaches x 0.575 um, inside Y's
       widened box from 0.35 um), so the tie nets cannot reach the inputs
       from Metal2.
     - serious
     - The obstruction covers only an access window of the output pin
       that stays 0.21 um clear of every input's Via1 landing, set for
       each spare cell type, and pin access is tried on one cluster of
       each mix before the build.
     - plan, Release 1.3, Spare pins in the routed layout
   * - W3
     - The spare resizing counted release 1.2.1's change as eleven gates
       over two clusters, while it took 16 gates and 11 of them had to
       stand in one cluster within 220 um of the read multiplexer.
     - serious
     - Logic clusters within 300 um of a register of the register file,
       AHB slave, converter FIFO or merger keep the full mix of 11 gates
       (22 of 52); the 30 over the channelizer's datapath take 14 cells
       (844 spares, 1.86% after the measures).
     - plan, Release 1.3, Spare cells
   * - W4
     - The power breakdown inverted the ratio of clock periods for the
       slower clocks: ``u_adc.write_bin`` advances in every ``adc_clk``
       cycle of the stream but read a load share of 0.217.
     - minor
     - Corrected; ``adc_clk`` shares were 4.6 times and ``ahb_clk`` shares
       1.9 times too low. The converter FIFO's storage loads in every
       cycle as a group and in one of 16 for each entry.
     - ``make power-breakdown``
   * - W5
     - The power windows ended before the workload's last replays: at the
       top 6.6 of 11 replays and in the partition 10.2 of 12 fell inside.
     - minor
     - Both streams run 20 frames longer, so that every report and
       replay is taken inside the window, and both workload runs fail
       when a beat or byte comes after the last word or sample.
     - workload runs of both benches; the baseline's second run
   * - W6
     - The top bench's twelve runs took 40.8 s together in the first
       baseline run.
     - minor
     - The closing counter reads go out once the traffic has drained
       (39.7 and 34.4 s on a loaded machine).
     - sign-off bench of the top
   * - W7
     - The placement stage reported the multiplier's worst end only after
       its setup repair, which may size cells down, so a loss there
       would not show.
     - minor
     - It reports the end before and after (+0.103 and +0.417 ns on the
       baseline's placement).
     - placement stage's ``place_unit_end.tsv``
   * - X1
     - Two checks were added that judge again what sign-off's antenna
       check judges (a strict antenna reading of both GDS files) or what
       the specification does not ask (supply grid current against the
       LEF's limits), both in ``make signoff`` with tests in ``make test``.
     - serious
     - Their scripts, tests, targets and notes left the tree. The
       baseline record keeps their one-off readings (no antenna item,
       worst grid segment 53%) as readings outside sign-off.
     - baseline record, Antenna rules read strictly and Supply grid
       current
   * - X2
     - The unit benches name each unit's ports and source files, and
       most units that a measure gates had no test-enable input, so
       locked unit benches would fail to build on the first measure.
     - serious
     - ``tb/`` and the sign-off cases are locked, the unit benches are
       not. They changed only in the new test-enable connections (tied
       low) and their file lists, and keep every check.
     - ``make units``, the fault probe
   * - X3
     - The list measure's saving rests on 11 valid entries of 64, and
       nothing told the chip team what a full list costs.
     - minor
     - The plan and the integration notes give the partition at 64 valid
       entries as an estimate from the breakdown (about 38.1 mW with the
       measures).
     - plan, Release 1.3, Measures; integration notes, Power
   * - X4
     - The top bench took 38.3 s of the 40 s that sign-off allows.
     - observation
     - No measure adds a run. The gates add simulation events, and the
       runs took 60 s on a loaded machine in the first full run of the
       measures, which sign-off reports as a note.
     - sign-off bench of the top
   * - Y1
     - One gate a lane for the list measure would open the correlator's
       word copy in the cycle of a valid entry only, so the partial sums
       and score of the last valid entry before an invalid one would
       hold the previous entry's values and the qualifier would take the
       wrong score.
     - serious
     - Three gates a lane, one for each pipeline stage, each opened by
       that stage's own marker (``list_entry_valid`` with the sweep's
       ``word_valid``, then the delayed markers). The estimate counts
       the cycles in which each gate is open.
     - ``make gating-proof`` (correlator and lane), ``make
       gating-proof-test`` (one gate for all three stages fails), fault
       probe
   * - Y2
     - Enables read from the plan's short names miss loads of the
       baseline RTL: the qualifier's best group at the first score of
       every sweep, its release count in every held cycle, the replay
       queue's shift on a start from the queue, the replay read words
       from the read pipeline, the report FIFO's write on
       ``report_push`` and the converter FIFO's on ``write_accept``.
     - serious
     - Each enable is the OR of its group's load terms in the baseline
       RTL, and each gated unit is proved equal to its baseline version
       in every output and register.
     - ``make gating-proof``, ``make gating-proof-test``, fault probe
   * - Y3
     - The tree estimates used one flat rate a held bit in every clock
       domain and charged the converter FIFO and the AHB holding
       registers at ``core_clk``'s rate.
     - minor
     - Each tree share comes from the baseline tree's power a sink in the
       gate's own domain, counting the buffers that a gate of that size
       would take below it. The converter FIFO's share is 0.60 mW, since
       the ``adc_clk`` tree draws about as much a sink as ``core_clk``'s.
     - ``scripts/power_estimates.py``; plan, Release 1.3, Measures
   * - Z1
     - Eight gated groups with an asynchronous reset had no reset term in
       their gate's enable. With the reset held low from time zero it
       never falls in simulation, so a shut gate left them at their
       power-up values: ``LIST_VALID`` read stale bits, a qualifier
       reported a channel with no frame, the window filled early and the
       merger's output data were not cleared. Gate-level simulation from
       random start states failed on the top for the same reason.
     - minor
     - Each such group has the reset in its enable, or stays on the
       ungated clock where it is one flop (``best_found``,
       ``replay_beat_last``); the window's fill counter and the
       qualifier's previous score have gates of their own.
     - sign-off gate-level simulation; ``make gating-proof``
   * - Z2
     - The gated RTL simulates about 1.6 times slower, and the top
       bench's twelve runs took 60 to 88 s on a loaded machine against
       the 40 s after which sign-off notes that gate-level simulation
       and mutants slow down.
     - observation
     - No run is added. The release run records the bench's time.
     - sign-off bench of the top
   * - Z3
     - ``replay_ready`` and the configuration pins reach gate enables
       (the replay state, issue and buffer gates, the configuration
       gates), and a gate's clock arrives ahead of its flops' clock.
     - observation
     - The port budgets are judged on the final layout.
     - sign-off slack; ``make boundary-budgets``; ``make flat-timing``
