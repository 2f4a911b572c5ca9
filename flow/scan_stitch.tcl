# SRAM READ CAPTURE
# The capture registers are fixed beside their macros before the chains are
# ordered, so that the chains are stitched through them where they stand.
source [file join [file dirname [info script]] sram_capture.tcl]

# SCAN CHAINS
set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 8

# CLOCK TRACE
# Follows a clock net up through buffers, inverters and clock gates to its
# input port, so a gated clock joins the domain of its root.
proc scan_clock_source {net} {
  set inverted 0
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list [$net getName] $inverted]
    }
    set inst [$driver getInst]
    set inputs [$inst findITerm CLK]
    if {$inputs eq "NULL"} {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs $iterm
        }
      }
    }
    if {[llength $inputs] != 1} {
      return [list [$net getName] $inverted]
    }
    if {[string match *inv* [[$inst getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [[lindex $inputs 0] getNet]
  }
}

# SCAN ENABLE TRACE
proc scan_enable_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
}

# SCAN FLOPS
# Every cell with a scan data pin is a chain element. Clock gates have a test
# enable but no scan data pin, and macros have neither, so both stay out.
set flops {}
set clock_domains {}
set enable_sources {}
set unreached {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    utl::error FLW 911 "Scan flop [$inst getName] has no clock."
  }
  set net_name [$clock_net getName]
  if {![dict exists $clock_domains $net_name]} {
    dict set clock_domains $net_name [scan_clock_source $clock_net]
  }
  lassign [dict get $clock_domains $net_name] domain inverted
  if {$inverted} {
    utl::error FLW 912 "Scan flop [$inst getName] runs on the falling edge of $domain."
  }

  set enable_net [[$inst findITerm SCE] getNet]
  set source ""
  if {$enable_net ne "NULL"} {
    set net_name [$enable_net getName]
    if {![dict exists $enable_sources $net_name]} {
      dict set enable_sources $net_name [scan_enable_source $enable_net]
    }
    set source [dict get $enable_sources $net_name]
  }
  if {$source ne "scan_en"} {
    lappend unreached [$inst getName]
  }

  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend flops [list $inst $domain $x $y]
}
if {[llength $unreached] > 0} {
  utl::error FLW 913 "scan_en does not reach SCE of [llength $unreached] flops, first [lindex $unreached 0]."
}
utl::info FLW 914 "scan_en reaches SCE of all [llength $flops] scan flops."

# PLACEMENT ORDER
# Flops are taken in horizontal bands of 40 um, alternately west to east and
# east to west.
set dbu [$block getDefUnits]
set band_height [expr {40 * $dbu}]
set die_width [[$block getDieArea] xMax]
set keyed {}
foreach flop $flops {
  lassign $flop inst domain x y
  set band [expr {$y / $band_height}]
  set along [expr {$band % 2 ? $die_width - $x : $x}]
  lappend keyed [list [expr {$band * ($die_width + 1) + $along}] $flop]
}
set keyed [lsort -integer -index 0 $keyed]

# Smaller domains go first, so they gather in the first chain and the chains
# change clock as rarely as possible. clk, the largest, comes last, so every
# chain ends in the clock that the scan ports are timed on.
set domain_sizes {}
foreach flop $flops {
  dict incr domain_sizes [lindex $flop 1]
}
set domains {}
dict for {domain size} $domain_sizes {
  lappend domains [list $domain $size]
}
set ordered {}
foreach pair [lsort -integer -index 1 $domains] {
  lassign $pair domain size
  foreach entry $keyed {
    if {[lindex $entry 1 1] eq $domain} {
      lappend ordered [lindex $entry 1]
    }
  }
  utl::info FLW 915 "Clock domain $domain has $size scan flops."
}

