Floorplan of acq
================

The block is a rectangle of 1.3:1 with the eight SRAMs in two columns of four
along the west and east core edges. The logic fills the centre strip between
the columns and the channels between stacked macros. Signals route on met1 to
met4, and met5 carries the block's supply pins for the chip grid.

Size
----

The core was sized for 46% utilization over the macros and the synthesized
standard cells, at a width to height ratio of 1.3, with the width rounded
to the site (0.46 um) and the height to the row (2.72 um). The outline is
now frozen at the core of 2,831.30 x 2,178.72 um that this gave for run
B1's netlist (75,512 cells), inside a die of 2,851.54 x 2,200.48 um. The
figures below come from run P3 on the RTL with ``ENGINES = 4``, whose
synthesis (ORFS, slow corner library) gave 74,880 cells including the
macros, and a core 3.2 x 2.7 um smaller.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - macro area
     - 2,276,308 um2
     - 8 x 683.10 x 416.54 um
   * - standard-cell area
     - 553,792 um2
     - synthesized netlist, LEF sizes
   * - core area
     - 6,153,902 um2
     - (macro + cell area) / 0.46, rounded
   * - core
     - 2,828.08 x 2,176.00 um
     - width = sqrt(1.3 x area), 800 rows
   * - utilization at the floorplan
     - 46.0%
     - 47.0% with the 48,958 tap cells
   * - die
     - 2,848.32 x 2,197.76 um
     - core plus 10.12 um (22 sites) and 10.88 um (4 rows) on each side

The plan's estimate was 2,720 x 2,090 um. The netlist carries 553,792 um2 of
cells against the 339,000 um2 that estimate assumed, so the core grew by 4%
in each direction.

The starting figure counts the cells as synthesized. Scan replacement adds
75,870 um2 in the same run (14% of the synthesized cell area), so the
core holds 47.2% once every flop is a scan flop, before any repair.

Macro columns
-------------

Both columns stand 40 um from their core edge (40.02 um after rounding to the
site). Orientations stay in the R0 family, so that the macros' vertical met4
supply rails are crossed by the met5 straps.

.. list-table::
   :header-rows: 1

   * - Store
     - Column
     - Orientation
     - Lower left (um)
     - Edges
   * - CAP0
     - west, bottom
     - R180
     - 50.14, 10.88
     - port 0 up, control pins east, unused port 1 on the core edge
   * - PDL0
     - west
     - MY
     - 50.14, 595.68
     - control pins east
   * - PDL1
     - west
     - MY
     - 50.14, 1,183.20
     - control pins east
   * - CAP1
     - west, top
     - MY
     - 50.14, 1,770.34
     - port 0 down, control pins east, unused port 1 on the core edge
   * - SC0
     - east, bottom
     - R0
     - 2,115.08, 111.52
     - port 1 up, write side down
   * - SC1
     - east
     - R0
     - 2,115.08, 631.04
     - port 1 up
   * - SC2
     - east
     - R0
     - 2,115.08, 1,147.84
     - port 1 up
   * - SC3
     - east, top
     - MX
     - 2,115.08, 1,667.36
     - port 1 down, write side up

The west column is flush with the bottom and top core edges, since only the
tied pins of the capture macros' unused port 1 face them. Its free height of
509.84 um is split into three equal channels. The east column also needs room
below SC0 and above SC3 for their write sides, so its free height is split
into five. Positions are rounded down to the row.

.. list-table::
   :header-rows: 1

   * - Column
     - Channel
     - Width (um)
   * - west
     - CAP0 to PDL0
     - 168.26
   * - west
     - PDL0 to PDL1
     - 170.98
   * - west
     - PDL1 to CAP1
     - 170.60
   * - east
     - core edge to SC0
     - 100.64
   * - east
     - SC0 to SC1
     - 102.98
   * - east
     - SC1 to SC2
     - 100.26
   * - east
     - SC2 to SC3
     - 102.98
   * - east
     - SC3 to core edge
     - 102.98

Every channel must be at least 70 um wide, and the floorplan stops with an
error if the netlist leaves less. The centre strip between the columns is
1,381.84 um wide.

Keep-outs
---------

* Each macro has a halo of 14 um on every side. Rows are cut back to the
  halo, so no cell, tap included, lies within it.
* Soft blockages cover both ends of each channel, outside the span of the
  data pins on its two edges widened by 24 um. The placer then keeps general
  logic out of the channel mouths, and the span along the pins stays free for
  the interface registers.
