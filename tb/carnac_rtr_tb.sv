module carnac_rtr_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import carnac_pkg::*;
  import carnac_ref_pkg::*;
  import carnac_bench_pkg::*;

  localparam int REG_TIMEOUT = 200;

  // CLOCKS AND RESETS
  real period_ns;
  string test_name;
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;

  // ROUTER PORTS, INDEXED N E S W L
  logic         in_valid [5];
  logic         in_head [5];
  logic         in_tail [5];
  logic [2:0]   in_vc [5];
  logic [575:0] in_data [5];
  logic         in_credit_valid [5];
  logic [2:0]   in_credit_vc [5];
  logic         in_alive [5];
  logic         out_valid [5];
  logic         out_head [5];
  logic         out_tail [5];
  logic [2:0]   out_vc [5];
  logic [575:0] out_data [4];
  logic [511:0] local_out_data;
  logic         local_out_poison;
  logic         out_credit_valid [5];
  logic [2:0]   out_credit_vc [5];
  logic         out_alive [5];

  logic         reg_req;
  logic         reg_we;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  logic         scan_en;
  logic         test_mode;
  logic [23:0]  scan_in;
  logic [23:0]  scan_out;

  carnac_rtr dut (
    .clk                     (clk),
    .reg_clk                 (reg_clk),
    .rst_n                   (rst_n),
    .reg_rst_n               (reg_rst_n),
    .test_mode               (test_mode),
    .scan_en                 (scan_en),
    .scan_in                 (scan_in),
    .scan_out                (scan_out),
    .link_n_in_valid         (in_valid[0]),
    .link_n_in_head          (in_head[0]),
    .link_n_in_tail          (in_tail[0]),
    .link_n_in_vc            (in_vc[0]),
    .link_n_in_data          (in_data[0]),
    .link_n_in_credit_valid  (in_credit_valid[0]),
    .link_n_in_credit_vc     (in_credit_vc[0]),
    .link_n_in_alive         (in_alive[0]),
    .link_n_out_valid        (out_valid[0]),
    .link_n_out_head         (out_head[0]),
    .link_n_out_tail         (out_tail[0]),
    .link_n_out_vc           (out_vc[0]),
    .link_n_out_data         (out_data[0]),
    .link_n_out_credit_valid (out_credit_valid[0]),
    .link_n_out_credit_vc    (out_credit_vc[0]),
    .link_n_out_alive        (out_alive[0]),
    .link_e_in_valid         (in_valid[1]),
    .link_e_in_head          (in_head[1]),
    .link_e_in_tail          (in_tail[1]),
    .link_e_in_vc            (in_vc[1]),
    .link_e_in_data          (in_data[1]),
    .link_e_in_credit_valid  (in_credit_valid[1]),
    .link_e_in_credit_vc     (in_credit_vc[1]),
    .link_e_in_alive         (in_alive[1]),
    .link_e_out_valid        (out_valid[1]),
    .link_e_out_head         (out_head[1]),
    .link_e_out_tail         (out_tail[1]),
    .link_e_out_vc           (out_vc[1]),
    .link_e_out_data         (out_data[1]),
    .link_e_out_credit_valid (out_credit_valid[1]),
    .link_e_out_credit_vc    (out_credit_vc[1]),
    .link_e_out_alive        (out_alive[1]),
    .link_s_in_valid         (in_valid[2]),
    .link_s_in_head          (in_head[2]),
    .link_s_in_tail          (in_tail[2]),
    .link_s_in_vc            (in_vc[2]),
    .link_s_in_data          (in_data[2]),
    .link_s_in_credit_valid  (in_credit_valid[2]),
    .link_s_in_credit_vc     (in_credit_vc[2]),
    .link_s_in_alive         (in_alive[2]),
    .link_s_out_valid        (out_valid[2]),
    .link_s_out_head         (out_head[2]),
    .link_s_out_tail         (out_tail[2]),
    .link_s_out_vc           (out_vc[2]),
    .link_s_out_data         (out_data[2]),
    .link_s_out_credit_valid (out_credit_valid[2]),
    .link_s_out_credit_vc    (out_credit_vc[2]),
    .link_s_out_alive        (out_alive[2]),
    .link_w_in_valid         (in_valid[3]),
    .link_w_in_head          (in_head[3]),
    .link_w_in_tail          (in_tail[3]),
    .link_w_in_vc            (in_vc[3]),
    .link_w_in_data          (in_data[3]),
    .link_w_in_credit_valid  (in_credit_valid[3]),
    .link_w_in_credit_vc     (in_credit_vc[3]),
    .link_w_in_alive         (in_alive[3]),
    .link_w_out_valid        (out_valid[3]),
    .link_w_out_head         (out_head[3]),
    .link_w_out_tail         (out_tail[3]),
    .link_w_out_vc           (out_vc[3]),
    .link_w_out_data         (out_data[3]),
    .link_w_out_credit_valid (out_credit_valid[3]),
    .link_w_out_credit_vc    (out_credit_vc[3]),
    .link_w_out_alive        (out_alive[3]),
    .local_in_valid          (in_valid[4]),
    .local_in_head           (in_head[4]),
    .local_in_tail           (in_tail[4]),
    .local_in_vc             (in_vc[4]),
    .local_in_data           (in_data[4][511:0]),
    .local_in_credit_valid   (in_credit_valid[4]),
    .local_in_credit_vc      (in_credit_vc[4]),
    .local_in_alive          (in_alive[4]),
    .local_out_valid         (out_valid[4]),
    .local_out_head          (out_head[4]),
    .local_out_tail          (out_tail[4]),
    .local_out_vc            (out_vc[4]),
    .local_out_data          (local_out_data),
    .local_out_poison        (local_out_poison),
    .local_out_credit_valid  (out_credit_valid[4]),
    .local_out_credit_vc     (out_credit_vc[4]),
    .local_out_alive         (out_alive[4]),
    .reg_req                 (reg_req),
    .reg_we                  (reg_we),
    .reg_addr                (reg_addr),
    .reg_wdata               (reg_wdata),
    .reg_ack                 (reg_ack),
    .reg_rdata               (reg_rdata)
  );

  router_bench env;
  logic [71:0] secded_vectors [0:6];

  // CLOCKS
  initial begin
    clk = 1'b0;
    reg_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.3;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        // Odd phase against clk so that the synchronizers see every alignment.
        #3.17;
        forever #5.0 reg_clk = ~reg_clk;
      end
    join_none
  end

  // NEIGHBOURS AND SCOREBOARD, ONE STEP PER EDGE
  always @(posedge clk) begin
    env.sample_rst_n = rst_n;