# BALANCED CHAINS
# The bands only share the flops out among the chains. Within a chain, each
# run of one domain is then ordered by nearest neighbour, which cut the total
# length from 272 mm to 213 mm on the first placement. The band height made
# less than 4% of difference.
proc scan_nearest_order {elements x y} {
  set ordered {}
  while {[llength $elements] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach element $elements {
      set distance [expr {abs([lindex $element 2] - $x) + abs([lindex $element 3] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set next [lindex $elements $best]
    lappend ordered $next
    set elements [lreplace $elements $best $best]
    set x [lindex $next 2]
    set y [lindex $next 3]
  }
  return $ordered
}

set total [llength $ordered]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  lassign [[$block findBTerm "scan_in\[$chain\]"] getFirstPinLocation] found x y
  set elements {}
  set run {}
  foreach element [lrange $ordered $first $last] {
    if {[llength $run] > 0 && [lindex $element 1] ne [lindex $run 0 1]} {
      set run [scan_nearest_order $run $x $y]
      lappend elements {*}$run
      lassign [lindex $run end] inst domain x y
      set run {}
    }
    lappend run $element
  }
  lappend elements {*}[scan_nearest_order $run $x $y]
  lappend chains $elements
}

# SYNCHRONIZER FIRST STAGES
# A flop whose output feeds one other flop's data pin and nothing else may be
# the first stage of a synchronizer. Such a flop must not end a chain or be
# followed by a lockup latch, because the extra load makes the crossing check
# reject the synchronizer. It is swapped with the flop ahead of it.
proc scan_feeds_one_flop {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return 0
  }
  set load [lindex $loads 0]
  return [expr {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] findMTerm SCD] ne "NULL"}]
}

set swapped 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set elements [lindex $chains $chain]
  set count [llength $elements]
  for {set position 0} {$position < $count} {incr position} {
    set domain [lindex $elements $position 1]
    if {$position + 1 < $count && [lindex $elements [expr {$position + 1}] 1] eq $domain} {
      continue
    }
    set earlier $position
    while {[scan_feeds_one_flop [lindex $elements $earlier 0]]} {
      incr earlier -1
      if {$earlier < 0 || [lindex $elements $earlier 1] ne $domain} {
        utl::error FLW 916 "Chain $chain has no flop of $domain to end its run on."
      }
    }
    if {$earlier != $position} {
      set moved [lindex $elements $earlier]
      lset elements $earlier [lindex $elements $position]
      lset elements $position $moved
      utl::info FLW 921 "Chain $chain: [[lindex $elements $earlier 0] getName] no longer ends its $domain run."
      incr swapped
    }
  }
  lset chains $chain $elements
}
utl::info FLW 917 "Moved $swapped synchronizer stages away from chain and domain ends."

# STITCHING
# A lockup latch clocked by the flop ahead of it is transparent while that
# clock is low. It holds the shifted bit through the next domain's rising
# edge, so a later clock arrival there cannot race the data.
set latch_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]
set report_dir [expr {[info exists ::env(REPORTS_DIR)] ? $::env(REPORTS_DIR) : "."}]
set table [open [file join $report_dir scan_chains.tsv] w]
set order [open [file join $report_dir scan_chain_order.tsv] w]
puts $table "chain\tlength\tfirst\tlast\tdomains\tlockup_latches\twire_mm"
puts $order "chain\tposition\tinstance\tdomain"
set latch_count 0

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set input_port [$block findBTerm "scan_in\[$chain\]"]
  set output_port [$block findBTerm "scan_out\[$chain\]"]
  if {$input_port eq "NULL" || $output_port eq "NULL"} {
    utl::error FLW 918 "Port scan_in\[$chain\] or scan_out\[$chain\] is missing."
  }
  set previous_net [$input_port getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "scan_in_$chain"]
    $input_port connect $previous_net
  }
  set previous_x [lindex [$input_port getFirstPinLocation] 1]
  set previous_y [lindex [$input_port getFirstPinLocation] 2]
  set previous_inst NULL
  set previous_domain ""
  set crossed {}
  set latches {}
  set wire 0
  set position 0

  foreach element [lindex $chains $chain] {
    lassign $element inst domain x y

    if {$previous_domain ne "" && $domain ne $previous_domain} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$latch_count"]
      set latch_output [odb::dbNet_create $block "scan_lockup_${latch_count}_q"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_output
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      lappend latches [$latch getName]
      puts $order "$chain\t-\t[$latch getName]\tlockup $previous_domain"
      set previous_net $latch_output
      incr latch_count
    }
    if {$domain ne $previous_domain} {
      lappend crossed $domain
    }

    set data [$inst findITerm SCD]
    $data disconnect
    $data connect $previous_net
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_q_[$inst getId]"]
    }
    puts $order "$chain\t$position\t[$inst getName]\t$domain"

    set wire [expr {$wire + abs($x - $previous_x) + abs($y - $previous_y)}]
    set previous_x $x
    set previous_y $y
    set previous_net [$output getNet]
    set previous_inst $inst
    set previous_domain $domain
    incr position
  }

  # Scan outputs are tied low in the RTL. The tie cell is removed and a
  # buffer keeps the port load off the last flop's functional net.
  set output_net [$output_port getNet]
  if {$output_net eq "NULL"} {
    set output_net [odb::dbNet_create $block "scan_out_$chain"]
    $output_port connect $output_net
  }
  foreach iterm [$output_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set tie [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach pin [$tie getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $tie
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm X] connect $output_net
  $buffer setLocation {*}[$previous_inst getLocation]
  $buffer setPlacementStatus PLACED
  set wire [expr {$wire + abs([lindex [$output_port getFirstPinLocation] 1] - $previous_x) \
                        + abs([lindex [$output_port getFirstPinLocation] 2] - $previous_y)}]

  set elements [lindex $chains $chain]
  set first_name [[lindex $elements 0 0] getName]
  set last_name [[lindex $elements end 0] getName]
  set latch_names [expr {[llength $latches] ? [join $latches ,] : "-"}]
  puts $table [format "%d\t%d\t%s\t%s\t%s\t%s\t%.1f" $chain [llength $elements] $first_name \
    $last_name [join $crossed ">"] $latch_names [expr {$wire / 1000.0 / $dbu}]]
  utl::info FLW 919 [format "Chain %d: %d flops, %s, %d lockup latches, %.1f mm." $chain \
    [llength $elements] [join $crossed ">"] [llength $latches] [expr {$wire / 1000.0 / $dbu}]]
}
close $table
close $order

utl::info FLW 920 "Stitched [llength $ordered] flops into $chain_count chains with $latch_count lockup latches."

# SCAN ENABLE TREE
# The floorplan hook fed the scan enable to its loads through one buffer for
# every 64 of them in name order, so each buffer's net spans the core. Both
# modes hold scan_en by case analysis, so repair leaves the net alone, and
# the port then drove those buffers with about 17.7 ns of slew at ss (run t2).
# Now that the loads have places, the buffers are replaced by a tree built
# by halving each group of loads across its longer side: leaf buffers drive
# at most 24 pins, the next level 16 buffers and every level above it 4.
# Run r3 stopped at 16 buffers and left them and the RTL clock gates' test
# enables on the port net, with 3.6 ns of slew at ss across the die. The tree
# now takes every load and ends in one root, which a buffer at the pin drives.
proc scan_enable_groups {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 0]
    lappend ys [lindex $item 1]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
  set items [lsort -integer -index $axis $items]
  set half [expr {[llength $items] / 2}]
  return [concat [scan_enable_groups [lrange $items 0 [expr {$half - 1}]] $limit] \
                 [scan_enable_groups [lrange $items $half end] $limit]]
}

