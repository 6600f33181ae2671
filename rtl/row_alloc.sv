module row_alloc
  import dfly_pkg::*;
(
  input  logic                                                    clk,
  input  logic                                                    rst_n,
  input  logic                                                    scan_en,

  input  logic [NUM_TILES-1:0][NUM_VCS*REQ_COUNT_W-1:0]           req_count,
  input  logic [NUM_TILES-1:0][NUM_VCS*REQ_DEPTH*REQ_ENTRY_W-1:0] req_entry,
  input  logic [NUM_COLS-1:0][NUM_VCS-1:0]                        spine_credit,
  input  logic [NUM_COLS-1:0]                                     spine_rx_ready,

  output logic [NUM_TILES-1:0]                                    gnt_valid,
  output logic [NUM_TILES-1:0][1:0]                               gnt_vc,
  output logic [NUM_COLS-1:0][NUM_TILES-1:0]                      column_grant
);

  localparam int CREDIT_W = 6;
  localparam int LAG_W = CREDIT_W + 1;
  localparam int VC_PAIRS = NUM_VCS * (NUM_VCS - 1) / 2;
  localparam int TILE_PAIRS = NUM_TILES * (NUM_TILES - 1) / 2;
  localparam int STATE_COPIES = 4;
  localparam int TILES_PER_COPY = NUM_TILES / STATE_COPIES;

  // request entry {head, tail, column, out_vc}
  localparam int ENTRY_HEAD = 6;
  localparam int ENTRY_TAIL = 5;
  localparam int ENTRY_COLUMN = 2;

  // bit of a triangular priority matrix, first < second
  function automatic int pair_index(int first, int second, int size);
    return first * size - first * (first + 1) / 2 + second - first - 1;
  endfunction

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

  // Output state is kept one cycle late. The last cycle's grants are
  // registered and applied on top of the lagged state in this cycle, so the
  // state update is off the allocation loop.
  logic [NUM_TILES-1:0][NUM_VCS-1:0]               picked_last;
  logic [NUM_TILES-1:0][NUM_VCS-1:0]               granted_last;
  logic [NUM_TILES-1:0][NUM_VCS-1:0]               granted_before;
  logic [NUM_COLS-1:0][NUM_VCS-1:0][LAG_W-1:0]     credit_lag;
  logic [NUM_COLS-1:0][NUM_VCS-1:0]                consume_last;
  logic [NUM_COLS-1:0]                             rx_ready_last;
  logic [NUM_TILES-1:0][VC_PAIRS-1:0]              vc_order_lag;
  logic [NUM_COLS-1:0][TILE_PAIRS-1:0]             tile_order_lag;

  // State clock gate. The input registers have no gate of their own above
  // the per-tile enables, because a shared gate has to see the requests of
  // the far tiles a whole tree ahead of its registers.
  logic state_clk;
  logic state_enable;

  clock_gate u_gate_state (
    .clk         (clk),
    .enable      (state_enable),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  // input register, cycle 6
  //
  // A request reflects the grants made up to four cycles before it is
  // allocated. The grants of two and three cycles before are known here, so
  // the two entries after them are taken now, and allocation chooses between
  // them by the grant of the cycle before. Entries are stored decoded, and
  // all zero when they do not exist.
  logic [NUM_TILES-1:0][NUM_VCS-1:0][1:0][NUM_COLS-1:0] column_hot;
  logic [NUM_TILES-1:0][NUM_VCS-1:0][1:0][NUM_COLS-1:0] column_hot_q;
  logic [NUM_TILES-1:0][NUM_VCS-1:0][1:0][NUM_VCS-1:0]  out_vc_hot;
  logic [NUM_TILES-1:0][NUM_VCS-1:0][1:0][NUM_VCS-1:0]  out_vc_hot_q;
  logic [NUM_TILES-1:0][NUM_VCS-1:0][1:0]               head;
  logic [NUM_TILES-1:0][NUM_VCS-1:0][1:0]               head_q;
  logic [NUM_TILES-1:0][NUM_VCS-1:0][1:0]               tail;
  logic [NUM_TILES-1:0][NUM_VCS-1:0][1:0]               tail_q;
  logic [NUM_TILES-1:0]                                 column_hot_any_q;
  logic [NUM_TILES-1:0]                                 tile_load;

  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : gen_input
    for (genvar vc = 0; vc < NUM_VCS; vc++) begin : gen_vc
      logic [REQ_COUNT_W-1:0] count;
      logic [1:0]             skip;

      assign count = req_count[tile][vc*REQ_COUNT_W +: REQ_COUNT_W];
      assign skip = 2'(granted_last[tile][vc]) + 2'(granted_before[tile][vc]);

      for (genvar index = 0; index < 2; index++) begin : gen_candidate
        logic [1:0]             position;
        logic [REQ_ENTRY_W-1:0] entry;
        logic                   exists;

        assign position = skip + 2'(index);
        assign entry = req_entry[tile][(vc*REQ_DEPTH + int'(position))*REQ_ENTRY_W +: REQ_ENTRY_W];
        assign exists = count > REQ_COUNT_W'(skip) + REQ_COUNT_W'(index);

        for (genvar column = 0; column < NUM_COLS; column++) begin : gen_column
          assign column_hot[tile][vc][index][column] = exists && entry[ENTRY_COLUMN +: 3] == 3'(column);
        end

        for (genvar out_vc = 0; out_vc < NUM_VCS; out_vc++) begin : gen_out_vc
          assign out_vc_hot[tile][vc][index][out_vc] = exists && entry[1:0] == 2'(out_vc);
        end

        assign head[tile][vc][index] = exists && entry[ENTRY_HEAD];
        assign tail[tile][vc][index] = exists && entry[ENTRY_TAIL];
      end
    end

    assign tile_load[tile] = (|req_count[tile]) || (|column_hot_q[tile]);

    // The state gate's enable reads one bit per tile, which holds the OR of
    // the tile's entries. The OR of all 512 entry bits would have to settle
    // a whole tree ahead of the registers.
    always_ff @(posedge clk) begin
      if (reset) begin
        column_hot_q[tile] <= '0;
        column_hot_any_q[tile] <= 1'b0;
      end else if (tile_load[tile]) begin
        column_hot_q[tile] <= column_hot[tile];
        column_hot_any_q[tile] <= |column_hot[tile];
      end

      if (tile_load[tile]) begin
        out_vc_hot_q[tile] <= out_vc_hot[tile];
        head_q[tile] <= head[tile];
        tail_q[tile] <= tail[tile];
      end
    end
  end

  // grants of the last cycle
  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : gen_granted_last
    assign granted_last[tile] = gnt_valid[tile] ? picked_last[tile] : '0;
  end

  // Output VCs open in this cycle. A body or tail flit always targets an
  // output VC that its own input VC owns, and a head never targets one that
  // its input VC still owns, so a body or tail needs only a credit and a
  // head needs a credit and a free output VC. Each of the four copies of the
  // output state serves two tiles, which keeps the loads of each state bit
  // near it. The copies hold the same values.
  logic [STATE_COPIES-1:0][NUM_COLS-1:0][NUM_VCS-1:0] credit_ready;
  logic [STATE_COPIES-1:0][NUM_COLS-1:0][NUM_VCS-1:0] open_head;

  // considered entry of each input VC, chosen by the grant of the last cycle
  logic [NUM_TILES-1:0][NUM_VCS-1:0][NUM_COLS-1:0] considered_column;
  logic [NUM_TILES-1:0][NUM_VCS-1:0][NUM_VCS-1:0]  considered_out_vc;
  logic [NUM_TILES-1:0][NUM_VCS-1:0]               considered_head;
  logic [NUM_TILES-1:0][NUM_VCS-1:0]               considered_tail;
  logic [NUM_TILES-1:0][NUM_VCS-1:0]               eligible;

  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : gen_eligible
    for (genvar vc = 0; vc < NUM_VCS; vc++) begin : gen_vc
      logic [NUM_COLS-1:0] column_open;

      assign considered_column[tile][vc] = column_hot_q[tile][vc][granted_last[tile][vc]];
      assign considered_out_vc[tile][vc] = out_vc_hot_q[tile][vc][granted_last[tile][vc]];
      assign considered_head[tile][vc] = head_q[tile][vc][granted_last[tile][vc]];
      assign considered_tail[tile][vc] = tail_q[tile][vc][granted_last[tile][vc]];

      for (genvar column = 0; column < NUM_COLS; column++) begin : gen_column
        assign column_open[column] = |(considered_out_vc[tile][vc]
          & (considered_head[tile][vc] ? open_head[tile / TILES_PER_COPY][column]
                                       : credit_ready[tile / TILES_PER_COPY][column]));
      end

      assign eligible[tile][vc] = |(considered_column[tile][vc] & column_open);
    end
  end

  // The arbiters' order registers also lag by one cycle. The grants of the
  // last cycle are applied to them here.
  logic [NUM_TILES-1:0][VC_PAIRS-1:0]  vc_order;
  logic [NUM_COLS-1:0][TILE_PAIRS-1:0] tile_order;

  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : gen_vc_order
    for (genvar first = 0; first < NUM_VCS; first++) begin : gen_first
      for (genvar second = first + 1; second < NUM_VCS; second++) begin : gen_second
        assign vc_order[tile][pair_index(first, second, NUM_VCS)] = !granted_last[tile][first]
          && (granted_last[tile][second] || vc_order_lag[tile][pair_index(first, second, NUM_VCS)]);
      end
    end
  end

  for (genvar column = 0; column < NUM_COLS; column++) begin : gen_tile_order
    for (genvar first = 0; first < NUM_TILES; first++) begin : gen_first
      for (genvar second = first + 1; second < NUM_TILES; second++) begin : gen_second
        assign tile_order[column][pair_index(first, second, NUM_TILES)] = !column_grant[column][first]
          && (column_grant[column][second] || tile_order_lag[column][pair_index(first, second, NUM_TILES)]);
      end
    end
  end

  // input arbitration, least recently granted VC per tile
  logic [NUM_TILES-1:0][NUM_VCS-1:0]  vc_pick;
  logic [NUM_TILES-1:0][1:0]          vc_pick_index;
  logic [NUM_TILES-1:0][NUM_VCS-1:0]  pick_out_vc;
  logic [NUM_TILES-1:0]               pick_head;
  logic [NUM_TILES-1:0]               pick_tail;
  logic [NUM_COLS-1:0][NUM_TILES-1:0] column_request;

  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : gen_vc_arbiter
    for (genvar vc = 0; vc < NUM_VCS; vc++) begin : gen_vc
      logic [NUM_VCS-1:0] ahead;

      for (genvar other = 0; other < NUM_VCS; other++) begin : gen_other
        if (other < vc) begin : gen_lower
          assign ahead[other] = vc_order[tile][pair_index(other, vc, NUM_VCS)];
        end else if (other > vc) begin : gen_higher
          assign ahead[other] = !vc_order[tile][pair_index(vc, other, NUM_VCS)];
        end else begin : gen_self
          assign ahead[other] = 1'b0;
        end
      end

      assign vc_pick[tile][vc] = eligible[tile][vc] && !(|(ahead & eligible[tile]));
    end

    always_comb begin
      vc_pick_index[tile] = '0;
      pick_out_vc[tile] = '0;
      for (int vc = 0; vc < NUM_VCS; vc++) begin
        if (vc_pick[tile][vc]) begin
          vc_pick_index[tile] |= 2'(vc);
          pick_out_vc[tile] |= considered_out_vc[tile][vc];
        end
      end
    end

    assign pick_head[tile] = |(vc_pick[tile] & considered_head[tile]);
    assign pick_tail[tile] = |(vc_pick[tile] & considered_tail[tile]);

    for (genvar column = 0; column < NUM_COLS; column++) begin : gen_column
      logic [NUM_VCS-1:0] targets;

      for (genvar vc = 0; vc < NUM_VCS; vc++) begin : gen_vc_target
        assign targets[vc] = considered_column[tile][vc][column];
      end

      assign column_request[column][tile] = |(vc_pick[tile] & targets);
    end
  end

  // output arbitration, least recently granted tile per column
  logic [NUM_COLS-1:0][NUM_TILES-1:0] column_win;
  logic [NUM_TILES-1:0]               tile_granted;

  for (genvar column = 0; column < NUM_COLS; column++) begin : gen_column_arbiter
    for (genvar tile = 0; tile < NUM_TILES; tile++) begin : gen_tile
      logic [NUM_TILES-1:0] ahead;

      for (genvar other = 0; other < NUM_TILES; other++) begin : gen_other
        if (other < tile) begin : gen_lower
          assign ahead[other] = tile_order[column][pair_index(other, tile, NUM_TILES)];
        end else if (other > tile) begin : gen_higher
          assign ahead[other] = !tile_order[column][pair_index(tile, other, NUM_TILES)];
        end else begin : gen_self
          assign ahead[other] = 1'b0;
        end
      end

      assign column_win[column][tile] = column_request[column][tile] && !(|(ahead & column_request[column]));
    end
  end

  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : gen_granted
    logic [NUM_COLS-1:0] wins;

    for (genvar column = 0; column < NUM_COLS; column++) begin : gen_column
      assign wins[column] = column_win[column][tile];
    end

    assign tile_granted[tile] = |wins;
  end

  // Each column's grant takes a credit of the winner's output VC. Claim and
  // vacate follow from it and the winner's head and tail in the next cycle,
  // which keeps the column result's load small.
  logic [NUM_COLS-1:0][NUM_VCS-1:0] consume;
  logic [NUM_COLS-1:0]              winner_head;
  logic [NUM_COLS-1:0]              winner_tail;

  for (genvar column = 0; column < NUM_COLS; column++) begin : gen_winner
    always_comb begin
      consume[column] = '0;
      winner_head[column] = 1'b0;
      winner_tail[column] = 1'b0;
      for (int tile = 0; tile < NUM_TILES; tile++) begin
        if (column_win[column][tile]) begin
          consume[column] |= pick_out_vc[tile];
          winner_head[column] |= pick_head[tile];
          winner_tail[column] |= pick_tail[tile];
        end
      end
    end
  end

  assign state_enable = reset || (|column_hot_any_q) || (|granted_last) || (|granted_before);

  // grants and history
  always_ff @(posedge state_clk) begin
    if (reset) begin
      granted_before <= '0;
      gnt_valid <= '0;
      column_grant <= '0;
      consume_last <= '0;
    end else begin
      granted_before <= granted_last;
      gnt_valid <= tile_granted;
      column_grant <= column_win;
      consume_last <= consume;
    end
  end

  always_ff @(posedge state_clk) begin
    picked_last <= vc_pick;
  end

  // The tile reads gnt_vc only with gnt_valid, so the picked VC is loaded
  // whether or not its column grants it, which keeps the column result off
  // this register.
  always_ff @(posedge state_clk) begin
    gnt_vc <= vc_pick_index;
  end

  // arbitration order, lower index first after reset
  always_ff @(posedge state_clk) begin
    if (reset) begin
      vc_order_lag <= '1;
      tile_order_lag <= '1;
    end else begin
      vc_order_lag <= vc_order;
      tile_order_lag <= tile_order;
    end
  end

  // Spine credits, held at zero while the column's receiver is not ready.
  // The lagged count still includes the credit of the last cycle's grant, so
  // it needs a seventh bit when the spine has returned all 63. A grant made
  // in the cycle that cleared the count takes nothing from it.
  //
  // The credit registers run ungated, here and in the state copies, because
  // a gate over them would need the credits and ready bits of all eight
  // columns a whole tree ahead. Without a credit, a pending grant or a ready
  // change they load their own value.
  always_ff @(posedge clk) begin
    rx_ready_last <= spine_rx_ready;
  end

  logic [NUM_COLS-1:0]              credit_clear;
  logic [NUM_COLS-1:0][NUM_VCS-1:0] credit_one_next;
  logic [NUM_COLS-1:0][NUM_VCS-1:0] credit_two_next;

  assign credit_clear = {NUM_COLS{reset}} | ~spine_rx_ready;

  for (genvar column = 0; column < NUM_COLS; column++) begin : gen_credit
    for (genvar vc = 0; vc < NUM_VCS; vc++) begin : gen_vc
      logic [LAG_W-1:0] credit_kept;

      assign credit_kept = credit_lag[column][vc] - LAG_W'(consume_last[column][vc] && rx_ready_last[column]);
      assign credit_one_next[column][vc] = spine_credit[column][vc] || credit_kept != '0;
      assign credit_two_next[column][vc] = spine_credit[column][vc] ? credit_kept != '0 : credit_kept > LAG_W'(1);

      always_ff @(posedge clk) begin
        if (credit_clear[column]) begin
          credit_lag[column][vc] <= '0;
        end else begin
          credit_lag[column][vc] <= credit_kept + LAG_W'(spine_credit[column][vc]);
        end
      end
    end
  end

  // output state copies: credits of one and of two flits, last grants and busy output VCs
  for (genvar copy = 0; copy < STATE_COPIES; copy++) begin : gen_state
    row_alloc_state u_state (
      .clk             (clk),
      .state_clk       (state_clk),
      .reset           (reset),
      .consume         (consume),
      .winner_head     (winner_head),
      .winner_tail     (winner_tail),
      .credit_clear    (credit_clear),
      .credit_one_next (credit_one_next),
      .credit_two_next (credit_two_next),
      .credit_ready    (credit_ready[copy]),
      .open_head       (open_head[copy])
    );
  end

endmodule
