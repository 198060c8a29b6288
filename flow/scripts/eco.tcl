# ECO on the routed database: the last slew, setup and hold violations
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_before_eco.odb 5_route.sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] stage_slack.tcl]
source [file join [file dirname [info script]] rcx.tcl]
source /opt/signoff/sdc.tcl

extract_for_timing $::env(RESULTS_DIR)/5_eco_before.spef
stage_slack $::env(REPORTS_DIR)/5_eco_slack_before.txt
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/5_eco_electrical_before.txt

set clean [expr { [file size $::env(REPORTS_DIR)/5_eco_electrical_before.txt] < 10 }]
foreach line [split [string trim [exec cat $::env(REPORTS_DIR)/5_eco_slack_before.txt]] "\n"] {
  regexp {setup WNS (\S+) ps.*hold WNS (\S+) ps} $line -> setup hold
  if { $setup < 0 || $hold < 0 } {
    set clean 0
  }
}
if { !$clean && $::env(ECO_REPAIR) == 0 } {
  file copy -force $::env(RESULTS_DIR)/5_route_before_eco.odb $::env(RESULTS_DIR)/5_route.odb
  puts "eco: repair left out (ECO_REPAIR=0), database unchanged"
  exit
}
if { $clean } {
  file copy -force $::env(RESULTS_DIR)/5_route_before_eco.odb $::env(RESULTS_DIR)/5_route.odb
  puts "eco: no violation after routing, database unchanged"
  exit
}

# repair on the extracted parasitics
# The router has no incremental mode that served here: after repair, a
# detailed route that kept the other nets' wires (global_route
# -start_incremental and -end_incremental, wires of changed nets destroyed)
# read 644,293 markers at 30% of its first pass on the slice. The repaired
# design gets fresh guides and every signal wire is routed again.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
if { [env_var_exists_and_non_empty FASTROUTE_TCL] } {
  source $::env(FASTROUTE_TCL)
} else {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}

# delay buffers above the free registers
# With extracted wires the free registers (the clk_regs tree) were clocked
# 93 ps after the gated ones at the slow corner (slice-signoff-1), although
# the tree was balanced on estimated wires. Buffers of the delay chain above
# the clk_regs root come out one at a time while that brings the two groups
# closer at both corners.
proc free_registers { root } {
  set found {}
  set nets [list [[$root findITerm Y] getNet]]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [$net getITerms] {
      if { ![$pin isInputSignal] } {
        continue
      }
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if { [string match BUF* $master] } {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif { [$pin getMTerm] eq [[$inst getMaster] findMTerm CLK] } {
        dict set found [$pin getName] 1
      }
    }
  }
  return $found
}

proc group_offset { free } {
  sta::worst_slack_cmd max
  set sums {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set group [expr { [dict exists $free [get_full_name $pin]] ? "free" : "gated" }]
    dict for {corner time} $corners {
      dict set sums $group $corner [expr { [dict exists $sums $group $corner] ? [dict get $sums $group $corner] + $time : $time }]
      dict incr counts $group,$corner
    }
  }
  set worst 0.0
  set text {}
  dict for {corner sum} [dict get $sums free] {
    set offset [expr { ($sum / [dict get $counts free,$corner] - [dict get $sums gated $corner] / [dict get $counts gated,$corner]) * 1e12 }]
    lappend text [format "%s %.1f ps" $corner $offset]
    set worst [expr { max($worst, abs($offset)) }]
  }
  return [list $worst [join $text ", "]]
}

set regs_root [$block findInst clkbuf_regs_0_clk]
if { $regs_root ne "NULL" } {
  set free [free_registers $regs_root]
  set chain {}
  set driver [[[$regs_root findITerm A] getNet] getFirstOutput]
  while { $driver ne "NULL" && [string match delaybuf_* [[$driver getInst] getName]] } {
    lappend chain [$driver getInst]
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  lassign [group_offset $free] worst text
  puts "eco: free registers off the gated ones by $text with [llength $chain] delay buffers"
  foreach buffer $chain {
    set input_net [[$buffer findITerm A] getNet]
    set output_net [[$buffer findITerm Y] getNet]
    set loads [lsearch -all -inline -not [$output_net getITerms] [$buffer findITerm Y]]
    foreach load $loads {
      $load disconnect
      $load connect $input_net
    }
    lassign [group_offset $free] trial trial_text
    if { $trial >= $worst } {
      foreach load $loads {
        $load disconnect
        $load connect $output_net
      }
      break
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
    set worst $trial
    set text $trial_text
    puts "eco: one delay buffer out, free registers off by $text"
  }
}

# input ports without a buffer
# The stitched scan inputs went straight to their first SI pin. insert_buffer
# crashed here (in makeNewInstName), so the buffer is made in the database.
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
foreach port [$block getBTerms] {
  set net [$port getNet]
  if { [$port getIoType] ne "INPUT" || ![string match scan_in* [$port getName]] || [llength [$net getITerms]] != 1 } {
    continue
  }
  set load [lindex [$net getITerms] 0]
  if { [string match BUF* [[[$load getInst] getMaster] getName]] } {
    continue
  }
  set name [string map {[ _ ] _} [$port getName]]
  set buffer [odb::dbInst_create $block $port_buffer eco_input_$name]
  set buffered [odb::dbNet_create $block eco_input_net_$name]
  lassign [[$load getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $load disconnect
  $load connect $buffered
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  puts "eco: buffer on [$port getName]"
}

repair_design -verbose
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_last_gasp -verbose
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 2 -verbose

# Unchanged cells are locked, so that legalisation moves only what repair
# added or resized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
       && [dict get $before $name] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_connect
global_route -congestion_iterations 30

detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

extract_for_timing $::env(RESULTS_DIR)/5_eco_after.spef
stage_slack $::env(REPORTS_DIR)/5_eco_slack_after.txt
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/5_eco_electrical_after.txt
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
