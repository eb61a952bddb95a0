# Block views: abstract, timing model and constraints

set view $::env(EMT_VIEW)
set corner ss
if {[info exists ::env(EMT_VIEW_CORNER)]} {
  set corner $::env(EMT_VIEW_CORNER)
}
puts "views: $::env(DESIGN_NAME) $view at $corner from $::env(EMT_VIEW_ODB)"

# Load one corner only
# With several corners loaded, the fast model takes the slow clock-to-output.
switch $corner {
  ss { set libs $::env(WC_NLDM_LIB_FILES) }
  tt { set libs $::env(TC_NLDM_LIB_FILES) }
  ff { set libs $::env(BC_NLDM_LIB_FILES) }
  default { error "unknown corner $corner" }
}
if {[info exists ::env(BANK_LIB)]} {
  lappend libs $::env(BANK_LIB) [file dirname $::env(TILE_LEF)]/emt_tile_$corner.lib
}
foreach lib $libs {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_db $::env(EMT_VIEW_ODB)

# Write the abstract
# Every layer the block uses is blocked over its whole area, pins aside.
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(EMT_VIEW_OUT)
  puts "views: wrote $::env(EMT_VIEW_OUT)"
  exit
}

# Stop on a cell without timing
set missing 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      incr signals
    }
  }
  if {$signals == 0} continue
  if {[sta::find_liberty_cell [$master getName]] eq "NULL"} {
    incr missing
    if {$missing <= 5} {
      puts "views: no $corner timing for [$inst getName] ([$master getName])"
    }
  }
}
if {$missing > 0} {
  error "$missing instances have no Liberty cell at $corner"
}

read_spef $::env(EMT_VIEW_SPEF)

# Select the mode
# The flow's own mode leaves scan_en free, which gives the timing model the
# arcs of both the functional and the shift paths.
set mode $::env(EMT_VIEW_MODE)
if {$mode eq "flow"} {
  set ::env(EMT_TOP_FLOW) 1
  unset -nocomplain ::env(EMT_TILE_MODE)
} else {
  unset -nocomplain ::env(EMT_TOP_FLOW)
  set ::env(EMT_TILE_MODE) $mode
}

# Drop the drivers of the clock ports for the timing model
# write_timing_model counts a clock port's driving cell into every arc.
# The SDC only names the ports, so the clocks are known by then.
if {$view eq "lib"} {
  set ::env(EMT_TILE_ABSTRACT) 1
  rename ::set_driving_cell {}
  proc ::set_driving_cell {args} {
    set clock_ports {}
    foreach clock [sta::all_clocks] {
      foreach source [$clock sources] {
        lappend clock_ports [get_full_name $source]
      }
    }
    set ports {}
    foreach port [lindex $args end] {
      if {[get_full_name $port] ni $clock_ports} {
        lappend ports $port
      }
    }
    if {[llength $ports] > 0} {
      ::sta::set_driving_cell {*}[lrange $args 0 end-1] $ports
    }
  }
}

# Read the constraints on the built clock trees
set ::clock_tree_built 1
read_sdc $::env(EMT_VIEW_SDC)

if {$view eq "lib"} {
  write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
    $::env(EMT_VIEW_OUT)
} else {
  write_sdc -no_timestamp $::env(EMT_VIEW_OUT)
}
puts "views: wrote $::env(EMT_VIEW_OUT)"
