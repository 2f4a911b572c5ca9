# SRAM READ CAPTURE
# Each read port's capture registers are fixed in the rows just outside the
# keep-out at its pins, before repair and legalization. The macros give read
# data after the falling edge and drive at most 27.56 fF, which the read nets
# of registers placed away from the macros exceeded at sign-off (runs r4 and
# r9).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_ROW_HALO) * $dbu)}]
set depth [expr {round(30 * $dbu)}]     ;# rows searched beyond the keep-out
set reach [expr {round(100 * $dbu)}]    ;# largest distance from pin to register

proc capture_cell_kind {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return other
  }
  if {[$master isSequential]} {
    return register
  }
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  if {$cell eq ""} {
    return other
  }
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    return buffer
  }
  return logic
}

# Follows a read data net through at most four cells, of which one may be
# logic and the others buffers or inverters, to the data pins of registers.
# Returns each register with the cells in between.
proc capture_registers {net} {
  set found {}
  set stack [list [list $net {} 0]]
  while {[llength $stack]} {
    lassign [lindex $stack end] net cells logic
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [capture_cell_kind $inst]
      if {$kind eq "register"} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          lappend found [list $inst $cells]
        }
        continue
      }
      if {$kind eq "other" || [llength $cells] >= 4 || ($kind eq "logic" && $logic)} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend stack [list [$output getNet] [concat $cells [list $inst]] \
            [expr {$logic || $kind eq "logic"}]]
        }
      }
    }
  }
  return $found
}

# ROWS BESIDE THE PINS
# Each macro edge gets the row segments that start beyond its keep-out and
# lie within the search depth.
proc capture_rows {macro side halo depth reach} {
  set box [$macro getBBox]
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] < [$box xMin] - $reach || [$row_box xMin] > [$box xMax] + $reach} {
      continue
    }
    if {$side eq "south"} {
      set gap [expr {[$box yMin] - [$row_box yMax]}]
    } else {
      set gap [expr {[$row_box yMin] - [$box yMax]}]
    }
    if {$gap >= $halo && $gap < $halo + $depth} {
      lappend rows $row
    }
  }
  return $rows
}

set rows {}
set rows_at {}
foreach macro [$block getInsts] {
  if {[[$macro getMaster] isBlock]} {
    foreach side {south north} {
      dict set rows [$macro getName] $side [capture_rows $macro $side $halo $depth $reach]
      foreach row [dict get $rows [$macro getName] $side] {
        dict lappend rows_at [lindex [$row getOrigin] 1] $row
      }
    }
  }
}

# OCCUPIED SPANS
# Fixed cells (taps, other fixed registers) are obstacles in the rows they
# stand in. Each capture register takes the width of its widest drive
# strength, so that a later upsizing in place cannot overlap its fixed
# neighbour.
set occupied {}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set y [$box yMin]
  if {![dict exists $rows_at $y]} {
    continue
  }
  foreach row [dict get $rows_at $y] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] && [$box xMin] < [$row_box xMax]} {
      dict lappend occupied [$row getName] [list [$box xMin] [$box xMax]]
    }
  }
}

proc capture_width {master} {
  set family [regsub {_[0-9]+$} [$master getName] {}]
  set width [$master getWidth]
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {[regsub {_[0-9]+$} [$other getName] {}] eq $family} {
        set width [expr {max($width, [$other getWidth])}]
      }
    }
  }
  return $width
}

# Nearest free site span of the given width to x in one row, or an empty
# list when the row has none.
proc capture_slot {row spans x width} {
  set box [$row getBBox]
  set site [$row getSpacing]
  set origin [lindex [$row getOrigin] 0]
  set spans [lsort -integer -index 0 $spans]
  lappend spans [list [$box xMax] [$box xMax]]
  set start [$box xMin]
  set best {}
  foreach span $spans {
    lassign $span x0 x1
    set low [expr {$origin + (($start - $origin + $site - 1) / $site) * $site}]
    set high [expr {$origin + (($x0 - $width - $origin) / $site) * $site}]
    if {$high >= $low} {
      set wanted [expr {$origin + round(double($x - $origin) / $site) * $site}]
      set candidate [expr {min(max($wanted, $low), $high)}]
      if {![llength $best] || abs($candidate - $x) < abs($best - $x)} {
        set best $candidate
      }
    }
    set start [expr {max($start, $x1)}]
  }
  return $best
}

# PLACEMENT
set moved 0
set displacement_sum 0
set displacement_max 0
set indirect 0
set unread {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set macro_box [$macro getBBox]
  set middle [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
  set pins {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set pin_box [$iterm getBBox]
      lappend pins [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
        [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] $iterm]
    }
  }

  foreach pin [lsort -integer -index 0 $pins] {
    lassign $pin pin_x pin_y iterm
    set side [expr {$pin_y < $middle ? "south" : "north"}]
    set registers [capture_registers [$iterm getNet]]
    if {![llength $registers]} {
      lappend unread "[$macro getName]/[[$iterm getMTerm] getName]"
      continue
    }
    foreach entry $registers {
      lassign $entry register cells
      if {[$register isFixed]} {
        continue
      }
      if {[llength $cells]} {
        incr indirect
      }
      set master [$register getMaster]
      set width [capture_width $master]
      set best {}
      foreach row [dict get $rows [$macro getName] $side] {
        set spans [expr {[dict exists $occupied [$row getName]] ? [dict get $occupied [$row getName]] : {}}]
        set x [capture_slot $row $spans [expr {$pin_x - [$master getWidth] / 2}] $width]
        if {![llength $x]} {
          continue
        }
        set row_y [lindex [$row getOrigin] 1]
        set y [expr {$row_y + [$master getHeight] / 2}]
        set distance [expr {abs($x + [$master getWidth] / 2 - $pin_x) + abs($y - $pin_y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
          set best [list $distance $row $x]
        }
      }
      if {![llength $best] || [lindex $best 0] > $reach} {
        utl::error FLW 935 "No free row within 100 um of [$macro getName]/[[$iterm getMTerm] getName] for [$register getName]."
      }
      lassign $best distance row x
      set row_y [lindex [$row getOrigin] 1]
      lassign [$register getLocation] old_x old_y
      $register setOrient [$row getOrient]
      $register setLocation $x $row_y
      $register setPlacementStatus FIRM
      dict lappend occupied [$row getName] [list $x [expr {$x + $width}]]

      # Buffers or logic in between go beside the register, unfixed.
      foreach cell $cells {
        $cell setLocation $x $row_y
        $cell setPlacementStatus PLACED
      }

      set shift [expr {abs($x - $old_x) + abs($row_y - $old_y)}]
      incr displacement_sum $shift
      set displacement_max [expr {max($displacement_max, $shift)}]
      incr moved
    }
  }
}

if {!$moved} {
  utl::error FLW 936 "No SRAM read capture registers found."
}
utl::info FLW 937 [format "Fixed %d SRAM capture registers beside their pins, %d behind buffers or logic, moved %.1f um on average and %.1f um at most." \
  $moved $indirect [expr {$displacement_sum / double($moved) / $dbu}] [expr {$displacement_max / double($dbu)}]]
utl::info FLW 938 "[llength $unread] SRAM outputs have no capture register, first [lindex $unread 0]."
