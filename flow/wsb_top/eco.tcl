# wsb_top timing ECO on the routed database
# Run through ORFS 'make run' on the final database of the base variant, with
# ECO_DIR naming the results folder of the eco variant. It writes that
# variant's 6_1_fill.odb and .sdc, from which the variant's final report,
# extraction and GDS follow.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(WSB_ROOT)/flow/lib/top_clock.tcl
source $::env(PLATFORM_DIR)/fastroute.tcl

# The flow's stages each set the cells kept out, and load_design does not.
# Without it an earlier run's slew repair put in 60 HB1xp67, whose slow
# edges cost up to 240 ps of setup once extracted.
set_dont_use $::env(DONT_USE_CELLS)

# Timing as extracted, for each corner
foreach scene [sta::scenes] {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
source $::env(WSB_ROOT)/flow/wsb_top/func.sdc
set_propagated_clock [all_clocks]

set bank_insertion [top_clock_bank_insertion $::env(TOP_BANK_VIEWS)/wsb_bank_slow.txt]
foreach line [top_clock_report $::env(REPORTS_DIR)/6_eco_before.rpt $bank_insertion "Before the ECO, extracted"] {
  utl::info FLW 960 $line
}

# Cells as routed
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Incremental global route
# It starts ahead of every netlist edit, because -end_incremental routes only
# the nets that were created or connected after -start_incremental. The first
# full pass added the root buffer before it, and the buffer's output net went
# to the detailed router with no guides and was left open.
remove_fillers
global_route -start_incremental

# The clock tree stays as routed
# An earlier ECO balanced the root and trimmed the hop leaves again on the
# extracted tree, but the new buffers' nets had no parasitics and took the
# moved loads' wires with them. On run clean-1.1b-eco the balance put the
# banks within 3.5 ps of the spine's hop registers by that estimate, and
# extraction then read them 86 to 96 ps late: setup -162.7 ps at SS from a
# bank to its chain output port and hold -144.6 ps from a chain input port
# into a bank. The tree stage balances them.

# Clock sinks far from their leaf buffer, as at the tree stage; both nets of
# each moved pin are routed again
set clock_nets [top_clock_near_leaves]

# Spine hop registers away from their banks' mean edge
# Flat timing of run top-1.1c read 43.3 ps of hop skew at SS against 40:
# the spine's registers on the hop to banks 2 and 3 spread from 611.1 to
# 673.6 ps, while each bank's own port registers spread over 30 ps about its
# mean. Each spine register on the hop whose clock arrival, as extracted,
# lies more than 8 ps from the mean edge of the banks that it serves (the
# bank's clock pin plus its views' insertion) moves to the leaf buffer of
# the same tree, within 25 um, whose registers see the clock nearest that
# edge, if that is at least 4 ps nearer. A leaf takes at most four such
# registers. Returns the nets that lost or gained a pin.
proc eco_hop_leaves {bank_insertion} {
  set block [ord::get_db_block]
  set insts [dict create]
  foreach inst [$block getInsts] {
    dict set insts [string map {\\ {}} [$inst getName]] $inst
  }
  # Banks that each spine register on the hop serves
  set banks_of [dict create]
  set kept [top_clock_hop_registers]
  foreach index {0 1 2 3} {
    set ::top_clock_hop [dict create]
    set ::top_clock_seen [dict create]
    foreach iterm [[$block findInst u_bank$index] getITerms] {
      if {[[$iterm getMTerm] getName] in {clk rst_n} || [$iterm getNet] eq "NULL"} {
        continue
      }
      top_clock_walk $iterm [$iterm isOutputSignal] 0
    }
    foreach name [dict keys $::top_clock_hop] {
      dict lappend banks_of $name $index
    }
  }
  unset ::top_clock_seen
  set ::top_clock_hop $kept
  lassign [top_clock_arrivals $bank_insertion] - - - - bank_means
  # Clock arrival of every register at SS, and the mean over each leaf's
  set arrival [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict set arrival [sta::get_full_name [$pin instance]] [sta::time_sta_ui [dict get $corners slow]]
  }
  set leaves [dict create]
  set leaf_mean [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_leaf_\d+_(.+)$} [$inst getName] -> tree]} {
      continue
    }
    dict lappend leaves $tree $inst
    set values {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      set name [string map {\\ {}} [[$iterm getInst] getName]]
      if {[$iterm isInputSignal] && [dict exists $arrival $name]} {
        lappend values [dict get $arrival $name]
      }
    }
    if {[llength $values]} {
      dict set leaf_mean [$inst getName] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
  }
  set reach [expr {round(25.0 * [$block getDbUnitsPerMicron])}]
  set taken [dict create]
  set nets {}
  set moved 0
  set outside 0
  dict for {name banks} $banks_of {
    if {![dict exists $arrival $name] || ![dict exists $insts $name]} {
      continue
    }
    set target [expr {[tcl::mathop::+ {*}[lmap index $banks {lindex $bank_means $index}]] / [llength $banks]}]
    set off [expr {abs([dict get $arrival $name] - $target)}]
    if {$off <= 8.0} {
      continue
    }
    incr outside
    set inst [dict get $insts $name]
    set clock [$inst findITerm CLK]
    set net [$clock getNet]
    set leaf NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf [$iterm getInst]
      }
    }
    if {$leaf eq "NULL" || ![regexp {^clkbuf_leaf_\d+_(.+)$} [$leaf getName] -> tree]} {
      continue
    }
    lassign [$inst getLocation] x y
    set best NULL
    set best_off $off
    foreach other [dict get $leaves $tree] {
      set other_name [$other getName]
      if {$other eq $leaf || ![dict exists $leaf_mean $other_name] ||
          ([dict exists $taken $other_name] && [dict get $taken $other_name] >= 4)} {
        continue
      }
      lassign [$other getLocation] other_x other_y
      if {abs($x - $other_x) + abs($y - $other_y) > $reach} {
        continue
      }
      set other_off [expr {abs([dict get $leaf_mean $other_name] - $target)}]
      if {$other_off < $best_off} {
        set best $other
        set best_off $other_off
      }
    }
    if {$best eq "NULL" || $best_off > $off - 4.0} {
      continue
    }
    set target_net [[$best findITerm Y] getNet]
    $clock disconnect
    $clock connect $target_net
    lappend nets $net $target_net
    dict incr taken [$best getName]
    incr moved
    utl::info FLW 987 [format "Clock pin of %s moved from %s to %s: %.1f ps from its banks' mean edge, %.1f ps by the new leaf's registers." \
      $name [$leaf getName] [$best getName] $off $best_off]
  }
  utl::info FLW 988 "$outside spine registers on the hop more than 8 ps from their banks' mean edge, $moved moved to another leaf."
  return $nets
}
lappend clock_nets {*}[eco_hop_leaves $bank_insertion]

