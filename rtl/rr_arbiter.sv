// Round-robin arbiter with a one-hot grant and a thermometer pointer.
// advance moves the pointer one past the grant. step moves it there too when
// the grant was not taken (the switch allocator's refused grants, on a
// pseudo-random bit); it must come from registers, so that the pointer's
// update waits on advance alone. Tie it low for a plain round-robin.
module rr_arbiter #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  input  logic             step,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] priority_mask;   // set from the pointer upwards
  logic [WIDTH-1:0] masked_request;
  logic [WIDTH-1:0] masked_below;
  logic [WIDTH-1:0] plain_below;
  logic [WIDTH-1:0] above_grant;
  logic             use_masked;

  // LOWEST REQUEST AT OR ABOVE THE POINTER, ELSE LOWEST REQUEST
  assign masked_request = request & priority_mask;
  assign use_masked = |masked_request;

  assign masked_below[0] = 1'b0;
  assign plain_below[0] = 1'b0;

  for (genvar j = 1; j < WIDTH; j++) begin : g_below
    assign masked_below[j] = |masked_request[j-1:0];
    assign plain_below[j] = |request[j-1:0];
  end

  assign grant = use_masked ? masked_request & ~masked_below : request & ~plain_below;

  // The grant is the lowest request taken, so the requests below a position
  // tell whether the grant lies below it. This keeps the pointer update off
  // the grant path.
  assign above_grant = use_masked ? masked_below : plain_below;

  // POINTER
  // The held value is chosen from step and the requests before advance
  // arrives, and advance selects last, as without step.
  logic [WIDTH-1:0] held_mask;

  assign held_mask = (step & |request) ? above_grant : priority_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '0;
    end else begin
      priority_mask <= advance ? above_grant : held_mask;
    end
  end

endmodule
