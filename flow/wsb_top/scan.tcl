# wsb_top scan: chains 16 to 18 on clk and chain 19 on reg_clk
# Sourced twice. After the floorplan the plain flops are swapped for scan
# flops, and after global placement, with none left, the chains are stitched
# and scan_en gets its tree.

source $::env(WSB_ROOT)/flow/lib/top_scan.tcl
source $::env(WSB_ROOT)/flow/lib/scan_enable.tcl

set plain 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    set plain 1
    break
  }
}

if {$plain} {
  scan_swap_flops scan_en
} else {
  top_scan_stitch clk {scan_in[16] scan_in[17] scan_in[18]} {scan_out[16] scan_out[17] scan_out[18]} \
    BUFx2_ASAP7_75t_R 5.4
  top_scan_stitch reg_clk {scan_in[19]} {scan_out[19]} BUFx2_ASAP7_75t_R 5.4
  scan_enable_tree scan_en BUFx4_ASAP7_75t_R 32 BUFx12_ASAP7_75t_R 8
  global_connect
}
