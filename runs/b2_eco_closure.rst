B2: ECO stages that end clean and timed
=======================================

Start: run B1's flow with the outline frozen (commit c0b554c). Stages up to
the detailed route ran again in the folder build/acq (``make droute``, 8
threads) and gave B1's figures unchanged (global route -3.20 ns before
repair, +0.02 ns after). This run is about what follows the detailed route.

Why B1 missed shift-mode hold
-----------------------------

Own extraction (the kit's OpenRCX rules, as in the ECO stage) of B1's
clean-up database, timed in shift mode at ss, gives -0.33 ns on scan_in[3],
the sign-off figure. The same path on the ECO stage's own extraction had
been +0.07 ns. The difference is all on the clock side:

::

    B1 after the shift-mode ECO (own extraction)
       0.03    0.08    0.22    1.90 ^ core_clock_pin_buffer/X (sky130_fd_sc_hd__buf_16)
       0.17    0.28    0.41    2.31 ^ core_clock_centre_buffer/X (sky130_fd_sc_hd__clkbuf_16)
    B1 final database (sign-off)
     5  236.3831    0.3720    0.4314    2.1072 ^ core_clock_pin_buffer/X (sky130_fd_sc_hd__buf_16)
    15  169.8987    0.2757    0.6026    2.7098 ^ core_clock_centre_buffer/X (sky130_fd_sc_hd__clkbuf_16)

The clock trunk (``core_clock_trunk``, the net from the pin buffer to the
centre with the double-width rule) carried 0.207 pF in the extraction of
the detailed route, 0.025 pF in that of the functional ECO's result, and
0.208 pF at sign-off. The functional ECO's route had torn up most of the
trunk and ended with 140 violations, one of them on the trunk; the router
checks connectivity only once no violation is left, so nothing stopped.
The shift-mode ECO then timed the scan inputs against a clock that came
0.4 ns early, and the clean-up stage, which found the break (DRT-0206) and
routed the trunk again, came after the last timing repair.

Fix: an ECO stage now ends only after a route with no violation (which
includes the router's connectivity check), its antenna rounds, and an
extraction and timing of the result, with a second repair round if that
still misses. The separate clean-up stage is gone.

The 140 violations
------------------

The functional ECO (31 nets changed: 10 resized cells, 3 clones, 4 buffers,
2 hold buffers) always routes to the same 140 violations (129 shorts, 11
spacing, 51 nets), unchanged over the router's last 62 passes:

* in the session that repaired timing, routed again as it stood: 140;
* with the 51 nets' wires destroyed and routed again, three rounds: 140
  each time;
* in a new session that read the repaired database and routed it: 140.

B1's clean-up stage, a new session that read the database as the ECO route
had left it, started its route at 0 violations, reached 5 and then 0. The
ECO stage therefore routes the changed nets in one session, saves the
result whatever its violations, and routes it again in a session of its own
(flow/eco.tcl, steps route and clean of flow/eco_step.tcl).

Antennas
--------

B1's 8 antenna nets were seven write-data nets of one capture memory
(u_capture.u_ram_1) and one net on met2. The seven come from repeaters
(wire* buf_12) in the middle channel at y = 1,120 um and run about 650 um on
met4 to the macro's lower edge at y = 1,773 um. A trial on B1's clean-up
database with ``repair_antennas -iterations 5 -ratio_margin 20`` put in 748
diodes, cleared the met2 net and left nine data pins of the same memory in
violation, with 11 to 44 diodes each:

::

    Net: net1100
      Pin:   u_capture.u_ram_1.u_macro/din0[5] (sky130_sram_2kbyte_1rw1r_32x512_8)
        Layer: met4
          Partial area ratio: 13833.73
          Required ratio: 11319.92 (Side area) (VIOLATED)

The antenna rounds now give such an SRAM pin a buf_4 of its own in the row
just outside the macro edge; the long wire then ends at a gate of 0.2475
um2 instead of the LEF's 0.06. On the trial database the nine buffers and
one route left no antenna violation (a trial route, not a full run).

Functional ECO
--------------

Extracted at ss before the ECO: setup -0.706 ns, hold +0.047 ns (the same
as B1). The repair step changed 31 nets. The route step stopped twice on
pins without access points (net643, net662, routed again) and ended at the
140 violations; the clean step, in a session of its own, found the trunk
broken (DRT-0206: ``core_clock_trunk 4 pin not visited``), routed it again
and ended at 0 violations. Its antenna rounds then ran:

.. list-table::
   :header-rows: 1

   * - Round
     - Pins in violation
     - SRAM pins buffered
     - Diodes
   * - 1
     - 128
     - 36 (write data and address of the capture memories, two pins of one
       score-chain memory)
     - 538 for the 99 pins left
   * - 2
     - 6
     - 2
     - 13 for the 4 left
   * - 3
     - 3
     - 2
     - 2 for the 1 left
   * - 4
     - 0
     -
     -

Each round's route ended at 0 violations. A buffer for a pin on a macro's
side edge lands above the macro's upper edge at the pin's x (three address
pins of u_capture.u_ram_0); those pins passed the next check, but the
buffer is not beside the pin.

The first run of this stage stopped after the clean step, at the timing
check: the SPEF reader failed on an antenna buffer's net, whose name kept a
backslash from the escaped bracket of ``g_macro\[3\]``. Make then deleted the
stage's database. Names now keep only letters, digits and underscores, and
the stage gives its result its name only at the end. The clean step, the
extraction and the check then ran as separate commands with the committed scripts
(flow/eco_step.tcl, commit 1db91dc) on the route step's saved database,
which the new names do not touch, and the result was named 10_eco.odb as
the stage does; ``make`` then took the shift-mode stage from there.

Extracted and timed after the clean step: setup -0.047 ns, hold +0.053 ns
at ss. The worst path is B1's sign-off miss again, from the score chain's
stage register through eight buf_16 across the die to a lane sum:

::

    Startpoint: u_score_chain.stage_q[8]$_DFF_PN0_
    Endpoint: u_score_chain.lane_sum_i_q[11]$_DFF_P_
                         2.972    2.972   clock network delay (propagated)
       0.335    0.519    0.877    8.512 ^ _092621_/X (sky130_fd_sc_hd__buf_16)
       0.081    0.216    0.383   13.514 ^ wire1316/X (sky130_fd_sc_hd__buf_8)
                         2.856   13.967   clock network delay (propagated)
                                 -0.047   slack (VIOLATED)

The repair step had left it at +0.09 ns on the detailed route's wires; the
routes and antenna rounds after it took 0.14 ns. The stage would now run a
second round, but in this run it did not: with the time left, the
functional result of the first round went on to the shift-mode stage, so
B2's database carries the -0.047 ns path.

Shift-mode ECO
--------------

``make signoff ACQ=build/acq SIGNOFF_ARGS=--record`` took the flow from
10_eco.odb. Extracted at ss before the stage: hold -0.326 ns, the sign-off
figure of B1 (the trunk whole this time). The repair step changed 48 nets,
the route step routed them to 0 violations, and the clean step still found
the trunk broken (``core_clock_trunk 1 pin not visited``), routed it again,
ended at 0 violations and found no antenna violation. Extracted and timed
after that: hold +0.051 ns at ss, met in one round.

Sign-off
--------

The same target then ran the final stage (fill), the GDS, the whole
sign-off command and the project's own checks on the result, flow of commit
1db91dc with the functional ECO's steps after the route step run as separate commands as
told above::

    make signoff ACQ=build/acq SIGNOFF_ARGS=--record

::

    PASS  antenna      1 of 1 items passed, 224 s
    FAIL  electrical   15 of 19 items passed, 335 s
            fail slew/func/ss_100C_1v60: 265 pins over; worst ANTENNA_5993/DIODE 1.573 ns (at most 1.5)
            fail capacitance/func/ss_100C_1v60: 4 pins over; worst _126823_/Y 351.4 fF (at most 334.2)
            (the same two in shift mode)
    FAIL  slack        41 of 42 items passed, 338 s
            fail setup/func/ss_100C_1v60: -0.048995 ns (at least 0), u_score_chain.stage_q[8]$_DFF_PN0_/Q to
                 u_score_chain.lane_sum_i_q[11]$_DFF_P_/D; 1 of 24803 endpoints miss
    PASS  routing      6 of 6 items passed, 677 s
    PASS  lvs          10 of 10 items passed, 1267 s
    PASS  drc          3 of 3 items passed, 2136 s
    SIGNOFF FAIL acq (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen,
    rebuilt, levels, faults, record

The two failures had no pending row: the rows of B1's misses had been taken
out before the run, and rows for these two were written after it.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - B1
     - B2
   * - setup WNS at ss (func)
     - -0.0086 ns, 1 endpoint
     - -0.049 ns, 1 endpoint (the same path)
   * - hold, worst of both modes and three corners
     - -0.33 ns (shift, ss, 3 endpoints)
     - +0.051 ns (ff)
   * - hold at ss, tt, ff (shift)
     - -0.33, -0.074, -0.030 ns
     - +0.19, +0.11, +0.051 ns
   * - antenna nets
     - 8
     - 0
   * - pins over the slew / capacitance limit at ss
     - 0 / 0
     - 265 / 4
   * - cell area (no fill), utilisation
     - 708,581 um2, 49.4%
     - 708,516 um2, 49.4%
   * - wire length
     - 3.127 m
     - 3.131 m
   * - power, IR drop
     - 144.5 mW, 0.05%
     - 144.6 mW, 0.05%
   * - clock skew (sign-off figure), clock slew
     - 0.765 ns, 145 ps
     - 0.765 ns, 145 ps

Own checks in the same target, on the final database with the sign-off
SPEF, all passed:

::

    clk_core flops: 9470, latency 2.755 to 3.288 ns
    clk_core SRAM clock pins: 14, latency 2.959 to 3.417 ns
    ok: insertion delay 3.417 ns
    ok: skew among flops 0.532 ns
    ok: no scheduled offset is planned; the offset table is empty
    ok: hold buffers 0.23% of cell area (1633 of 708516 um2)
    ok: floorplan utilization 46.0% (47.0% with taps): macros 2276308, cells 560065, taps 61420, core 6168610 um2
    check_floorplan: pass
    scan-sim: PASS, 8 chains, 1481 shift cycles
    reset-sim: PASS, 8 outputs known on every edge from the internal releases
    views: all checks passed

The floorplan check now finds the SRAMs FIRM and traces all eight chains
through the hold delay cells on the scan inputs (both had failed on B1's
database). The target as a whole exited 1 because the sign-off command did.

.. image:: images/b2_final.png
   :width: 600

The picture (``scripts/layout_picture.py`` on 11_final.def) shows the same
floorplan as B1's; the antenna buffers and diodes of the capture memory's
data pins sit in the row of cells under the upper west macro.

Open after B2
-------------

* The functional ECO's second round did not run; the stage would have run
  it for the setup miss. Its check also counted no slew or capacitance
  misses, so the diodes of the antenna rounds went unrepaired. After B2 the
  check counts them and the repair step runs repair_design in both modes
  (commit 7a003fe, not yet through a run). That check step alone, run in
  functional mode on B2's shift-mode ECO result and the stage's own
  extraction of it, wrote ``-0.0470 0.0532 265 4`` (setup, hold, pins over
  the slew and the capacitance limit): the counts that sign-off gave, so the
  stage would have gone on to a second round.
* The worst setup path is a control register of the score chain that fans
  out through eight buf_16 across the die; repair keeps it near zero but
  each route moves it by 0.1 ns or so.
* The router breaks the clock trunk in every ECO route (three times in this
  run), and the clean step routes it again from its guides, after which the
  stage times the result. The trunk then differs from the one that the
  clock tree stage built; insertion (3.417 ns) and skew among flops
  (0.532 ns) came out within 0.01 ns of B1's.
* An SRAM pin buffer was placed 6 um outside the macro edge and moved by the
  legaliser beyond the 14 um halo; the flow now asks for a place outside the
  halo (commit 7a003fe).
