# Louvar-CPR after ECO 3, functional mode additions

# AXI reset to the handshake outputs
set gated_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_arready s_axi_rvalid}]

# The reset reaches the five handshake outputs through a gate. When it
# rises the registers behind the gate are already low, and when it falls the
# master is in reset at the next axi_clk edge, so the outputs need to settle
# only by the edge after. The bench asserts both at the ports.
set_multicycle_path -setup 2 -from [get_ports s_axi_aresetn] -to $gated_outputs
set_multicycle_path -hold 1 -from [get_ports s_axi_aresetn] -to $gated_outputs
