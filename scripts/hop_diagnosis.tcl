# Spine-to-bank hops of wsb_top from the top's own database and the bank's timing model
# Run through ORFS 'make run' with HOP_DB, HOP_SPEF (or empty for estimates)
# and HOP_OUT set.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(WSB_ROOT)/flow/lib/top_clock.tcl
read_db $::env(HOP_DB)
set out $::env(HOP_OUT)
file mkdir $out

if {$::env(HOP_SPEF) ne ""} {
  foreach scene [sta::scenes] {
    read_spef -corner $scene $::env(HOP_SPEF)
  }
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source $::env(WSB_ROOT)/flow/wsb_top/func.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set period 888.8
set setup_unc 27.0
set hold_unc 8.0
set budget 500.0
set insertion(slow) [top_clock_bank_insertion $::env(TOP_BANK_VIEWS)/wsb_bank_slow.txt]
set insertion(fast) [top_clock_bank_insertion $::env(TOP_BANK_VIEWS)/wsb_bank_fast.txt]

set groups {
  ingest      in  {ing_*}
  drain       in  {drn_valid drn_last drn_index[*] drn_old[*]}
  drain       out {rsp_* drn_bad}
  completion  in  {cmp_valid cmp_index[*]}
  completion  out {tag_* cmp_drop}
  staged      out {stg_*}
  done        in  {dne_*}
  acknowledge in  {ack_valid ack_index[*]}
  acknowledge out {ack_ok ack_err}
}

proc value {pin property} {
  set number [get_property $pin $property]
  if {$number eq "" || $number eq "INF" || $number eq "-INF" || abs($number) > 1e20} {
    return ""
  }
  return $number
}

proc worst {values kind} {
  set result ""
  foreach number $values {
    if {$number eq ""} continue
    if {$result eq "" || ($kind eq "max" ? $number > $result : $number < $result)} {
      set result $number
    }
  }
  return $result
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $::dbu}]]
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $::dbu}]]
}

# Bank clock edge: the clock pin's arrival plus the views' insertion
proc bank_mean {bank corner} {
  set pin [get_pins $bank/clk]
  set scene [expr {$corner eq "slow" ? "max" : "min"}]
  set arrival [value $pin arrival_${scene}_rise]
  return [expr {$arrival + $::insertion($corner)}]
}

# Outside slack of every pin of a group, from the top's timing with the model
set table [open $out/hop_pins.txt w]
puts $table "group dir pin outside_setup outside_hold"
set worst_pins {}
foreach {group direction patterns} $groups {
  set least_setup ""
  set least_hold ""
  foreach index {0 1 2 3} {
    set bank u_bank$index
    set mean_slow [bank_mean $bank slow]
    set mean_fast [bank_mean $bank fast]
    foreach pattern $patterns {
      foreach pin [get_pins -quiet $bank/$pattern] {
        set late [worst [list [value $pin arrival_max_rise] [value $pin arrival_max_fall]] max]
        set early [worst [list [value $pin arrival_min_rise] [value $pin arrival_min_fall]] min]
        set slack_late [value $pin slack_max]
        set slack_early [value $pin slack_min]
        if {$late eq "" || $slack_late eq ""} {
          continue
        }
        if {$direction eq "in"} {
          set outside_setup [expr {$budget - ($late - $mean_slow)}]
        } else {
          set inside_setup [expr {$period - $setup_unc - $budget - ($late - $mean_slow)}]
          set outside_setup [expr {$slack_late - $inside_setup}]
        }
        set outside_hold ""
        if {$early ne "" && $slack_early ne ""} {
          if {$direction eq "in"} {
            set outside_hold [expr {$early - $mean_fast}]
          } else {
            set outside_hold [expr {$slack_early - ($early - $mean_fast - $hold_unc)}]
          }
          if {$least_hold eq "" || $outside_hold < $least_hold} {
            set least_hold $outside_hold
          }
        }
        puts $table [format "%s %s %s %.1f %s" $group $direction [get_full_name $pin] $outside_setup \
          [expr {$outside_hold eq "" ? "NA" : [format %.1f $outside_hold]}]]
        if {$least_setup eq "" || $outside_setup < [lindex $least_setup 0]} {
          set least_setup [list $outside_setup $pin]
        }
      }
    }
  }
  if {$least_setup ne ""} {
    lappend worst_pins $group $direction {*}$least_setup
    puts [format "hop: %-12s %-3s outside setup %7.1f ps at %s, outside hold %s ps" $group $direction \
      [lindex $least_setup 0] [get_full_name [lindex $least_setup 1]] \
      [expr {$least_hold eq "" ? "NA" : [format %.1f $least_hold]}]]
  }
}
close $table

