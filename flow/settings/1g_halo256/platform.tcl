# ----------------------------------------------------------------------
# platform.tcl (one-macro halo derivative of the 1 GHz grade)
# Macro views of the derivative
# ----------------------------------------------------------------------
# The derivative reads the grade's values first, then its own.
set grade_file flow/settings/1g/[file tail [info script]]
if {[file exists $grade_file]} {
  source $grade_file
}

# The halo buffer is one 256x256 macro in place of four 256x64 ones.
set MACROS {fakeram7_64x256 fakeram_256x128 fakeram7_256x256}

set MACRO_LEFS     [lmap macro $MACROS { string cat $LEF_DIR/$macro.lef }]
set MACRO_LIBS     [lmap macro $MACROS { string cat $LIB_DIR/$macro.lib }]
set SLOW_LIB_FILES [concat [corner_libs SS] $MACRO_LIBS]
set FAST_LIB_FILES [concat [corner_libs FF] $MACRO_LIBS]
