G2: global route of the stitched placement
==========================================

Start: ``make place`` in the main build folder, which gave exactly the
figures of S1 (WNS -0.12 ns, TNS -0.37 ns, hold +0.17 ns), then the clock
stage as in C2 and global route with antenna repair (``make groute``).

Global route found room everywhere, with a quarter of the resources used:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            427399        133098           31.14%             0 /  0 /  0
    met2            573322        153664           26.80%             0 /  0 /  0
    met3            614550        155288           25.27%             0 /  0 /  0
    met4            410092         58904           14.36%             0 /  0 /  0
    Total          2025363        500954           24.73%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 4693041 um

Antenna repair went from 1,223 violations to 65 in five rounds and left
nets that already carry diodes (GRT-0243).

Timing on the routed estimate is far off, -7.94 ns against -0.06 ns after
the clock stage. The worst path shows why:

::

    u_corr_bank.g_engine[1].negate_count_q_q[0]$_SDFF_PP1_/Q   1.236
    _067809_/X (sky130_fd_sc_hd__dlymetal6s2s_1)               1.007
    _077411_/Y (sky130_fd_sc_hd__nor2_2)      0.114 pF         1.571
    _077459_/X (sky130_fd_sc_hd__xor2_1)      0.182 pF         4.300
    u_corr_bank.g_engine[3].u_engine.pair_q_q[0][43]$_DFF_P_/D
    -7.938   slack (VIOLATED)

* A control register of engine 1 feeds the adder of engine 3. Flat
  synthesis merged the engines' equal tap-control registers, so one flop
  serves engines that lie far apart, and their weak gates then drive
  routed wires of 0.1 to 0.2 pF.
* A delay cell (dlymetal6s2s_1) serves as a buffer. Synthesis no longer
  uses them, but repair in the flow's own stages still may.
* The flow has no repair after global route yet.

Run DR1 later showed that the routed wires, once extracted, give +1.24 ns,
so the global-route estimate was the main error. Still worth doing: keep the engines' control registers apart (the registers must keep
their own names and not be merged), keep delay cells out of setup repair,
and repair on global-route parasitics before detailed routing. Not run
here: detailed routing results (a first detailed route was started on this
database), extraction, hold at the fast corner after routing.
