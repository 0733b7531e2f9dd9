# Innsbruck-ME at 100 MHz: limits of the faster speed grade

kind = "block"
kit  = "sky130hd"

# Same design as the 83.3 MHz grade: this ceiling is twice its planned size
# of 28,000 cells at ten lanes
cells = 56000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "met4"
top_supply_layer = "met5"

# Macro power for the drop analysis, added to each macro's own Liberty power
[power.macro_mw]
sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0
sky130_sram_2kbyte_1rw1r_32x512_8 = 3.0

# Crossings and asynchronous inputs are bounded by one core clock period
[timing]
max_delay_ns = 10.0

# Core clock, functional, 100 MHz
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.36]

# Register-port clock, functional, asynchronous to the core
[[timing.clock]]
name           = "rclk"
modes          = ["func"]
period_ns      = 50.0
uncertainty_ns = [0.05, 1.5]

# Scan shift at 25 MHz on both clocks
[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name           = "rclk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.5]

# Fill port, west edge: the same budget in ns as at 83.3 MHz
[[timing.port]]
name      = "fill_*"
modes     = ["func"]
input_ns  = [0.0, 5.4]
output_ns = [0.0, 5.4]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 20

# Result port, east edge: the same budget in ns as at 83.3 MHz
[[timing.port]]
name      = "res_*"
modes     = ["func"]
input_ns  = [0.0, 4.8]
output_ns = [0.0, 4.8]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 20

# Register port, south edge, on rclk
[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 20

# Scan ports during shift
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 20

# Drive and load at every other port, clocks and resets included
[[timing.port]]
name    = "*"
driver  = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# Sustained search of one block, from the testbench's workload
[[goal]]
figure = "bench_search_cycles"
max    = 1100

# Same outline goal as the 83.3 MHz grade: 46% starting utilization at 3:2
[[goal]]
figure = "die_area_um2"
max    = 2790000
