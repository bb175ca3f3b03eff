# rxc hand-off timing views of the 1.1 GHz grade
set core_period 909
source constraints/rxc_views_mode.tcl
