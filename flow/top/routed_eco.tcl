# Top routed ECO

# Settings
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set input [file join $::env(RESULTS_DIR) [setting EMT_ECO_INPUT 5_3_fillcell.odb]]
set output [file join $::env(RESULTS_DIR) [setting EMT_ECO_OUTPUT 5_route.odb]]
set sdc [setting EMT_ECO_SDC [setting EMT_TOP_SDC $::env(SDC_FILE)]]
set hold_margin [setting EMT_ECO_HOLD_MARGIN 15]
set setup_margin [setting EMT_ECO_SETUP_MARGIN 20]
set slew_margin [setting EMT_ECO_SLEW_MARGIN 5]
set clock_slew_limit [setting EMT_ECO_CLOCK_SLEW 60]
set key_delay [setting EMT_ECO_KEY_DELAY 2]
set spef [file join $::env(RESULTS_DIR) routed_eco.spef]
set started [clock seconds]

# Load both corners
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
if {![file exists $input]} {
  puts "Routed ECO: FAIL, no input database $input"
  exit 1
}
read_db $input
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl

# Count the signal nets that have pins to join but no wires
proc unrouted_nets {block} {
  set names {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}

# Check that the input is routed
set open [unrouted_nets $block]
if {[llength $open] > 0} {
  puts "Routed ECO: input nets without wires: [lrange $open 0 9]"
  puts "Routed ECO: FAIL, [llength $open] nets of the input are not routed"
  exit 1
}

# Extract the routed wires and read them at each corner
# The extraction rules hold one corner, so the same parasitics serve both.
# Each corner reads them in its own right: read once for both, the fast
# corner's hold came out several picoseconds off sign-off's.
# The extractor rewrites every wire it reads as one ordered tree and drops
# the router's patches on the way, and such a database lost pin-access
# shapes in the GDS. So each wire is copied before the extraction and put
# back after it.
define_process_corner -ext_model_index 0 X
proc extract_wires {block spef} {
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
extract_wires $block $spef

# Read the functional constraints on the built trees
# The SDC measures the clock arrival for its port budgets as it is read, so
# it follows the extraction. They are read as sign-off reads them, without
# the flow's margins on the key inputs' hold and on the clk/aclk crossing,
# which stand in for the clock wires before routing. With those margins and
# the ECO's own, hold repair put 126 to 196 ps of delay cells on the crossing
# and on the reset line's first register in top run 012, which cost 35 ps of
# setup at SS. This session's extraction on top run 007 read the key inputs'
# hold at FF as -4.8 ps, where sign-off read -5.0 ps on the same database.
set ::clock_tree_built 1
unset -nocomplain ::env(EMT_TOP_FLOW)
read_sdc $sdc
set_propagated_clock [all_clocks]

# Report slack at both corners, and slew and load limits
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
  puts "Routed ECO: $title, extracted wires"
  foreach check {setup hold} {
    puts [format "Routed ECO:   %-5s WNS SS %8.1f ps, FF %8.1f ps, %d endpoints failing" $check \
      [dict get $state $check slow] [dict get $state $check fast] [dict get $state ${check}_endpoints]]
  }
  puts "Routed ECO:   [dict get $state slew] pins over the slew limit,\
    [dict get $state capacitance] over the load limit"
  report_checks -path_delay min -group_path_count 3 -format end -digits 1
  report_checks -path_delay max -group_path_count 3 -format end -digits 1
  report_check_types -max_slew -max_capacitance -violators -digits 3
  return $state
}
proc worst {state check} {
  return [tcl::mathfunc::min {*}[dict values [dict get $state $check]]]
}
set before [report_state "before"]

# Find the register clock pins over the clock slew limit
# A macro's clock pin is left out: a tile's clk pin leads into the tile's own
# tree, whose view takes the pin's slew into its arcs, and a repeater there
# delays the whole tile. On top run 007 the repeater on tile 0's clk pin
# (71.4 ps at SS) left flat timing with a hold miss of -3.9 ps at FF from
# u_engine.req_data into tile 0, which the tile's view did not show here.
proc clock_pins_over {limit} {
  set found {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      lappend found $pin $slew
    }
  }
  return $found
}
set clock_slew_misses [expr {[llength [clock_pins_over $clock_slew_limit]] / 2}]
puts "Routed ECO:   $clock_slew_misses register clock pins over $clock_slew_limit ps"

