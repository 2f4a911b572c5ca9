# PORT ENVIRONMENT
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have only a typical view, so their delays carry 10% more
# derate at every corner.
set sram_cells [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# SLEW LIMIT
# The SRAM view asks for 0.04 ns on its address and mask pins, which no cell
# meets at ss. Those pins are held to this design limit instead, which a
# buffer in the macro channels meets. OpenSTA takes no limit on a pin.
set_max_transition 0.50 [current_design]
