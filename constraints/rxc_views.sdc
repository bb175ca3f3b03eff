# rxc hand-off timing views, 1.0 GHz
set core_period 1000
source constraints/rxc_views_mode.tcl
