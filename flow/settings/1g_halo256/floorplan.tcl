# ----------------------------------------------------------------------
# floorplan.tcl (one-macro halo derivative of the 1 GHz grade)
# Macro places and the halo macro's pin channel
# ----------------------------------------------------------------------
# The derivative takes the grade's place on the chip: the grade's
# outline, pins and pin order (specification section 19).
source flow/settings/1g/[file tail [info script]]

# The outline is sized from the frozen cell area and the grade's macro
# area (four 64x256, three 256x128 and four 256x64 macros), so that it
# is the grade's; the derivative's own macros take 13,230.8 um2.
set CORE_FROZEN_MACRO_AREA 13246.8

# ======================================================================
# Macro places
# ======================================================================
# Lower left corner from the core's origin, in um, and orientation; the
# flow floors x to the site and y to the M4 pitch. Every signal pin lies
# on M4 along the macro's west edge in R0, so MY faces the pins east.
#
#   west third                 middle third (band)       east third
#   [u_halo  >                                          <u_even0]
#                                                       <u_even1]
#   [u_odd0>
#   [u_odd1>                              <u_clover0][u_clover1> <u_clover2]
#
# The halo macro stands where the receiver's writes, which come from the
# ingress pins along the north edge, meet the merge's reads, which go to
# the hop-sum pins on the west edge (core y 87 to 144 um): its back to the
# west core edge, its top on the core's top edge, its pin edge east toward
# that logic. The spinor and clover banks keep the grade's places, which
# follow their own data flow and did not change.
#                     instance   x        y        orientation
set MACRO_PLACES {
                      u_odd1     0        0        MY
                      u_odd0     0        48.96    MY
                      u_halo     0        103.92   MY
                      u_even0    192.24   141.12   R0
                      u_even1    192.24   92.16    R0
                      u_clover0  157.464  0        R0
                      u_clover1  176.364  0        MY
                      u_clover2  208.764  0        R0
}

# ======================================================================
# Pin channel
# ======================================================================
# The halo macro's 522 signal pins (512 data) face open logic. A channel
# along its pin edge, as wide as the macro channels' rule gives for its
# pins on the M3 and M5 tracks, is kept free of cells, so that the pin
# nets fan out on M4 to M6 before they reach the receiver's and the
# merge's registers.
set MACRO_PIN_CHANNELS {u_halo}
