D13: run of 9d8946b and 1dda866 through the functional ECO
==========================================================

D13 ran ``make signoff SIGNOFF_ARGS=--record`` on commit 9d8946b from a
clone into an empty build folder, 8 threads, from 22:12. Its stages up to
detailed routing matched runs D11 and D12 to the figure (global route
setup -0.05 ns, TNS -0.09 ns, hold +0.06 ns, no overflow; detailed route
0 violations, 3,397,802 um). It was stopped at the start of the functional
ECO at 23:30, and ``make signoff SIGNOFF_ARGS=--record`` was run again in
the same clone and build folder at commit 1dda866, whose changes reach
only the ECO stages. Make reran the stages from the ECO on.

Functional ECO, first round
---------------------------

The lift step sent 76 of its 428 long nets back to met1 to met4, and their
second global route left no overflow::

    eco: 76 of them go the long way round on met3 and met4 and are routed on met1 to met4
    Total          2241036          4752            0.21%             0 /  0 /  0

The clean step's first route stopped on the trunk, as in D11 and D12
(``core_clock_trunk 1 pin not visited``), and its second attempt, with only
that net routed again, finished with no violation. The antenna rounds
went from 139 pins to none in two rounds.

.. list-table::
   :header-rows: 1

   * - Figure
     - D12, first round (lift as before)
     - D13, first round
   * - setup at ss (ns)
     - -1.056
     - +0.105
   * - hold at ff (ns)
     - -0.064
     - -0.067
   * - pins over the slew and capacitance limits
     - 71 and 10
     - 0 and 0
   * - antenna pins left
     - 1
     - 0

The hold misses run from the engines' ``tap_negate_q`` registers to
``u_window.window``, with the capture clock 0.30 ns later than the launch
at ff::

    Startpoint: u_corr_bank.g_engine[0].tap_negate_q_q[24]$_SDFF_PP1_
    Endpoint: u_window.window[111]$_DFF_P_
               -0.067   slack (VIOLATED)

so the ECO went on to its second round, which repairs hold again.

Functional ECO, second round
----------------------------

The second round repaired 608 nets. Its lift sent 5 of 52 long nets back
to met1 to met4, the clean step again routed the trunk anew after its first
route stopped on it, and the antenna rounds cleared 7 pins in two rounds::

    eco: build/acq/10_eco_clean.odb: worst setup slack 0.171003660516438 ns, worst hold slack 0.0340268933771753 ns, 2 pins over the slew limit, 1 over the capacitance limit
    eco: func mode still missed after 2 rounds

Timing in functional mode is met at both corners. The pins over their
limits are the output of ``_111319_`` (0.07 pF against 0.04 pF) and its
net, at 2.29 ns of slew against 1.5 ns. The shift-mode ECO that follows
repairs slew and capacitance too.
