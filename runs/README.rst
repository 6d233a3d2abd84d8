Runs
====

Each run that decided something has a record here. Figures are at the slow
corner with ideal clocks until a clock tree exists.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - E
     - synthesis, four and five engines
     - 
     - 
     - 
     - 
     - 
     - 
     - engine_count.rst
   * - P1
     - timing-driven global placement, stopped
     - not reached
     - 
     - 
     - 
     - 
     - 
     - p2_placement.rst
   * - P2
     - repair after global placement
     - -1.70
     - -632
     - not measured
     - not routed
     - not routed
     - 
     - p2_placement.rst
   * - P3
     - detailed placement
     - -0.09
     - -0.47
     - +0.15
     - not routed
     - not routed
     - 2,989,357 (cells and macros)
     - p3_placement.rst
   * - C1
     - clock tree, stock, SRAMs on their own tree
     - -0.11
     - 
     - +0.05
     - 
     - 
     - 
     - c1_clock_tree.rst
   * - C2
     - clock tree, SRAMs on the register tree
     - -0.11
     - -0.81
     - +0.05
     - 
     - 
     - 
     - c1_clock_tree.rst
   * - G1
     - global route of C1
     - -6.80
     - -1,400
     - 0.00
     - 1 gcell edge
     - not routed
     - 
     - c1_clock_tree.rst
   * - S1
     - scan stitching, repair, detailed placement
     - -0.12
     - -0.37
     - +0.17
     - not routed
     - not routed
     - 
     - s1_scan.rst
   * - G2
     - global route of S1 with the C2 clock stage
     - -7.94
     - -1,157
     - -0.06
     - 0
     - not routed
     - 
     - g2_global_route.rst
   * - DR1
     - detailed route of G2
     - +1.24 (OpenROAD with the platform rules, not confirmed, see G4)
     - 0.00
     - -0.02
     - 0
     - 0 router violations
     - 
     - dr1_detailed_route.rst
   * - C3
     - scripted clock trunk, repair
     - +0.01
     - 0.00
     - +0.05
     - 
     - 
     - 
     - c3_clock_trunk.rst
   * - G3
     - global and detailed route of C3
     - -6.59 (sign-off)
     - -1,579
     - -4.07 (shift)
     - 0
     - 0 router violations
     - 
     - g3_global_route.rst
   * - G4
     - global route of C3, reservations and density
     - -2.87 (estimate)
     - -376
     - +0.03
     - 0
     - not routed
     - 
     - g4_routing_reservation.rst
   * - C4
     - clock leaves before regions, repair
     - 0.00
     - 0.00
     - +0.05
     - 
     - 
     - 
     - c3_clock_trunk.rst
   * - F1
     - route of C4, fill, GDS, full sign-off (no ECO)
     - -1.63 (sign-off)
     - -169
     - -2.40 (shift, ss)
     - 0
     - 0 router violations
     - 696,464 (cells, no fill)
     - f1_first_signoff.rst
   * - DR2
     - F1's estimate against its extraction
     - -0.62 (estimate), -1.63 (sign-off)
     - -2.71, -169
     - 
     - 
     - 
     - 
     - dr2_estimate_gap.rst
   * - B1
     - whole flow with the engines' registers apart, ECO, clean-up, GDS, full sign-off
     - -0.0086 (sign-off)
     - -0.0086
     - -0.33 (shift, ss)
     - 0
     - 0 router violations, DRC and LVS pass
     - 708,581 (cells, no fill)
     - b1_full_flow.rst
   * - B2
     - ECO stages that route until clean, antenna buffers, GDS, full sign-off
     - -0.049 (sign-off)
     - -0.049
     - +0.051 (shift, ff)
     - 0
     - 0 router violations, DRC and LVS pass
     - 708,516 (cells, no fill)
     - b2_eco_closure.rst
   * - B3
     - ECO with slew, capacitance and setup margins; stopped after the functional ECO
     - -0.296 (ECO's extraction)
     - 
     - +0.052 (func, ss)
     - 0
     - 0 router violations
     - 
     - b3_eco_estimate.rst
   * - B4
     - every stage from an empty folder to the functional ECO, new wires estimated in the ECO repair; stopped in the shift-mode ECO
     - -0.105 (ECO's extraction, round 2)
     - 
     - +0.053 (func, ss)
     - 0
     - 0 router violations
     - 
     - b4_fresh_folder.rst
   * - B5
     - ECO's changed long nets on met3 and met4; GDS and full sign-off: SIGNOFF PASS
     - +0.051 (sign-off)
     - 0
     - +0.051 (shift, ff)
     - 0
     - 0 router violations, DRC and LVS pass
     - 709,812 (cells, no fill)
     - b5_eco_lift.rst
   * - K1
     - score-chain slot copies, SRAM clock regions by macro edge, and a long-net lift at global route (reverted)
     - -0.378 with the lift, -0.188 without (global route, reloaded)
     - n/a
     - -0.00 (stage report)
     - 0
     - not routed
     - n/a
     - k1_closure_trial.rst
   * - D1
     - the defining run: make signoff from a clean checkout into an empty folder; SIGNOFF PASS, and --release PASS
     - +0.239 (sign-off)
     - 0
     - +0.053 (shift, ff)
     - 0
     - 0 router violations, DRC and LVS pass
     - 711,006 (cells, no fill)
     - d1_clean_run.rst
   * - M1 to M7
     - clock tree on D1's placed database: SRAM clock regions and leaves balanced into the flops' window (M4: all 14 pins inside at the tree's estimate); M5: no clk_core port buffer, 0.21 ns less insertion; M6, M7: skew trials (0.352, 0.345 ns at the estimate), not taken
     - +0.01 (tree stage, after repair)
     - 0.00
     - +0.06 (tree stage)
     - n/a
     - not routed
     - n/a
     - m_clock_trials.rst
   * - D2
     - the defining run: make signoff from a clean checkout into an empty folder; SIGNOFF PASS, --release PASS, SRAM clock pins inside the flops' window, insertion 3.127 ns
     - +0.442 (sign-off)
     - 0
     - +0.056 (shift, ff)
     - 0
     - 0 router violations, DRC and LVS pass
     - 710,366 (cells, no fill)
     - d2_clean_run.rst
   * - T1, T1b
     - spare stage on D2's placed database, then the later stages: T1 stopped at global route (a diode against a fixed spare tie cell); T1b, with fill_1 beside each tie cell, matched D3 to the detailed route and was stopped
     - +0.215 (detailed route, before the ECO)
     - 
     - +0.046 (detailed route)
     - 
     - not signed off
     - n/a
     - t1_spare_trial.rst
   * - D3
     - make signoff from a clean checkout beside the project, with spares and the new model check; SIGNOFF FAIL: clock trunk left open by the ECO's second route, one SRAM output over its capacitance limit; spare reach missed on 17 late buffers
     - +0.347 (sign-off, trunk open)
     - 0
     - +0.059 (ff)
     - 0
     - 4 router violations, DRC and LVS fail (the trunk)
     - 727,695 (cells, no fill)
     - d3_clean_run.rst
   * - D3c
     - D3's databases to the shift ECO, continued from commit 23a5dfc with the output-buffer stage (SRAM output buffered, trunk routed again); SIGNOFF PASS with lock, 29 checks; spare reach still missed
     - +0.329 (sign-off)
     - 0
     - +0.041 (func, ff)
     - 0
     - 0 router violations, DRC and LVS pass
     - 727,703 (cells, no fill)
     - d3_clean_run.rst
   * - T2
     - the current spare plan (134 groups over the rows) on D3's placed database, to global route: placement checks pass, every cell within 140.9 um of a group
     - -0.25 (global route estimate)
     - -0.82
     - +0.07 (estimate)
     - 
     - not routed
     - n/a
     - t1_spare_trial.rst

   * - D4
     - the defining run of release 1.2: make signoff from a clean checkout of f29e074 beside the project, with the spares over the rows; SIGNOFF PASS with lock, 29 checks; build folder lost with its machine
     - +0.350 (sign-off)
     - 0
     - +0.054 (ff)
     - 0
     - 0 router violations, DRC and LVS pass
     - 728,771 (cells, no fill)
     - d5_clean_run.rst
   * - D5
     - D4 repeated on a new machine, the run of record of release 1.2: the same figures to the last digit; SIGNOFF PASS with lock, --release PASS
     - +0.350 (sign-off)
     - 0
     - +0.054 (ff)
     - 0
     - 0 router violations, DRC and LVS pass
     - 728,771 (cells, no fill)
     - d5_clean_run.rst
   * - N1
     - control: D5's placed database without the spare stage, through every later stage at 4 threads; partial sign-off (parasitics, electrical, slack, clocks)
     - +0.442 (sign-off slack check)
     - 0
     - +0.056 (shift, ff)
     - 0
     - not checked
     - 710,366 (cells, no fill)
     - d5_clean_run.rst
   * - L1
     - late change on D5's final database: the stage stopped on an antenna violation of the new output net (met2 side area 663 against 400)
     - 
     - 
     - 
     - 
     - 0 router violations
     - 728,771 (cells, no fill)
     - l_late_change_trials.rst
   * - L2
     - L1 with the long new nets on met3 and met4; the router also took up the clock trunk and left it open; sign-off FAIL (routing, LVS, DRC, parasitics on the trunk, 5 nets rerouted)
     - +0.369 (sign-off)
     - 0
     - +0.060 (ff)
     - 0
     - 4 minimum-area faults on the trunk
     - 728,771 (cells, no fill)
     - l_late_change_trials.rst
   * - L3 to L6
     - ways of holding the trunk out of the route: DRT-0218 (L3), a crash (L4), 423 nets changed (L5), the trunk's wire lost (L6)
     - 
     - 
     - 
     - 
     - 
     - 728,771 (cells, no fill)
     - l_late_change_trials.rst
   * - L7
     - the trunk routed again from new guides; partial sign-off passed (routing, LVS, parasitics, frozen), 5 nets rerouted
     - +0.348 (sign-off)
     - 0
     - +0.049 (ff)
     - 0
     - 0 router violations (DRC not run)
     - 728,771 (cells, no fill)
     - l_late_change_trials.rst
   * - L8
     - the trunk's wire detached during the route: only the four changed nets differ from D5's DEF
     - 
     - 
     - 
     - 
     - 0 router violations
     - 728,771 (cells, no fill)
     - l_late_change_trials.rst
   * - L9
     - the committed stage through ``make signoff-eco`` on a copy of D5's folder: 30 checks passed, record not written (no --record)
     - +0.350 (sign-off)
     - 0
     - +0.054 (ff)
     - 0
     - 0 router violations, DRC and LVS pass
     - 728,771 (cells, no fill)
     - l_late_change_trials.rst
   * - D6
     - defining run of release 1.3: clean ``make signoff`` of 856316f, the base with D5's figures to the last digit and the late change on it; SIGNOFF PASS for acq and acq_eco with lock, --release PASS on both
     - +0.350 (sign-off, both)
     - 0
     - +0.054 (ff, both)
     - 0
     - 0 router violations, DRC and LVS pass (both)
     - 728,771 (cells, no fill)
     - d6_clean_run.rst
   * - Q1
     - clock tree with the gates: skew 0.719 ns over the limit, a 193 ps clock edge at tt
     - +0.01 (after repair, estimate)
     - 
     - +0.05
     - 
     - 
     - 683,708 (cells, no fill)
     - q_clock_gate_trials.rst
   * - Q2
     - clock tree: skew 0.457 ns, insertion 3.261 ns; ring gates add two stages and leave the RTL
     - 0.00 (after repair, estimate)
     - 
     - +0.05
     - 
     - 
     - 683,676 (cells, no fill)
     - q_clock_gate_trials.rst
   * - Q3
     - clock tree without ring gates: skew 0.451 ns, insertion 3.259 ns, power estimate 124.07 mW
     - 0.00 (after repair, estimate)
     - 
     - +0.06
     - 
     - 
     - 684,366 (cells, no fill)
     - q_clock_gate_trials.rst
   * - D7
     - clean ``make signoff`` of 18bfb7d, the folded RTL before the gates: SIGNOFF OPEN on the power goal alone (145.05 mW), every own check passing
     - +0.124 (sign-off)
     - 0
     - +0.064 (ff)
     - 0
     - 0 router violations, DRC and LVS pass
     - 727,239 (cells, no fill)
     - d7_measure_run.rst
   * - D8
     - defining run of release 2.0: clean ``make signoff`` of 29cd213, SIGNOFF PASS with lock and the power goal (125.74 mW), --release PASS, every own check passing
     - +0.218 (sign-off)
     - 0
     - +0.054 (ff)
     - 0
     - 0 router violations, DRC and LVS pass
     - 715,247 (cells, no fill)
     - d8_clean_run.rst
   * - V1
     - main before the repairs, timed at 100 MHz, to global route
     - -0.50 (10 ns, after repair)
     - -4.30
     - +0.07
     - 0
     -
     -
     - d10_clean_run.rst
   * - V2
     - rehearsal ``make signoff`` of 974a77e (stage inputs of D10, older bench): structure failed on a stale constant-output entry
     - +0.626 (sign-off)
     - 0
     - +0.052 (ff)
     - 0
     - 0 router violations, DRC and LVS pass
     - 727,315 (cells, no fill)
     - d10_clean_run.rst
   * - V3
     - trial of 869b15d (ring snapshot, smoothed detector, field sums) to detailed route, 0 router violations
     - +0.05 (global route)
     - 0
     - +0.05
     - 0
     -
     -
     - v3_trial.rst
   * - D11
     - clean ``make signoff`` of ab01d61, stopped in the functional ECO (the trunks' route did not converge)
     - -0.322 (ECO arrival)
     -
     - +0.010
     - 0
     - 0 router violations at detailed route
     -
     - d11_stopped_run.rst
   * - D12
     - clean ``make signoff`` of a8889d1, continued at 9d8946b, stopped in the functional ECO (long nets sent round on met3 and met4)
     - -1.056 (ECO, first round)
     - -28.59
     - -0.064
     - 0
     - 0 router violations after the round, one antenna pin
     -
     - d12_stopped_run.rst
   * - X1
     - shift ECO on D13's 10_eco.odb with the trunks' rule taken off for every ECO route and a functional round after the shift ECO; no step ran again
     - +0.068 (functional, flow extraction)
     -
     - +0.048 (shift)
     - 
     - 0 router violations
     - 
     - x1_shift_eco_trial.rst
   * - D14
     - ``make signoff`` of 315705c into an empty build folder, stopped in the detailed route after the global route's power recovery left setup at -0.76 ns
     - -0.76 (global route)
     - -11.42
     - +0.05
     - 
     - not routed
     - 
     - d14_stopped_run.rst
   * - W1 to W7
     - clock tree with the search stores' gates, clkbuf_8 leaves, settling and power recovery; skew 0.585 ns, workload estimate at the tree down from 136.49 mW (D13)
     - -0.09 (after repair, estimate)
     -
     - +0.05
     - not routed
     - not routed
     - 671,688 (cells, no fill)
     - w_power_trials.rst
   * - D15
     - ``make signoff`` of 5f07de9 into an empty build folder, stopped in the functional ECO's second round to land; no verdict
     - -0.158 (first ECO round, extracted)
     -
     - +0.020
     - 0
     - 0 router violations
     - 
     - d15_stopped_run.rst
   * - W13 to W16
     - clock gates on the controller's quiet banks and the capture read registers, and clkbuf_4 leaves (dropped); W16 has all four gates: skew 0.454 ns and workload estimate 128.30 mW at the tree, 130.55 mW at the global route; W16 routed, setup -0.820 ns extracted before any ECO (the decoder)
     - +0.03 (W16, global route)
     - 0.00
     - +0.04
     - 0
     - 0 router violations (W16)
     - 
     - w_power_trials.rst
   * - D13
     - ``make signoff`` of 9d8946b into an empty build folder, continued at 1dda866 from the ECO; SIGNOFF FAIL for acq on slack and the power goal (139.17 mW)
     - -0.031 (sign-off)
     -
     - -0.216 (shift, ss)
     - 0
     - 0 router violations, DRC and LVS pass
     - 751,488 (cells, no fill)
     - d13_eco_run.rst
   * - D9
     - clean ``make signoff`` of ce3b69a, stopped in the functional ECO
     - +0.335 (detailed route)
     -
     -
     - 0
     -
     -
     - d10_clean_run.rst
   * - D10
     - defining run of the code, hand-off and slew repairs: clean ``make signoff`` of 7a238cf, SIGNOFF PASS for acq, acq_100 OPEN on setup alone, every own check of acq passing
     - +0.626 (sign-off)
     - 0
     - +0.052 (ff)
     - 0
     - 0 router violations, DRC and LVS pass
     - 727,315 (cells, no fill)
     - d10_clean_run.rst
