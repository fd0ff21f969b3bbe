# ----------------------------------------------------------------------
# 2_pins.tcl
# Port sides by interface
# ----------------------------------------------------------------------
# Hop engine west, network interface north, DMA with clock, reset and
# scan south, AHB-Lite east. West and east pins use a layer that passes
# over the macros standing against those edges.

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}

# A grade that takes a released block's place keeps its pins exactly:
# each signal pin is made with the released shape and fixed, and the pin
# placer does not run.
if {[info exists PIN_PLACEMENT_FILE]} {
  source $PIN_PLACEMENT_FILE
  set fixed_pins 0
  foreach {name layer_name x1 y1 x2 y2} $PIN_SHAPES {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "Pins: no port $name for the released pin"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus FIRM
    incr fixed_pins
  }
  set signal_ports 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr signal_ports
    }
  }
  if {$fixed_pins != $signal_ports} {
    error "Pins: $fixed_pins released pins for $signal_ports signal ports"
  }
  puts "Pins: $fixed_pins pins fixed as released ([file tail $PIN_PLACEMENT_FILE])"
  return
}

set core_box   [$block getCoreArea]
set die_box    [$block getDieArea]
set band_left  [expr {([$core_box xMin] + $BAND_FIRST * [$core_box dx]) / double($dbu)}]
set band_right [expr {([$core_box xMin] + $BAND_LAST * [$core_box dx]) / double($dbu)}]
set die_right  [expr {[$die_box xMax] / double($dbu)}]

set_io_pin_constraint -region left:*   -pin_names [port_names {hop_*}]
set_io_pin_constraint -region right:*  -pin_names [port_names {ahb_* hclk}]

# Ingress to the halo bank at the north-west, egress from the gather and
# the core reset flag at the north-east, both reaching over the band
set_io_pin_constraint -region top:0-$band_right           -pin_names [port_names {ni_rx_* ni_halo_credit}]
set_io_pin_constraint -region top:$band_left-$die_right     -pin_names [port_names {ni_tx_* ni_send_* ni_core_reset}]

# DMA staging, clock, reset and scan in the middle of the south edge
set_io_pin_constraint -region bottom:$band_left-$band_right \
  -pin_names [port_names {dma_* core_clk core_rst_n scan_*}]

place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V
