# Vanadinite-TC top: constraints shared by every mode (ps, fF)

# clock margins
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The parking SRAMs have a typical view only, so they are derated 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]

# core and fabric clock crossings
# Register accesses cross by a request/acknowledge handshake through two-flop synchronisers, with the
# address, write data and read data held stable while the request or acknowledge is high. We bound
# every path between the clocks to one core period, so that the held data settles before the
# synchronised flag that qualifies it, and drop the hold check, which has no meaning between them.
set_max_delay 909 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# slice output clamps
# A slice's clamp register changes only while the slice's control outputs are 0 (busy, request
# credit, texel valid, block request valid, bank request credit, bank response valid, refill credit,
# miss valid and the four events), or at a core reset, which clears every register that reads them
# at that edge. A clamp that opens or closes then changes no captured value, so we drop the paths
# through those clamps' enables. The assertion clamp_quiet in the top's RTL checks this at every
# change of a slice's clamp_open. The only other source of the enables is scan_en, which every mode
# holds constant. The data outputs may hold stale values at a change, so their clamps stay timed.
# The exception names no register, because the scan swap rebuilds every flop after the SDC is read.
set quiet_bits {0 1 2 131 177 178 250 251 289 290 291 292}
set quiet_enables {}
foreach slice {0 1 2 3} {
  foreach bit $quiet_bits {
    lappend quiet_enables [get_pins g_boundary?$slice?.u_clamp.g_bit?$bit?.u_and/B]
  }
}
set_false_path -through $quiet_enables

# drivers and loads at the boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# core reset
set_input_delay {*}$core -max 300 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# request link (north)
set request_inputs [get_ports {req_valid req_addr*}]
set_input_delay {*}$core -max 360 $request_inputs
set_input_delay {*}$core -min 0 $request_inputs
set_output_delay {*}$core -max 450 [get_ports req_ready]
set_output_delay {*}$core -min 0 [get_ports req_ready]

# texel link (south)
set texel_outputs [get_ports {tex_valid tex_data*}]
set_output_delay {*}$core -max 410 $texel_outputs
set_output_delay {*}$core -min 0 $texel_outputs
set_input_delay {*}$core -max 410 [get_ports tex_ready]
set_input_delay {*}$core -min 0 [get_ports tex_ready]

# L2 port (east)
set l2_inputs [get_ports {l2_req_credit l2_rsp_*}]
set_input_delay {*}$core -max 500 $l2_inputs
set_input_delay {*}$core -min 0 $l2_inputs
set l2_outputs [get_ports {l2_req_valid l2_req_data*}]
set_output_delay {*}$core -max 500 $l2_outputs
set_output_delay {*}$core -min 0 $l2_outputs

# AHB-Lite slave (west)
set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_input_delay {*}$fabric -max 1250 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set ahb_outputs [get_ports {hreadyout hresp hrdata*}]
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# regulator (west)
set_output_delay {*}$core -max 450 [get_ports tx_pwr_req]
set_output_delay {*}$core -min 0 [get_ports tx_pwr_req]

# The regulator acknowledge is asynchronous and enters through a two-flop synchroniser. We bound its
# wire to the first stage and drop the hold check. The input delay on clk only gives the path a
# launch, because without one OpenSTA counts the first stage as an unconstrained endpoint; the max
# delay replaces its setup check.
set_input_delay 0 -clock clk [get_ports tx_pwr_ack]
set_max_delay 500 -ignore_clock_latency -from [get_ports tx_pwr_ack]
set_false_path -hold -from [get_ports tx_pwr_ack]

# scan chains
# Top chain 7 holds the hclk flops. Chains 0 to 6 and the slices' chains run on clk.
set fabric_scan_in [get_ports {scan_in[7]}]
set fabric_scan_out [get_ports {scan_out[7]}]
set core_scan_in {}
set core_scan_out {}
foreach port [get_ports scan_in*] {
  if {[get_full_name $port] ne "scan_in\[7\]"} {
    lappend core_scan_in $port
  }
}
foreach port [get_ports scan_out*] {
  if {[get_full_name $port] ne "scan_out\[7\]"} {
    lappend core_scan_out $port
  }
}
set_input_delay {*}$core -max 200 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 200 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max 200 $fabric_scan_in
set_input_delay {*}$fabric -min 0 $fabric_scan_in
set_output_delay {*}$fabric -max 200 $fabric_scan_out
set_output_delay {*}$fabric -min 0 $fabric_scan_out
