# Read back a level's abstract and its slow and fast timing views, linked into a wrapper

set cell $::env(HANDOFF_CELL)
set work $::env(HANDOFF_WORK)
file mkdir $work

proc fail {message} {
  puts "FAIL handoff_read_views: $message"
  exit 1
}

# Abstract
read_lef $::env(HANDOFF_TECH_LEF)
read_lef $::env(HANDOFF_LEF)
set master [[ord::get_db] findMaster $cell]
if {$master eq "NULL"} {
  fail "no macro $cell in $::env(HANDOFF_LEF)"
}
set tech [ord::get_db_tech]
set highest [[$tech findLayer $::env(HANDOFF_SIGNAL_LAYER)] getRoutingLevel]
set supply_layer $::env(HANDOFF_SUPPLY_LAYER)

set signals {}
set signal_layers {}
set supplies {}
set supply_names {}
foreach term [$master getMTerms] {
  set layers {}
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      dict incr layers [[$box getTechLayer] getName]
    }
  }
  if {![dict size $layers]} {
    fail "pin [$term getName] has no shape"
  }
  if {[$term getSigType] in {POWER GROUND}} {
    if {[dict keys $layers] ne [list $supply_layer]} {
      fail "supply pin [$term getName] on [dict keys $layers], expected $supply_layer"
    }
    lappend supplies "[$term getName] [dict get $layers $supply_layer]"
    lappend supply_names [$term getName]
    continue
  }
  foreach layer [dict keys $layers] {
    if {[[$tech findLayer $layer] getRoutingLevel] > $highest} {
      fail "signal pin [$term getName] on $layer, above $::env(HANDOFF_SIGNAL_LAYER)"
    }
    dict incr signal_layers $layer
  }
  dict set signals [$term getName] [$term getIoType]
}
if {[llength $supplies] != 2} {
  fail "supply pins: $supplies"
}
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
puts "handoff_read_views: $cell abstract $width x $height um, [dict size $signals] signal pins on\
  [lsort [dict keys $signal_layers]], supply pins on $supply_layer: [join $supplies {, }] shapes"

# The whole outline blocked on every routing layer up to the supply pins' layer
set covered {}
foreach box [$master getObstructions] {
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
    dict set covered [[$box getTechLayer] getName] 1
  }
}
set top_level [[$tech findLayer $supply_layer] getRoutingLevel]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level
      && ![dict exists $covered [$layer getName]]} {
    fail "the obstruction on [$layer getName] does not cover the outline"
  }
}

# Timing views, one a corner
define_corners slow fast
read_liberty -corner slow $::env(HANDOFF_SLOW_LIB)
read_liberty -corner fast $::env(HANDOFF_FAST_LIB)
foreach corner {slow fast} {
  set lib_cell [get_lib_cells -quiet ${cell}_$corner/$cell]
  if {$lib_cell eq ""} {
    fail "no cell ${cell}_$corner/$cell in $::env(HANDOFF_[string toupper $corner]_LIB)"
  }
  set ports {}
  set iterator [$lib_cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    # write_timing_model gives the supply pins as plain inputs without arcs
    if {[$port is_pwr_gnd] || [get_name $port] in $supply_names} {
      continue
    }
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend ports [get_name [$members next]]
      }
      $members finish
    } else {
      lappend ports [get_name $port]
    }
  }
  $iterator finish
  set only_lib [lmap port $ports { if {[dict exists $signals $port]} continue; set port }]
  set only_lef [lmap port [dict keys $signals] { if {$port in $ports} continue; set port }]
  if {[llength $only_lib] || [llength $only_lef]} {
    fail "${cell}_$corner ports differ from the abstract's signal pins: only in Liberty\
      [lrange $only_lib 0 9], only in LEF [lrange $only_lef 0 9]"
  }
  set arcs($corner) [llength [$lib_cell timing_arc_sets]]
  if {$arcs($corner) == 0} {
    fail "${cell}_$corner has no timing arcs"
  }
}

# Wrapper with every pin on a port of its own
set buses {}
foreach {name direction} $signals {
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base index]} {
    set bits [expr {[dict exists $buses $base] ? max([lindex [dict get $buses $base] 1], $index + 1) : $index + 1}]
    dict set buses $base [list $direction $bits]
  } else {
    dict set buses $name [list $direction 0]
  }
}
set declarations {}
set connections {}
dict for {name shape} $buses {
  lassign $shape direction bits
  set range [expr {$bits ? "\[[expr {$bits - 1}]:0\] " : ""}]
  lappend declarations "  [string tolower $direction] $range$name;"
  lappend connections ".$name\($name\)"
}
set wrapper $work/${cell}_wrapper.v
set file [open $wrapper w]
puts $file "module ${cell}_wrapper ([join [dict keys $buses] {, }]);"
puts $file [join $declarations \n]
puts $file "  $cell u_view ([join $connections {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design ${cell}_wrapper

# Ports timed against the core clock, and the register port's clock where there is one
create_clock -name clk -period $::env(HANDOFF_PERIOD) [get_ports clk]
if {[get_ports -quiet reg_clk] ne ""} {
  create_clock -name reg_clk -period 5000 [get_ports reg_clk]
}
set inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {clk reg_clk}} {
    lappend inputs $port
  }
}
set_input_delay 0 -clock clk $inputs
set_output_delay 0 -clock clk [all_outputs]
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -format end -group_path_count 3
  report_checks -corner $corner -path_delay min -format end -group_path_count 3
  set setup [worst_slack -max -corner $corner]
  set hold [worst_slack -min -corner $corner]
  if {abs($setup) > 1e6 || abs($hold) > 1e6} {
    fail "${cell}_$corner times no path through u_view"
  }
  puts [format "handoff_read_views: %s_%s %d timing arc sets, ports as in %s; through u_view with ideal\
    ports, setup slack %.1f ps, hold %.1f ps" $cell $corner $arcs($corner) [file tail $::env(HANDOFF_LEF)] $setup $hold]
}
puts "handoff_read_views: $cell passes"
