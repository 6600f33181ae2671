module row_regs
  import dfly_pkg::*;
#(
  parameter int TABLE_ENTRIES = TABLE_SIZE
) (
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         scan_en,
  output logic                                         core_ready,

  // access from the AXI slave
  input  logic                                         request_valid,
  input  logic                                         request_write,
  input  logic [11:0]                                  request_addr,
  input  logic [31:0]                                  request_wdata,
  input  logic [3:0]                                   request_wstrb,
  output logic                                         request_ack,
  output logic                                         request_error,
  output logic [31:0]                                  request_rdata,

  // tiles
  input  logic [NUM_TILES-1:0][5:0]                    tile_event,
  output logic [GROUP_W-1:0]                           cfg_group,
  output logic [ROUTER_W-1:0]                          cfg_router,
  output logic [5:0]                                   cfg_bias,
  output logic [15:0]                                  cfg_fade_interval,
  output logic [(TABLE_ENTRIES/LINKS_PER_ROUTER)*PORT_W-1:0] cfg_local_port,
  output logic [LINKS_PER_ROUTER*PORT_W-1:0]           cfg_global_port,
  output logic                                         cfg_enable,
  output logic                                         cfg_moved
);

  localparam int ROUTERS = TABLE_ENTRIES / LINKS_PER_ROUTER;
  localparam int EVENTS = 6;
  localparam int COUNTERS = NUM_TILES * EVENTS;
  localparam logic [31:0] ID_VALUE = 32'h4446_0100;
  localparam logic [31:0] PARAMS_VALUE = {4'd0, 4'(NUM_VCS), 8'(NUM_TILES), 4'd0, 4'(ROUTERS), 8'(TABLE_ENTRIES)};
  localparam logic [15:0] FADE_RESET = 16'h0100;

  function automatic logic [31:0] merge_bytes(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe);
    for (int lane = 0; lane < 4; lane++) begin
      merge_bytes[8*lane +: 8] = strobe[lane] ? data[8*lane +: 8] : old_value[8*lane +: 8];
    end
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

  // core_ready is low from the first core_clk edge that samples the reset
  // pin low, and stages 2 and 3 keep it low until this unit is out of reset
  // at both core_clk edges of the axi_clk cycle that follows.
  assign core_ready = rst_n && rst_stage2_n && rst_stage3_n;

  // Handshake with the AXI slave
  //
  // request_* are axi_clk registers and hold until the slave has seen
  // request_ack, so the access runs at whichever core_clk edge first sees
  // request_valid with request_ack low. request_ack and the result then hold
  // until request_valid falls, which the slave does only after sampling them.
  // Every axi_clk edge is also a core_clk edge, so each direction is a single
  // core_clk cycle whatever the phase.
  logic execute;
  logic write;

  assign execute = request_valid && !request_ack && !reset;
  assign write = execute && request_write;

  // address decode
  logic [9:0] word;
  logic       hit_id;
  logic       hit_params;
  logic       hit_router;
  logic       hit_bias;
  logic       hit_fade;
  logic       hit_scratch;
  logic       hit_control;
  logic       hit_local;
  logic       hit_global;
  logic       hit_count;
  logic       mapped;
  logic [3:0] port_index;
  logic [2:0] count_tile;
  logic [2:0] count_event;
  logic [5:0] count_index;

  assign word = request_addr[11:2];
  assign port_index = word[3:0];
  assign count_tile = word[5:3];
  assign count_event = word[2:0];
  assign count_index = 6'(count_tile) * 6'(EVENTS) + 6'(count_event);

  assign hit_id = word == 10'h000;
  assign hit_params = word == 10'h001;
  assign hit_router = word == 10'h002;
  assign hit_bias = word == 10'h003;
  assign hit_fade = word == 10'h004;
  assign hit_scratch = word == 10'h005;
  assign hit_control = word == 10'h006;
  assign hit_local = (word[9:4] == 6'h01) && (32'(port_index) < ROUTERS);
  assign hit_global = word[9:4] == 6'h02;
  assign hit_count = (word[9:6] == 4'h1) && (32'(count_event) < EVENTS);
  assign mapped = hit_id || hit_params || hit_router || hit_bias || hit_fade || hit_scratch || hit_control || hit_local ||
    hit_global || hit_count;

  // registers
  logic [GROUP_W-1:0]                        router_group;
  logic [ROUTER_W-1:0]                       router_id;
  logic [5:0]                                bias;
  logic [15:0]                               fade_interval;
  logic [31:0]                               scratch;
  logic                                      control_enable;
  logic [ROUTERS-1:0][PORT_W-1:0]            local_port;
  logic [LINKS_PER_ROUTER-1:0][PORT_W-1:0]   global_port;
  logic [COUNTERS-1:0][31:0]                 count;
  logic [COUNTERS-1:0]                       event_pulse;
  logic                                      config_moved;

  // write stage
  logic                                      apply_router;
  logic                                      apply_bias;
  logic                                      apply_fade;
  logic                                      apply_scratch;
  logic                                      apply_control;
  logic [ROUTERS-1:0]                        apply_local;
  logic [LINKS_PER_ROUTER-1:0]               apply_global;
  logic [COUNTERS-1:0]                       apply_count;
  logic [31:0]                               apply_wdata;
  logic [3:0]                                apply_wstrb;

  // clock gates
  logic access_clk;
  logic access_enable;
  logic count_clk;
  logic count_enable;

  assign access_enable = reset || request_valid || request_ack || config_moved || (|apply_local) || (|apply_global) ||
    apply_router || apply_bias || apply_fade || apply_scratch || apply_control;
  assign count_enable = reset || (write && hit_count) || (|apply_count) || (|event_pulse);

  clock_gate u_gate_access (
    .clk         (clk),
    .enable      (access_enable),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  clock_gate u_gate_count (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  // read data
  //
  // The read multiplexer is split over the two core_clk cycles of the
  // axi_clk cycle in which the read runs. The first half registers the
  // configuration value and, per event, the counter of the addressed tile.
  // The second half drives request_rdata without a register, and the AXI
  // slave registers it at the next axi_clk edge together with request_ack.
  // A read therefore returns the values of the cycle in which it runs.
  logic                          read;
  logic [31:0]                   config_value;
  logic [EVENTS-1:0][31:0]       tile_count;
  logic [31:0]                   read_config;
  logic [EVENTS-1:0][31:0]       read_count;
  logic [EVENTS-1:0]             read_event;

  assign read = execute && !request_write;

  always_comb begin
    config_value = '0;
    config_value |= hit_id ? ID_VALUE : '0;
    config_value |= hit_params ? PARAMS_VALUE : '0;
    config_value |= hit_router ? {20'd0, router_id, router_group} : '0;
    config_value |= hit_bias ? {26'd0, bias} : '0;
    config_value |= hit_fade ? {16'd0, fade_interval} : '0;
    config_value |= hit_scratch ? scratch : '0;
    config_value |= hit_control ? {31'd0, control_enable} : '0;
    for (int router = 0; router < ROUTERS; router++) begin
      config_value |= (hit_local && port_index == 4'(router)) ? {26'd0, local_port[router]} : '0;
    end
    for (int link = 0; link < LINKS_PER_ROUTER; link++) begin
      config_value |= (hit_global && port_index == 4'(link)) ? {26'd0, global_port[link]} : '0;
    end
  end

  always_comb begin
    for (int event_index = 0; event_index < EVENTS; event_index++) begin
      tile_count[event_index] = '0;
      for (int tile = 0; tile < NUM_TILES; tile++) begin
        tile_count[event_index] |= (count_tile == 3'(tile)) ? count[tile*EVENTS + event_index] : '0;
      end
    end
  end

  always_ff @(posedge access_clk) begin
    if (read) begin
      read_config <= config_value;
      read_count <= tile_count;
      for (int event_index = 0; event_index < EVENTS; event_index++) begin
        read_event[event_index] <= hit_count && count_event == 3'(event_index);
      end
    end
  end

  always_comb begin
    request_rdata = read_config;
    for (int event_index = 0; event_index < EVENTS; event_index++) begin
      request_rdata |= read_event[event_index] ? read_count[event_index] : '0;
    end
  end

  // A write runs in two cycles: decode and data are registered first, then
  // each register merges the selected bytes into its own value. This keeps
  // the read multiplexer and the address decode off the counters' inputs.
  always_ff @(posedge access_clk) begin
    if (reset) begin
      apply_router <= 1'b0;
      apply_bias <= 1'b0;
      apply_fade <= 1'b0;
      apply_scratch <= 1'b0;
      apply_control <= 1'b0;
      apply_local <= '0;
      apply_global <= '0;
    end else begin
      apply_router <= write && hit_router;
      apply_bias <= write && hit_bias;
      apply_fade <= write && hit_fade;
      apply_scratch <= write && hit_scratch;
      apply_control <= write && hit_control;
      for (int router = 0; router < ROUTERS; router++) begin
        apply_local[router] <= write && hit_local && port_index == 4'(router);
      end
      for (int link = 0; link < LINKS_PER_ROUTER; link++) begin
        apply_global[link] <= write && hit_global && port_index == 4'(link);
      end
    end

    if (write) begin
      apply_wdata <= request_wdata;
      apply_wstrb <= request_wstrb;
    end
  end

  always_ff @(posedge count_clk) begin
    for (int counter = 0; counter < COUNTERS; counter++) begin
      if (reset) begin
        apply_count[counter] <= 1'b0;
      end else begin
        apply_count[counter] <= write && hit_count && count_index == 6'(counter);
      end
    end
  end

  // A reset leaves request_ack high, so that a request still raised from
  // before the reset is not run after it. The AXI slave drops such a
  // request and answers it with SLVERR.
  always_ff @(posedge access_clk) begin
    if (reset) begin
      request_ack <= 1'b1;
    end else begin
      request_ack <= request_valid;
    end

    if (execute) begin
      request_error <= !mapped;
    end
  end

  // configuration
  always_ff @(posedge access_clk) begin
    if (reset) begin
      router_group <= '0;
      router_id <= '0;
      bias <= '0;
      fade_interval <= FADE_RESET;
      scratch <= '0;
      control_enable <= 1'b0;
      local_port <= '0;
      global_port <= '0;
      config_moved <= 1'b0;
    end else begin
      if (apply_router) begin
        {router_id, router_group} <= 12'(merge_bytes({20'd0, router_id, router_group}, apply_wdata, apply_wstrb));
      end
      if (apply_bias) begin
        bias <= 6'(merge_bytes({26'd0, bias}, apply_wdata, apply_wstrb));
      end
      if (apply_fade) begin
        fade_interval <= 16'(merge_bytes({16'd0, fade_interval}, apply_wdata, apply_wstrb));
      end
      if (apply_scratch) begin
        scratch <= merge_bytes(scratch, apply_wdata, apply_wstrb);
      end
      if (apply_control) begin
        control_enable <= apply_wstrb[0] ? apply_wdata[0] : control_enable;
      end
      for (int router = 0; router < ROUTERS; router++) begin
        if (apply_local[router]) begin
          local_port[router] <= PORT_W'(merge_bytes({26'd0, local_port[router]}, apply_wdata, apply_wstrb));
        end
      end
      for (int link = 0; link < LINKS_PER_ROUTER; link++) begin
        if (apply_global[link]) begin
          global_port[link] <= PORT_W'(merge_bytes({26'd0, global_port[link]}, apply_wdata, apply_wstrb));
        end
      end
      config_moved <= apply_router || apply_bias || apply_fade || apply_control || (|apply_local) || (|apply_global);
    end
  end

  // Configuration leaves from these registers. config_moved marks the cycle
  // after a change, so the strip registers on the way to the tiles load only
  // then.
  assign cfg_group = router_group;
  assign cfg_router = router_id;
  assign cfg_bias = bias;
  assign cfg_fade_interval = fade_interval;
  assign cfg_local_port = local_port;
  assign cfg_global_port = global_port;
  assign cfg_enable = control_enable;
  assign cfg_moved = config_moved;

  // event counters, the pulses registered above their tiles
  assign event_pulse = tile_event;

  always_ff @(posedge count_clk) begin
    for (int counter = 0; counter < COUNTERS; counter++) begin
      if (reset) begin
        count[counter] <= '0;
      end else if (apply_count[counter]) begin
        count[counter] <= merge_bytes(count[counter], apply_wdata, apply_wstrb);
      end else if (event_pulse[counter]) begin
        count[counter] <= count[counter] + 32'd1;
      end
    end
  end

endmodule
