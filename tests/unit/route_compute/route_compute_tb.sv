// Directed and exhaustive checks of route_compute against the escape table rules.
module route_compute_tb;

  logic [31:0] table_word;
  logic [1:0]  byte_select;
  logic        phase;
  logic [2:0]  port_id;
  logic [4:0]  out_up;
  logic [3:0]  down_links;
  logic [2:0]  esc_port;
  logic        esc_down;
  logic        x_ok;
  logic        y_ok;
  logic        fault;

  int passed = 0;
  int failed = 0;

  route_compute dut (
    .table_word  (table_word),
    .byte_select (byte_select),
    .phase       (phase),
    .port_id     (port_id),
    .out_up      (out_up),
    .down_links  (down_links),
    .esc_port    (esc_port),
    .esc_down    (esc_down),
    .x_ok        (x_ok),
    .y_ok        (y_ok),
    .fault       (fault)
  );

  function automatic logic [7:0] entry(int up_port, bit x_permit, int down_port, bit y_permit);
    return {y_permit, 3'(down_port), x_permit, 3'(up_port)};
  endfunction

  task automatic check(input string name, input bit ok);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL %s: word %h byte %0d phase %0d port %0d up %b down %b -> hop %0d down %0d x %0d y %0d fault %0d",
                 name, table_word, byte_select, phase, port_id, out_up, down_links,
                 esc_port, esc_down, x_ok, y_ok, fault);
      end
    end
  endtask

  task automatic apply(input logic [7:0] value, input logic ph, input int port, input logic [4:0] up,
                       input logic [3:0] down);
    table_word = {4{8'h77}};
    byte_select = 2'd2;
    table_word[23:16] = value;
    phase = ph;
    port_id = 3'(port);
    out_up = up;
    down_links = down;
    #1;
  endtask

  initial begin
    // DIRECTED
    // Up phase through E, which DOWN_LINKS marks: the packet leaves going down.
    apply(entry(1, 1'b0, 3, 1'b0), 1'b0, 4, 5'b11111, 4'b0010);
    check("up hop E", esc_port == 3'd1);
    check("E marked down", esc_down == 1'b1);
    check("no permits", x_ok == 1'b0 && y_ok == 1'b0);
    check("entry without permits is no fault", fault == 1'b0);

    apply(entry(1, 1'b1, 3, 1'b0), 1'b0, 4, 5'b11111, 4'b1101);
    check("E not marked", esc_down == 1'b0);
    check("x permit only", x_ok == 1'b1 && y_ok == 1'b0);

    apply(entry(4, 1'b0, 3, 1'b1), 1'b0, 0, 5'b11111, 4'b1111);
    check("L is never a down hop", esc_down == 1'b0 && esc_port == 3'd4);
    check("y permit only", x_ok == 1'b0 && y_ok == 1'b1);

    apply(entry(1, 1'b1, 3, 1'b1), 1'b1, 4, 5'b11111, 4'b0000);
    check("down phase takes down_port", esc_port == 3'd3);
    check("down phase stays down", esc_down == 1'b1);

    apply(entry(7, 1'b1, 7, 1'b1), 1'b0, 4, 5'b11111, 4'b1111);
    check("unused entry faults", fault == 1'b1);

    apply(entry(2, 1'b1, 0, 1'b1), 1'b0, 2, 5'b11111, 4'b0000);
    check("own port faults", fault == 1'b1);

    apply(entry(2, 1'b1, 0, 1'b1), 1'b0, 0, 5'b11011, 4'b0000);
    check("hop to a down output faults", fault == 1'b1);

    // EXHAUSTIVE
    for (int value = 0; value < 256; value++) begin
      for (int ph = 0; ph < 2; ph++) begin
        for (int port = 0; port < 5; port++) begin
          for (int up = 0; up < 32; up++) begin
            for (int down = 0; down < 16; down++) begin
              for (int b = 0; b < 4; b++) begin
                int  hop;
                bit  hop_down;
                bit  hop_fault;

                table_word = $urandom;
                table_word[8*b +: 8] = 8'(value);
                byte_select = 2'(b);
                phase = 1'(ph);
                port_id = 3'(port);
                out_up = 5'(up);
                down_links = 4'(down);
                #1;

                hop = (ph != 0) ? (value >> 4) & 7 : value & 7;
                hop_down = ph == 1 || (hop < 4 && down[hop]);
                hop_fault = hop > 4 || hop == port || !up[hop];
                check("hop", esc_port == 3'(hop));
                check("phase", esc_down == hop_down);
                check("permits", x_ok == value[3] && y_ok == value[7]);
                check("fault", fault == hop_fault);
              end
            end
          end
        end
      end
    end

    $display("route_compute: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "route_compute checks failed");
    end
    $finish;
  end

endmodule
