# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 150 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# CROSSINGS
# clk and pclk stay apart while the chains shift, since no chain mixes them. Every crossing goes through
# a synchronizer or a handshake, so each direction keeps the functional bound and hold is not timed.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# RESETS
# Both resets assert asynchronously and reach only the first stage of their synchronizers.
# Each is given to its own clock, bounded like a crossing and not checked for removal.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# MODE
# scan_en is held at 1 while the chains shift.
set_case_analysis 1 [get_ports scan_en]

# LOADS AND DRIVERS
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so its own delays carry twice the usual derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# DESIGN RULES
set_max_transition 250 [current_design]
set_max_transition -clock_path 80 [all_clocks]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

proc set_port_budget {outside budget ports} {
    set inputs [get_ports $ports -filter "direction == input"]
    set outputs [get_ports $ports -filter "direction == output"]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $budget $inputs
        set_input_delay {*}$outside -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $budget $outputs
        set_output_delay {*}$outside -min 0 $outputs
    }
}

# token-in
set_port_budget $core_outside 400 {tok_*}

# dispatch-out
set_port_budget $core_outside 360 {dsp_*}

# receive-in
set_port_budget $core_outside 400 {rcv_*}

# expert-out
set_port_budget $core_outside 360 {exp_*}

# return-in
set_port_budget $core_outside 450 {ret_*}

# combine-out
set_port_budget $core_outside 380 {cmb_*}

# APB and interrupt
set_port_budget $apb_outside 2000 {apb_* irq}

# scan
# A chain of either clock starts and ends at these ports. The tester budget lies well inside
# the core period, so the crossing bound still holds for a port timed against the other clock.
foreach outside [list $core_outside $apb_outside] {
    set_input_delay {*}$outside -max 400 -add_delay [get_ports scan_in*]
    set_input_delay {*}$outside -min 0 -add_delay [get_ports scan_in*]
    set_output_delay {*}$outside -max 400 -add_delay [get_ports scan_out*]
    set_output_delay {*}$outside -min 0 -add_delay [get_ports scan_out*]
}
