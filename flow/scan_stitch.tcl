if { ![info exists ::env(SCAN_CHAIN_FILE)] } {
  error "scan_stitch: SCAN_CHAIN_FILE is not set"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock port behind a net, through buffers and clock gates
proc scan_clock_root { net } {
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set cell [$driver getInst]
    set master_name [[$cell getMaster] getName]
    if { [string match ICG* $master_name] } {
      set net [[$cell findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|HB)} $master_name] } {
      set net [[$cell findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Net behind the port buffer, or the port net
proc scan_port_net { block port_name } {
  set bterm [$block findBTerm $port_name]
  if { $bterm == "NULL" } {
    error "scan_stitch: no port $port_name"
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] == 1 } {
    set cell [[lindex $loads 0] getInst]
    if { [regexp {^BUF} [[$cell getMaster] getName]] } {
      return [[$cell getFirstOutput] getNet]
    }
  }
  return $net
}

# SCAN FLOPS BY CLOCK DOMAIN
set domains [dict create]
foreach instance [$block getInsts] {
  if { ![string match SDFH* [[$instance getMaster] getName]] } {
    continue
  }
  if { ![$instance isPlaced] } {
    error "scan_stitch: [$instance getName] is not placed; run this after a global placement"
  }
  set root [scan_clock_root [[$instance findITerm CLK] getNet]]
  if { $root == "" } {
    error "scan_stitch: no clock port found behind [$instance getName]"
  }
  dict lappend domains $root $instance
}

# CHAINS PER DOMAIN
# Each domain gets the floor or the ceiling of its proportional share, whichever pair leaves the least spread.
set chain_count 0
while { [$block findBTerm "scan_in\[$chain_count\]"] != "NULL" } {
  incr chain_count
}
set flop_total 0
dict for {domain flops} $domains {
  incr flop_total [llength $flops]
}
set allocations [list [dict create]]
foreach domain [lsort [dict keys $domains]] {
  set ideal [expr { double($chain_count) * [llength [dict get $domains $domain]] / $flop_total }]
  set options [lsort -unique [list [expr { max(1, int(floor($ideal))) }] [expr { max(1, int(ceil($ideal))) }]]]
  set grown {}
  foreach allocation $allocations {
    foreach option $options {
      lappend grown [dict merge $allocation [dict create $domain $option]]
    }
  }
  set allocations $grown
}
set share ""
set best_spread 2.0
foreach allocation $allocations {
  if { [tcl::mathop::+ {*}[dict values $allocation]] != $chain_count } {
    continue
  }
  set longest 0
  set shortest 1e12
  dict for {domain parts} $allocation {
    set count [llength [dict get $domains $domain]]
    set longest [expr { max($longest, ($count + $parts - 1) / $parts) }]
    set shortest [expr { min($shortest, $count / $parts) }]
  }
  set spread [expr { double($longest - $shortest) / $longest }]
  if { $spread < $best_spread } {
    set share $allocation
    set best_spread $spread
  }
}
if { $share == "" } {
  error "scan_stitch: cannot share $chain_count chains among the domains [dict keys $domains]"
}

# ORDER BY LOCATION
# Serpentine over horizontal stripes from the north edge down, then cut into equal runs.
set chains {}
foreach domain [lsort [dict keys $domains]] {
  set flops [dict get $domains $domain]
  set x_min 1e12
  set y_min 1e12
  set x_max -1e12
  set y_max -1e12
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set x_min [expr { min($x_min, $x) }]
    set x_max [expr { max($x_max, $x) }]
    set y_min [expr { min($y_min, $y) }]
    set y_max [expr { max($y_max, $y) }]
  }
  set area [expr { double($x_max - $x_min + $dbu) * ($y_max - $y_min + $dbu) }]
  set stripe [expr { max(1.0, sqrt(2.0 * $area / [llength $flops])) }]

  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr { int(($y_max - $y) / $stripe) }]
    if { $row % 2 } {
      set x [expr { -$x }]
    }
    lappend keyed [list $row $x $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }

  set parts [dict get $share $domain]
  set total [llength $ordered]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr { $part * $total / $parts }]
    set last [expr { ($part + 1) * $total / $parts - 1 }]
    lappend chains [list $domain [lrange $ordered $first $last]]
  }
}

