include = ["signoff/acq.limits.toml", "signoff/acq_common.toml"]
design = "design.json"

[vars]
build = "build/acq"
final = "11_final"

[files]
synth = "$build/1_synth.v"
odb = "$build/$final.odb"
gds = "$build/$final.gds"

