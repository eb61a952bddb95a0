# Scan chain stitching

# Return the placed SDFH flops whose clock comes from the given port, through
# buffers and clock gates alike
proc scan_flops_of_clock {port_name} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[scan_clock_root [$inst findITerm CLK]] eq $port_name} {
      lappend flops $inst
    }
  }
  return $flops
}

# Trace a clock pin back to its port through single-input cells and ICGs
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} break
    set cell [$driver getInst]
    set clock_input [$cell findITerm CLK]
    if {$clock_input eq "NULL"} {
      set clock_input [$cell findITerm A]
    }
    if {$clock_input eq "NULL"} break
    set net [$clock_input getNet]
  }
  return ""
}

# Order flops along a band from west to east, in columns that alternate
# north and south, so that each hop is short
proc scan_band_order {flops column_width} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set column [expr {int($x / $column_width)}]
    set height [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $height $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Stitch flops into chains between scan_in[i] and scan_out[i]. The flops are
# cut into bands from south to north, one a chain, and each band runs west to
# east. SDFH has only QN, so every chain inverts.
proc scan_stitch_bands {flops first_chain chain_count buffer_master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend keyed [list $y $x $inst]
  }
  set by_height {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend by_height [lindex $entry 2]
  }

  set total [llength $by_height]
  for {set band 0} {$band < $chain_count} {incr band} {
    set chain [expr {$first_chain + $band}]
    set first [expr {$band * $total / $chain_count}]
    set last [expr {($band + 1) * $total / $chain_count - 1}]
    set members [scan_band_order [lrange $by_height $first $last] [expr {3 * $dbu}]]

    # Start at scan_in
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      utl::error FLW 911 "Scan stitch: no scan_in\[$chain\] or scan_out\[$chain\] port"
    }
    set previous [$scan_in getNet]

    # Buffer scan_in at the first flop
    # Hold repair buffered most scan inputs by chance and left one driving
    # its flop straight from the port, so every chain gets its own buffer.
    set in_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $in_net
    lassign [[lindex $members 0] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set previous $in_net

    # Link each flop to the one before
    foreach inst $members {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $qn connect $previous
      }
    }

    # Drive scan_out from the last flop through a buffer
    set out_net [$scan_out getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set old_driver [$iterm getInst]
        $iterm disconnect
        if {[string match TIE* [[$old_driver getMaster] getName]]} {
          odb::dbInst_destroy $old_driver
        }
      }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [[lindex $members end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    puts "Scan stitch: chain $chain has [llength $members] flops"
  }
}
