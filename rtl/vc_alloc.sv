// VC allocator and allocation table, separable input-first.
module vc_alloc
  import carnac_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic [PORTS-1:0][VC_COUNT-1:0]                request_valid,
  input  logic [PORTS-1:0][VC_COUNT-1:0][4:0]           request_mask,
  input  logic [PORTS-1:0][VC_COUNT-1:0][2:0]           request_esc_port,
  input  logic [PORTS-1:0][VC_COUNT-1:0]                request_eligible,
  input  logic [PORTS-1:0][VC_COUNT-1:0]                next_valid,
  input  logic [PORTS-1:0][VC_COUNT-1:0][4:0]           next_mask,
  input  logic [PORTS-1:0][VC_COUNT-1:0][2:0]           next_esc_port,
  output logic [PORTS-1:0][VC_COUNT-1:0]                grant,
  input  logic [PORTS-1:0]                              out_up,
  input  logic [PORTS-1:0][VC_COUNT-1:0]                credit_avail,
  input  logic [PORTS-1:0][VC_COUNT-1:0]                switch_grant,
  input  logic [PORTS-1:0][VC_COUNT-1:0]                front_tail,
  output logic [PORTS-1:0][VC_COUNT-1:0][PORTS-2:0]     route_port,   // current packet, output slot one-hot, 0 while held
  output logic [PORTS-1:0][VC_COUNT-1:0][VC_COUNT-1:0]  route_vc      // current packet, output VC one-hot
);

  // Output slots count the other ports in index order, as in the switch
  // allocator, so the table never holds a U-turn.

  localparam int SLOTS = PORTS - 1;
  localparam int V = VC_COUNT;
  localparam int ESCAPE = VC_COUNT - 1;

  logic [PORTS-1:0][V-1:0]                   busy;
  logic [PORTS-1:0][V-1:0]                   busy_set;
  logic [PORTS-1:0][V-1:0]                   busy_clear;
  logic [PORTS-1:0][V-1:0]                   released;        // owner's tail switched
  logic [PORTS-1:0]                          escape_released;
  logic [PORTS-1:0]                          handover;        // escape VC given while owned
  logic [PORTS-1:0]                          handover_pending;
  logic [PORTS-1:0]                          owner_ready;     // escape VC owner may hand over
  logic [PORTS-1:0][V-1:0]                   offer;
  logic [PORTS-1:0][V-1:0][SLOTS-1:0][V-1:0] pick;
  logic [PORTS-1:0][V-1:0][SLOTS-1:0][V-1:0] won;
  logic [PORTS-1:0][V-1:0]                   allocated;
  logic [PORTS-1:0][V-1:0]                   tail_sent;
  logic [PORTS-1:0][V-1:0]                   tail_ready;      // current tail at the front with a credit
  logic [PORTS-1:0][V-1:0][SLOTS-1:0]        current_port;    // current packet
  logic [PORTS-1:0][V-1:0][V-1:0]            current_vc;
  logic [PORTS-1:0][V-1:0]                   current_hold;
  logic [PORTS-1:0][V-1:0][SLOTS-1:0]        queued_port;     // next packet
  logic [PORTS-1:0][V-1:0][V-1:0]            queued_vc;
  logic [PORTS-1:0][V-1:0]                   queued_hold;

  // TAIL AT THE FRONT
  for (genvar i = 0; i < PORTS; i++) begin : g_tail
    for (genvar v = 0; v < V; v++) begin : g_vc
      logic [SLOTS-1:0] credit;

      for (genvar k = 0; k < SLOTS; k++) begin : g_slot
        localparam int O = k < i ? k : k + 1;

        assign credit[k] = current_port[i][v][k] & |(current_vc[i][v] & credit_avail[O]);
      end

      assign tail_ready[i][v] = front_tail[i][v] & ~current_hold[i][v] & |credit;
    end
  end

  // ESCAPE VC OWNER AT ITS TAIL
  // The credit is taken straight from the output, not through the route mux,
  // to keep the escape offer early.
  for (genvar o = 0; o < PORTS; o++) begin : g_owner
    logic [SLOTS*V-1:0] tail;

    for (genvar m = 0; m < SLOTS; m++) begin : g_slot
      localparam int I = m < o ? m : m + 1;
      localparam int K = o < I ? o : o - 1;

      for (genvar v = 0; v < V; v++) begin : g_input_vc
        assign tail[m*V+v] = front_tail[I][v] & ~current_hold[I][v] & current_port[I][v][K] & current_vc[I][v][ESCAPE];
      end
    end

    assign owner_ready[o] = credit_avail[o][ESCAPE] & |tail;
  end

  // OUTPUT VC OFFERS
  // The escape VC is also offered to a next owner while the current owner's
  // tail waits at the front, so packets on it follow each other without a gap.
  for (genvar o = 0; o < PORTS; o++) begin : g_offer
    for (genvar w = 0; w < V; w++) begin : g_vc
      if (w == ESCAPE) begin : g_escape
        assign offer[o][w] = out_up[o] & (~busy[o][w] | (owner_ready[o] & ~handover_pending[o]));
      end else begin : g_adaptive
        assign offer[o][w] = ~busy[o][w] & out_up[o] & credit_avail[o][w];
      end
    end
  end

  // INPUT VC CHOICE
  for (genvar i = 0; i < PORTS; i++) begin : g_input
    for (genvar v = 0; v < V; v++) begin : g_vc
      logic             candidate_valid;
      logic [2:0]       candidate_esc_port;
      logic             candidate_escape;
      logic             open;
      logic             open_escape;
      logic [SLOTS-1:0] escape;

      // Candidate 0 was taken in the previous cycle while grant is high,
      // so candidate 1 is the one to allocate.
      assign candidate_valid = grant[i][v] ? next_valid[i][v] : request_valid[i][v];
      assign candidate_esc_port = grant[i][v] ? next_esc_port[i][v] : request_esc_port[i][v];

      // A head behind the current packet takes an escape VC only once that
      // packet's tail can leave, because an escape VC held earlier could close
      // a cycle of escape packets waiting on each other. Adaptive VCs are
      // still given ahead, which lets a wormhole cycle of adaptive packets
      // reach the escape VC. The rule carries a late credit, so it is applied
      // at the pick rather than ahead of the port choice.
      assign open = candidate_valid & ~|queued_port[i][v];
      assign open_escape = open & (~|current_port[i][v] | tail_ready[i][v]);

      for (genvar k = 0; k < SLOTS; k++) begin : g_escape_slot
        localparam int O = k < i ? k : k + 1;

        assign escape[k] = candidate_escape & (candidate_esc_port == 3'(O)) & offer[O][ESCAPE];
      end

      if (v == ESCAPE) begin : g_escape_only
        assign candidate_escape = 1'b1;

        for (genvar k = 0; k < SLOTS; k++) begin : g_slot
          assign pick[i][v][k] = {open_escape & escape[k], {(V-1){1'b0}}};
        end
      end else begin : g_adaptive
        logic [4:0]              candidate_mask;
        logic [SLOTS-1:0][V-2:0] adaptive;
        logic [SLOTS-1:0][V-2:0] first_vc;
        logic [SLOTS-1:0]        adaptive_any;
        logic [SLOTS-1:0]        port_choice;

        assign candidate_mask = grant[i][v] ? next_mask[i][v] : request_mask[i][v];

        // An empty mask means the table permits no adaptive hop, so the head
        // goes to the escape VC as if it were eligible.
        assign candidate_escape = (~grant[i][v] & request_eligible[i][v]) | ~|candidate_mask;

        for (genvar k = 0; k < SLOTS; k++) begin : g_slot
          localparam int O = k < i ? k : k + 1;

          assign adaptive[k] = {(V-1){candidate_mask[O]}} & offer[O][V-2:0];
          assign adaptive_any[k] = |adaptive[k];

          assign first_vc[k][0] = adaptive[k][0];
          for (genvar w = 1; w < V - 1; w++) begin : g_first
            assign first_vc[k][w] = adaptive[k][w] & ~|adaptive[k][w-1:0];
          end
        end

        rr_arbiter #(
          .WIDTH (SLOTS)
        ) u_port_choice (
          .clk     (clk),
          .rst_n   (rst_n),
          .request (adaptive_any),
          .advance (allocated[i][v] & |adaptive_any),
          .step    (1'b0),
          .grant   (port_choice)
        );

        // Adaptive VCs go first, the escape VC only when none is offered.
        for (genvar k = 0; k < SLOTS; k++) begin : g_pick
          assign pick[i][v][k] = |adaptive_any ? {1'b0, {(V-1){open & port_choice[k]}} & first_vc[k]}
                                               : {open_escape & escape[k], {(V-1){1'b0}}};
        end
      end
    end
  end

  // OUTPUT VC GRANT
  for (genvar o = 0; o < PORTS; o++) begin : g_output
    for (genvar w = 0; w < V; w++) begin : g_vc
      logic [SLOTS*V-1:0] requesters;
      logic [SLOTS*V-1:0] winners;

      for (genvar m = 0; m < SLOTS; m++) begin : g_slot
        localparam int I = m < o ? m : m + 1;
        localparam int K = o < I ? o : o - 1;

        for (genvar v = 0; v < V; v++) begin : g_input_vc
          assign requesters[m*V+v] = pick[I][v][K][w];
          assign won[I][v][K][w] = winners[m*V+v];
        end
      end

      rr_arbiter #(
        .WIDTH (SLOTS*V)
      ) u_vc_grant (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (requesters),
        .advance (|requesters),
        .step    (1'b0),
        .grant   (winners)
      );

      assign busy_set[o][w] = |requesters;
    end
  end

  for (genvar i = 0; i < PORTS; i++) begin : g_allocated
    for (genvar v = 0; v < V; v++) begin : g_vc
      assign allocated[i][v] = |won[i][v];
    end
  end

  // ALLOCATION TABLE
  for (genvar i = 0; i < PORTS; i++) begin : g_table
    for (genvar v = 0; v < V; v++) begin : g_vc
      logic [SLOTS-1:0] new_port;
      logic [V-1:0]     new_vc;
      logic [SLOTS-1:0] new_held;
      logic             new_hold;
      logic [SLOTS-1:0] current_released;
      logic [SLOTS-1:0] queued_released;
      logic             current_kept;
      logic             queued_kept;
      logic [SLOTS-1:0] moved_port;
      logic [V-1:0]     moved_vc;
      logic             moved_hold;
      logic [SLOTS-1:0] moved_queued_port;
      logic             moved_queued_hold;
      logic             into_queue;

      assign tail_sent[i][v] = switch_grant[i][v] & front_tail[i][v];

      for (genvar k = 0; k < SLOTS; k++) begin : g_port
        localparam int O = k < i ? k : k + 1;

        assign new_port[k] = |pick[i][v][k];

        // An escape VC taken over from another input VC is held until the
        // old owner's tail is switched. Its own current packet needs no hold.
        assign new_held[k] = pick[i][v][k][ESCAPE] & busy[O][ESCAPE] & ~released[O][ESCAPE]
                           & ~(current_port[i][v][k] & current_vc[i][v][ESCAPE]);

        assign current_released[k] = current_port[i][v][k] & released[O][ESCAPE];
        assign queued_released[k] = queued_port[i][v][k] & released[O][ESCAPE];
      end

      assign new_hold = |new_held;
      assign current_kept = current_hold[i][v] & ~|current_released;
      assign queued_kept = queued_hold[i][v] & ~|queued_released;

      always_comb begin
        new_vc = '0;
        for (int k = 0; k < SLOTS; k++) begin
          new_vc = new_vc | pick[i][v][k];
        end
      end

      // Sending the tail hands the current slot to the queued packet.
      assign moved_port = tail_sent[i][v] ? queued_port[i][v] : current_port[i][v];
      assign moved_vc = tail_sent[i][v] ? queued_vc[i][v] : current_vc[i][v];
      assign moved_hold = tail_sent[i][v] ? queued_kept : current_kept;
      assign moved_queued_port = tail_sent[i][v] ? '0 : queued_port[i][v];
      assign moved_queued_hold = ~tail_sent[i][v] & queued_kept;
      assign into_queue = |moved_port;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          current_port[i][v] <= '0;
          current_vc[i][v] <= '0;
          current_hold[i][v] <= 1'b0;
          queued_port[i][v] <= '0;
          queued_vc[i][v] <= '0;
          queued_hold[i][v] <= 1'b0;
        end else if (allocated[i][v] && into_queue) begin
          current_port[i][v] <= moved_port;
          current_vc[i][v] <= moved_vc;
          current_hold[i][v] <= moved_hold;
          queued_port[i][v] <= new_port;
          queued_vc[i][v] <= new_vc;
          queued_hold[i][v] <= new_hold;
        end else if (allocated[i][v]) begin
          current_port[i][v] <= new_port;
          current_vc[i][v] <= new_vc;
          current_hold[i][v] <= new_hold;
          queued_port[i][v] <= moved_queued_port;
          queued_hold[i][v] <= moved_queued_hold;
        end else begin
          current_port[i][v] <= moved_port;
          current_vc[i][v] <= moved_vc;
          current_hold[i][v] <= moved_hold;
          queued_port[i][v] <= moved_queued_port;
          queued_hold[i][v] <= moved_queued_hold;
        end
      end

      // A held route is kept from the switch allocator by one AND gate on a
      // register, off the switch loop's partition paths.
      assign route_port[i][v] = current_port[i][v] & {SLOTS{~current_hold[i][v]}};
      assign route_vc[i][v] = current_vc[i][v];
    end
  end

  // BUSY FLAGS
  for (genvar o = 0; o < PORTS; o++) begin : g_busy
    for (genvar w = 0; w < V; w++) begin : g_vc
      logic [SLOTS*V-1:0] releases;

      for (genvar m = 0; m < SLOTS; m++) begin : g_slot
        localparam int I = m < o ? m : m + 1;
        localparam int K = o < I ? o : o - 1;

        for (genvar v = 0; v < V; v++) begin : g_input_vc
          assign releases[m*V+v] = tail_sent[I][v] & current_port[I][v][K] & current_vc[I][v][w];
        end
      end

      assign released[o][w] = |releases;

      // The old owner's tail leaves the escape VC busy for a pending next owner.
      if (w == ESCAPE) begin : g_escape
        assign busy_clear[o][w] = released[o][w] & ~handover_pending[o];
      end else begin : g_adaptive
        assign busy_clear[o][w] = released[o][w];
      end
    end

    assign escape_released[o] = released[o][ESCAPE];
    assign handover[o] = busy_set[o][ESCAPE] & busy[o][ESCAPE];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      handover_pending <= '0;
    end else begin
      busy <= (busy & ~busy_clear) | busy_set;
      handover_pending <= (handover_pending | handover) & ~escape_released;
    end
  end

  // GRANT TO THE INPUTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= '0;
    end else begin
      grant <= allocated;
    end
  end

endmodule
