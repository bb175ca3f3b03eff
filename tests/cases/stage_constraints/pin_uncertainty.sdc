create_clock -name core_clk -period 1000.0000 [get_ports {core_clk}]
set_clock_uncertainty -hold 10.0000 core_clk
set_clock_uncertainty -hold 20.0000 [get_pins {u_header_log.g_half[0].u_ram.u_macro/clk}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay [get_ports {dl_link_up}]
