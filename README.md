# Bluegill-ACQ

Bluegill-ACQ is the burst acquisition engine of a beam-hopping DVB-S2X
terminal demodulator. At every beam switch it finds the synchronization field
of the one BHSync dummy frame that the gateway sends, down to -10 dB SNR, and
returns the frame timing, the carrier frequency offset and the 3-bit
signalling field. It is one flat block, `acq`, on sky130hd at 90 MHz, with
eight sky130_sram_2kbyte_1rw1r_32x512_8 macros.

![acq after routing, run F1](runs/images/f1_routed.png)

The picture shows the SRAM columns (blue) and the standard cells (red) of
the routed database of run F1 (runs/f1_first_signoff.rst).

**Status: not signed off.** The whole flow runs from RTL to GDS, and the
first full sign-off run (F1, flow of commit b2f4933, with the routed database
standing in for the ECO stages) gave SIGNOFF FAIL with the misses listed in
signoff/pending: setup at ss (-1.63 ns), hold in shift mode from the input
ports (-2.40 ns at ss), slew and capacitance at ss, antennas, and the
register comparison with the RTL, which flat synthesis's merged engine
registers break. Function, equivalence with the synthesized netlist,
crossings, the clock checks, placement, routing, IR drop, DRC and LVS pass. The
repair after routing (ECO stage) was restarted after F1 and has not been
signed off.

**RTL freeze.** The RTL is frozen at commit 5d1f74b. From there on an RTL
change needs a reason from a report, a review or a failing test, named in
its commit. One change has been made since: `acq_corr_engine` keeps each
pair and octet register in a generate block of its own, because synthesis
had gathered each unpacked array of registers into two wide registers under
shifted names, and the register comparison with the RTL in run F1 (the
sign-off command's rtl check) found 160 registers differing and 72 without a
partner. The frozen floorplan is a
die of 2,848.32 x 2,197.76 um (6.26 mm2) and a core of 2,828.08 x
2,176.00 um (6.15 mm2), a rectangle of 1.30:1.

## Targets

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| sample rate | at least 18 Msps | 18.0 Msps | bench `workload`, RTL, 7d1b106 |
| alarm latency | at most 20 cycles | 14 cycles | bench, RTL, 7d1b106 |
| report latency | at most 3,000 cycles | 2,249 cycles (worst run) | bench, RTL, 7d1b106 |
| size | about 36,000 instances (ceiling 72,000) | 74,880 cells at synthesis | F1, b2f4933 |
| setup at ss, 1.60 V, 100 C, 5% OCV | slack >= 0 | -1.63 ns, 313 endpoints, unmet (no repair after routing) | F1, b2f4933 |
| hold at ss, tt and ff | slack >= 0 | functional mode met; shift mode -2.40 ns at ss, unmet | F1, b2f4933 |
| clk_core insertion delay | at most 3.5 ns (target 3.2) | 3.447 ns, sign-off parasitics | F1, b2f4933 |
| skew | at most 0.6 ns (target 0.3) | 0.533 ns among clk_core flops in functional mode, SRAM clock pins 3.067 to 3.385 ns (own check); the sign-off command's figure clock_skew_ns is 0.886 ns | F1, b2f4933 |
| scheduled offsets | listed, within 0.15 ns | none planned, the table is empty | F1, b2f4933 |
| hold buffers | at most 8% of cell area | 0.34% | F1, b2f4933 |
| static IR drop | at most 3% per rail | 0.05% (0.9 mV), fed over the met5 pins, 145 mW on the workload with 75 mW in the SRAMs, an estimate | F1, b2f4933 |
| router violations | none | 0 | F1, b2f4933 |
| LVS | clean | passed | F1, b2f4933 |
| DRC | clean | passed (SRAM insides not checked) | F1, b2f4933 |
| antennas | clean | 111 nets over, unmet | F1, b2f4933 |
| coverage | 90% of lines and branches | 98.3% of lines, 98.2% of branches | F1, b2f4933 |
| mutants | 26 of 30, 14 of 20 in control | passed; survivors 6, 18, 95, 105, 106, 111 | F1, b2f4933 |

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
| `make cts`, `hold` | 7_cts.odb (clock trees, repair), 7_hold.odb (hold repair in shift mode) |
| `make groute`, `droute` | 8_groute.odb (with repair and antennas), 9_droute.odb |
| `make eco` | 10_eco.odb, 10_eco_shift.odb: repair on extracted wires, functional then shift mode |
| `make final`, `gds` | 11_final.odb and .def (fill), 11_final.gds (KLayout) |
| `make views` | the hand-off set in build/acq/views (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make signoff` | every stage, the whole sign-off run and the project's own checks below |
| `make bench`, `make mutants` | the function checks of `signoff` |
| `make early` | constraints and taps on the stitched database |
| `make check-floorplan` | the floorplan and scan targets |
| `make check-clocks` | insertion delay, skew, offsets and hold buffers (`CLOCK_STAGE`, `CLOCK_SPEF`) |
| `make scan-sim`, `make check-scan-enable` | shift through every chain, slew of the test inputs |
| `make reset-sim` | four-state netlist run, no output unknown after reset (`NETLIST`) |

Each stage saves its database and reruns only when the content of its inputs
changes. `check-floorplan-bad`, `check-clocks-bad`, `check-scan-enable-bad`,
`scan-sim-bad`, `reset-sim-bad` and `views-bad` run the project's own checks
on a bad input, which each must reject. `make signoff` takes hours and runs
outside CI.
