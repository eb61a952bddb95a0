# IR map at 1.25 times peak

set script_path [file normalize [info script]]
cd [file dirname [file dirname $script_path]]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set peak_scale 1.25

# Sign-off judges the drop at the typical corner, so the supply is TT's
# 0.70 V and not the 0.63 V of the SS timing corner.
set supply 0.70
set ss_supply 0.63

# Planned power at 1.0 times peak, as in the top grid estimate
set plan_bank_mw 8.0
set plan_logic_mw [expr {400.0 - 32 * $plan_bank_mw}]
set plan_top_mw [expr {$plan_logic_mw * 12000.0 / (12000.0 + 8 * 21000.0)}]
set plan_tile_mw [expr {($plan_logic_mw - $plan_top_mw) / 8}]

# Measured power at 1.0 times peak
# Sign-off's power check writes one row per leaf instance for the bench's
# peak window. The banks keep the planned 8 mW, as in sign-off's own IR check.
set top_report_default build/signoff/top/power/instances.tsv
set tile_report_default build/signoff/tile/power/instances.tsv
set loads {planned measured}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc say {text} {
  puts "IR map: $text"
  flush stdout
}

proc read_result {path} {
  set values [dict create]
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)\s+(.*)$} $line -> key value]} {
      dict set values $key $value
    }
  }
  close $file
  return $values
}

proc write_result {path values} {
  set file [open $path w]
  dict for {key value} $values {
    puts $file "$key $value"
  }
  close $file
}

# Name as the power report writes it
# The report drops the backslashes that escape brackets and dots in the
# database's names, so both sides are compared without them.
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Read a sign-off power report
# Returns the total power of each instance in watts and the sum of them.
proc read_power_report {path} {
  if {![file isfile $path] || ![file readable $path]} {
    error "cannot read the power report $path"
  }
  set file [open $path]
  set header [gets $file]
  if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    close $file
    error "$path does not start with the columns of sign-off's power report"
  }
  set powers [dict create]
  set total 0.0
  set line_number 1
  while {[gets $file line] >= 0} {
    incr line_number
    if {$line eq ""} {
      continue
    }
    set fields [split $line \t]
    set numbers [lrange $fields 2 end]
    set readable [expr {[llength $fields] == 6}]
    foreach number $numbers {
      if {![string is double -strict $number] || !($number >= 0.0)} {
        set readable 0
      }
    }
    if {!$readable} {
      close $file
      error "$path line $line_number is not an instance, a cell and four powers in watts"
    }
    set name [lindex $fields 0]
    if {[dict exists $powers $name]} {
      close $file
      error "$path names $name twice, the second time on line $line_number"
    }
    dict set powers $name [lindex $fields 5]
    set total [expr {$total + [lindex $fields 5]}]
  }
  close $file
  if {[dict size $powers] == 0} {
    error "$path lists no instance"
  }
  return [list $powers $total]
}

# Instance powers from OpenSTA
# Every standard cell gets its power at 1.0 times the workload. Without an
# activity file every net toggles at 0.5 a cycle, the rate of a random key,
# because OpenSTA's default propagation would put most of the power into the
# hash's XOR trees.
proc run_power {} {
  global lib_dir
  read_db $::env(IR_STEP_DB)
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
  foreach vt {RVT LVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib* \
                        $lib_dir/asap7sc7p5t_DFFHQN*_${vt}_TT_nldm_FAKE.lib]] {
      read_liberty $lib
    }
  }
  read_sdc [file rootname $::env(IR_STEP_DB)].sdc
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

  # Keep the standard cells
  set cells {}
  set placed 0
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    if {![[$inst getMaster] isBlock]} {
      lappend cells $cell
      incr placed [$inst isPlaced]
    }
  }
  if {$placed > [llength $cells] / 2} {
    estimate_parasitics -placement
  }

  # Read the workload
  # An activity file must annotate 95% of the pins, or the default
  # propagation would set most of the power.
  set activity [setting IR_STEP_ACTIVITY]
  set scope [setting IR_STEP_SCOPE]
  set options [expr {$scope eq "" ? {} : [list -scope $scope]}]
  set annotated_pct ""
  if {$activity eq ""} {
    set_power_activity -global -activity 0.5
  } else {
    if {[string match *.saif* $activity]} {
      read_saif {*}$options $activity
    } else {
      read_vcd {*}$options $activity
    }
    utl::teeStringBegin
    report_activity_annotation
    set annotation [utl::teeStringEnd]
    set annotated 0
    set unannotated 0
    foreach line [split $annotation \n] {
      if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source pins]} {
        if {$source eq "unannotated"} {
          incr unannotated $pins
        } elseif {![string equal -nocase $source total]} {
          incr annotated $pins
        }
      }
    }
    if {$annotated + $unannotated == 0} {
      error "no activity annotation report"
    }
    set annotated_pct [expr {100.0 * $annotated / ($annotated + $unannotated)}]
    if {$annotated_pct < 95.0} {
      error [format "%s annotates %.1f%% of the pins, under 95%%" $activity $annotated_pct]
    }
  }

  # Write the table
  set total 0.0
  set table [open $::env(IR_STEP_TABLE) w]
  if {$annotated_pct ne ""} {
    puts $table [format "#annotated\t%.1f" $annotated_pct]
  }
  foreach cell $cells {
    set power [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
    puts $table "[[sta::sta_to_db_inst $cell] getName]\t$power"
    set total [expr {$total + $power}]
  }
  close $table
  say [format "%d cells, %.2f mW at 1.0 times with %s" [llength $cells] [expr {$total * 1e3}] \
    [expr {$activity eq "" ? "a toggle rate of 0.5" : "the activity of $activity"}]]
}

