set platform $::env(PLATFORM_DIR)
set corner SS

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

# CORE REPORT LATENCY
# The map refusal after a presetn pulse across an edge or more needs the core to report an enable as busy before
# the pclk edge after the one that set it: the enable's wire, two synchronizer flops with one more cycle for
# resolution, the report flop and its wire to the idle synchronizer. The constraints bound each crossing only to a
# core period, so the routed delays are held to the budget here. The allowance covers the capture flop's setup.
set cycles [expr {[info exists ::env(REPORT_CYCLES)] ? $::env(REPORT_CYCLES) : 4}]
set allowance 100.0
set core_period [get_property [get_clocks clk] period]
set apb_period [get_property [get_clocks pclk] period]
# The clock pins' arrivals are read after the paths, because reading them first updates the timer and drops the
# path ends.
set arrivals {}
foreach {from to} {
    {u_apb_regs.enable*/CLK} {u_core_control.u_enable_sync.first_stage*/D}
    {u_core_control.idle_report*/CLK} {u_apb_regs.u_idle_sync.first_stage*/D}
} {
    set crossing {}
    foreach path_end [find_timing_paths -from [get_pins $from] -to [get_pins $to] -path_delay max \
                          -group_path_count 10 -endpoint_path_count 1] {
        set launch [get_cells -of_objects [get_property $path_end startpoint]]
        set points [get_property $path_end points]
        lappend crossing [list [get_pins -of_objects $launch -filter "lib_pin_name == CLK"] \
                              [get_property [lindex $points end] arrival]]
    }
    if {[llength $crossing] == 0} {
        error "core_report: no path from $from to $to"
    }
    lappend arrivals $crossing
}

set worst {}
foreach crossing $arrivals {
    set longest ""
    foreach entry $crossing {
        lassign $entry clock_pin arrival
        set delay [expr {$arrival - [get_property $clock_pin arrival_max_rise]}]
        if {$longest == "" || $delay > $longest} {
            set longest $delay
        }
    }
    lappend worst $longest
}
set latency [expr {[lindex $worst 0] + $cycles * $core_period + [lindex $worst 1]}]
set margin [expr {$apb_period - $allowance - $latency}]
puts [format "CORE REPORT enable %.1f ps, %d cycles of %.1f ps, report %.1f ps: %.1f ps of %.1f ps, margin %.1f ps" \
          [lindex $worst 0] $cycles $core_period [lindex $worst 1] $latency [expr {$apb_period - $allowance}] $margin]
if {$margin < 0} {
    error "core_report: the core's report latency exceeds one pclk period"
}
puts "CORE REPORT DONE"
