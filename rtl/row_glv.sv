module row_glv
  import dfly_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic [LEVELS_W-1:0]                glv_in,
  output logic [LEVELS_W-1:0]                tile_glv_in,
  output logic                               tile_glv_moved,

  input  logic [NUM_TILES-1:0][LEVEL_W-1:0]  tile_glv_out,
  output logic [NUM_TILES-1:0][LEVEL_W-1:0]  glv_out
);

  // reset stages 2 to 4
  logic rst_stage2_n;
  logic rst_stage3_n;
  logic rst_stage4_n;
  logic reset;

  always_ff @(posedge clk) begin
    rst_stage2_n <= rst_n;
    rst_stage3_n <= rst_stage2_n;
    rst_stage4_n <= rst_stage3_n;
  end

  assign reset = !rst_stage4_n;

  // The level vector is registered at the west pins and continues to the
  // tiles through the strip registers in the row top. tile_glv_moved marks
  // the cycle after a change, so those registers load only then. The pin
  // register follows glv_in also during a reset, while the strip registers
  // load in every reset cycle, so the tiles leave reset with the router's
  // levels rather than zeros.
  always_ff @(posedge clk) begin
    tile_glv_in <= glv_in;
    tile_glv_moved <= glv_in != tile_glv_in;
  end

  // tile levels, registered above each tile and again at the pins
  always_ff @(posedge clk) begin
    if (reset) begin
      glv_out <= '0;
    end else begin
      glv_out <= tile_glv_out;
    end
  end

endmodule
