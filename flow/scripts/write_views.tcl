# Timing view of the partition at one corner, in a session of its own, and its abstract LEF.
# With both corners loaded the fast view would get slow clock-to-output times.

set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
# The routed database, or the one that VIEW_DB names (CI writes views after global placement)
set database 6_final.odb
if {[info exists ::env(VIEW_DB)]} {
  set database $::env(VIEW_DB)
}
set tree [regexp {^[456]_} $database]
set routed [string match 6_* $database]
read_db $::env(RESULTS_DIR)/$database
set ::env(SLC_TIMING_VIEW) 1
if {$tree} {
  set ::clock_tree_built 1
}
read_sdc $::env(SLC_SDC_FILE)
if {$tree} {
  set_propagated_clock [all_clocks]
}
if {$routed} {
  # Sign-off's own extraction of the routed partition. An extraction in this session is not
  # read back by the timer: run 31's views were written with no parasitics at all, its tree
  # 116 to 193 ps where sign-off reads 201 to 336 ps (run 37)
  if {![info exists ::env(VIEW_SPEF)]} {
    utl::error FLW 960 "write_views: a routed database needs VIEW_SPEF"
  }
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(VIEW_SPEF)] 1]
  read_spef $::env(VIEW_SPEF)
  sta::set_path_divider /
} elseif {$tree} {
  # Clock wires on M5, as the tree is built, not at the platform's 51 ohm a um
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

file mkdir $::env(VIEWS)
set view $::env(VIEWS)/slc_part_$corner.lib
write_timing_model -library_name slc_part_$corner -cell_name slc_part $view

# Every input pin states the standard cells' slew limit, since each leads to standard cells
# inside and the model's setup and hold values are scalars that no input slew moves. Without
# it, neither the top's repair nor sign-off judged the edges arriving at the partitions: on
# run 84, with sign-off's parasitics, 1,006 partition input pins read over 288 ps, chain
# inputs up to 4.0 ns (u_part3/scan_in[2], one buffer 551 um away on M2).
set limit {}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  if {[string match asap7sc7p5t_* [file tail $lib]]} {
    set reader [expr {[string match *.gz $lib] ? "zcat" : "cat"}]
    if {[regexp {default_max_transition\s*:\s*([0-9.]+)} [exec sh -c "$reader $lib | head -200"] \
        -> value] && ($limit eq {} || $value < $limit)} {
      set limit $value
    }
  }
}
if {$limit eq {}} {
  utl::error FLW 961 "write_views: no slew limit in the standard cell libraries"
}
set file [open $view]
set text [read $file]
close $file
set count [regsub -all {(\n( *)direction : input;)} $text "\\1\n\\2max_transition : $limit;" text]
if {$count == 0} {
  utl::error FLW 962 "write_views: no input pin in $view"
}
set file [open $view w]
puts -nonewline $file $text
close $file
puts "write_views: $count input pins and buses state max_transition $limit"

# Before the tree is built the partition's clock is ideal, as the top's is, and the setup
# and hold values above count from an ideal clock. The model's clock tree path, measured
# along the unbuffered clock net, would add nanoseconds at the top, so it is zero then.
if {!$tree} {
  set file [open $view]
  set text [read $file]
  close $file
  # A timing group ends at the first line indented less than its body
  set pattern {\n      timing\(\) \{\n        timing_sense : [a-z_]+;\n        timing_type : (?:min|max)_clock_tree_path;(?:\n        [^\n]*)*\n      \}}
  foreach group [lreverse [regexp -all -inline -indices $pattern $text]] {
    lassign $group first last
    regsub -all {values\("[-0-9.]+"\)} [string range $text $first $last] {values("0.0")} zeroed
    set text [string replace $text $first $last $zeroed]
  }
  set file [open $view w]
  puts -nonewline $file $text
  close $file
}
write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/slc_part.lef

# Each occupied layer's obstruction is the bounding box of its shapes, which grows as the
# router fills the rows' edges (0.85 um at the far edge between the tree and the routed
# partition). Blocking the whole die on those layers gives the same abstract at every
# stage, so the top built on early views has the routed partition's abstract.
set die [[ord::get_db_block] getDieArea]
set box [format "RECT  %.3f %.3f %.3f %.3f ;" [ord::dbu_to_microns [$die xMin]] \
  [ord::dbu_to_microns [$die yMin]] [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# Before the tree, the implant layers of the tree's own cells are blocked too, since the tree
# step places them (SLVT). Run 77's top, built on the placed abstract, differed from the
# routed one by exactly the SLVTN and SLVTP obstructions.
set implants {}
if {!$tree} {
  foreach name [array names ::env TREE_*] {
    set master [[ord::get_db] findMaster $::env($name)]
    if {$master eq "NULL"} {
      continue
    }
    foreach shape [$master getObstructions] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "IMPLANT"} {
        lappend implants [$layer getName]
      }
    }
  }
  set implants [lsort -unique $implants]
}

set file [open $::env(VIEWS)/slc_part.lef]
set lines [split [read $file] \n]
close $file
set in_obstruction 0
set count 0
set out {}
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
  } elseif {$in_obstruction && [regexp {^(\s*)LAYER (\S+) ;} $line -> indent name]} {
    # The implants go ahead of the first metal, in the technology's order
    if {[[[ord::get_db_tech] findLayer $name] getType] eq "IMPLANT"} {
      set implants [lsearch -all -inline -exact -not $implants $name]
    } else {
      foreach layer $implants {
        lappend out "${indent}LAYER $layer ;" "$indent $box"
      }
      set implants {}
    }
  } elseif {$in_obstruction && [regexp {^(\s*)RECT\s} $line -> indent]} {
    set line "$indent$box"
    incr count
  }
  lappend out $line
}
if {$count == 0} {
  utl::error FLW 930 "write_views: no obstruction in the abstract"
}
set file [open $::env(VIEWS)/slc_part.lef w]
puts -nonewline $file [join $out \n]
close $file