* Tap cells (sky130_fd_sc_hd__tapvpwrvgnd_1) are inserted with a distance
  of 14 um, which keeps every cell within the kit's 15 um of a tap.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Side
     - Span
   * - ``fe_*``
     - west
     - 120 um centred on the PDL0 to PDL1 channel
   * - ``ctl_*``
     - east
     - 80 um centred on the SC1 to SC2 channel
   * - ``ring_*``, ``rst_ring_n``
     - north
     - 240 um at the centre
   * - ``clk_core``, ``rst_core_n``, ``scan_*``, ``test_mode``
     - south
     - 240 um at the centre

Signal pins are on met3 on the west and east edges and on met2 on the north
and south edges.

Power grid
----------

* met1 rails along the rows, 0.48 um wide.
* met4 straps, 1.6 um wide at a pitch of 27.14 um, cut back at the macros.
* met5 straps, 1.6 um wide at a pitch of 27.2 um, across the whole core
  including the macros. They are the block's VDD and VSS pins.
* Each SRAM's vccd1 and vssd1 rails (met4, at both sides of the macro) get
  vias from every met5 strap that crosses them.

The chip grid's pitch is not fixed yet. The met5 pitch above is the
platform's and must be matched to the chip grid when that is drawn.

Clock tree
----------

The clk_core tree is built by ``flow/cts.tcl`` rather than by the tree
builder, because the builder's default tree needed six levels at 0.3 to
0.8 ns each and missed the 3.5 ns limit by almost 2 ns (runs C1 to C3).
Every flop and every used SRAM clock pin sees the same stages from the
clock mux on:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Place and load
   * - mux
     - mux2_4
     - at the south pin, driven by the port
   * - trunk
     - buf_16
     - at the pin, four side by side (free branch, search gate, search
       stores' gates, other gates), each driving its own trunk of about
       1.1 mm to the centre of the core flops
   * - centre
     - clkbuf_16, or a clock gate (sdlclkp_4)
     - at the end of the trunk; the search, decoder and register-bank gates
       stand in a row beside the free branch's buffer, so a gated flop has
       as many stages as a free one
   * - region
     - buf_16 to clkbuf_2, or a clock delay buffer (clkdlybuf4s25_2, s50_2)
     - in a column below each centre cell, each driving its own wire to
       about 8 leaf buffers, or to the SRAM
       clock leaves of one die quarter and macro edge (one or two pins)
   * - leaf
     - clkbuf_8, or clkbuf_4 or clkbuf_16 after the balance steps; at an
       SRAM, that port's clock gate (sdlclkp_4 or sdlclkp_2)
     - over at most 20 flops of one branch found by bisection, cut again
       until the group's width plus height is at most 220 um, or beside one
       SRAM clock pin

The stage finds every clock gate by query. A gate whose output drives an
SRAM clock pin leaves the clock net and becomes that pin's leaf, and every
other gate on the clock net joins the trunk row, with its bank's flops as a
branch of their own. A centre cell with three or more regions gets a twin
beside it that takes every second region: the free branch's buffer and the
search, decoder and window gates (a gate's twin takes the same enable and
test enable).

The leaf groups are cut first and the regions are formed from the leaves,
so a region in a channel between SRAMs, where flops lie in long rows and
need more leaves, gets no more load than another. The region buffers are
sized last, a round at a time, so that each region arrives within 0.25 ns
of the latest one. The search branch is among the latest, because its gate drives
eight buf_16 region buffers. A small gated bank near the centre has one
short region and steps down to the delay buffers (trial Q1). The SRAM regions are sized in the same rounds
into a band 0.19 to 0.36 ns ahead of the latest flop region, and then each
SRAM port gate on its own between sdlclkp_4 and sdlclkp_2, judged at its
pin; the band allows for the spread
between the tree's wire estimate and the sign-off extraction, so that the
pins land inside the flops' window (runs, M1 to M4). The trunk wire carries a double-width,
double-spacing rule on met3 and met4 up to the ECO, whose first route takes
the rule off and writes the trunks at the default width, because the router
reads their double-width jogs back as spacing violations. The ring tree is the tree builder's,
below the ring mux at the north pin and its clkbuf_4 port buffer, and ``scan_clk`` has a clkbuf_8 at its
pin for the 2.2 mm to the north mux.

Spare cells
-----------

The base layers carry groups of spare cells, so that a logic fix found after
they are made can be done in metal alone. Each group holds:

* two inverters, two NAND2 and two NOR2
* one each of AND2, OR2, MUX2, XOR2, XNOR2 and a buffer
* a scan flop with asynchronous reset (sdfrbp) and a plain scan flop
  (sdfxtp), the two kinds that carry most of the logic's state
* its own conb_1 tie cell

Each function takes the drive that the placed logic uses most, so that a
spare matches the gates it will join. On the netlist of run D2 that is the
_1 size for all but OR2 (or2_2) and the buffer (buf_4). A group then covers
about 136 um2 in 15 cells.

Each tie cell stands between two fixed fill_1 cells. The legalizer keeps
the free site that a conb_1 needs beside it (npc.2) only against cells that
it moves, and in run T1 an antenna diode was placed against a fixed spare
tie cell.

Every input of a spare goes to its group's tie cell, LO for data, select,
clock and scan pins and HI for the flop's ``RESET_B``, so that a spare
flop's clock and reset are both inactive. Outputs are left open. The SCD and
SCE pins are tied low, so the spare flops are on no scan chain. All spares
but the flops are dont_touch, so that repair never resizes or removes them.
The flops are left without it, since the tree builder stops on a dont_touch
flop (ODB-0370). Nothing drives or reads them, and the floorplan check finds
them in the final database where their stage put them.

The reach sets the amount. A fix wired to a spare 150 um away adds up to
about 210 um of route, roughly 40 fF, which slows a single-drive gate by
about 0.35 ns at ss (the kit's inv_1 table). One such hop fits in the
sign-off setup margin of run D2 (0.44 ns), and only just in that of run D5
(0.350 ns), whose routing the spares themselves slowed (runs, D4 and D5).
The group's buf_4 can take a longer wire.

The groups cover the rows, not only the cells placed so far, because the
clock tree, repair and hold buffers that come later also stand where no
logic stood at placement. Groups first go on a hexagonal grid whose
covering radius is the planning reach of 140 um, each point in a keep-out
moved to the nearest free point (a grid point deep inside a macro is
dropped). Further groups then go farthest-point first, to the point of the
rows (sampled every 10 um outside the macros and their halos) farthest
from every group so far, until none is beyond the reach. The plan uses 140
rather than 150 um because legalization spreads a group over up to 30 um,
which moves its centre by a few um. On the placement of runs D2 and D3 this
gives 134 groups, 2,010 cells and 18,275 um2, 2.74% of the logic cells'
area, inside the 1.5 to 3% that such a plan usually reserves. Every cell of
run D3's final database, later buffers included, is within 140.9 um of
one of these groups. Run D5 built them in the flow: 2.64% of the 691,263
um2 of logic cells in its final database, and every logic cell within
140.9 um of a group.

Run D3 was built with the first plan, which placed groups farthest-point
first among the placed cells and within 130 um of them: 119 groups, 1,785
cells and 16,229 um2. Its final database had 17 cells beyond 150 um of a
group, hold and repair buffers and an SRAM clock leaf buffer added after
the spare stage in the south and north centre and by SC0, the farthest
222 um away.

The spares are added in their own stage after detailed placement
(``flow/spares.tcl``, database ``6_spares``). Every placed cell is held
fixed, the channel blockages get hard copies for the duration, and only the
spares are legalized into the gaps, each tie cell as a slot two sites wider
that it then shares with its fill_1 cells, so no logic cell moves and the timing
after placement is unchanged. The tree, repair and hold buffers that follow
then plan around them. The spares are fixed from then on. Added before
global placement, they would have been spread by the placer and pushed
logic aside. Added after routing, each group's tie nets would need new
routes in a finished layout.

Checks
------

``make check-floorplan`` holds the placed design to the rules above
(utilization 46% +- 2 at the floorplan, column margins, orientations, channels
of 70 um or more, halos, pin sides, scan flops, routing layers and the macro
supply vias). ``make check-floorplan-bad`` runs it on a settings file that
routes signals on met5, which it must reject.

From the spare stage on, the same check counts the spare groups, their
share of the logic cells' area (1.5 to 3%) and the distance from every
logic cell to the nearest group's centre (150 um at most). It requires each
group complete, fixed, tied by its own tie cell and open at its outputs,
keeps spares out of the channel blockages, and on a later database finds
every spare where ``6_spares`` placed it. ``make check-spares-bad`` removes
the group nearest the core's centre, and the check must then report cells
out of reach.
