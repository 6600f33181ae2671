# core clock
create_clock -name core_clk -period 943 [get_ports core_clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports core_clk]

# register slave clock
create_generated_clock -name axi_clk -source [get_ports core_clk] -divide_by 2 [get_ports axi_clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports axi_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

source constraints/grade.sdc

source constraints/dfly_row.ports.sdc

# scan_en stays free here, unlike in functional sign-off, so that placement and repair see every shift path.
# It only switches while both clocks run at the 10 ns shift period, so its paths get one shift period: ten core
# periods, or five of axi_clk. Both multipliers count periods of the capturing clock (-end). With the hold
# multiplier counted in core periods (the default -start), the hold check into axi_clk registers fell 8.5 ns
# after the launch, and the hold stage of run F1 put about 8 ns of delay cells on that branch of scan_en.
set_multicycle_path -setup -end 10 -from [get_ports scan_en] -to [get_clocks core_clk]
set_multicycle_path -hold -end 9 -from [get_ports scan_en] -to [get_clocks core_clk]
set_multicycle_path -setup -end 5 -from [get_ports scan_en] -to [get_clocks axi_clk]
set_multicycle_path -hold -end 4 -from [get_ports scan_en] -to [get_clocks axi_clk]
