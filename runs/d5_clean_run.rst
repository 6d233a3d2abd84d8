D4 and D5: the defining runs of release 1.2, and control run N1
===============================================================

Start: commit f29e074, cloned beside the project's own checkout, so that
the lock check had the locked limits to compare, with ``build`` a link to a
new, empty folder under /var/cache, then ``make signoff
SIGNOFF_ARGS=--record`` with 8 threads for every OpenROAD stage. The flow
is that of run D3 with the output-buffer stage after the shift-mode ECO
(run D3c) and the spare groups placed over the rows (trial T2).

D4 ran on 22 December and ended at SIGNOFF PASS with every own check
passing. The machine it ran on was then replaced, and its build folder, its
``runs/signoff.csv`` and its layout picture were lost before they were
committed; its figures were read from its log at the time. D5 repeated it on
the new machine, from a new clone of the same commit into a new, empty
folder, and is the run of record: every figure below is D5's unless a
column names another run. D5 gave D4's figures to the last digit: the ECO's
extraction of the detailed route (+0.2704219147 ns), the sign-off slacks,
cell area, wire length, power, the clock check and the model check.

SIGNOFF PASS in both modes at all three corners, the lock check included,
the die-area goal met, and every own script passing. The release run on
D5's database passed as well (below).

Stages
------

Wall time of each stage, from its stamp to its database (the stamp is
written when the stage starts). D5 shared the machine with control run N1
(4 threads) from its global route on. Other load during D4 was not
recorded, so the difference between the two runs' times is not explained
here.

.. list-table::
   :header-rows: 1

   * - Stage
     - D2
     - D4
     - D5
   * - synthesis
     - 1 min 24 s
     - 1 min 15 s
     - 55 s
   * - floorplan, power grid, scan replacement
     - 19 s
     - 21 s
     - 12 s
   * - global placement and scan stitching
     - 1 min 43 s
     - 1 min 35 s
     - 1 min 1 s
   * - placement repair and detailed placement
     - 3 min 26 s
     - 2 min 45 s
     - 2 min 10 s
   * - spare cells
     -
     - 20 s
     - 18 s
   * - clock tree and shift-mode hold
     - 3 min 23 s
     - 2 min 25 s
     - 2 min 5 s
   * - global route (with repair and antennas)
     - 5 min 7 s
     - 4 min 11 s
     - 2 min 59 s
   * - detailed route
     - 28 min 44 s
     - 30 min 18 s
     - 23 min 43 s
   * - functional ECO (one round)
     - 39 min 8 s
     - 43 min 31 s
     - 37 min 53 s
   * - shift-mode ECO (one round)
     - 17 min 47 s
     - 20 min 21 s
     - 16 min 29 s
   * - output buffers and trunk reroute
     -
     - 4 min 58 s
     - 4 min 11 s
   * - fill and GDS
     - 22 s
     - 20 s
     - 18 s
   * - from the clone to the GDS
     - 1 h 44 min
     - 1 h 55 min
     - 1 h 34 min 37 s
   * - the whole ``make signoff``
     - 2 h 27 min
     - 2 h 42 min 45 s
     - 2 h 20 min 27 s (peak resident memory 12.3 GB)

Spares
------

The spare stage placed 134 groups, 2,010 cells and 18,275 um2, with 268
fill_1 beside the tie cells, and moved no other cell. The floorplan check
on D5's final database:

::

    ok: all 2278 spare cells where build/acq/6_spares.odb placed them
    ok: spare cells 18275 um2 in 134 groups, 2.64% of the 691263 um2 of logic cells
    ok: every logic cell within 150 um of a spare group, the farthest _108235_ at 140.9 um
    ok: every spare group complete, fixed, tied by its own tie cell and open at its outputs
    check_floorplan: pass

(2,278 counts the 268 fill_1 guards with the 2,010 spares.) ``make views``
wrote the inventory from the final database:

::

    spare_inventory: build/acq/views/acq_spares.csv: 2010 cells in 134 groups

The picture shows D5's final database, the SRAMs in blue, the standard
cells in red and each spare group as a green square
(runs/images/d5_final.png).

Margin ahead of the ECO
-----------------------

