# Parasitics of a routed level from the platform's extraction rules, read at each
# corner, and the constraints against the tree on them. Sourced by a stage after
# open_corners.tcl, once the database is written: the extraction drops the router's
# patches. Environment: OUTPUT (its .spef goes beside it).

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef_file [file rootname $::env(OUTPUT)].spef
write_spef $spef_file
foreach corner {slow fast} {
  read_spef -corner $corner $spef_file
}
constrain_to_tree
