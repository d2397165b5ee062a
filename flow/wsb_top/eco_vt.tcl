# wsb_top threshold swaps on the routed ECO database
# Run through ORFS 'make run' in the eco variant, on the 6_1_fill.odb that
# the timing ECO wrote, which it writes back; the variant's final report,
# extraction and GDS follow.
#
# The timing ECO repairs setup before it adds hold buffers and reroutes, on
# parasitics that its new nets do not have yet. On run top-1.1c
# its routed top read -23.2 ps at SS once extracted, on two paths from the
# ingest registers to the south hop registers, whose long wires the
# estimate had read light. Here the top is extracted as the final report
# does it. On each path that misses setup or is within 10 ps of it, from its
# endpoint back, each RVT cell whose outputs keep 20 ps of hold slack gets
# its LVT twin, until the path has its 10 ps. A swap keeps the cell's
# footprint and pins, so every wire stays as routed, and a cell on a short
# path keeps its flavor. A resize would move pins and need the router, which
# on this database started over on every net (670,787 violations at 30% of
# its first pass on a trial of two resized drivers).

# Extraction drops the router's patch wires from the database, and sign-off
# then found four M2 patches of the database missing from the GDS (LVS,
# gds/wires). So a session of its own extracts, and this one reads its SPEF
# into a database that was never extracted.
set spef $::env(RESULTS_DIR)/6_1_fill_vt.spef
set extract $::env(RESULTS_DIR)/6_1_fill_vt_extract.tcl
set channel [open $extract w]
puts $channel "read_db $::env(RESULTS_DIR)/6_1_fill.odb"
puts $channel "define_process_corner -ext_model_index 0 X"
puts $channel "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $channel "write_spef $spef"
close $channel
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $extract >@ stdout 2>@ stderr
file delete $extract $::env(DESIGN_NAME).totCap

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_dont_use $::env(DONT_USE_CELLS)
foreach scene [sta::scenes] {
  read_spef -corner $scene $spef
}
set ::clock_tree_built 1
source $::env(WSB_ROOT)/flow/wsb_top/func.sdc
set_propagated_clock [all_clocks]

set setup_margin 10.0
set hold_guard 20.0
set swapped 0
# Least hold slack at any output of a cell, over both corners
proc eco_vt_hold {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
for {set pass 0} {$pass < 3} {incr pass} {
  set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 \
              -slack_max $setup_margin]
  utl::info FLW 974 [format "Pass %d: %d endpoints within %.0f ps of setup at SS." $pass [llength $ends] $setup_margin]
  if {$ends eq ""} {
    break
  }
  # A path end does not outlive a swap, so the endpoints are taken first and
  # each path is found again and read before its cells change.
  set endpoints [lmap end $ends {get_property $end endpoint}]
  set count 0
  foreach endpoint $endpoints {
    set path [lindex [find_timing_paths -to $endpoint -path_delay max -scenes slow] 0]
    set cells {}
    foreach point [lreverse [get_property $path points]] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        lappend cells [get_cells -of_objects $pin]
      }
    }
    foreach cell $cells {
      if {[get_property $endpoint slack_max] >= $setup_margin} {
        break
      }
      set inst [sta::sta_to_db_inst $cell]
      if {![regexp {^(.+)_ASAP7_75t_R$} [[$inst getMaster] getName] -> base]} {
        continue
      }
      set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
      if {$twin eq "NULL" || [eco_vt_hold $cell] < $hold_guard} {
        continue
      }
      $inst swapMaster $twin
      incr count
    }
  }
  utl::info FLW 975 "Pass $pass: $count cells swapped to LVT."
  incr swapped $count
  if {$count == 0} {
    break
  }
}
utl::info FLW 976 "$swapped cells swapped to LVT."
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
file delete $spef
write_db $::env(RESULTS_DIR)/6_1_fill.odb
