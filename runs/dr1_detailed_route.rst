DR1: first detailed route
=========================

Start: the G2 database (stitched placement, C2 clock stage, global route
with antenna repair). Stage reached: detailed route (``make droute``,
9_droute.odb), on 8 threads in 28 minutes.

.. image:: images/dr1_routed.png
   :width: 600

The router converged to no violation in eight optimization rounds:

::

    [INFO DRT-0199]   Number of violations = 34820.
    [INFO DRT-0199]   Number of violations = 14631.
    [INFO DRT-0199]   Number of violations = 13407.
    [INFO DRT-0199]   Number of violations = 1317.
    [INFO DRT-0199]   Number of violations = 81.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 3516509 um.
    Total number of vias = 577401.

Timing was then read on parasitics that OpenROAD extracted from the routed
wires with the platform's own rules (one extraction corner for both
libraries), with propagated clocks and the constraints read for the built
tree:

::

    worst slack max 1.24
    worst slack min -0.02
    tns max 0.00

So the -7.94 ns of G2 came from the estimate on global-route wires, not
from the routes themselves. Why that estimate was so much more pessimistic
than the extraction was not examined. The points that G2 raised (the
merged control registers, a delay cell as buffer) remain worth fixing, but
none of them breaks timing here.

.. list-table::
   :header-rows: 1

   * - Figure
     - G2 (global-route estimate)
     - DR1 (extracted)
   * - WNS, TNS (ss)
     - -7.94 ns, -1,157 ns
     - +1.24 ns, 0.00 ns
   * - worst hold
     - -0.06 ns
     - -0.02 ns
   * - router violations
     - not routed
     - 0
   * - cells (standard, with clock, hold and antenna cells)
     - 
     - 86,362

Not checked: the sign-off tool's own extraction and timing at each corner
(it uses sky130's max and min RC rules), hold repair after routing, the
clock limits (this tree still misses them, run C2), antennas after
routing, fill, GDS, DRC and LVS. The SRAM has a typical view only, so every
path through it is an estimate.

Later runs contradict the timing figure above. On the routes of run G3,
which took the same detours, the kit's calibre-derived rules (as the
sign-off command uses them) gave -6.59 ns, close to the global-route
estimate. The +1.24 ns came from the platform's own extraction rules and
is not taken as a result (run G4).
