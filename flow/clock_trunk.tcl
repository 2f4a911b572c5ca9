source [file join [file dirname [info script]] padding.tcl]

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::inverter_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16]
set ::buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set ::tap_size 40                       ;# registers on one tap net
set ::gate_branch_size 200              ;# smaller gates on clk share one feed
set ::clock_reach 0.0                   ;# share of the way to its sinks for an upper inverter
set ::enable_and_master [[ord::get_db] findMaster sky130_fd_sc_hd__and2_4]
set ::clock_merged_gates 0
set free_group_size 300                 ;# free registers behind one group buffer
set free_group_span 0                   ;# dbu, half-perimeter of one free group

proc clock_cell {master name input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      $iterm connect $output
    } else {
      $iterm connect $input
    }
  }
  lassign [clock_free_spot $x $y] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  return $output
}

# A cell placed inside a macro would be pushed far away by legalization, so
# every clock cell is moved out of macros and their halo first. A cell in a
# channel between two macros (the floorplan's soft blockages) is moved along
# the channel to its nearer end: run r18 stopped at global route with the
# channel between the prior and extrinsic macros over capacity at its south
# end, where the detector's gate and the upper inverters of six gates behind
# it stood, with runs of up to 1.3 mm out of the channel.
proc clock_free_spot {x y} {
  set halo [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach box $::clock_macro_boxes {
      set x0 [expr {[$box xMin] - $halo}]
      set x1 [expr {[$box xMax] + $halo}]
      set y0 [expr {[$box yMin] - $halo}]
      set y1 [expr {[$box yMax] + $halo}]
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
          [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
        set moved 1
      }
    }
    foreach box $::clock_channel_boxes {
      if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
        continue
      }
      if {[$box getDX] < [$box getDY]} {
        set ends [list [expr {[$box yMin] - $halo}] [expr {[$box yMax] + $halo}]]
        set y [expr {$y - [lindex $ends 0] < [lindex $ends 1] - $y ? [lindex $ends 0] : [lindex $ends 1]}]
      } else {
        set ends [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
        set x [expr {$x - [lindex $ends 0] < [lindex $ends 1] - $x ? [lindex $ends 0] : [lindex $ends 1]}]
      }
      set moved 1
    }
    if {!$moved} {
      break
    }
  }
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - 20000, $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - 5000, $y))}]
  return [list $x $y]
}

set ::clock_macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend ::clock_macro_boxes [$inst getBBox]
  }
}
set ::clock_channel_boxes {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend ::clock_channel_boxes [$blockage getBBox]
  }
}

