# Top floorplan hook: the reset line's own first register, then the scan swap

# Give the reset line a copy of the engine's core reset register
# Synthesis merges the register that resets the engine, the BIST controller
# and the slave's busy (core_reset_n_q) with the reset line's first register,
# since both sample rst_n on the same edge. The scan hook places the reset
# line's registers beside their tiles, so that merged register stood beside
# tile 1, 150 um from the west column. The slave's write decode reads
# engine_ready, and in top run 012 its 77 key and action writes missed setup
# by 29.7 ps at SS over that distance, while hold repair put a 126 ps delay
# cell on the register's scan hop into the engine. Here the reset line's
# loads, tile 1's rst_n and the line's next register, move to a copy of the
# register and of the inverters and buffers between it and tile 1's pin. The
# scan hook places the copy beside tile 1, and the first register stays with
# its loads in the west column.
# The two registers then carry the RTL's names: the one that stays with the
# engine becomes core_reset_n_q, and the copy takes the line register's name.
# Named after the synthesised netlist, as a clone, sign-off's comparison with
# the RTL matched the copy to neither register, and in top run 013 it failed
# on 228 registers that read the engine's reset and on tile 1's rst_n.
set block [ord::get_db_block]

# Follow a pin's net back to the register that drives it
# Returns the register and the cells between it and the pin, nearest first.
proc driving_path {net} {
  set cells {}
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    if {[[$driver getMaster] isSequential]} {
      return [list $driver $cells]
    }
    set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] != 1} {
      return {}
    }
    lappend cells $driver
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}

# Connect a copy of an instance's pins, with its output on a new net
proc copy_cell {block inst name output_pin input_nets} {
  set copy [odb::dbInst_create $block [$inst getMaster] $name]
  set output [odb::dbNet_create $block ${name}_n]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin eq $output_pin} {
      [$copy findITerm $pin] connect $output
    } elseif {[dict exists $input_nets $pin]} {
      [$copy findITerm $pin] connect [dict get $input_nets $pin]
    } elseif {[$iterm getNet] ne "NULL" && [$iterm isInputSignal]} {
      [$copy findITerm $pin] connect [$iterm getNet]
    }
  }
  return $output
}

set tile_pin [[$block findInst u_tile_1] findITerm rst_n]
set line_net [$tile_pin getNet]
set found [driving_path $line_net]
set next_found [driving_path [[[$block findInst u_tile_2] findITerm rst_n] getNet]]
if {[llength $found] == 0 || [llength $next_found] == 0} {
  utl::error FLW 941 "Reset split: no register found behind the rst_n pins of tiles 1 and 2"
}
lassign $found register cells
set next_d [[lindex $next_found 0] findITerm D]
if {[$next_d getNet] ne $line_net} {
  utl::error FLW 942 "Reset split: the line's next register [[lindex $next_found 0] getName] is not fed from tile 1's rst_n net"
}

# Count the loads on the way that are not the reset line's
set others 0
set nets [list [[$register findITerm QN] getNet]]
foreach cell [lreverse $cells] {
  lappend nets [[lindex [lmap iterm [$cell getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
}
foreach net $nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || $iterm eq $tile_pin || $iterm eq $next_d} continue
    if {[lsearch -exact $cells [$iterm getInst]] >= 0} continue
    incr others
  }
}
if {$others == 0} {
  puts "Reset split: [$register getName] drives the reset line alone"
} else {
  # Copy the register, then each cell on the way to tile 1's pin
  set name reset_line_tile_1
  set net [copy_cell $block $register ${name}_q QN {}]
  set index 0
  foreach cell [lreverse $cells] {
    set input [[lindex [lmap iterm [$cell getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getMTerm]
    set output [[lindex [lmap iterm [$cell getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getMTerm]
    set net [copy_cell $block $cell ${name}_buffer_$index [$output getName] [dict create [$input getName] $net]]
    incr index
  }
  foreach iterm [list $tile_pin $next_d] {
    $iterm disconnect
    $iterm connect $net
  }

  # Name both registers after the RTL
  set line_name [$register getName]
  set engine_name {core_reset_n_q$_DFF_P_}
  if {[$block findInst $engine_name] ne "NULL"} {
    utl::error FLW 943 "Reset split: a register named $engine_name exists already"
  }
  if {![$register rename $engine_name] || ![[$block findInst ${name}_q] rename $line_name]} {
    utl::error FLW 944 "Reset split: could not rename $line_name and ${name}_q"
  }
  puts "Reset split: $engine_name keeps $others loads, the reset line moves to $line_name (a copy) and $index cells after it"
}

source [file join $::env(FLOW_TOP) .. scripts scan_swap.tcl]
