D3: the first run with spare cells, and its continuation D3c
============================================================

Start: commit 964056a, cloned beside the project's own checkout, so that
the lock check had the locked limits to compare, with ``build`` a link to a
new, empty folder under /var/cache, then ``make signoff
SIGNOFF_ARGS=--record`` with 8 threads for every OpenROAD stage. The flow
is that of run D2 with the spare stage after detailed placement (trial T1)
and the timing models written in two sessions and checked against flat
timing. Every stage before the spare stage is unchanged.

D3 ended at SIGNOFF FAIL. Both causes were found, and an ECO stage that
removes them was added. Run D3c continued D3's databases through that stage
in a new checkout, and passed sign-off. D3c is not a clean run, and the
spares of both runs miss their reach on cells added after the spare stage,
so release 1.2 is not signed off.

Stages
------

Wall time of each stage, from its stamp to its database:

.. list-table::
   :header-rows: 1

   * - Stage
     - D2
     - D3
   * - synthesis
     - 1 min 24 s
     - 59 s
   * - floorplan, power grid, scan replacement
     - 19 s
     - 12 s
   * - global placement and scan stitching
     - 1 min 43 s
     - 1 min 10 s
   * - placement repair and detailed placement
     - 3 min 26 s
     - 2 min 15 s
   * - spare cells
     - 
     - 33 s
   * - clock tree and shift-mode hold
     - 3 min 23 s
     - 2 min 9 s
   * - global route (with repair and antennas)
     - 5 min 7 s
     - 3 min 32 s
   * - detailed route
     - 28 min 44 s
     - 24 min 40 s
   * - functional ECO
     - 39 min 8 s (one round)
     - 48 min 31 s (two rounds)
   * - shift-mode ECO
     - 17 min 47 s (one round)
     - 17 min 39 s (two rounds)
   * - fill and GDS
     - 22 s
     - 19 s
   * - from the clone to the GDS
     - 1 h 44 min
     - 1 h 44 min

Trial T1b ran the same stages beside D3 until the detailed route, at a
lower priority.

Spares
------

The spare stage placed 119 groups, 1,785 cells and 16,229 um2 (2.43% of the
logic cells at placement), with 238 fill_1 beside the tie cells, and moved
no other cell. The detailed route read +0.215 ns of setup before the ECO
(D2: +0.146 ns) with 35 pins over the slew limit (D2: 91), so the spares
cost no closure there:

::

    eco: build/acq/9_droute.odb: worst setup slack 0.21487789933363302 ns, worst hold slack
         0.04649225580560616 ns, 35 pins over the slew limit, 5 over the capacitance limit

What failed
-----------

::

    FAIL  parasitics   0 of 3 items passed, 269 s
            fail ss_100C_1v60: 1 of 78603 loaded nets have no or partial parasitics (unrouted or open?): core_clock_trunk
    FAIL  electrical   15 of 19 items passed, 269 s
            fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_score_chain.g_macro[1].u_ram.u_macro/dout1[15] 30.03 fF (at most 27.56)
    FAIL  routing      4 of 7 items passed, 561 s
            fail opens: 1 of 78859 signal nets open: core_clock_trunk (core_clock_pin_buffer/X on li1 at 1428.078 36.093 um does not reach core_clock_centre_buffer/A)
    FAIL  lvs          9 of 10 items passed, 828 s
            fail opens: 1 opens: core_clock_trunk is in 2 pieces, the smallest with core_clock_pin_buffer/X (1423.24, 36.72)
    FAIL  drc          3 of 5 items passed, 1377 s
            fail rule/m3.6: 2 of 'm3.6 : min. m3 area : 0.240um²' at (1382.99, 1173.34) in acq, (1389.66, 1173.34) in acq
    SIGNOFF FAIL acq (not signed off): 24 passed; failed: routing, drc, lvs, parasitics, electrical; ...

* SRAM output. The detailed route took SC1's ``dout1[15]`` to its load
  buffer, 45 um away, over about 150 um of wire (26.8 fF of wire against
  3.5 fF for the same net in D2). The sign-off extraction gives 30.03 fF
  against the SRAM view's limit of 27.56. Neither functional ECO round's
  repair_design touched the net, which a macro drives, so the ECO ran a
  second round in each mode for nothing and ended "still missed".
