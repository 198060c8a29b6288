# Balance of the top's clock groups after the trees under the trunks
# A group is the registers below one gate, one square of the centre's free
# registers, the free registers of a branch, or the registers inside one
# slice, whose clock pin is timed with the insertion delay written beside
# the slice's views. Every group is
# brought to the latest one with BUFx4 cells in front of its trunk end or
# gate, first at the trunk ends and then at the gates. A BUFx4 in front
# of a gate adds 26.8 ps at SS and 16.0 ps at FF (top-cts-t2).

proc level_insertion { corner } {
  set file [open $::env(VTC_SLICE_VIEWS)/vtc_slice_$corner.insertion]
  set time [string trim [read $file]]
  close $file
  if { ![string is double -strict $time] } {
    error "top_clock_levels: no insertion delay in the slice's $corner view"
  }
  return [expr { $time * 1e-12 }]
}

proc level_pin_arrival { pin_name } {
  set pin [get_pins $pin_name]
  return [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk]
}

proc level_means {} {
  set ::clock_group_cache {}

  # each square of the centre's ungated registers is a group of its own
  foreach {group end} $::trunk_ends {
    if { [string match "centre *" $group] } {
      dict set ::clock_group_cache [[$end findITerm Y] getNet] $group
    }
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set sums {}
  set counts {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" || [string match fakeram* [[[$iterm getInst] getMaster] getName]] } {
      continue
    }
    set group [::clock_group_of $iterm]
    dict for {corner time} $corners {
      dict set sums $group $corner [expr { [dict exists $sums $group $corner] ? [dict get $sums $group $corner] + $time : $time }]
      dict incr counts $group,$corner
    }
  }
  set means {}
  dict for {group corners} $sums {
    dict for {corner sum} $corners {
      dict set means $group $corner [expr { $sum / [dict get $counts $group,$corner] * 1e12 }]
    }
  }
  foreach {pin net} $::trunk_slice_pins {
    set slice [[$pin getInst] getName]
    dict for {corner arrival} [level_pin_arrival $slice/clk] {
      dict set means $slice $corner [expr { ($arrival + [dict get $::level_insertion $corner]) * 1e12 }]
    }
  }
  return $means
}

proc level_offsets { means } {
  set offsets {}
  dict for {group corners} $means {
    dict for {corner time} $corners {
      dict set offsets $group $corner [expr { $time - [dict get $::level_target $corner] }]
    }
  }
  return $offsets
}

proc level_spread { offsets } {
  set text {}
  foreach corner {slow fast} {
    set low 1e9
    set high -1e9
    dict for {group corners} $offsets {
      set low [expr { min($low, [dict get $corners $corner]) }]
      set high [expr { max($high, [dict get $corners $corner]) }]
    }
    lappend text [format "%s %+.1f to %+.1f ps" $corner $low $high]
  }
  return [join $text {, }]
}

