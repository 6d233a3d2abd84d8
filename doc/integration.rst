Integration notes
=================

These notes are for the owner of the chip level that instantiates ``acq``,
a flat hard block. Its ports, records and registers are in "Interface of
the acquisition engine", and its floorplan in "Floorplan of acq".

Run D10's layout, of commit 7a238cf, is the last one that is signed off,
and these notes describe it. The current commit's RTL differs from it in
the mends named in the README and in clock gates on quiet register banks
("Bluegill-ACQ specification", section "Clock gates"); none of its layouts
is signed off yet, and the README says what is open.

Every figure below comes from run D10 unless it names another run. Its
final database (build/acq/11_final.odb) was built by ``make signoff`` from
commit 7a238cf in a clean checkout with an empty build folder, and its
sign-off run is in build/signoff/acq. The same ``make signoff`` then ran our
own checks on the final database (clock check at ss and tt, floorplan check,
SRAM address slew check, scan and reset simulation, and for each speed grade
the views, the hand-off constraint check, the model check, the reports and
the power table). The figures are read from these files of that checkout
and from the output of our own checks:

* build/signoff/acq/report.json, ir/VDD.log and ir/VSS.log with their
  voltage tables, and power/instances.tsv of the sign-off run
* build/acq/reports (``summary.txt``, ``<mode>/<corner>/ports_*.rpt``,
  ``<mode>/<corner>/setup.rpt``, ``clocks_<corner>.log``,
  ``clock_offsets_<corner>.csv``, ``pins.rst``)
* build/acq/views (the ``acq_func_<corner>.sdc`` headers,
  ``acq_clock_offsets.csv``, ``acq.v`` and ``acq_spares.csv``)
* build/acq/clock_gates_ss_100C_1v60.csv and clock_gates_tt_025C_1v80.csv,
  the gate table of the clock check
* build/acq/power/power_by_unit.csv and power_table.log, the power by unit
  and by class
* build/acq/4_stitched.chains and build/acq/clock_offsets.csv

Release 1.3's figures, where they are given for comparison, are those of
run D6, and release 2.0's are those of run D8.

In a release checkout ``make signoff`` writes the reports after the sign-off
run, and ``make reports`` alone writes them again from the same files.

The SRAM (sky130_sram_2kbyte_1rw1r_32x512_8) has a typical timing and power
view only. Every figure below that involves an SRAM pin or a path through
an SRAM rests on that view at every corner, is an estimate, and is marked
"typical SRAM view".

Release 2.0
-----------

Release 2.0 is a full-layer revision of release 1.3. It carries release
1.3's late change in the RTL and adds clock gates that cut the workload's
power. Release 1.3's metal-only change is described in "Releases",
section "Release 1.3". For the chip level:

