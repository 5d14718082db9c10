Runs
====

One line per run that decided something. Slacks are the flow's own at the
slow corner (SS, 5% OCV, 25 ps setup uncertainty) unless the stage is
``signoff``. Area is standard cells plus macros, in um2. Commits are those of
the RTL and flow that the run used.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01 first synthesis, 16 banks
     - before 4b529ed
     - synthesis
     - (estimate only)
     -
     -
     -
     -
     - 25,169
     - r01_first_synthesis
   * - r02 trial outline 226 um
     - before 4b529ed
     - finish
     - +1.2
     - 0
     - +8.4
     - 0
     - 0
     - 27,445
     - r02_trial_outline
   * - r03 placement at 254 um
     - 8f9b442
     - place
     - +68.7
     - 0
     - -14.7 (before the tree)
     - 
     -
     - 26,773
     - r03_placement_254
   * - r04 mutation baseline
     - e2831a7
     - sign-off, function group
     -
     -
     -
     -
     -
     -
     - r04_mutation_baseline
   * - r05 first route
     - 25c039e
     - finish (GDS)
     - +8.6
     - 0
     - +9.5
     - 0
     - 0
     - 27,796
     - r05_route_254
   * - r06 first full sign-off
     - 25c039e
     - sign-off
     - slack passes
     - 0
     - slack passes
     - 0
     - 0 (router)
     - 27,796
     - r06_first_signoff
   * - r05b route after fixes
     - c722fd5
     - finish (GDS)
     - +29.6
     - 0
     - +4.0
     - 0
     - 0
     -
     - r05_route_254
   * - r07 second full sign-off
     - c722fd5
     - sign-off
     -
     -
     -
     -
     -
     -
     - r07_second_signoff
   * - r08 outline 256 um
     - 2304a52
     - finish (GDS)
     - +13.2
     - 0
     - +9.2
     - 19 gcells, 1 track each
     - 2 (router)
     - 27,668
     - r08_outline_256
   * - r09 third full sign-off
     - e724d14
     - sign-off
     - +43.6
     - 0
     - +8.7
     - not recorded
     - 2 markers (V0.M1.AUX.3)
     - 27,758
     - r09_third_signoff
   * - r10 fourth full sign-off, SIGNOFF PASS
     - 2df0461
     - sign-off
     - +58.6
     - 0
     - +4.3
     - 19 gcells, 1 track each
     - 0 beyond stock rules
     - 27,556
     - r10_fourth_signoff
   * - r11 ECO round on a copy
     - 2df0461
     - eco (routed)
     - +86.0
     - 0
     - +3.3
     - 
     - 0 (router)
     - 27,587
     - r11_eco_round
   * - r12 fifth sign-off, stopped at the mutation check
     - cab99b3
     - sign-off (partial)
     - passes
     - 0
     - passes
     - 
     - 0 beyond stock rules
     - 27,620
     - r12_fifth_signoff
   * - r13 sixth full sign-off, mutation check open
     - 0195e0f (RTL, layout), a414b35 (bench list)
     - sign-off
     - +47.9
     - 0
     - +5.5
     - 
     - 0 beyond stock rules
     - 27,620
     - r13_sixth_signoff
   * - r14 first synthesis, 12 banks
     - 9dda58e
     - synthesis
     - (estimate only)
     -
     -
     -
     -
     - 18,611
     - r14_synthesis_12
   * - r15 first layouts, 12 banks
     - 0d27bcf
     - finish (GDS)
     - +38.2
     - 0
     - +8.5
     - 10 gcells, 1 track each
     - 0 (router)
     - 20,940
     - r15_layout_12
   * - r16 first whole sign-off, 12 banks
     - 9dda58e (RTL), c0456a1 (layout)
     - sign-off
     - +46.4
     - 0
     - +6.8
     -
     - 0 beyond stock rules
     - 20,940
     - r16_first_signoff_12
   * - r17 whole sign-off, 12 banks, SIGNOFF PASS
     - 4db2519 (RTL 9dda58e, layout c0456a1)
     - sign-off
     - +46.4
     - 0
     - +6.8
     -
     - 0 beyond stock rules
     - 20,940
     - r17_signoff_pass_12
   * - r18 drop estimates, flow against sign-off
     - 001c790 (layout c0456a1)
     - analysis of the routed layout
     -
     -
     -
     -
     -
     - 20,940
     - r18_drop_estimates
   * - r19 release 1.0, make release from a clean clone, SIGNOFF PASS
     - 212f134 (RTL 9dda58e, layout c0456a1)
     - sign-off with --release and every check beside it
     - +46.4
     - 0
     - +6.8
     -
     - 0 beyond stock rules
     - 20,940
     - r19_release_1_0
   * - r20 ECO routing: the touched nets alone, the rest held
     - c1c570c to d85d69f (layout of c0456a1 with ECO 1)
     - ECO routing on the routed layout
     - +5.0 before closure
     -
     - +6.9
     -
     - 0
     -
     - r20_eco_routing
   * - r21 release 1.1, make release from a clean clone, SIGNOFF PASS at both levels
     - 9ef2e82 (RTL 9dda58e with eco/eco1/rtl.patch, layout of c0456a1 with ECO 1)
     - sign-off with --release of nerja_egs and nerja_egs_eco1, and every check beside them
     - +45.2
     - 0
     - +6.8
     -
     - 0 beyond stock rules
     - 20,970 (30 more than r19)
     - r21_release_1_1
   * - r22 clock spacing of release 1.1: measure, load and coupling, four repairs
     - 9a59028 to a9a73a6 (layout of release 1.1 with ECO 2)
     - ECO 2 to finish, clock report; trial sign-off of nerja_egs_eco2 (SIGNOFF PASS)
     - +41.1 (flow), +45.9 (sign-off)
     - 0
     - +6.9 (flow), +6.8 (sign-off)
     - 0
     - 0 router violations
     - 20,970 (no cell changed)
     - r22_clock_spacing
   * - r23 general ECO round, one buffer on release 1.2
     - 457ad42 to 2c85864
     - ECO round (eco, eco_wires, eco_route)
     - +41.1
     - 0
     - +6.9
     - 0
     - 0 router violations
     - 20,970 and one BUFx2
     - r23_eco_round
   * - r24 release 1.2, make release from a clean clone, SIGNOFF PASS at three levels
     - 96a6f3f (RTL 9dda58e with eco/eco1/rtl.patch, layout of release 1.1 with ECO 2)
     - sign-off with --release of nerja_egs, nerja_egs_eco1 and nerja_egs_eco2, and every check beside them
     - +45.9
     - 0
     - +6.8
     -
     - 0 beyond stock rules
     - 20,970 (no cell changed)
     - r24_release_1_2
   * - r25 gap at 1 GHz: release 1.2 timed at 1.000 ns, the grade's first synthesis placed on release 1.2's floorplan
     - d602c01 to a1005e7
     - timing of release 1.2's routed layout; synthesis, placement and routing of the grade
     - -134.1 (release 1.2 at 1.000 ns); -81.7 (grade routed)
     - -156,309 (release 1.2, 4,067 endpoints)
     - 0 failing endpoints
     -
     -
     - corner quadrant 60.4%, 58.9% with the group state moved
     - r25_gap_1ghz
   * - r26 the grade's RTL changes: enqueue stage, answer in reset
     - 99b29c5
     - bench at both periods, routing of the grade
     - +20.1 (flow, routed)
     - 0
     - +9.0
     -
     -
     - 61,195 cells synthesized
     - r26_grade_rtl
   * - r27 release 2.0, make release from a clean clone, SIGNOFF PASS at four levels
     - 88350b0 (release 1.2's sources with the patches in grade/)
     - sign-off with --release of nerja_egs, nerja_egs_eco1, nerja_egs_eco2 and nerja_egs_1ghz, and every check beside them
     - +41.9 (at 1.000 ns)
     - 0
     - +7.5
     -
     - 0 beyond stock rules
     - 11,805 of cells, 9,410 of macros
     - r27_release_2_0
   * - r28 sixteen-bank derivative: synthesis, outline, trial placements
     - af74cfa (release 2.0's sources with derivative/num_banks.patch)
     - synthesis and placement
     - +41.1 (placement, trial 2)
     - 0
     -
     -
     -
     - 24,380 at synthesis
     - r28_derivative_synthesis
   * - r29 sixteen-bank derivative: first full pass, SIGNOFF PASS, RTL freeze
     - 380beb5
     - signoff of nerja_egs_16b and the checks beside it
     - +42.6
     - 0
     - +8.8
     -
     - 0 beyond stock rules
     - 15,147 of cells, 12,219 of macros
     - r29_derivative_first_pass
   * - r30 RTL mends: release 2.1 (grade) SIGNOFF PASS
     - 31eeaf3
     - signoff of nerja_egs_1ghz and the checks beside it
     - +40.0
     - 0
     - +8.3
     -
     - 0 beyond stock rules
     - 11,954 of cells, 9,410 of macros
     - r30_mends_layouts
   * - r30 RTL mends: derivative laid out again, SIGNOFF PASS
     - 3cdfa35
     - signoff of nerja_egs_16b and the checks beside it
     - +55.6
     - 0
     - +8.6
     -
     - 0 beyond stock rules
     - 15,327 of cells, 12,219 of macros
     - r30_mends_layouts
   * - r31 row end pairs: release 2.1 (grade) whole run on a clean clone
     - fa33ac0
     - signoff of nerja_egs_1ghz and the checks beside it; make signoff stopped in release 1.0's run
     - +44.3
     - 0
     - +8.8
     -
     - 0 beyond stock rules
     - 11,941 of cells, 9,410 of macros
     - r31_drop_and_hold
   * - r31 hold with ideal inputs: derivative SIGNOFF PASS, recorded
     - fa33ac0
     - signoff of nerja_egs_16b and the checks beside it
     - +48.7
     - 0
     - +9.1
     -
     - 0 beyond stock rules
     - 15,343 of cells, 12,219 of macros
     - r31_drop_and_hold
   * - r32 make signoff to its end at every level (82 of 82 steps)
     - 1fd84f6
     - signoff of all five levels and the checks beside them
     - +44.3 (release 2.1), +45.9 (release 1.2), +48.7 (derivative)
     - 0
     - +8.8, +6.8, +9.1
     -
     - 0 beyond stock rules
     - 11,941 of cells, 9,410 of macros (release 2.1)
     - r32_signoff_lanes
   * - r32 lanes mended: make signoff without its whole runs on a clean clone
     - 0384042
     - the builds, views, ECOs and checks of make signoff, without the five whole runs and own drop checks
     - (same layouts)
     -
     -
     -
     -
     -
     - r32_signoff_lanes
   * - r33 make signoff within a memory bound, whole runs measured at 8, 4 and 3 jobs
     - ed237f6 to 0437f04
     - the first three groups of make signoff, and the whole runs of releases 1.0 and 1.1 and of the derivative, in a memory group of 24,101 MiB
     - (same layouts)
     -
     -
     -
     -
     -
     - r33_memory_bound
