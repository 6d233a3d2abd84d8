L1 to L9: the late change on run D5's database
==============================================

The late change to ``IGNORED_ALARMS`` (release 1.3) is wired in metal to a
spare gate of release 1.2's final database. Trials L1 to L9 ran the change's
stage, ``flow/eco_alarms.tcl``, on a copy of run D5's 11_final.odb with D5's
sign-off extraction, each in a folder of its own, to find a route that
changes nothing but the change's nets. Run D5's database is the one that
``make`` rebuilds (runs D4 and D5 gave the same figures to the last digit),
so the stage meets the same database in the defining run.

Tap and group
-------------

The stage finds both registers by their nets, reads each tapped driver's
load from the slow extraction, and costs every spare group with the three
branches that the change draws (Manhattan length at met3's 0.215 fF/um, the
highest of met1 to met4 in the platform's wire model). Its log in every
trial:

::

    eco_alarms: armed_d       u_ctrl.armed_d         _078770_/Y o21ai_0                11.6 fF of  26.6 (44%)
    eco_alarms: armed_q       status_armed           u_ctrl.status_armed$_DFF_PN0_/Q sdfrbp_1  26.9 fF of 115.4 (23%)
    eco_alarms: ignored_event u_ctrl.ignored_event   _130312_/Y inv_1                  42.7 fF of 115.4 (37%)

The best groups, from 12_alarms_groups.csv (loads in fF, the share is the
most loaded driver's load over its limit):

.. list-table::
   :header-rows: 1

   * - Group
     - Tap
     - Tap wire (um)
     - Tap load / limit
     - Event wire (um)
     - Event load / limit
     - Output wire (um)
     - Output load / limit
     - Worst share
   * - g097
     - armed_q
     - 144.2
     - 59.4 / 115.4
     - 121.3
     - 27.5 / 115.4
     - 172.6
     - 38.7 / 98.9
     - 0.515
   * - g097
     - armed_d
     - 145.2
     - 44.3 / 26.6
     - 121.3
     - 27.5 / 115.4
     - 172.6
     - 38.7 / 98.9
     - 1.668
   * - g089
     - armed_q
     - 213.4
     - 74.2 / 115.4
     - 206.6
     - 45.8 / 115.4
     - 361.4
     - 79.3 / 98.9
     - 0.802
   * - g086
     - armed_q
     - 206.9
     - 72.9 / 115.4
     - 213.3
     - 47.3 / 115.4
     - 438.3
     - 95.8 / 98.9
     - 0.969

Tapping ``armed_d`` is over the 75% bound at every group, since its driver
is an o21ai_0 with a 26.6 fF limit and the nearest group lies 145 um away.
No group lies near enough to that driver for a spare buf_4 to take the
branch. So the tap is the armed register's output, and the specification
states the one-cycle difference (Interface, Arming and reports). Group g097,
between both drivers and ``ignored_event_q``, keeps every driver under 52%.
The event's driver, an inv_1, loses its old 247 um wire to the register and
drives 121 um to the spare instead.

Route
-----

.. list-table::
   :header-rows: 1

   * - Trial
     - Route of the changed nets
     - Result
   * - L1
     - incremental global route, router's ECO pass
     - stage stopped: the new output net broke the met2 side-area antenna
       rule at ``ignored_event_q/D`` (ratio 663 against 400)
   * - L2
     - long new nets lifted to met3 and met4
     - clean route and antennas, but the router also took up the clock
       trunk (``core_clock_trunk``), 700 um away, and left it open at its
       pin buffer with met3 and met4 minimum-area faults
   * - L3
     - L2, trunk marked special
     - router stopped: DRT-0218, guide not connected for the trunk
   * - L4
     - L3, trunk's guides removed
     - router crashed writing access points (signal 11 in
       ``dbITerm::setAccessPoint``)
   * - L5
     - trunk's guides removed, not special
     - 423 nets differ from D5's DEF, 24 clock nets among them
   * - L6
     - L4 with ``-no_pin_access``
     - clean route, but the trunk lost its wire
   * - L7
     - trunk routed again from new guides, as the output-buffer stage does
     - trunk connected (routing, LVS and parasitics pass), 5 nets rerouted,
       hold 0.0486 ns against D5's 0.0541
   * - L8
     - L6 with the trunk's wire detached during the route and attached
       again after it
     - only the four changed nets differ from D5's DEF
   * - L9
     - the committed stage (L8's route) through ``make signoff-eco``
     - see below

Trial L2's sign-off run gave the trunk's faults:

::

    FAIL  routing      4 of 7 items passed, 810 s
            fail opens: 1 of 78848 signal nets open: core_clock_trunk (core_clock_pin_buffer/X on li1 at 1428.078 36.093 um does not reach core_clock_centre_buffer/A)
    FAIL  lvs          9 of 10 items passed, 1091 s
            fail opens: 1 opens: core_clock_trunk is in 2 pieces, the smallest with core_clock_pin_buffer/X (1423.24, 36.72)
    FAIL  goals        8 of 9 items passed, 0 s
            fail nets_rerouted: 5 (at most 4)

This is the same failure as in run D3's ECO round (Design review, RL-4):
routed again from guides that miss the trunk's pin buffer, the trunk is
left open. The output-buffer stage cures it with new guides (L7), but that
reroutes a clock net in a change that is meant to touch only its own nets.
L8 holds the trunk's wire out of the router's sight instead, which the
router cannot disturb, and attaches it again, so its wire is D5's to the
last segment. The changed nets lie more than 500 um from the trunk, so the
new wires cannot meet it unseen, and the sign-off DRC would show it if they
did.

Mask layers
-----------

The XOR of trial L2's GDS with D5's differed on met1 to met4, their cuts,
and on li1 by one 0.01 x 0.17 um sliver: the li1 pad of a new mcon via on
the D pin of ``u_ring_slave.u_core.status_held[105]``, a load of the tapped
net, reaches past the cell's li1 pin. The check therefore allows li1 beside
the routing layers, and the report names every layer that differs.

Early sign-off on the first clean database
------------------------------------------

``signoff run signoff/acq_eco.toml --only frozen,equiv,rtl,structure`` on
trial L2 confirmed the reading of ``layers`` (met5 and via4 unchanged) and
the frozen figures before any full run:

::

    PASS  structure    7 of 7 items passed, 31 s
    PASS  equiv        6 of 6 items passed, 79 s
    PASS  frozen       8 of 8 items passed, 162 s
    PASS  rtl          7 of 7 items passed, 263 s

with cells_added, cells_removed, cells_resized and cells_moved all 0 and
nets_rerouted 5 (the trunk among them).

Trial L9: the committed stage through make signoff-eco
------------------------------------------------------

Trial L9 ran ``make signoff-eco`` of commit 856316f in a checkout whose
build folder was a copy of run D5's, so no base stage ran again (every stamp
matched). It took 69 min: the stage, the GDS, the patched RTL's synthesis,
the whole sign-off run of ``signoff/acq_eco.toml``, and the own checks, views,
reports, mask XOR and slack table on the change.

::

    PASS  frozen       8 of 8 items passed, 351 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1664 s
    PASS  lvs          10 of 10 items passed, 1023 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for acq_eco: run once with --record, and commit it
    SIGNOFF FAIL acq_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The record check fails until a ``--record`` run writes the change's rows,
which the defining run does. Every other check passed, with cells_added,
cells_removed, cells_moved and cells_resized 0 and nets_rerouted 4. The
block-level figures are D5's to the last digit: setup +0.34953 ns, hold
+0.05414 ns at ff, insertion 3.132 ns and skew among flops 0.448 ns (own
check), clock slew 142.76 ps, and a worst model difference of +0.030420 ns
(shift, ss, ``ring_out_data[4]``). The floorplan check passed with the list
(``spare_g097_and2_0`` exempt) and ``check-spares-used-bad`` rejected
``spare_g097_buf_0/A`` moved off its tie net. Scan shift, the reset run, the
views, the reports and ``eco-xor-bad`` passed. The XOR found 9 layers
changed, all allowed:

::

    67/20    li1                             1         0       0.001700  yes
    67/44    mcon                            4         0       0.066500  yes
    68/20    met1                           19         0       9.108275  yes
    69/20    met2                           17         0      48.889900  yes
    70/20    met3                            8         0      22.861100  yes
    71/20    met4                            4         0     115.745100  yes

Slack at the changed pins, functional mode, from ``make eco-slacks`` (setup
and hold in ns, slew in ns, load in fF):

.. list-table::
   :header-rows: 1

   * - Pin
     - Corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
     - Slew after
     - Load after
   * - ``ignored_event_q/D``
     - ss
     - 4.081
     - 3.634
     - 1.238
     - 1.694
     - 0.505
     - 
   * - armed register Q
     - ss
     - 3.607
     - 3.350
     - 1.327
     - 1.589
     - 0.649
     - 48.97 of 115.4
   * - ``ignored_event_q/D``
     - ff
     - 8.703
     - 8.560
     - 0.366
     - 0.519
     - 0.207
     - 
   * - armed register Q
     - ff
     - 8.550
     - 8.468
     - 0.376
     - 0.482
     - 0.287
     - 44.92
   * - spare AND2 output
     - ss
     - 
     - 3.634
     - 
     - 1.694
     - 0.505
     - 32.26 of 98.9

The armed register's output now drives 49 fF, 42% of its limit, against the
stage's estimate of 59.4 fF. Its other paths lost 0.26 ns of setup and keep
3.35 ns. The spare's output drives 32 fF, 33% of its limit.
