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

# The constraints propagate the clocks only once a tree is built.
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $::env(SDC_FILE)
if {$::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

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

# CLOCKS
set channel [open $output/periods.txt w]
foreach clock [all_clocks] {
    puts $channel "[get_name $clock] [get_property $clock period]"
}
close $channel
report_clock_latency > $output/clock_latency.rpt
report_clock_skew -setup > $output/clock_skew.rpt
puts "STAGE TIMING DONE"
