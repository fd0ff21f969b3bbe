# ----------------------------------------------------------------------
# 2_pdn.tcl
# Power grid from the rails to the M9 mesh
# ----------------------------------------------------------------------

source flow/settings/pdn.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

foreach {layer resistance} $PDN_LAYER_RESISTANCE {
  set_layer_rc -layer $layer -resistance $resistance
}

# ======================================================================
# Core grid
# ======================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M9

foreach layer $PDN_RAILS {
  add_pdn_stripe -grid core -layer $layer -width $PDN_RAIL_WIDTH -pitch $PDN_RAIL_PITCH -offset 0 -followpins
}
foreach {layer width spacing pitch offset} $PDN_STRAPS {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $PDN_CUT_PITCH_M6_M7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $PDN_CUT_PITCH_M8_M9

# ======================================================================
# Macros
# ======================================================================

# The macros' supply pins are M4 rails across their whole width, joined
# to the M5 straps that pass over them.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [list {*}$MACROS] \
  -halo [list $MACRO_ROWS_HALO_X $MACRO_ROWS_HALO_Y $MACRO_ROWS_HALO_X $MACRO_ROWS_HALO_Y]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ======================================================================
# Band
# ======================================================================

# The M8 mesh reaches the straps only outside the band, so the cells
# there are fed sideways on the M5 and M6 straps. The grid keeps out of
# the M7 obstruction already; any strap or via on M7 that still lands in
# the band is removed here.
set band_low  [expr {round($band_llx * $dbu)}]
set band_high [expr {round($band_urx * $dbu)}]
set removed_shapes 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox xMax] <= $band_low || [$sbox xMin] >= $band_high} continue
      set layers {}
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$sbox getTechLayer] getName]]
      }
      if {$BAND_LAYER in $layers} {
        odb::dbSBox_destroy $sbox
        incr removed_shapes
      }
    }
  }
}
puts "Floorplan: $removed_shapes grid shapes on $BAND_LAYER removed from the band"
