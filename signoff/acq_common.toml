[vars]
build = "build/acq"
final = "11_final"

[files]
synth = "$build/1_synth.v"
odb = "$build/$final.odb"
gds = "$build/$final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM's typical-only view limits these pins to a 0.04 ns transition, which no cell meets at ss; the flow's run-time copy of the view bounds them at 0.5 ns instead, which make check-sram-slew holds at every corner on the sign-off parasitics of the final database, and the constraints set the design's limit of 1.5 ns; address setup and hold at these slews are the view's flat values, characterised up to 0.04 ns, so they are extrapolated"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.meta_q"]
modes = ["func"]
reason = "asynchronous reset pin, sampled as data by its own two-stage synchroniser, which asserts and releases the internal reset on the second clock edge"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_ring_reset_sync.meta_q"]
modes = ["func"]
reason = "asynchronous reset pin, sampled as data by its own two-stage synchroniser, which asserts and releases the internal reset on the second clock edge"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.sync_q", "u_ring_reset_sync.sync_q"]
reason = "each domain sees the other's synchronised reset state through a two-stage synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_slave.u_core.status_toggle", "u_ring_slave.u_node.config_toggle"]
reason = "toggle handshakes of the held status and configuration buses"

[[crossing]]
scheme = "qualified"
from = ["u_ring_slave.u_core.status_held"]
to = ["u_ring_slave.u_node.status_cdc_q"]
reason = "status snapshot, held from before its toggle until the ring side has loaded it"

[[crossing]]
scheme = "qualified"
from = ["u_ring_slave.u_node.config_held"]
to = ["u_ring_slave.u_core.config_cdc_q"]
reason = "configuration, held from before its toggle until the core side has loaded it"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, their chains and the scan_out gates are stitched after placement"
