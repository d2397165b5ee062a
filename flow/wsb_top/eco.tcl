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
utl::info FLW 961 "Rerouting [dict size $touched] nets of changed or moved cells and their neighbours."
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
  utl::error FLW 965 "[llength $unguided] nets have no wire and no route guides: [lrange $unguided 0 9]"
}

# Detailed route of the open nets, then the filler cells again
# A pin can still lose every access point to the new cells' wires, in a row
# above or below as well, and the router stops with DRT-1231 (run
# clean-1.1b-eco2, at a scan input 18 minutes in). The wires of every net
# within 2 um of that pin's cell are then destroyed too, and the route runs
# again, at most three times. The pin is read from this run's log, since the
# error itself carries only its number.
proc eco_free_pin {pin} {
  set block [ord::get_db_block]
  set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 969 "DRT-1231 named $pin, which is not an instance pin."
  }
  set reach [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
  set box [$inst getBBox]
  set count 0
  foreach other [$block getInsts] {
    set near [$other getBBox]
    if {[$near xMax] < [$box xMin] - $reach || [$near xMin] > [$box xMax] + $reach ||
        [$near yMax] < [$box yMin] - $reach || [$near yMin] > [$box yMax] + $reach} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
  }
  utl::info FLW 968 "DRT-1231 at $pin: wires of $count nets around it destroyed, routing again."
}
set log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
for {set attempt 0} {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1} message]} {incr attempt} {
  set channel [open $log]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]]
  close $channel
  if {$attempt >= 3 || ![string match *DRT-1231* $message] || [llength $pins] == 0} {
    error $message
  }
  eco_free_pin [lindex $pins end]
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

file mkdir $::env(ECO_DIR)
write_db $::env(ECO_DIR)/6_1_fill.odb
# The flow's constraints, without this session's hold margin at the banks
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(ECO_DIR)/6_1_fill.sdc
