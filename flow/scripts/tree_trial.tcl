# Tree trial on a placed level: the tree step's tree alone (cts_pre.tcl, so the level's own
# tree where PART_TREE or TOP_TREE is set, else the builder with the settings of run 17's last
# builder tree), legalized, then register clock arrivals at the slow corner with estimated M5
# clock wires, before any repair. About a minute on one thread for the partition. TRIAL_DB
# names a database whose tree is measured as it stands instead.

set top [expr {[info exists ::env(TOP_TREE)] && $::env(TOP_TREE)}]
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
if {[info exists ::env(TRIAL_DB)]} {
  read_db $::env(TRIAL_DB)
} else {
  read_db $::env(RESULTS_DIR)/3_place.odb
}

# A placement made before SLVT was offered lacks the SLVT library that the top's trunk takes
if {$top} {
  foreach lef $::env(ADDITIONAL_LEFS) {
    if {[[ord::get_db] findLib [file rootname [file tail $lef]]] eq "NULL"} {
      read_lef $lef
    }
  }
}

# A placement made with the clock port on the west edge: the port moves to the middle of the
# north edge, over the upper row's centre channel, as pins.tcl now places it
if {$top && ![info exists ::env(TRIAL_DB)]} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set port [$block findBTerm $::env(TREE_CLOCK_PORT)]
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  if {[$box yMax] < [$die yMax]} {
    place_pin -pin_name $::env(TREE_CLOCK_PORT) -layer $::env(IO_PLACER_V) -force_to_die_boundary \
      -location [list [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]] \
        [ord::dbu_to_microns [$die yMax]]]
  }
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  puts [format "trial: clock port %s at x %.3f um, y %.3f um on %s" $::env(TREE_CLOCK_PORT) \
    [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [$box yMax]] [[$box getTechLayer] getName]]
}

read_sdc $::env(SLC_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(TRIAL_DB)]} {
  set_wire_rc -clock -layer M5
} else {
  source $::env(PROJECT_ROOT)/flow/scripts/cts_pre.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -sink_clustering_size 30 \
    -sink_clustering_max_diameter 50 -buf_list BUFx12_ASAP7_75t_L
  detailed_placement
}
set ::clock_tree_built 1
read_sdc $::env(SLC_SDC_FILE)
set_propagated_clock [all_clocks]
# The top's trunk nets on their own layers (top_tree.tcl)
if {[info exists ::top_tree_trunk_nets]} {
  top_tree_estimate
} else {
  estimate_parasitics -placement
}

# Clock cells above a clock pin, root first: {cell master input_arrival output_arrival fanout}
proc trial_path {pin} {
  set net [get_nets -of_objects $pin]
  set cells {}
  for {set step 0} {$step < 40} {incr step} {
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] == 0} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set inputs [get_pins -of_objects $cell -filter "direction==input"]
    set clock_input [lindex $inputs 0]
    foreach input $inputs {
      if {[regexp {/(CLK|A)$} [get_full_name $input]]} {
        set clock_input $input
      }
    }
    set cells [linsert $cells 0 [list [get_full_name $cell] [get_property $cell ref_name] \
      [get_property $clock_input arrival_max_rise] [get_property $driver arrival_max_rise] \
      [llength [get_pins -of_objects $net -filter "direction==input"]]]]
    set net [get_nets -of_objects $clock_input]
  }
  return $cells
}

proc trial_figures {values} {
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [format "%d registers, min %.1f mean %.1f max %.1f spread %.1f ps" [llength $values] \
    [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end] \
    [expr {[lindex $values end] - [lindex $values 0]}]]
}

