S1: scan chains stitched by placement
=====================================

Start: the globally placed database of P3. Stage reached: stitching,
repair and detailed placement (build folder of its own), then a scan shift
simulation of the netlist written from the placed database.

Cause and fix
-------------

P3 left every SCD pin open and the scan enable as one unbuffered net of
9,581 loads (228 ns of slew), which repair leaves alone because case
analysis holds it in functional mode. The stitch stage (flow/stitch.tcl)
now runs between global placement and repair. It follows each clock mux
through the clock gates to sort the flops by domain, puts the 429 ring
flops in chain 7 and splits the 9,152 core flops into seven vertical strips
of equal count, each walked as a serpentine that starts and ends near the
south test pins. It builds a buffer tree for ``scan_en`` and repeaters for
``test_mode`` and the long ``scan_in`` wires.

::

    stitch: 9152 core flops, 429 ring flops
    stitch: chain 0, 1307 flops, 25.8 mm between flops, ...
    stitch: chain 7, 429 flops, 8.7 mm between flops, ...
    stitch: scan_en drives 9583 loads through 294 buffers in 4 levels ...
    scan-sim: pass

.. list-table::
   :header-rows: 1

   * - Figure
     - P3 (no stitching)
     - S1
   * - WNS, TNS after repair (ss)
     - 0.00 ns, 0.00 ns
     - 0.00 ns, 0.00 ns
   * - WNS, TNS after detailed placement
     - -0.09 ns, -0.47 ns
     - -0.12 ns, -0.37 ns
   * - worst hold, ideal clocks
     - +0.15 ns
     - +0.17 ns
   * - scan_en slew
     - 228 ns
     - 0.93 ns
   * - repair buffers
     - 987
     - 1,016

``make scan-sim`` shifts a pseudo-random pattern of 1,436 bits into all
eight chains at once (Icarus, the kit's cell models with unit delays,
``test_mode`` and ``scan_en`` high, ``scan_clk`` running) and checks each
``scan_out`` after exactly its chain's length. ``make scan-sim-bad`` ties one
link of chain 3 low in a copy of the netlist and sees the test fail on
chain 3 alone. ``make check-scan-enable`` holds the test inputs to the
1.5 ns slew limit and fails on the unstitched database.

Not checked: hold under the shift constraints (the flow loads the
functional ones), shifting after the clock tree, capture, and the
crossings check of the sign-off command on the chains.
