# Flat timing across the tile copies

# Session
foreach name {FLAT_MODE FLAT_CORNER FLAT_OUT FLAT_TOP_NETLIST FLAT_TILE_NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set session ${mode}_$corner
set development [expr {[info exists ::env(FLAT_DEVELOPMENT)] && $::env(FLAT_DEVELOPMENT)}]
set window_low 10.0
set window_high 200.0
set path_count 10
set tile_count 8
set bank_count 32
file mkdir $out
sta::set_thread_count 2

set started [clock seconds]
proc step {text} {
  puts [format "flat timing %s %4d s: %s" $::session [expr {[clock seconds] - $::started}] $text]
  flush stdout
}

proc ps {seconds} {
  expr {$seconds * 1e12}
}

# Read the cells at one corner
# The file list is the platform's, at every threshold voltage. The bank has a
# typical view only, which is read at both corners.
step "reading the [string toupper $corner] libraries"
suppress_msg 1212
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {ss SS ff FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set files [glob -nocomplain $library_dir/asap7sc7p5t_${family}_${vt}_${process}_nldm_$date.lib*]
    if {[llength $files] != 1} {
      error "expected one $family $vt $process library, found [llength $files]"
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty $library_dir/fakeram7_256x256.lib

# Link the top with the tile's netlist in every copy
step "linking $::env(FLAT_TOP_NETLIST) with $::env(FLAT_TILE_NETLIST)"
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design emt_top

set tiles {}
for {set k 0} {$k < $tile_count} {incr k} {
  set tile [get_cells -quiet u_tile_$k]
  if {[llength $tile] != 1 || [get_property $tile ref_name] ne "emt_tile" || [$tile is_leaf]} {
    error "u_tile_$k is not a copy of the tile's netlist"
  }
  lappend tiles u_tile_$k
}
set banks [get_cells -filter "ref_name == fakeram7_256x256" *]
if {[llength $banks] != $bank_count} {
  error "found [llength $banks] banks, expected $bank_count"
}

# Refuse black boxes other than physical cells
set boxes {}
foreach cell [get_cells -hierarchical *] {
  if {[$cell is_leaf] && [$cell liberty_cell] eq "NULL"} {
    set master [get_property $cell ref_name]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      dict incr boxes $master
    }
  }
}
if {[dict size $boxes]} {
  error "cells without a timing view: $boxes"
}

proc driver_without_load {name} {
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    set term [[sta::get_port_pin $port] term]
    set net [expr {$term eq "NULL" ? "NULL" : [$term net]}]
  } else {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      return 0
    }
    set net [$pin net]
  }
  if {$net eq "NULL"} {
    return 1
  }
  set pins [$net connected_pin_iterator]
  set loaded 0
  while {[$pins has_next]} {
    if {[[$pins next] is_load]} {
      set loaded 1
      break
    }
  }
  $pins finish
  expr {!$loaded}
}

# Read the parasitics
# One flat SPEF holds the top's nets and every copy's, written by
# scripts/flat_spef.py. A net that crosses a tile's edge is one network there,
# the tile's part and the top's together. Read as the top's SPEF and then the
# tile's under each copy, OpenSTA kept only the tile's part at a driver inside
# a tile: in top run 013 the net from tile 0's mrsp_out_word[74] into the
# engine carried 20.95 fF there instead of 35.8 fF.
if {$development} {
  step "DEVELOPMENT RUN: parasitics skipped, wires count as ideal"
  set unannotated -1
  set partial -1
} else {
  if {![info exists ::env(FLAT_SPEF)] || ![file readable $::env(FLAT_SPEF)]} {
    error "FLAT_SPEF is not a readable file"
  }
  step "reading $::env(FLAT_SPEF)"
  read_spef $::env(FLAT_SPEF)
  set annotation [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers} \
      $annotation -> listed drivers partial]} {
    error "report_parasitic_annotation gave no driver counts"
  }
  set channel [open $out/annotation.txt w]
  puts $channel $annotation
  close $channel

  # Leave out drivers without a load, such as unused ports, which have no wire
  set unannotated 0
  foreach name [split [string trim $drivers] \n] {
    if {![driver_without_load [string trim $name]]} {
      incr unannotated
    }
  }
  step "parasitics: $unannotated unannotated and $partial partially annotated drivers with loads, $listed unannotated in all"
}

