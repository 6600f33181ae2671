`timescale 1ns/1ps

package idle_gates_pkg;

  // The longest row-top pipeline that ends at no pin is a configuration write, which reaches the tiles within
  // eight cycles of its accepting edge. Twice that covers it and the registered gate enables.
  localparam int SETTLE_CYCLES = 16;
  localparam int WINDOW_CYCLES = 16;

  realtime last_activity = 0.0;
  realtime last_edge = 0.0;
  realtime period = 0.0;
  longint  flits = 0;
  realtime last_open [string];
  realtime last_test [string];

endpackage

module idle_gate_probe (
  input logic clk,
  input logic enable,
  input logic test_enable
);

  string path;

  // the probe's own name, less the probe and any block inside it
  initial begin
    string own;
    own = $sformatf("%m");
    path = own;
    for (int i = 0; i + 13 <= own.len(); i++) begin
      if (own.substr(i, i + 12) == ".u_idle_probe") begin
        path = own.substr(0, i - 1);
        break;
      end
    end
    idle_gates_pkg::last_open[path] = -1.0;
    idle_gates_pkg::last_test[path] = -1.0;
  end

  // the kit's gate latches its enables while the clock is low, so the values before the edge decide it
  always @(posedge clk) begin
    if (enable) idle_gates_pkg::last_open[path] = $realtime;
    if (test_enable) idle_gates_pkg::last_test[path] = $realtime;
  end

endmodule

module idle_gate_activity (
  input logic                         clk,
  input logic                         active,
  input logic [dfly_pkg::LEVELS_W-1:0] glv_in,
  input logic [dfly_pkg::NUM_TILES-1:0] port_in_valid
);
  import idle_gates_pkg::*;

  logic [dfly_pkg::LEVELS_W-1:0] glv_last;
  realtime                       edge_before = 0.0;

  always @(posedge clk) begin
    if (edge_before > 0.0) period = $realtime - edge_before;
    edge_before = $realtime;
    last_edge = $realtime;
    flits += $countones(port_in_valid);
    if (active || glv_in !== glv_last) last_activity = $realtime;
    glv_last = glv_in;
  end

  function automatic longint cycles_after(realtime moment);
    return longint'((moment - last_activity) / period);
  endfunction

  final begin
    realtime settled;
    int      gates;
    int      tile_gates;
    int      open_gates;
    longint  latest;
    string   where;
    string   latest_gate;
    settled = last_activity + SETTLE_CYCLES * period;
    gates = 0;
    tile_gates = 0;
    open_gates = 0;
    latest = -1;
    latest_gate = "none";

    foreach (last_open[path]) begin
      where = path;
      for (int i = 0; i + 4 <= path.len(); i++) begin
        if (path.substr(i, i + 3) == "dut.") begin
          where = path.substr(i + 4, path.len() - 1);
          break;
        end
      end

      // row top only
      if (where.substr(0, 6) == "u_tile_") begin
        tile_gates++;
        continue;
      end
      gates++;

      if (last_open[path] < 0.0) begin
        $display("idle_gates: FAIL %s never opened, so its probe sees nothing", where);
        open_gates++;
      end else if (last_open[path] > settled) begin
        $display("idle_gates: FAIL %s open, enable high %0d cycles after the last transfer at the row pins (settling %0d)",
                 where, cycles_after(last_open[path]), SETTLE_CYCLES);
        open_gates++;
      end else if (cycles_after(last_open[path]) > latest) begin
        latest = cycles_after(last_open[path]);
        latest_gate = where;
      end
      if (last_test[path] > settled) begin
        $display("idle_gates: FAIL %s test enable high %0d cycles after the last transfer at the row pins",
                 where, cycles_after(last_test[path]));
        open_gates++;
      end
    end

    if (flits == 0) begin
      $display("idle_gates: FAIL no flit entered the row, so the run shows no gate closing after traffic");
      open_gates++;
    end
    if (last_edge - settled < WINDOW_CYCLES * period) begin
      $display("idle_gates: FAIL the run ends %0d cycles after the last transfer, %0d needed",
               cycles_after(last_edge), SETTLE_CYCLES + WINDOW_CYCLES);
      open_gates++;
    end
    if (gates == 0) begin
      $display("idle_gates: FAIL no clock gate found in the row top");
      open_gates++;
    end

    // A gate whose enable last rose before the last transfer at the row pins is not counted as the last to close.
    if (open_gates == 0 && latest >= 0)
      $display("idle_gates: PASS %0d row-top gates closed from %0d to %0d cycles after the last transfer, last to close %s after %0d cycles, %0d tile gates not checked",
               gates, SETTLE_CYCLES, cycles_after(last_edge), latest_gate, latest, tile_gates);
    else if (open_gates == 0)
      $display("idle_gates: PASS %0d row-top gates closed from %0d to %0d cycles after the last transfer, every enable last high before that transfer, %0d tile gates not checked",
               gates, SETTLE_CYCLES, cycles_after(last_edge), tile_gates);
  end

endmodule

bind clock_gate idle_gate_probe u_idle_probe (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable)
);

bind dfly_row idle_gate_activity u_idle_activity (
  .clk           (core_clk),
  .active        (!core_rst_n || !axi_rst_n || (|port_in_valid) || (|port_in_credit) || (|port_out_valid) ||
                  (|port_out_credit) || (|spine_out_valid) || (|spine_out_credit) || (|spine_in_valid) ||
                  (|spine_in_credit) || s_axi_awvalid || s_axi_wvalid || s_axi_arvalid || s_axi_bvalid ||
                  s_axi_rvalid),
  .glv_in        (glv_in),
  .port_in_valid (port_in_valid)
);

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic open;

  always_latch if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;

endmodule
