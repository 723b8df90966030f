set block [ord::get_db_block]
set db [ord::get_db]

# TIE FOR THE SCAN PINS
# The stitch after global placement replaces this net, so one tie cell is enough here.
lassign $::env(TIELO_CELL_AND_PORT) tie_master_name tie_port
set tie_instance [odb::dbInst_create $block [$db findMaster $tie_master_name] scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie_instance findITerm $tie_port] connect $tie_net

# SWAP DFFHQN FOR SDFH
set swapped 0
set kept_async {}
set unexpected {}
foreach instance [$block getInsts] {
  set master_name [[$instance getMaster] getName]

  if { [regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix] } {
    set scan_master [$db findMaster SDFHx${drive}_$suffix]
    if { $scan_master == "NULL" } {
      error "scan_swap: no SDFHx${drive}_$suffix for [$instance getName]"
    }

    set name [$instance getName]
    set location [$instance getLocation]
    set orient [$instance getOrient]
    set status [$instance getPlacementStatus]
    set nets {}
    foreach pin {D QN CLK} {
      dict set nets $pin [[$instance findITerm $pin] getNet]
    }

    odb::dbInst_destroy $instance
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if { $net != "NULL" } {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SI] connect $tie_net
    [$scan_flop findITerm SE] connect $tie_net
    if { $status != "NONE" } {
      $scan_flop setOrient $orient
      $scan_flop setLocation {*}$location
      $scan_flop setPlacementStatus $status
    }
    incr swapped
  } elseif { [regexp {^DFFASR} $master_name] } {
    lappend kept_async [$instance getName]
  } elseif { [regexp {^(DFF|SDF|DHL|DLL)} $master_name] } {
    lappend unexpected "[$instance getName] ($master_name)"
  }
}

# REPORT
puts "scan_swap: $swapped flops swapped to SDFH"
puts "scan_swap: [llength $kept_async] asynchronous flops left out of scan"
foreach name $kept_async {
  puts "  $name"
}

# Asynchronous flops are allowed only as the first stage of a reset synchronizer.
foreach name $kept_async {
  if { ![string match *first_stage* $name] } {
    lappend unexpected "$name (asynchronous, not a reset synchronizer)"
  }
}
if { [llength $unexpected] > 0 } {
  error "scan_swap: registers that cannot be scanned:\n  [join $unexpected "\n  "]"
}
