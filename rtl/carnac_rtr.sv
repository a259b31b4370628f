// Carnac-RTR five-port mesh router, top level.
module carnac_rtr
  import carnac_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         reg_clk,
  input  logic         rst_n,
  input  logic         reg_rst_n,

  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out,

  // LINK N
  input  logic         link_n_in_valid,
  input  logic         link_n_in_head,
  input  logic         link_n_in_tail,
  input  logic [2:0]   link_n_in_vc,
  input  logic [575:0] link_n_in_data,
  output logic         link_n_in_credit_valid,
  output logic [2:0]   link_n_in_credit_vc,
  input  logic         link_n_in_alive,
  output logic         link_n_out_valid,
  output logic         link_n_out_head,
  output logic         link_n_out_tail,
  output logic [2:0]   link_n_out_vc,
  output logic [575:0] link_n_out_data,
  input  logic         link_n_out_credit_valid,
  input  logic [2:0]   link_n_out_credit_vc,
  output logic         link_n_out_alive,

  // LINK E
  input  logic         link_e_in_valid,
  input  logic         link_e_in_head,
  input  logic         link_e_in_tail,
  input  logic [2:0]   link_e_in_vc,
  input  logic [575:0] link_e_in_data,
  output logic         link_e_in_credit_valid,
  output logic [2:0]   link_e_in_credit_vc,
  input  logic         link_e_in_alive,
  output logic         link_e_out_valid,
  output logic         link_e_out_head,
  output logic         link_e_out_tail,
  output logic [2:0]   link_e_out_vc,
  output logic [575:0] link_e_out_data,
  input  logic         link_e_out_credit_valid,
  input  logic [2:0]   link_e_out_credit_vc,
  output logic         link_e_out_alive,

  // LINK S
  input  logic         link_s_in_valid,
  input  logic         link_s_in_head,
  input  logic         link_s_in_tail,
  input  logic [2:0]   link_s_in_vc,
  input  logic [575:0] link_s_in_data,
  output logic         link_s_in_credit_valid,
  output logic [2:0]   link_s_in_credit_vc,
  input  logic         link_s_in_alive,
  output logic         link_s_out_valid,
  output logic         link_s_out_head,
  output logic         link_s_out_tail,
  output logic [2:0]   link_s_out_vc,
  output logic [575:0] link_s_out_data,
  input  logic         link_s_out_credit_valid,
  input  logic [2:0]   link_s_out_credit_vc,
  output logic         link_s_out_alive,

  // LINK W
  input  logic         link_w_in_valid,
  input  logic         link_w_in_head,
  input  logic         link_w_in_tail,
  input  logic [2:0]   link_w_in_vc,
  input  logic [575:0] link_w_in_data,
  output logic         link_w_in_credit_valid,
  output logic [2:0]   link_w_in_credit_vc,
  input  logic         link_w_in_alive,
  output logic         link_w_out_valid,
  output logic         link_w_out_head,
  output logic         link_w_out_tail,
  output logic [2:0]   link_w_out_vc,
  output logic [575:0] link_w_out_data,
  input  logic         link_w_out_credit_valid,
  input  logic [2:0]   link_w_out_credit_vc,
  output logic         link_w_out_alive,

  // LOCAL
  input  logic         local_in_valid,
  input  logic         local_in_head,
  input  logic         local_in_tail,
  input  logic [2:0]   local_in_vc,
  input  logic [511:0] local_in_data,
  output logic         local_in_credit_valid,
  output logic [2:0]   local_in_credit_vc,
  input  logic         local_in_alive,
  output logic         local_out_valid,
  output logic         local_out_head,
  output logic         local_out_tail,
  output logic [2:0]   local_out_vc,
  output logic [511:0] local_out_data,
  output logic         local_out_poison,
  input  logic         local_out_credit_valid,
  input  logic [2:0]   local_out_credit_vc,
  output logic         local_out_alive,

  // REGISTER PORT
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata
);

  localparam int V = VC_COUNT;

  logic                               core_rst_n;
  logic                               reg_port_rst_n;

  // VC allocation, indexed by port
  logic [PORTS-1:0][V-1:0]            va_req_valid;
  logic [PORTS-1:0][V-1:0][4:0]       va_req_mask;
  logic [PORTS-1:0][V-1:0][2:0]       va_req_esc_port;
  logic [PORTS-1:0][V-1:0]            va_req_eligible;
  logic [PORTS-1:0][V-1:0]            va_next_valid;
  logic [PORTS-1:0][V-1:0][4:0]       va_next_mask;
  logic [PORTS-1:0][V-1:0][2:0]       va_next_esc_port;
  logic [PORTS-1:0][V-1:0]            va_grant;
  logic [PORTS-1:0][V-1:0][PORTS-2:0] route_port;
  logic [PORTS-1:0][V-1:0][V-1:0]     route_vc;

  // switch allocation
  logic [PORTS-1:0][V-1:0]            sa_front_valid;
  logic [PORTS-1:0][V-1:0]            sa_front_tail;
  logic [PORTS-1:0][V-1:0]            sa_grant;
  logic [PORTS-1:0][V-1:0]            sa_credit_avail;
  logic [PORTS-1:0]                   sa_out_grant_valid;
  logic [PORTS-1:0][PORTS-2:0]        sa_out_grant_source;
  logic [PORTS-1:0][2:0]              sa_out_grant_vc;

  // crossbar
  logic [PORTS-1:0][511:0]            xbar_rd_data;
  logic [PORTS-1:0]                   xbar_rd_head;
  logic [PORTS-1:0]                   xbar_rd_tail;
  logic [PORTS-1:0]                   xbar_rd_poison;
  logic [PORTS-1:0]                   xbar_rd_esc_down;
  logic [PORTS-1:0]                   xbar_tx_valid;
  logic [PORTS-1:0]                   xbar_tx_head;
  logic [PORTS-1:0]                   xbar_tx_tail;
  logic [PORTS-1:0]                   xbar_tx_poison;
  logic [PORTS-1:0]                   xbar_tx_phase;
  logic [PORTS-1:0][2:0]              xbar_tx_vc;
  logic [PORTS-1:0][511:0]            xbar_tx_data;

  // configuration
  logic [PORTS-1:0]                   port_enable;
  logic [3:0]                         link_live;
  logic [3:0]                         link_up;
  logic                               local_up;
  logic [PORTS-1:0]                   out_up;
  logic [3:0]                         down_links;
  logic [4:0]                         node_x;
  logic [4:0]                         node_y;
  logic [5:0]                         ql_th;
  logic [15:0]                        wt_th;
  logic [15:0]                        t_out;
  logic [PORTS-1:0]                   tbl_req;
  logic                               tbl_we;
  logic [7:0]                         tbl_addr;
  logic [31:0]                        tbl_wdata;
  logic [PORTS-1:0]                   tbl_ack;
  logic [PORTS-1:0][31:0]             tbl_rdata;
  logic [PORTS-1:0][5:0]              cnt_clear;
  logic [PORTS-1:0][5:0][15:0]        cnt;

  // register crossing
  logic                               core_request;
  logic                               core_write;
  logic [9:0]                         core_address;
  logic [31:0]                        core_write_data;
  logic                               core_done;
  logic [31:0]                        core_read_data;

  // RESETS
  reset_sync u_rst_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_rst_reg (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reg_port_rst_n)
  );

  // MESH PORTS
  mesh_port u_port_n (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .scan_in               (scan_in[3:0]),
    .scan_out              (scan_out[3:0]),
    .link_in_valid         (link_n_in_valid),
    .link_in_head          (link_n_in_head),
    .link_in_tail          (link_n_in_tail),
    .link_in_vc            (link_n_in_vc),
    .link_in_data          (link_n_in_data),
    .link_in_credit_valid  (link_n_in_credit_valid),
    .link_in_credit_vc     (link_n_in_credit_vc),
    .link_in_alive         (link_n_in_alive),
    .link_out_valid        (link_n_out_valid),
    .link_out_head         (link_n_out_head),
    .link_out_tail         (link_n_out_tail),
    .link_out_vc           (link_n_out_vc),
    .link_out_data         (link_n_out_data),
    .link_out_credit_valid (link_n_out_credit_valid),
    .link_out_credit_vc    (link_n_out_credit_vc),
    .link_out_alive        (link_n_out_alive),
    .cfg_port_id           (PORT_N),
    .cfg_node_x            (node_x),
    .cfg_node_y            (node_y),
    .cfg_enable            (port_enable[PORT_N]),
    .cfg_link_live         (link_live[int'(PORT_N)]),
    .cfg_out_up            (out_up),
    .cfg_down_links        (down_links),
    .cfg_ql_th             (ql_th),
    .cfg_wt_th             (wt_th),
    .cfg_t_out             (t_out),
    .cfg_tbl_req           (tbl_req[PORT_N]),
    .cfg_tbl_we            (tbl_we),
    .cfg_tbl_addr          (tbl_addr),
    .cfg_tbl_wdata         (tbl_wdata),
    .cfg_tbl_ack           (tbl_ack[PORT_N]),
    .cfg_tbl_rdata         (tbl_rdata[PORT_N]),
    .cfg_cnt_clear         (cnt_clear[PORT_N]),
    .cfg_cnt               (cnt[PORT_N]),
    .cfg_link_up           (link_up[int'(PORT_N)]),
    .va_req_valid          (va_req_valid[PORT_N]),
    .va_req_mask           (va_req_mask[PORT_N]),
    .va_req_esc_port       (va_req_esc_port[PORT_N]),
    .va_req_eligible       (va_req_eligible[PORT_N]),
    .va_next_valid         (va_next_valid[PORT_N]),
    .va_next_mask          (va_next_mask[PORT_N]),
    .va_next_esc_port      (va_next_esc_port[PORT_N]),
    .va_grant              (va_grant[PORT_N]),
    .sa_front_valid        (sa_front_valid[PORT_N]),
    .sa_front_tail         (sa_front_tail[PORT_N]),
    .sa_grant              (sa_grant[PORT_N]),
    .sa_credit_avail       (sa_credit_avail[PORT_N]),
    .sa_out_grant_valid    (sa_out_grant_valid[PORT_N]),
    .sa_out_grant_vc       (sa_out_grant_vc[PORT_N]),
    .xbar_rd_data          (xbar_rd_data[PORT_N]),
    .xbar_rd_head          (xbar_rd_head[PORT_N]),
    .xbar_rd_tail          (xbar_rd_tail[PORT_N]),
    .xbar_rd_poison        (xbar_rd_poison[PORT_N]),
    .xbar_rd_esc_down      (xbar_rd_esc_down[PORT_N]),
    .xbar_tx_valid         (xbar_tx_valid[PORT_N]),
    .xbar_tx_head          (xbar_tx_head[PORT_N]),
    .xbar_tx_tail          (xbar_tx_tail[PORT_N]),
    .xbar_tx_poison        (xbar_tx_poison[PORT_N]),
    .xbar_tx_phase         (xbar_tx_phase[PORT_N]),
    .xbar_tx_vc            (xbar_tx_vc[PORT_N]),
    .xbar_tx_data          (xbar_tx_data[PORT_N])
  );

  mesh_port u_port_e (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .scan_in               (scan_in[7:4]),
    .scan_out              (scan_out[7:4]),
    .link_in_valid         (link_e_in_valid),
    .link_in_head          (link_e_in_head),
    .link_in_tail          (link_e_in_tail),
    .link_in_vc            (link_e_in_vc),
    .link_in_data          (link_e_in_data),
    .link_in_credit_valid  (link_e_in_credit_valid),
    .link_in_credit_vc     (link_e_in_credit_vc),
    .link_in_alive         (link_e_in_alive),
    .link_out_valid        (link_e_out_valid),
    .link_out_head         (link_e_out_head),
    .link_out_tail         (link_e_out_tail),
    .link_out_vc           (link_e_out_vc),
    .link_out_data         (link_e_out_data),
    .link_out_credit_valid (link_e_out_credit_valid),
    .link_out_credit_vc    (link_e_out_credit_vc),
    .link_out_alive        (link_e_out_alive),
    .cfg_port_id           (PORT_E),
    .cfg_node_x            (node_x),
    .cfg_node_y            (node_y),
    .cfg_enable            (port_enable[PORT_E]),
    .cfg_link_live         (link_live[int'(PORT_E)]),
    .cfg_out_up            (out_up),
    .cfg_down_links        (down_links),
    .cfg_ql_th             (ql_th),
    .cfg_wt_th             (wt_th),
    .cfg_t_out             (t_out),
    .cfg_tbl_req           (tbl_req[PORT_E]),
    .cfg_tbl_we            (tbl_we),
    .cfg_tbl_addr          (tbl_addr),
    .cfg_tbl_wdata         (tbl_wdata),
    .cfg_tbl_ack           (tbl_ack[PORT_E]),
    .cfg_tbl_rdata         (tbl_rdata[PORT_E]),
    .cfg_cnt_clear         (cnt_clear[PORT_E]),
    .cfg_cnt               (cnt[PORT_E]),
    .cfg_link_up           (link_up[int'(PORT_E)]),
    .va_req_valid          (va_req_valid[PORT_E]),
    .va_req_mask           (va_req_mask[PORT_E]),
    .va_req_esc_port       (va_req_esc_port[PORT_E]),
    .va_req_eligible       (va_req_eligible[PORT_E]),
    .va_next_valid         (va_next_valid[PORT_E]),
    .va_next_mask          (va_next_mask[PORT_E]),
    .va_next_esc_port      (va_next_esc_port[PORT_E]),
    .va_grant              (va_grant[PORT_E]),
    .sa_front_valid        (sa_front_valid[PORT_E]),
    .sa_front_tail         (sa_front_tail[PORT_E]),
    .sa_grant              (sa_grant[PORT_E]),
    .sa_credit_avail       (sa_credit_avail[PORT_E]),
    .sa_out_grant_valid    (sa_out_grant_valid[PORT_E]),
    .sa_out_grant_vc       (sa_out_grant_vc[PORT_E]),
    .xbar_rd_data          (xbar_rd_data[PORT_E]),
    .xbar_rd_head          (xbar_rd_head[PORT_E]),
    .xbar_rd_tail          (xbar_rd_tail[PORT_E]),
    .xbar_rd_poison        (xbar_rd_poison[PORT_E]),
    .xbar_rd_esc_down      (xbar_rd_esc_down[PORT_E]),
    .xbar_tx_valid         (xbar_tx_valid[PORT_E]),
    .xbar_tx_head          (xbar_tx_head[PORT_E]),
    .xbar_tx_tail          (xbar_tx_tail[PORT_E]),
    .xbar_tx_poison        (xbar_tx_poison[PORT_E]),
    .xbar_tx_phase         (xbar_tx_phase[PORT_E]),
    .xbar_tx_vc            (xbar_tx_vc[PORT_E]),
    .xbar_tx_data          (xbar_tx_data[PORT_E])
  );

  mesh_port u_port_s (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .scan_in               (scan_in[11:8]),
    .scan_out              (scan_out[11:8]),
    .link_in_valid         (link_s_in_valid),
    .link_in_head          (link_s_in_head),
    .link_in_tail          (link_s_in_tail),
    .link_in_vc            (link_s_in_vc),
    .link_in_data          (link_s_in_data),
    .link_in_credit_valid  (link_s_in_credit_valid),
    .link_in_credit_vc     (link_s_in_credit_vc),
    .link_in_alive         (link_s_in_alive),
    .link_out_valid        (link_s_out_valid),
    .link_out_head         (link_s_out_head),
    .link_out_tail         (link_s_out_tail),
    .link_out_vc           (link_s_out_vc),
    .link_out_data         (link_s_out_data),
    .link_out_credit_valid (link_s_out_credit_valid),
    .link_out_credit_vc    (link_s_out_credit_vc),
    .link_out_alive        (link_s_out_alive),
    .cfg_port_id           (PORT_S),
    .cfg_node_x            (node_x),
    .cfg_node_y            (node_y),
    .cfg_enable            (port_enable[PORT_S]),
    .cfg_link_live         (link_live[int'(PORT_S)]),
    .cfg_out_up            (out_up),
    .cfg_down_links        (down_links),
    .cfg_ql_th             (ql_th),
    .cfg_wt_th             (wt_th),
    .cfg_t_out             (t_out),
    .cfg_tbl_req           (tbl_req[PORT_S]),
    .cfg_tbl_we            (tbl_we),
    .cfg_tbl_addr          (tbl_addr),
    .cfg_tbl_wdata         (tbl_wdata),
    .cfg_tbl_ack           (tbl_ack[PORT_S]),
    .cfg_tbl_rdata         (tbl_rdata[PORT_S]),
    .cfg_cnt_clear         (cnt_clear[PORT_S]),
    .cfg_cnt               (cnt[PORT_S]),
    .cfg_link_up           (link_up[int'(PORT_S)]),
    .va_req_valid          (va_req_valid[PORT_S]),
    .va_req_mask           (va_req_mask[PORT_S]),
    .va_req_esc_port       (va_req_esc_port[PORT_S]),
    .va_req_eligible       (va_req_eligible[PORT_S]),
    .va_next_valid         (va_next_valid[PORT_S]),
    .va_next_mask          (va_next_mask[PORT_S]),
    .va_next_esc_port      (va_next_esc_port[PORT_S]),
    .va_grant              (va_grant[PORT_S]),
    .sa_front_valid        (sa_front_valid[PORT_S]),
    .sa_front_tail         (sa_front_tail[PORT_S]),
    .sa_grant              (sa_grant[PORT_S]),
    .sa_credit_avail       (sa_credit_avail[PORT_S]),
    .sa_out_grant_valid    (sa_out_grant_valid[PORT_S]),
    .sa_out_grant_vc       (sa_out_grant_vc[PORT_S]),
    .xbar_rd_data          (xbar_rd_data[PORT_S]),
    .xbar_rd_head          (xbar_rd_head[PORT_S]),
    .xbar_rd_tail          (xbar_rd_tail[PORT_S]),
    .xbar_rd_poison        (xbar_rd_poison[PORT_S]),
    .xbar_rd_esc_down      (xbar_rd_esc_down[PORT_S]),
    .xbar_tx_valid         (xbar_tx_valid[PORT_S]),
    .xbar_tx_head          (xbar_tx_head[PORT_S]),
    .xbar_tx_tail          (xbar_tx_tail[PORT_S]),
    .xbar_tx_poison        (xbar_tx_poison[PORT_S]),
    .xbar_tx_phase         (xbar_tx_phase[PORT_S]),
    .xbar_tx_vc            (xbar_tx_vc[PORT_S]),
    .xbar_tx_data          (xbar_tx_data[PORT_S])
  );

  mesh_port u_port_w (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .scan_in               (scan_in[15:12]),
    .scan_out              (scan_out[15:12]),
    .link_in_valid         (link_w_in_valid),
    .link_in_head          (link_w_in_head),
    .link_in_tail          (link_w_in_tail),
    .link_in_vc            (link_w_in_vc),
    .link_in_data          (link_w_in_data),
    .link_in_credit_valid  (link_w_in_credit_valid),
    .link_in_credit_vc     (link_w_in_credit_vc),
    .link_in_alive         (link_w_in_alive),
    .link_out_valid        (link_w_out_valid),
    .link_out_head         (link_w_out_head),
    .link_out_tail         (link_w_out_tail),
    .link_out_vc           (link_w_out_vc),
    .link_out_data         (link_w_out_data),
    .link_out_credit_valid (link_w_out_credit_valid),
    .link_out_credit_vc    (link_w_out_credit_vc),
    .link_out_alive        (link_w_out_alive),
    .cfg_port_id           (PORT_W),
    .cfg_node_x            (node_x),
    .cfg_node_y            (node_y),
    .cfg_enable            (port_enable[PORT_W]),
    .cfg_link_live         (link_live[int'(PORT_W)]),
    .cfg_out_up            (out_up),
    .cfg_down_links        (down_links),
    .cfg_ql_th             (ql_th),
    .cfg_wt_th             (wt_th),
    .cfg_t_out             (t_out),
    .cfg_tbl_req           (tbl_req[PORT_W]),
    .cfg_tbl_we            (tbl_we),
    .cfg_tbl_addr          (tbl_addr),
    .cfg_tbl_wdata         (tbl_wdata),
    .cfg_tbl_ack           (tbl_ack[PORT_W]),
    .cfg_tbl_rdata         (tbl_rdata[PORT_W]),
    .cfg_cnt_clear         (cnt_clear[PORT_W]),
    .cfg_cnt               (cnt[PORT_W]),
    .cfg_link_up           (link_up[int'(PORT_W)]),
    .va_req_valid          (va_req_valid[PORT_W]),
    .va_req_mask           (va_req_mask[PORT_W]),
    .va_req_esc_port       (va_req_esc_port[PORT_W]),
    .va_req_eligible       (va_req_eligible[PORT_W]),
    .va_next_valid         (va_next_valid[PORT_W]),
    .va_next_mask          (va_next_mask[PORT_W]),
    .va_next_esc_port      (va_next_esc_port[PORT_W]),
    .va_grant              (va_grant[PORT_W]),
    .sa_front_valid        (sa_front_valid[PORT_W]),
    .sa_front_tail         (sa_front_tail[PORT_W]),
    .sa_grant              (sa_grant[PORT_W]),
    .sa_credit_avail       (sa_credit_avail[PORT_W]),
    .sa_out_grant_valid    (sa_out_grant_valid[PORT_W]),
    .sa_out_grant_vc       (sa_out_grant_vc[PORT_W]),
    .xbar_rd_data          (xbar_rd_data[PORT_W]),
    .xbar_rd_head          (xbar_rd_head[PORT_W]),
    .xbar_rd_tail          (xbar_rd_tail[PORT_W]),
    .xbar_rd_poison        (xbar_rd_poison[PORT_W]),
    .xbar_rd_esc_down      (xbar_rd_esc_down[PORT_W]),
    .xbar_tx_valid         (xbar_tx_valid[PORT_W]),
    .xbar_tx_head          (xbar_tx_head[PORT_W]),
    .xbar_tx_tail          (xbar_tx_tail[PORT_W]),
    .xbar_tx_poison        (xbar_tx_poison[PORT_W]),
    .xbar_tx_phase         (xbar_tx_phase[PORT_W]),
    .xbar_tx_vc            (xbar_tx_vc[PORT_W]),
    .xbar_tx_data          (xbar_tx_data[PORT_W])
  );

  // The flow stitches the chains of the top onto these pins.
  assign scan_out[23:16] = '0;

  // LOCAL PORT
  local_port u_local (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .local_in_valid         (local_in_valid),
    .local_in_head          (local_in_head),
    .local_in_tail          (local_in_tail),
    .local_in_vc            (local_in_vc),
    .local_in_data          (local_in_data),
    .local_in_credit_valid  (local_in_credit_valid),
    .local_in_credit_vc     (local_in_credit_vc),
    .local_in_alive         (local_in_alive),
    .local_out_valid        (local_out_valid),
    .local_out_head         (local_out_head),
    .local_out_tail         (local_out_tail),
    .local_out_vc           (local_out_vc),
    .local_out_data         (local_out_data),
    .local_out_poison       (local_out_poison),
    .local_out_credit_valid (local_out_credit_valid),
    .local_out_credit_vc    (local_out_credit_vc),
    .local_out_alive        (local_out_alive),
    .cfg_node_x             (node_x),
    .cfg_node_y             (node_y),
    .cfg_enable             (port_enable[PORT_L]),
    .cfg_out_up             (out_up),
    .cfg_down_links         (down_links),
    .cfg_ql_th              (ql_th),
    .cfg_wt_th              (wt_th),
    .cfg_t_out              (t_out),
    .cfg_tbl_req            (tbl_req[PORT_L]),
    .cfg_tbl_we             (tbl_we),
    .cfg_tbl_addr           (tbl_addr),
    .cfg_tbl_wdata          (tbl_wdata),
    .cfg_tbl_ack            (tbl_ack[PORT_L]),
    .cfg_tbl_rdata          (tbl_rdata[PORT_L]),
    .cfg_cnt_clear          (cnt_clear[PORT_L]),
    .cfg_cnt                (cnt[PORT_L]),
    .cfg_link_up            (local_up),
    .va_req_valid           (va_req_valid[PORT_L]),
    .va_req_mask            (va_req_mask[PORT_L]),
    .va_req_esc_port        (va_req_esc_port[PORT_L]),
    .va_req_eligible        (va_req_eligible[PORT_L]),
    .va_next_valid          (va_next_valid[PORT_L]),
    .va_next_mask           (va_next_mask[PORT_L]),
    .va_next_esc_port       (va_next_esc_port[PORT_L]),
    .va_grant               (va_grant[PORT_L]),
    .sa_front_valid         (sa_front_valid[PORT_L]),
    .sa_front_tail          (sa_front_tail[PORT_L]),
    .sa_grant               (sa_grant[PORT_L]),
    .sa_credit_avail        (sa_credit_avail[PORT_L]),
    .sa_out_grant_valid     (sa_out_grant_valid[PORT_L]),
    .sa_out_grant_vc        (sa_out_grant_vc[PORT_L]),
    .xbar_rd_data           (xbar_rd_data[PORT_L]),
    .xbar_rd_head           (xbar_rd_head[PORT_L]),
    .xbar_rd_tail           (xbar_rd_tail[PORT_L]),
    .xbar_rd_poison         (xbar_rd_poison[PORT_L]),
    .xbar_rd_esc_down       (xbar_rd_esc_down[PORT_L]),
    .xbar_tx_valid          (xbar_tx_valid[PORT_L]),
    .xbar_tx_head           (xbar_tx_head[PORT_L]),
    .xbar_tx_tail           (xbar_tx_tail[PORT_L]),
    .xbar_tx_poison         (xbar_tx_poison[PORT_L]),
    .xbar_tx_phase          (xbar_tx_phase[PORT_L]),
    .xbar_tx_vc             (xbar_tx_vc[PORT_L]),
    .xbar_tx_data           (xbar_tx_data[PORT_L])
  );

  // ALLOCATORS
  vc_alloc u_va (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .request_valid    (va_req_valid),
    .request_mask     (va_req_mask),
    .request_esc_port (va_req_esc_port),
    .request_eligible (va_req_eligible),
    .next_valid       (va_next_valid),
    .next_mask        (va_next_mask),
    .next_esc_port    (va_next_esc_port),
    .grant            (va_grant),
    .out_up           (out_up),
    .credit_avail     (sa_credit_avail),
    .switch_grant     (sa_grant),
    .front_tail       (sa_front_tail),
    .route_port       (route_port),
    .route_vc         (route_vc)
  );

  switch_alloc u_sa (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .front_valid   (sa_front_valid),
    .route_port    (route_port),
    .route_vc      (route_vc),
    .credit_avail  (sa_credit_avail),
    .input_grant   (sa_grant),
    .output_valid  (sa_out_grant_valid),
    .output_source (sa_out_grant_source),
    .output_vc     (sa_out_grant_vc)
  );

  // CROSSBAR
  crossbar u_xbar (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .switch_valid  (sa_out_grant_valid),
    .switch_source (sa_out_grant_source),
    .switch_vc     (sa_out_grant_vc),
    .rd_data       (xbar_rd_data),
    .rd_head       (xbar_rd_head),
    .rd_tail       (xbar_rd_tail),
    .rd_poison     (xbar_rd_poison),
    .rd_esc_down   (xbar_rd_esc_down),
    .tx_valid      (xbar_tx_valid),
    .tx_head       (xbar_tx_head),
    .tx_tail       (xbar_tx_tail),
    .tx_poison     (xbar_tx_poison),
    .tx_phase      (xbar_tx_phase),
    .tx_vc         (xbar_tx_vc),
    .tx_data       (xbar_tx_data)
  );

  // REGISTERS
  reg_frontend u_reg_fe (
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_port_rst_n),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .core_request    (core_request),
    .core_write      (core_write),
    .core_address    (core_address),
    .core_write_data (core_write_data),
    .core_done       (core_done),
    .core_read_data  (core_read_data)
  );

  reg_core u_reg_core (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .request     (core_request),
    .write       (core_write),
    .address     (core_address),
    .write_data  (core_write_data),
    .done        (core_done),
    .read_data   (core_read_data),
    .port_enable (port_enable),
    .link_live   (link_live),
    .node_x      (node_x),
    .node_y      (node_y),
    .ql_th       (ql_th),
    .wt_th       (wt_th),
    .t_out       (t_out),
    .down_links  (down_links),
    .out_up      (out_up),
    .link_up     (link_up),
    .local_up    (local_up),
    .in_alive    ({link_w_in_alive, link_s_in_alive, link_e_in_alive, link_n_in_alive}),
    .tbl_req     (tbl_req),
    .tbl_we      (tbl_we),
    .tbl_addr    (tbl_addr),
    .tbl_wdata   (tbl_wdata),
    .tbl_ack     (tbl_ack),
    .tbl_rdata   (tbl_rdata),
    .cnt_clear   (cnt_clear),
    .cnt         (cnt)
  );

endmodule
