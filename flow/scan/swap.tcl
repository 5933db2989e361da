# Scan flop swap, run after the floorplan

namespace eval scan {}

proc scan::swap_flops {repository} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  # Synchronizer instances in the RTL
  # Their flops stay plain, so no chain can start or end on a first stage.
  set sync_instances {}
  foreach file [glob -nocomplain [file join $repository rtl *.sv]] {
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach {match name} [regexp -all -inline {\mrtr_sync\s+(?:#\s*\([^;]*\)\s*)?(\w+)\s*\(} $text] {
      lappend sync_instances $name
    }
  }

  # Scan enable net
  set enable_port [$block findBTerm scan_en]
  if {$enable_port eq "NULL"} {
    error "scan swap: the block has no scan_en port"
  }
  set enable_net [$enable_port getNet]
  if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
  }

  # Swap every plain flop for its twin
  # A flop's SI rides on its own QN until stitching, so that no shared tie net
  # pulls the flops together in global placement.
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match DFF* $master_name]} {
      continue
    }
    set name [$inst getName]
    set plain 0
    foreach sync $sync_instances {
      if {[regexp "(^|\[./\])[string map {. \\.} $sync]\[./\]" $name]} {
        set plain 1
      }
    }
    if {$plain} {
      lappend kept $name
      continue
    }
    if {![regexp {^DFF([HL])QNx(\d+)_(ASAP7_75t_\w+)$} $master_name -> edge size flavor]} {
      error "scan swap: $name ($master_name) has no scan twin"
    }
    set twin [$db findMaster SDF${edge}x${size}_$flavor]
    if {$twin eq "NULL"} {
      error "scan swap: SDF${edge}x${size}_$flavor is not loaded"
    }

    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net [$iterm isSpecial]
      }
    }
    set placed [$inst isPlaced]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set region [$inst getRegion]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net special} $connections {
      set iterm [$flop findITerm $pin]
      $iterm connect $net
      if {$special} {
        $iterm setSpecial
      }
    }
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "${name}_QN"]
      $output connect $net
    }
    [$flop findITerm SI] connect [$output getNet]
    [$flop findITerm SE] connect $enable_net
    if {$placed} {
      $flop setOrient $orient
      $flop setLocation {*}$location
      $flop setPlacementStatus $status
    }
    if {$region ne "NULL"} {
      $region addInst $flop
    }
    if {$group ne "NULL"} {
      $group addInst $flop
    }
    incr swapped
  }

  puts "scan swap: $swapped flops now scan flops, [llength $kept] synchronizer flops kept plain"
  foreach name $kept {
    puts "scan swap: plain $name"
  }
}

# A proc of its own keeps the flow script's variables untouched.
scan::swap_flops [file normalize [file join [file dirname [info script]] .. ..]]
