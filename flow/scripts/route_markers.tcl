# Route markers left when the detailed route stops at DETAILED_ROUTE_END_ITERATION
# The top's route reached one M2 short beside a hold buffer's pin at iteration 21 and
# its stubborn-tile passes ran for more than three hours without clearing it
# (top-route-6). Each cell under a marker moves one row, legalisation finds it the
# nearest free site, and the nets of the moved cells and of the markers are routed
# again with every other wire kept.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_drt.odb 5_route.sdc

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc read_markers { path } {
  set markers {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if { [regexp {bbox = \(\s*(\S+),\s*(\S+)\) - \(\s*(\S+),\s*(\S+)\)} $line -> x0 y0 x1 y1] } {
      lappend markers [list $x0 $y0 $x1 $y1]
    }
  }
  close $file
  return $markers
}

proc marker_nets { path } {
  set block [ord::get_db_block]
  set nets {}
  set file [open $path]
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $file]] {
    set net [$block findNet $name]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set nets [$net getName] $net
    }
  }
  close $file
  return $nets
}

set markers [read_markers $::env(REPORTS_DIR)/5_route_drc.rpt]
puts "route markers: [llength $markers] after the detailed route"
if { [llength $markers] == 0 } {
  orfs_write_db $::env(RESULTS_DIR)/5_route_before_eco.odb
  exit
}

remove_fillers
if { [env_var_exists_and_non_empty FASTROUTE_TCL] } {
  source $::env(FASTROUTE_TCL)
} else {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}
global_route -start_incremental

# cells under the markers
# A blockage over each cell's old place keeps legalisation from putting it back.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_top [[$block getCoreArea] yMax]
set moved {}
set blockages {}
foreach marker $markers {
  lassign [lmap value $marker { expr { round($value * $units) } }] x0 y0 x1 y1
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { [$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1
         || [$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE" } {
      continue
    }
    lappend blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign [$inst getLocation] x y
    set step [expr { $y + 2 * $row_height > $core_top ? -$row_height : $row_height }]
    $inst setLocation $x [expr { $y + $step }]
    dict set moved [$inst getName] $inst
    puts "route markers: [$inst getName] ([[$inst getMaster] getName]) moved off a marker"
  }
}
if { [dict size $moved] == 0 } {
  error "route markers: no movable cell under the [llength $markers] markers"
}

# Every other cell is locked, so that legalisation moves only these.
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $moved [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
dict for {name inst} $moved {
  lassign [$inst getLocation] x y
  puts "route markers: $name now at [expr { double($x) / $units }] [expr { double($y) / $units }]"
}
check_placement
filler_placement $::env(FILL_CELLS)
global_connect

# nets to route again
set nets [marker_nets $::env(REPORTS_DIR)/5_route_drc.rpt]
dict for {name inst} $moved {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set nets [$net getName] $net
    }
  }
}
global_route -end_incremental
dict for {name net} $nets {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "route markers: [dict size $nets] nets routed again"

# The router stops with DRT-1231 on a kept wire's pin that lost its access
# point beside a moved cell, as in the ECO stage. The nets of every cell
# within 2 um of that pin then lose their wires too, and so do the nets of
# any marker left, for at most four rounds.
proc free_neighbours { inst_name } {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if { $inst eq "NULL" } {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if { $inst eq "NULL" } {
    error "route markers: no instance $inst_name"
  }
  set margin [expr { 2 * [$block getDbUnitsPerMicron] }]
  set box [$inst getBBox]
  set freed 0
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if { [$other_box xMax] < [$box xMin] - $margin || [$other_box xMin] > [$box xMax] + $margin
         || [$other_box yMax] < [$box yMin] - $margin || [$other_box yMin] > [$box yMax] + $margin } {
      continue
    }
    foreach pin [$other getITerms] {
      set net [$pin getNet]
      if { $net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr freed
      }
    }
  }
  return $freed
}

set report $::env(REPORTS_DIR)/5_route_markers_drc.rpt
for { set round 1 } { 1 } { incr round } {
  utl::redirectStringBegin
  set failed [catch { detailed_route -output_drc $report -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1 } message]
  set output [utl::redirectStringEnd]
  puts -nonewline $output
  if { $failed } {
    if { ![regexp {DRT-1231\] Pin (\S+)/\S+ does not have access point} $output -> inst_name] } {
      error "route markers: detailed route failed: $message"
    }
    set reason "no access point on $inst_name"
    set freed [free_neighbours $inst_name]
  } else {
    set left [llength [read_markers $report]]
    if { $left == 0 } {
      break
    }
    set reason "$left markers"
    set freed 0
    dict for {name net} [marker_nets $report] {
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr freed
      }
    }
  }
  if { $round == 4 } {
    error "route markers: $reason after $round rounds"
  }
  puts "route markers: round $round ($reason), $freed wires removed"
}
puts "route markers: clean after round $round"
orfs_write_db $::env(RESULTS_DIR)/5_route_before_eco.odb
