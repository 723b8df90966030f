read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/$::env(EXPORT_DB).def

save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE)
