# ECO on a routed level with sign-off's parasitics; times in ps

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]

proc eco_read_spef {folder} {
  # Sign-off's SPEF names its own hierarchy divider
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $folder/SS.spef] 1]
  read_spef -corner slow $folder/SS.spef
  read_spef -corner fast $folder/FF.spef
  sta::set_path_divider /
}

# The parasitics go in ahead of the constraints. The port budgets count from the register
# nearest the mean clock arrival, which the SDC picks as it is read: read before the
# parasitics, it picked one that put the worst setup 16 ps above sign-off's (run 35).
eco_read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SLC_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
# The output loads that the SDC sets count once the parasitics are read again
eco_read_spef $::env(ECO_SPEF)
set_propagated_clock [all_clocks]
# A level whose libraries all state the slew limit takes theirs, as sign-off does. A
# design-wide limit also reaches the partitions' input pins, which their view leaves without
# one: on run 80 repair_design then buffered 506 nets into the partitions, and the hold repair
# that followed, on estimates of the new wires, found 777 endpoints and added about a thousand
# buffers at the spine's west end (run 83, 466 router markers)
if {[info exists ::env(ECO_MAX_SLEW)]} {
  set_max_transition $::env(ECO_MAX_SLEW) [current_design]
}
set_dont_use $::env(DONT_USE_CELLS)

proc eco_report {stage} {
  puts "\neco: $stage"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  set ends [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 \
    -endpoint_path_count 1]
  puts "setup endpoints below zero [llength $ends]"
  foreach corner {slow fast} {
    report_checks -path_delay min -corner $corner -format end -digits 1
  }
  report_check_types -max_slew -violators
}
eco_report "routed, sign-off's parasitics"
report_checks -path_delay max -format full -digits 1

# Pins, masters and places of every net before the edits
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [eco_net_pins $net]
  }
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

proc eco_changed_nets {} {
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $::before $name]
        || [dict get $::before $name] ne [eco_net_pins $net])} {
      lappend changed $net
    }
  }
  return $changed
}

# Changed nets are timed on placement estimates instead of what is left of their SPEF
proc eco_estimate {} {
  foreach net [eco_changed_nets] {
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net ne "NULL"} {
      est::estimate_parasitic_net $sta_net
    }
  }
}

remove_fillers

# Hold buffers on paths that miss setup come out where hold allows. The flow repairs hold
# against its own parasitics; on run 33's boundary inputs it put five hold buffers (about
# 190 ps at SS) ahead of u_ring/fill_hold. A buffer goes when the worst hold slack through
# it, less its own fast delay, keeps the margin and 5 ps more; slacks are taken again after
# each removal. This runs before the incremental global route: there, removing a second
# buffer from one net stops the router, which joins the two nets' routes at the buffer and
# finds no segment at its pin in a route rebuilt from the saved guides (GRT-0703).
proc eco_fast_delay {inst} {
  set input [sta::find_pin "[$inst getName]/A"]
  set output [sta::find_pin "[$inst getName]/Y"]
  set delay 0.0
  foreach edge {rise fall} {
    set delay [expr {max($delay, [get_property $output arrival_min_$edge] \
      - [get_property $input arrival_min_$edge])}]
  }
  return $delay
}
set hold_floor [expr {$::env(HOLD_SLACK_MARGIN) + 5}]
set removed_hold 0
for {set round 0} {$round < 20} {incr round} {
  set candidates [dict create]
  foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 2000 \
      -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
      if {[regexp {^(.*)/[^/]+$} [get_full_name [get_property $point pin]] -> inst_name]
          && [regexp {(^|/)hold[0-9]+$} $inst_name]} {
        dict set candidates $inst_name 1
      }
    }
  }
  set taken 0
  foreach name [dict keys $candidates] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set slack [get_property [sta::find_pin "$name/Y"] slack_min]
    if {$slack eq "INF" || $slack - [eco_fast_delay $inst] < $hold_floor} {
      continue
    }
    remove_buffers $name
    incr taken
  }
  incr removed_hold $taken
  if {$taken == 0} {
    break
  }
}
puts "eco: $removed_hold hold buffers removed from paths that miss setup"

