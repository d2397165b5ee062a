# Spine-to-bank hop registers placed beside the bank pins that they serve

proc hop_is_register {inst} {
  return [string match {SDF*} [[$inst getMaster] getName]]
}

proc hop_is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc hop_pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc hop_signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    if {($direction eq "out" && [$iterm isOutputSignal]) || ($direction eq "in" && [$iterm isInputSignal])} {
      lappend pins $iterm
    }
  }
  return $pins
}

# A register that drives only bank inputs, through buffers and inverters of
# any fanout: the bank pins and the cells of its tree, or nothing
proc hop_launch {register} {
  set cells [list $register]
  set buffers {}
  set pins {}
  set front [hop_signal_pins $register out]
  while {[llength $front]} {
    set next {}
    foreach driver $front {
      foreach load [[$driver getNet] getITerms] {
        if {$load eq $driver || ![$load isInputSignal] || [[$load getMTerm] getName] eq "SI"} {
          continue
        }
        set cell [$load getInst]
        if {[[$cell getMaster] isBlock]} {
          lappend pins $load
        } elseif {[hop_is_buffer $cell] && [llength $cells] < 64} {
          lappend cells $cell
          if {[string match BUF* [[$cell getMaster] getName]]} {
            lappend buffers [$cell getName]
          }
          lappend next {*}[hop_signal_pins $cell out]
        } else {
          return {}
        }
      }
    }
    set front $next
  }
  if {![llength $pins]} {
    return {}
  }
  return [list $pins $cells $buffers]
}

# A register whose data comes from bank outputs through at most three gates,
# buffers and inverters aside: the bank pins, and the cells that feed
# nothing but it, or nothing
proc hop_capture {register} {
  set cells [list $register]
  set buffers {}
  set pins {}
  set work {}
  foreach iterm [hop_signal_pins $register in] {
    if {[[$iterm getMTerm] getName] eq "D"} {
      lappend work [list $iterm 0]
    }
  }
  set seen [dict create]
  while {[llength $work]} {
    set work [lassign $work item]
    lassign $item load depth
    foreach driver [[$load getNet] getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set cell [$driver getInst]
      if {[dict exists $seen [$cell getName]]} {
        continue
      }
      dict set seen [$cell getName] 1
      if {[[$cell getMaster] isBlock]} {
        lappend pins $driver
        continue
      }
      if {[hop_is_register $cell] || [string match ICG* [[$cell getMaster] getName]]} {
        continue
      }
      set next [expr {[hop_is_buffer $cell] ? $depth : $depth + 1}]
      if {$next > 3 || [dict size $seen] > 200} {
        continue
      }
      if {[string match BUF* [[$cell getMaster] getName]]} {
        lappend buffers [$cell getName]
      } elseif {[llength [[$driver getNet] getITerms]] == 2} {
        lappend cells $cell
      }
      foreach input [hop_signal_pins $cell in] {
        lappend work [list $input $next]
      }
    }
  }
  if {![llength $pins]} {
    return {}
  }
  return [list $pins $cells $buffers]
}

# Moves every register that only drives inputs of a bank pair, with its
# buffers, and every register whose data comes straight from outputs of a
# bank pair, with the gates that serve it alone, to the mean of those bank
# pins. Detailed placement then legalises them. Global placement alone left
# a register that serves pins 230 um apart, or whose other side is at the
# die's edge, far from its pins. A register of one bank stays where the
# placer puts it, between its pin and its other side: moved to the pin, the
# acknowledge result of bank 1 left 190 ps of wire ahead of the allocator's
# adder (-59.8 ps at SS at global route). A valid that qualifies a whole
# field reaches many registers, so it counts only for a register that no
# other bank pin reaches.
proc hop_place {} {
  set block [ord::get_db_block]
  set removed {}
  set moved 0
  set distance 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![hop_is_register $inst] || [$inst isFixed]} {
      continue
    }
    set found [hop_launch $inst]
    if {![llength $found]} {
      set found [hop_capture $inst]
    }
    if {![llength $found]} {
      continue
    }
    lassign $found pins cells buffers
    set banks {}
    foreach pin $pins {
      lappend banks [[$pin getInst] getName]
    }
    if {[llength [lsort -unique $banks]] < 2} {
      continue
    }
    lappend removed {*}$buffers
    set narrow {}
    foreach pin $pins {
      if {[llength [[$pin getNet] getITerms]] <= 8} {
        lappend narrow $pin
      }
    }
    if {[llength $narrow]} {
      set pins $narrow
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
      lassign [hop_pin_centre $pin] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {round($sum_x / [llength $pins])}]
    set y [expr {round($sum_y / [llength $pins])}]
    foreach cell $cells {
      lassign [$cell getLocation] old_x old_y
      set distance [expr {$distance + (abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      incr moved
    }
  }
  utl::info FLW 961 [format "hop_place: moved %d cells beside their bank pins, %.0f um in all" $moved $distance]

  # The placer's buffers on these paths were placed for the old positions,
  # and one chain on a pair valid ran 150 um south and back. Placement's
  # repair buffers the nets again from the new positions. An empty list
  # would strip every buffer, so it is never passed.
  set names [lsort -unique $removed]
  if {[llength $names]} {
    remove_buffers {*}$names
    utl::info FLW 962 "hop_place: [llength $names] buffers on hop paths removed for placement's repair."
  }
}
