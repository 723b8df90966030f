source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_DB)

set mode $::env(DCE_MODE)
set reports $::env(REPORTS_DIR)

# The Makefile fails on any message between these two lines.
puts "CONSTRAINTS BEGIN $mode"
read_sdc $::env(SDC_FILE)
puts "CONSTRAINTS END $mode"

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set failed 0

proc verdict {name passed detail} {
    global failed mode
    if {$passed} {
        puts "CHECK $mode $name pass $detail"
    } else {
        puts "CHECK $mode $name fail $detail"
        set failed 1
    }
}

# CONSTRAINTS
set setup_report $reports/check_setup_$mode.rpt
check_setup -verbose > $setup_report
set channel [open $setup_report]
set findings [string trim [read $channel]]
close $channel
verdict constraints [expr {$findings eq ""}] "[llength [split $findings \n]] lines in $setup_report"

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros [find_macros]
set faults {}
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "$name is [$macro getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name leaves the core"
    }
    foreach other $macros {
        if {$other eq $macro} continue
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            lappend faults "$name overlaps [$other getName]"
        }
    }
}
verdict macros [expr {[llength $macros] > 0 && ![llength $faults]}] "[llength $macros] macros [join $faults {, }]"

# PLACEMENT
set placement_report $reports/check_placement_$mode.rpt
set placement_ok [expr {![catch {check_placement -verbose -report_file_name $placement_report} message]}]
verdict placement $placement_ok [expr {$placement_ok ? "legal" : $message}]

# SUPPLIES
foreach net {VDD VSS} {
    set grid_ok [expr {![catch {check_power_grid -net $net -error_file $reports/check_power_grid_$net.rpt} message]}]
    verdict supply_$net $grid_ok [expr {$grid_ok ? "connected" : $message}]
}

# TIMING
if {$mode eq "func"} {
    set timing $reports/place_timing.rpt
    report_wns > $timing
    report_tns >> $timing
    report_design_area >> $timing
    report_checks -path_delay max -group_path_count 20 -format end >> $timing
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $timing
    write_def $::env(RESULTS_DIR)/[file rootname $::env(CHECK_DB)].def
}

puts "CHECKS DONE $mode failed=$failed"
if {$failed} {
    exit 1
}
