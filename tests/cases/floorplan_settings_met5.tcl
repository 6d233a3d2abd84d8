set signal_layers met1-met5
set clock_layers met3-met4
