set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_OUT)

foreach library $::env(VIEWS_LIBERTY) {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)

# EXTRACTION
# The technology LEF gives the cuts no resistance, so the kit's figure per
# cut (ohm) is set before extraction.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
write_spef $out/wexford_dmd_$corner.spef
read_spef $out/wexford_dmd_$corner.spef

# CONSTRAINTS
# The timing model counts a clock port's driving cell into every arc, so
# the mode's SDC is read with the driving cell on data inputs only.
proc derive {path} {
  set lines {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*source\s+(constraints/\S+)} $line -> included]} {
      lappend lines {*}[derive $included]
    } elseif {[regsub {^(\s*set_driving_cell\s.*)\[all_inputs\]} $line {\1[all_inputs -no_clocks]} line]} {
      incr ::drivers_changed
      lappend lines $line
    } else {
      lappend lines $line
    }
  }
  close $file
  return $lines
}
set drivers_changed 0
set derived [derive $::env(VIEWS_SDC)]
if {!$drivers_changed} {
  error "no set_driving_cell on all_inputs in $::env(VIEWS_SDC) to keep off the clock ports"
}
set file [open $out/work/model_$corner.sdc w]
puts $file [join $derived \n]
close $file
read_sdc $out/work/model_$corner.sdc
set_propagated_clock [all_clocks]

# TIMING MODEL
set liberty $out/wexford_dmd_$corner.lib
write_timing_model -library_name wexford_dmd_$corner -cell_name wexford_dmd $liberty

# The timing groups of a pin with two clocks come out in either order from
# one run to the next. They are sorted by clock and type, so that a rebuilt
# view can be compared with the committed one.
set file [open $liberty]
set lines [split [read $file] \n]
close $file
set sorted {}
set groups {}
set group {}
foreach line $lines {
  if {[llength $group]} {
    lappend group $line
    if {$line eq "      \}"} {
      set clock ""
      regexp {related_pin : "([^"]*)"} [join $group \n] -> clock
      regexp {timing_type : (\w+)} [join $group \n] -> type
      lappend groups [list "$clock $type" $group]
      set group {}
    }
  } elseif {$line eq "      timing() \{"} {
    set group [list $line]
  } else {
    foreach entry [lsort -index 0 $groups] {
      lappend sorted {*}[lindex $entry 1]
    }
    set groups {}
    lappend sorted $line
  }
}

set file [open $liberty w]
puts $file "/* Written by make views (views/views.mk, views/corner.tcl) from $::env(VIEWS_ODB) at $corner */"
puts -nonewline $file [join $sorted \n]
close $file
