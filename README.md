# Bluegill-ACQ

Bluegill-ACQ is the burst acquisition engine of a beam-hopping DVB-S2X
terminal demodulator. At every beam switch it finds the synchronization field
of the one BHSync dummy frame that the gateway sends, down to -10 dB SNR, and
returns the frame timing, the carrier frequency offset and the 3-bit
signalling field. It is one flat block, `acq`, on sky130hd at 90 MHz, with
eight sky130_sram_2kbyte_1rw1r_32x512_8 macros.

![acq after routing, run D8](runs/images/d8_final.png)

The picture shows the SRAM columns (blue), the standard cells (red) and the
134 spare-cell groups (green) of the final database of run D8.

**Status: SIGNOFF PASS, release 2.0** (commit e6fcb0e, run D8, built
from commit 29cd213). One `make signoff SIGNOFF_ARGS=--record` from a clean
checkout beside the project's own, into an empty build folder, gave SIGNOFF
PASS for `acq` (29 checks, the lock check on the locked bench and limits
among them), both modes (`func`, `shift`), all three corners, with every
own check passing, and `--release` passed on its database. Release 2.0 is a
full-layer revision of release 1.3:

* The late change to `IGNORED_ALARMS` (a score during a search counts only
  while the engine is armed; Interface, Arming and reports) is in the RTL,
  as release 1.3 had it in metal.
* 24 new clock gates, 26 with the search and decoder gates: one at each of
  the 14 used SRAM clock pins, enabled by that port's select, and ten on
  register banks that load on fewer than half of the workload's cycles, the
  898-flop sample window first
  (Specification, Clock gates; Power). Each gate replaces a cell of the
  clock tree, and every clk_core flop and SRAM clock pin lies five cells
  below the clock pin.
* The workload's power fell from 145.0 mW (release 1.3, run D6) to
  125.7 mW, against the goal of at most 132 mW. 11.9 mW of the saving is
  the SRAM view's, which charges every clock edge alike, so on silicon it
  is smaller (Power, The SRAM view).

Main is the revision in progress toward release 3.0, which adds a 100 MHz
speed grade (configuration `acq_100`, 10.0 ns, 20 Msps) signed off on the
same database as the 90 MHz grade (`acq`). Done so far: the second
configuration with its locked limits, constraints that take each grade's
figures from the mode's variables, a flow timed at 100 MHz, three RTL
changes at the causes of the failing classes (report queue output stage,
score-chain source selects, frequency-search store enables), and a clock
tree that reads 2.967 ns of insertion and 0.359 ns of skew at the tree
(trials U1 and R1 to R4, runs). The locked testbench passes at both periods.
Open: the measurement of release 2.0's final database at 100 MHz, the full
run, both sign-offs and the release. The targets table below is release
2.0's.

Release 1.3 (commit eef3a62, run D6) stays buildable from its commit
("Releases", Rebuilding a release).

