# Hand-off views of a hardened partition

# Source an SDC with its set_driving_cell and set_load commands left out.
# write_timing_model keeps the input drive while it moves port delays and
# derates aside, so a driving cell on the clock port would add its delay
# (about 25 ps on ASAP7) to every arc of the model. A port load stays in the
# nets' parasitics as well, and with the SDC's 10 fF every clock-to-output
# table of the bank came out up to 35 ps late at SS and 15 ps at FF, which
# made the top's hold from bank outputs look better than flat timing.
proc views_read_sdc {sdc} {
  foreach command {set_driving_cell set_load} {
    rename ::$command ::views_$command
    proc ::$command {args} {}
  }
  set failed [catch {uplevel #0 [list source $sdc]} message]
  foreach command {set_driving_cell set_load} {
    rename ::$command {}
    rename ::views_$command ::$command
  }
  if {$failed} {
    error $message
  }
}