* The rule at the ports is release 1.3's. A score above the threshold
  during a search is counted in ``IGNORED_ALARMS`` only while the engine is
  armed ("Interface of the acquisition engine", section "Arming and
  reports").
* No port, pin, outline, timing budget or mode changed. The abstract
  (``acq.lef``) and the pin table are release 1.3's, and the hand-off
  constraints differ from release 1.3's only in the clk_core arrivals that
  they carry.
* The clk_core tree of run D10 arrives earlier than release 1.3's, by
  0.040 ns at ss (insertion delay 3.092 against 3.132 ns), and earlier than
  release 2.0's, so the chip-level tree must be balanced again to the
  figures in "Clocks and budgets".
* In shift mode ``scan_en`` opens every clock gate (see "Modes and scan").

The clk_core tree now holds 26 clock gates ("Bluegill-ACQ specification",
section "Clock gates"): one at each of the 14 used SRAM clock pins, enabled
by that port's select, ten on register banks that load rarely, and the
search and decoder gates that release 1.3 already had. Each gate replaces a
cell of the tree, so none adds a stage. The bank, search and decoder gates
stand at the end of a trunk in place of the centre buffer (stage 3, with the
clock mux as stage 1) and drive their banks' own region buffers. The free
branch, the search gate and the other gates have a trunk each from the pin.
Each SRAM port gate is the leaf at its pin (stage 5). Every clk_core flop
and SRAM clock pin lies five cells below the clock pin, and no gate drives a
flop directly ("Floorplan of acq", section "Clock tree"). A gate with many
regions has twins with the same enables that take its regions in runs, nine
for the search gate, two for the window gate and one for the decoder gate,
so the clock check finds 38 gate cells.

The table below is the clock check's gate table at ss, on the sign-off
SPEF. The loads are the cells or SRAM pins on the gate's output, and the
arrival is that of the gate's output after the clk_core pin. The SRAM
arrivals rest on the typical SRAM view.

.. list-table::
   :header-rows: 1

   * - Gate
     - Cell
     - Stage
     - Loads
     - Arrival at ss (ns)
   * - ``u_search_gate.u_cell``
     - sdlclkp_1
     - 3
     - 2 buf_4, 1 clkbuf_4
     - 1.541
   * - ``u_search_gate.u_cell_twin_1``
     - sdlclkp_1
     - 3
     - 2 buf_4, 1 clkbuf_4
     - 1.506
   * - ``u_search_gate.u_cell_twin_2``
     - sdlclkp_1
     - 3
     - 3 buf_4
     - 1.530
   * - ``u_search_gate.u_cell_twin_3``
     - sdlclkp_4
     - 3
     - 1 buf_6, 2 buf_4
     - 1.509
   * - ``u_search_gate.u_cell_twin_4``
     - sdlclkp_1
     - 3
     - 3 buf_8
     - 1.681
   * - ``u_search_gate.u_cell_twin_5``
     - sdlclkp_1
     - 3
     - 3 buf_8
     - 1.655
   * - ``u_search_gate.u_cell_twin_6``
     - sdlclkp_1
     - 3
     - 2 clkbuf_16, 1 buf_12
     - 1.714
   * - ``u_search_gate.u_cell_twin_7``
     - sdlclkp_1
     - 3
     - 3 buf_12
     - 1.734
   * - ``u_search_gate.u_cell_twin_8``
     - sdlclkp_4
     - 3
     - 2 buf_8, 1 clkbuf_8
     - 1.548
   * - ``u_search_gate.u_cell_twin_9``
     - sdlclkp_1
     - 3
     - 2 buf_8
     - 1.559
   * - ``u_decode_gate.u_cell``
     - sdlclkp_2
     - 3
     - 2 buf_8, 1 clkbuf_8
     - 1.755
   * - ``u_decode_gate.u_cell_twin_1``
     - sdlclkp_4
     - 3
     - 2 buf_8
     - 1.695
   * - ``u_window.u_window_gate.u_cell``
     - sdlclkp_4
     - 3
     - 2 buf_8, 1 clkbuf_8
     - 1.724
   * - ``u_window.u_window_gate.u_cell_twin_1``
     - sdlclkp_4
     - 3
     - 2 buf_12, 1 buf_8
     - 1.761
   * - ``u_window.u_window_gate.u_cell_twin_2``
     - sdlclkp_1
     - 3
     - 1 buf_8
     - 1.674
   * - ``u_pilot_delay.u_code_9_gate.u_cell``
     - sdlclkp_4
     - 3
     - 1 clkbuf_4
     - 1.631
   * - ``u_pilot_delay.u_code_12_gate.u_cell``
     - sdlclkp_1
     - 3
     - 1 buf_8
     - 1.685
   * - ``u_score_chain.u_stage_11_gate.u_cell``
     - sdlclkp_4
     - 3
     - 1 buf_12
     - 1.665
   * - ``u_score_chain.u_score_gate.u_cell``
     - sdlclkp_1
     - 3
     - 1 buf_6
     - 1.647
   * - ``u_capture.u_pair_gate.u_cell``
     - sdlclkp_1
     - 3
     - 1 buf_4
     - 1.598
   * - ``u_capture.u_write_data_gate.u_cell``
     - sdlclkp_4
     - 3
     - 1 buf_6
     - 1.642
   * - ``u_ctrl.u_score_stage_gate.u_cell``
     - sdlclkp_1
     - 3
     - 1 buf_8
     - 1.657
   * - ``u_ring_slave.u_core.u_config_gate.u_cell``
     - sdlclkp_1
     - 3
     - 1 clkbuf_8
     - 1.602
   * - ``u_ring_slave.u_core.u_snapshot_gate.u_cell``
     - sdlclkp_4
     - 3
     - 1 clkbuf_16
     - 1.661
   * - ``u_capture.u_ram_0.u_port0_gate.u_cell``
     - sdlclkp_4
     - 5
     - ``clk0`` of CAP0
     - 2.869
   * - ``u_capture.u_ram_1.u_port0_gate.u_cell``
     - sdlclkp_4
     - 5
     - ``clk0`` of CAP1
     - 2.861
   * - ``u_pilot_delay.u_ram_0.u_port0_gate.u_cell``
     - sdlclkp_4
     - 5
     - ``clk0`` of PDL0
     - 2.872
   * - ``u_pilot_delay.u_ram_0.g_port1.u_port1_gate.u_cell``
     - sdlclkp_4
     - 5
     - ``clk1`` of PDL0
     - 2.905
   * - ``u_pilot_delay.u_ram_1.u_port0_gate.u_cell``
     - sdlclkp_4
     - 5
     - ``clk0`` of PDL1
     - 2.854
   * - ``u_pilot_delay.u_ram_1.g_port1.u_port1_gate.u_cell``
     - sdlclkp_4
     - 5
     - ``clk1`` of PDL1
     - 2.939
   * - ``u_score_chain.g_macro[0].u_ram.u_port0_gate.u_cell``
     - sdlclkp_2
     - 5
     - ``clk0`` of SC0
     - 2.700
   * - ``u_score_chain.g_macro[0].u_ram.g_port1.u_port1_gate.u_cell``
     - sdlclkp_4
     - 5
     - ``clk1`` of SC0
     - 2.904
   * - ``u_score_chain.g_macro[1].u_ram.u_port0_gate.u_cell``
     - sdlclkp_2
     - 5
     - ``clk0`` of SC1
     - 2.683
   * - ``u_score_chain.g_macro[1].u_ram.g_port1.u_port1_gate.u_cell``
     - sdlclkp_4
     - 5
     - ``clk1`` of SC1
     - 2.899
   * - ``u_score_chain.g_macro[2].u_ram.u_port0_gate.u_cell``
     - sdlclkp_4
     - 5
     - ``clk0`` of SC2
     - 2.855
   * - ``u_score_chain.g_macro[2].u_ram.g_port1.u_port1_gate.u_cell``
     - sdlclkp_2
     - 5
     - ``clk1`` of SC2
     - 2.826
   * - ``u_score_chain.g_macro[3].u_ram.u_port0_gate.u_cell``
     - sdlclkp_4
     - 5
     - ``clk0`` of SC3
     - 2.882
   * - ``u_score_chain.g_macro[3].u_ram.g_port1.u_port1_gate.u_cell``
     - sdlclkp_2
     - 5
     - ``clk1`` of SC3
     - 2.832

Views
-----

``make views`` writes the hand-off set into build/acq/views from the final
database, and ``make signoff`` runs it at the end:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``acq.gds``
     - the layout, streamed by KLayout
   * - ``acq.lef``
     - abstract, every layer from met1 to met5 obstructed, the met5 straps
       as the VDD and VSS pins
   * - ``acq.v``
     - netlist with supply connections, without tap and fill cells
   * - ``acq_ss_100C_1v60.lib``, ``acq_tt_025C_1v80.lib``,
       ``acq_ff_n40C_1v95.lib``
     - timing models in functional mode, one session for each corner
   * - ``acq_shift_ss_100C_1v60.lib``, ``acq_shift_tt_025C_1v80.lib``,
       ``acq_shift_ff_n40C_1v95.lib``
     - timing models in scan shift: setup and hold of ``scan_in`` and
       clock-to-output of ``scan_out`` against ``scan_clk``
   * - ``acq_ss_100C_1v60.spef``, ``acq_tt_025C_1v80.spef``,
       ``acq_ff_n40C_1v95.spef``
     - the sign-off run's extraction of each corner
   * - ``acq_func_<corner>.sdc``, ``acq_shift_<corner>.sdc``
     - the constraints of both modes for each corner, with the clk_core
       arrival at the register nearest the mean resolved, so that they read
       in a plain OpenROAD or OpenSTA session
   * - ``acq_clock_offsets.csv``
     - the offset table of the clock check at ss (pin, reason, target,
       achieved), empty in run D10
   * - ``acq_spares.csv``
     - the spare cells of the final database, one line a cell: group, the
       group's centre, instance, cell, location and orientation (2,010
       cells in 134 groups, 18,275 um2, none used, in run D10)

Each speed grade has a copy of ``acq_func_<corner>.sdc`` of its own (views
for 90 MHz, views_100 for 100 MHz), which carries that grade's clock
period, crossing bound and port delays as numbers.

