DR2: global-route estimate against the sign-off extraction
==========================================================

F1's global-route stage ended at -0.62 ns on its own estimate, and the
sign-off extraction of the routed database gave -1.63 ns. F1's
databases were timed in two OpenROAD sessions at ss with the functional SDC: the
global-route database with ``estimate_parasitics -global_routing``, and the
routed database with the sign-off command's SPEF for ss. The second session
gives the sign-off figures exactly, so the gap is in the parasitics.

::

    estimate   worst slack max -0.62   tns max -2.71
    sign-off   worst slack max -1.63   tns max -168.90

Wire load
---------

Every 97th signal net with two or more pins (793 nets) was compared by
``report_net``:

.. list-table::
   :header-rows: 1

   * - Nets (estimated wire load)
     - Count
     - Extracted / estimated, median
     - 10th percentile
     - 90th percentile
   * - above 1 fF
     - 755
     - 0.61
     - 0.25
     - 1.08
   * - above 10 fF
     - 107
     - 1.02
     - 0.78
     - 1.29
   * - above 30 fF
     - 37
     - 1.06
     - 0.81
     - 1.29

The estimate is pessimistic on short nets and about right on average for
long ones, so no single scale on the layer capacitances fits. The misses
sit in the upper tail of long, many-pin nets.

Worst paths
-----------

The endpoint that lost most (``g_engine[0].u_engine.pair_q_q[0][70]``, +0.17
ns on the estimate, -1.27 ns extracted) starts at
``g_engine[2].negate_count_i_q[2]``. Synthesis had merged equal
tap-control registers of the four engines, so this one flop drove the tap
controls of engines far apart, through eight buffers in a row, each with
ten loads:

::

    estimate                                   sign-off
    _068740_/X buf_2  10  0.115 pF  0.963 ns   10  0.140 pF  1.144 ns
    _068741_/X buf_2  10  0.106 pF  1.057 ns   10  0.129 pF  1.235 ns
    _068818_/X clkbuf_4 10 0.115 pF 0.895 ns   10  0.141 pF  1.018 ns
    data arrival   13.270 ns                    14.638 ns

Each of the twelve nets came out 15 to 35% heavier than estimated, and the
arrival 1.37 ns later. The worst path overall (``u_score_chain.stage_q[8]``
to ``lane_sum_q_q[15]``) ends in an xor2_4 with 20 loads, 0.222 pF and a
2.3 ns edge at ss, over the slew limit, which the estimate had put below
it.

Fixes in the next run (B1)
--------------------------

* Synthesis keeps each engine's tap-control registers (the keep attribute
  on them, set by ``flow/synth_keep.tcl`` before synthesis), so that every
  engine has its own set beside it (23 to 28 flops of each of the three
  28-bit registers, the rest constant). The long buffer chains go away.
* Repair at global route takes margins for the tail: 25% on slew and
  capacitance, and 0.3 ns on setup.

Not checked: hold and the fast corner were not compared, and the sample
leaves out nets with one pin.