# Bank resets not ahead of the bank's mean edge at FF
# Each bank's last reset stage is clocked at the bank's clock pin, ahead of
# the bank's tree, and its output reached the pin 13.6 ps before the bank's
# mean edge at FF on the fourth pass, where the bank's budget asks for 0 ps
# at least. BUFx2 cells go in ahead of the pin until it changes 30 ps after
# by the timing model, which read bank 3 about 15 ps later than flat timing.
set fast_insertion [top_clock_bank_insertion $::env(TOP_BANK_VIEWS)/wsb_bank_fast.txt]
foreach index {0 1 2 3} {
  set bank [$block findInst u_bank$index]
  set pin [$bank findITerm rst_n]
  lassign [top_clock_pin_point $pin] x y
  for {set step 0} {$step < 8} {incr step} {
    set early [tcl::mathfunc::min [get_property [get_pins u_bank$index/rst_n] arrival_min_rise] \
      [get_property [get_pins u_bank$index/rst_n] arrival_min_fall]]
    set mean [expr {[get_property [get_pins u_bank$index/clk] arrival_min_rise] + $fast_insertion}]
    if {$early - $mean >= 30.0} {
      break
    }
    top_clock_buffer_ahead $pin reset_delay_${index}_$step $x $y
  }
  utl::info FLW 965 [format "Bank %d reset: %d BUFx2 ahead of the pin, which changes %.1f ps after the bank's mean edge at FF." \
    $index $step [expr {$early - $mean}]]
}

