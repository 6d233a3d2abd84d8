T1: spare cells on run D2's placement
=====================================

Trial T1 took run D2's databases up to detailed placement (6_placed, whose
inputs the spare cells do not change) and ran the new spare stage and every
later stage of ``make signoff`` on them, in a folder of its own. It was
meant to show, ahead of the defining run, whether the spares cost closure.

Spare stage
-----------

The stage added 119 groups, 1,785 cells and 16,229 um2, 2.43% of the
667,428 um2 of logic cells. The farthest logic cell lies 128.8 um from a
group's centre. With every other cell held, the legalizer moved only the
spares (no logic cell moved, HPWL unchanged):

::

    spares: 1785 cells in 119 groups, 16229 um2
    total displacement      17251.1 u
    max displacement           39.3 u

The sign-off command's structure, equivalence, register comparison with the
RTL and crossing checks passed on that database with no new entry in the
configuration:

::

    PASS  structure    7 of 7 items passed, 14 s
    PASS  equiv        6 of 6 items passed, 20 s
    PASS  crossings    8 of 8 items passed, 23 s

and the rtl check passed with the same 9 sampled points as in run D2. The
early run (lock, placement, exceptions, constrained, sdc) passed as well.

First attempt: stopped at global route
--------------------------------------

The clock stage and hold repair passed and tracked D2 (worst setup at the
start of global route -1.46 ns against D2's -1.47 ns). The global-route
stage then stopped at its placement check, after antenna repair:

::

    [INFO GRT-0015] Inserted 708 diodes.
    [WARNING DPL-0011] Padding check failed (1).
     spare_g030_tie
    [ERROR DPL-0033] detailed placement checks failed.

The flow pads every conb_1 by a site on each side, because a conb_1
abutting some cells breaks npc.2. The legalizer honours that padding only
for the cells it moves, so an antenna diode went against a fixed spare tie
cell. A check of the spare stage with fill_1 cells placed beside each tie
cell showed that the first legalization had already put logic against six
of them.

Fix: each group legalizes a slot two sites wider than its tie cell, which
the tie cell then shares with a fixed fill_1 on either side (commit
964056a). The floorplan check requires both fill_1 cells beside every tie
cell, and it failed on the first attempt's spare database for every group.

Second attempt
--------------

With the fix, the trial (T1b) ran again from D2's placed database, beside
run D3 and at a lower priority. It passed global route, whose placement
check now found no padding fault, and reached the same detailed route as
D3, figure for figure (the ECO's extraction of the detailed route):

::

    eco: build/acq/9_droute.odb: worst setup slack 0.21487789933363302 ns, worst hold slack
         0.04649225580560616 ns, 35 pins over the slew limit, 5 over the capacitance limit

It was stopped in its functional ECO, since D3 ran the same stages on the
same inputs from there on. A check that the final fill keeps the fill_1
cells beside the tie cells (filler placement on the spare database, then
the placement check) found all 238 in place.

T2: the plan over the rows, to global route
-------------------------------------------

Trial T2 took run D3's placed database through the current spare stage
(commit bb460a3's flow: hexagonal grid and farthest points over the rows)
and on to global route, to see the new plan before a full run. The stage
placed 134 groups, 2,010 cells and 18,275 um2. Clock tree, hold repair and
global route passed their placement checks, and global route ended where
D3's did:

.. list-table::
   :header-rows: 1

   * - After global route's repair
     - D3 (119 groups among the cells)
     - T2 (134 groups over the rows)
   * - worst setup, estimate
     - -0.24 ns
     - -0.25 ns
   * - TNS
     - -0.81 ns
     - -0.82 ns
   * - worst hold, estimate
     - +0.05 ns
     - +0.07 ns

The floorplan check on T2's global-route database:

::

    ok: all 2278 spare cells where /var/cache/bluegill-acq/t2/acq/6_spares.odb placed them
    ok: spare cells 18275 um2 in 134 groups, 2.65% of the 689703 um2 of logic cells
    ok: every logic cell within 150 um of a spare group, the farthest _108235_ at 140.9 um
    check_floorplan: pass

T2 was not routed further, so the reach on a final database and the
closure after the ECO are still to be shown by a full run.
