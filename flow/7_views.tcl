# ----------------------------------------------------------------------
# 7_views.tcl
# Hand-off views of the final layout
# ----------------------------------------------------------------------

set step $::env(VIEW_STEP)
if {$step ni {constraints SS TT FF}} {
  error "Views: VIEW_STEP must be constraints, SS, TT or FF, not $step"
}

# The constraints are written with all three corners loaded, so that
# each port budget counts from the register nearest the mean arrival at
# every corner. The models of a corner are written with that corner
# alone, because with several loaded a model takes the slow corner's
# delays for the fast view too, which would hide hold misses above.
set corners [expr {$step eq "constraints" ? {SS TT FF} : [list $step]}]

source flow/settings/platform.tcl
source flow/settings/floorplan.tcl

set design      $::env(DESIGN)
set results_dir $::env(RESULTS_DIR)
set views_dir   $results_dir/views
file mkdir $views_dir
set_thread_count $::env(NUM_THREADS)

# ======================================================================
# Final layout
# ======================================================================

define_corners {*}$corners
read_lef $TECH_LEF
foreach lef [concat $SC_LEF $MACRO_LEFS] {
  read_lef $lef
}
foreach corner $corners {
  foreach lib [concat [corner_libs $corner] $MACRO_LIBS] {
    read_liberty -corner $corner $lib
  }
}
read_db $results_dir/6_final.odb
source $RC_FILE

# The shift scenes must stand before the parasitics are read: a scene
# defined later is timed without wires.
set_mode func
set_mode shift
foreach corner $corners {
  define_scene shift_$corner -mode shift -liberty [concat [corner_libs $corner] $MACRO_LIBS]
}
set_mode func

# ======================================================================
# Parasitics
# ======================================================================

# The kit has one set of extraction rules, so one extraction serves
# every corner, under each corner's name.
if {$step eq "constraints"} {
  extract_parasitics -ext_model_file $RCX_RULES
  write_spef $views_dir/${design}_SS.spef
  file copy -force $views_dir/${design}_SS.spef $views_dir/${design}_TT.spef
  file copy -force $views_dir/${design}_SS.spef $views_dir/${design}_FF.spef
}
read_spef $views_dir/${design}_[lindex $corners 0].spef

# ======================================================================
# Constraints of each mode
# ======================================================================

proc read_lines {path} {
  set file [open $path]
  set lines [split [read -nonewline $file] "\n"]
  close $file
  return $lines
}

proc write_lines {path lines} {
  set file [open $path w]
  puts $file [join $lines "\n"]
  close $file
}

if {$step eq "constraints"} {
  # The project's constraints measure the tree's arrivals once the wires
  # are read, as sign-off does
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_mode shift
  read_sdc $::env(SHIFT_SDC_FILE)
  set_mode func

  # write_sdc names the libraries that it read and the slow library of
  # the driving cell. Both are taken out, so that the file serves at
  # every corner. The derates on the macros come once for each corner's
  # copy of their library and are kept once.
  foreach mode {func shift} {
    set raw $results_dir/7_views_${mode}_written.sdc
    write_sdc -mode $mode $raw
    set kept [list \
      "# Constraints of $design in $mode mode, written by make views from the" \
      "# final layout with the clock tree built. Times in ps, loads in fF."]
    set seen {}
    foreach line [read_lines $raw] {
      if {[regexp {^# (generated-by|libraries):} $line]} continue
      if {[string match "set_timing_derate *" $line]} {
        if {[dict exists $seen $line]} continue
        dict set seen $line 1
      }
      regsub {^(set_driving_cell) -library \S+ } $line {\1 } line
      lappend kept $line
    }
    write_lines $views_dir/${design}_$mode.sdc $kept
    file delete $raw
  }

  foreach scene [sta::scenes] {
    set name [$scene name]
    puts [format "Views: %-8s setup WNS %7.1f ps, hold WNS %6.1f ps" $name \
      [sta::worst_slack -max -scene $name] [sta::worst_slack -min -scene $name]]
  }
  puts "Views: constraints and SPEF written to $views_dir"
  exit
}

# ======================================================================
# Timing models
# ======================================================================

# The models are timed from the written constraints less the driving
# cell on the inputs. A model would count that cell into every arc from
# an input, the clock's too, and the level above puts its own drivers on
# the block's pins.
set corner $step
foreach mode {func shift} {
  set lines [read_lines $views_dir/${design}_$mode.sdc]
  set kept [lsearch -all -inline -not -glob $lines "set_driving_cell *"]
  if {[llength $lines] - [llength $kept] == 0} {
    error "Views: no set_driving_cell in ${design}_$mode.sdc"
  }
  set model_sdc $results_dir/7_views_${corner}_${mode}_model.sdc
  write_lines $model_sdc $kept
  set_mode $mode
  read_sdc $model_sdc
}
set_mode func

write_timing_model -scene $corner -library_name ${design}_$corner $views_dir/${design}_$corner.lib
write_timing_model -scene shift_$corner -library_name ${design}_shift_$corner \
  $views_dir/${design}_shift_$corner.lib
puts "Views: $corner timing models of both modes written"

# ======================================================================
# Abstract
# ======================================================================

if {$corner ne "SS"} {
  exit
}

# Every layer in use is obstructed over the whole die, M7 too. The band
# of M7 that the level above keeps for the torus bus is then opened
# again, between the band edges of the core.
set lef $views_dir/$design.lef
write_abstract_lef -bloat_occupied_layers $lef

set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set die_box   [$block getDieArea]
set core_box  [$block getCoreArea]
set band_low  [expr {round([$core_box xMin] + $BAND_FIRST * [$core_box dx]) / double($dbu)}]
set band_high [expr {round([$core_box xMin] + $BAND_LAST * [$core_box dx]) / double($dbu)}]
set width     [expr {[$die_box dx] / double($dbu)}]
set height    [expr {[$die_box dy] / double($dbu)}]

set text [join [read_lines $lef] "\n"]
set whole [format {(\n    LAYER %s ;\n)\s+RECT\s+0 0 %s %s ;\n} $BAND_LAYER \
  [string map {. \\.} [format %g $width]] [string map {. \\.} [format %g $height]]]
set split [format "\\1     RECT  0 0 %g %g ;\n     RECT  %g 0 %g %g ;\n" \
  $band_low $height $band_high $width $height]
if {[regsub -all $whole $text $split text] != 1} {
  error "Views: the abstract does not obstruct $BAND_LAYER with one rectangle over the die"
}
write_lines $lef [list $text]
puts [format "Views: abstract LEF written, %s open from x %.3f to %.3f um" $BAND_LAYER $band_low $band_high]
