# ----------------------------------------------------------------------
# 2_floorplan.tcl
# Outline, macros, band, taps, pins, grid and scan swap
# ----------------------------------------------------------------------

set stage_input $::env(RESULTS_DIR)/1_synth.v
source flow/load.tcl

# ======================================================================
# Core size
# ======================================================================

# Cell area as synthesized, plus what the scan swap will add, plus the
# macros, at the target utilisation.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  foreach {flop twin} $SCAN_SWAP {
    if {[regexp "^${flop}_(.*)" [$master getName] -> suffix]} {
      set twin_master [[ord::get_db] findMaster ${twin}_$suffix]
      set twin_area [expr {[$twin_master getWidth] * [$twin_master getHeight] / double($dbu * $dbu)}]
      set cell_area [expr {$cell_area + $twin_area - $area}]
    }
  }
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $PLACE_SITE]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Since RTL freeze the outline follows the frozen cell area
puts [format "Floorplan: cells %.1f um2 in this netlist, %.1f um2 frozen (%+.1f%%)" \
  $cell_area $CORE_FROZEN_CELL_AREA [expr {100.0 * ($cell_area - $CORE_FROZEN_CELL_AREA) / $CORE_FROZEN_CELL_AREA}]]
set cell_area $CORE_FROZEN_CELL_AREA

# A derivative that takes another level's place keeps its outline, so it
# is sized with that level's macro area
if {[info exists CORE_FROZEN_MACRO_AREA]} {
  set macro_area $CORE_FROZEN_MACRO_AREA
}
set core_area   [expr {($cell_area + $macro_area) * 100.0 / $CORE_UTILIZATION}]
set core_height [expr {sqrt($core_area * $CORE_ASPECT_RATIO)}]
set core_width  [expr {$core_height / $CORE_ASPECT_RATIO}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width  [expr {round($core_width / $site_width) * $site_width}]

puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height]

set core_llx $CORE_MARGIN
set core_lly $CORE_MARGIN
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_urx  [expr {$core_urx + $CORE_MARGIN}]
set die_ury  [expr {$core_ury + $CORE_MARGIN}]

initialize_floorplan -site $PLACE_SITE \
  -die_area  [list 0 0 $die_urx $die_ury] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $PLATFORM_DIR/openRoad/make_tracks.tcl

set band_llx [expr {$core_llx + $BAND_FIRST * $core_width}]
set band_urx [expr {$core_llx + $BAND_LAST * $core_width}]

# ======================================================================
# Macros, band, taps and blockages
# ======================================================================

source flow/2_macros.tcl

# No wire or via of this block on M7 over the band
set band_layer [$tech findLayer $BAND_LAYER]
odb::dbObstruction_create $block $band_layer \
  [expr {round($band_llx * $dbu)}] 0 [expr {round($band_urx * $dbu)}] [expr {round($die_ury * $dbu)}]

source flow/2_tapcell.tcl

# ======================================================================
# Pins
# ======================================================================

source flow/2_pins.tcl

# ======================================================================
# Power grid
# ======================================================================

source flow/2_pdn.tcl

# ======================================================================
# Scan flops
# ======================================================================

source flow/2_scan_swap.tcl
source flow/2_spares.tcl
global_connect

# ======================================================================
# Checks
# ======================================================================

source flow/check_stage.tcl

write_db $results_dir/2_floorplan.odb
