# ----------------------------------------------------------------------
# orsay_hxe_1g_eco2.toml
# Sign-off configuration of ECO 2 on the grade
# ----------------------------------------------------------------------

include  = ["signoff/orsay_hxe_1g.limits.toml", "signoff/orsay_hxe_1g.sources.toml"]
design   = "build/orsay_hxe_1g_eco2/design.json"
patience = 3

# The equivalence reference is a synthesis of the patched RTL; the
# layout is ECO 2's, made on the grade's routed database.
[files]
synth = "build/orsay_hxe_1g_eco2/1_synth.v"
def   = "build/orsay_hxe_1g_eco2/6_final.def"
gds   = "build/orsay_hxe_1g_eco2/6_final.gds"

# ======================================================================
# Frozen layout
# ======================================================================

# A metal-only change: every cell, fill cell and place of the grade's
# final layout stays, and only V1, M2, V2 and M3 may change
# (specification, section 18.4). The check counts a V1 via on M1 too,
# by its M1 enclosure, so the 15 nets of the change are excepted there:
# each of their added or removed vias lands inside the M1 shape of a
# cell pin, and no M1 wire changes (make eco2-check-m1, on every build).
[frozen]
start  = "build/orsay_hxe_1g/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["M1", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
except = ["_000025_", "_000026_", "_014877_", "_014878_", "_019223_", "_019232_", "_019334_",
          "_019335_", "_052480_", "eco2_dirty_hold", "eco2_status_ready", "net3649", "net3650",
          "spare_8_6_low", "spare_8_7_low"]
reason = "ECO 2 joins spare cells of the grade in metal; on M1 its nets change only by V1 vias whose M1 enclosure lies inside the pin under them"

# The ECO's own targets: no cell added, removed, moved or resized, and
# at most twice the nets rerouted that the plan estimates
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 30

# ======================================================================
# Modes
# ======================================================================

[[mode]]
name = "func"
sdc  = ["constraints/orsay_hxe_1g_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/orsay_hxe_1g_shift.sdc"]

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

# ======================================================================
# Crossings
# ======================================================================

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.stage1_q"]
reason = "the core reset is asynchronous and enters only the core reset synchroniser"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.config_request", "u_cdc.config_ack", "u_cdc.config_armed",
          "u_cdc.status_request", "u_cdc.status_ack", "u_cdc.status_armed"]
reason = "request, acknowledge and armed levels of the two snapshot transfers, each through a 2-stage hxe_sync; the configuration request and the status armed level fall at one core edge of a core reset and reconverge in config_dirty, config_sent_dirty and STATUS[1], which holds for a skew of one hclk cycle between them (specification, section 18.1)"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.config_snapshot"]
to     = ["u_cdc.boundary_sign_q", "u_cdc.clear_counters", "u_cdc.clear_exchanges"]
reason = "the configuration snapshot is held while the core's request is up and is captured on the synchronised acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.status_snapshot"]
reason = "the status snapshot is held while the hclk side's request is up and is captured on the synchronised acknowledge"

# ======================================================================
# Structure
# ======================================================================

[[allow]]
what   = "constant_output"
names  = ["ni_tx_data[209]", "ni_tx_data[210]", "ni_tx_data[211]",
          "ni_tx_data[212]", "ni_tx_data[213]", "ni_tx_data[214]",
          "ni_tx_data[215]", "ni_tx_data[216]", "ni_tx_data[217]",
          "ni_tx_data[218]", "ni_tx_data[219]", "ni_tx_data[220]",
          "ni_tx_data[221]", "ni_tx_data[222]", "ni_tx_data[223]",
          "ni_tx_data[224]", "ni_tx_data[225]", "ni_tx_data[226]",
          "ni_tx_data[227]", "ni_tx_data[228]", "ni_tx_data[229]",
          "ni_tx_data[230]", "ni_tx_data[231]", "ni_tx_data[232]",
          "ni_tx_data[233]", "ni_tx_data[234]", "ni_tx_data[235]",
          "ni_tx_data[236]", "ni_tx_data[237]", "ni_tx_data[238]",
          "ni_tx_data[239]", "ni_tx_data[240]", "ni_tx_data[241]",
          "ni_tx_data[242]", "ni_tx_data[243]", "ni_tx_data[244]",
          "ni_tx_data[245]", "ni_tx_data[246]", "ni_tx_data[247]",
          "ni_tx_data[248]", "ni_tx_data[249]", "ni_tx_data[250]",
          "ni_tx_data[251]", "ni_tx_data[252]", "ni_tx_data[253]",
          "ni_tx_data[254]", "ni_tx_data[255]"]
