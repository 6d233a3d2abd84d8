B5: the ECO's changed long nets on met3 and met4
================================================

Start: flow of commit f41c99d, 8 threads, in run B4's build folder
(build/b4), whose stages up to the detailed route had been built there from
an empty folder and are byte for byte those of the cache (runs,
b4_fresh_folder.rst). Only the ECO's files had changed, so ``make gds``
started again at the functional ECO, and ``make signoff`` followed.

Cause
-----

On a routed database the global router routes only the nets that have no
wires, and counts none of the others. Run on B4's detailed route before any
edit (a trial of the repair step with a plain ``global_route`` first), it
printed:

::

    [INFO GRT-0096] Final congestion report:
    met1            595624             0            0.00%             0 /  0 /  0
    met2            626385             0            0.00%             0 /  0 /  0
    met3            612630             0            0.00%             0 /  0 /  0
    met4            423843             0            0.00%             0 /  0 /  0
    [INFO GRT-0014] Routed nets: 0

The ECO's incremental route of the changed nets therefore ran on an empty
grid, and there it put the long ones largely on met1 and met2, whose wires
have 5.7 times the resistance of met3's and met4's a micron in the
platform's figures. That an uncongested layer assignment prefers the
layers nearest the pins is this record's reading of the result; the
router's source was not read. In a trial, loading the stage-8 guides of
every net first (``read_guides`` on a file written from the database's
guides) changed none of the incremental route's guides, and neither had
the layer reservations (runs, b4_fresh_folder.rst). In another, a full
global route of the repaired netlist with every wire removed put some of
the worst tree's nets back on met3 and met4 and others lower than the
incremental route had (met1 / met2 / met3 / met4, um):

.. list-table::
   :header-rows: 1

   * - Net
     - Incremental route in the ECO
     - Full global route, wires removed
   * - _005755_
     - 462 / 925 / 35 / 186
     - 0 / 41 / 421 / 1,021
   * - _006604_
     - 518 / 1,076 / 393 / 62
     - 242 / 497 / 607 / 580
   * - _006603_
     - 48 / 566 / 545 / 0
     - 255 / 573 / 248 / 0
   * - _030979_
     - 242 / 407 / 262 / 145
     - 248 / 531 / 248 / 0

so the router's own layer choice was not kept either.

Fix
---

A lift step between the ECO's repair and route (flow/route_eco.tcl,
``lift_long_nets``): each changed net whose pins span 100 um or more (half
the perimeter of their box) gets a global route of its own with the signal
layers set to met3 and met4; the shorter changed nets keep the guides of
the incremental route, being marked special, which the global router
passes over, for that route only. The full global route of stage 8 leaves
met3 and met4 at 11% and 6% use, so there is room.

In a trial on B4's first-round repaired database, the lift routed 312 of
the 617 changed nets in 18 s with no overflow, at 1.7% use of met3 and
met4, and the 305 others kept their guides (a probe net had six before and
after).

Functional ECO
--------------

.. list-table::
   :header-rows: 1

   * - Round
     - Repair
     - Setup the repair expected
     - Lift
     - Route
     - Setup after extraction
   * - 1
     - as B4's first round (the same database and repair): repair_design
       169 resized, 31 buffers; setup 8 buffers, 2 resized; hold 2
       buffers; largest move 77.7 um
     - +0.164 ns
     - 312 of 617 changed nets
     - 653 nets in violation after the route step (B4: 979), then 0;
       antenna rounds 169 -> 136 -> 6 -> 0 pins (38 SRAM pins buffered,
       566 diodes)
     - -0.192 ns (B4: -0.513)
   * - 2
     - repair_design: 20 slew and 2 capacitance violations, 13 resized, 3
       buffers; setup: 9 endpoints, 1 buffer, 1 resized
     - +0.166 ns
     - 36 of 62 changed nets
     - 0 violations; antenna rounds 6 -> 5 -> 0 pins (1 SRAM pin
       buffered, 17 diodes)
     - +0.051 ns (B4: -0.105)

::

    eco: build/b4/10_eco_clean.odb: worst setup slack 0.05115463752938067 ns, worst hold slack
         0.052490457910389234 ns, 0 pins over the slew limit, 0 over the capacitance limit
    eco: func mode met after 2 rounds

The route of the first round still took 0.36 ns from what the repair
expected, against 0.68 ns in B4; the second round's took 0.12 ns, against
0.27 ns.

