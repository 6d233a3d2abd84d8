# Bluegill-ACQ

Bluegill-ACQ is the burst acquisition engine of a beam-hopping DVB-S2X
terminal demodulator. At every beam switch it finds the synchronization field
of the one BHSync dummy frame that the gateway sends, down to -10 dB SNR, and
returns the frame timing, the carrier frequency offset and the 3-bit
signalling field. It is one flat block, `acq`, on sky130hd at 90 MHz, with
eight sky130_sram_2kbyte_1rw1r_32x512_8 macros.

![acq after routing, run D2](runs/images/d2_final.png)

The picture shows the SRAM columns (blue) and the standard cells (red) of
the final database of run D2 (runs, D2).

**Status: SIGNOFF PASS** (run D2, commit b71d3ba): one `make signoff` from
a clean checkout into an empty build folder built every stage and ran
`signoff run signoff/acq.toml` in full, both modes (`func`, `shift`), all
three corners: 28 checks passed, none failed, signoff/pending empty (lock
not applicable in that checkout, which lies outside the project's tree; it
passes here). `signoff run signoff/acq.toml --release` on the same
database passed as well, 29 checks with record. Setup at ss is met by
0.442 ns and hold by 0.056 ns (shift mode, ff); no pin is over the slew or
capacitance limit; antennas, routing, DRC, LVS, IR drop, clocks, crossings,
function, coverage, mutants, equivalence and the register comparison with
the RTL pass, and the die meets its goal of 6,275,000 um2. The project's
own checks in the same run passed: insertion delay (3.127 ns, target 3.2
met), skew among flops (0.420 ns, within the limit of 0.6 but not at the
target of 0.3), the 14 SRAM clock pins inside the flops' window with no
scheduled offset, hold buffers, floorplan and scan chains, scan shift
through all eight chains of the final netlist, the four-state reset run,
and the views with the hand-off constraints compared at every corner. The
whole run took 2 h 27 min.

**Release 1.2 is not signed off yet.** It adds spare cells to the base
layers and timing models checked against flat timing (below). Its first
clean run, D3 (commit 964056a), ended at SIGNOFF FAIL on two faults of the
ECO's routing, both since fixed. D3c, D3's databases continued through the
fix from commit 23a5dfc, passed sign-off with the lock check (29 checks,
and 30 with `--release`) but is not a clean run, and its spares missed their reach on 17 buffers
added after the spare stage. The flow now places the spares over the rows,
and no run has taken it to a final database yet (runs, D3).

Spare cells: 134 groups of 15 cells, 2,010 cells and 18,275 um2 in the
current flow (2.74% of the logic cells' area, on run D3's placement); run
D3c carries the first plan's 119 groups, 1,785 cells and 16,229 um2. They
are not counted in the size row below.

What closed timing and the clock: the score chain's one slot-timing
register, which started every one of B5's ten worst paths, became one copy
for each macro, and the detailed route met setup (+0.146 ns) before any ECO
round, so the ECO only repaired slew, capacitance and hold in one round for
each mode (runs, K1, D1 and D2). The ECO routes every changed net of 100 um or
more on met3 and met4 (runs, B5). The SRAM clock regions and leaves are
sized into a band ahead of the flops' target, and clk_core drives its clock
mux directly, which took 0.21 ns off the insertion delay (runs, M1 to M5).

## Release 1.2 (open)

Release 1.2 adds spare cells for metal-only ECOs and checks the timing
models as the chip level will use them. Each spare group holds two
inverters, two NAND2 and two NOR2, an AND2, OR2, MUX2, XOR2, XNOR2, a buf_4,
a scan flop with reset and one without, at the logic's most used drives,
tied by its own conb_1 and open at its outputs (Floorplan of acq, Spare
cells). The models take their setup and hold checks from sessions whose
libraries carry the block's cell derates and give the reset pins no arc;
`make views` times each as a Liberty cell under the hand-off constraints
and compares every port with flat timing (Integration notes, Views).

Run D3c passed sign-off with every own check but the spare reach: setup
+0.329 ns (ss), hold +0.041 ns (ff), insertion 3.108 ns, skew among flops
0.397 ns, the 14 SRAM clock pins inside the flops' window, clock slew
142.2 ps, and the model check within 0.040 ns (runs, D3). What is open at
release 1.2:

* A clean `make signoff` of the current flow (spares over the rows, the
  output-buffer stage), with `--record` and `--release`, and tag v1.2 on
  its commit. Until then the spare reach stands in signoff/pending under
  `check-floorplan`, with D3c's figure.
* Setup at sign-off is 0.11 ns below D2's, on a multiplier path of the
  difference detector that D2 did not have among its worst; the detailed
  route before the ECO was 0.07 ns better than D2's, so the loss came in
  the ECO's repair and routes, and it was not traced to the spares.
