# conb_1 abutting some cells breaks npc.2, so it keeps one site free on each
# side through every legalization.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