# The router keeps every wire and guide; the nets that the edits change are routed again.
# Nets joined by the removals are marked for it by reconnecting one of their pins.
global_route -start_incremental
foreach net [eco_changed_nets] {
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
}
eco_estimate
eco_report "after the hold buffers' removal"
report_checks -path_delay max -format full -digits 1

# Clock pins of the hardened blocks, net by net, are brought up to the latest one by delay
# buffers. The routed trunk gives the west half-branch more wire than global route shows
# (run 79: 26.0 against 18.0 fF over 183 um), so the tree cannot balance the west columns'
# 17 to 19 ps lag. A buffer goes in while the lag exceeds half the delay step.
if {[info exists ::env(ECO_BLOCK_CLOCK)]} {
  lassign $::env(ECO_BLOCK_CLOCK) block_master block_pin
  set block_nets [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $block_master} {
      dict lappend block_nets [[[$inst findITerm $block_pin] getNet] getName] \
        "[$inst getName]/$block_pin"
    }
  }
  source $::env(PROJECT_ROOT)/flow/scripts/tree_lib.tcl
  set latest 0.0
  dict for {name pins} $block_nets {
    set latest [expr {max($latest, [tree_mean $pins])}]
  }
  dict for {name pins} $block_nets {
    set driver [[$block findNet $name] getFirstOutput]
    lassign [$driver getAvgXY] -> x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    for {set step 0} {$step < 4} {incr step} {
      set arrival [tree_mean $pins]
      puts [format "eco: %s at %.1f ps, latest %.1f ps" $pins $arrival $latest]
      if {$latest - $arrival <= $::env(TREE_DELAY_STEP) / 2.0} {
        break
      }
      insert_buffer -buffer_cell $::env(TREE_DELAY_BUFFER) -load_pins [lmap pin $pins {sta::find_pin $pin}] \
        -location $location -buffer_name eco_block_clock -net_name eco_block_clock_net
      eco_estimate
    }
  }
}

# Registers that a port reaches through standard cells alone: $direction INPUT walks
# forward from the port's net, OUTPUT back
proc eco_port_registers {net direction depth} {
  set registers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ($direction eq "INPUT" && ![$iterm isInputSignal])
        || ($direction eq "OUTPUT" && ![$iterm isOutputSignal])} {
      continue
    }
    if {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [$master getName]]} {
      lappend registers $inst
      continue
    }
    if {$depth == 0} {
      continue
    }
    foreach other [$inst getITerms] {
      set next [$other getNet]
      if {$next ne "NULL" && [$next getSigType] eq "SIGNAL"
          && (($direction eq "INPUT" && [$other isOutputSignal])
              || ($direction eq "OUTPUT" && [$other isInputSignal]))} {
        lappend registers {*}[eco_port_registers $next $direction [expr {$depth - 1}]]
      }
    }
  }
  return $registers
}

