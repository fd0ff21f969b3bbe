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
                         M6     0.288  0.096    10.8   0.513
                         M7     0.544  0.192    21.6   3.0
                         M8     1.6    1.0      21.6   3.0
                         M9     1.6    1.0      21.6   3.0
}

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