proc clock_centre {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Halves a set of sinks at the median across the longer side of their box.
proc clock_bisect {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# Each level splits its sinks in four. Every tap of a branch sits at the same
# depth, and the branch root adds one or two inverters to make the count even.
# An upper inverter stands beside its parent and drives its own run toward its
# quarter, since a parent at the centre driving four long runs was 0.6 ns
# slower at ss. Upper inverters at 0.35 or 0.6 of the way to their quarter
# made the latest tap 0.1 to 0.3 ns later (trial ct3).
proc clock_fan_out {net points depth name} {
  if {$depth == 0} {
    foreach point $points {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $net
    }
    lappend ::clock_tap_nets [$net getName]
    return
  }
  set index 0
  set parts {}
  foreach half [clock_bisect $points] {
    lappend parts {*}[clock_bisect $half]
  }
  lassign [[[$net getFirstOutput] getInst] getLocation] from_x from_y
  foreach part $parts {
    lassign [clock_centre $part] x y
    set reach [expr {$depth == 1 ? 1.0 : $::clock_reach}]
    set x [expr {int($from_x + $reach * ($x - $from_x))}]
    set y [expr {int($from_y + $reach * ($y - $from_y))}]
    set output [clock_cell $::inverter_master ${name}_$index $net $x $y]
    clock_fan_out $output $part [expr {$depth - 1}] ${name}_$index
    incr index
  }
}

proc clock_span {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Halves a set of sinks until every group holds at most size sinks within
# the given span.
proc clock_groups {points size {span 0}} {
  if {[llength $points] < 2 || ([llength $points] <= $size && ($span == 0 || [clock_span $points] <= $span))} {
    return [list $points]
  }
  set groups {}
  foreach half [clock_bisect $points] {
    lappend groups {*}[clock_groups $half $size $span]
  }
  return $groups
}

proc clock_depth {count} {
  set depth 0
  while {$count > $::tap_size * (1 << (2 * $depth))} {
    incr depth
  }
  return $depth
}

proc clock_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}

proc is_clock_gate {inst} {
  return [string match sky130_fd_sc_hd__*dlclkp_* [[$inst getMaster] getName]]
}

# SINKS OF THE CLOCK PORT
set ::clock_macro_pins {}
set gates {}
set free_points {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend ::clock_macro_pins "[$inst getName]/[[$iterm getMTerm] getName]"
  } elseif {[is_clock_gate $inst]} {
    lappend gates $inst
  } else {
    lappend free_points [clock_point $iterm]
  }
}

# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own, which clocked them well
# ahead of the registers. They are taken off here and joined to register
# leaves once the tree is built.
foreach name $::clock_macro_pins {
  [$block findITerm $name] disconnect
}

# Registers and gates on the output of a gate.
proc gate_sinks {gate} {
  set points {}
  set nested {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[is_clock_gate [$iterm getInst]]} {
      lappend nested [$iterm getInst]
    } else {
      lappend points [clock_point $iterm]
    }
  }
  return [list $points $nested]
}

# Registers behind a gate through every nested gate.
proc gate_points {gate} {
  lassign [gate_sinks $gate] points nested
  foreach child $nested {
    lappend points {*}[gate_points $child]
  }
  return $points
}

# GATE CLONES
# A small gate whose registers spread over more than the clone span is
# copied, one copy for each group of its registers, since a single gate's
# tree over 2 to 3 mm set the latest taps of the first trial on run r4's
# placement. Every copy takes the gate's enable and scan enable.
set ::clone_span 800000                 ;# dbu, half-perimeter of one gate's registers
set clones 0
foreach gate $gates {
  lassign [gate_sinks $gate] points nested
  if {[llength $nested] || [llength $points] >= $::gate_branch_size || [llength $points] < 2
      || [clock_span $points] <= $::clone_span} {
    continue
  }
  set groups [clock_groups $points $::gate_branch_size $::clone_span]
  foreach group [lrange $groups 1 end] {
    set name [$gate getName]_clone_[incr clones]
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {GATE SCE CLK} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set output [odb::dbNet_create $block ${name}_out]
    [$clone findITerm GCLK] connect $output
    foreach point $group {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $output
    }
    lassign [clock_free_spot {*}[clock_centre $group]] x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    lappend gates $clone
  }
}
utl::info FLW 927 "Clock trunk: $clones gate copies for registers spread over [expr {$::clone_span / 1000}] um."

# GATES ON CLK
set ::clock_tap_nets {}
set ::clock_branch_nets {}
set branches {}
set small_gates {}
foreach gate $gates {
  set points [gate_points $gate]
  if {[llength $points] < $::gate_branch_size} {
    lappend small_gates $gate
    continue
  }
  lappend branches [list $gate $points]
}
utl::info FLW 920 "Clock trunk: [llength $branches] gated branches,\
  [llength $small_gates] small gates, [llength $free_points] free sinks,\
  [llength $::clock_macro_pins] macro clock pins."

# TRUNK
# Each branch gets its own inverter at the south pin, behind a shared one, to
# drive the long run to its gate. Free registers are split into groups of the
# same kind, with a buffer at each group's centre in place of a gate's delay.
# An inverter or a buffer beside the gate then drives the branch's tree of
# inverters down to its taps. The buffer loads the gate with a fifth of an
# inverter's input capacitance. A branch of a single tap keeps a pair of
# inverters, since a small gate hangs two inverters above a tap.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

