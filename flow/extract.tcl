source flow/open.tcl
open_design $::env(EXTRACT_DB)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/[file rootname $::env(EXTRACT_DB)].spef
