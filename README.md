# Bluegill-ACQ

Bluegill-ACQ is the burst acquisition engine of a beam-hopping DVB-S2X
terminal demodulator. At every beam switch it finds the synchronization field
of the one BHSync dummy frame that the gateway sends, down to -10 dB SNR, and
returns the frame timing, the carrier frequency offset and the 3-bit
signalling field. It is one flat block, `acq`, on sky130hd at 90 MHz, with
eight sky130_sram_2kbyte_1rw1r_32x512_8 macros.

![acq after routing, run D5](runs/images/d5_final.png)

The picture shows the SRAM columns (blue), the standard cells (red) and the
134 spare-cell groups (green) of the final database of run D5 (runs, D4
and D5).

**Status: SIGNOFF PASS** (run D5, commit f29e074, release 1.2): one `make
signoff` from a clean checkout beside the project's own, into an empty
build folder, built every stage and ran `signoff run signoff/acq.toml
--record` in full, both modes (`func`, `shift`), all three corners: 29
checks passed, the lock check among them, none failed, signoff/pending
empty. `signoff run signoff/acq.toml --release` on the same database passed
as well, 30 checks with the record. Setup at ss is met by 0.350 ns and hold
by 0.054 ns (ff, both modes); no pin is over the slew or capacitance limit;
antennas, routing, DRC, LVS, IR drop, clocks, crossings, function,
coverage, mutants, equivalence and the register comparison with the RTL
pass, and the die meets its goal of 6,275,000 um2. The project's own checks
in the same run passed: insertion delay (3.132 ns, target 3.2 met), skew
among flops (0.448 ns, within the limit of 0.6 but not at the target of
0.3), the 14 SRAM clock pins inside the flops' window with no scheduled
offset, hold buffers, floorplan, scan chains and spare cells, scan shift
through all eight chains of the final netlist, the four-state reset run,
and the views with the hand-off constraints and the timing models compared
with flat timing at every corner. The whole run took 2 h 20 min. Run D4,
the same commit on the machine before, gave the same figures to the last
digit; its build folder was lost with that machine.

Spare cells: 134 groups of 15 cells, 2,010 cells and 18,275 um2 (2.64% of
the logic cells' area in run D5), every logic cell within 140.9 um of a
group. They are not counted in the size row below.

What closed timing and the clock: the score chain's one slot-timing
register, which started every one of B5's ten worst paths, became one copy
for each macro, and the detailed route met setup before any ECO round, so
the ECO only repaired slew, capacitance and hold in one round for each mode
(runs, K1, D1, D2 and D5). The ECO routes every changed net of 100 um or
more on met3 and met4 (runs, B5). The SRAM clock regions and leaves are
sized into a band ahead of the flops' target, and clk_core drives its clock
mux directly, which took 0.21 ns off the insertion delay (runs, M1 to M5).
After the ECO, a stage buffers each SRAM output near its capacitance limit
and routes the clock trunk again from new guides (runs, D3).

## Release 1.2

Release 1.2 is the tag v1.2. Its RTL, constraints, flow and stage scripts
are those of commit f29e074, which built runs D4 and D5 from a clean
checkout into an empty folder; the tagged commit adds their record and the
scripts that compare runs. It adds spare cells for metal-only ECOs and
checks the timing models as the chip level will use them. Each spare group
holds two inverters, two NAND2 and two NOR2, an AND2, OR2, MUX2, XOR2,
XNOR2, a buf_4, a scan flop with reset and one without, at the logic's most
used drives, tied by its own conb_1 and open at its outputs; the spare
flops are on no scan chain (Floorplan of acq, Spare cells; Integration
notes). The models take their setup and hold checks from sessions whose
libraries carry the block's cell derates and give the reset pins no arc;
`make views` times each as a Liberty cell under the hand-off constraints
and compares every port with flat timing, within a tolerance of 0.040 ns
(worst difference +0.030 ns in run D5, shift mode at ss,
`ring_out_data[4]`), and `make views-model-bad` shows it rejecting the fast
model read as the slow one (Integration notes, Views).

Against release 1.1 (run D2), D5 keeps the SRAM clock pins inside the
flops' window (2.782 to 2.955 ns against the flops' 2.684 to 3.132 ns) and
its clock slew (142.8 against 143.4 ps), and comes out lower elsewhere:
setup +0.350 against +0.442 ns, hold at ff +0.054 against +0.056 ns,
insertion 3.132 against 3.127 ns, skew among flops 0.448 against 0.420 ns,
clk_core port skew 0.146 against 0.137 ns. Control run N1, the same flow
on D5's placement without the spare stage, gave D2's figures exactly, so
the spares are the cause. They move no cell, but the routes go round their
pins and tie nets, which adds a few femtofarads to many nets and moves the
ends of the flops' clock window by 20 to 35 ps (runs, D4 and D5).