# Every feed hangs on a clkinv_16 at the pin, and each of those drives at
# most six feeds: with the detector's nested gates on feeds of their own, one
# pin inverter drove eleven, and the taps' balance target rose by 0.09 ns
# (trial on run r18's placement).
set ::clock_pin_site [list $clock_net $pin_x $pin_y]
set ::clock_pin_nets {}
set ::clock_feeds_per_pin 6
proc clock_pin_feed {name} {
  lassign $::clock_pin_site clock_net pin_x pin_y
  set pin_net [lindex $::clock_pin_nets end]
  if {$pin_net eq "" || [llength [$pin_net getITerms]] > $::clock_feeds_per_pin} {
    set pin_net [clock_cell $::inverter_master clock_pin_[llength $::clock_pin_nets] $clock_net $pin_x $pin_y]
    lappend ::clock_pin_nets $pin_net
  }
  return [clock_cell $::inverter_master $name $pin_net $pin_x $pin_y]
}

proc clock_branch {name stage_net points} {
  lassign [[[$stage_net getFirstOutput] getInst] getLocation] x y
  set depth [clock_depth [llength $points]]
  if {$depth == 0} {
    set stage_net [clock_cell $::inverter_master ${name}_a $stage_net $x $y]
    set root [clock_cell $::inverter_master ${name}_b $stage_net $x $y]
  } elseif {$depth % 2 == 0} {
    set root [clock_cell $::buffer_master ${name}_b $stage_net $x $y]
  } else {
    set root [clock_cell $::inverter_master ${name}_b $stage_net $x $y]
  }
  clock_fan_out $root $points $depth $name
}

# A nested gate's enable is folded into its parent's by an AND gate, and the
# nested gate moves from the parent's output to the parent's own clock. The
# registers behind it then pass one gate instead of two, which cost the
# detector's subtree about 0.6 ns at ss in run r4. Both latches are open while
# the clock is low, so the latched product equals the product of the latches.
proc clock_merge_gate {parent child} {
  set block [ord::get_db_block]
  enable_point $child
  set name [regsub -all {[^A-Za-z0-9]+} [$child getName] _]
  set and [odb::dbInst_create $block $::enable_and_master merged_enable_$name]
  set enable [odb::dbNet_create $block merged_enable_${name}_out]
  [$and findITerm A] connect [[$parent findITerm GATE] getNet]
  [$and findITerm B] connect [[$child findITerm GATE] getNet]
  [$child findITerm GATE] disconnect
  [$child findITerm GATE] connect $enable
  [$and findITerm X] connect $enable
  [$child findITerm CLK] disconnect
  [$child findITerm CLK] connect [[$parent findITerm CLK] getNet]
  lassign [$parent getLocation] x y
  $and setLocation $x $y
  $and setPlacementStatus PLACED
  incr ::clock_merged_gates
  return $and
}

# Location of the cell that drives a gate's own enable, or nothing for a port.
proc enable_point {gate} {
  set name [$gate getName]
  if {![dict exists $::clock_enable_points $name]} {
    set driver [[[$gate findITerm GATE] getNet] getFirstOutput]
    set point {}
    if {$driver ne "NULL"} {
      set point [lrange [clock_point $driver] 0 1]
    }
    dict set ::clock_enable_points $name $point
  }
  return [dict get $::clock_enable_points $name]
}
set ::clock_enable_points {}

# Registers behind a gate, leaving out those of every nested gate that takes
# a feed of its own.
proc gate_own_points {gate} {
  lassign [gate_sinks $gate] points nested
  foreach child $nested {
    if {[llength [gate_points $child]] < $::gate_branch_size} {
      lappend points {*}[gate_own_points $child]
    }
  }
  return $points
}

