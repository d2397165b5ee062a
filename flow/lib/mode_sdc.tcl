# A partition's SDC for one mode as sign-off reads it, written out as plain SDC
# Run as 'openroad -exit' with SDC_LIBS, SDC_DB, SDC_SPEF, SDC_SOURCE (the
# mode's SDC in flow/), SDC_MODE and SDC_OUT.

suppress_message STA 1212
foreach file $::env(SDC_LIBS) {
  read_liberty $file
}
read_db $::env(SDC_DB)
read_spef $::env(SDC_SPEF)

# Constraints as sign-off reads them
# The port delays refer to the register nearest the mean clock arrival of
# the extracted tree, which the written file names as its reference pin.
set ::env(SIGNOFF_MODE) $::env(SDC_MODE)
set ::clock_tree_built 1
source $::env(SDC_SOURCE)
set_propagated_clock [all_clocks]
foreach chosen [lsort [array names ::clock_arrival::chosen]] {
  puts "mode_sdc: port delays of [lindex [split $chosen ,] 0] refer to [lindex [split $chosen ,] 1]"
}
write_sdc -no_timestamp -digits 3 $::env(SDC_OUT)
