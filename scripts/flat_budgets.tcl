# Hop budgets of wsb_top's banks, split at the bank boundary: a flat timing
# session of flat_timing.tcl, then for each bank pin the outside and inside
# shares and slacks, the worst path of each port group, and the top's port
# paths. scripts/flat_budgets.py runs it.

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir flat_timing.tcl]
set period [expr {$mode eq "func" ? 888.8 : 10000.0}]
set setup_unc 27.0
set hold_unc 8.0

# Port groups: the hop's, then reset, test and chain ports
source [file join $script_dir bank_port_groups.tcl]
set groups [concat $hop_port_groups {
  reset       in  {rst_n}
  scan_enable in  {scan_en}
  scan_chain  in  {scan_in[*]}
  scan_chain  out {scan_out[*]}
}]

# Budgets of the bank's ports in this mode, from the bank's own constraints
# The bank's SDC for the mode is read in an interpreter of its own, in which
# the commands that set a port's budget, hold it constant or take its setup
# away are recorded and the rest do nothing. A command that the reader does
# not know stops the check.
proc bank_budgets {sdc} {
  set reader [interp create]
  $reader eval {
    rename source read_file
    proc source {file} {}
    foreach name {create_clock set_clock_uncertainty set_timing_derate set_driving_cell set_load set_input_transition} {
      proc $name {args} {}
    }
    foreach name {get_lib_cells get_clocks all_inputs all_outputs} {
      proc $name {args} { return {} }
    }
    proc get_ports {patterns} { return [list ports $patterns] }
    proc at_mean_arrival {clock} { return [list -clock $clock] }
    set ::records {}
    proc set_input_delay {args} { lappend ::records [list input {*}$args] }
    proc set_output_delay {args} { lappend ::records [list output {*}$args] }
    proc set_case_analysis {value objects} { lappend ::records [list case $value $objects] }
    proc set_false_path {args} { lappend ::records [list false {*}$args] }
    set ::env(SIGNOFF_MODE) 1
  }
  $reader eval [list read_file $sdc]
  set records [$reader eval {set ::records}]
  interp delete $reader
  return $records
}
proc port_matches {objects port} {
  if {[lindex $objects 0] ne "ports"} { return 0 }
  foreach pattern [lindex $objects 1] {
    if {[string match [string map {[ \\[ ] \\]} $pattern] $port]} { return 1 }
  }
  return 0
}
# The budget of one port: {max min setup_timed held}, from the last command
# that names it for each figure, as an SDC reads
proc port_budget {records direction port} {
  set max ""; set min ""; set setup_timed 1; set held ""
  set kind [expr {$direction eq "in" ? "input" : "output"}]
  foreach record $records {
    set args [lassign $record what]
    if {$what eq "case"} {
      if {[port_matches [lindex $args 1] $port]} { set held [lindex $args 0] }
      continue
    }
    if {$what eq "false"} {
      set side [expr {$direction eq "in" ? "-from" : "-to"}]
      set index [lsearch -exact $args $side]
      if {$index >= 0 && [port_matches [lindex $args $index+1] $port]
          && "-hold" ni $args} { set setup_timed 0 }
      continue
    }
    if {$what ne $kind || ![port_matches [lindex $args end] $port]} continue
    set value ""
    for {set index 0} {$index < [llength $args] - 1} {incr index} {
      set word [lindex $args $index]
      if {$word in {-clock -reference_pin}} { incr index; continue }
      if {[string is double -strict $word]} { set value $word }
    }
    if {$value eq ""} { error "no delay in '$record'" }
    if {"-min" ni $args} { set max $value }
    if {"-max" ni $args} { set min $value }
  }
  if {$held eq "" && ($max eq "" || $min eq "")} {
    error "the bank's constraints give $port no budget in mode $::mode"
  }
  return [list $max $min $setup_timed $held]
}
set bank_sdc $::env(FLAT_BANK_SDC)
set bank_records [bank_budgets $bank_sdc]
puts "budget: bank constraints $bank_sdc, [llength $bank_records] port commands"

# A bank is clocked by clk alone, so the arrivals at its pins count from
# launches on clk. In shift mode scan_en also carries an input delay on
# reg_clk for the register port's chain, and that tree's earlier edge would
# otherwise stand as scan_en's earliest arrival at every bank. A pin's
# arrival property takes every clock, so scan_en's are read path by path.
proc clk_arrival {pin min_max} {
  set worst ""
  foreach vertex [[sta::find_pin [get_full_name $pin]] vertices] {
    foreach rf {rise fall} {
      set paths [$vertex path_iterator $rf $min_max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) } [$path tag] -> clock]} {
          error "no launching clock in the tag '[$path tag]' at [get_full_name $pin]"
        }
        if {$clock ne "clk"} continue
        set time [sta::time_sta_ui [$path arrival]]
        if {$worst eq "" || ($min_max eq "max" ? $time > $worst : $time < $worst)} { set worst $time }
      }
      $paths finish
    }
  }
  return $worst
}

