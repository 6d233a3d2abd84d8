Integration notes
=================

These notes are for the owner of the chip level that instantiates ``acq``,
a flat hard block. Its ports, records and registers are in "Interface of
the acquisition engine", and its floorplan in "Floorplan of acq".

Every figure below comes from run B5: the final database
build/b4/11_final.odb, built by the flow of commit f41c99d, and the
sign-off run on it in build/signoff/b5. A later run replaces these
figures. The scripts named with each figure print it again, and ``make
reports`` runs them all on a final database and a sign-off folder:

::

    make -o build/b4/11_final.odb reports ACQ=build/b4 REPORT_SIGNOFF=build/signoff/b5

The ``-o`` keeps make from rebuilding a database whose flow files have
changed since it was built.

The SRAM (sky130_sram_2kbyte_1rw1r_32x512_8) has a typical timing and power
view only. Every figure below that involves an SRAM pin or a path through
an SRAM rests on that view at every corner, is an estimate, and is marked
"typical SRAM view".

Views
-----

``make views`` writes the hand-off set into build/acq/views from the final
database:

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
     - parasitics with the kit's maximum, nominal and minimum RC rules
   * - ``acq_func.sdc``, ``acq_shift.sdc``
     - the constraints of both modes, as the block is signed off with them

Each timing model is written in a session that holds only its own corner,
because with several corners loaded the fast model took the slow corner's
clock-to-output. The models come from a copy of each mode's constraints
without ``set_driving_cell``, since the driving cell of the clock port would
otherwise be counted into every arc. Their paths through the SRAM rest on
the typical SRAM view. ``make views-bad`` checks that the view check
rejects a set with the slow and fast models swapped.

Timing reports
--------------

``make reports`` times the final database on the sign-off run's SPEF of
each corner (``parasitics/<corner>.spef``) with ``scripts/handoff_reports.tcl``,
one OpenROAD session for each mode and corner with only that corner's
Liberty loaded. It writes into ``$(ACQ)/reports``:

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
   * - ``clocks_<corner>.log``
     - clk_core insertion and spread (``scripts/check_clocks.tcl``)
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
folder without the slow corner's SPEF, which it must reject.

Run B5 gives (``summary.txt``):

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
     - +0.051
     - 0
     - +0.190 (an SRAM address pin, typical SRAM view)
     - 0
   * - func
     - tt_025C_1v80
     - +1.882
     - 0
     - +0.107
     - 0
   * - func
     - ff_n40C_1v95
     - +2.530
     - 0
     - +0.053
     - 0
   * - shift
     - ss_100C_1v60
     - +16.286
     - 0
     - +0.190 (an SRAM address pin, typical SRAM view)
     - 0
   * - shift
     - tt_025C_1v80
     - +17.818 (from an SRAM output, typical SRAM view)
     - 0
     - +0.107
     - 0
   * - shift
     - ff_n40C_1v95
     - +18.309 (from an SRAM output, typical SRAM view)
     - 0
     - +0.051
     - 0

These are the slacks of the sign-off run to the picosecond. The worst setup
path at ss runs from ``u_score_chain.stage_q[8]`` to
``u_score_chain.lane_sum_q_q[15]`` through registers only.

Outline and pins
----------------

The block is a rectangle of 2,851.54 x 2,200.48 um with a core of 2,831.30
x 2,178.72 um (run B5). Front-end pins are on met3 at the middle channel of
the west macro column, controller pins on met3 at the middle channel of the
east column, ring pins on met2 north-centre, and clock, reset and test pins
on met2 south-centre. The supply pins are the met5 straps. Positions are
the centres of the pin shapes, from the final database of run B5:

.. Generated by scripts/pin_table.tcl from build/b4/11_final.odb.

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
     - Block's worst drop (run B5)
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

The sign-off run estimates 144.7 mW at tt_025C_1v80 on the bench's
``workload`` test (691.1 us, 99,981 nJ) in functional mode, from its power
folder (``power/instances.tsv``) and ``report.json``. The IR-drop runs use
the same power.

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
   * - standard cells
     - 69.6 (clock tree 13.9, flops 27.8, logic 28.0)
   * - SRAMs (typical SRAM view)
     - 75.0, of which 35.0 from their Liberty view at the workload's
       activity and 40.0 from the 5 mW for each macro that the sign-off
       limits add
   * - total
     - 144.7

Of the 104.7 mW that the cell and SRAM views give, 71.3 mW is internal,
33.2 mW switching and 0.14 mW leakage. The activity comes from a run
without cell delays, so glitch power is left out.

Clocks and budgets
------------------

* ``clk_core`` (90 MHz) and ``ring_clk`` (25 MHz) are asynchronous to each
  other. ``scan_clk`` replaces both through the block's clock muxes when
  ``test_mode`` is 1.
* Front-end ports are budgeted at 7.2 ns in and out, and controller ports at
  5.0 ns, both from the clock at the block's register nearest the mean
  clk_core arrival. Ring ports are budgeted at 16 ns against the pin, and
  test ports at 16 ns against ``scan_clk`` at the pin.

