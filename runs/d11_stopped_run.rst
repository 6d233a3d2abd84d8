D11: clean run of ab01d61, stopped in the functional ECO
========================================================

Commit ab01d61 carries the RTL of the ring-snapshot and -10 dB repairs and
the held fail record of the report queue. D11 ran ``make signoff
SIGNOFF_ARGS=--record`` on it from a clone into an empty build folder,
8 threads, and was stopped 2 h 38 min in, in the functional ECO, because
its route no longer converged. No sign-off ran. The run's build folder is
no longer on the machine, so this record has no picture; the figures below
were read from its log while it ran.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - global route, after its repair
     - setup -0.05 ns, TNS -0.09 ns, hold +0.06 ns, no overflow
   * - detailed route
     - 0 violations, 3,397,802 um of wire
   * - functional ECO, on arrival (extracted)
     - setup -0.322 ns, hold +0.010 ns, 105 pins over the slew limit, 4 over
       the capacitance limit
   * - functional ECO, repair step
     - setup +0.165 ns by the repair's estimate, worst endpoint in
       ``u_sig_decode.u_magnitude``
   * - functional ECO, route step
     - 0 nets in violation

Cause of the stop
-----------------

The clean step routes the routed database once more in a session of its
own. There the router stopped with ``[ERROR DRT-0206] checkConnectivity
error``; its dump, on the terminal only, named ``core_clock_trunk`` at the
output of ``core_clock_pin_buffer``. The captured log named no net, so the
route step fell back on the nets with a non-default rule: the three trunks
(``core_clock_trunk``, ``core_clock_search_trunk``,
``core_clock_free_trunk``) lost their wires and were routed again from
their old guides. ``core_clock_search_trunk`` then kept five violations,
on met3 near (1,247-1,252, 869) um and on its met4 spines at x = 1,247 and
1,251.5 um, through every clean-up round and every antenna round, each
route taking about 8 minutes.

Change
------

Commit a8889d1 (``flow/route_eco.tcl``): a net with a non-default rule
that stops the router or stays in violation loses its wires and gets new
guides from an incremental global route before it is routed again, as the
outputs stage has done for the trunk since run D3; and a DRT-0206 dump in
the captured log names the net to route again. Run D12 is the clean run
with it.