# Measure the port register groups along the row against the clk registers
# Routed, the tree builder's register trees in the west column come out
# slower than the tree stage's estimate, while the trunk's row buffers keep
# theirs: in top run 012 the engine's registers were clocked at 720.3 ps at
# SS, against 677.5 ps estimated. So the east strip's egress registers,
# balanced to the clk registers' mean at the tree stage, came 54 ps before
# it at SS and 40 ps at FF, and the reset line's first register beside tile
# 1 44 ps and 43 ps, against sign-off's 45.45 ps for port registers. Each of
# these groups gets delay buffers ahead of its row buffer below. A BUFx4f
# there takes about 20 ps at SS and 11 ps at FF, and a group gets the count
# that leaves the smaller worst gap of the two corners. The session's late
# arrivals are SS's and its early ones FF's.
proc mean_arrival {pins} {
  set late 0.0
  set early 0.0
  foreach pin $pins {
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
  }
  return [list [expr {$late / [llength $pins]}] [expr {$early / [llength $pins]}]]
}
set clk_pins {}
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend clk_pins $pin
  }
}
lassign [mean_arrival $clk_pins] clk_late clk_early
set group_delays {}
foreach group [setting EMT_ECO_PORT_GROUPS {east 1}] {
  set root [$block findInst row_clock_$group]
  if {$root eq "NULL" || [$block findInst row_clock_${group}_eco_delay_0] ne "NULL"} continue
  set pins [get_pins -of_objects [get_nets [[[$root findITerm Y] getNet] getName]] -filter "direction == input"]
  lassign [mean_arrival $pins] late early
  set gap_ss [expr {$clk_late - $late}]
  set gap_ff [expr {$clk_early - $early}]
  set count 0
  set best [expr {max(abs($gap_ss), abs($gap_ff))}]
  for {set trial 1} {$trial < 8} {incr trial} {
    set worst_gap [expr {max(abs($gap_ss - 20.0 * $trial), abs($gap_ff - 11.0 * $trial))}]
    if {$worst_gap < $best} {
      set best $worst_gap
      set count $trial
    }
  }
  puts [format "Routed ECO: group %s clocked %.1f ps before the clk registers at SS and %.1f ps at FF, %d delay buffers" \
    $group $gap_ss $gap_ff $count]
  if {$count > 0} {
    dict set group_delays $group $count
  }
}

# Read the nets of the input's routing violations
# A routed ECO whose detailed route left violations is run again on its own
# database with the router's report of them (EMT_ECO_DRC_INPUT). Each net in
# a violation loses its wire and is routed again with the changed nets; a
# wire held as a fixed shape in the first run is named after its net's id.
set drc_nets {}
set drc_input [setting EMT_ECO_DRC_INPUT ""]
if {$drc_input ne ""} {
  set file [open $drc_input]
  set text [read $file]
  close $file
  set ids {}
  foreach net [$block getNets] {
    dict set ids [$net getId] $net
  }
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    if {[regexp {^eco_hold_(\d+)$} $name -> id]} {
      if {![dict exists $ids $id]} {
        utl::error FLW 951 "Routed ECO: no net with id $id for $name in $drc_input"
      }
      set net [dict get $ids $id]
    } else {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 952 "Routed ECO: no net $name in $drc_input"
      }
    }
    if {![$net isSpecial]} {
      dict set drc_nets [$net getName] 1
    }
  }
  if {[dict size $drc_nets] == 0} {
    utl::error FLW 953 "Routed ECO: no signal net found in $drc_input"
  }
  puts "Routed ECO: [dict size $drc_nets] nets of the input's routing violations to route again: [dict keys $drc_nets]"
}

# Leave a clean input as it is
set key_root [$block findInst key_clock]
set key_delay_due [expr {$key_delay > 0 && $key_root ne "NULL" && [$block findInst key_clock_delay_0] eq "NULL"}]
if {[worst $before hold] >= 0 && [worst $before setup] >= 0 && $clock_slew_misses == 0
    && [dict get $before slew] == 0 && [dict get $before capacitance] == 0 && !$key_delay_due
    && [dict size $group_delays] == 0 && [dict size $drc_nets] == 0} {
  file copy -force $input $output
  puts "Routed ECO: PASS, nothing to repair, input copied to $output\
    in [expr {[clock seconds] - $started}] s"
  exit 0
}

