# rxc functional mode, 1.0 GHz
set core_period 1000
source constraints/rxc_func_mode.tcl
