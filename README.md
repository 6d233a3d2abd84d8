# Bluegill-ACQ

Bluegill-ACQ is the burst acquisition engine of a beam-hopping DVB-S2X
terminal demodulator. At every beam switch it finds the synchronization field
of the one BHSync dummy frame that the gateway sends, down to -10 dB SNR, and
returns the frame timing, the carrier frequency offset and the 3-bit
signalling field. It is one flat block, `acq`, on sky130hd at 90 MHz, with
eight sky130_sram_2kbyte_1rw1r_32x512_8 macros.

![acq after detailed placement](runs/images/p3_placed.png)

The picture shows the SRAM columns (blue) and the standard cells (red) after
detailed placement in run P3 (runs/p3_placement.rst).

**Status: not signed off.** The design is placed and meets the placement
stage's timing bar, and its eight scan chains are stitched and pass a shift
simulation. A first routed database (run DR1, trial clock tree) has no
router violation and +1.24 ns of setup slack on OpenROAD's own extraction,
but its clock tree misses the insertion and skew limits. The scripted clock
trunk, hold repair after routing, GDS and the full sign-off run are open,
and every target below that needs them is unmeasured. The RTL is not frozen yet.

## Targets

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| sample rate | at least 18 Msps | 18.0 Msps | bench `workload`, RTL, 7d1b106 |
| alarm latency | at most 20 cycles | 14 cycles | bench, RTL, 7d1b106 |
| report latency | at most 3,000 cycles | 2,249 cycles (worst run) | bench, RTL, 7d1b106 |
| size | about 36,000 instances (ceiling 72,000) | 74,880 cells at synthesis, 76,025 placed | P3, runs/engine_count.rst |
| setup at ss, 1.60 V, 100 C, 5% OCV | slack >= 0 | +1.24 ns after routing (OpenROAD extraction, trial tree, not sign-off); -0.09 ns at placement | DR1, 1b384dd; P3, 7d1b106 |
| hold at ss and ff | slack >= 0 | -0.02 ns after routing, unmet (no hold repair after routing) | DR1, 1b384dd |
| clk_core insertion delay | at most 3.5 ns | 5.38 ns, unmet (stock tree builder, placement wires) | C2, 459b519 |
| skew | at most 0.6 ns | 0.78 ns, unmet | C2, 459b519 |
| scheduled offsets | listed, within 0.15 ns | none planned, the table is empty | |
| hold buffers | at most 8% of cell area | 0.07% (trial tree, placement wires) | C2, 459b519 |
| static IR drop | at most 3% per rail | not measured | |
| router violations | none | 0 | DR1, 1b384dd |
| DRC, LVS, antennas | clean | not run | |
| coverage | 90% of lines and branches | 98.3% of lines, 98.2% of branches | bench, RTL, 34c5f2d |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | bench, RTL, 7d1b106 |

## Tools

The project needs the installed sign-off command `signoff`, which is the
project's sign-off, and OpenROAD with OpenROAD-flow-scripts ($FLOW_HOME),
Yosys, Verilator, Icarus Verilog, KLayout and jq. Magic and Netgen serve the
layout checks of `signoff`.

## Test

    make ci

This runs `signoff run signoff/acq.toml --only lock,design,bench,mutants`,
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
changes. Every check of the project's own has a `-bad` target that must see
it fail on a bad input.
