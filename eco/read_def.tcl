source eco/kit.tcl
read_def $build_dir/${stage}_route.def

# DEF carries no supply rules, and later cells need them
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
write_db $build_dir/${stage}_route.odb
