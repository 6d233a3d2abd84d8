B3: ECO margins, and the wire that the repair did not see
=========================================================

Start: flow of commit 1553a89 (B2's flow with the ECO's repair given
margins: repair_design -slew_margin 25 -cap_margin 25, setup margin
0.15 ns), ``make gds ACQ=build/acq``, 8 threads. Stages up to the detailed
route came from the cached folder; the same flow, run at the same time in
an empty folder from synthesis, gave the same detailed route (the ECO's
first check there printed the same slacks to the last digit). The run was
stopped in the shift-mode ECO, once the functional ECO had ended with a
miss; it reached no GDS and no sign-off.

Functional ECO
--------------

The stage's own extraction and timing at ss, as its log prints them:

::

    eco: build/acq/9_droute.odb: worst setup slack -0.7055147776794983 ns, worst hold slack
         0.04698863653395467 ns, 2 pins over the slew limit, 2 over the capacitance limit
    eco: build/acq/10_eco_clean.odb: worst setup slack -0.43928861791551405 ns, worst hold slack
         0.05131861747475547 ns, 12 pins over the slew limit, 1 over the capacitance limit
    eco: build/acq/10_eco_clean.odb: worst setup slack -0.29572256591644086 ns, worst hold slack
         0.05163603024647285 ns, 0 pins over the slew limit, 0 over the capacitance limit
    eco: func mode still missed after 2 rounds

.. list-table::
   :header-rows: 1

   * - Round
     - Repair
     - Setup the repair expected
     - Legalisation, largest move
     - Route
     - Setup after extraction
   * - 1
     - repair_design: 164 resized, 22 buffers; setup: 16 endpoints, 10
       resized, 3 clones; hold: 2 buffers
     - +0.090 ns
     - 223.6 um
     - 595 nets; 981 nets in violation after the route step, 74 and then 4
       nets again in the clean step, then 0; antenna rounds 127 -> 5 -> 0
       pins (39 SRAM pins buffered, 483 diodes)
     - -0.439 ns
   * - 2
     - repair_design: 14 resized, 2 buffers; setup: 15 endpoints, 27
       resized, 1 clone, 3 pin swaps
     - +0.144 ns
     - 170.3 um
     - 110 nets, 0 violations; antenna rounds 2 -> 0 pins (7 diodes)
     - -0.296 ns

The margins did what they were for: after the second round no pin was over
the slew or capacitance limit (B2 had 265 and 4 at sign-off). Setup did
not close: each round's route took 0.43 to 0.53 ns from what the repair had
expected.

Cause
-----

Every repair step printed ``[WARNING EST-0027] no estimated parasitics.
Using wire load models.`` The step reads the extracted SPEF and nothing
else, so a net that the repair makes or changes has no parasitics, and the
library's wire load is none: the resizer saw the new nets without wire.

The worst path after round 1 is B2's again, from the score chain's stage
register through a tree of buf_16 across the die. Its long nets, as routed
(lengths from the database's wires, per layer):

.. list-table::
   :header-rows: 1

   * - Net (driver)
     - Sinks
     - met1 / met2 / met3 / met4 (um)
     - Routed / bounding box
   * - _030988_ (_092630_/X)
     - 10
     - 350 / 1,034 / 282 / 0
     - 1,666 / 1,053
   * - _005755_ (_066204_/X)
     - 7
     - 458 / 1,163 / 295 / 14
     - 1,930 / 1,105
   * - _006602_ (_067091_/X)
     - 7
     - 436 / 592 / 3 / 0
     - 1,031 / 602
   * - _006604_ (_067093_/X)
     - 7
     - 367 / 537 / 384 / 522
     - 1,811 / 1,077
   * - _030979_ (_092621_/X)
     - 6
     - 14 / 19 / 513 / 1,010
     - 1,555 / 1,276

On _030988_ the last sink sees 0.549 ns of wire delay and a slew of
1.18 ns. The same database timed at ss with estimates in place of the
SPEF:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Worst setup slack
     - Slack at lane_sum_i_q[11]
   * - extracted SPEF
     - -0.439 ns
     - -0.439 ns
   * - global-route estimate
     - +0.169 ns
     -
   * - placement estimate, met1 resistance and capacitance
     - +0.446 ns
     -
   * - the same, scaled by 1.2
     - +0.008 ns
     - +0.960 ns
   * - scaled by 1.3
     - -0.357 ns
     - +0.708 ns
   * - scaled by 1.4
     - -0.722 ns
     - +0.364 ns
   * - scaled by 1.5
     - -1.090 ns
     -

Every estimate puts this path far above its extracted slack, and a uniform
scale that brings the path down makes the rest of the block worse than
extracted. A repair on the global-route estimate stopped with RSZ-0074
(``Failed to build tree from global routes``).

Fix
---

The repair step now first gives every net a placement estimate with met1's
resistance and capacitance scaled by 1.4, and then reads the SPEF, which
replaces the estimate on every net that it names (commit 2ba60cf). Only
the nets that the repair touches are then estimated, and those pessimistically
for most of the block but still optimistically for this path. Reading the
SPEF after the estimate gave the SPEF's slack again to the last digit. On
B3's starting database (the detailed route) the new repair step expected
+0.164 ns, with 8 buffers and 2 resized cells for setup and a largest move
of 77.7 um (a trial of the step alone, not routed).

What stays open: the nets on this path run on met1 and met2 for much of
their length, and the global route put them there, with met3 and met4 11%
and 6% used. A trial of the global-route stage with
``global_route -resistance_aware`` on the same database (a script outside
the flow, stopped after the route's report) moved almost nothing up:

::

    Layer   stage as committed   resistance-aware
    met1    177949  21.87%       177310  21.79%
    met2    152930  18.42%       152286  18.35%
    met3     79224  11.16%        79857  11.25%
    met4     25593   5.71%        25991   5.79%
    worst slack max -3.20 (before repair)  -3.50

Larger reservations on met1 and met2 alone, or a duplicated stage
register, are left to try.

Layout
------

.. image:: images/b3_eco.png

The functional ECO's result after round 2 (build/acq/10_eco.odb), drawn by
scripts/layout_picture.py.
