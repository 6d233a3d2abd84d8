D8: the defining run of release 2.0
===================================

Start: commit 29cd213, cloned beside the project's own checkout, with
``build`` a link to a new, empty folder under /var/cache, then ``make signoff
SIGNOFF_ARGS=--record`` with 8 threads for every OpenROAD stage, at 01:28.
It ended at 04:27 with exit 0. The RTL carries the late change and the 24
new clock gates (Specification, Clock gates), and the tree is Q3's with the
SRAM gate trim ending at sdlclkp_2.

::

    PASS  power        4 of 4 items passed, 324 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lock check passed on the locked bench and limits, and every own script
passed: the clock check at ss and at tt, the floorplan, scan and spare
check, the scan shift through all eight chains, the four-state reset run,
the views with the hand-off constraint check and the model check (within
0.04 ns), and the power table.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - D8
   * - synthesis
     - 1 min 9 s
   * - to global placement and scan stitching
     - 3 min 2 s
   * - to the clock tree
     - 7 min 21 s
   * - global route
     - 3 min 54 s
   * - detailed route
     - 26 min 28 s
   * - functional ECO (one round)
     - 45 min 12 s
   * - shift-mode ECO (one round)
     - 30 min 25 s
   * - from the clone to the GDS
     - 2 h 4 min
   * - the whole ``make signoff``
     - 2 h 59 min

The run shared the machine with run D7 until 02:41 and with the power
estimates of Q3 and D8's tree.

Power
-----

``power_mw`` is 125.74 mW against the goal of 132, 19.23 mW (13.3%) below
release 1.3. The estimate at the tree (``make power-cts`` on D8's 7_cts.odb,
no clock defined) read 124.07 mW, 1.67 mW below the sign-off. On release
1.3's tree the same estimate read 1.76 mW below (143.21 against 144.97), so
the method holds its offset with the gates in. ``make power-table`` on the
sign-off run (the 40 mW that the limits add to the SRAMs left out):

.. list-table::
   :header-rows: 1

   * - Class (mW)
     - D6
     - D8
   * - SRAM (typical SRAM view)
     - 35.032
     - 23.109
   * - clock tree
     - 14.658
     - 12.680
   * - flops
     - 28.455
     - 23.054
   * - logic
     - 26.827
     - 26.902
   * - total, with the 40 mW added
     - 144.97
     - 125.74

.. list-table::
   :header-rows: 1

   * - Unit (mW)
     - D6
     - D7
     - D8
     - Saving expected from D7
   * - ``u_window``
     - 6.772
     - 6.589
     - 1.810
     - 5.04
   * - ``u_capture``
     - 6.329
     - 6.283
     - 1.434
     - 4.86
   * - ``u_score_chain``
     - 27.974
     - 28.190
     - 22.496
     - 5.54
   * - ``u_pilot_delay``
     - 13.558
     - 13.599
     - 11.218
     - 2.40
   * - ``u_ring_slave``
     - 2.885
     - 2.941
     - 1.327
     - 1.57
   * - ``u_ctrl``
     - 3.190
     - 3.015
     - 2.997
     - 0.16
   * - ``u_corr_bank``
     - 26.309
     - 26.588
     - 26.756
     -
   * - ``u_diff_detect``
     - 10.440
     - 10.248
     - 10.752
     -
   * - ``u_freq_search``
     - 4.528
     - 4.539
     - 4.544
     -
   * - clock trunk
     - 2.870
     - 2.934
     - 2.303
     -

Each gated unit saved what the power note expected within 0.3 mW. The SRAM
saving (11.9 mW of it) is the view's, since the view charges every clock
edge alike, and is smaller on silicon (Power, The SRAM view).

Timing and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - D6
     - D8
   * - setup at ss, tt, ff (ns, functional)
     - +0.350, +2.026, +2.603
     - +0.218, +2.139, +2.615
   * - hold at ss, tt, ff (ns, functional)
     - +0.397, +0.137, +0.054
     - +0.292, +0.121, +0.054
   * - hold at ss, tt, ff (ns, shift)
     - +0.224, +0.135, +0.054
     - +0.143, +0.121, +0.054
   * - insertion at ss (ns, own check; target 3.2, limit 3.5)
     - 3.132
     - 3.389
   * - skew among flops at ss (ns, own check; aim 0.3, limit 0.6)
     - 0.448
     - 0.543
   * - SRAM clock pins at ss (ns) against the flops' window
     - 2.782 to 2.955 in 2.684 to 3.132
     - 2.905 to 3.162 in 2.846 to 3.389
   * - clock slew at tt (ps, sign-off; limit 150)
     - 142.8
     - 146.7
   * - hold buffers (share of cell area)
     - 0.23%
     - 0.26%
   * - cells at synthesis, placed
     - 75,509, 87,758
     - 75,252, 88,066
   * - cell area (um2)
     - 728,771
     - 715,247
   * - wire length (um)
     - 3,117,769
     - 3,115,419
   * - IR drop (VDD)
     - 0.895 mV
     - 0.800 mV

