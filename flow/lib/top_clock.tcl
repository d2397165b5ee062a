# Procedures of the top's clock tree hooks

source $::env(WSB_ROOT)/flow/lib/bank_report.tcl

proc top_clock_sensor {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "tsdm"} {
      return $inst
    }
  }
  utl::error FLW 945 "No sensor instance."
}

proc top_clock_reset_flop {index} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "u_bank_gate$index.bank_rst_n*" [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      return $inst
    }
  }
  utl::error FLW 946 "No last reset stage for bank $index."
}

# A point in the spine 1 um from a bank pin, on the pin's row
proc top_clock_pin_point {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set bank [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] -> x y
  set row [expr {round(0.27 * $dbu)}]
  set y [expr {($y / $row) * $row}]
  if {abs($x - [$bank xMax]) < abs($x - [$bank xMin])} {
    return [list [expr {[$bank xMax] + $dbu}] $y]
  }
  return [list [expr {[$bank xMin] - 3 * $dbu}] $y]
}

# The first net below the clock port that branches, past the trunk's buffers
proc top_clock_root {net} {
  while {1} {
    set loads [$net getITerms]
    set inputs {}
    foreach iterm $loads {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return $net
    }
    set inst [[lindex $inputs 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm Y] getNet]
  }
}

proc top_clock_buffer {name master_name net x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

# Bank clock buffers
# A BUFx12 beside the gate, one halfway and one beside the bank's clock pin.
# With the gate's buffer alone driving the 120 um, the bank pin and the last
# reset stage beside it saw 190 to 230 ps of slew at SS, and the bank's
# registers came 20 ps later than its timing model has them.
proc top_clock_bank_buffer {index} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gate [$block findInst "u_bank_gate$index.u_gate.gate"]
  set gated [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  lassign [$gate getLocation] x y
  set x [expr {$index % 2 == 0 ? $x - 4 * $dbu : $x + 4 * $dbu}]
  lassign [top_clock_pin_point [[$block findInst u_bank$index] findITerm clk]] pin_x pin_y
  set row [expr {round(0.27 * $dbu)}]
  set middle_x [expr {($x + $pin_x) / 2}]
  set middle_y [expr {(($y + $pin_y) / 2 / $row) * $row}]

  set output [top_clock_buffer clkbuf_bank$index BUFx12_ASAP7_75t_L $gated $x $y]
  set output [top_clock_buffer clkmid_bank$index BUFx12_ASAP7_75t_L $output $middle_x $middle_y]
  set output [top_clock_buffer clkpin_bank$index BUFx12_ASAP7_75t_L $output $pin_x $pin_y]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  utl::info FLW 947 "Bank $index clock: gate, three BUFx12, then [llength $loads] loads."
}

# Mean insertion of the bank's port registers, as its views' summary gives it
proc top_clock_bank_insertion {summary} {
  set channel [open $summary]
  set text [read $channel]
  close $channel
  if {![regexp {port register clock arrival \(\d+ registers\): min \S+ mean (\S+)} $text -> mean]} {
    utl::error FLW 948 "No port register clock arrival in $summary."
  }
  return $mean
}

# The spine's registers on the spine-to-bank hop: every register that a bank
# output reaches, or that starts a path to a bank input, clock and reset
# aside. The search walks the database through the logic between them,
# because OpenROAD's get_fanin crashed on the banks' pins.
proc top_clock_is_register {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match DFF* $name] || [string match SDF* $name]}]
}

