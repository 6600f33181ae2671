module dfly_row
  import dfly_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                axi_clk,
  input  logic                                core_rst_n,
  input  logic                                axi_rst_n,
  input  logic                                scan_en,
  input  logic [ROW_CHAINS-1:0]               scan_in,
  output logic [ROW_CHAINS-1:0]               scan_out,

  // port links, ingress
  input  logic [NUM_TILES-1:0]                port_in_valid,
  input  logic [NUM_TILES*FLIT_W-1:0]         port_in_flit,
  input  logic [NUM_TILES*SIDE_W-1:0]         port_in_side,
  output logic [NUM_TILES*NUM_VCS-1:0]        port_in_credit,
  input  logic [NUM_TILES-1:0]                port_in_tx_ready,
  output logic [NUM_TILES-1:0]                port_in_rx_ready,

  // port links, egress
  output logic [NUM_TILES-1:0]                port_out_valid,
  output logic [NUM_TILES*FLIT_W-1:0]         port_out_flit,
  output logic [NUM_TILES*SIDE_W-1:0]         port_out_side,
  input  logic [NUM_TILES*NUM_VCS-1:0]        port_out_credit,
  output logic [NUM_TILES-1:0]                port_out_tx_ready,
  input  logic [NUM_TILES-1:0]                port_out_rx_ready,

  // column spine, crossbar to column
  output logic [NUM_COLS-1:0]                 spine_out_valid,
  output logic [NUM_COLS*FLIT_W-1:0]          spine_out_flit,
  output logic [NUM_COLS*SIDE_W-1:0]          spine_out_side,
  output logic [NUM_COLS*3-1:0]               spine_out_row,
  input  logic [NUM_COLS*NUM_VCS-1:0]         spine_out_credit,
  output logic [NUM_COLS-1:0]                 spine_out_tx_ready,
  input  logic [NUM_COLS-1:0]                 spine_out_rx_ready,

  // column spine, column to egress
  input  logic [NUM_TILES-1:0]                spine_in_valid,
  input  logic [NUM_TILES*FLIT_W-1:0]         spine_in_flit,
  input  logic [NUM_TILES*SIDE_W-1:0]         spine_in_side,
  output logic [NUM_TILES*NUM_VCS-1:0]        spine_in_credit,
  input  logic [NUM_TILES-1:0]                spine_in_tx_ready,
  output logic [NUM_TILES-1:0]                spine_in_rx_ready,

  // level vector
  input  logic [LEVELS_W-1:0]                 glv_in,
  output logic [NUM_TILES*LEVEL_W-1:0]        glv_out,

  // register slave
  input  logic                                s_axi_awvalid,
  output logic                                s_axi_awready,
  input  logic [11:0]                         s_axi_awaddr,
  input  logic [2:0]                          s_axi_awprot,
  input  logic                                s_axi_wvalid,
  output logic                                s_axi_wready,
  input  logic [31:0]                         s_axi_wdata,
  input  logic [3:0]                          s_axi_wstrb,
  output logic                                s_axi_bvalid,
  input  logic                                s_axi_bready,
  output logic [1:0]                          s_axi_bresp,
  input  logic                                s_axi_arvalid,
  output logic                                s_axi_arready,
  input  logic [11:0]                         s_axi_araddr,
  input  logic [2:0]                          s_axi_arprot,
  output logic                                s_axi_rvalid,
  input  logic                                s_axi_rready,
  output logic [31:0]                         s_axi_rdata,
  output logic [1:0]                          s_axi_rresp
);

  localparam int TABLE_ENTRIES = TABLE_SIZE;
  localparam int ROUTERS = TABLE_ENTRIES / LINKS_PER_ROUTER;
  localparam int TILE_SCAN_W = NUM_TILES * TILE_CHAINS;

  // strip registers of the level vector and configuration, by column
  localparam int RELAY_COLUMN = 3;
  localparam int WEST_COPY_COLUMN = 1;
  localparam int EAST_COPY_COLUMN = 5;

  typedef struct packed {
    logic                               enable;
    logic [GROUP_W-1:0]                 group;
    logic [ROUTER_W-1:0]                router;
    logic [5:0]                         bias;
    logic [15:0]                        fade_interval;
    logic [ROUTERS*PORT_W-1:0]          local_port;
    logic [LINKS_PER_ROUTER*PORT_W-1:0] global_port;
  } tile_config_t;

  // Reset pipelines, stage 1 at the west end. Stage 2 and the later stages
  // are in the units, one set per instance, because synthesis merges
  // registers of one module that share an input. The column above each tile
  // drives the tile's reset pin from its own stage 2.
  logic                 core_rst_entry_n;
  logic                 axi_rst_entry_n;
  logic [NUM_TILES-1:0] tile_rst_n;

  always_ff @(posedge core_clk) begin
    core_rst_entry_n <= core_rst_n;
  end

  always_ff @(posedge axi_clk) begin
    axi_rst_entry_n <= axi_rst_n;
  end

  // row top chains are stitched in the flow
  assign scan_out[ROW_CHAINS-1:TILE_SCAN_W] = '0;

  // tile side
  logic [NUM_TILES-1:0][NUM_VCS*REQ_COUNT_W-1:0]           req_count;
  logic [NUM_TILES-1:0][NUM_VCS*REQ_DEPTH*REQ_ENTRY_W-1:0] req_entry;
  logic [NUM_TILES-1:0]                                    gnt_valid;
  logic [NUM_TILES-1:0][1:0]                               gnt_vc;
  logic [NUM_TILES-1:0]                                    xb_valid;
  logic [NUM_TILES-1:0][FLIT_W-1:0]                        xb_flit;
  logic [NUM_TILES-1:0][SIDE_W-1:0]                        xb_side;
  logic [NUM_TILES-1:0][2:0]                               xb_row;
  logic [NUM_TILES-1:0]                                    merge_out_valid;
  logic [NUM_TILES-1:0][ROUTER_W-1:0]                      merge_out_router;
  logic [NUM_TILES-1:0][LEVELS_W-1:0]                      merge_out_levels;
  logic [NUM_TILES-1:0]                                    merge_out_ack;
  logic                                                    merge_in_valid;
  logic [ROUTER_W-1:0]                                     merge_in_router;
  logic [LEVELS_W-1:0]                                     merge_in_levels;
  logic [NUM_TILES-1:0][LEVEL_W-1:0]                       tile_glv_out;
  logic [NUM_TILES-1:0][5:0]                               tile_event;
  logic [NUM_TILES-1:0][LEVEL_W-1:0]                       column_glv_out;
  logic [NUM_TILES-1:0][5:0]                               column_event;

  // level vector and configuration, west end to the tiles
  logic [LEVELS_W-1:0]                                     west_glv;
  logic                                                    west_glv_moved;
  tile_config_t                                            west_config;
  logic                                                    west_config_moved;
  logic [LEVELS_W-1:0]                                     relay_glv;
  logic                                                    relay_glv_moved;
  tile_config_t                                            relay_config;
  logic                                                    relay_config_moved;
  logic [1:0][LEVELS_W-1:0]                                strip_glv;
  tile_config_t [1:0]                                      strip_config;

  // column side
  logic [NUM_COLS-1:0]                                     column_reset;
  logic [NUM_COLS-1:0][NUM_TILES-1:0]                      column_grant;
  logic [NUM_COLS-1:0][NUM_VCS-1:0]                        spine_credit;
  logic [NUM_COLS-1:0]                                     spine_ready;

  // register access
  logic        core_ready;
  logic        request_valid;
  logic        request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic [3:0]  request_wstrb;
  logic        request_ack;
  logic        request_error;
  logic [31:0] request_rdata;

  // port tiles
  dfly_tile u_tile_0 (
    .core_clk          (core_clk),
    .core_rst_n        (tile_rst_n[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[0*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out          (scan_out[0*TILE_CHAINS +: TILE_CHAINS]),
    .tile_index        (3'd0),
    .port_in_valid     (port_in_valid[0]),
    .port_in_flit      (port_in_flit[0*FLIT_W +: FLIT_W]),
    .port_in_side      (port_in_side[0*SIDE_W +: SIDE_W]),
    .port_in_credit    (port_in_credit[0*NUM_VCS +: NUM_VCS]),
    .port_in_tx_ready  (port_in_tx_ready[0]),
    .port_in_rx_ready  (port_in_rx_ready[0]),
    .port_out_valid    (port_out_valid[0]),
    .port_out_flit     (port_out_flit[0*FLIT_W +: FLIT_W]),
    .port_out_side     (port_out_side[0*SIDE_W +: SIDE_W]),
    .port_out_credit   (port_out_credit[0*NUM_VCS +: NUM_VCS]),
    .port_out_tx_ready (port_out_tx_ready[0]),
    .port_out_rx_ready (port_out_rx_ready[0]),
    .spine_in_valid    (spine_in_valid[0]),
    .spine_in_flit     (spine_in_flit[0*FLIT_W +: FLIT_W]),
    .spine_in_side     (spine_in_side[0*SIDE_W +: SIDE_W]),
    .spine_in_credit   (spine_in_credit[0*NUM_VCS +: NUM_VCS]),
    .spine_in_tx_ready (spine_in_tx_ready[0]),
    .spine_in_rx_ready (spine_in_rx_ready[0]),
    .glv_in            (strip_glv[0]),
    .glv_out           (tile_glv_out[0]),
    .req_count         (req_count[0]),
    .req_entry         (req_entry[0]),
    .gnt_valid         (gnt_valid[0]),
    .gnt_vc            (gnt_vc[0]),
    .xb_valid          (xb_valid[0]),
    .xb_flit           (xb_flit[0]),
    .xb_side           (xb_side[0]),
    .xb_row            (xb_row[0]),
    .merge_out_valid   (merge_out_valid[0]),
    .merge_out_router  (merge_out_router[0]),
    .merge_out_levels  (merge_out_levels[0]),
    .merge_out_ack     (merge_out_ack[0]),
    .merge_in_valid    (merge_in_valid),
    .merge_in_router   (merge_in_router),
    .merge_in_levels   (merge_in_levels),
    .cfg_group         (strip_config[0].group),
    .cfg_router        (strip_config[0].router),
    .cfg_bias          (strip_config[0].bias),
    .cfg_fade_interval (strip_config[0].fade_interval),
    .cfg_local_port    (strip_config[0].local_port),
    .cfg_global_port   (strip_config[0].global_port),
    .cfg_enable        (strip_config[0].enable),
    .evt_in_flit       (tile_event[0][0]),
    .evt_out_flit      (tile_event[0][1]),
    .evt_route_min     (tile_event[0][2]),
    .evt_route_val     (tile_event[0][3]),
    .evt_par_switch    (tile_event[0][4]),
    .evt_credit_error  (tile_event[0][5])
  );

  dfly_tile u_tile_1 (
    .core_clk          (core_clk),
    .core_rst_n        (tile_rst_n[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[1*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out          (scan_out[1*TILE_CHAINS +: TILE_CHAINS]),
    .tile_index        (3'd1),
    .port_in_valid     (port_in_valid[1]),
    .port_in_flit      (port_in_flit[1*FLIT_W +: FLIT_W]),
    .port_in_side      (port_in_side[1*SIDE_W +: SIDE_W]),
    .port_in_credit    (port_in_credit[1*NUM_VCS +: NUM_VCS]),
    .port_in_tx_ready  (port_in_tx_ready[1]),
    .port_in_rx_ready  (port_in_rx_ready[1]),
    .port_out_valid    (port_out_valid[1]),
    .port_out_flit     (port_out_flit[1*FLIT_W +: FLIT_W]),
    .port_out_side     (port_out_side[1*SIDE_W +: SIDE_W]),
    .port_out_credit   (port_out_credit[1*NUM_VCS +: NUM_VCS]),
    .port_out_tx_ready (port_out_tx_ready[1]),
    .port_out_rx_ready (port_out_rx_ready[1]),
    .spine_in_valid    (spine_in_valid[1]),
    .spine_in_flit     (spine_in_flit[1*FLIT_W +: FLIT_W]),
    .spine_in_side     (spine_in_side[1*SIDE_W +: SIDE_W]),
    .spine_in_credit   (spine_in_credit[1*NUM_VCS +: NUM_VCS]),
    .spine_in_tx_ready (spine_in_tx_ready[1]),
    .spine_in_rx_ready (spine_in_rx_ready[1]),
    .glv_in            (strip_glv[0]),
    .glv_out           (tile_glv_out[1]),
    .req_count         (req_count[1]),
    .req_entry         (req_entry[1]),
    .gnt_valid         (gnt_valid[1]),
    .gnt_vc            (gnt_vc[1]),
    .xb_valid          (xb_valid[1]),
    .xb_flit           (xb_flit[1]),
    .xb_side           (xb_side[1]),
    .xb_row            (xb_row[1]),
    .merge_out_valid   (merge_out_valid[1]),
    .merge_out_router  (merge_out_router[1]),
    .merge_out_levels  (merge_out_levels[1]),
    .merge_out_ack     (merge_out_ack[1]),
    .merge_in_valid    (merge_in_valid),
    .merge_in_router   (merge_in_router),
    .merge_in_levels   (merge_in_levels),
    .cfg_group         (strip_config[0].group),
    .cfg_router        (strip_config[0].router),
    .cfg_bias          (strip_config[0].bias),
    .cfg_fade_interval (strip_config[0].fade_interval),
    .cfg_local_port    (strip_config[0].local_port),
    .cfg_global_port   (strip_config[0].global_port),
    .cfg_enable        (strip_config[0].enable),
    .evt_in_flit       (tile_event[1][0]),
    .evt_out_flit      (tile_event[1][1]),
    .evt_route_min     (tile_event[1][2]),
    .evt_route_val     (tile_event[1][3]),
    .evt_par_switch    (tile_event[1][4]),
    .evt_credit_error  (tile_event[1][5])
  );

  dfly_tile u_tile_2 (
    .core_clk          (core_clk),
    .core_rst_n        (tile_rst_n[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[2*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out          (scan_out[2*TILE_CHAINS +: TILE_CHAINS]),
    .tile_index        (3'd2),
    .port_in_valid     (port_in_valid[2]),
    .port_in_flit      (port_in_flit[2*FLIT_W +: FLIT_W]),
    .port_in_side      (port_in_side[2*SIDE_W +: SIDE_W]),
    .port_in_credit    (port_in_credit[2*NUM_VCS +: NUM_VCS]),
    .port_in_tx_ready  (port_in_tx_ready[2]),
    .port_in_rx_ready  (port_in_rx_ready[2]),
    .port_out_valid    (port_out_valid[2]),
    .port_out_flit     (port_out_flit[2*FLIT_W +: FLIT_W]),
    .port_out_side     (port_out_side[2*SIDE_W +: SIDE_W]),
    .port_out_credit   (port_out_credit[2*NUM_VCS +: NUM_VCS]),
    .port_out_tx_ready (port_out_tx_ready[2]),
    .port_out_rx_ready (port_out_rx_ready[2]),
    .spine_in_valid    (spine_in_valid[2]),
    .spine_in_flit     (spine_in_flit[2*FLIT_W +: FLIT_W]),
    .spine_in_side     (spine_in_side[2*SIDE_W +: SIDE_W]),
    .spine_in_credit   (spine_in_credit[2*NUM_VCS +: NUM_VCS]),
    .spine_in_tx_ready (spine_in_tx_ready[2]),
    .spine_in_rx_ready (spine_in_rx_ready[2]),
    .glv_in            (strip_glv[0]),
    .glv_out           (tile_glv_out[2]),
    .req_count         (req_count[2]),
    .req_entry         (req_entry[2]),
    .gnt_valid         (gnt_valid[2]),
    .gnt_vc            (gnt_vc[2]),
    .xb_valid          (xb_valid[2]),
    .xb_flit           (xb_flit[2]),
    .xb_side           (xb_side[2]),
    .xb_row            (xb_row[2]),
    .merge_out_valid   (merge_out_valid[2]),
    .merge_out_router  (merge_out_router[2]),
    .merge_out_levels  (merge_out_levels[2]),
    .merge_out_ack     (merge_out_ack[2]),
    .merge_in_valid    (merge_in_valid),
    .merge_in_router   (merge_in_router),
    .merge_in_levels   (merge_in_levels),
    .cfg_group         (strip_config[0].group),
    .cfg_router        (strip_config[0].router),
    .cfg_bias          (strip_config[0].bias),
    .cfg_fade_interval (strip_config[0].fade_interval),
    .cfg_local_port    (strip_config[0].local_port),
    .cfg_global_port   (strip_config[0].global_port),
    .cfg_enable        (strip_config[0].enable),
    .evt_in_flit       (tile_event[2][0]),
    .evt_out_flit      (tile_event[2][1]),
    .evt_route_min     (tile_event[2][2]),
    .evt_route_val     (tile_event[2][3]),
    .evt_par_switch    (tile_event[2][4]),
    .evt_credit_error  (tile_event[2][5])
  );

  dfly_tile u_tile_3 (
    .core_clk          (core_clk),
    .core_rst_n        (tile_rst_n[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out          (scan_out[3*TILE_CHAINS +: TILE_CHAINS]),
    .tile_index        (3'd3),
    .port_in_valid     (port_in_valid[3]),
    .port_in_flit      (port_in_flit[3*FLIT_W +: FLIT_W]),
    .port_in_side      (port_in_side[3*SIDE_W +: SIDE_W]),
    .port_in_credit    (port_in_credit[3*NUM_VCS +: NUM_VCS]),
    .port_in_tx_ready  (port_in_tx_ready[3]),
    .port_in_rx_ready  (port_in_rx_ready[3]),
    .port_out_valid    (port_out_valid[3]),
    .port_out_flit     (port_out_flit[3*FLIT_W +: FLIT_W]),
    .port_out_side     (port_out_side[3*SIDE_W +: SIDE_W]),
    .port_out_credit   (port_out_credit[3*NUM_VCS +: NUM_VCS]),
    .port_out_tx_ready (port_out_tx_ready[3]),
    .port_out_rx_ready (port_out_rx_ready[3]),
    .spine_in_valid    (spine_in_valid[3]),
    .spine_in_flit     (spine_in_flit[3*FLIT_W +: FLIT_W]),
    .spine_in_side     (spine_in_side[3*SIDE_W +: SIDE_W]),
    .spine_in_credit   (spine_in_credit[3*NUM_VCS +: NUM_VCS]),
    .spine_in_tx_ready (spine_in_tx_ready[3]),
    .spine_in_rx_ready (spine_in_rx_ready[3]),
    .glv_in            (strip_glv[0]),
    .glv_out           (tile_glv_out[3]),
    .req_count         (req_count[3]),
    .req_entry         (req_entry[3]),
    .gnt_valid         (gnt_valid[3]),
    .gnt_vc            (gnt_vc[3]),
    .xb_valid          (xb_valid[3]),
    .xb_flit           (xb_flit[3]),
    .xb_side           (xb_side[3]),
    .xb_row            (xb_row[3]),
    .merge_out_valid   (merge_out_valid[3]),
    .merge_out_router  (merge_out_router[3]),
    .merge_out_levels  (merge_out_levels[3]),
    .merge_out_ack     (merge_out_ack[3]),
    .merge_in_valid    (merge_in_valid),
    .merge_in_router   (merge_in_router),
    .merge_in_levels   (merge_in_levels),
    .cfg_group         (strip_config[0].group),
    .cfg_router        (strip_config[0].router),
    .cfg_bias          (strip_config[0].bias),
    .cfg_fade_interval (strip_config[0].fade_interval),
    .cfg_local_port    (strip_config[0].local_port),
    .cfg_global_port   (strip_config[0].global_port),
    .cfg_enable        (strip_config[0].enable),
    .evt_in_flit       (tile_event[3][0]),
    .evt_out_flit      (tile_event[3][1]),
    .evt_route_min     (tile_event[3][2]),
    .evt_route_val     (tile_event[3][3]),
    .evt_par_switch    (tile_event[3][4]),
    .evt_credit_error  (tile_event[3][5])
  );

  dfly_tile u_tile_4 (
    .core_clk          (core_clk),
    .core_rst_n        (tile_rst_n[4]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[4*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out          (scan_out[4*TILE_CHAINS +: TILE_CHAINS]),
    .tile_index        (3'd4),
    .port_in_valid     (port_in_valid[4]),
    .port_in_flit      (port_in_flit[4*FLIT_W +: FLIT_W]),
    .port_in_side      (port_in_side[4*SIDE_W +: SIDE_W]),
    .port_in_credit    (port_in_credit[4*NUM_VCS +: NUM_VCS]),
    .port_in_tx_ready  (port_in_tx_ready[4]),
    .port_in_rx_ready  (port_in_rx_ready[4]),
    .port_out_valid    (port_out_valid[4]),
    .port_out_flit     (port_out_flit[4*FLIT_W +: FLIT_W]),
    .port_out_side     (port_out_side[4*SIDE_W +: SIDE_W]),
    .port_out_credit   (port_out_credit[4*NUM_VCS +: NUM_VCS]),
    .port_out_tx_ready (port_out_tx_ready[4]),
    .port_out_rx_ready (port_out_rx_ready[4]),
    .spine_in_valid    (spine_in_valid[4]),
    .spine_in_flit     (spine_in_flit[4*FLIT_W +: FLIT_W]),
    .spine_in_side     (spine_in_side[4*SIDE_W +: SIDE_W]),
    .spine_in_credit   (spine_in_credit[4*NUM_VCS +: NUM_VCS]),
    .spine_in_tx_ready (spine_in_tx_ready[4]),
    .spine_in_rx_ready (spine_in_rx_ready[4]),
    .glv_in            (strip_glv[1]),
    .glv_out           (tile_glv_out[4]),
    .req_count         (req_count[4]),
    .req_entry         (req_entry[4]),
    .gnt_valid         (gnt_valid[4]),
    .gnt_vc            (gnt_vc[4]),
    .xb_valid          (xb_valid[4]),
    .xb_flit           (xb_flit[4]),
    .xb_side           (xb_side[4]),
    .xb_row            (xb_row[4]),
    .merge_out_valid   (merge_out_valid[4]),
    .merge_out_router  (merge_out_router[4]),
    .merge_out_levels  (merge_out_levels[4]),
    .merge_out_ack     (merge_out_ack[4]),
    .merge_in_valid    (merge_in_valid),
    .merge_in_router   (merge_in_router),
    .merge_in_levels   (merge_in_levels),
    .cfg_group         (strip_config[1].group),
    .cfg_router        (strip_config[1].router),
    .cfg_bias          (strip_config[1].bias),
    .cfg_fade_interval (strip_config[1].fade_interval),
    .cfg_local_port    (strip_config[1].local_port),
    .cfg_global_port   (strip_config[1].global_port),
    .cfg_enable        (strip_config[1].enable),
    .evt_in_flit       (tile_event[4][0]),
    .evt_out_flit      (tile_event[4][1]),
    .evt_route_min     (tile_event[4][2]),
    .evt_route_val     (tile_event[4][3]),
    .evt_par_switch    (tile_event[4][4]),
    .evt_credit_error  (tile_event[4][5])
  );

  dfly_tile u_tile_5 (
    .core_clk          (core_clk),
    .core_rst_n        (tile_rst_n[5]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[5*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out          (scan_out[5*TILE_CHAINS +: TILE_CHAINS]),
    .tile_index        (3'd5),
    .port_in_valid     (port_in_valid[5]),
    .port_in_flit      (port_in_flit[5*FLIT_W +: FLIT_W]),
    .port_in_side      (port_in_side[5*SIDE_W +: SIDE_W]),
    .port_in_credit    (port_in_credit[5*NUM_VCS +: NUM_VCS]),
    .port_in_tx_ready  (port_in_tx_ready[5]),
    .port_in_rx_ready  (port_in_rx_ready[5]),
    .port_out_valid    (port_out_valid[5]),
    .port_out_flit     (port_out_flit[5*FLIT_W +: FLIT_W]),
    .port_out_side     (port_out_side[5*SIDE_W +: SIDE_W]),
    .port_out_credit   (port_out_credit[5*NUM_VCS +: NUM_VCS]),
    .port_out_tx_ready (port_out_tx_ready[5]),
    .port_out_rx_ready (port_out_rx_ready[5]),
    .spine_in_valid    (spine_in_valid[5]),
    .spine_in_flit     (spine_in_flit[5*FLIT_W +: FLIT_W]),
    .spine_in_side     (spine_in_side[5*SIDE_W +: SIDE_W]),
    .spine_in_credit   (spine_in_credit[5*NUM_VCS +: NUM_VCS]),
    .spine_in_tx_ready (spine_in_tx_ready[5]),
    .spine_in_rx_ready (spine_in_rx_ready[5]),
    .glv_in            (strip_glv[1]),
    .glv_out           (tile_glv_out[5]),
    .req_count         (req_count[5]),
    .req_entry         (req_entry[5]),
    .gnt_valid         (gnt_valid[5]),
    .gnt_vc            (gnt_vc[5]),
    .xb_valid          (xb_valid[5]),
    .xb_flit           (xb_flit[5]),
    .xb_side           (xb_side[5]),
    .xb_row            (xb_row[5]),
    .merge_out_valid   (merge_out_valid[5]),
    .merge_out_router  (merge_out_router[5]),
    .merge_out_levels  (merge_out_levels[5]),
    .merge_out_ack     (merge_out_ack[5]),
    .merge_in_valid    (merge_in_valid),
    .merge_in_router   (merge_in_router),
    .merge_in_levels   (merge_in_levels),
    .cfg_group         (strip_config[1].group),
    .cfg_router        (strip_config[1].router),
    .cfg_bias          (strip_config[1].bias),
    .cfg_fade_interval (strip_config[1].fade_interval),
    .cfg_local_port    (strip_config[1].local_port),
    .cfg_global_port   (strip_config[1].global_port),
    .cfg_enable        (strip_config[1].enable),
    .evt_in_flit       (tile_event[5][0]),
    .evt_out_flit      (tile_event[5][1]),
    .evt_route_min     (tile_event[5][2]),
    .evt_route_val     (tile_event[5][3]),
    .evt_par_switch    (tile_event[5][4]),
    .evt_credit_error  (tile_event[5][5])
  );

  dfly_tile u_tile_6 (
    .core_clk          (core_clk),
    .core_rst_n        (tile_rst_n[6]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[6*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out          (scan_out[6*TILE_CHAINS +: TILE_CHAINS]),
    .tile_index        (3'd6),
    .port_in_valid     (port_in_valid[6]),
    .port_in_flit      (port_in_flit[6*FLIT_W +: FLIT_W]),
    .port_in_side      (port_in_side[6*SIDE_W +: SIDE_W]),
    .port_in_credit    (port_in_credit[6*NUM_VCS +: NUM_VCS]),
    .port_in_tx_ready  (port_in_tx_ready[6]),
    .port_in_rx_ready  (port_in_rx_ready[6]),
    .port_out_valid    (port_out_valid[6]),
    .port_out_flit     (port_out_flit[6*FLIT_W +: FLIT_W]),
    .port_out_side     (port_out_side[6*SIDE_W +: SIDE_W]),
    .port_out_credit   (port_out_credit[6*NUM_VCS +: NUM_VCS]),
    .port_out_tx_ready (port_out_tx_ready[6]),
    .port_out_rx_ready (port_out_rx_ready[6]),
    .spine_in_valid    (spine_in_valid[6]),
    .spine_in_flit     (spine_in_flit[6*FLIT_W +: FLIT_W]),
    .spine_in_side     (spine_in_side[6*SIDE_W +: SIDE_W]),
    .spine_in_credit   (spine_in_credit[6*NUM_VCS +: NUM_VCS]),
    .spine_in_tx_ready (spine_in_tx_ready[6]),
    .spine_in_rx_ready (spine_in_rx_ready[6]),
    .glv_in            (strip_glv[1]),
    .glv_out           (tile_glv_out[6]),
    .req_count         (req_count[6]),
    .req_entry         (req_entry[6]),
    .gnt_valid         (gnt_valid[6]),
    .gnt_vc            (gnt_vc[6]),
    .xb_valid          (xb_valid[6]),
    .xb_flit           (xb_flit[6]),
    .xb_side           (xb_side[6]),
    .xb_row            (xb_row[6]),
    .merge_out_valid   (merge_out_valid[6]),
    .merge_out_router  (merge_out_router[6]),
    .merge_out_levels  (merge_out_levels[6]),
    .merge_out_ack     (merge_out_ack[6]),
    .merge_in_valid    (merge_in_valid),
    .merge_in_router   (merge_in_router),
    .merge_in_levels   (merge_in_levels),
    .cfg_group         (strip_config[1].group),
    .cfg_router        (strip_config[1].router),
    .cfg_bias          (strip_config[1].bias),
    .cfg_fade_interval (strip_config[1].fade_interval),
    .cfg_local_port    (strip_config[1].local_port),
    .cfg_global_port   (strip_config[1].global_port),
    .cfg_enable        (strip_config[1].enable),
    .evt_in_flit       (tile_event[6][0]),
    .evt_out_flit      (tile_event[6][1]),
    .evt_route_min     (tile_event[6][2]),
    .evt_route_val     (tile_event[6][3]),
    .evt_par_switch    (tile_event[6][4]),
    .evt_credit_error  (tile_event[6][5])
  );

  dfly_tile u_tile_7 (
    .core_clk          (core_clk),
    .core_rst_n        (tile_rst_n[7]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out          (scan_out[7*TILE_CHAINS +: TILE_CHAINS]),
    .tile_index        (3'd7),
    .port_in_valid     (port_in_valid[7]),
    .port_in_flit      (port_in_flit[7*FLIT_W +: FLIT_W]),
    .port_in_side      (port_in_side[7*SIDE_W +: SIDE_W]),
    .port_in_credit    (port_in_credit[7*NUM_VCS +: NUM_VCS]),
    .port_in_tx_ready  (port_in_tx_ready[7]),
    .port_in_rx_ready  (port_in_rx_ready[7]),
    .port_out_valid    (port_out_valid[7]),
    .port_out_flit     (port_out_flit[7*FLIT_W +: FLIT_W]),
    .port_out_side     (port_out_side[7*SIDE_W +: SIDE_W]),
    .port_out_credit   (port_out_credit[7*NUM_VCS +: NUM_VCS]),
    .port_out_tx_ready (port_out_tx_ready[7]),
    .port_out_rx_ready (port_out_rx_ready[7]),
    .spine_in_valid    (spine_in_valid[7]),
    .spine_in_flit     (spine_in_flit[7*FLIT_W +: FLIT_W]),
    .spine_in_side     (spine_in_side[7*SIDE_W +: SIDE_W]),
    .spine_in_credit   (spine_in_credit[7*NUM_VCS +: NUM_VCS]),
    .spine_in_tx_ready (spine_in_tx_ready[7]),
    .spine_in_rx_ready (spine_in_rx_ready[7]),
    .glv_in            (strip_glv[1]),
    .glv_out           (tile_glv_out[7]),
    .req_count         (req_count[7]),
    .req_entry         (req_entry[7]),
    .gnt_valid         (gnt_valid[7]),
    .gnt_vc            (gnt_vc[7]),
    .xb_valid          (xb_valid[7]),
    .xb_flit           (xb_flit[7]),
    .xb_side           (xb_side[7]),
    .xb_row            (xb_row[7]),
    .merge_out_valid   (merge_out_valid[7]),
    .merge_out_router  (merge_out_router[7]),
    .merge_out_levels  (merge_out_levels[7]),
    .merge_out_ack     (merge_out_ack[7]),
    .merge_in_valid    (merge_in_valid),
    .merge_in_router   (merge_in_router),
    .merge_in_levels   (merge_in_levels),
    .cfg_group         (strip_config[1].group),
    .cfg_router        (strip_config[1].router),
    .cfg_bias          (strip_config[1].bias),
    .cfg_fade_interval (strip_config[1].fade_interval),
    .cfg_local_port    (strip_config[1].local_port),
    .cfg_global_port   (strip_config[1].global_port),
    .cfg_enable        (strip_config[1].enable),
    .evt_in_flit       (tile_event[7][0]),
    .evt_out_flit      (tile_event[7][1]),
    .evt_route_min     (tile_event[7][2]),
    .evt_route_val     (tile_event[7][3]),
    .evt_par_switch    (tile_event[7][4]),
    .evt_credit_error  (tile_event[7][5])
  );

  // allocator
  row_alloc u_alloc (
    .clk            (core_clk),
    .rst_n          (core_rst_entry_n),
    .scan_en        (scan_en),
    .req_count      (req_count),
    .req_entry      (req_entry),
    .spine_credit   (spine_credit),
    .spine_rx_ready (spine_ready),
    .gnt_valid      (gnt_valid),
    .gnt_vc         (gnt_vc),
    .column_grant   (column_grant)
  );

  // crossbar columns
  //
  // The column blocks also hold the strip registers that carry the level
  // vector and configuration from the west end: a relay above tile 3, then a
  // copy above tile 1 for tiles 0 to 3 and one above tile 5 for tiles 4 to 7,
  // so no wire on the way spans more than about half the row. The floorplan
  // keeps each block's cells above its tile. The registers load while their
  // column is in reset, which also keeps synthesis from merging the two
  // copies, and otherwise only in the cycle after a change.
  for (genvar column = 0; column < NUM_COLS; column++) begin : gen_column
    row_xbar u_xbar (
      .clk                (core_clk),
      .rst_n              (core_rst_entry_n),
      .scan_en            (scan_en),
      .tile_rst_n         (tile_rst_n[column]),
      .column_reset       (column_reset[column]),
      .xb_valid           (xb_valid),
      .xb_flit            (xb_flit),
      .xb_side            (xb_side),
      .xb_row             (xb_row),
      .grant              (column_grant[column]),
      .spine_out_credit   (spine_out_credit[column*NUM_VCS +: NUM_VCS]),
      .spine_credit       (spine_credit[column]),
      .spine_out_rx_ready (spine_out_rx_ready[column]),
      .spine_ready        (spine_ready[column]),
      .spine_out_tx_ready (spine_out_tx_ready[column]),
      .spine_out_valid    (spine_out_valid[column]),
      .spine_out_flit     (spine_out_flit[column*FLIT_W +: FLIT_W]),
      .spine_out_side     (spine_out_side[column*SIDE_W +: SIDE_W]),
      .spine_out_row      (spine_out_row[column*3 +: 3])
    );

    // Tile levels and event pulses take their first register above their
    // own tile, so the long wire to the west end gets a whole cycle.
    always_ff @(posedge core_clk) begin
      if (column_reset[column]) begin
        column_glv_out[column] <= '0;
        column_event[column] <= '0;
      end else begin
        column_glv_out[column] <= tile_glv_out[column];
        column_event[column] <= tile_event[column];
      end
    end

    if (column == RELAY_COLUMN) begin : gen_relay
      logic [LEVELS_W-1:0] levels;
      logic                levels_moved;
      tile_config_t        settings;
      logic                settings_moved;

      always_ff @(posedge core_clk) begin
        if (column_reset[column] || west_glv_moved) begin
          levels <= west_glv;
        end
        if (column_reset[column] || west_config_moved) begin
          settings <= west_config;
        end
        levels_moved <= west_glv_moved;
        settings_moved <= west_config_moved;
      end

      assign relay_glv = levels;
      assign relay_glv_moved = levels_moved;
      assign relay_config = settings;
      assign relay_config_moved = settings_moved;
    end

    if (column == WEST_COPY_COLUMN || column == EAST_COPY_COLUMN) begin : gen_copy
      localparam int HALF = (column == WEST_COPY_COLUMN) ? 0 : 1;

      logic [LEVELS_W-1:0] levels;
      tile_config_t        settings;

      always_ff @(posedge core_clk) begin
        if (column_reset[column] || relay_glv_moved) begin
          levels <= relay_glv;
        end
        if (column_reset[column] || relay_config_moved) begin
          settings <= relay_config;
        end
      end

      assign strip_glv[HALF] = levels;
      assign strip_config[HALF] = settings;
    end
  end

  // merge sharing
  row_merge u_merge (
    .clk              (core_clk),
    .rst_n            (core_rst_entry_n),
    .merge_out_valid  (merge_out_valid),
    .merge_out_router (merge_out_router),
    .merge_out_levels (merge_out_levels),
    .merge_out_ack    (merge_out_ack),
    .merge_in_valid   (merge_in_valid),
    .merge_in_router  (merge_in_router),
    .merge_in_levels  (merge_in_levels)
  );

  // level vector
  row_glv u_glv (
    .clk            (core_clk),
    .rst_n          (core_rst_entry_n),
    .glv_in         (glv_in),
    .tile_glv_in    (west_glv),
    .tile_glv_moved (west_glv_moved),
    .tile_glv_out   (column_glv_out),
    .glv_out        (glv_out)
  );

  // register file and AXI slave
  row_regs #(
    .TABLE_ENTRIES (TABLE_ENTRIES)
  ) u_regs (
    .clk               (core_clk),
    .rst_n             (core_rst_entry_n),
    .scan_en           (scan_en),
    .core_ready        (core_ready),
    .request_valid     (request_valid),
    .request_write     (request_write),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .request_wstrb     (request_wstrb),
    .request_ack       (request_ack),
    .request_error     (request_error),
    .request_rdata     (request_rdata),
    .tile_event        (column_event),
    .cfg_group         (west_config.group),
    .cfg_router        (west_config.router),
    .cfg_bias          (west_config.bias),
    .cfg_fade_interval (west_config.fade_interval),
    .cfg_local_port    (west_config.local_port),
    .cfg_global_port   (west_config.global_port),
    .cfg_enable        (west_config.enable),
    .cfg_moved         (west_config_moved)
  );

  row_axi u_axi (
    .clk           (axi_clk),
    .rst_pin_n     (axi_rst_n),
    .rst_n         (axi_rst_entry_n),
    .scan_en       (scan_en),
    .core_ready    (core_ready),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .request_valid (request_valid),
    .request_write (request_write),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .request_wstrb (request_wstrb),
    .request_ack   (request_ack),
    .request_error (request_error),
    .request_rdata (request_rdata)
  );

endmodule
