# ----------------------------------------------------------------------
# orsay_hxe.toml
# Sign-off configuration of the orsay_hxe block
# ----------------------------------------------------------------------

include  = "signoff/orsay_hxe.limits.toml"
design   = "design.json"
patience = 3

[files]
synth = "build/orsay_hxe/1_synth.v"
def   = "build/orsay_hxe/3_place.def"
gds   = "build/orsay_hxe/final/orsay_hxe.gds"

# ======================================================================
# Modes
# ======================================================================

[[mode]]
name = "func"
sdc  = ["constraints/orsay_hxe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/orsay_hxe_shift.sdc"]

# ======================================================================
# Port budgets beyond the specification's
# ======================================================================

# The scan ports stand beside the DMA pins and take the DMA budget in
# functional mode, where they carry no function.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.460]
output_ns = [0.0, 0.460]

# In scan shift the tester drives and samples every pin with a fifth of
# the scan_clk period.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ======================================================================
# Macros
# ======================================================================

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# ======================================================================
# Scan
# ======================================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement"
