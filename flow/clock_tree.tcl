set block [ord::get_db_block]
set ::buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set ::gate_delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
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

# Puts a chain of cells between a net's driver and its loads, or only the
# given loads, in which case the chain stands at the first of them.
proc delay_chain {net master count name {loads {}}} {
  set block [ord::get_db_block]
  set driver [$net getFirstOutput]
  if {[llength $loads]} {
    lassign [[[lindex $loads 0] getInst] getLocation] x y
  } elseif {$driver ne "NULL"} {
    lassign [[$driver getInst] getLocation] x y
  } else {
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  if {![llength $loads]} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  }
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

proc is_clock_gate {inst} {
  return [string match sky130_fd_sc_hd__*dlclkp_* [[$inst getMaster] getName]]
}

# Cells from a net up to its clock port, nearest first.
proc clock_path {net} {
  set cells {}
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    lappend cells $inst
    set net [[$inst findITerm [expr {[is_clock_gate $inst] ? "CLK" : "A"}]] getNet]
  }
  return [list $cells [[lindex [$net getBTerms] 0] getName]]
}

proc registers_of {iterms} {
  return [lmap iterm $iterms {expr {[is_clock_gate [$iterm getInst]] ? [continue] : $iterm}}]
}

# TAPS
# A tap is a clk net of the scripted trunk, or the output of a gate on clk,
# that the tree builder took over. Registers behind a nested gate are counted
# at that gate's own tap and not at the tap above it.
set ::delay_cells {}
set taps {}
set free_taps {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {![string match clock_* [$inst getName]] && ![is_clock_gate $inst]} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {
    expr {[$iterm isOutputSignal] ? [continue] : [$iterm getInst]}
  }]
  if {![llength $loads] || [lsearch -glob [lmap load $loads {$load getName}] clock_*] >= 0} {
    continue
  }
  lassign [clock_path $net] cells port
  if {$port ne "clk" || ![llength [registers_of [tree_sinks $net]]]} {
    continue
  }
  lappend taps $net
  if {![llength [lmap cell $cells {expr {[is_clock_gate $cell] ? $cell : [continue]}}]]} {
    lappend free_taps $net
  }
}

# The placed design's constraints leave the clocks ideal.
set_propagated_clock [all_clocks]

# MACRO CLOCK PINS
# Every macro clock pin left open before the tree joins the nearest register
# leaf of clk behind no gate, so the macros are clocked with the registers.
estimate_parasitics -placement
set leaves {}
foreach tap $free_taps {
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
# Branches whose every tap is early are delayed first, and then each tap on
# its own, by buffers until the mean arrival of its own registers is within
# one step of the target. A buffer's delay depends on its load, so the
# arrivals are measured again before every round.
#
# A gate's branch is delayed ahead of the gate, so that its enable is checked
# against a later edge. A nested gate's branch gets only what its parents
# were not already given.
proc tap_arrivals {taps} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set arrivals {}
  foreach tap $taps {
    set arrival [mean_arrival [registers_of [tree_sinks $tap]]]
    if {$arrival ne ""} {
      dict set arrivals [$tap getName] $arrival
    }
  }
  return $arrivals
}

proc tree_nets {net} {
  set nets [list [$net getName]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {![string match sky130_fd_sc_hd__clk* [[$inst getMaster] getName]] && ![is_clock_gate $inst]} {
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

# A chain ahead of a gate is built from small buffers, because every chain
# input loads the parent gate's output.
proc delay_branch {net count name} {
  set driver [[$net getFirstOutput] getInst]
  if {[is_clock_gate $driver]} {
    set input [$driver findITerm CLK]
    delay_chain [$input getNet] $::gate_delay_master $count $name [list $input]
  } else {
    delay_chain $net $::buffer_master $count $name
  }
}

set branches {}
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst] && ![string match clock_free_*_stage [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm [expr {[is_clock_gate $inst] ? "GCLK" : "X"}]] getNet]
  lassign [clock_path $output] cells port
  if {$port eq "clk"} {
    lappend branches [list [llength $cells] $output]
  }
}

# The target is the tap arrival that 97% of the taps reach. The few taps
# above it belong to gates whose registers spread over more than 1.5 mm, and
# balancing every tap up to them cost 0.45 ns of insertion and 1,500 delay
# cells (trial on run r4's placement).
proc balance_target {arrivals} {
  set sorted [lsort -real [dict values $arrivals]]
  return [lindex $sorted [expr {int(0.97 * ([llength $sorted] - 1))}]]
}

set arrivals [tap_arrivals $taps]
set latest [balance_target $arrivals]
set added 0
set given {}
foreach branch [lsort -integer -index 0 $branches] {
  set branch [lindex $branch 1]
  set own [lmap name [tree_nets $branch] {expr {[dict exists $arrivals $name] ? [dict get $arrivals $name] : [continue]}}]
  if {![llength $own]} {
    continue
  }
  set count [expr {int(($latest - [tcl::mathfunc::max {*}$own]) / $balance_step)}]
  foreach cell [lindex [clock_path $branch] 0] {
    set output [[lindex [lmap iterm [$cell getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
    if {[dict exists $given [$output getName]]} {
      incr count -[dict get $given [$output getName]]
    }
  }
  if {$count <= 0} {
    continue
  }
  set name [$branch getName]
  delay_branch $branch $count clock_[regsub -all {[^A-Za-z0-9]+} $name _]_delay
  dict set given $name $count
  incr added $count
}
utl::info FLW 931 [format "Clock tree: target %.3f ns, %d delay buffers on %d branches." $latest $added [llength $branches]]

for {set round 0} {$round < 3} {incr round} {
  set arrivals [tap_arrivals $taps]
  set latest [balance_target $arrivals]
  set added 0
  dict for {name arrival} $arrivals {
    set count [expr {int(($latest - $arrival) / $balance_step)}]
    if {$count > 0} {
      delay_branch [$block findNet $name] $count ${name}_delay$round
      incr added $count
    }
  }
  utl::info FLW 932 [format "Clock tree: round %d, target %.3f ns, %d delay buffers on taps." $round $latest $added]
}

# AXI_CLK ROOT DELAY
# The axi_clk registers stand near their pins, so a chain of the trunk's
# buffers at the port brings them to the clk latency of the registers that
# they exchange data with.
set clk_registers {}
foreach tap $taps {
  lappend clk_registers {*}[registers_of [tree_sinks $tap]]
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
    delay_chain $axi_net $::buffer_master $count axi_clk_delay$round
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
