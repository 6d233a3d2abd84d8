D15: run of 5f07de9, stopped in the ECO
========================================

Run D15 was ``make signoff SIGNOFF_ARGS=--record`` of commit 5f07de9 (the
RTL of the three mends, the search stores' gates on a trunk of their own,
and the ECO that takes the trunks' rule off and times functional mode after
the shift ECO) from a clean checkout into an empty build folder, with 8
threads for every OpenROAD stage, from 00:10. Power trials W13 to W16 and
their workload runs shared the machine's 15 cores with it from 00:15 on, so
its stage times are longer than an unshared run's. It was stopped at 05:39,
in the second round of the functional ECO, to land the session's work, so
it has no sign-off verdict. Its global route's estimate, 132.47 mW, was
already over the power goal of at most 132 mW, and D13's power rose 1.28 mW
from that point to its sign-off; the commit after it adds the quiet-bank
gates of trial W16.

.. image:: images/d15_droute.png

The picture shows the detailed route's database: the SRAM columns (blue),
the standard cells (red) and the 134 spare groups (green).

Up to the detailed route
------------------------

Every stage up to the detailed route matched trial W10 to the figure:

.. list-table::
   :header-rows: 1

   * - Stage
     - D15
     - Finished
   * - tree (estimate from placement)
     - setup 0.00 ns, hold +0.05 ns after the tree's repair; workload
       estimate 130.20 mW
     - 00:33
   * - global route
     - setup -0.21 ns (TNS -0.51 ns), hold +0.04 ns, no overflow; 781
       buffers on 900 nets and 1,775 cells resized for 1,874 slew and 76
       capacitance pins; workload estimate 132.47 mW
     - 00:46
   * - detailed route
     - 0 violations, 3,332,651 um; 1 h 12 min
     - 02:04
   * - extracted, before the ECO
     - setup -0.613 ns, hold +0.046 ns, 62 pins over the slew limit and 4
       over the capacitance limit
     - 02:06

The breakdown of the workload's power between the tree and the global
route is in trial record W (W13 to W16).

Functional ECO, first round
---------------------------

The round repaired 1,004 nets, and 518 of them, 100 um or longer, went to
met3 and met4 (88 the long way round, routed on met1 to met4). The first
route took the trunks' rule off::

    route: core_clock_trunk, core_clock_search_trunk, core_clock_store_trunk, core_clock_free_trunk routed under the default rules from here on

It stopped twice on a pin without an access point (DRT-1231, on the
``RESET_B`` pins of ``u_ctrl.wht_threshold[13]`` and
``u_ring_slave.u_node.status_cdc_q[190]``), and each time the step routed
that net again and went on. Its violations fell from 8,477 to 3,384 in
seven iterations and stayed there for the other 57, which left 1,690 nets
in violation, as in W10. The clean step routed them again with no
violation in one pass. The antenna rounds went from 182 pins to 150 after
the macro pin buffers, then 9 and 1, and the round ended as W10's did::

    eco: build/acq/10_eco_clean.odb in func mode: worst setup slack -0.1584536990911381 ns, worst hold slack 0.0203497224830938 ns, 0 pins over the slew limit, 1 over the capacitance limit

The round took from 02:06 to 04:18, two hours on the shared machine.

Functional ECO, second round
----------------------------

The second round repaired 128 nets and lifted 167 of them (70 the long way
round). Its route left no net in violation, and its antenna rounds began
with 28 pins; the run was stopped during those rounds, before the round's
extraction.

Not reached: the second round's timing, the shift-mode ECO and its
functional round, the outputs and final stages, the GDS, the sign-off of
both grades and the own checks of ``make signoff``.