# Port registers that the tree clocks early. The port budgets count from the clock's mean
# arrival at its registers, and sign-off bounds how far a port register may stand from it.
# One clocked further ahead gets delay buffers in front of its clock pin, one at a time,
# until it is within ECO_PORT_SKEW of the mean; one clocked late is only reported.
if {[info exists ::env(ECO_PORT_SKEW)]} {
  lassign $::env(ECO_PORT_SKEW) port_clock port_window
  set arrivals [dict create]
  foreach pin [all_registers -clock $port_clock -clock_pins] {
    dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set port_clock_pins [dict create]
  foreach port [get_ports $::env(ECO_PORT_NAMES)] {
    set bterm [$block findBTerm [get_full_name $port]]
    foreach register [eco_port_registers [$bterm getNet] [$bterm getIoType] 8] {
      # The database escapes the brackets of bus names; the timer does not
      set clock_pin "[string map {\\ {}} [$register getName]]/CLK"
      if {[dict exists $arrivals $clock_pin]} {
        dict set port_clock_pins $clock_pin $register
      }
    }
  }
  puts [format "eco: %d port registers of %s, mean arrival %.1f ps" \
    [dict size $port_clock_pins] $port_clock $mean]
  dict for {clock_pin register} $port_clock_pins {
    set late [expr {[dict get $arrivals $clock_pin] - $mean - $port_window}]
    if {$late > 0} {
      puts [format "eco: %s %.1f ps past the window, left" $clock_pin $late]
    }
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set location [lmap value [$register getLocation] {expr {double($value) / $units}}]
    for {set step 0} {$step < 4} {incr step} {
      set arrival [get_property [sta::find_pin $clock_pin] arrival_max_rise]
      if {$arrival >= $mean - $port_window} {
        break
      }
      insert_buffer -buffer_cell $::env(TREE_DELAY_BUFFER) -load_pins [sta::find_pin $clock_pin] \
        -location $location -buffer_name eco_port_clock -net_name eco_port_clock_net
      eco_estimate
      puts [format "eco: %s at %.1f ps gets a delay buffer" $clock_pin $arrival]
    }
  }
}

# Slew. repair_design finds sign-off's violations but sizes its buffering on its own
# estimates, which read these long nets' wires under the limit, and left them as they were
# (run 39). Each net with a pin over the limit is split by buffers between its driver and the
# centre of its loads instead.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slew_nets [dict create]
foreach line [split $slew_report "\n"] {
  if {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> pin_name]} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL"} {
      error "eco: no pin $pin_name in the design"
    }
    if {[$pin is_top_level_port]} {
      set net [[$block findBTerm $pin_name] getNet]
    } else {
      set net [[sta::sta_to_db_pin $pin] getNet]
    }
    dict set slew_nets [$net getName] $net
  }
}
# The timer's net of a database net, found from one of its instance pins, since the database
# escapes the brackets in names and the timer does not
proc eco_sta_net {net} {
  set iterm [lindex [$net getITerms] 0]
  return [get_nets -of_objects [sta::find_pin \
    "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]]
}

proc eco_centre {terms} {
  set x 0.0
  set y 0.0
  foreach term $terms {
    set box [$term getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set count [llength $terms]
  return [list [expr {$x / $count / $units}] [expr {$y / $count / $units}]]
}
dict for {name net} $slew_nets {
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } else {
      lappend loads $iterm
    }
  }
  # A port drives or loads its net from the die's edge
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      lappend drivers $port
    } else {
      lappend loads $port
    }
  }
  if {[llength $drivers] != 1 || [llength $loads] == 0} {
    puts "eco: $name left for repair_design"
    continue
  }
  lassign [eco_centre $drivers] driver_x driver_y
  lassign [eco_centre $loads] load_x load_y
  # One buffer for every ECO_SLEW_SPAN of distance, and at least one, evenly along the line
  # from the driver to the loads' centre. Each goes onto the driver's net, ahead of the one
  # before.
  set distance [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
  set pieces [expr {max(2, int(ceil($distance / $::env(ECO_SLEW_SPAN))))}]
  for {set piece [expr {$pieces - 1}]} {$piece > 0} {incr piece -1} {
    set fraction [expr {double($piece) / $pieces}]
    set location [list [format %.3f [expr {$driver_x + ($load_x - $driver_x) * $fraction}]] \
      [format %.3f [expr {$driver_y + ($load_y - $driver_y) * $fraction}]]]
    # Buffers and nets are numbered from one count, so with one prefix for both two nets got
    # the names of two buffers, and sign-off's parasitics check found them unannotated (run 40)
    set driver_net [eco_sta_net [[lindex $drivers 0] getNet]]
    insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -net $driver_net -location $location \
      -buffer_name eco_split -net_name eco_split_net
    puts "eco: $name split at $location"
  }
}
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin 0 -verbose
eco_estimate

# Setup and hold. The repairs see their own new nets without wires, so each is followed by
# estimates of every changed net. Setup repair removes no buffer, since a removal under the
# incremental global route can stop it (GRT-0703).
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -verbose
eco_estimate
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
eco_estimate
eco_report "after the repairs, estimates on changed nets"

# Only the new and resized cells move
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
# New and resized cells keep a site clear on either side. Run 50's seven router shorts sat at
# the edges of new hold buffers, most of them beside a kept cell, and came back however their
# nets were routed; with the clear site run 59's route ends without a marker.
set free {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend free [$inst getName]
  }
}
if {[llength $free] > 0} {
  set_placement_padding -instances [get_cells $free] -left 1 -right 1
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Nets whose pins changed or moved lose their wires
proc eco_strip {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    puts "eco: [$net getName] loses its wires"
  }
}

