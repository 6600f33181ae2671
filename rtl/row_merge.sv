module row_merge
  import dfly_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic [NUM_TILES-1:0]                 merge_out_valid,
  input  logic [NUM_TILES-1:0][ROUTER_W-1:0]   merge_out_router,
  input  logic [NUM_TILES-1:0][LEVELS_W-1:0]   merge_out_levels,
  output logic [NUM_TILES-1:0]                 merge_out_ack,

  output logic                                 merge_in_valid,
  output logic [ROUTER_W-1:0]                  merge_in_router,
  output logic [LEVELS_W-1:0]                  merge_in_levels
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

  logic [NUM_TILES-1:0] select;
  logic [NUM_TILES-1:0] select_next;
  logic [NUM_TILES-1:0] take;
  logic [2:0]           next_tile;
  logic [2:0]           start;
  logic [NUM_TILES-1:0] candidate;
  logic [ROUTER_W-1:0]  take_router;
  logic [LEVELS_W-1:0]  take_levels;

  // The tile to take in each cycle is chosen a cycle ahead, from the offers
  // of the cycle before, so the records from the far tiles pass only the
  // selection multiplexer. An offer stays until it is taken, so a tile that
  // offers now still offers in the next cycle. A tile taken now, or
  // acknowledged now, still shows the taken record and is passed over.
  assign take = select & merge_out_valid;
  assign candidate = merge_out_valid & ~merge_out_ack & ~select;

  // round-robin from the tile after the last one chosen
  always_comb begin
    start = next_tile;
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      if (select[tile]) begin
        start = 3'(tile + 1);
      end
    end
  end

  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : gen_select
    logic [NUM_TILES-1:0] ahead;

    for (genvar other = 0; other < NUM_TILES; other++) begin : gen_other
      assign ahead[other] = 3'(other - start) < 3'(tile - start);
    end

    assign select_next[tile] = candidate[tile] && !(|(ahead & candidate));
  end

  always_comb begin
    take_router = '0;
    take_levels = '0;
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      take_router |= {ROUTER_W{select[tile]}} & merge_out_router[tile];
      take_levels |= {LEVELS_W{select[tile]}} & merge_out_levels[tile];
    end
  end

  // The control registers run ungated. A gate for them would need the
  // offers of the far tiles a whole tree ahead of its registers.
  always_ff @(posedge clk) begin
    if (reset) begin
      merge_out_ack <= '0;
      merge_in_valid <= 1'b0;
      select <= '0;
      next_tile <= '0;
    end else begin
      merge_out_ack <= take;
      merge_in_valid <= |take;
      select <= select_next;
      next_tile <= start;
    end
  end

  // shared record
  always_ff @(posedge clk) begin
    if (|select) begin
      merge_in_router <= take_router;
      merge_in_levels <= take_levels;
    end
  end

endmodule
