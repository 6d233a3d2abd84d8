# Bluegill-ACQ

Bluegill-ACQ is the burst acquisition engine of a beam-hopping DVB-S2X
terminal demodulator. At every beam switch it finds the synchronization field
of the one BHSync dummy frame that the gateway sends, down to -10 dB SNR, and
returns the frame timing, the carrier frequency offset and the 3-bit
signalling field. It is one flat block, `acq`, on sky130hd at 90 MHz, with
eight sky130_sram_2kbyte_1rw1r_32x512_8 macros.

![acq after routing, run D10](runs/images/d10_final.png)

The picture shows the SRAM columns (blue), the standard cells (red) and the
134 spare-cell groups (green) of the final database of run D10.

**Status: the current commit is not signed off.** The last signed-off
layout is that of commit 7a238cf (run D10): one `make signoff
SIGNOFF_ARGS=--record` from a clean checkout into an empty build folder
gave SIGNOFF PASS for `acq` at 90 MHz, both modes (`func`, `shift`), all
three corners, and ended the acq_100 sign-off as SIGNOFF OPEN with only
its setup slack open, which tb/pending lists. Every own check of the 90 MHz
grade passed on a copy of D10's build from the same commit. The targets
below are D10's.

Three faults are mended in the RTL since 7a238cf and open in D10's layout:
a frame was lost when the controller did not take records during the
acquisition, about 1% of frames at -10 dB were missed or locked one sample
off, and a ring reset just after a configuration write could leave the
register reading a value that the core does not use. The RTL of the
current commit differs from that of 7a238cf in five places, none of them
signed off yet:

* the core takes its first status snapshot after a ring reset only once it
  sees the ring running (Interface, Requests that meet);
* the detector correlates smoothed samples, and the timing and field are
  chosen together from sums over the whole field (Specification, Detection
  and Search and decoding), with the thresholds of "Integration notes",
  Programming;
* a fail record with no room for the next pair is held back, and a search
  supersedes whenever the arm stands (Interface, Arming and reports), so a
  frame locks whether or not the controller takes records during the
  acquisition;
* the search's pilot and codeword stores have clock gates of their own
  beside the search gate (Specification, Clock gates);
* the controller's event counters, report queue entries, mark, thresholds
  and last outcome, and the capture read registers, have clock gates of
  their own (Specification, Clock gates; power note, Quiet banks of the
  core clock).

The function checks of the current RTL, in a `make ci` in trial W16's
clone, give a report latency of 2,316 cycles (2,271 to 2,317 over the
runs), an alarm latency of 14 cycles, 18.0 Msps, 98.4% of lines and of
branches covered, and 28 of 30 mutants caught, 15 of 20 in control logic.

Release 2.0 (commit e6fcb0e, run D8) is the last numbered release, and
release 1.3 (commit eef3a62, run D6) stays buildable from its commit
("Releases", Rebuilding a release). Release 1.3's metal-only change lies in
eco/ and runs at commit eef3a62.

Open:

* The 100 MHz grade (configuration `acq_100`) is deferred. The layout is
  timed at the 90 MHz grade (`FLOW_GRADE`), and at 10.0 ns its setup
  misses by 0.485 ns on 29 endpoints (rehearsal V2), which tb/pending
  lists.
* No layout of the three mends is signed off. Run D13 (commit 9d8946b,
  then 1dda866) reached sign-off and failed on slack and on the power goal
  (139.17 mW against at most 132 mW; D10 128.79 mW). Run D15, `make signoff
  SIGNOFF_ARGS=--record` of commit 5f07de9 from a clean checkout into an
  empty build folder, matched trial W10 through the global route (workload
  estimate 132.47 mW) and the detailed route (setup -0.613 ns extracted);
  the first functional ECO round took setup to -0.158 ns, and the run was
  stopped in the second round to land this work, with no sign-off verdict
  (run record D15). The commit after it gates the quiet banks (trials W13
  to W16); no full run of the current commit has been made.
* Power: the workload's estimate of trial W16 (the current RTL) is
  128.30 mW at the tree and 130.55 mW at the global route. Run D13 rose
  1.28 mW from its global route to its sign-off, which would put W16 at
  about 131.8 mW against the goal of at most 132 mW, so the goal is not
  shown to be met until a run of the current commit reaches sign-off.
  W16's routed database reads setup -0.820 ns before the ECO (D15:
  -0.613 ns), all of it in the decoder, and the ECO's repairs add power.
* With the field an eighth of a symbol off the sample grid, 1.45% of
  frames at -10 dB lock one sample late ("Integration notes",
  Programming).
* Mutants 101 (`taken_q` never reset) and 109 (`fail_event_q` never reset)
  of the current draw are visible at the ports and no run catches them,
  and mutant 114 (the `FAILS` saturation constant) needs more time than a
  run has (Verification, Surviving mutants).
