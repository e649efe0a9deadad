Top floorplan from the data flow
================================

The first top layout (``top_signoff``, commit ``e9f7ffd``) missed slew
on 126 pins, the trunk rule on 372 um and could not run its clock slew
check. The study in ``top_slew_study.rst`` traced the misses to the
floorplan: the SRAM corner's read wires went round the SRAM stack, and
about 110 nets and one clock leaf crossed the partition column through
channel ends full of the configuration bus. The floorplan was rebuilt at
those causes. Trial layouts were built in a folder of their own with the
committed scripts of each step and judged by sign-off's ``slack``,
``electrical`` and ``clocks`` checks and the project's trunk, clock slew,
flat timing and floorplan checks. A whole top flow took 1.5 to 3 minutes
at 8 threads.

Changes
-------

* The SRAMs stand end to end on the west edge, turned R90 so that their
  pins face the filter, with a TopMetal1 macro grid that puts a stacked
  via on every Metal4 supply bar, and capture bands cut into six pieces
  along the pin edge.
* The register file keeps its own timestamp copy and counts drops from
  one registered pulse (commit ``0605458``).
* Every cell is fenced to the strip of its nearest unit for the first
  placement. The nets that still cross get repeater chains in the north
  corridor, which is fenced for them.
* The east strip's clock is a chain of eight ``sg13g2_buf_16`` through
  the corridor, below a root buffer under the clock pin.
* The placement fences go before the clock tree, so the ECO adds no
  clock buffer and no trunk net.
* Scan chains follow one clock gate after another: the west share, the
  four partitions, the east share.

Trials
------

The first route on the new floorplan (fences, corridor, turned SRAMs)
had no overflow and no DRC, with setup +0.137 ns and hold +0.100 ns at
global route. Sign-off found setup +0.371 ns and hold +0.135 ns, no slew
or capacitance miss, and passed the clocks check. Its only miss was the
pending row itself:

.. code-block:: text

   FAIL  electrical   25 of 26 items passed
           fail pending/*: nothing fails under the pending row acq_top:electrical: remove the row
   PASS  slack        60 of 60 items passed
   PASS  clocks       28 of 28 items passed

The strip labels first put the partitions' east pins in the west strip,
because the test used the column's halo, and 282 nets then seemed to
cross. With the pins classed by their edge, 49 crossed. Most of the rest
were scan links inside a band of flops that ran across both strips, and
the buffers that timing-driven placement had added to reset and scan
enable trees. With chains split into a west and an east share and those
buffers removed after the first placement, 27 nets cross: 24 scan links
between partitions, the reset, scan enable and the drop pulse.

The trunk report then failed on one short wire at the clock port:

.. code-block:: text

   FAIL core_clk Metal4 0.20 0.54 um from (435.84, 3748.38)

The router reached the port through a narrow taper from the wide wire's
track. A pin as wide as the trunk moved the taper but did not remove it
(0.96 um), and a pin of 1.2 um gave 9.6 um. Once the tree's first buffer
stood where the tree builder put it, 62 um from the pin, the router drew
62 um of narrow wire along the die edge. A root buffer placed in the row
under the pin, with its input pin under the pin's track, ended it: the
trunk report passes with no taper at the port.

With a tie cell of its own at every constant pin, the top had 8,722 tie
cells. The tie repair now lets repair share a tie cell between pins close
together, which left 1,736 and cut the cells at global route from 54,612
to 47,691.

The repeaters of the corridor were created 40 um outside its fence, so
legalization pulled the end repeaters 370 um inward (a finding of the
floorplan review, F1). They now start inside the fence and are fixed
once legal, 438 um apart.

Scan order in the partition
---------------------------

The same scan order was tried in the partition on a copy of its build.
With each gate's flops in plain rows from west to east, every row ended
with a link back across the partition, and repair added buffers on those
links: 29,314 cells against 27,806, though the hold cells fell from 1,355
to 826. With each gate's flops in strips of 30 um, west to east and back
in turn, and the gates in the same order by their centres, the partition
has 27,585 cells, 1,105 hold cells by name (1,092 by path), setup +0.742
ns and hold +0.131 ns after the ECO. The partition's whole sign-off run
gave ``SIGNOFF PASS`` on it with setup +0.786 ns and hold +0.134 ns, once
its figures were recorded again (its first run failed ``record`` on the
wire length alone, 1.231 m against 1.272 m recorded).

The trunk report then failed on the partition: 0.39 um of 0.20 um Metal5
on ``clknet_4_12_0_core_clk``, where the router turned the wide wire
through a short wrong-way step. The ECO of both levels now routes every
trunk net with such a step again in its own pass, and both trunk reports
pass. The top's wire length moved by 2.2% with the partition, so that
figure was recorded again from sign-off's routing check.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout (``top_signoff``)
     - Rebuilt layout
   * - setup, sign-off
     - +0.128 ns
     - +0.304 ns
   * - hold, sign-off
     - +0.126 ns
     - +0.121 ns
   * - slew pins over 0.8 ns, capacitance over
     - 126, 2
     - 0, 0
   * - trunk report
     - fail, 372 um at 0.20 um
     - pass
   * - clock slew, worst at the slow corner
     - not read
     - 0.255 ns
   * - SRAM nets over twice their span
     - 61
     - 0 (worst 1.47 times)
   * - cells of the top
     - 54,344
     - 48,042
   * - hold cells of the top
     - 4,461
     - 1,137

The rebuilt column is the layout of commit ``9089e0c`` (the sign-off
figures are from its trial run before the last scan order change; the
whole sign-off run is in ``top_signoff_redesign.rst``).

Not checked
-----------

The trials ran sign-off's ``slack``, ``electrical`` and ``clocks`` checks
only. DRC, LVS, antennas and IR of the new layout come from the whole
run.