# A gate stands at the centre of the registers that it drives. Every nested
# gate is merged with its parent. One with a gated branch's worth of
# registers is then a branch of its own: it takes a feed from a pin inverter
# and stands at the centre of its own registers. Beside its parent in run
# r18, the detector's nested gates of 378 to 2,040 registers drove their taps
# over runs of 600 to 1,300 um, and in run r17 the taps below those runs held
# 446 of the 521 clock pins over 150 ps of slew at tt (OpenSTA on the
# hand-off views). One with at
# least a tap's worth stands beside its parent and drives its own tree from
# there. A smaller one joins the small gates on clk, because hung two stages
# above a tap of the detector it loaded one inverter with runs across the
# detector and set the detector's latest taps (run r5).
proc clock_gate_branch {gate name x y} {
  lassign [clock_free_spot $x $y] x y
  $gate setLocation $x $y
  set gated_net [[$gate findITerm GCLK] getNet]
  lappend ::clock_branch_nets [$gated_net getName]
  lassign [gate_sinks $gate] points nested
  foreach child $nested {
    set and [clock_merge_gate $gate $child]
    set count [llength [gate_points $child]]
    if {$count < $::tap_size} {
      dict set ::clock_merged_small $child $and
      continue
    }
    set child_name clock_[regsub -all {[^A-Za-z0-9]+} [$child getName] _]
    if {$count < $::gate_branch_size} {
      clock_gate_branch $child $child_name $x $y
      continue
    }
    set feed [clock_pin_feed ${child_name}_feed]
    [$child findITerm CLK] disconnect
    [$child findITerm CLK] connect $feed
    clock_gate_branch $child $child_name {*}[clock_centre [gate_own_points $child]]
    $and setLocation {*}[$child getLocation]
    incr ::clock_own_feeds
  }
  if {[llength $points]} {
    clock_branch $name $gated_net $points
  }
}
set ::clock_own_feeds 0

# GATED BRANCHES
set ::clock_merged_small {}
foreach branch $branches {
  lassign $branch gate points
  set name clock_[regsub -all {[^A-Za-z0-9]+} [$gate getName] _]
  set feed [clock_pin_feed ${name}_feed]
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $feed
  clock_gate_branch $gate $name {*}[clock_centre [gate_own_points $gate]]
}
utl::info FLW 934 "Clock trunk: $::clock_own_feeds nested gates on feeds of their own."

# FREE GROUPS
set index 0
foreach points [clock_groups $free_points $free_group_size $free_group_span] {
  set name clock_free_$index
  set feed [clock_pin_feed ${name}_feed]
  set stage [clock_cell $::buffer_master ${name}_stage $feed {*}[clock_centre $points]]
  clock_branch $name $stage $points
  incr index
}

# SMALL GATES ON CLK
# Nested gates below a small gate are merged with it and join the small gates
# too.
lappend small_gates {*}[dict keys $::clock_merged_small]
set index 0
while {$index < [llength $small_gates]} {
  set gate [lindex $small_gates $index]
  foreach child [lindex [gate_sinks $gate] 1] {
    dict set ::clock_merged_small $child [clock_merge_gate $gate $child]
    lappend small_gates $child
  }
  incr index
}
set ::clock_small_gates $small_gates

# A small gate stands at the centre of its registers, but no further than the
# enable reach from the cell that drives its enable. At the centre, a gate
# copy far from its enable logic missed setup at ss on its enable after
# global route (run r7). The gate's own tree spans the rest of the way, on
# wire driven by clkinv_16 cells. A merged gate keeps its AND gate beside it.
set gate_enable_reach 300000            ;# dbu, longest enable run to a small gate
set moved 0
foreach gate $small_gates {
  set points [lindex [gate_sinks $gate] 0]
  if {![llength $points]} {
    continue
  }
  lassign [clock_centre $points] x y
  set enable [enable_point $gate]
  if {[llength $enable]} {
    lassign $enable enable_x enable_y
    set distance [expr {abs($x - $enable_x) + abs($y - $enable_y)}]
    if {$distance > $gate_enable_reach} {
      set share [expr {double($gate_enable_reach) / $distance}]
      set x [expr {int($enable_x + $share * ($x - $enable_x))}]
      set y [expr {int($enable_y + $share * ($y - $enable_y))}]
      incr moved
    }
  }
  lassign [clock_free_spot $x $y] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  if {[dict exists $::clock_merged_small $gate]} {
    [dict get $::clock_merged_small $gate] setLocation $x $y
  }
}
utl::info FLW 929 "Clock trunk: $moved small gates held within [expr {$gate_enable_reach / 1000}] um of their enable."

