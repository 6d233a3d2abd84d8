include = ["signoff/acq.limits.toml", "signoff/acq_common.toml"]
design = "$eco/design.json"

[vars]
base = "build/acq"
eco = "build/acq_eco"
final = "12_alarms"

[files]
synth = "$eco/1_synth.v"
odb = "$eco/$final.odb"
gds = "$eco/$final.gds"

# Release 1.2's base layers stay as made: the change is wired in metal to a
# spare gate, so no cell is added, removed, moved or resized, and the top
# metal and its vias keep the supply straps alone.
[frozen]
start = "$base/11_final.odb"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["met5", "via4"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The two changed signal nets, the new one and the spare group's tie net.
[[goal]]
figure = "nets_rerouted"
max = 4
