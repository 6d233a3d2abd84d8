include = "signoff/acq.limits.toml"
design = "design.json"

[files]
synth = "build/acq/1_synth.v"
odb = "build/acq/6_final.odb"
gds = "build/acq/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/acq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acq_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM's typical-only view limits these pins to a 0.04 ns transition, which no cell meets at ss; the flow holds them to the view's default of 0.5 ns through a run-time copy without that entry, and the constraints set the design's limit"