proc level_delay { pin count x y } {
  set block [ord::get_db_block]
  for { set index 0 } { $index < $count } { incr index } {
    set name clklevel_[incr ::level_buffers]
    set buffer [odb::dbInst_create $block $::level_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [$pin getNet]
    $pin disconnect
    $pin connect $net
    [$buffer findITerm Y] connect $net
  }
}

# buffers that bring a group nearest the target at both corners
# The centre's squares beside the clock pin need up to about 18 (top-cts-t23).
proc level_count { corners } {
  set count 0
  set best [expr { max(abs([dict get $corners slow]), abs([dict get $corners fast])) }]
  for { set trial 1 } { $trial <= 24 } { incr trial } {
    set worst [expr { max(abs([dict get $corners slow] + $trial * 26.8), abs([dict get $corners fast] + $trial * 16.0)) }]
    if { $worst < $best - 2.0 } {
      set best $worst
      set count $trial
    }
  }
  return $count
}

set block [ord::get_db_block]

# The gates and trunk buffers were FIRM only while the tree was built.
foreach inst $::trunk_fixed {
  $inst setPlacementStatus PLACED
}

set ::level_master [[ord::get_db] findMaster $::env(CTS_TRIM_BUFFER)]
set ::level_buffers 0
set ::level_insertion {}
foreach corner $::env(CORNERS) {
  dict set ::level_insertion $corner [level_insertion $corner]
}

set means [level_means]
set latest ""
dict for {group corners} $means {
  if { $latest eq "" || [dict get $corners slow] > [dict get $means $latest slow] } {
    set latest $group
  }
}
set ::level_target [dict get $means $latest]
set offsets [level_offsets $means]
puts [format "top_clock_levels: target %.1f ps at SS, %.1f ps at FF (%s); as built %s" \
  [dict get $::level_target slow] [dict get $::level_target fast] $latest [level_spread $offsets]]
foreach {group end} $::trunk_ends {
  set arrival [level_pin_arrival [$end getName]/Y]
  puts [format "top_clock_levels:   trunk end of %-40s %6.1f / %6.1f ps" $group \
    [expr { [dict get $arrival slow] * 1e12 }] [expr { [dict get $arrival fast] * 1e12 }]]
}
dict for {group corners} $means {
  set inst [$block findInst $group]
  if { $inst ne "NULL" && [string match ICG* [[$inst getMaster] getName]] } {
    set arrival [level_pin_arrival $group/CLK]
    puts [format "top_clock_levels:   %-60s gate %6.1f ps, registers %6.1f ps at SS" $group \
      [expr { [dict get $arrival slow] * 1e12 }] [dict get $corners slow]]
  }
}

# trunk ends and slice pins
foreach {group end} $::trunk_ends {
  if { ![dict exists $offsets $group] } {
    continue
  }
  lassign [$end getLocation] x y
  level_delay [$end findITerm A] [level_count [dict get $offsets $group]] $x $y
}
set offsets [level_offsets [level_means]]
puts "top_clock_levels: trunk ends balanced, [level_spread $offsets]"

# gates
foreach round {1 2} {
  dict for {group corners} $offsets {
    set inst [$block findInst $group]
    if { $inst eq "NULL" || ![string match ICG* [[$inst getMaster] getName]] || [dict exists $::trunk_ends $group] } {
      continue
    }
    set pin [$inst findITerm CLK]
    lassign [$inst getLocation] x y
    level_delay $pin [level_count $corners] $x $y
  }
  set offsets [level_offsets [level_means]]
  puts "top_clock_levels: gates, round $round, [level_spread $offsets]"
}

# SRAM clocks
# cts_repair hooks each SRAM's clock buffer onto the tree level nearest the
# registers' mean as built (432.4 ps at SS), and the groups above are then
# brought to the latest one (593.1 ps). The parking SRAM's clock came 415 ps
# ahead of them, and the refill data register that reads the SRAM missed
# hold by 208.0 ps at SS after the tree's repair (top-cts-14). Each SRAM's
# clock buffer therefore gets BUFx4 cells in front of it as a group does.
foreach sram_pin $::sram_clock_pins {
  set sram [[$sram_pin getInst] getName]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set arrival [level_pin_arrival $sram/clk]
  set corners {}
  foreach corner {slow fast} {
    dict set corners $corner [expr { [dict get $arrival $corner] * 1e12 - [dict get $::level_target $corner] }]
  }
  set driver [[$sram_pin getNet] getFirstOutput]
  if { $driver eq "NULL" } {
    error "top_clock_levels: no clock buffer in front of $sram"
  }
  set buffer [$driver getInst]
  lassign [$buffer getLocation] x y
  set count [level_count $corners]
  level_delay [$buffer findITerm A] $count $x $y
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set arrival [level_pin_arrival $sram/clk]
  puts [format "top_clock_levels:   %-60s %2d buffers, slow %+6.1f to %+6.1f ps, fast %+6.1f to %+6.1f ps" $sram $count \
    [dict get $corners slow] [expr { [dict get $arrival slow] * 1e12 - [dict get $::level_target slow] }] \
    [dict get $corners fast] [expr { [dict get $arrival fast] * 1e12 - [dict get $::level_target fast] }]]
}
puts "top_clock_levels: $::level_buffers buffers"
dict for {group corners} $offsets {
  puts [format "top_clock_levels:   %-60s slow %+6.1f ps, fast %+6.1f ps" $group [dict get $corners slow] [dict get $corners fast]]
}

# The port budgets count from the registers' mean arrival, which moved.
read_sdc $::env(VTC_SDC)
set_propagated_clock [all_clocks]
