B1: whole flow with the engines' registers apart
================================================

Start: the RTL with the engine's pair and octet registers in generate blocks
of their own, synthesis with the keep hook on each engine's tap controls,
shift-mode constraints that hold the functional inputs, and repair at global
route with the margins of run DR2. Every stage ran from synthesis in the
folder build/b1 (``make gds ACQ=build/b1``, 8 threads), with the twin clock
drivers of the C5 trial routed for the first time.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - F1
     - B1
   * - cells at synthesis
     - 74,880
     - 75,512
   * - clock tree, placement estimate: insertion, skew among flops
     - not taken
     - 3.225 ns, 0.425 ns
   * - global route, before repair: WNS, TNS
     - -4.36 ns, -868 ns
     - -3.20 ns, -174 ns
   * - global route, after repair
     - -0.62 ns, -2.71 ns
     - +0.02 ns, 0.00 ns
   * - detailed route
     - 65 min, 0 violations, 3.36 m
     - 44 min, 0 violations, 3.12 m
   * - extracted at ss, before the ECO
     - -1.53 ns (313 endpoints)
     - -0.71 ns, -2.25 ns (9 endpoints)
   * - after the ECO (functional), extracted
     - -0.32 ns (1,168 nets routed again)
     - -0.09 ns, -0.09 ns (31 nets)

The tap controls now sit beside their engines, and the worst path of F1
(eight buffers in a row from one merged flop) is gone. The functional ECO
resized 11 cells, cloned 3, and added 4 buffers and 2 hold buffers. The
shift-mode ECO found nothing to repair (hold +0.06 ns on its extraction).

Router stops
------------

The ECO route stopped twice before it finished, each time on a net it had
not been asked to touch:

::

    [ERROR DRT-1231] Pin u_ring_slave.u_node.status_cdc_q\[184\]$_DFFE_PN0P_/RESET_B does not have access point
    [ERROR DRT-1231] Pin u_score_chain.score_valid$_DFF_PN0_/RESET_B does not have access point
    Error: core_clock_trunk 4 pin not visited #guides = 40
    [ERROR DRT-0206] checkConnectivity error.

The first two are reset pins beside new cells, and the third is the clock
trunk, which carries the double-width rule, after a later route had torn up
part of it. The ECO route (``flow/route_eco.tcl``) now destroys the wires of
the net named in such a stop and routes again, and the clean-up stage does
the same for the trunk, whose name the router prints only to the terminal.

The functional ECO's route also ended at 140 violations, unchanged over its
last passes (129 shorts, 11 spacing), all between a new or rerouted net and
an old one, some with the rails. A second route of the same database
brought them to 5 on its own. The clean-up stage (``flow/route_clean.tcl``)
routes the design once more, destroys the wires of every net in the
router's report and routes those again, then runs the antenna rounds.

The clean-up stage's first route hit the broken trunk (DRT-0206), routed the
trunk again from its guides and ended at 0 violations, with no net left to
tear up. Its antenna rounds found 23, 12 and 8 nets, and 8 remain.

.. image:: images/b1_final.png
   :width: 600

Sign-off
--------

The whole sign-off command ran on the final database, built by the flow of
commit 1c3555f::

    make signoff ACQ=build/b1 SIGNOFF_ARGS=--record

::

    PASS  lvs          10 of 10 items passed, 1382 s
    PASS  drc          3 of 3 items passed, 2432 s
    FAIL  electrical   19 of 23 items passed (the four slew and capacitance rows of F1 in
                       signoff/pending, which nothing fails any more)
    OPEN  slack        38 of 42 items passed
          fail setup/func/ss_100C_1v60: -0.0086 ns, u_score_chain.stage_q[8]$_DFF_PN0_/Q to
               u_score_chain.lane_sum_i_q[11]$_DFF_P_/D; 1 of 24803 endpoints miss
          fail hold/shift/ss_100C_1v60: -0.3268 ns, scan_in[3] to u_diff_detect.product[21]$_SDFF_PN1_/SCD;
               3 of 24787 endpoints miss
    OPEN  antenna      8 nets break an antenna rule: _041990_ on met2 at _115872_/A1 (ratio 1773.31,
                       at most 400.00), net1096 on met4 at u_capture.u_ram_1.u_macro/din0[7] ...
    SIGNOFF FAIL acq (not signed off): 26 passed; failed: electrical; open: antenna, slack

Every other check passed, rtl among them (run F1 had failed it). The
electrical failure is the stale pending rows alone, which are now removed.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - F1
     - B1
   * - setup WNS, TNS at ss (func)
     - -1.63 ns, -169 ns
     - -0.0086 ns, -0.0086 ns
   * - hold, worst mode and corner
     - -2.40 ns (shift, ss, 141 endpoints)
     - -0.33 ns (shift, ss, 3 endpoints)
   * - hold at ss, tt, ff (func)
     - met
     - +0.18, +0.11, +0.05 ns
   * - slew and capacitance violations at ss
     - 749 and 124 pins
     - none
   * - antenna violations
     - 111 nets
     - 8 nets
   * - clock slew at tt
     - 147 ps
     - 145 ps
   * - cell area, utilisation
     - 696,464 um2, 49.3%
     - 708,581 um2, 49.4%
   * - power on the workload, IR drop
     - 145.4 mW, 0.05%
     - 144.5 mW, 0.05%

The project's own checks on B1 with the command's slow-corner SPEF:

::

    clk_core flops: 9470, latency 2.755 to 3.287 ns
    clk_core SRAM clock pins: 14, latency 2.961 to 3.425 ns
    ok: insertion delay 3.425 ns
    ok: skew among flops 0.532 ns
    ok: no scheduled offset is planned; the offset table is empty
    ok: hold buffers 0.20% of cell area (1393 of 708581 um2)
    scan-sim: PASS, 8 chains, 1481 shift cycles
    reset-sim: PASS, 8 outputs known on every edge from the internal releases

The floorplan check failed on B1's final database:

::

    FAIL: u_capture.u_ram_0.u_macro is PLACED, not fixed      (and the other seven SRAMs)
    FAIL: chain 0 breaks or forks after 0 flops (next: )      (and the other seven chains)

The chain trace stopped at the hold delay cells that the shift-mode repair
puts on the scan inputs; the trace now passes through delay cells and finds
all eight chains. The SRAMs lost their FIRM status in the ECO stage, which
locked every old cell around legalisation and set them all to PLACED
afterwards. The ECO stage now gives each cell its own status back; B1's
database predates that fix and keeps the fault.

The own-check steps of ``make signoff`` did not run from that target: the
ECO fix above changed ``flow/eco.tcl`` while the sign-off command was
running, so the first of them began to rebuild the ECO stage and was
stopped. check-clocks, check-floorplan, scan-sim, reset-sim and views then
ran as separate make targets on B1's final database, held with ``make -o``. The views passed
their checks (``views: all checks passed``); their bad input was not run
again.

Open after B1
-------------

* The clean-up stage reroutes nets after the last timing repair. Its trunk
  reroute moved the shift-mode clock enough to undo the hold repair on three
  scan inputs, and the one setup miss appeared there too. Timing must be
  checked, and if need be repaired, after the clean-up.
* Eight antenna nets remain, seven of them on met4 into SRAM data pins.
* The die follows the synthesized area (a start utilisation of 0.46), so
  the synthesis change moved the outline from 2,848.32 x 2,197.76 um to
  2,851.54 x 2,200.48 um. The outline was frozen at B1's after this run
  (``core_size`` in the flow settings); the floorplan and the scan chains
  that it gives are the same as B1's, line for line and chain for chain.
