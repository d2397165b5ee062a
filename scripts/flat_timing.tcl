# Flat timing of wsb_top and its four banks at one corner, in OpenSTA
# Inputs come from FLAT_CORNER, FLAT_MODE, FLAT_TOP, FLAT_BANK and FLAT_OUT,
# as scripts/flat_timing.py sets them.

set corner $::env(FLAT_CORNER)
set mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "func"}]
set top $::env(FLAT_TOP)
set bank $::env(FLAT_BANK)
set out $::env(FLAT_OUT)
set root [file dirname [file dirname [file normalize [info script]]]]
set kit $::env(FLOW_HOME)/platforms/asap7
lassign [dict get {slow {SS ss} fast {FF ff}} $corner] pvt view
set banks {u_bank0 u_bank1 u_bank2 u_bank3}
set sensor u_tsdm

set start [clock seconds]
proc stage {name} { puts "flat_timing: $name at [expr {[clock seconds] - $::start}] s" }
file mkdir $out
file delete {*}[glob -nocomplain $out/*.rpt]
set summary [open $out/summary.txt w]
proc figure {name value} { puts $::summary "$name $value"; flush $::summary }
proc problem {text} { figure error $text; puts "flat_timing: $text" }
proc present {file} {
  if {[file exists $file]} { return 1 }
  problem "missing $file"
  return 0
}
# Slack in ps with one decimal; NA where no path was found.
proc ps {value} {
  if {$value eq "" || abs($value) > 1e20} { return NA }
  return [format %.1f $value]
}
# Runs report_checks with the given options, adds its text to a report, and
# returns the least slack in it.
proc checks {file args} {
  sta::redirect_string_begin
  report_checks {*}$args -format full_clock_expanded -fields {slew cap fanout} -digits 1
  set text [sta::redirect_string_end]
  set report [open $file a]
  puts $report $text
  close $report
  set least ""
  foreach {line slack} [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack \(} $text] {
    if {$least eq "" || $slack < $least} { set least $slack }
  }
  return [ps $least]
}
figure corner $corner
figure mode $mode

# Libraries: the standard cells of the corner (RVT and LVT are used, SLVT is
# read in case), the SRAMs' only view, the sensor's view of the corner. The
# bank is read as its netlist, never as its timing model.
suppress_msg 1212
foreach vt {RVT LVT SLVT} {
  foreach name [list AO_${vt}_${pvt}_nldm_211120.lib.gz INVBUF_${vt}_${pvt}_nldm_220122.lib.gz \
                  OA_${vt}_${pvt}_nldm_211120.lib.gz SEQ_${vt}_${pvt}_nldm_220123.lib \
                  SIMPLE_${vt}_${pvt}_nldm_211120.lib.gz] {
    if {[present $kit/lib/NLDM/asap7sc7p5t_$name]} { read_liberty $kit/lib/NLDM/asap7sc7p5t_$name }
  }
}
foreach file [list $kit/lib/NLDM/fakeram_256x64.lib $kit/lib/NLDM/fakeram7_256x32.lib \
                $root/views/tsdm/tsdm_$view.lib] {
  if {[present $file]} { read_liberty $file }
}

stage "libraries read"
# Netlists: the top instantiates wsb_bank, so linking it makes one flat design.
foreach file [list $bank/layout/final.v $top/layout/final.v] {
  if {[present $file]} { read_verilog $file }
}
link_design wsb_top

stage "linked"
# Every leaf instance has a Liberty cell; the banks are netlists.
set boxes {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] in {"" NULL}} {
    lappend boxes "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
set report [open $out/link.rpt w]
puts $report [join $boxes \n]
close $report
figure black_boxes [llength $boxes]
figure banks_flat [llength [lmap name $banks {
  set cell [get_cells -quiet $name]
  if {$cell eq "" || ![get_property $cell is_hierarchical]} continue
  set name
}]]
figure srams [llength [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram*"]]
figure sensors [llength [get_cells -quiet -filter "ref_name == tsdm" $sensor]]

stage "checked the link"
# Parasitics, the top's first: reading a net of the top replaces its
# parasitics, while a bank's piece of a boundary net joins the top's.
if {[present $top/parasitics/$pvt.spef]} { read_spef $top/parasitics/$pvt.spef }
foreach name $banks {
  if {[present $bank/parasitics/$pvt.spef]} { read_spef -path $name $bank/parasitics/$pvt.spef }
}

stage "parasitics read"
# Annotation: every driver that has a load has parasitics, all the way to each load.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set report [open $out/annotation.rpt w]
puts $report $text
close $report
set unannotated 0
set partial -1
set part none
foreach line [split $text \n] {
  if {[regexp {^Found (\d+) unannotated} $line]} { set part none_annotated; continue }
  if {[regexp {^Found (\d+) partially} $line -> count]} { set part partial; set partial $count; continue }
  if {$part eq "none_annotated" && [regexp {^ (\S+)$} $line -> name]} {
    # A driver without loads needs none; a name not found counts.
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { incr unannotated; continue }
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    if {[$edges has_next]} { incr unannotated }
    $edges finish
  }
}
figure spef_unannotated_drivers $unannotated
figure spef_partial_drivers [expr {$partial < 0 ? "NA" : $partial}]

stage "annotation checked"
# Constraints: the top's mode as sign-off reads it, on a built tree. The
# SRAMs have only a typical view, so they take 10% as at the bank's own
# sign-off.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set failed 0
if {[present $root/flow/wsb_top/$mode.sdc]} {
  set failed [catch {source $root/flow/wsb_top/$mode.sdc} message]
}
if {$failed} {
  error $message
}
set_propagated_clock [all_clocks]
foreach chosen [array names ::clock_arrival::chosen] { puts "flat_timing: port delays of $chosen" }
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
sta::redirect_string_begin
check_setup -verbose
set text [sta::redirect_string_end]
set report [open $out/check_setup.rpt w]
puts $report $text
close $report
# A register that the flat clock does not reach, and an endpoint in a bank
# that no path constrains, drop out of every figure.
set unclocked 0
regexp {There are (\d+) unclocked} $text -> unclocked
figure unclocked_registers $unclocked
set unconstrained ""
regexp {unconstrained endpoints\.\n((?:  [^\n]*\n?)*)} $text -> unconstrained
figure bank_unconstrained_endpoints [regexp -all -line {^  u_bank\d/} $unconstrained]

stage "constraints read"
# Whole design: both checks at either corner.
foreach {side check} {max setup min hold} {
  figure ${check}_wns [ps [worst_slack -$side]]
  figure ${check}_tns [ps [total_negative_slack -$side]]
  figure ${check}_failing [sta::endpoint_violation_count $side]
  checks $out/$check.rpt -path_delay $side -group_path_count 10 -endpoint_path_count 1
}

stage "whole design reported"
# Paths across the boundary between the spine and the banks.
set boundary [get_pins -of_objects [get_cells $banks]]
foreach {side check} {max setup min hold} {
  figure boundary_${check}_wns [checks $out/boundary_$check.rpt -through $boundary \
    -path_delay $side -group_path_count 10 -endpoint_path_count 1]
}

stage "boundary reported"
# Every endpoint with its slack, and the least in each bank, to compare with
# the bank's own sign-off.
foreach {side check} {max setup min hold} {
  report_checks -path_delay $side -format end -group_path_count 1000000 -endpoint_path_count 1 \
    -digits 1 > $out/endpoints_$check.rpt
  set least {}
  set report [open $out/endpoints_$check.rpt]
  while {[gets $report line] >= 0} {
    if {![regexp {^(u_bank\d)/\S+ .* (-?[0-9.]+) \((?:MET|VIOLATED)\)$} $line -> name slack]} continue
    if {![dict exists $least $name] || $slack < [dict get $least $name]} { dict set least $name $slack }
  }
  close $report
  foreach name $banks {
    figure ${name}_${check}_wns [ps [expr {[dict exists $least $name] ? [dict get $least $name] : ""}]]
  }
}

stage "endpoints reported"
# Hop skew: at each bank pin but the clock and reset, the clock arrival of every
# register that the pin's paths end on, less that of every register they
# start from. Arrivals are the mean of early and late, as the port budgets
# take them.
set arrival [dict create]
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
  dict set arrival [get_full_name [$pin instance]] [sta::time_sta_ui [lindex [dict values $corners] 0]]
}
proc registers {cells} {
  set names {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if {[dict exists $::arrival $name]} { lappend names $name }
  }
  return [lsort -unique $names]
}
set hop_skew 0.0
set hop_worst ""
set hops 0
foreach name $banks {
  foreach pin [get_pins -of_objects [get_cells $name]] {
    # The last reset stage of each bank is clocked from the bank's own branch
    # ahead of the bank's tree, so its hop is judged by setup and hold alone.
    if {[get_full_name $pin] in [list $name/clk $name/rst_n]} continue
    set launch [registers [get_fanin -to $pin -startpoints_only -only_cells -flat]]
    set capture [registers [get_fanout -from $pin -endpoints_only -only_cells -flat]]
    foreach from $launch {
      foreach to $capture {
        incr hops
        set skew [expr {[dict get $arrival $to] - [dict get $arrival $from]}]
        if {abs($skew) > abs($hop_skew)} {
          set hop_skew $skew
          set hop_worst "[get_full_name $pin]: $from to $to"
        }
      }
    }
  }
}
figure hop_pairs $hops
figure hop_skew [format %.1f $hop_skew]
puts "flat_timing: largest hop skew [format %.1f $hop_skew] ps at $hop_worst"

# The sensor's pins: the checks at each data input, and the paths that its
# outputs start.
set inputs [get_pins -quiet -filter "direction == input" $sensor/*]
# All but its clock
set inputs [lsearch -all -inline -not -exact [lmap pin $inputs { get_full_name $pin }] $sensor/clk]
set outputs [get_pins -quiet -filter "direction == output" $sensor/*]
if {![llength $inputs]} { problem "no data input on $sensor" }
if {![llength $outputs]} { problem "no output on $sensor" }
foreach {side check} {max setup min hold} {
  foreach pin $inputs {
    figure sensor_[file tail $pin]_$check [checks $out/sensor.rpt -to [get_pins $pin] -path_delay $side]
  }
  if {[llength $outputs]} {
    figure sensor_out_$check [checks $out/sensor.rpt -through $outputs -path_delay $side \
      -group_path_count 5 -endpoint_path_count 1]
  }
}
stage "sensor reported"
figure done 1
close $summary
