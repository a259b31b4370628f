// Credit return to the sender of one input port.
module port_input_credit
  import carnac_pkg::*;
#(
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                link_up,
  input  logic                                credit_open,
  input  logic                                closing,  // poisoned tails still to be written
  input  logic [VC_COUNT-1:0]                 spent,    // a flit arrived on the VC
  input  logic [VC_COUNT-1:0][COUNT_BITS-1:0] claim,    // entries written or in the decode register
  output logic                                credit_valid,
  output logic [2:0]                          credit_vc
);

  // SENDER VIEW
  // advance counts the credits the sender holds plus its flits on the way.
  logic [VC_COUNT-1:0][COUNT_BITS-1:0] advance;
  logic [VC_COUNT-1:0]                 room;

  for (genvar v = 0; v < VC_COUNT; v++) begin : g_room
    logic [COUNT_BITS:0] taken;

    assign taken = (COUNT_BITS + 1)'(claim[v]) + (COUNT_BITS + 1)'(advance[v]);
    assign room[v] = link_up && !closing && taken < (COUNT_BITS + 1)'(DEPTH);
  end

  // ROUND ROBIN
  logic [2:0] last_vc;
  logic [2:0] pick;
  logic       found;
  logic [7:0] room_padded;

  assign room_padded = 8'(room);

  always_comb begin
    logic [3:0] index;
    found = 1'b0;
    pick = last_vc;
    for (int step = 1; step <= VC_COUNT; step++) begin
      index = 4'(last_vc) + 4'(step);
      if (index >= 4'(VC_COUNT)) begin
        index = index - 4'(VC_COUNT);
      end
      if (!found && room_padded[index[2:0]]) begin
        found = 1'b1;
        pick = index[2:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_valid <= 1'b0;
      credit_vc <= '0;
      last_vc <= 3'(VC_COUNT - 1);
    end else begin
      credit_valid <= found & credit_open;
      credit_vc <= pick;
      if (found && credit_open) begin
        last_vc <= pick;
      end
    end
  end

  // A credit held back by credit_open still counts in advance, which keeps
  // the alive pin off the counters' adders. link_up falls within two edges
  // of any cycle without credit_open and clears the count.
  for (genvar v = 0; v < VC_COUNT; v++) begin : g_advance
    logic sent;
    logic used;

    assign sent = found && pick == 3'(v);
    assign used = spent[v] && advance[v] != '0;

    always_ff @(posedge clk) begin
      if (!rst_n || !link_up) begin
        advance[v] <= '0;
      end else begin
        advance[v] <= advance[v] + COUNT_BITS'(sent) - COUNT_BITS'(used);
      end
    end
  end

endmodule
