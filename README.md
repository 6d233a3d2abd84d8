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

**Signed-off release: 1.3** (commit eef3a62, run D6, built from commit
856316f). SIGNOFF PASS for release 1.2's database (`signoff/acq.toml`) and
for the late change to `IGNORED_ALARMS` made on it in metal alone
(`signoff/acq_eco.toml`), both modes, all three corners, the lock check and
`--release` passed on both, and every own check passing. The table below
gives release 1.3's figures. "Releases" says how a release is rebuilt from
its commit.

**Main: revision 2.0 in progress, not signed off.** Main is the full-layer
revision that will become release 2.0: the late change in the RTL, and the
workload's power brought from 145.0 mW (run D6) to at most 132 mW by clock
gates on the SRAM ports and on register banks that load rarely, with every
other target held.

* Done: `acq_ctrl` carries the late change as release 1.3's patch had it
  (gated by the armed register), and tb/ is release 1.3's patched bench,
  locked for this revision. The metal-only stage, its patch set and its
  configuration are gone from main and stay in release 1.3's commit.
* Open: no run of main's RTL has been made yet, the power table and gate
  plan, the clock gates, their tree and checks, and the defining run.
  tb/pending lists the power goal (145.0 mW, run D6).

Spare cells: 134 groups of 15 cells, 2,010 cells and 18,275 um2 (2.64% of
the logic cells' area), every logic cell within 140.9 um of a group; one
AND2 of group g097 is used by release 1.3. They are not counted in the size
row below.

![the late change, run D6](runs/images/d6_change.png)

The second picture zooms on release 1.3's change: the used spare (yellow)
in its group (green), and the four changed nets.

Each release, with its commit, defining run, changes and open items, is
described in "Releases".

## Targets

Release 1.3, run D6. "Base" is release 1.2's database, "change" the
metal-only change on it.


| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| metal-only change | no cell added, removed, moved or resized; at most four nets rerouted; base layers, met5 and via4 unchanged | 0, 0, 0, 0; 4 nets; unchanged (sign-off frozen check) | D6, 856316f (change) |
| sample rate | at least 18 Msps | 18.0 Msps | bench `workload`, D6, 856316f (base and change) |
| alarm latency | at most 20 cycles | 14 cycles | bench, D6, 856316f (base and change) |
| report latency | at most 3,000 cycles | 2,249 cycles (2,201 to 2,250 over the runs) | bench, D6, 856316f (base and change) |
| size | about 36,000 instances planned; sign-off bar at most 1.5 times 72,000 (108,000) synthesized cells | 75,509 cells at synthesis, 73,685 without buffers and ties (the change's patched RTL gives 75,116 with the same settings). The planned size was corrected from the first synthesis (runs, Engine count), with nothing padded or cut | D6, 856316f (base and change) |
| die area | goal of the frozen outline, at most 6,275,000 um2 | 6,274,757 um2 (2,851.54 x 2,200.48 um) | D6, 856316f (base and change) |
| setup at ss, 1.60 V, 100 C, 5% OCV | slack >= 0 | +0.350 ns (functional mode; +0.270 ns on the detailed route before the ECO) | D6, 856316f (base and change) |
| hold at ss, tt and ff | slack >= 0 | +0.224, +0.135, +0.054 ns, worst of both modes | D6, 856316f (base and change) |
| clk_core insertion delay | at most 3.5 ns (target 3.2) | 3.132 ns, a flop; SRAM clock pins 2.782 to 2.955 ns; sign-off parasitics at ss; target met | D6, 856316f (base and change) |
| skew | at most 0.6 ns (target 0.3) | 0.448 ns: the spread of clk_core's arrivals over its flops in functional mode at ss (own check); target unmet. The sign-off command's clock_skew_ns, 0.809 ns, is its own figure, which its help does not define; it is neither this spread nor the spread over all clk_core sinks | D6, 856316f (base and change) |
| SRAM clock pins and scheduled offsets | inside the flops' window, or listed with reason and target and met within 0.15 ns | all 14 inside the flops' 2.684 to 3.132 ns, none scheduled (offset table empty) | D6, 856316f (base and change) |
| hold buffers | at most 8% of cell area | 0.23% | D6, 856316f (base and change) |
| static IR drop | at most 3% per rail | 0.050% (0.895 mV) on VDD, 0.048% (0.868 mV) on VSS, fed over the met5 pins, 145.0 mW on the workload, an estimate | D6, 856316f (base and change) |
| router violations | none | 0 | D6, 856316f (base and change) |
| LVS | clean | passed (SRAMs as black boxes) | D6, 856316f (base and change) |
| DRC | clean | passed (SRAM insides and density not checked) | D6, 856316f (base and change) |
| antennas | clean | 0 nets | D6, 856316f (base and change) |
| slew and capacitance | within the limits | 0 pins over either limit at any corner in either mode (worst slew 0.862 ns against 1.5, an SRAM address pin at ss) | D6, 856316f (base and change) |
| coverage | 90% of lines and branches | 98.3% of lines, 98.2% of branches | D6, 856316f (base and change) |
| mutants | 26 of 30, 14 of 20 in control | passed (28 of 30, 17 of 20); survivors 6, 18, 95, 106, 107 (Verification, Surviving mutants) | D6, 856316f (base and change) |

Figures that involve the SRAMs rest on their typical-only timing view and
are estimates.

## Tools

The project needs the installed sign-off command `signoff`, which is the
project's sign-off (only its SIGNOFF PASS signs the design off), and
OpenROAD with OpenROAD-flow-scripts ($FLOW_HOME), Yosys, Verilator, Icarus
Verilog, KLayout and jq. Magic and Netgen serve the layout checks of
`signoff`.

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
| tb/ | testbench, bit-exact reference model, SRAM model (locked), pending list |
| constraints/ | `acq_func.sdc` (functional), `acq_shift.sdc` (scan shift) |
| flow/ | ORFS synthesis settings and the stage scripts |
| scripts/ | floorplan and clock checks, views and model checks, layout picture, run comparison (clock arrivals, path detail, SPEF nets), twiddle table generator |
| signoff/ | sign-off configuration (`acq.toml`) and the locked limits |
| doc/ | specification, interface, floorplan, integration notes, verification, design review, and releases.rst with each release's commit and defining run |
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
| `make check-clocks` | insertion delay, skew, SRAM clock pins against the flops' window, equal depth of every clk_core sink through the clock gates, clock slew (judged at tt), the offset table and hold buffers (`CLOCK_STAGE`, `CLOCK_SPEF`, `CLOCK_CORNER`); writes build/acq/clock_offsets.csv and the gate table clock_gates_CORNER.csv |
| `make scan-sim`, `make check-scan-enable` | shift through every chain, slew of the test inputs |
| `make reset-sim` | four-state netlist run, no output unknown after reset (`NETLIST`) |
| `make power-table` | the sign-off's power per instance grouped by class (SRAM, clock tree, flops, logic) and by unit, build/acq/power/power_by_unit.csv |
| `make bank-duty` | zero-delay workload run of the synthesized netlist, and the select duty of every SRAM port and the load duty of every register bank, build/acq/power/bank_duty.csv |
| `make power-cts` | power estimate of the clock-tree database on the workload, with no clock defined and every pin's activity from a workload run of that database's netlist (`CTS_POWER_DB`) |

Each stage saves its database and reruns only when the content of its inputs
changes. `check-floorplan-bad`, `check-spares-bad`, `check-clocks-bad`, `check-clocks-offsets-bad`, `check-clocks-stage-bad`, `power-table-bad`, `bank-duty-bad`, `power-cts-bad`, `layout-picture-bad`,
`check-scan-enable-bad`, `scan-sim-bad`, `reset-sim-bad`, `views-bad`,
`views-sdc-bad`, `views-model-bad` and `reports-bad` run the project's own checks on a bad
input, which each must reject. `make signoff` takes hours and runs
outside CI.

## Hand-off set

`make signoff` builds every stage, signs the block off and then runs
`make views`, which fills build/acq/views from committed files and checks
the set. `make reports` adds the timing reports in build/acq/reports.
Nothing in the set is committed. The files of the set and the reports, with
the figures that the chip level needs, are described in "Integration
notes", sections "Views" and "Timing reports".
