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
