# The clock ports have no driving cell here, because write_timing_model would count it into every arc of the view.
create_clock -name core_clk -period 943 [get_ports core_clk]
create_generated_clock -name axi_clk -source [get_ports core_clk] -divide_by 2 [get_ports axi_clk]

source constraints/dfly_row.ports.sdc