* Clock trunk. In every ECO round the router stops on the trunk at the
  clk_core pin buffer (DRT-0206, "1 pin not visited", a guide that misses
  the pin), and the route step routes the trunk again from the same guides.
  D2 met this twice and came through. In D3's second functional round the
  trunk was left open at the pin buffer with no error from the router; the
  routing, LVS, parasitics and DRC failures (min area of the stub) are all
  this one net. The own clock check read 2.703 ns of insertion on it, which
  is meaningless with the trunk open.
* The own floorplan check failed the spare reach: 76 cells beyond 150 um,
  of which 59 antenna diodes and 17 hold and repair buffers and an SRAM
  clock leaf buffer, all added after the spare stage where no logic stood
  at placement (farthest 222 um).

The scan shift through all eight chains, the four-state reset run and the
sign-off's function, equivalence, crossing, slack, clock, IR and power
checks passed.

Fixes
-----

* A stage after the shift-mode ECO (``flow/eco_outputs.tcl``,
  ``10_eco_outputs``) buffers every SRAM output whose net is above 75% of
  its capacitance limit on the shift ECO's extraction, with a buf_4 just
  outside the halo that takes every load, and routes the clock trunk once
  more from new guides (commits 25c1771 and 23a5dfc).
* The spare groups cover the rows rather than the placed cells (commit
  784ab6b): 134 groups on the same placement, and every cell of D3's final
  database within 140.9 um of one. Antenna diodes are no longer counted as
  logic cells by the floorplan check.

D3c
---

D3c is a new checkout of commit 23a5dfc beside the project's own, whose
build folder took a copy of D3's databases and stamps up to the shift-mode
ECO. ``make signoff SIGNOFF_ARGS=--record`` found every stamp up to that
stage unchanged and ran only the new stage, fill, GDS, the whole sign-off
and the own checks. The new stage took 4 min 13 s:

::

    eco_outputs: u_score_chain.g_macro[1].u_ram.u_macro/dout1[15] drives 30.03 fF against 27.56
    eco_outputs: u_score_chain.g_macro[1].u_ram.u_macro/dout1[15] gets a buffer at (2448.97, 1063.08)
    eco_outputs: core_clock_trunk is routed again from new guides
    route: 0 nets in violation after round 0
    antennas: 0 pins in violation before round 1

