# rxc functional mode of the 1.1 GHz speed grade: the core clock at 909 ps, every other clock,
# uncertainty, derate and port budget as in the functional mode of the 1.0 GHz block
# (constraints/rxc_func.sdc). It lies outside constraints/ proper so that the layout of the
# 1.0 GHz release, whose stages are stamped on the files there, is not rebuilt for it.
set core_period 909
set ring_period 2500
set core_period_bound 909
set scan_budget 500
source constraints/rxc_common.tcl

# mode
# Functional mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]

source constraints/rxc_ports.tcl