# Sources on the bumps
# Every feed point must lie on an M9 strap of its own net, because the
# solver would otherwise tie it silently to the nearest node of the net.
proc write_bump_sources {block out} {
  global supply
  source [setting IR_BUMPS flow/top/bumps.tcl]
  set dbu [$block getDbUnitsPerMicron]
  set counts {}
  foreach net_name {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
          lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
      }
    }
    set loc [open $out/[string tolower $net_name].loc w]
    set points 0
    foreach bump $bumps($net_name) {
      lassign $bump x y
      foreach dx [list -$bump_strap_offset $bump_strap_offset] {
        foreach dy [list -$bump_strap_offset $bump_strap_offset] {
          set px [expr {$x + $dx}]
          set py [expr {$y + $dy}]
          set on_strap 0
          foreach box $straps {
            lassign $box x0 y0 x1 y1
            if {$px * $dbu >= $x0 && $px * $dbu <= $x1 && $py * $dbu >= $y0 && $py * $dbu <= $y1} {
              set on_strap 1
              break
            }
          }
          if {!$on_strap} {
            close $loc
            error "feed point ($px, $py) of a $net_name bump is not on an M9 $net_name strap"
          }
          puts $loc [format "%.3f, %.3f, 0.5, %.2f" $px $py [expr {$net_name eq "VDD" ? $supply : 0.0}]]
          incr points
        }
      }
    }
    close $loc
    if {$points == 0} {
      error "no $net_name bump lies on the die"
    }
    say "$net_name: [llength $bumps($net_name)] bumps, $points feed points on M9"
    lappend counts [llength $bumps($net_name)] $points
  }
  return $counts
}

# Heat maps of both rails
# The bins follow the M7 strap pitch, so that every bin holds a strap.
proc save_maps {suffix} {
  global map_out map_resolution
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Heat Maps/IR Drop" visible true
  gui::set_heatmap IRDrop Layer M7
  gui::set_heatmap IRDrop GridX 10.8
  gui::set_heatmap IRDrop GridY 10
  gui::set_heatmap IRDrop ShowLegend 1
  foreach net_name {VDD VSS} {
    gui::set_heatmap IRDrop Net $net_name
    gui::set_heatmap IRDrop rebuild
    save_image -resolution $map_resolution $map_out/ir_map${suffix}_[string tolower $net_name].png
  }
}