proc top_clock_walk {iterm forward depth} {
  if {$depth > 40} {
    return
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    return
  }
  foreach other [$net getITerms] {
    set inst [$other getInst]
    if {[$other isOutputSignal] == $forward || [[$inst getMaster] isBlock] ||
        [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    if {[top_clock_is_register $inst]} {
      dict set ::top_clock_hop [string map {\\ {}} [$inst getName]] 1
      continue
    }
    foreach next [$inst getITerms] {
      if {($forward && [$next isOutputSignal]) || (!$forward && [$next isInputSignal])} {
        set key "[$inst getName] $forward"
        if {![dict exists $::top_clock_seen $key]} {
          dict set ::top_clock_seen $key 1
          top_clock_walk $next $forward [expr {$depth + 1}]
        }
      }
    }
  }
}

proc top_clock_hop_registers {} {
  if {[info exists ::top_clock_hop]} {
    return $::top_clock_hop
  }
  set block [ord::get_db_block]
  set ::top_clock_hop [dict create]
  set ::top_clock_seen [dict create]
  foreach index {0 1 2 3} {
    foreach iterm [[$block findInst u_bank$index] getITerms] {
      if {[[$iterm getMTerm] getName] in {clk rst_n} || [$iterm getNet] eq "NULL"} {
        continue
      }
      top_clock_walk $iterm [$iterm isOutputSignal] 0
    }
  }
  unset ::top_clock_seen
  utl::info FLW 952 "[dict size $::top_clock_hop] spine registers on the spine-to-bank hop."
  return $::top_clock_hop
}

# Clock arrival at SS in ps of each spine register on the hop, by its clock pin
proc top_clock_hop_arrivals {} {
  set hop [top_clock_hop_registers]
  set arrivals [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    if {[dict exists $hop [sta::get_full_name [$pin instance]]]} {
      dict set arrivals [sta::get_full_name $pin] [sta::time_sta_ui [dict get $corners slow]]
    }
  }
  return $arrivals
}

# Mean clock arrival at SS in ps: the spine's registers on the hop, and each
# bank's port registers as its pin's arrival plus the bank's insertion
proc top_clock_arrivals {bank_insertion} {
  set spine [dict values [top_clock_hop_arrivals]]
  set spine_mean [expr {[tcl::mathop::+ {*}$spine] / [llength $spine]}]
  set spine_sorted [lsort -real $spine]
  set banks {}
  foreach index {0 1 2 3} {
    set pin [sta::get_port_pin_error pin u_bank$index/clk]
    set vertex [lindex [$pin vertices] 0]
    set arrival [dict get [::clock_arrival::at_vertex $vertex rise] clk slow]
    lappend banks [expr {[sta::time_sta_ui $arrival] + $bank_insertion}]
  }
  return [list $spine_mean [lindex $spine_sorted 0] [lindex $spine_sorted end] [llength $spine] $banks]
}

# Delay the spine or the banks until their mean arrivals meet
# Buffers go in one at a time at the root: ahead of the spine's tree (all the
# root net's loads except the gates' side) when the banks are later, or ahead
# of the four gates when the spine is later. Each is measured, and one that
# does not bring the means closer is taken out again. A buffer ahead of the
# gates also speeds the spine, because the root net loses their wires.
proc top_clock_difference {bank_insertion} {
  top_clock_estimate
  lassign [top_clock_arrivals $bank_insertion] spine_mean - - - banks
  set difference [expr {[tcl::mathop::+ {*}$banks] / 4.0 - $spine_mean}]
  utl::info FLW 949 [format "Spine mean %.1f ps, banks %s ps, difference %.1f ps." $spine_mean \
    [join [lmap value $banks {format %.1f $value}] " "] $difference]
  return $difference
}

proc top_clock_balance {root bank_insertion tolerance} {
  set block [ord::get_db_block]
  lassign [[[$root getFirstOutput] getInst] getLocation] x y
  set difference [top_clock_difference $bank_insertion]
  set chain 0
  while {abs($difference) > $tolerance && $chain < 12} {
    set side [expr {$difference > 0 ? "spine" : "banks"}]
    set loads {}
    foreach iterm [$root getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set bank_side [expr {[string match u_bank_gate* [$inst getName]] || [string match clkdelay_banks* [$inst getName]]}]
      if {($side eq "banks") == $bank_side} {
        lappend loads $iterm
      }
    }
    set output [top_clock_buffer clkdelay_$side$chain BUFx4_ASAP7_75t_L $root $x $y]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    set next [top_clock_difference $bank_insertion]
    if {abs($next) >= abs($difference)} {
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $root
      }
      odb::dbInst_destroy [$block findInst clkdelay_$side$chain]
      odb::dbNet_destroy $output
      top_clock_difference $bank_insertion
      utl::info FLW 950 "A buffer ahead of the $side did not help and was taken out."
      return
    }
    set difference $next
    incr chain
  }
}

# Spine clock gates, every ICG but the four bank gates
proc top_clock_spine_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![string match u_bank_gate* [$inst getName]]} {
      lappend gates $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
}

