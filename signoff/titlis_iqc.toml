# ==============================================================================
# titlis_iqc.toml : sign-off configuration of the titlis_iqc block
# ==============================================================================

include = "signoff/titlis_iqc.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/1_synth.v"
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