::

    eco: build/acq/9_droute.odb: worst setup slack 0.2704219147373118 ns, worst hold slack
         0.043612781287501255 ns, 65 pins over the slew limit, 3 over the capacitance limit
    eco: build/acq/10_eco_clean.odb: worst setup slack 0.29750514005519363 ns, worst hold slack
         0.057748918392943244 ns, 0 pins over the slew limit, 0 over the capacitance limit
    eco: func mode met after 1 rounds
    eco: build/acq/10_eco_shift_clean.odb: worst setup slack 16.4895159971485 ns, worst hold slack
         0.05449774119568136 ns, 0 pins over the slew limit, 0 over the capacitance limit
    eco: shift mode met after 1 rounds

The functional round's repair_design found 187 slew and 18 capacitance
violations at its 25% margins, resized 173 cells and added 32 buffers, and
added 2 hold buffers; it found no setup violation at its 0.15 ns margin.
Its first route left 707 nets in violation, which the next passes cleared.
The output-buffer stage buffered SC0's ``dout1[7]`` (20.72 fF against
27.56, above 75% of the limit) and routed the clock trunk again from new
guides.

Sign-off
--------

``make signoff`` ran the whole sign-off on the final database (out folder
build/signoff/acq, ``--record``), signoff 1.6d:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  equiv        6 of 6 items passed, 97 s
    PASS  crossings    8 of 8 items passed, 108 s
    PASS  antenna      1 of 1 items passed, 137 s
    PASS  parasitics   3 of 3 items passed, 246 s
    PASS  mutants      2 of 2 items passed, 247 s
    PASS  electrical   19 of 19 items passed, 248 s
    PASS  slack        42 of 42 items passed, 249 s
    PASS  clocks       13 of 13 items passed, 321 s
    PASS  routing      6 of 6 items passed, 459 s
    PASS  ir           2 of 2 items passed, 479 s
    PASS  rtl          7 of 7 items passed, 514 s
    PASS  lvs          10 of 10 items passed, 824 s
    PASS  drc          3 of 3 items passed, 1423 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

