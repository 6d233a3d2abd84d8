C3: scripted clock trunk
========================

Start: the S1 placement, with the scan_out gates added to the stitch stage.
Stage reached: clock tree with setup and hold repair (``make cts``). C1 and
C2 had shown that the stock tree builder needs six levels from the mux at
0.3 to 0.8 ns each, so the clock stage now builds the clk_core tree itself
(``flow/cts.tcl``):

* a clkbuf_4 port buffer and the clock mux at the south pin, and one
  clkbuf_16 that drives the 1.1 mm trunk to the centre of the core flops;
* at the centre, a clkbuf_16 for the free flops and the two clock gates,
  all on the trunk, so that a gate stands where the free branch has its
  buffer;
* beside each of them, a tight cluster of region buffers, each driving a
  wire of its own to its share of the flops (16 free regions of about 265
  flops, 8 search regions of about 530, 2 decoder regions, and one region
  for each half of each macro column's SRAM clock pins);
* leaf buffers (clkbuf_16) over groups of about 24 flops, found by
  bisection, and a clkbuf_8 beside each used SRAM clock pin.

Every flop and SRAM clock pin thus sees the same five stages behind the
mux. The ring tree still comes from the tree builder. The trunk and region
wires get double width and spacing on met3 and met4.

Trials
------

The trials ran the clock stage without repair on the S1 placement. Latency
is the slow corner's, from placement wires.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Latency (ns)
     - Finding
   * - 1
     - trunk and region buffers, tree builder below each region net
     - up to 4.78
     - the tree builder moved each region buffer to the middle of its
       sinks, so the centre buffer drove 0.69 pF
   * - 2
     - trunk cells locked before the tree builder runs
     - 2.99 to 3.55
     - the tree builder's H-tree put three or four levels below each
       region net (0.42 + 0.59 + 0.55 ns)
   * - 2a, 2b
     - clusters of 30 sinks within 100 um, and with -balance_levels
     - up to 3.64
     - worse: the middle level drove 18 leaves
   * - 3
     - leaf level of the project's own, 24 flops a leaf
     - 2.48 to 3.29
     - insertion met, skew 0.81 ns, regions far from the centre late
   * - 4 to 7
     - region buffers resized to balance the regions
     - 2.88 to 3.30
     - each step couples through the centre buffer's load, so the sizes
       step a round at a time and a step that overshoots is taken back

Wire estimates decided more than expected. With the platform's met4 values
for clock wires, trial 7 gave 2.93 to 3.30 ns; with its met3 values (the
platform's default), 3.25 to 3.82 ns. Clock nets route on met3 and met4, one
for each direction, so the stage and ``scripts/check_clocks.tcl`` now
estimate them with the mean of the two.

Result
------

``make cts`` on the rebuilt placement (delay cells out of repair), checked
with ``scripts/check_clocks.tcl``:

::

    clk_core SRAM clock pins: 14, latency 3.143 to 3.310 ns
      latest flop: 3.437 ns u_freq_search.older_word_q[28]$_DFFE_PP_/CLK
      earliest flop: 3.017 ns u_corr_bank.g_engine[3].u_engine.pair_q_q[0][3]$_DFF_P_/CLK
    ok: insertion delay 3.437 ns
    ok: skew among flops 0.419 ns
    ok: hold buffers 0.10% of cell area (668 of 671258 um2)

.. list-table::
   :header-rows: 1

   * - Figure (ss, placement wires)
     - C2
     - C3
   * - flop clock latency
     - 4.60 to 5.38 ns
     - 3.02 to 3.44 ns
   * - SRAM clock pin latency
     - 4.92 to 5.38 ns
     - 3.14 to 3.31 ns
   * - skew among flops
     - 0.78 ns
     - 0.42 ns
   * - WNS, hold after repair
     - -0.11 ns, +0.05 ns
     - +0.01 ns, +0.05 ns

Both limits are met on placement wires, the targets (3.2 ns, 0.3 ns) are
not. The search branch sets the pace: its gate drives eight buf_16 region
buffers and takes about 0.75 ns where the free branch's centre buffer takes
0.53. The port buffer (0.23 ns) and the mux (0.53 ns) are a fifth of the
insertion. Not judged here: the routed wires, which the sign-off run
extracts, and the fast corner.

C4: leaves first, then regions
------------------------------

The first routed database of this tree (run G3), read by the sign-off
command, put 292 clock pins over the 150 ps limit at tt. Each of the slow
leaves drove 24 flops spread along an SRAM channel, up to 960 um of width
plus height:

::

    core_clock_region_11_leaf_0   clkbuf_16  pins 27  span 959.0 um  worst 0.346 ns
    core_clock_region_12_leaf_0   clkbuf_16  pins 25  span 853.1 um  worst 0.282 ns
    core_clock_region_7_leaf_9    clkbuf_16  pins 25  span 803.2 um  worst 0.236 ns

Cutting such groups again inside their region (at 240 um) added 95 leaves
to the channel regions, whose region wires grew, and the latest region
moved from 3.43 to 3.82 ns. The stage now cuts each branch's flops into
leaf groups first (24 flops, at most 300 um of width plus height), and then
forms the regions from the leaves, 11 to a region (22 below the search
gate). The trunk buffer became a buf_16, 0.06 ns faster on the trunk's
0.2 pF than clkbuf_16. The same sign-off extraction on G3 gave 3.504 ns of
insertion where the stage's estimate had said 3.437, so the estimate reads
about 0.07 ns low.

::

    cts: 4244 free flops, 439 leaf buffers, 32 region nets
    cts: balance round 6, regions 3.074 to 3.433 ns, target 3.433 ns
    ok: insertion delay 3.435 ns
    ok: skew among flops 0.504 ns

A trial (C5, not in the flow) split the search branch over two clock gates
with the same enable, four regions each. The search regions then arrived
0.2 ns earlier, and the free branch, whose centre buffer drives 25 region
buffers, set the pace at 3.365 ns, 0.07 ns below C4. Splitting the centre
buffer as well is the next step if the routed insertion misses 3.5 ns.
