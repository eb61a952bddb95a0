# Release 1.1 functional ECO, repair on the routed wires

source [file join [file dirname [info script]] eco_procs.tcl]
set sdc [setting EMT_ECO_SDC $::env(SDC_FILE)]
set input [file join $::env(RESULTS_DIR) 6_0_edit.odb]
set output [file join $::env(RESULTS_DIR) 6_1_fill.odb]
set cells_file [file join $::env(RESULTS_DIR) 6_0_cells.txt]
set start_sdc [setting EMT_ECO_START_SDC ""]
set hold_margin [setting EMT_ECO_HOLD_MARGIN 10]
set setup_margin [setting EMT_ECO_SETUP_MARGIN 20]
set slew_margin [setting EMT_ECO_SLEW_MARGIN 5]
set started [clock seconds]

# Load the edited database and the cell lists
load_design $input
set block [ord::get_db_block]
set start_cells {}
set new_cells {}
set file [open $cells_file]
while {[gets $file line] >= 0} {
  if {[lindex $line 0] eq "start"} {
    dict set start_cells [lindex $line 1] [lrange $line 2 end]
  } else {
    set inst [$block findInst [lindex $line 1]]
    if {$inst eq "NULL"} {
      fail "the cell list names [lindex $line 1], which the edited database lacks"
    }
    lappend new_cells $inst
  }
}
close $file
say "[dict size $start_cells] start cells, [llength $new_cells] added by the edit step"
set edit_pins [net_pins]

# Time the edit on its routed wires
set spef [file join $::env(RESULTS_DIR) functional_eco_repair.spef]
extract_wires $spef
read_constraints $sdc
set before [report_state "edited"]
index_registers
set si_pin [get_pins -of_objects [get_cells [[register u_engine.req_valid] getName]] -filter "name == SI"]

# Repair the new logic on its own wires
# Only what repair changes loses its wires, so a clean edit is written on
# as it is.
set masters {}
set edited_cells {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set edited_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
remove_fillers

# Route globally ahead of repair
# Setup repair updates the changed nets by incremental global routing, which
# crashed on a cell swap (signal 11 in grt::GRouteDbCbk) while the router
# held no routes of this session.
global_route -allow_congestion
repair_new $new_cells {design setup}

# Swap cells on paths still short of the margin to low Vt
# A low-Vt twin has the cell's footprint and pins, so the cell keeps its
# place and its wires. Start cells are swapped only here, never resized.
proc low_vt_twin {master} {
  if {![regsub {_R$} $master _L twin]} {
    return ""
  }
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}
proc low_vt_rounds {title} {
  set swaps 0
  for {set round 0} {$round < 10} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
      -slack_max $::setup_margin]
    set swapped_now 0
    foreach path $paths {
      foreach point [get_property $path points] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $point pin]]]
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|HB)} [$master getName]]} continue
        set twin [low_vt_twin [$master getName]]
        if {$twin eq ""} continue
        $inst swapMaster [[ord::get_db] findMaster $twin]
        incr swapped_now
      }
    }
    incr swaps $swapped_now
    say [format "low-Vt %s round %d: %d paths under %.0f ps, %d cells swapped" \
      $title $round [llength $paths] $::setup_margin $swapped_now]
    if {$swapped_now == 0} break
  }
  return $swaps
}
low_vt_rounds "before routing"

# Delay the added registers' short crossings on branches of their own
# In run 001 hold repair put two delay cells on u_engine.clear_seen_q/D for
# the crossing from aclk, and the reset term, which reaches the same pin,
# then missed setup by 70 ps. Each load whose hold falls short gets its own
# chain, so the clear's long paths through its other loads keep their time.
proc through_slack {pin side} {
  set paths [find_timing_paths -through $pin -path_delay $side]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}