# Worst pin of each group: its path and where each of its cells sits
set summary [open $out/hop_diagnosis.txt w]
foreach {group direction slack pin} $worst_pins {
  set name [get_full_name $pin]
  set bank [lindex [split $name /] 0]
  set bank_pin [[$block findInst $bank] findITerm [lindex [split $name /] 1]]
  lassign [pin_location $bank_pin] pin_x pin_y
  puts $summary [format "== %s %s: worst outside setup slack %.1f ps at %s (pin at %.1f, %.1f um)" \
    $group $direction $slack $name $pin_x $pin_y]
  set file $out/hop_path_${group}_$direction.rpt
  report_checks -through $pin -path_delay max -format full_clock_expanded \
    -fields {slew cap fanout input_pins} -digits 1 > $file

  set path_end [lindex [find_timing_paths -through $pin -path_delay max -group_path_count 1] 0]
  set path_pins [[$path_end path] pins]
  set path_nets {}

  # Banks that the launching register reaches, or that reach the capturing one
  if {$direction eq "in"} {
    set ends [all_fanout -from [lindex $path_pins 0] -endpoints_only -flat]
  } else {
    set ends [all_fanin -to [lindex $path_pins end] -startpoints_only -flat]
  }
  set reached {}
  foreach end $ends {
    if {[regexp {^(u_bank\d)/} [get_full_name $end] -> which]} {
      dict incr reached $which
    }
  }
  puts $summary "  [expr {$direction eq "in" ? "launching register reaches" : "capturing register is reached from"}]: [dict keys $reached]"

  set previous ""
  set buffers 0
  foreach path_pin [[$path_end path] pins] {
    set inst_name [get_full_name [get_cells -of_objects $path_pin]]
    if {$inst_name eq $previous} {
      continue
    }
    set previous $inst_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      incr buffers
    }
    lassign [location $inst] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set net_text ""
    if {![$inst isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
          lappend path_nets [$net getName]
          set sinks 0
          set banks {}
          foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
              incr sinks
              set load_name [[$load getInst] getName]
              if {[regexp {^u_bank\d$} $load_name]} {
                lappend banks $load_name
              }
            }
          }
          set wire [$net getWire]
          set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / $dbu}]
          set net_text [format "net %s: %d sinks%s, %.1f um routed" [$net getName] $sinks \
            [expr {[llength $banks] ? " ([join [lsort -unique $banks] { }])" : ""}] $length]
        }
      }
    }
    puts $summary [format "  %-60s %-24s at (%6.1f, %6.1f) um, %6.1f um from the pin  %s" \
      $inst_name $master $x $y $distance $net_text]
  }
  puts $summary "  buffers and inverters on the path: $buffers"
  if {[llength $path_nets]} {
    report_wire_length -net [get_nets $path_nets] -detailed_route -verbose -file $out/hop_wires_${group}_$direction.txt
  }
}
close $summary
puts [exec cat $out/hop_diagnosis.txt]

# Picture with the hop registers highlighted: launching into the banks in
# the first colour, capturing from them in the second
set bank_inputs {}
set bank_outputs {}
foreach {group direction patterns} $groups {
  foreach pattern $patterns {
    if {$direction eq "in"} {
      lappend bank_inputs {*}[get_pins -quiet u_bank*/$pattern]
    } else {
      lappend bank_outputs {*}[get_pins -quiet u_bank*/$pattern]
    }
  }
}
set launching [dict create]
foreach start [all_fanin -to $bank_inputs -startpoints_only -flat] {
  set inst_name [get_full_name [get_cells -of_objects $start]]
  if {![string match u_bank* $inst_name]} {
    dict set launching $inst_name 1
  }
}
set capturing [dict create]
foreach end [all_fanout -from $bank_outputs -endpoints_only -flat] {
  set inst_name [get_full_name [get_cells -of_objects $end]]
  if {![string match u_bank* $inst_name]} {
    dict set capturing $inst_name 1
  }
}
foreach inst_name [dict keys $launching] {
  gui::highlight_inst $inst_name 0
}
foreach inst_name [dict keys $capturing] {
  gui::highlight_inst $inst_name 1
}
puts "hop: [dict size $launching] launching and [dict size $capturing] capturing registers highlighted"
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} $out/hop_registers.png