# Register clock pins below a net, through the tree's buffers
proc top_clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend sinks {*}[top_clock_sinks [$output getNet]]
    } else {
      lappend sinks [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $sinks
}

# Mean arrival at SS of the registers behind each spine clock gate, and of
# the spine's other registers
proc top_clock_gate_lines {} {
  # Arrivals by pin name, which the database spells with escaped brackets
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict set arrivals [sta::get_full_name $pin] [dict get $corners slow]
  }
  set gated {}
  set lines {}
  foreach gate [top_clock_spine_gates] {
    set values {}
    foreach pin [top_clock_sinks [[$gate findITerm GCLK] getNet]] {
      if {[dict exists $arrivals $pin]} {
        lappend values [sta::time_sta_ui [dict get $arrivals $pin]]
        dict set gated $pin 1
      }
    }
    if {$values eq ""} {
      lappend lines "gate [$gate getName]: no registers"
      continue
    }
    lappend lines [format "gate %s: %d registers, clock arrival mean %.1f ps at SS" [$gate getName] \
      [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
  set values {}
  dict for {pin arrival} $arrivals {
    if {![dict exists $gated $pin] && ![string match u_bank_gate* $pin]} {
      lappend values [sta::time_sta_ui $arrival]
    }
  }
  lappend lines [format "ungated spine registers %d: clock arrival mean %.1f ps at SS" [llength $values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  return $lines
}

# Tree report: arrivals, then setup and hold at both corners
proc top_clock_report {file bank_insertion title} {
  lassign [top_clock_arrivals $bank_insertion] spine_mean spine_min spine_max count banks
  set lines [list $title \
    [format "spine hop registers %d: clock arrival min %.1f mean %.1f max %.1f ps at SS" $count $spine_min $spine_mean $spine_max] \
    [format "bank port registers by pin arrival plus %.1f ps: %s ps" $bank_insertion [join [lmap value $banks {format %.1f $value}] " "]] \
    {*}[top_clock_gate_lines] {*}[bank_slack_lines]]
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel

  sta::redirect_file_append_begin $file
  foreach scene [sta::scenes] {
    report_checks -path_delay max -scenes $scene -group_path_count 10 -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -scenes $scene -group_path_count 10 -fields {slew cap fanout} -digits 1
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area
  sta::redirect_file_end
  return $lines
}

# Clock pin arrival at SS in ps of bank INDEX
proc top_clock_bank_pin {index} {
  sta::worst_slack_cmd max
  set pin [sta::get_port_pin_error pin u_bank$index/clk]
  set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk slow]
  return [sta::time_sta_ui $arrival]
}

# Each bank's port registers at the spine's hop registers
# A bank's branch gets BUFx4 cells ahead of its middle buffer while its port
# registers are early by more than 10 ps: one first, whose delay sets the
# branch's step (15 ps at SS on M5 estimates, 25 ps on M3's), then as many
# as keep the branch early. The middle buffer's size that brings them
# nearest is kept at the end. A buffer
# ahead of all four gates moved them by about 50 ps, and the branches differ
# by up to 13 ps anyway. The four branches are apart below the root, so each
# estimate serves all four.
proc top_clock_bank_gaps {target bank_insertion} {
  return [lmap index {0 1 2 3} {expr {$target - [top_clock_bank_pin $index] - $bank_insertion}}]
}

proc top_clock_banks_to_spine {bank_insertion} {
  set block [ord::get_db_block]
  set sizes {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L
             BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4_ASAP7_75t_L}
  top_clock_estimate
  set spine [dict values [top_clock_hop_arrivals]]
  set target [expr {[tcl::mathop::+ {*}$spine] / [llength $spine]}]
  set added {0 0 0 0}
  set steps {0 0 0 0}
  set gaps [top_clock_bank_gaps $target $bank_insertion]
  for {set pass 0} {$pass < 6} {incr pass} {
    set counts {0 0 0 0}
    foreach index {0 1 2 3} gap $gaps step $steps {
      if {$gap <= 10.0} {
        continue
      }
      set buffer [$block findInst clkmid_bank$index]
      lassign [$buffer getLocation] x y
      set count [expr {$step > 0 ? max(1, int(floor(($gap - 5.0) / $step))) : 1}]
      for {set one 0} {$one < $count} {incr one} {
        set number 0
        while {[$block findInst clkdelay_bank${index}_$number] ne "NULL"} {
          incr number
        }
        set input [$buffer findITerm A]
        set output [top_clock_buffer clkdelay_bank${index}_$number BUFx4_ASAP7_75t_L [$input getNet] $x $y]
        $input disconnect
        $input connect $output
      }
      lset counts $index $count
      lset added $index [expr {[lindex $added $index] + $count}]
    }
    if {[tcl::mathop::+ {*}$counts] == 0} {
      break
    }
    top_clock_estimate
    set next [top_clock_bank_gaps $target $bank_insertion]
    # Each branch's step, from its first buffer
    foreach index {0 1 2 3} count $counts {
      if {$count > 0 && [lindex $steps $index] == 0} {
        lset steps $index [expr {max(5.0, ([lindex $gaps $index] - [lindex $next $index]) / $count)}]
      }
    }
    set gaps $next
  }
  set best [lmap index {0 1 2 3} {[[$block findInst clkmid_bank$index] getMaster] getName}]
  set best_gaps [top_clock_bank_gaps $target $bank_insertion]
  foreach size $sizes {
    foreach index {0 1 2 3} {
      [$block findInst clkmid_bank$index] swapMaster [[ord::get_db] findMaster $size]
    }
    top_clock_estimate
    foreach index {0 1 2 3} gap [top_clock_bank_gaps $target $bank_insertion] {
      if {abs($gap) < abs([lindex $best_gaps $index])} {
        lset best $index $size
        lset best_gaps $index $gap
      }
    }
  }
  foreach index {0 1 2 3} {
    [$block findInst clkmid_bank$index] swapMaster [[ord::get_db] findMaster [lindex $best $index]]
    utl::info FLW 953 [format "Bank %d clock: %d BUFx4 added to its branch and a %s in its middle, port registers %.1f ps before the spine's." \
      $index [lindex $added $index] [lindex $best $index] [lindex $best_gaps $index]]
  }
  top_clock_estimate
}

# Clock sinks far from their leaf buffer
# The tree builder left a few registers on leaf buffers 80 to 150 um away,
# and their clock pins saw up to 249 ps of slew at TT against 60 ps
# (u_return_mux.return_rsp_data_north[224] in clean-1.1b). Each register
# more than 40 um from its leaf moves to the nearest leaf buffer of the same
# tree whose output sees the clock within 10 ps of its own leaf's. Returns
# the nets that lost or gained a pin.
proc top_clock_leaf_arrival {leaf} {
  return [get_property [get_pins [$leaf getName]/Y] arrival_max_rise]
}

proc top_clock_near_leaves {} {
  set block [ord::get_db_block]
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_leaf_\d+_(.+)$} [$inst getName] -> tree]} {
      dict lappend leaves $tree $inst
    }
  }
  set far [expr {round(40.0 * [$block getDbUnitsPerMicron])}]
  set nets {}
  dict for {tree buffers} $leaves {
    foreach leaf $buffers {
      set net [[$leaf findITerm Y] getNet]
      lassign [$leaf getLocation] leaf_x leaf_y
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        lassign [[$iterm getInst] getLocation] x y
        if {abs($x - $leaf_x) + abs($y - $leaf_y) <= $far} {
          continue
        }
        set nearest $leaf
        set nearest_distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
        set arrival [top_clock_leaf_arrival $leaf]
        foreach other $buffers {
          lassign [$other getLocation] other_x other_y
          set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
          if {$distance < $nearest_distance && abs([top_clock_leaf_arrival $other] - $arrival) <= 10.0} {
            set nearest $other
            set nearest_distance $distance
          }
        }
        if {$nearest eq $leaf} {
          continue
        }
        set target [[$nearest findITerm Y] getNet]
        $iterm disconnect
        $iterm connect $target
        lappend nets $net $target
        utl::info FLW 964 "Clock pin of [[$iterm getInst] getName] moved from [$leaf getName] to [$nearest getName]."
      }
    }
  }
  return $nets
}