set delay_masters {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set db [ord::get_db]
foreach inst $new_cells {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  regsub -all {[^A-Za-z0-9_]} [base_name $name] _ clean
  set net [[$inst findITerm QN] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
    set load [$iterm getInst]
    set pin [get_pins [$load getName]/[[$iterm getMTerm] getName]]
    set slack [through_slack $pin min]
    say [format "%s: hold through %s %.1f ps" $name [get_full_name $pin] $slack]
    if {$slack >= $hold_margin} continue

    # Grow the load's chain until the margin is met or setup would suffer
    set count 0
    set feed $net
    while {$slack < $hold_margin && $count < 4} {
      incr count
      set base eco_${clean}_[$load getName]_hold_$count
      set cell [odb::dbInst_create $block [$db findMaster [lindex $delay_masters 0]] $base]
      set out [odb::dbNet_create $block eco_net_$base]
      [$cell findITerm A] connect $feed
      $iterm disconnect
      $iterm connect $out
      [$cell findITerm Y] connect $out
      $cell setLocation {*}[$load getLocation]
      $cell setPlacementStatus PLACED
      lappend new_cells $cell
      set out_pin [get_pins [$cell getName]/Y]
      foreach master $delay_masters {
        $cell swapMaster [$db findMaster $master]
        set slack [through_slack $out_pin min]
        set setup [through_slack $out_pin max]
        say [format "  %s %s: hold %.1f ps, setup %.1f ps" [$cell getName] $master $slack $setup]
        if {$slack >= $hold_margin || $setup < 2 * $setup_margin} break
      }
      if {$setup < 2 * $setup_margin} break
      set feed $out
    }
  }
}

# Route globally again for hold repair
# Hold repair's buffer insertion crashed the same way on the chains' nets,
# which the router had not seen.
global_route -allow_congestion
repair_new $new_cells hold
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr changed
  }
}
say "repair added or resized $changed cells"
set route [dict create nets 0 seconds 0 violations 0 open 0]
if {$changed > 0} {
  legalise $edited_cells
  check_placement -verbose
  set route [route_changes $edited_cells $edit_pins]
}

# Fill again
filler_placement $::env(FILL_CELLS)
global_connect
set placement_errors [catch {check_placement -verbose} message]
if {$placement_errors} {
  say $message
}

# Count the changes against the start
set counts [count_changes $start_cells]
say "against the start: [dict get $counts added] cells added, [dict get $counts removed] removed,\
  [dict get $counts resized] resized, [dict get $counts moved] moved"

# Report on the final wires and write the database
extract_wires $spef
read_constraints $sdc
set after [report_state "after"]

# Swap again on the routed wires
# The first rounds saw the changed nets without wires. A swap keeps every
# wire, so the extracted parasitics stay valid.
if {[worst $after setup] < $setup_margin && [low_vt_rounds "on routed wires"] > 0} {
  set after [report_state "after the swaps on routed wires"]
}
say [format "u_engine.req_valid/SI hold slack %.1f ps" [hold_slack $si_pin]]
write_db $output
file copy -force $start_sdc [file rootname $output].sdc
say "wrote $output"

# Judge the stage
set misses {}
if {[dict get $route violations] > 0} {
  lappend misses "[dict get $route violations] routing violations"
}
if {[dict get $route open] > 0} {
  lappend misses "[dict get $route open] nets open"
}
if {$placement_errors} {
  lappend misses "placement not legal"
}
set figures [format "setup WNS %.1f to %.1f ps, hold WNS %.1f to %.1f ps, %d cells added, %d removed, %d resized,\
  %d moved, %d nets routed in %d s, %d s in all" \
  [worst $before setup] [worst $after setup] [worst $before hold] [worst $after hold] \
  [dict get $counts added] [dict get $counts removed] [dict get $counts resized] [dict get $counts moved] \
  [dict get $route nets] [dict get $route seconds] [expr {[clock seconds] - $started}]]
if {[llength $misses] > 0} {
  fail "[join $misses {, }]; $figures"
}
if {[worst $after setup] < 0} {
  say "routed clean, timing still misses; $figures"
} else {
  say "PASS, $figures"
}
