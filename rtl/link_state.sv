// Alive handshake and link-up state of one link.
module link_state (
  input  logic clk,
  input  logic rst_n,
  input  logic cfg_enable,
  input  logic cfg_link_live,
  input  logic in_alive,
  output logic out_alive,
  output logic link_up,
  output logic link_up_next,  // value link_up takes at the next edge
  output logic credit_open    // a credit decided now may leave
);

  logic in_alive_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_alive <= 1'b0;
      in_alive_q <= 1'b0;
      link_up <= 1'b0;
    end else begin
      out_alive <= cfg_enable & cfg_link_live;
      in_alive_q <= in_alive;
      link_up <= link_up_next;
    end
  end

  assign link_up_next = out_alive & in_alive_q;

  // CREDIT RETURN
  // link_up lags the neighbour's alive pin by two edges. A sender whose alive
  // drops for less than that would count a credit decided in the lag in its
  // new epoch as well as the announcement that follows, so credits are also
  // held back on the pin and its sample.
  assign credit_open = link_up & link_up_next & in_alive;

endmodule
