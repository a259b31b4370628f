// Directed checks of the local link state between local_port and the network interface.
module local_link_tb
  import carnac_pkg::*;
;

  localparam int V = VC_COUNT;

  logic           clk = 1'b0;
  logic           rst_n = 1'b0;
  logic           local_in_valid = 1'b0;
  logic           local_in_head = 1'b0;
  logic           local_in_tail = 1'b0;
  logic [2:0]     local_in_vc = '0;
  logic [511:0]   local_in_data = '0;
  logic           local_in_credit_valid;
  logic [2:0]     local_in_credit_vc;
  logic           local_in_alive = 1'b0;
  logic           local_out_valid;
  logic           local_out_credit_valid = 1'b0;
  logic [2:0]     local_out_credit_vc = '0;
  logic           local_out_alive;
  logic           cfg_enable = 1'b0;
  logic [95:0]    cfg_cnt;
  logic           cfg_link_up;
  logic [V-1:0]   sa_front_valid;
  logic [V-1:0]   sa_grant = '0;
  logic [V-1:0]   sa_credit_avail;
  logic           xbar_rd_head;
  logic           xbar_rd_tail;
  logic           xbar_rd_poison;
  logic           xbar_tx_valid = 1'b0;

  int passed = 0;
  int failed = 0;
  int credits [V];
  int sent = 0;

  always #5ns clk = ~clk;

  // Tile (1, 1); every escape table word is left unwritten.
  local_port dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .test_mode              (1'b0),
    .scan_en                (1'b0),
    .local_in_valid         (local_in_valid),
    .local_in_head          (local_in_head),
    .local_in_tail          (local_in_tail),
    .local_in_vc            (local_in_vc),
    .local_in_data          (local_in_data),
    .local_in_credit_valid  (local_in_credit_valid),
    .local_in_credit_vc     (local_in_credit_vc),
    .local_in_alive         (local_in_alive),
    .local_out_valid        (local_out_valid),
    .local_out_head         (),
    .local_out_tail         (),
    .local_out_vc           (),
    .local_out_data         (),
    .local_out_poison       (),
    .local_out_credit_valid (local_out_credit_valid),
    .local_out_credit_vc    (local_out_credit_vc),
    .local_out_alive        (local_out_alive),
    .cfg_node_x             (5'd1),
    .cfg_node_y             (5'd1),
    .cfg_enable             (cfg_enable),
    .cfg_out_up             (5'b11111),
    .cfg_down_links         (4'b0000),
    .cfg_ql_th              (6'd63),
    .cfg_wt_th              (16'hffff),
    .cfg_t_out              (16'hffff),
    .cfg_tbl_req            (1'b0),
    .cfg_tbl_we             (1'b0),
    .cfg_tbl_addr           (8'd0),
    .cfg_tbl_wdata          (32'd0),
    .cfg_tbl_ack            (),
    .cfg_tbl_rdata          (),
    .cfg_cnt_clear          (6'd0),
    .cfg_cnt                (cfg_cnt),
    .cfg_link_up            (cfg_link_up),
    .va_req_valid           (),
    .va_req_mask            (),
    .va_req_esc_port        (),
    .va_req_eligible        (),
    .va_next_valid          (),
    .va_next_mask           (),
    .va_next_esc_port       (),
    .va_grant               ('0),
    .sa_front_valid         (sa_front_valid),
    .sa_front_tail          (),
    .sa_grant               (sa_grant),
    .sa_credit_avail        (sa_credit_avail),
    .sa_out_grant_valid     (1'b0),
    .sa_out_grant_vc        (3'd0),
    .xbar_rd_data           (),
    .xbar_rd_head           (xbar_rd_head),
    .xbar_rd_tail           (xbar_rd_tail),
    .xbar_rd_poison         (xbar_rd_poison),
    .xbar_rd_esc_down       (),
    .xbar_tx_valid          (xbar_tx_valid),
    .xbar_tx_head           (1'b1),
    .xbar_tx_tail           (1'b1),
    .xbar_tx_poison         (1'b0),
    .xbar_tx_phase          (1'b0),
    .xbar_tx_vc             (3'd0),
    .xbar_tx_data           ('0)
  );

  always @(posedge clk) begin
    if (local_in_credit_valid) begin
      credits[int'(local_in_credit_vc)]++;
    end
    if (local_out_valid) begin
      sent++;
    end
  end

  task automatic check(input string name, input bit ok);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", name, $time);
    end
  endtask

  task automatic clear_credits();
    for (int v = 0; v < V; v++) begin
      credits[v] = 0;
    end
  endtask

  task automatic check_credits(input string name, input int expected);
    for (int v = 0; v < V; v++) begin
      check($sformatf("%s: VC %0d got %0d credits", name, v, credits[v]), credits[v] == expected);
    end
  endtask

  task automatic send(input int vc, input bit tail);
    @(negedge clk);
    local_in_valid = 1'b1;
    local_in_head = 1'b1;
    local_in_tail = tail;
    local_in_vc = 3'(vc);
    local_in_data = '0;
    local_in_data[HDR_DEST_X_LSB +: 5] = 5'd2;
    local_in_data[HDR_DEST_Y_LSB +: 5] = 5'd1;
    @(negedge clk);
    local_in_valid = 1'b0;
  endtask

  task automatic switch_front(input int vc);
    @(negedge clk);
    check($sformatf("front of VC %0d valid", vc), sa_front_valid[vc]);
    sa_grant[vc] = 1'b1;
    @(negedge clk);
    sa_grant[vc] = 1'b0;
  endtask

  initial begin
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    cfg_enable = 1'b1;

    // ENABLED, NETWORK INTERFACE NOT ALIVE
    clear_credits();
    repeat (30) @(negedge clk);
    check("out alive once enabled", local_out_alive);
    check("link down without the interface", !cfg_link_up);
    check_credits("no credits while the interface is down", 0);

    // INTERFACE ALIVE
    local_in_alive = 1'b1;
    repeat (100) @(negedge clk);
    check("link up with both alive", cfg_link_up);
    check_credits("whole buffer announced", DEPTH);

    // INTERFACE RESET IN MID-PACKET
    send(0, 1'b0);
    local_in_alive = 1'b0;
    repeat (3) @(negedge clk);
    check("link down after the interface reset", !cfg_link_up);
    send(1, 1'b1);
    repeat (10) @(negedge clk);
    check("flit ignored while down", !sa_front_valid[1]);
    switch_front(0);
    check("open packet head kept", xbar_rd_head && !xbar_rd_tail && !xbar_rd_poison);
    switch_front(0);
    check("open packet closed by a poisoned tail", !xbar_rd_head && xbar_rd_tail && xbar_rd_poison);

    // OUTPUT SIDE WHILE DOWN
    check("credit reported on every VC while down", sa_credit_avail == '1);
    @(negedge clk);
    xbar_tx_valid = 1'b1;
    @(negedge clk);
    xbar_tx_valid = 1'b0;
    repeat (2) @(negedge clk);
    check("flit to a down interface is not sent", sent == 0);
    check($sformatf("flit counted as sunk (%0d)", cfg_cnt[80 +: 16]), cfg_cnt[80 +: 16] == 16'd1);

    // INTERFACE BACK
    clear_credits();
    local_in_alive = 1'b1;
    repeat (100) @(negedge clk);
    check("link up again", cfg_link_up);
    check_credits("credits restart from the free entries", DEPTH);
    check("output counters start at zero", sa_credit_avail == '0);

    @(negedge clk);
    local_out_credit_valid = 1'b1;
    local_out_credit_vc = 3'd0;
    @(negedge clk);
    local_out_credit_valid = 1'b0;
    repeat (2) @(negedge clk);
    check("returned credit seen", sa_credit_avail[0]);
    xbar_tx_valid = 1'b1;
    @(negedge clk);
    xbar_tx_valid = 1'b0;
    repeat (2) @(negedge clk);
    check("flit sent once the link is up", sent == 1);
    check("nothing more sunk", cfg_cnt[80 +: 16] == 16'd1);

    // CORE RESET ALONE
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    check("out alive falls in core reset", !local_out_alive);

    $display("local_link: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "local_link checks failed");
    end
    $finish;
  end

  initial begin
    #100us;
    $fatal(1, "local_link timed out");
  end

endmodule
