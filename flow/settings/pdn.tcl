# ----------------------------------------------------------------------
# pdn.tcl
# Power grid straps, mesh and via pitches
# ----------------------------------------------------------------------

# ======================================================================
# Straps
# ======================================================================

#                        layer  width  spacing  pitch  offset
set PDN_RAILS           {M1 M2}
set PDN_RAIL_WIDTH      0.018
set PDN_RAIL_PITCH      0.54
set PDN_STRAPS {
                         M5     0.12   0.072    10.8   0.3
                         M6     0.544  0.096    10.8   0.513
                         M7     0.544  0.192    21.6   3.0
                         M8     2.0    1.0      7.2    3.0
                         M9     2.0    1.0      7.2    3.0
}
# Run 7's drop analysis at the bumps (runs/2026-12-21-signoff-routed.rst)
# read 5.0% on VDD and 4.7% on VSS. Of the resistive loss in the metal,
# M8 and M9 took 40 to 44% and M6 25%; the worst points lay 30 to 40 um
# from the nearest bump column of their net, and in the band, which only
# M6 feeds sideways. M8 and M9 carry nothing but supply, and their width
# is capped at 2 um, so they are made three times as dense at that
# width; M6 takes the widest strap of its width table.

# ======================================================================
# Vias
# ======================================================================

# The default via arrays above M6 break the spacing rules of V6 and V8.
set PDN_CUT_PITCH_M6_M7 0.078
set PDN_CUT_PITCH_M8_M9 0.114

# M8 and M9 carry no resistance in the platform's wire values, which
# stops the drop analysis; these are the extraction rules' figures.
set PDN_LAYER_RESISTANCE {
  M8 8.4e-3
  M9 8.9e-3
}

# A speed grade's own values, where it has a file of this name, follow
# and override the release's
if {[info exists ::env(GRADE_SETTINGS)]
    && [file exists $::env(GRADE_SETTINGS)/[file tail [info script]]]} {
  source $::env(GRADE_SETTINGS)/[file tail [info script]]
}
