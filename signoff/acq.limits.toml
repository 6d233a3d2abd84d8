kind = "block"
kit = "sky130hd"
cells = 72000                      # twice the planned 36,000 instances

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 3                    # per rail, with 5 mW in each SRAM
derate_percent = 5

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

[routing]
top_layer = "met4"                 # met5 is the chip's grid
top_supply_layer = "met5"

[timing]
max_delay_ns = 11.1                # crossings and asynchronous inputs

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 11.111                 # 90 MHz
uncertainty_ns = [0.05, 0.33]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 40.0                   # 25 MHz
uncertainty_ns = [0.05, 0.33]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0                   # 25 MHz
uncertainty_ns = [0.05, 0.33]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.33]

[[timing.port]]
name = ["fe_*"]                    # west, front end: 65% of clk_core
modes = ["func"]
input_ns = [0.0, 7.2]
output_ns = [0.0, 7.2]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = ["ctl_*"]                   # east, demodulator controller: 45% of clk_core
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = ["ring_*"]                  # north, register ring: 40% of ring_clk
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
against = "pin"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = ["*"]                       # test pins: 40% of scan_clk
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
against = "pin"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[goal]]
figure = "bench_sample_rate_msps"
min = 18.0

[[goal]]
figure = "bench_max_alarm_latency_cycles"
max = 20

[[goal]]
figure = "bench_max_report_latency_cycles"
max = 3000

[[goal]]
figure = "die_area_um2"            # outline frozen at RTL freeze: 46% start utilization, 1.3:1
max = 6275000                      # die 2,851.54 x 2,200.48 um

[[goal]]
figure = "power_mw"                # full-layer revision: 9% below 145.0 mW on the workload
max = 132
