source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Exactly one corner is loaded in this run, because with several the fast view takes the slow clock-to-output.
set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  error "handoff: load exactly one corner, not '$corner'"
}
set output $::env(HANDOFF_DIR)

# TIMING VIEW
# The views' constraints hold neither port drivers nor derates, which the top applies itself.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_DIR)/dce.spef
set_propagated_clock [all_clocks]
# The timer's own settings for the views (HANDOFF_VIEW_TCL), so that they time each arc as sign-off does.
source $::env(HANDOFF_VIEW_TCL)
write_timing_model -scene $corner $output/dce_$corner.lib

# ABSTRACT AND NETLIST
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $output/dce.lef
  write_verilog -remove_cells [find_physical_only_masters] $output/dce.v
}
puts "handoff: wrote the $corner view"
