P2: first placement of the full netlist
=======================================

Commit: the flow of "Constraints by mode and the flow through scan
replacement", with global placement split from repair and ``ABC_AREA = 0``.
Stage reached: global placement, repair_design and repair_timing
(build/acq/5_repair.odb). Clocks ideal, slow corner, 5% derate, 0.33 ns
setup uncertainty, every flop a scan flop.

.. image:: images/p2_global.png
   :width: 600

Cause
-----

The first attempts (P1) placed with timing-driven global placement. Each of
its reweighting rounds runs repair_design over the whole netlist, and with
the constraints' 0.5 ns limit on every net that meant 62,629 slew
violations to repair: both attempts sat in the first round for more than
eight minutes and were stopped. The design then got the cell library's own
1.5 ns (the SRAM address pins keep 0.5 ns through the run-time view),
timing-driven placement was turned off, and repair ran as a stage of its own.
Global placement then took under a minute and repair_design about
fifteen.

The repaired design misses by 1.70 ns. Of 803 failing endpoints, 460 are in
the frequency search, 66 in the decoder, 62 in the score chain, 59 in the
controller and 102 in the differential detector. The worst paths are
ripple chains of maj3 cells that ABC chose because, without wires and with
an 11.1 ns target, they fit:

::

    Startpoint: u_freq_search.low_bin_q_q[1]$_DFFE_PP_
    Endpoint: u_freq_search.low_bin_q_q[22]$_DFFE_PP_
       0.700    7.185 v _70931_/X (sky130_fd_sc_hd__maj3_4)
       0.689   10.785 v _70972_/X (sky130_fd_sc_hd__maj3_4)
      -0.951    9.830   library setup time
                -1.704   slack (VIOLATED)

    Startpoint: u_corr_bank.g_engine[0].u_engine.correlation[9]$_SDFF_PN1_
    Endpoint: u_diff_detect.g_lane[0].imag_low_q[11]$_DFF_P_
       1.404    3.622 ^ _49023_/X (sky130_fd_sc_hd__dlymetal6s4s_1)
       1.020   10.834 v _54597_/X (sky130_fd_sc_hd__maj3_1)
                -1.686   slack (VIOLATED)

The second path also shows a delay cell that synthesis used as a buffer.

Fix
---

ABC now maps for 8 ns, which leaves room for the wires, the uncertainty,
the derate and the 0.95 ns setup of the scan flops with enable, and the
delay cells are kept out of synthesis (run P3).

.. list-table::
   :header-rows: 1

   * - Figure
     - P2
   * - cells at synthesis
     - 51,611
   * - repair_design
     - 1,249 slew and 288 capacitance violations, 1,279 buffers
   * - WNS, TNS (ss, after repair_timing)
     - -1.70 ns, -632 ns
   * - failing endpoints
     - 803

Not checked in this run: hold, the scan enable (still one unbuffered net of
9,600 loads, held constant by case analysis in functional mode, so its
209 ns slew is reported and not repaired), detailed placement.
