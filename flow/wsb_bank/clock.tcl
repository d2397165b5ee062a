# wsb_bank clock tree hooks
# Sourced before and after the tree. Before it the SRAM clock pins come off
# the clock net, because the tree builder would put them on a macro tree of
# their own, clocked well apart from the registers. After it each joins the
# register tree, and timing is repaired at both corners.

source $::env(WSB_ROOT)/flow/lib/bank_report.tcl

set block [ord::get_db_block]

if {![info exists ::bank_sram_clocks]} {
  # Clock wires at M5's resistance, where the platform assumes 51 ohm/um
  set_wire_rc -clock -layer M5

  # SRAM clock pins off
  set ::bank_sram_clocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set pin [$inst findITerm clk]
      lappend ::bank_sram_clocks $inst
      $pin disconnect
    }
  }
  utl::info FLW 920 "Took [llength $::bank_sram_clocks] SRAM clock pins off the clock net."

} else {
  # SRAM clock pins on the register tree
  # Each SRAM gets a BUFx12 of its own beside its clock pin, fed three levels
  # above the nearest leaf buffer, so that it is clocked a little ahead of
  # its registers and its inputs' 50 ps of hold takes fewer hold cells. On a
  # leaf net the SRAM's 25 fF pin and its wire made it 110 ps later than its
  # registers (3,554 hold buffers), and fed one level above, 30 ps later. Fed
  # three levels above rather than two, the tree stage needed 709 hold cells
  # in place of 814, and setup kept 2.6 ps more at SS.
  set dbu [$block getDbUnitsPerMicron]
  set leaves {}
  foreach inst [$block getInsts] {
    set pin [$inst findITerm CLK]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL" && ![[$inst getMaster] isBlock]} {
      lappend leaves [[$pin getNet] getFirstOutput]
    }
  }
  set leaves [lsort -unique $leaves]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set count 0
  foreach inst $::bank_sram_clocks {
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] -> x y
    set nearest {}
    foreach leaf $leaves {
      lassign [$leaf getAvgXY] -> leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $leaf]
      }
    }
    set feed [[lindex $nearest 1] getNet]
    foreach level {1 2 3} {
      set feed [[[[$feed getFirstOutput] getInst] findITerm A] getNet]
    }
    set buffer [odb::dbInst_create $block $master clkbuf_sram_$count]
    set net [odb::dbNet_create $block clknet_sram_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation [expr {$x - 2 * $dbu}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 921 "[$inst getName] clocked from [$feed getName]."
    incr count
  }
  global_connect

  # Constraints again, the port budgets now against the registers' mean
  # arrival. SDC_FILE is gone from the environment by this stage.
  set ::clock_tree_built 1
  source $::env(WSB_ROOT)/flow/wsb_bank/func.sdc
  set_propagated_clock [all_clocks]

  # Chain inputs at sign-off's sharp edge
  # A chain input switches only in shift mode, where it has 5,500 ps. In
  # functional mode its 700 ps outside leaves the bank 161.8 ps, and at the
  # 150 ps input slew that the flow gives data inputs, setup refused the hold
  # cells that the first flop of a chain with a late clock needs (sign-off
  # read -14.2 ps at scan_in[2], run clean-1.1). Sign-off times these inputs
  # from a BUFx2, and so does the flow from here on.
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {scan_in[*]}]

  # The first flop of each chain keeps 20 ps more hold from here on. Global
  # route's estimate took up to 9 ps from them after this stage had met
  # hold there, and its repair keeps the 40 ps setup margin (trial bank-c).
  set chain_heads {}
  foreach bterm [$block getBTerms] {
    if {![string match {scan_in*} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set front [list [$bterm getNet]]
    for {set depth 0} {$depth < 6 && [llength $front]} {incr depth} {
      set next {}
      foreach net $front {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend chain_heads [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
          } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            lappend next [[$inst findITerm Y] getNet]
          }
        }
      }
      set front $next
    }
  }
  set_clock_uncertainty -hold 28 $chain_heads
  utl::info FLW 925 "[llength $chain_heads] chain heads keep 20 ps more hold."

  # Every input keeps 20 ps more hold from here on. In flat timing the
  # capture register's clock path starts at the top's root, and 5% of its
  # variation is more than the bank sees alone: inside the bank, hold at
  # ing_mask[24] and scan_in[2] came out 8.5 and 3.2 ps short at FF (run
  # top-1.1d-B), where the bank's own sign-off met both.
  set_input_delay {*}$outside -min [expr {$hop_min - 20}] [all_inputs -no_clocks]
  estimate_parasitics -placement
  foreach line [bank_timing_report $::env(REPORTS_DIR)/4_cts_tree.rpt "Tree built, before repair"] {
    utl::info FLW 922 $line
  }

  # Setup, then hold at both corners
  # Hold repair may use the kit's hold buffers, which the platform's list of
  # cells kept out bars with every other *xp* cell. One HB4xp67 covers most
  # of an SRAM input's 50 ps of hold, where BUFx2 took three: the first pass
  # put 2,148 BUFx2 there, 1.5 points of utilization with the tree.
  repair_timing_helper -setup
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
  repair_timing_helper -hold
  set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]

  # Hold cells behind the input buffers
  # Hold repair puts its cells on the driving side of a net, so on an input
  # port an HB4xp67 came to stand between the pin and the input buffer. The
  # top drives the pin through up to 250 um of wire, and the hold cell's delay
  # grows steeply with its input slew (357 ps at 840 ps of slew at SS), which
  # the bank's timing model, with a scalar setup taken at a sharp edge, does
  # not show. The first hold cell on such a path trades cells with the input
  # buffer behind it, so the pin drives a plain buffer and the hold cell sees
  # a sharp edge. Hold is then repaired again with plain buffers alone.
  set swapped 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set loads [lmap iterm [[$bterm getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      continue
    }
    set hold [[lindex $loads 0] getInst]
    set hold_master [$hold getMaster]
    if {![string match HB* [$hold_master getName]]} {
      continue
    }
    set next $hold
    while {[string match HB* [[$next getMaster] getName]]} {
      set loads [lmap iterm [[[$next findITerm Y] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] != 1} {
        set next ""
        break
      }
      set next [[lindex $loads 0] getInst]
    }
    if {$next eq "" || ![string match BUF* [[$next getMaster] getName]]} {
      continue
    }
    set buffer_master [$next getMaster]
    $hold swapMaster $buffer_master
    $next swapMaster $hold_master
    incr swapped
  }
  utl::info FLW 924 "Moved $swapped hold cells behind the input buffers of their ports."
  repair_timing_helper -hold

  # Last hold pass
  # Hold cells that would leave less than the 40 ps setup margin were
  # refused above. A last pass repairs what is left with 10 ps of setup
  # margin. Alone, without the sharp edge, it left the chain inputs 3.1 ps
  # short at this stage (trial bank-b).
  repair_timing -hold -setup_margin 10 -hold_margin $::env(HOLD_SLACK_MARGIN)
  detailed_placement
  check_placement -verbose

  estimate_parasitics -placement
  foreach line [bank_timing_report $::env(REPORTS_DIR)/4_cts_repaired.rpt "Tree built and repaired"] {
    utl::info FLW 923 $line
  }
}
