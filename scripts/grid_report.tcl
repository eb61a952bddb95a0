# Power grid report

proc say {text} {
  puts "grid report: $text"
  flush stdout
}

proc finish {verdict text} {
  say "$verdict $text"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc fmt {value} {
  set text [format %.3f $value]
  regsub {0+$} $text {} text
  regsub {\.$} $text {} text
  return $text
}

# Centre lines, direction and width of a set of boxes
# A box longer in x is a horizontal wire, its centre line is a y value.
proc lines_of {boxes} {
  set found {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x1 - $x0 >= $y1 - $y0} {
      dict lappend found [list horizontal [expr {$y1 - $y0}]] [expr {($y0 + $y1) / 2.0}]
    } else {
      dict lappend found [list vertical [expr {$x1 - $x0}]] [expr {($x0 + $x1) / 2.0}]
    }
  }
  return $found
}

# Most common length of a set of boxes
proc length_of {boxes} {
  set lengths {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    dict incr lengths [expr {max($x1 - $x0, $y1 - $y0)}]
  }
  return [lindex [lsort -integer -decreasing -stride 2 -index 1 $lengths] 0]
}

# Pitch of sorted centre lines: the most common step, and the other steps
proc pitch_of {centres} {
  set steps {}
  set previous ""
  foreach centre $centres {
    if {$previous ne ""} {
      dict incr steps [expr {round($centre - $previous)}]
    }
    set previous $centre
  }
  if {[dict size $steps] == 0} {
    return {- -}
  }
  set ranked [lsort -integer -decreasing -stride 2 -index 1 $steps]
  set others {}
  foreach {step count} [lrange $ranked 2 end] {
    if {[llength $others] == 3} {
      lappend others "..."
      break
    }
    lappend others "[fmt [um $step]] ($count)"
  }
  if {[llength $others] == 0} {
    set others -
  }
  return [list [fmt [um [lindex $ranked 0]]] [join $others ", "]]
}

proc table {title header rows} {
  set text ".. list-table:: $title\n   :header-rows: 1\n\n"
  foreach row [concat [list $header] $rows] {
    set first 1
    foreach cell $row {
      append text [expr {$first ? "   * - " : "     - "}] $cell "\n"
      set first 0
    }
  }
  return "$text\n"
}

# Run the report itself, so that any error ends in a FAIL line
if {![info exists report_body]} {
  set report_body 1
  if {[catch {source [info script]} message]} {
    finish FAIL "report stopped: $message"
  }
}

# Read the database
set odb [setting GRID_ODB]
if {$odb eq "" || ![file isfile $odb]} {
  finish FAIL "no database at '$odb' (set GRID_ODB)"
}
say "reading $odb"
if {[catch {read_db $odb} message]} {
  finish FAIL "cannot read $odb: $message"
}
set block [ord::get_db_block]
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set die [$block getDieArea]
set report "Power grid of ``$level`` as built in ``[file tail $odb]``. The die is\
[fmt [um [$die dx]]] x [fmt [um [$die dy]]] um and the core starts at ([fmt [um $core_x]], [fmt [um $core_y]]) um.\
An offset is the first centre line's distance from the core's lower left corner.\n\n"

# Collect the special wires of both supplies
set straps {}
set rings {}
set vias {}
set wire_count 0
set via_count 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    finish FAIL "$level has no net $net_name"
  }
  say "reading the special wires of $net_name"
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set shape [$box getWireShapeType]
      if {[$box isVia]} {
        incr via_count
        set via [$box getBlockVia]
        if {$via ne "NULL" && [$via hasParams]} {
          set params [$via getViaParams]
          set key [list [[$params getCutLayer] getName] \
            [$params getXCutSize] [$params getYCutSize] \
            [expr {[$params getXCutSize] + [$params getXCutSpacing]}] \
            [expr {[$params getYCutSize] + [$params getYCutSpacing]}]]
          set shape_key "[$params getNumCutRows] x [$params getNumCutCols]"
        } else {
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          set cuts 0
          set cut_layer ""
          set cut_box {0 0}
          foreach via_box [$via getBoxes] {
            set layer [$via_box getTechLayer]
            if {[$layer getType] eq "CUT"} {
              incr cuts
              set cut_layer [$layer getName]
              set cut_box [list [$via_box getDX] [$via_box getDY]]
            }
          }
          set key [list $cut_layer {*}$cut_box - -]
          set shape_key [expr {$cuts == 1 ? "1 x 1" : "$cuts cuts"}]
        }
        dict lappend vias $key $shape_key
        continue
      }
      incr wire_count
      set layer [[$box getTechLayer] getName]
      set coordinates [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$shape in {RING BLOCKRING PADRING}} {
        dict lappend rings [list $layer $net_name $shape] $coordinates
      } else {
        dict lappend straps [list $layer $net_name $shape] $coordinates
      }
    }
  }
}
if {$wire_count == 0 || $via_count == 0} {
  finish FAIL "$level has no power grid: $wire_count supply wires and $via_count vias"
}
set stripe_layers {}
foreach key [dict keys $straps] {
  if {[lindex $key 2] eq "STRIPE"} {
    lappend stripe_layers [lindex $key 0]
  }
}
if {[llength $stripe_layers] == 0} {
  finish FAIL "$level has supply wires but no straps"
}
say "$wire_count wires and $via_count vias"

