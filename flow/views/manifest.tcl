# Hand-off manifest

lassign $argv views manifest
set levels {emt_tile emt_top}
set corners {ss tt ff}
set modes {func shift}
set failures 0

proc fail {text} {
  global failures
  puts "manifest: FAIL $text"
  incr failures
}

proc head {path bytes} {
  set file [open $path rb]
  set data [read $file $bytes]
  close $file
  return $data
}

proc contains {path pattern} {
  set file [open $path r]
  set data [read $file]
  close $file
  return [regexp -line -- $pattern $data]
}

# Run the manifest itself, so that any error ends in a FAIL line
if {![info exists manifest_body]} {
  set manifest_body 1
  if {[catch {source [info script]} message]} {
    puts "manifest: FAIL stopped: $message"
    exit 1
  }
  exit 0
}

# List the expected files
set rows {}
foreach level $levels {
  lappend rows [list $level gds - $level/$level.gds]
  lappend rows [list $level lef - $level/$level.lef]
  lappend rows [list $level verilog - $level/$level.v]
  foreach corner $corners {
    lappend rows [list $level liberty $corner $level/${level}_$corner.lib]
  }
  foreach corner $corners {
    lappend rows [list $level spef $corner $level/${level}_$corner.spef]
  }
  foreach mode $modes {
    lappend rows [list $level sdc $mode $level/${level}_$mode.sdc]
  }
}

# Check each file's presence and format, then measure it
set lines {}
foreach row $rows {
  lassign $row level kind case name
  set path $views/$name
  puts "manifest: $name"
  if {![file isfile $path]} {
    fail "$name is missing"
    continue
  }
  set size [file size $path]
  if {$size == 0} {
    fail "$name is empty"
    continue
  }
  switch $kind {
    gds {
      binary scan [head $path 4] H8 record
      set good [expr {$record eq "00060002"}]
    }
    lef { set good [contains $path "^MACRO $level\$"] }
    verilog { set good [contains $path "^module $level\\s*\\("] }
    liberty { set good [contains $path "^\\s*cell \\(\"?$level\"?\\)"] }
    spef { set good [regexp "^\\*SPEF.*\n\\*DESIGN \"$level\"" [head $path 200]] }
    sdc { set good [contains $path {^create_clock }] }
  }
  if {!$good} {
    fail "$name is not a $kind view of $level"
    continue
  }
  set sum [lindex [exec sha256sum $path] 0]
  lappend lines [format "%-32s %-9s %-8s %-6s %12d  %s" $name $level $kind $case $size $sum]
}

if {$failures > 0} {
  puts "manifest: FAIL $failures of [llength $rows] files, $manifest not written"
  exit 1
}

# Write the manifest
set out [open $manifest.new w]
puts $out "# Rubab-EMT hand-off views, [llength $lines] files"
puts $out "# The three SPEF files of a level are extracted with the platform's single set"
puts $out "# of OpenRCX rules (rcx_patterns.rules, model 0), so they carry the same parasitics."
puts $out "# Every Liberty view of emt_top times the banks with their typical-only view."
puts $out [format "# %-30s %-9s %-8s %-6s %12s  %s" file level view case bytes sha256]
foreach line $lines {
  puts $out $line
}
close $out
file rename -force $manifest.new $manifest
puts "manifest: PASS [llength $lines] files of 2 levels in $manifest"
