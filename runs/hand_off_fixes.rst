Release 1.0.1: trunk rule on every clock and the hand-off findings
==================================================================

Release 1.0 was read as an integrator reads a hand-off, and six
findings came of it (design review, H1 to H6). This record gives what
each one measured on the layouts of release 1.0, its cause and fix, and
the runs at ``1d95edf`` that show it fixed. The whole sign-off runs of
both levels at that commit passed, and their figures are the sign-off
record of release 1.0.1.

Clock trunks (H1, H2)
---------------------

The trunk rule and the trunk report took the tree below ``core_clk``
alone, and a partition's clock pin was not a trunk load. The report now
takes every clock of the level (``CLOCK_PORTS``) and prints a line for
each. Run on the top's final DEF of release 1.0 it fails for all three
clocks:

.. code-block:: text

   clock trunk of core_clk: 318 nets, Metal3 0.20 um 20.2 um, Metal4 0.20 um 21.8 um, Metal4 0.40 um 47749.1 um, Metal5 0.20 um 44.6 um, Metal5 0.40 um 35669.0 um: fail
   clock trunk of adc_clk: 23 nets, Metal4 0.20 um 2725.0 um, Metal5 0.20 um 3155.1 um: fail
   clock trunk of ahb_clk: 7 nets, Metal2 0.20 um 14.3 um, Metal3 0.20 um 5.3 um, Metal4 0.20 um 1649.2 um, Metal5 0.20 um 565.1 um: fail
   trunk_report: fail, off the rule: core_clk adc_clk ahb_clk

The narrow ``core_clk`` wire is that of the four nets from the leaf
buffers into the partitions' clock pins (H2), which now count as trunk.
The clock tree stage and the pre-route hook give the rule to the trunk
of every clock. The first layout built so still failed on short narrow
jogs on Metal5 next to the other clocks' pins (0.44 um beside
``adc_clk``, and in the next build 12.48 um beside ``ahb_clk``), which
stood on Metal3 and Metal2 at minimum width, with the tree's first
buffer placed freely. Those pins now stand on the trunk layer along
their edge at trunk width (Metal5 on the west edge, Metal4 on the north
edge), and each clock enters through a ``sg13g2_buf_16`` beside its pin,
as ``core_clk`` does. On the layouts at ``1d95edf``:

.. code-block:: text

   clock trunk of core_clk: 335 nets, Metal4 0.40 um 51573.3 um, Metal5 0.40 um 36119.2 um: pass
   clock trunk of adc_clk: 20 nets, Metal4 0.40 um 2259.9 um, Metal5 0.40 um 2579.9 um: pass
   clock trunk of ahb_clk: 6 nets, Metal4 0.40 um 1792.9 um, Metal5 0.40 um 240.0 um: pass
   trunk_report: pass, the trunk of every clock (core_clk adc_clk ahb_clk) on Metal4 Metal5 at 0.40 um or wider

Partition budgets (H3)
----------------------

``make boundary-budgets`` reads the top flat and gives the time that the
top takes outside each pin group (verification notes, Boundary
budgets). Each group's budget was set from that figure with room for the
top, and the partition was built and signed off against it. With the
budgets of release 1.0 (2.9 ns each way) the check fails on the layouts
at ``1d95edf``, and with the new ones it passes:

.. list-table::
   :header-rows: 1

   * - Pin group
     - Taken by the top (ns)
     - Budget 1.0 (ns)
     - Budget 1.0.1 (ns)
     - Room (ns)
   * - ``sample_*`` in
     - 1.93
     - 2.9
     - 3.4
     - 1.47
   * - ``config_valid``, ``config_write``, ``config_addr`` in
     - 3.56
     - 2.9
     - 3.9
     - 0.34
   * - ``config_wdata`` in
     - 3.51
     - 2.9
     - 4.7
     - 1.19
   * - ``replay_ready`` in
     - 2.13
     - 2.9
     - 2.9
     - 0.77
   * - ``config_ready``, ``config_rdata`` out
     - 4.96
     - 2.9
     - 5.3
     - 0.34
   * - ``report_*``, ``replay_*`` out
     - 4.68
     - 2.9
     - 5.2
     - 0.52

