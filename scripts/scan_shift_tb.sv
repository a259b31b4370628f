// Shift test of every scan chain of a gate-level netlist.
module scan_shift_tb;

  parameter int CHAINS = 4;
  parameter int FLOPS = 0;      // scan flops in the netlist
  parameter int LIMIT = 2000;   // longest chain looked for
  parameter int MARGIN = 64;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Both clocks run together in shift mode
  `DUT dut (
    .clk       (clk),
`ifdef REG_CLK
    .reg_clk   (clk),
    .reg_rst_n (1'b1),
`endif
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #5 clk = ~clk;

  // scan_out is sampled before scan_in changes, both while clk is low, so a
  // bit driven at call e is seen at call e + length.
  task automatic shift(input logic [CHAINS-1:0] in, output logic [CHAINS-1:0] out);
    @(negedge clk);
    out = scan_out;
    scan_in = in;
  endtask

  logic [CHAINS-1:0] in, out, inverted;
  int length [CHAINS];
  int errors [CHAINS];
  int size [CHAINS];
  bit pattern [CHAINS][LIMIT + MARGIN];
  int longest, on_chains, failed;

  initial begin
    // FLUSH
    // After all zeros every chain shows a constant, 1 where it inverts.
    repeat (LIMIT) shift('0, out);
    inverted = out;

    // LENGTH FROM A SINGLE ONE
    for (int e = 0; e < LIMIT; e++) begin
      shift(e == 0 ? '1 : '0, out);
      for (int c = 0; c < CHAINS; c++) begin
        if (e > 0 && length[c] == 0 && out[c] != inverted[c]) length[c] = e;
      end
    end

    // RANDOM PATTERN
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      size[c] = length[c] + MARGIN;
      for (int i = 0; i < size[c]; i++) pattern[c][i] = 1'($urandom);
      if (length[c] > longest) longest = length[c];
    end
    for (int e = 0; e < 2 * longest + MARGIN; e++) begin
      for (int c = 0; c < CHAINS; c++) in[c] = e < size[c] ? pattern[c][e] : 1'b0;
      shift(in, out);
      for (int c = 0; c < CHAINS; c++) begin
        if (e >= length[c] && e - length[c] < size[c]
            && out[c] != (pattern[c][e - length[c]] ^ inverted[c])) errors[c]++;
      end
    end

    // REPORT
    on_chains = 0;
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      string sense, result;
      sense = inverted[c] ? "inverting" : "not inverting";
      if (length[c] == 0) result = "FAIL, nothing came out";
      else if (errors[c] != 0) result = $sformatf("FAIL, %0d of %0d bits wrong", errors[c], size[c]);
      else result = $sformatf("PASS, %0d bits", size[c]);
      if (length[c] == 0 || errors[c] != 0) failed++;
      on_chains += length[c];
      $display("scan chain %0d: %0d flops, %s, %s", c, length[c], sense, result);
    end
    $display("scan flops %0d, on chains %0d, %s", FLOPS, on_chains, FLOPS == on_chains ? "PASS" : "FAIL");
    if (FLOPS != on_chains) failed++;
    $display("scan shift: %0d passed, %0d failed", CHAINS + 1 - failed, failed);
    if (failed != 0) $fatal(1, "scan shift failed");
    $finish;
  end

endmodule
