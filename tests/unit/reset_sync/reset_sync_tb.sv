// Directed checks of reset_sync: assertion and release at clock edges.
module reset_sync_tb;

  localparam time PERIOD = 10ns;

  logic clk = 1'b0;
  logic rst_n_in = 1'b0;
  logic test_mode = 1'b0;
  logic rst_n_out;

  int passed = 0;
  int failed = 0;
  int edges = 0;
  int off_edge_changes = 0;
  time last_edge = 0;

  reset_sync dut (
    .clk       (clk),
    .rst_n_in  (rst_n_in),
    .test_mode (test_mode),
    .rst_n_out (rst_n_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  always @(posedge clk) begin
    edges++;
    last_edge = $time;
  end

  // Outside test mode the output may only move in the time step of an edge.
  always @(rst_n_out) begin
    if (!test_mode && $time != last_edge) begin
      off_edge_changes++;
    end
  end

  task automatic check(input string name, input bit ok);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", name, $time);
    end
  endtask

  // Edges seen after the call until the output reaches value, or -1.
  task automatic edges_until(input logic value, input int limit, output int count);
    int start;
    start = edges;
    count = -1;
    for (int n = 0; n <= limit; n++) begin
      if (rst_n_out === value) begin
        count = edges - start;
        return;
      end
      @(posedge clk);
      #1ps;
    end
  endtask

  initial begin
    int count;

    // POWER-UP RELEASE
    repeat (4) @(posedge clk);
    #(PERIOD / 4);
    check("held in reset", rst_n_out === 1'b0);
    rst_n_in = 1'b1;
    #1ps;
    edges_until(1'b1, 8, count);
    check($sformatf("release after four edges (saw %0d)", count), count == 4);

    // ASSERTION BETWEEN EDGES
    repeat (3) @(posedge clk);
    #(PERIOD * 3 / 10);
    rst_n_in = 1'b0;
    #1ps;
    check("no change before the next edge", rst_n_out === 1'b1);
    edges_until(1'b0, 8, count);
    check($sformatf("assertion after two edges (saw %0d)", count), count == 2);

    // RELEASE BETWEEN EDGES
    repeat (2) @(posedge clk);
    #(PERIOD * 7 / 10);
    rst_n_in = 1'b1;
    #1ps;
    edges_until(1'b1, 8, count);
    check($sformatf("release after four edges again (saw %0d)", count), count == 4);

    // PULSE SHORTER THAN A CYCLE
    repeat (3) @(posedge clk);
    #(PERIOD / 5);
    rst_n_in = 1'b0;
    #(PERIOD / 10);
    rst_n_in = 1'b1;
    #1ps;
    check("short pulse not seen at once", rst_n_out === 1'b1);
    edges_until(1'b0, 8, count);
    check($sformatf("short pulse asserts after two edges (saw %0d)", count), count == 2);
    edges_until(1'b1, 8, count);
    check($sformatf("short pulse held for two edges (saw %0d)", count), count == 2);

    check($sformatf("output moved only at edges (%0d off-edge changes)", off_edge_changes),
          off_edge_changes == 0);

    // TEST MODE
    repeat (2) @(posedge clk);
    test_mode = 1'b1;
    #(PERIOD * 3 / 10);
    rst_n_in = 1'b0;
    #1ps;
    check("test mode passes assertion through", rst_n_out === 1'b0);
    rst_n_in = 1'b1;
    #1ps;
    check("test mode passes release through", rst_n_out === 1'b1);

    $display("reset_sync: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "reset_sync checks failed");
    end
    $finish;
  end

endmodule
