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

# Input slew limit
# The model's setups hold for the SDC's 150 ps at an input, so every input
# but the clock gets that limit, and the top must repeat its wires to meet it.
# write_timing_model writes no limit of its own.
set channel [open $::env(VIEWS_DIR)/wsb_bank_$corner.lib]
set text [read $channel]
close $channel
set limited 0
set pattern {\n(\s*)pin\("([^"]+)"\) \{\n\s*direction : input;\n}
set pieces {}
set start 0
foreach {whole indent name} [regexp -all -inline -indices $pattern $text] {
  lassign $whole from to
  set pin [string range $text {*}$name]
  if {$pin eq "clk"} {
    continue
  }
  lappend pieces [string range $text $start $to]
  lappend pieces "[string range $text {*}$indent]  max_transition : 150.0;\n"
  set start [expr {$to + 1}]
  incr limited
}
lappend pieces [string range $text $start end]
set channel [open $::env(VIEWS_DIR)/wsb_bank_$corner.lib w]
puts -nonewline $channel [join $pieces ""]
close $channel
if {$limited == 0} {
  error "No input pin found in wsb_bank_$corner.lib for the slew limit."
}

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

  # The registers on the spine-to-bank hop: every register that a functional
  # input reaches or a functional output starts from. The top balances its
  # own hop registers against these. Clock, reset and the scan ports stay
  # out, since scan_en alone reaches every scan flop.
  set ports [get_ports {ing_* drn_* cmp_* dne_* ack_* rsp_* tag_* stg_*}]
  set registers {}
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      set cells [get_fanout -from $port -endpoints_only -only_cells -flat]
    } else {
      set cells [get_fanin -to $port -startpoints_only -only_cells -flat]
    }
    foreach cell $cells {
      dict set registers [get_full_name $cell] 1
    }
  }
  set port_arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    if {[dict exists $registers [get_full_name [$pin instance]]]} {
      lappend port_arrivals [sta::time_sta_ui [lindex $corners 1]]
    }
  }
  if {$port_arrivals eq ""} {
    error "No port register found for the hop's clock arrival."
  }
  set port_arrivals [lsort -real $port_arrivals]
  set mean [expr {[tcl::mathop::+ {*}$port_arrivals] / [llength $port_arrivals]}]
  exec echo [format "port register clock arrival (%d registers): min %.1f mean %.1f max %.1f, spread %.1f ps" \
    [llength $port_arrivals] [lindex $port_arrivals 0] $mean [lindex $port_arrivals end] \
    [expr {[lindex $port_arrivals end] - [lindex $port_arrivals 0]}]] >> $summary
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
