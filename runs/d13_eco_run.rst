D13: run of 9d8946b and 1dda866 to sign-off, slack open
=======================================================

D13 ran ``make signoff SIGNOFF_ARGS=--record`` on commit 9d8946b from a
clone into an empty build folder, 8 threads, from 22:12. Its stages up to
detailed routing matched runs D11 and D12 to the figure (global route
setup -0.05 ns, TNS -0.09 ns, hold +0.06 ns, no overflow; detailed route
0 violations, 3,397,802 um). It was stopped at the start of the functional
ECO at 23:30, and ``make signoff SIGNOFF_ARGS=--record`` was run again in
the same clone and build folder at commit 1dda866, whose changes reach
only the ECO stages. Make reran the stages from the ECO on, and the
sign-off of acq ran on its final database from 01:48.

.. image:: images/d13_final.png

The picture shows the final database: the SRAM columns (blue), the
standard cells (red) and the 134 spare groups (green), in the floorplan of
run D10.

Functional ECO, first round
---------------------------

The lift step sent 76 of its 428 long nets back to met1 to met4, and their
second global route left no overflow::

    eco: 76 of them go the long way round on met3 and met4 and are routed on met1 to met4
    Total          2241036          4752            0.21%             0 /  0 /  0

The clean step's first route stopped on the trunk, as in D11 and D12
(``core_clock_trunk 1 pin not visited``), and its second attempt, with only
that net routed again, finished with no violation. The antenna rounds
went from 139 pins to none in two rounds.

.. list-table::
   :header-rows: 1

   * - Figure
     - D12, first round (lift as before)
     - D13, first round
   * - setup at ss (ns)
     - -1.056
     - +0.105
   * - hold at ff (ns)
     - -0.064
     - -0.067
   * - pins over the slew and capacitance limits
     - 71 and 10
     - 0 and 0
   * - antenna pins left
     - 1
     - 0

The hold misses run from the engines' ``tap_negate_q`` registers to
``u_window.window``, with the capture clock 0.30 ns later than the launch
at ff::

    Startpoint: u_corr_bank.g_engine[0].tap_negate_q_q[24]$_SDFF_PP1_
    Endpoint: u_window.window[111]$_DFF_P_
               -0.067   slack (VIOLATED)

so the ECO went on to its second round, which repairs hold again.

Functional ECO, second round
----------------------------

The second round repaired 608 nets. Its lift sent 5 of 52 long nets back
to met1 to met4, the clean step again routed the trunk anew after its first
route stopped on it, and the antenna rounds cleared 7 pins in two rounds::

    eco: build/acq/10_eco_clean.odb: worst setup slack 0.171003660516438 ns, worst hold slack 0.0340268933771753 ns, 2 pins over the slew limit, 1 over the capacitance limit
    eco: func mode still missed after 2 rounds

Timing in functional mode is met at both corners. The pins over their
limits are the output of ``_111319_`` (0.07 pF against 0.04 pF) and its
net, at 2.29 ns of slew against 1.5 ns. The shift-mode ECO that follows
repairs slew and capacitance too.

Shift-mode ECO and sign-off
---------------------------

The shift-mode ECO met in one round (hold +0.036 ns, no pin over a slew or
capacitance limit), and the outputs stage buffered no SRAM output. The
sign-off of acq failed on slack alone among the checks that had reported
when this record was written::

    FAIL  slack        39 of 42 items passed, 333 s
        fail setup/func/ss_100C_1v60: -0.031386 ns (at least 0), u_sig_decode.item_q[0]$_DFFE_PN0P_/Q to u_sig_decode.row_q_q[7][22]$_DFFE_PP_/D; 2 of 25213 endpoints miss, by 0.05554 ns in all
        fail hold/shift/ss_100C_1v60: -0.21637 ns (at least 0), scan_in[3] to u_diff_detect.g_lane[0].real_low_q[6]$_DFF_P_/SCD; 5 of 25197 endpoints miss, by 0.8494 ns in all
        fail hold/shift/tt_025C_1v80: -0.009689 ns (at least 0), scan_in[3] to u_diff_detect.g_lane[0].real_low_q[6]$_DFF_P_/SCD; 2 of 25197 endpoints miss, by 0.01363 ns in all

Design, size, structure, bench, equiv, crossings, antenna, coverage,
placement, grid, electrical, parasitics, corners, macros, gatesim, clocks,
constrained, sdc and exceptions passed.

The setup miss is on the decoder path that bound both ECO rounds, which
the flow's own timing after the second round put at +0.171 ns. The shift
hold miss is on a scan input whose data path already holds four
clkdlybuf4s50_1 hold cells (3.58 ns at ss), against a clock that reaches
the flop 4.14 ns after ``scan_clk``. On that clock path the scan clock's
port buffer drives a net that carries 40 antenna diodes besides the clock
mux (406 fF, 1.056 ns of slew at ss), and the diodes were already there
after global routing. The flow's shift ECO had put that hold at no worse than +0.036 ns.

The flow's own extraction and timing, run afterwards on the stage
databases, place both misses:

.. list-table::
   :header-rows: 1

   * - Database
     - functional setup (ns)
     - shift hold (ns)
   * - 10_eco.odb, after the second functional round
     - +0.171
     - not timed
   * - 10_eco_shift.odb, after the shift ECO
     - -0.029
     - +0.036
   * - 10_eco_outputs.odb, after the outputs stage
     - -0.029
     - -0.215

Each of the two later stages routed a trunk again after the other mode's
last timing: the shift ECO's clean step routed ``core_clock_trunk`` anew
after its first route stopped on it, and the outputs stage routed all
three trunks from new guides. Commit 925cd81 drops the outputs stage's
trunk route, which the ECO driver's retry has made redundant. The
functional setup lost in the shift ECO is not yet mended: a stage that
routes a trunk after the functional ECO must time and repair functional
mode again.

The sign-off then ended::

    PASS  lvs          10 of 10 items passed, 1045 s
    PASS  drc          3 of 3 items passed, 1757 s
    FAIL  goals        4 of 5 items passed, 0 s
            fail power_mw: 139.17 (at most 132)
    SIGNOFF FAIL acq (not signed off): 26 passed; failed: slack, goals; not applicable: lock, frozen, rebuilt, levels, faults, record

Power on the workload is 139.17 mW against the goal of at most 132 mW
(D10: 128.79 mW), with 751,488 um2 of cells (D10: 727,315) and
3,413,470 um of wire (D10: 3,207,267). The 10.4 mW rise has not been
broken down by unit or class, since ``make power-table`` had not run.
runs/signoff.csv stays D10's record, because D13 was not signed off.

Not run when this record was written: the acq_100 sign-off and the own
checks of ``make signoff``.
