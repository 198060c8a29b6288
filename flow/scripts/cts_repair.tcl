# SRAM clocks, port budgets and repair after the clock tree

# Port budgets move to the mean clock arrival once the tree exists, so the
# SDC is read again. SDC_FILE is not set in this stage, hence VTC_SDC.
set ::clock_tree_built 1
read_sdc $::env(VTC_SDC)
set_propagated_clock [all_clocks]

# balance of the register groups
# The tree builder balances the gated groups against the free registers with
# delay buffers, on its own delay estimate and at one corner. In slice-cts-2
# the free registers came 22 ps late on average, which cost 8,575 hold
# buffers. The groups are measured at both corners, delay buffers come out
# while that helps the worst group, and where CTS_DELAY_GATES names a buffer,
# early groups get buffers of that kind in front of their gate.
source [file join [file dirname [info script]] clock_balance.tcl]
set offsets [::clock_group_offsets]
puts "cts_repair: as built, [::clock_offset_summary $offsets]"
set offsets [::clock_remove_delay_buffers $offsets]
if { [env_var_exists_and_non_empty CTS_DELAY_GATES] } {
  set offsets [::clock_delay_gates $offsets $::env(CTS_DELAY_GATES)]
}
puts "cts_repair: balanced, [::clock_offset_summary $offsets]"
dict for {group corners} $offsets {
  puts [format "cts_repair:   %-44s slow %+6.1f ps, fast %+6.1f ps" $group [dict get $corners slow] [dict get $corners fast]]
}

set block [ord::get_db_block]

# SRAM clock buffers
# Each SRAM gets a BUFx12 of its own beside its clock pin. On a shared leaf
# its 25 fF clock pin came 100 ps after the registers. The buffer's input
# climbs the register tree from the leaf of the nearest ungated register, and
# takes the level whose arrival at the slow corner comes closest to the
# registers' mean there. A lead of 40 ps at the fast corner (slice-route-3)
# became 133 ps at the slow one against the fill inputs' port reference, and
# the fill inputs missed the tag SRAMs' setup by 73.7 ps (slice-signoff-2),
# while the worst path out of an SRAM had 99 ps to spare. Hold at the SRAM
# inputs is left to hold repair.
set clock_buffer [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
set register_means [lindex [::clock_arrival::measure clk] 2]
set register_mean [dict get $register_means slow]

proc sram_clock_arrival { sram_pin } {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set pin [get_pins [[$sram_pin getInst] getName]/clk]
  return [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk]
}

set sram_index 0
foreach sram_pin $::sram_clock_pins {
  set sram_box [$sram_pin getBBox]
  set sram_x [expr { ([$sram_box xMin] + [$sram_box xMax]) / 2 }]
  set sram_y [expr { ([$sram_box yMin] + [$sram_box yMax]) / 2 }]
  set best_distance -1
  foreach register_pin $::ungated_registers {
    set register_box [$register_pin getBBox]
    set distance [expr { abs([$register_box xMin] - $sram_x) + abs([$register_box yMin] - $sram_y) }]
    if { $best_distance < 0 || $distance < $best_distance } {
      set best_distance $distance
      set leaf_net [$register_pin getNet]
    }
  }

  set buffer [odb::dbInst_create $block $clock_buffer clkbuf_sram_$sram_index]
  set sram_net [odb::dbNet_create $block clknet_sram_$sram_index]
  $sram_net setSigType CLOCK
  $buffer setLocation [expr { $sram_x + 1000 }] [expr { $sram_y - 500 }]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $sram_net
  $sram_pin connect $sram_net

  set branch_net [[[[$leaf_net getFirstOutput] getInst] findITerm A] getNet]
  [$buffer findITerm A] connect $branch_net
  set arrival [sram_clock_arrival $sram_pin]
  set below_net ""
  while { [dict get $arrival slow] > $register_mean } {
    set driver [$branch_net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set below_net $branch_net
    set below_arrival $arrival
    [$buffer findITerm A] disconnect
    set branch_net [[[$driver getInst] findITerm A] getNet]
    [$buffer findITerm A] connect $branch_net
    set arrival [sram_clock_arrival $sram_pin]
  }
  # the level below, if it lies closer to the mean
  if { $below_net ne "" && [dict get $below_arrival slow] - $register_mean < $register_mean - [dict get $arrival slow] } {
    [$buffer findITerm A] disconnect
    set branch_net $below_net
    [$buffer findITerm A] connect $branch_net
    set arrival $below_arrival
  }
  puts [format "cts_repair: %s from %s, %.1f / %.1f ps at the slow / fast corner against a register mean of %.1f / %.1f ps" \
    [[$sram_pin getInst] getName] [$branch_net getName] [expr { [dict get $arrival slow] * 1e12 }] [expr { [dict get $arrival fast] * 1e12 }] \
    [expr { $register_mean * 1e12 }] [expr { [dict get $register_means fast] * 1e12 }]]
  incr sram_index
}
# slice clocks (top only)
if { [info exists ::trunk_ends] } {
  source [file join [file dirname [info script]] top_clock_levels.tcl]
} elseif { [llength $::slice_clock_pins] > 0 } {
  source [file join [file dirname [info script]] cts_slices.tcl]
}

detailed_placement
estimate_parasitics -placement

source [file join [file dirname [info script]] stage_slack.tcl]
stage_slack $::env(REPORTS_DIR)/4_cts_slack_before_repair.txt

# setup and hold at both corners
if { [env_var_exists_and_non_empty CTS_REPAIR_TCL] } {
  source $::env(CTS_REPAIR_TCL)
} else {
  source [file join [file dirname [info script]] repair_modes.tcl]
  repair_timing_helper
}
detailed_placement
optimize_mirroring
check_placement
global_connect

estimate_parasitics -placement
stage_slack $::env(REPORTS_DIR)/4_cts_slack.txt
report_clock_skew
