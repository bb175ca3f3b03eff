# rxc hand-off timing views at the core clock period that the grade's SDC sets (ps, fF)
# Clocks and the functional mode only. The top sets its own port budgets, drivers, loads and
# derates, and a driving cell here would be counted into every arc of the model.
set ring_period 2500

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_groups -asynchronous -group [get_clocks core_clk] -group [get_clocks ring_clk]
set_propagated_clock [all_clocks]

# mode
set_case_analysis 0 [get_ports scan_en]
