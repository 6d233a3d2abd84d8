P3: placement with the delay-mapped netlist
===========================================

Commit: "Bench run at the confirmation thresholds; synthesis maps for
delay" (ABC's area script, which maps for delay; delay cells kept out of
synthesis). Stage reached: detailed placement (6_placed.odb). The run was
made with ``make place`` in a second build folder, with the synthesis
settings first given on the command line. Synthesis with the committed
flow/config.mk then gave the same netlist, so no later stage reran. Clocks ideal, slow corner (ss, 1.60 V, 100 C) with the fast
corner loaded, 5% derate, 0.33 ns setup and 0.05 ns hold uncertainty, every
flop a scan flop, wires estimated from placement.

.. image:: images/p3_placed.png
   :width: 600

Cause and result
----------------

P2 showed that the speed script rebuilt the wide adders of the frequency
search and of the detector as ripple chains of maj3 cells. The delay-mapped
netlist has 74,880 cells against 51,611, and the same 46% starting
utilization gives the same core, because its cell area is almost the same
(553,792 um2 against 527,000 um2). Repair had a third of the work of P2:

::

    [INFO RSZ-0034] Found 991 slew violations.
    [INFO RSZ-0036] Found 224 capacitance violations.
    [INFO RSZ-0038] Inserted 987 buffers in 1055 nets.
    [INFO RSZ-0094] Found 494 endpoints with setup violations.
        0* | ... |   -2.433 |      -27.9 |     -327.1 |    494 | u_corr_bank.g_engine\[1\]...
     final | ... |    0.000 |        0.0 |        0.0 |      0 |

Detailed placement then moved cells by 4% of the wire length and left a
small miss on the score chain's adder:

::

    worst slack max -0.09
    worst slack min 0.15
    tns max -0.47
    Design area 2989357 um^2 49% utilization.

    u_score_chain.lane_sum_q_q[30]$_DFF_P_/D   10.29   10.38   -0.09 (VIOLATED)

The worst slack, -0.09 ns, is 0.8% of the period, within the 5% that the
placement stage allows (-0.55 ns). The RTL needs no change for timing.

.. list-table::
   :header-rows: 1

   * - Figure
     - P2
     - P3
   * - cells at synthesis
     - 51,611
     - 74,880
   * - WNS after repair (ss)
     - -1.70 ns
     - 0.00 ns
   * - TNS after repair
     - -632 ns
     - 0.00 ns
   * - WNS, TNS after detailed placement
     - not run
     - -0.09 ns, -0.47 ns
   * - worst hold, ideal clocks
     - not measured
     - +0.15 ns
   * - utilization (placement, cells and macros)
     - not measured
     - 47.6% (48.6% with taps)

Open after this run
-------------------

* The scan enable is one net with 9,581 scan-flop loads, left unbuffered
  because case analysis holds it in functional mode. It makes 9,614 of the
  9,616 slew violations that the placed database reports, and it must be
  buffered when the chains are stitched.
* Two capacitance violations remain.
* No clock tree, so hold and port budgets are not yet judged against a
  real insertion delay.
* The floorplan check (``make check-floorplan``) passed on this database.
