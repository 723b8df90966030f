# Setup paths of a routed layout at another clock period, for the deficit table of scripts/deficit.py:
# every endpoint's worst slack, and the worst path to each of the failing endpoints in full.
set platform $::env(PLATFORM_DIR)
set output $::env(OUTPUT_DIR)

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
foreach vt {RVT LVT SLVT} {
    foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*] {
        read_liberty $library
    }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

# DESIGN
read_def $::env(DEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

# ENDPOINTS
# Every data input of a register or macro and every output port, with its worst setup slack.
set channel [open $output/endpoints.txt w]
foreach pin [get_pins -of_objects [all_registers] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {CLK clk SE SI}} {
        continue
    }
    puts $channel "[get_full_name $pin] [get_property $pin slack_max]"
}
foreach port [all_outputs] {
    puts $channel "[get_full_name $port] [get_property $port slack_max]"
}
close $channel

# PATHS
# One path to each failing endpoint, with both clock paths, so that skew, wire and cell delays can be told apart.
report_checks -path_delay max -group_path_count $::env(PATH_COUNT) -endpoint_path_count 1 -unique_paths_to_endpoint \
    -slack_max 0 -format full_clock_expanded -fields {fanout input_pin} -digits 2 > $output/paths.rpt
puts "DEFICIT PATHS DONE"
