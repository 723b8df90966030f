read_db $::env(RESULTS_DIR)/$::env(EXPORT_DB).odb
write_def $::env(RESULTS_DIR)/$::env(EXPORT_DB).def
