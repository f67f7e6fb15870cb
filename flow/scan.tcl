# Synchronizer flops: those under the synchronizer instances that synthesis
# listed, completed to sync_stages flops through the stages that they feed
# through inverters alone, since a last stage may take the name of the net
# it drives.
proc synchronizer_flops {} {
  set file [open $::build/sync_instances.txt]
  set paths [split [string trim [read $file]] \n]
  close $file
  set found {}
  foreach path $paths {
    set stages {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string first $path. [$inst getName]] == 0 && [[$inst getMaster] isSequential]} {
        lappend stages $inst
      }
    }
    while {[llength $stages] && [llength $stages] < $::sync_stages} {
      set loads [stage_loads [[[lindex $stages end] findITerm QN] getNet]]
      if {[llength $loads] != 1} {
        break
      }
      lappend stages [lindex $loads 0]
    }
    foreach inst $stages {
      dict set found [$inst getName] $inst
    }
  }
  return $found
}

# Flops whose D input a net reaches through inverters and buffers only
proc stage_loads {net} {
  set loads {}
  if {$net eq "NULL"} {
    return $loads
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && [[$pin getMTerm] getName] eq "D"} {
      lappend loads $inst
    } elseif {[regexp {^(INV|BUF)} [$master getName]]} {
      lappend loads {*}[stage_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $loads
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "port $name is missing"
  }
  return [$bterm getNet]
}

# Swap every flop outside the synchronizers for the scan flop of the same
# drive and Vt. SDFH keeps the QN polarity of DFFHQN in functional mode.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set synchronizers [synchronizer_flops]
  set scan_enable [port_net scan_en]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $synchronizers $name]} {
      incr kept
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "scan: $swapped flops swapped, $kept synchronizer flops kept"
}

# Follow a clock pin back through clock gates and buffers to its port.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc scan_flops_by_clock {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend flops [clock_root [$inst findITerm CLK]] $inst
    }
  }
  return $flops
}

proc net_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

# Cells that tie a net low, through the buffers that synthesis put in front
# of ports; empty when the net carries a signal.
proc tie_cells {net} {
  set cells {}
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lappend cells $inst
    if {[string match TIELO* $master]} {
      return $cells
    }
    if {![string match BUF* $master]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# Ports of chains that the RTL leaves open: scan_in bits that drive nothing
# and scan_out bits tied low, in bit order.
proc open_scan_ports {direction} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![regexp "^scan_${direction}\\\[?(\[0-9\]*)\\\]?$" [$bterm getName] -> bit]} {
      continue
    }
    set net [$bterm getNet]
    if {$direction eq "in"} {
      set open [expr {$net eq "NULL" || ![llength [$net getITerms]]}]
    } else {
      set open [expr {$net eq "NULL" || [llength [tie_cells $net]]}]
    }
    if {$open} {
      lappend found [list [expr {$bit eq "" ? 0 : $bit}] $bterm]
    }
  }
  set ports {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend ports [lindex $entry 1]
  }
  return $ports
}

# Detach a scan output from its tie and remove the cells that then drive
# nothing.
proc free_scan_output {port} {
  set net [$port getNet]
  if {$net eq "NULL"} {
    return
  }
  set cells [tie_cells $net]
  $port disconnect
  foreach inst $cells {
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
      break
    }
    set input [$inst findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
    if {$net eq "NULL"} {
      break
    }
  }
}

proc port_input_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

proc output_net {flop} {
  set pin [$flop findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$flop getName]_scan]
    $pin connect $net
  }
  return $net
}

proc location_x {inst} {
  return [lindex [$inst getLocation] 0]
}

proc location_y {inst} {
  return [lindex [$inst getLocation] 1]
}

# Each chain runs north through one column of flops and back south through
# the next, so that both of its ends lie at the south edge by the scan ports.
# Columns are cut at flop count quantiles to keep the chains equal.
proc stitch_scan_chains {} {
  global scan_chains
  set block [ord::get_db_block]
  set inputs [open_scan_ports in]
  set outputs [open_scan_ports out]
  set total 0
  foreach {clock count} $scan_chains {
    incr total $count
  }
  if {[llength $inputs] != $total || [llength $outputs] != $total} {
    fail "found [llength $inputs] open scan inputs and [llength $outputs] open scan outputs for $total chains"
  }
  set flops [scan_flops_by_clock]
  set chain 0
  foreach {clock count} $scan_chains {
    if {![dict exists $flops $clock]} {
      fail "no scan flop is clocked from $clock"
    }
    set members [lsort -command {apply {{a b} {expr {[location_x $a] - [location_x $b]}}}} [dict get $flops $clock]]
    set columns [expr {2 * $count}]
    set size [llength $members]
    for {set column 0} {$column < $columns} {incr column} {
      set first [expr {$column * $size / $columns}]
      set last [expr {($column + 1) * $size / $columns - 1}]
      set part [lsort -command {apply {{a b} {expr {[location_y $a] - [location_y $b]}}}} [lrange $members $first $last]]
      if {$column % 2} {
        set part [lreverse $part]
        set order [concat $order $part]
        set previous [port_input_net [lindex $inputs $chain]]
        foreach flop $order {
          [$flop findITerm SI] connect $previous
          set previous [output_net $flop]
        }
        set port [lindex $outputs $chain]
        free_scan_output $port
        $port connect $previous
        puts "scan: chain [$port getName] on $clock has [llength $order] flops"
        incr chain
      } else {
        set order $part
      }
    }
  }
}
