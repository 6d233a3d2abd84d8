V3: trial of the smoothed detector and the field sums, to detailed route
========================================================================

Commit 869b15d carries the RTL of both repairs (the ring's first snapshot
after a ring reset, the smoothed detector and the field sums), which later
commits change only in the bench and the documents. V3 ran it from a clone
into an empty build folder with ``make stitch``, ``make early`` and
``make groute`` and ``make droute``, 8 threads, timed at 90 MHz. It is a
trial, not a sign-off run, and stopped after detailed routing.

.. image:: images/v3_groute.png

The picture shows the global-routed database: the SRAM columns (blue), the
standard cells (red) and the spare groups (green), in the same floorplan
as run D10.

Cause and effect
----------------

The window now holds smoothed samples with 10-bit parts, and the engines'
adder trees are two bits wider. The decoder lost its own four multipliers
and twiddle table, since the field-sum passes use the transform's. The net
growth is about 2,700 cells at synthesis::

   78956 2.86E+06 cells          (synth_stat.txt)

Both grades' early sign-off passed on the stitched database (constrained,
sdc, exceptions and placement, each ``PASS``).

Global route left no overflow, and its repair closed setup::

   Total          2803374        486154           17.34%             0 /  0 /  0
   worst slack max -2.00         (before the global-route repair)
   tns max -141.28
   worst slack max 0.05          (after it)
   worst slack min 0.05
   tns max 0.00

.. list-table::
   :header-rows: 1

   * - Figure
     - D10 (commit 7a238cf)
     - V3 (commit 869b15d)
   * - cells at synthesis
     - 76,250
     - 78,956
   * - setup after global-route repair
     - not recorded; +0.335 ns after detailed route
     - +0.05 ns
   * - hold after global-route repair
     - not recorded
     - +0.05 ns
   * - global-route overflow
     - 0
     - 0

Detailed routing ended with no violation in 34 min::

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 3483008 um.

Not run: timing on the routed database, the ECOs, the GDS and the
sign-off. The margin of
+0.05 ns at global route is thinner than D10's, so the functional ECO may
need more than its one round. Power was not estimated.
