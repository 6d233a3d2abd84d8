Integration notes
=================

These notes are for the owner of the chip level that instantiates ``acq``,
a flat hard block. Its ports, records and registers are in "Interface of
the acquisition engine", and its floorplan in "Floorplan of acq".

Every figure below comes from run D5 unless it names another run. Its final
database (build/acq/11_final.odb) was built by ``make signoff`` from commit
f29e074 in a clean checkout with an empty build folder, and its sign-off run
is in build/signoff/acq. The same ``make signoff`` then ran our own checks on
the final database (clock check, floorplan check, scan and reset simulation,
views, the hand-off constraint check and the model check), and ``make
reports`` was run afterwards in that checkout. The figures are read from
these files of that checkout and from the output of our own checks:

* build/signoff/acq/report.json, ir/VDD.log and ir/VSS.log with their
  voltage tables, and power/instances.tsv of the sign-off run
* build/acq/reports (``summary.txt``, ``<mode>/<corner>/ports_*.rpt``,
  ``<mode>/<corner>/setup.rpt``, ``clocks_<corner>.log``,
  ``clock_offsets_<corner>.csv``, ``pins.rst``)
* build/acq/views (the ``acq_func_<corner>.sdc`` headers,
  ``acq_clock_offsets.csv``, ``acq.v`` and ``acq_spares.csv``)
* build/acq/4_stitched.chains and build/acq/clock_offsets.csv

In a release checkout the reports follow the sign-off run:

::

    make signoff
    make reports

The SRAM (sky130_sram_2kbyte_1rw1r_32x512_8) has a typical timing and power
view only. Every figure below that involves an SRAM pin or a path through
an SRAM rests on that view at every corner, is an estimate, and is marked
"typical SRAM view".

Release 1.3
-----------

Release 1.3 changes one rule at the ports: a score above the threshold
during a search is counted in ``IGNORED_ALARMS`` only while the engine is
armed (Interface, Arming and reports). Every other port, register, timing
budget and view keeps release 1.2's behaviour, and the base layers are
release 1.2's as made. Run D6 built release 1.2's database from a clean
checkout and then the change on it, and signed off both.

The change is wired in metal to one spare cell, ``spare_g097_and2_0``
(group g097, at about 1,953 x 1,588 um), between the ignored-alarm logic and
the D input of ``ignored_event_q``, with its other input on the armed
register's output. Four nets changed: ``u_ctrl.ignored_event``,
``status_armed``, the spare group's tie net ``spare_g097_lo`` and the new
``u_ctrl.ignored_event_armed``. No cell was added, removed, moved or
resized, the pins and outline are release 1.2's, and met5 and via4 did not
change (the sign-off command's frozen check). The layer-by-layer XOR of the
two GDS files differs on li1, mcon, met1, via, met2, via2, met3, via3 and
met4 only. The li1 difference is a 0.0017 um2 sliver of a new mcon via's pad
on a flop's D pin.

The hand-off set of release 1.3 is built the same way as release 1.2's,
from the change's final database (build/acq_eco/12_alarms.odb) and its own
sign-off run (build/signoff/acq_eco):

* build/acq_eco/views: the files listed under "Views", and
  ``acq_mask_changes.txt``, the XOR report of the mask layers. In
  ``acq_spares.csv`` a column ``used`` marks the used spare.
* build/acq_eco/reports: the timing reports listed under "Timing reports".
* build/signoff/acq_eco/ir: the static IR-drop reports.

The figures in the rest of these notes hold for release 1.3 as well. Run
D6's sign-off of the change gave release 1.2's setup slack (+0.350 ns at
ss), hold slack (+0.054 ns at ff), clock figures (insertion 3.132 ns, skew
among flops 0.448 ns, clock slew 142.8 ps), power, IR drop and port budgets,
and its models agree with flat timing within the same tolerance (worst
difference +0.030 ns, shift mode at ss, ``ring_out_data[4]``). The armed
register's output now drives 49 fF at ss, 42% of its limit, and its other
paths keep 3.35 ns of setup slack.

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
       achieved), empty in run D5
   * - ``acq_spares.csv``
     - the spare cells of the final database, one line a cell: group, the
       group's centre, instance, cell, location and orientation (2,010
       cells in 134 groups, 18,275 um2, in run D5)

Each timing model is written in a session that holds only its own corner,
because with several corners loaded the fast model took the slow corner's
clock-to-output. The models come from a copy of each mode's constraints
without ``set_driving_cell``, since the driving cell of the clock port would
otherwise be counted into every arc. Their paths through the SRAM rest on
the typical SRAM view. ``make views`` checks the set against the database
and shows that the hand-off constraints time it as the committed ones do.
It compares the worst setup and hold slack and the slack through each of
the 123 ports, in both modes at ss, tt and ff. In run D5 every comparison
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

