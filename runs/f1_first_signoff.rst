F1: first full sign-off run
===========================

Start: the C4 clock stage (leaves before regions), shift-mode hold repair,
global route with the G4b reservations and repair on the global-route
estimate, detailed route (``make droute`` in the main build folder), then
fill and the GDS on that routed database (``make gds`` in a folder of its
own, with the routed database standing in for the ECO stages). The ECO
stage had stopped on this database (see below), so F1 is the routed design
without repair after routing. The whole sign-off command ran on it in both
modes and at all three corners:

::

    signoff run signoff/acq.toml -D build=build/f1 --record --out build/signoff/acq

.. image:: images/f1_routed.png
   :width: 600

Detailed routing converged to 0 violations in 65 minutes on 8 threads
(54,570 violations after the first pass, 176 after the fifth), slower than
G3's 30 minutes because the lower reservations leave the router less room.

Results
-------

Passed: lock, design, bench, coverage, mutants, gatesim, size, equiv,
structure, crossings, placement, grid, macros, parasitics, corners,
exceptions, clocks, constrained, sdc, power, IR drop, routing, goals, DRC
(43 minutes) and LVS (24 minutes). The run took about 50 minutes. The clock
slew at tt, which failed on G3 with 292 pins over 150 ps, now passes.

Failed, each listed in signoff/pending:

::

    FAIL  antenna      111 nets break an antenna rule: _000214_ on met1 at
                       u_sig_decode.u_multiplier_iq.product[23]$_DFF_P_/D (ratio 737.88, at most 400.00)
    FAIL  electrical   slew/func/ss_100C_1v60: 749 pins over; worst _081626_/X 2.316 ns (at most 1.495)
                       capacitance/func/ss_100C_1v60: 124 pins over; worst _081626_/X 221.9 fF (at most 140.1)
    FAIL  slack        setup/func/ss_100C_1v60: -1.6319 ns, u_score_chain.stage_q[8]$_DFF_PN0_/Q to
                       u_score_chain.lane_sum_q_q[15]$_DFF_P_/D; 313 of 24166 endpoints miss, by 168.9 ns in all
                       hold/shift/ss_100C_1v60: -2.3972 ns, fe_sample_q[6] to u_window.port_data_q[6]$_DFF_P_/D;
                       141 of 24172 endpoints miss
    FAIL  rtl          160 of 10100 registers' next states differ from the RTL:
                       u_corr_bank.g_engine[0].u_engine.pair_i_q[1][0], ...; 72 registers have no partner

Diagnosis
---------

* Setup, slew, capacitance and antennas are what repair after routing is
  for. The global-route stage had closed setup to +0.003 ns on its estimate,
  but the extraction gave -1.63 ns: the worst path ends in an xor2_4 that
  drives 20 loads over 222 fF with a 2.3 ns edge, and the same net is the
  worst slew. The ECO stage (``flow/eco.tcl``) repairs exactly this, and on
  this database its repair took the extracted WNS from -1.53 to -0.32 ns
  before routing again. Its route then stopped, because the extraction in
  the same session had dropped the router's patches and left wires that the
  router refuses (DRT-1010, non-orthogonal wires on nets into the SRAMs).
  Extraction now runs in a session of its own (``flow/extract.tcl``), and
  the ECO stage was started again on this database after this run.
* Hold in shift mode: the tester drives every input at the scan_clk edge at
  the pin, and the flops see that edge 3.4 ns later, so each input needs
  3.4 ns of delay before its first flop. For the front-end inputs this
  conflicts with the functional budget: they enter port flops directly and
  have 11.111 - 7.2 - 0.33 = 3.58 ns, less the flop's setup time. The
  Liberty views give the scan flop's D pin its setup and hold checks
  without a condition on SCE, so the check applies in shift mode although
  scan_en deselects D. The stage after the clock tree repaired these paths
  (226 buffers), and the functional repairs after it took the delay back
  out. Either the insertion delay comes down (trial C5 reached 3.24 ns on
  the estimate) so that both fit, or the ports need another scheme.
