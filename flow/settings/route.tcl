# ----------------------------------------------------------------------
# route.tcl
# Global and detailed routing settings
# ----------------------------------------------------------------------

# ======================================================================
# Layers
# ======================================================================

# Signals on M2 to M7; M7 keeps out of the band by the obstruction that
# the floorplan lays there.
set SIGNAL_ROUTE_LAYERS M2-M7
set ROUTE_BOTTOM_LAYER  M2
set ROUTE_TOP_LAYER     M7

# Share of each layer's global routing capacity held back for the
# detailed router
#                              layers  share
set GLOBAL_ROUTE_ADJUSTMENTS {
                               M2-M7   0.25
}

# ======================================================================
# Detailed routing
# ======================================================================

# Wall-clock bound of the detailed router, in seconds; a route that has
# not closed by then stops with its violations reported.
set DETAILED_ROUTE_TIME_LIMIT 3600

# A speed grade's own values, where it has a file of this name, follow
# and override the release's
if {[info exists ::env(GRADE_SETTINGS)]
    && [file exists $::env(GRADE_SETTINGS)/[file tail [info script]]]} {
  source $::env(GRADE_SETTINGS)/[file tail [info script]]
}
