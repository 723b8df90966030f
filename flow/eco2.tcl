# START
# Run 16's final database, with its constraints and wire models.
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

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc eco_stop {instance} {
  return [expr {[$instance isBlock] || [regexp {DFF|SDF|DHL|DLL|ICG|TIE} [[$instance getMaster] getName]]}]
}

# APB RESET NETS
# The third and fourth stage flops of the APB synchronizer give their outputs inverted (QN). The fourth
# stage's buffer tree is walked with the polarity of each net, 1 where the net is high out of reset.
set ready_flop {u_apb_reset.reset_ready_n$_DFF_P_}
set state_flop {u_apb_reset.reset_state_n$_DFF_P_}
set third_stage_n [[eco_pin $ready_flop QN] getNet]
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

# REFUSAL INPUT
# The fan-in of the response flops (apb_pslverr and apb_prdata) is walked back to registers, ports and the
# fourth stage's tree. The state reset must enter it at exactly one gate pin, with the polarity that is high
# out of reset, and that gate must feed nothing but these cones. That pin then carries the refusal term of
# the register file alone, and taking it from the ready reset changes only the refusal.
set responses {}
foreach instance [$block getInsts] {
  if {[string match {u_apb_regs.apb_pslverr$*} [$instance getName]] || [string match {u_apb_regs.apb_prdata*} [$instance getName]]} {
    lappend responses $instance
  }
}
if {[llength $responses] != 33} {
  error "eco: found [llength $responses] response flops, expected 33"
}

set cone [dict create]
set entries [dict create]
set pending {}
foreach instance $responses {
  lappend pending [$instance findITerm D]
}
while {[llength $pending] > 0} {
  set iterm [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set net [$iterm getNet]
  if {[dict exists $state_polarity [$net getName]]} {
    dict set entries "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm
    continue
  }
  set driver [eco_driver $net]
  if {$driver == "" || [eco_stop $driver] || [dict exists $cone [$driver getName]]} {
    continue
  }
  dict set cone [$driver getName] $driver
  foreach input [$driver getITerms] {
    if {[$input isInputSignal] && [$input getNet] != "NULL"} {
      lappend pending $input
    }
  }
}
puts "eco: the response flops' fan-in holds [dict size $cone] gates"
if {[dict size $entries] != 1} {
  error "eco: the state reset enters the response cones at [dict keys $entries], expected one pin"
}
set refusal_input [lindex [dict values $entries] 0]
set refusal_net [$refusal_input getNet]
if {[dict get $state_polarity [$refusal_net getName]] != 1} {
  error "eco: [dict keys $entries] takes the state reset inverted"
}
set refusal_gate [$refusal_input getInst]
foreach load [eco_loads [[eco_output $refusal_gate] getNet]] {
  set instance [$load getInst]
  if {![dict exists $cone [$instance getName]] && [lsearch $responses $instance] < 0} {
    error "eco: [$refusal_gate getName] also feeds [$instance getName]"
  }
}
puts "eco: refusal input [dict keys $entries] on [$refusal_net getName]"

# STATE TAP
# The gate takes the fourth stage from the nearest net of its tree with the QN polarity.
set location [$refusal_gate getLocation]
set start_x [lindex $location 0]
set start_y [lindex $location 1]
set state_tap ""
set nearest 0
foreach net $state_nets {
  if {[dict get $state_polarity [$net getName]] != 0} {
    continue
  }
  set driver [[eco_driver $net] getLocation]
  set distance [expr {abs([lindex $driver 0] - $start_x) + abs([lindex $driver 1] - $start_y)}]
  if {$state_tap == "" || $distance < $nearest} {
    set state_tap $net
    set nearest $distance
  }
}
set third_location [[eco_find Inst $ready_flop] getLocation]
set units [$block getDbUnitsPerMicron]
puts "eco: fourth stage taken from [$state_tap getName], driven [expr {$nearest / double($units)}] um away"
puts "eco: third stage flop [expr {(abs([lindex $third_location 0] - $start_x) + abs([lindex $third_location 1] - $start_y)) / double($units)}] um away"

# PATCHED LOGIC
# The ready reset is the AND of the third and fourth stages, a NOR of their QN polarities, and replaces the
# state reset at the refusal input.
set library [ord::get_db]
set ready_gate [odb::dbInst_create $block [$library findMaster NOR2x1_ASAP7_75t_L] u_apb_reset.ready_hold]
set ready_net [odb::dbNet_create $block u_apb_reset.ready_hold_n]
[$ready_gate findITerm A] connect $third_stage_n
[$ready_gate findITerm B] connect $state_tap
[$ready_gate findITerm Y] connect $ready_net
puts "eco: [$refusal_gate getName]/[[$refusal_input getMTerm] getName] from [$refusal_net getName] to [$ready_net getName]"
$refusal_input disconnect
$refusal_input connect $ready_net
set changed_nets [list $third_stage_n $state_tap $refusal_net $ready_net]

# PLACEMENT
# Only the new cell moves. The fillers near the refusal gate make room, and every other cell is locked
# around legalization and takes its old status back afterwards.
$ready_gate setLocation $start_x $start_y
$ready_gate setPlacementStatus PLACED

set window [expr {2 * $units}]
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
  if {$instance == $ready_gate || [$instance isBlock]} {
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
puts "eco: [$ready_gate getName] placed at [$ready_gate getLocation]"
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
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_end_iter 64 -or_seed 1 -verbose 1

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
