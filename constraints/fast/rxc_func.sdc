# rxc functional mode of the 1.1 GHz grade, which the layout is built at
set core_period 909
source constraints/rxc_func_mode.tcl