proc num {value} {
  if {$value eq "" || $value eq "INF" || $value eq "-INF" || abs($value) > 1e20} { return "" }
  return $value
}
proc worst_of {list kind} {
  set best ""
  foreach value $list {
    if {$value eq ""} continue
    if {$best eq "" || ($kind eq "min" ? $value < $best : $value > $best)} { set best $value }
  }
  return $best
}

# Mean clock arrival of each bank's registers and of the spine's
set bank_means {}
set sums {}
foreach {name value} $arrival {
  # SRAM clock pins do not count in the mean, as in the port budgets
  if {[string match fakeram* [get_property [get_cells $name] ref_name]]} continue
  set key spine
  regexp {^(u_bank\d)/} $name -> key
  dict lappend sums $key $value
}
set clocks [open $out/budget_clock.txt w]
foreach key [lsort [dict keys $sums]] {
  set values [dict get $sums $key]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  dict set bank_means $key $mean
  puts $clocks [format "registers %s count %d min %.1f mean %.1f max %.1f" $key [llength $values] \
    [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}
# Bank gates and clock pins
proc mean_arrival {pin} {
  set values {}
  foreach prop {arrival_max_rise arrival_min_rise} { lappend values [num [get_property $pin $prop]] }
  return [format "late %.1f early %.1f mean %.1f" [lindex $values 0] [lindex $values 1] \
    [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]]
}
foreach index {0 1 2 3} {
  puts $clocks "gate $index CLK [mean_arrival [get_pins u_bank_gate$index.u_gate.gate/CLK]]"
  puts $clocks "gate $index GCLK [mean_arrival [get_pins u_bank_gate$index.u_gate.gate/GCLK]]"
  foreach pin [get_pins -of_objects [get_nets u_bank$index/clk]] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
    puts $clocks "bank $index clock load [get_full_name $pin] [mean_arrival $pin]"
  }
}
close $clocks

# Each pin: outside and inside shares and the flat slack, setup and hold
set rows [open $out/budget_pins.txt w]
puts $rows "bank group dir pin budget_max budget_min flat_setup out_setup in_setup flat_hold out_hold in_hold outside_max inside_max outside_min inside_min"
set mismatches 0
foreach {group direction patterns} $groups {
  foreach index {0 1 2 3} {
    set bank u_bank$index
    set mean [dict get $bank_means $bank]
    foreach pattern $patterns {
      foreach pin [get_pins -quiet $bank/$pattern] {
        set name [get_full_name $pin]
        lassign [port_budget $bank_records $direction [get_name $pin]] budget budget_min setup_timed held
        set inner [get_nets -quiet $name]
        set outer [get_nets -quiet -of_objects $pin]
        if {$inner eq "" || $outer eq ""} { puts $rows "$index $group $direction $name missing_net"; continue }
        set inner_leaves {}
        foreach leaf [get_pins -quiet -of_objects $inner] {
          if {![get_property $leaf is_hierarchical]} { lappend inner_leaves $leaf }
        }
        set outer_leaves {}
        foreach leaf [get_pins -quiet -of_objects $outer] {
          if {![get_property $leaf is_hierarchical] && [get_property $leaf direction] eq "input"} { lappend outer_leaves $leaf }
        }
        set late {}; set early {}; set setup {}; set hold {}
        if {$direction eq "in"} {
          foreach leaf $inner_leaves {
            if {[get_property $leaf direction] ne "input"} continue
            if {$group eq "scan_enable"} {
              lappend late [clk_arrival $leaf max]
              lappend early [clk_arrival $leaf min]
            } else {
              lappend late [num [get_property $leaf arrival_max_rise]] [num [get_property $leaf arrival_max_fall]]
              lappend early [num [get_property $leaf arrival_min_rise]] [num [get_property $leaf arrival_min_fall]]
            }
            lappend setup [num [get_property $leaf slack_max]]
            lappend hold [num [get_property $leaf slack_min]]
          }
        } else {
          foreach leaf $inner_leaves {
            if {[get_property $leaf direction] ne "output"} continue
            lappend late [num [get_property $leaf arrival_max_rise]] [num [get_property $leaf arrival_max_fall]]
            lappend early [num [get_property $leaf arrival_min_rise]] [num [get_property $leaf arrival_min_fall]]
          }
          foreach leaf $outer_leaves {
            lappend setup [num [get_property $leaf slack_max]]
            lappend hold [num [get_property $leaf slack_min]]
          }
        }
        set late [worst_of $late max]
        set early [worst_of $early min]
        set setup [worst_of $setup min]
        set hold [worst_of $hold min]
        # A port that the bank's constraints hold constant has no split, and
        # it must not switch in flat timing either.
        if {$held ne ""} {
          if {$late ne "" || $early ne ""} {
            puts $rows "$index $group $direction $name held_at_bank_but_switching"
            incr mismatches
          }
          continue
        }
        if {!$setup_timed} {
          set late ""; set setup ""
        }
        set outside_max ""; set inside_max ""; set outside_min ""; set inside_min ""
        set out_setup ""; set in_setup ""; set out_hold ""; set in_hold ""
        if {$direction eq "in"} {
          if {$late ne ""} { set outside_max [expr {$late - $mean}]; set out_setup [expr {$budget - $outside_max}] }
          if {$early ne ""} { set outside_min [expr {$early - $mean}]; set out_hold [expr {$outside_min - $budget_min}] }
          if {$setup ne "" && $out_setup ne ""} { set in_setup [expr {$setup - $out_setup}] }
          if {$hold ne "" && $out_hold ne ""} { set in_hold [expr {$hold - $out_hold}] }
        } else {
          if {$late ne ""} { set inside_max [expr {$late - $mean}]; set in_setup [expr {$period - $setup_unc - $budget - $inside_max}] }
          if {$early ne ""} { set inside_min [expr {$early - $mean}]; set in_hold [expr {$inside_min + $budget_min - $hold_unc}] }
          if {$setup ne "" && $in_setup ne ""} { set out_setup [expr {$setup - $in_setup}] }
          if {$hold ne "" && $in_hold ne ""} { set out_hold [expr {$hold - $in_hold}] }
        }
        set fields [list $index $group $direction $name [expr {$setup_timed ? $budget : "NA"}] $budget_min]
        foreach value [list $setup $out_setup $in_setup $hold $out_hold $in_hold $outside_max $inside_max $outside_min $inside_min] {
          lappend fields [expr {$value eq "" ? "NA" : [format %.1f $value]}]
        }
        puts $rows [join $fields " "]
      }
    }
  }
}
close $rows

puts "budget: ports held at the bank but switching in flat timing $mismatches"

# Worst full path of each group and direction
foreach {group direction patterns} $groups {
  set pins {}
  foreach pattern $patterns { lappend pins {*}[get_pins -quiet u_bank*/$pattern] }
  foreach {side check} {max setup min hold} {
    report_checks -through $pins -path_delay $side -format full_clock_expanded -fields {slew cap input_pins} \
      -digits 1 > $out/budget_path_${group}_${direction}_$check.rpt
  }
}

# The top's own ports
foreach {label from to} {
  scan_in_ports  {scan_in[*]} {}
  scan_out_ports {} {scan_out[*]}
  rst_n_port     {rst_n} {}
  reg_rst_n_port {reg_rst_n} {}
  scan_en_port   {scan_en} {}
  link_in_ports  {lnk_wr_valid lnk_wr_data* lnk_wr_mask* lnk_wr_tag* lnk_wr_last lnk_done_ready lnk_ack_valid lnk_ack_entry*} {}
  link_out_ports {} {lnk_wr_ready lnk_done_valid lnk_done_tag* lnk_done_entry* lnk_done_err lnk_crd_valid lnk_online}
  mc_in_ports    {mc_stg_ready mc_drn_valid mc_drn_last mc_drn_entry* mc_drn_old* mc_cmp_valid mc_cmp_entry*} {}
  mc_out_ports   {} {mc_stg_valid mc_stg_entry* mc_stg_tag* mc_stg_full mc_stg_err mc_drn_ready mc_rsp_* mc_cmp_ready mc_online}
  reg_in_ports   {reg_req reg_write reg_addr* reg_wdata*} {}
  reg_out_ports  {} {reg_ack reg_rdata* reg_err}
} {
  set options {}
  if {$from ne ""} { lappend options -from [get_ports $from] }
  if {$to ne ""} { lappend options -to [get_ports $to] }
  foreach {side check} {max setup min hold} {
    set least [checks $out/budget_port_${label}_$check.rpt {*}$options -path_delay $side -group_path_count 40 -endpoint_path_count 1]
    puts "budget: $label $check $least"
  }
}
puts "budget: done"
