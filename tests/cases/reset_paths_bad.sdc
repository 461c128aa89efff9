# -----------------------------------------------------------------------------
# reset_paths_bad.sdc
# Clocks and reset bound of the bad reset case
# -----------------------------------------------------------------------------

create_clock -name clk_pcie -period 1000 [get_ports clk_pcie]
create_clock -name clk_core -period 1000 [get_ports clk_core]

set_input_delay 350 -clock clk_pcie [get_ports data_in]
set_output_delay 350 -clock clk_pcie [get_ports data_out]

set resets [get_ports {rst_pcie_n rst_core_n}]
set_max_delay 1000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
