module row_axi
  import dfly_pkg::*;
(
  input  logic        clk,
  input  logic        rst_pin_n,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_ready,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // access to the register file in core_clk
  output logic        request_valid,
  output logic        request_write,
  output logic [11:0] request_addr,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_wstrb,
  input  logic        request_ack,
  input  logic        request_error,
  input  logic [31:0] request_rdata
);

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // reset stage 2
  logic rst_stage2_n;
  logic reset;

  always_ff @(posedge clk) begin
    rst_stage2_n <= rst_n;
  end

  assign reset = !rst_stage2_n;

  // The readies and responses take the reset from the pin as well, so that
  // they are low from the first edge that samples it, however short it is.
  logic handshake_reset;

  assign handshake_reset = reset || !rst_n || !rst_pin_n;

  // accepted access
  logic        aw_held;
  logic [11:0] aw_addr;
  logic        w_held;
  logic        ar_held;
  logic [11:0] ar_addr;
  logic        write_lost;
  logic        read_lost;
  logic        core_up;

  // clock gate
  logic axi_gated_clk;
  logic axi_enable;

  assign axi_enable = reset || s_axi_awvalid || s_axi_wvalid || s_axi_arvalid || aw_held || w_held || ar_held
                      || s_axi_bvalid || s_axi_rvalid || (core_ready != core_up) || !rst_n || !rst_pin_n;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (axi_enable),
    .test_enable (scan_en),
    .gated_clk   (axi_gated_clk)
  );

  // handshakes
  logic aw_take;
  logic w_take;
  logic ar_take;
  logic aw_next;
  logic w_next;
  logic ar_next;

  assign aw_take = s_axi_awvalid && s_axi_awready;
  assign w_take = s_axi_wvalid && s_axi_wready;
  assign ar_take = s_axi_arvalid && s_axi_arready;

  // core_up low means the register file is in reset at one of the two
  // core_clk edges of this cycle, and core_ready low that a core reset has
  // begun and not yet reached it. Either way every access accepted and not
  // yet answered is lost.
  logic core_steady;
  logic write_lost_next;
  logic read_lost_next;
  logic write_done;
  logic read_done;
  logic write_fail;
  logic read_fail;
  logic write_start;
  logic read_start;
  logic b_next;
  logic r_next;

  assign core_steady = core_up && core_ready;
  assign write_lost_next = write_lost || (!core_steady && (aw_held || w_held || aw_take || w_take));
  assign read_lost_next = read_lost || (!core_steady && (ar_held || ar_take));

  assign write_done = request_valid && request_write && request_ack && core_steady;
  assign read_done = request_valid && !request_write && request_ack && core_steady;
  assign write_fail = write_lost && aw_held && w_held && core_steady && !s_axi_bvalid;
  assign read_fail = read_lost && ar_held && !aw_held && !w_held && core_steady && !s_axi_bvalid && !s_axi_rvalid;

  assign write_start = aw_next && w_next && !write_lost_next && !request_valid && !s_axi_bvalid && !request_ack
                       && core_steady;
  assign read_start = ar_next && !aw_next && !w_next && !read_lost_next && !request_valid && !s_axi_bvalid
                      && !s_axi_rvalid && !request_ack && core_steady;

  assign b_next = write_done || write_fail || (s_axi_bvalid && !s_axi_bready);
  assign r_next = read_done || read_fail || (s_axi_rvalid && !s_axi_rready);

  assign aw_next = (aw_held || aw_take) && !write_done && !write_fail;
  assign w_next = (w_held || w_take) && !write_done && !write_fail;
  assign ar_next = (ar_held || ar_take) && !read_done && !read_fail;

  // Ready outputs for the next cycle, low while another access is open and
  // while either side is in reset at the end of it. rst_n is one stage ahead
  // of this unit's reset and core_ready at least two stages ahead of the
  // register file's, so no transfer is accepted at an edge at which either
  // side is in reset.
  logic read_alone;
  logic quiet;
  logic open_next;

  assign read_alone = ar_next && !aw_next && !w_next;
  assign quiet = !b_next && !r_next;
  assign open_next = rst_n && core_ready && quiet;

  always_ff @(posedge axi_gated_clk) begin
    if (handshake_reset) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      s_axi_awready <= open_next && !aw_next && !read_alone;
      s_axi_wready <= open_next && !w_next && !read_alone;
      s_axi_arready <= open_next && !ar_next && !aw_next && !w_next;
    end

    if (reset) begin
      core_up <= 1'b0;
    end else begin
      core_up <= core_ready;
    end
  end

  // accepted access
  always_ff @(posedge axi_gated_clk) begin
    if (reset) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      write_lost <= 1'b0;
      read_lost <= 1'b0;
    end else begin
      aw_held <= aw_next;
      w_held <= w_next;
      ar_held <= ar_next;
      write_lost <= write_lost_next && !write_fail;
      read_lost <= read_lost_next && !read_fail;
    end

    if (aw_take) begin
      aw_addr <= s_axi_awaddr;
    end
    if (w_take) begin
      request_wdata <= s_axi_wdata;
      request_wstrb <= s_axi_wstrb;
    end
    if (ar_take) begin
      ar_addr <= s_axi_araddr;
    end
  end

  // request to the register file, dropped on a core reset
  always_ff @(posedge axi_gated_clk) begin
    if (reset) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
    end else if (write_start) begin
      request_valid <= 1'b1;
      request_write <= 1'b1;
    end else if (read_start) begin
      request_valid <= 1'b1;
      request_write <= 1'b0;
    end else if (write_done || read_done || !core_steady) begin
      request_valid <= 1'b0;
    end

    if (write_start) begin
      request_addr <= aw_take ? s_axi_awaddr : aw_addr;
    end else if (read_start) begin
      request_addr <= ar_take ? s_axi_araddr : ar_addr;
    end
  end

  // responses
  // request_rdata is the unregistered second half of the register file's read
  // multiplexer, so s_axi_rdata ends a core_clk path of one core cycle.
  always_ff @(posedge axi_gated_clk) begin
    if (handshake_reset) begin
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      s_axi_bvalid <= b_next;
      s_axi_rvalid <= r_next;
    end

    if (write_done || write_fail) begin
      s_axi_bresp <= (write_fail || request_error) ? SLVERR : OKAY;
    end
    if (read_done || read_fail) begin
      s_axi_rresp <= (read_fail || request_error) ? SLVERR : OKAY;
      s_axi_rdata <= read_fail ? 32'd0 : request_rdata;
    end
  end

endmodule
