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

# A gate whose outputs reach only the register's data input, directly or
# through two buffers at most: the hold mux of a register with an enable
proc hop_feeds_only {cell register depth} {
  foreach driver [hop_signal_pins $cell out] {
    foreach load [[$driver getNet] getITerms] {
      if {$load eq $driver || ![$load isInputSignal]} {
        continue
      }
      set next [$load getInst]
      if {[$next getName] eq [$register getName]} {
        if {[[$load getMTerm] getName] ne "D"} {
          return 0
        }
        continue
      }
      if {$depth < 2 && [hop_is_buffer $next] && [hop_feeds_only $next $register [expr {$depth + 1}]]} {
        continue
      }
      return 0
    }
  }
  return 1
}

# A register that drives only bank inputs, through buffers and inverters of
# any fanout, and its own hold mux: the bank pins and the cells of its tree,
# or nothing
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
        } elseif {[hop_feeds_only $cell $register 0]} {
          if {[lsearch -exact $cells $cell] < 0} {
            lappend cells $cell
          }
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
# Ahead of global placement they go in as FIRM, so that the placer puts the
# logic on their other side around them: moved after it, the pair copies of
# the staged notice left the tag error count's gates beside the south pair,
# 230 um of wire each way (-48.8 ps at SS at global route, run top5-c2).
proc hop_place {{status PLACED}} {
  global hop_firm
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
      if {$status eq "FIRM" && $cell eq $inst} {
        $cell setPlacementStatus FIRM
        lappend hop_firm [$cell getName]
      } else {
        $cell setPlacementStatus PLACED
      }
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

# The hop cells that went in as FIRM are placed again before legalisation
proc hop_release {} {
  global hop_firm
  set block [ord::get_db_block]
  set released 0
  foreach name [lsort -unique [expr {[info exists hop_firm] ? $hop_firm : {}}]] {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
      incr released
    }
  }
  set hop_firm {}
  utl::info FLW 963 "hop_place: $released FIRM hop cells released."
}

# The FIRM hop registers on free sites of the rows nearest their means
# Several registers share a mean, and fixed on top of each other they kept
# the placer's overflow at 0.178 until its penalty diverged. Legalising the
# whole design for them took more than six minutes, so each register takes
# the nearest run of free sites, searched row by row outwards.
proc hop_spread {} {
  global hop_firm
  set block [ord::get_db_block]
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  lassign [$row getOrigin] origin_x origin_y
  set used [dict create]
  set moved 0
  foreach name $hop_firm {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set sites [expr {int(ceil([[$inst getMaster] getWidth] / double($site_width)))}]
    lassign [$inst getLocation] x y
    set column [expr {round(($x - $origin_x) / double($site_width))}]
    set line [expr {round(($y - $origin_y) / double($row_height))}]
    set placed 0
    for {set reach 0} {$reach < 40 && !$placed} {incr reach} {
      foreach offset [list $reach [expr {-$reach}]] {
        set here [expr {$line + $offset}]
        if {$here < 0} {
          continue
        }
        foreach shift {0 -1 1 -2 2} {
          set start [expr {$column + $shift * $sites}]
          set free 1
          for {set site $start} {$site < $start + $sites} {incr site} {
            if {[dict exists $used $here,$site]} {
              set free 0
              break
            }
          }
          if {$free} {
            for {set site $start} {$site < $start + $sites} {incr site} {
              dict set used $here,$site 1
            }
            set new_x [expr {$origin_x + $start * $site_width}]
            set new_y [expr {$origin_y + $here * $row_height}]
            if {$new_x != $x || $new_y != $y} {
              incr moved
            }
            $inst setPlacementStatus PLACED
            $inst setLocation $new_x $new_y
            $inst setPlacementStatus FIRM
            set placed 1
            break
          }
        }
        if {$placed} {
          break
        }
      }
    }
  }
  utl::info FLW 964 "hop_place: [llength $hop_firm] FIRM hop registers on free sites, $moved moved off their means."
}
