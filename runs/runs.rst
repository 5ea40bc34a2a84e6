Flow runs
=========

Each row is one run of the flow on the full design. Slack is at
``ss_100C_1v60`` for setup and ``ff_n40C_1v95`` for hold, in ``func`` with
the long-life grade, OCV and uncertainty applied, and with placement
parasitics. The SRAMs are timed from their typical Liberty with the grade's
derate, so every slack that involves a macro is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - First floorplan (:doc:`first_floorplan`)
     - Floorplan, scan chains stitched after the pin-free global placement
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 82,263 cells, 488,676 um² of cells, core 2,791.28 x 1,860.48 um at 46.02%
   * - First placement (:doc:`first_placement`)
     - Detailed placement, clocks ideal
     - -19.63 (scan_en tree); -0.03 register to register
     - -94,869
     - +0.104
     - not routed
     - not routed
     - 82,271 cells after synthesis, legal placement
   * - Clock tree, run 1 (:doc:`clock_tree`)
     - Own trunks and balanced trees, setup and hold repair, from the first placement
     - -0.219
     - -0.415
     - +0.035
     - not routed
     - not routed
     - 143 delay buffers and 372 hold buffers added; insertion 3.679 ns, skew 0.654 ns (estimates)
   * - Global route, run 1 (:doc:`routing`)
     - Global route, repair and antenna diodes, third layer setting
     - -0.028 (global-route parasitics)
     - -0.028
     - +0.036
     - 0 (49 and 60 in the first two settings)
     - not routed
     - 243 repair buffers, 28 hold buffers, 1,569 diodes
   * - Second placement (:doc:`second_placement`)
     - Detailed placement, clocks ideal
     - -1.508 (``spec_ready`` into the readout queue); -0.296 register to register
     - -15.29
     - +0.101
     - not routed
     - not routed
     - 84,909 cells placed, legal placement
   * - Detailed route, run 1 (:doc:`routing`)
     - Stopped in the third pass of detailed routing
     - not timed
     - not timed
     - not timed
     - 0
     - 39,965 after the second pass
     - 89,355 cells and 606,218 um² after the tree and its repair, taps not counted
   * - Third placement (:doc:`third_placement`)
     - Detailed placement, clocks ideal
     - -1.383 in ``func`` (trigger decision into the record queue); ``spec_ready`` fixed
     - -130.58 in ``func``
     - +0.082
     - not routed
     - not routed
     - legal placement
   * - Fourth placement (:doc:`fourth_placement`)
     - Detailed placement, clocks ideal
     - -1.076 in ``func`` (``iq_valid`` into the 48-bit sample counter); record queue fixed
     - -19.58 in ``func``
     - +0.102
     - not routed
     - not routed
     - legal placement
   * - Global route trials (:doc:`global_route_trials`)
     - Tree and global route on the fourth placement; stopped by GRT-0232 in the incremental route after repair
     - not timed
     - not timed
     - not timed
     - 4 after the initial route (0.45 / 0.35 / 0.1 / 0.1); 0 in a trial with 0.0 on met3 and met4
     - not routed
     - 90,759 cells after repair
   * - Fifth placement (:doc:`fifth_placement`)
     - Detailed placement, clocks ideal; then the tree (``make cts``)
     - -0.999 in ``func`` (trigger aligner's held configuration, ``sedfxtp`` DE); +0.010 after the tree and its repair
     - -24.94 in ``func``
     - +0.054; +0.032 after the tree
     - not routed
     - not routed
     - 83,709 cells after synthesis; core 2,787.60 x 1,857.76 um
   * - Sixth placement (:doc:`sixth_placement`)
     - Detailed placement, clocks ideal
     - -0.887 in ``func`` (``spec_ready`` into ``readout_done``, 3.6 ns of wire buffers)
     - -18.37 in ``func``
     - +0.053
     - not routed
     - not routed
     - 81,363 cells after synthesis; core 2,784.38 x 1,855.04 um
   * - Seventh placement (:doc:`seventh_placement`)
     - Detailed placement, clocks ideal
     - +0.238 in ``func`` (trigger decision into ``earliest``); target met
     - 0.000 in ``func``
     - +0.054
     - not routed
     - not routed
     - 84,263 cells after synthesis; core 2,787.60 x 1,857.76 um
   * - Route run 2 (:doc:`routing_fifth`), first full pass
     - GDS after three passes of detailed routing; whole ``signoff run``
     - -0.531 (sign-off, extracted, ``func`` at ss); -0.508 at global route
     - -5.386 (sign-off)
     - met at every corner (sign-off); +0.008 at global route
     - 0 (met1 to met4 at 0.3 / 0.25 / 0.0 / 0.0)
     - 24,749 router markers after three passes (30,002 by the router's count)
     - 91,103 cells after global-route repair and 2,064 antenna diodes
   * - Eighth placement (:doc:`eighth_placement`)
     - Detailed placement with cells padded by 2 and 1 sites, clocks ideal
     - +0.532 in ``func`` (a rotator's sign into its product); target met
     - 0.000 in ``func``
     - +0.056
     - not routed
     - not routed
     - 84,390 cells after synthesis; core 2,786.68 x 1,857.76 um
   * - Route run 3 (:doc:`routing_eighth`)
     - GDS after a converged detailed route; whole ``signoff run``
     - -0.071 (sign-off, extracted, ``func`` at ss, 3 endpoints); -0.075 at global route
     - -0.089 (sign-off)
     - +0.068 (sign-off, ff); +0.033 at global route
     - 0 (met1 to met4 at 0.3 / 0.25 / 0.0 / 0.0)
     - 0 router markers, 0 DRC markers of the kit deck, LVS clean
     - 650,611 um² of cells after repair, 2,724 diodes at global route
   * - Route run 3e, ECO on route run 3 (:doc:`routing_eighth`)
     - ``flow/eco.tcl`` on the filled route, finished and streamed out again; whole ``signoff run``
     - met (sign-off); +0.192 at the flow's extraction
     - 0.000 (sign-off)
     - met (sign-off); +0.025 at the flow's extraction
     - 0 in the incremental global route
     - 508 met3 minimum-area markers of the router's checker
     - 136 cells added; every signal net routed again
   * - Route run 4 (:doc:`routing_eighth`), committed tree
     - GDS after a converged detailed route; whole ``signoff run``
     - met (sign-off, extracted, both modes, every corner); -0.056 at global route
     - 0.000 (sign-off)
     - met (sign-off); -0.122 at global route
     - 0 (met1 to met4 at 0.3 / 0.25 / 0.0 / 0.0)
     - 0 router markers (the check run again alone), 0 DRC markers, LVS clean
     - 2,733 diodes at global route; 5 of 6,263 clock pins over 150 ps at tt
   * - Route run 5 (:doc:`route_run5`), ``make signoff`` in a clean clone
     - GDS, the project's own checks and the whole ``signoff run``
     - -0.098 (sign-off, ``func`` at ss, 8 endpoints); -0.179 at global route
     - -0.437 (sign-off)
     - -0.012 (sign-off, ff); -0.128 at global route
     - 0 (met1 to met4 at 0.3 / 0.25 / 0.0 / 0.0)
     - 0 router markers, 0 DRC markers, LVS clean
     - 674,511 um² of cells; 2,459 diodes at global route, 535 more in detailed routing
   * - Route run 6 (:doc:`route_run6`), the turned floorplan
     - global route, stopped on overflow
     - -0.011 after the tree step (placement parasitics); +0.579 at placement, clocks ideal
     - not run
     - -0.008 after the tree step
     - 3 (2 gcells of capacity 0 at the south row's write pins)
     - not run
     - not run
   * - Route run 7 (:doc:`route_run7`), the turned floorplan with the south edge moved
     - GDS, the project's own checks and the whole ``signoff run``
     - -0.014 (sign-off, ``func`` at ss, 1 endpoint); -0.088 at global route; -0.755 at placement, clocks ideal
     - -0.014 (sign-off)
     - met (sign-off); +0.021 at global route
     - 0 (met1 to met4 at 0.3 / 0.25 / 0.0 / 0.0)
     - 0 router markers, 0 DRC markers, LVS clean
     - 2,561 diodes at global route; no antenna net
   * - Release run 1.0 (:doc:`release_1_0`), ``make signoff`` in a clean clone of 72367ae
     - GDS with the ECO in the chain, the views, the project's own checks and the whole ``signoff run --record``
     - +0.160 (sign-off, ``func`` at ss); -0.088 at global route
     - 0.000 (sign-off)
     - +0.088 (sign-off, ff); +0.036 at global route
     - 0 (met1 to met4 at 0.3 / 0.25 / 0.0 / 0.0)
     - 0 router markers, 0 DRC markers, LVS clean
     - 672,258 um² of cells; 88 slew pins at ss; no antenna net; SIGNOFF OPEN (electrical)
   * - Views run on the release 1.0 database (:doc:`views_port_drive`)
     - Liberty views and their check only, before and after the corrected driver delay; the flow was not run
     - not run
     - not run
     - not run
     - not routed again
     - not run
     - Liberty model against the block: 22.3 ps at ss before (fails), below 0.05 ps at every corner after
   * - ECO on the kit's extraction rules (:doc:`eco_kit_rules`), third trial on the release run's filled route
     - ECO, GDS and sign-off's electrical check
     - +0.166 (ECO's kit-rule extraction, ``func`` at ss)
     - 0.000
     - +0.047 (ECO's extraction, ff)
     - 0 (ECO's global route)
     - 0 router markers; DRC and LVS not run
     - 11 slew pins at ss (all ``clk_core`` trunk, sign-off); no antenna net; 0 SRAM inputs over 50 um
   * - Clock tree trials (:doc:`clock_tree_trials`), on release 1.0's placement
     - tree step and global route; quick trials read on placement parasitics
     - +0.024 after the tree step; -0.160 at global route
     - 0.000 after the tree step
     - +0.049 after the tree step; +0.050 at global route
     - 0 (met1 to met4 at 0.3 / 0.25 / 0.0 / 0.0)
     - not routed in detail
     - ``clk_core`` 2.536 to 3.079 ns at ss on placement parasitics (skew 0.543 ns), six cells to every sink
   * - Route run 8 (:doc:`route_run8`), ``make signoff`` in a clean clone of 8ee6624, moved to 6c4138b before the tree step
     - GDS with the ECO in the chain, the views, the project's own checks and the whole ``signoff run``
     - +0.144 (sign-off, ``func`` at ss); -0.159 at global route; -0.501 at placement, clocks ideal
     - 0.000 (sign-off)
     - +0.084 (sign-off, ff); +0.047 at global route
     - 0 (met1 to met4 at 0.3 / 0.25 / 0.0 / 0.0)
     - 0 router markers, 0 DRC markers, LVS clean
     - 667,170 um² of cells; 0 slew pins; 11 clock pins at up to 150.29 ps at tt; ``clk_core`` 2.841 ns, skew 0.547 ns; 2,353 diodes at global route; SIGNOFF FAIL (clocks, and the stale electrical row)
   * - Route run 8 with the ECO of c58ad10 (:doc:`route_run8`), on a copy of its filled route
     - ECO, GDS and sign-off's parasitics, slack, clocks, electrical, antenna and routing checks
     - +0.279 (sign-off, ``func`` at ss)
     - 0.000 (sign-off)
     - +0.083 (sign-off, ff)
     - 0 (ECO's global route)
     - 0 router markers; DRC and LVS not run
     - 0 slew pins; 11 clock pins at up to 150.32 ps at tt; ``clk_core`` 2.838 ns, skew 0.547 ns
   * - Trunk route on route run 8 (:doc:`trunk_route_run8`), the clock trunks routed again from met3 up after the ECO
     - Trunk route stopped at 5 iterations; GDS not run
     - not run
     - not run
     - not run
     - 0 (trunk nets only)
     - 25 router markers; 0 of the trunk segments off met3 and met4 at double width (596 before)
     - 16 antenna nets, none on a trunk
   * - Trunk route trials 1 to 4 on route run 8 (:doc:`trunk_route_run8`), the stage with met1 cleared over the pins, antenna rounds, the default spacing and the windows widened past the supply stripes
     - Trunk route; GDS not run
     - not run
     - not run
     - not run
     - 0 (trunk nets only)
     - 19 markers (trial 3), 15 markers (trial 4); 0 trunk segments off the rule
     - 0 antenna nets after trial 4's second session
   * - Release run 1.1 (:doc:`release_1_1`), ``make signoff`` in a clean clone, every stage on the inputs of 348757f
     - GDS with the ECO in the chain, the views, the project's own checks and the whole ``signoff run --record``
     - +0.284 (sign-off); +0.287 after the ECO (kit-rule extraction); -0.118 at global route
     - 0.000 (sign-off)
     - +0.081 (sign-off, ff); +0.054 at global route
     - 0 (met1 to met4 at 0.3 / 0.25 / 0.0 / 0.0)
     - 0 router markers, 0 DRC markers, LVS clean
     - 670,668 um² of cells; 0 slew pins; 0 clock pins over 150 ps at tt; ``clk_core`` 2.829 ns, skew 0.563 ns; 645 trunk segments off met3 and met4; SIGNOFF PASS
   * - Trunk stripe trial (:doc:`trunk_stripe_trial`), trunk buffers fixed with their pins 1 um clear of the met4 supply stripes, df02e73
     - Detailed routing, then the trunk route stage on the detailed route result; ECO not recorded
     - -0.114 at global route; +0.015 after the tree step
     - -0.551 at global route
     - +0.052 at global route
     - 0 (met1 to met4 at 33.6 / 30.1 / 8.3 / 6.0%)
     - 0 router markers after detailed routing; 47 after the trunk route stage, 0 trunk segments off the rule
     - ``clk_core`` 2.525 to 3.094 ns (skew 0.569 ns) at the tree step; 23 of 357 trunk pin windows near a stripe
   * - Release 1.2 attempt (:doc:`release_1_2_attempt`), clean clone at 8778830 with the stripe clearance, the spread of 12 um and the trunk route stage in the chain
     - Trunk route stage stopped five times; then GDS from the ECO's result, the views, own checks and ``signoff run --record`` at 19cd907
     - +0.304 (sign-off); +0.291 after the ECO; -0.131 at global route
     - 0.000 (sign-off); -0.358 at global route
     - +0.082 (sign-off, ff); +0.052 at global route
     - 0 (met1 to met4 at 33.7 / 30.2 / 8.3 / 5.7%)
     - 0 router markers after detailed routing; 10 after the trunk route's first session; SIGNOFF PASS without the trunk route
     - 671,314 um² of cells; ``clk_core`` 2.789 ns, skew 0.529 ns; 547 of 4,503 trunk segments off met3 and met4
   * - Release run 1.2 (:doc:`release_1_2`), ``make signoff`` in a clean clone of 3d0bbad, the trunk route stage in the chain with cell corridors in its clearing session
     - GDS from the trunk route stage's result, the views, the project's own checks and the whole ``signoff run --record``
     - +0.304 (sign-off); +0.284 after the trunk route (kit-rule extraction); +0.291 after the ECO; -0.131 at global route
     - 0.000 (sign-off); -0.358 at global route
     - +0.083 (sign-off, ff); +0.052 at global route
     - 0 (met1 to met4 at 33.7 / 30.2 / 8.3 / 5.7%)
     - 0 router markers after detailed routing, the ECO and the trunk route; 0 DRC markers, LVS clean
     - 671,404 um² of cells; 0 slew pins; ``clk_core`` 2.826 ns, skew 0.541 ns; 0 of 1,537 trunk segments off met3 and met4; SIGNOFF PASS, every own check passing
   * - Release 1.3 ECO trials (:doc:`release_1_3_eco_trials`), the functional ECO on release run 1.2's database
     - The patch and finish sessions, extraction and count; the last trial to GDS and sign-off
     - +0.036 with whole cones copied (count session); +0.284 with base gates kept
     - 0.000
     - +0.043 (count session)
     - not rerouted globally (22 to 41 nets routed again)
     - 0 router markers; the trunk wires deleted by the router in the first version; 17 nets without parasitics before the swapped cells' names were escaped
     - 9 buffers and 6 gates with whole cones; 2 gates and 3 swapped flip-flops with kept gates; ``nets_rerouted`` 53 against a bound of 44
   * - ECO run 1.3 (:doc:`release_1_3`), ``make eco-gds`` at cf2bba2 on release run 1.2's base build, sign-off and ``make eco-checks``
     - GDS of the ECO's result, the views of release 1.3, the own checks and the whole ``signoff run --record`` on ``signoff/zfft_eco.toml``
     - +0.305 (sign-off); +0.284 after the ECO (kit-rule extraction)
     - 0.000 (sign-off)
     - +0.083 (sign-off, ff)
     - 0 overflow for the 22 changed nets
     - 0 router markers, 0 DRC markers, LVS clean
     - 671,424 um² of cells; 5 cells added, 3 removed, 53 nets routed again; 0 of 1,537 trunk segments off met3 and met4, the same list as 1.2's; SIGNOFF PASS at ``zfft-eco``, every own check passing
   * - Clean-clone release run 1.3 (:doc:`release_1_3`), ``make signoff`` in clean clones of ca65286, 3692bab and cf2bba2
     - Stopped three times: at floorplan, at global placement and in detailed routing
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - open
   * - Release run 1.4, first attempt (:doc:`release_1_4`), ``make gds`` in a clean clone of c5ae4e5
     - Every stage to the ECO, which stopped on router markers
     - +0.051 after the tree (placement parasitics); -0.073 at global route
     - -0.145 at global route
     - +0.049 after the tree; +0.056 at global route
     - 0
     - 6 router markers after detailed routing and 4 after the ECO, all on one net at an SRAM pin
     - 84,819 cells after synthesis; stopped
   * - Release run 1.4, second attempt (:doc:`release_1_4`), ``make signoff`` in a clean clone of 23b7d1f
     - Every stage to detailed routing at the landing; the same databases as the first attempt through the tree step
     - +0.051 after the tree (placement parasitics); -0.073 at global route
     - 0.000 after the tree; -0.145 at global route
     - +0.049 after the tree; +0.056 at global route
     - 0
     - 2 markers after the first detailed routing pass, the first attempt's net and place
     - stopped by the landing
   * - Release 1.4, first build clone (:doc:`release_1_4`), ``make route`` at e66b149, then ``make signoff`` at 2df1297 and 6122f92 in the same clone
     - The ECO passed; the trunk route stage was running at the landing
     - -0.073 at global route; +0.328 after the ECO (kit-rule extraction)
     - -0.145 at global route; 0.000 after the ECO
     - +0.056 at global route; +0.055 after the ECO
     - 0
     - 6 markers after detailed routing at F64's ``din0[28]``, filled by the ECO; 0 after each ECO pass and the trunk clearing session
     - 84,819 cells after synthesis; not signed off
   * - Release 1.4, second build clone (:doc:`release_1_4`), ``make signoff`` at 389f1cf, f43a601 and 12f82b4 on a copy of the first clone's build
     - Trunk route stage and slew repair; its sign-off (SIGNOFF PASS at 12f82b4) was lost with its build and counts for nothing
     - +0.273 after the trunk stages (kit-rule count)
     - 0.000
     - +0.053 (count session)
     - 0
     - 0 markers after the trunk stages
     - not kept
   * - Release run 1.4 (:doc:`release_1_4`), ``make signoff NUM_CORES=8`` in a clean clone of 4cfd86e
     - GDS, the views of version 1.4, every own check with its bad case, and the whole ``signoff run --record``
     - +0.308 (sign-off); -0.073 at global route
     - 0.000 (sign-off); -0.145 at global route
     - +0.083 (sign-off, ff)
     - 0
     - 0 router markers, 0 DRC markers, LVS clean
     - 84,811 cells, 673,641 um² of cells; 0 of 1,628 trunk segments off met3 and met4; SIGNOFF PASS at ``zfft``, every own check passing
