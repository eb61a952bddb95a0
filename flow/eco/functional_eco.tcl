# Release 1.1 functional ECO

source [file join [file dirname [info script]] eco_procs.tcl]
package require json
set start [setting EMT_ECO_START ""]
set cones_file [setting EMT_ECO_CONES ""]
set sdc [setting EMT_ECO_SDC $::env(SDC_FILE)]
set output [file join $::env(RESULTS_DIR) 6_0_edit.odb]
set cells_file [file join $::env(RESULTS_DIR) 6_0_cells.txt]
set hold_margin [setting EMT_ECO_HOLD_MARGIN 10]
set setup_margin [setting EMT_ECO_SETUP_MARGIN 20]
set slew_margin [setting EMT_ECO_SLEW_MARGIN 5]
set started [clock seconds]
foreach path [list $cones_file $sdc] {
  if {$path eq "" || ![file exists $path]} {
    fail "no input '$path'"
  }
}

# Load the start database and the cones
load_design $start
set block [ord::get_db_block]
set db [ord::get_db]
set file [open $cones_file]
set cones [json::json2dict [read $file]]
close $file
say "start $start, [llength [dict get $cones roots]] register inputs to rewire,\
  [llength [dict get $cones gates]] gates to copy, [llength [dict get $cones registers_added]] registers to add"

# Note every start cell and the pins of every net
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set start_pins [net_pins]

# Time the start on its own wires
extract_wires [file join $::env(RESULTS_DIR) functional_eco_start.spef]
read_constraints $sdc
set before [report_state "start"]
index_registers
remove_fillers

# Map each leaf of the new cones to a net of the database
# A port's own net feeds only its input buffer, at times behind a hold delay
# cell, so the cones take the first buffer's output, as the old logic does.
# Sign-off fails a port that meets logic with no buffer between.
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name"
  }
  set port [$bterm getNet]
  set net $port
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1} break
    set cell [lindex $loads 0]
    set master [[$cell getMaster] getName]
    if {![string match BUF* $master] && ![string match HB* $master]} break
    set net [[$cell findITerm Y] getNet]
    if {[string match BUF* $master]} break
  }
  if {$net eq $port} {
    fail "port $name reaches logic with no cell between"
  }
  return $net
}
set leaf_nets {}
set touched_nets {}
dict for {net leaf} [dict get $cones leaves] {
  switch [dict get $leaf kind] {
    register {
      set name [dict get $leaf inst]
      if {[lsearch -exact [lmap added [dict get $cones registers_added] {dict get $added name}] $name] >= 0} {
        continue
      }
      set iterm [[register $name] findITerm [dict get $leaf pin]]
    }
    macro {
      set inst [$block findInst [dict get $leaf inst]]
      if {$inst eq "NULL"} {
        fail "no macro [dict get $leaf inst]"
      }
      set iterm [$inst findITerm [dict get $leaf pin]]
    }
    port {
      dict set leaf_nets $net [port_net [dict get $leaf port]]
      continue
    }
    default {
      fail "a cone ends at a [dict get $leaf kind], which the ECO does not map"
    }
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "leaf $net has no net at [dict get $leaf inst]/[dict get $leaf pin]"
  }
  dict set leaf_nets $net [$iterm getNet]
}
say "[dict size $leaf_nets] leaves mapped to the database's nets"

# Give every new net of the cones its own net
# New cells and nets carry the prefix eco_, since synthesis numbers its
# gates and nets afresh and its names clash with the start's.
proc new_net {name} {
  global leaf_nets new_nets block
  if {[dict exists $leaf_nets $name]} {
    return [dict get $leaf_nets $name]
  }
  if {![dict exists $new_nets $name]} {
    regsub -all {[^A-Za-z0-9_]} $name {} clean
    dict set new_nets $name [odb::dbNet_create $block "eco_net_$clean"]
  }
  return [dict get $new_nets $name]
}
set new_nets {}
set new_cells {}

