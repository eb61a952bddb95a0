# Functional ECO procedures

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
proc say {text} {
  puts "Functional ECO: $text"
  flush stdout
}
proc fail {text} {
  say "FAIL, $text"
  exit 1
}

# Load both corners and a database
proc load_design {path} {
  if {![file exists $path]} {
    fail "no database $path"
  }
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
  read_db $path
  source $::env(PLATFORM_DIR)/setRC.tcl
  define_process_corner -ext_model_index 0 X
  if {[info exists ::env(FASTROUTE_TCL)]} {
    source $::env(FASTROUTE_TCL)
  } else {
    source $::env(PLATFORM_DIR)/fastroute.tcl
  }
}

# Extract the routed wires and read them at each corner
# The extractor rewrites each wire it reads and drops the router's patches,
# so every wire is copied first and put back after.
proc extract_wires {spef} {
  set block [ord::get_db_block]
  set copies {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      set copy [odb::dbWire_create $block]
      $copy append $wire
      lappend copies $net $copy
    }
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  foreach {net copy} $copies {
    odb::dbWire_destroy [$net getWire]
    $copy attach $net
  }
}

# Read the flow's constraints on the built trees
proc read_constraints {sdc} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# Report slack at both corners
proc report_state {title} {
  set state {}
  foreach corner {slow fast} {
    foreach {check side} {setup max hold min} {
      dict set state $check $corner [expr {[sta::worst_slack_scene $corner $side] * 1e12}]
    }
  }
  dict set state setup_endpoints [sta::endpoint_violation_count max]
  dict set state hold_endpoints [sta::endpoint_violation_count min]
  dict set state slew [sta::max_slew_violation_count]
  dict set state capacitance [sta::max_capacitance_violation_count]
  say "$title, extracted wires"
  foreach check {setup hold} {
    say [format "  %-5s WNS SS %8.1f ps, FF %8.1f ps, %d endpoints failing" $check \
      [dict get $state $check slow] [dict get $state $check fast] [dict get $state ${check}_endpoints]]
  }
  say "  [dict get $state slew] pins over the slew limit, [dict get $state capacitance] over the load limit"
  report_checks -path_delay min -group_path_count 3 -format end -digits 1
  report_checks -path_delay max -group_path_count 3 -format end -digits 1
  report_checks -path_delay max -format full -fields {slew cap fanout} -digits 1
  return $state
}
proc worst {state check} {
  return [tcl::mathfunc::min {*}[dict values [dict get $state $check]]]
}

# Find the registers by name
# Synthesis appends the register's cell type to its name, and that part
# changes with the logic around it, so registers are matched without it.
# The database escapes the brackets of a bus bit.
proc base_name {name} {
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  regsub -all {\\([][])} $name {\1} name
  return $name
}
proc index_registers {} {
  set ::registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
      dict set ::registers [base_name [$inst getName]] $inst
    }
  }
}
proc register {name} {
  if {![dict exists $::registers $name]} {
    fail "no register $name in the database"
  }
  return [dict get $::registers $name]
}

# Give the worst hold slack at a pin
proc hold_slack {pin} {
  set ends [find_timing_paths -to $pin -path_delay min]
  if {[llength $ends] == 0} {
    fail "no hold path ends at [get_full_name $pin]"
  }
  return [get_property [lindex $ends 0] slack]
}

# Repair the new logic alone
# Every net that the ECO did not touch, and every start cell on none of the
# touched nets, is dont_touch, so that repair works only on the new cones,
# the nets they load and the cells at their ends. Repair cannot buffer a net
# whose pins are on a dont_touch cell, and pin swaps are left out, since they
# rewire a free cell's other inputs, whose nets are held (ODB-0372).
proc repair_new {new_cells {checks {design setup hold}}} {
  set block [ord::get_db_block]
  set free_nets {}
  set free_cells {}
  foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set free_nets [$net getName] 1
        foreach other [$net getITerms] {
          dict set free_cells [[$other getInst] getName] 1
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    $inst setDoNotTouch [expr {![dict exists $free_cells [$inst getName]]}]
  }
  foreach net [$block getNets] {
    $net setDoNotTouch [expr {![dict exists $free_nets [$net getName]]}]
  }
  set_dont_use $::env(DONT_USE_CELLS)
  if {"design" in $checks} {
    repair_design -slew_margin $::slew_margin
  }
  if {"setup" in $checks} {
    repair_timing -setup -setup_margin $::setup_margin -skip_gate_cloning -skip_pin_swap
  }
  if {"hold" in $checks} {
    repair_timing -hold -hold_margin $::hold_margin -setup_margin $::setup_margin
  }
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
}

# Tell a start cell that kept its footprint
# A swap between Vt flavours keeps the cell's outline and pins.
proc kept_footprint {start_cells inst} {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    return 0
  }
  set start_master [lindex [dict get $start_cells $name] 0]
  set master [[$inst getMaster] getName]
  if {$start_master eq $master} {
    return 1
  }
  regsub {_(R|L|SL)$} $start_master {} start_base
  regsub {_(R|L|SL)$} $master {} base
  return [expr {$start_base eq $base}]
}

# Legalise every cell that is new or resized, the others held in place
proc legalise {start_cells} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [kept_footprint $start_cells $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement {*}[setting DETAIL_PLACEMENT_ARGS ""]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
}

# List the signal nets that have pins to join but no wires
proc unrouted_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}

