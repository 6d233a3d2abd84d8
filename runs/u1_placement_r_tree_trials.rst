U1 and R1 to R4: the 100 MHz grade at placement and at the tree
================================================================

Both trials are judged at 100 MHz (10.0 ns, the ``acq_100`` figures of the
functional constraints), at ss with 5% OCV and 0.33 ns of setup uncertainty.
No full run of the 100 MHz revision has been made yet.

Classes at placement
--------------------

We first timed the placed database of release 2.0 (a rebuild of commit
e6fcb0e, cells sized for 90 MHz) at 10 ns with ``make timing-classes``
(ideal clocks, wires estimated from placement). 251 endpoints failed:

.. list-table::
   :header-rows: 1

   * - Unit, start to end
     - Worst (ns)
     - Endpoints
     - Depth
     - Cause
   * - score chain, register to register
     - -1.100
     - 10
     - 19
     - the write-start flop drives the 32-bit source mux of its lane sum
   * - differential detector, register to register
     - -0.800
     - 2
     - 27
     - a weak read register into the complex product
   * - frequency search, register to register
     - -0.780
     - 143
     - 14
     - one store enable for 2,574 flops behind nine buf_16
   * - correlator engine, register to register
     - -0.735
     - 4
     - 21
     - the octet sum behind a weak gate
   * - controller, ``ctl_report_ready`` to register
     - -0.567
     - 92
     - 10
     - ready selects every queue entry

The RTL then changed at three causes: the report queue's output stage
(ready loads only the port register and one state bit, 34 flops against
124), pre-decoded and duplicated source selects in the score chain (28
flops), and an enable register for each bank of the frequency search's
stores with two copies of its magnitude select (108 flops). The synthesis
hook keeps the copies apart. The locked testbench passes at 11.111 and
10.0 ns on the changed RTL (17 of 17 runs, alarm latency 14 cycles, report
latency 2,249 cycles, 18.0 and 20.0 Msps), coverage is 98.3% of lines and
98.1% of branches, and mutants pass (28 of 30, 16 of 20).

Trial U1 took that RTL through ``make place`` with every stage at 10 ns
(76,321 cells at synthesis):

::

    failing_classes: func, 2 failing endpoints at ss (placement estimate) in 2 classes
    func  u_freq_search  register  register  -0.074  1  17  u_freq_search.term_q_q[0][25] ...
    func  u_ctrl         port      register  -0.020  1   5  ctl_report_ready ...
    failing_classes: shift, 0 failing endpoints at ss (placement estimate) in 0 classes

The detector and engine paths no longer fail once repair sizes for 10 ns, so
their RTL stays as it is. Placed timing is within 0.08 ns of 10 ns.

Clock tree trials R1 to R4
--------------------------

The tree stage ran on release 2.0's placed database with spare cells, judged
by the clock check at ss and tt on wires estimated from placement.

.. list-table::
   :header-rows: 1

   * - Trial
     - Insertion (ns)
     - Skew among flops (ns)
     - SRAM pins (ns)
     - Clock slew at tt (ps)
   * - R1, release 2.0's tree
     - 3.259
     - 0.451
     - 2.874 to 3.054
     - 159
   * - R2
     - 2.992
     - 0.705
     - 2.669 to 2.900
     - 158
   * - R3
     - 3.094
     - 0.448
     - 2.720 to 2.887
     - 159
   * - R4, committed
     - 2.967
     - 0.359
     - 2.697 to 2.882
     - 137

R4 has three trunks from the pin (the free branch, the search gate, the
other gates), an SRAM region driver of its own, regions of at most eight
leaves with driver twins, leaf groups of at most 20 flops within 220 um, and
a balance that takes its target again each round with a last round that can
only step back. Every sink stays five cells below the clock pin. After
repair at 100 MHz it read setup 0.00 ns and hold +0.05 ns (76 cells resized,
3 buffers and 49 hold buffers added).

Release 2.0's final database at 100 MHz
---------------------------------------

``signoff run signoff/acq_100.toml --only timing`` on the final database of
the rebuild of commit e6fcb0e, then ``make timing-classes`` on its
extraction:

::

    figures: period_ns=10 setup_slack_ns=-0.89268 hold_slack_ns=0.053729
    SIGNOFF FAIL acq_100 (not signed off): 7 passed; failed: slack
    failing_classes: func, 159 failing endpoints at ss (ss_100C_1v60.spef) in 5 classes
    failing_classes: shift, 0 failing endpoints at ss (ss_100C_1v60.spef) in 0 classes

.. list-table::
   :header-rows: 1

   * - Unit, start to end
     - Worst (ns)
     - Endpoints
     - Depth
   * - score chain, ``write_start`` to ``lane_sum_q_q``
     - -0.893
     - 8
     - 21
   * - differential detector, ``u_pilot_delay.high_read_q`` to ``imag_low_q``
     - -0.732
     - 17
     - 23
   * - frequency search, ``block_done_q`` to the ``codeword_q_q`` enables
     - -0.573
     - 106
     - 14
   * - signalling decoder, ``operand_a_i_q`` to a multiplier partial
     - -0.346
     - 14
     - 24
   * - controller, ``ctl_report_ready`` to ``ctl_report_data``
     - -0.168
     - 14
     - 10

No SRAM read, SRAM write or clock-gate enable fails at 10 ns on this
database, and hold at ff stays at +0.054 ns. The score chain, frequency
search and controller classes are those fixed in the RTL above. The
detector and decoder paths are arithmetic behind weak registers on cells
sized for 90 MHz, and U1's placement at 10 ns no longer shows them, so they
are left to repair and judged again at the tree and after routing.

Open and unchecked
------------------

* Skew at the tree is 0.359 ns against about 0.25 ns needed for the aim of
  0.3 ns after extraction. The earliest flops lie in near free regions whose
  drivers also serve later regions, so their driver step never fires.
* Eleven bank gates were stepped down to sdlclkp_1, and their gating paths
  were not checked. The SRAM band now lies 0.05 to 0.17 ns ahead of the
  target; whether the pins stay inside the flops' window after extraction is
  untested. The clock cells grew from 13,751 to 15,197 um2.
* Hold at ff, the power estimate at the tree and any routed figure were not
  run for R4, and U1 was not taken to the tree.