# Read the mode's constraints with the clock trees in place
# The SDC sets the 5% derate on every cell and net and 10% on the banks, whose
# view is typical only and from which the bank-to-tile window of design
# review R15 is derived.
step "reading flow/constraints/emt_top_$mode.sdc"
set ::clock_tree_built 1

# Take the port budgets from the top's own registers
# The constraints count the port budgets from the register nearest the mean
# clock arrival. Sign-off of the top takes that mean over the top's own
# registers, and here the tiles' registers would move it: with them, top
# run 012 read -12.2 ps of hold at FF on 69 key inputs that sign-off passed.
# So the constraints are read once to their clocks, the registers nearest the
# means of the top's own registers are found, and the constraints are read
# again with those two as references.
set ::emt_flat_reference {}
read_sdc flow/constraints/emt_top_$mode.sdc
set references {}
foreach clock {clk aclk} {
  set own {}
  set all [::clock_arrival::latencies]
  if {![dict exists $all $clock]} {
    error "no register is clocked by $clock"
  }
  dict for {pin corners} [dict get $all $clock] {
    if {![string match u_tile_* [get_full_name $pin]]} {
      dict set own $pin $corners
    }
  }
  if {[dict size $own] == 0} {
    error "none of the top's own registers is clocked by $clock"
  }
  set sums {}
  dict for {pin corners} $own {
    dict for {corner time} $corners {
      if {![dict exists $sums $corner]} {
        dict set sums $corner 0.0
      }
      dict set sums $corner [expr {[dict get $sums $corner] + $time}]
    }
  }
  set nearest ""
  set nearest_off 0
  foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [dict keys $own]] {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $clock]} continue
    set off 0
    dict for {corner time} [dict get $rising $clock] {
      set mean [expr {[dict get $sums $corner] / [dict size $own]}]
      set off [expr {max($off, abs($time - $mean))}]
    }
    if {$nearest eq "" || $off < $nearest_off} {
      set nearest $pin
      set nearest_off $off
    }
  }
  if {$nearest eq ""} {
    error "no register of the top is clocked by a rising $clock"
  }
  lappend references [get_full_name $nearest]
  step [format "port budgets of %s from %s, %.1f ps from the mean of %d top registers" $clock \
    [get_full_name $nearest] [ps $nearest_off] [dict size $own]]
}
set ::emt_flat_reference $references
read_sdc flow/constraints/emt_top_$mode.sdc

# Time the whole design
step "timing setup and hold"
set figures {}
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1.0} {
    error "no constrained $check path"
  }
  dict set figures ${check}_wns [format %.1f [ps $worst]]
  dict set figures ${check}_tns [format %.1f [ps [sta::total_negative_slack_cmd $side]]]
  dict set figures ${check}_violations [sta::endpoint_violation_count $side]
}
step "setup WNS [dict get $figures setup_wns] ps, hold WNS [dict get $figures hold_wns] ps"

# Name the part of the design a pin is in
proc region {pin} {
  if {[regexp {^(u_tile_\d+)/} [get_full_name $pin] -> tile]} {
    return $tile
  }
  return top
}

proc path_line {end} {
  set start [[[$end path] start_path] pin]
  set finish [$end pin]
  format "%9.1f  %-9s %-9s %s -> %s" [ps [$end slack]] [region $start] [region $finish] \
    [get_full_name $start] [get_full_name $finish]
}

set report [open $out/report.txt w]
puts $report "Flat timing, mode $mode, [string toupper $corner]"
if {$development} {
  puts $report "DEVELOPMENT RUN on placed netlists without parasitics"
}
puts $report ""
puts $report [format "%-6s %10s %12s %11s" check "WNS (ps)" "TNS (ps)" violations]
foreach check {setup hold} {
  puts $report [format "%-6s %10s %12s %11s" $check [dict get $figures ${check}_wns] \
    [dict get $figures ${check}_tns] [dict get $figures ${check}_violations]]
}

