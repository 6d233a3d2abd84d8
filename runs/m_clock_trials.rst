M1 to M7: SRAM clock pins into the flops' window, the clk_core port buffer, and skew
====================================================================================

Start: run D1's placed database (build/acq/6_placed.odb of D1's clean
checkout, commit b797fc8), copied into an empty folder for each trial, and
``flow/cts.tcl`` of the working tree run on it with 8 threads
(``ACQ_DIR=build/sN openroad -no_init -exit -threads 8 flow/cts.tcl`` for
trial MN). The stages before the tree are unchanged since b797fc8, so a clean run of the
new commit builds the same placed database. Each trial's tree was then
judged by ``scripts/check_clocks.tcl`` on its 7_cts database with the tree
step's own wire estimate (no SPEF). All figures are at ss.

Cause
-----

In D1 the eight SRAM clock regions (one for each die quarter and macro
edge) stayed at clkbuf_16 and out of the balance, because B5's region nets
had read about 0.2 ns later in the sign-off extraction than at the tree.
With one or two leaf buffers on each, they arrived early: 9 of the 14 used
SRAM clock pins came 0.035 to 0.181 ns before the earliest flop in D1's
sign-off extraction.

The same check on D1's 7_cts database gives the estimate that the tree step
works from. Pin by pin, the sign-off extraction read 0.065 ns earlier
(score-chain macros 0 and 1, clk0) to 0.21 ns later (pilot delay RAM 1,
clk1) than this estimate, and the flops' window widened at its early end:

.. list-table::
   :header-rows: 1

   * - D1
     - Flops (ns)
     - SRAM clock pins (ns)
     - Pins outside the window
   * - 7_cts, tree estimate
     - 2.948 to 3.327
     - 2.651 to 2.969
     - 12
   * - 11_final, sign-off SPEF
     - 2.866 to 3.347
     - 2.685 to 3.092
     - 9

A band of 0.19 to 0.36 ns ahead of the flop regions' target (3.311 ns),
that is 2.951 to 3.121 ns at the estimate, keeps every pin inside the
extracted window (2.866 to 3.347 ns) across that spread.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change to the tree step
     - SRAM pins at the estimate (ns)
     - Pins outside the flops' 2.948 to 3.327 ns
   * - M1
     - SRAM regions join the size steps of the flop regions (clkbuf_16,
       buf_8, clkbuf_8, buf_4, clkbuf_4), band 0.21 to 0.36 ns ahead
     - 2.838 to 3.017
     - 8
   * - M2
     - buf_12 between clkbuf_16 and buf_8 for SRAM regions; band 0.16 to
       0.36 ns ahead
     - 2.898 to 3.101
     - 4
   * - M3
     - band 0.19 to 0.36 ns; then each SRAM leaf buffer stepped down from
       clkbuf_8 to clkbuf_1 while its pin was early
     - 2.858 to 3.101
     - 4
   * - M4
     - leaf steps clkbuf_8, clkbuf_4, clkdlybuf4s18_2, clkdlybuf4s15_2,
       clkdlybuf4s25_2, judged at the pin (commit 3925c01)
     - 2.967 to 3.101
     - 0

In M1 three regions stayed at clkbuf_16 at 2.841 to 2.942 ns, since their
first step, to buf_8, moved them past the band's late edge (0.23 ns or more
on wires to the die's edge). In M2 two regions stopped at clkbuf_8 and
buf_12, their four pins 0.05 ns short of the band. In M3 the smaller leaf
buffers made those four pins earlier (2.857 to 2.865 ns), not later, since
a small buffer loads the region wire less and its own delay at 7 fF barely
grows.

A probe on M2's database swapped the leaf buffers of three of its pins
(capture RAM 1 clk0, score-chain macro 2 clk1, score-chain macro 0 clk0)
and read the pins' arrival:

.. list-table::
   :header-rows: 1

   * - Leaf cell
     - Arrivals (ns)
     - Slew at the pin (ns)
   * - clkbuf_8
     - 2.906, 2.898, 3.101
     - 0.093 to 0.101
   * - clkbuf_4
     - 2.937, 2.932, 3.140
     - 0.114 to 0.123
   * - clkbuf_1
     - 2.870, 2.869, 3.049
     - 0.263 to 0.281
   * - buf_8
     - 2.824, 2.809, 2.997
     - 0.079 to 0.085
   * - clkdlybuf4s18_2
     - 3.026, 3.015, 3.206
     - 0.119 to 0.122
   * - clkdlybuf4s15_2
     - 3.052, 3.042, 3.230
     - 0.133 to 0.137
   * - clkdlybuf4s25_2
     - 3.190, 3.181, 3.374
     - 0.134 to 0.137

