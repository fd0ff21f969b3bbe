# ----------------------------------------------------------------------
# eco2_3_load.tcl
# ECO 2 layout read back from the spliced DEF
# ----------------------------------------------------------------------

source flow/settings/platform.tcl
source flow/settings/floorplan.tcl
read_lef $TECH_LEF
foreach lef [concat $SC_LEF $MACRO_LEFS] {
  read_lef $lef
}
read_def $::env(ECO_DIR)/2_route.def

# DEF gives the core as the rows' extent, which macros cut short; the
# floorplan's core lies the margin inside the die
set block [ord::get_db_block]
set die    [$block getDieArea]
set margin [expr {round($CORE_MARGIN * [$block getDbUnitsPerMicron])}]
set core   [odb::Rect]
$core init [expr {[$die xMin] + $margin}] [expr {[$die yMin] + $margin}] \
  [expr {[$die xMax] - $margin}] [expr {[$die yMax] - $margin}]
$block setCoreArea $core

# DEF keeps neither dont_touch nor the FIRM and LOCKED status, which
# the edit listed from the grade's database
set restored 0
set file [open $::env(ECO_DIR)/1_attributes.txt]
foreach line [split [read $file] "\n"] {
  switch [lindex $line 0] {
    inst {
      set inst [$block findInst [lindex $line 1]]
      $inst setPlacementStatus [lindex $line 2]
      $inst setDoNotTouch [lindex $line 3]
      incr restored
    }
    net {
      [$block findNet [lindex $line 1]] setDoNotTouch 1
      incr restored
    }
    pin {
      foreach pin [[$block findBTerm [lindex $line 1]] getBPins] {
        $pin setPlacementStatus [lindex $line 2]
      }
      incr restored
    }
  }
}
close $file
puts "ECO: dont_touch and placement status set again on $restored objects"
write_db $::env(ECO_DIR)/3_route.odb