`ifdef CARNAC_PROBES
    probe_core_rst_n = dut.u_port_n.rst_n;
`endif
    for (int p = 0; p < 5; p++) begin
      env.sample_credit_valid[p] = in_credit_valid[p];
      env.sample_credit_vc[p] = in_credit_vc[p];
      env.sample_valid[p] = out_valid[p];
      env.sample_head[p] = out_head[p];
      env.sample_tail[p] = out_tail[p];
      env.sample_vc[p] = out_vc[p];
    end
    for (int p = 0; p < 5; p++) env.sample_alive[p] = out_alive[p];
    for (int p = 0; p < 4; p++) env.sample_data[p] = out_data[p];
    env.sample_data[4] = {64'b0, local_out_data};
    env.sample_poison = local_out_poison;
    env.step();
`ifdef CARNAC_PROBES
    if (env.cycle > 4 && probe_core_rst_n == env.reset_edge_now) begin
      env.fail($sformatf("core reset is %0d at this edge, expected %0d from rst_n", !probe_core_rst_n,
                         env.reset_edge_now));
    end
`endif
    for (int p = 0; p < 5; p++) begin
      in_valid[p] <= env.drive_valid[p];
      in_head[p] <= env.drive_head[p];
      in_tail[p] <= env.drive_tail[p];
      in_vc[p] <= env.drive_vc[p];
      in_data[p] <= env.drive_data[p];
      out_credit_valid[p] <= env.drive_credit_valid[p];
      out_credit_vc[p] <= env.drive_credit_vc[p];
    end
    for (int p = 0; p < 5; p++) in_alive[p] <= env.drive_alive[p];
  end

  // REGISTER PORT
  // One process runs the four-phase handshake, and tests hand it an access and wait for it.
  bit reg_command_write;
  logic [11:0] reg_command_address;
  logic [31:0] reg_command_data;
  logic [31:0] reg_command_result;
  int reg_commands;
  int reg_completions;

  initial begin
    reg_commands = 0;
    reg_completions = 0;
    forever begin
      int waited;
      wait (reg_commands != reg_completions);
      @(posedge reg_clk);
      reg_req <= 1'b1;
      reg_we <= reg_command_write;
      reg_addr <= reg_command_address;
      reg_wdata <= reg_command_data;
      env.note_request(reg_command_write, reg_command_address, reg_command_data);
      waited = 0;
      do begin
        @(posedge reg_clk);
        waited++;
        if (waited > REG_TIMEOUT) begin
          $display("BENCH FAIL register access to %h got no acknowledge", reg_command_address);
          $finish;
        end
      end while (!reg_ack);
      reg_command_result = reg_rdata;
      env.note_done(reg_command_write, reg_command_address, reg_command_data);
      reg_req <= 1'b0;
      waited = 0;
      do begin
        @(posedge reg_clk);
        waited++;
        if (waited > REG_TIMEOUT) begin
          $display("BENCH FAIL acknowledge of %h never fell", reg_command_address);
          $finish;
        end
      end while (reg_ack);
      reg_completions++;
    end
  end

  task automatic reg_access(bit write, logic [11:0] address, logic [31:0] write_data, output logic [31:0] read_data);
    reg_command_write = write;
    reg_command_address = address;
    reg_command_data = write_data;
    reg_commands++;
    wait (reg_completions == reg_commands);
    read_data = reg_command_result;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'd0, data);
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (expected & mask)) env.fail($sformatf("%s reads %h, expected %h", what, data & mask,
                                                               expected & mask));
  endtask

  // CONFIGURATION
  task automatic table_flush();
    int port;
    int word;
    logic [31:0] value;
    while (env.next_dirty_word(port, word, value)) begin
      reg_write(ADDR_TABLE_INDEX, {21'd0, 3'(port), 8'(word)});
      reg_write(ADDR_TABLE_DATA, value);
    end
  endtask

  task automatic configure(logic [3:0] live, int ql_th, int wt_th, int t_out, logic [3:0] down_links = 4'h0);
    reg_write(ADDR_NODE_COORD, {19'd0, 5'(NODE_Y), 3'd0, 5'(NODE_X)});
    reg_write(ADDR_LINK_LIVE, {28'd0, live});
    if (ql_th != env.cfg_ql_th) reg_write(ADDR_QL_TH, ql_th);
    if (wt_th != env.cfg_wt_th) reg_write(ADDR_WT_TH, wt_th);
    if (t_out != env.cfg_t_out) reg_write(ADDR_T_OUT, t_out);
    if (down_links != env.cfg_down_links) reg_write(ADDR_DOWN_LINKS, {28'd0, down_links});
    table_flush();
    reg_write(ADDR_PORT_ENABLE, 32'h1F);
    wait_links_up(live, 100);
    if (env.senders_idle()) wait_credits_full(200);
  endtask

  task automatic wait_links_up(logic [3:0] live, int limit);
    int waited = 0;
    while (!env.links_up(live) && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (!env.links_up(live)) env.fail($sformatf("links %b not up %0d cycles after PORT_ENABLE", live, limit));
  endtask

  // WAITING
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Drops the bench's alive in the middle of a packet with three flits still to send, and sends them on
  // regardless: the first two may be taken, the third must be ignored.
  task automatic drop_alive_mid_packet(int port, int limit);
    int waited = 0;
    rtr_packet pkt = env.last_packet[port];
    while (!(pkt != null && pkt.sent >= 1 && pkt.length - pkt.sent >= 3 && env.tx_credit[port][pkt.in_vc] > 0) &&
           waited < limit) begin
      wait_cycles(1);
      waited++;
      pkt = env.last_packet[port];
    end
    if (waited >= limit) env.fail($sformatf("no packet of input %s in mid-flight to cut", env.port_name(port)));
    env.late_sends[port] = 3;
    env.alive_next[port] = 1'b0;
  endtask

  task automatic wait_credits_full(int limit);
    int waited = 0;
    while (!env.credits_full() && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    env.report_credits();
  endtask

  task automatic wait_delivered(rtr_packet list[$], int limit, string what);
    int waited = 0;
    while (!env.all_resolved(list) && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    env.report_unresolved(list, limit, what);
  endtask

  // Waits until every packet is delivered or nothing has moved for a while, then accounts for the rest.
  task automatic drain(int limit);
    int waited = 0;
    while (!env.drained() && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= limit) env.fail($sformatf("traffic did not drain in %0d cycles", limit));
    env.account_phase();
    wait_credits_full(200);
  endtask

  task automatic wait_receivers_settled();
    while (!env.receivers_settled()) wait_cycles(1);
    wait_cycles(4);
  endtask

  // COUNTERS
  task automatic check_counters(logic [4:0] ports);
    int count = 0;
    while (count < 5 * (COUNTER_SUNK + 1)) begin
      int port = count / (COUNTER_SUNK + 1);
      int counter = count % (COUNTER_SUNK + 1);
      logic [31:0] value;
      if (ports[port]) begin
        reg_read(counter_address(port, counter), value);
        if (env.check_counter(port, counter, value)) reg_write(counter_address(port, counter), 32'h0);
      end
      count++;
    end
  endtask

  // Holds every VC of the output and checks that exactly DEPTH flits arrive on each adaptive VC in use.
  task automatic check_output_capacity(int output_port, int source, int dest_x, int dest_y);
    rtr_packet list [$];
    if (!env.receivers_settled()) begin
      env.fail($sformatf("capacity check on %s started with flits held downstream", env.port_name(output_port)));
    end
    env.hold_output(output_port, 1'b1);
    for (int v = 0; v < ADAPTIVE_VCS; v++) list.push_back(env.make_packet(source, v, dest_x, dest_y, 1'b0, 2 * DEPTH));
    wait_cycles(60 + 6 * DEPTH);
    env.check_capacity(output_port, list);
    env.hold_output(output_port, 1'b0);
    wait_delivered(list, 400, "capacity check");
  endtask

  // OUTPUT TIMING
  // Every clk-domain output comes from a register, so it may move only at a clk edge, whatever the offset of
  // rst_n from the clock.
  real clk_rise_time;
  logic [59:0] port_controls;

  always @(posedge clk) clk_rise_time = $realtime;

  always_comb begin
    for (int p = 0; p < 5; p++) begin
      port_controls[12*p +: 12] = {out_valid[p], out_head[p], out_tail[p], out_vc[p], out_alive[p], in_credit_valid[p],
                                   in_credit_vc[p]};
    end
  end

  function automatic void output_moved(string what);
    if ($realtime == 0.0 || env == null) return;
    if ($realtime != clk_rise_time || !clk) begin
      env.fail($sformatf("%s moved at %0.3f ns, off the clk edge at %0.3f ns", what, $realtime, clk_rise_time));
    end
  endfunction

  initial clk_rise_time = 0.0;

  always @(port_controls) output_moved("a valid, head, tail, vc, alive or credit output");
  always @(out_data[0] or out_data[1] or out_data[2] or out_data[3] or local_out_data or local_out_poison) begin
    output_moved("flit data");
  end

`ifdef CARNAC_PROBES
  // PROBES
  // These reach inside the design, which the sign-off bench must not do, so they are built only with
  // -DCARNAC_PROBES.

  // The partitions' rst_n pins carry the core's synchronous reset, which must move only at a clk edge and at the
  // edge that rst_n gives.
  logic probe_core_rst_n;
  int reset_pin_changes;

  function automatic void reset_pin_moved(string name, logic value);
    if ($realtime == 0.0) return;
    reset_pin_changes++;
    if ($realtime != clk_rise_time || !clk) begin
      env.fail($sformatf("%s moved to %b at %0.3f ns, off the clk edge at %0.3f ns", name, value, $realtime,
                         clk_rise_time));
    end
  endfunction

  initial reset_pin_changes = 0;

  always @(dut.u_port_n.rst_n) if (env != null) reset_pin_moved("rst_n of u_port_n", dut.u_port_n.rst_n);
  always @(dut.u_port_e.rst_n) if (env != null) reset_pin_moved("rst_n of u_port_e", dut.u_port_e.rst_n);
  always @(dut.u_port_s.rst_n) if (env != null) reset_pin_moved("rst_n of u_port_s", dut.u_port_s.rst_n);
  always @(dut.u_port_w.rst_n) if (env != null) reset_pin_moved("rst_n of u_port_w", dut.u_port_w.rst_n);

  // QUEUED HEADS
  // A head queued behind a packet of the same input VC may be given an escape VC only in a cycle where that
  // packet has its tail at the front and its output VC holds a credit. Adaptive VCs may be given earlier. The check sees the four partitions'
  // allocation ports, so it covers mesh inputs and judges the credit only for mesh outputs. It needs traffic
  // without drops or down links, because it pairs the packets of an input VC by order.
  typedef struct {
    int port;
    int vc;
    int ahead;
    bit front_ok;
    longint cycle;
    logic [3:0][VC_COUNT-1:0] credit;
  } queued_grant_t;

  logic [VC_COUNT-1:0] port_va_grant [4];
  logic [VC_COUNT-1:0] port_sa_grant [4];
  logic [VC_COUNT-1:0] port_front_valid [4];
  logic [VC_COUNT-1:0] port_front_tail [4];
  logic [VC_COUNT-1:0] port_credit_avail [4];

  assign port_va_grant[0] = dut.u_port_n.va_grant;
  assign port_va_grant[1] = dut.u_port_e.va_grant;
  assign port_va_grant[2] = dut.u_port_s.va_grant;
  assign port_va_grant[3] = dut.u_port_w.va_grant;
  assign port_sa_grant[0] = dut.u_port_n.sa_grant;
  assign port_sa_grant[1] = dut.u_port_e.sa_grant;
  assign port_sa_grant[2] = dut.u_port_s.sa_grant;
  assign port_sa_grant[3] = dut.u_port_w.sa_grant;
  assign port_front_valid[0] = dut.u_port_n.sa_front_valid;
  assign port_front_valid[1] = dut.u_port_e.sa_front_valid;
  assign port_front_valid[2] = dut.u_port_s.sa_front_valid;
  assign port_front_valid[3] = dut.u_port_w.sa_front_valid;
  assign port_front_tail[0] = dut.u_port_n.sa_front_tail;
  assign port_front_tail[1] = dut.u_port_e.sa_front_tail;
  assign port_front_tail[2] = dut.u_port_s.sa_front_tail;
  assign port_front_tail[3] = dut.u_port_w.sa_front_tail;
  assign port_credit_avail[0] = dut.u_port_n.sa_credit_avail;
  assign port_credit_avail[1] = dut.u_port_e.sa_credit_avail;
  assign port_credit_avail[2] = dut.u_port_s.sa_credit_avail;
  assign port_credit_avail[3] = dut.u_port_w.sa_credit_avail;

  bit queue_check_on;
  int queued_grants;
  int queued_grants_judged;
  int grant_count [4][VC_COUNT];
  int tail_count [4][VC_COUNT];
  bit tail_before [4][VC_COUNT];
  logic [VC_COUNT-1:0] front_valid_before [4];
  logic [VC_COUNT-1:0] front_tail_before [4];
  logic [3:0][VC_COUNT-1:0] credit_before;
  queued_grant_t pending_grants [$];

  // va_grant shows an allocation made in the cycle before, so the front and credit of that cycle are kept.
  always @(posedge clk) begin
    if (queue_check_on) begin
      for (int p = 0; p < 4; p++) begin
        for (int v = 0; v < VC_COUNT; v++) begin
          if (port_va_grant[p][v] && grant_count[p][v] - tail_count[p][v] >= 1) begin
            queued_grant_t grant;
            queued_grants++;
            if (grant_count[p][v] - tail_count[p][v] >= 2) begin
              env.fail($sformatf("input %s vc %0d: a third packet allocated ahead of a tail", env.port_name(p), v));
            end
            grant.front_ok = front_valid_before[p][v] && front_tail_before[p][v];
            grant.port = p;
            grant.vc = v;
            grant.ahead = tail_count[p][v];
            grant.cycle = env.cycle;
            grant.credit = credit_before;
            pending_grants.push_back(grant);
          end
        end
      end
      for (int p = 0; p < 4; p++) begin
        for (int v = 0; v < VC_COUNT; v++) begin
          grant_count[p][v] += int'(port_va_grant[p][v]);
          tail_count[p][v] += int'(tail_before[p][v]);
          tail_before[p][v] = port_sa_grant[p][v] && port_front_tail[p][v];
        end
        front_valid_before[p] = port_front_valid[p];
        front_tail_before[p] = port_front_tail[p];
        credit_before[p] = port_credit_avail[p];
      end
      judge_queued_grants();
    end
  end

  // The output VC of the packet ahead is known once its head has left the router.
  function automatic void judge_queued_grants();
    queued_grant_t keep [$];
    foreach (pending_grants[i]) begin
      queued_grant_t grant = pending_grants[i];
      int_list heads = env.heads_out[grant.port][grant.vc];
      if (heads.size() > grant.ahead + 1) begin
        int out_port = heads.items[grant.ahead] / 8;
        int out_vc = heads.items[grant.ahead] % 8;
        bit queued_escape = heads.items[grant.ahead + 1] % 8 == VC_COUNT - 1;
        if (queued_escape && !grant.front_ok) begin
          env.fail($sformatf("input %s vc %0d: queued head given an escape VC at cycle %0d while the packet %s",
                             env.port_name(grant.port), grant.vc, grant.cycle, "ahead had no tail at the front"));
        end
        if (queued_escape && out_port < 4) begin
          queued_grants_judged++;
          if (!grant.credit[out_port][out_vc]) begin
            env.fail($sformatf("input %s vc %0d: queued head allocated at cycle %0d while output %s vc %0d %s",
                               env.port_name(grant.port), grant.vc, grant.cycle, env.port_name(out_port), out_vc,
                               "of the packet ahead had no credit"));
          end
        end
      end else begin
        keep.push_back(grant);
      end
    end
    pending_grants = keep;
  endfunction

  task automatic start_queue_check();
    for (int p = 0; p < 4; p++) begin
      for (int v = 0; v < VC_COUNT; v++) begin
        grant_count[p][v] = 0;
        tail_count[p][v] = 0;
        tail_before[p][v] = 1'b0;
        if (env.heads_out[p][v].size() != 0) env.fail("bench: queued-head check started after traffic");
      end
      front_valid_before[p] = '0;
      front_tail_before[p] = '0;
      credit_before[p] = '0;
    end
    queued_grants = 0;
    queued_grants_judged = 0;
    queue_check_on = 1'b1;
  endtask

  task automatic finish_queue_check(int least);
    queue_check_on = 1'b0;

    // The scoreboard may record the last head after this edge's judgement, so judge once more.
    judge_queued_grants();
    if (pending_grants.size() != 0) env.fail($sformatf("%0d queued allocations never matched a packet",
                                                     pending_grants.size()));
    $display("queued heads: %0d allocations seen, %0d judged against the credit of a mesh output", queued_grants,
             queued_grants_judged);
    if (queued_grants < least) env.fail($sformatf("only %0d queued allocations seen, expected at least %0d",
                                                queued_grants, least));
  endtask

`endif

  // RESET
  task automatic apply_reset();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (3) @(posedge reg_clk);
    #0.41;
    reg_rst_n = 1'b1;
    @(negedge clk);
    #0.2;
    rst_n = 1'b1;
    wait_cycles(4);
    repeat (3) @(posedge reg_clk);
  endtask

  // FIGURES
  function automatic void figure(string name, real value);
    $display("FIGURE %s %0.4f", name, value);
  endfunction

  // TEST 1: SUSTAINED PERMUTATION
  task automatic run_workload();
    int vcs [$];
    longint start [5];
    int window = 20000;
    real lowest = 1.0;
    env.all_adaptive(vcs);
    for (int p = 0; p < 5; p++) env.table_defaults(p, env.neighbour_y(env.permutation(p)));
    configure(4'hF, DEPTH / 2, 24, 128);
    for (int p = 0; p < 5; p++) begin
      int targets [$];
      targets.push_back(env.target(env.neighbour_x(env.permutation(p)), env.neighbour_y(env.permutation(p))));
      env.start_generator(p, targets, vcs, 4, 4, 1'b0, 100);
    end
    wait_cycles(1000);
    for (int p = 0; p < 5; p++) start[p] = env.accepted_flits[p];
    figure("measure_start_ns", $realtime);
    wait_cycles(window);
    figure("measure_end_ns", $realtime);
    for (int p = 0; p < 5; p++) begin
      real rate = real'(env.accepted_flits[p] - start[p]) / window;
      $display("input %s accepted %0.4f flits per cycle", env.port_name(p), rate);
      if (rate < lowest) lowest = rate;
    end
    if (lowest < 0.99) env.fail($sformatf("an input accepted only %0.4f flits per cycle", lowest));
    env.stop_generators();
    drain(3000);
    check_counters(5'h1F);
    figure("port_throughput", lowest);
  endtask

  // TEST 2: HEAD LATENCY
  task automatic run_latency();
    longint highest = 0;
    longint lowest = 1000;
    for (int p = 0; p < 5; p++) begin
      for (int row = NODE_Y - 1; row <= NODE_Y + 1; row++) env.table_defaults(p, row);
    end
    configure(4'hF, DEPTH / 2, 24, 128);
    for (int source = 0; source < 5; source++) begin
      for (int output_port = 0; output_port < 5; output_port++) begin
        if (output_port == source) continue;
        for (int kind = 0; kind < 2; kind++) begin
          rtr_packet list [$];
          int vc = (kind == 0) ? (source + output_port) % ADAPTIVE_VCS : ESCAPE_VC;
          rtr_packet pkt = env.make_packet(source, vc, env.neighbour_x(output_port), env.neighbour_y(output_port),
                                           1'b0, (kind == 0) ? 1 : 3);
          longint latency;
          list.push_back(pkt);
          wait_delivered(list, 100, "latency");
          if (!pkt.delivered) continue;
          if (pkt.out_port != output_port) env.fail($sformatf("%s left on %s", env.packet_name(pkt),
                                                             env.port_name(pkt.out_port)));
          latency = pkt.head_out_edge - pkt.head_in_edge;
          if (latency > highest) highest = latency;
          if (latency < lowest) lowest = latency;
          wait_cycles(4);
        end
      end
    end

    // Back-to-back single-flit packets on one input VC leave one a cycle, each head as fast as the first.
    for (int source = 0; source < 5; source++) begin
      for (int vc = 0; vc < VC_COUNT; vc++) begin
        int output_port = (source + 1 + vc) % 5;
        rtr_packet burst [$];
        for (int i = 0; i < 3; i++) begin
          burst.push_back(env.make_packet(source, vc, env.neighbour_x(output_port), env.neighbour_y(output_port),
                                          1'b0, 1));
        end
        wait_delivered(burst, 100, "back-to-back latency");
        foreach (burst[i]) begin
          longint first = burst[0].head_out_edge - burst[0].head_in_edge;
          longint latency = burst[i].head_out_edge - burst[i].head_in_edge;
          if (!burst[i].delivered) continue;
          if (burst[i].head_in_edge - burst[0].head_in_edge != i) begin
            env.fail($sformatf("bench: %s was not sent back-to-back", env.packet_name(burst[i])));
          end
          if (latency != first) begin
            env.fail($sformatf("%s behind %0d packets took %0d cycles, the first %0d", env.packet_name(burst[i]), i,
                               latency, first));
          end
          if (latency > highest) highest = latency;
        end
        wait_cycles(4);
      end
    end
    $display("head latency %0d to %0d cycles", lowest, highest);
    if (highest > 8) env.fail($sformatf("head latency of %0d cycles exceeds 8", highest));
    drain(500);
    check_counters(5'h1F);
    figure("head_latency_cycles", real'(highest));
  endtask

  // TEST 3: SINGLE-FLIT STREAMS
  task automatic measure_stream(int vc, int window, output real rate);
    int targets [$];
    int vcs [$];
    longint start;
    targets.push_back(env.target(NODE_X + 1, NODE_Y));
    vcs.push_back(vc);
    env.start_generator(PORT_W, targets, vcs, 1, 1, 1'b0, 100);
    wait_cycles(300);
    start = env.delivered_flits[PORT_E];
    wait_cycles(window);
    rate = real'(env.delivered_flits[PORT_E] - start) / window;
    env.stop_generators();
    drain(1000);
  endtask

  task automatic run_single_flit();
    real adaptive_rate;
    real escape_rate;
    env.table_defaults(PORT_W, NODE_Y);
    configure(4'hF, DEPTH / 2, 24, 128);
    measure_stream(0, 1000, adaptive_rate);
    if (adaptive_rate < 0.99) begin
      env.fail($sformatf("single-flit stream on one vc moves %0.3f flits per cycle", adaptive_rate));
    end
    measure_stream(ESCAPE_VC, 1000, escape_rate);
    if (escape_rate < 0.99) env.fail($sformatf("escape stream moves %0.3f packets per cycle, below one a cycle",
                                           escape_rate));

    // N's entries permit no adaptive hop, so every packet on its VC 0 takes the escape VC of E, S or W
    begin
      int targets [$];
      int vcs [$];
      longint moved = 0;
      real fallen_rate;
      for (int o = PORT_E; o <= PORT_W; o++) begin
        env.table_set(PORT_N, env.neighbour_x(o), env.neighbour_y(o), table_entry(o, 1'b0, o, 1'b0));
        targets.push_back(env.target(env.neighbour_x(o), env.neighbour_y(o)));
      end
      table_flush();
      vcs.push_back(0);
      env.start_generator(PORT_N, targets, vcs, 1, 1, 1'b0, 100);
      wait_cycles(300);
      for (int o = PORT_E; o <= PORT_W; o++) moved -= env.delivered_flits[o];
      wait_cycles(1000);
      for (int o = PORT_E; o <= PORT_W; o++) moved += env.delivered_flits[o];
      fallen_rate = real'(moved) / 1000;
      env.stop_generators();
      drain(1000);
      if (fallen_rate < 0.99) begin
        env.fail($sformatf("single-flit packets falling to escape VCs move %0.3f per cycle", fallen_rate));
      end
    end
    check_counters(5'h1F);
    figure("single_flit_rate", adaptive_rate);
    figure("escape_stream_rate", escape_rate);
  endtask

  // TEST 4: ALL TO ALL
  task automatic measure_all_to_all(int window, output real grants);
    int vcs [$];
    longint start = 0;
    longint finish = 0;
    env.all_adaptive(vcs);
    for (int p = 0; p < 5; p++) begin
      int targets [$];
      for (int k = 1; k < 5; k++) begin
        targets.push_back(env.target(env.neighbour_x((p + k) % 5), env.neighbour_y((p + k) % 5)));
      end
      env.start_generator(p, targets, vcs, 4, 4, 1'b0, 100);
    end
    wait_cycles(500);
    for (int p = 0; p < 5; p++) start += env.delivered_flits[p];
    wait_cycles(window);
    for (int p = 0; p < 5; p++) finish += env.delivered_flits[p];
    grants = real'(finish - start) / window;
    env.stop_generators();
    drain(3000);
  endtask

  // Random single flits leave the switch allocator's pointers wherever the history takes them. With accept
  // pointers that step the same way as grant pointers, most such states settle at four grants per cycle under
  // all-to-all traffic, while from reset they reach five.
  task automatic random_history(int seed, int cycles);
    int vcs [$];
    env.all_adaptive(vcs);
    void'($urandom(seed));
    for (int p = 0; p < 5; p++) begin
      int targets [$];
      for (int k = 1; k < 5; k++) begin
        targets.push_back(env.target(env.neighbour_x((p + k) % 5), env.neighbour_y((p + k) % 5)));
      end
      env.start_generator(p, targets, vcs, 1, 1, 1'b1, 60);
    end
    wait_cycles(cycles);
    env.stop_generators();
    drain(2000);
  endtask

  task automatic run_all_to_all();
    int seeds [2] = '{1, 2};
    real grants;
    real after_history = 5.0;
    for (int p = 0; p < 5; p++) begin
      for (int row = NODE_Y - 1; row <= NODE_Y + 1; row++) env.table_defaults(p, row);
    end
    configure(4'hF, DEPTH / 2, 24, 128);
    measure_all_to_all(3000, grants);
    if (grants < 4.95) env.fail($sformatf("all-to-all traffic moves %0.3f flits per cycle, expected 5", grants));
    foreach (seeds[i]) begin
      real rate;
      random_history(seeds[i], 200);
      measure_all_to_all(3000, rate);
      $display("all-to-all after random history %0d: %0.4f flits per cycle", seeds[i], rate);
      if (rate < 4.95) begin
        env.fail($sformatf("all-to-all traffic after random history %0d moves %0.3f flits per cycle, expected 5",
                           seeds[i], rate));
      end
      if (rate < after_history) after_history = rate;
    end
    check_counters(5'h1F);
    figure("all_to_all_grants_per_cycle", grants);
    figure("all_to_all_grants_after_history", after_history);
  endtask

  // TEST 4A: ALL TO ALL AFTER MANY HISTORIES
  // A lock is rare in this traffic, so one history seldom shows it. The first of these histories settled at
  // 4.21 flits per cycle with grant pointers stepping up and accept pointers stepping down.
  task automatic run_all_to_all_histories();
    int histories = 32;
    int below = 0;
    real lowest = 5.0;
    env.watchdog_cycles = 1500 * histories;
    for (int p = 0; p < 5; p++) begin
      for (int row = NODE_Y - 1; row <= NODE_Y + 1; row++) env.table_defaults(p, row);
    end
    configure(4'hF, DEPTH / 2, 24, 128);
    for (int seed = 101; seed < 101 + histories; seed++) begin
      real rate;
      random_history(seed, 100);
      measure_all_to_all(400, rate);
      if (rate < 4.95) begin
        below++;
        $display("all-to-all after random history %0d: %0.4f flits per cycle", seed, rate);
      end
      if (rate < lowest) lowest = rate;
    end
    if (below != 0) begin
      env.fail($sformatf("all-to-all traffic stays below 5 flits per cycle after %0d of %0d random histories",
                         below, histories));
    end
    check_counters(5'h1F);
    figure("all_to_all_histories_below_five", real'(below));
    figure("all_to_all_lowest_after_histories", lowest);
  endtask

  // TEST 4B: POINTER LOCK AT EVERY LFSR PHASE
  // Each input holds one long packet on each of its three VCs, so it requests three outputs and each output is
  // requested by three inputs. Under the first pattern (N to E, S, W; E to S, W, L; S to N, E, L; W to N, E, L;
  // L to N, S, W) the frozen pointers lock at 3.75 grants a cycle, refusing one or two outputs in every cycle and
  // no output twice running, so only the run term of the refused step frees them, and the present rule reaches
  // five grants within 340 cycles from any pointer state at any LFSR phase. The second pattern (N to E, S, W;
  // E to N, W, L; S to N, E, L; W to N, S, L; L to E, S, W) keeps the present rule locked at about 3.76 grants
  // a cycle in most trials, since refusal-free cycles keep resetting the run. Trials start three LFSR periods
  // and one cycle apart, so each one meets the step at the next phase.
  task automatic run_pointer_lock(string name, int preset_output [5], int stream_output [5][3]);
    localparam int TRIALS = 64;
    localparam int SLOT = 3 * 255 + 1;
    localparam int PRESET_WAIT = 24;
    localparam int SETTLE = 400;
    localparam int WINDOW = 100;
    // A VC moves a flit every third cycle at five grants, so no tail reaches the front before the window ends.
    localparam int LENGTH = 192;
    longint first_slot;
    int below = 0;
    real lowest = 5.0;
    env.watchdog_cycles = 5000 + (TRIALS + 2) * SLOT;

    // tables and links
    for (int p = 0; p < 5; p++) begin
      for (int row = NODE_Y - 1; row <= NODE_Y + 1; row++) env.table_defaults(p, row);
    end
    configure(4'hF, DEPTH / 2, 24, 128);
    first_slot = env.cycle;

    for (int trial = 0; trial < TRIALS; trial++) begin
      rtr_packet setters [$];
      rtr_packet streams [$];
      longint start = 0;
      longint finish = 0;
      real rate;

      // trial slot
      while (env.cycle < first_slot + trial * SLOT) wait_cycles(1);

      // One single flit per input on a permutation sets every grant and accept pointer, whatever the trial before
      // left. The wait is fixed, so that the streams start at a known LFSR phase.
      for (int i = 0; i < 5; i++) begin
        setters.push_back(env.make_packet(i, 0, env.neighbour_x(preset_output[i]), env.neighbour_y(preset_output[i]),
                                          1'b0, 1));
      end
      wait_cycles(PRESET_WAIT);
      env.report_unresolved(setters, PRESET_WAIT, "pointer preset");

      // one long packet per VC, the last column on the escape VC
      for (int i = 0; i < 5; i++) begin
        for (int column = 0; column < 3; column++) begin
          int o = stream_output[i][column];
          int v = (column == 2) ? ESCAPE_VC : column;
          streams.push_back(env.make_packet(i, v, env.neighbour_x(o), env.neighbour_y(o), 1'b0, LENGTH));
        end
      end
      wait_cycles(SETTLE);

      // measurement window
      for (int p = 0; p < 5; p++) start += env.delivered_flits[p];
      wait_cycles(WINDOW);
      for (int p = 0; p < 5; p++) finish += env.delivered_flits[p];
      rate = real'(finish - start) / WINDOW;
      if (rate < 4.95) begin
        below++;
        $display("%s trial %0d: %0.4f flits per cycle", name, trial, rate);
      end
      if (rate < lowest) lowest = rate;

      // streams drain
      wait_delivered(streams, 4 * LENGTH, "pointer lock streams");
    end

    // result
    if (below != 0) begin
      env.fail($sformatf("%s: fixed three-VC requests stay below 5 flits per cycle in %0d of %0d trials", name, below,
                         TRIALS));
    end
    drain(1000);
    check_counters(5'h1F);
    figure($sformatf("%s_below_five", name), real'(below));
    figure($sformatf("%s_lowest", name), lowest);
  endtask

  // TEST 5: UNIFORM RANDOM LOAD
  task automatic run_uniform();
    int vcs [$];
    longint start [5];
    int window = 4000;
    real total = 0.0;
    env.all_adaptive(vcs);
    for (int p = 0; p < 5; p++) begin
      for (int row = NODE_Y - 1; row <= NODE_Y + 1; row++) env.table_defaults(p, row);
    end
    configure(4'hF, DEPTH / 2, 24, 128);
    // each packet picks one of the four other outputs with equal chance, so every output sees 99% load
    for (int p = 0; p < 5; p++) begin
      int targets [$];
      for (int k = 1; k < 5; k++) begin
        targets.push_back(env.target(env.neighbour_x((p + k) % 5), env.neighbour_y((p + k) % 5)));
      end
      env.start_generator(p, targets, vcs, 4, 4, 1'b1, 99);
    end
    wait_cycles(500);
    for (int p = 0; p < 5; p++) start[p] = env.accepted_flits[p];
    wait_cycles(window);
    for (int p = 0; p < 5; p++) total += real'(env.accepted_flits[p] - start[p]) / window;
    env.stop_generators();
    drain(3000);
    check_counters(5'h1F);
    figure("uniform_throughput", total / 5.0);
  endtask

  // TEST 6: RESETS
  task automatic start_permutation(int load);
    int vcs [$];
    env.all_adaptive(vcs);
    for (int p = 0; p < 5; p++) begin
      int targets [$];
      targets.push_back(env.target(env.neighbour_x(env.permutation(p)), env.neighbour_y(env.permutation(p))));
      env.start_generator(p, targets, vcs, 2, 6, 1'b0, load);
    end
  endtask

  task automatic wait_reg_ack(bit level, string what);
    int waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > REG_TIMEOUT) begin
        $display("BENCH FAIL %s: reg_ack never went to %0d", what, level);
        $finish;
      end
    end while (reg_ack != level);
  endtask

  // Next rising edge of reg_clk, which rises at 3.17 ns and every 10 ns after.
  function automatic real next_reg_edge();
    real now = $realtime;
    real edges = $floor((now - 3.17) / 10.0) + 1.0;
    return 3.17 + 10.0 * edges;
  endfunction

  task automatic check_reg_ack_low(int cycles, string what);
    repeat (cycles) begin
      @(posedge reg_clk);
      if (reg_ack) env.fail($sformatf("reg_ack high %s", what));
    end
  endtask

  task automatic core_reset_during_read();
    logic [31:0] data;
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_we <= 1'b0;
    reg_addr <= ADDR_QL_TH;
    wait_reg_ack(1'b1, "QL_TH read");
    if (reg_rdata[5:0] != 6'd5) env.fail($sformatf("QL_TH reads %0d before the reset, expected 5", reg_rdata[5:0]));

    // reset the core while the acknowledge is high and the request stays up
    #1.37;
    rst_n = 1'b0;
    repeat (4) @(posedge reg_clk);
    check_reg_ack_low(6, "during core reset");
    #0.53;
    rst_n = 1'b1;
    wait_reg_ack(1'b1, "QL_TH read repeated after core reset");
    data = reg_rdata;
    if (data[5:0] != 6'(DEPTH / 2)) env.fail($sformatf("QL_TH read repeated after core reset gives %0d, expected %0d",
                                                   data[5:0], DEPTH / 2));
    reg_req <= 1'b0;
    wait_reg_ack(1'b0, "QL_TH read");
  endtask

  task automatic core_reset_then_access();
    real period = period_ns;
    @(negedge clk);
    #0.3;
    rst_n = 1'b0;
    wait_cycles(20);

    // Release so that a reg_clk edge falls in the first clk cycle after the core leaves reset, which is
    // the fourth clk edge after rst_n rises.
    forever begin
      real edge_time;
      @(posedge clk);
      edge_time = next_reg_edge() - $realtime;
      if (edge_time > 4.0 * period + 0.15 && edge_time < 5.0 * period - 0.05) break;
    end
    #0.1;
    rst_n = 1'b1;

    // traffic offered from the first cycle after the reset ends, which the router must ignore
    fork
      begin
        @(posedge clk);
        @(negedge clk);
        for (int p = 0; p < 5; p++) repeat (8) env.force_queue[p].push(env.raw_flit(p, 1'b1, 1'b1, 0, 7, 0, 1'b0));
      end
    join_none
    reg_write(ADDR_NODE_COORD, {19'd0, 5'(NODE_Y), 3'd0, 5'(NODE_X)});
    reg_expect(ADDR_NODE_COORD, {19'd0, 5'(NODE_Y), 3'd0, 5'(NODE_X)}, 32'h1F1F,
               "NODE_COORD written in the first cycle after core reset");
    wait_cycles(20);
    for (int p = 0; p < 5; p++) begin
      if (out_alive[p]) env.fail($sformatf("alive of %s high before PORT_ENABLE", env.port_name(p)));
    end
  endtask

  task automatic reg_port_reset();
    rtr_packet list [$];
    int downs = env.link_down_events;
    longint moved = env.delivered_flits[PORT_E] + env.delivered_flits[PORT_S];
    rtr_packet pkt = env.make_packet(PORT_N, 0, NODE_X + 1, NODE_Y, 1'b0, 2);
    pkt.error_mask[1] = env.flip(3, 17);
    list.push_back(pkt);
    wait_delivered(list, 300, "corrected flit before register port reset");

    // reset the register port in the middle of a read
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_we <= 1'b0;
    reg_addr <= ADDR_LINK_STATUS;
    @(posedge reg_clk);
    #1.1;
    reg_rst_n = 1'b0;
    reg_req <= 1'b0;
    repeat (3) @(posedge reg_clk);
    check_reg_ack_low(5, "during register port reset");
    @(negedge reg_clk);
    reg_rst_n = 1'b1;

    // the request goes out in the first reg_clk cycle after the front end leaves reset
    @(posedge reg_clk);
    reg_expect(ADDR_PORT_ENABLE, 32'h1F, 32'h1F, "PORT_ENABLE read first after register port reset");
    reg_write(ADDR_QL_TH, 7);
    reg_expect(ADDR_QL_TH, 7, 32'h3F, "QL_TH after register port reset");
    if (env.link_down_events != downs) env.fail("a link went down during the register port reset");
    if (env.delivered_flits[PORT_E] + env.delivered_flits[PORT_S] == moved) begin
      env.fail("traffic stopped during the register port reset");
    end
  endtask

  task automatic run_resets();
    reg_expect(ADDR_PORT_ENABLE, 0, 32'h1F, "PORT_ENABLE after reset");
    reg_expect(ADDR_LINK_LIVE, 0, 32'hF, "LINK_LIVE after reset");
    reg_expect(ADDR_NODE_COORD, 0, 32'h1F1F, "NODE_COORD after reset");
    reg_expect(ADDR_QL_TH, DEPTH / 2, 32'h3F, "QL_TH after reset");
    reg_expect(ADDR_WT_TH, 24, 32'hFFFF, "WT_TH after reset");
    reg_expect(ADDR_T_OUT, 128, 32'hFFFF, "T_OUT after reset");
    reg_expect(ADDR_LINK_STATUS, 32'hF0, 32'hFF, "LINK_STATUS before enable");
    reg_expect(ADDR_DOWN_LINKS, 0, 32'hFFFF_FFFF, "DOWN_LINKS after reset");
    reg_write(ADDR_DOWN_LINKS, 32'hFFFF_FFFF);
    reg_expect(ADDR_DOWN_LINKS, 32'hF, 32'hFFFF_FFFF, "DOWN_LINKS written with all ones");
    reg_write(12'h028, 32'hFFFF_FFFF);
    reg_expect(12'h028, 0, 32'hFFFF_FFFF, "unmapped address 0x028");
    reg_expect(12'hFFC, 0, 32'hFFFF_FFFF, "unmapped address 0xFFC");
    reg_write(ADDR_DOWN_LINKS, 32'h5);

    for (int p = 0; p < 5; p++) env.table_defaults(p, env.neighbour_y(env.permutation(p)));
    configure(4'hF, 5, 24, 128, 4'h5);
    start_permutation(70);
    wait_cycles(400);

    // core reset with the acknowledge of a read high
    core_reset_during_read();
    reg_expect(ADDR_PORT_ENABLE, 0, 32'h1F, "PORT_ENABLE after core reset");
    reg_expect(ADDR_DOWN_LINKS, 0, 32'hF, "DOWN_LINKS after core reset");
    reg_expect(ADDR_LINK_STATUS, 32'hF0, 32'hFF, "LINK_STATUS after core reset");
    check_counters(5'h1F);
    configure(4'hF, 5, 24, 128);
    wait_cycles(400);

    // Core reset with a register write in the first cycle after it ends. With no other traffic the
    // inputs must then announce exactly DEPTH credits per VC.
    env.stop_generators();
    core_reset_then_access();
    configure(4'hF, DEPTH / 2, 24, 128);
    wait_credits_full(200);
    start_permutation(70);
    wait_cycles(300);

    // Test mode hands rst_n to the core at once, so with rst_n high traffic and registers carry on.
    begin
      longint moved = 0;
      int downs = env.link_down_events;
      for (int p = 0; p < 5; p++) moved -= env.delivered_flits[p];
      test_mode = 1'b1;
      wait_cycles(300);
      reg_expect(ADDR_PORT_ENABLE, 32'h1F, 32'h1F, "PORT_ENABLE in test mode");
      test_mode = 1'b0;
      for (int p = 0; p < 5; p++) moved += env.delivered_flits[p];
      if (env.link_down_events != downs) env.fail("a link went down in test mode with rst_n high");
      if (moved < 500) env.fail($sformatf("only %0d flits delivered in 300 cycles of test mode", moved));
      wait_cycles(50);
    end

    // register port reset alone
    reg_port_reset();
    env.stop_generators();
    drain(3000);
    check_counters(5'h1F);
  endtask

  function automatic bit shares_factor(int a, int b);
    for (int d = 2; d <= a && d <= b; d++) if (a % d == 0 && b % d == 0) return 1'b1;
    return 1'b0;
  endfunction

  task automatic run_ecc();
    rtr_packet list [$];
    rtr_packet body;
    rtr_packet head;
    rtr_packet bad_header;
    rtr_packet hop;
    env.table_defaults(PORT_N, NODE_Y - 1);
    env.table_defaults(PORT_N, NODE_Y);
    env.table_defaults(PORT_E, NODE_Y);
    env.table_defaults(PORT_S, NODE_Y + 1);
    env.table_defaults(PORT_W, NODE_Y);
    configure(4'hF, DEPTH / 2, 24, 128);

    // single errors, header word included
    begin
      rtr_packet pkt = env.make_packet(PORT_W, 0, NODE_X + 1, NODE_Y, 1'b0, 8);
      pkt.error_mask[0] = env.flip(0, 5);
      pkt.error_mask[1] = env.flip_check(1, 0);
      pkt.error_mask[2] = env.flip_check(2, 7);
      pkt.error_mask[3] = env.flip(3, 63);
      pkt.error_mask[4] = env.flip_check(4, 6);
      pkt.error_mask[5] = env.flip(5, 0);
      pkt.error_mask[6] = env.flip_check(6, 3) | env.flip(7, 31);
      list.push_back(pkt);
    end
    for (int p = 0; p < 3; p++) begin
      int output_port = (p + 2) % 4;
      rtr_packet pkt = env.make_packet(p, 1, env.neighbour_x(output_port), env.neighbour_y(output_port), 1'b0, 2);
      pkt.error_mask[1] = env.flip(2, 9 * p + 1);
      list.push_back(pkt);
    end
    wait_delivered(list, 300, "single errors");
    list.delete();

    // double and triple errors poison the flit
    env.capture_on = 1'b1;
    body = env.make_packet(PORT_W, 1, NODE_X + 1, NODE_Y, 1'b0, 4);
    body.error_mask[2] = env.flip(3, 10) | env.flip(3, 20);
    head = env.make_packet(PORT_W, 1, NODE_X + 1, NODE_Y, 1'b0, 3);
    head.error_mask[0] = env.flip(5, 1) | env.flip(5, 2);
    list.push_back(body);
    list.push_back(head);
    begin
      rtr_packet word0 = env.make_packet(PORT_W, 1, NODE_X + 1, NODE_Y, 1'b0, 3);
      rtr_packet local_bound = env.make_packet(PORT_N, 0, NODE_X, NODE_Y, 1'b0, 3);
      rtr_packet triple = env.make_packet(PORT_W, 1, NODE_X + 1, NODE_Y, 1'b0, 2);
      word0.error_mask[1] = env.flip(0, 7) | env.flip_check(0, 2);
      local_bound.error_mask[1] = env.flip_check(7, 2) | env.flip(7, 40);
      triple.error_mask[1] = env.triple_error(4);
      list.push_back(word0);
      list.push_back(local_bound);
      list.push_back(triple);
    end
    wait_delivered(list, 300, "double errors");
    env.capture_on = 1'b0;
    list.delete();

    // uncorrectable header word drops the packet
    bad_header = env.make_packet(PORT_W, ADAPTIVE_VCS - 1, NODE_X + 1, NODE_Y, 1'b0, 3);
    bad_header.error_mask[0] = env.flip(0, 3) | env.flip(0, 9);
    list.push_back(bad_header);
    list.push_back(env.make_packet(PORT_W, ADAPTIVE_VCS - 1, NODE_X + 1, NODE_Y, 1'b0, 2));
    wait_delivered(list, 300, "uncorrectable header");
    if (bad_header.fault != FAULT_HEADER) env.fail("bench: header with a double error was not judged a fault");
    list.delete();

    // The same drop where the table holds a valid route, in every buffer entry of every mesh input. The
    // double error sits in the payload bits of word 0, so the route fields arrive intact. Each bad head is
    // followed by a good packet, and a round length prime to DEPTH takes the bad heads through every entry.
    begin
      rtr_packet bad_headers [$];
      int round = 2;
      while (shares_factor(round, DEPTH)) round++;
      for (int p = 0; p < 4; p++) begin
        int output_port = (p + 2) % 4;
        int dest_x = env.neighbour_x(output_port);
        int dest_y = env.neighbour_y(output_port);
        for (int v = 0; v < VC_COUNT; v++) begin
          for (int slot = 0; slot < DEPTH; slot++) begin
            rtr_packet bad = env.make_packet(p, v, dest_x, dest_y, 1'b0, 1);
            bad.error_mask[0] = env.flip(0, 16) | env.flip_check(0, 4);
            bad_headers.push_back(bad);
            list.push_back(bad);
            list.push_back(env.make_packet(p, v, dest_x, dest_y, 1'b0, round - 1));
          end
        end
      end
      wait_delivered(list, 2000, "uncorrectable header with a valid route");
      foreach (bad_headers[i]) begin
        if (bad_headers[i].fault != FAULT_HEADER) env.fail("bench: payload double error in word 0 not judged a fault");
      end
      list.delete();
    end

    // second hop, with the router playing its east neighbour and taking its own output back in at W
    reg_write(ADDR_NODE_COORD, {19'd0, 5'(NODE_Y), 3'd0, 5'(NODE_X + 1)});
    env.table_set(PORT_W, NODE_X + 1, NODE_Y, table_entry(PORT_L, 1'b1, PORT_L, 1'b1));
    table_flush();
    hop = env.second_hop(body);
    hop.error_mask[2] = env.flip_check(4, 7);
    list.push_back(hop);
    hop = env.second_hop(head);
    hop.error_mask[0] = env.flip(6, 9);
    list.push_back(hop);
    wait_delivered(list, 300, "second hop");
    list.delete();
    reg_write(ADDR_NODE_COORD, {19'd0, 5'(NODE_Y), 3'd0, 5'(NODE_X)});
    env.table_set(PORT_W, NODE_X + 1, NODE_Y, env.default_entry(PORT_W, NODE_X + 1, NODE_Y));
    table_flush();
    drain(1000);
    check_counters(5'h1F);

    // one flipped bit per word, every position of every word on every mesh input
    for (int p = 0; p < 4; p++) begin
      int output_port = (p + 2) % 4;
      for (int part = 0; part < 4; part++) begin
        rtr_packet pkt = env.make_packet(p, part % ADAPTIVE_VCS, env.neighbour_x(output_port),
                                         env.neighbour_y(output_port), 1'b0, 18);
        for (int f = 0; f < 18; f++) begin
          logic [575:0] mask = '0;
          for (int w = 0; w < 8; w++) mask = mask | env.flip(w, (18 * part + f + 9 * w) % 72);
          pkt.error_mask[f] = mask;
        end
        list.push_back(pkt);
      end
      begin
        rtr_packet poisoned = env.make_packet(p, 1, env.neighbour_x(output_port), env.neighbour_y(output_port),
                                              1'b0, 3);
        poisoned.error_mask[1] = env.flip(3, 2 * p + 1) | env.flip(3, 40 + p);
        list.push_back(poisoned);
      end
    end
    wait_delivered(list, 1500, "single errors at every position");
    list.delete();
    drain(1000);

    // Every counter was just read and cleared by a write, so each must read 0 again.
    check_counters(5'h1F);
    check_counters(5'h1F);
  endtask

  // TEST 8: ROUTE FAULTS
  task automatic fault_case(int source, int vc, int dest_x, int dest_y, bit phase, int expected_fault, string what);
    rtr_packet list [$];
    rtr_packet bad = env.make_packet(source, vc, dest_x, dest_y, phase, 3);
    list.push_back(bad);
    list.push_back(env.make_packet(source, vc, NODE_X + 1, NODE_Y, 1'b0, 2));
    wait_delivered(list, 300, what);
    if (bad.fault != expected_fault) env.fail($sformatf("bench: %s judged as fault %0d", what, bad.fault));
  endtask

  task automatic run_route_faults();
    int vcs [$];
    int targets [$];
    rtr_packet list [$];
    rtr_packet bad;
    longint moved;
    env.table_defaults(PORT_W, NODE_Y);
    env.table_defaults(PORT_W, NODE_Y + 1);
    env.table_defaults(PORT_W, NODE_Y - 1);
    env.table_defaults(PORT_L, NODE_Y);
    env.table_set(PORT_W, NODE_X - 1, NODE_Y + 1, table_entry(HOP_NONE, 1'b1, HOP_NONE, 1'b1));
    env.table_set(PORT_W, NODE_X, NODE_Y + 1, table_entry(PORT_W, 1'b1, PORT_N, 1'b1));
    env.table_set(PORT_W, NODE_X + 1, NODE_Y + 1, table_entry(6, 1'b1, PORT_N, 1'b1));
    env.table_set(PORT_W, NODE_X + 2, NODE_Y + 1, table_entry(PORT_S, 1'b1, PORT_N, 1'b1));
    env.table_set(PORT_W, NODE_X, NODE_Y - 1, table_entry(PORT_E, 1'b1, PORT_W, 1'b1));
    env.table_set(PORT_W, NODE_X + 2, NODE_Y - 1, table_entry(PORT_E, 1'b1, HOP_NONE, 1'b1));
    configure(4'b1011, DEPTH / 2, 24, 128);

    fault_case(PORT_W, 0, NODE_X - 1, NODE_Y + 1, 1'b0, FAULT_HOP_RANGE, "unused entry, adaptive vc");
    fault_case(PORT_W, ESCAPE_VC, NODE_X - 1, NODE_Y + 1, 1'b0, FAULT_HOP_RANGE, "unused entry, escape vc");
    fault_case(PORT_W, ESCAPE_VC, NODE_X, NODE_Y + 1, 1'b0, FAULT_UTURN, "escape hop is a U-turn");
    fault_case(PORT_W, ESCAPE_VC, NODE_X + 1, NODE_Y + 1, 1'b0, FAULT_HOP_RANGE, "escape hop 6");
    fault_case(PORT_W, ESCAPE_VC, NODE_X + 2, NODE_Y + 1, 1'b0, FAULT_HOP_DOWN, "escape hop to a down output");
    fault_case(PORT_W, ESCAPE_VC, NODE_X, NODE_Y - 1, 1'b1, FAULT_UTURN, "down-phase hop is a U-turn");
    fault_case(PORT_W, ESCAPE_VC, NODE_X + 2, NODE_Y - 1, 1'b1, FAULT_HOP_RANGE, "down phase unused, up phase used");
    fault_case(PORT_W, 0, NODE_X + 2, NODE_Y - 1, 1'b1, FAULT_NONE, "adaptive vc ignores the down-phase hop");
    fault_case(PORT_W, ESCAPE_VC, NODE_X + 2, NODE_Y - 1, 1'b0, FAULT_NONE, "up phase of an entry with no down hop");
    fault_case(PORT_L, 0, NODE_X, NODE_Y, 1'b0, FAULT_LOCAL_SELF, "local packet to its own tile");

    // an escape route fault drains while two other VCs of the input stream
    targets.push_back(env.target(NODE_X + 1, NODE_Y));
    vcs.push_back(0);
    vcs.push_back(1);
    env.start_generator(PORT_W, targets, vcs, 4, 4, 1'b0, 100);
    wait_cycles(200);
    bad = env.make_packet(PORT_W, ESCAPE_VC, NODE_X, NODE_Y + 1, 1'b0, 3 * DEPTH);
    for (int i = 0; i < 4; i++) list.push_back(env.make_packet(PORT_W, ESCAPE_VC, NODE_X + 1, NODE_Y, 1'b0, 2));
    moved = env.delivered_flits[PORT_E];
    wait_delivered(list, 4 * 3 * DEPTH + 150, "escape traffic behind a route fault under load");
    if (bad.head_in_edge >= 0 && list[3].delivered) begin
      $display("route fault of %0d flits drained, escape traffic through after %0d cycles", 3 * DEPTH,
               list[3].head_out_edge - bad.head_in_edge);
    end
    if (env.delivered_flits[PORT_E] - moved < 2 * DEPTH) begin
      env.fail("adaptive streams stalled while the route fault drained");
    end
    env.stop_generators();
    drain(2000);
    check_counters(5'h1F);
  endtask

  // TEST 9: TABLE REWRITE UNDER TRAFFIC
  task automatic run_table_rewrite();
    int vcs [$];
    int targets [$];
    int index = table_index(NODE_X + 1, NODE_Y + 1);
    env.table_defaults(PORT_W, NODE_Y + 1);
    env.table_defaults(PORT_N, NODE_Y);
    env.table_set(PORT_W, NODE_X + 1, NODE_Y + 1, table_entry(PORT_N, 1'b1, PORT_N, 1'b1));
    configure(4'hF, DEPTH / 2, 24, 128, 4'b0010);
    reg_expect(ADDR_TABLE_INDEX, {21'd0, 3'(PORT_W), 8'(index >> 2)}, 32'h7FF, "TABLE_INDEX after table writes");
    reg_expect(ADDR_TABLE_DATA, env.table_word[PORT_W][index >> 2], 32'hFFFF_FFFF, "table word read back");

    targets.push_back(env.target(NODE_X + 1, NODE_Y + 1));
    vcs.push_back(0);
    vcs.push_back(ESCAPE_VC);
    env.start_generator(PORT_W, targets, vcs, 1, 1, 1'b0, 100);
    wait_cycles(100);
    for (int round = 0; round < 6; round++) begin
      int hop = (round % 2 == 0) ? PORT_E : PORT_N;
      int other_word = table_index(NODE_X, NODE_Y) >> 2;
      env.table_set(PORT_W, NODE_X + 1, NODE_Y + 1, table_entry(hop, 1'b1, PORT_N, 1'b1));
      table_flush();
      begin
        longint written = env.cycle;
        int count_before = env.escape_by_port[hop];
        wait_cycles(100);
        reg_expect(ADDR_TABLE_DATA, env.table_word[PORT_W][index >> 2], 32'hFFFF_FFFF,
                   "table word read during traffic");
        reg_write(ADDR_TABLE_INDEX, {21'd0, 3'(PORT_N), 8'(other_word)});
        reg_expect(ADDR_TABLE_DATA, env.table_word[PORT_N][other_word], 32'hFFFF_FFFF,
                   "other table read during traffic");
        if (env.escape_by_port[hop] == count_before) begin
          env.fail($sformatf("no escape packet took %s after the table write at cycle %0d", env.port_name(hop),
                             written));
        end
      end
    end
    env.stop_generators();
    drain(2000);
    check_counters(5'h1F);

    // Escape heads from N alternate between the down phase (to S) and the up phase (to E) while firmware reads
    // N's table, so lookups that lose the table are retried with each head's own phase kept in the buffer. The
    // reads start at random cycles, so the retried heads fall in entries all round the VC.
    begin
      int phase_targets [$];
      int escape_vcs [$];
      int word = table_index(NODE_X, NODE_Y - 1) >> 2;
      longint down_start = env.escape_by_port[PORT_S];
      longint up_start = env.escape_by_port[PORT_E];
      env.table_set(PORT_N, NODE_X, NODE_Y - 1, table_entry(PORT_E, 1'b1, PORT_S, 1'b1));
      table_flush();
      phase_targets.push_back(env.target(NODE_X, NODE_Y - 1, 1'b1));
      phase_targets.push_back(env.target(NODE_X, NODE_Y - 1, 1'b0));
      escape_vcs.push_back(ESCAPE_VC);
      env.start_generator(PORT_N, phase_targets, escape_vcs, 1, 1, 1'b0, 100);
      reg_write(ADDR_TABLE_INDEX, {21'd0, 3'(PORT_N), 8'(word)});
      for (int i = 0; i < 2 * DEPTH; i++) begin
        wait_cycles($urandom_range(DEPTH - 1));
        reg_expect(ADDR_TABLE_DATA, env.table_word[PORT_N][word], 32'hFFFF_FFFF, "north table read against heads");
      end
      env.stop_generators();
      drain(2000);
      if (env.escape_by_port[PORT_S] - down_start < 200 || env.escape_by_port[PORT_E] - up_start < 200) begin
        env.fail($sformatf("only %0d down-phase and %0d up-phase escape packets left on S and E",
                           env.escape_by_port[PORT_S] - down_start, env.escape_by_port[PORT_E] - up_start));
      end
      check_counters(5'h1F);
    end
  endtask

  // TEST 10: ESCAPE FALLBACK AND DEADLOCK RECOVERY
  task automatic expect_escape(rtr_packet pkt, int port, bit phase, int low, int high, string what);
    rtr_packet list [$];
    longint wait_time;
    list.push_back(pkt);
    wait_delivered(list, high + 100, what);
    wait_time = pkt.head_out_edge - pkt.head_in_edge;
    $display("%s: head left after %0d cycles on %s vc %0d", what, wait_time, env.port_name(pkt.out_port), pkt.out_vc);
    if (pkt.out_port != port || pkt.out_vc != ESCAPE_VC) begin
      env.fail($sformatf("%s: left on %s vc %0d, expected the escape vc of %s", what, env.port_name(pkt.out_port),
                         pkt.out_vc,
                     env.port_name(port)));
    end
    if (pkt.escape_phase != phase) env.fail($sformatf("%s: phase %0d, expected %0d", what, pkt.escape_phase, phase));
    if (wait_time < low || wait_time > high) env.fail($sformatf("%s: head took %0d cycles, expected %0d to %0d", what,
                                                            wait_time, low, high));
  endtask

  task automatic run_escape();
    rtr_packet blockers [$];
    rtr_packet list [$];
    int sources [3] = '{PORT_N, PORT_S, PORT_L};
    int t_out = 60;
    longint rescued;
    for (int p = 0; p < 5; p++) env.table_defaults(p, NODE_Y);
    env.table_set(PORT_W, NODE_X + 1, NODE_Y, table_entry(PORT_E, 1'b1, PORT_E, 1'b1));
    env.table_set(PORT_W, NODE_X + 2, NODE_Y, table_entry(PORT_N, 1'b1, PORT_N, 1'b1));
    env.table_defaults(PORT_N, NODE_Y + 1);
    env.table_set(PORT_N, NODE_X + 1, NODE_Y + 1, table_entry(PORT_E, 1'b1, PORT_E, 1'b1));
    configure(4'hF, DEPTH / 2, 24, t_out, 4'b0010);

    // hold every adaptive VC of E with packets that cannot finish
    for (int v = 0; v < ADAPTIVE_VCS; v++) env.rx_stall[PORT_E][v] = 1'b1;
    for (int i = 0; i < ADAPTIVE_VCS; i++) begin
      blockers.push_back(env.make_packet(sources[i % 3], i / 3, NODE_X + 1, NODE_Y, 1'b0, DEPTH + 8));
    end
    wait_cycles(100);
    foreach (blockers[i]) begin
      if (blockers[i].out_port != PORT_E) begin
        env.fail($sformatf("blocker %s did not reach E", env.packet_name(blockers[i])));
      end
    end

    // occupancy above QL_TH and wait above WT_TH
    expect_escape(env.make_packet(PORT_W, 1, NODE_X + 1, NODE_Y, 1'b0, DEPTH), PORT_E, 1'b1, env.cfg_wt_th + 1, t_out,
                  "escape by QL_TH and WT_TH");

    // a single flit waits for T_OUT
    expect_escape(env.make_packet(PORT_W, 0, NODE_X + 1, NODE_Y, 1'b0, 1), PORT_E, 1'b1, t_out + 1, t_out + 30,
                  "escape by T_OUT, down hop");
    expect_escape(env.make_packet(PORT_W, 0, NODE_X + 2, NODE_Y, 1'b0, 1), PORT_N, 1'b0, t_out + 1, t_out + 30,
                  "escape by T_OUT, up hop");
    for (int v = 0; v < ADAPTIVE_VCS; v++) env.rx_stall[PORT_E][v] = 1'b0;
    wait_delivered(blockers, 300, "blockers");
    drain(1000);

    // Four-router turn cycle: B behind E forwards adaptive flits only as D gets flits into N, or when it
    // recovers a stuck head through its own escape VC long after the router could.
    env.ring_source = PORT_N;
    env.ring_fill = 2 * ADAPTIVE_VCS * DEPTH;
    env.ring_accepted = 0;
    env.ring_tokens = 0;
    env.rx_mode[PORT_E] = RX_RING;
    rescued = env.escape_from_adaptive;
    for (int i = 0; i < 48; i++) begin
      list.push_back(env.make_packet(PORT_N, i % ADAPTIVE_VCS, NODE_X + 1, NODE_Y + 1, 1'b0, 4));
    end
    wait_delivered(list, 8000, "turn cycle");
    rescued = env.escape_from_adaptive - rescued;
    if (rescued == 0) env.fail("the turn cycle drained without the escape vc");
    env.rx_mode[PORT_E] = RX_DRAIN;
    env.ring_source = -1;
    drain(1000);
    check_counters(5'h1F);
    figure("ring_escape_packets", real'(rescued));
  endtask

  // TEST 11: LINK DOWN
  task automatic run_link_down();
    int vcs [$];
    int to_east [$];
    int to_west [$];
    int to_south [$];
    int to_north [$];
    env.all_adaptive(vcs);
    env.table_defaults(PORT_W, NODE_Y);
    env.table_set(PORT_W, NODE_X + 1, NODE_Y, table_entry(PORT_N, 1'b1, PORT_N, 1'b1));
    env.table_defaults(PORT_E, NODE_Y);
    env.table_defaults(PORT_N, NODE_Y - 1);
    env.table_defaults(PORT_S, NODE_Y + 1);
    configure(4'hF, DEPTH / 2, 24, 40);
    to_east.push_back(env.target(NODE_X + 1, NODE_Y));
    to_west.push_back(env.target(NODE_X - 1, NODE_Y));
    to_south.push_back(env.target(NODE_X, NODE_Y - 1));
    to_north.push_back(env.target(NODE_X, NODE_Y + 1));

    // LINK_LIVE of E cleared in mid-packet
    env.start_generator(PORT_W, to_east, vcs, 8, 8, 1'b0, 100);
    env.start_generator(PORT_E, to_west, vcs, 8, 8, 1'b0, 100);
    env.start_generator(PORT_N, to_south, vcs, 4, 4, 1'b0, 80);
    wait_cycles(300);
    env.gen_remaining[PORT_W] = 0;
    env.gen_remaining[PORT_E] = 0;
    reg_write(ADDR_LINK_LIVE, 32'hD);
    wait_cycles(200);
    reg_expect(ADDR_LINK_STATUS, 32'hFD, 32'hFF, "LINK_STATUS with E not live");
    reg_write(ADDR_LINK_LIVE, 32'hF);
    wait_cycles(50);
    env.gen_remaining[PORT_N] = 0;
    drain(2000);
    check_output_capacity(PORT_E, PORT_W, NODE_X + 1, NODE_Y);
    check_counters(5'h1F);

    // the north neighbour drops alive in mid-packet
    env.start_generator(PORT_N, to_south, vcs, 8, 8, 1'b0, 100);
    env.start_generator(PORT_S, to_north, vcs, 8, 8, 1'b0, 100);
    wait_cycles(300);
    env.gen_remaining[PORT_S] = 0;
    env.cancel_unsent(PORT_S);
    env.gen_remaining[PORT_N] = 0;
    drop_alive_mid_packet(PORT_N, 200);
    wait_cycles(200);
    reg_expect(ADDR_LINK_STATUS, 32'hEE, 32'hFF, "LINK_STATUS with the north neighbour not alive");
    env.alive_next[PORT_N] = 1'b1;
    wait_cycles(50);
    drain(2000);
    check_output_capacity(PORT_N, PORT_S, NODE_X, NODE_Y + 1);
    check_counters(5'h1F);
  endtask

  // TEST 12: CORNER CASES
  task automatic wait_credit_exhausted(int port, int vc);
    int quiet = 0;
    int waited = 0;
    while (quiet < 60 && waited < 600) begin
      wait_cycles(1);
      waited++;
      quiet = (env.tx_credit[port][vc] == 0) ? quiet + 1 : 0;
    end
    if (quiet < 60) env.fail($sformatf("input %s vc %0d never ran out of credits", env.port_name(port), vc));
  endtask

  // The stored part of a packet that loses a flit at a full VC is closed with a poisoned tail, and its
  // later flits find no open packet, so each is dropped and counted as an overflow.
  task automatic overflow_case(int port);
    rtr_packet list [$];
    rtr_packet pkt = env.make_packet(port, 0, NODE_X + 1, NODE_Y, 1'b0, 3 * DEPTH);
    env.hold_output(PORT_E, 1'b1);
    wait_credit_exhausted(port, 0);
    pkt.close_index = pkt.sent;
    env.force_queue[port].push(env.raw_flit(port, 1'b0, 1'b0, 0, pkt.id, 200, 1'b0));
    env.expected_count[port][COUNTER_OVERFLOW]++;
    wait_cycles(20);
    env.hold_output(PORT_E, 1'b0);
    list.push_back(pkt);
    wait_delivered(list, 400, "packet around an overflow");
  endtask

  task automatic simultaneous(int sources[$], int vc, int length);
    rtr_packet list [$];
    foreach (sources[i]) env.tx_hold[sources[i]] = 1'b1;
    foreach (sources[i]) list.push_back(env.make_packet(sources[i], vc, NODE_X + 1, NODE_Y, 1'b0, length + i));
    wait_cycles(3);
    foreach (sources[i]) env.tx_hold[sources[i]] = 1'b0;
    wait_delivered(list, 300, "simultaneous requests");
  endtask

  // MODEL CHECKING COUNTEREXAMPLES
  task automatic wait_received(rtr_packet pkt, int count, int limit);
    int waited = 0;
    while (pkt.received < count && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (pkt.received < count) env.fail($sformatf("%s: %0d flits out after %0d cycles, expected %0d",
                                                 env.packet_name(pkt), pkt.received, limit, count));
  endtask

  // Finding 1: a packet open on an output when its link drops is sunk to its tail, even once the link is back.
  task automatic open_packet_across_down_period();
    rtr_packet list [$];
    rtr_packet first = env.make_packet(PORT_W, 0, NODE_X + 1, NODE_Y, 1'b0, 4);
    rtr_packet second;
    first.hold_from = 1;
    wait_received(first, 1, 100);
    env.alive_next[PORT_E] = 1'b0;
    wait_cycles(8);
    env.alive_next[PORT_E] = 1'b1;
    wait_links_up(4'hF, 100);
    first.hold_from = -1;
    wait_cycles(40);
    list.push_back(env.make_packet(PORT_W, 0, NODE_X + 1, NODE_Y, 1'b0, 3));
    wait_delivered(list, 200, "packet after a sunk one");

    // the head is allocated but held by a missing credit when the link drops, and the tail comes after
    env.rx_stall[PORT_E][ESCAPE_VC] = 1'b1;
    list.delete();
    list.push_back(env.make_packet(PORT_W, ESCAPE_VC, NODE_X + 1, NODE_Y, 1'b0, DEPTH));
    wait_delivered(list, 200, "escape credits used up");
    second = env.make_packet(PORT_W, ESCAPE_VC, NODE_X + 1, NODE_Y, 1'b0, 4);
    second.hold_from = 1;
    wait_cycles(20);
    env.alive_next[PORT_E] = 1'b0;
    wait_cycles(8);
    env.alive_next[PORT_E] = 1'b1;
    wait_links_up(4'hF, 100);
    env.rx_stall[PORT_E][ESCAPE_VC] = 1'b0;
    second.hold_from = -1;
    wait_cycles(40);
    if (second.received != 0) env.fail($sformatf("%s left although its link dropped", env.packet_name(second)));
    list.delete();
    list.push_back(env.make_packet(PORT_W, ESCAPE_VC, NODE_X + 1, NODE_Y, 1'b0, 3));
    wait_delivered(list, 200, "escape packet after a sunk one");
    drain(1000);

    // the same towards N on each adaptive VC, so that every output VC of N has a packet open across a down period
    env.table_defaults(PORT_S, NODE_Y + 1);
    table_flush();
    for (int round = 0; round < 2 * ADAPTIVE_VCS; round++) begin
      rtr_packet held = env.make_packet(PORT_S, round % ADAPTIVE_VCS, NODE_X, NODE_Y + 1, 1'b0, 4);
      held.hold_from = 1;
      wait_received(held, 1, 100);
      env.alive_next[PORT_N] = 1'b0;
      wait_cycles(8);
      env.alive_next[PORT_N] = 1'b1;
      wait_links_up(4'hF, 100);
      held.hold_from = -1;
      wait_cycles(40);
      if (held.received != 1) env.fail($sformatf("%s sent %0d flits after its link dropped", env.packet_name(held),
                                                 held.received - 1));
      list.delete();
      list.push_back(env.make_packet(PORT_S, round % ADAPTIVE_VCS, NODE_X, NODE_Y + 1, 1'b0, 3));
      wait_delivered(list, 200, "packet to N after a sunk one");
    end
    drain(1000);
  endtask

  // Finding 2: a head switched in the cycle its link comes back is either sunk to its tail or sent against
  // credits, never without one. The link returns at a different offset in each round to meet that cycle.
  task automatic grant_as_link_returns();
    for (int offset = 0; offset < 12; offset++) begin
      rtr_packet list [$];
      rtr_packet stream;
      rtr_packet behind;
      env.hold_output(PORT_E, 1'b1);
      stream = env.make_packet(PORT_W, 0, NODE_X + 1, NODE_Y, 1'b0, DEPTH + 4);
      behind = env.make_packet(PORT_W, 0, NODE_X, NODE_Y + 1, 1'b0, 2);
      wait_cycles(DEPTH + 30);
      env.alive_next[PORT_N] = 1'b0;
      wait_cycles(8);
      env.hold_output(PORT_E, 1'b0);
      wait_cycles(offset);
      env.alive_next[PORT_N] = 1'b1;
      list.push_back(stream);
      wait_delivered(list, 300, "stream ahead of a head allocated to a dropped link");
      wait_cycles(60);
      drain(1000);
    end
  endtask

  // Finding 3: while a poisoned tail waits for a free entry, the input returns no credit on any VC.
  task automatic close_against_first_free_entry();
    rtr_packet list [$];
    rtr_packet open_packet;
    longint credits;
    env.hold_output(PORT_E, 1'b1);
    open_packet = env.make_packet(PORT_W, 0, NODE_X + 1, NODE_Y, 1'b0, 3 * DEPTH);
    list.push_back(open_packet);
    list.push_back(env.make_packet(PORT_W, 0, NODE_X + 1, NODE_Y, 1'b0, 2));
    wait_credit_exhausted(PORT_W, 0);
    reg_write(ADDR_LINK_LIVE, 32'h7);
    wait_cycles(10);
    reg_write(ADDR_LINK_LIVE, 32'hF);
    wait_links_up(4'hF, 100);
    credits = env.credits_seen[PORT_W];
    wait_cycles(30);
    if (env.credits_seen[PORT_W] != credits) env.fail("input W returned a credit before its poisoned tail was written");
    env.free_one_entry(PORT_E);
    wait_cycles(30);
    env.hold_output(PORT_E, 1'b0);
    wait_delivered(list, 600, "close against the first free entry");
    drain(1000);
  endtask

  // Finding 4: with one credit left on an output VC, the second flit of a packet waits for the next credit.
  task automatic last_credit();
    rtr_packet list [$];
    rtr_packet pkt;
    env.rx_stall[PORT_E][ESCAPE_VC] = 1'b1;
    list.push_back(env.make_packet(PORT_W, ESCAPE_VC, NODE_X + 1, NODE_Y, 1'b0, DEPTH - 1));
    wait_delivered(list, 200, "escape credits down to one");
    pkt = env.make_packet(PORT_W, ESCAPE_VC, NODE_X + 1, NODE_Y, 1'b0, 3);
    wait_cycles(40);
    if (pkt.received != 1) env.fail($sformatf("%s: %0d flits out on the last credit", env.packet_name(pkt),
                                              pkt.received));
    env.free_one_entry(PORT_E);
    wait_cycles(20);
    if (pkt.received != 2) env.fail($sformatf("%s: %0d flits out after one more credit", env.packet_name(pkt),
                                              pkt.received));
    env.rx_stall[PORT_E][ESCAPE_VC] = 1'b0;
    list.delete();
    list.push_back(pkt);
    wait_delivered(list, 200, "packet on the last credit");
  endtask

  // Finding 5: adaptive output VCs that are free but hold no credit are never offered, so every waiting
  // head leaves on the escape VC once its wait passes T_OUT.
  task automatic free_vcs_without_credit();
    rtr_packet fillers [$];
    rtr_packet heads [$];
    int sources [2] = '{PORT_S, PORT_L};
    for (int v = 0; v < ADAPTIVE_VCS; v++) env.rx_stall[PORT_E][v] = 1'b1;
    for (int v = 0; v < ADAPTIVE_VCS; v++) begin
      fillers.push_back(env.make_packet(sources[v % 2], v / 2, NODE_X + 1, NODE_Y, 1'b0, DEPTH));
    end
    wait_delivered(fillers, 300, "adaptive VCs of E filled");
    for (int v = 0; v < ADAPTIVE_VCS; v++) heads.push_back(env.make_packet(PORT_N, v, NODE_X + 1, NODE_Y, 1'b0, 1));
    wait_delivered(heads, env.cfg_t_out + 200, "heads behind free VCs with no credit");
    foreach (heads[i]) begin
      longint wait_time = heads[i].head_out_edge - heads[i].head_in_edge;
      if (heads[i].delivered && (heads[i].out_vc != ESCAPE_VC || wait_time <= env.cfg_t_out)) begin
        env.fail($sformatf("%s left on vc %0d after %0d cycles, expected the escape vc after T_OUT (%0d)",
                           env.packet_name(heads[i]), heads[i].out_vc, wait_time, env.cfg_t_out));
      end
    end
    for (int v = 0; v < ADAPTIVE_VCS; v++) env.rx_stall[PORT_E][v] = 1'b0;
    drain(1000);
  endtask

  task automatic run_corner_cases();
    int vcs [$];
    int targets [$];
    int pair [$];
    int four [$];
    env.all_adaptive(vcs);
    for (int p = 0; p < 5; p++) if (p != PORT_E) env.table_defaults(p, NODE_Y);
    env.table_defaults(PORT_W, NODE_Y + 1);
    configure(4'hF, DEPTH / 2, 24, 128);

    // credits returned at random so that returns and spends meet on one VC
    targets.push_back(env.target(NODE_X + 1, NODE_Y));
    env.rx_mode[PORT_E] = RX_RANDOM;
    env.rx_drain_pct[PORT_E] = 45;
    env.start_generator(PORT_W, targets, vcs, 4, 4, 1'b0, 100);
    env.start_generator(PORT_N, targets, vcs, 1, 6, 1'b0, 100);
    wait_cycles(1500);
    env.stop_generators();
    drain(3000);
    env.rx_mode[PORT_E] = RX_DRAIN;
    wait_receivers_settled();
    check_output_capacity(PORT_E, PORT_W, NODE_X + 1, NODE_Y);

    // a credit above DEPTH is ignored and counted
    wait_receivers_settled();
    env.rx_extra_credit[PORT_E] = 0;
    env.rx_extra_credit[PORT_L] = ESCAPE_VC;
    env.expected_count[PORT_E][COUNTER_CREDIT_ERRORS]++;
    env.expected_count[PORT_L][COUNTER_CREDIT_ERRORS]++;
    wait_cycles(10);
    check_output_capacity(PORT_E, PORT_W, NODE_X + 1, NODE_Y);

    // a flit at a full VC, and a flit on a VC the router does not have
    overflow_case(PORT_W);
    overflow_case(PORT_L);
    env.force_queue[PORT_N].push(env.raw_flit(PORT_N, 1'b1, 1'b1, 7, 7, 0, 1'b0));
    env.expected_count[PORT_N][COUNTER_OVERFLOW]++;

    // a body flit with no open packet on its VC is dropped and counted, and its credit comes back
    env.force_queue[PORT_N].push(env.raw_flit(PORT_N, 1'b0, 1'b0, 1, 7, 1, 1'b1));
    env.expected_count[PORT_N][COUNTER_OVERFLOW]++;
    wait_cycles(20);

    // two inputs ask for one output VC in the same cycle
    pair.push_back(PORT_N);
    pair.push_back(PORT_S);
    for (int trial = 0; trial < 4; trial++) simultaneous(pair, ESCAPE_VC, 2 + trial);
    four.push_back(PORT_N);
    four.push_back(PORT_S);
    four.push_back(PORT_W);
    four.push_back(PORT_L);
    for (int trial = 0; trial < 3; trial++) simultaneous(four, trial % ADAPTIVE_VCS, 3);

    // counterexamples of the Murphi models
    open_packet_across_down_period();
    grant_as_link_returns();
    close_against_first_free_entry();
    last_credit();
    free_vcs_without_credit();

    // a write clears a counter
    reg_expect(counter_address(PORT_W, COUNTER_OVERFLOW), env.expected_count[PORT_W][COUNTER_OVERFLOW], 32'hFFFF,
               "overflow counter of W");
    reg_write(counter_address(PORT_W, COUNTER_OVERFLOW), 32'h0);
    env.expected_count[PORT_W][COUNTER_OVERFLOW] = 0;
    reg_expect(counter_address(PORT_W, COUNTER_OVERFLOW), 0, 32'hFFFF, "overflow counter of W after a write");

    // table index read back
    reg_write(ADDR_TABLE_INDEX, {21'd0, 3'd2, 8'h5A});
    reg_expect(ADDR_TABLE_INDEX, {21'd0, 3'd2, 8'h5A}, 32'h7FF, "TABLE_INDEX");
    drain(1000);
    check_counters(5'h1F);
  endtask

  // TEST 13: ESCAPE PERMITS
  // Firmware follows the tree of row 0 and every column with root (0, 0). At (5, 10) a packet for (8, 20)
  // may go E, but not N, because (5, 11) would send it back S on its escape route.
  task automatic run_escape_permits();
    rtr_packet fillers [$];
    rtr_packet across [$];
    rtr_packet onward [$];
    rtr_packet list [$];
    rtr_packet both;
    int far [$];
    int far_x = 8;
    int far_y = 20;
    far.push_back(env.target(far_x, far_y));
    far.push_back(env.target(NODE_X + 1, NODE_Y));
    far.push_back(env.target(far_x, 5));
    env.tree_tables(NODE_X, NODE_Y, far);
    if (tree_entry(NODE_X, NODE_Y, far_x, far_y) != table_entry(PORT_S, 1'b1, HOP_NONE, 1'b0)) begin
      env.fail("bench: the tree entry of (5, 10) for (8, 20) should permit x only");
    end
    configure(4'hF, DEPTH, 500, 1000, tree_down_links(NODE_X, NODE_Y));

    // E's adaptive VCs are held by packets that cannot finish, so N is the only free productive output
    env.capture_on = 1'b1;
    for (int v = 0; v < ADAPTIVE_VCS; v++) env.rx_stall[PORT_E][v] = 1'b1;
    for (int v = 0; v < ADAPTIVE_VCS; v++) fillers.push_back(env.make_packet(PORT_N, v, NODE_X + 1, NODE_Y, 1'b0,
                                                                           DEPTH + 4));
    wait_cycles(80);
    foreach (fillers[i]) begin
      if (fillers[i].out_port != PORT_E) env.fail($sformatf("filler %s did not reach E", env.packet_name(fillers[i])));
    end
    for (int i = 0; i < 6; i++) begin
      across.push_back(env.make_packet((i % 2 == 0) ? PORT_W : PORT_L, i % ADAPTIVE_VCS, far_x, far_y, 1'b0, 3));
    end
    both = env.make_packet(PORT_W, 1, far_x, 5, 1'b0, 3);
    list.push_back(both);
    wait_delivered(list, 150, "packet whose entry permits x and y while E is held");
    if (both.delivered && both.out_port != PORT_S) begin
      env.fail($sformatf("%s left on %s, expected S while E is held", env.packet_name(both),
                         env.port_name(both.out_port)));
    end
    foreach (across[i]) begin
      if (across[i].out_port != -1) env.fail($sformatf("%s left on %s vc %0d while E was held, y is not permitted",
                                                       env.packet_name(across[i]), env.port_name(across[i].out_port),
                                                       across[i].out_vc));
    end
    for (int v = 0; v < ADAPTIVE_VCS; v++) env.rx_stall[PORT_E][v] = 1'b0;
    wait_delivered(fillers, 400, "fillers");
    wait_delivered(across, 400, "packets for (8, 20)");
    foreach (across[i]) begin
      if (across[i].delivered && (across[i].out_port != PORT_E || across[i].out_vc == ESCAPE_VC)) begin
        env.fail($sformatf("%s left on %s vc %0d, expected an adaptive vc of E", env.packet_name(across[i]),
                           env.port_name(across[i].out_port), across[i].out_vc));
      end
    end
    env.capture_on = 1'b0;
    drain(1000);
    check_counters(5'h1F);

    // with no permit the head asks for the escape VC at once, long before T_OUT
    env.table_set(PORT_W, far_x + 1, far_y + 1, table_entry(PORT_S, 1'b0, HOP_NONE, 1'b0));
    env.table_set(PORT_L, far_x + 1, far_y + 1, table_entry(PORT_S, 1'b0, HOP_NONE, 1'b0));
    table_flush();
    for (int i = 0; i < 4; i++) begin
      rtr_packet pkt = env.make_packet((i % 2 == 0) ? PORT_W : PORT_L, i % ADAPTIVE_VCS, far_x + 1, far_y + 1, 1'b0,
                                       1 + i);
      longint wait_time;
      list.delete();
      list.push_back(pkt);
      wait_delivered(list, 200, "packet with no permitted output");
      wait_time = pkt.head_out_edge - pkt.head_in_edge;
      $display("no permit: %s left on %s vc %0d after %0d cycles", env.packet_name(pkt), env.port_name(pkt.out_port),
               pkt.out_vc, wait_time);
      if (pkt.delivered && (pkt.out_port != PORT_S || pkt.out_vc != ESCAPE_VC || wait_time > 10)) begin
        env.fail($sformatf("%s left on %s vc %0d after %0d cycles, expected the escape vc of S within 10 (T_OUT %0d)",
                           env.packet_name(pkt), env.port_name(pkt.out_port), pkt.out_vc, wait_time, env.cfg_t_out));
      end
    end
    drain(1000);
    check_counters(5'h1F);

    // (6, 10) takes on its W input what left E here, and (5, 11) on its S input what left N
    reg_write(ADDR_NODE_COORD, {19'd0, 5'(NODE_Y), 3'd0, 5'(NODE_X + 1)});
    env.tree_tables(NODE_X + 1, NODE_Y, far);
    table_flush();
    foreach (across[i]) begin
      if (across[i].delivered && across[i].out_port == PORT_E) onward.push_back(env.forward(across[i], PORT_W));
    end
    wait_delivered(onward, 400, "second hop at (6, 10)");
    reg_write(ADDR_NODE_COORD, {19'd0, 5'(NODE_Y + 1), 3'd0, 5'(NODE_X)});
    env.tree_tables(NODE_X, NODE_Y + 1, far);
    table_flush();
    foreach (across[i]) begin
      if (across[i].delivered && across[i].out_port == PORT_N) onward.push_back(env.forward(across[i], PORT_S));
    end
    for (int v = 0; v < ADAPTIVE_VCS; v++) onward.push_back(env.make_packet(PORT_W, v, far_x, far_y, 1'b0, 2));
    wait_delivered(onward, 400, "second hop at (5, 11)");
    foreach (onward[i]) begin
      if (onward[i].fault != FAULT_NONE) begin
        env.fail($sformatf("%s arrived on an adaptive vc and was dropped for fault %0d", env.packet_name(onward[i]),
                           onward[i].fault));
      end
    end
    reg_write(ADDR_NODE_COORD, {19'd0, 5'(NODE_Y), 3'd0, 5'(NODE_X)});
    drain(1000);
    check_counters(5'h1F);
  endtask

  // Single-flit packets with every output held queue many heads in one input VC, and more packets than the
  // buffer holds wrap its head queue. Releasing the outputs then allocates the heads back to back.
  task automatic head_stream(int source, int vc, int targets[$], int count, int load, string what);
    rtr_packet list [$];
    for (int o = 0; o < 5; o++) env.hold_output(o, 1'b1);
    env.tx_load[source] = load;
    for (int i = 0; i < count; i++) begin
      int packed_target = targets[i % targets.size()];
      list.push_back(env.make_packet(source, vc, packed_target & 31, (packed_target >> 5) & 31, 1'b0, 1));
    end
    wait_cycles(200);
    for (int o = 0; o < 5; o++) env.hold_output(o, 1'b0);
    wait_delivered(list, 300 + 4 * count, what);
    env.tx_load[source] = 100;
  endtask

  // A from the source is stuck towards out_a, either with its tail at the front and no credit or, with single
  // credits, with its tail further back. B behind it in the same VC wants the escape VC of out_b, which it must not
  // take while A waits, so C from another input gets it first.
  task automatic escape_behind(int source, int vc, int out_a, int out_b, int other, bit trickle);
    rtr_packet list [$];
    rtr_packet ahead;
    rtr_packet behind;
    rtr_packet other_packet;
    string held_by = "its tail at the front";
    string what;
    if (trickle) held_by = "single credits";
    what = $sformatf("input %s vc %0d, A to %s with %s, B to %s", env.port_name(source), vc, env.port_name(out_a),
                     held_by, env.port_name(out_b));
    if (vc != ESCAPE_VC) begin
      env.table_set(source, env.neighbour_x(out_b), env.neighbour_y(out_b), table_entry(out_b, 1'b0, out_b, 1'b0));
      table_flush();
    end
    env.hold_output(out_a, 1'b1);
    ahead = env.make_packet(source, vc, env.neighbour_x(out_a), env.neighbour_y(out_a), 1'b0,
                            trickle ? DEPTH + 6 : DEPTH + 1);
    behind = env.make_packet(source, vc, env.neighbour_x(out_b), env.neighbour_y(out_b), 1'b0, 2);
    wait_received(ahead, DEPTH, 200);
    if (trickle) begin
      for (int i = 0; i < 3; i++) begin
        env.free_one_entry(out_a);
        wait_cycles(12);
      end
    end
    wait_cycles(30);
    other_packet = env.make_packet(other, ESCAPE_VC, env.neighbour_x(out_b), env.neighbour_y(out_b), 1'b0, 2);
    list.push_back(other_packet);
    wait_delivered(list, 60, {"escape packet past a queued head, ", what});
    if (ahead.delivered || behind.received != 0) env.fail({"A or B moved while A had no credit, ", what});
    env.hold_output(out_a, 1'b0);
    list.delete();
    list.push_back(ahead);
    list.push_back(behind);
    wait_delivered(list, 300, {"A and B after the credit returns, ", what});
    if (vc != ESCAPE_VC) begin
      env.table_set(source, env.neighbour_x(out_b), env.neighbour_y(out_b),
                    env.default_entry(source, env.neighbour_x(out_b), env.neighbour_y(out_b)));
      table_flush();
    end
  endtask

  // TEST 14: QUEUED-HEAD ALLOCATION
  // A on W's escape VC is stuck without credit towards E, and B behind it is for N. C from S wants N's
  // escape VC, which B must not hold while A waits.
  task automatic run_queued_alloc();
    int targets [$];
    int vcs [$];
    string front_names [3] = '{"body", "tail", "body with credits"};
    for (int p = 0; p < 5; p++) begin
      for (int row = NODE_Y - 1; row <= NODE_Y + 1; row++) env.table_defaults(p, row);
    end
    configure(4'hF, DEPTH, 500, 1000);
`ifdef CARNAC_PROBES
    start_queue_check();
`endif
    for (int round = 0; round < 3; round++) begin
      rtr_packet list [$];
      rtr_packet ahead;
      rtr_packet behind;
      rtr_packet other;
      int ahead_length = (round == 0) ? DEPTH + 3 : (round == 1) ? DEPTH + 1 : DEPTH + 6;
      env.rx_stall[PORT_E][ESCAPE_VC] = 1'b1;
      ahead = env.make_packet(PORT_W, ESCAPE_VC, NODE_X + 1, NODE_Y, 1'b0, ahead_length);
      behind = env.make_packet(PORT_W, ESCAPE_VC, NODE_X, NODE_Y + 1, 1'b0, 2);
      wait_received(ahead, DEPTH, 200);

      // single credits move A on a flit at a time, with its tail still behind the front
      if (round == 2) begin
        for (int i = 0; i < 3; i++) begin
          env.free_one_entry(PORT_E);
          wait_cycles(12);
        end
        if (ahead.received != DEPTH + 3) env.fail($sformatf("A took %0d flits for %0d credits", ahead.received,
                                                             DEPTH + 3));
      end
      wait_cycles(30);
      other = env.make_packet(PORT_S, ESCAPE_VC, NODE_X, NODE_Y + 1, 1'b0, 2);
      list.push_back(other);
      wait_delivered(list, 60, $sformatf("escape packet past a queued head (%s at the front of A)",
                                         front_names[round]));
      if (ahead.delivered || behind.received != 0) env.fail("A or B moved while E's escape vc had no credit");
      env.rx_stall[PORT_E][ESCAPE_VC] = 1'b0;
      list.delete();
      list.push_back(ahead);
      list.push_back(behind);
      wait_delivered(list, 300, "A and B after the credit returns");
    end

    // The same on an adaptive input VC: A from E is stuck towards W with its tail at the front, and B behind it
    // may only take the escape VC to N, because its entry permits no adaptive hop.
    begin
      rtr_packet list [$];
      rtr_packet ahead;
      rtr_packet behind;
      rtr_packet other;
      env.table_set(PORT_E, NODE_X, NODE_Y + 1, table_entry(PORT_N, 1'b0, PORT_N, 1'b0));
      table_flush();
      env.hold_output(PORT_W, 1'b1);
      ahead = env.make_packet(PORT_E, 0, NODE_X - 1, NODE_Y, 1'b0, DEPTH + 1);
      behind = env.make_packet(PORT_E, 0, NODE_X, NODE_Y + 1, 1'b0, 2);
      wait_received(ahead, DEPTH, 200);
      wait_cycles(30);
      other = env.make_packet(PORT_S, ESCAPE_VC, NODE_X, NODE_Y + 1, 1'b0, 2);
      list.push_back(other);
      wait_delivered(list, 60, "escape packet past a queued head of an adaptive vc");
      if (ahead.delivered || behind.received != 0) env.fail("A or B moved while W had no credit");
      env.hold_output(PORT_W, 1'b0);
      list.delete();
      list.push_back(ahead);
      list.push_back(behind);
      wait_delivered(list, 300, "A and B after W drains");
      env.table_set(PORT_E, NODE_X, NODE_Y + 1, env.default_entry(PORT_E, NODE_X, NODE_Y + 1));
      table_flush();
    end

    // every input VC, with A held at either end of the rule
    for (int source = 0; source < 5; source++) begin
      for (int vc = 0; vc < VC_COUNT; vc++) begin
        int out_a = (source + 1 + vc) % 4;
        int out_b;
        int other;
        if (out_a == source) out_a = (out_a + 1) % 4;
        out_b = (out_a + 1) % 4;
        if (out_b == source) out_b = (out_b + 1) % 4;
        other = (out_b + 1) % 5;
        if (other == source) other = (other + 1) % 5;
        if (other == out_b) other = (other + 1) % 5;
        escape_behind(source, vc, out_a, out_b, other, 1'b0);
        escape_behind(source, vc, out_a, out_b, other, 1'b1);
      end
    end

    // queued heads of the local input, of an adaptive VC that falls to escape, and of an escape VC
    begin
      int neighbours [$];
      int from_north [$];
      for (int o = 0; o < 4; o++) neighbours.push_back(env.target(env.neighbour_x(o), env.neighbour_y(o)));
      for (int o = 1; o < 5; o++) from_north.push_back(env.target(env.neighbour_x(o), env.neighbour_y(o)));
      head_stream(PORT_L, 0, neighbours, 250, 100, "head stream of local vc 0");
      head_stream(PORT_N, ESCAPE_VC, from_north, 150, 100, "head stream of north escape vc");
      head_stream(PORT_N, ESCAPE_VC, from_north, 100, 40, "sparse head stream of north escape vc");
      for (int o = 1; o < 4; o++) begin
        env.table_set(PORT_N, env.neighbour_x(o), env.neighbour_y(o), table_entry(o, 1'b0, o, 1'b0));
      end
      table_flush();
      head_stream(PORT_N, 0, from_north, 150, 100, "head stream of north vc 0 without permits");
      for (int o = 1; o < 4; o++) begin
        env.table_set(PORT_N, env.neighbour_x(o), env.neighbour_y(o),
                      env.default_entry(PORT_N, env.neighbour_x(o), env.neighbour_y(o)));
      end
      table_flush();
    end

    // the same from S, and from L with the two diagonal targets permitted in one dimension each
    begin
      int from_south [$];
      int diagonals [$];
      for (int o = 0; o < 5; o++) begin
        if (o != PORT_S) from_south.push_back(env.target(env.neighbour_x(o), env.neighbour_y(o)));
      end
      head_stream(PORT_S, ESCAPE_VC, from_south, 150, 100, "head stream of south escape vc");
      for (int o = 0; o < 4; o++) begin
        if (o != PORT_S) begin
          env.table_set(PORT_S, env.neighbour_x(o), env.neighbour_y(o), table_entry(o, 1'b0, o, 1'b0));
        end
      end
      table_flush();
      head_stream(PORT_S, 1, from_south, 150, 100, "head stream of south vc 1 without permits");
      for (int o = 0; o < 4; o++) begin
        if (o != PORT_S) begin
          env.table_set(PORT_S, env.neighbour_x(o), env.neighbour_y(o),
                        env.default_entry(PORT_S, env.neighbour_x(o), env.neighbour_y(o)));
        end
      end
      env.table_set(PORT_L, NODE_X + 1, NODE_Y + 1, table_entry(PORT_E, 1'b1, PORT_E, 1'b0));
      env.table_set(PORT_L, NODE_X - 1, NODE_Y + 1, table_entry(PORT_W, 1'b0, PORT_W, 1'b1));
      env.table_set(PORT_L, NODE_X + 1, NODE_Y - 1, table_entry(PORT_S, 1'b0, PORT_S, 1'b1));
      env.table_set(PORT_L, NODE_X - 1, NODE_Y - 1, table_entry(PORT_W, 1'b1, PORT_W, 1'b0));
      table_flush();
      diagonals.push_back(env.target(NODE_X + 1, NODE_Y + 1));
      diagonals.push_back(env.target(NODE_X - 1, NODE_Y + 1));
      diagonals.push_back(env.target(NODE_X + 1, NODE_Y - 1));
      diagonals.push_back(env.target(NODE_X - 1, NODE_Y - 1));
      head_stream(PORT_L, 0, diagonals, 250, 100, "head stream of local vc 0 to diagonal targets");
      env.table_set(PORT_L, NODE_X + 1, NODE_Y + 1, env.default_entry(PORT_L, NODE_X + 1, NODE_Y + 1));
      env.table_set(PORT_L, NODE_X - 1, NODE_Y + 1, env.default_entry(PORT_L, NODE_X - 1, NODE_Y + 1));
      env.table_set(PORT_L, NODE_X + 1, NODE_Y - 1, env.default_entry(PORT_L, NODE_X + 1, NODE_Y - 1));
      env.table_set(PORT_L, NODE_X - 1, NODE_Y - 1, env.default_entry(PORT_L, NODE_X - 1, NODE_Y - 1));
      table_flush();
    end

    // many queued heads under random credit returns, judged by the rule itself
    targets.push_back(env.target(NODE_X + 1, NODE_Y));
    targets.push_back(env.target(NODE_X, NODE_Y + 1));
    for (int v = 0; v < VC_COUNT; v++) vcs.push_back(v);
    env.rx_mode[PORT_E] = RX_RANDOM;
    env.rx_mode[PORT_N] = RX_RANDOM;
    env.rx_drain_pct[PORT_E] = 60;
    env.rx_drain_pct[PORT_N] = 60;
    env.start_generator(PORT_W, targets, vcs, 1, 3, 1'b1, 100);
    env.start_generator(PORT_S, targets, vcs, 1, 3, 1'b1, 100);
    wait_cycles(3000);
    env.stop_generators();
    drain(3000);
    env.rx_mode[PORT_E] = RX_DRAIN;
    env.rx_mode[PORT_N] = RX_DRAIN;
`ifdef CARNAC_PROBES
    finish_queue_check(100);
`endif
    check_counters(5'h1F);
  endtask

  // TEST 15: LOCAL PORT ACROSS A CORE RESET
  task automatic run_local_reset();
    for (int p = 0; p < 5; p++) env.table_defaults(p, env.neighbour_y(env.permutation(p)));
    configure(4'hF, DEPTH / 2, 24, 128);
    start_permutation(90);
    wait_cycles(400);

    // the core alone is reset, and the network interface sees only local_out_alive fall
    @(negedge clk);
    #0.31;
    rst_n = 1'b0;
    wait_cycles(8);
    if (out_alive[PORT_L]) env.fail("local_out_alive high during core reset");
    wait_cycles(30);
    @(negedge clk);
    #0.17;
    rst_n = 1'b1;
    wait_cycles(20);
    if (out_alive[PORT_L]) env.fail("local_out_alive high before PORT_ENABLE");
    if (!in_alive[PORT_L]) env.fail("bench: the network interface went down with the core");
    configure(4'hF, DEPTH / 2, 24, 128);
    if (!out_alive[PORT_L]) env.fail("local_out_alive low after PORT_ENABLE");
    wait_cycles(600);
    env.stop_generators();
    drain(3000);
    check_output_capacity(PORT_L, PORT_W, NODE_X, NODE_Y);
    check_counters(5'h1F);

    // the network interface goes down alone in mid-packet and sends for two cycles after
    start_permutation(100);
    wait_cycles(300);
    drop_alive_mid_packet(PORT_L, 200);
    wait_cycles(100);
    if (!out_alive[PORT_L]) env.fail("local_out_alive fell when only the network interface went down");
    env.alive_next[PORT_L] = 1'b1;
    wait_cycles(400);
    env.stop_generators();
    drain(3000);
    check_output_capacity(PORT_L, PORT_W, NODE_X, NODE_Y);
    check_counters(5'h1F);
  endtask

  // TEST 16: LINK_LIVE TOGGLED
  task automatic toggle_link_live(int port, string what);
    logic [3:0] live = 4'hF & ~(4'b0001 << port);
    reg_write(ADDR_LINK_LIVE, {28'd0, live});
    wait_cycles(4);
    if (out_alive[port]) env.fail($sformatf("%s: alive of %s high after LINK_LIVE cleared", what, env.port_name(port)));
    reg_expect(ADDR_LINK_STATUS, {24'd0, 4'hF, live}, 32'hFF, $sformatf("%s: LINK_STATUS", what));
    reg_write(ADDR_LINK_LIVE, 32'hF);
    wait_cycles(4);
    if (!out_alive[port]) env.fail($sformatf("%s: alive of %s low after LINK_LIVE set", what, env.port_name(port)));
    wait_links_up(4'hF, 100);
  endtask

  task automatic run_link_live_toggle();
    int vcs [$];
    int to_east [$];
    int to_west [$];
    int to_south [$];
    env.all_adaptive(vcs);
    env.table_defaults(PORT_W, NODE_Y);
    env.table_defaults(PORT_E, NODE_Y);
    env.table_defaults(PORT_S, NODE_Y + 1);
    env.table_defaults(PORT_N, NODE_Y - 1);
    configure(4'hF, DEPTH / 2, 24, 128);

    // idle links: the neighbour gets exactly DEPTH credits per VC again, and so does the router
    toggle_link_live(PORT_E, "idle E");
    wait_credits_full(200);
    check_output_capacity(PORT_E, PORT_W, NODE_X + 1, NODE_Y);
    drain(1000);
    toggle_link_live(PORT_N, "idle N");
    wait_credits_full(200);
    check_output_capacity(PORT_N, PORT_S, NODE_X, NODE_Y + 1);
    drain(1000);
    check_counters(5'h1F);

    // with traffic both ways through E and across the router
    to_east.push_back(env.target(NODE_X + 1, NODE_Y));
    to_west.push_back(env.target(NODE_X - 1, NODE_Y));
    to_south.push_back(env.target(NODE_X, NODE_Y - 1));
    env.start_generator(PORT_W, to_east, vcs, 8, 8, 1'b0, 100);
    env.start_generator(PORT_E, to_west, vcs, 8, 8, 1'b0, 100);
    env.start_generator(PORT_N, to_south, vcs, 3, 5, 1'b0, 90);
    for (int round = 0; round < 3; round++) begin
      wait_cycles(150 + 37 * round);
      toggle_link_live(PORT_E, $sformatf("E under traffic, round %0d", round));
    end
    wait_cycles(200);
    env.stop_generators();
    drain(3000);
    check_output_capacity(PORT_E, PORT_W, NODE_X + 1, NODE_Y);
    check_counters(5'h1F);
  endtask

  // TEST 17: BACK-TO-BACK ESCAPE PACKETS
  task automatic measure_escape(int sources[$], int window, output real rate);
    int targets [$];
    int vcs [$];
    longint start;
    longint start_by_source [5];
    targets.push_back(env.target(NODE_X + 1, NODE_Y));
    vcs.push_back(ESCAPE_VC);
    foreach (sources[i]) env.start_generator(sources[i], targets, vcs, 1, 1, 1'b0, 100);
    wait_cycles(300);
    start = env.delivered_flits[PORT_E];
    foreach (sources[i]) start_by_source[sources[i]] = env.accepted_flits[sources[i]];
    wait_cycles(window);
    rate = real'(env.delivered_flits[PORT_E] - start) / window;
    foreach (sources[i]) begin
      real share = real'(env.accepted_flits[sources[i]] - start_by_source[sources[i]]) / window;
      $display("escape stream: input %s took %0.4f flits per cycle", env.port_name(sources[i]), share);
      if (sources.size() > 1 && share < 0.25) env.fail($sformatf("input %s got only %0.4f of a shared escape vc",
                                                                env.port_name(sources[i]), share));
    end
    $display("escape stream from %0d inputs: %0.4f flits per cycle out of E", sources.size(), rate);
    env.stop_generators();
    drain(1000);
  endtask

  task automatic run_escape_stream();
    int one [$];
    int two [$];
    real single_rate;
    real shared_rate;
    real lowest;
    env.table_defaults(PORT_W, NODE_Y);
    env.table_defaults(PORT_N, NODE_Y);
    configure(4'hF, DEPTH / 2, 24, 128);
`ifdef CARNAC_PROBES
    start_queue_check();
`endif
    one.push_back(PORT_W);
    measure_escape(one, 2000, single_rate);
    two.push_back(PORT_W);
    two.push_back(PORT_N);
    measure_escape(two, 2000, shared_rate);
`ifdef CARNAC_PROBES
    finish_queue_check(100);
`endif
    lowest = (single_rate < shared_rate) ? single_rate : shared_rate;
    if (lowest < 0.99) env.fail($sformatf("back-to-back escape packets move %0.4f flits per cycle", lowest));
    check_counters(5'h1F);
    figure("escape_stream_throughput", lowest);
  endtask

  // TEST 18: RESET ASSERTED OFF THE CLOCK EDGE
  // Offsets are from a rising clk edge, negative ones before it.
  task automatic set_rst_n_at(real offset, bit level);
    @(posedge clk);
    if (offset < 0.0) #(period_ns + offset);
    else #(offset);
    rst_n = level;
  endtask

  task automatic run_reset_edge();
    real offsets [8] = '{-0.005, -0.002, -0.001, 0.001, 0.002, 0.005, 0.325, 0.650};
    for (int p = 0; p < 5; p++) env.table_defaults(p, env.neighbour_y(env.permutation(p)));
    configure(4'hF, DEPTH / 2, 24, 128);
    for (int i = 0; i < 8; i++) begin
`ifdef CARNAC_PROBES
      int changes = reset_pin_changes;
`endif
      start_permutation(90);
      wait_cycles(150 + 13 * i);
      set_rst_n_at(offsets[i], 1'b0);
      wait_cycles(12 + i);
      set_rst_n_at(offsets[7 - i], 1'b1);
      wait_cycles(10);
`ifdef CARNAC_PROBES
      if (reset_pin_changes - changes != 8) begin
        env.fail($sformatf("core reset pins moved %0d times for one reset, expected 8", reset_pin_changes - changes));
      end
`endif
      configure(4'hF, DEPTH / 2, 24, 128);
      wait_cycles(100);
    end
    env.stop_generators();
    drain(3000);
    check_counters(5'h1F);
  endtask

  // TEST 19: COUNTER RANGE
  // Each output takes one credit above DEPTH a cycle and each input one flit on a VC it does not have, so the
  // credit-error and overflow counters of every port run through all 16 bits and then saturate.
  function automatic bit flood_done();
    for (int p = 0; p < 5; p++) if (env.rx_surplus_credits[p] != 0 || env.force_queue[p].size() != 0) return 1'b0;
    return 1'b1;
  endfunction

  task automatic flood_counters(int events);
    int waited = 0;
    for (int p = 0; p < 5; p++) begin
      raw_flit_t flit = env.raw_flit(p, 1'b1, 1'b1, VC_COUNT + p % (8 - VC_COUNT), 0, 0, 1'b0);
      env.rx_surplus_credits[p] = events;
      for (int i = 0; i < events; i++) env.force_queue[p].push(flit);
      env.expected_count[p][COUNTER_OVERFLOW] += events;
    end
    while (!flood_done()) begin
      wait_cycles(64);
      waited += 64;
      if (waited > 2 * events) begin
        env.fail("counter flood did not finish");
        break;
      end
    end
    wait_cycles(8);
  endtask

  task automatic expect_counters(int counters[$], string what);
    for (int p = 0; p < 5; p++) begin
      foreach (counters[i]) begin
        reg_expect(counter_address(p, counters[i]), env.saturated(env.expected_count[p][counters[i]]), 32'hFFFF_FFFF,
                   $sformatf("counter %0d of %s %s", counters[i], env.port_name(p), what));
      end
    end
  endtask

  task automatic run_counters();
    int flooded [$] = '{COUNTER_OVERFLOW, COUNTER_CREDIT_ERRORS};
    configure(4'hF, DEPTH / 2, 24, 128);

    // Two floods of 2^15 + 3 events: the first ends just above 2^15, the second above 0xFFFF.
    flood_counters(32'h8000 + 3);
    expect_counters(flooded, "above 2^15");
    flood_counters(32'h8000 + 3);
    expect_counters(flooded, "above 0xFFFF");
    check_counters(5'h1F);
    check_counters(5'h1F);
  endtask

  // TEST 20: THRESHOLDS AT THE TOP OF THEIR RANGE
  // A single flit from W waits for E and a two-flit packet from N waits for S, each output's adaptive VCs free but
  // without credit. QL_TH is 1, so the single flit falls to the escape VC only by T_OUT and the pair by WT_TH as
  // well. With nothing else moving, each head reaches the output port register at edge threshold + 8.
  task automatic threshold_case(int wt_th, int t_out);
    rtr_packet fillers [$];
    rtr_packet heads [$];
    rtr_packet single;
    rtr_packet pair;
    int outputs [2] = '{PORT_E, PORT_S};
    int feeds [2][2] = '{'{PORT_S, PORT_L}, '{PORT_E, PORT_L}};
    int single_edge = t_out + 8;
    int pair_edge = ((wt_th < t_out) ? wt_th : t_out) + 8;
    string what = $sformatf("WT_TH 0x%0h, T_OUT 0x%0h", wt_th, t_out);
    reg_write(ADDR_WT_TH, wt_th);
    reg_write(ADDR_T_OUT, t_out);

    // adaptive VCs of E and S used up
    foreach (outputs[k]) begin
      int o = outputs[k];
      for (int v = 0; v < ADAPTIVE_VCS; v++) env.rx_stall[o][v] = 1'b1;
      for (int v = 0; v < ADAPTIVE_VCS; v++) begin
        fillers.push_back(env.make_packet(feeds[k][v % 2], v / 2, env.neighbour_x(o), env.neighbour_y(o), 1'b0,
                                          DEPTH));
      end
    end
    wait_delivered(fillers, 300, $sformatf("adaptive VCs filled, %s", what));
    foreach (fillers[i]) begin
      if (fillers[i].out_vc == ESCAPE_VC) begin
        env.fail($sformatf("filler %s took the escape vc", env.packet_name(fillers[i])));
      end
    end

    // the two waiting heads
    single = env.make_packet(PORT_W, 0, NODE_X + 1, NODE_Y, 1'b0, 1);
    pair = env.make_packet(PORT_N, 0, NODE_X, NODE_Y - 1, 1'b0, 2);
    heads.push_back(single);
    heads.push_back(pair);
    wait_delivered(heads, single_edge + 100, $sformatf("heads waiting for the escape vc, %s", what));
    foreach (heads[i]) begin
      int expected = (heads[i] == single) ? single_edge : pair_edge;
      int output_port = outputs[i];
      longint edge_out = heads[i].head_out_edge - heads[i].head_in_edge;
      if (!heads[i].delivered) continue;
      $display("%s: %s left on %s vc %0d at edge %0d", what, env.packet_name(heads[i]),
               env.port_name(heads[i].out_port), heads[i].out_vc, edge_out);
      if (heads[i].out_port != output_port || heads[i].out_vc != ESCAPE_VC || edge_out != expected) begin
        env.fail($sformatf("%s, %s: head in the output port register of %s vc %0d at edge %0d, %s %s vc %0d at %0d",
                           what, env.packet_name(heads[i]), env.port_name(heads[i].out_port), heads[i].out_vc,
                           edge_out, "expected", env.port_name(output_port), ESCAPE_VC, expected));
      end
    end
    foreach (outputs[k]) env.hold_output(outputs[k], 1'b0);
    drain(1000);
  endtask

  task automatic run_timeout_max();
    for (int p = 0; p < 5; p++) begin
      env.table_defaults(p, NODE_Y);
      env.table_defaults(p, NODE_Y - 1);
    end
    configure(4'hF, 1, 24, 128);
    threshold_case(16'hFFFF, 16'hFFFF);
    threshold_case(16'hFFFF, 16'hFFFE);
    threshold_case(16'h7FFF, 16'h8000);
    threshold_case(16'h8001, 16'h8001);
    check_counters(5'h1F);
  endtask

  // TEST 21: ESCAPE HOP LOST BEFORE ALLOCATION
  // P1 from A holds the escape VC of X without credit, and the head H from B waits for that VC with its route
  // computed while X was up. Behind H in the same input VC, single-flit heads whose entry permits no adaptive hop
  // wait for the same VC and fill the rest of the buffer. X's neighbour then goes down for good and firmware moves
  // B's entries for H, the queued heads and P3 to the live hop Y, before or after the link falls. No head may wait
  // for X: each leaves by Y, or is dropped and counted as a route fault while its entry still names X, and P3
  // behind them leaves. On an adaptive VC H is escape-eligible and its only productive output Z is down.
  task automatic escape_hop_case(int hop, int first, int second, int spare, int productive, bit adaptive, int vc,
                                 bit rewrite_first);
    rtr_packet list [$];
    rtr_packet heads [$];
    rtr_packet blocker;
    rtr_packet waiting;
    rtr_packet behind;
    int row = NODE_Y + 3 + hop;
    int waiting_x = adaptive ? env.neighbour_x(productive) : NODE_X - 3;
    int waiting_y = adaptive ? env.neighbour_y(productive) : row;
    int queued_x = NODE_X - 1;
    int behind_x = adaptive ? env.neighbour_x(spare) : NODE_X - 2;
    int behind_y = adaptive ? env.neighbour_y(spare) : row;
    logic [7:0] entry_hop = adaptive ? table_entry(hop, 1'b1, HOP_NONE, 1'b1) : table_entry(hop, 1'b0, HOP_NONE, 1'b0);
    logic [7:0] entry_spare = adaptive ? table_entry(spare, 1'b1, HOP_NONE, 1'b1) :
                                         table_entry(spare, 1'b0, HOP_NONE, 1'b0);
    logic [7:0] queued_hop = table_entry(hop, 1'b0, HOP_NONE, 1'b0);
    logic [7:0] queued_spare = table_entry(spare, 1'b0, HOP_NONE, 1'b0);
    int dropped = 0;
    longint drops_before;
    string fate = "dropped";
    string kind = "escape";
    string order = "after";
    string what;
    if (adaptive) kind = $sformatf("adaptive vc %0d", vc);
    if (rewrite_first) order = "before";
    what = $sformatf("%s head from %s, escape hop %s lost, table moved to %s %s the link fell", kind,
                     env.port_name(second), env.port_name(hop), env.port_name(spare), order);

    // tables: A and B send through X
    env.table_set(first, NODE_X - 4, row, table_entry(hop, 1'b0, HOP_NONE, 1'b0));
    env.table_set(second, waiting_x, waiting_y, entry_hop);
    env.table_set(second, queued_x, row, queued_hop);
    if (!adaptive) env.table_set(second, behind_x, behind_y, entry_hop);
    table_flush();

    // the permitted output of the adaptive head is down before it arrives
    if (adaptive) begin
      env.alive_next[productive] = 1'b0;
      wait_cycles(10);
    end

    // P1 takes the escape VC of X and stops after DEPTH flits
    env.hold_output(hop, 1'b1);
    blocker = env.make_packet(first, ESCAPE_VC, NODE_X - 4, row, 1'b0, 3 * DEPTH);
    wait_received(blocker, DEPTH, 200);

    // H waits for it, eligible on an adaptive VC, and the queued heads wait behind H
    waiting = env.make_packet(second, vc, waiting_x, waiting_y, 1'b0, 2);
    heads.push_back(waiting);
    for (int i = 0; i < DEPTH - 2; i++) heads.push_back(env.make_packet(second, vc, queued_x, row, 1'b0, 1));
    wait_cycles(adaptive ? env.cfg_t_out + 40 : 40);
    foreach (heads[i]) begin
      if (heads[i].received != 0) env.fail($sformatf("%s: %s left while the escape vc of X was held", what,
                                                     env.packet_name(heads[i])));
    end
    if (heads[DEPTH - 2].head_in_edge < 0) env.fail($sformatf("%s: the queued heads did not all arrive", what));

    // X goes down, and firmware moves the entries to Y
    if (rewrite_first) begin
      env.table_set(second, waiting_x, waiting_y, entry_spare);
      env.table_set(second, queued_x, row, queued_spare);
      if (!adaptive) env.table_set(second, behind_x, behind_y, entry_spare);
      table_flush();
      wait_cycles(20);
      if (waiting.received != 0) env.fail($sformatf("%s: H left before X went down", what));
    end
    drops_before = env.expected_count[second][COUNTER_ROUTE_DROPS];
    env.alive_next[hop] = 1'b0;
    if (!rewrite_first) begin
      env.table_set(second, waiting_x, waiting_y, entry_spare);
      env.table_set(second, queued_x, row, queued_spare);
      if (!adaptive) env.table_set(second, behind_x, behind_y, entry_spare);
      table_flush();
    end
    behind = env.make_packet(second, vc, behind_x, behind_y, 1'b0, 2);
    list.push_back(behind);
    wait_delivered(list, 500, $sformatf("%s: P3 behind H", what));

    // each head left by Y, or was dropped for its down hop
    foreach (heads[i]) begin
      rtr_packet pkt = heads[i];
      if (pkt.delivered) begin
        if (pkt == waiting) fate = "left by Y";
        if (pkt.out_port != spare || pkt.out_vc != ESCAPE_VC) begin
          env.fail($sformatf("%s: %s left on %s vc %0d, expected the escape vc of %s", what, env.packet_name(pkt),
                             env.port_name(pkt.out_port), pkt.out_vc, env.port_name(spare)));
        end
      end else if (pkt.received == 0 && behind.delivered) begin
        if (rewrite_first) env.fail($sformatf("%s: %s dropped although its entry names the live hop %s", what,
                                              env.packet_name(pkt), env.port_name(spare)));
        pkt.fault = FAULT_HOP_DOWN;
        dropped++;
      end else begin
        env.fail($sformatf("%s: %s still waits for the down hop %s (%0d flits out) and P3 behind it", what,
                           env.packet_name(pkt), env.port_name(hop), pkt.received));
      end
    end
    $display("%s: %0d of %0d heads dropped, H %s", what, dropped, heads.size(), fate);
    env.expected_count[second][COUNTER_ROUTE_DROPS] = drops_before + dropped;
    begin
      logic [31:0] drops;
      reg_read(counter_address(second, COUNTER_ROUTE_DROPS), drops);
      if (env.check_counter(second, COUNTER_ROUTE_DROPS, drops)) begin
        reg_write(counter_address(second, COUNTER_ROUTE_DROPS), 32'h0);
      end
    end

    // X comes back before Z, so that a head still waiting leaves by X, and P1 has been sunk to its tail
    env.alive_next[hop] = 1'b1;
    wait_cycles(10);
    env.hold_output(hop, 1'b0);
    wait_delivered(heads, 400, $sformatf("%s: heads after X came back", what));
    if (adaptive) env.alive_next[productive] = 1'b1;
    wait_links_up(4'hF, 100);
    drain(1000);
  endtask

  // The waiting input is every port in turn, N to L.
  task automatic run_escape_hop_down();
    int hops [5] = '{PORT_W, PORT_W, PORT_N, PORT_E, PORT_S};
    int firsts [5] = '{PORT_L, PORT_N, PORT_E, PORT_S, PORT_W};
    int spares [5] = '{PORT_S, PORT_S, PORT_W, PORT_N, PORT_E};
    for (int p = 0; p < 5; p++) begin
      for (int row = NODE_Y - 1; row <= NODE_Y + 1; row++) env.table_defaults(p, row);
    end
    configure(4'hF, 63, 16'hFFFF, 16'hFFFF);
    for (int kind = 0; kind < 4; kind++) begin
      bit adaptive = kind >= 2;
      bit rewrite_first = kind % 2;
      if (adaptive) reg_write(ADDR_T_OUT, 60);
      for (int second = 0; second < 5; second++) begin
        int productive = PORT_L;
        int vc = adaptive ? (second + kind) % ADAPTIVE_VCS : ESCAPE_VC;
        for (int p = 0; p < 4; p++) begin
          if (p != hops[second] && p != firsts[second] && p != second && p != spares[second]) productive = p;
        end
        escape_hop_case(hops[second], firsts[second], second, spares[second], productive, adaptive, vc, rewrite_first);
      end
    end
    check_counters(5'h1F);
  endtask

  // TEST 22: SHORT ALIVE PULSES
  // The sender of each input keeps the credit rules and drops its alive for one or two cycles, at several offsets
  // from the head of an eight-flit packet on the escape VC. The output has room for one flit and returns no
  // credits, so the head leaves, its entry is credited near the pulse and the rest of the packet stays in the VC.
  // The next packet then fills the VC with every credit the sender holds, and no flit may find it full.
  task automatic alive_pulse_case(int source, int output_port, int feeder, int low_cycles, int offset);
    rtr_packet list [$];
    rtr_packet cut;
    rtr_packet next;
    int dest_x = env.neighbour_x(output_port);
    int dest_y = env.neighbour_y(output_port);
    int waited = 0;
    logic [31:0] overflow;
    string what = $sformatf("input %s, alive low for %0d cycles from %0d cycles after the head", env.port_name(source),
                            low_cycles, offset);

    // one free entry on the escape VC of the output
    env.hold_output(output_port, 1'b1);
    list.push_back(env.make_packet(feeder, ESCAPE_VC, dest_x, dest_y, 1'b0, DEPTH - 1));
    wait_delivered(list, 200, $sformatf("%s: escape vc of %s filled", what, env.port_name(output_port)));

    // the pulse
    cut = env.make_packet(source, ESCAPE_VC, dest_x, dest_y, 1'b0, 8);
    next = env.make_packet(source, ESCAPE_VC, dest_x, dest_y, 1'b0, 2 * DEPTH);
    while (cut.head_in_edge < 0 && waited < 100) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(offset);
    env.alive_next[source] = 1'b0;
    wait_cycles(low_cycles);
    env.alive_next[source] = 1'b1;

    // the next packet fills the VC, then the output drains
    wait_cycles(60);
    env.hold_output(output_port, 1'b0);
    list.push_back(cut);
    list.push_back(next);
    wait_delivered(list, 400, what);
    reg_read(counter_address(source, COUNTER_OVERFLOW), overflow);
    if (overflow != 32'(env.expected_count[source][COUNTER_OVERFLOW])) begin
      env.fail($sformatf("%s: %0d flits dropped at a full vc, expected %0d", what, overflow,
                         env.expected_count[source][COUNTER_OVERFLOW]));
    end
    if (overflow != 0) reg_write(counter_address(source, COUNTER_OVERFLOW), 32'h0);
    env.expected_count[source][COUNTER_OVERFLOW] = 0;
    drain(1000);
  endtask

  task automatic run_alive_pulse();
    int outputs [5] = '{PORT_S, PORT_W, PORT_N, PORT_E, PORT_W};
    int feeders [5] = '{PORT_E, PORT_S, PORT_W, PORT_L, PORT_N};
    for (int p = 0; p < 5; p++) begin
      for (int row = NODE_Y - 1; row <= NODE_Y + 1; row++) env.table_defaults(p, row);
    end
    configure(4'hF, DEPTH / 2, 24, 128);
    for (int source = 0; source < 5; source++) begin
      for (int low_cycles = 1; low_cycles <= 2; low_cycles++) begin
        for (int offset = 0; offset < 8; offset++) begin
          alive_pulse_case(source, outputs[source], feeders[source], low_cycles, offset);
        end
      end
    end
    check_counters(5'h1F);
  endtask

  // TEST 23: REGISTER ACCESS CUT BY A CORE RESET
  // rst_n falls 0 to 79 clk cycles after reg_req rises and stays low for 30 to 60 cycles, during a read of WT_TH
  // (77) or a write of 91 to it. An access acknowledged before the reset acts, or at one of the first three reg_clk
  // edges after, counts as done before the reset: a read returns 77, and WT_TH is then back at its reset value 24.
  // Any other acknowledge comes once the core is out of reset, no earlier than 64 clk cycles after rst_n rises, and
  // a read then returns 24 and a write leaves 91.
  task automatic reg_reset_case(bit write, int offset, int low_cycles, output int edges_after);
    logic [31:0] data;
    logic [31:0] after;
    realtime reset_acts;
    realtime reset_released;
    realtime reset_ends;
    realtime ack_rise;
    bit before_reset;
    logic [31:0] expected_data;
    logic [31:0] expected_after;
    string access = "read";
    string what;
    if (write) access = "write";
    what = $sformatf("%s of WT_TH with rst_n low from %0d to %0d clk cycles after reg_req", access, offset,
                     offset + low_cycles);
    reg_write(ADDR_WT_TH, 77);
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= ADDR_WT_TH;
    reg_wdata <= 32'd91;
    fork
      begin
        repeat (offset) @(posedge clk);
        #0.37;
        rst_n = 1'b0;
        repeat (3) @(posedge clk);
        reset_acts = $realtime;
        repeat (low_cycles - 3) @(posedge clk);
        #0.29;
        rst_n = 1'b1;
        reset_released = $realtime;
        repeat (4) @(posedge clk);
        reset_ends = $realtime;
      end
      begin
        wait_reg_ack(1'b1, what);

        // reg_ack rose at the reg_clk edge before the one that sees it
        ack_rise = $realtime - 10.0;
        data = reg_rdata;
        reg_req <= 1'b0;
        wait_reg_ack(1'b0, what);
      end
    join
    wait_cycles(8);
    reg_read(ADDR_WT_TH, after);

    // outcome by the acknowledge
    edges_after = 0;
    if (ack_rise > reset_acts) edges_after = int'($ceil((ack_rise - reset_acts) / 10.0));
    before_reset = edges_after <= 3;
    if (edges_after == 0) what = {what, ", reg_ack before the reset acted"};
    else what = $sformatf("%s, reg_ack at reg_clk edge %0d after the reset acted", what, edges_after);
    if (!before_reset && ack_rise < reset_ends) env.fail($sformatf("%s: the core was still in reset", what));
    if (!before_reset && ack_rise < reset_released + 64.0 * period_ns) begin
      env.fail($sformatf("%s: reg_ack %0d clk cycles after rst_n rose, expected 64 or more", what,
                         int'($floor((ack_rise - reset_released) / period_ns))));
    end
    expected_data = before_reset ? 32'd77 : 32'd24;
    expected_after = (write && !before_reset) ? 32'd91 : 32'd24;
    if (!write && data != expected_data) begin
      env.fail($sformatf("%s: reg_rdata %0d, expected %0d", what, data, expected_data));
    end
    if (after != expected_after) env.fail($sformatf("%s: WT_TH reads %0d after it, expected %0d", what, after,
                                                    expected_after));
  endtask

  task automatic run_reg_reset_read();
    int window [2];
    int again [2];
    for (int offset = 0; offset < 80; offset++) begin
      for (int write = 0; write < 2; write++) begin
        int edges_after;
        reg_reset_case(write, offset, 30 + ((write ? 11 : 7) * offset) % 31, edges_after);
        if (edges_after > 3) again[write]++;
        else if (edges_after > 0) window[write]++;
      end
    end
    $display("acknowledged just after the reset: %0d reads, %0d writes; done again after it: %0d reads, %0d writes",
             window[0], window[1], again[0], again[1]);
  endtask

  // TEST 24: ROUTE KEPT BEHIND THE OLDEST HEAD
  // On input W, packet A holds an adaptive VC of N without credit and keeps its tail at the front of VC v. Behind it
  // wait H, whose entry permits no adaptive hop, for the escape VC of E, and a train of single-flit heads for
  // (x + 2, y) routed by E, which fill the buffer. E goes down: H, the oldest head not yet allocated, loses its route
  // and is dropped, while the heads behind it keep theirs. Firmware moves their entry to S with no adaptive hop, E
  // comes back, and N is released. Every head of the train must leave on an adaptive VC of E. The second round on
  // each VC starts the train at another entry, so the two rounds put a head in every entry.
  task automatic route_kept_case(int vc, int pad);
    rtr_packet list [$];
    rtr_packet train [$];
    rtr_packet blocker;
    rtr_packet waiting;
    longint drops_before;
    int waited = 0;
    string what = $sformatf("input W vc %0d, train from entry %0d", vc, (pad + 2) % DEPTH);

    // padding moves the train round the buffer
    if (pad > 0) begin
      list.push_back(env.make_packet(PORT_W, vc, NODE_X, NODE_Y + 1, 1'b0, pad));
      wait_delivered(list, 200, $sformatf("%s: padding", what));
      wait_receivers_settled();
    end

    // A stops with its tail at the front
    env.hold_output(PORT_N, 1'b1);
    blocker = env.make_packet(PORT_W, vc, NODE_X, NODE_Y + 1, 1'b0, DEPTH + 1);
    wait_received(blocker, DEPTH, 200);
    waiting = env.make_packet(PORT_W, vc, NODE_X + 1, NODE_Y, 1'b0, 1);
    for (int i = 0; i < DEPTH - 2; i++) train.push_back(env.make_packet(PORT_W, vc, NODE_X + 2, NODE_Y, 1'b0, 1));
    while (train[DEPTH - 3].head_in_edge < 0 && waited < 200) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(20);

    // E down, the entry moved, E up again
    drops_before = env.expected_count[PORT_W][COUNTER_ROUTE_DROPS];
    env.alive_next[PORT_E] = 1'b0;
    wait_cycles(20);
    env.table_set(PORT_W, NODE_X + 2, NODE_Y, table_entry(PORT_S, 1'b0, PORT_S, 1'b0));
    table_flush();
    env.alive_next[PORT_E] = 1'b1;
    wait_links_up(4'hF, 100);
    wait_cycles(10);
    if (waiting.received != 0 || train[0].received != 0) env.fail($sformatf("%s: a head passed A", what));

    // N released
    // The heads count as resolved while they may still be dropped, so the wait is for their delivery.
    env.hold_output(PORT_N, 1'b0);
    waited = 0;
    while (waited < 400) begin
      int waiting_heads = 0;
      foreach (train[i]) if (!train[i].delivered) waiting_heads++;
      if (waiting_heads == 0 && blocker.delivered) break;
      wait_cycles(1);
      waited++;
    end
    foreach (train[i]) begin
      if (!train[i].delivered) begin
        env.fail($sformatf("%s: %s not delivered 400 cycles after N was released (%0d flits out)", what,
                           env.packet_name(train[i]), train[i].received));
      end else if (train[i].out_port != PORT_E || train[i].out_vc == ESCAPE_VC) begin
        env.fail($sformatf("%s: %s left on %s vc %0d, expected an adaptive vc of E by its route from before E went down",
                           what, env.packet_name(train[i]), env.port_name(train[i].out_port), train[i].out_vc));
      end
    end
    if (waiting.received != 0) begin
      env.fail($sformatf("%s: H left on %s although its entry named E while E was down", what,
                         env.port_name(waiting.out_port)));
    end else begin
      waiting.fault = FAULT_HOP_DOWN;
      env.expected_count[PORT_W][COUNTER_ROUTE_DROPS] = drops_before + 1;
    end
    env.table_set(PORT_W, NODE_X + 2, NODE_Y, table_entry(PORT_E, 1'b1, PORT_E, 1'b1));
    table_flush();
    drain(1000);
  endtask

  task automatic run_route_kept();
    env.table_defaults(PORT_W, NODE_Y + 1);
    env.table_set(PORT_W, NODE_X + 1, NODE_Y, table_entry(PORT_E, 1'b0, PORT_E, 1'b0));
    env.table_set(PORT_W, NODE_X + 2, NODE_Y, table_entry(PORT_E, 1'b1, PORT_E, 1'b1));
    configure(4'hF, DEPTH / 2, 24, 128);
    for (int vc = 0; vc < ADAPTIVE_VCS; vc++) begin
      route_kept_case(vc, 0);
      route_kept_case(vc, DEPTH / 2);
    end
    check_counters(5'h1F);
  endtask

  // TEST 25: CREDIT ORDER
  // An input whose link comes up with its buffer empty announces DEPTH credits on every VC. Every VC has room until
  // its last credit, so the credits must take the VCs in turn. The announcement is checked at power-up, after
  // LINK_LIVE is cleared and set again on each mesh port, and after the neighbour's alive drops on every port.
  function automatic void check_credit_order(int port, string what);
    int_list trace = env.credit_trace[port];
    int count [VC_COUNT];
    int reported = 0;
    foreach (count[v]) count[v] = 0;
    foreach (trace.items[i]) begin
      int vc = trace.items[i];
      count[vc]++;
      if (i > 0 && vc != (trace.items[i-1] + 1) % VC_COUNT) begin
        if (reported == 0) begin
          env.fail($sformatf("%s: credit %0d of input %s is for vc %0d after vc %0d, not round-robin", what, i,
                             env.port_name(port), vc, trace.items[i-1]));
        end
        reported++;
      end
    end
    foreach (count[v]) begin
      if (count[v] != DEPTH) env.fail($sformatf("%s: input %s announced %0d credits on vc %0d, expected %0d", what,
                                                env.port_name(port), count[v], v, DEPTH));
    end
    env.credit_trace[port] = new;
  endfunction

  task automatic run_credit_order();
    env.credit_trace_on = 1'b1;
    configure(4'hF, DEPTH / 2, 24, 128);
    for (int p = 0; p < 5; p++) check_credit_order(p, "announcement at start");
    for (int p = 0; p < 4; p++) begin
      reg_write(ADDR_LINK_LIVE, 32'hF & ~(32'h1 << p));
      wait_cycles(10);
      reg_write(ADDR_LINK_LIVE, 32'hF);
      wait_links_up(4'hF, 100);
      wait_credits_full(200);
      check_credit_order(p, "announcement after LINK_LIVE");
    end
    for (int p = 0; p < 5; p++) begin
      env.alive_next[p] = 1'b0;
      wait_cycles(6);
      env.alive_next[p] = 1'b1;
      wait_links_up(4'hF, 100);
      wait_credits_full(200);
      check_credit_order(p, "announcement after the neighbour's alive dropped");
    end
    env.credit_trace_on = 1'b0;
    check_counters(5'h1F);
  endtask

  // TEST 26: T_OUT ON EVERY INPUT VC
  // A single flit from each input on each adaptive VC waits for E (from E, for S), whose adaptive VCs are free but
  // without credit. With nothing else moving it reaches the output port register at edge T_OUT + 8. Three T_OUT
  // values in a row meet that edge at every phase of the head's own cycle.
  task automatic run_timeout_each_vc();
    rtr_packet fillers [$];
    int outputs [2] = '{PORT_E, PORT_S};
    int feeds [2][2] = '{'{PORT_S, PORT_L}, '{PORT_E, PORT_L}};
    for (int p = 0; p < 5; p++) begin
      env.table_defaults(p, NODE_Y);
      env.table_defaults(p, NODE_Y - 1);
    end
    configure(4'hF, DEPTH / 2, 24, 128);

    // adaptive VCs of E and S used up
    foreach (outputs[k]) begin
      int o = outputs[k];
      for (int v = 0; v < ADAPTIVE_VCS; v++) env.rx_stall[o][v] = 1'b1;
      for (int v = 0; v < ADAPTIVE_VCS; v++) begin
        fillers.push_back(env.make_packet(feeds[k][v % 2], v / 2, env.neighbour_x(o), env.neighbour_y(o), 1'b0,
                                          DEPTH));
      end
    end
    wait_delivered(fillers, 300, "adaptive VCs of E and S filled");

    for (int t_out = 40; t_out < 43; t_out++) begin
      reg_write(ADDR_T_OUT, t_out);
      for (int source = 0; source < 5; source++) begin
        for (int vc = 0; vc < ADAPTIVE_VCS; vc++) begin
          int output_port = (source == PORT_E) ? PORT_S : PORT_E;
          string what = $sformatf("T_OUT %0d, head from %s vc %0d", t_out, env.port_name(source), vc);
          rtr_packet list [$];
          rtr_packet head = env.make_packet(source, vc, env.neighbour_x(output_port), env.neighbour_y(output_port),
                                            1'b0, 1);
          longint edge_out;
          list.push_back(head);
          wait_delivered(list, t_out + 100, what);
          if (!head.delivered) continue;
          edge_out = head.head_out_edge - head.head_in_edge;
          if (head.out_port != output_port || head.out_vc != ESCAPE_VC || edge_out != t_out + 8) begin
            env.fail($sformatf("%s: in the output port register of %s vc %0d at edge %0d, expected %s vc %0d at %0d",
                               what, env.port_name(head.out_port), head.out_vc, edge_out, env.port_name(output_port),
                               ESCAPE_VC, t_out + 8));
          end
        end
      end
    end
    foreach (outputs[k]) env.hold_output(outputs[k], 1'b0);
    drain(1000);
    check_counters(5'h1F);
  endtask

  // MAIN
  task automatic run_test(string name);
    case (name)
      "workload": run_workload();
      "latency": run_latency();
      "single_flit": run_single_flit();
      "all_to_all": run_all_to_all();
      "all_to_all_histories": run_all_to_all_histories();
      // Entry v of a stream row is the output of input i's packet on VC v. The escape column names each output
      // once and every output takes two adaptive packets, so no head waits for an output VC.
      "pointer_lock": run_pointer_lock("pointer_lock", '{PORT_L, PORT_W, PORT_E, PORT_N, PORT_S},
                                       '{'{PORT_S, PORT_W, PORT_E}, '{PORT_S, PORT_L, PORT_W}, '{PORT_N, PORT_E, PORT_L},
                                         '{PORT_E, PORT_L, PORT_N}, '{PORT_N, PORT_W, PORT_S}});
      "pointer_lock_second": run_pointer_lock("pointer_lock_second", '{PORT_E, PORT_S, PORT_N, PORT_L, PORT_W},
                                              '{'{PORT_E, PORT_W, PORT_S}, '{PORT_W, PORT_L, PORT_N},
                                                '{PORT_N, PORT_L, PORT_E}, '{PORT_N, PORT_S, PORT_L},
                                                '{PORT_E, PORT_S, PORT_W}});
      "uniform": run_uniform();
      "resets": run_resets();
      "ecc": run_ecc();
      "route_faults": run_route_faults();
      "table_rewrite": run_table_rewrite();
      "escape": run_escape();
      "link_down": run_link_down();
      "corner_cases": run_corner_cases();
      "escape_permits": run_escape_permits();
      "queued_alloc": run_queued_alloc();
      "local_reset": run_local_reset();
      "link_live_toggle": run_link_live_toggle();
      "escape_stream": run_escape_stream();
      "reset_edge": run_reset_edge();
      "counters": run_counters();
      "timeout_max": run_timeout_max();
      "escape_hop_down": run_escape_hop_down();
      "alive_pulse": run_alive_pulse();
      "reg_reset_read": run_reg_reset_read();
      "route_kept": run_route_kept();
      "credit_order": run_credit_order();
      "timeout_each_vc": run_timeout_each_vc();
      default: env.fail($sformatf("unknown test %s", name));
    endcase
  endtask

  function automatic void split_tests(string list, ref string names[$]);
    int start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  string tests [$];
  int failed;
  longint cycles;

  initial begin
    failed = 0;
    cycles = 0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    for (int p = 0; p < 5; p++) begin
      in_valid[p] = 1'b0;
      in_head[p] = 1'b0;
      in_tail[p] = 1'b0;
      in_vc[p] = '0;
      in_data[p] = '0;
      out_credit_valid[p] = 1'b0;
      out_credit_vc[p] = '0;
    end
    for (int p = 0; p < 5; p++) in_alive[p] = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    split_tests(test_name, tests);

    // known answers of the link code
    $readmemh("tests/cases/secded_vectors.hex", secded_vectors);
    foreach (secded_vectors[i]) begin
      if (link_code::encode_word(secded_vectors[i][63:0], 1'b0) != secded_vectors[i]) begin
        $display("BENCH FAIL reference encoder disagrees with vector %0d", i);
        $finish;
      end
    end

    // A run may name several tests, separated by commas, and each starts from a reset of both domains.
    foreach (tests[i]) begin
      if (i > 0) begin
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        wait_cycles(6);
      end
      env = new(tests[i]);
      case (tests[i])
        "workload": env.watchdog_cycles = 40000;
        "escape": env.watchdog_cycles = 25000;
        "escape_hop_down": env.watchdog_cycles = 60000;
        "counters": env.watchdog_cycles = 80000;
        "timeout_max": env.watchdog_cycles = 300000;
        "reg_reset_read": env.watchdog_cycles = 100000;
        default: env.watchdog_cycles = 30000;
      endcase
      apply_reset();
      run_test(tests[i]);
      $display("%0d packets delivered (%0d closed by a poisoned tail), %0d dropped for route faults, %0d lost or sunk",
               env.total_delivered, env.total_closed, env.total_dropped, env.total_lost);
      if (env.error_count != 0) begin
        $display("TEST %s FAIL: %0d errors", tests[i], env.error_count);
        failed++;
      end else begin
        $display("TEST %s PASS", tests[i]);
      end
      cycles += env.cycle;
    end
    $display("FIGURE cycles %0d", cycles);
    if (failed != 0) $display("BENCH FAIL %s: %0d of %0d tests failed", test_name, failed, tests.size());
    else $display("BENCH PASS");
    $finish;
  end

endmodule