On run D5's final database, with the models written as above, every port
agreed within the 0.040 ns tolerance. The worst difference was +0.030420 ns,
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
     - 98
     - +0.027 (``ctl_report_data[13]``)
     - -0.019 (``ring_out_data[4]``)
   * - func
     - tt_025C_1v80
     - 98
     - +0.012 (``ctl_report_data[15]``)
     - -0.009 (``ring_out_data[3]``)
   * - func
     - ff_n40C_1v95
     - 98
     - +0.008 (``fe_sample_q[4]``)
     - +0.007 (``fe_sample_valid``)
   * - shift
     - ss_100C_1v60
     - 95
     - +0.030 (``ring_out_data[4]``)
     - -0.025 (``ring_out_data[4]``)
   * - shift
     - tt_025C_1v80
     - 95
     - +0.028 (``scan_in[7]``)
     - -0.012 (``ring_out_data[3]``)
   * - shift
     - ff_n40C_1v95
     - 95
     - +0.012 (``scan_in[7]``)
     - +0.008 (``scan_in[4]``)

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
     - clk_core insertion, spread and SRAM clock pins
       (``scripts/check_clocks.tcl``), and the offset table of each corner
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
folder without the slow corner's SPEF, which it must reject. In run D5
``make reports`` wrote every file and exited with status 0, and the clock
check passed at all three corners.

Run D5 gives (``summary.txt``):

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
     - +0.350
     - 0
     - +0.397
     - 0
   * - func
     - tt_025C_1v80
     - +2.026
     - 0
     - +0.137
     - 0
   * - func
     - ff_n40C_1v95
     - +2.603
     - 0
     - +0.054
     - 0
   * - shift
     - ss_100C_1v60
     - +16.487
     - 0
     - +0.224 (``scan_in[1]``)
     - 0
   * - shift
     - tt_025C_1v80
     - +18.145 (from an SRAM output, typical SRAM view)
     - 0
     - +0.135
     - 0
   * - shift
     - ff_n40C_1v95
     - +18.532 (from an SRAM output, typical SRAM view)
     - 0
     - +0.054
     - 0

These are the slacks of the sign-off run (``report.json``) to the
picosecond. The worst setup path at ss runs from
``u_pilot_delay.high_read_q[6]`` to ``u_diff_detect.g_lane[2].real_low_q[11]``,
register to register. Every slack above is timed with the SRAM clock pins
where the tree puts them, which is inside the flops' window at every corner
(see "Clocks and budgets").

Outline and pins
----------------

The block is a rectangle of 2,851.54 x 2,200.48 um with a core of 2,831.30
x 2,178.72 um. Front-end pins are on met3 at the middle channel of the west
macro column, controller pins on met3 at the middle channel of the east
column, ring pins on met2 north-centre, and clock, reset and test pins on
met2 south-centre. The supply pins are the met5 straps. Positions are the
centres of the pin shapes in D5's final database, as ``pins.rst`` gives
them:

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
     - Block's worst drop (run D5)
     - At
     - Left for the chip grid
   * - VDD
     - 0.895 mV, 0.050%
     - SC1 (``u_score_chain.g_macro[1].u_ram.u_macro``)
     - 53.1 mV, 2.950%
   * - VSS
     - 0.868 mV, 0.048%
     - PDL0 (``u_pilot_delay.u_ram_0.u_macro``)
     - 53.1 mV, 2.952%

The drops come from ``ir/VDD.log``, ``ir/VSS.log`` and ``report.json`` of
the sign-off run. Both lie at SRAMs and rest on the SRAM power below, so
they are estimates (typical SRAM view).

Power on the workload
~~~~~~~~~~~~~~~~~~~~~

The sign-off run estimates 145.0 mW at tt_025C_1v80 on the bench's
``workload`` test (691.1 us, 100,189 nJ) in functional mode, from its power
folder (``power/instances.tsv``) and ``report.json``. The IR-drop runs use
the same power.

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
   * - standard cells
     - 69.9 (clock tree 14.7, flops 28.5, logic 26.8)
   * - SRAMs (typical SRAM view)
     - 75.0, of which 35.0 from their Liberty view at the workload's
       activity and 40.0 from the 5 mW for each macro that the sign-off
       limits add
   * - total
     - 145.0

Of the 105.0 mW that the cell and SRAM views give, 71.8 mW is internal,
33.1 mW switching and 0.14 mW leakage. The activity comes from a run
without cell delays, so glitch power is left out.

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
corner, and the mean register arrival from ``report.json``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Flops (ns)
     - Spread among flops (ns)
     - SRAM clock pins (ns, typical SRAM view)
     - Insertion delay (ns)
     - Mean register arrival (ns)
   * - ss_100C_1v60
     - 2.684 to 3.132
     - 0.448
     - 2.782 to 2.955
     - 3.132
     - 2.763
   * - tt_025C_1v80
     - 1.448 to 1.766
     - 0.318
     - 1.514 to 1.624
     - 1.766
     - 1.515
   * - ff_n40C_1v95
     - 0.931 to 1.166
     - 0.235
     - 0.981 to 1.048
     - 1.166
     - 0.994

The insertion delay is set by the latest flops,
``u_pilot_delay.high_read_q[19]`` to ``[21]``, at all three corners. The
chip-level clk_core tree must match this insertion delay. Against
"Bluegill-ACQ specification", section "Clocks", the insertion delay at ss
meets its target of 3.2 ns, and the spread among flops misses its skew
target of 0.3 ns but stays inside the 0.6 ns limit.