# Add the new registers as scan flops
# Each is placed beside the register of its own clock that lies nearest to
# the registers it loads, since its path to them is the one to keep short,
# takes that register's clock leaf and scan enable, and joins that
# register's chain right behind it.
set scan_master_of {DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R}
set chained {}
foreach added [dict get $cones registers_added] {
  set name [dict get $added name]
  set pins [dict get $added pins]
  set master [$db findMaster [dict get $scan_master_of [dict get $added type]]]

  # Find the middle of its loads
  set x 0
  set y 0
  set loads [dict get $added loads]
  foreach load $loads {
    lassign [[register $load] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set x [expr {$x / [llength $loads]}]
  set y [expr {$y / [llength $loads]}]

  # Choose the nearest register of its clock whose chain runs straight into a scan input
  set neighbour ""
  set best 1e18
  foreach candidate [dict get $added peers] {
    if {![dict exists $::registers $candidate]} continue
    set peer [dict get $::registers $candidate]
    lassign [$peer getLocation] peer_x peer_y
    set distance [expr {abs($peer_x - $x) + abs($peer_y - $y)}]
    if {$distance >= $best} continue
    foreach iterm [[[$peer findITerm QN] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set neighbour $peer
        set best $distance
      }
    }
  }
  if {$neighbour eq ""} {
    fail "no register on the clock of $name has a chain that runs straight into a scan input"
  }
  say [format "register %s: its loads centre on (%.1f, %.1f) um, the nearest peer %s is %.1f um away" \
    $name [expr {$x / 1000.0}] [expr {$y / 1000.0}] [$neighbour getName] [expr {$best / 1000.0}]]
  set inst [odb::dbInst_create $block $master $name]
  dict set ::registers $name $inst
  foreach pin {CLK SE} {
    [$inst findITerm $pin] connect [[$neighbour findITerm $pin] getNet]
  }
  [$inst findITerm D] connect [new_net [dict get $pins D]]
  [$inst findITerm QN] connect [new_net [dict get $pins QN]]
  dict set leaf_nets [dict get $pins QN] [[$inst findITerm QN] getNet]

  # Stitch it behind its neighbour
  set chain_net [[$neighbour findITerm QN] getNet]
  set next ""
  foreach iterm [$chain_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set next $iterm
    }
  }
  if {$next eq ""} {
    fail "the chain behind [$neighbour getName] does not go straight into a scan input"
  }
  $next disconnect
  $next connect [[$inst findITerm QN] getNet]
  [$inst findITerm SI] connect $chain_net
  $inst setLocation {*}[$neighbour getLocation]
  $inst setPlacementStatus PLACED
  lappend new_cells $inst
  lappend chained "$name behind [$neighbour getName] before [[$next getInst] getName]"
  say "register $name added on [[[$inst findITerm CLK] getNet] getName], chain: behind [$neighbour getName]"
}

# Copy the gates of the new cones
set number 0
foreach gate [dict get $cones gates] {
  set master [$db findMaster [dict get $gate type]]
  if {$master eq "NULL"} {
    fail "no master [dict get $gate type]"
  }
  set inst [odb::dbInst_create $block $master "eco_[incr number]"]
  dict for {pin net} [dict get $gate pins] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      fail "[dict get $gate type] has no pin $pin"
    }
    $iterm connect [new_net $net]
  }
  lappend new_cells $inst
}
say "[llength $new_cells] cells added, [dict size $new_nets] nets created"

