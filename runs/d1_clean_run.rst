D1: the defining run, from a clean checkout into an empty build folder
======================================================================

Start: commit b797fc8, cloned from the repository into a new folder with
``build`` a link to a new, empty folder under /var/cache, then
``make signoff SIGNOFF_ARGS=--record`` with 8 threads for every OpenROAD
stage. The flow is that of run B5 with the three closure fixes of run K1
that were kept: one slot-timing register for each score-chain macro
(commit 8fe130e), SRAM clock regions by die quarter and macro edge (commit
7cb93db), and no long-net lift at global route (reverted in b797fc8). A
first start on commit 4df7180, which still lifted the worst paths' long nets
at global route, was stopped in its detailed route once run K1 had shown
the lift to be worse.

Stages
------

Wall time of each stage, from its stamp to its database (the stamp is
written when the stage starts):

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - synthesis
     - 1 min 48 s
   * - floorplan, power grid, scan replacement
     - 21 s
   * - global placement and scan stitching
     - 2 min 7 s
   * - placement repair and detailed placement
     - 5 min 11 s
   * - clock tree and shift-mode hold
     - 3 min 30 s
   * - global route (with repair and antennas)
     - 7 min 19 s
   * - detailed route
     - 45 min 24 s
   * - functional ECO (one round)
     - 72 min 48 s
   * - shift-mode ECO (one round)
     - 27 min 19 s
   * - fill and GDS
     - 36 s
   * - from the clone to the GDS
     - 2 h 51 min
   * - sign-off and the own checks
     - 65 min (the sign-off run 49 min, drc 44 of them; the own checks and views 16 min)
   * - the whole ``make signoff``
     - 3 h 56 min (``time``: real 235m49s)

Margin ahead of the ECO
-----------------------

The functional ECO extracts its input with the kit's calibre-derived rules,
as sign-off does, before it edits anything. On the detailed route it read:

::

    eco: build/acq/9_droute.odb: worst setup slack 0.17256152550865148 ns, worst hold slack
         0.04382194731125625 ns, 34 pins over the slew limit, 3 over the capacitance limit

B5's detailed route had read -0.705 ns, so the routed database now meets
setup before any ECO round, and the round only repairs slew, capacitance
and three hold endpoints. Global route had estimated -0.19 ns
(TNS -0.57 ns) after its repair, on the diff detector's multiplier paths;
the detailed route with extraction came out 0.36 ns better there.

.. list-table::
   :header-rows: 1

   * - ECO
     - Repair
     - Route
     - Result after extraction
   * - functional, round 1
     - repair_design: 186 slew and 29 capacitance violations, 169 resized,
       44 buffers; no setup violation; 3 hold buffers
     - 640 changed nets (307 lifted to met3 and met4), 837 nets in
       violation after the route, then 0; antenna rounds 147 -> 6 -> 2 ->
       1 -> 1 pins (31 SRAM pins buffered, 415 diodes)
     - setup +0.242 ns, hold +0.057 ns, 0 slew or capacitance pins
   * - shift, round 1
     - hold -0.075 ns before; repair_design: 8 slew and 1 capacitance
       violations, 7 resized, 1 buffer; the hold endpoints then met with no
       hold buffer
     - 31 changed nets (14 lifted); antenna round 2 -> 0 pins (4 diodes)
     - hold +0.053 ns, 0 slew or capacitance pins

The functional ECO left one pin in antenna violation after its last round
(``u_pilot_delay.write_high_address_q[3]``, side-area ratio 1,764 against
400); the shift ECO's first antenna round, which checks every net, repaired
it with diodes.

Sign-off
--------

``make signoff`` ran the whole sign-off on the final database (out folder
build/signoff/acq, ``--record``):