The clk_core tree reaches its sinks at these times after the clk_core pin
(``scripts/check_clocks.tcl`` with ``CLOCK_CORNER`` on the sign-off SPEF of
each corner, and the mean arrival from ``report.json``, run B5):

.. list-table::
   :header-rows: 1

   * - Corner
     - Flops (ns)
     - Spread among flops (ns)
     - SRAM clock pins (ns, typical SRAM view)
     - Insertion delay (ns)
     - Mean register arrival (ns)
   * - ss_100C_1v60
     - 2.777 to 3.298
     - 0.520
     - 2.969 to 3.417
     - 3.417
     - 2.911
   * - tt_025C_1v80
     - 1.487 to 1.817
     - 0.329
     - 1.632 to 1.863
     - 1.863
     - 1.594
   * - ff_n40C_1v95
     - 0.971 to 1.189
     - 0.218
     - 1.063 to 1.190
     - 1.190
     - 1.047

The insertion delay is set by an SRAM clock pin at every corner. The front
end's and the controller's registers that face the block must be clocked at
the block's mean register arrival at each corner for the budgets to hold.
Any difference between the two trees comes off the margins below, which are
the worst port slacks in functional mode (setup at ss, hold at ff, run B5,
``ports_<interface>.rpt``):

.. list-table::
   :header-rows: 1

   * - Interface
     - Inputs, setup / hold (ns)
     - Outputs, setup / hold (ns)
   * - front end
     - +1.703 / +0.079 (``fe_sample_valid``)
     - +0.388 / +0.549
   * - controller
     - +0.553 / +0.203
     - +3.305 / +0.513
   * - register ring
     - +13.960 / +0.146
     - +19.103 / +1.228

``scan_clk`` reaches the registers at a mean of 3.932, 2.121 and 1.365 ns at
ss, tt and ff (``report.json``), and ``ring_clk`` at 2.281, 1.226 and
0.807 ns.

Resets
------

``rst_core_n`` and ``rst_ring_n`` may change at any time. Each is sampled by
its own synchronizer, so a reset pulse must span at least two edges of its
clock to be seen. The wire from each pin to the first synchronizer stage is
bounded at 11.1 ns and has 10.272 ns (``rst_core_n``) and 10.238 ns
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
netlist (build/b4/4_stitched.chains, traced in the final database of run B5
by the floorplan check and shifted through by ``make scan-sim``) are:

.. list-table::
   :header-rows: 1

   * - Chain
     - Domain
     - Flops
     - First flop, at ``scan_in``
     - Last flop, at ``scan_out``
   * - 0
     - clk_core
     - 1,352
     - ``u_capture.read_data_q[0][29]``
     - ``u_pilot_delay.low_read_q[14]``
   * - 1
     - clk_core
     - 1,353
     - ``u_diff_detect.g_lane[1].real_low_q[10]``
     - ``u_diff_detect.g_lane[0].imag_low_q[4]``
   * - 2
     - clk_core
     - 1,353
     - ``u_diff_detect.g_lane[0].imag_low_q[8]``
     - ``u_diff_detect.g_lane[0].imag_high_q[10]``
   * - 3
     - clk_core
     - 1,353
     - ``u_diff_detect.product[21]``
     - ``u_diff_detect.product[10]``
   * - 4
     - clk_core
     - 1,353
     - ``u_core_reset_sync.meta_q``
     - ``u_diff_detect.product[11]``
   * - 5
     - clk_core
     - 1,353
     - ``u_diff_detect.product[0]``
     - ``u_diff_detect.product[5]``
   * - 6
     - clk_core
     - 1,353
     - ``u_diff_detect.product[9]``
     - ``u_score_chain.lane_sum_q_q[4]``
   * - 7
     - ring_clk
     - 429
     - ``u_ring_slave.u_node.status_cdc_q[93]``
     - ``u_ring_slave.u_node.status_cdc_q[114]``

All 9,899 flops are in the chains, and the SRAMs are outside them. A full
load takes 1,353 ``scan_clk`` cycles. In shift mode both trees run on
``scan_clk``, and ``scan_in`` and ``scan_out`` are timed against
``scan_clk`` at the pin, so the tester's edges must allow for the insertion
above. The worst slacks at the pins against the 16 ns budgets (run B5,
``shift/<corner>/ports_test.rpt``) are:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``scan_in``, setup / hold (ns)
     - ``scan_out``, setup / hold (ns)
   * - ss_100C_1v60
     - +21.683 / +0.340
     - +17.076 / +5.106
   * - tt_025C_1v80
     - +22.384 / +0.286
     - +20.172 / +2.702
   * - ff_n40C_1v95
     - +22.818 / +0.194
     - +21.410 / +1.725

Programming
-----------

After both resets the block has its reset configuration, in which
``ALARM_THRESHOLD`` is at its maximum and no alarm can be raised. Software
writes the three thresholds over the ring and then arms the engine from the
beam-hop timer. After a core reset alone the block reloads the ring's copy of
the configuration by itself, and after a ring reset alone the ring reloads
its copy from the core, so neither needs software.
