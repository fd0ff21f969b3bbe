# ----------------------------------------------------------------------
# bad_clock_join.tcl
# Final database with one clover SRAM clock misjoined
# ----------------------------------------------------------------------
# Reads BAD_INPUT, moves the clock pin of u_clover0's macro from its
# join driver to the root net behind the core clock mux, so that it
# arrives far ahead of its -80 ps plan, and writes BAD_OUTPUT.

read_db $::env(BAD_INPUT)
set block [ord::get_db_block]

set mux_output [[$block findInst u_core_clock_mux.u_select] findITerm Y]
set root [$mux_output getNet]
set clock_pin [[$block findInst u_clover0.u_macro] findITerm clk]
puts "Fault: [[$clock_pin getInst] getName] clk moved from [[$clock_pin getNet] getName] to [$root getName]"
$clock_pin disconnect
$clock_pin connect $root

write_db $::env(BAD_OUTPUT)