proc scan_enable_load {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm
}

set scan_enable [$block findNet scan_en]
set loads {}
set buffers 0
foreach iterm [$scan_enable getITerms] {
  set inst [$iterm getInst]
  if {![string match scan_enable_buffer_* [$inst getName]]} {
    if {[$iterm isInputSignal]} {
      lappend loads [scan_enable_load $iterm]
    }
    continue
  }
  set net [[$inst findITerm X] getNet]
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      lappend loads [scan_enable_load $load]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr buffers
}
if {!$buffers} {
  utl::error FLW 922 "The scan enable has no distribution buffers to replace."
}
set load_count [llength $loads]
set level 0
set limit 24
set tree_buffers 0
while {[llength $loads] > 1} {
  set master [$db findMaster [lindex {sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_16} [expr {min($level, 2)}]]]
  set next {}
  set index 0
  foreach group [scan_enable_groups $loads $limit] {
    set buffer [odb::dbInst_create $block $master scan_enable_tree_${level}_$index]
    set net [odb::dbNet_create $block scan_enable_${level}_$index]
    [$buffer findITerm X] connect $net
    set sum_x 0
    set sum_y 0
    foreach item $group {
      lassign $item x y iterm
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list $x $y [$buffer findITerm A]]
    incr index
    incr tree_buffers
  }
  set loads $next
  set limit [expr {$level ? 4 : 16}]
  incr level
}

# The root's run from the pin is driven by a buffer beside the pin.
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set root_input [lindex $loads 0 2]
set pin_buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_16] scan_enable_pin]
set pin_net [odb::dbNet_create $block scan_enable_root]
[$pin_buffer findITerm A] connect $scan_enable
[$pin_buffer findITerm X] connect $pin_net
$root_input disconnect
$root_input connect $pin_net
set core [$block getCoreArea]
set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax])}]
set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax])}]
$pin_buffer setLocation $x $y
$pin_buffer setPlacementStatus PLACED
incr tree_buffers
utl::info FLW 923 "Scan enable: $load_count loads under $tree_buffers buffers in $level levels and a pin buffer."

global_connect
