# wsb_top timing model for one corner, and with the slow corner the abstract
# Run as 'openroad -exit' with VIEWS_DB, VIEWS_SPEF, VIEWS_LIBS (the corner's
# Liberty files, the bank's model and the sensor's among them), VIEWS_CORNER
# (slow, typical or fast), VIEWS_LIB and VIEWS_LEF (empty for none).

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $root/flow/lib/views.tcl

suppress_message STA 1212
foreach file $::env(VIEWS_LIBS) {
  read_liberty $file
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# Constraints
# The port budgets are measured against the built tree, so the flag goes
# ahead of the SDC. The SDC's 10 fF on every output is left out as well as
# its driving cells. OpenSTA keeps a net's reduced parasitics, load included,
# once the SDC has timed the design, and write_timing_model anchors each
# clock-to-output table at the port's own load, so the chip's load would
# come on top of the 10 fF (40 ps late at SS on lnk_done_valid).
set ::clock_tree_built 1
rename ::set_load ::top_views_set_load
proc ::set_load {args} {}
views_read_sdc $root/flow/wsb_top/func.sdc
rename ::set_load {}
rename ::top_views_set_load ::set_load
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Timing model
set corner $::env(VIEWS_CORNER)
write_timing_model -library_name wsb_top_$corner -cell_name wsb_top $::env(VIEWS_LIB)

# Clock insertion, for the log
puts "database   $::env(VIEWS_DB)"
puts "parasitics $::env(VIEWS_SPEF)"
puts "corner     $corner"
report_clock_latency -clocks {clk reg_clk}

# Abstract, with the supply pins
if {$::env(VIEWS_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
}