# SYNCHRONIZER STAGES NEVER END A CHAIN
# A chain's last flop drives scan_out, so no synchronizer stage ends a chain. In mid-chain a stage also drives the
# next flop's scan input.
set stitched {}
foreach chain $chains {
  lassign $chain domain flops
  set position [llength $flops]
  while { $position > 0 && [regexp {first_stage|second_stage} [[lindex $flops $position-1] getName]] } {
    incr position -1
  }
  if { $position == 0 } {
    error "scan_stitch: chain of $domain holds only synchronizer stages"
  }
  if { $position < [llength $flops] } {
    set flop [lindex $flops $position-1]
    set flops [lreplace $flops $position-1 $position-1]
    lappend flops $flop
  }
  lappend stitched [list $domain $flops]
}

# REMOVE THE SCAN TIE
set tie_net [$block findNet scan_tie_low]
if { $tie_net != "NULL" } {
  foreach iterm [$tie_net getITerms] {
    set cell [$iterm getInst]
    $iterm disconnect
    if { [string match TIE* [[$cell getMaster] getName]] } {
      odb::dbInst_destroy $cell
    }
  }
  odb::dbNet_destroy $tie_net
}

# CONNECT THE CHAINS
set enable_net [scan_port_net $block scan_en]
set chain_file [open $::env(SCAN_CHAIN_FILE) w]
set index 0
foreach chain $stitched {
  lassign $chain domain flops
  set previous_net [scan_port_net $block "scan_in\[$index\]"]
  set wire 0
  set previous_location ""

  foreach flop $flops {
    foreach pin {SI SE} {
      set iterm [$flop findITerm $pin]
      if { [$iterm getNet] != "NULL" } {
        $iterm disconnect
      }
    }
    [$flop findITerm SI] connect $previous_net
    [$flop findITerm SE] connect $enable_net

    set output [$flop findITerm QN]
    set previous_net [$output getNet]
    if { $previous_net == "NULL" } {
      set previous_net [odb::dbNet_create $block "scan_chain_${index}_[$flop getName]"]
      $output connect $previous_net
    }

    set location [$flop getLocation]
    if { $previous_location != "" } {
      set wire [expr { $wire + abs([lindex $location 0] - [lindex $previous_location 0]) + abs([lindex $location 1] - [lindex $previous_location 1]) }]
    }
    set previous_location $location
  }

  # Last flop to scan_out, through the port buffer where there is one
  set port [$block findBTerm "scan_out\[$index\]"]
  if { $port == "NULL" } {
    error "scan_stitch: no port scan_out\[$index\]"
  }
  set endpoint $port
  set port_net [$port getNet]
  if { $port_net != "NULL" } {
    set driver [$port_net getFirstOutput]
    if { $driver != "NULL" && [llength [$port_net getITerms]] == 1 && [regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
      set endpoint [[$driver getInst] findITerm A]
    }
  }
  set old_net [$endpoint getNet]
  if { $old_net != "NULL" } {
    $endpoint disconnect
    if { [llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] <= 1 } {
      foreach iterm [$old_net getITerms] {
        set cell [$iterm getInst]
        $iterm disconnect
        if { [string match TIE* [[$cell getMaster] getName]] } {
          odb::dbInst_destroy $cell
        }
      }
      odb::dbNet_destroy $old_net
    }
  }
  $endpoint connect $previous_net

  puts [format "scan_stitch: chain %2d %-5s %5d flops %8.1f um" $index $domain [llength $flops] [expr { double($wire) / $dbu }]]
  puts $chain_file "chain $index $domain [llength $flops]"
  foreach flop $flops {
    puts $chain_file "  [$flop getName]"
  }
  incr index
}
close $chain_file

# BALANCE
set lengths {}
foreach chain $stitched {
  lappend lengths [llength [lindex $chain 1]]
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts [format "scan_stitch: %d chains, %d to %d flops, spread %.1f%% of the longest" $index $shortest $longest [expr { 100.0 * ($longest - $shortest) / $longest }]]