# Straps and rails, by layer and net
proc layer_number {layer} {
  return [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
}
proc strap_rows {groups} {
  global core_x core_y
  set rows {}
  set keys [lsort -command {apply {{a b} {
    set order [expr {[layer_number [lindex $a 0]] - [layer_number [lindex $b 0]]}]
    if {$order != 0} { return $order }
    return [string compare [lindex $a 1] [lindex $b 1]]
  }}} [dict keys $groups]]
  foreach key $keys {
    lassign $key layer net shape
    set boxes [dict get $groups $key]
    dict for {line centres} [lines_of $boxes] {
      lassign $line direction width
      set shapes [llength $centres]
      set centres [lsort -real -unique $centres]
      set origin [expr {$direction eq "horizontal" ? $core_y : $core_x}]
      set kind [string tolower $shape]
      lappend rows [list $layer $net $kind $direction [fmt [um $width]] {*}[pitch_of $centres] \
        [fmt [um [expr {[lindex $centres 0] - $origin}]]] [llength $centres] $shapes \
        [fmt [um [length_of $boxes]]]]
    }
  }
  return $rows
}
set strap_header {Layer Net Shape Direction {Width (um)} {Pitch (um)} {Other steps (um)} {Offset (um)} Lines \
  Shapes {Usual length (um)}}
append report [table "Straps and rails" $strap_header [strap_rows $straps]]

# Rings
if {[dict size $rings] == 0} {
  append report "The grid has no rings.\n\n"
} else {
  append report [table "Rings" $strap_header [strap_rows $rings]]
}

# Via arrays, by cut layer and cut geometry
set rows {}
foreach key [lsort -index 0 [dict keys $vias]] {
  lassign $key cut_layer x_size y_size x_pitch y_pitch
  set shapes {}
  foreach shape [dict get $vias $key] {
    dict incr shapes $shape
  }
  set ranked [lsort -integer -decreasing -stride 2 -index 1 $shapes]
  set arrays {}
  foreach {shape count} [lrange $ranked 0 5] {
    lappend arrays "$shape ($count)"
  }
  if {[dict size $shapes] > 3} {
    set arrays [lrange $arrays 0 2]
    lappend arrays "[expr {[dict size $shapes] - 3}] other shapes"
  }
  set pitch [expr {$x_pitch eq "-" ? "-" : "[fmt [um $x_pitch]] x [fmt [um $y_pitch]]"}]
  lappend rows [list $cut_layer "[fmt [um $x_size]] x [fmt [um $y_size]]" $pitch \
    [join $arrays ", "] [llength [dict get $vias $key]]]
}
append report [table "Via arrays" \
  {{Cut layer} {Cut (um)} {Cut pitch (um)} {Rows x columns (arrays)} Arrays} $rows]

# Supply pins of the level
# The grid generator adds a thin pin shape where a strap meets the die edge.
# These stubs are counted apart.
set pins {}
set stubs 0
set stub_limit [expr {round(0.05 * $dbu)}]
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    finish FAIL "$level has no $net_name pin"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {min([$box getDX], [$box getDY]) < $stub_limit && ([$box xMin] == [$die xMin] || [$box yMin] == [$die yMin]
          || [$box xMax] == [$die xMax] || [$box yMax] == [$die yMax])} {
        incr stubs
        continue
      }
      dict lappend pins [list [[$box getTechLayer] getName] $net_name PIN] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
if {[dict size $pins] == 0} {
  finish FAIL "$level has no supply pin shapes"
}
append report [table "Supply pins" $strap_header [strap_rows $pins]]
if {$stubs > 0} {
  append report "Besides these, $stubs pin shapes narrower than 0.05 um stand where straps meet the die edge.\n\n"
}

# Supply pins of the macros, as their abstracts give them
# Offsets here count from the macro's own origin.
set rows {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock]} continue
    set used 0
    foreach inst [$block getInsts] {
      if {[$inst getMaster] eq $master} {
        incr used
      }
    }
    if {$used == 0} continue
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} continue
      set boxes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL"} continue
          dict lappend boxes [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      dict for {layer shapes} $boxes {
        dict for {line centres} [lines_of $shapes] {
          lassign $line direction width
          set centres [lsort -real -unique $centres]
          lappend rows [list "``[$master getName]`` ($used)" [$mterm getName] $layer $direction \
            [fmt [um $width]] {*}[pitch_of $centres] [fmt [um [lindex $centres 0]]] [llength $centres]]
        }
      }
    }
  }
}
if {[llength $rows] > 0} {
  append report [table "Supply pins of the macros" \
    {{Macro (placed)} Net Layer Direction {Width (um)} {Pitch (um)} {Other steps (um)} {First (um)} Lines} $rows]
  append report "A macro pin's first centre line is measured from the macro's own origin.\n\n"
}