* The items open at release 1.1 below.

## Release 1.1

Release 1.1 is the tag v1.1. Its flow stage files are those of commit
b71d3ba, which built run D2 from a clean checkout into an empty folder, and
the hand-off set is what `make signoff`, `make views` and `make reports`
build (below). In that checkout `make views` passed all its checks, the
hand-off constraints gave the committed slacks at ss, tt and ff in both
modes, and `make reports` wrote every report (Integration notes gives D2's
figures from them). Release 1.0 (tag v1.0, run D1) had 9 SRAM clock pins
before the flops' window. What is open at release 1.1:

* Skew among flops 0.420 ns at ss (target 0.3, limit 0.6): the flop
  regions are balanced within 0.25 ns of the latest, and the leaves of a
  region spread by up to 0.19 ns more. Balancing by each region's earliest
  leaf (runs, M6 and M7) gave 0.345 ns at the tree's estimate, about
  0.39 ns at sign-off, since the early regions stopped one cell size short,
  and was not taken.
* Mutant survivors 6, 18, 95, 106 and 107 of D2's draw, and 111 of an
  earlier draw (Verification, Surviving mutants); 18 and 111 are not
  equivalent.
* The SRAM figures rest on the macro's typical-only view.

**RTL freeze.** The RTL is frozen at commit 5d1f74b. From there on an RTL
change needs a reason from a report, a review or a failing test, named in
its commit. Two changes have been made since. First, `acq_corr_engine`
keeps each pair and octet register in a generate block of its own, because
synthesis had gathered each unpacked array of registers into two wide
registers under shifted names, and the register comparison with the RTL in
run F1 (the sign-off command's rtl check) found 160 registers differing and
72 without a partner. Second, `acq_score_chain` gives each of its four
macros and lanes its own copy of the slot-timing register `stage_q`, which
synthesis keeps (flow/synth_keep.tcl), because in run B5 the one shared
`stage_q[8]` started every one of the ten worst setup paths: it reached the
lane sums of all four macros along the east column through a serial chain
of buf_16 and buf_12, arriving at 13.3 ns at ss. Neither change alters the
behaviour at the ports. The floorplan is a die of 2,851.54 x 2,200.48 um (6.27 mm2) and a core of
2,831.30 x 2,178.72 um (6.17 mm2), a rectangle of 1.30:1 (run B1). The
synthesis change above moved it by 3.2 x 2.7 um from F1's, since the die
then followed the synthesized area. The outline is now frozen in the flow
settings, and gives B1's floorplan and scan chains unchanged.

## Targets

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| sample rate | at least 18 Msps | 18.0 Msps | bench `workload`, D2, b71d3ba |
| alarm latency | at most 20 cycles | 14 cycles | bench, D2, b71d3ba |
| report latency | at most 3,000 cycles | 2,249 cycles (2,201 to 2,250 over the runs) | bench, D2, b71d3ba |
| size | about 36,000 instances planned; sign-off bar at most 1.5 times 72,000 (108,000) synthesized cells | 75,509 cells at synthesis, 73,685 without buffers and ties. The planned size was corrected from the first synthesis (runs, Engine count), with nothing padded or cut | D2, b71d3ba |
| die area | goal of the frozen outline, at most 6,275,000 um2 | 6,274,757 um2 (2,851.54 x 2,200.48 um) | D2, b71d3ba |
| setup at ss, 1.60 V, 100 C, 5% OCV | slack >= 0 | +0.442 ns (functional mode; +0.146 ns on the detailed route before the ECO) | D2, b71d3ba |
| hold at ss, tt and ff | slack >= 0 | +0.275, +0.138, +0.056 ns, worst of both modes | D2, b71d3ba |
| clk_core insertion delay | at most 3.5 ns (target 3.2) | 3.127 ns, a flop; SRAM clock pins 2.788 to 2.955 ns; sign-off parasitics at ss; target met | D2, b71d3ba |
| skew | at most 0.6 ns (target 0.3) | 0.420 ns: the spread of clk_core's arrivals over its flops in functional mode at ss (own check); target unmet. The sign-off command's clock_skew_ns, 0.779 ns, is its own figure, which its help does not define; it is neither this spread nor the spread over all clk_core sinks | D2, b71d3ba |
| SRAM clock pins and scheduled offsets | inside the flops' window, or listed with reason and target and met within 0.15 ns | all 14 inside the flops' 2.707 to 3.127 ns, none scheduled (offset table empty) | D2, b71d3ba |
| hold buffers | at most 8% of cell area | 0.23% | D2, b71d3ba |
| static IR drop | at most 3% per rail | 0.050% (0.895 mV) on VDD, 0.048% (0.868 mV) on VSS, fed over the met5 pins, 145.0 mW on the workload, an estimate | D2, b71d3ba |
| router violations | none | 0 | D2, b71d3ba |
| LVS | clean | passed (SRAMs as black boxes) | D2, b71d3ba |
| DRC | clean | passed (SRAM insides and density not checked) | D2, b71d3ba |
| antennas | clean | 0 nets | D2, b71d3ba |
| slew and capacitance | within the limits | 0 pins over either limit at any corner in either mode (worst slew 0.872 ns against 1.5, an SRAM address pin at ss) | D2, b71d3ba |
| coverage | 90% of lines and branches | 98.3% of lines, 98.2% of branches | D2, b71d3ba |
| mutants | 26 of 30, 14 of 20 in control | passed (28 of 30, 17 of 20); survivors 6, 18, 95, 106, 107 (Verification, Surviving mutants) | D2, b71d3ba |

Figures that involve the SRAMs rest on their typical-only timing view and
are estimates.

## Tools

The project needs the installed sign-off command `signoff`, which is the
project's sign-off (only its SIGNOFF PASS signs the design off), and OpenROAD with OpenROAD-flow-scripts ($FLOW_HOME),
Yosys, Verilator, Icarus Verilog, KLayout and jq. Magic and Netgen serve the
layout checks of `signoff`.

## Test

    make ci

This runs `signoff run signoff/acq.toml --only lock,design,bench,coverage,mutants`,
then synthesis, floorplan, power grid, scan replacement, global placement
and scan stitching, then `signoff run signoff/acq.toml --early` on that
database, and the floorplan and scan check with its bad input. Cells inside
macro halos are judged only on a legalized database, so CI leaves them to
`make check-floorplan` after `make place`. `.ci/run` calls it.

## Layout of the repository

| Path | Content |
|---|---|
| rtl/ | SystemVerilog of `acq`, one module per file |
| tb/ | testbench, bit-exact reference model, SRAM model |
| constraints/ | `acq_func.sdc` (functional), `acq_shift.sdc` (scan shift) |
| flow/ | ORFS synthesis settings and the stage scripts |
| scripts/ | floorplan and clock checks, layout picture, twiddle table generator |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface, floorplan, integration notes, verification, design review |
| runs/ | run table and records |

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
| `make early` | constraints and taps on the stitched database |
| `make check-floorplan` | the floorplan and scan targets, and the spare cells' amount, reach, contents and places |
| `make check-clocks` | insertion delay, skew, SRAM clock pins against the flops' window, the offset table and hold buffers (`CLOCK_STAGE`, `CLOCK_SPEF`); writes build/acq/clock_offsets.csv |
| `make scan-sim`, `make check-scan-enable` | shift through every chain, slew of the test inputs |
| `make reset-sim` | four-state netlist run, no output unknown after reset (`NETLIST`) |

Each stage saves its database and reruns only when the content of its inputs
changes. `check-floorplan-bad`, `check-spares-bad`, `check-clocks-bad`, `check-clocks-offsets-bad`,
`check-scan-enable-bad`, `scan-sim-bad`, `reset-sim-bad`, `views-bad`,
`views-sdc-bad`, `views-model-bad` and `reports-bad` run the project's own checks on a bad
input, which each must reject. `make signoff` takes hours and runs
outside CI.

## Hand-off set

`make signoff` builds every stage, signs the block off and then runs
`make views`, which fills build/acq/views from committed files and checks
the set. `make reports` adds the timing reports. Nothing in the set is
committed.

| File | Content |
|---|---|
| acq.gds | final layout, SRAMs included |
| acq.lef | abstract: outline, pins, obstructions, met5 supply pins |
| acq.v | netlist with supplies |
| acq_CORNER.lib, acq_shift_CORNER.lib | timing models of the functional and the shift mode at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, each written in sessions of its own corner from the SPEF below: delay arcs nominal, setup and hold checks with the block's cell derates; `make views` times each as a Liberty cell and compares every port with flat timing |
| acq_CORNER.spef | the sign-off run's extraction of each corner |
| acq_func_CORNER.sdc, acq_shift_CORNER.sdc | constraints of both modes with the mean clock arrival resolved for each corner, which read in a plain OpenROAD or OpenSTA session; `make views` shows that they time the database as the committed constraints do |
| acq_clock_offsets.csv | offset table (pin, reason, target, achieved) as the clock check wrote it at ss |
| acq_spares.csv | spare inventory from the final database: group, group centre, instance, cell, location, orientation |

The reports folder holds the worst setup and hold paths, the port paths of
each interface and a summary for each mode and corner, the clk_core
insertion delay at each corner, and the outline and pin table. The static
IR-drop reports of VDD and VSS are those of the sign-off run
(build/signoff/acq/ir). The integration notes give the figures that the chip
level needs.