# Rewire the changed registers
# Each old data net that loses its last load is swept below.
set swept_roots {}
foreach root [dict get $cones roots] {
  if {[dict get $root added]} continue
  lassign [split [dict get $root root] /] name pin
  set iterm [[register $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [new_net [dict get $root net]]
  lappend swept_roots [$old getName]
}
say "[llength $swept_roots] register inputs moved to the new cones"

# Sweep the gates left dead
# A gate is dead when none of its outputs has a load. Registers, macros,
# clock cells and ties are never swept. Nets are held by name, since a
# destroyed object must not be touched again.
proc dead {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|TIE|TAP|FILL|DECAP)} [$master getName]]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}
set swept {}
set pending $swept_roots
while {[llength $pending] > 0} {
  set pending [lassign $pending net_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![dead $driver]} continue
  set inputs {}
  set outputs {}
  foreach iterm [$driver getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      lappend inputs [$pin_net getName]
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs [$pin_net getName]
    }
  }
  lappend swept [$driver getName]
  odb::dbInst_destroy $driver
  foreach output_name $outputs {
    set output_net [$block findNet $output_name]
    if {$output_net ne "NULL" && [llength [$output_net getITerms]] == 0 && [llength [$output_net getBTerms]] == 0} {
      odb::dbNet_destroy $output_net
    }
  }
  lappend pending {*}$inputs
}
say "[llength $swept] dead gates swept: [lrange $swept 0 9] ..."
set file [open [file join $::env(RESULTS_DIR) 6_0_swept.txt] w]
puts $file [join [lsort $swept] \n]
close $file

# Place the new cells near what they connect
# Each cell goes to the mean place of the placed cells on its nets, in three
# passes so that cells deep in a cone follow their neighbours. On a start
# net only the driver counts, since its other loads lie anywhere.
set new_net_names {}
dict for {name net} $new_nets {
  dict set new_net_names [$net getName] 1
}
proc connected_places {inst placed} {
  global new_net_names
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set start_net [expr {![dict exists $new_net_names [$net getName]]}]
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst} continue
      if {$start_net && ![$other isOutputSignal]} continue
      if {[dict exists $placed $cell]} {
        lappend points [dict get $placed $cell]
      } elseif {![[$cell getMaster] isBlock] && [$cell isPlaced]} {
        lappend points [$cell getLocation]
      } elseif {[[$cell getMaster] isBlock]} {
        set box [$other getBBox]
        lappend points [list [$box xMin] [$box yMin]]
      }
    }
  }
  return $points
}
set placed {}
set fixed {}
foreach inst $new_cells {
  if {[$inst isPlaced]} {
    dict set placed $inst [$inst getLocation]
    dict set fixed $inst 1
  }
}
proc place_passes {new_cells placed fixed} {
  for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst $new_cells {
      if {[dict exists $fixed $inst]} continue
      set points [connected_places $inst $placed]
      if {[llength $points] == 0} continue
      set x 0
      set y 0
      foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
      }
      dict set placed $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
  }
  return $placed
}
set placed [place_passes $new_cells $placed $fixed]

# Tap the leaves' buffer trees near the new cells
# A leaf that drives many loads does so through a buffer tree, and a net of
# that tree near a new gate gives the same value on a far shorter wire.
proc tree_nets {root} {
  set nets [list $root]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set cell [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUFx* [[$cell getMaster] getName]]} continue
      set out [[$cell findITerm Y] getNet]
      if {$out ne "NULL" && [lsearch -exact $nets $out] < 0} {
        lappend nets $out
      }
    }
  }
  return $nets
}
proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [$iterm getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return ""
}
set taps 0
set tapped_trees 0
foreach root [lsort -unique [dict values $leaf_nets]] {
  set tree {}
  foreach net [tree_nets $root] {
    set place [driver_place $net]
    if {$place ne ""} {
      lappend tree $net $place
    }
  }
  if {[llength $tree] <= 2} continue
  incr tapped_trees
  foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $placed $inst] || ![$iterm isInputSignal]} continue
    lassign [dict get $placed $inst] x y
    set best $root
    set best_distance 1e18
    foreach {net place} $tree {
      set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best ne $root} {
      $iterm disconnect
      $iterm connect $best
      incr taps
    }
  }
}
say "$taps inputs of new cells moved onto nets of $tapped_trees leaf buffer trees"
set placed [place_passes $new_cells $placed $fixed]
foreach inst $new_cells {
  if {![dict exists $placed $inst]} {
    fail "new cell [$inst getName] connects to nothing placed"
  }
  $inst setLocation {*}[dict get $placed $inst]
  $inst setPlacementStatus PLACED
}

