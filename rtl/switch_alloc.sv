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
