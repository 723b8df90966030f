# START
# The part's final database, with its constraints and wire models.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
read_sdc $::env(ECO_START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc eco_find {kind name} {
  set object [$::block find$kind $name]
  if {$object == "NULL"} {
    error "eco: no $kind $name in the start database"
  }
  return $object
}

proc eco_pin {instance pin} {
  set iterm [$instance findITerm $pin]
  if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
    error "eco: [$instance getName]/$pin is missing or unconnected"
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

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc eco_distance {instance x y} {
  set location [$instance getLocation]
  return [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
}

# APB STATE RESET
# The fourth stage flop of the APB synchronizer gives its output inverted (QN). Its buffer tree is walked with the
# polarity of each net, 1 where the net is high out of reset.
set state_flop [eco_find Inst {u_apb_reset.reset_state_n$_DFF_P_}]
set state_n [[eco_pin $state_flop QN] getNet]
set state_polarity [dict create [$state_n getName] 0]
set state_nets [list $state_n]
set pending [list $state_n]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set polarity [dict get $state_polarity [$net getName]]
  foreach iterm [eco_loads $net] {
    set instance [$iterm getInst]
    set master [[$instance getMaster] getName]
    if {[$instance isBlock] || ![regexp {^(BUF|INV|HB)} $master]} {
      continue
    }
    set output [[eco_output $instance] getNet]
    if {![dict exists $state_polarity [$output getName]]} {
      dict set state_polarity [$output getName] [expr {[string match INV* $master] ? 1 - $polarity : $polarity}]
      lappend state_nets $output
      lappend pending $output
    }
  }
}
puts "eco: the fourth stage's tree has [llength $state_nets] nets"

# PENDING STARTS
# Each start_pending flop takes sp & idle & reset | write & data & reset from one AND-OR gate. The product with the
# flop's own feedback also takes the idle view through an inverter and the state reset, and those two pins change.
set library [ord::get_db]
set select_master [$library findMaster OAI22x1_ASAP7_75t_L]
set sites {}
foreach bit {0 1 2} {
  set flop [eco_find Inst "u_apb_regs.start_pending\[$bit\]\$_DFF_P_"]
  set feedback [[eco_pin $flop QN] getNet]
  set idle_flop [eco_find Inst "u_apb_regs.u_idle_sync.sync_out\[$bit\]\$_DFF_P_"]
  set idle_n [[eco_pin $idle_flop QN] getNet]
  set enable_flop [eco_find Inst "u_apb_regs.enable\[$bit\]\$_DFFE_PP_"]
  set enable_n [[eco_pin $enable_flop QN] getNet]
  set gate [eco_driver [[eco_pin $flop D] getNet]]
  if {$gate == "" || ![regexp {^AO[0-9]+x} [[$gate getMaster] getName]]} {
    error "eco: start_pending\[$bit\] is not driven by an AND-OR gate"
  }

  # Each input of the gate by what it carries, through at most one inverter.
  set product ""
  set idle_pins {}
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    set driver [eco_driver $net]
    set source ""
    if {$driver != "" && [string match INV* [[$driver getMaster] getName]]} {
      set source [[eco_pin $driver A] getNet]
    }
    if {$source == $feedback} {
      set product [string index [[$iterm getMTerm] getName] 0]
    }
    if {$source == $idle_n} {
      lappend idle_pins $iterm
    }
  }
  if {$product == "" || [llength $idle_pins] != 1} {
    error "eco: [$gate getName] does not take start_pending\[$bit\] and the idle view once each"
  }
  set idle_pin [lindex $idle_pins 0]
  if {[string index [[$idle_pin getMTerm] getName] 0] != $product} {
    error "eco: [$gate getName] takes the idle view outside the feedback product"
  }

  set targets {}
  foreach iterm [$gate getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && [string index $pin 0] == $product
        && [dict exists $state_polarity [[$iterm getNet] getName]]} {
      lappend targets $iterm
    }
  }
  if {[llength $targets] != 1} {
    error "eco: the state reset enters the feedback product of [$gate getName] at [llength $targets] pins"
  }
  set target [lindex $targets 0]
  set reset_net [$target getNet]
  if {[dict get $state_polarity [$reset_net getName]] != 1} {
    error "eco: [$gate getName] takes the state reset inverted"
  }

  set location [$gate getLocation]
  lappend sites [list $bit $gate $target $reset_net $idle_pin $idle_n $enable_n]
  puts "eco: start_pending\[$bit\] gate [$gate getName], reset at [[$target getMTerm] getName] on [$reset_net getName], idle at [[$idle_pin getMTerm] getName] on [[$idle_pin getNet] getName]"
  puts "eco: start_pending\[$bit\] enable from [$enable_n getName], flop [expr {[eco_distance $enable_flop {*}$location] / double($units)}] um away"
}

