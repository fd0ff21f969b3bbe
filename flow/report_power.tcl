# ----------------------------------------------------------------------
# report_power.tcl
# Workload power of each instance, whole and clock-only
# ----------------------------------------------------------------------

source flow/settings/platform.tcl

set results_dir $::env(RESULTS_DIR)
set report_dir  $::env(POWER_REPORT_DIR)
set corner      TT
file mkdir $report_dir
set_thread_count $::env(NUM_THREADS)

# ======================================================================
# Layout, wires and constraints at TT
# ======================================================================

read_lef $TECH_LEF
foreach lef [concat $SC_LEF $MACRO_LEFS] {
  read_lef $lef
}
set libs [concat [corner_libs $corner] $MACRO_LIBS]
foreach lib $libs {
  read_liberty $lib
}
read_db $results_dir/6_final.odb
set_mode func
define_scene func -mode func -liberty $libs
extract_parasitics -for_timing -ext_model_file $RCX_RULES
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# ======================================================================
# Activity of the workload
# ======================================================================

# The sign-off command's activity of the final netlist: a toggle rate per
# second and a duty for each pin, under its name with dots for slashes
set activity_file $::env(POWER_ACTIVITY)
if {![file exists $activity_file]} {
  error "Power report: no activity file $activity_file"
}
set file [open $activity_file]
set activities {}
while {[gets $file text] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $text -> name rate duty]} {
    dict set activities [subst -nocommands -novariables $name] [list $rate $duty]
  }
}
close $file

# Pins and ports on the clock network, from the netlist's trace
set clock_pins {}
set file [open $::env(POWER_CLOCK_PINS)]
while {[gets $file text] >= 0} {
  dict set clock_pins $text 1
}
close $file
if {![dict size $clock_pins]} {
  error "Power report: $::env(POWER_CLOCK_PINS) names no clock pin"
}

set pins 0
set annotated 0
set whole {}
set clock_only {}
foreach pin [get_pins -hierarchical *] {
  incr pins
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {![dict exists $activities $name]} {
    continue
  }
  incr annotated
  lassign [dict get $activities $name] rate duty
  dict lappend whole [list $rate $duty] $pin
  if {[dict exists $clock_pins $name]} {
    dict lappend clock_only [list $rate $duty] $pin
  } else {
    dict lappend clock_only [list 0 $duty] $pin
  }
}
if {$annotated != $pins} {
  error "Power report: $activity_file names $annotated of the $pins pins of this layout"
}

# ======================================================================
# Power of each instance, once for each activity
# ======================================================================

proc write_instances {groups clock_only path} {
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] ne "input" || ![dict exists $::activities $name]} {
      continue
    }
    lassign [dict get $::activities $name] rate duty
    if {$clock_only && ![dict exists $::clock_pins $name]} {
      set rate 0
    }
    set_power_activity -input_ports $port -density [expr {$rate * 1e-12}] -duty $duty
  }
  dict for {value members} $groups {
    lassign $value rate duty
    set_power_activity -pins $members -density [expr {$rate * 1e-12}] -duty $duty
  }
  set table [open $path w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    set values [sta::instance_power $inst [sta::cmd_scene]]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}$values] \t]
  }
  close $table
}

write_instances $whole 0 $report_dir/instances.tsv
write_instances $clock_only 1 $report_dir/instances_clock_only.tsv
puts "Power report: $pins pins annotated, tables in $report_dir"
