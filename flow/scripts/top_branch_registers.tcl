# Branch registers beside their slice
# A register on a slice's branch that takes a slice output through its clamp,
# or drives a slice input, is held beside that pin through global placement,
# just outside the clamps. Left free, the result slots of slices 0 and 3 lay
# half in the channel and half in the centre column, and each slot's gate
# drove both groups through a 430 ps tree at SS (top-cts-t13).
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set clearance_x [expr { round(3.5 * $micron) }]
set clearance_y [expr { round(3.0 * $micron) }]

proc branch_registers { net } {
  set found {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [$net getITerms] {
      if { ![$pin isInputSignal] } {
        continue
      }
      set inst [$pin getInst]
      set master [$inst getMaster]
      if { [string match ICG* [$master getName]] } {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif { [$master isSequential] && [$pin getMTerm] eq [$master findMTerm CLK] } {
        lappend found $inst
      }
    }
  }
  return $found
}

# slice output through its clamp into D
proc clamped_input { register slice } {
  set net [[$register findITerm D] getNet]
  if { $net eq "NULL" || [$net getFirstOutput] eq "NULL" } {
    return NULL
  }
  set clamp [[$net getFirstOutput] getInst]
  if { ![string match *u_clamp* [$clamp getName]] } {
    return NULL
  }
  foreach pin [$clamp getITerms] {
    if { ![$pin isInputSignal] || [$pin getNet] eq "NULL" } {
      continue
    }
    foreach source [[$pin getNet] getITerms] {
      if { [$source getInst] eq $slice && [$source isOutputSignal] } {
        return $source
      }
    }
  }
  return NULL
}

# Q, or Q through one inverter or buffer, into a slice input
proc driven_input { register slice } {
  foreach output [$register getITerms] {
    if { ![$output isOutputSignal] || [$output getNet] eq "NULL" } {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if { ![$load isInputSignal] } {
        continue
      }
      set inst [$load getInst]
      if { $inst eq $slice } {
        return $load
      }
      set name [[$inst getMaster] getName]
      if { ![string match INV* $name] && ![string match BUF* $name] } {
        continue
      }
      foreach next [$inst getITerms] {
        if { ![$next isOutputSignal] || [$next getNet] eq "NULL" } {
          continue
        }
        foreach far [[$next getNet] getITerms] {
          if { [$far getInst] eq $slice && [$far isInputSignal] } {
            return $far
          }
        }
      }
    }
  }
  return NULL
}

# slice inputs that a register's outputs reach, directly or through one
# inverter or buffer
proc slice_inputs { register } {
  set found {}
  foreach output [$register getITerms] {
    if { ![$output isOutputSignal] || [$output getNet] eq "NULL" } {
      continue
    }
    set nets [list [$output getNet]]
    foreach load [[$output getNet] getITerms] {
      set name [[[$load getInst] getMaster] getName]
      if { [$load isInputSignal] && ([string match INV* $name] || [string match BUF* $name]) } {
        foreach next [[$load getInst] getITerms] {
          if { [$next isOutputSignal] && [$next getNet] ne "NULL" } {
            lappend nets [$next getNet]
          }
        }
      }
    }
    foreach net $nets {
      foreach load [$net getITerms] {
        if { [$load isInputSignal] && [[[$load getInst] getMaster] getName] eq "vtc_slice" } {
          lappend found $load
        }
      }
    }
  }
  return $found
}

# Free-running registers of the centre whose output goes to one slice input
# only (the four lane_req_valid registers) stand beside that pin as well. In
# the centre column, lane_req_valid[3] reached slice 3 after 240.6 ps of
# register and wire, where the slice's view leaves 170 ps (top-route-4,
# -70.4 ps at SS). Beside the pin the wire moves to the register's input,
# which has the whole cycle.
set ::free_slice_registers {}
foreach pin [[[$block findBTerm clk] getNet] getITerms] {
  set register [$pin getInst]
  set master [$register getMaster]
  if { ![$pin isInputSignal] || ![$master isSequential] || [string match ICG* [$master getName]] } {
    continue
  }
  set inputs [slice_inputs $register]
  if { [llength $inputs] == 1 } {
    dict lappend ::free_slice_registers [[[lindex $inputs 0] getInst] getName] [list $register [lindex $inputs 0]]
  }
}

# Registers go on a grid of free places along each slice edge, about 40%
# dense: the row next to the clamps first, then deeper rows, then further
# along the edge. Stacked on their pins they overfilled the placer's bins and
# global placement diverged (GPL-0305).
set place_width [expr { round(1.6 * $micron) }]
set place_height [expr { round(0.54 * $micron) }]
set halo [expr { round(1.5 * $micron) }]
set core [$block getCoreArea]
set blocks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend blocks [$inst getBBox]
  }
}