The worst tree's nets, per layer, from each database's wires (um; the
driver's net, sinks in brackets):

.. list-table::
   :header-rows: 1

   * - Driver
     - Detailed route: met1 / met2 / met3 / met4
     - B4, after round 1
     - B5, final database
   * - _066204_
     - 98 / 123 / 577 / 960 (12)
     - 439 / 872 / 14 / 180 (4)
     - 2 / 15 / 487 / 1,019 (4)
   * - _067092_
     - 428 / 598 / 64 / 10 (11)
     - 37 / 553 / 520 / 0 (5)
     - 5 / 28 / 519 / 523 (5)
   * - _067093_
     - 366 / 536 / 384 / 522 (8)
     - 715 / 1,066 / 0 / 0 (9)
     - 3 / 5 / 488 / 511 (4)
   * - _092621_
     - 14 / 19 / 513 / 1,010 (7)
     - 44 / 28 / 431 / 514 (4)
     - 4 / 15 / 519 / 508 (3)
   * - _067091_
     - 477 / 581 / 0 / 0 (9)
     - unchanged
     - unchanged

_067091_'s net, which no round changed, is still the detailed route's: a
net of 1,058 um on met1 and met2 from stage 8's global route. The lift
does not touch it; the same rule at stage 8 would.

Shift-mode ECO
--------------

Hold at ss was -0.324 ns before the repair (B4: -0.323 ns); one round of
24 hold buffers and a route of 53 nets (4 of them lifted) gave:

::

    eco: build/b4/10_eco_shift_clean.odb: worst setup slack 16.285657727779746 ns, worst hold slack
         0.050798144906091226 ns, 0 pins over the slew limit, 0 over the capacitance limit
    eco: shift mode met after 1 rounds

The final stage and the GDS followed (check_gds: PASS, 8 SRAMs, 530,357
standard cells of which 395,034 fill).

Sign-off
--------

With run B2's five pending rows (setup, slew and capacitance at ss) still
in place, a first ``signoff run --only slack,electrical`` on this database
failed only on those rows ("nothing fails under the pending row ...:
remove the row"). With the rows removed, ``make signoff`` (out folder
build/signoff/b5, ``--record``) printed:

::

    PASS  electrical   19 of 19 items passed, 393 s
    PASS  slack        42 of 42 items passed, 400 s
    PASS  lvs          10 of 10 items passed, 1329 s
    PASS  drc          3 of 3 items passed, 2209 s
    SIGNOFF PASS acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - B2
     - B5
   * - setup at ss, functional mode
     - -0.049 ns
     - +0.051 ns
   * - hold, worst of both modes, ss / tt / ff
     - +0.19 / +0.11 / +0.051 ns
     - +0.190 / +0.107 / +0.051 ns
   * - pins over the slew / capacitance limit at ss
     - 265 / 4
     - 0 / 0
   * - antenna nets, router violations, opens, shorts
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - cell area (no fill)
     - 708,516 um2
     - 709,812 um2
   * - wire length
     - 3,130,850 um
     - 3,131,780 um
   * - power on the workload (estimate)
     - 144.6 mW
     - 144.7 mW
   * - static IR drop, VDD / VSS
     - 0.05%
     - 0.050% / 0.048% (0.895 / 0.868 mV)
   * - clock_skew_ns (the command's figure)
     - 0.765 ns
     - 0.775 ns (clock slew 149.6 ps)

The worst setup path at ss is still the register tree of
``u_score_chain.stage_q[8]`` (build/signoff/b5/timing/func/ss_100C_1v60/setup.rpt):

::

    Startpoint: u_score_chain.stage_q[8]$_DFF_PN0_
    Endpoint: u_score_chain.lane_sum_q_q[15]$_DFF_P_
     3  287.6097    0.4470    0.4524    5.7601 ^ _066204_/X (sky130_fd_sc_hd__buf_16)
     8  217.5629    0.3108    0.5085    6.2686 ^ _067091_/X (sky130_fd_sc_hd__buf_16)
     4  219.4422    0.3525    0.7867    7.0553 ^ _067092_/X (sky130_fd_sc_hd__buf_16)
     3  227.9513    0.3636    0.5185    7.5738 ^ _067093_/X (sky130_fd_sc_hd__buf_16)
    10  202.0270    0.3532    0.6962    9.3241 ^ _067095_/X (sky130_fd_sc_hd__buf_12)
    10   73.5632    0.6133    0.9819   10.3060 ^ _067096_/X (sky130_fd_sc_hd__clkbuf_2)
                                          13.3057   data arrival time
                                          13.3569   data required time
                                           0.0512   slack (MET)

The project's own checks in the same ``make signoff`` (sign-off SPEF at ss
for the clocks):

::

    ok: insertion delay 3.417 ns
    ok: skew among flops 0.520 ns
    ok: no scheduled offset is planned; the offset table is empty
    ok: hold buffers 0.23% of cell area (1633 of 709812 um2)
    check_clocks: pass
    scan-sim: PASS, 8 chains, 1481 shift cycles
    reset-sim: PASS, 8 outputs known on every edge from the internal releases
    views: all checks passed

The floorplan check passed as well (placement utilization 94.9% of the
free core with taps aside, 9,899 scan flops in eight chains).

What the run shows
------------------

* The ECO's setup loss came from its incremental global route on a grid
  that held no other net, not from the number of changed nets alone:
  with the long changed nets on met3 and met4, the first round lost
  0.36 ns against 0.68 and the second 0.12 ns against 0.27, and the ECO
  met setup after two rounds.
* The flow from the detailed route to the GDS ran in one ``make gds``
  (about 1 h 50 min) and ``make signoff`` in about 52 minutes, drc 37 of
  them. With B4, which built stages 1 to 9 from an empty folder on flow
  2ba60cf (unchanged since for those stages, so make reused them), every
  stage of the signed-off database was made by ``make`` from committed
  files.
* Setup is met by 0.051 ns. The tree still runs through one net of
  1,058 um on met1 and met2 (_067091_), laid by stage 8's global route,
  and the score-chain stage register still drives it through a serial
  chain of buffers.
* Targets within their limits but not met: insertion 3.417 ns (target
  3.2, limit 3.5) and skew 0.520 ns among flops (target 0.3, limit 0.6).

After the run, the comment above ``lift_long_nets`` was reworded so that
it states only what the runs showed; the code is commit f41c99d's. Since
a stage reruns when its inputs' content changes, the next ``make`` in this
folder runs the ECO stages again.