# Find registers that no clock reaches at their active edge
# Their paths drop out of every figure above, so they are counted and listed.
proc active_edge {pin} {
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  set active ""
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $active
}

step "checking that every register is clocked"
set clock_pins {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name [$pin instance]] $pin
  set edge [active_edge $pin]
  if {$edge eq "" || [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge max] eq "NULL"} {
    lappend unclocked [get_full_name $pin]
  }
}
dict set figures registers [dict size $clock_pins]
dict set figures unclocked [llength $unclocked]
puts $report ""
puts $report "Registers with no clock at their active edge: [llength $unclocked] of [dict size $clock_pins]"
foreach name [lrange [lsort -dictionary $unclocked] 0 [expr {$path_count - 1}]] {
  puts $report "  $name"
}
step "[llength $unclocked] of [dict size $clock_pins] registers have no clock at their active edge"

# Report the worst paths of the whole design
# The sections below cover the tile boundaries and the tile copies, so these
# name the misses between the top's own registers and ports.
foreach {check side} {setup max hold min} {
  step "finding the worst $check paths"
  set ends [find_timing_paths -path_delay $side -group_path_count $path_count \
    -endpoint_path_count 1 -sort_by_slack]
  puts $report ""
  puts $report "Worst $check paths"
  puts $report [format "%9s  %-9s %-9s %s" "slack" from to "startpoint -> endpoint"]
  foreach end [lrange $ends 0 [expr {$path_count - 1}]] {
    puts $report [path_line $end]
  }
  if {![llength $ends]} {
    error "no $check path found"
  }
}
report_checks -path_delay max -format full_clock_expanded -fields {slew cap input} -digits 1 > $out/worst_setup.txt
report_checks -path_delay min -format full_clock_expanded -fields {slew cap input} -digits 1 > $out/worst_hold.txt

