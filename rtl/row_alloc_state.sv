module row_alloc_state
  import dfly_pkg::*;
(
  input  logic                             clk,
  input  logic                             state_clk,
  input  logic                             reset,

  input  logic [NUM_COLS-1:0][NUM_VCS-1:0] consume,
  input  logic [NUM_COLS-1:0]              winner_head,
  input  logic [NUM_COLS-1:0]              winner_tail,
  input  logic [NUM_COLS-1:0]              credit_clear,
  input  logic [NUM_COLS-1:0][NUM_VCS-1:0] credit_one_next,
  input  logic [NUM_COLS-1:0][NUM_VCS-1:0] credit_two_next,

  output logic [NUM_COLS-1:0][NUM_VCS-1:0] credit_ready,
  output logic [NUM_COLS-1:0][NUM_VCS-1:0] open_head
);

  logic [NUM_COLS-1:0][NUM_VCS-1:0] consume_last;
  logic [NUM_COLS-1:0]              head_last;
  logic [NUM_COLS-1:0]              tail_last;
  logic [NUM_COLS-1:0][NUM_VCS-1:0] credit_one;
  logic [NUM_COLS-1:0][NUM_VCS-1:0] credit_two;
  logic [NUM_COLS-1:0][NUM_VCS-1:0] busy_lag;
  logic [NUM_COLS-1:0][NUM_VCS-1:0] claim_last;
  logic [NUM_COLS-1:0][NUM_VCS-1:0] vacate_last;
  logic [NUM_COLS-1:0][NUM_VCS-1:0] busy;

  // last cycle's grants
  always_ff @(posedge state_clk) begin
    if (reset) begin
      consume_last <= '0;
    end else begin
      consume_last <= consume;
    end
  end

  always_ff @(posedge state_clk) begin
    head_last <= winner_head;
    tail_last <= winner_tail;
  end

  for (genvar column = 0; column < NUM_COLS; column++) begin : gen_claim_last
    assign claim_last[column] = head_last[column] ? consume_last[column] : '0;
    assign vacate_last[column] = tail_last[column] ? consume_last[column] : '0;
  end

  // spine credits of one or of two flits or more
  for (genvar column = 0; column < NUM_COLS; column++) begin : gen_credit
    always_ff @(posedge clk) begin
      if (credit_clear[column]) begin
        credit_one[column] <= '0;
        credit_two[column] <= '0;
      end else begin
        credit_one[column] <= credit_one_next[column];
        credit_two[column] <= credit_two_next[column];
      end
    end
  end

  // output VCs open in this cycle
  assign credit_ready = credit_two | (credit_one & ~consume_last);
  assign busy = ~vacate_last & (claim_last | busy_lag);
  assign open_head = credit_ready & ~busy;

  always_ff @(posedge state_clk) begin
    if (reset) begin
      busy_lag <= '0;
    end else begin
      busy_lag <= busy;
    end
  end

endmodule
