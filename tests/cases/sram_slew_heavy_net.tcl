# Test input for make check-sram-slew-bad: 0.3 pF on the net into addr0[0]
# of the first SRAM, which no driver of the flow brings under 0.5 ns.
set macro [lindex [get_cells -filter "ref_name == $sram_master" *] 0]
set net [get_nets -of_objects [get_pins [get_full_name $macro]/addr0\[0\]]]
set_load 0.3 $net
puts "sram_slew_heavy_net: 0.3 pF on [get_full_name $net]"
