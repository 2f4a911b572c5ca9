# SCAN FLOPS
# Chains are stitched after global placement.
set_dft_config -max_chains 8 -clock_mixing clock_mix
scan_replace

# scan_replace picks the flop with both Q and Q_N, which is 12% larger.
# Each one whose Q_N drives nothing is rebuilt from the Q-only twin.
set db [ord::get_db]
set block [ord::get_db_block]
set rebuilt 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(sky130_fd_sc_hd__s\w*df\w+)bp_(\d)$} [[$inst getMaster] getName] -> family drive]} {
    continue
  }
  if {[[$inst findITerm Q_N] getNet] ne "NULL"} {
    continue
  }
  set twin [$db findMaster ${family}tp_$drive]
  if {$twin eq "NULL"} {
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  incr rebuilt
}
utl::info FLW 901 "Rebuilt $rebuilt scan flops without Q_N."

# PLACEHOLDER SCAN PATHS
# Until the chains are stitched, every scan flop shifts its own output, so no
# scan pin is left floating. The scan enable reaches the flops through one
# buffer for every 64 of them, taken in name order, because a net with
# 10,000 loads held repair_design in its Steiner trees for over 15 minutes.
set scan_enable [$block findNet scan_en]
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_4]
set flops {}
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL" || [$enable getNet] ne "NULL"} {
    continue
  }
  lappend flops [$inst getName]
  set data [$inst findITerm SCD]
  set output [[$inst findITerm Q] getNet]
  if {[$data getNet] eq "NULL" && $output ne "NULL"} {
    $data connect $output
  }
}

# Synthesis inserts its clock gates with SCE tied low. They are moved to the
# scan enable, because a gate that stays closed in shift would stop its flops.
# This follows the flop search, which takes every cell with an open SCE.
set gates {}
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SCE]
  if {[$enable getNet] ne $scan_enable} {
    $enable disconnect
    lappend gates [$inst getName]
  }
}

set loads [lsort [concat $gates $flops]]
for {set first 0} {$first < [llength $loads]} {incr first 64} {
  set group [expr {$first / 64}]
  set buffer [odb::dbInst_create $block $buffer_master scan_enable_buffer_$group]
  set net [odb::dbNet_create $block scan_enable_$group]
  [$buffer findITerm A] connect $scan_enable
  [$buffer findITerm X] connect $net
  foreach name [lrange $loads $first [expr {$first + 63}]] {
    [[$block findInst $name] findITerm SCE] connect $net
  }
}
utl::info FLW 902 "Tied the scan pins of [llength $flops] flops until stitching."
utl::info FLW 903 "Joined [llength $gates] synthesis clock gates to the scan enable."

# HIGH-FANOUT NETS
# With the synthesis buffers removed, enables and resets drive thousands of
# flops. Repair after placement re-estimates such a net at every buffer and
# ran for over 20 minutes, so these nets are buffered by gain here instead.
repair_design -pre_placement