# Parasitics of the balance
# The tree stage estimates from placement. The global route stage balances
# again on the global route's parasitics, with ::top_clock_routed set and an
# incremental route open: each estimate routes the nets edited since the last
# one and opens the next round.
proc top_clock_estimate {} {
  if {[info exists ::top_clock_routed] && $::top_clock_routed} {
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
  } else {
    estimate_parasitics -placement
  }
}

# Clock arrival at SS in ps of every register clock pin of clk, by name
proc top_clock_register_arrivals {} {
  set arrivals [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict set arrivals [sta::get_full_name $pin] [sta::time_sta_ui [dict get $corners slow]]
  }
  return $arrivals
}

# The tree below a node: a node is a clock buffer or a spine clock gate.
# Returns the nodes that its output drives and the clock pins of the
# registers that it drives directly, by name.
proc top_clock_node_loads {inst} {
  set output [$inst findITerm Y]
  if {$output eq "NULL"} {
    set output [$inst findITerm GCLK]
  }
  set nodes {}
  set registers {}
  set net [$output getNet]
  if {$net eq "NULL"} {
    return [list {} {}]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    if {[string match BUF* $master] || [string match ICG* $master]} {
      lappend nodes $load
    } elseif {[top_clock_is_register $load]} {
      lappend registers [string map {\\ {}} "[$load getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return [list $nodes $registers]
}

# Arrivals of every register below INST
proc top_clock_below {inst arrivals} {
  lassign [top_clock_node_loads $inst] nodes registers
  set values {}
  foreach pin $registers {
    if {[dict exists $arrivals $pin]} {
      lappend values [dict get $arrivals $pin]
    }
  }
  foreach node $nodes {
    lappend values {*}[top_clock_below $node $arrivals]
  }
  return $values
}

# The spine's tree: every load of the root net but the bank gates and the
# bank side's delay chain
proc top_clock_spine_nodes {root} {
  set nodes {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match u_bank_gate* [$inst getName]] && ![string match clkdelay_banks* [$inst getName]]} {
      lappend nodes $inst
    }
  }
  return $nodes
}

# Mean arrival of the registers that each node drives directly, by node
proc top_clock_leaf_means {nodes arrivals} {
  set means [dict create]
  foreach node $nodes {
    lassign [top_clock_node_loads $node] children registers
    set values {}
    foreach pin $registers {
      if {[dict exists $arrivals $pin]} {
        lappend values [dict get $arrivals $pin]
      }
    }
    if {$values ne ""} {
      dict set means [$node getName] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    dict for {name mean} [top_clock_leaf_means $children $arrivals] {
      dict set means $name $mean
    }
  }
  return $means
}

# COUNT BUFx2 between a node's clock input and the net that drives it
proc top_clock_chain_ahead {inst count} {
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    set input [$inst findITerm CLK]
  }
  lassign [$inst getLocation] x y
  set net [$input getNet]
  set first ""
  for {set step 0} {$step < $count} {incr step} {
    set name $::top_clock_prefix[incr ::top_clock_trims]
    if {$first eq ""} {
      set first $name
    }
    set net [top_clock_buffer $name BUFx2_ASAP7_75t_L $net $x $y]
  }
  $input disconnect
  $input connect $net
  lappend ::top_clock_chains [list $first $name $count]
}

# A BUFx12 at a node that takes over the registers that the node drives
# directly, where the node also drives the tree further down or is a clock
# gate, so that the registers can be delayed alone
proc top_clock_take_registers {inst} {
  set output [$inst findITerm Y]
  if {$output eq "NULL"} {
    set output [$inst findITerm GCLK]
  }
  set registers {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal] && [top_clock_is_register [$iterm getInst]]} {
      lappend registers $iterm
    }
  }
  lassign [$inst getLocation] x y
  set net [top_clock_buffer $::top_clock_prefix[incr ::top_clock_trims] BUFx12_ASAP7_75t_L [$output getNet] $x $y]
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $net
  }
}

