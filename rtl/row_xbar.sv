module row_xbar
  import dfly_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  output logic                             tile_rst_n,
  output logic                             column_reset,

  input  logic [NUM_TILES-1:0]             xb_valid,
  input  logic [NUM_TILES-1:0][FLIT_W-1:0] xb_flit,
  input  logic [NUM_TILES-1:0][SIDE_W-1:0] xb_side,
  input  logic [NUM_TILES-1:0][2:0]        xb_row,
  input  logic [NUM_TILES-1:0]             grant,

  input  logic [NUM_VCS-1:0]               spine_out_credit,
  output logic [NUM_VCS-1:0]               spine_credit,
  input  logic                             spine_out_rx_ready,
  output logic                             spine_ready,
  output logic                             spine_out_tx_ready,

  output logic                             spine_out_valid,
  output logic [FLIT_W-1:0]                spine_out_flit,
  output logic [SIDE_W-1:0]                spine_out_side,
  output logic [2:0]                       spine_out_row
);

  // Reset stage 2 serves this column and the tile below it. It sits in this
  // instance so that synthesis keeps one register per column.
  logic rst_stage3_n;
  logic rst_stage4_n;
  logic reset;

  always_ff @(posedge clk) begin
    tile_rst_n <= rst_n;
    rst_stage3_n <= tile_rst_n;
    rst_stage4_n <= rst_stage3_n;
  end

  assign reset = !rst_stage4_n;
  assign column_reset = reset;

  // Credits and the receiver's ready from the spine are registered together,
  // so the allocator sees a credit no earlier than the ready that allows it.
  always_ff @(posedge clk) begin
    if (reset) begin
      spine_credit <= '0;
      spine_ready <= 1'b0;
    end else begin
      spine_credit <= spine_out_credit;
      spine_ready <= spine_out_rx_ready;
    end
  end

  // The allocator's credit counters leave reset in the same cycle as this
  // column, so the column drives their ready at the north pins.
  always_ff @(posedge clk) begin
    spine_out_tx_ready <= !reset;
  end

  logic                 column_clk;
  logic                 column_enable;
  logic [NUM_TILES-1:0] grant_delay;
  logic [NUM_TILES-1:0] lane_select;
  logic                 lane_load_q;

  assign column_enable = reset || (|grant_delay) || (|lane_select) || lane_load_q || spine_out_valid;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (column_enable),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  // grant delayed to the lane's cycle
  //
  // The first stage runs ungated. A gate over it would need the grant from
  // the middle of the strip a whole tree ahead of its registers.
  always_ff @(posedge clk) begin
    if (reset) begin
      grant_delay <= '0;
    end else begin
      grant_delay <= grant;
    end
  end

  always_ff @(posedge column_clk) begin
    if (reset) begin
      lane_select <= '0;
    end else begin
      lane_select <= grant_delay;
    end
  end

  // column multiplexer
  logic              lane_valid;
  logic [FLIT_W-1:0] lane_flit;
  logic [SIDE_W-1:0] lane_side;
  logic [2:0]        lane_row;

  always_comb begin
    lane_valid = 1'b0;
    lane_flit = '0;
    lane_side = '0;
    lane_row = '0;
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      lane_valid |= lane_select[tile] && xb_valid[tile];
      lane_flit |= {FLIT_W{lane_select[tile]}} & xb_flit[tile];
      lane_side |= {SIDE_W{lane_select[tile]}} & xb_side[tile];
      lane_row |= {3{lane_select[tile]}} & xb_row[tile];
    end
  end

  // lane register
  // The multiplexer sits where the eight lanes meet, which can be a tile row's length from this column's
  // spine_out register, so the selected lane is registered before it travels to the column.
  logic              lane_valid_q;
  logic [FLIT_W-1:0] lane_flit_q;
  logic [SIDE_W-1:0] lane_side_q;
  logic [2:0]        lane_row_q;

  always_ff @(posedge column_clk) begin
    if (reset) begin
      lane_valid_q <= 1'b0;
      lane_load_q <= 1'b0;
    end else begin
      lane_valid_q <= lane_valid;
      lane_load_q <= |lane_select;
    end

    if (|lane_select) begin
      lane_flit_q <= lane_flit;
      lane_side_q <= lane_side;
      lane_row_q <= lane_row;
    end
  end

  // spine_out register
  always_ff @(posedge column_clk) begin
    if (reset) begin
      spine_out_valid <= 1'b0;
    end else begin
      spine_out_valid <= lane_valid_q;
    end

    if (lane_load_q) begin
      spine_out_flit <= lane_flit_q;
      spine_out_side <= lane_side_q;
      spine_out_row <= lane_row_q;
    end
  end

endmodule