Each timing model is written in a session that holds only its own corner,
because with several corners loaded the fast model took the slow corner's
clock-to-output. The models come from a copy of each mode's constraints
without ``set_driving_cell``, since the driving cell of the clock port would
otherwise be counted into every arc. Their paths through the SRAM rest on
the typical SRAM view. ``make views`` checks the set against the database
and shows that the hand-off constraints time it as the committed ones do.
It compares the worst setup and hold slack and the slack through each of
the 123 ports, in both modes at ss, tt and ff. In run D10 every comparison
passed, to within 0.000001 ns.
``make views-bad`` checks that the view check rejects a set with the slow
and fast models swapped, among other faults.

Each model is written twice. ``write_timing_model`` leaves out the
derates of the constraints, so a model written once had input setup and
hold checks up to 0.63 ns optimistic at ss against flat timing (release
1.1's models, measured on run D2's database). The delay arcs (clock to
output, and the clock tree's paths) come from a nominal session, and the
chip's own derates scale them as they scale a flat path. The setup and
hold checks come from a second session that reads early and late copies of
the libraries with the cell derates built in (0.95 and 1.05, the SRAM 0.90
and 1.10), since no derate at the chip level reaches a check arc. The wire
derate is not in the checks. At the chip level, derate ``acq`` as any other
cell and set no ``-cell_check`` derate on it.

The two reset pins have no arc in the models. Each enters only the first
stage of its synchronizer, and the block bounds that wire itself (11.1 ns
at sign-off). Written as a model arc, the bound became a setup check
against the clock period, 30 ns optimistic on ``rst_ring_n`` (release
1.1's models, run D2). Treat both pins as asynchronous at the chip level.

``make views`` then times each model in place of the block and compares it
with flat timing (``scripts/model_check.py``, alone as ``make
views-model``). For each mode and corner, OpenSTA times a top netlist that
holds one ``acq`` cell with every pin on a port of the same name, reading
the model, that corner's standard cells and the hand-off constraints. The
final database is timed as in the hand-off constraint check, with that
corner's cell and SRAM Liberty, the sign-off SPEF and the same constraints.
The worst setup and hold slack of every signal port must agree within
0.040 ns, and a port that is timed on one side only fails. Left out are the
clock ports, whose flat slack is that of the block's worst internal path,
and the ports that the mode holds by case analysis. The reset pins must
have no arc in the model and meet their bound flat. The tolerance covers
the ideal edge at the model's clock ports, the seven-point load table of
its outputs and the wire derate left out of its checks. ``make
views-model-bad`` reads the fast functional model as the slow one, and the
check must reject it at the front end's outputs, whose hold slack drops by
more than 1 ns.

On run D10's final database, with the models written as above, every port
agreed within the 0.040 ns tolerance. The worst difference was +0.029593 ns,
in shift mode at ss (``ring_out_data[4]``). The differences are the model's
slack less the flat slack, so a positive one is optimistic:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Ports compared
     - Worst setup difference (ns)
     - Worst hold difference (ns)
   * - func
     - ss_100C_1v60
     - 100
     - +0.026 (``fe_corr_timing[8]``)
     - -0.020 (``fe_corr_timing[8]``)
   * - func
     - tt_025C_1v80
     - 100
     - +0.012 (``ctl_report_data[11]``)
     - -0.010 (``ring_out_data[0]``)
   * - func
     - ff_n40C_1v95
     - 100
     - +0.007 (``ctl_switch_window``)
     - +0.006 (``fe_sample_q[1]``)
   * - shift
     - ss_100C_1v60
     - 97
     - +0.030 (``ring_out_data[4]``)
     - -0.025 (``ring_out_data[4]``)
   * - shift
     - tt_025C_1v80
     - 97
     - +0.026 (``scan_in[7]``)
     - -0.012 (``ring_out_data[0]``)
   * - shift
     - ff_n40C_1v95
     - 97
     - +0.011 (``scan_in[7]``)
     - -0.007 (``ring_out_data[0]``)

Timing reports
--------------

``make reports`` times the final database on the sign-off run's SPEF of
each corner (``parasitics/<corner>.spef``) with ``scripts/handoff_reports.tcl``,
one OpenROAD session for each mode and corner with only that corner's
Liberty loaded. It writes into build/acq/reports:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``<mode>/<corner>/setup.rpt``, ``hold.rpt``
     - the ten worst endpoints of each path group, with the full clock paths
   * - ``<mode>/<corner>/ports_front_end.rpt``, ``ports_controller.rpt``,
       ``ports_ring.rpt``, ``ports_test.rpt``
     - the worst setup and hold slack of every port of the interface, then
       its worst input and output paths in full
   * - ``summary.txt``
     - one line for each mode and corner
   * - ``clocks_<corner>.log``, ``clock_offsets_<corner>.csv``
     - clk_core insertion, spread, SRAM clock pins and the depth of every
       sink through the clock gates (``scripts/check_clocks.tcl``), and the
       offset table of each corner
   * - ``pins.rst``
     - outline and pin table (``scripts/pin_table.tcl``)

The hand-off takes these files from the sign-off run's folder as they are:

* ``ir/VDD.log`` and ``ir/VSS.log``, the static IR-drop report of each rail
  at the workload's power, and ``report.json`` for the figures quoted below.
* ``timing/<mode>/<corner>/max_slew.rpt`` and ``max_capacitance.rpt``, the
  slew and capacitance of every pin against its limit.
* ``parasitics/<corner>.spef``, the extraction that the reports are timed
  on.

The report script stops with a FAIL line and a non-zero status when the
database, a SPEF, a Liberty file, the constraints or one of these sign-off
files is missing. ``make reports-bad`` runs it on a copy of the sign-off
folder without the slow corner's SPEF, which it must reject. In run D8
``make reports`` wrote every file and exited with status 0, and the clock
check passed at all three corners.

Run D10 gives (``summary.txt``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Worst setup (ns)
     - TNS (ns)
     - Worst hold (ns)
     - Failing endpoints
   * - func
     - ss_100C_1v60
     - +0.626
     - 0
     - +0.248
     - 0
   * - func
     - tt_025C_1v80
     - +2.080
     - 0
     - +0.113
     - 0
   * - func
     - ff_n40C_1v95
     - +2.580
     - 0
     - +0.052
     - 0
   * - shift
     - ss_100C_1v60
     - +16.724
     - 0
     - +0.311
     - 0
   * - shift
     - tt_025C_1v80
     - +17.982 (from an SRAM output, typical SRAM view)
     - 0
     - +0.128
     - 0
   * - shift
     - ff_n40C_1v95
     - +18.395 (from an SRAM output, typical SRAM view)
     - 0
     - +0.052
     - 0

These are the slacks of the sign-off run (``report.json``) to the
picosecond. The worst setup path at ss runs from
``u_core_reset_sync.sync_q`` to the enable (``GATE``) of the clock gate
``u_score_chain.u_score_gate.u_cell``. Every slack above is timed with the
SRAM clock pins where the tree puts them, which is inside the flops' window
at every corner (see "Clocks and budgets").

Outline and pins
----------------

The block is a rectangle of 2,851.54 x 2,200.48 um with a core of 2,831.30
x 2,178.72 um. Front-end pins are on met3 at the middle channel of the west
macro column, controller pins on met3 at the middle channel of the east
column, ring pins on met2 north-centre, and clock, reset and test pins on
met2 south-centre. The supply pins are the met5 straps. Positions are the
centres of the pin shapes in D10's final database, as ``pins.rst`` gives
them, unchanged from release 1.3:

.. Generated by scripts/pin_table.tcl from build/acq/11_final.odb.

.. list-table::
   :header-rows: 1

   * - Box
     - Lower left (um)
     - Upper right (um)
     - Width x height (um)
   * - die
     - 0.00, 0.00
     - 2851.54, 2200.48
     - 2851.54 x 2200.48
   * - core
     - 10.12, 10.88
     - 2841.42, 2189.60
     - 2831.30 x 2178.72

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Side
     - Layer
     - x (um)
     - y (um)
   * - ``fe_corr_freq[0]``
     - output
     - west
     - met3
     - 0.400
     - 1069.300
   * - ``fe_corr_freq[11]``
     - output
     - west
     - met3
     - 0.400
     - 1070.660
   * - ``fe_corr_freq[2]``
     - output
     - west
     - met3
     - 0.400
     - 1072.020
   * - ``fe_corr_timing[7]``
     - output
     - west
     - met3
     - 0.400
     - 1073.380
   * - ``fe_corr_timing[0]``
     - output
     - west
     - met3
     - 0.400
     - 1074.740
   * - ``fe_corr_freq[12]``
     - output
     - west
     - met3
     - 0.400
     - 1076.100
   * - ``fe_sample_i[7]``
     - input
     - west
     - met3
     - 0.400
     - 1077.460
   * - ``fe_corr_timing[6]``
     - output
     - west
     - met3
     - 0.400
     - 1078.820
   * - ``fe_corr_timing[10]``
     - output
     - west
     - met3
     - 0.400
     - 1080.180
   * - ``fe_corr_freq[6]``
     - output
     - west
     - met3
     - 0.400
     - 1081.540
   * - ``fe_corr_freq[1]``
     - output
     - west
     - met3
     - 0.400
     - 1082.900
   * - ``fe_sample_q[0]``
     - input
     - west
     - met3
     - 0.400
     - 1084.260
   * - ``fe_sample_q[6]``
     - input
     - west
     - met3
     - 0.400
     - 1085.620
   * - ``fe_sample_q[2]``
     - input
     - west
     - met3
     - 0.400
     - 1086.980
   * - ``fe_sample_i[6]``
     - input
     - west
     - met3
     - 0.400
     - 1088.340
   * - ``fe_sample_i[2]``
     - input
     - west
     - met3
     - 0.400
     - 1089.700
   * - ``fe_corr_timing[9]``
     - output
     - west
     - met3
     - 0.400
     - 1091.060
   * - ``fe_corr_timing[5]``
     - output
     - west
     - met3
     - 0.400
     - 1092.420
   * - ``fe_corr_timing[1]``
     - output
     - west
     - met3
     - 0.400
     - 1093.780
   * - ``fe_corr_freq[9]``
     - output
     - west
     - met3
     - 0.400
     - 1095.140
   * - ``fe_corr_freq[5]``
     - output
     - west
     - met3
     - 0.400
     - 1096.500
   * - ``fe_sample_q[1]``
     - input
     - west
     - met3
     - 0.400
     - 1097.860
   * - ``fe_corr_timing[8]``
     - output
     - west
     - met3
     - 0.400
     - 1099.220
   * - ``fe_corr_freq[10]``
     - output
     - west
     - met3
     - 0.400
     - 1100.580
   * - ``fe_sample_i[1]``
     - input
     - west
     - met3
     - 0.400
     - 1101.940
   * - ``fe_corr_freq[13]``
     - output
     - west
     - met3
     - 0.400
     - 1103.300
   * - ``fe_corr_freq[14]``
     - output
     - west
     - met3
     - 0.400
     - 1104.660
   * - ``fe_corr_freq[15]``
     - output
     - west
     - met3
     - 0.400
     - 1106.020
   * - ``fe_corr_freq[7]``
     - output
     - west
     - met3
     - 0.400
     - 1107.380
   * - ``fe_corr_freq[3]``
     - output
     - west
     - met3
     - 0.400
     - 1108.740
   * - ``fe_corr_freq[4]``
     - output
     - west
     - met3
     - 0.400
     - 1110.100
   * - ``fe_sample_valid``
     - input
     - west
     - met3
     - 0.400
     - 1111.460
   * - ``fe_sample_q[5]``
     - input
     - west
     - met3
     - 0.400
     - 1112.820
   * - ``fe_corr_freq[8]``
     - output
     - west
     - met3
     - 0.400
     - 1114.180
   * - ``fe_sample_q[7]``
     - input
     - west
     - met3
     - 0.400
     - 1115.540
   * - ``fe_sample_i[0]``
     - input
     - west
     - met3
     - 0.400
     - 1116.900
   * - ``fe_corr_timing[11]``
     - output
     - west
     - met3
     - 0.400
     - 1118.260
   * - ``fe_corr_timing[2]``
     - output
     - west
     - met3
     - 0.400
     - 1119.620
   * - ``fe_corr_timing[3]``
     - output
     - west
     - met3
     - 0.400
     - 1120.980
   * - ``fe_corr_timing[4]``
     - output
     - west
     - met3
     - 0.400
     - 1122.340
   * - ``fe_sample_q[3]``
     - input
     - west
     - met3
     - 0.400
     - 1123.700
   * - ``fe_corr_valid``
     - output
     - west
     - met3
     - 0.400
     - 1125.060
   * - ``fe_sample_i[3]``
     - input
     - west
     - met3
     - 0.400
     - 1126.420
   * - ``fe_sample_i[4]``
     - input
     - west
     - met3
     - 0.400
     - 1127.780
   * - ``fe_sample_i[5]``
     - input
     - west
     - met3
     - 0.400
     - 1129.140
   * - ``fe_sample_q[4]``
     - input
     - west
     - met3
     - 0.400
     - 1130.500
   * - ``ctl_arm``
     - input
     - east
     - met3
     - 2851.140
     - 1076.100
   * - ``ctl_switch_window``
     - input
     - east
     - met3
     - 2851.140
     - 1077.460
   * - ``ctl_report_data[7]``
     - output
     - east
     - met3
     - 2851.140
     - 1078.820
   * - ``ctl_report_data[9]``
     - output
     - east
     - met3
     - 2851.140
     - 1080.180
   * - ``ctl_report_data[27]``
     - output
     - east
     - met3
     - 2851.140
     - 1081.540
   * - ``ctl_report_data[25]``
     - output
     - east
     - met3
     - 2851.140
     - 1082.900
   * - ``ctl_report_data[2]``
     - output
     - east
     - met3
     - 2851.140
     - 1084.260
   * - ``ctl_report_data[22]``
     - output
     - east
     - met3
     - 2851.140
     - 1085.620
   * - ``ctl_report_data[21]``
     - output
     - east
     - met3
     - 2851.140
     - 1086.980
   * - ``ctl_report_data[3]``
     - output
     - east
     - met3
     - 2851.140
     - 1088.340
   * - ``ctl_report_valid``
     - output
     - east
     - met3
     - 2851.140
     - 1089.700
   * - ``ctl_report_data[18]``
     - output
     - east
     - met3
     - 2851.140
     - 1091.060
   * - ``ctl_report_data[16]``
     - output
     - east
     - met3
     - 2851.140
     - 1092.420
   * - ``ctl_report_data[4]``
     - output
     - east
     - met3
     - 2851.140
     - 1093.780
   * - ``ctl_report_data[5]``
     - output
     - east
     - met3
     - 2851.140
     - 1095.140
   * - ``ctl_report_data[12]``
     - output
     - east
     - met3
     - 2851.140
     - 1096.500
   * - ``ctl_report_data[11]``
     - output
     - east
     - met3
     - 2851.140
     - 1097.860
   * - ``ctl_report_data[30]``
     - output
     - east
     - met3
     - 2851.140
     - 1099.220
   * - ``ctl_report_data[29]``
     - output
     - east
     - met3
     - 2851.140
     - 1100.580
   * - ``ctl_report_data[13]``
     - output
     - east
     - met3
     - 2851.140
     - 1101.940
   * - ``ctl_report_data[17]``
     - output
     - east
     - met3
     - 2851.140
     - 1103.300
   * - ``ctl_report_data[20]``
     - output
     - east
     - met3
     - 2851.140
     - 1104.660
   * - ``ctl_report_data[24]``
     - output
     - east
     - met3
     - 2851.140
     - 1106.020
   * - ``ctl_report_data[28]``
     - output
     - east
     - met3
     - 2851.140
     - 1107.380
   * - ``ctl_report_data[19]``
     - output
     - east
     - met3
     - 2851.140
     - 1108.740
   * - ``ctl_report_data[6]``
     - output
     - east
     - met3
     - 2851.140
     - 1110.100
   * - ``ctl_report_ready``
     - input
     - east
     - met3
     - 2851.140
     - 1111.460
   * - ``ctl_report_data[10]``
     - output
     - east
     - met3
     - 2851.140
     - 1112.820
   * - ``ctl_report_data[0]``
     - output
     - east
     - met3
     - 2851.140
     - 1114.180
   * - ``ctl_report_data[1]``
     - output
     - east
     - met3
     - 2851.140
     - 1115.540
   * - ``ctl_report_data[23]``
     - output
     - east
     - met3
     - 2851.140
     - 1116.900
   * - ``ctl_report_data[8]``
     - output
     - east
     - met3
     - 2851.140
     - 1118.260
   * - ``ctl_report_data[14]``
     - output
     - east
     - met3
     - 2851.140
     - 1119.620
   * - ``ctl_report_data[26]``
     - output
     - east
     - met3
     - 2851.140
     - 1120.980
   * - ``ctl_report_data[15]``
     - output
     - east
     - met3
     - 2851.140
     - 1122.340
   * - ``ctl_report_data[31]``
     - output
     - east
     - met3
     - 2851.140
     - 1123.700
   * - ``ring_in_frame``
     - input
     - north
     - met2
     - 1417.030
     - 2200.237
   * - ``ring_in_data[5]``
     - input
     - north
     - met2
     - 1417.950
     - 2200.237
   * - ``ring_out_data[6]``
     - output
     - north
     - met2
     - 1418.870
     - 2200.237
   * - ``ring_in_data[6]``
     - input
     - north
     - met2
     - 1419.790
     - 2200.237
   * - ``ring_in_data[1]``
     - input
     - north
     - met2
     - 1420.710
     - 2200.237
   * - ``ring_out_frame``
     - output
     - north
     - met2
     - 1421.630
     - 2200.237
   * - ``ring_out_data[4]``
     - output
     - north
     - met2
     - 1422.550
     - 2200.237
   * - ``ring_out_data[0]``
     - output
     - north
     - met2
     - 1423.470
     - 2200.237
   * - ``ring_out_data[7]``
     - output
     - north
     - met2
     - 1424.390
     - 2200.237
   * - ``ring_in_data[0]``
     - input
     - north
     - met2
     - 1425.310
     - 2200.237
   * - ``ring_out_data[5]``
     - output
     - north
     - met2
     - 1426.230
     - 2200.237
   * - ``ring_in_data[2]``
     - input
     - north
     - met2
     - 1427.150
     - 2200.237
   * - ``ring_in_data[3]``
     - input
     - north
     - met2
     - 1428.070
     - 2200.237
   * - ``ring_in_data[4]``
     - input
     - north
     - met2
     - 1428.990
     - 2200.237
   * - ``ring_out_data[2]``
     - output
     - north
     - met2
     - 1429.910
     - 2200.237
   * - ``ring_in_data[7]``
     - input
     - north
     - met2
     - 1430.830
     - 2200.237
   * - ``rst_ring_n``
     - input
     - north
     - met2
     - 1431.750
     - 2200.237
   * - ``ring_out_data[1]``
     - output
     - north
     - met2
     - 1432.670
     - 2200.237
   * - ``ring_out_data[3]``
     - output
     - north
     - met2
     - 1433.590
     - 2200.237
   * - ``ring_clk``
     - input
     - north
     - met2
     - 1434.510
     - 2200.237
   * - ``scan_in[0]``
     - input
     - south
     - met2
     - 1306.630
     - 0.242
   * - ``scan_in[1]``
     - input
     - south
     - met2
     - 1307.550
     - 0.242
   * - ``scan_in[2]``
     - input
     - south
     - met2
     - 1308.470
     - 0.242
   * - ``scan_in[3]``
     - input
     - south
     - met2
     - 1309.390
     - 0.242
   * - ``scan_in[4]``
     - input
     - south
     - met2
     - 1310.310
     - 0.242
   * - ``scan_in[5]``
     - input
     - south
     - met2
     - 1311.230
     - 0.242
   * - ``scan_in[6]``
     - input
     - south
     - met2
     - 1312.150
     - 0.242
   * - ``scan_in[7]``
     - input
     - south
     - met2
     - 1313.070
     - 0.242
   * - ``clk_core``
     - input
     - south
     - met2
     - 1419.790
     - 0.242
   * - ``scan_out[5]``
     - output
     - south
     - met2
     - 1420.710
     - 0.242
   * - ``scan_out[3]``
     - output
     - south
     - met2
     - 1421.630
     - 0.242
   * - ``scan_out[1]``
     - output
     - south
     - met2
     - 1422.550
     - 0.242
   * - ``scan_out[0]``
     - output
     - south
     - met2
     - 1423.470
     - 0.242
   * - ``test_mode``
     - input
     - south
     - met2
     - 1424.390
     - 0.242
   * - ``scan_out[4]``
     - output
     - south
     - met2
     - 1425.310
     - 0.242
   * - ``scan_out[7]``
     - output
     - south
     - met2
     - 1426.230
     - 0.242
   * - ``scan_en``
     - input
     - south
     - met2
     - 1427.150
     - 0.242
   * - ``scan_out[6]``
     - output
     - south
     - met2
     - 1428.070
     - 0.242
   * - ``rst_core_n``
     - input
     - south
     - met2
     - 1428.990
     - 0.242
   * - ``scan_out[2]``
     - output
     - south
     - met2
     - 1429.910
     - 0.242
   * - ``scan_clk``
     - input
     - south
     - met2
     - 1430.830
     - 0.242
   * - ``VSS``
     - ground
     - top face
     - met5
     - 10.120 to 2841.420
     - 80 straps 1.600 wide, centres 24.480 to 2173.280, pitch 27.200
   * - ``VDD``
     - power
     - top face
     - met5
     - 10.120 to 2841.420
     - 80 straps 1.600 wide, centres 38.080 to 2186.880, pitch 27.200

Supply
------

* Signals use met1 to met4 only. met5 carries nothing but the block's 80
  VDD and 80 VSS straps, 1.6 um wide across the core, VDD and VSS
  alternating 13.6 um apart. Straps of one net are at a pitch of 27.2 um
  (``met5_pitch`` of the power grid settings). The chip grid must join them
  at that pitch.
* The static IR-drop limit of 3% per rail (54.0 mV at 1.80 V) is shared
  between the chip grid and the block. The sign-off run measured the
  block's own drop with every met5 strap held at the rail's voltage along
  its whole length, so the rest of the limit is left for the chip grid's
  drop up to the straps.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's worst drop (run D10)
     - At
     - Left for the chip grid
   * - VDD
     - 0.800 mV, 0.044%
     - SC1 (``u_score_chain.g_macro[1].u_ram.u_macro``)
     - 53.2 mV, 2.956%
   * - VSS
     - 0.776 mV, 0.043%
     - PDL0 (``u_pilot_delay.u_ram_0.u_macro``)
     - 53.2 mV, 2.957%

The drops come from ``ir/VDD.log``, ``ir/VSS.log`` and ``report.json`` of
the sign-off run. Both lie at SRAMs and rest on the SRAM power below, so
they are estimates (typical SRAM view). Release 1.3 (run D6) dropped
0.895 mV on VDD and 0.868 mV on VSS at the same places.

Power on the workload
~~~~~~~~~~~~~~~~~~~~~

The sign-off run estimates 128.8 mW at tt_025C_1v80 on the bench's
``workload`` test (691.1 us, 89,006 nJ) in functional mode, from its power
folder (``power/instances.tsv``) and ``report.json``. The IR-drop runs use
the same power. ``make power-table`` groups the instances by class
(``power_table.log``). The 40 mW that the sign-off limits add to the SRAMs
(5 mW for each macro) has a row of its own:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.3, run D6 (mW)
     - Release 2.0, run D8 (mW)
     - Run D10 (mW)
   * - SRAMs, Liberty view at the workload's activity (typical SRAM view)
     - 35.0
     - 23.1
     - 23.1
   * - SRAMs, added by the sign-off limits
     - 40.0
     - 40.0
     - 40.0
   * - clock tree
     - 14.7
     - 12.7
     - 14.3
   * - flops
     - 28.5
     - 23.1
     - 23.4
   * - logic
     - 26.8
     - 26.9
     - 27.9
   * - total
     - 145.0
     - 125.7
     - 128.8

The total is 16.2 mW below release 1.3's and meets the goal of at most
132 mW ("Power"). It is 3.0 mW above release 2.0's, mostly because the
clock tree takes 1.6 mW and the logic 1.0 mW more. Against release 1.3 the
flops and the clock tree give 5.4 mW of the saving, and the logic takes
1.1 mW more. Of the 88.8 mW that the cell and SRAM views give, 54.9 mW is
internal, 33.8 mW switching and 0.14 mW leakage. The activity comes from a
run without cell delays, so glitch power is left out.

The SRAM saving of 11.9 mW is the view's. The macro's Liberty view charges
the same energy on every edge of a clock pin, selected or not, and a gate
that holds an idle port's clock saves that energy in full. A real macro
spends much less on an idle edge than on an access, so the saving on silicon
is smaller, by an amount that the view does not let us estimate ("Power",
section "The SRAM view").

Clocks and budgets
------------------

* ``clk_core`` (90 MHz) and ``ring_clk`` (25 MHz) are asynchronous to each
  other. ``scan_clk`` replaces both through the block's clock muxes when
  ``test_mode`` is 1.
* The ``clk_core`` pin drives the block's clock mux (mux2_4) directly,
  without a port buffer. ``ring_clk`` enters through a clkbuf_4 and
  ``scan_clk`` through a clkbuf_8 port buffer.
* Front-end ports are budgeted at 7.2 ns in and out, and controller ports at
  5.0 ns, both from the clock at the block's register nearest the mean
  clk_core arrival. Ring ports are budgeted at 16 ns against the pin, and
  test ports at 16 ns against ``scan_clk`` at the pin.

The clk_core tree reaches its sinks at these times after the clk_core pin
(``clocks_<corner>.log`` of the reports, on the sign-off SPEF of each
corner, and the mean register arrival from ``report.json``). The flops
include the gated banks:

.. list-table::
   :header-rows: 1

   * - Corner
     - Flops (ns)
     - Spread among flops (ns)
     - SRAM clock pins (ns, typical SRAM view)
     - Insertion delay (ns)
     - Mean register arrival (ns)
   * - ss_100C_1v60
     - 2.621 to 3.092
     - 0.472
     - 2.683 to 2.939
     - 3.092
     - 2.757
   * - tt_025C_1v80
     - 1.420 to 1.679
     - 0.258
     - 1.453 to 1.577
     - 1.679
     - 1.490
   * - ff_n40C_1v95
     - 0.926 to 1.091
     - 0.165
     - 0.947 to 1.013
     - 1.091
     - 0.973

The insertion delay is set by the latest flop,
``u_capture.port_write_q[1]``, at ss and tt, with
``u_pilot_delay.write_high_data_q[29]`` and
``u_pilot_delay.write_high_address_q[4]`` within 1 ps of it. At ff it is
set by ``u_corr_bank.g_engine[3].tap_swap_q[12]``, with other flops of the
correlator bank at the same 1.091 ns. The chip-level clk_core tree must
match this insertion delay, which is 0.040, 0.087 and 0.075 ns earlier
than release 1.3's at ss, tt and ff. Against "Bluegill-ACQ specification",
section "Clocks", the insertion delay at ss meets its target of 3.2 ns, and
the spread among flops misses its skew target of 0.3 ns but stays inside the
0.6 ns limit.

Every SRAM clock pin lies inside the flops' window at all three corners
(typical SRAM view). The tree sizes the SRAM clock regions into a band ahead
of the latest flops, inside their window, and then sizes the port gate that
is the leaf at each SRAM clock pin ("Floorplan of acq", section "Clock
tree"). In run D10 that gate is an sdlclkp_4 at ten pins and an sdlclkp_2 at
four, ``clk0`` of SC0 and SC1 and ``clk1`` of SC2 and SC3 (``acq.v``). The
clock check that ``make signoff`` runs on the final database at ss, on the
sign-off SPEF, finds all 14 pins at 2.683 to 2.939 ns, inside the flops'
2.621 to 3.092 ns, and passes. No pin is scheduled, so the offset table
(``acq_clock_offsets.csv``) is empty. The check judges the insertion delay
at ss only and the clock slew at tt only. At tt and ff it reports the pins
inside the window as well. The clock slew at the flops' and SRAM clock pins
is at most 0.133 ns at tt
(``u_corr_bank.g_engine[2].u_engine.g_pair[11].pair_i_q[6]``), against the
limit of 0.150 ns.

The front end's and the controller's registers that face the block must be
clocked at the block's mean register arrival at each corner for the budgets
to hold. The hand-off constraints take the clk_core arrival at the register
nearest the mean, early and late (``core_outside_early`` and
``core_outside_late`` in the ``acq_func_<corner>.sdc`` headers):

.. list-table::
   :header-rows: 1

   * - Corner
     - Register nearest the mean arrival
     - Early (ns)
     - Late (ns)
   * - ss_100C_1v60
     - ``u_score_chain.g_macro[2].write_address_q[5]``
     - 2.617
     - 2.897
   * - tt_025C_1v80
     - ``u_freq_search.capture_read_word[2]``
     - 1.415
     - 1.566
   * - ff_n40C_1v95
     - ``u_diff_detect.g_lane[1].real_low_q[8]``
     - 0.924
     - 1.022

Any difference between the two trees comes off the margins below, which are
the worst port slacks in functional mode (setup at ss, hold at ff,
``ports_<interface>.rpt``):

.. list-table::
   :header-rows: 1

   * - Interface
     - Inputs, setup / hold (ns)
     - Outputs, setup / hold (ns)
   * - front end
     - +1.566 (``fe_sample_i[2]``) / +0.111 (``fe_sample_valid``)
     - +0.806 (``fe_corr_freq[14]``) / +0.496
   * - controller
     - +0.909 (``ctl_report_ready``) / +0.055 (``ctl_arm``)
     - +3.228 / +0.545
   * - register ring
     - +15.812 / +0.085
     - +19.143 / +1.290

Note that the hold margin of ``ctl_arm`` at ff is now the smallest port
margin in functional mode, against +0.317 ns in release 1.3, and
``ring_in_data[5]`` (+0.085 ns) and ``ctl_switch_window`` (+0.092 ns)
follow. A chip-level tree that clocks the controller's registers earlier
than the block's mean arrival takes from this margin first.

``scan_clk`` reaches the registers at a mean of 3.926, 2.093 and 1.344 ns at
ss, tt and ff (``report.json``), and ``ring_clk`` at 2.375, 1.282 and
0.844 ns.

Resets
------

``rst_core_n`` and ``rst_ring_n`` may change at any time. Each is sampled by
its own synchronizer, so a reset pulse must span at least two edges of its
clock to be seen. The wire from each pin to the first synchronizer stage is
bounded at 11.1 ns and has 10.384 ns (``rst_core_n``) and 10.208 ns
(``rst_ring_n``) to spare at ss.

Modes and scan
--------------

* Functional mode needs ``test_mode`` = 0 and ``scan_en`` = 0.
  ``scan_clk`` and ``scan_in`` should be held low, and ``scan_out`` is low.
* Scan shift needs ``test_mode`` = 1 and ``scan_en`` = 1, with ``scan_clk``
  running. The tester must hold the functional inputs still (front-end
  and controller inputs, ring data and frame at 0, ``ctl_report_ready`` at
  1) and both reset pins released while it shifts. The shift-mode
  constraints set them so, because ``scan_en`` deselects every D pin that
  they reach. Both internal resets are then held released.
* ``scan_en`` is also the test enable of every clock gate, so in shift mode
  every gate is open and every flop and SRAM clock pin sees each
  ``scan_clk`` edge.

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. The chains of the final
netlist (``4_stitched.chains`` of run D10, shifted through by ``make
scan-sim``) are:

.. list-table::
   :header-rows: 1

   * - Chain
     - Domain
     - Flops
     - First flop, at ``scan_in``
     - Last flop, at ``scan_out``
   * - 0
     - clk_core
     - 1,385
     - ``u_capture.port_address_q[0][3]``
     - ``u_diff_detect.g_lane[1].real_low_q[7]``
   * - 1
     - clk_core
     - 1,385
     - ``u_diff_detect.g_lane[1].real_low_q[6]``
     - ``u_diff_detect.g_lane[1].imag_low_q[12]``
   * - 2
     - clk_core
     - 1,385
     - ``u_corr_bank.g_engine[1].u_engine.sum_i_q[9]``
     - ``u_diff_detect.g_lane[0].imag_low_q[10]``
   * - 3
     - clk_core
     - 1,385
     - ``u_diff_detect.g_lane[0].imag_low_q[11]``
     - ``u_corr_bank.g_engine[1].u_engine.g_pair[1].pair_i_q[8]``
   * - 4
     - clk_core
     - 1,385
     - ``u_core_reset_sync.meta_q``
     - ``u_window.window[758]``
   * - 5
     - clk_core
     - 1,385
     - ``u_diff_detect.product[6]``
     - ``u_diff_detect.product[2]``
   * - 6
     - clk_core
     - 1,385
     - ``u_diff_detect.product[3]``
     - ``u_score_chain.lane_sum_i_q[15]``
   * - 7
     - ring_clk
     - 429
     - ``u_ring_slave.u_node.status_cdc_q[93]``
     - ``u_ring_slave.u_node.status_cdc_q[84]``

All 10,124 flops of the logic are in the chains, and the SRAMs and the clock
gates are outside them. The spare flops (``spare_g*_sdfrbp_0`` and
``spare_g*_sdfxtp_0``, see "Floorplan of acq", section "Spare cells") are
on no chain: their SCE and SCD pins are tied low by their group's tie cell,
and their clocks are tied low and their resets inactive. A spare flop that
an ECO takes into use must be stitched into a chain by that ECO. A full
load takes 1,385 ``scan_clk`` cycles. In shift mode both trees run on
``scan_clk``, and ``scan_in`` and ``scan_out`` are timed against
``scan_clk`` at the pin, so the tester's edges must allow for the insertion
above. The worst slacks at the pins against the 16 ns budgets
(``shift/<corner>/ports_test.rpt``) are:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``scan_in``, setup / hold (ns)
     - ``scan_out``, setup / hold (ns)
   * - ss_100C_1v60
     - +21.821 / +0.346
     - +17.048 / +5.145
   * - tt_025C_1v80
     - +22.432 / +0.238
     - +20.162 / +2.673
   * - ff_n40C_1v95
     - +22.815 / +0.154
     - +21.390 / +1.700

Programming
-----------

After both resets the block has its reset configuration, in which
``ALARM_THRESHOLD`` is at its maximum and no alarm can be raised. Software
writes the three thresholds over the ring and then arms the engine from the
beam-hop timer. After a core reset alone the block reloads the ring's copy of
the configuration by itself, and after a ring reset alone the ring reloads
its copy from the core, so neither needs software.

The thresholds depend on the input level, which the front end's gain control
must hold. We assume a total level of 30 LSB rms, signal and noise together
(complex), which keeps each part within the 8-bit range at any SNR. At that
level the block is programmed with:

.. list-table::
   :header-rows: 1

   * - Register
     - Value
   * - ``ALARM_THRESHOLD``
     - 70
   * - ``DFT_THRESHOLD``
     - 600,000
   * - ``WHT_THRESHOLD``
     - 5,000

Scores grow with the square of the level and transform peaks
and field sums in proportion to it, so another level needs the thresholds scaled in the
same way.

The alarm threshold sits below the scores of fields at -10 dB, and a search
started by noise is superseded by the field's higher score, so the threshold
need not clear the noise. At 30 LSB rms, 198,150 samples of noise alone
peaked at a score of 87 (28 samples above 70), and as many of QPSK data alone
at 84 (20 above 70). The weakest of the 30,000 fields at -10 dB in the
study below scored 89 at E + 1. A noise-free field at the full level scores about 2,950 at
E + 1 and at most 2.91% of that elsewhere (Specification, Synchronization
field), about 86, so from 0 dB up the field's own sidelobes raise alarms
before its end. Each such search is superseded by a higher score, about 2 times a frame at
0 dB and 5 at +20 dB in the study below. A supersede queues a fail record of
reason 3 and an alarm record when the queue has room for them, and none
otherwise, so the searches and the lock do not depend on when the controller
takes records (Interface, Arming and reports).

The field sum decides. A search on noise gave at most 3,963 in 60,000 marks
placed away from fields at -10 dB, and a field at -10 dB at least 6,319 in
3,000 (median 8,596). A search on a wrong mark of a field reaches at most
11.8% of the field's own, about 3,300 at the full level. The transform
threshold only refuses searches with almost no pilot energy: fields at
-10 dB gave transform peaks of at least 1,459,764, and noise marks up to
1,372,442.

``make threshold-study`` applies the specification's arithmetic to 30,000
frames at -10 dB, 6,000 frames at -10 dB with the field delayed by an eighth
of a symbol against the sample grid, and 600 frames at each higher SNR
(seed 11). Each frame is armed 200 samples before the first sample of its
field, as the beam-hop timer arms at the switch, and has a random field
value, phase and offset within 0.003 cycles per symbol. Samples between
symbols are interpolated linearly. A search keeps the engine busy for 500
samples unless a higher score supersedes it. The study leaves out the
report queue, because the searches of an arm do not depend on it.

.. list-table::
   :header-rows: 1

   * - SNR
     - Frames
     - Locked at E, field sent
     - Locked at E + 1
     - Missed
     - Searches before E
   * - -10 dB
     - 30,000
     - 30,000
     - 0
     - 0
     - 10,722
   * - -10 dB, an eighth of a symbol late
     - 6,000
     - 5,913
     - 87
     - 0
     - 1,904
   * - 0 dB
     - 600
     - 600
     - 0
     - 0
     - 1,224
   * - +5 dB
     - 600
     - 600
     - 0
     - 0
     - 2,253
   * - +10 dB
     - 600
     - 600
     - 0
     - 0
     - 2,813
   * - +20 dB
     - 600
     - 600
     - 0
     - 0
     - 3,108

With no failure in 30,000 frames on the sample grid, the rate of missed
detections and timing errors at -10 dB is below 1e-4 with 95% confidence,
the figure of the reference paper. For the field an eighth of a symbol late,
E is the sample nearest to its end, T/8 away, and E + 1 lies 3T/8 away,
beyond the paper's T/4. There 1.45% of frames lock at E + 1, because the
two samples then share the field's energy three to one. The searches before
E are superseded or refused, and none of them locked.