# Keep the clock network as built
# The clock nets and the buffers and inverters that drive only clock nets
# are set dont_touch. Registers, clock gates and macros stay free, since
# repair may buffer their data pins, but their masters' sizes are barred:
# a resized register would send its clock net back to the router. The flags
# are cleared before the database is written.
set clock_nets {}
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets $net 1
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_nets $net 1
  }
}
set clock_cells {}
set clock_sinks {}
dict for {net unused} $clock_nets {
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      dict set clock_sinks [$iterm getInst] 1
    }
  }
}
set families {}
dict for {inst unused} $clock_sinks {
  set tree_cell 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![dict exists $clock_nets [$iterm getNet]]} {
      set tree_cell 0
    }
  }
  if {$tree_cell} {
    $inst setDoNotTouch 1
    dict set clock_cells $inst 1
  } elseif {[regexp {^(.+?)x[0-9p]+f?(_ASAP7_.*)$} [[$inst getMaster] getName] -> family flavour]} {
    dict set families "${family}x*$flavour" 1
  }
}
puts "Routed ECO: [dict size $clock_nets] clock nets and [dict size $clock_cells] tree cells kept,\
  sizes of [join [dict keys $families] { }] barred"

# Take the fill out and note every cell's master
remove_fillers
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Open the global route for changes
# In a new session the global router holds no routes of its own. It
# watches the cells and nets that the repair touches, takes their wires
# away and routes them alone at the end. Congestion is allowed there:
# otherwise it would take the wires of every net through a full region too.
if {[info exists ::env(FASTROUTE_TCL)]} {
  source $::env(FASTROUTE_TCL)
} else {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}
global_route -start_incremental

# Give a far register its own clock repeater
# A tree leaf whose wire runs far to one register leaves that register's
# clock pin over the clock slew limit of 60 ps at TT (u_engine.req_valid of
# top run 006, 90 um from its leaf buffer: 68.1 ps at TT, 71.8 ps at SS).
# The session holds SS and FF, and the slew is taken at SS, the higher. A
# repeater placed at the register takes the long wire's slew on its input
# and drives the clock pin over a short one. Its nets are routed again.
set repeater_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set repeated_nets {}
set repeaters 0
foreach {pin slew} [clock_pins_over $clock_slew_limit] {
  set iterm [sta::sta_to_db_pin $pin]
  set register [$iterm getInst]
  set leaf [$iterm getNet]
  set name clock_repeater_$repeaters
  set repeater [odb::dbInst_create $block $repeater_master $name]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  # odb refuses to change the pins of a dont_touch net (ODB-0372, 0373)
  $leaf setDoNotTouch 0
  [$repeater findITerm A] connect $leaf
  [$repeater findITerm Y] connect $net
  $iterm disconnect
  $iterm connect $net
  $leaf setDoNotTouch 1
  $repeater setLocation {*}[$register getLocation]
  $repeater setPlacementStatus PLACED
  $repeater setDoNotTouch 1
  $net setDoNotTouch 1
  dict set clock_cells $repeater 1
  dict set clock_nets $net 1
  dict set repeated_nets $leaf 1
  dict set repeated_nets $net 1
  puts [format "Routed ECO: %s on %s, its clock pin at %.1f ps" $name [$register getName] $slew]
  incr repeaters
}
puts "Routed ECO: $repeaters clock repeaters added"

# Delay the key registers' clock behind their own root buffer
# Routed, the mean of the clk registers came 14 ps later against the key
# registers than the tree stage's estimate, which left the keys 47.9 ps
# before it at FF and 45.1 ps at TT (top run 010), outside sign-off's 45.5 ps
# for port registers. Each BUFx4f here takes about 11 ps at FF and 20 ps at
# SS off that, and only the key tree's own nets are routed again.
if {$key_delay_due} {
  set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
  set root_net [[$key_root findITerm Y] getNet]
  set key_leaves {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend key_leaves $iterm
    }
  }
  $root_net setDoNotTouch 0
  set source $root_net
  set key_chain {}
  for {set index 0} {$index < $key_delay} {incr index} {
    set name key_clock_delay_$index
    set buffer [odb::dbInst_create $block $delay_master $name]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$key_root getLocation]
    $buffer setPlacementStatus PLACED
    lappend key_chain $buffer $net
    set source $net
  }
  foreach iterm $key_leaves {
    set leaf [$iterm getInst]
    $leaf setDoNotTouch 0
    $iterm disconnect
    $iterm connect $source
    $leaf setDoNotTouch 1
  }

  # Keep the chain as built, once it is whole
  # odb refuses to connect a pin to a dont_touch net or instance (ODB-0370,
  # 0373).
  foreach {buffer net} $key_chain {
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
    dict set clock_cells $buffer 1
    dict set clock_nets $net 1
    dict set repeated_nets $net 1
  }
  $root_net setDoNotTouch 1
  dict set repeated_nets $root_net 1
  puts "Routed ECO: key registers' clock delayed by $key_delay BUFx4f behind key_clock"
}

