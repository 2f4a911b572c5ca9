set out $::env(VIEWS_OUT)
read_db $::env(VIEWS_ODB)

# ABSTRACT
# Signals use met1 to met5, so every layer that carries wiring is blocked
# over the area that the layout occupies, and only the pins stay open.
set lef $out/wexford_dmd.lef
write_abstract_lef -bloat_occupied_layers $lef

set file [open $lef]
set abstract [read $file]
close $file
set file [open $lef w]
puts $file "# Written by make views (views/views.mk, views/abstract.tcl) from $::env(VIEWS_ODB)"
puts -nonewline $file $abstract
close $file

# NETLISTS
# Fill, decap and tap cells carry no signal and are left out of the plain
# netlist. The netlist with supply pins keeps them for LVS.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { $inst getMaster }]] {
  set signals [lmap term [$master getMTerms] { if {[$term getSigType] in {POWER GROUND}} continue; set term }]
  if {![llength $signals]} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $out/wexford_dmd.v
write_verilog -include_pwr_gnd $out/wexford_dmd.pg.v

# PORT LIST
set ports [open $out/ports.txt w]
foreach term [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getBTerms]] {
  puts $ports "[$term getName] [string tolower [$term getIoType]] [string tolower [$term getSigType]]"
}
close $ports