* rtl: flat synthesis merged equal registers across the four engines (the
  tap-control registers and some pipeline registers, run G2), and the
  register-by-register comparison with the RTL then finds 72 registers
  without a partner and 160 whose next state differs from independent start
  states. equiv (final netlist against the synthesized one) passes, as do
  the gate-level bench runs. Keeping the engines' registers apart is the fix
  that this report calls for; it changes the RTL or the synthesis script
  after the freeze.

The command's own figures, recorded in runs/signoff.csv: power 145.4 mW on
the workload (75.0 mW of it in the SRAMs), static IR drop 0.05% fed over the
met5 pins, utilisation 49.3%, clock slew 147 ps at tt (limit 150), clock
skew 0.886 ns as the command measures it (not the spread of arrivals), and the
latest clock arrival 4.07 ns (scan_clk in shift mode, which reaches the
north ring mux over 2.2 mm).

The project's own checks on F1, with the sign-off command's slow-corner
parasitics, judge clk_core in functional mode as the specification states
the targets:

::

    clk_core SRAM clock pins: 14, latency 3.067 to 3.385 ns
      latest flop: 3.447 ns u_freq_search.peak_magnitude_q[1]$_DFFE_PN0P_/CLK
      earliest flop: 2.914 ns u_sig_decode.u_multiplier_ii.product[22]$_DFF_P_/CLK
    ok: insertion delay 3.447 ns
    ok: skew among flops 0.533 ns
    ok: no scheduled offset is planned; the offset table is empty
    ok: hold buffers 0.34% of cell area (2345 of 696464 um2)

The scan shift simulation passed through all eight chains of F1's final
netlist, and the four-state run found no unknown output after reset.

.. list-table::
   :header-rows: 1

   * - Figure
     - G3 (sign-off, partial)
     - F1 (sign-off)
   * - setup WNS, TNS at ss (func)
     - -6.59 ns, -1,579 ns
     - -1.63 ns, -169 ns
   * - hold, worst mode and corner
     - -4.07 ns (shift, ss)
     - -2.40 ns (shift, ss)
   * - slew and capacitance violations at ss
     - 3,535 and 624 pins
     - 749 and 124 pins
   * - antenna violations
     - 69 nets
     - 111 nets
   * - clock pins over 150 ps at tt
     - 292
     - 0
   * - insertion, skew (own check)
     - 3.504 ns, 0.402 ns
     - 3.447 ns, 0.533 ns

After F1
--------

The ECO stage was started again on F1's routed database with extraction in
its own session (folder build/e1). Its repair took the extracted WNS from
-1.53 to -0.32 ns (359 cells resized, 4 cloned) and the hold misses of the
functional mode to none, and the route of the 1,168 changed nets converged
to 0 violations in its ninth pass. The router's antenna check then found
126 nets over the ratio, and the stage's antenna rounds were still running
when this record was written, so no sign-off run has seen the repaired
database and ``make gds`` has not yet been seen to pass through the ECO
stages.

The rtl diagnosis above was wrong in its cause. The check's list
(points.txt) names only the pair and octet registers of each engine, and
the synthesized netlist holds ``pair_i_q[0]`` with 72 bits and
``pair_i_q[1]`` with 54: synthesis had gathered each unpacked array of 14
nine-bit registers into two wide registers, so RTL names and netlist names
no longer meet (``pair_i_q[1][0]`` of the RTL is ``pair_i_q[0][9]`` of the
netlist). The engine now keeps each pair and octet register in a generate
block of its own, and the synthesized netlist then has every one under its
RTL name, 9 and 11 bits wide. The merged tap-control registers are a
timing matter (run DR2).

The ECO stage's route took 68 minutes, about as long as the first route,
because the 359 resized cells overlap their neighbours' wires and the
router's first pass then found 15,647 violations. Repair before detailed
routing has to come closer to the extraction so that the ECO stays small
(run DR2).
