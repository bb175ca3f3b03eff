# rxc functional mode at the core clock period that the grade's SDC sets (ps, fF)
set ring_period 2500
set core_period_bound $core_period
set scan_budget 500
source constraints/rxc_common.tcl

# mode
# Functional mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]

source constraints/rxc_ports.tcl