Every clk_core flop and SRAM clock pin lies five cells below the clock pin
(``ok: every clk_core flop and SRAM clock pin 5 cells below the clock pin``
at ss and tt). The gates cost 0.26 ns of insertion against D6, because a
gate is slower than the clkbuf_16 it stands in for, and the regions are
balanced to the latest branch: insertion now misses its 3.2 ns target and
stays under the 3.5 ns limit, and the skew stays off its 0.3 ns aim. Setup
at ss lost 0.13 ns against D6 and gained 0.09 ns against D7 (folded RTL, no
gate). The cell area fell by 13,500 um2, since a gated bank's flops need no
enable flop.

Gates in the tree
-----------------

The clock check's gate table at ss (arrival at the gate's output on the
sign-off extraction; stage 1 is the clock mux):

.. list-table::
   :header-rows: 1

   * - Gate
     - Cell
     - Stage
     - Loads
     - Arrival (ns)
   * - ``u_search_gate``, its twin
     - sdlclkp_4
     - 3
     - 4 buf_16 each
     - 1.835, 1.857
   * - ``u_decode_gate``, its twin
     - sdlclkp_4
     - 3
     - 2 and 1 clkbuf_8
     - 1.627, 1.616
   * - ``u_window.u_window_gate``, its twin
     - sdlclkp_4
     - 3
     - clkbuf_8 and buf_8; 2 buf_8
     - 1.642, 1.678
   * - ``u_ring_slave.u_core.u_snapshot_gate``
     - sdlclkp_4
     - 3
     - 1 buf_8
     - 1.620
   * - ``u_ring_slave.u_core.u_config_gate``
     - sdlclkp_4
     - 3
     - 1 buf_4
     - 1.578
   * - ``u_pilot_delay.u_code_12_gate``
     - sdlclkp_4
     - 3
     - 1 clkbuf_8
     - 1.590
   * - ``u_pilot_delay.u_code_9_gate``
     - sdlclkp_4
     - 3
     - 1 clkdlybuf4s25_2
     - 1.596
   * - ``u_score_chain.u_stage_11_gate``
     - sdlclkp_4
     - 3
     - 1 clkbuf_8
     - 1.602
   * - ``u_score_chain.u_score_gate``
     - sdlclkp_4
     - 3
     - 1 buf_4
     - 1.576
   * - ``u_capture.u_write_data_gate``
     - sdlclkp_4
     - 3
     - 1 buf_4
     - 1.571
   * - ``u_capture.u_pair_gate``
     - sdlclkp_4
     - 3
     - 1 clkbuf_2
     - 1.586
   * - ``u_ctrl.u_score_stage_gate``
     - sdlclkp_4
     - 3
     - 1 buf_4
     - 1.594
   * - 14 SRAM port gates
     - sdlclkp_4 (12), sdlclkp_2 (``u_pilot_delay.u_ram_1`` port 1, SC1 port 0)
     - 5
     - one SRAM clock pin each
     - 2.904 to 3.162

``signoff run signoff/acq.toml --release`` on D8's database, with the
record that the run wrote, passed as well:

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS acq: 30 passed; not applicable: frozen, rebuilt, levels, faults

Afterwards, in the same checkout, ``make reports`` wrote every report and
exited 0, and ``check-clocks-stage-bad`` (on the final database and its ss
extraction), ``power-table-bad`` and ``layout-picture-bad`` rejected their
bad inputs. ``make power-cts`` on D8's tree gave 124.07 mW, the figure of
trial Q3, whose tree is the same. ``bank-duty-bad`` and ``power-cts-bad``
were seen to fail on release 1.3's databases only.

Unchecked and open
------------------

* The smallest port margin in functional mode is now the hold of
  ``ctl_arm`` at ff, +0.064 ns (release 1.3: +0.317 ns), then
  ``ctl_switch_window`` at +0.097 ns (reports, ``ports_controller.rpt``).

* The insertion target of 3.2 ns is missed (3.389 ns) and the skew aim of
  0.3 ns (0.543 ns), both inside their limits.
* The sign-off command's clock_skew_ns reads 1.085 ns (D6: 0.809) and its
  port_skew_ns 0.847 ns (D6: 0.509). Its help does not define the first,
  and the clocks check that judges port skew passed.
* The SRAM figures rest on the typical-only view, and the SRAM saving on
  its equal energy per edge.
