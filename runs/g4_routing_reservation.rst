G4: routing reservation
=======================

Start: the C3 database. Stage reached: global route (trials of the stage
script in folders of their own).

Run G3 routed with reservations of 0.6, 0.45, 0.2 and 0.15 of the tracks on
met1 to met4, taken from an earlier flow where they had shortened detailed
routing. Routing used only a quarter of the resources, yet nets took long
detours: the engines' area (x 900 to 1,700 um, y 700 to 900 um) used 45% of
its met2 tracks and 60% of its met3 and met4 tracks, which the reservations
made 80% of what the router may take. The router went round that area, and
its routes were long in the detailed route too.

Two trials lowered the reservations on the same database. A third (P4)
spread the placement instead, at a density of 0.35 in place of 0.5.

.. list-table::
   :header-rows: 1

   * - Trial
     - Reservation, met1 to met4
     - Wire length
     - WNS, TNS on the estimate (ss)
   * - G3
     - 0.6, 0.45, 0.2, 0.15
     - 4,646,453 um
     - -6.26 ns, -1,179 ns
   * - P4 (density 0.35)
     - 0.6, 0.45, 0.2, 0.15
     - 5,514,293 um
     - -9.34 ns, -1,130 ns
   * - G4a
     - 0.45, 0.35, 0.1, 0.1
     - 4,418,911 um
     - -3.12 ns, -507 ns
   * - G4b
     - 0.3, 0.2, 0.05, 0.05
     - 4,369,728 um
     - -2.87 ns, -376 ns

A sparser placement made the wires longer and the worst path worse, so the
density stays at 0.5. The stage now reserves 0.3, 0.2, 0.05 and 0.05
(G4b), with 0 overflow and 17% of the resources used, and repairs on the
global-route estimate again, since that estimate and the extraction agreed
within 0.3 ns on G3. The figure of run DR1 (+1.24 ns on OpenROAD's
extraction with the platform's rules) did not hold up: the kit's rules,
which sign-off uses, gave -6.59 ns on G3's routes, and DR1 is not taken as
a result.

Not run in these trials: repair, detailed routing and extraction.
