source flow/open.tcl
open_design 9_eco.odb

# fill
filler_placement $fill_masters
global_connect
check_placement -verbose

save_design final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $fill_masters TAPCELL_ASAP7_75t_L] $build_dir/final.v

# parasitics for the own checks
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
