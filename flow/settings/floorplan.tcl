# ----------------------------------------------------------------------
# floorplan.tcl
# Outline, macro channels, band and pin settings
# ----------------------------------------------------------------------

# ======================================================================
# Outline
# ======================================================================

# Cells, taps and macros over the core area, in percent. Height over
# width follows initialize_floorplan, so 1.2:1 wider than tall is 1/1.2.
set CORE_UTILIZATION  53
set CORE_ASPECT_RATIO [expr {1.0 / 1.2}]
set CORE_MARGIN       2.16 ;# a multiple of the row height and of the M4 pitch

# The outline is fixed at RTL freeze (RTL of commit 9671300): it is sized
# from this cell area, the synthesized cells with their scan twins as
# measured then, not from the netlist at hand, which is only compared
# with it. Core 225.504 x 187.920 um.
set CORE_FROZEN_CELL_AREA 9209.1

# ======================================================================
# Macros
# ======================================================================

# Share of the M3 and M5 tracks in a channel that the macro pin nets may
# take; the rest is left to the logic placed there.
set MACRO_CHANNEL_TRACK_SHARE 0.7
set MACRO_CHANNEL_LAYERS      {M3 M5}

# Gaps between macro backs narrower than this are closed to placement
set MACRO_BACK_GAP_LIMIT 10.0

# Macros that stand back to back or one above the other keep this gap,
# in um (eight rows, 45 M4 pitches). Abutted or nearly abutted edges
# left M4 spacing faults and a short in the seam, and no room to reach
# the pins at the corners.
set MACRO_STACK_GAP 2.16

# Rows stay this far from every macro edge.
set MACRO_ROWS_HALO_X 2.16
set MACRO_ROWS_HALO_Y 1.08

# ======================================================================
# Band for the torus bus
# ======================================================================

# The middle third of the core width carries no M7 of this block.
set BAND_LAYER      M7
set BAND_FIRST      [expr {1.0 / 3.0}]
set BAND_LAST       [expr {2.0 / 3.0}]

# ======================================================================
# Pins
# ======================================================================

set IO_PLACER_H M6
set IO_PLACER_V M5

# ======================================================================
# Taps and routing
# ======================================================================

set TAPCELL_DISTANCE  25
set TAP_REACH         30
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7

# A speed grade's own values, where it has a file of this name, follow
# and override the release's
if {[info exists ::env(GRADE_SETTINGS)]
    && [file exists $::env(GRADE_SETTINGS)/[file tail [info script]]]} {
  source $::env(GRADE_SETTINGS)/[file tail [info script]]
}
