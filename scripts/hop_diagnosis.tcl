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

# Database instances by their timing names, which drop the escapes
set database_names [dict create]
foreach inst [$block getInsts] {
  dict set database_names [string map {\\ {}} [$inst getName]] $inst
}
proc database_inst {name} {
  return [dict get $::database_names $name]
}
set period 888.8
set setup_unc 27.0
set hold_unc 8.0
set budget 500.0
set insertion(slow) [top_clock_bank_insertion $::env(TOP_BANK_VIEWS)/wsb_bank_slow.txt]
set insertion(fast) [top_clock_bank_insertion $::env(TOP_BANK_VIEWS)/wsb_bank_fast.txt]

source $::env(WSB_ROOT)/scripts/bank_port_groups.tcl
set groups $hop_port_groups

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

# Banks within the logic cone of a register, forward from its output or
# back from its data input
proc hop_banks {inst forward} {
  set banks {}
  set seen [dict create]
  set front {}
  foreach iterm [$inst getITerms] {
    if {$forward ? [$iterm isOutputSignal] : ([$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D")} {
      lappend front $iterm
    }
  }
  while {[llength $front]} {
    set next {}
    foreach iterm $front {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] == $forward} {
          continue
        }
        set cell [$other getInst]
        set name [$cell getName]
        if {[regexp {^u_bank\d$} $name]} {
          lappend banks $name
          continue
        }
        if {[top_clock_is_register $cell] || [dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        foreach pin [$cell getITerms] {
          if {$forward ? [$pin isOutputSignal] : [$pin isInputSignal]} {
            lappend next $pin
          }
        }
      }
    }
    set front $next
  }
  return [lsort -unique $banks]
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
  set bank_pin [[database_inst $bank] findITerm [lindex [split $name /] 1]]
  lassign [pin_location $bank_pin] pin_x pin_y
  puts $summary [format "== %s %s: worst outside setup slack %.1f ps at %s (pin at %.1f, %.1f um)" \
    $group $direction $slack $name $pin_x $pin_y]
  set file $out/hop_path_${group}_$direction.rpt
  report_checks -through $pin -path_delay max -format full_clock_expanded \
    -fields {slew cap fanout input_pins} -digits 1 > $file

  set path_end [lindex [find_timing_paths -through $pin -path_delay max -group_path_count 1] 0]
  # The path's pins come from the end back to the clock port. The data path
  # starts at the launching register's clock pin, or at the bank.
  set path_pins {}
  foreach path_pin [lreverse [[$path_end path] pins]] {
    if {[get_property $path_pin is_port]} {
      continue
    }
    set cell_name [get_full_name [get_cells -of_objects $path_pin]]
    if {![llength $path_pins]} {
      set inst [database_inst $cell_name]
      if {!([top_clock_is_register $inst] && [string match */CLK [get_full_name $path_pin]]) && ![$inst isBlock]} {
        continue
      }
    }
    lappend path_pins $path_pin
  }
  set path_nets {}

  # Banks that the launching register reaches, or that reach the capturing one
  set end_pin [expr {$direction eq "in" ? [lindex $path_pins 0] : [lindex $path_pins end]}]
  set end_inst [database_inst [get_full_name [get_cells -of_objects $end_pin]]]
  puts $summary "  [expr {$direction eq "in" ? "launching register reaches" : "capturing register is reached from"}]: [hop_banks $end_inst [expr {$direction eq "in"}]]"

  set previous ""
  set buffers 0
  foreach path_pin $path_pins {
    set inst_name [get_full_name [get_cells -of_objects $path_pin]]
    if {$inst_name eq $previous} {
      continue
    }
    set previous $inst_name
    set inst [database_inst $inst_name]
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
          set net_text [format "net %s: %d sinks%s" [$net getName] $sinks \
            [expr {[llength $banks] ? " ([join [lsort -unique $banks] { }])" : ""}]]
        }
      }
    }
    puts $summary [format "  %-60s %-24s at (%6.1f, %6.1f) um, %6.1f um from the pin  %s" \
      $inst_name $master $x $y $distance $net_text]
  }
  puts $summary "  buffers and inverters on the path: $buffers"
  if {[llength $path_nets]} {
    report_wire_length -net $path_nets -detailed_route -verbose -file $out/hop_wires_${group}_$direction.txt
  }
}
close $summary
puts [exec cat $out/hop_diagnosis.txt]

# Hop registers, launching into the banks or capturing from them
set capturing [dict create]
foreach pin [top_clock_capture_pins] {
  dict set capturing [get_full_name [get_cells -of_objects $pin]] 1
}
set launching [dict create]
foreach inst_name [dict keys [top_clock_hop_registers]] {
  if {![dict exists $capturing $inst_name]} {
    dict set launching $inst_name 1
  }
}
# Positions for scripts/hop_picture.py, which draws them
set positions [open $out/hop_registers.csv w]
set die [$block getDieArea]
puts $positions "kind,name,x0,y0,x1,y1"
puts $positions "die,die,[expr {[$die xMin] / $dbu}],[expr {[$die yMin] / $dbu}],[expr {[$die xMax] / $dbu}],[expr {[$die yMax] / $dbu}]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $positions "macro,[$inst getName],[expr {[$box xMin] / $dbu}],[expr {[$box yMin] / $dbu}],[expr {[$box xMax] / $dbu}],[expr {[$box yMax] / $dbu}]"
  }
}
foreach {kind registers} [list launching $launching capturing $capturing] {
  foreach inst_name [dict keys $registers] {
    set box [[database_inst $inst_name] getBBox]
    puts $positions "$kind,$inst_name,[expr {[$box xMin] / $dbu}],[expr {[$box yMin] / $dbu}],[expr {[$box xMax] / $dbu}],[expr {[$box yMax] / $dbu}]"
  }
}
close $positions
puts "hop: [dict size $launching] launching and [dict size $capturing] capturing registers in hop_registers.csv"
