// Mesh port partition with both sides of one compass port.
module mesh_port (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_mode,
  input  logic                              scan_en,
  input  logic [3:0]                        scan_in,
  output logic [3:0]                        scan_out,

  // LINK IN
  input  logic                              link_in_valid,
  input  logic                              link_in_head,
  input  logic                              link_in_tail,
  input  logic [2:0]                        link_in_vc,
  input  logic [575:0]                      link_in_data,
  output logic                              link_in_credit_valid,
  output logic [2:0]                        link_in_credit_vc,
  input  logic                              link_in_alive,

  // LINK OUT
  output logic                              link_out_valid,
  output logic                              link_out_head,
  output logic                              link_out_tail,
  output logic [2:0]                        link_out_vc,
  output logic [575:0]                      link_out_data,
  input  logic                              link_out_credit_valid,
  input  logic [2:0]                        link_out_credit_vc,
  output logic                              link_out_alive,

  // CONFIGURATION
  input  logic [2:0]                        cfg_port_id,
  input  logic [4:0]                        cfg_node_x,
  input  logic [4:0]                        cfg_node_y,
  input  logic                              cfg_enable,
  input  logic                              cfg_link_live,
  input  logic [4:0]                        cfg_out_up,
  input  logic [3:0]                        cfg_down_links,
  input  logic [5:0]                        cfg_ql_th,
  input  logic [15:0]                       cfg_wt_th,
  input  logic [15:0]                       cfg_t_out,
  input  logic                              cfg_tbl_req,
  input  logic                              cfg_tbl_we,
  input  logic [7:0]                        cfg_tbl_addr,
  input  logic [31:0]                       cfg_tbl_wdata,
  output logic                              cfg_tbl_ack,
  output logic [31:0]                       cfg_tbl_rdata,
  input  logic [5:0]                        cfg_cnt_clear,
  output logic [95:0]                       cfg_cnt,
  output logic                              cfg_link_up,

  // VC ALLOCATION
  output logic [carnac_pkg::VC_COUNT-1:0]   va_req_valid,
  output logic [5*carnac_pkg::VC_COUNT-1:0] va_req_mask,
  output logic [3*carnac_pkg::VC_COUNT-1:0] va_req_esc_port,
  output logic [carnac_pkg::VC_COUNT-1:0]   va_req_eligible,
  output logic [carnac_pkg::VC_COUNT-1:0]   va_next_valid,
  output logic [5*carnac_pkg::VC_COUNT-1:0] va_next_mask,
  output logic [3*carnac_pkg::VC_COUNT-1:0] va_next_esc_port,
  input  logic [carnac_pkg::VC_COUNT-1:0]   va_grant,

  // SWITCH ALLOCATION
  output logic [carnac_pkg::VC_COUNT-1:0]   sa_front_valid,
  output logic [carnac_pkg::VC_COUNT-1:0]   sa_front_tail,
  input  logic [carnac_pkg::VC_COUNT-1:0]   sa_grant,
  output logic [carnac_pkg::VC_COUNT-1:0]   sa_credit_avail,
  input  logic                              sa_out_grant_valid,
  input  logic [2:0]                        sa_out_grant_vc,

  // CROSSBAR
  output logic [511:0]                      xbar_rd_data,
  output logic                              xbar_rd_head,
  output logic                              xbar_rd_tail,
  output logic                              xbar_rd_poison,
  output logic                              xbar_rd_esc_down,
  input  logic                              xbar_tx_valid,
  input  logic                              xbar_tx_head,
  input  logic                              xbar_tx_tail,
  input  logic                              xbar_tx_poison,
  input  logic                              xbar_tx_phase,
  input  logic [2:0]                        xbar_tx_vc,
  input  logic [511:0]                      xbar_tx_data
);

  logic       link_up;
  logic       link_up_next;
  logic       credit_open;
  logic [3:0] ev_corrected;
  logic [3:0] ev_uncorrectable;
  logic       ev_route_drop;
  logic       ev_overflow;
  logic       ev_credit_error;
  logic       ev_sunk;

  // Chains are stitched by the flow.
  assign scan_out = '0;

  // LINK STATE
  link_state u_link_state (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_enable    (cfg_enable),
    .cfg_link_live (cfg_link_live),
    .in_alive      (link_in_alive),
    .out_alive     (link_out_alive),
    .link_up       (link_up),
    .link_up_next  (link_up_next),
    .credit_open   (credit_open)
  );

  assign cfg_link_up = link_up;

  // INPUT SIDE
  port_input #(
    .HAS_ECC (1'b1)
  ) u_input (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .in_valid         (link_in_valid),
    .in_head          (link_in_head),
    .in_tail          (link_in_tail),
    .in_vc            (link_in_vc),
    .in_data          (link_in_data),
    .link_up          (link_up),
    .credit_open      (credit_open),
    .credit_valid     (link_in_credit_valid),
    .credit_vc        (link_in_credit_vc),
    .cfg_port_id      (cfg_port_id),
    .cfg_node_x       (cfg_node_x),
    .cfg_node_y       (cfg_node_y),
    .cfg_out_up       (cfg_out_up),
    .cfg_down_links   (cfg_down_links),
    .cfg_ql_th        (cfg_ql_th),
    .cfg_wt_th        (cfg_wt_th),
    .cfg_t_out        (cfg_t_out),
    .cfg_tbl_req      (cfg_tbl_req),
    .cfg_tbl_we       (cfg_tbl_we),
    .cfg_tbl_addr     (cfg_tbl_addr),
    .cfg_tbl_wdata    (cfg_tbl_wdata),
    .cfg_tbl_ack      (cfg_tbl_ack),
    .cfg_tbl_rdata    (cfg_tbl_rdata),
    .ev_corrected     (ev_corrected),
    .ev_uncorrectable (ev_uncorrectable),
    .ev_route_drop    (ev_route_drop),
    .ev_overflow      (ev_overflow),
    .va_req_valid     (va_req_valid),
    .va_req_mask      (va_req_mask),
    .va_req_esc_port  (va_req_esc_port),
    .va_req_eligible  (va_req_eligible),
    .va_next_valid    (va_next_valid),
    .va_next_mask     (va_next_mask),
    .va_next_esc_port (va_next_esc_port),
    .va_grant         (va_grant),
    .sa_front_valid   (sa_front_valid),
    .sa_front_tail    (sa_front_tail),
    .sa_grant         (sa_grant),
    .xbar_rd_data     (xbar_rd_data),
    .xbar_rd_head     (xbar_rd_head),
    .xbar_rd_tail     (xbar_rd_tail),
    .xbar_rd_poison   (xbar_rd_poison),
    .xbar_rd_esc_down (xbar_rd_esc_down)
  );

  // OUTPUT SIDE
  port_output #(
    .HAS_ECC (1'b1)
  ) u_output (
    .clk                (clk),
    .rst_n              (rst_n),
    .link_up            (link_up),
    .link_up_next       (link_up_next),
    .xbar_tx_valid      (xbar_tx_valid),
    .xbar_tx_head       (xbar_tx_head),
    .xbar_tx_tail       (xbar_tx_tail),
    .xbar_tx_poison     (xbar_tx_poison),
    .xbar_tx_phase      (xbar_tx_phase),
    .xbar_tx_vc         (xbar_tx_vc),
    .xbar_tx_data       (xbar_tx_data),
    .sa_out_grant_valid (sa_out_grant_valid),
    .sa_out_grant_vc    (sa_out_grant_vc),
    .sa_credit_avail    (sa_credit_avail),
    .out_credit_valid   (link_out_credit_valid),
    .out_credit_vc      (link_out_credit_vc),
    .out_valid          (link_out_valid),
    .out_head           (link_out_head),
    .out_tail           (link_out_tail),
    .out_vc             (link_out_vc),
    .out_data           (link_out_data),
    .out_poison         (),
    .ev_credit_error    (ev_credit_error),
    .ev_sunk            (ev_sunk)
  );

  // COUNTERS
  port_counters u_counters (
    .clk              (clk),
    .rst_n            (rst_n),
    .ev_corrected     (ev_corrected),
    .ev_uncorrectable (ev_uncorrectable),
    .ev_route_drop    (ev_route_drop),
    .ev_overflow      (ev_overflow),
    .ev_credit_error  (ev_credit_error),
    .ev_sunk          (ev_sunk),
    .cfg_cnt_clear    (cfg_cnt_clear),
    .cfg_cnt          (cfg_cnt)
  );

endmodule
