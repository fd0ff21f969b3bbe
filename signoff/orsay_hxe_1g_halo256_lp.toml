# ----------------------------------------------------------------------
# orsay_hxe_1g_halo256_lp.toml
# Sign-off configuration of the low-power derivative
# ----------------------------------------------------------------------

include  = ["signoff/orsay_hxe_1g_halo256.limits.toml", "signoff/orsay_hxe_1g_halo256_lp.sources.toml"]
design   = "build/orsay_hxe_1g_halo256_lp/design.json"
patience = 3

[files]
synth = "build/orsay_hxe_1g_halo256_lp/1_synth.v"
def   = "build/orsay_hxe_1g_halo256_lp/6_final.def"
gds   = "build/orsay_hxe_1g_halo256_lp/6_final.gds"

# ======================================================================
# Place on the chip
# ======================================================================

# The level takes the derivative's place: its ports, pin shapes, pin
# order and outline are compared with the derivative's final layout.
[frozen]
start  = "build/orsay_hxe_1g_halo256/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "a low-power version of the one-macro halo derivative that the chip takes in the same place"

# ======================================================================
# Workload power
# ======================================================================

# The plan's figure for the whole workload at TT (specification section 20)
[[goal]]
figure = "power_mw"
max    = 75.8

# ======================================================================
# Modes
# ======================================================================

[[mode]]
name = "func"
sdc  = ["constraints/orsay_hxe_1g_halo256_lp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/orsay_hxe_1g_halo256_lp_shift.sdc"]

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
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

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
reason = "request, acknowledge and armed levels of the two snapshot transfers, each through a 2-stage hxe_sync"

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
# Faults of the own checks on the level
# ======================================================================

# The floorplan check on the level's placed database with a turned
# macro, a pin off its edge, a cut scan link, an M7 strap in the band,
# too many SLVT cells, a spare cell's output joined to a net, the halo
# macro turned from its table place and a cell in its pin channel
[[fault]]
name    = "spoiled_floorplan"
build   = "make lp-fault-floorplan"
command = "make lp-check-floorplan"
says    = "Floorplan check: fail"
needs   = ["build/orsay_hxe_1g_halo256_lp/design.json", "build/orsay_hxe_1g_halo256_lp/1_synth.v",
           "build/orsay_hxe_1g_halo256_lp/2_floorplan.odb", "build/orsay_hxe_1g_halo256_lp/3_place.odb"]

# The scan shift test on the level's placed netlist with one scan
# link tied low
[[fault]]
name    = "cut_scan_link"
build   = "python3 tests/faults/cut_scan_link.py build/orsay_hxe_1g_halo256_lp/3_place.v"
command = "make lp-scan-shift"
says    = "Scan shift: FAIL"
needs   = ["build/orsay_hxe_1g_halo256_lp/design.json", "build/orsay_hxe_1g_halo256_lp/1_synth.v",
           "build/orsay_hxe_1g_halo256_lp/2_floorplan.odb", "build/orsay_hxe_1g_halo256_lp/3_place.odb",
           "build/orsay_hxe_1g_halo256_lp/3_place.v"]

# The clock report on the level's final database with a clover SRAM
# clock joined at the tree's root
[[fault]]
name    = "misjoined_clover_clock"
build   = "make lp-fault-clocks"
command = "make lp-clock-report"
says    = "Clock report: FAIL"
needs   = ["build/orsay_hxe_1g_halo256_lp/design.json", "build/orsay_hxe_1g_halo256_lp/1_synth.v",
           "build/orsay_hxe_1g_halo256_lp/2_floorplan.odb", "build/orsay_hxe_1g_halo256_lp/3_place.odb",
           "build/orsay_hxe_1g_halo256_lp/4_cts.odb", "build/orsay_hxe_1g_halo256_lp/5_route.odb",
           "build/orsay_hxe_1g_halo256_lp/6_final.def", "build/orsay_hxe_1g_halo256_lp/6_final.odb"]
release = true

# The power report's check on its copy of the sign-off's power table
# with the logic rows raised by 30%. The report is made after the
# sign-off run, so the fault runs on a release build, where it stands.
[[fault]]
name    = "raised_logic_power"
build   = "python3 tests/faults/raise_logic_power.py build/orsay_hxe_1g_halo256_lp/power/signoff_instances.tsv"
command = "make lp-power-check"
says    = "Power report: FAIL"
needs   = ["build/orsay_hxe_1g_halo256_lp/design.json", "build/orsay_hxe_1g_halo256_lp/6_final.v",
           "build/orsay_hxe_1g_halo256_lp/power/clock_pins.txt",
           "build/orsay_hxe_1g_halo256_lp/power/instances.tsv",
           "build/orsay_hxe_1g_halo256_lp/power/instances_clock_only.tsv",
           "build/orsay_hxe_1g_halo256_lp/power/rtl_workload.vcd",
           "build/orsay_hxe_1g_halo256_lp/power/signoff_activity.tcl",
           "build/orsay_hxe_1g_halo256_lp/power/signoff_instances.tsv",
           "build/orsay_hxe_1g_halo256/power/power_split.json"]
release = true

# The four-state runs at the grade's period on RTL whose DMA stage flag
# has no reset, carried into the level's copy of the sources
[[fault]]
name    = "dma_stage_no_reset"
patch   = "tests/faults/dma_stage_no_reset.patch"
command = "make lp-fourstate"
says    = "Four-state: +test=workload FAIL"
release = true
