# Repair of the top at global route
# With the global route's parasitics, every buffer that the resizer inserts
# routes its nets again at once, and each of those incremental routes scans
# the whole grid for overflow (FastRouteCore::getOverflow3D). On the top that
# is one to two seconds a buffer: repair_design stalled at 23,000 of 62,276
# nets (top-grt-11), and again on the 1,041 nets that break a limit
# (top-grt-13, 40 minutes without a result). So the global route's wires
# only tell which nets break a slew or capacitance limit, and those nets are
# repaired on placement estimates within GLOBAL_ROUTE_WIRE_LENGTH, all other
# nets marked dont_touch meanwhile, and the top is then routed again.
# Timing is reported here, not repaired: the ECO stage repairs setup and
# hold on the routed and extracted top.
proc ::repair_design_helper { } {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set violators [sta::redirect_string_end]

  set nets [dict create]
  foreach line [split $violators "\n"] {
    if { ![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name] } {
      continue
    }
    if { [string first / $name] >= 0 } {
      set pin [sta::find_pin $name]
      if { $pin eq "NULL" } {
        error "top_grt_repair: violating pin $name not found"
      }
      set db_net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    } else {
      set port [get_ports -quiet $name]
      if { $port eq "" } {
        error "top_grt_repair: violating port $name not found"
      }
      set db_net [[sta::sta_to_db_port $port] getNet]
    }
    dict set nets [$db_net getName] $db_net
  }
  puts "top_grt_repair: [dict size $nets] signal nets break a slew or capacitance limit"

  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isDoNotTouch] && ![dict exists $nets [$net getName]] } {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  estimate_parasitics -placement
  set instances [llength [[ord::get_db_block] getInsts]]
  repair_design -max_wire_length $::env(GLOBAL_ROUTE_WIRE_LENGTH) \
    -slew_margin $::env(GLOBAL_ROUTE_SLEW_MARGIN) -cap_margin $::env(GLOBAL_ROUTE_CAP_MARGIN)
  foreach net $held {
    $net setDoNotTouch 0
  }
  puts "top_grt_repair: [expr { [llength [[ord::get_db_block] getInsts]] - $instances }] instances added by design rule repair"

  # The router does not know the new nets, and the flow's incremental pass
  # after legalization stopped on them with SIGSEGV in addDirtyNet
  # (top-grt-14), so the cells are legalized and the top is routed again.
  detailed_placement
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_nets.rpt
  estimate_parasitics -global_routing
}

proc ::repair_timing_helper { args } {
  report_check_types -max_slew -max_capacitance
  set_case_analysis 0 [get_ports scan_en]
  report_worst_slack -max -digits 1
  unset_case_analysis [get_ports scan_en]
  report_worst_slack -min -digits 1
}