# One pass, from a node down. A node whose registers all arrive early gets
# BUFx2 cells ahead of its input, as many as keep its latest register within
# TOLERANCE of TARGET, and its children count that delay as ADDED. A node
# that drives registers alone takes their mean to the target instead. A
# clock gate or a node that also drives the tree further down hands its own
# registers to a new BUFx12, which the next pass delays alone. Returns the
# buffers added.
proc top_clock_raise {inst arrivals target step tolerance added} {
  set values [top_clock_below $inst $arrivals]
  if {$values eq ""} {
    return 0
  }
  lassign [top_clock_node_loads $inst] nodes registers
  set buffered [string match BUF* [[$inst getMaster] getName]]
  if {$nodes eq "" && $buffered} {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values] + $added}]
    set count [expr {round(($target - $mean) / $step)}]
  } else {
    set latest [expr {[tcl::mathfunc::max {*}$values] + $added}]
    set count [expr {int(floor(($target + $tolerance - $latest) / $step))}]
  }
  set buffers 0
  if {$count >= 1} {
    top_clock_chain_ahead $inst $count
    set buffers $count
    set added [expr {$added + $count * $step}]
  }
  # Registers that a clock gate or a branching node drives directly, while
  # early by a step or more
  set own {}
  foreach pin $registers {
    if {[dict exists $arrivals $pin]} {
      lappend own [dict get $arrivals $pin]
    }
  }
  if {$own ne "" && ($nodes ne "" || !$buffered)} {
    set mean [expr {[tcl::mathop::+ {*}$own] / [llength $own] + $added}]
    if {round(($target - $mean) / $step) >= 1} {
      top_clock_take_registers $inst
      incr buffers
    }
  }
  foreach node $nodes {
    incr buffers [top_clock_raise $node $arrivals $target $step $tolerance $added]
  }
  return $buffers
}