# Delay the port register groups behind their row buffers
# Each chain goes between the row buffer's input and the net that fed it,
# beside the row buffer, and only its own nets are routed.
if {[dict size $group_delays] > 0} {
  set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
}
dict for {group count} $group_delays {
  set root [$block findInst row_clock_$group]
  set root_pin [$root findITerm A]
  set feed [$root_pin getNet]
  $feed setDoNotTouch 0
  $root setDoNotTouch 0
  set source $feed
  set chain {}
  for {set index 0} {$index < $count} {incr index} {
    set name row_clock_${group}_eco_delay_$index
    set buffer [odb::dbInst_create $block $delay_master $name]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$root getLocation]
    $buffer setPlacementStatus PLACED
    lappend chain $buffer $net
    set source $net
  }
  $root_pin disconnect
  $root_pin connect $source
  foreach {buffer net} $chain {
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
    dict set clock_cells $buffer 1
    dict set clock_nets $net 1
    dict set repeated_nets $net 1
  }
  $root setDoNotTouch 1
  $feed setDoNotTouch 1
  dict set repeated_nets $feed 1
  puts "Routed ECO: group $group's row buffer delayed by $count BUFx4f"
}

# Repair slew, setup and hold
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use [dict keys $families]
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

# Find the new and resized cells
set added 0
set resized 0
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
    lappend changed $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
    lappend changed $inst
  }
}
set removed [expr {[dict size $masters] + $added - [llength [$block getInsts]]}]
puts "Routed ECO: $added cells added, $resized resized, $removed removed"

# Legalise the new and resized cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $changed {
  $inst setPlacementStatus PLACED
}
detailed_placement {*}[setting DETAIL_PLACEMENT_ARGS ""]
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Route the changed nets globally
global_route -end_incremental -allow_congestion

# Check that only the changed nets lost their wires
set reroute [unrouted_nets $block]
set clock_reroute 0
dict for {net unused} $clock_nets {
  if {[$net getWire] eq "NULL" && ![dict exists $repeated_nets $net]} {
    incr clock_reroute
  }
}
puts "Routed ECO: [llength $reroute] nets to route, $clock_reroute of them on the clock"
if {$clock_reroute > 0} {
  puts "Routed ECO: FAIL, the repair touched $clock_reroute clock nets"
  exit 1
}

