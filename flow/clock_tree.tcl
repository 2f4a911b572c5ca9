set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set balance_step 0.30                   ;# ns, below this a tap is left alone

proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sky130_fd_sc_hd__clk* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[tree_sinks [$output getNet]]
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc tree_leaves {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sky130_fd_sc_hd__clk* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[tree_leaves [$output getNet]]
        }
      }
    } else {
      incr registers
    }
  }
  if {$registers} {
    lappend leaves $net
  }
  return $leaves
}

# Late arrival of the rising clock at a pin, at the slowest corner loaded.
proc clock_arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e9}]
}

proc mean_arrival {iterms} {
  set total 0.0
  set count 0
  foreach iterm $iterms {
    set time [clock_arrival $iterm]
    if {$time ne ""} {
      set total [expr {$total + $time}]
      incr count
    }
  }
  if {!$count} {
    return ""
  }
  return [expr {$total / $count}]
}

# Puts a chain of cells between a net's driver and its loads.
proc delay_chain {net master count name} {
  set block [ord::get_db_block]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [[$driver getInst] getLocation] x y
  } else {
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  set input $net
  for {set index 0} {$index < $count} {incr index} {
    set inst [odb::dbInst_create $block $master ${name}_$index]
    set output [odb::dbNet_create $block ${name}_${index}_out]
    $output setSigType CLOCK
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      $iterm connect [expr {[$mterm getIoType] eq "OUTPUT" ? $output : $input}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::delay_cells $inst
    set input $output
  }
  foreach iterm $loads {
    set held [[$iterm getInst] isDoNotTouch]
    [$iterm getInst] setDoNotTouch 0
    $iterm disconnect
    $iterm connect $input
    [$iterm getInst] setDoNotTouch $held
  }
}

# TAPS
# A tap is a net of the scripted trunk that the tree builder gave a root
# buffer.
set ::delay_cells {}
set taps {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clock_* [[$driver getInst] getName]]} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {
    expr {[$iterm isOutputSignal] ? [continue] : [$iterm getInst]}
  }]
  if {[llength $loads] == 1 && [string match clkbuf_* [[lindex $loads 0] getName]]} {
    lappend taps $net
  }
}

# The placed design's constraints leave the clocks ideal.
set_propagated_clock [all_clocks]

# MACRO CLOCK PINS
# Every macro clock pin left open before the tree joins the nearest register
# leaf of clk, so the macros are clocked with the registers.
estimate_parasitics -placement
set leaves {}
foreach tap $taps {
  lappend leaves {*}[tree_leaves $tap]
}
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" && [string match clk* [[$iterm getMTerm] getName]]} {
      lappend macro_pins $iterm
    }
  }
}
foreach iterm $macro_pins {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach leaf $leaves {
    lassign [[[$leaf getFirstOutput] getInst] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $leaf]
    }
  }
  $iterm connect [lindex $nearest 1]
}
utl::info FLW 930 "Clock tree: [llength $macro_pins] macro clock pins joined to register leaves."

# BALANCE
# Branches whose every tap is early are delayed first at the gate or group
# buffer, and then each tap on its own, by buffers until its mean arrival is
# within one step of the latest tap. A buffer's delay depends on its load, so
# the arrivals are measured again before every round.
proc tap_arrivals {taps} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set arrivals {}
  foreach tap $taps {
    dict set arrivals [$tap getName] [mean_arrival [tree_sinks $tap]]
  }
  return $arrivals
}

proc tree_nets {net} {
  set nets [list [$net getName]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match sky130_fd_sc_hd__clk* [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets {*}[tree_nets [$output getNet]]
      }
    }
  }
  return $nets
}

set branches {}
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__*dlclkp_* [[$inst getMaster] getName]] ||
      [string match clock_free_*_stage [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend branches [$iterm getNet]
      }
    }
  }
}

set arrivals [tap_arrivals $taps]
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
set added 0
foreach branch $branches {
  set own [lmap name [tree_nets $branch] {expr {[dict exists $arrivals $name] ? [dict get $arrivals $name] : [continue]}}]
  if {![llength $own]} {
    continue
  }
  set count [expr {int(($latest - [tcl::mathfunc::max {*}$own]) / $balance_step)}]
  if {$count > 0} {
    delay_chain $branch $buffer_master $count clock_[regsub -all {[^A-Za-z0-9]+} [$branch getName] _]_delay
    incr added $count
  }
}
utl::info FLW 931 [format "Clock tree: latest tap %.3f ns, %d delay buffers on %d branches." $latest $added [llength $branches]]

for {set round 0} {$round < 3} {incr round} {
  set arrivals [tap_arrivals $taps]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set added 0
  dict for {name arrival} $arrivals {
    set count [expr {int(($latest - $arrival) / $balance_step)}]
    if {$count > 0} {
      delay_chain [$block findNet $name] $buffer_master $count ${name}_delay$round
      incr added $count
    }
  }
  utl::info FLW 932 [format "Clock tree: round %d, latest tap %.3f ns, %d delay buffers on taps." $round $latest $added]
}

# AXI_CLK ROOT DELAY
# The axi_clk registers stand near their pins, so a chain of the trunk's
# buffers at the port brings them to the clk latency of the registers that
# they exchange data with.
set clk_registers {}
foreach tap $taps {
  lappend clk_registers {*}[tree_sinks $tap]
}
set axi_net [[$block findBTerm axi_clk] getNet]
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set target [mean_arrival $clk_registers]
  set current [mean_arrival [tree_sinks $axi_net]]
  set count [expr {int(round(($target - $current) / $balance_step))}]
  utl::info FLW 933 [format "Clock tree: axi_clk at %.3f ns against clk at %.3f ns, %d buffers." $current $target $count]
  if {$count > 0} {
    delay_chain $axi_net $buffer_master $count axi_clk_delay$round
  }
}

# LEGALIZE
# Delay cells are held from timing repair only once every round is done,
# because a dont_touch cell's pins can no longer be moved to a new chain.
foreach inst $::delay_cells {
  $inst setDoNotTouch 1
}
detailed_placement
estimate_parasitics -placement
