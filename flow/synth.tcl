# ENABLE CLOCK GATING
# The stock script maps flops right after its last optimization and has no
# hook there, so dfflibmap is redefined as a proc that gates the enable flops
# first and then runs the built-in pass through the yosys command. Every Yosys
# pass is a Tcl command in this mode, and Tcl's own rename shadows Yosys's.
#
# A group of fewer than eight flops keeps its enable mux. A closed gate draws
# about 1.7 uW at ss against 2.3 uW for an idle flop, so small groups would
# still save a little, but every gate is one more sink for the tree to
# balance, and eight keeps them near 120.
#
# SCE is tied low here and is joined to the scan enable in the floorplan hook.
# The gates get public names, which keeps them through later clean-up, while
# the flops keep their register names for equivalence.
proc dfflibmap {args} {
  clockgate -pos sky130_fd_sc_hd__sdlclkp_4 GATE:CLK:GCLK -tie_lo SCE -min_net_size 8
  yosys rename -enumerate -pattern enable_gate_% t:sky130_fd_sc_hd__sdlclkp_4
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
