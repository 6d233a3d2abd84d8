X1: the shift ECO again on run D13's databases
==============================================

Run D13's shift ECO took functional setup from +0.171 to -0.029 ns, and
every ECO step in D13 ran its router once more after DRT-0206 on
``core_clock_trunk``. Trial X1 ran the shift ECO again from D13's
10_eco.odb with the ECO scripts of this change, outside make, with 8
threads.

Trunk
-----

A detailed route with nothing to route, in a fresh session on 10_eco.odb,
reports 36 met3 spacing violations, each on ``core_clock_trunk`` alone and
at its short jogs, where the database holds 0.6 um wires that overlap
through the jog. The router reroutes the trunk beside its pin buffer to
clear them, and the database that it writes has lost the trunk's vertical
met4 run at x = 1509.26 um (trunk met4 from 1,163.8 to 122.2 um). The next
session finds the trunk open at ``core_clock_pin_buffer/X`` (DRT-0206).
With the trunks' non-default rule taken off before the route, the same
session reports no violation and routes nothing. The router then writes the
trunks at the default width.

Functional setup
----------------

With the rule taken off in every ECO route, no step ran again, and the
functional loss stayed (-0.029 ns). Its path runs through net ``_035774_``
of the decoder, driven by a nand2_2:

.. list-table::
   :header-rows: 1

   * - Database
     - Wire capacitance (pF)
     - Route (um on met1, met2, met3, met4)
     - Path slack at ss (ns)
   * - 10_eco.odb
     - 0.10
     - 195, 90, 86, 95
     - +0.34
   * - 10_eco_shift.odb
     - 0.14
     - 25, 81, 262, 249
     - -0.03

The shift ECO's repair had resized one of the net's loads (``_100402_``,
o21ai_0 to o21ai_1), so the net was routed again and, at over 100 um, lifted
to met3 and met4. The shift ECO now times functional mode on its result and
runs one functional round when that misses:

::

    eco: build/acq/10_eco_shift_clean.odb in func mode: worst setup slack -0.0286 ns ...
    eco: functional round after the shift ECO
    eco: build/acq/10_eco_shift_clean.odb in shift mode: worst setup slack 16.365 ns, worst hold slack 0.0483 ns, 0 pins over the slew limit, 0 over the capacitance limit
    eco: build/acq/10_eco_shift_clean.odb in func mode: worst setup slack 0.0679 ns, worst hold slack 0.0483 ns, 0 pins over the slew limit, 0 over the capacitance limit
    eco: shift mode met after 1 rounds

The stage took 45 minutes, against 25 in D13, with no step run again and
no router violation left. The outputs stage, final stage and sign-off were
not run on this result.
