# Spine-to-bank hop registers placed beside the bank pins that they serve

proc hop_is_register {inst} {
  return [string match {SDF*} [[$inst getMaster] getName]]
}

proc hop_pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Bank pins on a net, and the other instance pins on it
proc hop_net_split {net banks} {
  set bank_pins {}
  set others {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getName] in $banks} {
      lappend bank_pins $iterm
    } else {
      lappend others $iterm
    }
  }
  return [list $bank_pins $others]
}

# Moves every register that only drives bank inputs, and every register
# whose data comes straight from bank outputs through at most two gates,
# to the mean of those bank pins, with the gates between them. Detailed
# placement then legalises them. Global placement alone left a register
# that serves pins 230 um apart between them, and it weighs the hop no
# more than the spine path on the register's other side.
proc hop_place {} {
  set block [ord::get_db_block]
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "wsb_bank"} {
      lappend banks [$inst getName]
    }
  }

  # targets: instance name -> list of bank pin centres
  array set targets {}
  array set objects {}

  foreach bank $banks {
    set inst [$block findInst $bank]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match {*clk*} [[$iterm getMTerm] getName]]} {
        continue
      }
      set centre [hop_pin_centre $iterm]

      if {[$iterm isInputSignal]} {
        # bank input: its driver, if that drives only bank pins
        lassign [hop_net_split $net $banks] bank_pins others
        if {[llength $others] != 1} {
          continue
        }
        # back through up to two inverters or buffers that feed nothing else
        set driver [lindex $others 0]
        set chain {}
        while {[$driver isOutputSignal] && [llength $chain] < 3} {
          set cell [$driver getInst]
          lappend chain $cell
          if {[hop_is_register $cell]} {
            foreach member $chain {
              lappend targets([$member getName]) $centre
              set objects([$member getName]) $member
            }
            break
          }
          set inputs {}
          foreach pin [$cell getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
              lappend inputs $pin
            }
          }
          if {[llength $inputs] != 1} {
            break
          }
          set feed [[lindex $inputs 0] getNet]
          set feed_pins [$feed getITerms]
          if {[llength $feed_pins] != 2} {
            break
          }
          set driver [lindex $feed_pins [expr {[lindex $feed_pins 0] eq [lindex $inputs 0] ? 1 : 0}]]
        }
      } else {
        # bank output: registers within two gates. A valid that qualifies a
        # whole field gets its own buffer tree, so it does not pull them.
        if {[llength [$net getITerms]] > 8} {
          continue
        }
        set front [list $net]
        for {set depth 0} {$depth < 3} {incr depth} {
          set next {}
          foreach front_net $front {
            foreach load [$front_net getITerms] {
              if {![$load isInputSignal]} {
                continue
              }
              set cell [$load getInst]
              if {[$cell getName] in $banks} {
                continue
              }
              if {[hop_is_register $cell]} {
                if {[[$load getMTerm] getName] eq "D"} {
                  lappend targets([$cell getName]) $centre
                  set objects([$cell getName]) $cell
                }
                continue
              }
              if {$depth < 2} {
                lappend targets([$cell getName]) $centre
                set objects([$cell getName]) $cell
                foreach output [$cell getITerms] {
                  if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                  }
                }
              }
            }
          }
          set front $next
        }
      }
    }
  }

  # move each to the mean of its pins
  set moved 0
  set distance 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach name [array names targets] {
    set cell $objects($name)
    if {[$cell isFixed]} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach centre $targets($name) {
      set sum_x [expr {$sum_x + [lindex $centre 0]}]
      set sum_y [expr {$sum_y + [lindex $centre 1]}]
    }
    set count [llength $targets($name)]
    set x [expr {round($sum_x / $count)}]
    set y [expr {round($sum_y / $count)}]
    set box [$cell getBBox]
    set distance [expr {$distance + (abs($x - [$box xMin]) + abs($y - [$box yMin])) / double($dbu)}]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr moved
  }
  utl::info FLW 961 [format "hop_place: moved %d cells beside their bank pins, %.0f um in all" $moved $distance]
}
