# Repair of the top at global route
# The slices take M1 to M5 from 61% of the die, and a plain global route sent
# the paths from the branches into the centre round them on the lower layers
# (-554.4 ps at SS, top-grt-t1). The resistance-aware route puts the critical
# nets on M6 and M7 over the slices (-81.0 ps, top-grt-t2).
set ::env(ENABLE_RESISTANCE_AWARE) 1

# The route ranks the nets by their slack on placement estimates and the
# built tree.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# With the global route's parasitics, every buffer that the resizer inserts
# routes its nets again at once, and each of those incremental routes scans
# the whole grid for overflow (FastRouteCore::getOverflow3D): repair stalled
# on the top (top-grt-11, top-grt-13). So the global route's parasitics are
# written out and read back as SPEF. Repair then sees the routed wires, the
# nets it changes get placement estimates, and only those nets are routed
# again, once, after legalization. The incremental route starts before
# repair, because new nets that it has not seen stop it (SIGSEGV in
# addDirtyNet, top-grt-14).
proc ::repair_design_helper { } {
  set spef $::env(RESULTS_DIR)/5_1_grt_wires
  estimate_parasitics -global_routing -spef_file $spef.spef
  global_route -start_incremental
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner ${spef}_$corner.spef
  }

  repair_design -slew_margin $::env(GLOBAL_ROUTE_SLEW_MARGIN) -cap_margin $::env(GLOBAL_ROUTE_CAP_MARGIN)
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -skip_last_gasp
  unset_case_analysis [get_ports scan_en]
  set port_clock_pins [port_register_clock_pins]
  set_clock_uncertainty -hold [expr { [port_hold_uncertainty] + $::env(GLOBAL_ROUTE_PORT_HOLD_MARGIN) }] $port_clock_pins
  puts "grt: [llength $port_clock_pins] registers behind the input ports repaired with\
    $::env(GLOBAL_ROUTE_PORT_HOLD_MARGIN) ps more hold margin"
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  unset_clock_uncertainty -hold $port_clock_pins

  detailed_placement

  # The incremental route can stop on an edge usage of 65535 (GRT-0229), an
  # underflow of the router's 16-bit usage count and not congestion
  # (top-grt-21, after 2,106 hold buffers). Every net is then routed again.
  if { [catch { global_route -end_incremental -resistance_aware \
                  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_nets.rpt } message] } {
    if { ![string match "*GRT-0229*" $message] && ![string match "*GRT-0228*" $message] } {
      error $message
    }
    puts "grt: incremental route stopped ($message), every net routed again"
    global_route -resistance_aware \
      -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_nets.rpt
  }
  estimate_parasitics -global_routing
  file delete ${spef}_slow.spef ${spef}_fast.spef
}

# Clock pins of the registers that the data and scan input ports reach.
# scan_en and rst_n reach most registers and had no hold miss after routing,
# so they are left out, as are the clocks.
proc ::port_register_clock_pins { } {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if { [lsearch -exact {scan_en rst_n} [get_full_name $port]] < 0 } {
      lappend inputs $port
    }
  }
  set clock_pins {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    set inst [get_cells -quiet -of_objects $pin]
    if { $inst == "" } {
      continue
    }
    set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
    if { $clock_pin != "" } {
      lappend clock_pins $clock_pin
    }
  }
  set clock_pins [lsort -unique $clock_pins]
  if { [llength $clock_pins] == 0 } {
    error "grt: no register behind the input ports"
  }
  return $clock_pins
}

# The hold uncertainty of clk in the SDC that the stage read. STA has no
# command that returns it.
proc ::port_hold_uncertainty { } {
  set sdc $::env(RESULTS_DIR)/4_cts.sdc
  set stream [open $sdc]
  set text [read $stream]
  close $stream
  if { ![regexp -line {^set_clock_uncertainty\s+-hold\s+([0-9.]+)\s.*\mclk\M} $text -> value] } {
    error "grt: no hold uncertainty of clk in $sdc"
  }
  return $value
}

proc ::repair_timing_helper { args } {
  report_check_types -max_slew -max_capacitance
  set_case_analysis 0 [get_ports scan_en]
  report_worst_slack -max -digits 1
  unset_case_analysis [get_ports scan_en]
  report_worst_slack -min -digits 1
}
