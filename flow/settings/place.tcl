# ----------------------------------------------------------------------
# place.tcl
# Global and detailed placement and repair settings
# ----------------------------------------------------------------------

# Cells over free area in the densest bins. The logic fills about a
# third of the area between the macros, so this keeps the data paths
# compact without crowding the macro channels.
set PLACE_DENSITY 0.60

# Wire parasitics are estimated on these layers until global routing
set SIGNAL_WIRE_LAYERS M2-M7
set CLOCK_WIRE_LAYERS  M5-M6

# Setup repair at the slow corner aims this far past zero slack, in ps
set SETUP_SLACK_MARGIN 0
set TNS_END_PERCENT    100

# ======================================================================
# Ports and clock muxes
# ======================================================================

# Buffer between each port that switches and its logic
set PORT_BUFFER BUFx4_ASAP7_75t_L

# The buffers of scan_en and scan_mode stay free in release 1.1, whose
# repairs left them in place
set KEEP_HELD_PORT_BUFFERS 0

# Clock muxes placed beside their functional clock pin
#                      mux                          pin
set CLOCK_MUXES {
                       u_core_clock_mux.u_select    core_clk
                       u_hclk_mux.u_select          hclk
}

# A speed grade's own values, where it has a file of this name, follow
# and override the release's
if {[info exists ::env(GRADE_SETTINGS)]
    && [file exists $::env(GRADE_SETTINGS)/[file tail [info script]]]} {
  source $::env(GRADE_SETTINGS)/[file tail [info script]]
}