# Hold every wired net as it is
# Read back as ordinary routes, the wired nets came out of the router's first
# pass with some 300,000 violations, and as special nets they stop it while
# it writes their pins' access points. So each wire is taken off its net for
# the detailed route, and its shapes are drawn as special wires on a special
# net of its own, which the router takes as fixed shapes. The router reads
# nothing but the special wires of a special net: an ordinary wire moved
# onto one is ignored, and new routes were laid across it. The guides of the
# wired nets are taken off too, since track assignment lays a wire along
# every guide it is given.
proc hold_shape {swire layer x1 y1 x2 y2} {
  # The router takes a box's width across its direction, which must be even
  if {($y2 - $y1) % 2 == 0 && ($x2 - $x1 >= $y2 - $y1 || ($x2 - $x1) % 2 == 1)} {
    set direction $odb::dbSBox_HORIZONTAL
  } elseif {($x2 - $x1) % 2 == 0} {
    set direction $odb::dbSBox_VERTICAL
  } else {
    error "wire shape $x1 $y1 $x2 $y2 has odd sides"
  }
  odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 COREWIRE $direction
}
proc hold_wire {wire holder footprints} {
  set swire [odb::dbSWire_create $holder ROUTED]
  set crossed 0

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
        set level [[$via getBottomLayer] getRoutingLevel]
      } else {
        hold_shape $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        set level [[$shape getTechLayer] getRoutingLevel]
      }
      if {!$crossed && $level <= 2} {
        set crossed [crosses $footprints [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }

  # Draw patches
  # The path iterator skips them, and the decoder cannot return a patch's
  # offsets to Tcl, so they are read from the wire's data after the opcode.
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
  return $crossed
}

# Find whether a box overlaps a changed cell
# Footprints are binned by 10 um squares of their lower left corner.
set bin 10000
proc crosses {footprints x1 y1 x2 y2} {
  global bin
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
set footprints {}
foreach inst $changed {
  set box [$inst getBBox]
  dict lappend footprints [expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Hold the wires, and release those over changed cells
# A held wire on the lowest two routing layers over a new or resized cell
# can lie where the router must reach that cell's pins, and it cannot clear
# the violation then. Such a net keeps its guides and loses its wire, so
# that it is routed again with the changed nets. The router keeps its own
# copy of the design between calls and does not see special nets destroyed
# in between, so it is run once. A held net's guides are taken off for the
# route and put back after it (top run 013's second ECO run found none on
# the first run's held nets, and left 28 of the nets it released open).
set held {}
set held_guides {}
set released {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set wire [$net getWire]
    if {[dict exists $drc_nets [$net getName]]} {
      odb::dbWire_destroy $wire
      lappend released [$net getName]
      continue
    }
    $wire detach
    set holder [odb::dbNet_create $block "eco_hold_[$net getId]"]
    $holder setSpecial
    if {[hold_wire $wire $holder $footprints]} {
      odb::dbNet_destroy $holder
      $wire attach $net
      odb::dbWire_destroy $wire
      lappend released [$net getName]
    } else {
      set guides {}
      foreach guide [$net getGuides] {
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
          [$guide isConnectedToTerm] [$guide isJumper]]
      }
      $net clearGuides
      lappend held $net $wire $holder
      dict set held_guides $net $guides
    }
  }
}
puts "Routed ECO: [expr {[llength $held] / 3}] wired nets held,\
  [llength $released] over changed cells released: [lrange $released 0 9]"

# Route the changed nets in detail
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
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
# Put the held wires and their guides back
# The guides go back too, so that a later ECO on this database can route a
# held net again.
foreach {net wire holder} $held {
  odb::dbNet_destroy $holder
  $wire attach $net
  foreach guide [dict get $held_guides $net] {
    lassign $guide layer via_layer box congested to_term jumper
    set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $restored setIsConnectedToTerm $to_term
    $restored setIsJumper $jumper
  }
}
set open [unrouted_nets $block]
puts "Routed ECO: detailed route of [llength $reroute] changed and [llength $released] released nets took\
  $route_time s, $violations violations, [llength $open] nets open"

# Fill again
filler_placement $::env(FILL_CELLS)
global_connect
set placement_errors [catch {check_placement -verbose} message]
if {$placement_errors} {
  puts "Routed ECO: $message"
}

# Release the clock network
dict for {net unused} $clock_nets {
  $net setDoNotTouch 0
}
dict for {inst unused} $clock_cells {
  $inst setDoNotTouch 0
}

# Report on the new wires and write the database
extract_wires $block $spef
set after [report_state "after"]
write_db $output
puts "Routed ECO: wrote $output"

# Judge the stage
# A routing or placement fault stops the flow here. Timing that the repair
# could not close is reported and left to sign-off, which judges the final
# database.
set misses {}
if {$violations > 0} {
  lappend misses "$violations routing violations"
}
if {[llength $open] > 0} {
  lappend misses "[llength $open] nets open"
}
if {$placement_errors} {
  lappend misses "placement not legal"
}
set timing {}
set clock_slew_after [expr {[llength [clock_pins_over $clock_slew_limit]] / 2}]
if {$clock_slew_after > 0} {
  lappend timing "$clock_slew_after register clock pins over $clock_slew_limit ps"
}
foreach check {setup hold} {
  if {[worst $after $check] < 0} {
    lappend timing [format "%s WNS %.1f ps" $check [worst $after $check]]
  }
}
foreach check {slew capacitance} {
  if {[dict get $after $check] > 0} {
    lappend timing "[dict get $after $check] $check violations"
  }
}
set figures [format "hold WNS %.1f to %.1f ps, setup WNS %.1f to %.1f ps, slew violations %d to %d,\
  clock pins over the limit %d to %d, %d clock repeaters, %d cells added, %d resized,\
  %d nets routed in %d s, %d violations, %d s in all" \
  [worst $before hold] [worst $after hold] [worst $before setup] [worst $after setup] \
  [dict get $before slew] [dict get $after slew] $clock_slew_misses $clock_slew_after $repeaters $added $resized [expr {[llength $reroute] + [llength $released]}] \
  $route_time $violations [expr {[clock seconds] - $started}]]
if {[llength $misses] > 0} {
  puts "Routed ECO: FAIL, [join $misses {, }]; $figures"
  exit 1
}
if {[llength $timing] > 0} {
  puts "Routed ECO: routed clean, timing still misses ([join $timing {, }]); $figures"
} else {
  puts "Routed ECO: PASS, $figures"
}
