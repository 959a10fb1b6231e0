# ROUTER VIOLATIONS
drt::check_drc -output_file $::env(REPORTS_DIR)/5_2_route_check.rpt
