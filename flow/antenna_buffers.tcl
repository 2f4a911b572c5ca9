# ANTENNA BUFFERS
# A net that is still over the antenna rule after the diode rounds already
# has its diode, and repair_antennas adds no second one (GRT-0243). In run
# r12 nine such nets were left: seven met3 and met4 runs of 400 to 500 um to
# SRAM address and chip-select pins, whose gate area is only the 0.06 um2
# that the run-time view gives them, one run to a decoder write-data
# register and one met1 run to a scan data pin. A buffer beside each
# violating input pin ends the long run at the buffer's gate (0.7425 um2
# for buf_8, twelve times an SRAM pin's), with the net's diode still on it,
# and the new net from the buffer to the pin is short.
#
# antenna_buffer_pins reads a check_antennas report, puts one buffer beside
# each violating pin, legalizes the new buffers with every other cell held,
# routes the changed nets again globally and returns the number of buffers;
# the caller runs the detailed route.
set ::antenna_buffers_dir [file dirname [file normalize [info script]]]

proc antenna_violations {report_file} {
  set violations {}
  set net ""
  set pin ""
  set file [open $report_file]
  while {[gets $file line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      set net $name
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)\s+\(} $line -> name]} {
      set pin $name
    } elseif {[string match *VIOLATED* $line]} {
      if {$net eq "" || $pin eq ""} {
        close $file
        error "Antenna report $report_file: a violation outside a net's pin."
      }
      dict set violations $net $pin 1
    }
  }
  close $file
  return $violations
}

proc antenna_buffer_pins {report_file buffer_cell} {
  set block [ord::get_db_block]
  set violations [antenna_violations $report_file]
  if {[dict size $violations] == 0} {
    return 0
  }
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  set master [[ord::get_db] findMaster $buffer_cell]
  if {$master eq "NULL" || $master eq ""} {
    error "Antenna buffer cell $buffer_cell is not in the libraries."
  }
  set input_pin ""
  set output_pin ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      set input_pin [$mterm getName]
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      set output_pin [$mterm getName]
    }
  }
  global_route -start_incremental
  set count 0
  set index 0
  set touched {}
  dict for {net_name pins} $violations {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || $net eq ""} {
      error "Antenna report names net $net_name, which the design does not have."
    }
    dict set touched $net_name $net
    foreach pin [dict keys $pins] {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL" || $inst eq ""} {
        error "Antenna report names pin $pin, whose instance the design does not have."
      }
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      # The buffer is built in the database, since the resizer's
      # insert_buffer stops with EST-0104 in a session that has read a SPEF
      # (trial rt6).
      # A later round numbers on past the buffers and nets of earlier
      # rounds, whose names are taken (trial rt6's second round stopped
      # with ODB-0440 on a name of its first).
      while {[$block findInst antenna_buffer_$index] ne "NULL" || [$block findNet antenna_net_$index] ne "NULL"} {
        incr index
      }
      set name antenna_buffer_$index
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block antenna_net_$index]
      if {$buffer eq "NULL" || $output eq "NULL"} {
        error "Could not create antenna buffer $name and its net."
      }
      $iterm disconnect
      $iterm connect $output
      [$buffer findITerm $input_pin] connect $net
      [$buffer findITerm $output_pin] connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      utl::info FLW 945 "Buffer $name beside antenna pin $pin of net $net_name."
      incr count
    }
  }

  # Only the new buffers move: every other cell is held where it is.
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] in {PLACED FIRM}} {
      lappend held [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  source [file join $::antenna_buffers_dir padding.tcl]
  detailed_placement
  foreach entry $held {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  check_placement -verbose
  source [file join $::antenna_buffers_dir padding.tcl]

  # The old nets lose their wires and are routed again with the new ones.
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  return $count
}
