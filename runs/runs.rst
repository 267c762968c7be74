Runs
====

Each row is a run of the flow on the full RTL at ss with 5% OCV, ideal clocks unless a tree is named, and
placement or global-route parasitics. Area counts cells, taps and SRAMs. Figures rest on the SRAM's typical view.

.. list-table::
   :header-rows: 1
   :widths: 24 16 9 10 8 9 7 17

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area (um2)
   * - first placement (``first_placement``)
     - detailed placement
     - -2.55
     - -573.1
     - not run
     - not run
     - not run
     - 3,578,372 (53%)
   * - same, stock trial tree
     - trial clock tree
     - -6.90
     - -2,254.3
     - -1.33
     - not run
     - not run
     -
   * - divider run (RTL 0639a44, flow fa3471c less the register move)
     - detailed placement
     - -0.69
     - -7.89
     - not run
     - not run
     - not run
     - 3.6 mm2 cells and SRAMs (about 53%)
   * - same, stock trial tree
     - trial clock tree
     - -6.84
     - -1,797.6
     - -1.33
     - not run
     - not run
     -
   * - same, trial global route
     - global route, not finished
     -
     -
     -
     - overflow, still in extra iterations
     - not run
     -
   * - port registers beside pins (RTL 0639a44, flow fa3471c)
     - detailed placement
     - -1.59
     - -17.63
     - not run
     - not run
     - not run
     - as above
   * - same, designed clock tree (``flow/cts.tcl``, first run)
     - clock tree, column floorplan
     - -2.90
     - -758.4
     - +0.217 (ss), +0.026 (ff)
     - not run
     - not run
     - 3,746,905 (55.5%)
   * - column floorplan, trial global route (RTL 0639a44, flow fa3471c)
     - global route, three rounds
     -
     -
     -
     - 57,918
     - not run
     -
   * - rows, fp2 (lane RTL in progress, flow 46b2b44 less the raw SRAM move)
     - global route, three rounds
     -
     -
     -
     - 8,998
     - not run
     -
   * - rows, fp3 (raw SRAM in the south row, residual unit padded)
     - detailed placement; global route, three rounds
     - -0.66
     - -37.50
     - not run
     - 8,302
     - not run
     -
   * - rows, fp4 (density 0.4, routability-driven)
     - detailed placement; global route, three rounds
     - -0.79
     - -67.04
     - not run
     - 1,434
     - not run
     -
   * - rows, fp5 (flow 46b2b44)
     - detailed placement; global route, three rounds
     - -0.91
     - -35.78
     - not run
     - 2,930
     - not run
     -
   * - rows, fp6 (RTL b35b479, flow b872a9c)
     - detailed placement; full global route of the placed database
     - -0.56
     - -5.34
     - not run
     - 1,808 after three rounds; 0 after 33
     - not run
     - 46.7% starting utilization
   * - fp6, stock clock tree with repair (``flow/cts_stock.tcl``, flow b872a9c)
     - clock tree
     - -4.84
     - -2,739.3
     - +0.03 (ss and ff)
     - not run
     - not run
     - 1,165 hold buffers
   * - same, global route (flow 7382408, clock nets on met3 and met4)
     - global route, failed
     -
     -
     -
     - 204 after 50 rounds (met3 186)
     - not run
     -
   * - same database, clock nets also on met2 (trial)
     - global route
     -
     -
     -
     - 0 after 50 rounds, 13.96 m
     - not run
     -
   * - fp6, designed clock tree (flow 263f3a1)
     - clock tree
     - -1.05
     - -15.9
     - +0.307 (ss), +0.030 (ff)
     - not run
     - not run
     - 197 hold buffers
   * - fp6, designed clock tree, global route (flow 263f3a1)
     - global route, first pass and 49 rounds
     -
     -
     -
     - 0
     - not run
     -
   * - r1 first attempt, clean checkout (RTL b35b479, flow 95454ac), repair under incremental global route
     - global route, stopped
     -
     -
     -
     - 0 after 49 rounds, then the incremental route did not end
     - not run
     -
   * - r1 (flow d8131a3, final views e0cc0f0), routing.rst
     - sign-off, extracted layout
     - -5.418
     - -1,278
     - -0.373 (ss), -0.302 (ff)
     - 0
     - 10 (npc.2)
     - 1,764,700 cells
   * - study on r1's tree: repair on global-route parasitics, second global route (routing.rst)
     - global route
     - -2.46
     - -402.9
     - -0.82
     - 160 after 50 rounds
     - not run
     -
   * - r1's scan_stitch.odb with SRAM pin buffers (flow 7be466e), sram_nets.rst
     - detailed placement
     - -1.23
     - -59.38
     - not run
     - not run
     - not run
     - 190,867 cells
   * - r1's cts.odb, repair on global-route parasitics with locked legalization and diodes (flow 6ef05ec), global_route_repair.rst
     - global route
     - -2.195
     - -446.0
     - +0.240 (ss), -0.105 (ff)
     - 0
     - not run
     - 16,720 diodes
   * - ct2: cloned-gate tree on r1's placement (flow 3bfa6ad), clock_plan.rst
     - clock tree
     - -0.803
     -
     - +0.288 (ss), +0.038 (ff)
     - not run
     - not run
     - 1,186 clock cells, 321 gates
   * - same, global route (clock nets on met3 and met4)
     - global route
     -
     -
     - -0.30 (ss), -0.26 (ff) after repair
     - 0
     - not run
     -
   * - ECO on r1's final.odb with sign-off's parasitics, 60 ps and 1.0 ns (flow 7072a98), eco_r1.rst
     - ECO repair and detailed route, stopped in the second antenna round
     - -2.378
     - -582.5
     - +0.246 (ss), +0.042 (tt), +0.015 (ff)
     - not run
     - 0 router violations
     - 928 instances touched (0.45%)
   * - r2 (RTL ff89c58, flow 3bfa6ad), r2.rst
     - clock tree
     - -0.691
     - -7.386
     - +0.155 (ss), +0.035 (ff)
     - not run
     - not run
     - 1,822,094 cells
   * - same, global route
     - global route, stopped
     -
     -
     -
     - 80 after 50 rounds, at the SRAM pin edges
     - not run
     -
   * - same, global route allowed to end with that congestion (clone only), before repair
     - global route
     - -3.433
     - -370.7
     - -0.758 (ss), -0.273 (ff)
     - 80
     - not run
     -
   * - r1's ECO to the end of its route, then sign-off at the ECO's bars (flow 8e626b2), eco_r1.rst
     - ECO sign-off
     - -5.016
     - -1,178
     - -0.367 (ss), -0.371 (tt), -0.263 (ff)
     - not run
     - hvtp, nwell, npc, psdm and m3.6 markers at four flipped cells and two open trunk nets (both stage faults, fixed)
     - 2,833 instances touched (1.38%)
   * - r3 (r2's placement, tree b2c0432, flow 1c1d533), r3.rst
     - clock tree
     - -0.329
     - -3.820
     - +0.284 (ss), +0.039 (ff)
     - not run
     - not run
     - 1,855,009 cells
   * - same, global route trials with four clock layer settings (3 threads each)
     - first global route
     -
     -
     -
     - 59, 65, 55 and 8 after 50 rounds (8 with the clock on met1 to met4)
     - not run
     -
   * - same, clock on met1 to met4, 100 rounds (flow 1c1d533)
     - global route, stopped
     -
     -
     -
     - 5, all at SRAM edges
     - not run
     -
   * - same, 50 rounds, overflow within 80 um of an SRAM accepted (flow 8e626b2)
     - global route
     - -1.667
     - -76.0
     - +0.398 (ss), +0.043 (ff)
     - 10 first route, 98 after the incremental route
     - not run
     - 12,758 diodes, 12 antenna nets left
   * - r4 (RTL 3bcf84e, flow 8e626b2, 4 threads), r3.rst
     - clock tree
     - -0.153
     - -0.587
     - +0.288 (ss), +0.041 (ff)
     - not run
     - not run
     -
   * - same, global route
     - global route, stopped
     -
     -
     -
     - 115, 42 gcells away from the SRAMs
     - not run
     -
   * - r3's tree, trunk and H-tree arms held to met3 and met4, other clock nets routed as signals (3 threads)
     - first global route, before repair
     - -2.014
     - -385.5
     - +0.247 (ss), +0.016 (ff)
     - 54, all within 80 um of an SRAM
     - not run
     -
   * - r3 detailed route (flow 8e626b2), sign-off's extraction and timing groups, r3.rst
     - detailed route, extracted
     - -1.938
     - -95.7
     - met in func at every corner; removal in shift -0.721 (ss)
     - 10 at global route, around the SRAMs
     - 0 router violations, 0 antenna nets
     - clock insertion 5.757 ns, skew 1.565 ns
   * - r3 post-route stage (flow 8e626b2 with c24e730 and fb5dce0), sign-off's extraction and timing groups
     - post-route, extracted
     - -1.038
     - -70.6
     - met in func at every corner; removal in shift -0.721 (ss)
     -
     - route clean, 0 antenna nets
     - clock insertion 5.748 ns, skew 1.545 ns
   * - r4's tree, arms on met3 and met4, 45% of met1 kept back (3 threads), r5.rst
     - first global route, stopped
     -
     -
     -
     - not cleared after 50 rounds, stopped after 42 min
     - not run
     -
   * - same, 35% of met1 kept back (3 threads), r5.rst
     - first global route
     -
     -
     -
     - 0 after 19 rounds (5 min 17 s)
     - not run
     -
   * - r5 (RTL 3bcf84e, flow 5c0115f, 8 threads), r5.rst
     - clock tree
     - -0.125
     - -1.175
     - +0.279 (ss), +0.041 (ff)
     - not run
     - not run
     -
   * - same, global route before repair
     - first global route
     - -1.441
     - -149.1
     - +0.189 (ss), -0.011 (ff)
     - 0 after 50 rounds allowed (5 min 51 s)
     - not run
     -
   * - same, global route after repair and diodes
     - global route
     - -0.793
     - -26.0
     - +0.309 (ss), +0.042 (ff)
     - 0 after the incremental route
     - not run
     - 11 antenna nets left after five diode rounds
   * - r5 detailed route with fill, sign-off's extraction and timing groups (10 threads), r5.rst
     - detailed route, extracted
     - -0.911
     - -47.3
     - met in func at every corner; removal in shift -0.652 (ss)
     - 0
     - 0 router violations, 0 antenna nets, LVS passes
     - clock insertion 3.674 ns, skew 0.636 ns
   * - r5 post-route stage (10 threads), r5.rst
     - post-route, stopped
     - -0.346 (own extraction, before the route)
     - -11.6
     - shift removal repaired, +0.319 (ss)
     -
     - 1,300 router violations for 60 iterations
     -
   * - r6 (RTL 3bcf84e, flow 89a5a14: extracted layer RC, two repair rounds; 2 threads), r5.rst
     - global route
     - -1.221
     - -124.2 (before diodes)
     - +0.318 (ss), +0.047 (ff)
     - 0
     - not run
     - tree stage 3.838 ns insertion, 0.629 ns skew on the new clock estimate
   * - r7 (RTL and synthesis c05c527, flow c2185ef, post-route 9641a68; make signoff, 8 threads), r7.rst
     - clock tree
     - -0.087
     - -0.263
     - +0.272 (ss), +0.044 (ff)
     - not run
     - not run
     - 3.832 ns insertion, 0.601 ns skew
   * - same, global route after two repair rounds
     - global route
     - -0.376
     - -4.59
     - +0.434 (ss), +0.066 (ff)
     - 0
     - not run
     - 52 slew and capacitance pins after diodes
   * - same, post-route stage (own extraction)
     - post-route
     - -0.038 before, +0.020 after repair
     - -0.157 before
     - shift removal -0.718 to +0.400 (ss)
     - 0
     - 0 router violations, 1 antenna net
     - 0 transition and 1 capacitance violator after repair
   * - same, sign-off on final.odb (-j 6), r7.rst
     - final, extracted
     - -0.111
     - -1.354
     - met in both modes at every corner
     - 0
     - routing and LVS pass; 1 antenna net
     - clock insertion 3.879 ns, skew 0.843 ns
   * - r8 (a2301cc: paired clock tree; from r7's detailed placement, 4 threads), r7.rst
     - global route after two repair rounds
     - -0.513
     - -9.53
     - +0.336 (ss), +0.046 (ff)
     - 0
     - not run
     - tree stage 3.510 ns, 0.551 ns skew; global route 3.678 ns, 0.732 ns
   * - r8 detailed route (8 threads), post-route stage's extraction
     - detailed route, extracted
     -
     -
     -
     - 0
     - 0 router violations, 1 antenna net
     - clock insertion 3.746 ns, skew 0.773 ns
   * - r9 (ec794a4: result registers at their pins, paired tree; 8 threads), r7.rst
     - global route after two repair rounds
     - -0.679
     - -16.4
     - +0.420 (ss), +0.039 (ff)
     - 0
     - not run
     - tree stage 3.471 ns, 0.556 ns skew
   * - rel1 (ff8555e, resumed at 6cb2e71 after a crash in detailed routing; 12 threads), rel1.rst
     - global route after two repair rounds
     - -0.679
     - -16.4
     - +0.420 (ss), +0.039 (ff)
     - 0
     - not run
     - tree stage 3.471 ns, 0.556 ns skew (r9's figures exactly)
   * - same, post-route stage, own extraction
     - detailed route, extracted
     - -0.035 before, +0.093 after repair
     -
     - +0.376 (ss), +0.031 (ff)
     - 0
     - 0 router violations, 0 antenna nets
     - 34 cells added, 6 resized
   * - same, sign-off on final.odb (-j 6), rel1.rst
     - final, extracted
     - -0.013
     - -0.013
     - met in both modes at every corner (+5.7 ps)
     - 0
     - routing and LVS pass; 1 npc.2 marker
     - clock insertion 3.527 ns, skew 0.641 ns; 45 pins of one net at 1.628 ns
   * - same, ECO (8 threads), rel1.rst
     - ECO layout
     - -0.005 (own extraction)
     -
     - +0.370 (ss), +0.105 (tt), +0.017 (ff) with 60 ps
     -
     - 0 router violations, 0 antenna nets
     - 182 of 210,001 instances touched (0.09%), 9 hold buffers (90.1 um2)
   * - same, ECO sign-off on eco.odb (-j 10, run alone), rel1.rst
     - ECO layout, extracted
     - -0.517
     - -4.273
     - met at every corner in both modes with 60 ps
     -
     - routing and LVS pass; 1 npc.2 marker
     - 64 pins over 1.0 ns at ss; 188 cells touched (sign-off's count)
   * - rel2 (a8528d5, stopped in global route; resumed at 88a1ecf, post-route at 133fb37; 12 threads), rel2.rst
     - global route after two repair rounds
     - -0.564
     - -14.9
     - +0.329 (ss), +0.038 (ff)
     - 7 and 8 after the repair rounds' incremental routes
     - not run
     - tree stage 3.471 ns, 0.556 ns skew (rel1's figures)
   * - same, post-route stage with its settle step, own extraction
     - detailed route, extracted
     - +0.039 before, +0.081 at the settle step
     -
     - +0.288 (ss), +0.018 (ff) before the settle step's 3 hold buffers
     - 0
     - 0 router violations, 0 antenna nets
     - 10 slew pins (one net) left by the settle step
   * - same, sign-off on final.odb (-j 6), rel2.rst
     - final, extracted
     - +0.077
     - 0
     - met in both modes at every corner (+0.029)
     - 0
     - DRC, routing, LVS and antennas pass
     - clock insertion 3.541 ns, skew 0.666 ns; 10 pins of one net at 1.524 ns; 2 SRAM outputs over 27.56 fF
   * - same, ECO outside make at 28911fc (8 threads; settle margin 20%), rel2.rst
     - ECO layout, sign-off's timing checks only (-j 12)
     - +0.006
     -
     - -0.009 at ff with 60 ps (4 endpoints)
     -
     - 0 router violations, antennas pass
     - 243 pins over 1.0 ns at ss (worst 6.08 ns); 1,042 of 210,466 touched (0.50%), longest move 9.62 um
   * - rel3 (c2c3bbc, release run, uninterrupted; 12 threads, ECO 8), rel3.rst
     - global route after two repair rounds
     - -0.564
     - -14.9
     - +0.329 (ss), +0.038 (ff)
     - small overflows of the repair rounds' incremental routes, cleared in detail
     - not run
     - tree stage 3.471 ns, 0.556 ns skew (as rel2)
   * - same, sign-off on final.odb (-j 6 --record), rel3.rst
     - final, extracted
     - +0.077
     - 0
     - met in both modes at every corner (+0.029)
     - 0
     - DRC, routing, LVS and antennas pass; SIGNOFF OPEN (27 of 28)
     - transitions met; 2 SRAM outputs over 27.56 fF; clock insertion 3.540 ns, skew 0.654 ns
   * - same, ECO in make signoff (8 threads, settle at 10%), sign-off on eco.odb (-j 12 --record), rel3.rst
     - ECO layout, extracted
     - +0.066
     -
     - met with 60 ps (+0.012)
     -
     - DRC, routing, LVS pass; 2 antenna nets on met3; SIGNOFF FAIL
     - 9 pins over 1.0 ns at ss (1.064 ns, one net); 435 of 210,468 touched (0.21%), longest move 7.78 um
   * - clock trial on rel3's placement (67ab1c0's trunk, 3 threads), rel3.rst
     - tree stage and global route
     - -0.848 after global route
     -
     -
     - 0
     - not run
     - tree stage 3.370 ns; global-route database 3.435 ns, skew 0.827 ns (placement parasitics); not adopted
   * - settle trial on rel1's postroute.odb (88a1ecf's scripts, 3 threads), settle.rst
     - post-route settle round, routed again
     - -0.005 (own extraction), -0.013 at sign-off (timing checks only)
     -
     - +0.029 (ff, own), +0.019 at sign-off
     -
     - 0 router violations, 0 antenna nets
     - net15606 repeated; electrical passes at sign-off
   * - settle trial on rel1's eco.odb (88a1ecf's scripts, 3 threads), settle.rst
     - ECO settle round, routed again
     - -0.008 at sign-off (timing checks only)
     -
     - met with 60 ps (+0.009)
     -
     - 0 router violations, 0 antenna nets
     - 12 pins over 1.0 ns at ss (worst 1.071 ns); 388 of 210,001 touched (0.18%), longest move 8.70 um
   * - detour trial 1 on rel2's postroute.odb (SRAM outputs routed again in their pins' box, 4 threads), detours.rst
     - detailed route of the two nets, extracted at ss
     -
     -
     -
     -
     - 0 router violations, 0 antenna nets
     - tmpl_read_data[89] 456 to 23 um, [64] 355 to 21 um; neither SRAM pin over its limit
   * - detour trial 2: rel2's ECO from eco_shift.odb, detour guides and two settle rounds (4 threads), detours.rst
     - ECO layout, sign-off's timing checks only (-j 6)
     - +0.074
     -
     - met with 60 ps (+0.012)
     -
     - 0 router violations
     - 7 pins over 1.0 ns at ss (worst 1.051 ns); 424 of 210,466 touched (0.20%), longest move 7.78 um
   * - ECO on r3's post-route database (flow 77fa95d, 3 threads), eco_r3.rst
     - ECO layout, sign-off stopped for memory
     - -0.779 (report)
     -
     - +0.272 (ss), +0.047 (tt), +0.009 (ff) with 60 ps
     -
     - 0 router violations, LVS passes
     - 316 of 209,102 instances touched (0.15%)
   * - trial t5: rel3's ECO from eco_shift.odb with repeaters on the nets of restored cells (8990025, 3 threads), restored_nets.rst
     - ECO layout, sign-off's timing, electrical and antenna checks only (-j 3 and -j 2)
     - +0.069
     -
     - met with 60 ps (+0.013)
     -
     - 0 router violations; sign-off's antenna check passes
     - no pin over 1.0 ns, no capacitance miss; 399 of 210,468 touched (0.19%), longest move 7.78 um
   * - clock probes on rel3's tree: sign-off's extraction of the trunk and a global route with met5 open to the clock (2 threads), clock_layers.rst
     - global route, timed on its parasitics
     - -1.389 before repair (met4 to met5) against -1.877
     -
     -
     - 0
     -
     - latest clock pin 3.198 ns with the clock on met4 and met5 against 3.487 ns; not adopted, the requirements keep signals on met1 to met4
   * - rel4 (27ada5d, release run, uninterrupted; 12 threads, ECO 8), rel4.rst
     - global route after two repair rounds
     - -0.564
     - -14.9
     - +0.329 (ss), +0.038 (ff)
     - small overflows of the repair rounds' incremental routes, cleared in detail
     - not run
     - tree stage 3.471 ns, 0.556 ns skew (as rel3)
   * - same, sign-off on final.odb (-j 6 --record), rel4.rst
     - final, extracted
     - +0.077
     - 0
     - met in both modes at every corner (+0.029)
     - 0
     - DRC, routing, LVS and antennas pass; SIGNOFF FAIL on the stale electrical row only (27 of 28 pass)
     - no transition or capacitance miss; clock insertion 3.540 ns, skew 0.654 ns
   * - same, ECO in make signoff (8 threads, two settle rounds), sign-off on eco.odb (-j 12 --record), rel4.rst
     - ECO layout, extracted
     - +0.050
     -
     - met with 60 ps (+0.013)
     -
     - DRC, routing, LVS and antennas pass; SIGNOFF FAIL on the stale antenna row, electrical open
     - 7 pins over 1.0 ns at ss (1.067 ns, one net); 383 of 210,468 touched (0.18%), longest move 7.78 um
   * - same base, sign-off again on main's open items (4c12ed0's files, -j 14, after make signoff), rel4.rst
     - final, extracted
     - +0.077
     - 0
     - met in both modes at every corner (+0.029)
     - 0
     - SIGNOFF PASS (29 checks pass)
     - clock insertion 3.540 ns (project's own check, not sign-off's)
   * - tree-stage probes on rel4's placement: H-tree cells, twins, trunk drivers, last-level cuts (scratch copy of 2054d3f, 3 threads), clock_layers.rst
     - clock tree, placement parasitics
     -
     -
     -
     -
     -
     - none gains 40 ps with margin on an extraction-like clock RC (main's tree 3.565 ns there; best 3.525 ns); not adopted
   * - width probe on rel4's final.odb: sign-off's ss SPEF with the trunk rule's nets at drawn width (2 threads), clock_layers.rst
     - final, extracted and edited
     -
     -
     -
     -
     -
     - 3.315 ns with resistance alone, 3.482 to 3.666 ns with the extra width's capacitance; the extraction as it is stays the figure
   * - rel5 (2054d3f, release run, uninterrupted; 12 threads, ECO 8), rel5.rst
     - final, extracted (the base is rel4's layout bit for bit)
     - +0.077
     - 0
     - met in both modes at every corner (+0.029)
     - 0
     - DRC, routing, LVS and antennas pass; SIGNOFF PASS (28 checks) within make signoff
     - no transition or capacitance miss; clock insertion 3.540 ns, skew 0.654 ns (project's own check)
   * - same, ECO in make signoff (8 threads, two settle rounds), sign-off on eco.odb (-j 12 --record), rel5.rst
     - ECO layout, extracted
     - +0.061
     -
     - met with 60 ps (+0.013)
     -
     - DRC, routing, LVS and antennas pass; SIGNOFF PASS (29 checks) within make signoff
     - no pin over 1.0 ns, no capacitance miss; 391 of 210,468 touched (0.19%), longest move 7.78 um
   * - signoff run --release on rel4's base layout with 2054d3f's configuration (-j 3, beside rel5), rel5.rst
     - final, extracted
     - +0.077
     - 0
     - met (+0.029)
     - 0
     - SIGNOFF PASS with the release bars (30 checks, lock and record among them)
     - inputs equal rel5's base by checksum (GDS apart from its header dates)
   * - rel6 (f80b014, capture and ring-node mends; 12 threads), rel6.rst
     - tree stage
     - -0.054
     - -0.109
     - ss +0.282, ff +0.042
     - not run
     - not run
     - clock insertion 3.576 ns, skew 0.694 ns (placement parasitics)
   * - same
     - global route, two repair rounds
     - -0.994
     - -15.620
     - ss +0.273, ff -0.058
     - 0 (1 left by the last repair round)
     - not run
     - 110 slew and capacitance pins
   * - same, post-route repair on the kit's extraction of droute.odb (the detailed route ended with no router or antenna violation)
     - post-route repair (before its route)
     - -0.517 before, +0.021 after (changed nets on placement estimates)
     - -2.833 before, 0 after
     - ss +0.290, ff +0.030
     - 
     - 0 router violations after the detailed route
     - 88 slew and 5 capacitance pins before repair, none after
   * - same, post-route stage with two settle rounds (retry of 5ddb6fd), fill and GDS
     - final (not signed off)
     - -0.102 on the second round's extraction, +0.024 after its repair (estimates)
     - -0.267 before the second round's repair
     - ss +0.362, ff +0.034
     -
     - no router violation
     - no slew or capacitance pin on the settle rounds' extraction
   * - same, make signoff: signoff run -j 7 --record on that final.odb
     - final, sign-off's extraction
     - -0.091 (2 endpoints, lane 3 point_weight[2] to sum_g[36])
     - -0.110
     - met (+0.030)
     - 
     - DRC, routing, LVS and antennas pass; SIGNOFF FAIL on slack alone (27 passed)
     - the flow's extraction of the same database read -0.080 without cut resistances, -0.091 with them
   * - same, post-route stage at 2d78c48 (cut resistances, up to four settle rounds), fill and GDS
     - final, sign-off's ss parasitics read by OpenSTA (sign-off stopped before its timing)
     - -0.103 (1 endpoint, the same lane 3 path)
     - -0.103
     - 
     - 
     - settle rounds read -0.524, -0.104, -0.097 and -0.061 before their repairs
     - route of round 4's one resize untimed
   * - same, post-route stage at c669d6e (register outputs buffered), fill and GDS
     - final, the flow's extraction with cut resistances
     - +0.038
     - 0
     - ss +0.302
     - 
     - see the next row
     - settle rounds read -0.457, -0.628, -0.059 and -0.011 before their repairs; no slew or capacitance pin
   * - same, signoff run -j 7 --record on that final.odb, then make checks
     - final, sign-off's extraction
     - +0.038
     - 0
     - met (+0.032)
     - 
     - SIGNOFF PASS (28 checks); DRC, routing, LVS and antennas pass
     - clock check fails: insertion 3.816 ns, skew 0.923 ns (droute.odb already 3.847 and 0.978 ns); other own checks pass
   * - same, ECO stages on the third base (8 threads; the route and settle step run again from its start), eco.gds
     - ECO, the flow's extraction with cut resistances
     - +0.003 (third settle round, no change needed)
     - 0
     - ff +0.021 with 60 ps
     -
     - check_eco passes: 371 of 210,645 instances (0.18%), 4 hold buffers, longest move 9.62 um
     - settle rounds read -0.081, -0.066 and +0.003 before their repairs
   * - same, signoff run -j 12 --record signoff/toa_engine_eco.toml (the ECO's own limits file), make checks-eco
     - ECO, sign-off's extraction
     - +0.003
     - 0
     - met (+0.021 with 60 ps)
     -
     - SIGNOFF PASS (29 checks); DRC, routing, LVS and antennas pass; worst transition 0.101 ns against 1.0 ns
     - clock check fails as on the base: insertion 3.815 ns, skew 0.924 ns; check_eco passes
   * - tree trials on rel6's placement, e9b2230's scripts in their final form: nodes kept out of the strips at the
       core edge, and a second delay cell for heads still early (runs/rel6.rst)
     - clock tree, then the global route stage's first route (``make clock-route-trial``)
     - -0.054 at the tree stage
     - -0.109
     - ss +0.282, ff +0.042
     - 0
     -
     - clk at ss: 3.576 ns and skew 0.576 ns on placement parasitics, 3.650 ns and 0.676 ns on the global route
       (rel6's tree: 3.687 and 0.835 ns there)
   * - rel7 (e9b2230; 12 threads): rel6's placement, tree and route again for both revisions, rel7.rst
     - global route with two repair rounds, then the detailed route (3,956 s, no router violation)
     - -1.458 (lane 3's normalizing shift; -0.597 after the second repair round, before the antenna diodes)
     - -15.995
     - ss +0.384, ff -0.012
     - 0 after the first route; 8 and 10 after the repair rounds, left to the detailed router
     -
     - tree stage equal to the trial's: 3.576 ns, skew 0.576 ns; clock check on the detailed route with the flow's
       extraction: insertion 3.573 ns, skew 0.627 ns (rel6: 3.847 and 0.978 ns); setup there -0.837 ns
   * - same, post-route stage with four settle rounds (round 4 run again by hand at 7de3a2f, which counts swapped
       pins as a change), fill and GDS
     - final, the flow's extraction with cut resistances
     - -0.053 before round 4's pin swaps, +0.050 after them (estimates)
     - 
     - ss +0.386
     - 
     - no router violation
     - settle rounds read -0.483, -0.436, -0.079 and -0.053 ns before their repairs; route of round 4's swaps untimed
   * - same, make signoff: signoff run -j 7 --record on that final.odb, then make checks
     - final, sign-off's extraction
     - +0.003 (lane 3 point_weight[1] to sum_y_s_square[47])
     - 0
     - met (+0.039 at ff)
     - 
     - SIGNOFF PASS (28 checks); DRC, routing, LVS and antennas pass
     - clock check: insertion 3.577 ns, skew 0.628 ns, so skew met and insertion missed; other own checks pass
   * - same, ECO stages at 7de3a2f beside the base's sign-off (8 threads, four settle rounds), then signoff run -j 12
       --record signoff/toa_engine_eco.toml and make checks-eco
     - ECO, sign-off's extraction
     - -0.006 (1 endpoint, lane 3 point_weight[2] to sum_y_s_square[47])
     - -0.006
     - met (+0.020 at ff with 60 ps)
     - 
     - SIGNOFF FAIL on slack alone (28 passed); DRC, routing, LVS and antennas pass
     - settle rounds read -0.059, -0.070, -0.006 and -0.061 ns before their repairs; check_eco passes (309 of
       210,931, 0.15%); clock check 3.580 ns, skew 0.631 ns; cause: a transition resize rerouted net5610
   * - same base, ECO stages at 4073ba1 alone (12 threads, four settle rounds), then signoff run -j 12 --record
       signoff/toa_engine_eco.toml and make checks-eco
     - ECO, sign-off's extraction
     - -0.056 (1 endpoint, lane 3 point_weight[1] to sum_y_s_square[47])
     - -0.056
     - met (+0.020 at ff with 60 ps)
     - 
     - SIGNOFF FAIL on slack alone (28 passed); DRC, routing, LVS and antennas pass
     - settle rounds read -0.002, -0.020, -0.055 and -0.000 ns before their repairs; check_eco passes (304 of
       210,931, 0.14%); clock check 3.577 ns, skew 0.628 ns; cause: a settle pin swap rerouted _05410_
   * - same base, ECO stages at 1c466f8 (settle setup repair without pin swaps, long near-critical nets' cells
       dont_touch; 12 threads), stopped in settle round 2
     - ECO, the flow's extraction with cut resistances
     - -0.321 before round 2's repair (round 1: -0.002 before, +0.036 after on estimates)
     - -1.440
     - ss +0.364
     -
     - not signed off
     - 15 pins over the 1.0 ns transition limit on round 2's extraction; the restraint was reverted (c844ce9)
   * - rel8 (6baaae2; 12 threads): clean rebuild of rel7's base from an empty build folder, rel8.rst
     - global route with two repair rounds (7,206 s), then the detailed route
     - -1.458 (as rel7)
     - -15.995
     - ss +0.384, ff -0.012
     - as rel7
     -
     - every figure printed up to the global route repeats rel7's: tree 3.576 ns, skew 0.576 ns, setup -0.054 ns
   * - same, detailed route (8,916 s) and the post-route stage's repair step; stage still running at the end of the
       session
     - post-route repair, the flow's extraction with cut resistances
     - -0.837 on the detailed route, +0.070 after repair on estimates (as rel7)
     - -3.386 on the detailed route
     - ff +0.020 (as rel7)
     -
     - no router violation
     - 125 transition and 11 capacitance pins on the detailed route, as rel7; no final layout from rel8 yet
   * - settle round on a copy of rel8's droute.odb, scratch script, placement against global-route estimates
     - one settle round's repairs
     - +0.002 on placement estimates (87 nets changed)
     -
     -
     -
     -
     - global-route source: SIGFPE in the detailed placer without its grid; with check_placement first,
       repair_design stopped with RSZ-0074 (a two-pin net whose route reached one pin)
