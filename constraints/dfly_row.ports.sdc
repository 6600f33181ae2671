source /opt/signoff/sdc.tcl

# loads and drivers
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

set core [at_mean_arrival core_clk]
set axi [at_mean_arrival axi_clk]

# port links, south
set link_in [get_ports {port_in_valid* port_in_flit* port_in_side* port_in_tx_ready* port_out_credit*
  port_out_rx_ready*}]
set link_out [get_ports {port_in_credit* port_in_rx_ready* port_out_valid* port_out_flit* port_out_side*
  port_out_tx_ready*}]
set_input_delay {*}$core -max 425 $link_in
set_input_delay {*}$core -min 0 $link_in
set_output_delay {*}$core -max 425 $link_out
set_output_delay {*}$core -min 0 $link_out

# column spine, north
set spine_in [get_ports {spine_in_valid* spine_in_flit* spine_in_side* spine_in_tx_ready* spine_out_credit*
  spine_out_rx_ready*}]
set spine_out [get_ports {spine_in_credit* spine_in_rx_ready* spine_out_valid* spine_out_flit* spine_out_side*
  spine_out_row* spine_out_tx_ready*}]
set_input_delay {*}$core -max 520 $spine_in
set_input_delay {*}$core -min 0 $spine_in
set_output_delay {*}$core -max 520 $spine_out
set_output_delay {*}$core -min 0 $spine_out

# level vector, west
set_input_delay {*}$core -max 470 [get_ports glv_in*]
set_input_delay {*}$core -min 0 [get_ports glv_in*]
set_output_delay {*}$core -max 470 [get_ports glv_out*]
set_output_delay {*}$core -min 0 [get_ports glv_out*]

# register slave, west
set axi_in [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_awprot* s_axi_wvalid s_axi_wdata* s_axi_wstrb*
  s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_arprot* s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid
  s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$axi -max 943 $axi_in
set_input_delay {*}$axi -min 0 $axi_in
set_output_delay {*}$axi -max 943 $axi_out
set_output_delay {*}$axi -min 0 $axi_out

# resets, west
# Each reset takes the level vector's budget in its own clock. core_rst_n enters one register at the pin;
# axi_rst_n also clears the register slave's readies and responses at the edge that samples it.
set_input_delay {*}$core -max 470 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set_input_delay {*}$axi -max 470 [get_ports axi_rst_n]
set_input_delay {*}$axi -min 0 [get_ports axi_rst_n]

# scan, west
# Tile chains run straight from these pins to tiles up to 760 um away, so the outside keeps 100 ps.
# Bit 36 is the register slave's chain, on axi_clk.
set core_chains {}
for {set bit 0} {$bit < 36} {incr bit} {
  lappend core_chains "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set scan_core_in [get_ports [concat scan_en [lsearch -all -inline $core_chains scan_in*]]]
set scan_core_out [get_ports [lsearch -all -inline $core_chains scan_out*]]
set_input_delay {*}$core -max 100 $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max 100 $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
set_input_delay {*}$axi -max 100 [get_ports {scan_in[36]}]
set_input_delay {*}$axi -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$axi -max 100 [get_ports {scan_out[36]}]
set_output_delay {*}$axi -min 0 [get_ports {scan_out[36]}]