# The small gates are grouped by place, and each group gets a clkinv_16 run of
# its own that drives its gates directly. The runs hang below one feed and
# six splitting inverters at the pin, because six feeds of their own made the
# pin inverter 0.14 ns slower for every register. A run over the run length
# has its driver moved toward its group, since the tree builder's net repair
# put 0.5 ns repeaters on runs of 3.2 to 3.5 mm, and the balancing took those
# nets for taps (trial ct1).
set gate_group_span 500000              ;# dbu, half-perimeter of one group of small gates
set run_length 2800000                  ;# dbu, half-perimeter of one run
set splitters 6
set gate_groups {}
if {[llength $small_gates]} {
  set gate_groups [clock_groups [lmap gate $small_gates {clock_point [$gate findITerm CLK]}] \
    [llength $small_gates] $gate_group_span]
  set gate_groups [lsort -integer -index 0 [lmap group $gate_groups {list [lindex [clock_centre $group] 0] $group}]]
  set feed [clock_pin_feed clock_gates_feed]
  set per_splitter [expr {([llength $gate_groups] + $splitters - 1) / $splitters}]
  set index 0
  foreach entry $gate_groups {
    if {$index % $per_splitter == 0} {
      set splitter [clock_cell $::inverter_master clock_gates_split_[expr {$index / $per_splitter}] $feed $pin_x $pin_y]
    }
    set group [lindex $entry 1]
    lassign [clock_centre $group] centre_x centre_y
    set x $pin_x
    set y $pin_y
    for {set step 1} {[clock_span [concat $group [list [list $x $y]]]] > $run_length && $step <= 20} {incr step} {
      set x [expr {int($pin_x + 0.05 * $step * ($centre_x - $pin_x))}]
      set y [expr {int($pin_y + 0.05 * $step * ($centre_y - $pin_y))}]
    }
    set run [clock_cell $::inverter_master clock_gates_run_$index $splitter $x $y]
    foreach point $group {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $run
    }
    incr index
  }
}
utl::info FLW 928 "Clock trunk: [llength $small_gates] small gates in [llength $gate_groups] groups of at most [expr {$gate_group_span / 1000}] um."

# A small gate of up to four taps drives one inverter beside it, and that
# inverter drives one at the centre of each leaf group. A fan-out of four with
# clusters below had three stages after the gate. Leaf groups of 40 registers
# gave clock pins of 180 ps slew at tt (trial ct3).
set leaf_size 24                        ;# registers behind one leaf inverter
set leaf_span 250000                    ;# dbu, half-perimeter of a leaf group
foreach gate $small_gates {
  set name clock_[regsub -all {[^A-Za-z0-9]+} [$gate getName] _]
  set gated_net [[$gate findITerm GCLK] getNet]
  set points [lindex [gate_sinks $gate] 0]
  if {![llength $points]} {
    continue
  }
  if {[clock_depth [llength $points]] > 1} {
    clock_branch $name $gated_net $points
    continue
  }
  lassign [$gate getLocation] x y
  set root [clock_cell $::inverter_master ${name}_root $gated_net $x $y]
  set index 0
  foreach group [clock_groups $points $leaf_size $leaf_span] {
    set leaf [clock_cell $::inverter_master ${name}_leaf_$index $root {*}[clock_centre $group]]
    foreach point $group {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $leaf
    }
    lappend ::clock_tap_nets [$leaf getName]
    incr index
  }
}
foreach gate $small_gates {
  lappend ::clock_branch_nets [[[$gate findITerm GCLK] getNet] getName]
}

utl::info FLW 924 "Clock trunk: $::clock_merged_gates nested gates merged with their parents."

