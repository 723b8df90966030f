source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_DB)

set mode $::env(CHECK_MODE)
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

# UTILIZATION
# Cells over the core less the macros and their row halos, as the floorplan sizes it.
proc box_area {left bottom right top} {
    expr {max(0, $right - $left) * max(0, $top - $bottom)}
}

set halo [expr {[ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]}]
set blocked 0
set boxes {}
foreach macro $macros {
    set box [$macro getBBox]
    set grown [list [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
        [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]]
    set blocked [expr {$blocked + [box_area {*}$grown]}]
    foreach earlier $boxes {
        lassign $earlier left bottom right top
        lassign $grown x0 y0 x1 y1
        set blocked [expr {$blocked - [box_area [expr {max($left, $x0)}] [expr {max($bottom, $y0)}] [expr {min($right, $x1)}] [expr {min($top, $y1)}]]}]
    }
    lappend boxes $grown
}
set cell_area 0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set free [expr {[$core dx] * [$core dy] - $blocked}]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set utilization [format "utilization %.1f %% outside macros and halos, cells %.0f um2, free %.0f um2" \
    [expr {100.0 * $cell_area / $free}] [expr {$cell_area / double($dbu * $dbu)}] [expr {$free / double($dbu * $dbu)}]]
puts $utilization
set vt_share [format "SLVT %d of %d cells, %.1f %%" $slvt $cells [expr {100.0 * $slvt / $cells}]]
puts $vt_share

# TIMING
if {$mode eq "func"} {
    set timing $reports/place_timing.rpt
    set channel [open $timing w]
    puts $channel $utilization
    puts $channel $vt_share
    close $channel
    report_worst_slack -max >> $timing
    report_wns >> $timing
    report_tns >> $timing
    report_design_area >> $timing
    report_checks -path_delay max -group_path_count 20 -format end >> $timing
    report_checks -path_delay max -group_path_count 10 -format summary >> $timing
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $timing

    # worst of each kind
    report_checks -path_delay max -from [all_inputs] -fields {fanout} >> $timing
    report_checks -path_delay max -to [all_outputs] -fields {fanout} >> $timing
    report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -fields {fanout} >> $timing
}

puts "CHECKS DONE $mode failed=$failed"
if {$failed} {
    exit 1
}
