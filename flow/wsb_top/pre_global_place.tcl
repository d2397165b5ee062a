# wsb_top ahead of global placement

# Hop registers held beside their bank pins while the placer spreads the rest
source $::env(WSB_ROOT)/flow/lib/hop_place.tcl
hop_place FIRM
hop_spread