What is open at release 1.2:

* Skew among flops 0.448 ns at ss (target 0.3, limit 0.6), 0.028 ns more
  than D2's through the spares' effect on routing.
* Setup +0.350 ns, 0.09 ns below D2's for the same reason. A fix wired to
  a spare 150 um away costs up to about 0.35 ns at ss (Floorplan of acq,
  Spare cells), so on the worst path it only just fits.
* Hold at ff +0.054 ns, set by the ECO's hold margin of 0.05 ns. The
  input `fe_sample_valid` keeps +0.087 ns of hold at its port at ff
  (Integration notes, Clocks and budgets).
* The ECO's own retry still routes the clock trunk from the guides that
  miss its pin buffer; the output-buffer stage routes it again from new
  guides (Design review, RL-4).
* Mutant survivors 6, 18, 95, 106 and 107, and 111 of an earlier draw, of
  which 18 and 111 are not equivalent (Verification, Surviving mutants).
* The SRAM figures rest on the macro's typical-only view.

## Release 1.1

Release 1.1 is the tag v1.1. Its flow stage files are those of commit
b71d3ba, which built run D2 from a clean checkout into an empty folder, and
the hand-off set is what `make signoff`, `make views` and `make reports`
build (below). In that checkout `make views` passed all its checks, the
hand-off constraints gave the committed slacks at ss, tt and ff in both
modes, and `make reports` wrote every report (the integration notes at
that tag give D2's figures from them). Release 1.0 (tag v1.0, run D1) had 9 SRAM clock pins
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
| sample rate | at least 18 Msps | 18.0 Msps | bench `workload`, D5, f29e074 |
| alarm latency | at most 20 cycles | 14 cycles | bench, D5, f29e074 |
| report latency | at most 3,000 cycles | 2,249 cycles (2,201 to 2,250 over the runs) | bench, D5, f29e074 |
| size | about 36,000 instances planned; sign-off bar at most 1.5 times 72,000 (108,000) synthesized cells | 75,509 cells at synthesis, 73,685 without buffers and ties. The planned size was corrected from the first synthesis (runs, Engine count), with nothing padded or cut | D5, f29e074 |
| die area | goal of the frozen outline, at most 6,275,000 um2 | 6,274,757 um2 (2,851.54 x 2,200.48 um) | D5, f29e074 |
| setup at ss, 1.60 V, 100 C, 5% OCV | slack >= 0 | +0.350 ns (functional mode; +0.270 ns on the detailed route before the ECO) | D5, f29e074 |
| hold at ss, tt and ff | slack >= 0 | +0.224, +0.135, +0.054 ns, worst of both modes | D5, f29e074 |
| clk_core insertion delay | at most 3.5 ns (target 3.2) | 3.132 ns, a flop; SRAM clock pins 2.782 to 2.955 ns; sign-off parasitics at ss; target met | D5, f29e074 |
| skew | at most 0.6 ns (target 0.3) | 0.448 ns: the spread of clk_core's arrivals over its flops in functional mode at ss (own check); target unmet. The sign-off command's clock_skew_ns, 0.809 ns, is its own figure, which its help does not define; it is neither this spread nor the spread over all clk_core sinks | D5, f29e074 |
| SRAM clock pins and scheduled offsets | inside the flops' window, or listed with reason and target and met within 0.15 ns | all 14 inside the flops' 2.684 to 3.132 ns, none scheduled (offset table empty) | D5, f29e074 |
| hold buffers | at most 8% of cell area | 0.23% | D5, f29e074 |
| static IR drop | at most 3% per rail | 0.050% (0.895 mV) on VDD, 0.048% (0.868 mV) on VSS, fed over the met5 pins, 145.0 mW on the workload, an estimate | D5, f29e074 |
| router violations | none | 0 | D5, f29e074 |
| LVS | clean | passed (SRAMs as black boxes) | D5, f29e074 |
| DRC | clean | passed (SRAM insides and density not checked) | D5, f29e074 |
| antennas | clean | 0 nets | D5, f29e074 |
| slew and capacitance | within the limits | 0 pins over either limit at any corner in either mode (worst slew 0.862 ns against 1.5, an SRAM address pin at ss) | D5, f29e074 |
| coverage | 90% of lines and branches | 98.3% of lines, 98.2% of branches | D5, f29e074 |
| mutants | 26 of 30, 14 of 20 in control | passed (28 of 30, 17 of 20); survivors 6, 18, 95, 106, 107 (Verification, Surviving mutants) | D5, f29e074 |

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
| scripts/ | floorplan and clock checks, views and model checks, layout picture, run comparison (clock arrivals, path detail, SPEF nets), twiddle table generator |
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
