# Bluegill-ACQ

Bluegill-ACQ is the burst acquisition engine of a beam-hopping DVB-S2X
terminal demodulator. At every beam switch it finds the synchronization field
of the one BHSync dummy frame that the gateway sends, down to -10 dB SNR, and
returns the frame timing, the carrier frequency offset and the 3-bit
signalling field. It is one flat block, `acq`, on sky130hd at 90 MHz, with
eight sky130_sram_2kbyte_1rw1r_32x512_8 macros.

![acq after routing, run B2](runs/images/b2_final.png)

The picture shows the SRAM columns (blue) and the standard cells (red) of
the final database of run B2 (runs/b2_eco_closure.rst).

**Status: not signed off.** `make signoff` ran every stage after the
detailed route, the whole sign-off run and the project's own checks (run
B2, flow of commit 1db91dc, with the functional ECO's last steps run by
hand from its saved route, as runs/b2_eco_closure.rst tells). SIGNOFF FAIL,
27 checks passing, with these misses, each now in signoff/pending: setup at
ss by 0.049 ns at one endpoint, and 265 pins over the slew limit and 4 over
the capacitance limit at ss, on nets that the ECO's antenna rounds loaded
with diodes after its last repair. Hold in both modes at all three corners
(worst +0.051 ns), antennas (0 nets), routing, DRC, LVS, IR drop, clocks,
crossings, function, coverage, mutants, equivalence and the register
comparison with the RTL pass, as do the own checks: insertion and skew,
floorplan and scan chains, scan shift, four-state reset run and views.

Since B2 the ECO stage counts slew and capacitance misses and repairs them
with margins in both modes, and times the nets that its repair touches on
an estimate. Runs B3 and B4 (runs/b3_eco_estimate.rst,
runs/b4_fresh_folder.rst; B4 from an empty folder, whose netlist and
detailed route came out byte for byte the cached ones) cleared the slew and
capacitance misses, but their functional ECO ended 0.296 and 0.105 ns
short of setup after two rounds, where B2 had been 0.049 ns short: each
route of the changed nets slows the register tree of one score-chain stage
register, a serial chain of buf_16 across the die, whose rerouted nets the
ECO's incremental global route sends down to met1 and met2. Neither run
reached the GDS or a sign-off, so B2's figures below stand.

**RTL freeze.** The RTL is frozen at commit 5d1f74b. From there on an RTL
change needs a reason from a report, a review or a failing test, named in
its commit. One change has been made since: `acq_corr_engine` keeps each
pair and octet register in a generate block of its own, because synthesis
had gathered each unpacked array of registers into two wide registers under
shifted names, and the register comparison with the RTL in run F1 (the
sign-off command's rtl check) found 160 registers differing and 72 without a
partner. The floorplan is a die of 2,851.54 x 2,200.48 um (6.27 mm2) and a core of
2,831.30 x 2,178.72 um (6.17 mm2), a rectangle of 1.30:1 (run B1). The
synthesis change above moved it by 3.2 x 2.7 um from F1's, since the die
then followed the synthesized area. The outline is now frozen in the flow
settings, and gives B1's floorplan and scan chains unchanged.

## Targets

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| sample rate | at least 18 Msps | 18.0 Msps | bench `workload`, B1, 1c3555f |
| alarm latency | at most 20 cycles | 14 cycles | bench, B1, 1c3555f |
| report latency | at most 3,000 cycles | 2,249 cycles (2,201 to 2,250 over the runs) | bench, B1, 1c3555f |
| size | about 36,000 instances (ceiling 72,000) | 75,504 cells at synthesis, 73,698 without buffers and ties | B2, 1db91dc |
| setup at ss, 1.60 V, 100 C, 5% OCV | slack >= 0 | -0.049 ns at one endpoint, unmet | B2, 1db91dc |
| hold at ss, tt and ff | slack >= 0 | +0.19, +0.11, +0.051 ns, worst of both modes | B2, 1db91dc |
| clk_core insertion delay | at most 3.5 ns (target 3.2) | 3.417 ns (an SRAM clock pin; flops at most 3.288 ns), sign-off parasitics; target unmet | B2, 1db91dc |
| skew | at most 0.6 ns (target 0.3) | 0.532 ns among clk_core flops in functional mode, SRAM clock pins 2.959 to 3.417 ns (own check); the sign-off command's figure clock_skew_ns is 0.765 ns; target unmet | B2, 1db91dc |
| scheduled offsets | listed, within 0.15 ns | none planned, the table is empty | B2, 1db91dc |
| hold buffers | at most 8% of cell area | 0.23% | B2, 1db91dc |
| static IR drop | at most 3% per rail | 0.05% (0.9 mV), fed over the met5 pins, 144.6 mW on the workload, an estimate | B2, 1db91dc |
| router violations | none | 0 | B2, 1db91dc |
| LVS | clean | passed (SRAMs as black boxes) | B2, 1db91dc |
| DRC | clean | passed (SRAM insides and density not checked) | B2, 1db91dc |
| antennas | clean | 0 nets | B2, 1db91dc |
| slew and capacitance | within the limits | 265 pins over the slew limit (worst 1.573 ns against 1.5) and 4 over the capacitance limit at ss, unmet | B2, 1db91dc |
| coverage | 90% of lines and branches | 98.3% of lines, 98.2% of branches | B1, 1c3555f |
| mutants | 26 of 30, 14 of 20 in control | passed (93% and 80%); survivors 6, 18, 95, 105, 106, 111, see doc/verification.rst | B1, 1c3555f |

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
| `make eco` | 10_eco.odb, 10_eco_shift.odb: repair on extracted wires, functional then shift mode; each routes until the router leaves no violation, repairs antennas and extracts again |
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
