# Scan enable tree
# Left to repair_design, scan_en became a chain of buffers that each drove
# about 45 loads and the next buffer, and its last loads saw it 6.3 ns after
# the port. Here the loads are split by location into groups, each group gets
# a buffer at its centre, and the buffers are grouped again the same way up to
# one root, so that every load is the same number of stages from the port.

# Loads of a net, looking through any buffers, which are removed
proc scan_enable_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      lappend loads {*}[scan_enable_loads $output]
      odb::dbNet_destroy $output
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Split {x y item} points at the median of their longer side until every
# group holds at most limit points
proc scan_enable_split {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [scan_enable_split [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [scan_enable_split [lrange $sorted $half end] $limit]]
}

proc scan_enable_centre {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# port: the scan enable port; leaf and branch: buffer masters; the fanout
# limits hold for the leaf buffers and for every buffer above them
proc scan_enable_tree {port leaf leaf_fanout branch branch_fanout} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  # Source: the port's own buffer where the flow gave it one
  set source [[$block findBTerm $port] getNet]
  set port_loads [$source getITerms]
  if {[llength $port_loads] == 1} {
    set inst [[lindex $port_loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set source [[$inst findITerm Y] getNet]
    }
  }
  set loads [scan_enable_loads $source]
  foreach iterm $loads {
    $iterm disconnect
  }

  set points {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] -> x y
    lappend points [list $x $y $iterm]
  }

  # Leaf level, then branch levels up to a single root
  set level 0
  set master [$db findMaster $leaf]
  set limit $leaf_fanout
  while {1} {
    set groups [scan_enable_split $points $limit]
    set next {}
    set index 0
    foreach group $groups {
      lassign [scan_enable_centre $group] x y
      set name scan_en_l${level}_$index
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm Y] connect $net
      foreach point $group {
        [lindex $point 2] connect $net
      }
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      lappend next [list $x $y [$buffer findITerm A]]
      incr index
    }
    utl::info FLW 930 "Scan enable level $level: [llength $groups] [$master getName] for [llength $points] loads."
    set points $next
    if {[llength $points] == 1} {
      break
    }
    incr level
    set master [$db findMaster $branch]
    set limit $branch_fanout
  }
  [lindex $points 0 2] connect $source
}