# Long wires near the slew limit
# The placement's slew repair reads a long spine wire by the flow's
# estimate, and the router then laid some of them 125 to 135 um on M3: on
# run top-1.1c, net15124 from a BUFx5 read 345 ps at its three loads at SS,
# over the 320 ps limit, and net12726 read 316 ps before the ECO and 348 ps
# once the ECO had routed it again. The ECO's slew repair cannot mend such a
# net, since its new nets have no parasitics and it reads them as free: it
# left net15124 as it was, and the buffer that it put on the others stood
# beside the driver, ahead of the whole wire. Here every net with a load over
# 280 ps at SS, as extracted, gets a BUFx6f halfway between its driver and
# its far loads, which it then drives; each half of the wire has about a
# quarter of the whole wire's delay.
proc eco_split_long_wire {net index} {
  set block [ord::get_db_block]
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  lassign [$driver getAvgXY] -> dx dy
  set far 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] -> x y
    set far [expr {max($far, abs($x - $dx) + abs($y - $dy))}]
  }
  set moved {}
  set sx 0
  set sy 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] -> x y
    if {abs($x - $dx) + abs($y - $dy) > 0.5 * $far} {
      lappend moved $iterm
      incr sx $x
      incr sy $y
    }
  }
  set cx [expr {$sx / [llength $moved]}]
  set cy [expr {$sy / [llength $moved]}]
  set dbu [$block getDbUnitsPerMicron]
  if {abs($cx - $dx) + abs($cy - $dy) < 40 * $dbu} {
    utl::warn FLW 977 "Net [$net getName]: its far loads lie within 40 um of the driver, left as it is."
    return 0
  }
  set name eco_split_$index
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L] $name]
  set output [odb::dbNet_create $block ${name}_net]
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set row [expr {round(0.27 * $dbu)}]
  $buffer setLocation [expr {($dx + $cx) / 2}] [expr {(($dy + $cy) / 2 / $row) * $row}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 978 [format "Net %s: %s halfway to %d of its %d loads, %.0f um from the driver." \
    [$net getName] $name [llength $moved] [llength $loads] [expr {double($far) / $dbu}]]
  return 1
}
set long_nets [dict create]
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] eq "input" && [get_property $pin slew_max] > 280.0} {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {[$net getSigType] ne "CLOCK"} {
      dict set long_nets [$net getName] $net
    }
  }
}
set split 0
dict for {name net} $long_nets {
  incr split [eco_split_long_wire $net $split]
}
utl::info FLW 979 "[dict size $long_nets] nets with a load over 280 ps at SS, $split of them split."