The sign-off run then passed, the lock check included:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  parasitics   3 of 3 items passed, 212 s
    PASS  electrical   19 of 19 items passed, 212 s
    PASS  slack        42 of 42 items passed, 214 s
    PASS  clocks       13 of 13 items passed, 320 s
    PASS  routing      6 of 6 items passed, 416 s
    PASS  lvs          10 of 10 items passed, 775 s
    PASS  drc          3 of 3 items passed, 1327 s
    SIGNOFF PASS acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - D2
     - D3c
   * - setup at ss, functional mode
     - +0.442 ns
     - +0.329 ns
   * - setup of the detailed route before the ECO (ECO's extraction)
     - +0.146 ns
     - +0.215 ns
   * - hold, worst of both modes, ss / tt / ff
     - +0.275 / +0.138 / +0.056 ns
     - +0.134 / +0.130 / +0.041 ns
   * - pins over the slew / capacitance limit
     - 0 / 0
     - 0 / 0
   * - antenna nets, router violations, DRC
     - 0, 0, pass
     - 0, 0, pass
   * - cell area (no fill)
     - 710,366 um2
     - 727,703 um2 (16,229 of it spares)
   * - wire length
     - 3,108,204 um
     - 3,124,677 um
   * - power on the workload (estimate)
     - 145.0 mW
     - 145.1 mW
   * - static IR drop, VDD
     - 0.050%
     - 0.050% (0.895 mV)
   * - clock slew at tt (the command's figure, limit 150 ps)
     - 143.4 ps
     - 142.2 ps
   * - clk_core port skew at ss (the command's figure, limit 0.5 ns)
     - 0.137 ns
     - 0.153 ns
   * - coverage, mutants
     - 98.3% / 98.2%, 28 of 30 / 17 of 20
     - the same, survivors 6, 18, 95, 106, 107

The worst setup path at ss moved to the difference detector's lane 2
multiplier (``real_low_q[2]`` to ``product[61]``, +0.329 ns), which was
not among D2's worst; D2's worst path (``high_read_q[6]`` to lane 2's
``real_low_q``) now reads +0.438 ns. The detailed route was better than
D2's before the ECO, and the ECO's repair works to a 0.15 ns margin, so the
loss came in the ECO's repair and routes; it was not traced to the spares.
The worst hold at ff is the input ``ctl_switch_window`` into
``u_ctrl.switch_q`` (+0.041 ns), under the ECO's 0.05 ns hold margin on
the sign-off extraction.

Own checks
----------

In the same ``make signoff``, with the sign-off SPEF at ss for the clocks:

::

    clk_core flops: 9540, latency 2.711 to 3.108 ns
    clk_core SRAM clock pins: 14, latency 2.774 to 2.954 ns
    ok: insertion delay 3.108 ns
    ok: skew among flops 0.397 ns
    ok: hold buffers 0.23% of cell area (1648 of 727703 um2)
    check_clocks: pass
    FAIL: 76 logic cells lie beyond 150 um of every spare group, the farthest ANTENNA_7656 at 425.0 um
    check_floorplan: 1 failures
    scan-sim: PASS, 8 chains, 1491 shift cycles
    reset-sim: PASS, 8 outputs known on every edge from the internal releases

The floorplan check of commit 23a5dfc counted antenna diodes as logic
cells. With the current check, which leaves them out, D3c's final database
reads:

::

    ok: all 2023 spare cells where /var/cache/bluegill-acq/d3c/acq/6_spares.odb placed them
    ok: spare cells 16229 um2 in 119 groups, 2.35% of the 691482 um2 of logic cells
    FAIL: 17 logic cells lie beyond 150 um of every spare group, the farthest hold1120 at 224.4 um
    ok: every spare group complete, fixed, tied by its own tie cell and open at its outputs

The views then passed every check, the hand-off constraints gave the
committed slacks at ss, tt and ff in both modes, and the models timed every
port as the flat database does:

::

    spare_inventory: build/acq/views/acq_spares.csv: 1785 cells in 119 groups
    views: all checks passed
    handoff-check: the hand-off constraints give the committed slacks
    shift  ss_100C_1v60  setup        95             2         +0.029965  ring_out_data[4]
    model-check: the models time every port as the flat database does, within 0.04 ns

so ``make signoff`` failed on the spare reach alone. A run with
``--release`` on D3c's database (out folder build/signoff/release, 4
cores), started once the first sign-off had ended, passed as well:

::

    SIGNOFF PASS acq: 30 passed; not applicable: frozen, rebuilt, levels, faults

The picture shows D3c's final database with its 119 spare groups as green
squares (runs/images/d3c_final.png); runs/images/spares_plan.png shows the current
plan's 134 groups on the same placement.

What the runs show
------------------

* The spares cost nothing at placement and the detailed route: no logic
  cell moved, and the route before the ECO was 0.07 ns better than D2's.
  The clock figures are within D2's: insertion 3.108 ns (D2 3.127), skew
  among flops 0.397 ns (0.420), SRAM clock pins 2.774 to 2.954 ns inside
  the flops' 2.711 to 3.108 ns, clock slew 142.2 ps (143.4).
* Setup at sign-off came out 0.11 ns below D2's and hold at ff 0.015 ns
  below, both met; the causes are in the ECO, as above.
* The ECO's routing has two faults that D2 did not show: a reroute of the
  clock trunk from stale guides can leave it open silently, and
  repair_design does not buffer an SRAM output. The output-buffer stage
  covers both, in 4 min.
* Spares placed among the cells of the placed database do not cover the
  buffers that later stages add; the plan now covers the rows.

Not run: a clean ``make signoff`` of the current flow, and ``make
reports`` on D3c. Not checked here: the SRAM's own timing at any corner but
typical (its only view).
