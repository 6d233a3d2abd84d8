D2: the defining run, SRAM clock pins inside the flops' window
==============================================================

Start: commit b71d3ba, cloned from the repository into a new folder with
``build`` a link to a new, empty folder under /var/cache, then
``make signoff SIGNOFF_ARGS=--record`` with 8 threads for every OpenROAD
stage. The flow is that of run D1 with two changes to the clock stage
(runs, M1 to M5): the SRAM clock regions are sized into a band ahead of the
flops' target and each SRAM leaf is trimmed at its pin (commit 3925c01),
and clk_core drives its clock mux without a port buffer (commit b71d3ba).
Every stage before the clock tree is unchanged, and D2's placed database is
byte for byte D1's. A first start on commit 3925c01 alone was stopped at
its clock stage, 12 minutes in, to take the port buffer out as well.

Stages
------

Wall time of each stage, from its stamp to its database (the stamp is
written when the stage starts):

.. list-table::
   :header-rows: 1

   * - Stage
     - D1
     - D2
   * - synthesis
     - 1 min 48 s
     - 1 min 24 s
   * - floorplan, power grid, scan replacement
     - 21 s
     - 19 s
   * - global placement and scan stitching
     - 2 min 7 s
     - 1 min 43 s
   * - placement repair and detailed placement
     - 5 min 11 s
     - 3 min 26 s
   * - clock tree and shift-mode hold
     - 3 min 30 s
     - 3 min 23 s
   * - global route (with repair and antennas)
     - 7 min 19 s
     - 5 min 7 s
   * - detailed route
     - 45 min 24 s
     - 28 min 44 s
   * - functional ECO (one round)
     - 72 min 48 s
     - 39 min 8 s
   * - shift-mode ECO (one round)
     - 27 min 19 s
     - 17 min 47 s
   * - fill and GDS
     - 36 s
     - 22 s
   * - from the clone to the GDS
     - 2 h 51 min
     - 1 h 44 min
   * - sign-off and the own checks
     - 65 min
     - 43 min (the sign-off run 26 min, drc 26 of them; the own checks and views 16 min)
   * - the whole ``make signoff``
     - 3 h 56 min
     - 2 h 27 min (``time``: real 147m0.551s)

Both runs shared the machine with their release run from the sign-off on.
Other load during D1's placement and routing was not recorded, so the
difference in those stages' times is not explained here.

Clock tree
----------

The clock stage's log ends the balance with the flop regions' target at
3.100 ns (D1: 3.311 ns) and the four SRAM leaves that a region step could
not bring into the band on clkdlybuf4s18_2:

::

    cts: balance round 7, regions 2.687 to 3.114 ns, target 3.100 ns
    cts: u_capture_u_ram_1_u_macro_clk0_leaf_buffer sky130_fd_sc_hd__clkdlybuf4s18_2 ...

The clock check on D2's 7_cts database, with the stage's own estimate, put
the flops at 2.737 to 3.117 ns and the SRAM clock pins at 2.756 to
2.890 ns, every stage 0.21 ns earlier than in trial M4.

Margin ahead of the ECO
-----------------------

Global route estimated -0.23 ns (TNS -0.81 ns) after its repair (D1:
-0.19 ns, TNS -0.57 ns). The functional ECO's extraction of the detailed
route read:

::

    eco: build/acq/9_droute.odb: worst setup slack 0.14589485588138998 ns, worst hold slack
         0.03973788077736486 ns, 91 pins over the slew limit, 5 over the capacitance limit

.. list-table::
   :header-rows: 1

   * - ECO
     - Repair
     - Route
     - Result after extraction
   * - functional, round 1
     - repair_design: 196 slew and 23 capacitance violations, 178 resized,
       39 buffers; no setup violation; 2 hold buffers
     - 665 changed nets (316 lifted to met3 and met4), 0 nets in violation
       after the route; antenna rounds 158 -> 17 -> 2 -> 0 pins (504
       diodes)
     - setup +0.437 ns, hold +0.064 ns, 0 slew or capacitance pins
   * - shift, round 1
     - hold -0.043 ns before; repair_design: 12 slew and 1 capacitance
       violations, 8 resized, 3 buffers; the hold endpoints then met with
       no hold buffer
     - 35 changed nets (19 lifted); antenna round 4 -> 0 pins (7 diodes)
     - hold +0.055 ns, 0 slew or capacitance pins

Sign-off
--------

``make signoff`` ran the whole sign-off on the final database (out folder
build/signoff/acq, ``--record``):

::

    PASS  slack        42 of 42 items passed, 300 s
    PASS  electrical   19 of 19 items passed, 298 s
    PASS  clocks       13 of 13 items passed, 415 s
    PASS  antenna      1 of 1 items passed, 231 s
    PASS  lvs          10 of 10 items passed, 916 s
    PASS  drc          3 of 3 items passed, 1576 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS acq: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check had nothing to compare in that checkout, which lies outside