reason = "bits 255:209 of an egress flit are zero by the flit format"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]",
          "ni_rx_data[209]", "ni_rx_data[210]", "ni_rx_data[211]",
          "ni_rx_data[212]", "ni_rx_data[213]", "ni_rx_data[214]",
          "ni_rx_data[215]", "ni_rx_data[216]", "ni_rx_data[217]",
          "ni_rx_data[218]", "ni_rx_data[219]", "ni_rx_data[220]",
          "ni_rx_data[221]", "ni_rx_data[222]", "ni_rx_data[223]",
          "ni_rx_data[224]", "ni_rx_data[225]", "ni_rx_data[226]",
          "ni_rx_data[227]", "ni_rx_data[228]", "ni_rx_data[229]",
          "ni_rx_data[230]", "ni_rx_data[231]", "ni_rx_data[232]",
          "ni_rx_data[233]", "ni_rx_data[234]", "ni_rx_data[235]",
          "ni_rx_data[236]", "ni_rx_data[237]", "ni_rx_data[238]",
          "ni_rx_data[239]", "ni_rx_data[240]", "ni_rx_data[241]",
          "ni_rx_data[242]", "ni_rx_data[243]", "ni_rx_data[244]",
          "ni_rx_data[245]", "ni_rx_data[246]", "ni_rx_data[247]",
          "ni_rx_data[248]", "ni_rx_data[249]", "ni_rx_data[250]",
          "ni_rx_data[251]", "ni_rx_data[252]", "ni_rx_data[253]",
          "ni_rx_data[254]", "ni_rx_data[255]",
          "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]",
          "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]",
          "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]",
          "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]",
          "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]",
          "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]",
          "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]",
          "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "a slave treats SEQ as NONSEQ, ingress flit bits 255:209 are ignored by format, and no register is wider than 8 bits"

# ======================================================================
# Faults of the own checks that ECO 2 adds or changes
# ======================================================================

# The floorplan check on ECO 2's final database, with one used spare
# taken off the list of spares that the change uses
[[fault]]
name    = "unlisted_spare_use"
build   = "sed -i '/^status_ready /d' build/orsay_hxe_1g_eco2/1_spares_used.txt"
command = "make eco2-check-final"
says    = "Floorplan check: fail"
needs   = ["build/orsay_hxe_1g_eco2/6_final.def", "build/orsay_hxe_1g_eco2/6_final.odb",
           "build/orsay_hxe_1g_eco2/1_spares_used.txt", "build/orsay_hxe_1g/2_spares.txt"]

# The edit's check of the comparison, with a register of the change
# missing from what the comparison found
[[fault]]
name    = "short_comparison"
build   = "sed -i '/hrdata_q.1.\\$/d' build/orsay_hxe_1g_eco2/1_compare.txt"
command = "make eco2-check-compare"
says    = "the edits are written for"
needs   = ["build/orsay_hxe_1g_eco2/1_compare.txt"]

# The M1 check on ECO 2's final layout with one added V1 via moved
# 0.1 um along its pin, off the pin's end
[[fault]]
name    = "via_off_pin"
build   = "sed -i 's/NEW M1 ( 162189 146187 ) VIA12/NEW M1 ( 162189 146087 ) VIA12/' build/orsay_hxe_1g_eco2/6_final.def"
command = "make eco2-check-m1"
says    = "reaches M1 beyond a pin"
needs   = ["build/orsay_hxe_1g/6_final.def", "build/orsay_hxe_1g_eco2/6_final.def"]

# The four-state runs of the patched bench on ECO 2 RTL whose STATUS[1]
# ignores the core reset again
[[fault]]
name    = "status_ignores_core_reset"
build   = "sed -i 's/ | ~status_armed_seen;/;/' build/orsay_hxe_1g_eco2/src/rtl/hxe_cdc.sv"
command = "make eco2-fourstate"
says    = "Four-state: +test=core_reset FAIL"
needs   = ["build/orsay_hxe_1g_eco2/design.json", "build/orsay_hxe_1g_eco2/src/rtl/hxe_cdc.sv"]
release = true

# The clock report on ECO 2's final database with a clover SRAM clock
# joined at the tree's root
[[fault]]
name    = "misjoined_clover_clock"
build   = "make eco2-fault-clocks"
command = "make eco2-clock-report"
says    = "Clock report: FAIL"
needs   = ["build/orsay_hxe_1g_eco2/6_final.def", "build/orsay_hxe_1g_eco2/6_final.odb"]
release = true
