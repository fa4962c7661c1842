# ============================================================================
# rsm_top.toml: sign-off configuration of the top level
# ============================================================================

include  = ["signoff/rsm_top.limits.toml", "signoff/rsm_top.bumps.toml"]
design   = "designs/rsm_top.json"
patience = 4

[files]
synth = "build/rsm_top/1_synth.v"
odb   = "build/rsm_top/6_final.odb"
gds   = "build/rsm_top/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/rsm_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rsm_top.sdc"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "chains are stitched by location at placement, so the RTL ties scan_out low and leaves scan_in unread"

# Crossings
[[crossing]]
scheme = "static"
from   = ["u_slice*.st_slot_free[12]", "u_slice*.st_slot_free[13]", "u_slice*.st_slot_free[14]", "u_slice*.st_slot_free[15]"]
reason = "with CONTEXTS = 6 each slice ties the slot flags of contexts 6 and 7 low (Interface, section 4.4), so its view has no arc for them"

# Macros
[[macro]]
name  = "serdes_rx"
lef   = "views/serdes_rx.lef"
lib   = { slow = "views/serdes_rx_ss.lib", typical = "views/serdes_rx_tt.lib", fast = "views/serdes_rx_ff.lib" }
model = ["tb/rsm_tb_pkg.sv", "models/serdes_rx.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "rsm_slice"
lef  = "build/rsm_slice/abstract/rsm_slice.lef"
gds  = "build/rsm_slice/6_final.gds"
lib  = { slow = "build/rsm_slice/abstract/rsm_slice_ss.lib", typical = "build/rsm_slice/abstract/rsm_slice_tt.lib", fast = "build/rsm_slice/abstract/rsm_slice_ff.lib" }

# Bump sources, generated from the power grid
[[rebuilt]]
committed = "signoff/rsm_top.bumps.toml"
built     = "build/rsm_top/bumps.toml"
