Engine count
============

The first synthesis of the full RTL decides ``ENGINES``. The
same RTL was synthesized with four and with five engines, through the flow's
synthesis step (ORFS, Yosys with the slow-corner library, flat), and the
cells of the netlist were counted: every instance, the eight SRAMs included, before scan, taps,
fill, decap, clock tree and repair.

.. list-table::
   :header-rows: 1

   * - Mapping
     - ``ENGINES = 4``
     - ``ENGINES = 5``
   * - ABC delay script (``ABC_AREA = 1``)
     - 75,054
     - 78,807
   * - ABC speed script (``ABC_AREA = 0``)
     - 51,611
     - 54,016

Neither count comes near the planned 36,000 instances. Four engines come
nearer with either mapping, so ``ENGINES`` stays at 4 and the block accepts
one sample every fifth cycle (18 Msps).

The planned count assumed about 27,000 cells before scan and repair. The
difference lies mostly in the search and the decoder, which keep the 99 block
correlations of the three hypotheses at full precision in flops (2,574 flops)
and carry several 13 x 10 and 14 x 12 multipliers, and in the detector's
four 8 x 8 complex multipliers. Nothing was added or removed to move the
count. The locked ceiling of 72,000 cells stands for the synthesized
netlist, and sign-off allows 1.5 times it, 108,000 cells. The flow first
took the speed script for its smaller count, and went back to the delay
script when the speed script's adders missed timing by 1.70 ns after
placement (runs P2 and P3). The two differ by only 5% in cell area
(527,000 um2 against 554,000 um2), so the core is the same.

What was run: ``make synth`` for the delay script, and the same ORFS
synthesis with ``ABC_AREA=0`` and ``VERILOG_TOP_PARAMS="ENGINES 5"`` for the
others. The lines below are from the statistics of each run.

::

    ENGINES=4, ABC_AREA=1:     75054 2.83E+06 cells
    ENGINES=5, ABC_AREA=1:     78807 2.87E+06 cells
    ENGINES=4, ABC_AREA=0:     51611  2.8E+06 cells
    ENGINES=5, ABC_AREA=0:     54016 2.82E+06 cells