# Report the worst paths through the tile pins
# The clock pins are left out, because only clock paths pass them.
set boundary {}
foreach pin [get_pins u_tile_*/*] {
  if {[$pin port_name] ne "clk"} {
    lappend boundary $pin
  }
}
foreach {check side} {setup max hold min} {
  step "finding the worst $check paths through [llength $boundary] tile pins"
  set ends [find_timing_paths -through $boundary -path_delay $side -group_path_count $path_count \
    -endpoint_path_count 1 -sort_by_slack]
  puts $report ""
  puts $report "Worst $check paths across a tile boundary"
  puts $report [format "%9s  %-9s %-9s %s" "slack" from to "startpoint -> endpoint"]
  foreach end [lrange $ends 0 [expr {$path_count - 1}]] {
    puts $report [path_line $end]
  }
  if {![llength $ends]} {
    error "no $check path crosses a tile boundary"
  }
  dict set figures ${check}_boundary_worst [format %.1f [ps [[lindex $ends 0] slack]]]
}

# Measure the bank-to-tile clock window
# A pin's clock arrival is the mean of its early and late arrival, which
# takes the 5% derate back out. Each bank is paired with the tile registers
# that capture its read data. The window is measured in the functional mode
# only, because the tree is the same in both modes and with scan_en held at 1
# OpenSTA passes no rising clock through the clock gates.
proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set total 0.0
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL"} {
      return ""
    }
    set total [expr {$total + [$path arrival]}]
  }
  expr {[ps $total] / 2}
}

set rows {}
if {$mode eq "func"} {
  step "measuring the bank-to-tile clock window of R15"
  foreach bank $banks {
    set name [get_full_name $bank]
    set readers {}
    set owners {}
    foreach pin [get_fanout -from [get_pins -of_objects $bank -filter "direction == output"] \
        -flat -endpoints_only] {
      set instance [get_full_name [$pin instance]]
      if {[dict exists $clock_pins $instance] && [regexp {^(u_tile_\d+)/} $instance -> tile]} {
        dict set readers $instance [dict get $clock_pins $instance]
        dict set owners $tile 1
      }
    }
    if {[dict size $owners] != 1} {
      error "$name feeds registers in [dict size $owners] tile copies"
    }
    set bank_arrival [clock_arrival [$bank find_pin clk]]
    set offsets {}
    set missing 0
    dict for {instance pin} $readers {
      set arrival [clock_arrival $pin]
      if {$arrival eq "" || $bank_arrival eq ""} {
        incr missing
      } else {
        lappend offsets [expr {$arrival - $bank_arrival}]
      }
    }
    set offsets [lsort -real $offsets]
    lappend rows [list [dict keys $owners] $name $bank_arrival [dict size $readers] $missing \
      [lindex $offsets 0] [lindex $offsets end]]
  }
}

proc number {value} {
  expr {$value eq "" ? "-" : [format %.1f $value]}
}

puts $report ""
puts $report "Bank-to-tile clock window (R15), tile registers $window_low to $window_high ps after their bank"
if {$mode eq "func"} {
  puts $report [format "%-9s %-20s %9s %9s %9s %9s  %s" copy bank "bank (ps)" registers "min (ps)" "max (ps)" verdict]
} else {
  puts $report "Not measured in this mode"
}
set outside 0
set low ""
set high ""
foreach row [lsort -dictionary -index 1 $rows] {
  lassign $row tile name bank_arrival count missing first last
  if {$missing} {
    set verdict "$missing without a clock"
    incr outside
  } elseif {$first < $window_low || $last > $window_high} {
    set verdict outside
    incr outside
  } else {
    set verdict ok
  }
  if {$first ne ""} {
    set low [expr {$low eq "" ? $first : min($low, $first)}]
    set high [expr {$high eq "" ? $last : max($high, $last)}]
  }
  puts $report [format "%-9s %-20s %9s %9d %9s %9s  %s" $tile $name [number $bank_arrival] $count \
    [number $first] [number $last] $verdict]
}
dict set figures window_banks [llength $rows]
dict set figures window_outside $outside
dict set figures window_min [number $low]
dict set figures window_max [number $high]
if {[llength $rows]} {
  step "window from [number $low] to [number $high] ps, $outside of [llength $rows] banks outside"
}

# Report the worst hold inside each tile copy
# Only paths that start and end at registers of the same copy count here, so
# that the figure compares with the tile's own register-to-register hold. One
# path group a copy lets a single search find all eight.
set registers {}
foreach cell [all_registers -cells] {
  if {[regexp {^(u_tile_\d+)/} [get_full_name $cell] -> tile]} {
    dict lappend registers $tile $cell
  }
}
foreach tile $tiles {
  group_path -name inside_$tile -from [dict get $registers $tile] -to [dict get $registers $tile]
}
step "finding the worst hold inside each tile copy"
puts $report ""
puts $report "Worst hold inside each tile copy"
puts $report [format "%-9s %9s %9s  %s" copy registers "slack" "startpoint -> endpoint"]
set inside_worst ""
foreach tile $tiles {
  set ends [find_timing_paths -path_group inside_$tile -path_delay min -group_path_count 1 \
    -endpoint_path_count 1]
  if {![llength $ends]} {
    error "no hold path inside $tile"
  }
  set end [lindex $ends 0]
  set slack [ps [$end slack]]
  puts $report [format "%-9s %9d %9.1f  %s -> %s" $tile [llength [dict get $registers $tile]] $slack \
    [get_full_name [[[$end path] start_path] pin]] [get_full_name [$end pin]]]
  if {$inside_worst eq "" || $slack < $inside_worst} {
    set inside_worst $slack
  }
}
dict set figures inside_hold_worst [format %.1f $inside_worst]
close $report
step "worst hold inside a tile copy [format %.1f $inside_worst] ps"

# Write the figures for the summary
dict set figures unannotated $unannotated
dict set figures partially_annotated $partial
dict set figures development $development
set channel [open $out/figures.txt w]
dict for {key value} $figures {
  puts $channel "$key $value"
}
puts $channel "complete 1"
close $channel
step "done"
