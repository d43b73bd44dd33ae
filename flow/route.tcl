# Routing

source flow/setup.tcl
source flow/report.tcl
load_stage $::env(BUILD_DIR)/4_cts.odb 1

# global routing
# Crowding Metal2 slows detailed routing most, so it keeps two thirds of its tracks free at this
# stage, Metal3 half, and the upper layers a sixth.
set_global_routing_layer_adjustment Metal1 0.8
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
file mkdir $::env(BUILD_DIR)/reports
global_route -congestion_report_file $::env(BUILD_DIR)/reports/congestion.rpt
estimate_parasitics -global_routing

# repair on global routes
global_route -start_incremental
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.05
detailed_placement
global_connect
global_route -end_incremental
estimate_parasitics -global_routing

report_stage 5_global_route

# detailed routing
detailed_route -output_drc $::env(BUILD_DIR)/reports/route_drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer Metal5
check_antennas -report_file $::env(BUILD_DIR)/reports/antenna.rpt

save_stage 5_route
