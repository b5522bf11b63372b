read_db $::env(BUILD_DIR)/$::env(ECO_DB)
drt::check_drc -output_file $::env(BUILD_DIR)/$::env(ECO_REPORT)
