Runs
====

Each row is one run of the flow or of the sign-off command on the full block (``CONTEXTS`` = 128, nine macros). Slack is from the flow's own timer at SS in ``func`` (setup) and at FF (hold) unless the row says sign-off. Placement rows are timed with ideal clocks. Records of the runs that decided something are in this folder.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells / area
     - record
   * - r01 first synthesis
     - working tree before 26d8dbf
     - synthesis
     - +2 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 43,590 cells, 16,106 registers, 16,032 um2 with macros
     - ``r01_synthesis.rst``
   * - r02 synthesis at RTL of the bench pass
     - 4954e5a
     - synthesis
     - +1 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 43,392 cells, 16,144 registers, 16,024 um2 with macros
     - ``r01_synthesis.rst``
   * - r03 placement
     - e309cea (RTL), 9c7c622 (flow)
     - detailed placement
     - -6.0
     - -6.0
     - -1.3
     - n/a
     - n/a
     - 51,489 instances, utilization 0.573 of 88.34 x 353.43 um, SLVT 6.2%
     - ``r03_first_layout.rst``
   * - r04 routing
     - e309cea (RTL), 9c7c622 (flow)
     - detailed route and ECO round
     - +49.3
     - 0
     - +3.9
     - 0
     - 0 router markers
     - see record
     - ``r03_first_layout.rst``
   * - r05 first whole sign-off
     - 9c7c622 (flow), 4954e5a (RTL)
     - sign-off, both modes, all corners
     - +59.9
     - 0
     - +1.1
     - 0
     - 33 markers of M7.W.2
     - 43,366 cells, 61.6 mW
     - ``r05_first_signoff.rst``
   * - r06 sign-off with record
     - 4770f2c (flow), 4954e5a (RTL)
     - sign-off, both modes, all corners; SIGNOFF OPEN on IR alone
     - +53.8
     - 0
     - +2.2
     - 0
     - 0 judged markers
     - 43,383 cells in synthesis, 61.6 mW, VSS drop 3.06%
     - ``r06_signoff_open.rst``
   * - r07 as r06, outline fixed
     - 8c5c82d (flow), 4954e5a (RTL)
     - detailed route and ECO round; sign-off slack and electrical
     - +53.8 (sign-off)
     - 0
     - +2.2 (sign-off)
     - 0 (52,037 in the first routes)
     - 0 router markers
     - 57,542 cells, 8,405 hold buffers, 61.6 mW, VSS drop 3.06%
     - ``r07_hold_buffers.rst``
   * - r08 memories clocked ahead
     - 2f351e0 (flow), 4954e5a (RTL)
     - detailed route and ECO round; sign-off slack, electrical and ir
     - +62.6 (sign-off)
     - 0
     - +2.5 (sign-off)
     - 0 (54,826 in the first routes)
     - 0 router markers
     - 51,865 cells, 2,895 hold buffers, 61.0 mW, VSS drop 2.66%
     - ``r07_hold_buffers.rst``
   * - r09 rails under the M8 ties fed, outer straps at the edges
     - 22c30a6 (flow), 4954e5a (RTL)
     - detailed route and ECO round; sign-off ir
     - +34.7
     - 0
     - +3.2
     - 0 (59,992 in the first routes)
     - 0 router markers
     - 51,802 cells, 2,879 hold buffers, 61.0 mW, drop 1.22% VSS and 1.30% VDD
     - ``r09_ir_drop.rst``
   * - r10 one bank per page-buffer column
     - b9f8dcf (flow), 4954e5a (RTL)
     - detailed route and ECO round; sign-off slack, electrical and ir
     - +82.2 (sign-off)
     - 0
     - +2.1 (sign-off)
     - 0 (10,093 in the first routes)
     - 0 router markers
     - 52,071 cells, 2,731 hold buffers, 60.6 mW, drop 1.22% VSS and 1.30% VDD
     - ``r10_congestion.rst``
   * - r11 RTL of the reader-named bank schedule
     - b9f8dcf (flow), 11cf385 (RTL)
     - detailed route and ECO round; sign-off slack, electrical, ir, drc, routing, grid, placement and macros
     - +72.7 (sign-off)
     - 0
     - +1.8 (sign-off)
     - 0 (6,267 in the first routes)
     - 0 router markers; drc passed
     - 53,866 cells, 2,851 hold buffers, 60.8 mW, drop 1.22% VSS and 1.30% VDD
     - ``r11_bank_schedule_layout.rst``
   * - r12 first sign-off from a clean checkout
     - c99ef85
     - ``make signoff``: GDS, sign-off command, project checks
     - +72.7 (sign-off)
     - 0
     - +1.8 (sign-off)
     - 0
     - drc passed
     - SIGNOFF FAIL: rtl (memory read in the writer) and every check that needs the run workload, which missed on its phase shuffled
     - ``r12_clean_signoff.rst``
   * - r13 sign-off with the record of figures
     - bf756f1
     - ``make signoff``: GDS, sign-off command with ``--record``, project checks
     - +46.0 (sign-off)
     - 0
     - +2.0 (sign-off)
     - 0
     - drc passed
     - SIGNOFF FAIL: coverage row stale (99.6% and 99.1%), mutants 25 of 30, rate goals 941 and 943; 60.99 mW, drop 1.22% VSS and 1.30% VDD
     - ``r13_signoff_record.rst``
   * - r14 rates in random order
     - 11cf385 and three trials on it
     - RTL simulation of the run ``workload``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - phase ``shuffled`` 807/808, then 941/943 words in/out per 1,000 cycles; trials 948/951, 980/908 and 980/900 taken back
     - ``r14_random_order_rates.rst``
   * - r15 final sign-off, release 1.0
     - c279f8a
     - ``make signoff`` and ``make handoff`` from a clean checkout
     - +46.0 (sign-off)
     - 0
     - +2.0 (sign-off)
     - 0
     - drc passed
     - SIGNOFF OPEN, 28 checks passed, open only the rate goals (941 and 943); coverage 99.7% and 99.2%, mutants 27 of 30 and 16 of 20, 60.99 mW, drop 1.22% VSS and 1.30% VDD
     - ``r15_final_signoff.rst``
   * - r16 pages placed by the writer
     - 43b3d49
     - ``make signoff`` from a clean checkout
     - +66.6 (sign-off)
     - 0
     - +5.4 (sign-off)
     - 0
     - drc passed
     - SIGNOFF OPEN, 27 checks passed, open only the rate goals (994 and 990); 46,555 cells after synthesis, 61.67 mW
     - ``r16_page_placement.rst``
   * - r17 parked words, release layout
     - 896c13b
     - ``make signoff`` and ``make handoff`` from a clean checkout
     - +55.7 (sign-off)
     - 0
     - +4.2 (sign-off)
     - 0
     - drc passed
     - SIGNOFF OPEN, 27 checks passed, open only the rate goals (995 and 994); 47,142 cells after synthesis, 4,376 hold buffers, coverage 99.7% and 99.3%, mutants 27 of 30 and 16 of 20, 61.60 mW, drop 1.23% VSS and 1.30% VDD
     - ``r17_parked_words.rst``
   * - private run at 3 ps of hold margin
     - 896c13b with ``hold_margin`` 3
     - ``make final``
     - +19.8
     - n/a
     - +3.2
     - not read
     - 0 router violations
     - 2,452 hold buffers against the 4,376 of r17; not signed off
     - ``r17_parked_words.rst``
   * - r18 release sign-off, release 1.1
     - 58b488c
     - ``make signoff`` from a clean checkout
     - +55.7 (sign-off)
     - 0
     - +4.2 (sign-off)
     - 0
     - drc passed
     - SIGNOFF OPEN, 28 checks passed with the record check, open only the rate goals (995 and 994); figures equal to r17
     - ``r18_release_signoff.rst``
   * - private layout with the queue of 20 words
     - 6db3df3
     - ``make final``
     - +61.2
     - 0
     - +8.1
     - not read
     - 0 router violations
     - 50,302 cells after synthesis, 66% utilization after routing; not signed off
     - ``r19_reader_keeps_bank.rst``
   * - sign-off before the review of the change, stopped
     - e8a8c75
     - ``make signoff`` from a clean checkout, stopped after 14 checks had passed
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - stopped when review item S23 called for an RTL change
     - ``r19_reader_keeps_bank.rst``
   * - r19 the reader keeps its bank
     - 357cfc3
     - ``make signoff`` and ``make handoff`` from a clean checkout
     - +71.8 (sign-off)
     - 0
     - +3.3 (sign-off)
     - 0
     - drc passed
     - SIGNOFF PASS, 28 checks passed; 50,333 cells after synthesis, 5,883 hold buffers, coverage 99.7% and 99.3%, mutants 26 of 30 and 16 of 20, 62.72 mW, drop 1.23% VSS and 1.30% VDD
     - ``r19_reader_keeps_bank.rst``
   * - r20 release sign-off, release 1.2
     - 3683177
     - ``make signoff`` from a clean checkout
     - +71.8 (sign-off)
     - 0
     - +3.3 (sign-off)
     - 0
     - drc passed
     - SIGNOFF PASS, 29 checks passed with the record check; figures equal to r19, and the project's checks on the signed-off layout
     - ``r20_release_signoff.rst``
   * - r21 power breakdown of release 1.2
     - 3683177 (layout of r20)
     - ``make power-breakdown`` on sign-off's inputs of r20, hold classes and clock insertion on its layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 62.72 mW: macros' clock pins 22.87, fixed macro power 19.50, clock network 5.72, registers' clock pins 4.04; 5,767 hold buffers, 4,247 of them at scan inputs; ``clk`` insertion 336.3 ps at SS
     - ``r21_power_breakdown.rst``
   * - memory clock gates, first layout
     - 8238ac8 (RTL) with the flow of the working tree
     - ``make final``, sign-off ``--only power``
     - +24.6
     - 0
     - +8.1
     - 0
     - 0 router violations
     - 55.23 mW on the workload; 855 hold buffers; not signed off
     - ``r22_power_recovery.rst``
   * - r22 power and area recovery
     - 4b0aed2
     - ``make signoff`` with ``--record``, ``make handoff`` and ``make power-breakdown`` from a clean checkout
     - +57.0 (sign-off)
     - 0
     - +6.7 (sign-off)
     - 0
     - drc passed
     - SIGNOFF PASS, 28 checks passed with the power goal; 54.11 mW, 996 hold buffers, 50,168 cells after synthesis, ``clk`` insertion 308.5 ps at SS, drop 0.93% VDD and 0.95% VSS
     - ``r22_power_recovery.rst``
   * - r23 memory clock buffers chosen by timing
     - 7ee8957
     - ``make signoff`` with ``--record``, ``make handoff`` and ``make power-breakdown`` from a clean checkout
     - +48.7 (sign-off)
     - 0
     - +7.7 (sign-off)
     - 0
     - drc passed
     - SIGNOFF PASS, 28 checks passed with the power goal; 54.26 mW, 1,382 hold buffers, memories 31 to 93 ps ahead, ``clk`` insertion 311.5 ps at SS, drop 0.93% VDD and 1.01% VSS
     - ``r23_memory_clock_choice.rst``
   * - r24 release sign-off, release 1.3
     - e49610e
     - ``make signoff`` from a clean checkout
     - +48.7 (sign-off)
     - 0
     - +7.7 (sign-off)
     - 0
     - drc passed
     - SIGNOFF PASS, 29 checks passed with the record check; figures equal to r23, and the project's checks on the signed-off layout
     - ``r24_release_signoff.rst``
   * - r25 ECO 1, first layout
     - ea88747 (layout), 5bb6c42 (sign-off)
     - ``make eco1-final``, sign-off of ``signoff/fre_eco1.toml``
     - +47.8 (sign-off)
     - 0
     - +7.7 (sign-off)
     - 0
     - drc passed
     - SIGNOFF FAIL on mutants (25 of 30) and the record check (no row yet); 121 cells added, 514 nets routed again, 54.26 mW, frozen check passed
     - ``r25_eco1_layout.rst``
   * - r26 ECO 1 mutant bar
     - 41258f2 (working tree)
     - sign-off ``--only mutants`` with six more seeds as an extra bench, and a bench from an all-ones start
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 25 of 30 again; the survivor in the new logic acts only at 0xFFFFFFFF, which no run reaches; listed as open
     - ``r26_eco1_mutants.rst``
   * - r27 release 1.4, recorded
     - 869a264, the ECO's configuration at 0964af0
     - ``make signoff`` with ``--record`` from a clean checkout, both configurations
     - +48.7 and +47.8 (sign-off)
     - 0
     - +7.7 (sign-off)
     - 0
     - drc passed
     - release 1.3 SIGNOFF PASS (28 checks); ECO 1 SIGNOFF OPEN (28 checks passed, mutants open); the project's checks passed on both layouts; ``runs/signoff.csv`` renewed for both
     - ``r27_release_14_record.rst``
   * - r28 release sign-off, release 1.4
     - 17704d7
     - ``make signoff`` from a clean checkout, both configurations
     - +48.7 and +47.8 (sign-off)
     - 0
     - +7.7 (sign-off)
     - 0
     - drc passed
     - release 1.3 SIGNOFF PASS (29 checks with the record check); ECO 1 SIGNOFF OPEN (29 checks passed with the record check, mutants open); the project's checks and the proof passed
     - ``r28_release_14_signoff.rst``
   * - r29 ECO 1 counter test
     - 6c69dbe (working tree)
     - directed counter test on RTL and netlists, a private mutant check with it, the scan-input arcs traced
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - the test passes on the patched RTL and release 1.4's netlist and fails on release 1.3 and the survivor; the mutant check cannot build it; the arcs moved by coupling from rerouted counter nets
     - ``r29_eco1_counter_test.rst``
   * - r30 release 1.5, first layout
     - c0eb3ec (working tree)
     - full flow with the spare stage, sign-off of ``fre_spares``
     - +30.7, +43.9 (sign-off)
     - 0
     - +8.0, +5.2 (sign-off)
     - 0
     - drc passed
     - 28 checks passed, mutants and record failed; 1,380 spares, 1.51%; release 1.3's pins taken after the pin placer moved 680
     - ``r30_spares_first_layout.rst``
   * - r31 spare plan review
     - r30's layout
     - four fixes made in metal on copies of the final database
     - n/a
     - n/a
     - n/a
     - n/a
     - no violation
     - 1 to 13 spares a fix, no cell moved; a spare gate costs 38 to 48 ps; the mix and the tie loads changed after it
     - ``r31_spare_review.rst``
   * - r32 release 1.5, release layout
     - 97b6c8b (working tree)
     - full flow with the reviewed spare mix, sign-off of ``fre_spares``
     - +33.3, +47.9 (sign-off)
     - 0
     - +8.3, +5.5 (sign-off)
     - 0
     - drc passed
     - 28 checks passed, mutants open, record failed (no row yet); 1,725 spares, 1.75%; 54.05 mW
     - ``r32_spares_release_layout.rst``
   * - r33 release 1.5, recorded
     - db07796
     - ``make signoff`` with ``--record`` from a clean checkout, three configurations
     - +48.7, +47.8 and +47.9 (sign-off)
     - 0
     - +7.7, +7.7 and +5.5 (sign-off)
     - 0
     - drc passed
     - release 1.3 SIGNOFF PASS; releases 1.4 and 1.5 SIGNOFF OPEN (mutants); ``runs/signoff.csv`` gains release 1.5; make stopped at release 1.5's netlist counter test (make file order)
     - ``r33_release_15_record.rst``
   * - r34 release sign-off, releases 1.4.1 and 1.5
     - 37d6259
     - ``make signoff`` from a clean checkout, three configurations
     - +48.7, +47.8 and +47.9 (sign-off)
     - 0
     - +7.7, +7.7 and +5.5 (sign-off)
     - 0
     - drc passed
     - release 1.3 SIGNOFF PASS (29 checks); releases 1.4 and 1.5 SIGNOFF OPEN (29 passed, mutants open); the project's checks and the proof passed on all three layouts
     - ``r34_release_15_signoff.rst``
   * - r35 ECO 2 layout and first sign-off
     - 79da5fa (layout), 2c0711c (configuration)
     - metal-only edit of release 1.5's routed database, sign-off of ``fre_eco2``
     - +33.3 (flow), +47.9 (sign-off)
     - 0
     - +8.3 (flow), +5.5 (sign-off)
     - 0
     - router 0, drc passed
     - 10 spares rewired, 0 cells added, removed, moved or resized, 33 nets routed again; SIGNOFF FAIL on mutants (25 of 30) and the missing record row
     - ``r35_eco2_layout.rst``
   * - r36 review of ECO 2's plan
     - 5edb2b3
     - review against release 1.5's netlist, DEF and database
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - no high or medium fault; S56 to S61 (low)
     - ``r36_eco2_review.rst``
   * - r37 ECO 2 mutant bar
     - eeec868
     - mutant check with ECO 2's directed counter test as an extra bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - the extra bench does not build in the check's flattened netlist; bar listed in ``signoff/pending``
     - ``r37_eco2_mutants.rst``
   * - r38 release 1.6 record
     - eeec868
     - sign-off of ``fre_eco2`` with ``--record``
     - +47.9 (sign-off)
     - 0
     - +5.5 (sign-off)
     - 0
     - drc passed
     - 28 passed, mutants failed (pending row committed after the run read it); ``runs/signoff.csv`` gains ``fre_eco2``
     - ``r38_eco2_record.rst``
   * - r39 release sign-off, release 1.6
     - 8b20a4c
     - ``make signoff`` from a clean checkout, four configurations
     - +48.7, +47.8, +47.9 and +47.9 (sign-off)
     - 0
     - +7.7, +7.7, +5.5 and +5.5 (sign-off)
     - 0
     - drc passed
     - release 1.3 SIGNOFF PASS (29 checks); releases 1.4, 1.5 and 1.6 SIGNOFF OPEN (29 passed, mutants open); the project's checks and the proofs passed on all four layouts
     - ``r39_release_16_signoff.rst``
   * - r40 release 1.6 timed at 1.000 ns
     - 688bc45
     - sign-off's slack and electrical checks of release 1.6's final DEF with the grade's constraints, and the timing study
     - -128.1 (sign-off)
     - -40,107
     - +5.5 (sign-off)
     - n/a
     - n/a
     - 952 failing endpoints, 94% of the TNS in the writer, lookup, context engine and page manager; 85.0% RVT, 10.8% LVT, 4.2% SLVT
     - ``r40_grade_study.rst``
   * - r41 first layouts of the 1 GHz grade (x0 to x3)
     - working trees of aba7f04 to cbef308
     - synthesis at 1.000 ns, four layouts, sign-off's slack on each, one full sign-off
     - +36.8, +24.2, +16.4 and +44.0 (sign-off)
     - 0
     - -0.06, +5.1, +0.8 and +8.8 (sign-off)
     - 0 (one M3 track over at density 0.60 with the second spare clusters)
     - router 0
     - 50,874 cells by synthesis; the full sign-off failed power, since the bench ran at 1.176 ns
     - ``r41_grade_layouts.rst``
   * - r42 full sign-off of the grade, and two more layouts (x4, x5)
     - cbef308 (x3), e2e35c8 (x5)
     - full sign-off of x3; slack of x4 and x5
     - +44.0, +16.4 and +31.2 (sign-off)
     - 0
     - +8.8, +10.5 and +10.5 (sign-off)
     - 0
     - router 0, drc passed (x3)
     - x3: SIGNOFF FAIL on port skew (51.4 ps against 50 ps) and the missing record row, 59.88 mW, IR 1.27%, mutants 27 of 30; x5: 1,714 hold buffers, 8.8% SLVT, skid registers 38.0 ps ahead
     - ``r42_grade_signoff.rst``
   * - r43 review of the grade's plan
     - f6c3ec3 (findings)
     - review of the plan with the path reports of runs r40 to r42 and timing of its own
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - five serious faults (S62 to S66) and five low ones
     - ``r43_grade_review.rst``
   * - r44 release sign-off, release 1.7
     - e2e35c8
     - ``make signoff`` with ``--record`` from a clean checkout, five configurations
     - +48.7, +47.8, +47.9, +47.9 and +31.2 (sign-off)
     - 0
     - +7.7, +7.7, +5.5, +5.5 and +10.5 (sign-off)
     - 0
     - drc passed
     - releases 1.3 and 1.7 SIGNOFF PASS; releases 1.4, 1.5 and 1.6 SIGNOFF OPEN (mutants open); the project's checks and the proofs passed on all five layouts; ``runs/signoff.csv`` gains ``fre_1ghz``; 60.07 mW, 64,659 cells placed
     - ``r44_release_17_signoff.rst``
   * - r45 release run of the run schedule, stopped
     - c2269f5
     - ``make signoff`` with ``--record`` from a clean checkout, stopped in the second configuration
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release 1.3 SIGNOFF PASS with the lock check not applied; ECO 1's and ECO 2's copies 27 of 30 mutants in runs of their own
     - ``r45_release_run_stopped.rst``
   * - r46 tile, first layout
     - bddca0c with the tile's flow in the working tree
     - global routing (first layout, x1, x2)
     - -113.0 (placement), +8.4 (clock tree)
     - -5,404 (placement)
     - +7.9 (clock tree)
     - 1, 31 and 1 gcell edges
     - n/a
     - the macro column across the descriptor side walls off M2 and M4; worst placed path 30 cells of writer logic
     - ``r46_tile_first_layout.rst``
   * - r47 tile, macros on the edges
     - 1b55e0a (release candidate)
     - detailed routing (x3 to x9), final (release candidate)
     - -97.5 (placement), +27.2 (final)
     - 0 (final)
     - +8.5 (final)
     - 1 (x3), 0 (x4 on)
     - 84 (x4), 0 (x8 and release candidate)
     - M6 unreserved as in the block; link table one site east; 65.4% utilization, 67 spare clusters
     - ``r47_tile_floorplan.rst``
   * - r48 tile, sign-off by parts
     - 1b55e0a, then 1afffb0 (bump plan)
     - sign-off checks by part on the release candidate (DEF 4d14a0f9)
     - +38.2 (sign-off)
     - 0
     - +8.0 (sign-off)
     - 0
     - drc passed
     - port skew 55.7 ps (limit 58.8); 54.12 mW; drop 5.24% with the block's bump rule, 0.85% and 0.78% with columns over the strap pairs; 2,470 hold buffers
     - ``r48_tile_signoff_parts.rst``
   * - r49 release sign-off, releases 1.4.2 to 1.6.1 and 1.8
     - 1afffb0
     - ``make signoff`` with ``--record`` from a clean checkout, six configurations
     - +48.7, +47.8, +47.9, +47.9, +31.2 and +38.2 (sign-off)
     - 0
     - +7.7, +7.7, +5.5, +5.5, +10.5 and +8.0 (sign-off)
     - 0
     - drc passed
     - SIGNOFF PASS for all six; the project's checks and the proofs passed on all six layouts; ``runs/signoff.csv`` gains ``fre_tile``; tile 54.12 mW, 60,877 cells placed, DEF 4d14a0f9
     - ``r49_release_18_signoff.rst``
   * - r50 memory derivative, first RTL and layouts
     - 9b7448c to e086f54
     - the derivative's RTL through the bench, its layouts to GDS, sign-off of two layouts (one with the copy rebuilt under it)
     - +43.4 (sign-off, first layout); +23.2 (flow, last layout)
     - 0
     - +6.9 (sign-off, first layout); +8.1 (flow, last layout)
     - 0
     - drc passed
     - first RTL lost rates (919 in, 874 out), a write queue of eight met them; spare reach, channel taps, rtl check of the queue, the frozen start and pins fixed; port skew 24.0 ps; 1,428 hold buffers at the port inputs in the last layout
     - ``r50_tile_sp_first_rtl_and_layout.rst``
   * - r51 release sign-off, release 1.9
     - 57257e3
     - ``make signoff`` with ``--record`` from a clean checkout, seven configurations
     - +48.7, +47.8, +47.9, +47.9, +31.2, +38.2 and +34.0 (sign-off)
     - 0
     - +7.7, +7.7, +5.5, +5.5, +10.5, +8.0 and +5.4 (sign-off)
     - 0
     - drc passed
     - SIGNOFF PASS for all seven; the six earlier final DEFs unchanged, the derivative's 105ab848; ``runs/signoff.csv`` gains ``fre_tile_sp``; derivative 56.71 mW, port skew 32.2 ps, 67,002 cells placed
     - ``r51_release_19_signoff.rst``
   * - r52 release 1.9.1, five faults mended, and sign-off of all seven
     - 23e1e61 (releases 1.3 to 1.8), d4d5749 to b074ea4 (derivative)
     - the mends through the bench, five layouts of the derivative to GDS, ``make signoff-releases`` and ``make signoff-tile-sp`` with ``--record`` from clean checkouts
     - +48.7, +47.8, +47.9, +47.9, +31.2, +38.2 and +76.0 (sign-off)
     - 0
     - +7.7, +7.7, +5.5, +5.5, +10.5, +8.0 and +8.1 (sign-off)
     - 0
     - drc passed
     - SIGNOFF PASS for all seven; the six earlier final DEFs unchanged, release 1.9.1's b5ce1a5d; derivative 56.74 mW, port skew 31.4 ps, 67,815 cells placed, 1,000 words in random order, 669 out and 950 in at worst in ``link_worst``
     - ``r52_release_191_signoff.rst``
   * - r53 interface bounds: timeout, lag of a check, words out in random order
     - b074ea4 (RTL of release 1.9.1) and e49610e (release 1.3)
     - bench runs with probes outside the bench, no layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 55,620 and 74,289 fragments probed, largest lag less the counted cycles 25 and 29 against the derived 230; ``random_order`` 998 words out at the lowest
     - ``r53_interface_bounds.rst``
