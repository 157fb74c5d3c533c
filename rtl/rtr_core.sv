// Router core: link, host and configuration ports around the unit instances.
module rtr_core
  import rtr_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   cfg_clk,
  input  logic                   core_rst_n,
  input  logic                   cfg_rst_n,

  input  logic                   rx_xp_valid,
  input  logic [127:0]           rx_xp_flit,
  input  logic [2:0]             rx_xp_side,
  input  logic                   rx_xp_up,
  output logic [1:0]             rx_xp_credit,

  input  logic                   rx_xm_valid,
  input  logic [127:0]           rx_xm_flit,
  input  logic [2:0]             rx_xm_side,
  input  logic                   rx_xm_up,
  output logic [1:0]             rx_xm_credit,

  input  logic                   rx_yp_valid,
  input  logic [127:0]           rx_yp_flit,
  input  logic [2:0]             rx_yp_side,
  input  logic                   rx_yp_up,
  output logic [1:0]             rx_yp_credit,

  input  logic                   rx_ym_valid,
  input  logic [127:0]           rx_ym_flit,
  input  logic [2:0]             rx_ym_side,
  input  logic                   rx_ym_up,
  output logic [1:0]             rx_ym_credit,

  input  logic                   rx_zp_valid,
  input  logic [127:0]           rx_zp_flit,
  input  logic [2:0]             rx_zp_side,
  input  logic                   rx_zp_up,
  output logic [1:0]             rx_zp_credit,

  input  logic                   rx_zm_valid,
  input  logic [127:0]           rx_zm_flit,
  input  logic [2:0]             rx_zm_side,
  input  logic                   rx_zm_up,
  output logic [1:0]             rx_zm_credit,

  input  logic                   rx_wp_valid,
  input  logic [127:0]           rx_wp_flit,
  input  logic [2:0]             rx_wp_side,
  input  logic                   rx_wp_up,
  output logic [1:0]             rx_wp_credit,

  input  logic                   rx_wm_valid,
  input  logic [127:0]           rx_wm_flit,
  input  logic [2:0]             rx_wm_side,
  input  logic                   rx_wm_up,
  output logic [1:0]             rx_wm_credit,

  output logic                   tx_xp_valid,
  output logic [127:0]           tx_xp_flit,
  output logic [2:0]             tx_xp_side,
  input  logic [1:0]             tx_xp_credit,
  input  logic                   tx_xp_up,

  output logic                   tx_xm_valid,
  output logic [127:0]           tx_xm_flit,
  output logic [2:0]             tx_xm_side,
  input  logic [1:0]             tx_xm_credit,
  input  logic                   tx_xm_up,

  output logic                   tx_yp_valid,
  output logic [127:0]           tx_yp_flit,
  output logic [2:0]             tx_yp_side,
  input  logic [1:0]             tx_yp_credit,
  input  logic                   tx_yp_up,

  output logic                   tx_ym_valid,
  output logic [127:0]           tx_ym_flit,
  output logic [2:0]             tx_ym_side,
  input  logic [1:0]             tx_ym_credit,
  input  logic                   tx_ym_up,

  output logic                   tx_zp_valid,
  output logic [127:0]           tx_zp_flit,
  output logic [2:0]             tx_zp_side,
  input  logic [1:0]             tx_zp_credit,
  input  logic                   tx_zp_up,

  output logic                   tx_zm_valid,
  output logic [127:0]           tx_zm_flit,
  output logic [2:0]             tx_zm_side,
  input  logic [1:0]             tx_zm_credit,
  input  logic                   tx_zm_up,

  output logic                   tx_wp_valid,
  output logic [127:0]           tx_wp_flit,
  output logic [2:0]             tx_wp_side,
  input  logic [1:0]             tx_wp_credit,
  input  logic                   tx_wp_up,

  output logic                   tx_wm_valid,
  output logic [127:0]           tx_wm_flit,
  output logic [2:0]             tx_wm_side,
  input  logic [1:0]             tx_wm_credit,
  input  logic                   tx_wm_up,

  input  logic                   inj_valid,
  input  logic [127:0]           inj_flit,
  input  logic [1:0]             inj_type,
  output logic                   inj_ready,

  output logic                   ej_valid,
  output logic [127:0]           ej_flit,
  output logic [1:0]             ej_type,
  input  logic                   ej_ready,

  input  logic                   axi_awvalid,
  output logic                   axi_awready,
  input  logic [11:0]            axi_awaddr,
  input  logic                   axi_wvalid,
  output logic                   axi_wready,
  input  logic [31:0]            axi_wdata,
  input  logic [3:0]             axi_wstrb,
  output logic                   axi_bvalid,
  input  logic                   axi_bready,
  output logic [1:0]             axi_bresp,
  input  logic                   axi_arvalid,
  output logic                   axi_arready,
  input  logic [11:0]            axi_araddr,
  output logic                   axi_rvalid,
  input  logic                   axi_rready,
  output logic [31:0]            axi_rdata,
  output logic [1:0]             axi_rresp,

  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // RESET SYNCHRONIZERS
  logic core_reset_sync;
  logic cfg_reset_sync;

  rtr_reset_sync u_reset_core (
    .clk        (core_clk),
    .reset_n    (core_rst_n),
    .reset_sync (core_reset_sync)
  );

  rtr_reset_sync u_reset_cfg (
    .clk        (cfg_clk),
    .reset_n    (cfg_rst_n),
    .reset_sync (cfg_reset_sync)
  );

  // ROUTING REGISTERS AND ENABLE
  logic [31:0] coord;
  logic [31:0] ring_size;
  logic [31:0] dateline;
  logic        enable;

  // RECEIVE BUFFER LANES, BY LINK NUMBER
  logic [LINKS-1:0][1:0]        lane_valid;
  logic [LINKS-1:0][1:0][127:0] lane_flit;
  logic [LINKS-1:0][1:0]        lane_head;
  logic [LINKS-1:0][1:0]        lane_tail;
  logic [LINKS-1:0][1:0][4:0]   lane_length;
  route_t [LINKS-1:0][1:0]      lane_route;
  logic [LINKS-1:0][1:0]        lane_pop;

  // EVENTS, BY LINK NUMBER
  logic [LINKS-1:0] rx_flit_event;
  logic [LINKS-1:0] rx_error_event;
  logic [LINKS-1:0] rx_up;
  logic [LINKS-1:0] tx_flit_event;
  logic [LINKS-1:0] tx_up;
  logic             inj_flit_event;
  logic             inj_error_event;
  logic             ej_flit_event;

  // TURN BUFFER LANES, X Y Z W E
  logic [DIMS:0]        turn_valid;
  logic [DIMS:0][127:0] turn_flit;
  logic [DIMS:0]        turn_head;
  logic [DIMS:0]        turn_tail;
  logic [DIMS:0][4:0]   turn_length;
  route_t [DIMS:0]      turn_route;
  logic [DIMS:0]        turn_pop;

  // TURN QUEUES, BY DIMENSION
  logic [DIMS-1:0]        queue_write;
  logic [DIMS-1:0][127:0] queue_write_flit;
  logic [DIMS-1:0]        queue_write_head;
  logic [DIMS-1:0]        queue_write_tail;
  logic [DIMS-1:0][4:0]   queue_write_length;
  route_t [DIMS-1:0]      queue_write_route;
  logic [DIMS-1:0]        queue_ready;
  logic [DIMS-1:0][127:0] queue_flit;
  logic [DIMS-1:0]        queue_head;
  logic [DIMS-1:0]        queue_tail;
  logic [DIMS-1:0][4:0]   queue_length;
  route_t [DIMS-1:0]      queue_route;

  // Request and grant lines go to the turn buffers of later dimensions, then E.
  logic [3:0] queue_x_target;
  logic [3:0] queue_x_request;
  logic [3:0] queue_x_grant;
  logic [2:0] queue_y_target;
  logic [2:0] queue_y_request;
  logic [2:0] queue_y_grant;
  logic [1:0] queue_z_target;
  logic [1:0] queue_z_request;
  logic [1:0] queue_z_grant;
  logic [0:0] queue_w_target;
  logic [0:0] queue_w_request;
  logic [0:0] queue_w_grant;

  // TURN BUFFER GRANTS, SOURCE 0 FIRST
  logic [0:0] turn_x_grant;
  logic [1:0] turn_y_grant;
  logic [2:0] turn_z_grant;
  logic [3:0] turn_w_grant;
  logic [3:0] turn_e_grant;

  // RECEIVE BUFFERS
  rtr_rx_buffer #(
    .DIM   (0),
    .MINUS (1)
  ) u_rx_xp (
    .clk         (core_clk),
    .reset_sync  (core_reset_sync),
    .scan_en     (scan_en),
    .rx_valid    (rx_xp_valid),
    .rx_flit     (rx_xp_flit),
    .rx_side     (rx_xp_side),
    .rx_up       (rx_xp_up),
    .rx_credit   (rx_xp_credit),
    .coord       (coord),
    .ring_size   (ring_size),
    .enable      (enable),
    .lane_valid  (lane_valid[LINK_XP]),
    .lane_flit   (lane_flit[LINK_XP]),
    .lane_head   (lane_head[LINK_XP]),
    .lane_tail   (lane_tail[LINK_XP]),
    .lane_length (lane_length[LINK_XP]),
    .lane_route  (lane_route[LINK_XP]),
    .lane_pop    (lane_pop[LINK_XP]),
    .event_flit  (rx_flit_event[LINK_XP]),
    .event_error (rx_error_event[LINK_XP]),
    .link_up     (rx_up[LINK_XP])
  );

  rtr_rx_buffer #(
    .DIM   (0),
    .MINUS (0)
  ) u_rx_xm (
    .clk         (core_clk),
    .reset_sync  (core_reset_sync),
    .scan_en     (scan_en),
    .rx_valid    (rx_xm_valid),
    .rx_flit     (rx_xm_flit),
    .rx_side     (rx_xm_side),
    .rx_up       (rx_xm_up),
    .rx_credit   (rx_xm_credit),
    .coord       (coord),
    .ring_size   (ring_size),
    .enable      (enable),
    .lane_valid  (lane_valid[LINK_XM]),
    .lane_flit   (lane_flit[LINK_XM]),
    .lane_head   (lane_head[LINK_XM]),
    .lane_tail   (lane_tail[LINK_XM]),
    .lane_length (lane_length[LINK_XM]),
    .lane_route  (lane_route[LINK_XM]),
    .lane_pop    (lane_pop[LINK_XM]),
    .event_flit  (rx_flit_event[LINK_XM]),
    .event_error (rx_error_event[LINK_XM]),
    .link_up     (rx_up[LINK_XM])
  );

  rtr_rx_buffer #(
    .DIM   (1),
    .MINUS (1)
  ) u_rx_yp (
    .clk         (core_clk),
    .reset_sync  (core_reset_sync),
    .scan_en     (scan_en),
    .rx_valid    (rx_yp_valid),
    .rx_flit     (rx_yp_flit),
    .rx_side     (rx_yp_side),
    .rx_up       (rx_yp_up),
    .rx_credit   (rx_yp_credit),
    .coord       (coord),
    .ring_size   (ring_size),
    .enable      (enable),
    .lane_valid  (lane_valid[LINK_YP]),
    .lane_flit   (lane_flit[LINK_YP]),
    .lane_head   (lane_head[LINK_YP]),
    .lane_tail   (lane_tail[LINK_YP]),
    .lane_length (lane_length[LINK_YP]),
    .lane_route  (lane_route[LINK_YP]),
    .lane_pop    (lane_pop[LINK_YP]),
    .event_flit  (rx_flit_event[LINK_YP]),
    .event_error (rx_error_event[LINK_YP]),
    .link_up     (rx_up[LINK_YP])
  );

  rtr_rx_buffer #(
    .DIM   (1),
    .MINUS (0)
  ) u_rx_ym (
    .clk         (core_clk),
    .reset_sync  (core_reset_sync),
    .scan_en     (scan_en),
    .rx_valid    (rx_ym_valid),
    .rx_flit     (rx_ym_flit),
    .rx_side     (rx_ym_side),
    .rx_up       (rx_ym_up),
    .rx_credit   (rx_ym_credit),
    .coord       (coord),
    .ring_size   (ring_size),
    .enable      (enable),
    .lane_valid  (lane_valid[LINK_YM]),
    .lane_flit   (lane_flit[LINK_YM]),
    .lane_head   (lane_head[LINK_YM]),
    .lane_tail   (lane_tail[LINK_YM]),
    .lane_length (lane_length[LINK_YM]),
    .lane_route  (lane_route[LINK_YM]),
    .lane_pop    (lane_pop[LINK_YM]),
    .event_flit  (rx_flit_event[LINK_YM]),
    .event_error (rx_error_event[LINK_YM]),
    .link_up     (rx_up[LINK_YM])
  );

  rtr_rx_buffer #(
    .DIM   (2),
    .MINUS (1)
  ) u_rx_zp (
    .clk         (core_clk),
    .reset_sync  (core_reset_sync),
    .scan_en     (scan_en),
    .rx_valid    (rx_zp_valid),
    .rx_flit     (rx_zp_flit),
    .rx_side     (rx_zp_side),
    .rx_up       (rx_zp_up),
    .rx_credit   (rx_zp_credit),
    .coord       (coord),
    .ring_size   (ring_size),
    .enable      (enable),
    .lane_valid  (lane_valid[LINK_ZP]),
    .lane_flit   (lane_flit[LINK_ZP]),
    .lane_head   (lane_head[LINK_ZP]),
    .lane_tail   (lane_tail[LINK_ZP]),
    .lane_length (lane_length[LINK_ZP]),
    .lane_route  (lane_route[LINK_ZP]),
    .lane_pop    (lane_pop[LINK_ZP]),
    .event_flit  (rx_flit_event[LINK_ZP]),
    .event_error (rx_error_event[LINK_ZP]),
    .link_up     (rx_up[LINK_ZP])
  );

  rtr_rx_buffer #(
    .DIM   (2),
    .MINUS (0)
  ) u_rx_zm (
    .clk         (core_clk),
    .reset_sync  (core_reset_sync),
    .scan_en     (scan_en),
    .rx_valid    (rx_zm_valid),
    .rx_flit     (rx_zm_flit),
    .rx_side     (rx_zm_side),
    .rx_up       (rx_zm_up),
    .rx_credit   (rx_zm_credit),
    .coord       (coord),
    .ring_size   (ring_size),
    .enable      (enable),
    .lane_valid  (lane_valid[LINK_ZM]),
    .lane_flit   (lane_flit[LINK_ZM]),
    .lane_head   (lane_head[LINK_ZM]),
    .lane_tail   (lane_tail[LINK_ZM]),
    .lane_length (lane_length[LINK_ZM]),
    .lane_route  (lane_route[LINK_ZM]),
    .lane_pop    (lane_pop[LINK_ZM]),
    .event_flit  (rx_flit_event[LINK_ZM]),
    .event_error (rx_error_event[LINK_ZM]),
    .link_up     (rx_up[LINK_ZM])
  );

  rtr_rx_buffer #(
    .DIM   (3),
    .MINUS (1)
  ) u_rx_wp (
    .clk         (core_clk),
    .reset_sync  (core_reset_sync),
    .scan_en     (scan_en),
    .rx_valid    (rx_wp_valid),
    .rx_flit     (rx_wp_flit),
    .rx_side     (rx_wp_side),
    .rx_up       (rx_wp_up),
    .rx_credit   (rx_wp_credit),
    .coord       (coord),
    .ring_size   (ring_size),
    .enable      (enable),
    .lane_valid  (lane_valid[LINK_WP]),
    .lane_flit   (lane_flit[LINK_WP]),
    .lane_head   (lane_head[LINK_WP]),
    .lane_tail   (lane_tail[LINK_WP]),
    .lane_length (lane_length[LINK_WP]),
    .lane_route  (lane_route[LINK_WP]),
    .lane_pop    (lane_pop[LINK_WP]),
    .event_flit  (rx_flit_event[LINK_WP]),
    .event_error (rx_error_event[LINK_WP]),
    .link_up     (rx_up[LINK_WP])
  );

  rtr_rx_buffer #(
    .DIM   (3),
    .MINUS (0)
  ) u_rx_wm (
    .clk         (core_clk),
    .reset_sync  (core_reset_sync),
    .scan_en     (scan_en),
    .rx_valid    (rx_wm_valid),
    .rx_flit     (rx_wm_flit),
    .rx_side     (rx_wm_side),
    .rx_up       (rx_wm_up),
    .rx_credit   (rx_wm_credit),
    .coord       (coord),
    .ring_size   (ring_size),
    .enable      (enable),
    .lane_valid  (lane_valid[LINK_WM]),
    .lane_flit   (lane_flit[LINK_WM]),
    .lane_head   (lane_head[LINK_WM]),
    .lane_tail   (lane_tail[LINK_WM]),
    .lane_length (lane_length[LINK_WM]),
    .lane_route  (lane_route[LINK_WM]),
    .lane_pop    (lane_pop[LINK_WM]),
    .event_flit  (rx_flit_event[LINK_WM]),
    .event_error (rx_error_event[LINK_WM]),
    .link_up     (rx_up[LINK_WM])
  );

  // HOST BUFFER
  logic         host_valid;
  logic [127:0] host_flit;
  logic         host_head;
  logic         host_tail;
  logic [4:0]   host_length;
  route_t       host_route;
  logic         host_pop;

  rtr_host_buffer u_host (
    .clk         (core_clk),
    .reset_sync  (core_reset_sync),
    .scan_en     (scan_en),
    .inj_valid   (inj_valid),
    .inj_flit    (inj_flit),
    .inj_type    (inj_type),
    .inj_ready   (inj_ready),
    .coord       (coord),
    .ring_size   (ring_size),
    .enable      (enable),
    .lane_valid  (host_valid),
    .lane_flit   (host_flit),
    .lane_head   (host_head),
    .lane_tail   (host_tail),
    .lane_length (host_length),
    .lane_route  (host_route),
    .lane_pop    (host_pop),
    .event_flit  (inj_flit_event),
    .event_error (inj_error_event)
  );

  // INJECTION SOURCE
  // The lane's route is valid with the head only, so the head's turn buffer is kept for the body flits.
  logic [DIMS-1:0] injection_head_target;
  logic [DIMS-1:0] injection_held_target;
  logic [DIMS-1:0] injection_target;
  logic [DIMS-1:0] injection_request;
  logic [DIMS-1:0] injection_grant;

  // first dimension with a move, X for this node
  assign injection_head_target[0] = host_route.move[0] || host_route.move == '0;
  assign injection_head_target[1] = host_route.move[1:0] == 2'b10;
  assign injection_head_target[2] = host_route.move[2:0] == 3'b100;
  assign injection_head_target[3] = host_route.move[3:0] == 4'b1000;

  always_ff @(posedge core_clk) begin
    if (host_valid && host_head) begin
      injection_held_target <= injection_head_target;
    end
  end

  assign injection_target  = host_head ? injection_head_target : injection_held_target;
  assign injection_request = {DIMS{host_valid}} & injection_target;
  assign injection_grant   = {turn_w_grant[0], turn_z_grant[0], turn_y_grant[0], turn_x_grant[0]};
  assign host_pop          = |injection_grant;

  // X SLICE
  rtr_slice #(
    .DIM (0)
  ) u_slice_x (
    .clk           (core_clk),
    .reset_sync    (core_reset_sync),
    .scan_en       (scan_en),
    .coord         (coord[7:0]),
    .ring_size     (ring_size[7:0]),
    .dateline      (dateline[7:0]),
    .m_lane_valid  (lane_valid[LINK_XM]),
    .m_lane_flit   (lane_flit[LINK_XM]),
    .m_lane_head   (lane_head[LINK_XM]),
    .m_lane_tail   (lane_tail[LINK_XM]),
    .m_lane_length (lane_length[LINK_XM]),
    .m_lane_route  (lane_route[LINK_XM]),
    .m_lane_pop    (lane_pop[LINK_XM]),
    .p_lane_valid  (lane_valid[LINK_XP]),
    .p_lane_flit   (lane_flit[LINK_XP]),
    .p_lane_head   (lane_head[LINK_XP]),
    .p_lane_tail   (lane_tail[LINK_XP]),
    .p_lane_length (lane_length[LINK_XP]),
    .p_lane_route  (lane_route[LINK_XP]),
    .p_lane_pop    (lane_pop[LINK_XP]),
    .turn_valid    (turn_valid[0]),
    .turn_flit     (turn_flit[0]),
    .turn_head     (turn_head[0]),
    .turn_tail     (turn_tail[0]),
    .turn_length   (turn_length[0]),
    .turn_route    (turn_route[0]),
    .turn_pop      (turn_pop[0]),
    .tx_p_valid    (tx_xp_valid),
    .tx_p_flit     (tx_xp_flit),
    .tx_p_side     (tx_xp_side),
    .tx_p_credit   (tx_xp_credit),
    .tx_p_up       (tx_xp_up),
    .tx_m_valid    (tx_xm_valid),
    .tx_m_flit     (tx_xm_flit),
    .tx_m_side     (tx_xm_side),
    .tx_m_credit   (tx_xm_credit),
    .tx_m_up       (tx_xm_up),
    .queue_write   (queue_write[0]),
    .queue_flit    (queue_write_flit[0]),
    .queue_head    (queue_write_head[0]),
    .queue_tail    (queue_write_tail[0]),
    .queue_length  (queue_write_length[0]),
    .queue_route   (queue_write_route[0]),
    .queue_target  (queue_x_target),
    .queue_ready   (queue_ready[0]),
    .event_p_flit  (tx_flit_event[LINK_XP]),
    .event_m_flit  (tx_flit_event[LINK_XM]),
    .event_p_up    (tx_up[LINK_XP]),
    .event_m_up    (tx_up[LINK_XM])
  );

  rtr_turn_queue #(
    .TARGETS (4)
  ) u_queue_x (
    .clk          (core_clk),
    .reset_sync   (core_reset_sync),
    .scan_en      (scan_en),
    .write        (queue_write[0]),
    .write_flit   (queue_write_flit[0]),
    .write_head   (queue_write_head[0]),
    .write_tail   (queue_write_tail[0]),
    .write_length (queue_write_length[0]),
    .write_route  (queue_write_route[0]),
    .write_target (queue_x_target),
    .ready        (queue_ready[0]),
    .request      (queue_x_request),
    .flit         (queue_flit[0]),
    .head         (queue_head[0]),
    .tail         (queue_tail[0]),
    .length       (queue_length[0]),
    .route        (queue_route[0]),
    .grant        (queue_x_grant)
  );

  // Y SLICE
  rtr_slice #(
    .DIM (1)
  ) u_slice_y (
    .clk           (core_clk),
    .reset_sync    (core_reset_sync),
    .scan_en       (scan_en),
    .coord         (coord[15:8]),
    .ring_size     (ring_size[15:8]),
    .dateline      (dateline[15:8]),
    .m_lane_valid  (lane_valid[LINK_YM]),
    .m_lane_flit   (lane_flit[LINK_YM]),
    .m_lane_head   (lane_head[LINK_YM]),
    .m_lane_tail   (lane_tail[LINK_YM]),
    .m_lane_length (lane_length[LINK_YM]),
    .m_lane_route  (lane_route[LINK_YM]),
    .m_lane_pop    (lane_pop[LINK_YM]),
    .p_lane_valid  (lane_valid[LINK_YP]),
    .p_lane_flit   (lane_flit[LINK_YP]),
    .p_lane_head   (lane_head[LINK_YP]),
    .p_lane_tail   (lane_tail[LINK_YP]),
    .p_lane_length (lane_length[LINK_YP]),
    .p_lane_route  (lane_route[LINK_YP]),
    .p_lane_pop    (lane_pop[LINK_YP]),
    .turn_valid    (turn_valid[1]),
    .turn_flit     (turn_flit[1]),
    .turn_head     (turn_head[1]),
    .turn_tail     (turn_tail[1]),
    .turn_length   (turn_length[1]),
    .turn_route    (turn_route[1]),
    .turn_pop      (turn_pop[1]),
    .tx_p_valid    (tx_yp_valid),
    .tx_p_flit     (tx_yp_flit),
    .tx_p_side     (tx_yp_side),
    .tx_p_credit   (tx_yp_credit),
    .tx_p_up       (tx_yp_up),
    .tx_m_valid    (tx_ym_valid),
    .tx_m_flit     (tx_ym_flit),
    .tx_m_side     (tx_ym_side),
    .tx_m_credit   (tx_ym_credit),
    .tx_m_up       (tx_ym_up),
    .queue_write   (queue_write[1]),
    .queue_flit    (queue_write_flit[1]),
    .queue_head    (queue_write_head[1]),
    .queue_tail    (queue_write_tail[1]),
    .queue_length  (queue_write_length[1]),
    .queue_route   (queue_write_route[1]),
    .queue_target  (queue_y_target),
    .queue_ready   (queue_ready[1]),
    .event_p_flit  (tx_flit_event[LINK_YP]),
    .event_m_flit  (tx_flit_event[LINK_YM]),
    .event_p_up    (tx_up[LINK_YP]),
    .event_m_up    (tx_up[LINK_YM])
  );

  rtr_turn_queue #(
    .TARGETS (3)
  ) u_queue_y (
    .clk          (core_clk),
    .reset_sync   (core_reset_sync),
    .scan_en      (scan_en),
    .write        (queue_write[1]),
    .write_flit   (queue_write_flit[1]),
    .write_head   (queue_write_head[1]),
    .write_tail   (queue_write_tail[1]),
    .write_length (queue_write_length[1]),
    .write_route  (queue_write_route[1]),
    .write_target (queue_y_target),
    .ready        (queue_ready[1]),
    .request      (queue_y_request),
    .flit         (queue_flit[1]),
    .head         (queue_head[1]),
    .tail         (queue_tail[1]),
    .length       (queue_length[1]),
    .route        (queue_route[1]),
    .grant        (queue_y_grant)
  );

  // Z SLICE
  rtr_slice #(
    .DIM (2)
  ) u_slice_z (
    .clk           (core_clk),
    .reset_sync    (core_reset_sync),
    .scan_en       (scan_en),
    .coord         (coord[23:16]),
    .ring_size     (ring_size[23:16]),
    .dateline      (dateline[23:16]),
    .m_lane_valid  (lane_valid[LINK_ZM]),
    .m_lane_flit   (lane_flit[LINK_ZM]),
    .m_lane_head   (lane_head[LINK_ZM]),
    .m_lane_tail   (lane_tail[LINK_ZM]),
    .m_lane_length (lane_length[LINK_ZM]),
    .m_lane_route  (lane_route[LINK_ZM]),
    .m_lane_pop    (lane_pop[LINK_ZM]),
    .p_lane_valid  (lane_valid[LINK_ZP]),
    .p_lane_flit   (lane_flit[LINK_ZP]),
    .p_lane_head   (lane_head[LINK_ZP]),
    .p_lane_tail   (lane_tail[LINK_ZP]),
    .p_lane_length (lane_length[LINK_ZP]),
    .p_lane_route  (lane_route[LINK_ZP]),
    .p_lane_pop    (lane_pop[LINK_ZP]),
    .turn_valid    (turn_valid[2]),
    .turn_flit     (turn_flit[2]),
    .turn_head     (turn_head[2]),
    .turn_tail     (turn_tail[2]),
    .turn_length   (turn_length[2]),
    .turn_route    (turn_route[2]),
    .turn_pop      (turn_pop[2]),
    .tx_p_valid    (tx_zp_valid),
    .tx_p_flit     (tx_zp_flit),
    .tx_p_side     (tx_zp_side),
    .tx_p_credit   (tx_zp_credit),
    .tx_p_up       (tx_zp_up),
    .tx_m_valid    (tx_zm_valid),
    .tx_m_flit     (tx_zm_flit),
    .tx_m_side     (tx_zm_side),
    .tx_m_credit   (tx_zm_credit),
    .tx_m_up       (tx_zm_up),
    .queue_write   (queue_write[2]),
    .queue_flit    (queue_write_flit[2]),
    .queue_head    (queue_write_head[2]),
    .queue_tail    (queue_write_tail[2]),
    .queue_length  (queue_write_length[2]),
    .queue_route   (queue_write_route[2]),
    .queue_target  (queue_z_target),
    .queue_ready   (queue_ready[2]),
    .event_p_flit  (tx_flit_event[LINK_ZP]),
    .event_m_flit  (tx_flit_event[LINK_ZM]),
    .event_p_up    (tx_up[LINK_ZP]),
    .event_m_up    (tx_up[LINK_ZM])
  );

  rtr_turn_queue #(
    .TARGETS (2)
  ) u_queue_z (
    .clk          (core_clk),
    .reset_sync   (core_reset_sync),
    .scan_en      (scan_en),
    .write        (queue_write[2]),
    .write_flit   (queue_write_flit[2]),
    .write_head   (queue_write_head[2]),
    .write_tail   (queue_write_tail[2]),
    .write_length (queue_write_length[2]),
    .write_route  (queue_write_route[2]),
    .write_target (queue_z_target),
    .ready        (queue_ready[2]),
    .request      (queue_z_request),
    .flit         (queue_flit[2]),
    .head         (queue_head[2]),
    .tail         (queue_tail[2]),
    .length       (queue_length[2]),
    .route        (queue_route[2]),
    .grant        (queue_z_grant)
  );

  // W SLICE
  rtr_slice #(
    .DIM (3)
  ) u_slice_w (
    .clk           (core_clk),
    .reset_sync    (core_reset_sync),
    .scan_en       (scan_en),
    .coord         (coord[31:24]),
    .ring_size     (ring_size[31:24]),
    .dateline      (dateline[31:24]),
    .m_lane_valid  (lane_valid[LINK_WM]),
    .m_lane_flit   (lane_flit[LINK_WM]),
    .m_lane_head   (lane_head[LINK_WM]),
    .m_lane_tail   (lane_tail[LINK_WM]),
    .m_lane_length (lane_length[LINK_WM]),
    .m_lane_route  (lane_route[LINK_WM]),
    .m_lane_pop    (lane_pop[LINK_WM]),
    .p_lane_valid  (lane_valid[LINK_WP]),
    .p_lane_flit   (lane_flit[LINK_WP]),
    .p_lane_head   (lane_head[LINK_WP]),
    .p_lane_tail   (lane_tail[LINK_WP]),
    .p_lane_length (lane_length[LINK_WP]),
    .p_lane_route  (lane_route[LINK_WP]),
    .p_lane_pop    (lane_pop[LINK_WP]),
    .turn_valid    (turn_valid[3]),
    .turn_flit     (turn_flit[3]),
    .turn_head     (turn_head[3]),
    .turn_tail     (turn_tail[3]),
    .turn_length   (turn_length[3]),
    .turn_route    (turn_route[3]),
    .turn_pop      (turn_pop[3]),
    .tx_p_valid    (tx_wp_valid),
    .tx_p_flit     (tx_wp_flit),
    .tx_p_side     (tx_wp_side),
    .tx_p_credit   (tx_wp_credit),
    .tx_p_up       (tx_wp_up),
    .tx_m_valid    (tx_wm_valid),
    .tx_m_flit     (tx_wm_flit),
    .tx_m_side     (tx_wm_side),
    .tx_m_credit   (tx_wm_credit),
    .tx_m_up       (tx_wm_up),
    .queue_write   (queue_write[3]),
    .queue_flit    (queue_write_flit[3]),
    .queue_head    (queue_write_head[3]),
    .queue_tail    (queue_write_tail[3]),
    .queue_length  (queue_write_length[3]),
    .queue_route   (queue_write_route[3]),
    .queue_target  (queue_w_target),
    .queue_ready   (queue_ready[3]),
    .event_p_flit  (tx_flit_event[LINK_WP]),
    .event_m_flit  (tx_flit_event[LINK_WM]),
    .event_p_up    (tx_up[LINK_WP]),
    .event_m_up    (tx_up[LINK_WM])
  );

  rtr_turn_queue #(
    .TARGETS (1)
  ) u_queue_w (
    .clk          (core_clk),
    .reset_sync   (core_reset_sync),
    .scan_en      (scan_en),
    .write        (queue_write[3]),
    .write_flit   (queue_write_flit[3]),
    .write_head   (queue_write_head[3]),
    .write_tail   (queue_write_tail[3]),
    .write_length (queue_write_length[3]),
    .write_route  (queue_write_route[3]),
    .write_target (queue_w_target),
    .ready        (queue_ready[3]),
    .request      (queue_w_request),
    .flit         (queue_flit[3]),
    .head         (queue_head[3]),
    .tail         (queue_tail[3]),
    .length       (queue_length[3]),
    .route        (queue_route[3]),
    .grant        (queue_w_grant)
  );
  // TURN BUFFERS
  rtr_turn_buffer #(
    .SOURCES   (1),
    .INJECTION (1'b1)
  ) u_turn_x (
    .clk           (core_clk),
    .reset_sync    (core_reset_sync),
    .scan_en       (scan_en),
    .request       (injection_request[0]),
    .source_flit   (host_flit),
    .source_head   (host_head),
    .source_tail   (host_tail),
    .source_length (host_length),
    .source_route  (host_route),
    .grant         (turn_x_grant),
    .lane_valid    (turn_valid[0]),
    .lane_flit     (turn_flit[0]),
    .lane_head     (turn_head[0]),
    .lane_tail     (turn_tail[0]),
    .lane_length   (turn_length[0]),
    .lane_route    (turn_route[0]),
    .lane_pop      (turn_pop[0])
  );

  rtr_turn_buffer #(
    .SOURCES   (2),
    .INJECTION (1'b1)
  ) u_turn_y (
    .clk           (core_clk),
    .reset_sync    (core_reset_sync),
    .scan_en       (scan_en),
    .request       ({queue_x_request[0], injection_request[1]}),
    .source_flit   ({queue_flit[0], host_flit}),
    .source_head   ({queue_head[0], host_head}),
    .source_tail   ({queue_tail[0], host_tail}),
    .source_length ({queue_length[0], host_length}),
    .source_route  ({queue_route[0], host_route}),
    .grant         (turn_y_grant),
    .lane_valid    (turn_valid[1]),
    .lane_flit     (turn_flit[1]),
    .lane_head     (turn_head[1]),
    .lane_tail     (turn_tail[1]),
    .lane_length   (turn_length[1]),
    .lane_route    (turn_route[1]),
    .lane_pop      (turn_pop[1])
  );

  rtr_turn_buffer #(
    .SOURCES   (3),
    .INJECTION (1'b1)
  ) u_turn_z (
    .clk           (core_clk),
    .reset_sync    (core_reset_sync),
    .scan_en       (scan_en),
    .request       ({queue_y_request[0], queue_x_request[1], injection_request[2]}),
    .source_flit   ({queue_flit[1:0], host_flit}),
    .source_head   ({queue_head[1:0], host_head}),
    .source_tail   ({queue_tail[1:0], host_tail}),
    .source_length ({queue_length[1:0], host_length}),
    .source_route  ({queue_route[1:0], host_route}),
    .grant         (turn_z_grant),
    .lane_valid    (turn_valid[2]),
    .lane_flit     (turn_flit[2]),
    .lane_head     (turn_head[2]),
    .lane_tail     (turn_tail[2]),
    .lane_length   (turn_length[2]),
    .lane_route    (turn_route[2]),
    .lane_pop      (turn_pop[2])
  );

  rtr_turn_buffer #(
    .SOURCES   (4),
    .INJECTION (1'b1)
  ) u_turn_w (
    .clk           (core_clk),
    .reset_sync    (core_reset_sync),
    .scan_en       (scan_en),
    .request       ({queue_z_request[0], queue_y_request[1], queue_x_request[2], injection_request[3]}),
    .source_flit   ({queue_flit[2:0], host_flit}),
    .source_head   ({queue_head[2:0], host_head}),
    .source_tail   ({queue_tail[2:0], host_tail}),
    .source_length ({queue_length[2:0], host_length}),
    .source_route  ({queue_route[2:0], host_route}),
    .grant         (turn_w_grant),
    .lane_valid    (turn_valid[3]),
    .lane_flit     (turn_flit[3]),
    .lane_head     (turn_head[3]),
    .lane_tail     (turn_tail[3]),
    .lane_length   (turn_length[3]),
    .lane_route    (turn_route[3]),
    .lane_pop      (turn_pop[3])
  );

  rtr_turn_buffer #(
    .SOURCES   (4),
    .INJECTION (1'b0)
  ) u_turn_e (
    .clk           (core_clk),
    .reset_sync    (core_reset_sync),
    .scan_en       (scan_en),
    .request       ({queue_w_request[0], queue_z_request[1], queue_y_request[2], queue_x_request[3]}),
    .source_flit   (queue_flit),
    .source_head   (queue_head),
    .source_tail   (queue_tail),
    .source_length (queue_length),
    .source_route  (queue_route),
    .grant         (turn_e_grant),
    .lane_valid    (turn_valid[DIMS]),
    .lane_flit     (turn_flit[DIMS]),
    .lane_head     (turn_head[DIMS]),
    .lane_tail     (turn_tail[DIMS]),
    .lane_length   (turn_length[DIMS]),
    .lane_route    (turn_route[DIMS]),
    .lane_pop      (turn_pop[DIMS])
  );

  assign queue_x_grant = {turn_e_grant[0], turn_w_grant[1], turn_z_grant[1], turn_y_grant[1]};
  assign queue_y_grant = {turn_e_grant[1], turn_w_grant[2], turn_z_grant[2]};
  assign queue_z_grant = {turn_e_grant[2], turn_w_grant[3]};
  assign queue_w_grant = turn_e_grant[3];

  // EJECTION BUFFER
  // Length and route are not needed past turn buffer E, and synthesis removes their flops there.
  logic turn_e_unused;

  assign turn_e_unused = ^{turn_length[DIMS], turn_route[DIMS]};

  rtr_ej_buffer u_eject (
    .clk        (core_clk),
    .reset_sync (core_reset_sync),
    .scan_en    (scan_en),
    .in_valid   (turn_valid[DIMS]),
    .in_flit    (turn_flit[DIMS]),
    .in_head    (turn_head[DIMS]),
    .in_tail    (turn_tail[DIMS]),
    .in_pop     (turn_pop[DIMS]),
    .ej_valid   (ej_valid),
    .ej_flit    (ej_flit),
    .ej_type    (ej_type),
    .ej_ready   (ej_ready),
    .event_flit (ej_flit_event)
  );

  // CONFIGURATION
  rtr_cfg u_cfg (
    .core_clk        (core_clk),
    .cfg_clk         (cfg_clk),
    .core_reset_sync (core_reset_sync),
    .cfg_reset_sync  (cfg_reset_sync),
    .scan_en         (scan_en),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .coord           (coord),
    .ring_size       (ring_size),
    .dateline        (dateline),
    .enable          (enable),
    .rx_flit_event   (rx_flit_event),
    .inj_flit_event  (inj_flit_event),
    .tx_flit_event   (tx_flit_event),
    .ej_flit_event   (ej_flit_event),
    .rx_error_event  (rx_error_event),
    .inj_error_event (inj_error_event),
    .rx_up           (rx_up),
    .tx_up           (tx_up)
  );

  // SCAN
  // Chains are stitched after synthesis, so the RTL leaves the inputs open and the outputs low.
  logic scan_in_unused;

  assign scan_in_unused = ^scan_in;
  assign scan_out       = '0;

endmodule
