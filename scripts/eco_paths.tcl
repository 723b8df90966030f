set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
foreach vt {RVT LVT SLVT} {
    foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*] {
        read_liberty $library
    }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

# DESIGN
read_def $::env(DEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

# PATHS THROUGH THE NEW CELLS
# Each new cell's worst setup and hold path, with its inputs' and output's slack for a summary line.
set cells [get_cells $::env(ECO_CELLS)]
if {[llength $cells] == 0} {
    error "eco_paths: no cell matches $::env(ECO_CELLS)"
}
foreach cell $cells {
    set name [get_full_name $cell]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set setup [get_property $output slack_max]
    set hold [get_property $output slack_min]
    puts "ECO PATH $name corner $corner setup [format %.1f $setup] ps hold [format %.1f $hold] ps"
    report_checks -through $output -path_delay max -fields {slew cap fanout} -digits 4
    report_checks -through $output -path_delay min -fields {slew cap fanout} -digits 4
}
puts "ECO PATHS DONE"