# space in front of an edge, up to the next block or the core boundary
proc edge_space { box side blocks core } {
  switch $side {
    east { set space [expr { [$core xMax] - [$box xMax] }] }
    west { set space [expr { [$box xMin] - [$core xMin] }] }
    north { set space [expr { [$core yMax] - [$box yMax] }] }
    south { set space [expr { [$box yMin] - [$core yMin] }] }
  }
  foreach other $blocks {
    if { [$other xMin] == [$box xMin] && [$other yMin] == [$box yMin] } {
      continue
    }
    set across_x [expr { [$other yMax] > [$box yMin] && [$other yMin] < [$box yMax] }]
    set across_y [expr { [$other xMax] > [$box xMin] && [$other xMin] < [$box xMax] }]
    if { $side eq "east" && $across_x && [$other xMin] >= [$box xMax] } {
      set space [expr { min($space, [$other xMin] - [$box xMax]) }]
    } elseif { $side eq "west" && $across_x && [$other xMax] <= [$box xMin] } {
      set space [expr { min($space, [$box xMin] - [$other xMax]) }]
    } elseif { $side eq "north" && $across_y && [$other yMin] >= [$box yMax] } {
      set space [expr { min($space, [$other yMin] - [$box yMax]) }]
    } elseif { $side eq "south" && $across_y && [$other yMax] <= [$box yMin] } {
      set space [expr { min($space, [$box yMin] - [$other yMax]) }]
    }
  }
  return $space
}

set ::branch_held {}
foreach slice [$block getInsts] {
  if { [[$slice getMaster] getName] ne "vtc_slice" } {
    continue
  }
  set clock_net [[$slice findITerm clk] getNet]
  set box [$slice getBBox]

  # each linked register on the slice edge nearest its pin
  set by_side [dict create east {} west {} north {} south {}]
  set linked {}
  foreach register [branch_registers $clock_net] {
    set pin [clamped_input $register $slice]
    if { $pin eq "NULL" } {
      set pin [driven_input $register $slice]
    }
    if { $pin ne "NULL" } {
      lappend linked [list $register $pin]
    }
  }
  set free_count 0
  if { [dict exists $::free_slice_registers [$slice getName]] } {
    set free_count [llength [dict get $::free_slice_registers [$slice getName]]]
    lappend linked {*}[dict get $::free_slice_registers [$slice getName]]
  }
  foreach entry $linked {
    lassign $entry register pin
    set pin_box [$pin getBBox]
    set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
    set y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
    set edges [list \
      [list [expr { $x - [$box xMin] }] west $y] \
      [list [expr { [$box xMax] - $x }] east $y] \
      [list [expr { $y - [$box yMin] }] south $x] \
      [list [expr { [$box yMax] - $y }] north $x]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] distance side along
    dict lappend by_side $side [list $along $register]
  }

  foreach side {east west north south} {
    set registers [lsort -integer -index 0 [dict get $by_side $side]]
    if { [llength $registers] == 0 } {
      continue
    }
    set space [edge_space $box $side $blocks $core]
    if { $side eq "east" || $side eq "west" } {
      set step $place_height
      set depth_step $place_width
      set first [expr { $clearance_x }]
      set depth [expr { min(8, ($space - $first - $halo) / $depth_step) }]
      set along_base [$core yMin]
      set along_count [expr { ([$core yMax] - [$core yMin]) / $step }]
    } else {
      set step $place_width
      set depth_step $place_height
      set first [expr { $clearance_y }]
      set depth [expr { min(12, ($space - $first - $halo) / $depth_step) }]
      set along_base [$core xMin]
      set along_count [expr { ([$core xMax] - [$core xMin]) / $step }]
    }
    if { $depth < 1 } {
      error "top_branch_registers: no space beside [$slice getName] on its $side edge"
    }

    # nearest free place: same row along the edge first, then further along
    array unset used
    foreach entry $registers {
      lassign $entry along register
      set target [expr { ($along - $along_base) / $step }]
      set found {}
      for { set offset 0 } { $offset < $along_count && $found eq {} } { incr offset } {
        foreach index [list [expr { $target + $offset }] [expr { $target - $offset }]] {
          if { $index < 0 || $index >= $along_count } {
            continue
          }
          for { set level 0 } { $level < $depth } { incr level } {
            if { ![info exists used($index,$level)] } {
              set found [list $index $level]
              break
            }
          }
          if { $found ne {} } {
            break
          }
        }
      }
      lassign $found index level
      set used($index,$level) 1
      set along [expr { $along_base + $index * $step }]
      set out [expr { $first + $level * $depth_step }]
      switch $side {
        east { $register setLocation [expr { [$box xMax] + $out }] $along }
        west { $register setLocation [expr { [$box xMin] - $out - $place_width }] $along }
        north { $register setLocation $along [expr { [$box yMax] + $out }] }
        south { $register setLocation $along [expr { [$box yMin] - $out - $place_height }] }
      }
      $register setPlacementStatus FIRM
      lappend ::branch_held $register
    }
    puts "top_branch_registers: [$slice getName] [llength $registers] branch registers on its $side edge, $depth places deep"
  }
  puts "top_branch_registers: [$slice getName] $free_count free-running registers beside their pin"
}
