create_clock -name core_clk -period 1000.0000 [get_ports {core_clk}]
set_clock_uncertainty -hold 10.0000 core_clk
set_input_delay -20.0000 -clock [get_clocks {core_clk}] -min -add_delay [get_ports {phy_rx_data[0]}]