(the other passing checks, bench, structure, coverage, grid, placement,
gatesim, corners, macros, constrained, exceptions, sdc and power, are left
out above). The record check wrote runs/signoff.csv. D4's sign-off gave
the same 29 checks and the same figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - D2
     - D3c
     - D5 (and D4)
   * - setup at ss, functional mode
     - +0.442 ns
     - +0.329 ns
     - +0.350 ns (``high_read_q[6]`` to lane 2 ``real_low_q[11]``)
   * - setup of the detailed route before the ECO (ECO's extraction)
     - +0.146 ns
     - +0.215 ns
     - +0.270 ns
   * - hold, worst of both modes, ss / tt / ff
     - +0.275 / +0.138 / +0.056 ns
     - +0.134 / +0.130 / +0.041 ns
     - +0.224 / +0.135 / +0.054 ns
   * - pins over the slew / capacitance limit
     - 0 / 0
     - 0 / 0
     - 0 / 0 (worst slew 0.862 ns, an SRAM address pin at ss)
   * - antenna nets, router violations, DRC, LVS
     - 0, 0, pass, pass
     - 0, 0, pass, pass
     - 0, 0, pass, pass
   * - cell area (no fill)
     - 710,366 um2
     - 727,703 um2
     - 728,771 um2 (18,275 of it spares)
   * - wire length
     - 3,108,204 um
     - 3,124,677 um
     - 3,117,769 um
   * - power on the workload (estimate)
     - 145.0 mW
     - 145.1 mW
     - 145.0 mW
   * - static IR drop, VDD / VSS
     - 0.050% / 0.048%
     - 0.050%
     - 0.050% / 0.048% (0.895 / 0.868 mV)
   * - die area (goal at most 6,275,000 um2)
     - 6,274,757 um2
     - 6,274,757 um2
     - 6,274,757 um2
   * - clock slew at tt (the command's figure, limit 150 ps)
     - 143.4 ps
     - 142.2 ps
     - 142.8 ps
   * - clk_core port skew at ss (the command's figure, limit 0.5 ns)
     - 0.137 ns
     - 0.153 ns
     - 0.146 ns
   * - scan_clk port skew at ss (the command's figure, limit 1.2 ns)
     -
     -
     - 0.509 ns
   * - coverage, lines / branches
     - 98.3% / 98.2%
     - 98.3% / 98.2%
     - 98.3% / 98.2%
   * - mutants caught, all / control
     - 28 of 30 / 17 of 20
     - the same
     - 28 of 30 / 17 of 20 (survivors 6, 18, 95, 106, 107)

Own checks
----------

In the same ``make signoff``, with the sign-off SPEF at ss for the clocks:

::

    clk_core flops: 9540, latency 2.684 to 3.132 ns
    clk_core SRAM clock pins: 14, latency 2.782 to 2.955 ns
      latest flop: 3.132 ns u_pilot_delay.high_read_q[19]$_DFF_P_/CLK
      earliest flop: 2.684 ns u_diff_detect.product[30]$_SDFF_PN1_/CLK
    ok: insertion delay 3.132 ns
    ok: skew among flops 0.448 ns
    ok: every unscheduled SRAM clock pin within the flops' 2.684 to 3.132 ns
    ok: hold buffers 0.23% of cell area (1658 of 728771 um2)
    check_clocks: pass
    check_floorplan: pass
    scan-sim: PASS, 8 chains, 1491 shift cycles
    reset-sim: PASS, 8 outputs known on every edge from the internal releases
    views: all checks passed
    handoff-check: the hand-off constraints give the committed slacks
    model-check: the models time every port as the flat database does, within 0.04 ns

The model check, the model's slack less the flat slack (a positive
difference is optimistic):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Ports compared
     - Worst setup difference (ns)
     - Worst hold difference (ns)
   * - func
     - ss_100C_1v60
     - 98
     - +0.026564 (``ctl_report_data[13]``)
     - -0.019066 (``ring_out_data[4]``)
   * - func
     - tt_025C_1v80
     - 98
     - +0.012158 (``ctl_report_data[15]``)
     - -0.009311 (``ring_out_data[3]``)
   * - func
     - ff_n40C_1v95
     - 98
     - +0.007536 (``fe_sample_q[4]``)
     - +0.007405 (``fe_sample_valid``)
   * - shift
     - ss_100C_1v60
     - 95
     - +0.030420 (``ring_out_data[4]``)
     - -0.025335 (``ring_out_data[4]``)
   * - shift
     - tt_025C_1v80
     - 95
     - +0.028074 (``scan_in[7]``)
     - -0.011980 (``ring_out_data[3]``)
   * - shift
     - ff_n40C_1v95
     - 95
     - +0.012437 (``scan_in[7]``)
     - +0.008035 (``scan_in[4]``)

After the run, two of the bad inputs were tried on D5's database. ``make
views-model-bad`` reads the fast functional model as the slow one, and
``make check-spares-bad SPARES_DB=build/acq/11_final.odb`` removes the
spare group nearest the core's centre from the final database. Both were
rejected:

::

    model-check: 22 failures
    views-model-bad: rejected as expected
    FAIL: 1921 logic cells lie beyond 150 um of every spare group, the farthest _111516_ at 241.3 um
    check-spares-bad: rejected as expected

Release run
-----------

Once ``make signoff`` had ended, ``signoff run signoff/acq.toml -D
build=build/acq --release -j 4 --out build/signoff/release`` ran on D5's
database in the same checkout (25 min 37 s, beside control run N1 and
``make reports``). It compared the figures with the runs/signoff.csv that
the first run had written:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  lvs          10 of 10 items passed, 1106 s
    PASS  drc          3 of 3 items passed, 1528 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS acq: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make reports`` then wrote every report in the same checkout, and the
integration notes give D5's figures from them.

Against D2: the cause, and control run N1
-----------------------------------------

D5 is below D2 on setup, hold at ff, insertion delay, skew among flops and
clk_core port skew, and within D2's figures on clock slew and the SRAM
clock pins. Control run N1 shows that the spare stage is the whole cause.

N1 took D5's databases through detailed placement into a checkout of its
own, put the placed database in place of ``6_spares.odb`` (``make -o
build/acq/6_spares.odb final``) and ran every later stage of the same flow
without spares, at 4 threads beside D5. It then ran the sign-off checks
parasitics, electrical, slack and clocks (``--only``, out folder
build/signoff/n1), and the clock check on its final database with that
extraction.

N1 gave D2's figures exactly, although it ran at 4 threads where D2 ran at
8, and with the output-buffer stage, which found no SRAM output to buffer
there:

::

    eco: build/acq/9_droute.odb: worst setup slack 0.14589485588138998 ns, worst hold slack
         0.03973788077736486 ns, 91 pins over the slew limit, 5 over the capacitance limit
    figures: period_ns=11.111 setup_slack_ns=0.44227 hold_slack_ns=0.056052
    clk_core flops: 9540, latency 2.707 to 3.127 ns
    clk_core SRAM clock pins: 14, latency 2.788 to 2.955 ns
    ok: hold buffers 0.23% of cell area (1648 of 710366 um2)

.. list-table::
   :header-rows: 1

   * - Figure
     - D2
     - N1 (no spares)
     - D5
   * - setup at ss, functional mode
     - +0.442 ns
     - +0.442 ns
     - +0.350 ns
   * - hold at ff, worst of both modes
     - +0.056 ns
     - +0.056 ns
     - +0.054 ns
   * - clk_core insertion delay, ss
     - 3.127 ns
     - 3.127 ns
     - 3.132 ns
   * - skew among flops, ss
     - 0.420 ns
     - 0.420 ns
     - 0.448 ns
   * - SRAM clock pins, ss
     - 2.788 to 2.955 ns
     - 2.788 to 2.955 ns
     - 2.782 to 2.955 ns
   * - clock slew at tt
     - 143.4 ps
     - 143.4 ps
     - 142.8 ps
   * - clk_core port skew at ss
     - 0.137 ns
     - 0.137 ns
     - 0.146 ns
   * - cell area (no fill)
     - 710,366 um2
     - 710,366 um2
     - 728,771 um2

The spare stage moves no cell, and the clock stage balances the same
regions to the same figures in both runs (``regions 2.687 to 3.114 ns,
target 3.100 ns``). The spares change the routing instead. They fill the
gaps beside the logic, their pins and tie nets take li1, met1 and met2
there, and the global and detailed routes go round them. The effect is a
few femtofarads on many nets, and it is already there in the detailed
route, before any ECO. We compared the two runs sink by sink and net by net
(``scripts/clock_arrivals.tcl``, ``scripts/compare_arrivals.py``,
``scripts/path_detail.tcl`` and ``scripts/spef_nets.py``, on each run's
detailed route with the ECO's extraction and on its final database with
the sign-off extraction at ss):

* Clock. At the detailed route the flops spread 0.464 ns in D5 against
  0.427 ns in N1. The latest flops, ``u_pilot_delay.high_read_q`` under
  leaf buffer 81, arrive 35 ps later, and the earliest, under leaf buffer
  171, 21 ps earlier. In the final databases the same flops are the ends
  of the window, 33 ps later and 24 ps earlier (0.448 against 0.420 ns).
  Leaf buffer 81's own net carries 2 fF less in D5 (73.8 against 75.9
  fF), so the delay comes from the nets above it, which were not traced
  further.
* Setup. D5's worst path, ``u_pilot_delay.high_read_q[6]`` to lane 2
  ``real_low_q[11]`` of the difference detector, has +0.558 ns in N1. In
  D5 its launch clock arrives 33 ps later (region buffer 10 drives
  386.7 fF against 375.5 fF, and leaf buffer 85 67.4 fF against 59.5 fF),
  its capture clock arrives 20 ps earlier, and its data path through 23
  cells is 156 ps slower. The 24
  nets of that path carry 319.0 fF against 308.9 fF, 7.7 fF of it on the
  net out of the launching flop, and most of the small nets carry 0.1 to
  1.7 fF more, which the weak cells of the path (o21ai_0, nand2_1) turn
  into 5 to 18 ps a stage.
* Hold at ff is set by the ECO's hold margin of 0.05 ns in both runs, and
  lands on different endpoints (D5: ``u_sig_decode.result_imag_q[11]`` to
  the scan input of ``u_freq_search.rotated_q_q[17]``).

The spares therefore cost this block about 0.09 ns of setup and 0.03 ns of
skew among flops through the routing alone. Every limit is still met with
margin, and no change to the flow was made for it. Keeping the groups out
of the densest datapath would conflict with the 150 um reach, and was not
tried.

Not run
-------

* D4's build folder, its runs/signoff.csv and its picture were lost with
  its machine. D4's figures above were read from its log before that; D5's
  files are the ones committed.
* N1 ran only the parasitics, electrical, slack and clocks checks of the
  sign-off and the clock check. It is a control, not a release candidate.
* The comparison of D5 with N1 covers the clock sinks, the worst setup
  path and its nets. Other paths were not compared net by net.
* The SRAM's own timing at any corner but typical (its only view).
* The skew among flops (0.448 ns) stays above its target of 0.3 ns.
