# ----------------------------------------------------------------------
# floorplan.tcl (low-power level of the one-macro halo derivative)
# The derivative's values
# ----------------------------------------------------------------------
source flow/settings/1g_halo256/[file tail [info script]]

# ======================================================================
# Band for the torus bus
# ======================================================================

# 1,200 M7 pitches (76.8 um) centred on the core of 225.504 um, so that
# the band holds 1,200 whole tracks, more than a third of the die's 3,591
# (1,197). A third of the core width holds only 1,175.
set BAND_WIDTH 76.8
set BAND_FIRST [expr {0.5 - $BAND_WIDTH / 2.0 / 225.504}]
set BAND_LAST  [expr {0.5 + $BAND_WIDTH / 2.0 / 225.504}]
