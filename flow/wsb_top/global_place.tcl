# wsb_top after global placement: scan stitching, then the port buffers of
# the late handshake inputs

# Hop registers beside their bank pins, ahead of the chains, which are
# stitched by location. They stood there as FIRM during the placement, and
# are moved again for the buffers that the placer put on their nets.
source $::env(WSB_ROOT)/flow/lib/hop_place.tcl
hop_release
hop_place

source $::env(WSB_ROOT)/flow/wsb_top/scan.tcl

# The placer pulls these buffers towards their loads, leaving a long wire on
# the port that the outside driver must charge within the input budget. At
# the pin, the buffer drives that wire instead.
set block [ord::get_db_block]
foreach port {lnk_done_ready lnk_wr_valid mc_stg_ready mc_drn_valid mc_cmp_valid} {
  set bterm [$block findBTerm $port]
  set pin [[$bterm getBPins] getBBox]
  foreach load [[$bterm getNet] getITerms] {
    set inst [$load getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setLocation [$pin xMin] [$pin yMin]
      $inst setPlacementStatus PLACED
    }
  }
}
