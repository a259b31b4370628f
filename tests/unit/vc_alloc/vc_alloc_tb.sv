module vc_alloc_tb;
  import carnac_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int P = PORTS;
  localparam int V = VC_COUNT;
  localparam int SLOTS = PORTS - 1;
  localparam int ESCAPE = VC_COUNT - 1;
  localparam int MAX_PACKETS = 32;
  localparam int RETURN_SLOTS = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // ALLOCATOR PORTS
  logic [P-1:0][V-1:0]             request_valid;
  logic [P-1:0][V-1:0][4:0]        request_mask;
  logic [P-1:0][V-1:0][2:0]        request_esc_port;
  logic [P-1:0][V-1:0]             request_eligible;
  logic [P-1:0][V-1:0]             next_valid;
  logic [P-1:0][V-1:0][4:0]        next_mask;
  logic [P-1:0][V-1:0][2:0]        next_esc_port;
  logic [P-1:0][V-1:0]             grant;
  logic [P-1:0]                    out_up;
  logic [P-1:0][V-1:0]             credit_avail;
  logic [P-1:0][V-1:0]             switch_grant;
  logic [P-1:0][V-1:0]             front_valid;
  logic [P-1:0][V-1:0]             front_tail;
  logic [P-1:0][V-1:0][SLOTS-1:0]  route_port;
  logic [P-1:0][V-1:0][V-1:0]      route_vc;
  logic [P-1:0]                    output_valid;
  logic [P-1:0][SLOTS-1:0]         output_source;
  logic [P-1:0][2:0]               output_vc;

  vc_alloc u_va (
    .clk              (clk),
    .rst_n            (rst_n),
    .request_valid    (request_valid),
    .request_mask     (request_mask),
    .request_esc_port (request_esc_port),
    .request_eligible (request_eligible),
    .next_valid       (next_valid),
    .next_mask        (next_mask),
    .next_esc_port    (next_esc_port),
    .grant            (grant),
    .out_up           (out_up),
    .credit_avail     (credit_avail),
    .switch_grant     (switch_grant),
    .front_tail       (front_tail),
    .route_port       (route_port),
    .route_vc         (route_vc)
  );

  switch_alloc u_sa (
    .clk           (clk),
    .rst_n         (rst_n),
    .front_valid   (front_valid),
    .route_port    (route_port),
    .route_vc      (route_vc),
    .credit_avail  (credit_avail),
    .input_grant   (switch_grant),
    .output_valid  (output_valid),
    .output_source (output_source),
    .output_vc     (output_vc)
  );

  function automatic int slot_port(int port, int slot);
    return slot < port ? slot : slot + 1;
  endfunction

  function automatic int packet_name(int i, int v, int k);
    return i * 1000 + v * 100 + k;
  endfunction

  // PACKETS HELD BY THE PARTITION MODEL
  int         packet_count    [P][V];
  int         packet_length   [P][V][MAX_PACKETS];
  logic [4:0] packet_mask     [P][V][MAX_PACKETS];
  logic [2:0] packet_esc_port [P][V][MAX_PACKETS];
  int         packet_arrival  [P][V][MAX_PACKETS];
  bit         packet_eligible [P][V][MAX_PACKETS];

  int cycle;
  int head_index   [P][V];   // oldest head not yet allocated
  int front_packet [P][V];
  int front_flit   [P][V];

  // OUTPUT CREDITS
  int credit_count  [P][V];
  bit credit_auto   [P][V];   // return each spent credit after return_delay
  int credit_manual [P][V];   // returns asked for by the test
  int credit_return [P][V][RETURN_SLOTS];
  int return_delay;

  // RECORDS
  int alloc_count  [P][V];
  int done_count   [P][V];
  int packet_out_port  [P][V][MAX_PACKETS];
  int packet_out_vc    [P][V][MAX_PACKETS];
  int alloc_cycle      [P][V][MAX_PACKETS];
  int head_cycle       [P][V][MAX_PACKETS];
  int tail_cycle       [P][V][MAX_PACKETS];
  int owner_list       [P][V][MAX_PACKETS*P];   // packets given each output VC, in order
  int owner_first      [P][V];
  int owner_next       [P][V];
  int output_grants    [P];
  int output_first     [P];
  int output_last      [P];
  int output_sources   [P][MAX_PACKETS*P];
  int errors;

  task automatic error(string text);
    errors++;
    if (errors <= 8) begin
      $display("    error at cycle %0d: %s", cycle, text);
    end
  endtask

  function automatic bit packet_ready(int i, int v, int k, int at);
    return k < packet_count[i][v] && packet_arrival[i][v][k] <= at;
  endfunction

  // PARTITION MODEL
  // Registered outputs as in vc_queue: candidates move on the top's grant
  // register, the front moves on the switch grant.
  always @(posedge clk) begin
    if (!rst_n) begin
      cycle <= 0;
      request_valid <= '0;
      request_mask <= '0;
      request_esc_port <= '0;
      request_eligible <= '0;
      next_valid <= '0;
      next_mask <= '0;
      next_esc_port <= '0;
      front_valid <= '0;
      front_tail <= '0;
      credit_avail <= '0;
    end else begin
      cycle <= cycle + 1;

      for (int i = 0; i < P; i++) begin
        for (int v = 0; v < V; v++) begin
          int  head;
          int  packet;
          int  flit;
          bit  first;
          bit  second;
          bit  valid;

          head = head_index[i][v] + int'(grant[i][v]);
          packet = front_packet[i][v];
          flit = front_flit[i][v];
          if (switch_grant[i][v]) begin
            if (flit == packet_length[i][v][packet] - 1) begin
              packet++;
              flit = 0;
            end else begin
              flit++;
            end
          end
          head_index[i][v] <= head;
          front_packet[i][v] <= packet;
          front_flit[i][v] <= flit;

          first = packet_ready(i, v, head, cycle + 1);
          second = first && packet_ready(i, v, head + 1, cycle + 1);
          request_valid[i][v] <= first;
          request_mask[i][v] <= first ? packet_mask[i][v][head] : '0;
          request_esc_port[i][v] <= first ? packet_esc_port[i][v][head] : '0;
          request_eligible[i][v] <= first && head == packet && packet_eligible[i][v][head];
          next_valid[i][v] <= second;
          next_mask[i][v] <= second ? packet_mask[i][v][head+1] : '0;
          next_esc_port[i][v] <= second ? packet_esc_port[i][v][head+1] : '0;

          valid = packet_ready(i, v, packet, cycle + 1);
          front_valid[i][v] <= valid;
          front_tail[i][v] <= valid && flit == packet_length[i][v][packet] - 1;
        end
      end

      for (int o = 0; o < P; o++) begin
        for (int w = 0; w < V; w++) begin
          bit spend;
          int count;

          spend = output_valid[o] && output_vc[o] == 3'(w);
          if (spend && credit_count[o][w] <= 0) begin
            error($sformatf("flit switched to output %0d VC %0d without a credit", o, w));
          end
          count = credit_count[o][w] - int'(spend) + credit_return[o][w][cycle % RETURN_SLOTS] + credit_manual[o][w];
          credit_return[o][w][cycle % RETURN_SLOTS] = 0;
          credit_manual[o][w] = 0;
          if (spend && credit_auto[o][w]) begin
            credit_return[o][w][(cycle + return_delay) % RETURN_SLOTS]++;
          end
          credit_count[o][w] <= count;
          credit_avail[o][w] <= count > 0;
        end
      end
    end
  end

  // MONITORS
  // Every allocation is checked against the route and, for an escape VC, the
  // queued-head rule,
  // and every switched flit against the order in which its output VC was given.
  always @(posedge clk) begin
    if (rst_n) begin
      for (int i = 0; i < P; i++) begin
        for (int v = 0; v < V; v++) begin
          if (u_va.allocated[i][v]) begin
            int k;
            int port;
            int vc;

            k = alloc_count[i][v];
            port = -1;
            vc = -1;
            for (int s = 0; s < SLOTS; s++) begin
              for (int w = 0; w < V; w++) begin
                if (u_va.won[i][v][s][w]) begin
                  port = slot_port(i, s);
                  vc = w;
                end
              end
            end

            if (k >= packet_count[i][v] || port < 0) begin
              error($sformatf("allocation on input %0d VC %0d with no packet", i, v));
            end else begin
              if (vc == ESCAPE ? port != int'(packet_esc_port[i][v][k]) : !packet_mask[i][v][k][port]) begin
                error($sformatf("packet %0d given output %0d VC %0d off its route", packet_name(i, v, k), port, vc));
              end

              if (alloc_count[i][v] > done_count[i][v] && vc == ESCAPE) begin
                int ahead_port;
                int ahead_vc;

                ahead_port = -1;
                ahead_vc = -1;
                for (int s = 0; s < SLOTS; s++) begin
                  if (route_port[i][v][s]) ahead_port = slot_port(i, s);
                end
                for (int w = 0; w < V; w++) begin
                  if (route_vc[i][v][w]) ahead_vc = w;
                end
                if (ahead_port < 0 || !front_tail[i][v] || !credit_avail[ahead_port][ahead_vc]) begin
                  error($sformatf("packet %0d allocated while the packet ahead cannot send its tail", packet_name(i, v, k)));
                end
              end

              packet_out_port[i][v][k] = port;
              packet_out_vc[i][v][k] = vc;
              alloc_cycle[i][v][k] = cycle;
              owner_list[port][vc][owner_next[port][vc]] = packet_name(i, v, k);
              owner_next[port][vc]++;
            end
            alloc_count[i][v]++;
          end
        end
      end

      for (int i = 0; i < P; i++) begin
        for (int v = 0; v < V; v++) begin
          if (switch_grant[i][v]) begin
            int k;
            int flit;
            int port;
            int vc;
            int slot;

            k = front_packet[i][v];
            flit = front_flit[i][v];
            if (!front_valid[i][v] || k >= alloc_count[i][v]) begin
              error($sformatf("switch grant on input %0d VC %0d with no allocated front flit", i, v));
            end else begin
              port = packet_out_port[i][v][k];
              vc = packet_out_vc[i][v][k];
              slot = i < port ? i : i - 1;
              if (!output_valid[port] || output_vc[port] != 3'(vc) || !output_source[port][slot]) begin
                error($sformatf("flit of packet %0d not seen at output %0d VC %0d", packet_name(i, v, k), port, vc));
              end
              if (owner_first[port][vc] == owner_next[port][vc] ||
                  owner_list[port][vc][owner_first[port][vc]] != packet_name(i, v, k)) begin
                error($sformatf("packet %0d sent on output %0d VC %0d before the packet given it earlier", packet_name(i, v, k), port, vc));
              end
              if (flit == 0) begin
                head_cycle[i][v][k] = cycle;
              end
              if (flit == packet_length[i][v][k] - 1) begin
                tail_cycle[i][v][k] = cycle;
                done_count[i][v]++;
                if (owner_first[port][vc] != owner_next[port][vc]) begin
                  owner_first[port][vc]++;
                end
              end
              if (output_grants[port] == 0) begin
                output_first[port] = cycle;
              end
              output_grants[port]++;
              output_sources[port][output_grants[port]-1] = i;
              output_last[port] = cycle;
            end
          end
        end
      end
    end
  end

  // TEST STEPS
  task automatic clear_model();
    for (int i = 0; i < P; i++) begin
      for (int v = 0; v < V; v++) begin
        packet_count[i][v] = 0;
        head_index[i][v] = 0;
        front_packet[i][v] = 0;
        front_flit[i][v] = 0;
        alloc_count[i][v] = 0;
        done_count[i][v] = 0;
        credit_count[i][v] = DEPTH;
        credit_auto[i][v] = 1'b1;
        credit_manual[i][v] = 0;
        owner_first[i][v] = 0;
        owner_next[i][v] = 0;
        for (int s = 0; s < RETURN_SLOTS; s++) begin
          credit_return[i][v][s] = 0;
        end
        for (int k = 0; k < MAX_PACKETS; k++) begin
          alloc_cycle[i][v][k] = -1;
          head_cycle[i][v][k] = -1;
          tail_cycle[i][v][k] = -1;
        end
      end
      output_grants[i] = 0;
      output_first[i] = -1;
      output_last[i] = -1;
    end
    return_delay = 4;
    errors = 0;
  endtask

  task automatic start_test(string name);
    rst_n = 1'b0;
    clear_model();
    $display("%s", name);
    repeat (3) @(negedge clk);
  endtask

  task automatic release_reset();
    rst_n = 1'b1;
  endtask

  task automatic add_packet(int i, int v, int length, logic [4:0] mask, int esc_port, int arrival = 0, bit eligible = 1'b0);
    int k;
    k = packet_count[i][v];
    packet_length[i][v][k] = length;
    packet_mask[i][v][k] = mask;
    packet_esc_port[i][v][k] = 3'(esc_port);
    packet_arrival[i][v][k] = arrival;
    packet_eligible[i][v][k] = eligible;
    packet_count[i][v] = k + 1;
  endtask

  task automatic set_credits(int o, int w, int count, bit auto_return);
    credit_count[o][w] = count;
    credit_auto[o][w] = auto_return;
  endtask

  function automatic bit all_done();
    for (int i = 0; i < P; i++) begin
      for (int v = 0; v < V; v++) begin
        if (done_count[i][v] != packet_count[i][v]) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic run_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic run_until_done(int limit);
    int waited;
    waited = 0;
    while (!all_done() && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!all_done()) begin
      error($sformatf("packets still waiting after %0d cycles", limit));
    end
  endtask

  task automatic expect_true(bit condition, string text);
    if (!condition) error(text);
  endtask

  int passed = 0;
  int failed = 0;

  task automatic end_test(string name);
    if (errors == 0) begin
      passed++;
      $display("  PASS %s", name);
    end else begin
      failed++;
      $display("  FAIL %s (%0d errors)", name, errors);
    end
  endtask

  // QUEUED HEAD ON THE ESCAPE VC
  // Packet 0 leaves its body at the front, then its tail without a credit.
  task automatic test_queued_escape();
    start_test("queued_escape: input N VC 2, 3-flit packet to E, then 1 flit to S");
    add_packet(PORT_N, ESCAPE, 3, 5'b0, PORT_E);
    add_packet(PORT_N, ESCAPE, 1, 5'b0, PORT_S);
    set_credits(PORT_E, ESCAPE, 1, 1'b0);
    release_reset();

    run_cycles(12);
    expect_true(head_cycle[PORT_N][ESCAPE][0] >= 0, "packet 0 head not sent");
    expect_true(alloc_count[PORT_N][ESCAPE] == 1, "queued head allocated while the body is at the front");

    credit_manual[PORT_E][ESCAPE] = 1;
    run_cycles(12);
    expect_true(front_tail[PORT_N][ESCAPE] == 1'b1, "tail of packet 0 not at the front");
    expect_true(alloc_count[PORT_N][ESCAPE] == 1, "queued head allocated while the tail ahead has no credit");

    credit_manual[PORT_E][ESCAPE] = 1;
    run_until_done(20);
    expect_true(alloc_cycle[PORT_N][ESCAPE][1] == tail_cycle[PORT_N][ESCAPE][0],
                $sformatf("queued head allocated at %0d, tail ahead sent at %0d",
                          alloc_cycle[PORT_N][ESCAPE][1], tail_cycle[PORT_N][ESCAPE][0]));
    expect_true(head_cycle[PORT_N][ESCAPE][1] == tail_cycle[PORT_N][ESCAPE][0] + 1, "queued packet lost a cycle");
    end_test("queued_escape");
  endtask

  // QUEUED HEAD ON AN ADAPTIVE VC
  // An adaptive output VC is still given ahead of the tail, so a wormhole
  // cycle of adaptive packets can reach the escape VC.
  task automatic test_queued_adaptive();
    start_test("queued_adaptive: input N VC 0, 2-flit packet to E with one credit, then 1 flit to S");
    add_packet(PORT_N, 0, 2, 5'b00010, PORT_E);
    add_packet(PORT_N, 0, 1, 5'b00100, PORT_S);
    set_credits(PORT_E, 0, 1, 1'b0);
    set_credits(PORT_E, 1, 0, 1'b0);
    set_credits(PORT_E, ESCAPE, 0, 1'b0);
    release_reset();

    run_cycles(12);
    expect_true(front_tail[PORT_N][0] == 1'b1, "tail of packet 0 not at the front");
    expect_true(alloc_count[PORT_N][0] == 2, "queued head not given an adaptive VC ahead of the tail");

    credit_manual[PORT_E][0] = 1;
    run_until_done(20);
    expect_true(head_cycle[PORT_N][0][1] == tail_cycle[PORT_N][0][0] + 1, "queued packet lost a cycle");
    end_test("queued_adaptive");
  endtask

  // ONE-FLIT ESCAPE STREAM FROM ONE INPUT VC
  task automatic test_escape_stream();
    int count;
    count = 16;
    start_test("escape_stream: 16 one-flit packets, input N VC 2 to S");
    for (int k = 0; k < count; k++) begin
      add_packet(PORT_N, ESCAPE, 1, 5'b0, PORT_S);
    end
    release_reset();

    run_until_done(100);
    expect_true(output_grants[PORT_S] == count, "output S did not see every packet");
    expect_true(output_last[PORT_S] - output_first[PORT_S] + 1 == count,
                $sformatf("%0d flits took %0d cycles", count, output_last[PORT_S] - output_first[PORT_S] + 1));
    $display("    %0d flits in %0d cycles", output_grants[PORT_S], output_last[PORT_S] - output_first[PORT_S] + 1);
    end_test("escape_stream");
  endtask

  // ESCAPE STREAM FROM TWO INPUTS
  task automatic test_escape_alternate();
    int count;
    string order;
    count = 8;
    start_test("escape_alternate: 8 one-flit packets each from N and E VC 2 to S");
    for (int k = 0; k < count; k++) begin
      add_packet(PORT_N, ESCAPE, 1, 5'b0, PORT_S);
      add_packet(PORT_E, ESCAPE, 1, 5'b0, PORT_S);
    end
    release_reset();

    run_until_done(100);
    expect_true(output_grants[PORT_S] == 2 * count, "output S did not see every packet");
    expect_true(output_last[PORT_S] - output_first[PORT_S] + 1 == 2 * count,
                $sformatf("%0d flits took %0d cycles", 2 * count, output_last[PORT_S] - output_first[PORT_S] + 1));
    order = "";
    for (int n = 0; n < output_grants[PORT_S]; n++) order = {order, $sformatf("%0d", output_sources[PORT_S][n])};
    $display("    %0d flits in %0d cycles, sources %s", output_grants[PORT_S], output_last[PORT_S] - output_first[PORT_S] + 1, order);
    end_test("escape_alternate");
  endtask

  // HAND-OVER WITH A HOLD
  // W sends to S until one cycle after A0, from N, has taken output S, so
  // escape packet A loses output S once, in the cycle that B, from L, is given
  // the escape VC of S. Without the hold, B would win output S ahead of A.
  // C, from E, arrives while the hand-over to B is pending and must wait for
  // B's tail.
  int held_handovers;

  task automatic test_handover_hold(int offset);
    int a_tail;
    int b_alloc;
    int b_head;
    int b_tail;
    int c_head;
    start_test($sformatf("handover_hold: A from N VC 2, B from L VC 2, C from E VC 2, all to S, offset %0d", offset));
    add_packet(PORT_W, 0, offset - 1, 5'b00100, PORT_S);
    add_packet(PORT_N, 0, 1, 5'b00100, PORT_S, offset - 1);
    add_packet(PORT_N, ESCAPE, 1, 5'b0, PORT_S, offset);
    add_packet(PORT_L, ESCAPE, 2, 5'b0, PORT_S, offset + 1);
    add_packet(PORT_E, ESCAPE, 1, 5'b0, PORT_S, offset + 2);
    release_reset();

    run_until_done(60);
    a_tail = tail_cycle[PORT_N][ESCAPE][0];
    b_alloc = alloc_cycle[PORT_L][ESCAPE][0];
    b_head = head_cycle[PORT_L][ESCAPE][0];
    b_tail = tail_cycle[PORT_L][ESCAPE][0];
    c_head = head_cycle[PORT_E][ESCAPE][0];
    $display("    A tail %0d, B allocated %0d, B head %0d, B tail %0d, C allocated %0d, C head %0d",
             a_tail, b_alloc, b_head, b_tail, alloc_cycle[PORT_E][ESCAPE][0], c_head);
    if (b_alloc >= 0 && b_alloc < a_tail) held_handovers++;
    expect_true(b_alloc >= 0 && b_alloc <= a_tail, "B not given the escape VC while A's tail waited");
    expect_true(b_head == a_tail + 1, "B did not follow A's tail in the next cycle");
    expect_true(c_head == b_tail + 1, "C did not follow B's tail in the next cycle");
    end_test($sformatf("handover_hold offset %0d", offset));
  endtask

  // HAND-OVER INTO THE QUEUED SLOT
  // E and W stream to S, so escape packet A, which follows A0 on input N,
  // loses output S twice. B waits behind B0 on input L, whose accept
  // alternates with a stream to N, so B is given the escape VC of S into its
  // queued slot. Its hold must move with it when B0's tail leaves first, or B
  // would win output S ahead of A. B then waits for the streams, so only the
  // order is checked.
  int queued_holds;

  task automatic test_handover_queued(int offset);
    int a_tail;
    int b_alloc;
    int b0_tail;
    int b_head;
    start_test($sformatf("handover_queued: A0 and A from N VC 2, B0 and B from L VC 2, offset %0d", offset));
    add_packet(PORT_E, 0, 24, 5'b00100, PORT_S);
    add_packet(PORT_W, 0, 24, 5'b00100, PORT_S);
    add_packet(PORT_L, 0, 24, 5'b00001, PORT_N);
    add_packet(PORT_N, ESCAPE, 1, 5'b0, PORT_S, offset);
    add_packet(PORT_N, ESCAPE, 1, 5'b0, PORT_S, offset);
    add_packet(PORT_L, ESCAPE, 2, 5'b0, PORT_W, offset + 1);
    add_packet(PORT_L, ESCAPE, 1, 5'b0, PORT_S, offset + 1);
    release_reset();

    run_until_done(100);
    a_tail = tail_cycle[PORT_N][ESCAPE][1];
    b0_tail = tail_cycle[PORT_L][ESCAPE][0];
    b_alloc = alloc_cycle[PORT_L][ESCAPE][1];
    b_head = head_cycle[PORT_L][ESCAPE][1];
    $display("    A tail %0d, B0 tail %0d, B allocated %0d, B sent %0d", a_tail, b0_tail, b_alloc, b_head);
    if (alloc_cycle[PORT_N][ESCAPE][1] < b_alloc && b_alloc < b0_tail && b0_tail < a_tail) queued_holds++;
    expect_true(b_head > a_tail, "B sent before A's tail");
    end_test($sformatf("handover_queued offset %0d", offset));
  endtask

  // ADAPTIVE HEAD WITH NO PERMITTED OUTPUT
  task automatic test_empty_mask();
    start_test("empty_mask: input W VC 0, three heads with an empty mask, not eligible");
    add_packet(PORT_W, 0, 1, 5'b0, PORT_E);
    add_packet(PORT_W, 0, 1, 5'b0, PORT_N);
    add_packet(PORT_W, 0, 2, 5'b0, PORT_S);
    release_reset();

    run_until_done(40);
    expect_true(alloc_cycle[PORT_W][0][0] >= 0 && alloc_cycle[PORT_W][0][0] <= 1, "first head not allocated at once");
    for (int k = 0; k < 3; k++) begin
      expect_true(alloc_cycle[PORT_W][0][k] < 0 || packet_out_vc[PORT_W][0][k] == ESCAPE,
                  $sformatf("head %0d not given the escape VC", k));
    end
    expect_true(head_cycle[PORT_W][0][1] == head_cycle[PORT_W][0][0] + 1, "second head lost a cycle");
    end_test("empty_mask");
  endtask

  initial begin
    out_up = '1;
    held_handovers = 0;

    test_queued_escape();
    test_queued_adaptive();
    test_escape_stream();
    test_escape_alternate();
    test_handover_hold(5);
    test_handover_hold(6);
    start_test("handover_hold_seen: one of the two offsets gave B the escape VC before A's tail left");
    expect_true(held_handovers > 0, "no hand-over with a hold was exercised");
    end_test("handover_hold_seen");
    queued_holds = 0;
    for (int offset = 3; offset < 9; offset++) begin
      test_handover_queued(offset);
    end
    start_test("handover_queued_seen: a held escape VC moved from the queued slot to the current slot");
    expect_true(queued_holds > 0, "no hold moved from the queued slot");
    end_test("handover_queued_seen");
    test_empty_mask();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
