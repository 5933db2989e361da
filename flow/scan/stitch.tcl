# Scan chain stitching by location, run after the first global placement

namespace eval scan {}

proc scan::centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan::is_load {iterm} {
  expr {[$iterm getIoType] in {INPUT INOUT} && [$iterm getSigType] ni {POWER GROUND}}
}

proc scan::reconnect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Removes the logic that drove a disconnected port, as far back as nothing else reads it
proc scan::sweep {net} {
  foreach iterm [$net getITerms] {
    if {[is_load $iterm]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      return
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "CLOCK"} {
        return
      }
    }
    foreach other [$inst getITerms] {
      set other_net [$other getNet]
      if {$other_net eq "NULL" || [$other isSpecial]} {
        continue
      }
      if {[$other getIoType] eq "OUTPUT" && $other_net ne $net} {
        return
      }
      if {[is_load $other]} {
        lappend inputs $other_net
      }
    }
  }
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    sweep $input
  }
}

proc scan::stitch_chains {repository} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set level [$block getName]

  # Earlier chains come apart
  # A second run after later placement orders the chains anew. Every SI returns to its own QN,
  # and the buffers that drove only SI pins go.
  set loose {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set input [$inst findITerm SI]
    set own [[$inst findITerm QN] getNet]
    set net [$input getNet]
    if {$net ne $own} {
      if {$net ne "NULL"} {
        lappend loose [$net getName]
      }
      reconnect $input $own
    }
  }
  foreach name [lsort -unique $loose] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      sweep $net
    }
  }

  # Chains of this level
  # A scan_in bit that drives something already feeds a hardened block's chain.
  set chain_ports {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
      continue
    }
    set net [$bterm getNet]
    set used 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[is_load $iterm]} {
          set used 1
        }
      }
    }
    if {!$used} {
      lappend chain_ports $bit
    }
  }
  set chain_ports [lsort -integer $chain_ports]
  set chain_count [llength $chain_ports]
  if {$chain_count == 0} {
    error "scan stitch: no free scan_in bit in $level"
  }

  # Scan flops of this level
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    lappend flops [list $inst {*}[centre $inst]]
  }
  set flop_count [llength $flops]
  if {$flop_count < $chain_count} {
    error "scan stitch: $flop_count scan flops for $chain_count chains"
  }

  # Chains take strips of equal flop count from west to east
  # Where the scan_in pins are placed already, the westmost pin gets the westmost strip.
  set placed_ports 1
  set port_order {}
  foreach bit $chain_ports {
    set bterm [$block findBTerm "scan_in\[$bit\]"]
    if {[$bterm getFirstPinPlacementStatus] ni {PLACED LOCKED FIRM COVER}} {
      set placed_ports 0
      break
    }
    lappend port_order [list $bit [lindex [$bterm getFirstPinLocation] 1]]
  }
  if {$placed_ports} {
    set chain_ports {}
    foreach entry [lsort -integer -index 1 $port_order] {
      lappend chain_ports [lindex $entry 0]
    }
  }

  # Start side from the scan ports, south unless they lie in the north half
  set core [$block getCoreArea]
  set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set from_north 0
  if {$placed_ports} {
    set bterm [$block findBTerm "scan_in\[[lindex $chain_ports 0]\]"]
    if {[lindex [$bterm getFirstPinLocation] 2] > $core_middle} {
      set from_north 1
    }
  }

  # Order each strip in an even number of columns
  # Columns run alternately up and down, so a chain starts and ends on the side of its ports.
  set by_x [lsort -integer -index 1 $flops]
  set chains {}
  set start 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set size [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
    set strip [lrange $by_x $start [expr {$start + $size - 1}]]
    incr start $size

    set x_low [lindex $strip 0 1]
    set x_high [lindex $strip end 1]
    set width [expr {max($x_high - $x_low, 1)}]
    set y_values [lsort -integer [lmap entry $strip { lindex $entry 2 }]]
    set height [expr {max([lindex $y_values end] - [lindex $y_values 0], 1)}]
    set pitch [expr {sqrt(2.0 * $width * $height / $size)}]
    set columns [expr {max(2, 2 * round($width / (2.0 * $pitch)))}]
    set column_width [expr {double($width) / $columns}]

    set keyed {}
    foreach entry $strip {
      lassign $entry inst x y
      set column [expr {min($columns - 1, int(($x - $x_low) / $column_width))}]
      set upward [expr {($column % 2 == 0) != $from_north}]
      set key [expr {$upward ? $y : -$y}]
      lappend keyed [list $inst $column $key $x $y]
    }
    lappend chains [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]
  }

  # Stitch
  set report {}
  foreach bit $chain_ports members $chains {
    set in_port [$block findBTerm "scan_in\[$bit\]"]
    set out_port [$block findBTerm "scan_out\[$bit\]"]
    if {$out_port eq "NULL"} {
      error "scan stitch: scan_out\[$bit\] is missing"
    }

    set net [$in_port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$bit\]"]
      $in_port connect $net
    }
    set wire 0
    set previous {}
    foreach entry $members {
      lassign $entry inst column key x y
      reconnect [$inst findITerm SI] $net
      set net [[$inst findITerm QN] getNet]
      if {$previous ne {}} {
        set wire [expr {$wire + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
      }
      set previous [list $x $y]
    }

    # Output buffer beside the last flop, kept from an earlier run
    set last [lindex $members end 0]
    set buffer [$block findInst "scan_out_buffer_$bit"]
    if {$buffer ne "NULL"} {
      reconnect [$buffer findITerm A] $net
    } else {
      set old_net [$out_port getNet]
      if {$old_net ne "NULL"} {
        $out_port disconnect
        sweep $old_net
      }
      regexp {_(ASAP7_75t_\w+)$} [[$last getMaster] getName] -> flavor
      set buffer [odb::dbInst_create $block [$db findMaster BUFx2_$flavor] "scan_out_buffer_$bit"]
      [$buffer findITerm A] connect $net
      set out_name "scan_out\[$bit\]"
      if {[$block findNet $out_name] ne "NULL"} {
        set out_name "scan_out_$bit"
      }
      set out_net [odb::dbNet_create $block $out_name]
      [$buffer findITerm Y] connect $out_net
      $out_port connect $out_net
    }
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED

    lappend report [list $bit [llength $members] $wire $members]
  }

  # Chain description for the flush simulation
  # Every SDFH output is QN, so a chain of odd length inverts.
  set directory [file join $repository build $level scan]
  file mkdir $directory
  set channel [open [file join $directory chains.txt] w]
  set units [$block getDbUnitsPerMicron]
  foreach entry $report {
    lassign $entry bit length wire members
    puts $channel "chain $bit scan_in\[$bit\] scan_out\[$bit\] length $length inverted [expr {$length % 2}]"
    foreach member $members {
      puts $channel [[lindex $member 0] getName]
    }
    puts [format "scan stitch: chain %d, %d flops, %.1f um between flops" $bit $length [expr {double($wire) / $units}]]
  }
  close $channel
  puts "scan stitch: $flop_count flops in $chain_count chains of $level"
}

# A proc of its own keeps the flow script's variables untouched.
scan::stitch_chains [file normalize [file join [file dirname [info script]] .. ..]]
