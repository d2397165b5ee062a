# Hop budgets of wsb_top's banks, split at the bank boundary: a flat timing
# session of flat_timing.tcl, then for each bank pin the outside and inside
# shares and slacks, the worst path of each port group, and the top's port
# paths. scripts/flat_budgets.py runs it.

source [file join [file dirname [file normalize [info script]]] flat_timing.tcl]
set period [expr {$mode eq "func" ? 888.8 : 10000.0}]
set setup_unc 27.0
set hold_unc 8.0

# Port groups: direction, ports and the outside share of the cycle
set groups {
  ingest      in  {ing_*}                                   500
  drain       in  {drn_valid drn_last drn_index[*] drn_old[*]} 500
  drain       out {rsp_* drn_bad}                           500
  completion  in  {cmp_valid cmp_index[*]}                  500
  completion  out {tag_* cmp_drop}                          500
  staged      out {stg_*}                                   500
  done        in  {dne_*}                                   500
  acknowledge in  {ack_valid ack_index[*]}                  500
  acknowledge out {ack_ok ack_err}                          500
  reset       in  {rst_n}                                   500
  scan_enable in  {scan_en}                                 500
  scan_chain  in  {scan_in[*]}                              CHAIN_IN
  scan_chain  out {scan_out[*]}                             CHAIN_OUT
}
set chain_budgets [expr {$mode eq "func" ? {CHAIN_IN 700 CHAIN_OUT 600} : {CHAIN_IN 5500 CHAIN_OUT 5500}}]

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
puts $rows "bank group dir pin budget flat_setup out_setup in_setup flat_hold out_hold in_hold outside_max inside_max outside_min inside_min"
foreach {group direction patterns budget} $groups {
  if {[dict exists $chain_budgets $budget]} { set budget [dict get $chain_budgets $budget] }
  foreach index {0 1 2 3} {
    set bank u_bank$index
    set mean [dict get $bank_means $bank]
    foreach pattern $patterns {
      foreach pin [get_pins -quiet $bank/$pattern] {
        set name [get_full_name $pin]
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
            lappend late [num [get_property $leaf arrival_max_rise]] [num [get_property $leaf arrival_max_fall]]
            lappend early [num [get_property $leaf arrival_min_rise]] [num [get_property $leaf arrival_min_fall]]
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
        set outside_max ""; set inside_max ""; set outside_min ""; set inside_min ""
        set out_setup ""; set in_setup ""; set out_hold ""; set in_hold ""
        if {$direction eq "in"} {
          if {$late ne ""} { set outside_max [expr {$late - $mean}]; set out_setup [expr {$budget - $outside_max}] }
          if {$early ne ""} { set outside_min [expr {$early - $mean}]; set out_hold $outside_min }
          if {$setup ne "" && $out_setup ne ""} { set in_setup [expr {$setup - $out_setup}] }
          if {$hold ne "" && $out_hold ne ""} { set in_hold [expr {$hold - $out_hold}] }
        } else {
          if {$late ne ""} { set inside_max [expr {$late - $mean}]; set in_setup [expr {$period - $setup_unc - $budget - $inside_max}] }
          if {$early ne ""} { set inside_min [expr {$early - $mean}]; set in_hold [expr {$inside_min - $hold_unc}] }
          if {$setup ne "" && $in_setup ne ""} { set out_setup [expr {$setup - $in_setup}] }
          if {$hold ne "" && $in_hold ne ""} { set out_hold [expr {$hold - $in_hold}] }
        }
        set fields [list $index $group $direction $name $budget]
        foreach value [list $setup $out_setup $in_setup $hold $out_hold $in_hold $outside_max $inside_max $outside_min $inside_min] {
          lappend fields [expr {$value eq "" ? "NA" : [format %.1f $value]}]
        }
        puts $rows [join $fields " "]
      }
    }
  }
}
close $rows

# Worst full path of each group and direction
foreach {group direction patterns budget} $groups {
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
