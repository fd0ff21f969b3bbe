# ----------------------------------------------------------------------
# bad_views.tcl
# Hand-off views spoiled on purpose, for the views check to fail
# ----------------------------------------------------------------------

lassign $argv views_dir spoiled_dir design

# The parasitics are linked rather than copied, and the layout is left
# out as a missing file
file delete -force $spoiled_dir
file mkdir $spoiled_dir
foreach path [glob -directory $views_dir *] {
  set name [file tail $path]
  if {[file extension $name] eq ".gds"} {
    continue
  } elseif {[file extension $name] eq ".spef"} {
    file link -symbolic $spoiled_dir/$name [file normalize $path]
  } else {
    file copy $path $spoiled_dir/$name
  }
}

proc spoil {name pattern replacement} {
  set path $::spoiled_dir/$name
  set file [open $path]
  set text [read $file]
  close $file
  if {![regsub -all -line $pattern $text $replacement text]} {
    error "bad_views: no '$pattern' in $name"
  }
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

# An output turned into an input
spoil $design.lef {(PIN dma_ready\n    DIRECTION) OUTPUT} {\1 INPUT}

# A west pin on the north edge
spoil $design.lef {(PIN hop_sum_valid\n(.*\n){4}\s+RECT).*;} {\1  50 192.2 50.032 192.24 ;}

# An M7 obstruction in the band
spoil $design.lef {(LAYER M7 ;\n)} "\\1     RECT  100 0 110 192.24 ;\n"

# A line that no Liberty reader takes, in a model no timing step reads
spoil ${design}_shift_TT.lib {^(  cell \("[^"]*"\) \{)$} "\\1\n    this line is not Liberty"

# The fast model in place of the slow one
file copy -force $spoiled_dir/${design}_FF.lib $spoiled_dir/${design}_SS.lib
spoil ${design}_SS.lib {^library \(\S+\)} "library (${design}_SS)"

# The sign-off procedures sourced again, and an object that matches nothing
spoil ${design}_func.sdc {\Z} "\nsource /opt/signoff/sdc.tcl\nset_load -pin_load 5 \[get_ports {ni_tx_dat\[0\]}\]\n"

# Output loads left out, and an input hold budget 300 ps early
spoil ${design}_shift.sdc {^set_load .*\n} ""
spoil ${design}_shift.sdc {^set_input_delay 0\.0000 (-clock \S+ \S+ -min .*\{scan_in\[18\]\}\]$)} {set_input_delay -300.0000 \1}
