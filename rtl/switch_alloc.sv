// Switch allocator, one request-grant-accept pass per cycle.
module switch_alloc
  import carnac_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic [PORTS-1:0][VC_COUNT-1:0]               front_valid,
  input  logic [PORTS-1:0][VC_COUNT-1:0][PORTS-2:0]    route_port,      // current packet, output slot one-hot, 0 while held
  input  logic [PORTS-1:0][VC_COUNT-1:0][VC_COUNT-1:0] route_vc,        // current packet, output VC one-hot
  input  logic [PORTS-1:0][VC_COUNT-1:0]               credit_avail,    // per output, per output VC
  output logic [PORTS-1:0][VC_COUNT-1:0]               input_grant,
  output logic [PORTS-1:0]                             output_valid,
  output logic [PORTS-1:0][PORTS-2:0]                  output_source,   // input slot one-hot
  output logic [PORTS-1:0][2:0]                        output_vc
);

  // Slot k of port p is the k-th other port in index order, which leaves out
  // U-turns. Inputs count their outputs this way and outputs their inputs.

  localparam int SLOTS = PORTS - 1;
  localparam int V = VC_COUNT;

  logic [PORTS-1:0][SLOTS-1:0][V-1:0] vc_request;
  logic [PORTS-1:0][SLOTS-1:0][V-1:0] vc_choice;
  logic [PORTS-1:0][SLOTS-1:0][2:0]   choice_vc;
  logic [PORTS-1:0][SLOTS-1:0]        input_request;
  logic [PORTS-1:0][SLOTS-1:0]        grant_request;
  logic [PORTS-1:0][SLOTS-1:0]        output_grant;
  logic [PORTS-1:0][SLOTS-1:0]        accept_request;
  logic [PORTS-1:0][SLOTS-1:0]        accept;

  // REQUESTS AND VC CHOICE PER INPUT AND OUTPUT
  for (genvar i = 0; i < PORTS; i++) begin : g_input
    for (genvar k = 0; k < SLOTS; k++) begin : g_slot
      localparam int O = k < i ? k : k + 1;

      logic [V-1:0] chosen_route;   // output VC of the chosen input VC
      logic [2:0]   chosen_vc;

      for (genvar v = 0; v < V; v++) begin : g_vc
        assign vc_request[i][k][v] = front_valid[i][v] & route_port[i][v][k] & |(route_vc[i][v] & credit_avail[O]);
      end

      assign input_request[i][k] = |vc_request[i][k];

      rr_arbiter #(
        .WIDTH (V)
      ) u_vc_choice (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (vc_request[i][k]),
        .advance (accept[i][k]),
        .step    (1'b0),
        .grant   (vc_choice[i][k])
      );

      always_comb begin
        chosen_route = '0;
        for (int v = 0; v < V; v++) begin
          chosen_route = chosen_route | ({V{vc_choice[i][k][v]}} & route_vc[i][v]);
        end
      end

      always_comb begin
        chosen_vc = '0;
        for (int w = 0; w < V; w++) begin
          chosen_vc = chosen_vc | ({3{chosen_route[w]}} & 3'(w));
        end
      end

      assign choice_vc[i][k] = chosen_vc;
    end
  end

  // REFUSED GRANTS, PSEUDO-RANDOM STEP
  // An output whose grant is refused moves its pointer past the refused grant
  // when its bit of an 8-bit LFSR is set and either it was refused in the
  // cycle before too, or some grant has been refused in each of the last
  // seven cycles; otherwise it keeps its pointer. Without the step about
  // 4.7% of the pointer states lock all-to-all traffic at four grants a cycle,
  // and the bench's test=all_to_all_histories found one such history in 32.
  // With it, the pointer model (make -C model pointers) reaches the
  // five-grant rotation from every state. The rotation refuses no grant, so
  // the step never disturbs it. The model's locked patterns refuse one grant
  // every cycle, not always the same output's, hence the run of seven; a
  // step on every refusal cost the bench's all-to-all traffic a grant a cycle
  // after most random histories. The step's inputs are registers, off the
  // allocation loop; refused_q and refusal_run only load output_valid.
  localparam logic [7:0] LFSR_TAPS = 8'hB8;   // x^8 + x^6 + x^5 + x^4 + 1

  logic [7:0]       refuse_lfsr;
  logic [PORTS-1:0] refused_q;     // the output's grant was refused last cycle
  logic [2:0]       refusal_run;   // cycles running with a refusal, saturating
  logic [PORTS-1:0] refused_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refuse_lfsr <= 8'h01;
    end else begin
      refuse_lfsr <= (refuse_lfsr >> 1) ^ (refuse_lfsr[0] ? LFSR_TAPS : 8'h00);
    end
  end

  for (genvar o = 0; o < PORTS; o++) begin : g_refused
    assign refused_now[o] = |grant_request[o] & ~output_valid[o];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refused_q <= '0;
      refusal_run <= '0;
    end else begin
      refused_q <= refused_now;
      if (!(|refused_now)) begin
        refusal_run <= '0;
      end else if (!(&refusal_run)) begin
        refusal_run <= refusal_run + 3'd1;
      end
    end
  end

  // OUTPUT GRANT, POINTERS STEP UP
  for (genvar o = 0; o < PORTS; o++) begin : g_output
    for (genvar m = 0; m < SLOTS; m++) begin : g_slot
      localparam int I = m < o ? m : m + 1;
      localparam int K = o < I ? o : o - 1;

      assign grant_request[o][m] = input_request[I][K];
    end

    rr_arbiter #(
      .WIDTH (SLOTS)
    ) u_grant (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (grant_request[o]),
      .advance (output_valid[o]),
      .step    ((refused_q[o] | &refusal_run) & refuse_lfsr[o]),
      .grant   (output_grant[o])
    );
  end

  // INPUT ACCEPT, POINTERS STEP DOWN
  for (genvar i = 0; i < PORTS; i++) begin : g_accept
    logic [SLOTS-1:0] reversed_request;
    logic [SLOTS-1:0] reversed_accept;

    for (genvar k = 0; k < SLOTS; k++) begin : g_slot
      localparam int O = k < i ? k : k + 1;
      localparam int M = i < O ? i : i - 1;

      assign accept_request[i][k] = output_grant[O][M];
      assign reversed_request[SLOTS-1-k] = accept_request[i][k];
      assign accept[i][k] = reversed_accept[SLOTS-1-k];
    end

    rr_arbiter #(
      .WIDTH (SLOTS)
    ) u_accept (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (reversed_request),
      .advance (|accept_request[i]),
      .step    (1'b0),
      .grant   (reversed_accept)
    );
  end

  // RESULTS
  for (genvar i = 0; i < PORTS; i++) begin : g_input_result
    logic [V-1:0] granted_vc;

    always_comb begin
      granted_vc = '0;
      for (int k = 0; k < SLOTS; k++) begin
        granted_vc = granted_vc | ({V{accept[i][k]}} & vc_choice[i][k]);
      end
    end

    assign input_grant[i] = granted_vc;
  end

  for (genvar o = 0; o < PORTS; o++) begin : g_output_result
    logic [SLOTS-1:0][2:0] source_vc;
    logic [2:0]            granted_vc;

    for (genvar m = 0; m < SLOTS; m++) begin : g_slot
      localparam int I = m < o ? m : m + 1;
      localparam int K = o < I ? o : o - 1;

      assign output_source[o][m] = accept[I][K];
      assign source_vc[m] = {3{accept[I][K]}} & choice_vc[I][K];
    end

    assign output_valid[o] = |output_source[o];

    always_comb begin
      granted_vc = '0;
      for (int m = 0; m < SLOTS; m++) begin
        granted_vc = granted_vc | source_vc[m];
      end
    end

    assign output_vc[o] = granted_vc;
  end

endmodule
