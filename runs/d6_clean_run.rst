D6: the defining run of release 1.3
===================================

Start: commit 856316f, cloned beside the project's own checkout, with
``build`` a link to a new, empty folder under /var/cache, then ``make signoff
SIGNOFF_ARGS=--record`` with 8 threads for every OpenROAD stage, at 19:26.
The run built release 1.2's database again, signed it off with
``signoff/acq.toml``, ran the own checks and views on it, then wired the late
change to ``IGNORED_ALARMS`` on that database, signed the change off with
``signoff/acq_eco.toml``, and ran the own checks, views, reports, mask XOR
and slack table on the change.

SIGNOFF PASS for both configurations, the lock check included in each, and
every own script passing. ``--release`` passed on both databases (below).

Stages
------

Wall time from each stage's stamp to its database. The run shared the
machine with trial L9 and a CI run until about 20:40, which explains the
slower ECO rounds against run D5.

.. list-table::
   :header-rows: 1

   * - Stage
     - D5
     - D6
   * - synthesis
     - 55 s
     - 1 min 9 s
   * - global placement and scan stitching
     - 1 min 1 s
     - 2 min 0 s
   * - detailed route
     - 23 min 43 s
     - 27 min 0 s
   * - functional ECO (one round)
     - 37 min 53 s
     - 48 min 35 s
   * - shift-mode ECO (one round)
     - 16 min 29 s
     - 20 min 32 s
   * - from the clone to the base GDS
     - 1 h 34 min 37 s
     - 1 h 57 min 13 s
   * - base sign-off run
     -
     - 25 min 52 s
   * - late change: stage, GDS, synthesis of the patched RTL
     -
     - 4 min 22 s
   * - late change: sign-off run
     -
     - 30 min 23 s
   * - the whole ``make signoff``
     - 2 h 20 min 27 s
     - 3 h 55 min 47 s

Base
----

The base's sign-off gave run D5's figures to the last digit (every one of
the 90 figures of report.json; only the RTL simulation's seconds differ),
and ``runs/signoff.csv`` came out unchanged for ``acq``:

::

    SIGNOFF PASS acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks gave D5's figures as well (insertion 3.132 ns, skew among
flops 0.448 ns, the model check's worst difference +0.030420 ns).

Late change
-----------

The stage chose the same tap and group as in trials L1 to L9, and its DEF
is byte for byte trial L9's:

::

    eco_alarms: armed_d       u_ctrl.armed_d         _078770_/Y o21ai_0                11.6 fF of  26.6 (44%)
    eco_alarms: armed_q       status_armed           u_ctrl.status_armed$_DFF_PN0_/Q sdfrbp_1  26.9 fF of 115.4 (23%)
    eco_alarms: ignored_event u_ctrl.ignored_event   _130312_/Y inv_1                  42.7 fF of 115.4 (37%)
    eco_alarms: chosen g097,armed_q,144.2,59.4,115.4,121.3,27.5,115.4,172.6,38.7,98.9,0.515
    eco_alarms: spare_g097_and2_0 used, nets changed: u_ctrl.ignored_event, status_armed, spare_g097_lo, u_ctrl.ignored_event_armed

The tap table, the route's trials, the mask layers and the slack at the
changed pins before and after are in the record of trials L1 to L9, and hold
for D6 unchanged. The change's sign-off:

::

    PASS  frozen       8 of 8 items passed, 335 s
    PASS  lvs          10 of 10 items passed, 1046 s
    PASS  drc          3 of 3 items passed, 1821 s
    SIGNOFF PASS acq_eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (acq)
     - Change (acq_eco)
   * - cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - nets rerouted (goal at most 4)
     -
     - 4
   * - base layers, placement, pins, pin order, outline, clock tree, met5, via4
     -
     - 0 changes
   * - setup at ss
     - +0.34953 ns
     - +0.34953 ns
   * - hold at ff
     - +0.05414 ns
     - +0.05414 ns
   * - synthesized cells
     - 75,509
     - 75,116 (the patched RTL)
   * - wire length
     - 3,117,770 um
     - 3,117,880 um
   * - power, IR drop
     - 144.97 mW, 0.050%
     - 144.97 mW, 0.050%
   * - coverage, mutants
     - 98.3% and 98.2%, 28 of 30 and 17 of 20
     - 98.3% and 98.2%, 28 of 30 and 17 of 20

The record check wrote the change's rows into ``runs/signoff.csv``. The own
checks on the change passed: the clock check (insertion 3.132 ns, skew among
flops 0.448 ns), the floorplan check with ``spare_g097_and2_0`` exempt,
``check-spares-used-bad``, scan shift through all eight chains, the reset
run, ``make views`` with the model check, ``make reports``, ``make
eco-xor`` (li1, mcon, met1 to met4 and their cuts differ, nothing else) and
``eco-xor-bad``, and the slack table.

Release runs
------------

``signoff run signoff/acq.toml --release`` on the base:

::

    SIGNOFF PASS acq: 30 passed; not applicable: frozen, rebuilt, levels, faults

and ``signoff run signoff/acq_eco.toml --release`` on the change, with the
rows that D6's ``--record`` wrote (31 min):

::

    SIGNOFF PASS acq_eco: 31 passed; not applicable: rebuilt, levels, faults

Picture
-------

runs/images/d6_change.png shows the change: the used spare in yellow among
its group (green), the four changed nets by colour on met1 to met4, and the
cells on them. The whole block is unchanged from run D5's picture.

Not checked
-----------

* Nothing in the change's sign-off judges the inside of the SRAMs, and the
  SRAM figures rest on their typical-only view, as in release 1.2.
* The bench pins the switch strobe's cycle exactly, arm strobes only
  within a range.
