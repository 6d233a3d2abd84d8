Integration notes
=================

These notes are for the owner of the chip level that instantiates ``acq``.
The ports, records and registers are in "Interface of the acquisition
engine", and the floorplan in "Floorplan of acq".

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
   * - ``acq_ss_100C_1v60.spef``, ``acq_tt_025C_1v80.spef``,
       ``acq_ff_n40C_1v95.spef``
     - parasitics with the kit's maximum, nominal and minimum RC rules
   * - ``acq_func.sdc``, ``acq_shift.sdc``
     - the constraints of both modes, as the block is signed off with them

Each timing model is written in a session that holds only its own corner,
because with several corners loaded the fast model took the slow corner's
clock-to-output. The models come from a copy of the functional constraints
without ``set_driving_cell``, since the driving cell of the clock port would
otherwise be counted into every arc. The models carry no scan timing. The
SRAM has a typical view only, so every model's paths through it are
estimates. ``make views-bad`` checks that the view check rejects a set with
the slow and fast models swapped.

Placement and supply
--------------------

* The block is a rectangle of 2,848.32 x 2,197.76 um (run P3), with its pins
  on met2 and met3: front-end pins at the middle channel of the west column,
  controller pins at the middle channel of the east column, ring pins
  north-centre, and clock, reset and test pins south-centre.
* Signals use met1 to met4 only. met5 is free for the chip grid, and the
  block's met5 straps (1.6 um wide at a 27.2 um pitch) are its VDD and VSS
  pins. The chip grid must join them at that pitch.
* The static IR-drop limit of 3% per rail is shared between the chip grid
  and the block. The block's share is not yet measured.

Clocks and budgets
------------------

* ``clk_core`` (90 MHz) and ``ring_clk`` (25 MHz) are asynchronous to each
  other. ``scan_clk`` replaces both through the block's clock muxes when
  ``test_mode`` is 1.
* Front-end ports are budgeted at 7.2 ns in and out, and controller ports at
  5.0 ns, both from the mean clock arrival at the block's registers. The
  front end's and the block's clock trees must be balanced to the same
  insertion delay for these budgets to hold.
* Ring ports are budgeted at 16 ns against the pin, and test ports at 16 ns
  against ``scan_clk`` at the pin.
* The block's clk_core tree reaches its flops at 2.76 to 3.29 ns at ss (a
  spread of 0.53 ns), and its SRAM clock pins at 2.96 to 3.43 ns (run B1,
  sign-off parasitics). In shift mode ``scan_in`` is timed
  against ``scan_clk`` at the pin, so the tester edge that moves it must
  allow for that insertion delay.
* ``rst_core_n`` and ``rst_ring_n`` may change at any time. Each is sampled
  by its own synchronizer, so a reset pulse must span at least two edges of
  its clock to be seen.

Modes
-----

* Functional mode needs ``test_mode`` = 0 and ``scan_en`` = 0.
  ``scan_clk`` and ``scan_in`` should be held low, and ``scan_out`` is low.
* Scan shift needs ``test_mode`` = 1 and ``scan_en`` = 1, with ``scan_clk``
  running. The tester must hold the functional inputs still (front-end
  and controller inputs, ring data and frame at 0, ``ctl_report_ready`` at
  1) and both reset pins released while it shifts. The shift-mode
  constraints set them so, because scan_en deselects every D pin that they
  reach. Both internal resets are then held released. Chain k runs from
  ``scan_in[k]`` to ``scan_out[k]``. Chain 7 holds the 429 flops of the ring
  domain and chains 0 to 6 hold 1,307 or 1,308 core flops each (run S1).

Programming
-----------

After both resets the block has its reset configuration, in which
``ALARM_THRESHOLD`` is at its maximum and no alarm can be raised. Software
writes the three thresholds over the ring and then arms the engine from the
beam-hop timer. After a core reset alone the block reloads the ring's copy of
the configuration by itself, and after a ring reset alone the ring reloads
its copy from the core, so neither needs software.
