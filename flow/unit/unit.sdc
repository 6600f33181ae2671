create_clock -name core_clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

source constraints/grade.sdc

# scan held off
set_case_analysis 0 [get_ports scan_en]

# The unit's inputs and outputs get the whole period. Paths through them are reported apart from the
# register paths, because in the row their budget depends on the wire to the tiles.
set unit_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $unit_inputs
set_input_delay 0 -clock core_clk $unit_inputs
set_load 4 [all_outputs]
set_output_delay 0 -clock core_clk [all_outputs]
