# wsb_top clock tree hooks
# Sourced before and after the tree. Before it the four bank clock gates are
# placed at the root beside the sensor and taken off the clock net, so that
# the tree builder does not hang them on its leaves. After it each gate joins
# the root net, a buffer drives each bank's clock pin, the spine's registers
# are delayed to its latest leaf, and each bank's branch to the spine.

source $::env(WSB_ROOT)/flow/lib/top_clock.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {![info exists ::top_bank_gates]} {
  # Clock wires at M5's resistance, where the platform assumes 51 ohm/um
  set_wire_rc -clock -layer M5

  # Root beside the sensor keep-out, on the spine's centre line
  set sensor [top_clock_sensor]
  set sensor_box [$sensor getBBox]
  set keep_out [expr {round(4.0 * $dbu)}]
  set centre_y [expr {([$sensor_box yMin] + [$sensor_box yMax]) / 2}]
  set row [expr {round(0.27 * $dbu)}]

  # Bank gates at the root
  # Even banks are west and odd banks east. Each gate sits 2 um outside the
  # keep-out on its banks' side, the south bank's gate a row below the centre
  # line and the north bank's a row above it.
  set ::top_bank_gates {}
  foreach index {0 1 2 3} {
    set gate [$block findInst "u_bank_gate$index.u_gate.gate"]
    if {$gate eq "NULL"} {
      utl::error FLW 940 "No clock gate for bank $index."
    }
    set width [[$gate getMaster] getWidth]
    if {$index % 2 == 0} {
      set x [expr {[$sensor_box xMin] - $keep_out - round(2.0 * $dbu) - $width}]
    } else {
      set x [expr {[$sensor_box xMax] + $keep_out + round(2.0 * $dbu)}]
    }
    set y [expr {($centre_y / $row + ($index < 2 ? -2 : 1)) * $row}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] disconnect
    lappend ::top_bank_gates $gate
  }
  utl::info FLW 941 "Placed the four bank clock gates at the root and took them off the clock net."

  # Spine clock gates at the root
  # The gates of the spine's wide data registers stand in a row 2 um north
  # and south of the keep-out on the spine's centre line, so that no part of
  # the tree runs for their registers alone. They stay on the clock net, and
  # the tree builder places each at the level that its own tree's insertion
  # needs.
  set centre_x [expr {([$sensor_box xMin] + [$sensor_box xMax]) / 2}]
  set spacing [expr {round(3.0 * $dbu)}]
  set gates [top_clock_spine_gates]
  set index 0
  foreach gate $gates {
    set north [expr {$index % 2 == 0}]
    set column [expr {$index / 2}]
    set x [expr {$centre_x + ($column - ([llength $gates] - 1) / 4.0) * $spacing}]
    if {$north} {
      set y [expr {(([$sensor_box yMax] + $keep_out + round(2.0 * $dbu)) / $row + 1) * $row}]
    } else {
      set y [expr {(([$sensor_box yMin] - $keep_out - round(2.0 * $dbu)) / $row - 1) * $row}]
    }
    $gate setLocation [expr {round($x)}] $y
    $gate setPlacementStatus PLACED
    incr index
  }
  utl::info FLW 951 "Placed [llength $gates] spine clock gates at the root."

  # Last reset stage beside each bank's reset pin
  foreach index {0 1 2 3} {
    set flop [top_clock_reset_flop $index]
    lassign [top_clock_pin_point [[$block findInst u_bank$index] findITerm rst_n]] x y
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
  }

} else {
  # Gates on the root net, and a bank clock buffer beside each bank's clock pin
  set root [top_clock_root [[$block findBTerm clk] getNet]]
  utl::info FLW 942 "Root of the tree: [$root getName], driven by [[[$root getFirstOutput] getInst] getName]."
  foreach gate $::top_bank_gates {
    [$gate findITerm CLK] connect $root
  }
  foreach index {0 1 2 3} {
    top_clock_bank_buffer $index
  }

  # Balance the spine against the banks
  # The hop skew is judged between the spine's registers on the hop and the
  # banks' port registers, and the port skew between the registers on port
  # paths, which are in every part of the spine. Registers far from their
  # leaf move to a nearer one first. Every spine register is then delayed to
  # the latest leaf, and each bank's branch to the spine's hop registers,
  # which take a bank's port registers as its clock pin's arrival plus the
  # mean insertion that the bank's view reports for them. Should the spine
  # still be early, a chain of buffers at the root of the spine's tree
  # delays it until the two are within 10 ps.
  # Clock wires are estimated at M3's resistance from here on. The routed
  # tree of clean-1.1b lies on M2 to M4, and against its extraction the M5
  # estimate that the tree builder uses read the registers 29.5 ps early on
  # average (standard deviation 13.9 ps), the hop registers 36.6 ps and the
  # staged queue's 8.6 ps; M3 read them 5.4 ps late (11.2 ps), 2.0 ps and
  # 17.5 ps late. The global route stage balances again on its own
  # parasitics, which were within 5.7 ps of each other there.
  set_wire_rc -clock -layer M3
  set ::clock_tree_built 1
  source $::env(WSB_ROOT)/flow/wsb_top/func.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set bank_insertion [top_clock_bank_insertion $::env(TOP_BANK_VIEWS)/wsb_bank_slow.txt]
  top_clock_hop_registers
  top_clock_near_leaves
  top_clock_balance_spine $root clktrim_
  top_clock_banks_to_spine $bank_insertion
  top_clock_balance $root $bank_insertion 10.0

  # Placement of the new buffers, then the constraints again with the port
  # budgets against the registers' mean arrival. SDC_FILE is gone from the
  # environment by this stage.
  detailed_placement
  source $::env(WSB_ROOT)/flow/wsb_top/func.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  foreach line [top_clock_report $::env(REPORTS_DIR)/4_cts_tree.rpt $bank_insertion "Tree built and balanced, before repair"] {
    utl::info FLW 943 $line
  }

  # Setup and hold at both corners, then the capture registers' own pad.
  # Padded here, ahead of routing, they cost the timing ECO no reroute: on
  # the trial top5-b the ECO put in 1,606 such buffers, and with its other
  # changes had 32,118 nets to route again.
  # With every spine register at one arrival, short paths between them lose
  # the skew that held them before, and hold needs about twice the buffers:
  # on the tree of 3_place.odb of clean-1.1b, 2,838 endpoints were below the
  # 10 ps margin at FF (by 43.2 ns in total), 1,608 of them scan inputs and
  # 687 registers that capture bank outputs, and the repair stopped at its
  # default ceiling of 20% of the instances (RSZ-0060, 6,275 buffers).
  repair_timing_helper -max_buffer_percent 40
  lassign [top_clock_pad_captures hold_data] data_buffers data_pins
  utl::info FLW 968 "$data_buffers BUFx2 ahead of the data inputs of $data_pins registers that capture bank outputs."
  detailed_placement
  check_placement -verbose

  estimate_parasitics -placement
  foreach line [top_clock_report $::env(REPORTS_DIR)/4_cts_repaired.rpt $bank_insertion "Tree built and repaired"] {
    utl::info FLW 944 $line
  }
}
