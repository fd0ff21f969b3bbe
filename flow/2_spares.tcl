# ----------------------------------------------------------------------
# 2_spares.tcl
# Spare cell groups on a grid, placed and fixed before placement
# ----------------------------------------------------------------------

source flow/settings/spares.tcl
if {![llength $SPARE_GROUP_CELLS]} {
  puts "Floorplan: no spare cells"
  return
}
error "Floorplan: spare cells not written yet"