The partition's sign-off setup slack fell from +0.792 to +0.369 ns,
since its paths behind these pins now have the rest of the period only.
The time that the top takes moved by up to 0.47 ns between builds as
the partition's views changed, so a later change to either level can
close the room on the configuration and readback pins. The check then
fails, which is its purpose.

Port buffers of the partition
-----------------------------

The first whole top run after the budgets failed sign-off's electrical
check at the slow corner: 0.847 ns at ``load_slew18592/A`` and the
partition diode beside it, on the net from ``u_group1/config_rdata[14]``.
The partition's ECO hold repair had put a ``sg13g2_buf_1`` between the
port buffer and that pin, and it drove 480 um of the top's channel wire.
The partition's port nets and their buffers now keep their cells
through that repair (179 nets, 358 cells), every output pin is driven by
its ``sg13g2_buf_4``, and the top's electrical check passes.

Views, supply pins and GDS (H4, H5, H6)
---------------------------------------

The top's flow, its sign-off configuration and flat timing read the
partition's hand-off views in ``build/views/acq_group`` alone, whose
timing views take the sign-off command's corner parasitics. The top is
rebuilt whenever they change.

The top's five shorter TopMetal2 stripes lost their pin shapes, so the
top has 49 ``VDD`` and 49 ``VSS`` pin shapes, all on stripes that cross
the die. Each supply net is still in one piece (sign-off grid check).

The merge now writes each cell once. On the top's GDS of release 1.0 the
cell check failed on 201 of 240 cells, and at ``1d95edf`` it passes at
both levels:

.. code-block:: text

   release 1.0:  ERROR RM_IHPSG13_1P_CTRL: 948 shapes, sources 237 237
                 ERROR RM_IHPSG13_1P_BITKIT_16x2_SRAM: 344 shapes, sources 86 86
                 240 cells compared, 201 differ
   1d95edf:      ok RM_IHPSG13_1P_CTRL: 237 shapes, sources 237 237
                 ok RM_IHPSG13_1P_BITKIT_16x2_SRAM: 86 shapes, sources 86 86
                 241 cells compared, 0 differ (top), 223 cells compared, 0 differ (partition)

A layer-by-layer XOR of the release 1.0 GDS against the same layouts
merged anew was empty at both levels, and 82 via cells of the SRAM
libraries, which only the repeated copies placed, are gone at each
level. DRC and LVS passed on the new GDS at both levels.

Whole sign-off runs at ``1d95edf``
----------------------------------

.. code-block:: text

   SIGNOFF PASS acq_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS acq_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Both ran with ``--record``, which wrote the sign-off record.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``acq_group`` 1.0
     - ``acq_group`` 1.0.1
     - ``acq_top`` 1.0
     - ``acq_top`` 1.0.1
   * - setup slack, slow corner (ns)
     - +0.792
     - +0.369
     - +0.345
     - +0.271
   * - hold slack, worst corner (ns)
     - +0.131
     - +0.112
     - +0.134
     - +0.134
   * - placed cells, every standard cell but fill
     - 27,560
     - 27,627
     - 47,942
     - 47,990
   * - static IR drop, VDD and VSS
     - 0.053% worst
     - 0.058%, 0.071%
     - 0.059% worst
     - 0.051%, 0.047%
   * - power on the workload (mW)
     - 38.16
     - 38.23
     - 208.24
     - 208.29

The top's IR drop now counts only the 98 stripes that the chip meets.
The two levels' drops add to 0.109% on ``VDD`` and 0.118% on ``VSS``,
against 3% per rail. The project's checks on the same layouts passed:
clock slew at every corner and mode (worst 0.232 ns in the partition and
0.258 ns at the top), flat timing (setup +0.317 ns, hold +0.126 ns), the
outline and final floorplan checks, the scan shift simulation and the
four-state runs.
