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
max_delay_ns = 10.0                # crossings and asynchronous inputs: one clk_core period

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 10.0                   # 100 MHz speed grade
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
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = ["ctl_*"]                   # east, demodulator controller: 45% of clk_core
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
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
figure = "bench_sample_rate_msps"  # one sample every fifth cycle at 100 MHz
min = 20.0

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
figure = "power_mw"                # 40 mW SRAM allowance fixed, the other 92 mW of the 90 MHz goal scaled by 10/9
max = 142
