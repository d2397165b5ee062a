# wsb_bank scan: four chains, scan_in[k] to scan_out[k]
# Sourced twice. After the floorplan the plain flops are swapped for scan
# flops, and after global placement, with none left, the chains are stitched
# and scan_en gets its tree.

source $::env(WSB_ROOT)/flow/lib/scan.tcl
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
  scan_stitch {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} \
    {scan_out[0] scan_out[1] scan_out[2] scan_out[3]} BUFx2_ASAP7_75t_R 5.4
  scan_enable_tree scan_en BUFx4_ASAP7_75t_R 32 BUFx12_ASAP7_75t_R 8
  global_connect
}
