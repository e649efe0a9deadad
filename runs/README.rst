Runs
====

``runs.csv`` holds one line for each run that decided something. Slack
is in ns at the graded slow corner (``slow_1p08V_125C_aged``) with 5% OCV
and the setup uncertainty of the flow constraints. Synthesis slack is the
synthesis estimate of the layout. Placement slack is timed on estimated
wires with ideal clocks, so hold is listed but not judged before the clock
tree. Area is the standard-cell area in um2 without macros, and cells
count standard cells only. An empty field was not measured in that run.
Overflow comes from global routing and DRC from the router's last
iteration, or from sign-off's routing check in the sign-off lines. From
the clock tree on, hold is the worst of the slow and both fast corners,
and sign-off lines carry sign-off's own setup and hold figures.

The final layouts give the outlines that the limits will take at RTL
freeze: the partition's die is 1754.40 x 888.30 um (1.558 mm2, 48.36%
utilization in ``group_signoff``) and the top's 3024.48 x 3749.76 um
(11.341 mm2, aspect 1.240, in ``top_signoff``).

.. list-table::
   :header-rows: 1

   * - Record
     - Subject
   * - ``group_first_placement.rst``
     - first synthesis and placement of the partition, core size
   * - ``top_first_placement.rst``
     - first synthesis and placement of the top, die size
   * - ``power_grid_metal5.rst``
     - core Metal5 straps refused by the grid generator
   * - ``early_signoff_via_rule.rst``
     - early sign-off could not read the placed DEF
   * - ``equivalence_setup.rst``
     - equivalence of the placed partition with the RTL
   * - ``check_probes.rst``
     - the flow's own checks on bad inputs
   * - ``group_core_metal5_grid.rst``
     - core Metal5 straps between the rails, TopMetal1 pitch for IR drop
   * - ``group_route_closure.rst``
     - partition at 32 symbols through clock tree and routing, core size,
       clock trunk
   * - ``group_signoff_eco.rst``
     - sign-off of the routed partition, port buffers and constant nets
   * - ``group_signoff.rst``
     - whole sign-off of the partition, ``SIGNOFF PASS``
   * - ``top_route_closure.rst``
     - top on the final partition through routing, ECO and sign-off,
       SRAM corner, closed channels, north corridor
   * - ``top_signoff.rst``
     - first whole sign-off of the top, its failures and fixes
   * - ``top_slew_study.rst``
     - causes of the top's slew and trunk misses, three trials
   * - ``top_eco_hold_slew.rst``
     - the top's ECO keeps drivers of long wires through hold repair
   * - ``hand_off_fixes.rst``
     - release 1.0.1: the trunk rule on every clock, partition budgets,
       one set of partition views, supply pins and the GDS merge
   * - ``release_1_2.rst``
     - release 1.2, both levels rebuilt with release 1.1's function, spare
       cells, decap and the partition budgets in the top's repair
   * - ``release_1_2_1.rst``
     - release 1.2.1, ``COUNT_OFF`` in metal from the spare cells of the
       routed release 1.2 top: trials, spares used, nets rerouted, mask set
   * - ``release_1_3_baseline.rst``
     - release 1.3's baseline: release 1.2.1's function in the RTL, the
       top's repair with its 0.3 ns margin against release 1.2's, power on
       the new window and its breakdown
   * - ``release_1_3.rst``
     - release 1.3: the power measures, trial builds, the reset term of
       the clock gates, the release run against the baseline
   * - ``release_1_3_repair.rst``
     - release 1.3 rebuilt at ``b0839f8`` after the AHB slave's reset
       release, the clock slew check's parasitics and four crossing
       reasons were repaired
   * - ``release.rst``
     - the release runs, one ``make signoff`` from a clean checkout each
   * - ``top_floorplan_redesign.rst``
     - the top's floorplan rebuilt from its data flow, scan order by clock
       gate at both levels, the whole sign-off runs that passed
   * - ``release_1_1_eco.rst``
     - release 1.1: the functional ECO's builds, its whole sign-off,
       frozen figures and timing before and after
