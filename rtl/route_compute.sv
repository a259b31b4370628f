// Escape hop, adaptive permits and route fault of a head from its escape table word.
module route_compute (
  input  logic [31:0] table_word,
  input  logic [1:0]  byte_select,
  input  logic        phase,
  input  logic [2:0]  port_id,
  input  logic [4:0]  out_up,
  input  logic [3:0]  down_links,
  output logic [2:0]  esc_port,
  output logic        esc_down,
  output logic        x_ok,
  output logic        y_ok,
  output logic        fault
);

  logic [7:0] entry;
  logic [7:0] hop_up;
  logic [7:0] hop_down;

  assign entry = table_word[8*byte_select +: 8];

  // TABLE ENTRY
  assign esc_port = phase ? entry[6:4] : entry[2:0];
  assign x_ok = entry[3];
  assign y_ok = entry[7];

  // PHASE AFTER THE HOP
  assign hop_down = {4'b0000, down_links};
  assign esc_down = phase | hop_down[esc_port];

  // FAULTS
  // A hop above 4 marks an unused entry.
  assign hop_up = {3'b000, out_up};
  assign fault = esc_port > 3'd4 || esc_port == port_id || !hop_up[esc_port];

endmodule
