# Parasitics of the routed slice for its ECO
#
# extract_parasitics rewrites the wires that it reads, merging paths and dropping the router's
# patches, and a detailed route in the same session then reads those wires wrongly (thousands of
# untouched nets open). The ECO therefore reads parasitics that this session writes, and this session
# writes no database.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_db $::env(RUN_DIR)/route.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(RUN_DIR)/route.spef
