# ============================================================================
# rsm_slice.toml: sign-off configuration of the reassembly slice
# ============================================================================

include = "signoff/rsm_slice.limits.toml"
design  = "designs/rsm_slice.json"

[files]
synth = "build/rsm_slice/1_synth.v"
odb   = "build/rsm_slice/6_final.odb"
gds   = "build/rsm_slice/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/rsm_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rsm_slice.sdc"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "chains are stitched by location at placement, so the RTL ties scan_out low and leaves scan_in unread"

# Contexts 6 and 7
[[allow]]
what   = "constant_output"
names  = ["st_slot_free[12]", "st_slot_free[13]", "st_slot_free[14]", "st_slot_free[15]"]
reason = "with CONTEXTS = 6 the slots of contexts 6 and 7 do not exist and their flags are low (Interface, section 4.4)"

[[allow]]
what   = "unread_input"
names  = ["cfg_enable[6]", "cfg_enable[7]"]
reason = "with CONTEXTS = 6 contexts 6 and 7 do not exist, so their enable bits are not read (Interface, section 4.4)"

# Macros
[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# Only named for the top's bench, in which the slice is tested where it stands
[[macro]]
name  = "serdes_rx"
model = ["tb/rsm_tb_pkg.sv", "models/serdes_rx.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# Port budgets of the slice, derived in the Slice Physical Design document.
# Every functional port faces a top register beside the slice edge.
[[timing.port]]
name       = "*"
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5

[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5