Every SRAM clock pin lies inside the flops' window at all three corners
(typical SRAM view). The tree sizes the SRAM clock regions into a band
ahead of the latest flops, inside their window, and then trims the leaf
buffer at each SRAM clock pin
("Floorplan of acq", section "Clock tree"). In run D5 that buffer is a
clkbuf_8 at ten pins and a clkdlybuf4s18_2 at four (``acq.v``). The clock
check that ``make signoff`` runs on the final database at ss, on the
sign-off SPEF, finds all 14 pins at 2.782 to 2.955 ns, inside the flops'
2.684 to 3.132 ns, and passes. No pin is scheduled, so the offset table
(``acq_clock_offsets.csv``) is empty. The check judges ss only. At tt and ff
it reports the pins inside the window as well.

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
     - ``u_freq_search.symbol_valid_q``
     - 2.620
     - 2.907
   * - tt_025C_1v80
     - ``u_diff_detect.product[67]``
     - 1.436
     - 1.593
   * - ff_n40C_1v95
     - ``u_corr_bank.g_engine[0].u_engine.g_pair[0].pair_q_q[5]``
     - 0.944
     - 1.045

Any difference between the two trees comes off the margins below, which are
the worst port slacks in functional mode (setup at ss, hold at ff,
``ports_<interface>.rpt``):

.. list-table::
   :header-rows: 1

   * - Interface
     - Inputs, setup / hold (ns)
     - Outputs, setup / hold (ns)
   * - front end
     - +1.612 (``fe_sample_q[3]``) / +0.087 (``fe_sample_valid``)
     - +0.664 (``fe_corr_timing[0]``) / +0.527
   * - controller
     - +0.510 (``ctl_report_ready``) / +0.317 (``ctl_arm``)
     - +3.411 / +0.500
   * - register ring
     - +14.522 / +0.160
     - +19.198 / +1.190

``scan_clk`` reaches the registers at a mean of 4.001, 2.162 and 1.391 ns at
ss, tt and ff (``report.json``), and ``ring_clk`` at 2.286, 1.234 and
0.811 ns.

Resets
------

``rst_core_n`` and ``rst_ring_n`` may change at any time. Each is sampled by
its own synchronizer, so a reset pulse must span at least two edges of its
clock to be seen. The wire from each pin to the first synchronizer stage is
bounded at 11.1 ns and has 10.395 ns (``rst_core_n``) and 10.184 ns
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

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. The chains of the final
netlist (``4_stitched.chains`` of run D5, shifted through by ``make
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
     - 1,362
     - ``u_capture.port_address_q[0][8]``
     - ``u_score_chain.g_macro[0].read_enable_q``
   * - 1
     - clk_core
     - 1,363
     - ``u_diff_detect.g_lane[1].real_low_q[8]``
     - ``u_diff_detect.g_lane[1].real_high_q[4]``
   * - 2
     - clk_core
     - 1,363
     - ``u_diff_detect.g_lane[0].imag_high_q[11]``
     - ``u_diff_detect.product[9]``
   * - 3
     - clk_core
     - 1,363
     - ``u_diff_detect.product[8]``
     - ``u_window.window[767]``
   * - 4
     - clk_core
     - 1,363
     - ``u_core_reset_sync.meta_q``
     - ``u_core_reset_sync.sync_q``
   * - 5
     - clk_core
     - 1,363
     - ``u_diff_detect.product[0]``
     - ``u_diff_detect.product[2]``
   * - 6
     - clk_core
     - 1,363
     - ``u_diff_detect.product[3]``
     - ``u_score_chain.lane_sum_i_q[15]``
   * - 7
     - ring_clk
     - 429
     - ``u_ring_slave.u_node.status_cdc_q[93]``
     - ``u_ring_slave.u_node.status_cdc_q[89]``

All 9,969 flops of the logic are in the chains, and the SRAMs are outside
them. The spare flops (``spare_g*_sdfrbp_0`` and ``spare_g*_sdfxtp_0``, see
"Floorplan of acq", Spare cells) are on no chain: their SCE and SCD pins
are tied low by their group's tie cell, and their clocks are tied low and
their resets inactive. A spare flop that an ECO takes into use must be stitched
into a chain by that ECO. A full load takes 1,363 ``scan_clk`` cycles. In shift mode both trees run on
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
     - +21.470 / +0.224
     - +16.805 / +4.880
   * - tt_025C_1v80
     - +22.250 / +0.209
     - +20.038 / +2.554
   * - ff_n40C_1v95
     - +22.702 / +0.144
     - +21.334 / +1.608

Programming
-----------

After both resets the block has its reset configuration, in which
``ALARM_THRESHOLD`` is at its maximum and no alarm can be raised. Software
writes the three thresholds over the ring and then arms the engine from the
beam-hop timer. After a core reset alone the block reloads the ring's copy of
the configuration by itself, and after a ring reset alone the ring reloads
its copy from the core, so neither needs software.
