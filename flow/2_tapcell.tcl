# ----------------------------------------------------------------------
# 2_tapcell.tcl
# Rows around macros and blockages, and well taps
# ----------------------------------------------------------------------

# ======================================================================
# Rows under blockages
# ======================================================================

# The rows are cut where a blockage between macro backs crosses them, so
# that no tap or end cap lands under it.
set pending [$block getRows]
while {[llength $pending]} {
  set row [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set box [$row getBBox]
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] >= [$box xMax] || [$area xMax] <= [$box xMin]
        || [$area yMin] >= [$box yMax] || [$area yMax] <= [$box yMin]} continue

    set site  [$row getSite]
    set step  [$site getWidth]
    lassign [$row getOrigin] origin_x origin_y
    set left_sites  [expr {([$area xMin] - $origin_x) / $step}]
    set right_start [expr {$origin_x + (([$area xMax] - $origin_x + $step - 1) / $step) * $step}]
    set right_sites [expr {([$box xMax] - $right_start) / $step}]
    set name   [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$left_sites > 0} {
      lappend pending [odb::dbRow_create $block ${name}_a $site $origin_x $origin_y $orient HORIZONTAL $left_sites $step]
    }
    if {$right_sites > 0} {
      lappend pending [odb::dbRow_create $block ${name}_b $site $right_start $origin_y $orient HORIZONTAL $right_sites $step]
    }
    break
  }
}

# ======================================================================
# Taps
# ======================================================================

tapcell \
  -distance       $TAPCELL_DISTANCE \
  -tapcell_master $TAP_CELL_NAME \
  -endcap_master  $TAP_CELL_NAME \
  -halo_width_x   $MACRO_ROWS_HALO_X \
  -halo_width_y   $MACRO_ROWS_HALO_Y

# ======================================================================
# Short rows
# ======================================================================

# A row piece between macros can be too short to receive a tap, and a
# cell placed there would be out of reach of every well tap. Such pieces
# are removed, so the channel stays free for routing.
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $TAP_CELL_NAME} continue
  lassign [$inst getLocation] x y
  dict lappend taps_by_row $y $x
}

set removed_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set tapped 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set tapped 1
        break
      }
    }
  }
  if {!$tapped} {
    odb::dbRow_destroy $row
    incr removed_rows
  }
}
puts "Floorplan: $removed_rows row pieces without a tap removed"
