# Filler cells and the final views of the routed design

source flow/setup.tcl
source flow/report.tcl
load_stage $::env(BUILD_DIR)/5_route.odb 1

# Decap cells placed after routing break spacing to the wires, so only plain fillers go in.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_stage 6_final
save_stage 6_final
write_verilog $::env(BUILD_DIR)/6_final.v
