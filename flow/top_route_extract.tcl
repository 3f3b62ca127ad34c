# Parasitics of the routed top for an ECO stage, extracted in a session of its own
#
# extract_parasitics rewrites the wires that it reads, and a detailed route in the same session then
# reads them wrongly (the slice's ECO found thousands of untouched nets open). The ECO therefore reads
# the parasitics that this session writes beside its input database, and this session writes no
# database.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set database $::env(EXTRACT_INPUT)
read_db $::env(RUN_DIR)/$database

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(RUN_DIR)/[file rootname $database].spef