::

    PASS  slack        42 of 42 items passed, 478 s
    PASS  electrical   19 of 19 items passed, 471 s
    PASS  antenna      1 of 1 items passed, 268 s
    PASS  lvs          10 of 10 items passed, 1526 s
    PASS  drc          3 of 3 items passed, 2610 s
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
     - B5
     - D1
   * - setup at ss, functional mode
     - +0.051 ns
     - +0.239 ns
   * - setup of the detailed route before the ECO (ECO's extraction)
     - -0.705 ns
     - +0.173 ns
   * - ECO rounds, functional / shift
     - 2 / 1
     - 1 / 1
   * - hold, worst of both modes, ss / tt / ff
     - +0.190 / +0.107 / +0.051 ns
     - +0.138 / +0.126 / +0.053 ns
   * - pins over the slew / capacitance limit
     - 0 / 0
     - 0 / 0 (worst slew 0.850 ns, an SRAM address pin at ss)
   * - antenna nets, router violations, opens, shorts
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - synthesized cells (buffers and ties aside)
     - 75,504 (73,698)
     - 75,509 (73,685)
   * - cell area (no fill)
     - 709,812 um2
     - 711,006 um2
   * - wire length
     - 3,131,780 um
     - 3,111,975 um
   * - power on the workload (estimate)
     - 144.7 mW
     - 145.1 mW
   * - static IR drop, VDD / VSS
     - 0.050% / 0.048%
     - 0.050% / 0.048% (0.895 / 0.868 mV)
   * - die area (goal at most 6,275,000 um2)
     - 6,274,757 um2
     - 6,274,757 um2
   * - clock_skew_ns, clock slew (the command's figures)
     - 0.775 ns, 149.6 ps
     - 0.792 ns, 146.2 ps
   * - coverage, lines / branches
     - 98.3% / 98.2%
     - 98.3% / 98.2%
   * - mutants caught, all / control
     - 28 of 30 / 16 of 20
     - 28 of 30 / 17 of 20

Own checks
----------

In the same ``make signoff``, with the scripts of commit b797fc8 and the
sign-off SPEF at ss for the clocks:

::

    clk_core flops: 9540, latency 2.866 to 3.347 ns
    clk_core SRAM clock pins: 14, latency 2.685 to 3.092 ns
    ok: insertion delay 3.347 ns
    ok: skew among flops 0.482 ns
    ok: hold buffers 0.23% of cell area (1658 of 711006 um2)
    check_clocks: pass
    check_floorplan: pass
    scan-sim: PASS, 8 chains, 1491 shift cycles
    reset-sim: PASS, 8 outputs known on every edge from the internal releases
    views: all checks passed
    handoff-check: the hand-off constraints give the committed slacks

The clock check of commit 98cb403, which came after b797fc8 and holds every
SRAM clock pin to the flops' window unless the offset table schedules it,
fails on this database (run from the project's tree on D1's final database
and SPEF):

::

    FAIL: SRAM clock pin u_capture.u_ram_0.u_macro/clk0 at 2.734 ns, outside the flops' 2.866 to 3.347 ns and not scheduled
    FAIL: SRAM clock pin u_pilot_delay.u_ram_1.u_macro/clk0 at 2.685 ns, outside the flops' 2.866 to 3.347 ns and not scheduled
    ...
    check_clocks: 9 failures

Nine of the 14 pins are early, by 0.035 to 0.181 ns: every clk0 pin and
one clk1. The SRAM regions now stay at clkbuf_16 and serve one or two pins
each, and the tree step's estimate put them at 2.657 to 2.969 ns against
3.000 to 3.325 ns for the flop regions; the extraction moved the SRAM pins
by about as much as the flops, not 0.2 ns more as B5's one long region had.
No read or write path needs an early SRAM clock, so none is scheduled, and
the miss stands open in signoff/pending (an own row). Balancing the SRAM
regions to the flops' target at the tree step, now that their estimate
tracks the extraction, is the next change.

What the run shows
------------------

* One ``make signoff`` from a clean checkout into an empty folder took the
  design from RTL to SIGNOFF PASS in 3 h 56 min, 2 h 51 min of it to the
  GDS.
* With the score chain's slot timing copied for each macro, the detailed
  route met setup before the ECO; the ECO's one round for each mode
  repaired slew, capacitance and hold, and the setup margin rose from
  +0.051 to +0.239 ns.
* The SRAM clock pins moved from late (B5, up to 0.119 ns after the latest
  flop) to early (up to 0.181 ns before the earliest). Insertion fell from
  3.417 to 3.347 ns and the skew among flops from 0.520 to 0.482 ns, both
  still above their targets.
