# ==============================================================================
# titlis_iqc.toml : sign-off configuration of the titlis_iqc block
# ==============================================================================

include = "signoff/titlis_iqc.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/titlis_iqc.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock branch to another"

# ------------------------------------------------------------------------------
# Ports the specification leaves without a budget
# ------------------------------------------------------------------------------

# The reset pins are asynchronous and bounded by set_max_delay, and the
# management controller drives them like the other north pins.
[[timing.port]]
name   = "*_rst_n"
modes  = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

# In scan shift the tester drives and loads every pin at 100 MHz. The
# functional pins carry no shift data and get 30% of the shift period.
[[timing.port]]
name     = "tx_*"
modes    = ["shift"]
input_ns = [0.0, 3.0]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name     = "mon_data*"
modes    = ["shift"]
input_ns = [0.0, 3.0]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = "dac_data*"
modes     = ["shift"]
output_ns = [0.0, 3.0]
load_ff   = 4.0

[[timing.port]]
name      = "bias_*"
modes     = ["shift"]
output_ns = [0.0, 3.0]
load_ff   = 10.0

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------

[[coverage.exclude]]
module = "fft_dot"
text   = ["2'b11: rows[12]"]
reason = "every instance takes its first coefficient from a nonnegative 11-bit twiddle, so the top Booth digit of that operand never negates"

[[coverage.exclude]]
module = "fft_rate"
text   = ["value[16:14] == 3'b000"]
reason = "a bin component is at most the sum of the 128 sample magnitudes, 16384, and only bin 0 with every sample at -128 reaches it, which fits in 15 bits"

[[coverage.exclude]]
module = "mon_fbuf"
text   = ["default: begin"]
reason = "the read-side state leaves reset in IDLE and only moves between the five listed codes"