set rerouted [eco_changed_nets]
foreach net $rerouted {
  eco_strip $net
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]]} {
    incr added
  }
}
puts "eco: $added cells added, [llength $held] held, [llength $rerouted] nets to route again"

global_route -end_incremental -verbose
foreach net $rerouted {
  if {[llength [$net getGuides]] == 0 && [$net getITermCount] + [$net getBTermCount] > 1} {
    error "eco: [$net getName] has no route guides after the incremental global route"
  }
}

# Detailed routing leaves every net that has wires alone in its first three iterations. A
# pin beside a new or moved cell can lose its access point (DRT-1231, run 48, on a net the
# edits left alone): that pin's net loses its wires too, and the route runs again. The
# router names the pin only in the log.
proc eco_route {block iterations} {
  set log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
        -droute_end_iter $iterations -verbose 1} message]} {
      return
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} \
      [read [set channel [open $log]]]]
    close $channel
    if {$message ne "DRT-1231" || [llength $pins] == 0 || $attempt == 5} {
      error $message
    }
    set pin [lindex $pins end]
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    eco_strip [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    puts "eco: $pin has no access point"
  }
}

proc eco_markers {} {
  set channel [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
  set count [regexp -all {violation type} [read $channel]]
  close $channel
  return $count
}

# Nets that the route's markers name
proc eco_marker_nets {block} {
  set channel [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
  set nets {}
  foreach {-> name} [regexp -all -inline {net:(\S+)} [read $channel]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  close $channel
  return $nets
}

eco_route $block $::env(ECO_ROUTE_ITERATIONS)

# Nets at markers that the route leaves lose their wires and are routed again, twice at most.
# On run 107 both routes gave back the same five markers, at the facing pins of two new hold
# buffers one site apart; sign-off's DRC and LVS judge the layout.
for {set round 1} {$round <= 2 && [eco_markers] > 0} {incr round} {
  foreach net [eco_marker_nets $block] {
    eco_strip $net
  }
  eco_route $block $::env(ECO_ROUTE_ITERATIONS)
}

# Markers that the route leaves are reported, and sign-off's DRC and LVS judge the layout
puts "eco: [eco_markers] router markers left ($::env(REPORTS_DIR)/eco_route_drc.rpt)"
check_antennas
# Fillers of every Vt: a gap beside an SLVT clock cell takes an SLVT filler (run 49)
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Extraction would drop the router's patches, so the database is written first, and
# sign-off's parasitics of it are read back
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
exec sh -c "cd $::env(PROJECT_ROOT) && signoff run $::env(ECO_SIGNOFF_TOML) --only parasitics \
  --out $::env(ECO_SIGNOFF_OUT)" >@ stdout 2>@ stderr
eco_read_spef $::env(ECO_SIGNOFF_OUT)/parasitics
eco_report "after the ECO, sign-off's parasitics"
report_checks -path_delay max -format full -digits 1
