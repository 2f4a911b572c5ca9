# CLOCK AND SLOW-NET LAYERS
# The global router keeps half of the clock wire on met1 and met2, though
# the platform asks for met3 and above on clock nets (GRT-0019 counts them as
# clock nets). Run r12's routes hold 241 of 490 mm of clock wire there, at
# about 0.89 ohm/um against 0.16 on met3 and met4: the trunk net
# clock_enable_gate_85_2_3_out had 1,957 um on met1 and met2, 3.89 kOhm and
# 2.64 ns of slew at ss, while its sibling clock_enable_gate_85_2_1_out, with
# the same 0.58 pF on met3 and met4, had 0.92 kOhm and 1.01 ns.
#
# The lift belongs to a full reroute: on r12's routes, 1,141 lifted clock
# nets routed into the other nets' kept wires stopped at 5,606 shorts and
# spacing violations, most on met3 and met4, from the fifth pass on. So
# clock_layers_select names the clock nets whose pins span more than
# min_span_um, the caller takes their wires and every signal net's away and
# routes globally, and lift_guides then moves their guides up: each
# guide on met1 or met2 longer than one routing cell goes to met3 (along x)
# or met4 (along y), and a stack of guides up to met4 stands on every
# routing cell where a lifted run ends or a pin reaches up, so that the
# detailed router keeps the runs on the upper layers and joins them to their
# pins.
#
# Long signal nets have the same fault: the 239 signal nets over the slew
# limit at ss in r12, most of them driven by buf_16 repair buffers, held 84
# of their 114 mm on met1 and met2, and the global router's resistance-aware
# mode moved none of it (a global route of r12's design with and without
# it). The repair rounds lift them with the same procedure.
proc clock_layers_select {min_span_um} {
  set block [ord::get_db_block]
  set min_span [expr {int($min_span_um * [$block getDbUnitsPerMicron])}]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] > $min_span} {
      lappend nets $net
    }
  }
  return $nets
}

proc lift_guides {nets} {
  set tech [[ord::get_db] getTech]
  set low {met1 met2}
  set order {li1 met1 met2 met3 met4}
  set layers {}
  foreach name {li1 met1 met2 met3 met4 met5} {
    dict set layers $name [$tech findLayer $name]
  }
  set lifted 0
  foreach net $nets {
    set guides [$net getGuides]
    if {[llength $guides] == 0} {
      error "Net [$net getName] has no global route."
    }
    # The routing cell is the smallest guide side.
    set cell 0
    foreach guide $guides {
      set box [$guide getBox]
      foreach side [list [$box dx] [$box dy]] {
        if {$cell == 0 || $side < $cell} {
          set cell $side
        }
      }
    }
    set kept {}
    set stacks {}
    foreach guide $guides {
      set layer [[$guide getLayer] getName]
      set box [$guide getBox]
      set record [list $layer [[$guide getViaLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isConnectedToTerm] [$guide isJumper]]
      if {$layer in $low && ([$box dx] > $cell || [$box dy] > $cell)} {
        set target [expr {[$box dx] >= [$box dy] ? "met3" : "met4"}]
        lappend kept [lreplace $record 0 1 $target $target]
        incr lifted
        # Both end cells of the run carry a stack from its old layer up.
        foreach {x y} [list [$box xMin] [$box yMin] [expr {[$box xMax] - $cell}] [expr {[$box yMax] - $cell}]] {
          lappend stacks [list $layer $x $y [$guide isConnectedToTerm]]
        }
      } else {
        lappend kept $record
        if {[lsearch $order $layer] >= 0 && [lsearch $order $layer] < 3} {
          foreach {x y} [list [$box xMin] [$box yMin] [expr {[$box xMax] - $cell}] [expr {[$box yMax] - $cell}]] {
            lappend stacks [list $layer $x $y [$guide isConnectedToTerm]]
          }
        }
      }
    }
    foreach stack $stacks {
      lassign $stack layer x y term
      for {set index [lsearch $order $layer]} {$index < 4} {incr index} {
        set name [lindex $order $index]
        lappend kept [list $name [lindex $order [expr {$index + 1}]] $x $y [expr {$x + $cell}] [expr {$y + $cell}] 0 0]
      }
      lappend kept [list met4 met4 $x $y [expr {$x + $cell}] [expr {$y + $cell}] 0 0]
    }
    foreach guide $guides {
      odb::dbGuide_destroy $guide
    }
    foreach record [lsort -unique $kept] {
      lassign $record layer via x0 y0 x1 y1 term jumper
      set guide [odb::dbGuide_create $net [dict get $layers $layer] [dict get $layers $via] \
        [odb::new_Rect $x0 $y0 $x1 $y1] 0]
      if {$term} {
        $guide setIsConnectedToTerm 1
      }
      if {$jumper} {
        $guide setIsJumper 1
      }
    }
  }
  utl::info FLW 944 "Lifted $lifted global-route runs of [llength $nets] nets to met3 and met4."
  return $lifted
}
