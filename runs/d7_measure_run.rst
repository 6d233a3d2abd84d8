D7: the folded RTL before the clock gates
=========================================

Start: commit 18bfb7d (the late change in ``acq_ctrl``, release 1.3's bench,
no new clock gate), cloned beside the project's own checkout, with
``build`` a link to a new, empty folder under /var/cache, then ``make signoff
SIGNOFF_ARGS=--record`` with 8 threads for every OpenROAD stage, at 00:05.
It ended at 02:41 (2 h 36 min) with exit 0. Its database is the measuring
point of the power note (Power, Where the power goes).

::

    OPEN  goals        4 of 5 items passed, 0 s
    SIGNOFF OPEN acq (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

The one open item is the power goal: 145.05 mW against at most 132, listed
in tb/pending at that commit. Every own check passed: the clock check
(insertion 3.196 ns, skew among flops 0.560 ns, SRAM pins inside the flops'
2.637 to 3.196 ns), the floorplan and scan check, the scan shift through all
eight chains, the four-state reset run, and the views with the hand-off
constraint check and the model check (within 0.04 ns).

.. list-table::
   :header-rows: 1

   * - Figure
     - D6 (release 1.3 base)
     - D7
   * - synthesized cells
     - 75,509
     - 75,116
   * - ``power_mw``
     - 144.97
     - 145.05
   * - setup at ss (ns)
     - +0.350
     - +0.124
   * - hold at ff (ns)
     - +0.054
     - +0.064
   * - skew among flops at ss (ns, own check)
     - 0.448
     - 0.560
   * - insertion at ss (ns, own check)
     - 3.132
     - 3.196
   * - clock slew at tt (ps, sign-off)
     - 142.8
     - 146.0
   * - cell area (um2)
     - 728,771
     - 727,239
   * - wire length (um)
     - 3,117,769
     - 3,114,004

The change itself is one AND gate, but synthesis maps the whole block again
(393 cells fewer), and placement and the tree differ from D6's throughout,
so setup at ss fell to +0.124 ns and the skew among flops rose to 0.560 ns.
Both stay within their limits. The power is D6's within 0.1 mW.

``make bank-duty`` on D7's synthesized netlist gave the duties of the power
note, and ``make power-table`` on its sign-off run the table by unit and
class.