# INVERTED RESET TAP
# All three gates take the inverted reset from the one net of the tree that is nearest to them.
set sum_x 0
set sum_y 0
foreach site $sites {
  set location [[lindex $site 1] getLocation]
  incr sum_x [lindex $location 0]
  incr sum_y [lindex $location 1]
}
set center_x [expr {$sum_x / [llength $sites]}]
set center_y [expr {$sum_y / [llength $sites]}]
set state_tap ""
set nearest 0
foreach net $state_nets {
  if {[dict get $state_polarity [$net getName]] != 0} {
    continue
  }
  set distance [eco_distance [eco_driver $net] $center_x $center_y]
  if {$state_tap == "" || $distance < $nearest} {
    set state_tap $net
    set nearest $distance
  }
}
puts "eco: inverted reset from [$state_tap getName], driven [expr {$nearest / double($units)}] um from the gates' center"

set changed_nets {}
set new_gates {}
foreach site $sites {
  lassign $site bit gate target reset_net idle_pin idle_n enable_n
  set location [$gate getLocation]

  # PATCHED LOGIC
  # Both pins take reset ? idle : enable, an OAI22 of the inverted reset and idle view with the reset and the
  # inverted enable, so the product is sp & idle out of reset and sp & enable in it.
  # The names hold no brackets, which the parasitics' readers would take as a bus index, and the net is named apart
  # from the cell for the netlist readers.
  set select [odb::dbInst_create $block $select_master "u_apb_regs.pending_select_$bit"]
  set select_net [odb::dbNet_create $block "u_apb_regs.pending_select_net_$bit"]
  set idle_net [$idle_pin getNet]
  [$select findITerm A1] connect $state_tap
  [$select findITerm A2] connect $idle_n
  [$select findITerm B1] connect $reset_net
  [$select findITerm B2] connect $enable_n
  [$select findITerm Y] connect $select_net
  foreach iterm [list $target $idle_pin] {
    $iterm disconnect
    $iterm connect $select_net
  }
  if {[llength [eco_loads $idle_net]] == 0} {
    error "eco: the idle view's inverter at [$gate getName] is left without loads"
  }
  $select setLocation {*}$location
  $select setPlacementStatus PLACED
  lappend new_gates $select
  foreach net [list $state_tap $idle_n $enable_n $reset_net $idle_net $select_net] {
    if {[lsearch $changed_nets $net] < 0} {
      lappend changed_nets $net
    }
  }
}

# PLACEMENT
# Only the new cells move. The fillers and decaps near each make room, and every other cell is locked around
# legalization and takes its old status back afterwards.
set window [expr {2 * $units}]
set removed_fillers 0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {![$master isFiller] && ![string match DECAP* [$master getName]]} {
    continue
  }
  set box [$instance getBBox]
  foreach new_gate $new_gates {
    set location [$new_gate getLocation]
    if {abs([$box xMin] - [lindex $location 0]) < $window && abs([$box yMin] - [lindex $location 1]) < $window} {
      odb::dbInst_destroy $instance
      incr removed_fillers
      break
    }
  }
}
puts "eco: $removed_fillers fillers removed near the new gates"

set held {}
foreach instance [$block getInsts] {
  if {[lsearch $new_gates $instance] >= 0 || [$instance isBlock]} {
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
foreach new_gate $new_gates {
  puts "eco: [$new_gate getName] placed at [$new_gate getLocation]"
}
check_placement -verbose

source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(DCE_ROOT)/flow/grt_prepare.tcl
global_connect

# ROUTING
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
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter 64 -or_seed 1 -verbose 1

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
