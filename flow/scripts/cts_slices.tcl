# Slice clocks after the top's tree
# The slices' clock pins were taken off their root gates before the tree was
# built. Each goes back on its gate's output, and the gate's clock input is
# taken from the level of the top's tree that brings the slice's registers
# closest to the top's. The slice's registers sit at the pin's arrival plus
# their mean insertion delay, written beside the views. Both levels' trees
# grow about 1.67 times from the fast corner to the slow one, but the wires to
# the slices do not, so the worse of the two corners' offsets is kept small.
proc view_insertion { corner } {
  set file [open $::env(VTC_SLICE_VIEWS)/vtc_slice_$corner.insertion]
  set time [string trim [read $file]]
  close $file
  if { ![string is double -strict $time] } {
    error "cts_repair: no insertion delay in the slice's $corner view"
  }
  return [expr { $time * 1e-12 }]
}

proc pin_arrivals { db_pin } {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set pin [get_pins [[$db_pin getInst] getName]/clk]
  return [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk]
}

proc slice_offset { db_pin } {
  set worst 0.0
  dict for {corner arrival} [pin_arrivals $db_pin] {
    set offset [expr { $arrival + [dict get $::slice_insertion $corner] - [dict get $::register_means $corner] }]
    dict set ::slice_offsets $corner $offset
    set worst [expr { max($worst, abs($offset)) }]
  }
  return $worst
}

foreach {pin net} $::slice_clock_pins {
  $pin connect $net
}
set ::register_means [lindex [::clock_arrival::measure clk] 2]
set ::slice_insertion {}
foreach corner $::env(CORNERS) {
  dict set ::slice_insertion $corner [view_insertion $corner]
}
puts "cts_repair: slice insertion delay from the views [dict map {corner time} $::slice_insertion \
  { format %.1f [expr { $time * 1e12 }] }] ps, top register means [dict map {corner time} $::register_means \
  { format %.1f [expr { $time * 1e12 }] }] ps"

estimate_parasitics -placement
repair_clock_nets
detailed_placement

# The search runs from the root down, since the climbs of top-cts-5 all
# ended on the clock port's net and each step times the whole level.
foreach {pin net} $::slice_clock_pins {
  set gate_clock [[[$net getFirstOutput] getInst] findITerm CLK]
  set branch [list [$gate_clock getNet]]
  while { 1 } {
    set driver [[lindex $branch 0] getFirstOutput]
    if { $driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL" } {
      break
    }
    set branch [linsert $branch 0 [[[$driver getInst] findITerm A] getNet]]
  }
  set best_net ""
  set best_offset 1.0
  foreach branch_net $branch {
    $gate_clock disconnect
    $gate_clock connect $branch_net
    set offset [slice_offset $pin]
    if { $offset >= $best_offset } {
      break
    }
    set best_net $branch_net
    set best_offset $offset
  }
  $gate_clock disconnect
  $gate_clock connect $best_net
  slice_offset $pin
  puts "cts_repair: [[$pin getInst] getName] clock pin from [$best_net getName], registers off the top's by\
    [dict map {corner time} $::slice_offsets { format %.1f [expr { $time * 1e12 }] }] ps"
}
