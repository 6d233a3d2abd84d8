K1: score-chain slot timing, SRAM clock regions and a long-net lift at global route
===================================================================================

Start: commits 8fe130e to 4df7180, 8 threads, ``make groute`` in an empty
folder (build/t1). The build is byte for byte that of run D1 up to the
clock tree (the two 7_cts logs are equal line for line), so D1's global
route is the one judged here without the lift.

Cause
-----

Every one of the ten worst setup endpoints of run B5 started at
``u_score_chain.stage_q[8]``. Synthesis had one slot-timing register for the
whole score chain, and its loads (the lane-sum selects of four lanes, the
write starts of three macros and the S_11 hold) lay beside four macros along
the east column, so placement repair had built a serial chain of buf_16 and
buf_12 across the die to reach them (arrival 13.3 ns at ss in B5's sign-off).

B5's SRAM clock pins arrived at 2.969 to 3.374 ns (clk0 pins) against flops
at 2.777 to 3.298 ns. Each SRAM clock region served one half of a macro
column, and a macro's clk0 and clk1 lie on opposite edges, so the west lower
region net ran round the macros (2,057 um of half perimeter, 12 antenna
diodes on it). Its leaf buffers saw 0.29 ns of wire and a slow edge, and
took 0.64 ns themselves. The balance loop had sized that region down to
buf_8 from an estimate that read 3.161 ns, 0.21 ns early.

Fixes
-----

* RTL: each macro and lane of ``acq_score_chain`` has its own copy of
  ``stage_q``, and the synthesis hook keeps the four copies apart
  (commit 8fe130e). Bench, gate-level runs, equivalence, register comparison,
  structure and crossings passed on the new netlist (75,509 cells).
* Clock tree: one SRAM region for each die quarter and macro edge (eight
  regions of one or two pins), kept at clkbuf_16 and left out of the balance
  target (commit 7cb93db). A buf_16 region buffer then grew onto a tap cell
  while locked (DPL-0033 at the last legalisation), so the region buffers
  are unlocked before resizing.
* Global route: the nets of 100 um or more on paths within 1 ns of failing
  were routed again on met3 and met4 after repair, as the ECO does for its
  changed nets (commits 6371cb4 and 4df7180). Placed before the antenna
  repair, the lift left the router in a state in which the repair found
  1,046 violations and stopped with signal 11 in ``addDirtyNet``, so it was
  moved behind the antenna repair.

Results at global route
-----------------------

The figures below come from ``scripts/worst_endpoints.tcl`` on each saved
database (estimate from the guides, ss, functional mode). The stage's own
report after the lift read +0.43 ns, but in that session the global router
held routes only for the 278 lifted nets, so the others were timed from
placement; on the reloaded database the same netlist read -0.378 ns.

.. list-table:: Ten worst endpoints (slack in ns, start register, end register)
   :header-rows: 1

   * - B5 (flow f41c99d)
     - K1 with the lift
     - K1 without the lift (D1)
   * - 0.020 stage_q[8] to lane_sum_i_q[14]
     - -0.378 g_macro[3] stage copy to lane_sum_i_q[64]
     - -0.188 diff_detect real_low_q[2] to product[65]
   * - 0.055 stage_q[8] to lane_sum_i_q[11]
     - -0.255 diff_detect real_low_q[2] to product[65]
     - -0.163 diff_detect real_low_q[2] to product[63]
   * - 0.069 stage_q[8] to lane_sum_i_q[49]
     - -0.233 diff_detect real_low_q[2] to product[63]
     - -0.145 diff_detect real_low_q[2] to product[62]
   * - 0.070 stage_q[8] to lane_sum_q_q[15]
     - -0.210 diff_detect real_low_q[2] to product[62]
     - -0.078 diff_detect real_low_q[2] to product[64]
   * - 0.093 stage_q[8] to lane_sum_i_q[15]
     - -0.162 g_macro[3] stage copy to lane_sum_i_q[65]
     - 0.154 g_macro[0] stage copy to lane_sum_i_q[15]
   * - 0.143 stage_q[8] to lane_sum_q_q[14]
     - -0.126 diff_detect real_low_q[2] to product[64]
     - 0.187 g_macro[3] stage copy to lane_sum_i_q[64]
   * - 0.152 stage_q[8] to lane_sum_q_q[48]
     - -0.115 pilot_delay high_read_q[13] to diff_detect
     - 0.230 pilot_delay high_read_q[3] to diff_detect
   * - 0.176 stage_q[8] to lane_sum_i_q[30]
     - -0.067 g_macro[0] stage copy to lane_sum_q_q[15]
     - 0.268 g_macro[0] stage copy to lane_sum_q_q[15]
   * - 0.209 stage_q[8] to lane_sum_q_q[49]
     - 0.007 g_macro[0] stage copy to lane_sum_i_q[15]
     - 0.279 ctl_report_ready to ctrl entry_q[10]
   * - 0.225 stage_q[8] to lane_sum_i_q[29]
     - 0.010 g_macro[0] stage copy to lane_sum_i_q[12]
     - 0.289 pilot_delay high_read_q[13] to diff_detect

Synthesis names each copy's flop after the signal it drives
(``g_macro[3].write_start`` is ``stage_q[3][9]``).

.. list-table:: Classes by start register (worst slack in ns, endpoints among the worst 300 of each group)
   :header-rows: 1

   * - Start register
     - B5
     - K1 with the lift
     - K1 without the lift (D1)
   * - score chain ``stage_q`` (B5) or its copies
     - 0.020, 33
     - -0.378, 9
     - 0.154, 6
   * - ``u_diff_detect.g_lane[2].real_low_q``
     - not among them
     - -0.255, 5
     - -0.188, 9
   * - ``u_pilot_delay.high_read_q``
     - 0.338, 16
     - -0.115, 17
     - 0.230, 11
   * - ``ctl_report_ready`` (input port)
     - 0.261, 116
     - 0.222, 68
     - 0.279, 95

The copies took the score chain from the worst class to a margin of
0.15 ns, with 6 endpoints under 0.3 ns where B5 had 33. The lift made every
class worse: its worst path starts at a flop (sdfrbp_2) that drives ten
loads over 493 um, where met3's capacitance (2.15e-4 pF/um against met1's
1.72e-4 in the platform's figures) costs more than its lower resistance
saves. The lift was reverted (commit b797fc8), and the ECO keeps its own.
The diff detector's worst paths (a multiplier from ``real_low_q[2]``) are new
in this placement and are left to the ECO.

Clock tree
----------

The tree step's estimate put the SRAM regions at 2.657 to 2.969 ns and the
flop regions at 3.000 to 3.325 ns, with a balance target of 3.311 ns
(B5: 3.196 ns). Sign-off figures are in run D1's record.

Not done
--------

The lift was judged at global route only; no detailed route was made with
it. A first start of run D1 with the lift was stopped in its detailed route
once the comparison above was made.
