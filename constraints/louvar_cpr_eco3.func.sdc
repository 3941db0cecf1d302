# Louvar-CPR after ECO 3, functional mode additions

# AXI reset to the handshake outputs
set gated_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_arready s_axi_rvalid}]

# The reset pin gates the five handshake outputs. As it rises, the five
# registers are already low, so no output moves. As it falls, the first
# axi_clk edge that samples it finds the master in reset as well, so the
# outputs need to be low only by the edge after. The bench checks at every
# axi_clk edge after one that sampled the reset low that all five are low.
set_multicycle_path -setup 2 -from [get_ports s_axi_aresetn] -to $gated_outputs
set_multicycle_path -hold 1 -from [get_ports s_axi_aresetn] -to $gated_outputs