# LEAF CLUSTERS
# A tap whose registers spread over more than a cluster's span is replaced by
# one inverter at the centre of each cluster, all on the tap's own input, so
# that the registers keep the tap's depth. A small gate whose registers
# spread so drives them through clkbuf_16 buffers, one at the centre of each
# cluster. In run r4 such taps drove 45 registers over 2 mm with 1 ns of slew
# at ss. With buffers below spread taps as well, the latest registers on run
# r18's placement hung on taps whose registers lay on both sides of the
# extrinsic macro, up to 1.4 mm apart, at 3.668 ns at ss; with the taps
# replaced, the latest arrived at 3.437 ns (trials ct7 and ct8, placement
# parasitics).
set ::cluster_span 250000               ;# dbu, half-perimeter of a leaf cluster
set cluster_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set leaf_nets $::clock_tap_nets
foreach gate $::clock_small_gates {
  lappend leaf_nets [[[$gate findITerm GCLK] getNet] getName]
}
set split 0
set split_taps 0
set cluster_buffers 0
set tap_inverters 0
foreach name [lsort -unique $leaf_nets] {
  set net [$block findNet $name]
  set points {}
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match clock_* [[$iterm getInst] getName]]} {
      incr others
    } else {
      lappend points [clock_point $iterm]
    }
  }
  if {[llength $points] < 2} {
    continue
  }
  set clusters [clock_groups $points [llength $points] $::cluster_span]
  if {[llength $clusters] < 2} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  set input [[$driver findITerm A] getNet]
  set replace [expr {!$others && [$driver getMaster] eq $::inverter_master && $input ne "NULL"}]
  set index 0
  foreach cluster $clusters {
    if {$replace} {
      set output [clock_cell $::inverter_master [$driver getName]_split_$index $input {*}[clock_centre $cluster]]
      lappend ::clock_tap_nets [$output getName]
      incr tap_inverters
    } else {
      set output [clock_cell $cluster_master ${name}_cluster_$index $net {*}[clock_centre $cluster]]
      incr cluster_buffers
    }
    foreach point $cluster {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $output
    }
    incr index
  }
  if {$replace} {
    $driver setDoNotTouch 0
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set ::clock_tap_nets [lsearch -all -inline -not -exact $::clock_tap_nets $name]
    incr split_taps
  } else {
    incr split
  }
}
utl::info FLW 926 "Clock trunk: $split_taps taps replaced by $tap_inverters inverters and $split leaf nets\
  split into $cluster_buffers buffered clusters, of at most [expr {$::cluster_span / 1000}] um."

# TREE BUILDER ARGUMENTS
# Every tap and small gate of clk drives its registers directly, because the
# tree builder put at least two clkbuf_16 levels below each net that it was
# given, which cost 0.8 to 1.5 ns at ss. Only the other clocks are listed, so
# the clk tree stays as built. The flow passes this string to
# clock_tree_synthesis.
set other_clocks {}
foreach port {axi_clk fe_clk} {
  lappend other_clocks [[[$block findBTerm $port] getNet] getName]
}

# Gates on the other clocks drive their registers from nets that the tree
# builder leaves unbuffered unless they are listed too.
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  set name [$gated_net getName]
  if {$name ni $::clock_branch_nets && $name ni $::clock_tap_nets} {
    lappend other_clocks $name
  }
}
set ::env(CTS_ARGS) "-sink_clustering_enable -repair_clock_nets\
  -buf_list sky130_fd_sc_hd__clkbuf_16 -root_buf sky130_fd_sc_hd__clkbuf_16\
  -clk_nets {[join $other_clocks { }]}"
utl::info FLW 935 "Clock trunk: [llength $::clock_pin_nets] pin inverters for [expr {[llength [concat {*}[lmap net $::clock_pin_nets {$net getITerms}]]] - [llength $::clock_pin_nets]}] feeds."
utl::info FLW 921 "Clock trunk: [llength $::clock_tap_nets] tap nets, [llength $other_clocks] other clock nets for the tree builder."
