`timescale 1ns/1ps

module dfly_row_tb;
  import dfly_tb_pkg::*;

  // dut ports
  logic                   core_clk = 1'b0;
  logic                   axi_clk = 1'b0;
  logic                   core_rst_n = 1'b0;
  logic                   axi_rst_n = 1'b0;
  logic                   scan_en = 1'b0;
  logic [CHAINS-1:0]      scan_in = '0;
  logic [CHAINS-1:0]      scan_out;
  logic [TILES-1:0]       port_in_valid = '0;
  logic [TILES*128-1:0]   port_in_flit = '0;
  logic [TILES*8-1:0]     port_in_side = '0;
  logic [TILES*VCS-1:0]   port_in_credit;
  logic [TILES-1:0]       port_in_tx_ready = '0;
  logic [TILES-1:0]       port_in_rx_ready;
  logic [TILES-1:0]       port_out_valid;
  logic [TILES*128-1:0]   port_out_flit;
  logic [TILES*8-1:0]     port_out_side;
  logic [TILES*VCS-1:0]   port_out_credit = '0;
  logic [TILES-1:0]       port_out_tx_ready;
  logic [TILES-1:0]       port_out_rx_ready = '0;
  logic [COLS-1:0]        spine_out_valid;
  logic [COLS*128-1:0]    spine_out_flit;
  logic [COLS*8-1:0]      spine_out_side;
  logic [COLS*3-1:0]      spine_out_row;
  logic [COLS*VCS-1:0]    spine_out_credit = '0;
  logic [COLS-1:0]        spine_out_tx_ready;
  logic [COLS-1:0]        spine_out_rx_ready = '0;
  logic [TILES-1:0]       spine_in_valid = '0;
  logic [TILES*128-1:0]   spine_in_flit = '0;
  logic [TILES*8-1:0]     spine_in_side = '0;
  logic [TILES*VCS-1:0]   spine_in_credit;
  logic [TILES-1:0]       spine_in_tx_ready = '0;
  logic [TILES-1:0]       spine_in_rx_ready;
  logic [47:0]            glv_in = '0;
  logic [TILES*3-1:0]     glv_out;
  logic                   s_axi_awvalid = 1'b0;
  logic                   s_axi_awready;
  logic [11:0]            s_axi_awaddr = '0;
  logic [2:0]             s_axi_awprot = '0;
  logic                   s_axi_wvalid = 1'b0;
  logic                   s_axi_wready;
  logic [31:0]            s_axi_wdata = '0;
  logic [3:0]             s_axi_wstrb = '0;
  logic                   s_axi_bvalid;
  logic                   s_axi_bready = 1'b0;
  logic [1:0]             s_axi_bresp;
  logic                   s_axi_arvalid = 1'b0;
  logic                   s_axi_arready;
  logic [11:0]            s_axi_araddr = '0;
  logic [2:0]             s_axi_arprot = '0;
  logic                   s_axi_rvalid;
  logic                   s_axi_rready = 1'b0;
  logic [31:0]            s_axi_rdata;
  logic [1:0]             s_axi_rresp;

  dfly_row dut (
    .core_clk           (core_clk),
    .axi_clk            (axi_clk),
    .core_rst_n         (core_rst_n),
    .axi_rst_n          (axi_rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .port_in_valid      (port_in_valid),
    .port_in_flit       (port_in_flit),
    .port_in_side       (port_in_side),
    .port_in_credit     (port_in_credit),
    .port_in_tx_ready   (port_in_tx_ready),
    .port_in_rx_ready   (port_in_rx_ready),
    .port_out_valid     (port_out_valid),
    .port_out_flit      (port_out_flit),
    .port_out_side      (port_out_side),
    .port_out_credit    (port_out_credit),
    .port_out_tx_ready  (port_out_tx_ready),
    .port_out_rx_ready  (port_out_rx_ready),
    .spine_out_valid    (spine_out_valid),
    .spine_out_flit     (spine_out_flit),
    .spine_out_side     (spine_out_side),
    .spine_out_row      (spine_out_row),
    .spine_out_credit   (spine_out_credit),
    .spine_out_tx_ready (spine_out_tx_ready),
    .spine_out_rx_ready (spine_out_rx_ready),
    .spine_in_valid     (spine_in_valid),
    .spine_in_flit      (spine_in_flit),
    .spine_in_side      (spine_in_side),
    .spine_in_credit    (spine_in_credit),
    .spine_in_tx_ready  (spine_in_tx_ready),
    .spine_in_rx_ready  (spine_in_rx_ready),
    .glv_in             (glv_in),
    .glv_out            (glv_out),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_awprot       (s_axi_awprot),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arprot       (s_axi_arprot),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp)
  );

  string  test_name;
  longint watchdog_cycles;
  longint edge_count = 0;
  row_model env;

  // axi monitor and master timing
  int     axi_writes_open;
  int     axi_data_open;
  int     axi_reads_open;
  longint axi_aw_cycle;
  longint axi_w_cycle;
  longint axi_b_cycle;
  longint axi_r_cycle;
  longint axi_ar_cycle;

  // clocks, axi_clk rises with every other core_clk rising edge
  initial begin : clocks
    real period_ns;
    int  period_ps;
    int  high_ps;
    int  low_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    forever begin
      #(real'(low_ps) / 1000.0);
      core_clk = 1'b1;
      axi_clk = ~axi_clk;
      #(real'(high_ps) / 1000.0);
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) edge_count <= edge_count + 1;

  // index of the current core_clk edge, valid in any process woken by a rising edge
  function automatic longint now();
    return edge_count + 1;
  endfunction

  always @(posedge core_clk) begin : models
    longint cycle;
    cycle = now();
    env.cycle = cycle;
    env.spine_out_valid = spine_out_valid;
    env.spine_out_flit = spine_out_flit;
    env.spine_out_side = spine_out_side;
    env.spine_out_row = spine_out_row;
    env.port_out_valid = port_out_valid;
    env.port_out_flit = port_out_flit;
    env.port_out_side = port_out_side;
    env.port_in_credit = port_in_credit;
    env.spine_in_credit = spine_in_credit;
    env.glv_out = glv_out;
    env.s_axi_awready = s_axi_awready;
    env.s_axi_wready = s_axi_wready;
    env.s_axi_arready = s_axi_arready;
    env.port_in_rx_ready = port_in_rx_ready;
    env.port_out_tx_ready = port_out_tx_ready;
    env.spine_out_tx_ready = spine_out_tx_ready;
    env.spine_in_rx_ready = spine_in_rx_ready;

    if (!core_rst_n) begin
      if (!env.in_reset) begin
        env.in_reset = 1'b1;
        env.reset_assert = cycle;
        env.reset_models();
      end
      env.reset_release = -1;
    end else if (env.in_reset) begin
      if (env.reset_release < 0) env.reset_release = cycle;
      if (cycle == env.reset_release + 3) begin
        env.in_reset = 1'b0;
        env.start_models(cycle + 1);
      end
    end
    env.check_readies(cycle);

    if (env.glv_value.size() == 0 || glv_in != env.glv_value[env.glv_value.size()-1]) begin
      env.glv_since.push_back(cycle);
      env.glv_value.push_back(glv_in);
    end

    if (!env.in_reset && cycle >= env.live_from) env.observe(cycle);
    else if (env.in_reset && cycle >= env.reset_assert + 6 && (env.reset_release < 0 || cycle <= env.reset_release + 3))
      env.check_quiet(cycle);
    env.remember_readies();

    if (!env.in_reset) env.drive(cycle + 1);
    else env.drive_idle();
    env.drive_readies(cycle + 1);

    if (cycle > watchdog_cycles) begin
      env.fail($sformatf("watchdog: run passed %0d cycles", watchdog_cycles));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Every input of the row changes on the falling edge of core_clk, half a cycle away from the edges that
  // sample it, because Verilator can commit a process's nonblocking writes before other blocks of the same
  // edge have read them.
  always @(negedge core_clk) begin : drive_ports
    port_in_valid = env.next_port_in_valid;
    port_in_flit = env.next_port_in_flit;
    port_in_side = env.next_port_in_side;
    port_out_credit = env.next_port_out_credit;
    spine_out_credit = env.next_spine_out_credit;
    spine_in_valid = env.next_spine_in_valid;
    spine_in_flit = env.next_spine_in_flit;
    spine_in_side = env.next_spine_in_side;
    port_in_tx_ready = env.next_port_in_tx_ready;
    port_out_rx_ready = env.next_port_out_rx_ready;
    spine_out_rx_ready = env.next_spine_out_rx_ready;
    spine_in_tx_ready = env.next_spine_in_tx_ready;
  end

  // axi protocol monitor
  longint axi_reset_release;
  bit     axi_in_reset;

  always @(posedge axi_clk) begin : axi_monitor
    if (!axi_rst_n) begin
      axi_writes_open = 0;
      axi_data_open = 0;
      axi_reads_open = 0;
      axi_in_reset = 1'b1;
      axi_reset_release = -1;
    end else begin
      if (axi_in_reset && axi_reset_release < 0) axi_reset_release = now();
      if (axi_in_reset && now() >= axi_reset_release + 4) axi_in_reset = 1'b0;
      if (axi_in_reset && now() < axi_reset_release + 4 && (s_axi_bvalid || s_axi_rvalid))
        env.fail("AXI response while the AXI slave is in reset");
      if (s_axi_awvalid && s_axi_awready) axi_writes_open++;
      if (s_axi_wvalid && s_axi_wready) axi_data_open++;
      if (s_axi_arvalid && s_axi_arready) axi_reads_open++;
      if (s_axi_bvalid && (axi_writes_open == 0 || axi_data_open == 0))
        env.fail("AXI write response without an accepted write");
      else if (s_axi_bvalid && s_axi_bready) begin
        axi_writes_open--;
        axi_data_open--;
        if (s_axi_bresp != RESP_OKAY && s_axi_bresp != RESP_SLVERR) env.fail($sformatf("AXI BRESP %0d", s_axi_bresp));
      end
      if (s_axi_rvalid && axi_reads_open == 0)
        env.fail("AXI read response without an accepted read");
      else if (s_axi_rvalid && s_axi_rready) begin
        axi_reads_open--;
        if (s_axi_rresp != RESP_OKAY && s_axi_rresp != RESP_SLVERR) env.fail($sformatf("AXI RRESP %0d", s_axi_rresp));
      end
    end
  end

  // AXI master, sampling on the axi_clk edge and driving on the next falling edge of core_clk. A positive
  // skew offers the data that many axi_clk edges after the address is accepted, a negative one the address
  // after the data. Every response must come two axi_clk cycles after the later of the two.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, input int skew = 0);
    bit address_done;
    bit data_done;
    bit address_now;
    bit data_now;
    bit finished;
    int guard;
    int held_edges;
    @(negedge core_clk);
    s_axi_awaddr = address;
    s_axi_awprot = 3'(env.random32());
    s_axi_awvalid = skew >= 0;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = skew <= 0;
    s_axi_bready = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    finished = 1'b0;
    guard = 0;
    held_edges = 0;
    response = 2'b11;
    while (!finished) begin
      @(posedge axi_clk);
      address_now = s_axi_awvalid && s_axi_awready;
      data_now = s_axi_wvalid && s_axi_wready;
      if (s_axi_bvalid && address_done && data_done) begin
        response = s_axi_bresp;
        axi_b_cycle = now();
        finished = 1'b1;
        if (axi_b_cycle != ((axi_aw_cycle > axi_w_cycle) ? axi_aw_cycle : axi_w_cycle) + 4)
          env.fail($sformatf("write to %h: address accepted in cycle %0d, data in %0d, answered in %0d, expected two axi_clk cycles after the later",
                             address, axi_aw_cycle, axi_w_cycle, axi_b_cycle));
      end else if (s_axi_bvalid && (address_done || data_done)) begin
        env.fail($sformatf("write to %h answered before its %s was accepted", address,
                           address_done ? "data" : "address"));
      end
      if (address_now) axi_aw_cycle = now();
      if (data_now) axi_w_cycle = now();
      guard++;
      if (guard > 400) begin
        env.fail($sformatf("AXI write to %h got no response", address));
        finished = 1'b1;
      end
      @(negedge core_clk);
      if (address_now) begin
        address_done = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (data_now) begin
        data_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      if (skew > 0 && address_done && !data_done && !s_axi_wvalid) begin
        held_edges++;
        s_axi_wvalid = held_edges >= skew;
      end
      if (skew < 0 && data_done && !address_done && !s_axi_awvalid) begin
        held_edges++;
        s_axi_awvalid = held_edges >= -skew;
      end
      if (finished) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
      end
    end
    if (response == RESP_OKAY)
      env.register_written(address, data, strobe, (axi_aw_cycle < axi_w_cycle) ? axi_aw_cycle : axi_w_cycle,
                           axi_b_cycle + 4, glv_in);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit address_done;
    bit address_now;
    bit finished;
    int guard;
    @(negedge core_clk);
    s_axi_araddr = address;
    s_axi_arprot = 3'(env.random32());
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    address_done = 1'b0;
    finished = 1'b0;
    guard = 0;
    response = 2'b11;
    data = '0;
    while (!finished) begin
      @(posedge axi_clk);
      address_now = !address_done && s_axi_arready;
      if (address_now) axi_ar_cycle = now();
      if (s_axi_rvalid && address_done) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
        axi_r_cycle = now();
        finished = 1'b1;
        if (axi_r_cycle != axi_ar_cycle + 4)
          env.fail($sformatf("read of %h accepted in cycle %0d, answered in %0d, expected two axi_clk cycles later",
                             address, axi_ar_cycle, axi_r_cycle));
      end
      guard++;
      if (guard > 400) begin
        env.fail($sformatf("AXI read of %h got no response", address));
        finished = 1'b1;
      end
      @(negedge core_clk);
      if (address_now) begin
        address_done = 1'b1;
        s_axi_arvalid = 1'b0;
      end
      if (finished) begin
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
      end
    end
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe = 4'hF, input logic [1:0] expected = RESP_OKAY,
                              input int skew = 0);
    logic [1:0] response;
    axi_write(address, data, strobe, response, skew);
    if (response != expected)
      env.fail($sformatf("write %h to %h: response %0d, expected %0d", data, address, response, expected));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected,
                             input logic [1:0] expected_response = RESP_OKAY);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response != expected_response)
      env.fail($sformatf("read of %h: response %0d, expected %0d", address, response, expected_response));
    if (data != expected)
      env.fail($sformatf("read of %h: %h, expected %h", address, data, expected));
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response != RESP_OKAY) env.fail($sformatf("read of %h: response %0d", address, response));
  endtask

  // waiting
  task automatic wait_until(longint cycle);
    while (now() < cycle) @(posedge core_clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_tile_idle(int tile);
    int guard;
    guard = 0;
    while (!env.tile_idle(tile) && guard < 2000) begin
      @(posedge core_clk);
      guard++;
    end
    if (guard >= 2000) env.fail($sformatf("tile %0d sender stalled", tile));
  endtask

  // stops the generators and waits until every flit has left and every credit is home
  task automatic drain(int limit = 3000);
    int guard;
    for (int t = 0; t < TILES; t++) begin
      env.in_mode[t] = MODE_OFF;
      env.spine_mode[t] = MODE_OFF;
    end
    env.spine_hold_rate = 0;
    @(posedge core_clk);
    for (int c = 0; c < COLS; c++) begin
      for (int v = 0; v < VCS; v++) env.spine_hold[c][v] = 1'b0;
    end
    guard = 0;
    while (env.pending() != "" && guard < limit) begin
      @(posedge core_clk);
      guard++;
    end
    if (env.pending() != "") env.fail({"traffic did not drain:", env.pending()});
    wait_cycles(40);
  endtask

  task automatic check_credits_home();
    for (int t = 0; t < TILES; t++) begin
      for (int v = 0; v < VCS; v++) begin
        if (env.in_credit[t][v] != LINK_DEPTH)
          env.fail($sformatf("port_in %0d VC %0d: %0d credits at rest, expected %0d",
                             t, v, env.in_credit[t][v], LINK_DEPTH));
        if (env.spine_credit[t][v] != LINK_DEPTH)
          env.fail($sformatf("spine_in %0d VC %0d: %0d credits at rest, expected %0d",
                             t, v, env.spine_credit[t][v], LINK_DEPTH));
      end
      if (glv_out[t*3 +: 3] != 3'd0) env.fail($sformatf("glv_out %0d is %0d with every credit home",
                                                        t, glv_out[t*3 +: 3]));
    end
  endtask

  // reset of both domains, released so that cycle R + 4 falls on an axi_clk edge
  task automatic release_resets(input bit core, input bit axi, output longint release_cycle);
    @(posedge axi_clk);
    @(posedge core_clk);
    release_cycle = now() + 1;
    @(negedge core_clk);
    if (core) core_rst_n = 1'b1;
    if (axi) axi_rst_n = 1'b1;
  endtask

  // both resets, held for twelve cycles, and a read in the first cycle after them
  task automatic start_run();
    logic [31:0] params;
    longint release_cycle;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    wait_cycles(12);
    release_resets(1'b1, 1'b1, release_cycle);
    wait_until(release_cycle + 3);
    read_expect(A_ID, ID_VALUE);
    check_first_access(axi_ar_cycle, release_cycle);
    read_value(A_PARAMS, params);
    env.n_entries = params[7:0];
    env.n_routers = env.n_entries / LINKS_PER_ROUTER;
    if (env.n_entries < 96 || env.n_entries > 192 || env.n_entries % 16 != 0 || params[11:8] != 4'(env.n_routers) ||
        params[23:16] != 8'd8 || params[27:24] != 4'd4 || params[15:12] != 0 || params[31:28] != 0) begin
      env.fail($sformatf("PARAMS %h does not describe a row of 96 to 192 entries", params));
      env.n_entries = 128;
      env.n_routers = 8;
    end
    $display("info: TABLE_ENTRIES %0d, %0d routers per group", env.n_entries, env.n_routers);
  endtask

  // R + 4 falls on an axi_clk edge, so the first access after a core reset is taken at R + 6
  function automatic void check_first_access(longint accepted, longint release_cycle);
    if (accepted != release_cycle + 6)
      env.fail($sformatf("first access after the core reset accepted in cycle R + %0d, expected R + 6",
                         accepted - release_cycle));
  endfunction

  // Credits flow once CONTROL.ENABLE is set, within eight cycles of the write. The write reaches every tile
  // in the same cycle, and when it sets the bit from clear, every tile that owes credits on a live loop must
  // send its first one in one common cycle.
  task automatic set_enable(bit enable);
    bit     from_clear;
    bit     written;
    bit     owes_in [TILES];
    bit     owes_spine [TILES];
    longint first_in [TILES];
    longint first_spine [TILES];
    longint cycle;

    cycle = now();
    from_clear = enable && !env.enable_possible(cycle);
    for (int t = 0; t < TILES; t++) begin
      owes_in[t] = 1'b0;
      owes_spine[t] = 1'b0;
      first_in[t] = -1;
      first_spine[t] = -1;
      for (int v = 0; v < VCS; v++) begin
        if (cycle > env.link_in_from[t] + 4 && port_in_rx_ready[t] &&
            LINK_DEPTH + env.in_departed_ring[t][v][(cycle - 6) % 8] > env.in_credit_total[t][v])
          owes_in[t] = 1'b1;
        if (cycle > env.spine_from[t] + 4 && spine_in_rx_ready[t] &&
            env.link_credit_ring[t][v][(cycle - 5) % 8] > env.spine_credit_total[t][v])
          owes_spine[t] = 1'b1;
      end
    end

    written = 1'b0;
    fork
      begin
        write_expect(A_CONTROL, 32'(enable));
        wait_cycles(14);
        written = 1'b1;
      end
      while (!written) begin
        @(negedge core_clk);
        for (int t = 0; t < TILES; t++) begin
          if (first_in[t] < 0 && port_in_credit[t*VCS +: VCS] != '0) first_in[t] = edge_count;
          if (first_spine[t] < 0 && spine_in_credit[t*VCS +: VCS] != '0) first_spine[t] = edge_count;
        end
      end
    join

    // first credits against the lowest owing tile
    if (from_clear) begin
      int in_reference;
      int spine_reference;
      in_reference = -1;
      spine_reference = -1;
      for (int t = 0; t < TILES; t++) begin
        if (owes_in[t] && in_reference < 0) in_reference = t;
        else if (owes_in[t] && first_in[t] != first_in[in_reference])
          env.fail($sformatf("CONTROL.ENABLE set: first port_in credit of tile %0d in cycle %0d, of tile %0d in %0d",
                             t, first_in[t], in_reference, first_in[in_reference]));
        if (owes_spine[t] && spine_reference < 0) spine_reference = t;
        else if (owes_spine[t] && first_spine[t] != first_spine[spine_reference])
          env.fail($sformatf("CONTROL.ENABLE set: first spine_in credit of tile %0d in cycle %0d, of tile %0d in %0d",
                             t, first_spine[t], spine_reference, first_spine[spine_reference]));
      end
    end
  endtask

  task automatic set_fade(int interval);
    write_expect(A_FADE, interval);
  endtask

  // bias is static configuration, so it changes only with the row empty
  task automatic set_bias(int bias);
    wait_empty();
    write_expect(A_BIAS, bias);
    wait_cycles(6);
  endtask

  task automatic configure(int group, int router, int bias, int fade, bit random_ports);
    write_expect(A_ROUTER, (router << 8) | group);
    set_bias(bias);
    if (fade >= 0) set_fade(fade);
    for (int r = 0; r < env.n_routers; r++)
      write_expect(A_LOCAL_PORT + 12'(4 * r), random_ports ? env.below(64) : ((r * 3) % 8) * 8 + (r % 8));
    for (int j = 0; j < LINKS_PER_ROUTER; j++)
      write_expect(A_GLOBAL_PORT + 12'(4 * j), random_ports ? env.below(64) : ((j + 5) % 8) * 8 + ((j * 5 + 2) % 8));
    wait_cycles(8);
    set_enable(1'b1);
  endtask

  task automatic set_glv(logic [47:0] value);
    @(negedge core_clk);
    glv_in = value;
  endtask

  // Sends one head at a tile whose decision tells the expected levels of a row's entry from the wrong ones,
  // with filler heads to step the tile's LFSR, or a new bias, until such a head exists. Prefix heads of the
  // given router go just before it on the same VC.
  task automatic query_row(int tile, int router, int kind, logic [7:0] expected, logic [7:0] wrong, string what,
                           int fade_level = 0, longint fade_first = 0, longint fade_last = 0, int fade_interval = 1,
                           int prefix_router = -1, int prefix_count = 0, int prefix_level = 0);
    bit done;
    int k_min;
    int k_val;
    int decision;
    int bias;
    int vc;
    int query;
    logic [7:0] min_mask;
    logic [7:0] val_mask;
    longint read;
    done = 1'b0;
    for (int attempt = 0; attempt < 200 && !done; attempt++) begin
      wait_tile_idle(tile);
      for (int pass = 0; pass < 2 && !done; pass++) begin
        read = now() + 4 + prefix_count;
        for (int i = 0; i < LINKS_PER_ROUTER && !done; i++) begin
          k_min = router * LINKS_PER_ROUTER + ((i + attempt) % LINKS_PER_ROUTER);
          k_val = draw_link(env.lfsr[tile], env.n_entries, k_min);
          val_mask = env.level_set(tile, k_val, read - 3);
          if (env.owner(k_val) == prefix_router || $countones(val_mask) != 1) continue;
          case (kind)
            EXPECT_MODEL: min_mask = env.level_set(tile, k_min, read - 3);
            EXPECT_MASK: min_mask = expected;
            default: min_mask = env.fade_window(fade_level, fade_first, fade_last, read, fade_interval)
                                | env.fade_window(fade_level, fade_first, fade_last, read + 2, fade_interval);
          endcase
          for (int b = (pass == 0) ? env.cfg_bias : 0; b <= ((pass == 0) ? env.cfg_bias : 24) && !done; b++) begin
            decision = env.compare_sets(min_mask, val_mask, k_min, k_val, b);
            if (decision >= 0 && env.compare_sets(wrong, val_mask, k_min, k_val, b) == 1 - decision) begin
              bias = b;
              done = 1'b1;
            end
          end
        end
        // a new bias needs the row empty, after which the draw is checked again
        if (done && bias != env.cfg_bias) begin
          set_bias(bias);
          done = 1'b0;
          read = now() + 4 + prefix_count;
          val_mask = env.level_set(tile, k_val, read - 3);
          case (kind)
            EXPECT_MODEL: min_mask = env.level_set(tile, k_min, read - 3);
            EXPECT_MASK: min_mask = expected;
            default: min_mask = env.fade_window(fade_level, fade_first, fade_last, read, fade_interval)
                                | env.fade_window(fade_level, fade_first, fade_last, read + 2, fade_interval);
          endcase
          decision = env.compare_sets(min_mask, val_mask, k_min, k_val);
          if ($countones(val_mask) == 1 && decision >= 0 &&
              env.compare_sets(wrong, val_mask, k_min, k_val) == 1 - decision)
            done = 1'b1;
        end
      end
      if (done) begin
        vc = env.below(VCS);
        for (int p = 0; p < prefix_count; p++)
          void'(env.push_packet(tile, vc, env.record_head(prefix_router, env.cfg_group,
                                                          env.uniform_levels(prefix_level)), 1));
        query = env.query_what.size();
        env.query_what.push_back($sformatf("%s, tile %0d row %0d levels %b", what, tile, router, min_mask));
        void'(env.push_packet(tile, vc, env.foreign_head(group_of_link(k_min, env.cfg_group, env.n_entries), PH_NEW, 0),
                              1, decision, min_mask, query));
      end else begin
        void'(env.push_packet(tile, env.below(VCS), env.foreign_head(env.other_group(env.cfg_group), PH_NEW, 0), 1));
        @(posedge core_clk);
      end
    end
    if (!done) env.fail($sformatf("no decision at tile %0d could test %s", tile, what));
  endtask

  task automatic push_record(int tile, int src_router, int src_group, logic [47:0] levels);
    void'(env.push_packet(tile, env.below(VCS), env.record_head(src_router, src_group, levels), 1));
  endtask

  task automatic wait_empty();
    int guard;
    guard = 0;
    while (!env.row_empty() && guard < 3000) begin
      @(posedge core_clk);
      guard++;
    end
    if (guard >= 3000) env.fail("the row did not empty");
    wait_cycles(4);
  endtask

  task automatic wait_all_idle();
    for (int t = 0; t < TILES; t++) wait_tile_idle(t);
  endtask

  // tests
  task automatic test_workload();
    longint window_start;
    longint window_end;
    longint flits_start;
    longint egress_start;
    real rate;
    real egress_rate;
    env.spine_depth = 32;
    start_run();
    configure(12, 3, 0, -1, 1'b0);
    set_glv(pattern_levels(1));
    env.in_atomic = 1'b1;
    for (int t = 0; t < TILES; t++) begin
      env.in_mode[t] = MODE_WORKLOAD;
      env.spine_mode[t] = MODE_WORKLOAD;
    end
    wait_cycles(200);
    window_start = now();
    flits_start = env.spine_flits;
    egress_start = env.egress_flits;
    $display("FIGURE workload_window_start_ns %0.1f", $realtime);
    wait_cycles(1000);
    window_end = now();
    rate = real'(env.spine_flits - flits_start) / real'(window_end - window_start);
    egress_rate = real'(env.egress_flits - egress_start) / real'(window_end - window_start);
    $display("FIGURE workload_window_end_ns %0.1f", $realtime);
    drain();
    check_credits_home();
    $display("FIGURE row_flits_per_cycle %0.3f", rate);
    $display("FIGURE head_latency_max_cycles %0d", env.latency_max);
    $display("info: egress %0.3f flits per cycle, %0d heads", egress_rate, env.heads_checked);
    if (env.spine_flits - flits_start < 8 * (window_end - window_start))
      env.fail($sformatf("row throughput %0.3f flits per cycle, the specification asks 8", rate));
    if (env.egress_flits - egress_start < 8 * (window_end - window_start))
      env.fail($sformatf("egress throughput %0.3f flits per cycle, the specification asks 8", egress_rate));
    if (env.latency_max > LATENCY_BUDGET)
      env.fail($sformatf("head latency %0d cycles, the budget is %0d", env.latency_max, LATENCY_BUDGET));
  endtask

  task automatic test_idle();
    env.spine_depth = 32;
    start_run();
    configure(5, 1, 0, -1, 1'b0);
    set_glv(pattern_levels(3));
    $display("FIGURE idle_window_start_ns %0.1f", $realtime);
    wait_cycles(2600);
    $display("FIGURE idle_window_end_ns %0.1f", $realtime);
    for (int t = 0; t < TILES; t++) begin
      for (int v = 0; v < VCS; v++) begin
        if (env.in_credit_total[t][v] != LINK_DEPTH)
          env.fail($sformatf("port_in %0d VC %0d: %0d credits returned while idle", t, v, env.in_credit_total[t][v]));
        if (env.spine_credit_total[t][v] != LINK_DEPTH)
          env.fail($sformatf("spine_in %0d VC %0d: %0d credits forwarded while idle",
                             t, v, env.spine_credit_total[t][v]));
      end
    end
    if (env.spine_flits != 0 || env.egress_flits != 0) env.fail("flits left the idle row");
    check_credits_home();
  endtask

  task automatic test_random();
    int cycles;
    logic [31:0] value;
    logic [31:0] scratch;
    logic [31:0] last_count;
    env.spine_depth = 6;
    start_run();
    for (int r = 0; r < 16; r++) env.row_levels[r] = env.random_levels();
    configure(env.below(env.n_entries + 1), env.below(env.n_routers), env.below(12), 0, 1'b1);
    set_glv(env.random_levels());
    env.in_atomic = 1'b0;
    env.in_rate = 75;
    env.spine_rate = 55;
    env.link_drain_rate = 35;
    env.spine_hold_rate = 30;
    for (int t = 0; t < TILES; t++) begin
      env.in_mode[t] = MODE_RANDOM;
      env.spine_mode[t] = MODE_RANDOM;
    end
    last_count = 0;
    cycles = 0;
    while (cycles < 3000) begin
      scratch = env.random32();
      write_expect(A_SCRATCH, scratch, 4'hF, RESP_OKAY, env.below(7) - 3);
      read_expect(A_SCRATCH, scratch);
      read_value(A_COUNT + 12'(0), value);
      if (value < last_count) env.fail("COUNT[0][0] went down during traffic");
      last_count = value;
      wait_cycles(40);
      cycles += 60;
      if (cycles % 300 < 60) set_glv(env.random_levels());
    end
    drain();
    check_credits_home();
    check_counters();
    $display("info: %0d heads, %0d exact decisions, %0d Valiant, %0d minimal, %0d switches, %0d stays",
             env.heads_checked, env.exact_decisions, env.decided_valiant, env.decided_minimal, env.switches, env.stays);
    if (env.exact_decisions < 200) env.fail($sformatf("only %0d decisions were checked exactly",
                                                      env.exact_decisions));
    if (env.decided_valiant < 20 || env.decided_minimal < 20 || env.switches < 5 || env.stays < 5)
      env.fail("too few decisions of some kind");
    for (int c = 0; c < COLS; c++) begin
      int sources;
      sources = 0;
      for (int t = 0; t < TILES; t++) sources += env.column_from_tile[c][t];
      if (sources < 2) env.fail($sformatf("column %0d saw no contention", c));
    end
  endtask

  // Counts 2 and 3 are held to rule 5. A count that also holds the heads of rule 6, or the phase-new heads of
  // rule 1, is accepted and noted, because the specification does not say whether those are decisions.
  task automatic check_counters();
    logic [31:0] value;
    longint base;
    longint rule6;
    longint rule1;
    wait_cycles(12);
    for (int t = 0; t < TILES; t++) begin
      for (int e = 0; e < EVENTS; e++) begin
        read_value(A_COUNT + 12'(32 * t + 4 * e), value);
        base = env.event_count[t][e];
        if (e == EV_MIN || e == EV_VAL) begin
          rule6 = (e == EV_MIN) ? env.stay_count[t] : env.event_count[t][EV_SWITCH];
          rule1 = (e == EV_MIN) ? env.rule1_new[t] : 0;
          if (value != 32'(base) &&
              (value == 32'(base + rule6) || value == 32'(base + rule1) || value == 32'(base + rule6 + rule1))) begin
            env.note($sformatf("COUNT[%0d][%0d] is %0d: rule 5 gave %0d, rule 6 %0d and rule 1 %0d", t, e, value, base,
                               rule6, rule1));
            continue;
          end
        end
        if (value != 32'(base)) env.fail($sformatf("COUNT[%0d][%0d] is %0d, the bench counted %0d", t, e, value, base));
      end
    end
  endtask

  // heads of every rule, as single flits and short packets
  task automatic send_batch(int heads_per_tile);
    int pick;
    int other;
    logic [87:0] fields;
    for (int t = 0; t < TILES; t++) begin
      for (int i = 0; i < heads_per_tile; i++) begin
        pick = env.below(100);
        other = env.other_group(env.cfg_group);
        if (pick < 45) fields = env.foreign_head(other, PH_NEW, env.below(env.n_entries + 1));
        else if (pick < 60) fields = env.neighbour_head(PH_MIN_SRC, env.below(env.n_entries + 1));
        else if (pick < 72) fields = env.neighbour_head(PH_MIN, env.below(env.n_entries + 1));
        else if (pick < 80) fields = env.neighbour_head(PH_VAL, other);
        else if (pick < 86) fields = env.foreign_head(other, PH_VAL, env.cfg_group);
        else fields = env.foreign_head(env.cfg_group, 2'(env.below(4)), env.below(env.n_entries + 1),
                                       env.below(env.n_routers));
        void'(env.push_packet(t, env.below(VCS), fields, 1 + env.below(3)));
      end
    end
  endtask

  task automatic prime_rows();
    int tile;
    tile = 0;
    for (int r = 0; r < env.n_routers; r++) begin
      if (r == env.cfg_router) continue;
      push_record(tile, r, env.cfg_group, env.row_levels[r]);
      tile++;
      if (tile == TILES) begin
        wait_all_idle();
        wait_cycles(30);
        tile = 0;
      end
    end
    wait_all_idle();
    wait_cycles(40);
  endtask

  task automatic test_route();
    int decisions;
    env.spine_depth = 32;
    start_run();
    configure(40 % (env.n_entries + 1), 2, 0, 0, 1'b0);
    set_glv(pattern_levels(5));
    for (int r = 0; r < 16; r++) env.row_levels[r] = env.random_levels();
    env.in_atomic = 1'b0;
    prime_rows();
    send_batch(60);
    drain();
    set_bias(7);
    send_batch(40);
    drain();
    set_bias(63);
    send_batch(20);
    drain();
    check_credits_home();
    check_counters();
    decisions = env.decided_valiant + env.decided_minimal + env.switches + env.stays;
    $display("info: %0d heads, %0d decisions, %0d exact, %0d Valiant, %0d minimal, %0d switches, %0d stays",
             env.heads_checked, decisions, env.exact_decisions, env.decided_valiant, env.decided_minimal, env.switches,
             env.stays);
    if (env.exact_decisions != decisions) env.fail($sformatf("%0d of %0d decisions could not be checked exactly",
                                                             decisions - env.exact_decisions, decisions));
    if (env.decided_valiant < 20 || env.decided_minimal < 20 || env.switches < 3 || env.stays < 3)
      env.fail("too few decisions of some kind");
  endtask

  task automatic test_merge();
    int rows [$];
    int ra;
    int rb;
    int rc;
    int rd;
    int re;
    int bad_row;
    longint primed;
    logic [47:0] own_levels;
    env.spine_depth = 32;
    start_run();
    configure(20 % (env.n_entries + 1), 1, 0, 0, 1'b0);
    for (int j = 0; j < LINKS_PER_ROUTER; j++) own_levels[3*j +: 3] = 3'((j % 4 == 0) ? 3 : (j % 4 == 1) ? 2 :
                                                                         (j % 4 == 2) ? 5 : 1);
    set_glv(own_levels);
    env.in_atomic = 1'b0;
    for (int r = 0; r < env.n_routers; r++) begin
      if (r != env.cfg_router) rows.push_back(r);
    end
    ra = rows[0];
    rb = rows[1];
    rc = rows[2];
    rd = rows[3];
    re = rows[4];
    wait_cycles(20);

    // a merge at tile 0 changes a decision at tile 3
    query_row(3, ra, EXPECT_MASK, level_mask(3), level_mask(7), "before the merge");
    wait_all_idle();
    wait_cycles(20);
    push_record(0, ra, env.cfg_group, env.uniform_levels(7));
    wait_cycles(40);
    query_row(3, ra, EXPECT_MASK, level_mask(7), level_mask(3), "shared merge from tile 0");
    for (int t = 1; t < TILES; t++) begin
      if (t != 3) query_row(t, ra, EXPECT_MASK, level_mask(7), level_mask(3), "shared merge from tile 0");
    end

    // four records in one cycle
    wait_all_idle();
    push_record(1, rb, env.cfg_group, env.uniform_levels(7));
    push_record(2, rc, env.cfg_group, env.uniform_levels(0));
    push_record(5, rd, env.cfg_group, env.uniform_levels(6));
    push_record(6, re, env.cfg_group, env.uniform_levels(1));
    wait_cycles(40);
    if (env.record_pins.size() < 5 || env.record_pins[1] != env.record_pins[4])
      env.fail("bench: the four records did not meet in one cycle");
    for (int t = 0; t < TILES; t++) begin
      query_row(t, rb, EXPECT_MODEL, 0, level_mask(3), "record of tile 1");
      query_row(t, rc, EXPECT_MODEL, 0, level_mask(3), "record of tile 2");
      query_row(t, rd, EXPECT_MODEL, 0, level_mask(3), "record of tile 5");
      query_row(t, re, EXPECT_MODEL, 0, level_mask(3), "record of tile 6");
    end

    spine_records(rows[5], rows[6], rows[7], rows[8]);

    // records that every table ignores
    wait_all_idle();
    push_record(4, env.cfg_router, env.cfg_group, env.uniform_levels(7));
    push_record(5, env.n_routers, env.cfg_group, env.uniform_levels(4));
    push_record(6, rc, (env.cfg_group + 3) % (env.n_entries + 1), env.uniform_levels(7));
    push_record(7, 15, env.cfg_group, env.uniform_levels(4));
    wait_cycles(40);
    query_row(4, env.cfg_router, EXPECT_MODEL, 0, level_mask(7), "own-router record");
    query_row(0, env.cfg_router, EXPECT_MODEL, 0, level_mask(7), "own-router record");
    query_row(6, rc, EXPECT_MODEL, 0, level_mask(7), "record from another group");
    query_row(2, rc, EXPECT_MODEL, 0, level_mask(7), "record from another group");
    bad_row = ((env.n_routers * LINKS_PER_ROUTER) % env.n_entries) / LINKS_PER_ROUTER;
    if (bad_row != env.cfg_router && bad_row != rc && bad_row != rd) begin
      query_row(5, bad_row, EXPECT_MODEL, 0, level_mask(4), "record of a router outside the group");
      query_row(3, bad_row, EXPECT_MODEL, 0, level_mask(4), "record of a router outside the group");
    end
    bad_row = ((15 * LINKS_PER_ROUTER) % env.n_entries) / LINKS_PER_ROUTER;
    if (bad_row != env.cfg_router && bad_row != rc && bad_row != rd) begin
      query_row(7, bad_row, EXPECT_MODEL, 0, level_mask(4), "record of router 15");
      query_row(1, bad_row, EXPECT_MODEL, 0, level_mask(4), "record of router 15");
    end

    // fading towards mid-scale
    wait_all_idle();
    set_fade(32);
    wait_cycles(24);
    push_record(0, rb, env.cfg_group, env.uniform_levels(7));
    push_record(7, rc, env.cfg_group, env.uniform_levels(0));
    wait_all_idle();
    primed = env.record_pins[env.record_pins.size() - 1];
    wait_until(primed + 90);
    for (int t = 0; t < TILES; t += 3) begin
      query_row(t, rb, EXPECT_FADE, 0, level_mask(7), "fade of a level 7 after two or three ticks", 7, primed + 2,
                primed + SHARE_LATEST, 32);
      query_row(t, rc, EXPECT_FADE, 0, level_mask(0), "fade of a level 0 after two or three ticks", 0, primed + 2,
                primed + SHARE_LATEST, 32);
    end
    wait_until(primed + 7 * 32 + 30);
    for (int t = 0; t < TILES; t += 2) begin
      query_row(t, rb, EXPECT_MASK, level_mask(4), level_mask(5), "faded level 7 at rest");
      query_row(t, rb, EXPECT_MASK, level_mask(4), level_mask(3), "faded level 7 at rest");
      query_row(t, rc, EXPECT_MASK, level_mask(3), level_mask(2), "faded level 0 at rest");
      query_row(t, rc, EXPECT_MASK, level_mask(3), level_mask(4), "faded level 0 at rest");
      query_row(t, ra, EXPECT_MODEL, 0, level_mask(7), "level 7 written before the fade began");
    end

    // every write meets a tick at interval 1
    wait_all_idle();
    set_fade(1);
    wait_cycles(30);
    query_row(2, rd, EXPECT_MASK, level_mask(7), level_mask(6), "write against a tick", 0, 0, 0, 1, rd, 12, 7);
    wait_all_idle();
    wait_cycles(30);
    query_row(5, re, EXPECT_MASK, level_mask(7), 8'b0001_1000, "write against a tick", 0, 0, 0, 1, re, 12, 7);
    wait_all_idle();
    wait_cycles(20);
    set_fade(0);
    drain();
    check_credits_home();

    merges_under_contention();
    $display("info: %0d queries sent, %0d checked, %0d exact decisions", env.explicit_sent, env.explicit_checked,
             env.exact_decisions);
    if (env.explicit_checked != env.explicit_sent || env.explicit_sent < 60)
      env.fail($sformatf("%0d queries sent, %0d checked", env.explicit_sent, env.explicit_checked));
  endtask

  // A head at tile 2's spine_in from router spine_router reaches every table, its own tile's included, and
  // one from another group carries no record. At tile 5 an ingress record and a spine record are offered in
  // one cycle, and only the ingress record may reach the tables. The rows start at their reset level 3 and
  // the fade is stopped.
  task automatic spine_records(int spine_router, int kept_router, int dropped_router, int foreign_router);
    int records;
    int vc;
    int index;
    wait_all_idle();
    records = env.spine_records;
    env.push_spine_packet(6, 0, 1, env.record_head(foreign_router, env.other_group(env.cfg_group),
                                                   env.uniform_levels(7)));
    env.push_spine_packet(2, 1, 1, env.record_head(spine_router, env.cfg_group, env.uniform_levels(7)));
    while (env.spine_records == records) @(posedge core_clk);
    wait_cycles(30);
    for (int t = 0; t < TILES; t++) begin
      query_row(t, spine_router, EXPECT_MASK, level_mask(7), level_mask(3), "spine record of tile 2");
      query_row(t, foreign_router, EXPECT_MASK, level_mask(3), level_mask(7), "spine head from another group");
    end

    wait_all_idle();
    wait_cycles(20);
    records = env.spine_records;
    env.push_spine_packet(5, 2, 1, env.record_head(dropped_router, env.cfg_group, env.uniform_levels(7)), 1'b1);
    vc = 3;
    void'(env.push_packet(5, vc, env.record_head(kept_router, env.cfg_group, env.uniform_levels(0)), 1));
    env.send_queue[5][vc][0].pair_spine = 1'b1;
    while (env.spine_records == records) @(posedge core_clk);
    index = env.record_pins.size() - 1;
    if (!env.record_spine[index] || !env.record_dropped[index])
      env.fail("bench: the spine record of tile 5 did not meet its ingress record");
    wait_cycles(30);
    for (int t = 0; t < TILES; t++) begin
      query_row(t, dropped_router, EXPECT_MASK, level_mask(3), level_mask(7),
                "spine record offered with an ingress record at tile 5");
      query_row(t, kept_router, EXPECT_MASK, level_mask(0), level_mask(3),
                "ingress record offered with a spine record at tile 5");
    end
  endtask

  // One record offered at each tile in turn while six other tiles offer a record in every cycle. It must be
  // in the table of the seventh tile, which offers nothing, by cycle t + 12 after its offer in cycle t
  // (route A of a head at the pins 13 cycles after the record head).
  task automatic merges_under_contention();
    int rows [$];
    int busy;
    int quiet;
    int records;
    longint pins;
    start_run();
    configure(20 % (env.n_entries + 1), 1, 0, 0, 1'b0);
    set_glv(env.uniform_levels(3));
    for (int r = 0; r < env.n_routers; r++) begin
      if (r != env.cfg_router) rows.push_back(r);
    end
    busy = rows[rows.size() - 1];
    wait_cycles(20);
    for (int s = 0; s < TILES; s++) begin
      quiet = (s + 4) % TILES;
      for (int t = 0; t < TILES; t++) begin
        if (t == s || t == quiet) continue;
        for (int i = 0; i < 40; i++)
          void'(env.push_packet(t, i % VCS, env.record_head(busy, env.cfg_group, env.uniform_levels(3)), 1));
      end
      wait_cycles(6);
      push_record(s, rows[s], env.cfg_group, env.uniform_levels(7));
      wait_tile_idle(s);
      pins = env.record_pins[env.last_record_of_tile[s]];
      wait_until(pins + 13);
      query_row(quiet, rows[s], EXPECT_MASK, level_mask(7), level_mask(3),
                $sformatf("record offered at tile %0d among six busy tiles", s));
      for (int t = 0; t < TILES; t++) begin
        if (t != s && t != quiet && env.tile_idle(t))
          env.fail($sformatf("bench: tile %0d stopped offering before the query at tile %0d", t, quiet));
      end
      wait_all_idle();
      wait_cycles(30);
    end

    // a spine record at tile 3, offered two cycles after its head is at spine_in, reaches tile 7 twelve cycles later
    for (int t = 0; t < TILES; t++) begin
      if (t == 3 || t == 7) continue;
      for (int i = 0; i < 40; i++)
        void'(env.push_packet(t, i % VCS, env.record_head(busy, env.cfg_group, env.uniform_levels(3)), 1));
    end
    wait_cycles(6);
    records = env.spine_records;
    env.push_spine_packet(3, 0, 1, env.record_head(rows[8], env.cfg_group, env.uniform_levels(7)));
    while (env.spine_records == records) @(posedge core_clk);
    pins = env.record_pins[env.record_pins.size() - 1] + 1;
    wait_until(pins + 12);
    query_row(7, rows[8], EXPECT_MASK, level_mask(7), level_mask(3), "spine record at tile 3 among six busy tiles");
    for (int t = 0; t < 7; t++) begin
      if (t != 3 && env.tile_idle(t))
        env.fail($sformatf("bench: tile %0d stopped offering before the query at tile 7", t));
    end
    wait_all_idle();
    drain();
    check_credits_home();
  endtask

  // Sweep rows hold one of two levels per link, alternating along the row, so that both meet every window.
  function automatic logic [47:0] row_pattern(int row, int even, int odd);
    logic [47:0] levels;
    for (int j = 0; j < LINKS_PER_ROUTER; j++) levels[3*j +: 3] = 3'(((j + row) % 2 == 0) ? even : odd);
    return levels;
  endfunction

  // tick m of the fade timer while FADE keeps its reset value, m = 0 for the first
  function automatic longint fade_tick(int m);
    return env.live_from + FADE_RESET - 1 + longint'(m) * FADE_RESET;
  endfunction

  // One record per row and at most one per tile at a time, so that no record replaces another, then time
  // for the last one to reach every table.
  task automatic write_rows(int rows [$], int even, int odd);
    for (int i = 0; i < rows.size(); i++) begin
      push_record(i % TILES, rows[i], env.cfg_group, row_pattern(rows[i], even, odd));
      if (i % TILES == TILES - 1 || i == rows.size() - 1) begin
        wait_all_idle();
        wait_cycles(SHARE_LATEST + 4);
      end
    end
  endtask

  // Every tile sends decision heads that settle the owed checks while they read the table (route A) from
  // cycle first_read to cycle last_read, a window that must hold no write and no tick.
  task automatic sweep_run(longint first_read, longint last_read, string what);
    int checks;
    env.sweep_query = env.query_what.size();
    env.query_what.push_back(what);
    env.sweep_first_read = first_read;
    env.sweep_last_read = last_read;
    checks = env.sweep_open;
    for (int t = 0; t < TILES; t++) env.in_mode[t] = MODE_SWEEP;
    while (now() + 3 <= last_read && env.sweep_open > 0) @(posedge core_clk);
    $display("info: %s: %0d checks in %0d of %0d cycles", what, checks - env.sweep_open, now() + 3 - first_read,
             last_read - first_read);
    for (int t = 0; t < TILES; t++) env.in_mode[t] = MODE_OFF;
    wait_all_idle();
    if (env.sweep_open > 0) env.fail($sformatf("%0d checks of the %s were not made by cycle %0d", env.sweep_open, what,
                                               last_read));
  endtask

  function automatic void require_rows(int rows [$], logic [1:0] sides);
    for (int t = 0; t < TILES; t++) begin
      foreach (rows[i]) begin
        for (int j = 0; j < LINKS_PER_ROUTER; j++) env.sweep_require(t, rows[i] * LINKS_PER_ROUTER + j, sides);
      end
    end
  endfunction

  // Reset levels of the rows of one half that nothing has written, read against the other half at 0 and 1
  // with bias 6, so that every entry meets a decision that a lower level turns and one that a higher level
  // turns. Fading is stopped first, because a wrong reset level steps back towards mid-scale at the first
  // tick. Row 0 is the own row from reset, so its reset levels are never seen.
  task automatic table_reset_levels(bit upper);
    int tested [$];
    int references [$];
    start_run();
    set_fade(0);
    set_glv(row_pattern(0, 0, 1));
    configure(env.n_entries - 41, 0, 6, -1, 1'b0);
    for (int r = 1; r < env.n_routers; r++) begin
      if ((r > env.n_routers / 2) == upper) tested.push_back(r);
      else references.push_back(r);
    end
    write_rows(references, 0, 1);
    env.sweep_refresh(now());
    require_rows(tested, 2'b11);
    sweep_run(now() + 3, now() + 3000, "reset levels");
    wait_empty();
  endtask

  // Checks of a walk. Three ticks after its write an entry must not be nearer mid-scale than expected, and
  // later no farther (four ticks for the walk from 7, five for the walk from 0), so that a step too early or
  // too late turns a decision at one of them.
  function automatic void require_walk(int rows [$], bit flipped, int age);
    bit from_zero;
    logic [1:0] sides;
    for (int t = 0; t < TILES; t++) begin
      foreach (rows[i]) begin
        for (int j = 0; j < LINKS_PER_ROUTER; j++) begin
          from_zero = ((j + rows[i]) % 2 == 0) != flipped;
          if (age == 3) sides = from_zero ? 2'b10 : 2'b01;
          else if (age == 4) sides = from_zero ? 2'b00 : 2'b10;
          else sides = from_zero ? 2'b01 : 2'b00;
          if (sides != 0) env.sweep_require(t, rows[i] * LINKS_PER_ROUTER + j, sides);
        end
      end
    end
  endfunction

  // The walkers start at 0 and 7 (or 7 and 0 when flipped) in interval m, between ticks m - 1 and m, and
  // are read three to five intervals later. A walker given as written already holds its start levels. With
  // bias 2, reference rows at 1 turn decisions between levels 2 and 3, and reference rows at 2 between 4 and
  // 5, so the references are written fresh in each of those intervals at the level that its checks need.
  // Own row links at 3 are read as well, because a tick must leave the own row alone.
  task automatic walk_pass(int walkers [$], int references [$], bit flipped, int m, int written);
    int rows [$];
    for (int i = 0; i < walkers.size(); i++) begin
      if (walkers[i] != written) rows.push_back(walkers[i]);
    end
    wait_until(fade_tick(m - 1) + 6);
    write_rows(rows, flipped ? 7 : 0, flipped ? 0 : 7);
    for (int age = 3; age <= 5; age++) begin
      wait_until(fade_tick(m + age - 1) + 6);
      write_rows(references, (age == 4) ? 2 : 1, (age == 4) ? 2 : 1);
      env.sweep_refresh(now());
      require_walk(walkers, flipped, age);
      if (age == 5) begin
        for (int t = 0; t < TILES; t++) begin
          for (int j = 0; j < LINKS_PER_ROUTER; j++) begin
            if ((j + env.cfg_router) % 2 == 1) env.sweep_require(t, env.cfg_router * LINKS_PER_ROUTER + j, 2'b10);
          end
        end
      end
      sweep_run(now() + 3, fade_tick(m + age) - 6, $sformatf("walk from interval %0d at age %0d", m, age));
    end
  endtask

  // Records that the row never takes. A tile that offers a record in the cycle after its previous record
  // was taken is skipped in that cycle, and its next record replaces the offer, so every tested row is
  // written at the tile by its own ingress record alone. The tiles take turns, so that each spare record is
  // the only one offered and is taken at once.
  task automatic replaced_records(int tested [$], int spare);
    logic [47:0] levels;
    for (int t = 0; t < TILES; t++) begin
      levels = row_pattern(spare, 0, 1);
      void'(env.push_packet(t, t % VCS, env.record_head(spare, env.cfg_group, levels), 1));
      foreach (tested[i]) begin
        levels = row_pattern(tested[i], 0, 1);
        void'(env.push_packet(t, t % VCS, env.record_head(tested[i], env.cfg_group, levels), 1));
        levels = row_pattern(spare, 0, 1);
        void'(env.push_packet(t, t % VCS, env.record_head(spare, env.cfg_group, levels), 1));
      end
      wait_tile_idle(t);
      wait_cycles(4);
    end
  endtask

  // Every row at 0 and 1, rewritten by the tiles' ingress records alone in interval m, must hold its
  // levels at tick m, which only clears the fresh bit. With bias 0 the rows are their own references.
  task automatic ingress_round(int rows [$], int tested [$], int spare, int m);
    wait_until(fade_tick(m - 1) + 6);
    write_rows(rows, 0, 1);
    replaced_records(tested, spare);
    if (now() + SHARE_LATEST + 4 > fade_tick(m)) env.fail("bench: the replaced records ran into a tick");
    wait_until(fade_tick(m) + 6);
    env.sweep_refresh(now());
    require_rows(tested, 2'b10);
    sweep_run(now() + 3, fade_tick(m + 1) - 6, $sformatf("rows written by replaced records in interval %0d", m));
  endtask

  // Every other router takes the own row in turn in interval m, ending with router 0, and each row leaves
  // it holding the levels of glv_in (0 and 1). No row was written in the interval before, so only the own
  // row made it fresh, and tick m must leave it alone.
  task automatic own_row_round(int m);
    wait_until(fade_tick(m - 1) + 6);
    for (int r = 1; r <= env.n_routers; r++) begin
      write_expect(A_ROUTER, ((r % env.n_routers) << 8) | env.cfg_group);
      wait_cycles(8);
    end
    if (now() + 6 > fade_tick(m)) env.fail("bench: the own row moves ran into a tick");
    wait_until(fade_tick(m) + 6);
    env.sweep_refresh(now());
    require_rows(rows_except(0), 2'b10);
    sweep_run(now() + 3, fade_tick(m + 1) - 6, "rows left by the own router");
  endtask

  function automatic row_list_t rows_except(int own);
    row_list_t rows;
    for (int r = 0; r < env.n_routers; r++) begin
      if (r != own) rows.push_back(r);
    end
    return rows;
  endfunction

  // The old own row keeps the levels of glv_in and the new one follows glv_in, which then takes the levels
  // given. Configuration changes only with the row empty.
  task automatic move_own_router(int router, logic [47:0] levels);
    wait_empty();
    write_expect(A_ROUTER, (router << 8) | env.cfg_group);
    wait_cycles(12);
    set_glv(levels);
  endtask

  // Every entry of every table read by decisions that a wrong level turns: the reset levels, walks of every
  // row from both ends of the scale with the own router moved from 0 to 2 after the first tick, rows left
  // by the own router, and rows rewritten at each tile by its own ingress records only.
  task automatic test_table();
    int rows [$];
    int first [$];
    int second [$];
    logic [7:0] missing;
    env.spine_depth = 32;
    watchdog_cycles = 14000;
    table_reset_levels(1'b0);
    table_reset_levels(1'b1);

    // Walks with the own router 2, to which row 0 hands the own row after the first tick. Row 0 keeps the
    // walk levels of glv_in and is fresh, so its walk starts there.
    start_run();
    set_glv(row_pattern(0, 0, 7));
    configure(env.n_entries - 41, 0, 2, -1, 1'b0);
    wait_until(fade_tick(0) + 8);
    move_own_router(2, row_pattern(2, 1, 3));
    rows = rows_except(2);
    first = rows[0:rows.size()/2];
    second = rows[rows.size()/2+1:rows.size()-1];
    walk_pass(first, second, 1'b0, 1, 0);
    walk_pass(first, second, 1'b1, 7, -1);

    // the own row goes back to router 0, so that row 2 walks as well
    wait_until(fade_tick(12) + 6);
    move_own_router(0, row_pattern(0, 1, 3));
    first.delete(0);
    second.push_front(2);
    walk_pass(second, first, 1'b0, 13, -1);
    walk_pass(second, first, 1'b1, 19, -1);

    // The heads of the last walk drain before the bias changes, which takes the next interval. With bias 0
    // rows at 0 and 1 are their own references.
    set_bias(0);
    set_glv(row_pattern(0, 0, 1));
    own_row_round(26);

    // the lower rows first, then the others and row 0 with the own row moved to router 2
    first.delete();
    second = '{0};
    for (int r = 1; r < env.n_routers; r++) begin
      if (r <= (env.n_routers - 1) / 2) first.push_back(r);
      else second.push_back(r);
    end
    ingress_round(rows_except(0), first, env.n_routers - 1, 28);
    move_own_router(2, row_pattern(2, 0, 1));
    ingress_round(rows_except(2), second, 1, 31);

    drain();
    check_credits_home();
    check_counters();
    $display("info: %0d decisions, %0d exact, %0d Valiant, %0d sweep heads", env.decided_valiant + env.decided_minimal,
             env.exact_decisions, env.decided_valiant, env.explicit_checked);
    if (env.exact_decisions != env.decided_valiant + env.decided_minimal)
      env.fail("some sweep heads read an entry whose level was not known");
    $display("info: %0d Valiant heads with G + k_val + 1 = N, %0d with N + 1", env.wrapped_groups[0],
             env.wrapped_groups[1]);
    if (env.wrapped_groups[0] == 0 || env.wrapped_groups[1] == 0)
      env.fail("no Valiant head took an intermediate group at the wrap of the group count");
    for (int t = 0; t < TILES; t++) begin
      missing = ~(env.int_group_high[t] & env.int_group_low[t]);
      if (missing != 0) env.fail($sformatf("tile %0d: int_group bits %b of Valiant heads were never both 0 and 1",
                                           t, missing));
    end
  endtask

  function automatic int departures_of(int tile, int vc, int packet);
    int count;
    count = 0;
    for (int i = 0; i < env.departures[tile][vc].size(); i++) count += env.departure_packets[tile][vc][i] == packet;
    return count;
  endfunction

  // Five flits of one VC across a packet boundary and a change of column leave in five consecutive cycles,
  // while another tile's head waits for column 0 (the back-to-back counterexample of the request model).
  task automatic back_to_back_across_columns();
    int first;
    int single_other;
    int joining;
    longint start;
    longint other;
    longint joined;
    env.spine_hold[1][0] = 1'b0;
    wait_cycles(40);
    first = env.push_packet(0, 0, env.foreign_head(env.cfg_group, PH_MIN, 0, env.cfg_router, 0), 2);
    single_other = env.push_packet(0, 0, env.foreign_head(env.cfg_group, PH_MIN, 0, env.cfg_router, 8 + 1), 1);
    void'(env.push_packet(0, 0, env.foreign_head(env.cfg_group, PH_MIN, 0, env.cfg_router, 16), 1));
    void'(env.push_packet(0, 0, env.foreign_head(env.cfg_group, PH_MIN, 0, env.cfg_router, 24), 1));
    joining = env.push_packet(1, 0, env.foreign_head(env.cfg_group, PH_MIN, 0, env.cfg_router, 32), 1);
    wait_cycles(20);
    env.spine_hold[0][0] = 1'b0;
    wait_cycles(40);
    start = env.departure_of(0, 0, first, 0);
    for (int i = 0; i < env.departures[0][0].size(); i++) begin
      if (env.departures[0][0][i] != start + i)
        env.fail($sformatf("tile 0 VC 0: flit %0d of five left in cycle %0d, expected %0d", i, env.departures[0][0][i],
                           start + i));
    end
    if (env.departures[0][0].size() != 5) env.fail("tile 0 VC 0: not all five flits left");
    other = env.departure_of(0, 0, single_other, 0);
    joined = env.departure_of(1, 0, joining, 0);
    if (joined != start - 1 && joined != other)
      env.fail($sformatf("tile 1's head left in cycle %0d, expected before tile 0's head or beside its flit for column 1 in cycle %0d",
                         joined, other));
  endtask

  // A head is granted once while the tail of its packet has not arrived, with the tail sent the given
  // number of cycles after it, or a single-flit packet for no delay (the stale-request counterexample).
  task automatic stale_request(int column, int out_vc, int delay);
    ingress_flit_t tail;
    int packet;
    longint pins;
    packet = env.push_packet(1, 0, (out_vc == 0) ? env.foreign_head(env.cfg_group, PH_MIN, 0, env.cfg_router, column)
                                                 : env.foreign_head(env.cfg_group, PH_MIN, 0, column, 0),
                             (delay == 0) ? 1 : 2);
    if (delay > 0) tail = env.send_queue[1][0].pop_back();
    while (env.expect_queue[1][0].size() == 0) @(posedge core_clk);
    pins = env.expect_queue[1][0][env.expect_queue[1][0].size() - 1].pins;
    wait_until(pins + 2);
    env.spine_hold[column][out_vc] = 1'b0;
    if (delay > 0) begin
      wait_until(pins + delay - 1);
      env.send_queue[1][0].push_back(tail);
    end
    wait_cycles(40);
    if (departures_of(1, 0, packet) != ((delay == 0) ? 1 : 2))
      env.fail($sformatf("column %0d VC %0d: %0d flits of a %0d-flit packet left", column, out_vc,
                         departures_of(1, 0, packet), (delay == 0) ? 1 : 2));
    if (delay > 0 && env.departure_of(1, 0, packet, 1) <= env.departure_of(1, 0, packet, 0))
      env.fail($sformatf("column %0d: the tail left before its head", column));
  endtask

  task automatic test_r1();
    int lengths [$];
    int columns [$];
    int packet_a;
    int packet_b;
    longint tail_a;
    longint head_b;
    env.spine_depth = 32;

    // output VC 0 of every column and VC 3 of column 0 hold their credits from reset
    for (int c = 0; c < COLS; c++) env.spine_hold[c][0] = 1'b1;
    env.spine_hold[0][3] = 1'b1;
    start_run();
    configure(3, 1, 0, -1, 1'b0);
    env.in_atomic = 1'b0;
    env.log_departures = 1'b1;
    back_to_back_across_columns();
    for (int c = 2; c < COLS; c++) stale_request(c, 0, (c == 2) ? 16 : c - 2);
    stale_request(0, 3, 0);
    drain();

    env.watch_tile = 0;
    env.watch_vc = 1;

    // one VC with back-to-back packets for changing columns, single flits among them
    lengths = '{3, 1, 4, 1, 1, 6, 2, 1, 5, 1, 3, 1, 1, 2, 4, 1};
    columns = '{3, 5, 5, 3, 6, 6, 3, 5, 7, 7, 7, 6, 5, 5, 3, 6};
    for (int i = 0; i < lengths.size(); i++)
      void'(env.push_packet(0, 1, env.foreign_head(env.cfg_group, PH_NEW, 0, env.cfg_router,
                                                   env.below(8) * 8 + columns[i]), lengths[i]));

    // a refused head waits for the tail of the packet that owns its output VC
    packet_a = env.push_packet(2, 0, env.foreign_head(env.cfg_group, PH_MIN, 0, env.cfg_router, 8 + 4), 24);
    wait_cycles(3);
    packet_b = env.push_packet(5, 2, env.foreign_head(env.cfg_group, PH_MIN, 0, env.cfg_router, 16 + 4), 5);

    // a head behind a short packet of its own VC waits for another tile's packet
    void'(env.push_packet(7, 0, env.foreign_head(env.cfg_group, PH_MIN, 0, env.cfg_router, 2), 20));
    wait_cycles(2);
    void'(env.push_packet(6, 3, env.foreign_head(env.cfg_group, PH_MIN, 0, env.cfg_router, 1), 3));
    void'(env.push_packet(6, 3, env.foreign_head(env.cfg_group, PH_MIN, 0, env.cfg_router, 8 + 2), 4));
    void'(env.push_packet(6, 3, env.foreign_head(env.cfg_group, PH_MIN, 0, env.cfg_router, 9), 1));

    // the same on a local port (output VC 3), with a terminal head of the same column behind it
    void'(env.push_packet(4, 2, env.foreign_head(env.cfg_group, PH_MIN, 0, 0, 0), 12));
    void'(env.push_packet(3, 2, env.foreign_head(env.cfg_group, PH_MIN, 0, 0, 0), 2));
    void'(env.push_packet(3, 2, env.foreign_head(env.cfg_group, PH_MIN, 0, env.cfg_router, 8 * 3), 2));
    drain();
    check_credits_home();

    for (int i = 1; i < env.watch_cycles.size(); i++) begin
      if (env.watch_cycles[i] != env.watch_cycles[i-1] + 1)
        env.fail($sformatf("tile 0 VC 1: flit %0d left %0d cycles after the one before, one VC can be granted in every cycle",
                       i, env.watch_cycles[i] - env.watch_cycles[i-1]));
    end
    if (env.watch_cycles.size() != 37) env.fail($sformatf("tile 0 VC 1: %0d flits left, 37 were sent",
                                                          env.watch_cycles.size()));
    tail_a = env.departure_of(2, 0, packet_a, 1);
    head_b = env.departure_of(5, 2, packet_b, 0);
    if (head_b != tail_a + 1)
      env.fail($sformatf("the waiting head left %0d cycles after the tail that freed its VC, expected 1",
                         head_b - tail_a));
    short_spine_loop(SPINE_LOOP);
    short_spine_loop(SPINE_LOOP - 1);
  endtask

  // A grant in cycle A puts the flit at spine_out in cycle A + 5, the spine returns its credit in A + 6 and
  // the allocation can use it in A + 8. A column VC whose spine holds eight credits therefore still takes a
  // flit in every cycle, and with seven it takes seven flits in every eight cycles. Each tile streams one
  // packet into its own column, on one output VC per round: terminal ports for VC 0, rule 2 heads on a
  // global and on a local link for VCs 1 and 2, and local hops in the destination group for VC 3.
  task automatic short_spine_loop(int credits);
    logic [87:0] fields;
    int router;
    int link;
    int gaps;
    longint step;
    env.spine_depth = credits;
    start_run();
    configure(3, 1, 0, -1, 1'b0);
    env.log_departures = 1'b1;
    for (int out_vc = 0; out_vc < VCS; out_vc++) begin
      for (int t = 0; t < TILES; t++) env.departures[t][out_vc].delete();
      for (int t = 0; t < TILES; t++) begin
        router = -1;
        link = -1;
        for (int r = 0; r < env.n_routers; r++) begin
          if (r != env.cfg_router && env.cfg_local_port[r] % 8 == t) router = r;
        end
        for (int k = 0; k < env.n_entries; k++) begin
          if ((out_vc == 1) == (env.owner(k) == env.cfg_router) && env.link_port(k) % 8 == t) link = k;
        end
        if ((out_vc == 3 && router < 0) || ((out_vc == 1 || out_vc == 2) && link < 0)) begin
          env.fail($sformatf("bench: no route to column %0d on VC %0d", t, out_vc));
          continue;
        end
        case (out_vc)
          0: fields = env.foreign_head(env.cfg_group, PH_MIN, 0, env.cfg_router, 8 + t);
          3: fields = env.foreign_head(env.cfg_group, PH_MIN, 0, router, 0);
          default: fields = env.foreign_head(group_of_link(link, env.cfg_group, env.n_entries), PH_VAL, env.cfg_group);
        endcase
        void'(env.push_packet(t, out_vc, fields, 40));
      end
      wait_all_idle();
      wait_cycles(60);

      // departures on a full and on a short loop
      for (int t = 0; t < TILES; t++) begin
        gaps = 0;
        for (int i = 1; i < env.departures[t][out_vc].size(); i++) begin
          step = env.departures[t][out_vc][i] - env.departures[t][out_vc][i-1];
          if (step != 1) gaps++;
          if (credits >= SPINE_LOOP && step != 1)
            env.fail($sformatf("column %0d VC %0d: flit %0d left %0d cycles after the one before on a spine loop of %0d credits",
                               t, out_vc, i, step, credits));
          if (credits < SPINE_LOOP && i >= credits &&
              env.departures[t][out_vc][i] != env.departures[t][out_vc][i-credits] + SPINE_LOOP)
            env.fail($sformatf("column %0d VC %0d: flit %0d left %0d cycles after flit %0d on %0d credits, the loop takes %0d",
                               t, out_vc, i, env.departures[t][out_vc][i] - env.departures[t][out_vc][i-credits],
                               i - credits, credits, SPINE_LOOP));
        end
        if (credits < SPINE_LOOP && gaps == 0)
          env.fail($sformatf("column %0d VC %0d: a flit left in every cycle on %0d credits, below the loop of %0d",
                             t, out_vc, credits, SPINE_LOOP));
        if (env.departures[t][out_vc].size() != 40)
          env.fail($sformatf("column %0d VC %0d: %0d flits left, 40 were sent", t, out_vc,
                             env.departures[t][out_vc].size()));
      end
    end
    env.log_departures = 1'b0;
    drain();
    check_credits_home();
  endtask

  // words of a line, separated by blanks
  function automatic void split_words(string line, ref string words [$]);
    int start;
    words.delete();
    start = -1;
    for (int i = 0; i <= line.len(); i++) begin
      if (i == line.len() || line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == "\r") begin
        if (start >= 0) words.push_back(line.substr(start, i - 1));
        start = -1;
      end else if (start < 0) begin
        start = i;
      end
    end
  endfunction

  function automatic logic [127:0] hex_word(string word);
    logic [127:0] value;
    if (word.len() > 2 && word.substr(0, 1) == "0x") word = word.substr(2, word.len() - 1);
    void'($sscanf(word, "%h", value));
    return value;
  endfunction

  // decisions of the reference model replayed at one tile, each head alone in the row
  task automatic test_vectors();
    int file;
    int tile;
    int heads;
    string line;
    string name;
    string words [$];
    logic [47:0] levels;
    env.spine_depth = 32;

    // router 0 owns the own row until configuration, so it is left at mid-scale as the vectors assume
    @(negedge core_clk);
    glv_in = env.uniform_levels(3);
    start_run();
    name = $sformatf("tests/cases/route_vectors_%0d.txt", env.n_entries);
    file = $fopen(name, "r");
    if (file == 0) begin
      env.fail({"no route vectors in ", name});
      return;
    end
    tile = 0;
    levels = '0;
    heads = 0;
    while ($fgets(line, file) > 0) begin
      split_words(line, words);
      if (words.size() < 2 || words[0][0] == "#") continue;
      case (words[0])
        "entries": if (words[1].atoi() != env.n_entries) env.fail("route vectors for another size");
        "tile_index": tile = words[1].atoi();
        "group": write_expect(A_ROUTER, (env.cfg_router << 8) | words[1].atoi());
        "router": write_expect(A_ROUTER, (words[1].atoi() << 8) | env.cfg_group);
        "bias": write_expect(A_BIAS, words[1].atoi());
        "fade_interval": write_expect(A_FADE, words[1].atoi());
        "glv_in": levels = 48'(hex_word(words[1]));
        "local_port":
          for (int r = 1; r < words.size(); r++) write_expect(A_LOCAL_PORT + 12'(4 * (r - 1)), words[r].atoi());
        "global_port":
          for (int j = 1; j < words.size(); j++) write_expect(A_GLOBAL_PORT + 12'(4 * (j - 1)), words[j].atoi());
        "lfsr_reset":
          if (16'(hex_word(words[1])) != lfsr_seed(tile)) env.fail("the reference model seeds the LFSR differently");
        "head": begin
          if (heads == 0) begin
            set_glv(levels);
            set_enable(1'b1);
            wait_cycles(16);
          end
          if (words.size() != 14) env.fail({"route vector line not understood: ", line});
          wait_empty();
          wait_cycles(16);
          env.push_vector(tile, hex_word(words[2]), 8'(hex_word(words[3])), words[4].atoi(), words[7].atoi(),
                          words[10].atoi(), (words[11] == "----") ? -1 : int'(hex_word(words[11])),
                          hex_word(words[13]));
          heads++;
        end
        default: env.fail({"route vector line not understood: ", line});
      endcase
    end
    $fclose(file);
    drain();
    check_credits_home();
    $display("info: %0d route vectors, %0d checked, %0d exact decisions", heads, env.vectors_checked,
             env.exact_decisions);
    if (heads == 0 || env.vectors_checked != heads) env.fail($sformatf("%0d route vectors sent, %0d checked",
                                                                       heads, env.vectors_checked));
  endtask

  task automatic set_modes(int mode);
    for (int t = 0; t < TILES; t++) begin
      env.in_mode[t] = mode;
      env.spine_mode[t] = mode;
    end
  endtask

  // A core reset clears the configuration and CONTROL.ENABLE, so software writes both again before the
  // link partners get a credit. The generators stop with the reset, because their queued heads would name
  // the cleared router.
  task automatic core_reset_assert();
    set_modes(MODE_OFF);
    @(negedge core_clk);
    core_rst_n = 1'b0;
  endtask

  task automatic restore_traffic();
    write_expect(A_ROUTER, (3 << 8) | 12);
    set_enable(1'b1);
    set_modes(MODE_WORKLOAD);
  endtask

  task automatic check_full_rate(int settle, int window, string what);
    longint window_start;
    longint flits_start;
    wait_cycles(settle);
    window_start = now();
    flits_start = env.spine_flits;
    wait_cycles(window);
    if (env.spine_flits - flits_start < 8 * (now() - window_start))
      env.fail($sformatf("%0.3f flits per cycle %s, full rate is 8",
                         real'(env.spine_flits - flits_start) / real'(now() - window_start), what));
  endtask

  // The reset reaches the column registers four cycles after the row samples it in cycle X, as it leaves them
  // four cycles after R. At full rate every column then still sends a flit in cycle X + 4 and holds the next
  // one in its lane register, which the reset clears, so nothing leaves from X + 5 on.
  task automatic reset_in_flight();
    longint assert_cycle;
    logic [COLS-1:0] seen [6];
    core_reset_assert();
    @(posedge core_clk);
    assert_cycle = now();
    for (int i = 1; i < 6; i++) begin
      @(negedge core_clk);
      seen[i] = spine_out_valid;
    end
    if (env.reset_assert != assert_cycle) env.fail("bench: core reset sampled in another cycle than the models saw");
    if (seen[4] != '1)
      env.fail($sformatf("columns %b sent no flit in cycle X + 4 of a core reset at full rate", ~seen[4]));
    if (seen[5] != '0)
      env.fail($sformatf("columns %b sent a flit in cycle X + 5, after the core reset reached the column", seen[5]));
  endtask

  task automatic test_core_reset();
    bit address_done;
    bit data_done;
    bit address_now;
    bit data_now;
    bit answered;
    longint release_cycle;
    longint handshake;
    env.spine_depth = 32;
    start_run();
    configure(12, 3, 0, -1, 1'b0);
    env.in_atomic = 1'b1;
    set_glv(pattern_levels(2));
    set_modes(MODE_WORKLOAD);
    wait_cycles(300);

    // a write accepted just before the core reset
    @(negedge core_clk);
    s_axi_awaddr = A_SCRATCH;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = 32'h5A5A_1234;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    handshake = 0;
    while (!(address_done && data_done) && now() < 3000) begin
      @(posedge axi_clk);
      address_now = !address_done && s_axi_awready;
      data_now = !data_done && s_axi_wready;
      handshake = now();
      @(negedge core_clk);
      if (address_now) begin
        address_done = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (data_now) begin
        data_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end
    end
    set_modes(MODE_OFF);
    core_rst_n = 1'b0;
    answered = 1'b0;
    repeat (6) begin
      @(posedge axi_clk);
      if (s_axi_bvalid && !answered) begin
        answered = 1'b1;
        env.fail($sformatf("write accepted in cycle %0d, core reset from cycle %0d: answered %0s in cycle %0d, expected SLVERR once the reset ends",
                           handshake, handshake + 1, (s_axi_bresp == RESP_OKAY) ? "OKAY" : "SLVERR", now()));
      end
    end
    release_resets(1'b1, 1'b0, release_cycle);
    while (!answered) begin
      @(posedge axi_clk);
      if (s_axi_bvalid) begin
        answered = 1'b1;
        if (now() < release_cycle + 4)
          env.fail($sformatf("write across the core reset answered in cycle %0d, before the core logic left reset in cycle %0d",
                             now(), release_cycle + 4));
        if (s_axi_bresp != RESP_SLVERR)
          env.fail($sformatf("write across the core reset answered %0d, expected SLVERR", s_axi_bresp));
      end
      if (now() > release_cycle + 200) begin
        env.fail("write across the core reset got no response");
        answered = 1'b1;
      end
    end
    @(negedge core_clk);
    s_axi_bready = 1'b0;
    read_expect(A_SCRATCH, 32'h0);
    read_expect(A_ROUTER, 32'h0);
    read_expect(A_FADE, FADE_RESET);
    read_expect(A_CONTROL, 32'h0);
    restore_traffic();
    check_full_rate(100, 300, "after the core reset");

    // address accepted before a core reset, data offered during it
    @(negedge core_clk);
    s_axi_awaddr = A_BIAS;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    address_now = 1'b0;
    for (int i = 0; i < 20 && !address_now; i++) begin
      @(posedge axi_clk);
      address_now = s_axi_awready;
      handshake = now();
      @(negedge core_clk);
    end
    s_axi_awvalid = 1'b0;
    if (!address_now) env.note("the AXI slave takes no write address without its data");
    set_modes(MODE_OFF);
    core_rst_n = 1'b0;
    wait_cycles(8);
    @(negedge core_clk);
    s_axi_wdata = 32'h15;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    wait_cycles(4);
    release_resets(1'b1, 1'b0, release_cycle);
    answered = 1'b0;
    while (!answered) begin
      @(posedge axi_clk);
      data_now = s_axi_wready && s_axi_wvalid;
      if (data_now && now() < release_cycle + 4)
        env.fail($sformatf("write data accepted in cycle %0d, during the core reset", now()));
      if (s_axi_bvalid) begin
        answered = 1'b1;
        if (address_now && s_axi_bresp != RESP_SLVERR)
          env.fail($sformatf("write whose address was accepted before the core reset answered %0d, expected SLVERR",
                             s_axi_bresp));
        if (now() < release_cycle + 4) env.fail("write answered during the core reset");
      end
      if (now() > release_cycle + 200) begin
        env.fail("write across the core reset got no response");
        answered = 1'b1;
      end
      @(negedge core_clk);
      if (data_now) s_axi_wvalid = 1'b0;
    end
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    read_expect(A_BIAS, 32'h0);
    restore_traffic();
    check_full_rate(100, 200, "after the second core reset");

    // accesses that meet a core reset one and two cycles after they are accepted
    access_across_core_reset(1'b0, 1);
    access_across_core_reset(1'b0, 2);
    access_across_core_reset(1'b1, 1);
    access_across_core_reset(1'b1, 2);

    // accesses held through a core reset and dropped by an AXI reset during it
    access_across_both_resets(1'b0);
    access_across_both_resets(1'b1);

    // core reset in mid-traffic with an access in the first cycle after it
    restore_traffic();
    check_full_rate(100, 100, "before the third core reset");
    reset_in_flight();
    wait_cycles(10);
    release_resets(1'b1, 1'b0, release_cycle);
    wait_until(release_cycle + 3);
    write_expect(A_SCRATCH, 32'h600D_F00D);
    check_first_access(axi_aw_cycle, release_cycle);
    read_expect(A_SCRATCH, 32'h600D_F00D);
    restore_traffic();
    check_full_rate(100, 300, "after the third core reset");

    enable_in_traffic();
    staggered_release();

    core_reset_assert();
    wait_cycles(12);
    release_resets(1'b1, 1'b0, release_cycle);
    wait_until(release_cycle + 3);
    restore_traffic();
    wait_cycles(200);
    drain();
    check_credits_home();
    check_counters();
  endtask

  // An access accepted at the axi_clk edge of cycle H meets a core reset first sampled in cycle H + delay.
  // Unless it is answered by the first axi_clk edge after that, it gets SLVERR (read data 0) at the first
  // axi_clk edge at or after R + 5, which is R + 6 here. Otherwise it keeps its answer in H + 4, and a write
  // is undone by the reset.
  task automatic access_across_core_reset(bit write, int delay);
    logic [31:0] stored;
    logic [31:0] data;
    logic [1:0] response;
    bit accepted;
    bit answered;
    bit lost;
    longint handshake;
    longint answer_cycle;
    longint release_cycle;
    stored = env.random32() | 32'h1;
    write_expect(A_SCRATCH, stored);
    @(negedge core_clk);
    if (write) begin
      s_axi_awaddr = A_SCRATCH;
      s_axi_awvalid = 1'b1;
      s_axi_wdata = ~stored;
      s_axi_wstrb = 4'hF;
      s_axi_wvalid = 1'b1;
      s_axi_bready = 1'b1;
    end else begin
      s_axi_araddr = A_SCRATCH;
      s_axi_arvalid = 1'b1;
      s_axi_rready = 1'b1;
    end
    accepted = 1'b0;
    for (int i = 0; i < 20 && !accepted; i++) begin
      @(posedge axi_clk);
      accepted = write ? (s_axi_awready && s_axi_wready) : s_axi_arready;
      handshake = now();
      @(negedge core_clk);
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    if (!accepted) env.fail("access not accepted by the idle AXI slave");
    while (now() < handshake + delay) @(negedge core_clk);
    set_modes(MODE_OFF);
    core_rst_n = 1'b0;

    lost = delay < 2;
    answered = 1'b0;
    answer_cycle = 0;
    response = 2'b11;
    data = '0;
    release_cycle = -1;
    for (int i = 0; i < 200 && !(answered && release_cycle >= 0); i++) begin
      if (i == 8) release_resets(1'b1, 1'b0, release_cycle);
      @(posedge axi_clk);
      if (!answered && (write ? s_axi_bvalid : s_axi_rvalid)) begin
        answered = 1'b1;
        answer_cycle = now();
        response = write ? s_axi_bresp : s_axi_rresp;
        data = s_axi_rdata;
      end
    end
    @(negedge core_clk);
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    if (!answered) begin
      env.fail($sformatf("%s accepted in cycle %0d, core reset from cycle %0d: no response", write ? "write" : "read",
                         handshake, handshake + delay));
    end else if (lost && (answer_cycle - release_cycle < 7 || answer_cycle - release_cycle > 8 || response != RESP_SLVERR
                          || (!write && data != 0))) begin
      // the second axi_clk edge at or after R + 5 is R + 7 or R + 8, and answers are sampled on axi_clk edges
      env.fail($sformatf("%s accepted in cycle %0d, core reset from cycle %0d: answered %0d with %h in cycle R + %0d, expected SLVERR with 0 in R + 7 or R + 8",
                         write ? "write" : "read", handshake, handshake + delay, response, data,
                         answer_cycle - release_cycle));
    end else if (!lost && (answer_cycle != handshake + 4 || response != RESP_OKAY || (!write && data != stored))) begin
      env.fail($sformatf("%s accepted in cycle %0d, core reset from cycle %0d: answered %0d with %h in cycle %0d, expected OKAY with %h in %0d",
                         write ? "write" : "read", handshake, handshake + delay, response, data, answer_cycle,
                         stored, handshake + 4));
    end
    read_expect(A_SCRATCH, 32'h0);
    restore_traffic();
    check_full_rate(100, 200, $sformatf("after a core reset %0d cycles after an accepted %s", delay,
                                        write ? "write" : "read"));
  endtask

  // An access accepted at the axi_clk edge of cycle H meets a core reset first sampled in cycle H + 1, so that it
  // is lost and held until the core logic leaves reset, and an AXI reset from six cycles later, released with
  // the core reset. The AXI reset drops the held access (specification, section Clocks and resets): no response
  // may follow it, and the next access must be answered.
  task automatic access_across_both_resets(bit write);
    string what;
    bit accepted;
    longint handshake;
    longint release_cycle;
    write_expect(A_SCRATCH, env.random32() | 32'h1);
    @(negedge core_clk);
    if (write) begin
      s_axi_awaddr = A_SCRATCH;
      s_axi_awvalid = 1'b1;
      s_axi_wdata = env.random32();
      s_axi_wstrb = 4'hF;
      s_axi_wvalid = 1'b1;
    end else begin
      s_axi_araddr = A_SCRATCH;
      s_axi_arvalid = 1'b1;
    end
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    accepted = 1'b0;
    for (int i = 0; i < 20 && !accepted; i++) begin
      @(posedge axi_clk);
      accepted = write ? (s_axi_awready && s_axi_wready) : s_axi_arready;
      handshake = now();
      @(negedge core_clk);
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    if (!accepted) env.fail("access not accepted by the idle AXI slave");
    what = $sformatf("%s accepted in cycle %0d, core reset from cycle %0d, AXI reset from cycle %0d",
                     write ? "write" : "read", handshake, handshake + 1, handshake + 7);
    set_modes(MODE_OFF);
    core_rst_n = 1'b0;
    wait_until(handshake + 6);
    @(negedge core_clk);
    axi_rst_n = 1'b0;
    wait_cycles(8);
    release_resets(1'b1, 1'b1, release_cycle);

    // The monitor fails any response while the slave is in reset or without an accepted access; the first
    // edge at which a lost access would be answered is R + 7.
    while (now() < release_cycle + 40) begin
      @(posedge axi_clk);
      if (s_axi_bvalid || s_axi_rvalid)
        env.fail($sformatf("%s: %s answered in cycle %0d, after the AXI reset dropped it", what,
                           s_axi_bvalid ? "write" : "read", now()));
    end
    @(negedge core_clk);
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    read_expect(A_SCRATCH, 32'h0);
    restore_traffic();
    check_full_rate(100, 200, $sformatf("after an AXI reset during a core reset that met an accepted %s",
                                        write ? "write" : "read"));
  endtask

  // CONTROL.ENABLE cleared in traffic. No credit is returned or forwarded once the write has acted, the
  // flits that the partners could still send leave the row, and setting the bit again returns every credit
  // owed, which the full rate that follows and the credits at rest at the end of the run show.
  task automatic enable_in_traffic();
    longint quiet_from;
    longint flits_before;
    longint credits_before [TILES][VCS];
    write_expect(A_CONTROL, 32'h0);
    quiet_from = axi_b_cycle + 4 + 8 + 1;
    wait_until(quiet_from);
    for (int t = 0; t < TILES; t++) begin
      for (int v = 0; v < VCS; v++) credits_before[t][v] = env.in_credit_total[t][v] + env.spine_credit_total[t][v];
    end
    wait_cycles(250);
    flits_before = env.spine_flits + env.egress_flits;
    wait_cycles(40);
    if (env.spine_flits + env.egress_flits != flits_before)
      env.fail("flits still move 250 cycles after CONTROL.ENABLE was cleared");
    for (int t = 0; t < TILES; t++) begin
      for (int v = 0; v < VCS; v++) begin
        if (env.in_credit_total[t][v] + env.spine_credit_total[t][v] != credits_before[t][v])
          env.fail($sformatf("tile %0d VC %0d: credits returned or forwarded with CONTROL.ENABLE clear", t, v));
        if (env.expect_queue[t][v].size() != 0)
          env.fail($sformatf("tile %0d VC %0d: %0d accepted flits stayed in the row with CONTROL.ENABLE clear", t, v,
                             env.expect_queue[t][v].size()));
      end
      if (env.egress_queue[t].size() != 0)
        env.fail($sformatf("tile %0d: %0d flits stayed in the egress with CONTROL.ENABLE clear", t,
                           env.egress_queue[t].size()));
    end
    set_enable(1'b1);
    check_full_rate(100, 300, "after CONTROL.ENABLE was set again");
  endtask

  // A core reset in mid-traffic after which every partner and spine column leaves reset in its own cycle,
  // from nine cycles before the row's readies rise to ninety after. Each far end returns its depth once and
  // holds any further credits, so every loop must carry exactly one depth of flits. The traffic is queued
  // before CONTROL.ENABLE is set and meets far ends that are still in reset. Tile 2 sends a single packet
  // of 32 flits on VC 1, which must pass whole.
  task automatic staggered_release();
    int offsets [8] = '{-9, -4, -1, 0, 1, 6, 40, 90};
    longint release_cycle;
    longint ready_cycle;
    core_reset_assert();
    wait_cycles(16);
    @(posedge axi_clk);
    release_cycle = now() + 14;
    ready_cycle = release_cycle + 5;
    for (int t = 0; t < TILES; t++) begin
      env.link_in_from[t] = ready_cycle + offsets[t];
      env.link_out_from[t] = ready_cycle + offsets[(t + 3) % 8];
      env.spine_from[t] = ready_cycle + offsets[(t + 5) % 8];
      env.column_from[t] = ready_cycle + offsets[7 - t];
    end
    env.release_planned = 1'b1;
    env.link_cap = LINK_DEPTH;
    env.spine_cap = env.spine_depth;
    wait_until(release_cycle - 1);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_until(release_cycle + 3);
    write_expect(A_ROUTER, (3 << 8) | 12);
    check_first_access(axi_aw_cycle, release_cycle);
    for (int t = 0; t < TILES; t++) begin
      for (int v = 0; v < VCS; v++) begin
        if (t == 2 && v == 1) begin
          void'(env.push_packet(t, v, env.foreign_head(env.cfg_group, PH_MIN, 0, env.cfg_router, 8 + t), LINK_DEPTH));
        end else if (t != 2) begin
          for (int i = 0; i < 48; i++)
            void'(env.push_packet(t, v, env.foreign_head(env.cfg_group, PH_MIN, 0, env.cfg_router,
                                                         env.below(8) * 8 + t), 1));
        end
        for (int i = 0; i < 48; i++) env.push_spine_packet(t, v, 1);
      end
    end
    wait_cycles(30);
    set_enable(1'b1);
    wait_until(ready_cycle + 400);
    for (int t = 0; t < TILES; t++) begin
      for (int v = 0; v < VCS; v++) begin
        if (env.in_credit_total[t][v] != LINK_DEPTH + env.in_departed[t][v])
          env.fail($sformatf("port_in %0d VC %0d: %0d credits for %0d departed flits after the staggered release", t,
                             v, env.in_credit_total[t][v], env.in_departed[t][v]));
        if (env.spine_credit_total[t][v] != LINK_DEPTH)
          env.fail($sformatf("spine_in %0d VC %0d: %0d credits forwarded after the staggered release, expected %0d", t,
                             v, env.spine_credit_total[t][v], LINK_DEPTH));
        if (env.spine_received[t][v] != ((v == 0) ? env.spine_depth : 0))
          env.fail($sformatf("column %0d VC %0d: %0d flits on %0d credits returned after the reset", t, v,
                             env.spine_received[t][v], env.spine_credit_sent[t][v]));
        if (env.link_received[t][v] != LINK_DEPTH)
          env.fail($sformatf("port_out %0d VC %0d: %0d flits on %0d credits returned after the reset", t, v,
                             env.link_received[t][v], env.link_credit_sent[t][v]));
      end
    end
    if (env.in_departed[2][1] != LINK_DEPTH)
      env.fail($sformatf("tile 2 VC 1: %0d flits of a 32-flit packet left", env.in_departed[2][1]));
    env.link_cap = -1;
    env.spine_cap = -1;
    drain();
  endtask

  task automatic test_axi_reset();
    logic [31:0] value;
    logic [31:0] scratch;
    longint window_start;
    longint flits_start;
    longint egress_start;
    longint release_cycle;
    bit accepted;
    bit address_now;
    bit data_now;
    env.spine_depth = 32;
    start_run();
    configure(7, 2, 5, 64, 1'b0);
    write_expect(A_SCRATCH, 32'hCAFE_0001);
    set_glv(pattern_levels(4));
    env.in_atomic = 1'b1;
    for (int t = 0; t < TILES; t++) begin
      env.in_mode[t] = MODE_WORKLOAD;
      env.spine_mode[t] = MODE_WORKLOAD;
    end
    wait_cycles(150);
    window_start = now();
    flits_start = env.spine_flits;
    egress_start = env.egress_flits;

    // address accepted, data held back
    @(negedge core_clk);
    s_axi_awaddr = A_BIAS;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = 32'h2A;
    s_axi_wstrb = 4'hF;
    accepted = 1'b0;
    for (int i = 0; i < 20 && !accepted; i++) begin
      @(posedge axi_clk);
      accepted = s_axi_awready;
    end
    if (!accepted)
      env.note("the AXI slave takes no write address without its data, so the reset met an address still offered");
    axi_reset_pulse(release_cycle);
    write_expect(A_SCRATCH, 32'h0A0A_0A0A);
    read_expect(A_BIAS, 32'd5);

    // read accepted, response not taken
    @(negedge core_clk);
    s_axi_araddr = A_ROUTER;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b0;
    accepted = 1'b0;
    for (int i = 0; i < 20 && !accepted; i++) begin
      @(posedge axi_clk);
      accepted = s_axi_arready;
      @(negedge core_clk);
      if (accepted) s_axi_arvalid = 1'b0;
    end
    if (!accepted) env.fail("read address not accepted by the idle AXI slave");
    @(posedge axi_clk);
    axi_reset_pulse(release_cycle);
    read_expect(A_ROUTER, (2 << 8) | 7);

    // address and data accepted, response not taken
    @(negedge core_clk);
    s_axi_awaddr = A_FADE;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = 32'h33;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b0;
    for (int i = 0; i < 20 && (s_axi_awvalid || s_axi_wvalid); i++) begin
      @(posedge axi_clk);
      address_now = s_axi_awready;
      data_now = s_axi_wready;
      @(negedge core_clk);
      if (address_now) s_axi_awvalid = 1'b0;
      if (data_now) s_axi_wvalid = 1'b0;
    end
    if (s_axi_awvalid || s_axi_wvalid) env.fail("write not accepted by the idle AXI slave");
    axi_reset_pulse(release_cycle);
    read_value(A_FADE, value);
    if (value != 32'h40 && value != 32'h33) env.fail($sformatf("FADE is %h after the AXI reset, expected 40 or 33",
                                                               value));

    // short resets after an accepted access
    scratch = 32'h0A0A_0A0A;
    for (int length = 1; length <= 2; length++) begin
      short_axi_reset(1'b0, 1'b0, length, 1'b1, scratch);
      for (int held = 0; held < 2; held++) begin
        short_axi_reset(1'b1, 1'b1, length, bit'(held), scratch);
        short_axi_reset(1'b1, 1'b0, length, bit'(held), scratch);
      end

      // write or response at the reset edge
      short_axi_reset(1'b1, 1'b1, length, 1'b1, scratch, 0);
      for (int held = 0; held < 2; held++) begin
        short_axi_reset(1'b1, 1'b1, length, bit'(held), scratch, 2);
        short_axi_reset(1'b1, 1'b0, length, bit'(held), scratch, 2);
      end
    end

    wait_cycles(60);
    if (env.spine_flits - flits_start < 8 * (now() - window_start))
      env.fail($sformatf("%0.3f flits per cycle across the AXI resets, expected 8",
                     real'(env.spine_flits - flits_start) / real'(now() - window_start)));
    if (env.egress_flits - egress_start < 8 * (now() - window_start))
      env.fail($sformatf("egress %0.3f flits per cycle across the AXI resets, expected 8",
                     real'(env.egress_flits - egress_start) / real'(now() - window_start)));
    drain();
    check_credits_home();
    read_expect(A_SCRATCH, scratch);
    read_expect(A_BIAS, 32'd5);
    read_expect(A_ROUTER, (2 << 8) | 7);
    read_expect(A_CONTROL, 32'h1);
    for (int r = 0; r < env.n_routers; r++) read_expect(A_LOCAL_PORT + 12'(4 * r), env.cfg_local_port[r]);
    for (int j = 0; j < LINKS_PER_ROUTER; j++) read_expect(A_GLOBAL_PORT + 12'(4 * j), env.cfg_global_port[j]);
    check_counters();
  endtask

  // axi reset from the next axi_clk edge, the master dropping what it holds
  task automatic axi_reset_pulse(output longint release_cycle);
    longint assert_cycle;
    @(negedge core_clk);
    axi_rst_n = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    @(posedge axi_clk);
    assert_cycle = now();
    repeat (3) @(posedge axi_clk);
    release_resets(1'b0, 1'b1, release_cycle);
    while (now() < release_cycle + 3) begin
      @(posedge core_clk);
      if (now() >= assert_cycle + 6 && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
        env.fail("AXI slave active while in reset");
    end
  endtask

  // An AXI reset first sampled lead axi_clk edges after the edge of cycle H, at which the slave accepted a
  // write or read of SCRATCH or, with accept clear, was idle. With lead 0 the write is taken at the reset edge
  // itself. With lead 2 its response is raised and waiting at that edge, because BREADY and RREADY stay low
  // until then. The outputs are checked at every core_clk edge, because the one between two axi_clk edges
  // shows them just after the earlier edge. The dropped write was accepted by the reset edge and must take
  // effect.
  task automatic short_axi_reset(input bit accept, input bit write, input int length, input bit held,
                                 inout logic [31:0] scratch, input int lead = 1);
    string what;
    string dropped;
    string first;
    string readies;
    logic [31:0] data;
    bit address_done;
    bit data_done;
    bit address_now;
    bit data_now;
    bit readies_seen;
    bit response_seen;
    bit taken_seen;
    longint accepted;
    longint first_low;
    longint release_cycle;
    longint cycle;
    data = scratch ^ (env.random32() | 32'h1);
    if (!accept) dropped = "AXI slave idle";
    else if (write) dropped = "write of SCRATCH accepted";
    else dropped = "read of SCRATCH accepted";
    if (accept && write) first = "read";
    else first = "write";
    if (held) readies = "high in reset";
    else readies = "low in reset";
    if (lead == 2) readies = {readies, ", the response raised before the reset"};
    accepted = 0;

    // access on the idle slave
    if (lead == 0) begin
      address_done = 1'b0;
      for (int i = 0; i < 20 && !address_done; i++) begin
        @(posedge axi_clk);
        accepted = now() + 2;
        @(negedge core_clk);
        address_done = s_axi_awready && s_axi_wready;
      end
      if (!address_done) begin
        env.fail("AWREADY and WREADY not both high on the idle AXI slave");
        return;
      end

      // write and reset offered together
      s_axi_awaddr = A_SCRATCH;
      s_axi_awvalid = 1'b1;
      s_axi_wdata = data;
      s_axi_wstrb = 4'hF;
      s_axi_wvalid = 1'b1;
      axi_rst_n = 1'b0;
    end else begin
      @(negedge core_clk);
      if (accept && write) begin
        s_axi_awaddr = A_SCRATCH;
        s_axi_awvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = 4'hF;
        s_axi_wvalid = 1'b1;
      end else if (accept) begin
        s_axi_araddr = A_SCRATCH;
        s_axi_arvalid = 1'b1;
      end
    end
    s_axi_bready = held && lead < 2;
    s_axi_rready = held && lead < 2;
    address_done = lead == 0;
    data_done = lead == 0 || !(accept && write);
    for (int i = 0; i < 20 && !(address_done && data_done); i++) begin
      @(posedge axi_clk);
      if (!accept) address_now = s_axi_awready && s_axi_wready && s_axi_arready;
      else if (write) address_now = s_axi_awvalid && s_axi_awready;
      else address_now = s_axi_arvalid && s_axi_arready;
      data_now = s_axi_wvalid && s_axi_wready;
      accepted = now();
      @(negedge core_clk);
      if (address_now) begin
        address_done = 1'b1;
        s_axi_awvalid = 1'b0;
        s_axi_arvalid = 1'b0;
      end
      if (data_now) begin
        data_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end
    end
    if (!accept && !address_done) begin
      env.note("the idle AXI slave does not hold every ready high, so the reset met lower readies");
    end else if (!(address_done && data_done)) begin
      if (write) env.fail("write of SCRATCH not accepted by the idle AXI slave");
      else env.fail("read of SCRATCH not accepted by the idle AXI slave");
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;
      return;
    end

    // response raised and waiting
    if (lead == 2) begin
      @(posedge axi_clk);
      @(negedge core_clk);
      if (write && !(s_axi_bvalid && s_axi_bresp == RESP_OKAY))
        env.fail($sformatf("write of SCRATCH accepted in cycle %0d: BVALID %b BRESP %0d two axi_clk cycles later, expected OKAY",
                           accepted, s_axi_bvalid, s_axi_bresp));
      if (!write && !(s_axi_rvalid && s_axi_rresp == RESP_OKAY && s_axi_rdata == scratch))
        env.fail($sformatf("read of SCRATCH accepted in cycle %0d: RVALID %b RRESP %0d data %h two axi_clk cycles later, expected OKAY with %h",
                           accepted, s_axi_rvalid, s_axi_rresp, s_axi_rdata, scratch));
    end

    // reset from the next axi_clk edge
    axi_rst_n = 1'b0;
    first_low = accepted + 2 * lead;
    release_cycle = first_low + 2 * length;
    what = $sformatf("%s in cycle %0d, axi_rst_n sampled low from cycle %0d and high from %0d, BREADY and RREADY %s",
                     dropped, accepted, first_low, release_cycle, readies);
    readies_seen = 1'b0;
    response_seen = 1'b0;
    taken_seen = 1'b0;
    cycle = accepted;
    while (cycle < release_cycle + 12) begin
      @(posedge core_clk);
      cycle = now();

      // slave quiet through the reset
      if (!readies_seen && cycle > first_low && cycle <= release_cycle + 4
          && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
        readies_seen = 1'b1;
        env.fail($sformatf("%s: AWREADY %b WREADY %b ARREADY %b after the edge of cycle %0d, expected low until the slave is out of reset",
                           what, s_axi_awready, s_axi_wready, s_axi_arready, cycle - 1));
      end
      if (!response_seen && (cycle > first_low || lead < 2) && cycle <= release_cycle + 8
          && (s_axi_bvalid || s_axi_rvalid)) begin
        response_seen = 1'b1;
        env.fail($sformatf("%s: BVALID %b RVALID %b after the edge of cycle %0d, expected no response before the first access after the reset",
                           what, s_axi_bvalid, s_axi_rvalid, cycle - 1));
      end
      if (!taken_seen && (cycle - accepted) % 2 == 0 && cycle <= release_cycle + 8
          && ((s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready))) begin
        taken_seen = 1'b1;
        env.fail($sformatf("%s: BVALID %b BREADY %b RVALID %b RREADY %b, response taken at the edge of cycle %0d with no access outstanding",
                           what, s_axi_bvalid, s_axi_bready, s_axi_rvalid, s_axi_rready, cycle));
      end

      // first access after the reset
      if (cycle == release_cycle + 6 && !(first == "read" ? s_axi_arready : (s_axi_awready && s_axi_wready)))
        env.fail($sformatf("%s: %s offered from cycle %0d not accepted in cycle R + 6", what, first,
                           release_cycle + 1));
      if (cycle == release_cycle + 10) begin
        if (first == "read" && !(s_axi_rvalid && s_axi_rresp == RESP_OKAY && s_axi_rdata == data))
          env.fail($sformatf("%s: read in cycle R + 10 RVALID %b RRESP %0d data %h, expected OKAY with %h, the value of the dropped write",
                             what, s_axi_rvalid, s_axi_rresp, s_axi_rdata, data));
        if (first == "write" && !(s_axi_bvalid && s_axi_bresp == RESP_OKAY))
          env.fail($sformatf("%s: write in cycle R + 10 BVALID %b BRESP %0d, expected OKAY", what, s_axi_bvalid,
                             s_axi_bresp));
      end
      if (cycle > release_cycle + 10 && (s_axi_bvalid || s_axi_rvalid))
        env.fail($sformatf("%s: BVALID %b RVALID %b in cycle %0d after the first access was answered", what,
                           s_axi_bvalid, s_axi_rvalid, cycle));

      @(negedge core_clk);
      if (cycle == first_low) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = held;
        s_axi_rready = held;
      end
      if (cycle == release_cycle - 2) axi_rst_n = 1'b1;
      if (cycle == release_cycle) begin
        s_axi_bready = 1'b1;
        s_axi_rready = 1'b1;
        if (first == "read") begin
          s_axi_araddr = A_SCRATCH;
          s_axi_arvalid = 1'b1;
        end else begin
          s_axi_awaddr = A_SCRATCH;
          s_axi_awvalid = 1'b1;
          s_axi_wdata = data;
          s_axi_wstrb = 4'hF;
          s_axi_wvalid = 1'b1;
        end
      end
      if (cycle == release_cycle + 6) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
      end
    end
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;

    if (first == "write") read_expect(A_SCRATCH, data);
    scratch = data;
  endtask

  function automatic logic [31:0] byte_lanes(logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  task automatic test_regs();
    logic [31:0] value;
    logic [31:0] fields;
    logic [3:0] strobe;
    logic [31:0] shadow [logic [11:0]];
    logic [11:0] unmapped [$];
    longint earliest;
    longint latest;
    longint credits_seen;
    longint out_before;
    int quiet;
    int held_column;
    int total;
    logic [31:0] low;
    logic [31:0] high;
    bit address_now;
    bit data_now;
    bit read_now;
    env.spine_depth = 32;
    start_run();

    // reset values
    read_expect(A_ROUTER, 0);
    read_expect(A_BIAS, 0);
    read_expect(A_FADE, FADE_RESET);
    read_expect(A_SCRATCH, 0);
    read_expect(A_CONTROL, 0);
    for (int r = 0; r < env.n_routers; r++) read_expect(A_LOCAL_PORT + 12'(4 * r), 0);
    for (int j = 0; j < LINKS_PER_ROUTER; j++) read_expect(A_GLOBAL_PORT + 12'(4 * j), 0);
    for (int t = 0; t < TILES; t++) begin
      for (int e = 0; e < EVENTS; e++) read_expect(A_COUNT + 12'(32 * t + 4 * e), 0);
    end

    // field widths
    shadow[A_ROUTER] = 32'h0000_0FFF;
    shadow[A_BIAS] = 32'h0000_003F;
    shadow[A_FADE] = 32'h0000_FFFF;
    shadow[A_SCRATCH] = 32'hFFFF_FFFF;
    shadow[A_CONTROL] = 32'h0000_0001;
    for (int r = 0; r < env.n_routers; r++) shadow[A_LOCAL_PORT + 12'(4 * r)] = 32'h3F;
    for (int j = 0; j < LINKS_PER_ROUTER; j++) shadow[A_GLOBAL_PORT + 12'(4 * j)] = 32'h3F;
    for (int t = 0; t < TILES; t++) begin
      for (int e = 0; e < EVENTS; e++) shadow[A_COUNT + 12'(32 * t + 4 * e)] = 32'hFFFF_FFFF;
    end
    foreach (shadow[a]) begin
      fields = shadow[a];
      write_expect(a, 32'hFFFF_FFFF);
      read_expect(a, fields);
      write_expect(a, 32'h0);
      read_expect(a, 32'h0);
      value = env.random32();
      write_expect(a, value, 4'hF, RESP_OKAY, env.below(9) - 4);
      read_expect(a, value & fields);

      // no byte selected, then some
      write_expect(a, ~value, 4'b0000);
      read_expect(a, value & fields);
      strobe = 4'(env.random32());
      write_expect(a, ~value, strobe);
      shadow[a] = ((value & ~byte_lanes(strobe)) | (~value & byte_lanes(strobe))) & fields;
      read_expect(a, shadow[a]);
    end

    // byte strobes
    write_expect(A_SCRATCH, 32'h1122_3344);
    write_expect(A_SCRATCH, 32'hAABB_CCDD, 4'b0101);
    read_expect(A_SCRATCH, 32'h11BB_33DD);
    write_expect(A_SCRATCH, 32'hEEFF_0000, 4'b1000);
    read_expect(A_SCRATCH, 32'hEEBB_33DD);
    write_expect(A_FADE, 32'h0000_1234);
    write_expect(A_FADE, 32'h0000_AB00, 4'b0010);
    read_expect(A_FADE, 32'h0000_AB34);
    write_expect(A_COUNT + 12'h24, 32'h0102_0304);
    write_expect(A_COUNT + 12'h24, 32'hF0F0_F0F0, 4'b1001);
    read_expect(A_COUNT + 12'h24, 32'hF002_03F0);
    write_expect(A_ROUTER, 32'h0000_0000);
    write_expect(A_ROUTER, 32'h0000_0A55, 4'b0001);
    read_expect(A_ROUTER, 32'h0000_0055);
    write_expect(A_SCRATCH, 32'h5555_AAAA, 4'b0000);
    read_expect(A_SCRATCH, 32'hEEBB_33DD);
    shadow[A_SCRATCH] = 32'hEEBB_33DD;
    shadow[A_FADE] = 32'h0000_AB34;
    shadow[A_COUNT + 12'h24] = 32'hF002_03F0;
    shadow[A_ROUTER] = 32'h0000_0055;

    // read-only registers
    write_expect(A_ID, 32'h0);
    write_expect(A_PARAMS, 32'h0);
    read_expect(A_ID, ID_VALUE);
    read_value(A_PARAMS, value);
    if (value[7:0] != 8'(env.n_entries)) env.fail("PARAMS changed by a write");

    // unmapped addresses
    unmapped = '{12'h01C, 12'h03C, 12'h0C0, 12'h0FC, 12'h118, 12'h11C, 12'h1F8, 12'h1FC, 12'h200, 12'h400,
                 12'h800, 12'hFFC};
    for (int r = env.n_routers; r < 16; r++) unmapped.push_back(A_LOCAL_PORT + 12'(4 * r));
    foreach (unmapped[i]) begin
      read_expect(unmapped[i], 32'h0, RESP_SLVERR);
      write_expect(unmapped[i], 32'hFFFF_FFFF, 4'hF, RESP_SLVERR, i % 5 - 2);
    end
    foreach (shadow[a]) read_expect(a, shadow[a]);

    // write and read in one cycle, the write is served first
    write_expect(A_SCRATCH, 32'h1357_9BDF);
    @(negedge core_clk);
    s_axi_awaddr = A_SCRATCH;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = 32'h2468_ACE0;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_araddr = A_SCRATCH;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    axi_b_cycle = 0;
    axi_r_cycle = 0;
    for (int i = 0; i < 100 && (axi_b_cycle == 0 || axi_r_cycle == 0); i++) begin
      @(posedge axi_clk);
      address_now = s_axi_awready;
      data_now = s_axi_wready;
      read_now = s_axi_arready;
      if (s_axi_bvalid && axi_b_cycle == 0) begin
        axi_b_cycle = now();
        if (s_axi_bresp != RESP_OKAY) env.fail("write beside a read answered SLVERR");
      end
      if (s_axi_rvalid && axi_r_cycle == 0) begin
        axi_r_cycle = now();
        if (s_axi_rdata != 32'h2468_ACE0)
          env.fail($sformatf("read beside a write returned %h, the write is served first", s_axi_rdata));
      end
      @(negedge core_clk);
      if (address_now) s_axi_awvalid = 1'b0;
      if (data_now) s_axi_wvalid = 1'b0;
      if (read_now) s_axi_arvalid = 1'b0;
      if (axi_b_cycle != 0) s_axi_bready = 1'b0;
      if (axi_r_cycle != 0) s_axi_rready = 1'b0;
    end
    if (axi_b_cycle == 0 || axi_r_cycle == 0) env.fail("write and read in one cycle: a response is missing");
    if (axi_b_cycle > axi_r_cycle) env.fail("write and read in one cycle: the read was answered first");

    // counters against the traffic, from a fresh reset because the field tests left the tables unknown
    start_run();
    configure(9, 3, 0, 0, 1'b0);
    set_glv(pattern_levels(6));
    for (int r = 0; r < 16; r++) env.row_levels[r] = env.uniform_levels(3);
    for (int t = 0; t < TILES; t++) begin
      for (int i = 0; i < 6 + t; i++) begin
        void'(env.push_packet(t, env.below(VCS), env.foreign_head(env.other_group(env.cfg_group), PH_NEW, 0),
                              1 + env.below(3)));
        void'(env.push_packet(t, env.below(VCS), env.neighbour_head(PH_MIN_SRC, 0), 1 + env.below(2)));
        void'(env.push_packet(t, env.below(VCS), env.foreign_head(env.cfg_group, PH_MIN, 0, env.cfg_router), 1));
      end
      for (int i = 0; i < 4 + t; i++) env.push_spine_packet(t, env.below(VCS), 1 + env.below(4));
    end
    drain();
    check_counters();

    // a flit beyond the buffer is dropped and counted
    held_column = env.cfg_global_port[0] % 8;
    for (int v = 0; v < VCS; v++) env.spine_hold[held_column][v] = 1'b1;
    for (int i = 0; i < 70; i++)
      void'(env.push_packet(4, 2, env.foreign_head(env.cfg_group, PH_MIN, 0, env.cfg_router, env.cfg_global_port[0]),
                            1));
    credits_seen = -1;
    quiet = 0;
    for (int i = 0; i < 600 && quiet < 30; i++) begin
      @(posedge core_clk);
      if (env.in_credit[4][2] == 0 && env.in_credit_total[4][2] == credits_seen) quiet++;
      else quiet = 0;
      credits_seen = env.in_credit_total[4][2];
    end
    if (quiet < 30 || env.send_queue[4][2].size() == 0) env.fail("bench: the buffer of tile 4 VC 2 did not fill");
    env.send_queue[4][2].push_front(env.make_drop(4, 2));
    wait_cycles(20);
    for (int v = 0; v < VCS; v++) env.spine_hold[held_column][v] = 1'b0;
    drain();
    check_counters();
    if (env.event_count[4][EV_CREDIT] != 1) env.fail("bench: no flit was dropped");

    // a counter written while its event fires
    env.in_atomic = 1'b1;
    for (int t = 0; t < TILES; t++) env.pins_log[t].delete();
    env.log_pins = 1'b1;
    env.in_mode[1] = MODE_WORKLOAD;
    env.spine_mode[1] = MODE_WORKLOAD;
    wait_cycles(60);
    out_before = env.event_count[1][EV_OUT];
    write_expect(A_COUNT + 12'(32 * 1 + 4 * EV_IN), 32'h8000_0000);
    earliest = axi_w_cycle - 12;
    latest = axi_b_cycle;
    write_expect(A_COUNT + 12'(32 * 1 + 4 * EV_OUT), 32'h4000_0000);
    drain();
    env.log_pins = 1'b0;
    wait_cycles(12);
    total = env.pins_log[1].size();
    low = 32'h8000_0000 + 32'(total - env.count_pins(1, latest));
    high = 32'h8000_0000 + 32'(total - env.count_pins(1, earliest));
    read_value(A_COUNT + 12'(32 * 1 + 4 * EV_IN), value);
    if (value < low || value > high)
      env.fail($sformatf("COUNT[1][0] is %h after a write of 80000000 while flits arrived, expected %h to %h",
                         value, low, high));
    read_value(A_COUNT + 12'(32 * 1 + 4 * EV_OUT), value);
    if (value < 32'h4000_0000 || value > 32'h4000_0000 + 32'(env.event_count[1][EV_OUT] - out_before))
      env.fail($sformatf("COUNT[1][1] is %h after a write of 40000000 while flits left", value));
    check_credits_home();
  endtask

  // run
  initial begin : run
    logic [31:0] seed;
    env = new();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 32'h1234_5678;
    env.rng = seed;
    env.rng = env.rng ^ 32'h9E37_79B9;
    if (env.rng == 0) env.rng = 1;
    env.errors = 0;
    env.notes = 0;
    watchdog_cycles = 12000;
    env.in_reset = 1'b1;
    env.reset_assert = 1;
    env.reset_release = -1;
    env.live_from = 1 << 40;
    env.n_entries = 128;
    env.n_routers = 8;
    env.in_rate = 100;
    env.in_atomic = 1'b0;
    env.spine_rate = 100;
    env.spine_depth = 32;
    env.spine_hold_rate = 0;
    env.link_drain_rate = 100;
    env.sent_flits = 0;
    env.spine_flits = 0;
    env.egress_flits = 0;
    env.heads_checked = 0;
    env.latency_max = 0;
    env.exact_decisions = 0;
    env.wrapped_groups = '{0, 0};
    env.sweep_open = 0;
    env.sweep_first_read = 0;
    env.sweep_last_read = 0;
    for (int t = 0; t < TILES; t++) begin
      env.int_group_high[t] = '0;
      env.int_group_low[t] = '0;
    end
    env.link_cap = -1;
    env.spine_cap = -1;
    env.spine_records = 0;
    env.last_port_in_rx_ready = '0;
    env.last_port_out_tx_ready = '0;
    env.last_spine_out_tx_ready = '0;
    env.last_spine_in_rx_ready = '0;
    env.explicit_checked = 0;
    env.explicit_sent = 0;
    env.decided_valiant = 0;
    env.decided_minimal = 0;
    env.switches = 0;
    env.stays = 0;
    env.watch_tile = -1;
    env.watch_vc = -1;
    env.log_departures = 1'b0;
    env.log_pins = 1'b0;
    axi_writes_open = 0;
    axi_data_open = 0;
    axi_reads_open = 0;
    axi_in_reset = 1'b1;
    axi_reset_release = -1;
    axi_aw_cycle = 0;
    axi_w_cycle = 0;
    axi_b_cycle = 0;
    axi_r_cycle = 0;
    axi_ar_cycle = 0;
    env.drive_idle();
    env.next_port_in_flit = '0;
    env.next_port_in_side = '0;
    env.next_spine_in_flit = '0;
    env.next_spine_in_side = '0;
    for (int t = 0; t < TILES; t++) begin
      env.in_mode[t] = MODE_OFF;
      env.spine_mode[t] = MODE_OFF;
      env.in_round[t] = 0;
      env.spine_round[t] = 0;
      env.next_packet[t] = 0;
      for (int v = 0; v < VCS; v++) begin
        env.next_seq[t][v] = 0;
        env.current_column[t][v] = -1;
        env.current_row[t][v] = -1;
        env.current_out_vc[t][v] = -1;
      end
    end
    for (int c = 0; c < COLS; c++) begin
      for (int v = 0; v < VCS; v++) env.spine_hold[c][v] = 1'b0;
      for (int t = 0; t < TILES; t++) env.column_from_tile[c][t] = 1'b0;
    end
    for (int r = 0; r < 16; r++) env.row_levels[r] = env.uniform_levels(3);
    env.reset_models();

    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "random": test_random();
      "merge": test_merge();
      "route": test_route();
      "r1": test_r1();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "regs": test_regs();
      "vectors": test_vectors();
      "table": test_table();
      default: env.fail({"unknown test ", test_name});
    endcase

    $display("FIGURE cycles %0d", now());
    $display("info: test %s, %0d flits sent, %0d at spine_out, %0d at port_out, %0d spine records, %0d notes",
             test_name, env.sent_flits, env.spine_flits, env.egress_flits, env.spine_records, env.notes);
    if (env.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", env.errors);
    $finish;
  end

endmodule
