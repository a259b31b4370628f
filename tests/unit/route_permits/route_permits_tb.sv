// Directed checks of the adaptive permits and the escape phase through port_input.
module route_permits_tb
  import carnac_pkg::*;
;

  localparam int V = VC_COUNT;
  localparam int ESCAPE = V - 1;
  localparam logic [4:0] NODE_X = 5'd2;
  localparam logic [4:0] NODE_Y = 5'd2;
  localparam logic [3:0] DOWN_E_W = 4'b1010;   // escape hops through E and W go down

  // Port masks in index order N, E, S, W, L
  localparam logic [4:0] TO_N = 5'b00001;
  localparam logic [4:0] TO_E = 5'b00010;
  localparam logic [4:0] TO_L = 5'b10000;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 in_valid = 1'b0;
  logic                 in_head = 1'b0;
  logic                 in_tail = 1'b0;
  logic [2:0]           in_vc = '0;
  logic [511:0]         flit_data = '0;
  logic [575:0]         in_data;
  logic                 cfg_tbl_req = 1'b0;
  logic                 cfg_tbl_we = 1'b0;
  logic [7:0]           cfg_tbl_addr = '0;
  logic [31:0]          cfg_tbl_wdata = '0;
  logic                 cfg_tbl_ack;
  logic [V-1:0]         va_req_valid;
  logic [5*V-1:0]       va_req_mask;
  logic [3*V-1:0]       va_req_esc_port;
  logic [V-1:0]         va_next_valid;
  logic [5*V-1:0]       va_next_mask;
  logic [V-1:0]         va_grant = '0;
  logic [V-1:0]         sa_front_valid;
  logic [V-1:0]         sa_grant = '0;
  logic                 xbar_rd_head;
  logic                 xbar_rd_esc_down;

  int passed = 0;
  int failed = 0;

  always #5ns clk = ~clk;

  // The first request of a head is made from the route bypass, in the cycle
  // its route is stored, so it is captured apart from the later checks.
  logic       first_seen = 1'b0;
  logic [4:0] first_mask;

  always @(posedge clk) begin
    if (va_req_valid[0] && !first_seen) begin
      first_seen <= 1'b1;
      first_mask <= va_req_mask[4:0];
    end
  end

  // LINK CODE
  for (genvar w = 0; w < 8; w++) begin : g_encode
    ecc_encode72 u_encode (
      .data     (flit_data[64*w +: 64]),
      .codeword (in_data[72*w +: 72])
    );
  end

  // The input is the south port of tile (2, 2).
  port_input #(
    .HAS_ECC (1'b1)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .in_valid         (in_valid),
    .in_head          (in_head),
    .in_tail          (in_tail),
    .in_vc            (in_vc),
    .in_data          (in_data),
    .link_up          (1'b1),
    .credit_open      (1'b1),
    .credit_valid     (),
    .credit_vc        (),
    .cfg_port_id      (PORT_S),
    .cfg_node_x       (NODE_X),
    .cfg_node_y       (NODE_Y),
    .cfg_out_up       (5'b11111),
    .cfg_down_links   (DOWN_E_W),
    .cfg_ql_th        (6'd63),
    .cfg_wt_th        (16'hffff),
    .cfg_t_out        (16'hffff),
    .cfg_tbl_req      (cfg_tbl_req),
    .cfg_tbl_we       (cfg_tbl_we),
    .cfg_tbl_addr     (cfg_tbl_addr),
    .cfg_tbl_wdata    (cfg_tbl_wdata),
    .cfg_tbl_ack      (cfg_tbl_ack),
    .cfg_tbl_rdata    (),
    .ev_corrected     (),
    .ev_uncorrectable (),
    .ev_route_drop    (),
    .ev_overflow      (),
    .va_req_valid     (va_req_valid),
    .va_req_mask      (va_req_mask),
    .va_req_esc_port  (va_req_esc_port),
    .va_req_eligible  (),
    .va_next_valid    (va_next_valid),
    .va_next_mask     (va_next_mask),
    .va_next_esc_port (),
    .va_grant         (va_grant),
    .sa_front_valid   (sa_front_valid),
    .sa_front_tail    (),
    .sa_grant         (sa_grant),
    .xbar_rd_data     (),
    .xbar_rd_head     (xbar_rd_head),
    .xbar_rd_tail     (),
    .xbar_rd_poison   (),
    .xbar_rd_esc_down (xbar_rd_esc_down)
  );

  function automatic logic [7:0] entry(logic [2:0] up_port, bit x_ok, logic [2:0] down_port, bit y_ok);
    return {y_ok, down_port, x_ok, up_port};
  endfunction

  task automatic check(input string name, input bit ok);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", name, $time);
    end
  endtask

  task automatic write_word(input logic [7:0] address, input logic [31:0] data);
    @(negedge clk);
    cfg_tbl_req = 1'b1;
    cfg_tbl_we = 1'b1;
    cfg_tbl_addr = address;
    cfg_tbl_wdata = data;
    @(negedge clk);
    cfg_tbl_req = 1'b0;
    cfg_tbl_we = 1'b0;
    repeat (2) @(negedge clk);
  endtask

  // One single-flit packet, driven for one cycle.
  task automatic send(input int vc, input logic [4:0] dest_x, input logic [4:0] dest_y, input bit phase);
    @(negedge clk);
    in_valid = 1'b1;
    in_head = 1'b1;
    in_tail = 1'b1;
    in_vc = 3'(vc);
    flit_data = '0;
    flit_data[HDR_DEST_X_LSB +: 5] = dest_x;
    flit_data[HDR_DEST_Y_LSB +: 5] = dest_y;
    flit_data[HDR_PHASE_BIT] = phase;
    flit_data[63:11] = 53'(vc * 16 + int'(dest_x));
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  task automatic grant_candidate(input int vc);
    @(negedge clk);
    va_grant[vc] = 1'b1;
    @(negedge clk);
    va_grant[vc] = 1'b0;
  endtask

  // Switches the front flit of the VC and returns its escape-down flag.
  task automatic switch_front(input int vc, output logic esc_down);
    @(negedge clk);
    if (!sa_front_valid[vc]) begin
      check($sformatf("front of VC %0d valid", vc), 1'b0);
    end
    sa_grant[vc] = 1'b1;
    @(negedge clk);
    sa_grant[vc] = 1'b0;
    check("switched flit is a head", xbar_rd_head);
    esc_down = xbar_rd_esc_down;
  endtask

  initial begin
    logic esc_down;

    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // ESCAPE TABLE
    // Word {y, x[4:2]} holds the entries for x[1:0] = 0 to 3.
    write_word({5'd3, 3'd0}, {entry(PORT_E, 1'b1, PORT_N, 1'b0),     // (3, 3)
                              8'h00,
                              entry(PORT_N, 1'b0, PORT_W, 1'b1),     // (1, 3)
                              8'h00});
    write_word({5'd2, 3'd0}, {8'h00,
                              entry(PORT_L, 1'b0, PORT_L, 1'b0),     // (2, 2)
                              8'h00, 8'h00});
    write_word({5'd1, 3'd0}, {8'h00, 8'h00,
                              entry(PORT_W, 1'b0, PORT_W, 1'b1),     // (1, 1)
                              8'h00});
    write_word({5'd4, 3'd0}, {entry(PORT_N, 1'b1, PORT_N, 1'b1),     // (3, 4)
                              8'h00, 8'h00, 8'h00});

    // ADAPTIVE MASKS
    // (3, 3) may go N or E, and only x is permitted.
    send(0, 5'd3, 5'd3, 1'b0);
    // (1, 3) may go N or W, and only y is permitted.
    send(0, 5'd1, 5'd3, 1'b0);
    // (2, 2) is this tile, and L needs no permit.
    send(0, 5'd2, 5'd2, 1'b0);
    // (1, 1) may go W only (S is the own port), and only y is permitted.
    send(0, 5'd1, 5'd1, 1'b0);
    // (3, 4) may go N or E, both permitted.
    send(0, 5'd3, 5'd4, 1'b0);
    repeat (4) @(negedge clk);

    check("first head valid", va_req_valid[0]);
    check($sformatf("x permit gives E at once (mask %b)", first_mask), first_seen && first_mask == TO_E);
    check($sformatf("x permit gives E (mask %b)", va_req_mask[4:0]), va_req_mask[4:0] == TO_E);
    check("second head valid", va_next_valid[0]);
    check($sformatf("y permit gives N (next mask %b)", va_next_mask[4:0]), va_next_mask[4:0] == TO_N);

    grant_candidate(0);
    check($sformatf("stored y permit gives N (mask %b)", va_req_mask[4:0]), va_req_mask[4:0] == TO_N);
    check($sformatf("L without permits (next mask %b)", va_next_mask[4:0]), va_next_mask[4:0] == TO_L);

    grant_candidate(0);
    check($sformatf("L without permits (mask %b)", va_req_mask[4:0]), va_req_mask[4:0] == TO_L);
    check($sformatf("no permitted output (next mask %b)", va_next_mask[4:0]), va_next_mask[4:0] == 5'b00000);
    check("head without permitted output still valid", va_next_valid[0]);

    grant_candidate(0);
    check($sformatf("no permitted output (mask %b)", va_req_mask[4:0]), va_req_mask[4:0] == 5'b00000);
    check("head without permitted output requests", va_req_valid[0]);
    check($sformatf("both permits (next mask %b)", va_next_mask[4:0]), va_next_mask[4:0] == (TO_N | TO_E));

    grant_candidate(0);
    check($sformatf("both permits (mask %b)", va_req_mask[4:0]), va_req_mask[4:0] == (TO_N | TO_E));
    grant_candidate(0);
    check("queue empty", !va_req_valid[0]);

    // PHASE FROM DOWN_LINKS ON AN ADAPTIVE VC
    // These heads enter escape here in the up phase, so the flag follows up_port.
    switch_front(0, esc_down);
    check("up hop E is marked down", esc_down == 1'b1);
    switch_front(0, esc_down);
    check("up hop N is not marked", esc_down == 1'b0);
    switch_front(0, esc_down);
    check("up hop L is never down", esc_down == 1'b0);
    switch_front(0, esc_down);
    check("up hop W is marked down", esc_down == 1'b1);
    switch_front(0, esc_down);
    check("up hop N is not marked again", esc_down == 1'b0);

    // PHASE ON THE ESCAPE VC
    send(ESCAPE, 5'd3, 5'd3, 1'b1);
    send(ESCAPE, 5'd1, 5'd3, 1'b0);
    send(ESCAPE, 5'd1, 5'd1, 1'b0);
    repeat (4) @(negedge clk);

    check($sformatf("down phase takes down_port (hop %0d)", va_req_esc_port[3*ESCAPE +: 3]),
          va_req_esc_port[3*ESCAPE +: 3] == PORT_N);
    switch_front(ESCAPE, esc_down);
    check("down phase stays down through N", esc_down == 1'b1);
    switch_front(ESCAPE, esc_down);
    check("up phase through N stays up", esc_down == 1'b0);
    switch_front(ESCAPE, esc_down);
    check("up phase through W goes down", esc_down == 1'b1);

    $display("route_permits: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "route_permits checks failed");
    end
    $finish;
  end

  initial begin
    #100us;
    $fatal(1, "route_permits timed out");
  end

endmodule