# One level on its grid, under both loads
proc run_solve {} {
  global supply peak_scale plan_bank_mw plan_top_mw plan_tile_mw lib_dir map_out map_resolution loads
  set level $::env(IR_STEP_LEVEL)
  set out $::env(IR_STEP_OUT)
  read_db $::env(IR_STEP_DB)
  set block [ord::get_db_block]

  # Set units without matching any cell
  # The SRAM-flavour buffer library sets the units and maps no instance, so
  # only the powers set below load the grid.
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_SRAM_TT_nldm_220122.lib.gz

  # Set layer resistance
  # The platform gives M8 and M9 no resistance, so they take the extraction
  # rules' values.
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_pdnsim_net_voltage -net VDD -voltage $supply
  set_pdnsim_net_voltage -net VSS -voltage 0.0

  # Connect the supply pins
  # Cells that placement adds after the grid have no supply net until the
  # flow connects them again, so the database's own rules are applied here
  # and the count goes to the report.
  set unconnected 0
  foreach inst [$block getInsts] {
    foreach pin_name {VDD VSS} {
      set iterm [$inst findITerm $pin_name]
      if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
        incr unconnected
        break
      }
    }
  }
  if {$unconnected > 0} {
    global_connect
    say "$level: $unconnected instances had no supply net and were connected in this session"
  }

  # Read the cell powers
  set annotated [expr {[setting IR_STEP_ACTIVITY] ne ""}]
  set table [dict create]
  set file [open $::env(IR_STEP_TABLE)]
  while {[gets $file line] >= 0} {
    lassign [split $line \t] name power
    dict set table $name $power
  }
  close $file

  # Sort the instances
  set banks {}
  set tiles {}
  set taps {}
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {$master_name eq "fakeram7_256x256"} {
      lappend banks $inst
    } elseif {$master_name eq "emt_tile"} {
      lappend tiles $inst
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      lappend taps $inst
    } elseif {![$master isBlock] && [$master getType] ne "CORE_SPACER"
              && ![string match DECAP* $master_name] && ![string match FILL* $master_name]} {
      lappend cells $inst
    }
  }
  set placed 0
  foreach inst $cells {
    incr placed [$inst isPlaced]
  }
  set stage [expr {$placed > [llength $cells] / 2 ? "placed" : "floorplan"}]
  say "$level: [llength $cells] cells ($placed placed), [llength $taps] taps, [llength $banks] banks, [llength $tiles] tiles"
  if {$level eq "top" && ([llength $banks] != 32 || [llength $tiles] != 8)} {
    error "the top holds [llength $banks] banks and [llength $tiles] tiles, not 32 and 8"
  }

  # Both loads need placed cells
  # The sign-off power report exists only for a placed netlist, so a
  # database before placement fails here instead of being judged on the
  # planned load alone.
  if {$stage ne "placed"} {
    error "the measured load needs placed cells, and $::env(IR_STEP_DB) is before placement"
  }
  set result [dict create stage $stage unconnected $unconnected]
  if {[dict exists $table #annotated]} {
    dict set result annotated_pct [dict get $table #annotated]
  }
  set bank_w [expr {$peak_scale * $plan_bank_mw * 1e-3}]

  # Spread the planned logic power
  # An annotated workload sets each placed cell's own power. The planned
  # power is shared by the placed cells in proportion to OpenSTA's.
  set logic_mw [expr {$level eq "top" ? $plan_top_mw : $plan_tile_mw}]
  set weights [dict create]
  set weight_sum 0.0
  foreach inst $cells {
    set weight [expr {[dict exists $table [$inst getName]] ? [dict get $table [$inst getName]] : 0.0}]
    dict set weights [$inst getName] $weight
    set weight_sum [expr {$weight_sum + $weight}]
  }
  if {$weight_sum <= 0.0} {
    error "the placed cells carry no power"
  }
  if {$annotated} {
    set logic_mw [expr {$weight_sum * 1e3}]
    set load_mode "[llength $cells] placed cells, each at its OpenSTA power"
  } else {
    set load_mode "[llength $cells] placed cells, by OpenSTA power at a toggle rate of 0.5"
  }
  set tile_mw [setting IR_STEP_TILE_MW $plan_tile_mw]
  set planned [dict create]
  dict for {name weight} $weights {
    if {$weight > 0.0} {
      dict set planned $name [expr {$peak_scale * $logic_mw * 1e-3 * $weight / $weight_sum}]
    }
  }
  foreach inst $banks {
    dict set planned [$inst getName] $bank_w
  }
  foreach inst $tiles {
    dict set planned [$inst getName] [expr {$peak_scale * $tile_mw * 1e-3}]
  }
  dict set result planned.loads $load_mode
  dict set result planned.logic_mw [expr {$peak_scale * $logic_mw}]
  dict set result planned.tile_mw [expr {$peak_scale * $tile_mw}]
  dict set result planned.bank_mw [expr {$peak_scale * $plan_bank_mw}]

  # Match the power report to the database
  # Sign-off writes a row for every leaf instance, fill and taps included, so
  # every instance of the database needs one, and a report cut short fails
  # even where it loses no power. A row that names no instance means that the
  # report was written for another netlist, unless it lies inside a tile,
  # whose rows then load that tile.
  set report $::env(IR_STEP_REPORT)
  say "$level: reading $report"
  set report_powers [lindex [read_power_report $report] 0]
  set instances [dict create]
  foreach inst [$block getInsts] {
    dict set instances [plain_name $inst] $inst
  }
  set cells_matched 0
  foreach inst $cells {
    incr cells_matched [dict exists $report_powers [plain_name $inst]]
  }
  set matched 0
  set missing {}
  dict for {name inst} $instances {
    if {[dict exists $report_powers $name]} {
      incr matched
    } else {
      lappend missing $name
    }
  }
  set tile_names [dict create]
  foreach inst $tiles {
    dict set tile_names [plain_name $inst] 0
  }
  set inside [dict create]
  set strays {}
  dict for {name power} $report_powers {
    if {[dict exists $instances $name]} {
      continue
    }
    if {[regexp {^([^/]+)/} $name -> owner] && [dict exists $tile_names $owner]} {
      set sum [expr {[dict exists $inside $owner] ? [dict get $inside $owner] : 0.0}]
      dict set inside $owner [expr {$sum + $power}]
    } else {
      lappend strays $name
    }
  }
  set coverage [format "%d of %d logic cells (%.1f%%), %d of %d instances (%.1f%%)" \
    $cells_matched [llength $cells] [expr {100.0 * $cells_matched / [llength $cells]}] \
    $matched [dict size $instances] [expr {100.0 * $matched / [dict size $instances]}]]
  say "$level: the power report matches $coverage"
  set gaps {}
  if {[llength $missing] > 0} {
    lappend gaps "has no row for [llength $missing] instances, such as [join [lrange $missing 0 2] {, }]"
  }
  if {[llength $strays] > 0} {
    lappend gaps "names [llength $strays] instances that the database does not hold, such as [join [lrange $strays 0 2] {, }]"
  }
  if {[llength $gaps] > 0} {
    error "the power report $report matches $coverage, and [join $gaps {, and }]"
  }
  set report_bank_w 0.0
  foreach inst $banks {
    set report_bank_w [expr {$report_bank_w + [dict get $report_powers [plain_name $inst]]}]
  }

  # Take the measured powers
  # Each standard cell takes the power of its own row. A tile takes the sum
  # of its rows when the report holds any inside it, and otherwise the tile
  # report's total, because the top's sign-off reads the tile through a
  # Liberty view that gives it no power.
  set measured [dict create]
  set cells_w 0.0
  dict for {name inst} $instances {
    set power [dict get $report_powers $name]
    if {![[$inst getMaster] isBlock] && $power > 0.0} {
      dict set measured [$inst getName] [expr {$peak_scale * $power}]
      set cells_w [expr {$cells_w + $power}]
    }
  }
  if {$cells_w <= 0.0} {
    error "the power report $report gives the placed cells no power"
  }
  foreach inst $banks {
    dict set measured [$inst getName] $bank_w
  }
  set tile_sources {}
  foreach inst $tiles {
    if {[dict exists $inside [plain_name $inst]]} {
      set each_w [dict get $inside [plain_name $inst]]
      lappend tile_sources "its rows in the top's report"
    } elseif {[setting IR_STEP_TILE_MEASURED_MW] ne ""} {
      set each_w [expr {$::env(IR_STEP_TILE_MEASURED_MW) * 1e-3}]
      lappend tile_sources "the tile report's total"
    } else {
      error "the top's power report has no rows inside [plain_name $inst] and no tile report was read"
    }
    dict set measured [$inst getName] [expr {$peak_scale * $each_w}]
  }
  dict set result measured.report $report
  dict set result measured.coverage $coverage
  dict set result measured.loads "[llength $cells] placed cells, each at its power in the report"
  dict set result measured.logic_mw [expr {$peak_scale * $cells_w * 1e3}]
  dict set result measured.bank_mw [expr {$peak_scale * $plan_bank_mw}]
  if {[llength $banks] > 0} {
    dict set result measured.report_bank_mw [expr {$report_bank_w * 1e3 / [llength $banks]}]
  }
  if {[llength $tiles] > 0} {
    set tile_total 0.0
    foreach inst $tiles {
      set tile_total [expr {$tile_total + [dict get $measured [$inst getName]]}]
    }
    dict set result measured.tile_mw [expr {$tile_total * 1e3 / [llength $tiles]}]
    dict set result measured.tile_source [join [lsort -unique $tile_sources] " or "]
  }

  # Place the sources
  # The top is fed from its bumps and the tile from its own M6 supply pins.
  if {$level eq "top"} {
    lassign [write_bump_sources $block $out] vdd_bumps vdd_points vss_bumps vss_points
    dict set result sources "VDD $vdd_bumps bumps ($vdd_points points), VSS $vss_bumps bumps ($vss_points points), on M9"
  } else {
    foreach net_name {VDD VSS} {
      set pins($net_name) 0
      foreach bterm [[$block findNet $net_name] getBTerms] {
        foreach bpin [$bterm getBPins] {
          incr pins($net_name) [llength [$bpin getBoxes]]
        }
      }
      if {$pins($net_name) == 0} {
        error "the tile has no $net_name supply pin to feed"
      }
    }
    dict set result sources "VDD $pins(VDD) and VSS $pins(VSS) block pin shapes"
  }

  # Name the macro pins
  set kinds [dict create]
  foreach inst $banks {
    dict set kinds [$inst getName] bank
  }
  foreach inst $tiles {
    dict set kinds [$inst getName] tile
  }
  if {$level eq "top"} {
    set map_out $out
    set map_resolution [expr {[ord::dbu_to_microns [[$block getDieArea] dx]] / 1200.0}]
  }

  # Solve each load and rail
  # The solver keeps each net's grid between solves and reads the powers
  # anew, so every instance that either load touches is set for each load,
  # at zero where that load gives it none.
  set touched [lsort -unique [concat [dict keys $planned] [dict keys $measured]]]
  foreach load $loads {
    set powers [set $load]
    set expected 0.0
    foreach name $touched {
      set power [expr {[dict exists $powers $name] ? [dict get $powers $name] : 0.0}]
      set_pdnsim_inst_power -inst $name -power $power
      set expected [expr {$expected + $power}]
    }
    dict set result $load.total_mw [expr {$expected * 1e3}]
    say [format "%s, %s load: %.1f mW at %.2f times, logic %.2f mW on %s" $level $load [expr {$expected * 1e3}] \
      $peak_scale [dict get $result $load.logic_mw] [dict get $result $load.loads]]
    set stem [expr {$load eq "planned" ? $level : "${level}_$load"}]
    foreach net_name {VDD VSS} {
      set tag ${stem}_[string tolower $net_name]
      set options [list -net $net_name -voltage_file $out/$tag.voltage.csv -error_file $out/$tag.errors.txt]
      if {$level eq "top"} {
        lappend options -vsrc $out/[string tolower $net_name].loc
      }
      say "$level, $load load: solving $net_name"
      utl::teeStringBegin
      set status [catch {analyze_power_grid {*}$options} message]
      set log [utl::teeStringEnd]
      if {$status} {
        error "$load load, $net_name: $message"
      }
      if {![regexp {Worstcase IR drop\s*:\s*(\S+) V} $log -> drop]
          || ![regexp {Total power\s*:\s*(\S+) W} $log -> solved]} {
        error "$load load, $net_name: no worst drop or total power in the solver's report"
      }

      # Check that every load reached the grid
      if {abs($solved - $expected) > 0.01 * $expected} {
        error [format "%s load, %s: the solver carries %.1f mW of the %.1f mW set, so some loads are off the grid" \
          $load $net_name [expr {$solved * 1e3}] [expr {$expected * 1e3}]]
      }

      # Find the worst pin of each load kind
      set worst [dict create]
      set file [open $out/$tag.voltage.csv]
      gets $file
      while {[gets $file line] >= 0} {
        lassign [split $line ,] inst_name pin layer x y voltage
        set pin_drop [expr {$net_name eq "VDD" ? $supply - $voltage : $voltage}]
        set kind [expr {[dict exists $kinds $inst_name] ? [dict get $kinds $inst_name] : "cell"}]
        if {![dict exists $worst $kind] || $pin_drop > [lindex [dict get $worst $kind] 0]} {
          dict set worst $kind [list $pin_drop $inst_name $x $y]
        }
      }
      close $file
      set key $load.[string tolower $net_name]
      dict set result ${key}_mv [expr {$drop * 1e3}]
      dict for {kind entry} $worst {
        lassign $entry pin_drop inst_name x y
        dict set result ${key}_$kind [format "%.2f mV at %s (%s, %s)" [expr {$pin_drop * 1e3}] $inst_name $x $y]
        dict set result ${key}_${kind}_mv [expr {$pin_drop * 1e3}]
      }
      say [format "%s, %s load: %s worst drop %.2f mV, %.3f%% of %.2f V" $level $load $net_name [expr {$drop * 1e3}] \
        [expr {100.0 * $drop / $supply}] $supply]
    }

    # Save the maps
    if {$level eq "top"} {
      gui::show [list save_maps [expr {$load eq "planned" ? "" : "_$load"}]] false
    }
  }
  write_result $::env(IR_STEP_RESULT) $result
}

# Run one step in its own session
# A session holds one database, so each step is a fresh OpenROAD. A failed
# step leaves its message in the result file for the report.
proc run_step {step values} {
  global script_path
  dict for {name value} $values {
    set ::env(IR_STEP_[string toupper $name]) $value
  }
  set ::env(IR_STEP) $step
  if {![info exists ::env(QT_QPA_PLATFORM)]} {
    set ::env(QT_QPA_PLATFORM) offscreen
  }
  set status [catch {exec openroad -exit -no_splash -threads 2 $script_path >@ stdout 2>@ stderr} message]
  unset ::env(IR_STEP)
  set result [dict get $values result]
  if {$status} {
    if {[file exists $result]} {
      set values [read_result $result]
      if {[dict exists $values error]} {
        return -code error [dict get $values error]
      }
    }
    return -code error "$step step failed: [lindex [split $message \n] end]"
  }
}

proc run_steps {values} {
  run_step power $values
  run_step solve $values
}

proc step_main {step} {
  if {[catch {$step} message]} {
    write_result $::env(IR_STEP_RESULT) [dict create error $message]
    puts stderr "Error: $message"
    exit 1
  }
}

# Check the given tile figures
# Returns a failure, or nothing when the figures are two drops in mV.
proc check_figures {name figures load} {
  if {[llength $figures] != 2 || ![string is double -strict [lindex $figures 0]]
      || ![string is double -strict [lindex $figures 1]]} {
    return "$name must give the tile's VDD and VSS drop in mV under the $load load, not '$figures'"
  }
  return ""
}

# Check, solve and report both levels
proc run_map {} {
  global supply ss_supply peak_scale plan_tile_mw top_report_default tile_report_default loads
  set started [clock seconds]
  set out [setting IR_OUT build/checks/ir]
  set limit [setting IR_LIMIT_PCT 3.0]
  set top_activity [setting IR_ACTIVITY]
  set tile_activity [setting IR_TILE_ACTIVITY]
  set tile_figures [setting IR_TILE_DROP_MV]
  set tile_measured_figures [setting IR_TILE_MEASURED_DROP_MV]
  set top_report [setting IR_TOP_POWER $top_report_default]
  set tile_report [setting IR_TILE_POWER $tile_report_default]
  set failures {}
  file mkdir $out
  foreach name {report.txt ir_map_vdd.png ir_map_vss.png ir_map_measured_vdd.png ir_map_measured_vss.png
                top.result tile.result} {
    file delete $out/$name
  }

  # Find the databases
  set top_db [setting IR_TOP_ODB]
  set tile_db [setting IR_TILE_ODB]
  foreach level {top tile} {
    set results build/emt_$level/results/asap7/emt_$level/base
    if {[set ${level}_db] ne "" || ($level eq "tile" && $tile_figures ne "")} {
      continue
    }
    foreach stage {6_final 5_route 4_cts 3_place 2_floorplan} {
      if {[file exists $results/$stage.odb]} {
        set ${level}_db $results/$stage.odb
        break
      }
    }
  }
  set inputs [list top $top_db]
  if {$tile_figures eq ""} {
    lappend inputs tile $tile_db
  }
  foreach {level path} $inputs {
    if {$path eq "" || ![file exists $path]} {
      lappend failures "no $level database [expr {$path eq "" ? "in the build" : $path}]"
    } elseif {![file exists [file rootname $path].sdc]} {
      lappend failures "no constraints [file rootname $path].sdc beside the $level database"
    }
  }
  foreach activity [list $top_activity $tile_activity] {
    if {$activity ne "" && ![file exists $activity]} {
      lappend failures "no activity file $activity"
    }
  }
  if {$tile_figures ne ""} {
    foreach {name figures load} [list IR_TILE_DROP_MV $tile_figures planned \
                                   IR_TILE_MEASURED_DROP_MV $tile_measured_figures measured] {
      set failure [check_figures $name $figures $load]
      if {$failure ne ""} {
        lappend failures $failure
      }
    }
  } elseif {$tile_measured_figures ne ""} {
    lappend failures "IR_TILE_MEASURED_DROP_MV needs IR_TILE_DROP_MV, since the tile is solved otherwise"
  }
  if {![string is double -strict $limit] || $limit <= 0 || $limit > 3.0} {
    lappend failures "IR_LIMIT_PCT may only tighten the 3% limit, not set '$limit'"
  }
  say "top: $top_db"
  say "tile: [expr {$tile_figures eq "" ? $tile_db : "drops given as $tile_figures and $tile_measured_figures mV"}]"

  # Read the power reports
  # Both are read before any solve, so that a missing or unreadable report
  # fails at once. The tile report's total loads each tile of the top.
  set tile_measured_mw ""
  foreach {level path} [list top $top_report tile $tile_report] {
    say "$level power: $path"
    if {[catch {read_power_report $path} message]} {
      lappend failures "$level power report: $message"
      continue
    }
    lassign $message powers total
    say [format "%s power: %d rows, %.2f mW at 1.0 times" $level [dict size $powers] [expr {$total * 1e3}]]
    if {$level eq "tile"} {
      set tile_measured_mw [expr {$total * 1e3}]
    }
  }

  # Solve the tile
  set tile [dict create]
  if {$failures eq "" && $tile_figures eq ""} {
    set step [dict create db $tile_db out $out level tile table $out/tile_power.tsv \
      result $out/tile.result activity $tile_activity scope [setting IR_TILE_ACTIVITY_SCOPE] report $tile_report]
    if {[catch {run_steps $step} message]} {
      lappend failures "tile: $message"
    } else {
      set tile [read_result $out/tile.result]
    }
  } elseif {$failures eq ""} {
    foreach load $loads figures [list $tile_figures $tile_measured_figures] {
      dict set tile $load.vdd_mv [lindex $figures 0]
      dict set tile $load.vss_mv [lindex $figures 1]
    }
  }

  # Solve the top
  # An annotated tile run gives the tile macros its own power under the
  # planned load, otherwise they carry the planned share.
  set top [dict create]
  if {$failures eq ""} {
    set tile_mw $plan_tile_mw
    if {$tile_activity ne ""} {
      set tile_mw [expr {[dict get $tile planned.logic_mw] / $peak_scale}]
    }
    set step [dict create db $top_db out $out level top table $out/top_power.tsv \
      result $out/top.result activity $top_activity scope [setting IR_ACTIVITY_SCOPE] tile_mw $tile_mw \
      report $top_report tile_measured_mw $tile_measured_mw]
    if {[catch {run_steps $step} message]} {
      lappend failures "top: $message"
    } else {
      set top [read_result $out/top.result]
    }
  }

  # Check the maps
  if {[dict size $top] > 0} {
    foreach suffix {"" _measured} {
      foreach net_name {vdd vss} {
        set map $out/ir_map${suffix}_$net_name.png
        if {![file exists $map]} {
          lappend failures "no map $map"
        } elseif {[file size $map] > 300000} {
          lappend failures "map $map is [file size $map] bytes, over 300 KB"
        }
      }
    }
  }

  # Judge each rail under each load
  # The verdict adds the worst drops of both levels. The drop through a tile
  # (the top's at its worst tile pin plus the tile's own) and each level's
  # share of the limit are shown beside it.
  set rows {}
  set notes {}
  set sides {}
  set summary [dict create]
  if {[dict size $top] > 0 && [dict size $tile] > 0} {
    foreach net_name {VDD VSS} {
      set side {}
      foreach load $loads {
        set key $load.[string tolower $net_name]_mv
        set top_mv [dict get $top $key]
        set tile_mv [dict get $tile $key]
        set top_pct [expr {100.0 * $top_mv * 1e-3 / $supply}]
        set tile_pct [expr {100.0 * $tile_mv * 1e-3 / $supply}]
        set sum_pct [expr {$top_pct + $tile_pct}]
        set verdict [expr {$sum_pct <= $limit ? "pass" : "FAIL"}]
        if {$verdict ne "pass"} {
          lappend failures [format "%s load: %s drop %.3f%% over %.2f%%" $load $net_name $sum_pct $limit]
        }
        lappend rows [format "%-4s %-9s %8.2f %8.3f %9.2f %8.3f %8.3f %9.3f %9.2f  %s" $net_name $load \
          $top_mv $top_pct $tile_mv $tile_pct $sum_pct [expr {$sum_pct * ($supply / $ss_supply) ** 2}] $limit $verdict]
        set figure [format "%.2f + %.2f mV = %.3f%%" $top_mv $tile_mv $sum_pct]
        lappend side "$figure $verdict"
        dict lappend summary $load "$net_name $figure"
        set pin_key $load.[string tolower $net_name]_tile_mv
        if {[dict exists $top $pin_key]} {
          set through_mv [expr {[dict get $top $pin_key] + $tile_mv}]
          lappend notes [format "%s through a tile, %s load: %.2f + %.2f = %.2f mV, %.3f%%" $net_name $load \
            [dict get $top $pin_key] $tile_mv $through_mv [expr {100.0 * $through_mv * 1e-3 / $supply}]]
        }
      }
      lappend sides [format "%-4s  %-31s  %s" $net_name {*}$side]
    }
  }

  # Write the report
  set report [open $out/report.txt w]
  puts $report "IR map at $peak_scale x peak, planned and measured load"
  puts $report ""
  puts $report "Supply      $supply V at the typical corner, where sign-off judges IR"
  puts $report "Top         $top_db"
  if {$tile_figures eq ""} {
    puts $report "Tile        $tile_db"
  } else {
    puts $report "Tile        given as figures, planned VDD [lindex $tile_figures 0] and VSS [lindex $tile_figures 1] mV,\
 measured VDD [lindex $tile_measured_figures 0] and VSS [lindex $tile_measured_figures 1] mV, not solved"
  }
  puts $report "Top power   $top_report"
  puts $report "Tile power  $tile_report"
  foreach {name values activity} [list Top $top $top_activity Tile $tile $tile_activity] {
    if {![dict exists $values stage]} {
      continue
    }
    puts $report ""
    puts $report "$name grid, cells placed"
    if {[dict exists $values annotated_pct]} {
      puts $report "  Annotated pins     [dict get $values annotated_pct]%"
    }
    puts $report "  Sources            [dict get $values sources]"
    if {[dict get $values unconnected] > 0} {
      puts $report "  Supply pins        [dict get $values unconnected] instances had no supply net in the database and were connected for this solve"
    }
    foreach load $loads {
      puts $report ""
      if {$load eq "planned"} {
        puts $report [format "  Planned load       %.1f mW at %.2f x, %s" [dict get $values $load.total_mw] $peak_scale \
          [expr {$activity eq "" ? "the plan's power" : "OpenSTA power with the activity of $activity"}]]
      } else {
        puts $report [format "  Measured load      %.1f mW at %.2f x, sign-off's power at the bench's peak window" \
          [dict get $values $load.total_mw] $peak_scale]
        puts $report "  Report             [dict get $values $load.report]"
        puts $report "  Matched            [dict get $values $load.coverage]"
      }
      puts $report [format "  Logic              %.2f mW on %s" [dict get $values $load.logic_mw] [dict get $values $load.loads]]
      if {$name eq "Top"} {
        set banks [format "32 x %.2f mW" [dict get $values $load.bank_mw]]
        if {[dict exists $values $load.report_bank_mw]} {
          append banks [format ", the plan's 8 mW in place of the report's %.2f mW" [dict get $values $load.report_bank_mw]]
        }
        puts $report "  Banks              $banks"
        set tiles [format "8 x %.2f mW at their M6 pins" [dict get $values $load.tile_mw]]
        if {[dict exists $values $load.tile_source]} {
          append tiles ", from [dict get $values $load.tile_source]"
        }
        puts $report "  Tiles              $tiles"
      }
      foreach net_name {vdd vss} {
        foreach kind {cell bank tile} {
          if {[dict exists $values $load.${net_name}_$kind]} {
            puts $report [format "  Worst %s %-4s pin  %s" [string toupper $net_name] $kind \
              [dict get $values $load.${net_name}_$kind]]
          }
        }
      }
    }
  }
  puts $report ""
  puts $report "Rail Load      Top (mV)  Top (%) Tile (mV) Tile (%)  Sum (%) At SS (%) Limit (%)  Result"
  foreach row $rows {
    puts $report $row
  }
  puts $report ""
  puts $report [format "%-4s  %-31s  %s" Rail "Planned load" "Measured load"]
  foreach side $sides {
    puts $report $side
  }
  puts $report ""
  foreach note $notes {
    puts $report $note
  }
  puts $report [format "Shares at %.2f x: top %.3f%%, tile %.3f%% of the supply" $peak_scale \
    [expr {2.1 * $peak_scale}] [expr {0.3 * $peak_scale}]]
  puts $report ""
  puts $report "The sum adds the worst drops of both levels wherever they lie, and only it is"
  puts $report "judged, under both loads. The planned load spreads the plan's power by OpenSTA's"
  puts $report "at a toggle rate of 0.5. The measured load gives each cell its power from"
  puts $report "sign-off's power report and each tile the tile's total. Both hold every bank at"
  puts $report "8 mW. At SS is the same power drawn at $ss_supply V. The maps show the top's drop"
  puts $report "on M7 in bins of 10.8 by 10 um, ir_map_* under the planned load and"
  puts $report "ir_map_measured_* under the measured one."
  foreach failure $failures {
    puts $report "FAIL: $failure"
  }
  close $report

  # Print the verdict
  say "report in $out/report.txt"
  if {[llength $rows] > 0} {
    say "Rail Load      Top (mV)  Top (%) Tile (mV) Tile (%)  Sum (%) At SS (%) Limit (%)  Result"
    foreach row $rows {
      say $row
    }
    say [format "%-4s  %-31s  %s" Rail "Planned load" "Measured load"]
    foreach side $sides {
      say $side
    }
  }
  say [format "took %.1f minutes" [expr {([clock seconds] - $started) / 60.0}]]
  set figures {}
  dict for {load entries} $summary {
    lappend figures "$load [join $entries {, }]"
  }
  if {$failures eq ""} {
    puts "IR map at $peak_scale x peak: PASS, [join $figures {; }], limit $limit%"
    exit 0
  }
  foreach failure $failures {
    say "FAIL: $failure"
  }
  puts "IR map at $peak_scale x peak: FAIL, [join [concat $figures $failures] {; }]"
  exit 1
}

# Run the map or one of its steps
# A script error outside the steps would otherwise end the session without
# a verdict.
switch [setting IR_STEP map] {
  power { step_main run_power }
  solve { step_main run_solve }
  default {
    if {[catch {run_map} message]} {
      puts stderr "Error: $message"
      puts "IR map at $peak_scale x peak: FAIL, $message"
      exit 1
    }
  }
}
