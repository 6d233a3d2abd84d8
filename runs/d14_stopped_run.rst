D14: stopped after the global route
===================================

Run D14 was ``make signoff SIGNOFF_ARGS=--record`` of commit 315705c (the
search stores' clock gates, clkbuf_8 leaves, settling of the flop regions,
and power recovery after the repairs of the tree and of the global route)
from a clean checkout into an empty build folder. It was stopped during the
detailed route, because the global route's power recovery had left setup
far behind.

::

    worst slack max -1.99            (global route, before repair)
    final |  ... | 0.011 | u_diff_detect.product[67]$_SDFF_PN1_/D      (setup repair)
    final | -0.3% | 2999 | -0.004 | u_sig_decode.row_q_q[2][15]$_DFFE_PP_/D  (recovery)
    worst slack max -0.76            (after the incremental route and antennas)
    tns max -11.42

``repair_timing -recover_power 100 -setup_margin 0.3`` sized 2,999 cells
down and reported -0.004 ns, so the margin did not hold in its own
estimate. The routes of the resized cells and the antenna rounds then took
the worst slack to -0.76 ns, against -0.05 ns at the same point in run D13,
which had no recovery. The global route's recovery was taken out; the one
after the tree's repair stays, since the global route's repair follows it.

The stages before matched trial W7: skew among flops 0.585 ns at the tree,
setup -0.09 ns and hold +0.05 ns after the tree's repair.

Not reached: detailed route, ECO, sign-off.