M4 took its leaf steps from that table. The tree step's log in M4::

    cts: u_capture_u_ram_1_u_macro_clk0_leaf_buffer sky130_fd_sc_hd__clkdlybuf4s18_2 3.020 ns at the pin
    cts: u_pilot_delay_u_ram_1_u_macro_clk0_leaf_buffer sky130_fd_sc_hd__clkdlybuf4s18_2 3.013 ns at the pin
    cts: u_score_chain_g_macro_2_u_ram_u_macro_clk1_leaf_buffer sky130_fd_sc_hd__clkdlybuf4s18_2 3.011 ns at the pin
    cts: u_score_chain_g_macro_3_u_ram_u_macro_clk1_leaf_buffer sky130_fd_sc_hd__clkdlybuf4s18_2 3.012 ns at the pin

and the clock check on its 7_cts database::

    clk_core flops: 9540, latency 2.948 to 3.327 ns
    clk_core SRAM clock pins: 14, latency 2.967 to 3.101 ns
    ok: insertion delay 3.327 ns
    ok: skew among flops 0.380 ns
    ok: every unscheduled SRAM clock pin within the flops' 2.948 to 3.327 ns
    check_clocks: pass

The flop regions and the repair after the tree came out as in D1 in every
trial: the same region sizes but for one of 23 free-branch regions
(region 14 at clkbuf_8 where D1 had buf_8), worst slack -0.43 ns before
repair and +0.01 ns after, one setup buffer and 60 hold buffers (D1: -0.45, +0.01, 1 and 60). The SRAM read paths had 2.05 ns
or more of setup slack in D1's sign-off extraction, so later SRAM clocks
cost them nothing that matters.

M5: the clk_core port buffer
----------------------------

With M4's tree, the latest flop's clock passed six cells, and the clkbuf_4
port buffer between the pin and the mux took 0.25 ns of it. Trial M5 ran
the tree step without repair (``CTS_TRIAL=1``, 4 threads) with clk_core
driving its mux directly, and traced the latest flop's clock at the
estimate:

.. list-table::
   :header-rows: 1

   * - Cell output
     - M4 (ns)
     - M5 (ns)
   * - clk_core_port_buffer/X (clkbuf_4)
     - 0.251
     - none
   * - u_core_clock_mux.u_cell/X (mux2_4)
     - 0.593
     - 0.383
   * - core_clock_pin_buffer/X (buf_16)
     - 1.063
     - 0.853
   * - core_clock_centre_twin/X (clkbuf_16)
     - 1.595
     - 1.384
   * - core_clock_region_buffer_17/X (buf_4)
     - 2.622
     - 2.411
   * - core_clock_leaf_buffer_154/X (clkbuf_16)
     - 3.325
     - 3.114
   * - flop clock pin, u_window.window[522]
     - 3.327
     - 3.117

Every stage behind the mux kept its delay, and the balance converged to a
target of 3.100 ns in place of 3.311. Commit b71d3ba takes the buffer out.
The port then drives 20 um of wire to the mux's input.

M6 and M7: skew among flops
---------------------------

After run D2 (skew among flops 0.420 ns at sign-off against a target of
0.3 ns), two trials ran the tree step of commit b71d3ba without repair
(``CTS_TRIAL=1``, 4 threads) on D2's placed database, with the clock check
on the tree's estimate. In D2's own tree the flop regions sit between
2.737 and 3.117 ns there (0.380 ns): a region counts as balanced once its
latest leaf is within 0.25 ns of the target, while its leaves spread by up
to 0.19 ns (core region 10), and the search regions, no longer the latest,
stay at buf_16 outside the balance.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change to the balance (flop regions)
     - Flops at the estimate (ns)
     - Skew among flops (ns)
   * - D2's tree
     - latest leaf within 0.25 ns of the target
     - 2.737 to 3.117
     - 0.380
   * - M6
     - earliest leaf within 0.25 ns of the target, latest at most 0.03 ns
       over it; search regions balanced too
     - 2.752 to 3.104
     - 0.352
   * - M7
     - as M6, with buf_12 between clkbuf_16 and buf_8
     - 2.785 to 3.130
     - 0.345

In both trials the earliest regions stopped one size short of the band,
because the next size moved their latest leaf past the target by more than
0.03 ns: in M7, core regions 10, 16, 20 and 21 at buf_12 (earliest leaves
2.794 to 2.802 ns) and decoder region 1 at clkbuf_8 (2.785 ns). M7 also put
four SRAM pins before the earliest flop, since the flops' early edge moved
later. With D2's estimate-to-extraction spread (0.04 ns on the skew), about
0.39 ns would remain at sign-off, so neither change was taken into the
flow. Finer steps than a cell size on those long region wires (a delay cell
ahead of an early region, as at the SRAM leaves) are the next thing to try.

Not done here: no trial went past the tree, and M5 to M7 did not run the
repair. Run D2 judged M4's and M5's changes on the sign-off extraction.