# Chain inputs of the banks
# The bank's views take every hold check with a sharp edge at the pin, and
# the top model check allows for edges of up to 50 ps at SS. Placement's
# repair drove the chain inputs of banks 1 and 3 with 66 to 126 ps edges,
# and the top model's hold there came out up to 29.3 ps larger than flat
# timing's (run top-1.1d-B). Each chain input with an edge over 40 ps at SS,
# as extracted, gets a BUFx6f of its own beside the pin.
proc eco_chain_input_buffer {pin index} {
  set block [ord::get_db_block]
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set bank [$iterm getInst]
  lassign [$iterm getAvgXY] -> px py
  set box [$bank getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
  if {$px > ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {$px + 2 * $dbu}]
  } else {
    set x [expr {$px - 2 * $dbu - [$master getWidth]}]
  }
  set row [expr {round(0.27 * $dbu)}]
  set name eco_chain_$index
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $iterm disconnect
  $iterm connect $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x [expr {($py / $row) * $row}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 991 [format "%s: %s beside the pin, whose edge was %.1f ps at SS." \
    [get_full_name $pin] $name [get_property $pin slew_max]]
}
set chained 0
foreach pin [get_pins {u_bank*/scan_in[*]}] {
  if {[get_property $pin slew_max] > 40.0} {
    eco_chain_input_buffer $pin $chained
    incr chained
  }
}
utl::info FLW 992 "$chained chain inputs of the banks given a buffer beside the pin."

# Repair
# Extraction took 38 ps of setup slack from the global route's estimate on
# the return mux paths, so the repair keeps 20 ps of margin at SS against the
# extracted wires. Hold keeps 11 ps at FF everywhere, and 22 ps more at the
# banks' inputs: flat timing of the first routed top found the banks' flops
# 19 ps later at FF than their timing model has them (-13.1 ps flat against
# +5.7 ps at u_bank3/ing_data[104]). Its bank clock pins had 200 ps of slew,
# and the margin stays until flat timing shows that the sharp edge that they
# now get has closed the gap. The slew and load repair runs without the
# flow's margins, which cover the difference between estimate and extraction
# and would take extracted nets that are within them for repair: on run
# top-1.1c they split 173 nets with 157 buffers, whose long new nets on M7
# beside the supply straps left 646 violations that the detailed router
# could not clear. The nets that the repair splits have no extracted
# parasitics, and the estimate read them light, so each buffer that it adds
# is a BUFx6f at least: clean-1.1b-eco4 drove 135 um of the spine from a
# BUFx2 (wire27113) that the estimate had sized, and sign-off read 387 ps of
# slew at its load against 320 ps.
# The 11 ps of hold margin are 5 ps of our own and the 6 ps by which
# sign-off's extraction read port paths worse than the flow's at FF: with 5 ps
# the second pass left lnk_done_ready to u_done_queue.taken_valid at +5.7 ps
# here and -0.25 ps in sign-off.
set_clock_uncertainty -hold 30 [get_pins {u_bank0/clk u_bank1/clk u_bank2/clk u_bank3/clk}]
repair_design
set upsized 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $before [$inst getName]] && [regexp {^BUFx(2|3|4f?|5)_ASAP7_75t_([RLS])$} $master -> size flavor]} {
    $inst swapMaster [[ord::get_db] findMaster BUFx6f_ASAP7_75t_$flavor]
    incr upsized
  }
}
utl::info FLW 973 "$upsized buffers of the slew repair made BUFx6f."

# Setup is repaired by sizing and threshold swaps alone, which keep every
# net as extracted. Rebuffering stopped one run on a net whose global route
# reached two of its five pins (RSZ-0074 at _15468_/Y).
repair_timing -setup -setup_margin 20 -skip_pin_swap -skip_buffering -skip_gate_cloning -skip_buffer_removal
# Hold repair keeps 20 ps of setup, as the tree and global route stages do,
# so that a hold buffer goes on the short branch of a path and not ahead of
# a fanout that a long path shares. Without it, sign-off on run top-1.1c's
# first ECO read -78.0 ps at SS from u_ingest_steer.beat_data[8] to
# u_ingest_steer.u_skid.out_data_south[8], through three of this repair's
# BUFx2 ahead of the inverter that feeds both that path and the skid.
repair_timing -hold -hold_margin 11 -setup_margin 20

# Legalisation of the new and resized cells alone
# Every other cell is locked, so that only new and resized cells move. The
# fourth pass's legalisation moved their neighbours as well, and top5-b's
# ECO then had 32,118 nets to reroute. A threshold swap keeps the cell's
# footprint and pins, so it stays locked and keeps its wires.
proc eco_footprint {master} {
  return [regsub {_ASAP7_75t_[A-Z]+$} $master {}]
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
    continue
  }
  lassign [dict get $before $name] master x y
  if {[eco_footprint $master] eq [eco_footprint [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# New and resized cells keep a site free on each side. Legalised against
# locked neighbours, a new cell abutted a scan flop so closely that its SE
# pin lost every access point, and the detailed router stopped with
# DRT-1231 after 40 minutes (run clean-1.1-eco).
set padded {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isFiller]} {
    lappend padded [$inst getName]
  }
}
if {[llength $padded]} {
  set_placement_padding -instances [get_cells $padded] -left 1 -right 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net whose pins moved, changed footprint or are new
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master x y
    if {[eco_footprint $master] eq [eco_footprint [[$inst getMaster] getName]] && [list $x $y] eq [$inst getLocation]} {
      continue
    }
  }
  lappend changed $inst
}
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
utl::info FLW 967 "[llength $changed] cells new, moved or of another footprint; [llength $locked] cells locked during legalisation."

