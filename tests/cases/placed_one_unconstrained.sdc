# One output without its budget, so exactly one endpoint is unconstrained.
unset_output_delay [get_ports lane_tex_valid]
