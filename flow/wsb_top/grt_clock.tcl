# wsb_top clock balance on the global route's parasitics
# Sourced ahead of the stock global route. The tree stage balanced the
# spine's registers and the banks' branches on placement estimates, which
# read clean-1.1b's routed tree with a standard deviation of 11 to 14 ps and
# up to 84 ps off at single leaves. The global route's parasitics were within
# 5.7 ps of each other against extraction there (all 46 ps late), so the tree
# is routed globally here, balanced again by adding delay alone, and the new
# buffers are legalised. The stock stage then routes the whole top again and
# repairs timing on the balanced tree.

source $::env(WSB_ROOT)/flow/lib/top_clock.tcl

set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(WSB_ROOT)/flow/wsb_top/func.sdc
set_propagated_clock [all_clocks]

pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing

set root [top_clock_root [[$block findBTerm clk] getNet]]
set bank_insertion [top_clock_bank_insertion $::env(TOP_BANK_VIEWS)/wsb_bank_slow.txt]
foreach line [top_clock_report $::env(REPORTS_DIR)/5_0_grt_clock_before.rpt $bank_insertion \
                "Global route of the tree stage's database, before the balance"] {
  utl::info FLW 970 $line
}

set ::top_clock_routed 1
global_route -start_incremental
top_clock_hop_registers
top_clock_balance_spine $root clkgrt_
top_clock_banks_to_spine $bank_insertion
detailed_placement
global_route -end_incremental
set ::top_clock_routed 0
estimate_parasitics -global_routing

# The port budgets against the registers' new mean arrival
source $::env(WSB_ROOT)/flow/wsb_top/func.sdc
set_propagated_clock [all_clocks]
foreach line [top_clock_report $::env(REPORTS_DIR)/5_0_grt_clock_after.rpt $bank_insertion \
                "Global route, balanced again"] {
  utl::info FLW 971 $line
}

# The estimator keeps the nets edited since its last incremental update, and
# only an estimate from placement clears that list. Left in place, the stock
# stage's repair_design stopped on it (EST-0104).
estimate_parasitics -placement