# Spine registers at one arrival
# The tree builder leaves the spine's registers over about 130 ps at SS: the
# gated data registers of the staged and done queues near the root 100 ps
# before the hop registers beside the bank pins (clean-1.1b: 491 and 502 ps
# against 598 ps). Paths between them then lose that skew, and so do the
# port registers against their mean. Every spine register is delayed to the
# latest leaf's mean less 5 ps: each pass runs top_clock_raise from the
# root, the first at 30 ps a step so that it falls short rather than beyond
# (a BUFx2 in a chain took 26 ps at SS on the M3 estimate), and the later
# ones at the step that the chains of the pass before took. PREFIX names the
# new cells.
proc top_clock_balance_spine {root prefix} {
  set ::top_clock_prefix $prefix
  set ::top_clock_trims 0
  top_clock_estimate
  set arrivals [top_clock_register_arrivals]
  set nodes [top_clock_spine_nodes $root]
  set means [dict values [top_clock_leaf_means $nodes $arrivals]]
  set target [expr {[tcl::mathfunc::max {*}$means] - 5.0}]
  set step 30.0
  for {set pass 0} {$pass < 4} {incr pass} {
    set values {}
    foreach node $nodes {
      lappend values {*}[top_clock_below $node $arrivals]
    }
    set values [lsort -real $values]
    utl::info FLW 954 [format "Spine registers %d: clock arrival %.1f to %.1f ps, mean %.1f ps, target %.1f ps." \
      [llength $values] [lindex $values 0] [lindex $values end] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $target]
    set ::top_clock_chains {}
    set count 0
    foreach node $nodes {
      incr count [top_clock_raise $node $arrivals $target $step 5.0 0.0]
    }
    utl::info FLW 955 [format "Pass %d: %d buffers at %.1f ps a step." $pass $count $step]
    if {$count == 0} {
      break
    }
    top_clock_estimate
    set arrivals [top_clock_register_arrivals]
    # The step from the chains' own delay
    set delay 0.0
    set buffers 0
    foreach chain $::top_clock_chains {
      lassign $chain first last length
      set delay [expr {$delay + [get_property [get_pins $last/Y] arrival_max_rise] - [get_property [get_pins $first/A] arrival_max_rise]}]
      incr buffers $length
    }
    if {$buffers > 0} {
      set step [expr {max(5.0, $delay / $buffers)}]
    }
  }
}

