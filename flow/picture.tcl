# ----------------------------------------------------------------------
# picture.tcl
# Layout picture of a placed or routed DEF
# ----------------------------------------------------------------------
# Run by the open-source OpenROAD with QT_QPA_PLATFORM=offscreen:
#   openroad -exit flow/picture.tcl   (PICTURE_DEF and PICTURE_PNG set)

source flow/settings/platform.tcl

read_lef $TECH_LEF
foreach lef [concat $SC_LEF $MACRO_LEFS] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

if {[info exists ::env(PICTURE_ROUTED)] && $::env(PICTURE_ROUTED)} {
  # Routed view: signal and clock wires over the cells and macros,
  # without the supply grid, which would hide them
  save_image -resolution 0.25 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
} else {
  # Placement view: cells, macros, blockages and pins, without the grid
  save_image -resolution 0.25 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    $::env(PICTURE_PNG)
}
