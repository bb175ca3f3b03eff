# Hold repair on the routed block by laypnr's repair_routed_timing, which extracts, repairs, routes the
# changed nets and extracts again
repair_routed_timing -hold_margin 0 -setup_margin 0 \
  -extract_args [list -ext_model_file $::rxc_extraction_rules] \
  -route_args $::rxc_route_args
