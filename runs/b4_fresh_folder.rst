B4: every stage from an empty folder, ECO repair on estimated new wires
=======================================================================

Start: flow of commit 2ba60cf, 8 threads, in the empty folder build/b4
(the build folder is a cache outside the repository; the kit's run-time
copies of the SRAM views were made again from the kit the same morning and
came out byte for byte the same). The stages ran as three make commands
in turn, each taking up where the last had stopped: ``make droute``,
``make gds`` and, had there been time, ``make signoff``.

Synthesis to detailed route
---------------------------

Synthesis wrote the same netlist as the cached folder's, and the detailed
route (0 violations) the same database, both byte for byte (``cmp``). The
functional ECO's first check on it printed run B3's slacks:

::

    eco: build/b4/9_droute.odb: worst setup slack -0.7055147776794983 ns, worst hold slack
         0.04698863653395467 ns, 2 pins over the slew limit, 2 over the capacitance limit

Functional ECO
--------------

The repair step now times the nets it touches on a placement estimate
(met1 scaled by 1.4) and the rest on the extracted SPEF (runs,
b3_eco_estimate.rst).

.. list-table::
   :header-rows: 1

   * - Round
     - Repair
     - Setup the repair expected
     - Legalisation, largest move
     - Route
     - Setup after extraction
   * - 1
     - repair_design: 185 slew, 15 capacitance and 1 fanout violations
       (with the 25% margins), 169 resized, 31 buffers; setup: 14
       endpoints, 8 buffers, 2 resized; hold: 2 buffers
     - +0.164 ns
     - 77.7 um
     - 617 nets; 979 nets in violation after the route step, 70, 2 and 3
       nets again in the clean step, then 0; antenna rounds 121 -> 6 -> 2
       -> 0 pins (38 SRAM pins buffered, 505 diodes)
     - -0.513 ns
   * - 2
     - repair_design: 20 slew and 1 capacitance violations, 11 resized, 5
       buffers; setup: 20 endpoints, 3 buffers, 4 resized, 1 pin swap
     - +0.164 ns
     - 13.6 um
     - 64 nets, 0 violations; antenna rounds 1 -> 1 -> 0 pins (an SRAM
       address net that also feeds a scan input, met1 side area; 10
       diodes)
     - -0.105 ns

The estimate cut the largest move from 223.6 um (B3) to 77.7 um, and the
repair chose buffers where B3's chose clones, but the first round's route
still took 0.68 ns from what the repair expected, more than B3's 0.53 ns;
the second round, 64 nets, took 0.27 ns and ended at -0.105 ns (B3:
-0.296 ns). No pin was over the slew or capacitance limit after either
round, and hold stayed at +0.053 ns:

::

    eco: build/b4/10_eco_clean.odb: worst setup slack -0.10478196384913889 ns, worst hold slack
         0.05274481001252443 ns, 0 pins over the slew limit, 0 over the capacitance limit
    eco: func mode still missed after 2 rounds

The shift-mode ECO then started from that result and found hold at
-0.323 ns at ss (B2: -0.326 ns), as before its repair; the run was
stopped during that stage's first round, at the end of the session's time.

The worst path after round 1 is the same register tree as in B1 to B3,
from ``u_score_chain.stage_q[8]`` through a chain of buf_16 across the die;
the wire into each buffer of the chain takes 0.2 to 0.34 ns at ss:

::

    Startpoint: u_score_chain.stage_q[8]$_DFF_PN0_
    Endpoint: u_score_chain.lane_sum_q_q[15]$_DFF_P_
     3    0.282    0.377    0.311    5.666 ^ _066204_/X (sky130_fd_sc_hd__buf_16)
                   0.737    0.337    6.003 ^ _067091_/A (sky130_fd_sc_hd__buf_16)
     8    0.206    0.300    0.517    6.520 ^ _067091_/X (sky130_fd_sc_hd__buf_16)
                   0.504    0.213    6.733 ^ _067092_/A (sky130_fd_sc_hd__buf_16)
     8    0.370    0.546    0.484    7.744 ^ _067093_/X (sky130_fd_sc_hd__buf_16)
                   0.757    0.285    8.030 ^ _092621_/A (sky130_fd_sc_hd__buf_16)
                                   -0.513   slack (VIOLATED)

Where the route loses it
------------------------

The nets of that tree, per layer, before the ECO (the detailed route) and
after its first round (lengths from each database's wires, in um; the
driver's net, sinks in brackets):

.. list-table::
   :header-rows: 1

   * - Driver
     - Detailed route: met1 / met2 / met3 / met4
     - After round 1: met1 / met2 / met3 / met4
   * - _066204_
     - 98 / 123 / 577 / 960 (12)
     - 439 / 872 / 14 / 180 (4)
   * - _067092_
     - 428 / 598 / 64 / 10 (11)
     - 37 / 553 / 520 / 0 (5)
   * - _067093_
     - 366 / 536 / 384 / 522 (8)
     - 715 / 1,066 / 0 / 0 (9)
   * - _092621_
     - 14 / 19 / 513 / 1,010 (7)
     - 44 / 28 / 431 / 514 (4)
   * - _067091_
     - 477 / 581 / 0 / 0 (9)
     - unchanged

The nets that the repair changed are routed again, and the ECO's
incremental global route sends the long ones down to met1 and met2, whose
resistance per um is 5.7 times met3's and met4's in the platform's
figures. Its guides for the changed nets, printed by a trial of the repair
step alone on the detailed route (``report_wire_length -global_route``),
put _066204_'s net at 462 / 925 / 35 / 186 um and _067093_'s at
518 / 1,076 / 393 / 62 um. Setting the global-route stage's layer
reservations (met1 0.3, met2 0.2, met3 and met4 0.05) in that session
changed none of these guides. Raising the lowest signal layer to met2 for
the session (``set_routing_layers -signal met2-met4``, a trial, not
routed) took them off met1 but left much on met2: 0 / 511 / 428 / 580 um
and 0 / 731 / 842 / 511 um.

What the run shows
------------------

* The flow builds from an empty folder to a detailed route that repeats
  the cached one byte for byte.
* The ECO's margins on slew and capacitance clear those misses (0 pins,
  against B2's 265 and 4 at sign-off).
* Setup does not close in the ECO, with or without the estimate: a route
  of several hundred changed nets costs the register tree of
  ``stage_q[8]`` 0.5 to 0.7 ns, one of some tens of nets 0.15 to 0.3 ns.
  B2's ECO, which changed 31 nets, lost 0.14 ns. The cause lies before the ECO: repair at placement made this
  fan-out a serial chain of buffers across the die, whose nets run on met1
  and met2.

The run reached no GDS and no sign-off in the time of the session; the
last sign-off remains B2's. No layout picture: the run ended before the
final database.