# Legalise the new cells alone
legalise $start_cells
set moves {}
foreach inst $new_cells {
  lassign [dict get $placed $inst] x y
  lassign [$inst getLocation] x2 y2
  lappend moves [expr {(abs($x2 - $x) + abs($y2 - $y)) / 1000.0}]
}
say [format "%d new cells legalised, %.1f um the furthest from its wanted place" [llength $new_cells] \
  [tcl::mathfunc::max 0 {*}$moves]]

# Repair slew and load of the new logic
# Its new nets have no wires yet, and repair estimates them by wire load,
# which put a chain of delay cells on the clear's crossing to clk in a
# first run: 480 ps at SS that routed wires showed to be setup misses of
# up to 352 ps. Timing is repaired in the next step, on routed wires.
repair_new $new_cells design

# Hold the chain into u_engine.req_valid to the flow's margin
# Release 1.0 signed off its scan input at +0.7 ps of hold at FF, below the
# flow's 10 ps, because the routed ECO's hold repair estimated the new clock
# net by wire load. One delay cell on that input alone, the smallest that
# reaches the margin, mends it.
set req_valid [register u_engine.req_valid]
set si [$req_valid findITerm SI]
set si_pin [get_pins -of_objects [get_cells [$req_valid getName]] -filter "name == SI"]
set si_slack [hold_slack $si_pin]
say [format "u_engine.req_valid/SI hold slack %.1f ps before its delay cell" $si_slack]
set hold_cell ""
if {$si_slack < $hold_margin} {
  set si_net [$si getNet]
  $si_net setDoNotTouch 0
  $req_valid setDoNotTouch 0
  foreach name {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R} {
    if {$hold_cell eq ""} {
      set hold_cell [odb::dbInst_create $block [$db findMaster $name] eco_req_valid_hold]
      set hold_net [odb::dbNet_create $block eco_net_req_valid_hold]
      [$hold_cell findITerm A] connect $si_net
      $si disconnect
      $si connect $hold_net
      [$hold_cell findITerm Y] connect $hold_net
      $hold_cell setLocation {*}[$req_valid getLocation]
      $hold_cell setPlacementStatus PLACED
    } else {
      $hold_cell swapMaster [$db findMaster $name]
    }
    set si_after [hold_slack $si_pin]
    say [format "  %s: hold slack %.1f ps" $name $si_after]
    if {$si_after >= $hold_margin} break
  }
  lappend new_cells $hold_cell
}

# Legalise what repair added and route
legalise $start_cells
check_placement -verbose
set route [route_changes $start_cells $start_pins]

# Write the database and the cell lists for the repair step
set file [open $cells_file w]
dict for {name entry} $start_cells {
  puts $file [list start $name {*}$entry]
}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    puts $file [list new [$inst getName]]
  }
}
close $file
write_db $output
say "wrote $output"

# Judge the step
set counts [count_changes $start_cells]
set figures [format "%d cells added, %d removed, %d resized, %d moved; %d nets routed in %d s, %d s in all" \
  [dict get $counts added] [dict get $counts removed] [dict get $counts resized] [dict get $counts moved] \
  [dict get $route nets] [dict get $route seconds] [expr {[clock seconds] - $started}]]
foreach line $chained {
  say "  chain: $line"
}
if {[dict get $route violations] > 0 || [dict get $route open] > 0} {
  fail "[dict get $route violations] routing violations, [dict get $route open] nets open; $figures"
}
say "PASS, edit step: $figures"