# Bumps and the points where the supply enters
set bump_script [setting GRID_BUMPS]
if {$bump_script ne ""} {
  say "reading the bump array from $bump_script"
  if {[catch {source $bump_script} message]} {
    finish FAIL "cannot read $bump_script: $message"
  }
  set rows {}
  foreach net_name {VDD VSS} {
    if {![info exists bumps($net_name)] || [llength $bumps($net_name)] == 0} {
      finish FAIL "$bump_script lists no $net_name bumps"
    }
    set columns [llength [lsort -unique [lmap bump $bumps($net_name) {lindex $bump 0}]]]
    set bump_rows [llength [lsort -unique [lmap bump $bumps($net_name) {lindex $bump 1}]]]
    lassign [lindex $bumps($net_name) 0] x y
    lappend rows [list $net_name [llength $bumps($net_name)] "$columns x $bump_rows" [fmt $bump_pitch] \
      "([fmt $x], [fmt $y])" [fmt $bump_pad]]
  }
  append report [table "Bumps" \
    {Net Bumps {Columns x rows} {Pitch (um)} {First centre (um)} {Pad (um)}} $rows]
}

set sources_file [setting GRID_SOURCES]
if {$sources_file ne ""} {
  say "reading the supply sources from $sources_file"
  set file [open $sources_file]
  set text [read $file]
  close $file
  set rows {}
  foreach net_name {VDD VSS} {
    set start [string first "sources.$net_name = \[" $text]
    set end [string first "\n\]" $text $start]
    if {$start < 0 || $end < 0} {
      finish FAIL "$sources_file has no sources.$net_name list"
    }
    set body [string range $text $start $end]
    set points [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $body]
    if {[llength $points] == 0} {
      finish FAIL "sources.$net_name in $sources_file holds no point"
    }

    # Match each point against its own net's wires on its layer
    set wires {}
    dict for {key boxes} $straps {
      lassign $key layer net
      if {$net eq $net_name} {
        dict lappend wires $layer {*}$boxes
      }
    }
    set landed 0
    set layers {}
    set expected {}
    if {[info exists bumps($net_name)]} {
      foreach bump $bumps($net_name) {
        lassign $bump x y
        foreach dx {-1 1} {
          foreach dy {-1 1} {
            dict set expected [format "%.3f %.3f" [expr {$x + $dx * $bump_strap_offset}] \
              [expr {$y + $dy * $bump_strap_offset}]] 1
          }
        }
      }
    }
    set matched 0
    foreach {all layer x y} $points {
      dict incr layers $layer
      set px [expr {round($x * $dbu)}]
      set py [expr {round($y * $dbu)}]
      if {[dict exists $expected [format "%.3f %.3f" $x $y]]} {
        incr matched
      }
      if {![dict exists $wires $layer]} continue
      foreach box [dict get $wires $layer] {
        lassign $box x0 y0 x1 y1
        if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
          incr landed
          break
        }
      }
    }
    set count [expr {[llength $points] / 4}]
    set from_bumps [expr {[dict size $expected] == 0 ? "-" : "$matched of [dict size $expected]"}]
    lappend rows [list $net_name $count [join [dict keys $layers] ", "] $landed $from_bumps]
  }
  append report [table "Supply sources" \
    {Net Points Layer {On a wire of the net} {At the bump feed points}} $rows]
}

# Write the tables
set out [setting GRID_OUT]
if {$out ne ""} {
  file mkdir [file dirname $out]
  set file [open $out w]
  puts -nonewline $file $report
  close $file
  say "wrote $out"
} else {
  puts $report
}
finish PASS "$level: [llength [lsort -unique $stripe_layers]] strap layers, $wire_count supply wires,\
$via_count vias in [dict size $vias] kinds of array"