# Note the pins of every signal net and where their cells stand
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names [$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Find whether a box overlaps a changed cell
# Footprints are binned by 10 um squares of their lower left corner.
proc crosses {footprints x1 y1 x2 y2} {
  set bin 10000
  for {set column [expr {$x1 / $bin - 1}]} {$column <= $x2 / $bin} {incr column} {
    for {set row [expr {$y1 / $bin - 1}]} {$row <= $y2 / $bin} {incr row} {
      if {![dict exists $footprints $column,$row]} continue
      foreach {left bottom right top} [dict get $footprints $column,$row] {
        if {$x1 < $right && $left < $x2 && $y1 < $top && $bottom < $y2} {
          return 1
        }
      }
    }
  }
  return 0
}
proc wire_crosses {wire footprints} {
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [odb::dbWirePathShape_shape_get $item]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set level [[$via getBottomLayer] getRoutingLevel]
      } else {
        set level [[$shape getTechLayer] getRoutingLevel]
      }
      if {$level <= 2 && [crosses $footprints [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        return 1
      }
    }
  }
  return 0
}

# Draw a wire as special wires on a holder net
proc hold_shape {swire layer x1 y1 x2 y2} {
  if {($y2 - $y1) % 2 == 0 && ($x2 - $x1 >= $y2 - $y1 || ($x2 - $x1) % 2 == 1)} {
    set direction $odb::dbSBox_HORIZONTAL
  } elseif {($x2 - $x1) % 2 == 0} {
    set direction $odb::dbSBox_VERTICAL
  } else {
    error "wire shape $x1 $y1 $x2 $y2 has odd sides"
  }
  odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 COREWIRE $direction
}
proc hold_wire {wire holder} {
  set swire [odb::dbSWire_create $holder ROUTED]

  # Draw segments and vias
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [odb::dbWirePathShape_shape_get $item]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via {*}[$shape getViaXY] COREWIRE
      } else {
        hold_shape $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }

  # Draw patches
  # The path iterator skips them, so they are read from the wire's data.
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                      $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
    } elseif {$opcode == $odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      set at [$decoder getJunctionId]
      lassign [lmap offset {0 1 2 3} {$wire getData [expr {$at + $offset}]}] left bottom right top
      hold_shape $swire $layer [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]
    }
  }
}

# Route the nets that lost their wires, every other wire held
# A wire on the lowest two layers over a new or resized cell may block its
# pins, so such a net loses its wire too. The database holds no guides, so
# every net is routed globally, and the wired ones then lose their guides,
# since track assignment lays a wire along every guide it is given. They
# are drawn as special wires on special nets of their own, which the router
# takes as fixed shapes. The router keeps its own copy of the design between
# calls, so a session routes once.
proc route_changes {start_cells start_pins} {
  set block [ord::get_db_block]

  # Release the wires of nets whose pins changed or moved
  # A connection made in the database leaves the old wire as it was, which
  # would miss a new pin or still touch one that left the net. In run 002 a
  # wire of the edit step was kept to a cell that legalisation then moved,
  # and it ended open over a filler.
  set changed {}
  dict for {name pins} [net_pins] {
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend changed $name
      }
    }
  }
  say "[llength $changed] routed nets lost their wires, since their pins changed or moved: [lrange $changed 0 9] ..."

  # Release the wires over changed cells
  set bin 10000
  set footprints {}
  foreach inst [$block getInsts] {
    if {[kept_footprint $start_cells $inst]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend footprints [expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  set released {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[wire_crosses [$net getWire] $footprints]} {
      odb::dbWire_destroy [$net getWire]
      lappend released [$net getName]
    }
  }
  set reroute [unrouted_nets]
  say "[llength $reroute] nets to route, [llength $changed] with changed pins and [llength $released] over changed cells"

  # Route globally and hold the wired nets
  global_route -allow_congestion
  set held {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      set wire [$net getWire]
      $wire detach
      set holder [odb::dbNet_create $block "eco_hold_[$net getId]"]
      $holder setSpecial
      hold_wire $wire $holder
      $net clearGuides
      lappend held $net $wire $holder
    }
  }

  # Route in detail
  set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
    -droute_end_iter [setting DETAILED_ROUTE_END_ITERATION 64] -verbose 1]
  if {[info exists ::env(VIA_IN_PIN_MIN_LAYER)]} {
    lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
  }
  if {[info exists ::env(VIA_IN_PIN_MAX_LAYER)]} {
    lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
  }
  set route_start [clock seconds]
  detailed_route {*}$route_args
  set route_time [expr {[clock seconds] - $route_start}]
  set violations [detailed_route_num_drvs]
  foreach {net wire holder} $held {
    odb::dbNet_destroy $holder
    $wire attach $net
  }
  set open [unrouted_nets]
  say "detailed route of [llength $reroute] nets took $route_time s, $violations violations,\
    [llength $open] nets open: [lrange $open 0 5]"
  return [dict create nets [llength $reroute] changed [llength $changed] released [llength $released] seconds $route_time \
    violations $violations open [llength $open]]
}

# Count the changes against the start, fill aside
proc count_changes {start_cells} {
  set counts [dict create added 0 removed 0 resized 0 moved 0]
  set present {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master in $::env(FILL_CELLS)} continue
    dict set present $name 1
    if {![dict exists $start_cells $name]} {
      dict incr counts added
      continue
    }
    lassign [dict get $start_cells $name] start_master x y
    if {$start_master ne $master} {
      dict incr counts resized
    }
    if {[list $x $y] ne [$inst getLocation]} {
      dict incr counts moved
    }
  }
  dict for {name entry} $start_cells {
    if {![dict exists $present $name] && [lindex $entry 0] ni $::env(FILL_CELLS)} {
      dict incr counts removed
    }
  }
  return $counts
}
