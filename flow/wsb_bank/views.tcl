# wsb_bank timing model for one corner, and with the slow corner the abstract
# Run through ORFS 'make run' with CORNER set to the corner's libraries and
# VIEWS_DB, VIEWS_CORNER, VIEWS_DIR, VIEWS_TREE and VIEWS_SPEF.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(WSB_ROOT)/flow/lib/views.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_DB)

# Parasitics
# A routed bank has its extracted SPEF. Before that the estimate uses the
# flow's RC, with clock wires on M5.
if {$::env(VIEWS_SPEF) ne ""} {
  read_spef $::env(VIEWS_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Constraints
# The SDC measures port budgets from the registers' mean arrival once the
# tree is built, so the flag goes ahead of it.
set ::clock_tree_built $::env(VIEWS_TREE)
views_read_sdc $::env(WSB_ROOT)/flow/wsb_bank/func.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Timing model
# The clock source latency is the top's, so the model holds only the bank's
# own insertion.
set corner $::env(VIEWS_CORNER)
set_clock_latency -source 0 [all_clocks]
file mkdir $::env(VIEWS_DIR)
write_timing_model -library_name wsb_bank_$corner -cell_name wsb_bank \
  $::env(VIEWS_DIR)/wsb_bank_$corner.lib

# Insertion and skew as the top sees them
# The top drives the clock pin from a BUFx12 beside it, with about 25 ps of
# slew at SS, and the bank's first clock buffers are 9 ps slower with that
# than with an ideal edge. The model itself takes the pin's slew from its
# tables, so the transition is set only after it is written.
set_input_transition 25 [get_ports clk]
set summary $::env(VIEWS_DIR)/wsb_bank_$corner.txt
set channel [open $summary w]
puts $channel "database  $::env(VIEWS_DB)"
puts $channel "libraries $::env(CORNER) ($corner)"
close $channel
if {$::clock_tree_built} {
  report_clock_latency -clocks clk >> $summary
  report_clock_skew -setup >> $summary
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    lappend arrivals [sta::time_sta_ui [lindex $corners 1]]
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  exec echo [format "register clock arrival (%d registers): min %.1f mean %.1f max %.1f, spread %.1f ps" \
    [llength $arrivals] [lindex $arrivals 0] $mean [lindex $arrivals end] \
    [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]] >> $summary
}

# Scan enable latency from the pin to every scan flop, for the top's shift
# budget. The false setup path that the flow gives scan_en goes first.
unset_path_exceptions -setup -from [get_ports scan_en]
set_input_delay 0 -clock clk [get_ports scan_en]
set arrivals {}
foreach pin [get_pins -hierarchical */SE] {
  lappend arrivals [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]
}
set arrivals [lsort -real $arrivals]
exec echo [format "scan_en arrival (%d scan flops): min %.1f max %.1f, spread %.1f ps" \
  [expr {[llength $arrivals] / 2}] [lindex $arrivals 0] [lindex $arrivals end] \
  [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]] >> $summary
puts [exec cat $summary]

# Abstract, with the M6 supply pins
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/wsb_bank.lef
}
