# ============================================================================
# innsbruck_me.common.toml : sign-off settings shared by every revision
# ============================================================================

# Each revision's configuration sets [vars] build to its layout folder, and
# grade to its speed grade's suffix: empty for 83.3 MHz, -100 for 100 MHz,
# whose constraint files read the shared ones at a 10.0 ns core period.

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func$grade.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift$grade.sdc"]

# Kit macros
# Run-time LEF copies with antenna gate areas on the inputs, made by the flow
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "$build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "$build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# Timing limits that the constraints set
[timing]
max_slew_ns = 1.5

# Functional ports while shifting, at their functional budgets
[[timing.port]]
name      = "fill_*"
modes     = ["shift"]
input_ns  = [0.0, 5.4]
output_ns = [0.0, 5.4]

[[timing.port]]
name      = "res_*"
modes     = ["shift"]
input_ns  = [0.0, 4.8]
output_ns = [0.0, 4.8]

[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Scan ports in functional mode, a quarter of the core period outside
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# SRAM address and mask pins
[[timing.macro_pin]]
name   = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "The SRAM views limit these pins to 0.04 ns, the edge of their tables, which no cell can drive. The flow holds them to 0.75 ns and the SDC to the cells' 1.5 ns, and their setup tables are flat."

# Raw resets
[[crossing]]
scheme = "reset"
from   = ["rst_n", "rrst_n"]
modes  = ["func"]
reason = "Each reset pin enters a synchronizer on its own clock: three flops for the core (u_core_reset), two for the register port (u_reg_reset)."

[[crossing]]
scheme = "other"
from   = ["rst_n", "rrst_n"]
modes  = ["shift"]
reason = "In test mode the synchronizers are bypassed and the pins drive the resets directly. The tester must hold both resets high while the chains shift."

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_regport.req_level*", "u_regs.ack_level*"]
reason = "Four-phase request and acknowledge levels, each taken through a two-flop me_sync on the receiving clock."

[[crossing]]
scheme = "qualified"
from   = ["u_regport.cap_*", "u_regs.rdata_hold*"]
reason = "The captured request is held until the next request and is read only after req_level has crossed. The read data is held while ack_level is 1 and is taken only after it has crossed, except across a core reset: a read performed at the third edge of the reset loads rdata_hold and ack_level together, the next edge clears ack_level, and an rclk edge within that one-cycle pulse makes done load reg_rdata two rclk periods later. req_level is still 1, so the core performs the read again after the release and rewrites rdata_hold; for a reset of 5 or 6 core cycles at 12.0 ns, and for other lengths at 10.0 ns, the rewrite falls within one core period of the edge that loads reg_rdata, which can then take a word in transition. The read is then in the phase that Innsbruck-ME interfaces, section 4.2, gives as after the core acts and before reg_ack rises, whose outcome is the value from before the reset, from after it, or a mix of their bits."

# Scan chains
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "The chains are stitched after placement, and the RTL ties scan_out low."

# Workload power at the typical corner, 12.5% below release 1.2's 134.90 mW
[[goal]]
figure = "power_mw"
max    = 118.0

# Directed cases of release 1.3, judged at the ports alone, since the
# mutants check simulates a flattened copy of the design
[[extra_bench]]
top      = "power_cases_tb"
files    = ["tests/power/power_cases_tb.sv"]
inc      = ["tb"]
defines  = ["PORTS_ONLY"]
plusargs = ["+test=reg_walk", "+test=fill_stalls", "+test=held_read", "+test=illegal_offset",
            "+test=fill_busy", "+test=reg_reset", "+test=reset_bypass", "+test=held_sad",
            "+test=held_sad_effects", "+test=ebreak_drain"]
