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
# ahead of the SDC. views_read_sdc leaves out the SDC's driving cells and its
# 10 fF on every output, which would otherwise put the chip's load on top of
# it (40 ps late at SS on lnk_done_valid). ::top_views leaves out the flow's
# extra hold margins at the capture registers and bank clock pins, which are
# for repair, not for the chip.
set ::clock_tree_built 1
set ::top_views 1
views_read_sdc $root/flow/wsb_top/func.sdc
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
