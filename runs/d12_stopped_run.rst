D12: clean run of a8889d1, stopped twice in the functional ECO
==============================================================

D12 ran ``make signoff SIGNOFF_ARGS=--record`` on commit a8889d1 from a
clone into an empty build folder, 8 threads, from 20:54. Its stages up to
detailed routing matched run D11's to the figure. It was stopped in the
functional ECO at 22:11, continued in the same build folder at commit
9d8946b, which reran the stages from the ECO on, and stopped again at
23:31. No sign-off ran.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - D11 (ab01d61)
     - D12
   * - global route, after its repair
     - setup -0.05 ns, TNS -0.09 ns, hold +0.06 ns, no overflow
     - the same
   * - detailed route
     - 0 violations, 3,397,802 um
     - the same
   * - functional ECO, on arrival
     - setup -0.322 ns, hold +0.010 ns, 105 slew and 4 capacitance pins
     - the same
   * - first round, route step
     - 986 nets routed, 0 in violation
     - the same
   * - first round, after the clean step and extraction
     - not reached
     - setup -1.056 ns, hold -0.064 ns, 71 slew and 10 capacitance pins,
       one antenna pin left (net325, met3 side area 759 against 400)

Trunk
-----

In both runs the clean step's first route stopped on the clock trunk::

    Error: checkConnectivity break, net core_clock_trunk
    [ERROR DRT-0206] checkConnectivity error.

The first line reaches only the terminal. At a8889d1 the three trunks
were then routed again from new guides, and the search trunk, which had
not been broken, kept five Recheck violations, the same as in D11 from old
guides::

    violation type: Recheck
        srcs: net:core_clock_search_trunk
        bbox = (1251.5100, 48.0000) - (1251.8100, 869.6800) on Layer met4

At 9d8946b the ECO driver reads the open net from the step's output and
runs the step again with only that net's wires destroyed. The trunk then
routed clean (``route: 0 nets in violation after round 0``). The second
round's clean step stopped on the same net and was repaired the same way.

Long nets
---------

The first round left setup at -1.056 ns, 0.73 ns worse than on arrival.
The worst path, from ``u_sig_decode.item_q[2]`` to
``u_sig_decode.row_q_q[7][22]``, loses 2.29 ns in one buf_2 that drives
0.371 pF::

    15    0.371    2.770    2.289    9.605 ^ _095632_/X (sky130_fd_sc_hd__buf_2)

Its net, ``_035831_``, has 16 pins in a box of 147 by 174 um and was routed
with 908 um of met3 and 808 um of met4. The ECO's lift step had given the
428 changed nets of 100 um or more a global route of their own on met3
and met4, which left 77 overflowing edges after its 50 overflow passes::

    Total          1017903         29138            2.86%             3 /  2 / 77

and those passes sent 78 of the nets over twice their pins' span plus
50 um. Commit 1dda866 routes a lifted net once more on met1 to met4 when
its met3 and met4 guides are over 1.5 times its incremental guides plus
50 um. On the first round's repaired database that took 76 nets back, the
second route left no overflow, and the longest lifted net relative to its
incremental route is now ``net624`` (1,801 um against 1,339 um).

Not run: the rest of the ECO, the GDS and the sign-off.
