# Hold repair on the routed block by laypnr's repair_routed_timing, which extracts, repairs, routes the
# changed nets and extracts again. Its extraction prices every net (-exact): by default it prices
# only the nets near the worst slack exactly, which leaves most hold-critical nets a few percent off.
repair_routed_timing -hold_margin $::rxc_hold_margin -setup_margin 0 \
  -extract_args [list -ext_model_file $::rxc_extraction_rules -exact] \
  -hold_args {-hold_missed_only} \
  -route_args $::rxc_route_args