Spare cells: 134 groups of 15 cells, 2,010 cells and 18,275 um2 (2.70% of
the logic cells' area), every logic cell within 140.9 um of a group. They
are not counted in the size row below.

Each release, with its commit, defining run, changes and open items, is
described in "Releases".

## Targets

Release 2.0, run D8 (commit 29cd213). Release 1.3's figure follows where
it differs.

| Target | Limit | Measured | Run |
|---|---|---|---|
| power on the workload | at most 132 mW (goal) | 125.7 mW at tt (SRAM 63.1 with the 40 mW that the limits add, clock tree 12.7, flops 23.1, logic 26.9); release 1.3: 145.0 mW. Estimate at the tree 124.1 mW | D8 |
| sample rate | at least 18 Msps | 18.0 Msps | bench `workload`, D8 |
| alarm latency | at most 20 cycles | 14 cycles | bench, D8 |
| report latency | at most 3,000 cycles | 2,249 cycles (2,201 to 2,250 over the runs) | bench, D8 |
| size | about 36,000 instances planned; sign-off bar at most 1.5 times 72,000 (108,000) synthesized cells | 75,252 cells at synthesis, 73,473 without buffers and ties. The planned size was corrected from the first synthesis (runs, Engine count), with nothing padded or cut | D8 |
| die area | goal of the frozen outline, at most 6,275,000 um2 | 6,274,757 um2 (2,851.54 x 2,200.48 um), unchanged | D8 |
| setup at ss, 1.60 V, 100 C, 5% OCV | slack >= 0 | +0.218 ns (functional mode); release 1.3: +0.350 ns | D8 |
| hold at ss, tt and ff | slack >= 0 | +0.143, +0.121, +0.054 ns, worst of both modes | D8 |
| clk_core insertion delay | at most 3.5 ns (target 3.2) | 3.389 ns, a flop; sign-off parasitics at ss; target unmet (release 1.3: 3.132 ns) | D8 |
| skew | at most 0.6 ns (target 0.3) | 0.543 ns: the spread of clk_core's arrivals over its flops, the gated banks among them, in functional mode at ss (own check); target unmet (release 1.3: 0.448 ns). The sign-off command's clock_skew_ns, 1.085 ns, is its own figure, which its help does not define | D8 |
| SRAM clock pins and scheduled offsets | inside the flops' window, or listed with reason and target and met within 0.15 ns | all 14 at 2.905 to 3.162 ns, inside the flops' 2.846 to 3.389 ns, none scheduled (offset table empty) | D8 |
| clock slew | at most 150 ps at tt at the registers' clock pins | 146.7 ps (sign-off), 147 ps (own check, SRAM pins included) | D8 |
| hold buffers | at most 8% of cell area | 0.26% | D8 |
| static IR drop | at most 3% per rail | 0.044% (0.800 mV) on VDD, 0.043% (0.776 mV) on VSS, fed over the met5 pins, at 125.7 mW, an estimate | D8 |
| router violations | none | 0 | D8 |
| LVS | clean | passed (SRAMs as black boxes) | D8 |
| DRC | clean | passed (SRAM insides and density not checked) | D8 |
| antennas | clean | 0 nets | D8 |
| slew and capacitance | within the limits | 0 pins over either limit at any corner in either mode (worst slew 1.004 ns against 1.5, an SRAM address pin at ss) | D8 |
| coverage | 90% of lines and branches | 98.3% of lines, 98.1% of branches | D8 |
| mutants | 26 of 30, 14 of 20 in control | passed (28 of 30, 16 of 20); survivors 7, 19, 103, 104, 109, 111, of which 111 is new and not analysed (Verification, Surviving mutants) | D8 |

Figures that involve the SRAMs rest on their typical-only timing and power
view and are estimates.

## Tools

The project needs the installed sign-off command `signoff`, which is the
project's sign-off (only its SIGNOFF PASS signs the design off), and
OpenROAD with OpenROAD-flow-scripts ($FLOW_HOME), Yosys, Verilator, Icarus
Verilog, KLayout, jq and Python 3 with NumPy. Magic and Netgen serve the layout checks of
`signoff`.

## Test

    make ci

This runs the code check with its bad input (`make code-check`,
`code-check-bad`), `signoff run signoff/acq.toml --only lock,design,bench,coverage,mutants` and `signoff run signoff/acq_100.toml --only lock,design,bench`,
then synthesis, floorplan, power grid, scan replacement, global placement
and scan stitching, then `signoff run --early` of both configurations on that
database, and the floorplan and scan check with its bad input. Cells inside
macro halos are judged only on a legalized database, so CI leaves them to
`make check-floorplan` after `make place`. `.ci/run` calls it.

## Layout of the repository

| Path | Content |
|---|---|
| rtl/ | SystemVerilog of `acq`, one module per file |
| tb/ | testbench, bit-exact reference model, SRAM model (locked), pending list |
| constraints/ | `acq_func.sdc` (functional), `acq_shift.sdc` (scan shift) |
| flow/ | ORFS synthesis settings and the stage scripts |
| scripts/ | floorplan and clock checks, views and model checks, layout picture, run comparison (clock arrivals, path detail, SPEF nets), twiddle table generator |
| signoff/ | sign-off configuration (`acq.toml`) and the locked limits |
| doc/ | specification, interface, floorplan, integration notes, verification, design review, the power note, and releases.rst with each release's commit and defining run |
| runs/ | run table and records |
| eco/ | release 1.3's metal-only change (RTL and bench patches, stage script, checks and its configuration) as it is at commit eef3a62, where it runs; main's build and CI do not use it |

## Make targets

| Target | Result |
|---|---|
| `make synth` | build/acq/1_synth.v |
| `make floorplan`, `pdn`, `scan` | build/acq/1_floorplan.odb, 2_pdn.odb, 3_scan.odb |
| `make global`, `stitch`, `repair`, `place` | build/acq/4_global.odb, 4_stitched.odb, 5_repair.odb, 6_placed.odb |
| `make spares` | 6_spares.odb: the spare groups, legalized into the gaps and fixed |
| `make cts`, `hold` | 7_cts.odb (clock trees, repair), 7_hold.odb (hold repair in shift mode) |
| `make groute`, `droute` | 8_groute.odb (with repair and antennas), 9_droute.odb |
| `make eco` | 10_eco.odb, 10_eco_shift.odb: repair on extracted wires, functional then shift mode; each puts the changed nets of 100 um or more on met3 and met4, routes until the router leaves no violation, repairs antennas and extracts again. 10_eco_outputs.odb: a buffer at each SRAM output above 75% of its capacitance limit, and the clock trunk routed again from new guides |
| `make final`, `gds` | 11_final.odb and .def (fill), 11_final.gds (KLayout) |
| `make views` | the hand-off set in build/acq/views (below), after `make signoff` |
| `make reports` | timing reports of both modes at each corner, clk_core insertion at each corner, outline and pin table, in build/acq/reports |
| `make signoff` | every stage, the whole sign-off run and the project's own checks below |
| `make bench`, `make mutants` | the function checks of `signoff` |
| `make early` | constraints and taps of both grades on the stitched database |
| `make timing-classes` | failing setup endpoints of one grade (CLASSES_GRADE, default the flow's grade) by unit and by start and end kind, on a database (CLASSES_STAGE) |
| `make views GRADE=acq_100`, `reports GRADE=acq_100` | the hand-off constraints, their checks and the reports of one grade; `GRADE=acq` (the default) is the 90 MHz grade |
| `make check-floorplan` | the floorplan and scan targets, and the spare cells' amount, reach, contents and places |
| `make check-clocks` | insertion delay, skew, SRAM clock pins against the flops' window, equal depth of every clk_core sink through the clock gates, clock slew (judged at tt), the offset table and hold buffers (`CLOCK_STAGE`, `CLOCK_SPEF`, `CLOCK_CORNER`); writes build/acq/clock_offsets.csv and the gate table clock_gates_CORNER.csv |
| `make scan-sim`, `make check-scan-enable` | shift through every chain, slew of the test inputs |
| `make reset-sim` | four-state netlist run, no output unknown after reset (`NETLIST`) |
| `make power-table` | the sign-off's power per instance grouped by class (SRAM, clock tree, flops, logic) and by unit, build/acq/power/power_by_unit.csv |
| `make bank-duty` | zero-delay workload run of the synthesized netlist, and the select duty of every SRAM port and the load duty of every register bank, build/acq/power/bank_duty.csv |
| `make check-sram-slew` | the slew at every SRAM address and mask pin of the final database on the sign-off parasitics of each corner, at most 0.5 ns |
| `make code-check` | the noise-free score and search of the specification's codes at every sample and mark away from a field's end, for every field value |
| `make threshold-study` | locks of 600 fields at each of five SNRs, armed 200 samples early, at the thresholds and input level of "Integration notes", Programming |
| `make power-cts` | power estimate of the clock-tree database on the workload, with no clock defined and every pin's activity from a workload run of that database's netlist (`CTS_POWER_DB`) |

Each stage saves its database and reruns only when the content of its inputs
changes. `check-floorplan-bad`, `check-spares-bad`, `check-clocks-bad`, `check-clocks-offsets-bad`, `check-clocks-stage-bad`, `power-table-bad`, `bank-duty-bad`, `power-cts-bad`, `layout-picture-bad`,
`check-scan-enable-bad`, `scan-sim-bad`, `reset-sim-bad`, `views-bad`,
`views-sdc-bad`, `views-sdc-env-bad`, `views-model-bad`, `reports-bad`, `check-sram-slew-bad` and `code-check-bad` run the project's own checks on a bad
input, which each must reject. `FLOW_GRADE` (default `acq`) is the grade at
which every stage is timed. `make signoff` takes hours and runs
outside CI.

## Hand-off set

`make signoff` builds every stage, signs the block off and then runs
`make views`, which fills build/acq/views from committed files and checks
the set. `make reports` adds the timing reports in build/acq/reports.
Nothing in the set is committed. The files of the set and the reports, with
the figures that the chip level needs, are described in "Integration
notes", sections "Views" and "Timing reports".
