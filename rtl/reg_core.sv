// Configuration registers, counter reads and table access in the clk domain.
module reg_core
  import carnac_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          request,         // level from reg_clk
  input  logic                          write,
  input  logic [9:0]                    address,         // word address
  input  logic [31:0]                   write_data,
  output logic                          done,
  output logic [31:0]                   read_data,
  output logic [PORTS-1:0]              port_enable,
  output logic [3:0]                    link_live,
  output logic [4:0]                    node_x,
  output logic [4:0]                    node_y,
  output logic [5:0]                    ql_th,
  output logic [15:0]                   wt_th,
  output logic [15:0]                   t_out,
  output logic [3:0]                    down_links,
  output logic [PORTS-1:0]              out_up,
  input  logic [3:0]                    link_up,
  input  logic                          local_up,
  input  logic [3:0]                    in_alive,
  output logic [PORTS-1:0]              tbl_req,
  output logic                          tbl_we,
  output logic [7:0]                    tbl_addr,
  output logic [31:0]                   tbl_wdata,
  input  logic [PORTS-1:0]              tbl_ack,
  input  logic [PORTS-1:0][31:0]        tbl_rdata,
  output logic [PORTS-1:0][5:0]         cnt_clear,
  input  logic [PORTS-1:0][5:0][15:0]   cnt
);

  // WORD ADDRESSES
  localparam logic [9:0] ADDR_PORT_ENABLE = 10'h000;
  localparam logic [9:0] ADDR_LINK_LIVE = 10'h001;
  localparam logic [9:0] ADDR_NODE_COORD = 10'h002;
  localparam logic [9:0] ADDR_QL_TH = 10'h003;
  localparam logic [9:0] ADDR_WT_TH = 10'h004;
  localparam logic [9:0] ADDR_T_OUT = 10'h005;
  localparam logic [9:0] ADDR_LINK_STATUS = 10'h006;
  localparam logic [9:0] ADDR_DOWN_LINKS = 10'h007;
  localparam logic [9:0] ADDR_TABLE_INDEX = 10'h008;
  localparam logic [9:0] ADDR_TABLE_DATA = 10'h009;
  localparam logic [3:0] ADDR_COUNTERS = 4'h1;          // 0x100 to 0x1FC

  // RESET VALUES
  localparam logic [5:0] QL_TH_RESET = 6'(DEPTH / 2);
  localparam logic [15:0] WT_TH_RESET = 16'd24;
  localparam logic [15:0] T_OUT_RESET = 16'd128;

  logic                     request_seen;
  logic                     busy;
  logic                     table_wait;
  logic                     settled;
  logic                     start;
  logic                     execute;
  logic                     write_q;
  logic [9:0]               address_q;
  logic [31:0]              write_data_q;
  logic [7:0]               table_word;
  logic [2:0]               table_port;
  logic                     table_access;
  logic                     counter_hit;
  logic [2:0]               counter_port;
  logic [2:0]               counter_index;
  logic [PORTS-1:0][5:0]    counter_select;
  logic [PORTS-1:0][15:0]   counter_stage;
  logic [15:0]              counter_value;
  logic [31:0]              register_value;
  logic [31:0]              table_value;
  logic [3:0]               in_alive_q;

  // REQUEST CROSSING
  sync_2ff u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_seen)
  );

  // RESTART GUARD
  // No access starts in the first 64 cycles out of a core reset. The front end
  // learns of the reset only through its done synchronizer, so it can still
  // take the read data of an access finished just before the reset, and that
  // data must not change under it.
  logic [5:0] restart_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_count <= '0;
    end else if (restart_count != '1) begin
      restart_count <= restart_count + 6'd1;
    end
  end

  assign start = request_seen & ~busy & ~done & (&restart_count);
  assign execute = busy & settled & ~table_wait;

  // The reg_clk side holds write, address and data steady from before the
  // request rises until done is seen, so they are sampled here without a
  // synchronizer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else if (start) begin
      write_q <= write;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      address_q <= address;
      write_data_q <= write_data;
    end
  end

  // DECODE
  assign counter_hit = address_q[9:6] == ADDR_COUNTERS && address_q[5:3] < 3'(PORTS) && address_q[2:0] < 3'd6;
  assign counter_port = address_q[5:3];
  assign counter_index = address_q[2:0];
  assign table_access = address_q == ADDR_TABLE_DATA && table_port < 3'(PORTS);

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_enable <= '0;
      link_live <= '0;
      node_x <= '0;
      node_y <= '0;
      ql_th <= QL_TH_RESET;
      wt_th <= WT_TH_RESET;
      t_out <= T_OUT_RESET;
      down_links <= '0;
      table_word <= '0;
      table_port <= '0;
    end else if (execute && write_q) begin
      case (address_q)
        ADDR_PORT_ENABLE: port_enable <= write_data_q[PORTS-1:0];
        ADDR_LINK_LIVE: link_live <= write_data_q[3:0];
        ADDR_NODE_COORD: begin
          node_x <= write_data_q[4:0];
          node_y <= write_data_q[12:8];
        end
        ADDR_QL_TH: ql_th <= write_data_q[5:0];
        ADDR_WT_TH: wt_th <= write_data_q[15:0];
        ADDR_T_OUT: t_out <= write_data_q[15:0];
        ADDR_DOWN_LINKS: down_links <= write_data_q[3:0];
        ADDR_TABLE_INDEX: begin
          table_word <= write_data_q[7:0];
          table_port <= write_data_q[10:8];
        end
        default: ;
      endcase
    end
  end

  assign out_up = {local_up, link_up};

  // COUNTER SELECT
  // Each port's counters are narrowed to one in a register of their own, in
  // the cycle after the address is taken, so that the read multiplexer across
  // the die starts from 16 flops per port and not from 96 counter bits.
  for (genvar p = 0; p < PORTS; p++) begin : g_counter_port
    for (genvar c = 0; c < 6; c++) begin : g_counter
      assign counter_select[p][c] = counter_hit && counter_port == 3'(p) && counter_index == 3'(c);
    end

    always_ff @(posedge clk) begin
      counter_stage[p] <= '0;
      for (int c = 0; c < 6; c++) begin
        if (counter_index == 3'(c)) begin
          counter_stage[p] <= cnt[p][c];
        end
      end
    end
  end

  always_comb begin
    counter_value = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (counter_hit && counter_port == 3'(p)) begin
        counter_value = counter_stage[p];
      end
    end
  end

  // LINK STATUS SAMPLE
  // The neighbours' alive pins reach this block from the die's four edges.
  // Read straight into read_data they left the 650 ps after the link input
  // budget for about 300 um of wire and the read multiplexer, which top run
  // 11 missed by 9.2 ps at global route; sampled here first, a read sees
  // them one core cycle later, which the register port's synchronized
  // handshake of several cycles does not show.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_alive_q <= '0;
    end else begin
      in_alive_q <= in_alive;
    end
  end

  // READ VALUE
  always_comb begin
    register_value = '0;
    case (address_q)
      ADDR_PORT_ENABLE: register_value[PORTS-1:0] = port_enable;
      ADDR_LINK_LIVE: register_value[3:0] = link_live;
      ADDR_NODE_COORD: begin
        register_value[4:0] = node_x;
        register_value[12:8] = node_y;
      end
      ADDR_QL_TH: register_value[5:0] = ql_th;
      ADDR_WT_TH: register_value[15:0] = wt_th;
      ADDR_T_OUT: register_value[15:0] = t_out;
      ADDR_LINK_STATUS: register_value[7:0] = {in_alive_q, link_up};
      ADDR_DOWN_LINKS: register_value[3:0] = down_links;
      ADDR_TABLE_INDEX: register_value[10:0] = {table_port, table_word};
      default: register_value[15:0] = counter_value;
    endcase
  end

  always_comb begin
    table_value = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (table_port == 3'(p)) begin
        table_value = tbl_rdata[p];
      end
    end
  end

  // ACCESS SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      settled <= 1'b0;
      table_wait <= 1'b0;
      done <= 1'b0;
      tbl_req <= '0;
      cnt_clear <= '0;
    end else begin
      tbl_req <= '0;
      cnt_clear <= '0;

      if (start) begin
        busy <= 1'b1;
      end
      settled <= busy & ~execute;

      if (execute && table_access) begin
        tbl_req[table_port] <= 1'b1;
        table_wait <= 1'b1;
      end else if (execute) begin
        busy <= 1'b0;
        done <= 1'b1;
        if (write_q) begin
          cnt_clear <= counter_select;
        end
      end

      if (table_wait && |tbl_ack) begin
        busy <= 1'b0;
        table_wait <= 1'b0;
        done <= 1'b1;
      end

      if (done && !request_seen) begin
        done <= 1'b0;
      end
    end
  end

  // READ DATA
  // Kept through a core reset: the front end sees done fall only through its
  // synchronizer, and may still capture a read finished before the reset.
  always_ff @(posedge clk) begin
    if (rst_n && execute && !table_access) begin
      read_data <= register_value;
    end else if (rst_n && table_wait && |tbl_ack) begin
      read_data <= table_value;
    end
  end

  // TABLE PORT
  assign tbl_we = write_q;
  assign tbl_addr = table_word;
  assign tbl_wdata = write_data_q;

endmodule