* The bench takes a search into a held fail record to last as long as the
  searches whose end the ports show (Verification, Known gaps).
* The skew among flops, 0.472 ns in D10, misses its 0.3 ns target. W16's
  tree reads 0.454 ns, and D13's skew grew by 0.10 ns from its tree to its
  sign-off.
* The test input of `views-sdc-bad` carries run B5's arrivals, so on a
  later database that check fails for another reason as well. It is not
  part of `make signoff`.

Spare cells: 134 groups of 15 cells, 2,010 cells and 18,275 um2 (2.66% of
the logic cells' area), every logic cell within 140.6 um of a group. They
are not counted in the size row below.

Each release, with its commit, defining run, changes and open items, is
described in "Releases".

## Targets

Run D10 (commit 7a238cf). Release 2.0's figure (run D8) follows where it
differs.

| Target | Limit | Measured | Run |
|---|---|---|---|
| power on the workload | at most 132 mW (goal) | 128.8 mW at tt (SRAM 63.1 with the 40 mW that the limits add, clock tree 14.3, flops 23.4, logic 27.9); release 2.0: 125.7 mW | D10 |
| sample rate | at least 18 Msps | 18.0 Msps | bench `workload`, D10 |
| alarm latency | at most 20 cycles | 14 cycles | bench, D10 |
| report latency | at most 3,000 cycles | 2,249 cycles (2,204 to 2,250 over the runs) | bench, D10 |
| size | about 36,000 instances planned; sign-off bar at most 1.5 times 72,000 (108,000) synthesized cells | 76,250 cells at synthesis (release 2.0: 75,252). The planned size was corrected from the first synthesis (runs, Engine count), with nothing padded or cut | D10 |
| die area | goal of the frozen outline, at most 6,275,000 um2 | 6,274,757 um2 (2,851.54 x 2,200.48 um), unchanged | D10 |
| setup at ss, 1.60 V, 100 C, 5% OCV | slack >= 0 | +0.626 ns (functional mode); release 2.0: +0.218 ns | D10 |
| hold at ss, tt and ff | slack >= 0 | +0.248, +0.113, +0.052 ns, worst of both modes | D10 |
| clk_core insertion delay | at most 3.5 ns (target 3.2) | 3.092 ns, a flop; sign-off parasitics at ss; target met (release 2.0: 3.389 ns) | D10 |
| skew | at most 0.6 ns (target 0.3) | 0.472 ns: the spread of clk_core's arrivals over its flops, the gated banks among them, in functional mode at ss (own check); target unmet (release 2.0: 0.543 ns). The sign-off command's clock_skew_ns, 0.687 ns, is its own figure, which its help does not define | D10 |
| SRAM clock pins and scheduled offsets | inside the flops' window, or listed with reason and target and met within 0.15 ns | all 14 at 2.683 to 2.939 ns, inside the flops' 2.621 to 3.092 ns, none scheduled (offset table empty) | D10 |
| clock slew | at most 150 ps at tt at the registers' clock pins | 133.4 ps (sign-off), 133 ps (own check, SRAM pins included); release 2.0: 146.7 ps | D10 |
| hold buffers | at most 8% of cell area | 0.24% | D10 |
| static IR drop | at most 3% per rail | 0.044% (0.800 mV) on VDD, 0.043% (0.776 mV) on VSS, fed over the met5 pins, at 128.8 mW, an estimate | D10 |
| router violations | none | 0 | D10 |
| LVS | clean | passed (SRAMs as black boxes) | D10 |
| DRC | clean | passed (SRAM insides and density not checked) | D10 |
| antennas | clean | 0 nets | D10 |
| slew and capacitance | within the limits | 0 pins over either limit at any corner in either mode; worst slew 0.370 ns at an SRAM address pin at ss, inside the flow's 0.5 ns bound on those pins (release 2.0: 1.004 ns) | D10 |
| coverage | 90% of lines and branches | 98.3% of lines, 98.1% of branches | D10 |
| mutants | 26 of 30, 14 of 20 in control | passed (28 of 30, 15 of 20); survivors 7, 19, 98, 105, 106, 111, 112, of which 98 is visible at the ports and 112 is not analysed (Verification, Surviving mutants) | D10 |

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
| `make eco` | 10_eco.odb, 10_eco_shift.odb: repair on extracted wires, functional then shift mode; each puts the changed nets of 100 um or more on met3 and met4 unless that route is over 1.5 times their incremental one plus 50 um, routes until the router leaves no violation (a step whose router leaves a net open runs again with that net routed anew), repairs antennas and extracts again. Its first route takes the trunks' double-width rule off, since the router reads their own jogs back as violations, and writes them at the default width. The shift ECO's result is timed in functional mode too, and gets a functional round if that misses. 10_eco_outputs.odb: a buffer at each SRAM output above 75% of its capacitance limit, and the antenna rounds |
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
