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
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
repair_new $new_cells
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
  legalise $start_cells
  check_placement -verbose
  set route [route_changes $start_cells]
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