# Clock pins of the spine registers that capture bank outputs
proc top_clock_capture_pins {} {
  set block [ord::get_db_block]
  set ::top_clock_hop [dict create]
  set ::top_clock_seen [dict create]
  foreach index {0 1 2 3} {
    foreach iterm [[$block findInst u_bank$index] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        top_clock_walk $iterm 1 0
      }
    }
  }
  set capture $::top_clock_hop
  unset ::top_clock_hop ::top_clock_seen
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[dict exists $capture [get_full_name [get_cells -of_objects $pin]]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# A BUFx2 named NAME at X Y between an input pin and the net that drives it
proc top_clock_buffer_ahead {pin name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  set net [$pin getNet]
  set output [odb::dbNet_create $block ${name}_net]
  $pin disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $pin connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Hold at the registers that capture bank outputs
# The bank promises only that an output does not change before its mean
# edge. The flow's 30 ps of extra hold uncertainty at these registers
# leaves about -9 ps of that outside share, flat, so each data input gets
# BUFx2 cells ahead of it, at the register, until its hold slack with that
# uncertainty is 30 ps. A data input whose setup slack would fall below
# 40 ps is left alone. The scan inputs of the same registers are repaired
# only to the common margin. Returns the buffers and the data inputs.
proc top_clock_pad_captures {prefix} {
  set data_pins 0
  set data_buffers 0
  foreach clock_pin [top_clock_capture_pins] {
    set name [get_full_name [get_cells -of_objects $clock_pin]]
    set data [get_pins -quiet $name/D]
    if {$data eq ""} {
      continue
    }
    incr data_pins
    set register [sta::sta_to_db_inst [get_cells -of_objects $clock_pin]]
    set input [$register findITerm D]
    lassign [$register getLocation] x y
    for {set step 0} {$step < 6} {incr step} {
      set hold [get_property $data slack_min]
      set setup [get_property $data slack_max]
      if {$hold >= 30.0 || $setup < 40.0} {
        break
      }
      top_clock_buffer_ahead $input ${prefix}_${data_pins}_$step $x $y
      incr data_buffers
    }
  }
  return [list $data_buffers $data_pins]
}