# Wires of the cells' neighbours in the same row, within 0.5 um, as well.
# Their pins can lose every access point to a moved or new cell, which
# stops the detailed router with DRT-1231 (first seen on a scan input beside
# a hold buffer). Rows above and below share no pin shapes with the cell.
set bucket [expr {round(5.0 * [$block getDbUnitsPerMicron])}]
set reach [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
set grid [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend grid [expr {[$box xMin] / $bucket}],[expr {[$box yMin] / $bucket}] $inst
}
foreach inst $changed {
  set box [$inst getBBox]
  set x_low [expr {([$box xMin] - $reach) / $bucket - 1}]
  set x_high [expr {([$box xMax] + $reach) / $bucket}]
  set y_low [expr {[$box yMin] / $bucket - 1}]
  set y_high [expr {[$box yMax] / $bucket}]
  for {set column $x_low} {$column <= $x_high} {incr column} {
    for {set row $y_low} {$row <= $y_high} {incr row} {
      if {![dict exists $grid $column,$row]} {
        continue
      }
      foreach other [dict get $grid $column,$row] {
        set near [$other getBBox]
        if {[$near xMax] < [$box xMin] - $reach || [$near xMin] > [$box xMax] + $reach ||
            [$near yMax] <= [$box yMin] || [$near yMin] >= [$box yMax]} {
          continue
        }
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
          }
        }
      }
    }
  }
}
foreach net $clock_nets {
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 980 "Rerouting [dict size $touched] nets of changed or moved cells and their neighbours."
global_route -end_incremental

# Nets left for the detailed router
# It passes over a net with neither wire nor guides without a message, so
# such a net stops the ECO here.
set unguided {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getTermCount] > 1 && [$net getWire] eq "NULL" && [llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided] > 0} {
  utl::error FLW 981 "[llength $unguided] nets have no wire and no route guides: [lrange $unguided 0 9]"
}

# Detailed route of the open nets, then the filler cells again
# Each attempt runs eco_route.tcl in a session of its own on the database
# written here. When one stops with DRT-1231, the next frees the pins that
# the earlier ones named, at most three. The pin is read from the attempt's
# log, since the error itself carries only its number.
file mkdir $::env(ECO_DIR)
set routed_db $::env(RESULTS_DIR)/6_eco_groute.odb
write_db $routed_db
set ::env(ECO_ROUTE_DB) $routed_db
set ::env(ECO_ROUTE_DRC) $::env(REPORTS_DIR)/6_eco_drc.rpt
set ::env(ECO_ROUTE_OUT) $::env(ECO_DIR)/6_1_fill.odb
set ::env(ECO_ROUTE_PINS) {}
file delete $::env(ECO_ROUTE_OUT)
for {set attempt 0} {1} {incr attempt} {
  set log $::env(LOG_DIR)/6_eco_route_$attempt.log
  utl::info FLW 984 "Detailed route, attempt $attempt, log $log, pins freed: [llength $::env(ECO_ROUTE_PINS)]."
  if {![catch {exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
                 $::env(WSB_ROOT)/flow/wsb_top/eco_route.tcl > $log 2>@1} message]} {
    break
  }
  set channel [open $log]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]]
  close $channel
  if {$attempt >= 3 || [llength $pins] == 0} {
    utl::error FLW 985 "Detailed route attempt $attempt failed ($log): $message"
  }
  lappend ::env(ECO_ROUTE_PINS) [lindex $pins end]
}
file delete $routed_db
set channel [open $::env(ECO_ROUTE_DRC)]
set violations [regexp -all {violation type:} [read $channel]]
close $channel
if {$violations > 0} {
  utl::warn FLW 986 "The ECO's route left $violations violations ($::env(ECO_ROUTE_DRC))."
} else {
  utl::info FLW 986 "The ECO's route left no violations."
}

# The flow's constraints, without this session's hold margin at the banks
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(ECO_DIR)/6_1_fill.sdc