# Gated: a clock gate other than the root gate on the register's clock path
set all {}
set gated {}
set free {}
set worst_slew 0.0
set latest ""
set latest_arrival 0.0
foreach pin [get_pins -of_objects [all_registers -clock clk] -filter "is_clock==1"] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "slc_part"} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  lappend all $arrival
  set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
  if {$arrival > $latest_arrival} {
    set latest_arrival $arrival
    set latest $pin
  }
  set gates 0
  foreach cell [trial_path $pin] {
    if {[string match ICG* [lindex $cell 1]]} {
      incr gates
    }
  }
  if {$gates > 1} {
    lappend gated $arrival
  } else {
    lappend free $arrival
  }
}
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  set output [$inst findITerm Y]
  if {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL" \
    && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
    incr buffers
  }
}
set pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name==slc_part" *] -filter "name==clk"]
if {[llength $pins]} {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  puts "trial: partition clock pins [trial_figures $arrivals]"
}
puts "trial: all   [trial_figures $all]"
puts "trial: free  [trial_figures $free]"
puts "trial: gated [trial_figures $gated]"
puts [format "trial: worst clock pin slew %.1f ps; %d clock buffers" $worst_slew $buffers]
puts "trial: clock path of the latest register, [get_full_name $latest]:"
foreach cell [trial_path $latest] {
  puts [format "trial:   %-40s %-20s in %6.1f out %6.1f fanout %4d" {*}$cell]
}
set slews {}
foreach pin [get_pins -of_objects [all_registers -clock clk] -filter "is_clock==1"] {
  lappend slews [list [get_property $pin slew_max] $pin]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $slews] 0 4] {
  lassign $entry slew pin
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  puts [format "trial: clock pin slew %.1f ps at %s, driven by %s (%d loads)" $slew \
    [get_full_name $pin] [get_full_name $driver] \
    [llength [get_pins -of_objects $net -filter "direction==input"]]]
}
# Top: each partition's clock pin, the partitions' registers as pin plus the latency in the
# slow view, the flat spread with the top's registers, the path to the latest pin stage by
# stage, and the SLVT share
if {$top && [llength $pins]} {
  set view ""
  foreach lib $::env(SLOW_LIB_FILES) {
    if {[string match *slc_part_slow.lib $lib]} {
      set file [open $lib]
      set view [read $file]
      close $file
    }
  }
  set latency {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $kind]
    if {![regexp $pattern $view -> value]} {
      utl::error FLW 956 "trial: no $kind clock tree latency in the partition's slow view"
    }
    lappend latency $value
  }
  lassign $latency earliest latest_latency
  set pin_arrivals {}
  foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $pins] {
    set arrival [get_property $pin arrival_max_rise]
    lappend pin_arrivals $arrival
    puts [format "trial: %-12s %6.1f ps, slew %5.1f ps; registers %6.1f to %6.1f ps" [get_full_name $pin] \
      $arrival [get_property $pin slew_max] [expr {$arrival + $earliest}] [expr {$arrival + $latest_latency}]]
  }
  set pin_arrivals [lsort -real $pin_arrivals]
  set all [lsort -real $all]
  set low [expr {min([lindex $all 0], [lindex $pin_arrivals 0] + $earliest)}]
  set high [expr {max([lindex $all end], [lindex $pin_arrivals end] + $latest_latency)}]
  puts [format "trial: partition latency %.1f to %.1f ps (slow view, rise); flat %.1f to %.1f ps, spread %.1f ps" \
    $earliest $latest_latency $low $high [expr {$high - $low}]]

  set latest_pin [lindex [lsort -real -decreasing -command {apply {{a b} {
    expr {[get_property $a arrival_max_rise] < [get_property $b arrival_max_rise] ? -1 : 1}}}} $pins] 0]
  puts "trial: clock path to [get_full_name $latest_pin], each wire into the cell on its line:"
  set arrival 0.0
  set previous ""
  set trunk [expr {[info exists ::top_tree_trunk_nets] ? $::top_tree_trunk_nets : {}}]
  foreach cell [concat [trial_path $latest_pin] [list [list [get_full_name $latest_pin] slc_part \
    [get_property $latest_pin arrival_max_rise] {} 0]]] {
    lassign $cell name master input output fanout
    set inst [[ord::get_db_block] findInst [lindex [split $name /] 0]]
    if {$master eq "slc_part"} {
      set load [$inst findITerm clk]
    } else {
      set load [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
    }
    set net [$load getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set from [lindex [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBoxes] 0]
      set from_x [expr {([$from xMin] + [$from xMax]) / 2}]
      set from_y [expr {([$from yMin] + [$from yMax]) / 2}]
    } else {
      lassign [$driver getAvgXY] -> from_x from_y
    }
    lassign [$load getAvgXY] -> to_x to_y
    set distance [ord::dbu_to_microns [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]]
    set basis [expr {[$net getName] in $trunk ? "trunk rule" : "flow"}]
    set wire [expr {$input - $arrival}]
    if {$output eq ""} {
      puts [format "trial:   %-28s %-22s wire %5.1f ps, %6.1f um (%s)        at %6.1f" $name $master \
        $wire $distance $basis $input]
    } else {
      puts [format "trial:   %-28s %-22s wire %5.1f ps, %6.1f um (%s), cell %5.1f ps, out %6.1f, fanout %d" \
        $name $master $wire $distance $basis [expr {$output - $input}] $output $fanout]
      set arrival $output
    }
  }

  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isCore]} {
      incr cells
      if {[string match *_SL [[$inst getMaster] getName]]} {
        incr slvt
      }
    }
  }
  puts [format "trial: %d SLVT cells of %d at the top (%.3f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -digits 1
