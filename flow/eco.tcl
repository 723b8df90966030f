# START
# Run 15's final database, with its constraints and wire models.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
read_sdc $::env(ECO_START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

proc eco_find {kind name} {
  set object [$::block find$kind $name]
  if {$object == "NULL"} {
    error "eco: no $kind $name in the start database"
  }
  return $object
}

proc eco_pin {instance pin} {
  set iterm [[eco_find Inst $instance] findITerm $pin]
  if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
    error "eco: $instance/$pin is missing or unconnected"
  }
  return $iterm
}

proc eco_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc eco_output {instance} {
  foreach iterm [$instance getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: [$instance getName] has no output"
}

proc eco_move {iterm net} {
  puts "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [[$iterm getNet] getName] to [$net getName]"
  $iterm disconnect
  $iterm connect $net
}

# READY RESET NETS
# The third and fourth stage flops give their outputs inverted (QN), and one inverter turns the third
# stage into the root of the ready reset's buffer tree.
set ready_flop {u_core_reset.reset_ready_n$_DFF_P_}
set state_flop {u_core_reset.reset_state_n$_DFF_P_}
set third_stage_n [[eco_pin $ready_flop QN] getNet]
set state_n [[eco_pin $state_flop QN] getNet]

set third_loads [eco_loads $third_stage_n]
if {[llength $third_loads] != 1} {
  error "eco: [$third_stage_n getName] has [llength $third_loads] loads, expected the one inverter"
}
set root_inverter [[lindex $third_loads 0] getInst]
if {![string match INV* [[$root_inverter getMaster] getName]]} {
  error "eco: [$root_inverter getName] is not an inverter"
}
set third_stage [[eco_output $root_inverter] getNet]
set tree_roots [eco_loads $third_stage]
puts "eco: third stage [$third_stage getName] drives [llength $tree_roots] tree roots"

# SCAN AND STATE TAPS
# The fourth stage and the scan input that follows the third stage keep the third stage alone. They are
# found by walking the buffer tree from its roots, with the polarity of each net.
set state_input [eco_pin $state_flop D]
set scan_taps {}
set pending {}
foreach iterm $tree_roots {
  lappend pending [list $iterm 1]
}
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] iterm polarity
  set pending [lrange $pending 1 end]
  set instance [$iterm getInst]
  set master [[$instance getMaster] getName]
  if {[$instance isBlock] || ![regexp {^(BUF|INV|HB)} $master]} {
    continue
  }
  if {[string match INV* $master]} {
    set next_polarity [expr {1 - $polarity}]
  } else {
    set next_polarity $polarity
  }
  foreach load [eco_loads [[eco_output $instance] getNet]] {
    if {[[$load getMTerm] getName] == "SI"} {
      lappend scan_taps [list $iterm $polarity]
    } else {
      lappend pending [list $load $next_polarity]
    }
  }
}
if {[llength $scan_taps] != 1} {
  error "eco: found [llength $scan_taps] scan inputs behind the ready reset tree, expected one"
}

# STATE TAP
# The fourth stage flop stands 89 um from the third. Its own QN drives no long wire: the gate takes the
# fourth stage from the nearest net of its buffer tree that has the QN polarity.
set state_taps {}
set pending [list [list $state_n 0]]
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net polarity
  set pending [lrange $pending 1 end]
  if {$polarity == 0} {
    lappend state_taps $net
  }
  foreach iterm [eco_loads $net] {
    set instance [$iterm getInst]
    set master [[$instance getMaster] getName]
    if {[$instance isBlock] || ![regexp {^(BUF|INV)} $master]} {
      continue
    }
    set next_polarity [expr {[string match INV* $master] ? 1 - $polarity : $polarity}]
    lappend pending [list [[eco_output $instance] getNet] $next_polarity]
  }
}
set location [$root_inverter getLocation]
set start_x [lindex $location 0]
set start_y [lindex $location 1]
set state_tap ""
set nearest 0
foreach net $state_taps {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getLocation]
      set distance [expr {abs([lindex $driver 0] - $start_x) + abs([lindex $driver 1] - $start_y)}]
      if {$state_tap == "" || $distance < $nearest} {
        set state_tap $net
        set nearest $distance
      }
    }
  }
}
puts "eco: fourth stage taken from [$state_tap getName], driven [expr {$nearest / double([$block getDbUnitsPerMicron])}] um away"

# Every net whose pins change is routed again.
lassign [lindex $scan_taps 0] scan_tap polarity
set changed_nets [list $third_stage_n $state_tap $third_stage [$state_input getNet] [$scan_tap getNet]]

# PATCHED LOGIC
# The ready reset becomes the AND of the third and fourth stages, a NOR of their QN polarities, and takes
# over the whole buffer tree. The fourth stage's input gets the third stage from an inverter of its own,
# strong enough for the long wire.
set library [ord::get_db]
set ready_gate [odb::dbInst_create $block [$library findMaster NOR2x1_ASAP7_75t_L] u_core_reset.ready_hold]
set ready_net [odb::dbNet_create $block u_core_reset.ready_hold_n]
[$ready_gate findITerm A] connect $third_stage_n
[$ready_gate findITerm B] connect $state_tap
[$ready_gate findITerm Y] connect $ready_net
foreach iterm $tree_roots {
  eco_move $iterm $ready_net
}

set state_driver [odb::dbInst_create $block [$library findMaster INVx3_ASAP7_75t_L] u_core_reset.state_drive]
set state_net [odb::dbNet_create $block u_core_reset.state_drive_n]
[$state_driver findITerm A] connect $third_stage_n
[$state_driver findITerm Y] connect $state_net
eco_move $state_input $state_net
if {$polarity == 1} {
  eco_move $scan_tap $third_stage
} else {
  eco_move $scan_tap $third_stage_n
}
set new_cells [list $ready_gate $state_driver]

# PLACEMENT
# Only the new cells move. The fillers near their start point make room, and every other cell is locked
# around legalization and takes its old status back afterwards.
foreach instance $new_cells {
  $instance setLocation $start_x $start_y
  $instance setPlacementStatus PLACED
}

set window [expr {2 * [$block getDbUnitsPerMicron]}]
set removed_fillers 0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {![$master isFiller] && ![string match DECAP* [$master getName]]} {
    continue
  }
  set box [$instance getBBox]
  if {abs([$box xMin] - $start_x) < $window && abs([$box yMin] - $start_y) < $window} {
    odb::dbInst_destroy $instance
    incr removed_fillers
  }
}
puts "eco: $removed_fillers fillers removed near the new gate"

set held {}
foreach instance [$block getInsts] {
  if {[lsearch $new_cells $instance] >= 0 || [$instance isBlock]} {
    continue
  }
  lappend held [list $instance [$instance getPlacementStatus]]
  $instance setPlacementStatus LOCKED
}
detailed_placement
foreach entry $held {
  lassign $entry instance status
  $instance setPlacementStatus $status
}
foreach instance $new_cells {
  puts "eco: [$instance getName] placed at [$instance getLocation]"
}
check_placement -verbose

source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(DCE_ROOT)/flow/grt_prepare.tcl
global_connect

# ROUTING
lappend changed_nets $ready_net $state_net
puts "eco: rerouting [llength $changed_nets] nets"
global_route -start_incremental
foreach net $changed_nets {
  puts "eco: reroute [$net getName]"
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_end_iter 64 -or_seed 1 -verbose 1

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
