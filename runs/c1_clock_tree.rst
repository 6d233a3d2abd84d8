C1, C2: first clock trees with the stock tree builder
=====================================================

Start: the P3 database. Stage reached: clock tree with setup and hold repair
(C1, C2), and global route of C1 (G1). These runs are first trials of the
clock stage with the tree builder's defaults (root clkbuf_16, clkbuf_4 to
16, sink clustering, clock wires estimated on met4), before the scripted
trunk that the plan asks for. Insertion and skew are measured with
``scripts/check_clocks.tcl`` at the slow corner, from placement wires.

Cause
-----

C1 let the tree builder give the 14 used SRAM clock pins a tree of their
own, as it does for macros. They were clocked last, up to 6.48 ns, and the
clock check failed:

::

    clk_core flops: 9166, latency 5.119 to 6.475 ns
    clk_core SRAM clock pins: 14, latency 5.452 to 6.475 ns
    FAIL: insertion delay 6.475 ns, over 3.5
    FAIL: skew among flops 1.356 ns, over 0.6

For C2 the clock stage takes the SRAM clock pins off the clock net before the
tree is built and joins each to the nearest leaf of the register tree
afterwards (47 to 296 um away). The SRAMs then sit inside the registers'
spread, but the register tree itself is too slow at this corner:

::

    clk_core flops: 9166, latency 4.596 to 5.376 ns
    clk_core SRAM clock pins: 14, latency 4.920 to 5.376 ns
    FAIL: insertion delay 5.376 ns, over 3.5
    FAIL: skew among flops 0.779 ns, over 0.6
    ok: hold buffers 0.07% of cell area (478 of 684263 um2)

The register tree has six buffer levels from the mux to the leaves across a
2.8 mm die, at about 0.7 ns a level at ss. The limit of 3.5 ns needs the
plan's trunk: clkbuf_16 on double-width met4 from the south pin through the
mux to the centre and the two macro columns, with the tree builder making
only the leaf levels. That is the next work on the clock.

Quick trials on the C2 stage, without repair, checked how far the tree
builder's own settings go. In every one the placer had put the clock mux at
the centre of the die, 1 mm from the south pin, so the port's driver
(buf_4, 0.67 ns) and the mux (0.92 ns) alone took 1.6 ns. Fixing the mux at
the pin moved that wire behind the mux and gained nothing (4.19 to 5.12 ns
with the larger clusters below). The rest lies in the levels:

::

    u_core_clock_mux.u_cell/X (mux2_4)        0.922
    clkbuf_regs_0_clk_core/X (clkbuf_16)      0.399
    clkbuf_0 .. clkbuf_4 (clkbuf_16)          0.29 to 0.39 each
    clkbuf_5_8__f_core_clock_regs/X           0.514
    clkbuf_leaf_400_core_clock_regs/X         0.701

Larger sink clusters (40 sinks, 150 um) saved one level, 4.15 to 5.09 ns,
with 0.94 ns of skew. Longer distances between buffers made it worse (5.06
to 6.11 ns). None comes near 3.5 ns: the register tree needs about six
levels from the mux at 0.3 to 0.5 ns each, which only a trunk of long,
wide met4 wires with few clkbuf_16 stages can give.

A last trial (T1, on the stitched placement of S1) replaced the tree
builder on clk_core with a tree of the project's own: clkbuf_16 leaves over groups
of 32 sinks found by recursive bisection, then levels of fanout 12, 6 and
4, and the two clock gates driven from the mux output with trees of their
own. It is not in the flow. Per tree, at ss:

::

    mux output                      1.63 ns
    core tree, 4 levels, 4258 flops 4.49 .. 5.36 ns
    search gate CLK 2.04, GCLK 4.10; its 4267 flops 5.92 .. 6.15 ns
    decode gate CLK 2.04, GCLK 3.11; its 641 flops 4.69 .. 4.87 ns

Each level took about 0.8 ns, because every buffer drove long wires to
widely spread loads, and the search gate alone took 2.1 ns driving eight
buffers across the die. A trunk that meets 3.5 ns has to keep each stage's
wire short or wide, and size the clock gates' loads, which the next clock
work has to design stage by stage.

Global route of C1 (G1) overflowed at a single gcell edge (capacity 12,
usage 13, near the centre at x = 1,056 um). Timing after global route,
with the constraints read again for the built tree, is -6.80 ns: one
xor2_1 in engine 3 drives 0.26 pF of routed wire (8.0 ns of slew). The
flow has no repair after global route yet, so this run decides nothing
about timing beyond showing that such repair is needed.

.. list-table::
   :header-rows: 1

   * - Figure (ss)
     - C1
     - C2
   * - flop clock latency
     - 5.12 to 6.48 ns
     - 4.60 to 5.38 ns
   * - SRAM clock pin latency
     - 5.45 to 6.48 ns
     - 4.92 to 5.38 ns
   * - skew among flops (SRAMs included)
     - 1.36 ns
     - 0.78 ns
   * - WNS, hold after repair (placement wires)
     - -0.11 ns, +0.05 ns
     - -0.11 ns, +0.05 ns
   * - hold buffers
     - 0.23% of cell area
     - 0.07% of cell area

The clock check fails on both, as it must: C1 is the bad input on which
``scripts/check_clocks.tcl`` was seen to fail. Not run: detailed routing,
extraction, the fast corner's insertion, the gated branches' balance
(judged only through the flop spread), and the ring tree against its own
targets.
