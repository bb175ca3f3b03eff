# Extraction of the routed block for the ECO's timing: laypnr's extract_parasitics annotates the timer
# only with -for_timing, and prices every net exactly with -exact.
extract_parasitics -ext_model_file $::rxc_extraction_rules -exact -for_timing