the project's tree; in the project's own tree it passes (make ci). A
second run with ``--release`` (out folder build/signoff/release, 4 cores)
started once the first had begun and ran beside it on the same database:

::

    SIGNOFF PASS acq: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - D1
     - D2
   * - setup at ss, functional mode
     - +0.239 ns
     - +0.442 ns
   * - setup of the detailed route before the ECO (ECO's extraction)
     - +0.173 ns
     - +0.146 ns
   * - ECO rounds, functional / shift
     - 1 / 1
     - 1 / 1
   * - hold, worst of both modes, ss / tt / ff
     - +0.138 / +0.126 / +0.053 ns
     - +0.275 / +0.138 / +0.056 ns
   * - pins over the slew / capacitance limit
     - 0 / 0 (worst slew 0.850 ns)
     - 0 / 0 (worst slew 0.872 ns, an SRAM address pin at ss)
   * - antenna nets, router violations, DRC
     - 0, 0, pass
     - 0, 0, pass
   * - synthesized cells (buffers and ties aside)
     - 75,509 (73,685)
     - 75,509 (73,685)
   * - cell area (no fill)
     - 711,006 um2
     - 710,366 um2
   * - wire length
     - 3,111,975 um
     - 3,108,204 um
   * - power on the workload (estimate)
     - 145.1 mW
     - 145.0 mW
   * - static IR drop, VDD / VSS
     - 0.050% / 0.048%
     - 0.050% / 0.048% (0.895 / 0.868 mV)
   * - die area (goal at most 6,275,000 um2)
     - 6,274,757 um2
     - 6,274,757 um2
   * - clock_skew_ns, clock slew at tt (the command's figures)
     - 0.792 ns, 146.2 ps
     - 0.779 ns, 143.4 ps
   * - clk_core port skew at ss (the command's figure, limit 0.5 ns)
     - 0.155 ns
     - 0.137 ns
   * - coverage, lines / branches
     - 98.3% / 98.2%
     - 98.3% / 98.2%
   * - mutants caught, all / control
     - 28 of 30 / 17 of 20
     - 28 of 30 / 17 of 20 (survivors 6, 18, 95, 106, 107)

Own checks
----------

In the same ``make signoff``, with the scripts of commit b71d3ba and the
sign-off SPEF at ss for the clocks:

::

    clk_core flops: 9540, latency 2.707 to 3.127 ns
    clk_core SRAM clock pins: 14, latency 2.788 to 2.955 ns
    ok: insertion delay 3.127 ns
    ok: skew among flops 0.420 ns
    offset table: build/acq/clock_offsets.csv, 0 scheduled pins
    ok: every unscheduled SRAM clock pin within the flops' 2.707 to 3.127 ns
    ok: hold buffers 0.23% of cell area (1648 of 710366 um2)
    check_clocks: pass
    check_floorplan: pass
    scan-sim: PASS, 8 chains, 1491 shift cycles
    reset-sim: PASS, 8 outputs known on every edge from the internal releases
    views: all checks passed
    handoff-check: the hand-off constraints give the committed slacks

The hand-off constraint check compared ss, tt and ff in both modes. Then
``make reports`` in the same checkout wrote every report.

.. list-table::
   :header-rows: 1

   * - Clock figure at ss, sign-off SPEF
     - D1
     - D2
   * - clk_core insertion delay (target 3.2 ns, limit 3.5)
     - 3.347 ns
     - 3.127 ns
   * - skew among flops (target 0.3 ns, limit 0.6)
     - 0.482 ns
     - 0.420 ns
   * - flops
     - 2.866 to 3.347 ns
     - 2.707 to 3.127 ns
   * - SRAM clock pins
     - 2.685 to 3.092 ns, 9 before the earliest flop
     - 2.788 to 2.955 ns, all inside the flops' window

The picture shows D2's final database (runs/images/d2_final.png).

What the run shows
------------------

* The SRAM clock pins are inside the flops' window in the sign-off
  extraction, 0.081 ns after the earliest flop at the nearest, with no
  scheduled offset, and 0.172 ns before the latest. Against the tree's
  estimate, the ends of the pins' range read 0.03 and 0.07 ns later and the
  flops' window opened 0.03 ns earlier, within the spread that the band
  allows for.
* Without the port buffer, insertion fell by 0.22 ns to 3.127 ns and meets
  its target. The skew among flops fell from 0.482 to 0.420 ns and remains
  above its target of 0.3 ns: the flop regions are balanced within 0.25 ns
  of the latest, and the leaves of a region spread by about 0.1 ns more.
* One ``make signoff`` from a clean checkout into an empty folder took the
  design from RTL to SIGNOFF PASS in 2 h 27 min, with one ECO round in each
  mode and +0.442 ns of setup at ss.

Not checked here: the SRAM's own timing at any corner but typical (its
only view), as in every run.
