G3: global route of the scripted clock trunk
============================================

Start: run C3 (``make cts`` with the scripted trunk). Stage reached: global
route with antenna repair (``make groute``).

First attempt: repair on global-route wires
-------------------------------------------

The stage first ran ``repair_design`` and ``repair_timing`` on parasitics
estimated from the global routes, with a route of the touched nets after
each repair. The router found room everywhere (0 overflow, 25.2% of the
resources used), but the estimate gave -8.95 ns, and ``repair_design``
found 537 slew and 68 capacitance violations that the placement estimate
had not shown. The incremental route after that repair then stopped:

::

    [ERROR GRT-0183] Net core_clock_region_9: heap underflow during 3D maze routing.

The region nets then carried the trunk's double-width rule. The rule now
stays on ``core_clock_trunk`` alone, which is not rerouted by the repairs.

Second attempt: the estimate read, not repaired against
-------------------------------------------------------

With the rule off the region nets, the estimate gave -6.26 ns before any
repair. Its worst path ends in an xor2_1 that drives a net of two pins:

::

     1    0.281    8.606    6.519   17.984 ^ _092513_/X (sky130_fd_sc_hd__xor2_1)
                   8.612    0.203   18.187 ^ u_corr_bank.g_engine[2].u_engine.pair_i_q[0][21]$_DFF_P_/D
                                    -6.265   slack (VIOLATED)

The two pins of that net lie 207 um apart (x 1,458.5 um, y 724.7 and
931.8 um). The placement estimate gives it about 36 fF, the global-route
estimate 0.28 pF. At first the estimate was taken for the error, as run DR1
had suggested, and the stage routed without repair. The detailed route of
this run then showed that the routes themselves were long: the same net
runs south to y = 538 um, east to x = 1,861 um and back north, and the
extraction with the kit's rules (stage ``eco``, and the sign-off command on
the same database) gave -6.59 ns, close to the estimate. The cause is the
routing reservation (run G4).

.. list-table::
   :header-rows: 1

   * - Figure
     - first attempt
     - second attempt
   * - overflow
     - 0
     - 0
   * - global-route wire length
     - 4,697,664 um
     - 4,646,453 um
   * - WNS, TNS on the estimate (ss)
     - -8.95 ns, -1,358 ns
     - -6.26 ns, -1,179 ns
   * - worst hold on the estimate
     - +0.03 ns
     - +0.02 ns
   * - antenna violations after repair
     - not reached
     - 60 (from 132), some on nets that already carry diodes

Detailed routing of the second attempt converged to no violation in 30
minutes. On that database the sign-off command, run on timing, layout and
decks only, gave setup -6.59 ns at ss (893 endpoints), hold -4.07 ns in
shift mode from ``scan_in`` (which the flow did not repair in that mode),
3,535 slew and 624 capacitance violations at ss, 69 antenna violations,
292 clock pins over 150 ps at tt and one exception that matched no path
(the false path to ``scan_out``, now gated). Placement, grid, routing,
parasitics, IR drop and LVS passed. DRC did not finish.
