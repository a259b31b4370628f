module mesh_port_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import carnac_pkg::*;
  import carnac_ref_pkg::*;

  localparam int V = VC_COUNT;
  localparam int NODE_X = 4;
  localparam int NODE_Y = 4;
  localparam int SPAN = 8;               // destinations 0 to 7 in x and y
  localparam int RING = 64;
  localparam int WATCHDOG_CYCLES = 60000;
  localparam int DRAIN_LIMIT = 2000;

  typedef struct {
    int dest_x;
    int dest_y;
    logic [4:0] mask;
    logic [2:0] esc_port;
    bit esc_down;
    longint arrival;
  } head_t;

  typedef struct {
    logic [511:0] data;
    bit head;
    bit tail;
    bit esc_down;
    longint arrival;
  } stored_t;

  typedef struct {
    logic [575:0] data;
    logic [511:0] plain;
    bit head;
    bit tail;
    int vc;
    int dest_x;
    int dest_y;
    bit phase;
    bit header_bad;
  } send_t;

  // CLOCK AND RESET
  real period_ns;
  string test_name;
  logic clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  // PARTITION PORTS
  logic           link_in_valid;
  logic           link_in_head;
  logic           link_in_tail;
  logic [2:0]     link_in_vc;
  logic [575:0]   link_in_data;
  logic           link_in_credit_valid;
  logic [2:0]     link_in_credit_vc;
  logic           link_in_alive;
  logic           link_out_valid;
  logic           link_out_head;
  logic           link_out_tail;
  logic [2:0]     link_out_vc;
  logic [575:0]   link_out_data;
  logic           link_out_credit_valid;
  logic [2:0]     link_out_credit_vc;
  logic           link_out_alive;

  logic [2:0]     cfg_port_id;
  logic [4:0]     cfg_node_x;
  logic [4:0]     cfg_node_y;
  logic           cfg_enable;
  logic           cfg_link_live;
  logic [4:0]     cfg_out_up;
  logic [3:0]     cfg_down_links;
  logic [5:0]     cfg_ql_th;
  logic [15:0]    cfg_wt_th;
  logic [15:0]    cfg_t_out;
  logic           cfg_tbl_req;
  logic           cfg_tbl_we;
  logic [7:0]     cfg_tbl_addr;
  logic [31:0]    cfg_tbl_wdata;
  logic           cfg_tbl_ack;
  logic [31:0]    cfg_tbl_rdata;
  logic [5:0]     cfg_cnt_clear;
  logic [95:0]    cfg_cnt;
  logic           cfg_link_up;

  logic [V-1:0]   va_req_valid;
  logic [5*V-1:0] va_req_mask;
  logic [3*V-1:0] va_req_esc_port;
  logic [V-1:0]   va_req_eligible;
  logic [V-1:0]   va_next_valid;
  logic [5*V-1:0] va_next_mask;
  logic [3*V-1:0] va_next_esc_port;
  logic [V-1:0]   va_grant;

  logic [V-1:0]   sa_front_valid;
  logic [V-1:0]   sa_front_tail;
  logic [V-1:0]   sa_grant;
  logic [V-1:0]   sa_credit_avail;
  logic           sa_out_grant_valid;
  logic [2:0]     sa_out_grant_vc;

  logic [511:0]   xbar_rd_data;
  logic           xbar_rd_head;
  logic           xbar_rd_tail;
  logic           xbar_rd_poison;
  logic           xbar_rd_esc_down;
  logic           xbar_tx_valid;
  logic           xbar_tx_head;
  logic           xbar_tx_tail;
  logic           xbar_tx_poison;
  logic           xbar_tx_phase;
  logic [2:0]     xbar_tx_vc;
  logic [511:0]   xbar_tx_data;

  mesh_port dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .scan_in               (scan_in),
    .scan_out              (scan_out),
    .link_in_valid         (link_in_valid),
    .link_in_head          (link_in_head),
    .link_in_tail          (link_in_tail),
    .link_in_vc            (link_in_vc),
    .link_in_data          (link_in_data),
    .link_in_credit_valid  (link_in_credit_valid),
    .link_in_credit_vc     (link_in_credit_vc),
    .link_in_alive         (link_in_alive),
    .link_out_valid        (link_out_valid),
    .link_out_head         (link_out_head),
    .link_out_tail         (link_out_tail),
    .link_out_vc           (link_out_vc),
    .link_out_data         (link_out_data),
    .link_out_credit_valid (link_out_credit_valid),
    .link_out_credit_vc    (link_out_credit_vc),
    .link_out_alive        (link_out_alive),
    .cfg_port_id           (cfg_port_id),
    .cfg_node_x            (cfg_node_x),
    .cfg_node_y            (cfg_node_y),
    .cfg_enable            (cfg_enable),
    .cfg_link_live         (cfg_link_live),
    .cfg_out_up            (cfg_out_up),
    .cfg_down_links        (cfg_down_links),
    .cfg_ql_th             (cfg_ql_th),
    .cfg_wt_th             (cfg_wt_th),
    .cfg_t_out             (cfg_t_out),
    .cfg_tbl_req           (cfg_tbl_req),
    .cfg_tbl_we            (cfg_tbl_we),
    .cfg_tbl_addr          (cfg_tbl_addr),
    .cfg_tbl_wdata         (cfg_tbl_wdata),
    .cfg_tbl_ack           (cfg_tbl_ack),
    .cfg_tbl_rdata         (cfg_tbl_rdata),
    .cfg_cnt_clear         (cfg_cnt_clear),
    .cfg_cnt               (cfg_cnt),
    .cfg_link_up           (cfg_link_up),
    .va_req_valid          (va_req_valid),
    .va_req_mask           (va_req_mask),
    .va_req_esc_port       (va_req_esc_port),
    .va_req_eligible       (va_req_eligible),
    .va_next_valid         (va_next_valid),
    .va_next_mask          (va_next_mask),
    .va_next_esc_port      (va_next_esc_port),
    .va_grant              (va_grant),
    .sa_front_valid        (sa_front_valid),
    .sa_front_tail         (sa_front_tail),
    .sa_grant              (sa_grant),
    .sa_credit_avail       (sa_credit_avail),
    .sa_out_grant_valid    (sa_out_grant_valid),
    .sa_out_grant_vc       (sa_out_grant_vc),
    .xbar_rd_data          (xbar_rd_data),
    .xbar_rd_head          (xbar_rd_head),
    .xbar_rd_tail          (xbar_rd_tail),
    .xbar_rd_poison        (xbar_rd_poison),
    .xbar_rd_esc_down      (xbar_rd_esc_down),
    .xbar_tx_valid         (xbar_tx_valid),
    .xbar_tx_head          (xbar_tx_head),
    .xbar_tx_tail          (xbar_tx_tail),
    .xbar_tx_poison        (xbar_tx_poison),
    .xbar_tx_phase         (xbar_tx_phase),
    .xbar_tx_vc            (xbar_tx_vc),
    .xbar_tx_data          (xbar_tx_data)
  );

  // BENCH STATE
  // Rings rather than queues in arrays, which Verilator 5.046 does not keep reliably.
  longint  cycle;
  int      errors;
  int      port_id;
  logic [7:0] table_model [1024];

  head_t   pending [V][RING];      // heads not yet allocated, oldest first
  int      pending_first [V];
  int      pending_count [V];
  stored_t stored [V][RING];       // flits in the buffer, front first
  int      stored_first [V];
  int      stored_count [V];
  send_t   outbox [RING * 4];      // flits still to be sent, in order
  int      outbox_first;
  int      outbox_count;

  int      credits [V];
  int      allocated [V];          // packets given an output VC and not yet sent to the tail
  bit      alloc_enable [V];
  int      alloc_percent;
  int      switch_percent;
  bit      checked_front [V];      // sa_front_valid is held to the buffer model
  bit      sa_granted [V];
  bit      va_granted [V];
  int      packet_id;

  // drop watch
  bit      watch_drops;
  longint  drop_cycles [$];
  longint  drop_arrivals [$];
  int      drop_lengths [$];
  bit      drop_header_bad [$];

  // CLOCK AND WATCHDOG
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.3;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(period_ns * WATCHDOG_CYCLES);
        $display("BENCH FAIL watchdog: no verdict after %0d cycles", WATCHDOG_CYCLES);
        $finish;
      end
    join_none
  end

  // CHECKS
  function automatic void fail(string what);
    errors++;
    $display("BENCH FAIL cycle %0d, port %0d: %s", cycle, port_id, what);
    if (errors > 20) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endfunction

  function automatic logic [7:0] entry_of(int dest_x, int dest_y);
    return table_model[table_index(dest_x, dest_y)];
  endfunction

  function automatic head_t route_of(int vc, int dest_x, int dest_y, bit phase);
    head_t route;
    logic [7:0] entry = entry_of(dest_x, dest_y);
    bit phase_here = (vc == ESCAPE_VC) ? phase : 1'b0;
    route.dest_x = dest_x;
    route.dest_y = dest_y;
    route.mask = productive_outputs(NODE_X, NODE_Y, dest_x, dest_y, port_id);
    if (vc != ESCAPE_VC) route.mask &= permitted_outputs(entry);
    route.esc_port = 3'(escape_hop(entry, phase_here));
    route.esc_down = escape_phase_out(entry, phase_here, cfg_down_links);
    route.arrival = 0;
    return route;
  endfunction

  function automatic bit faulted(int vc, int dest_x, int dest_y, bit phase);
    return route_fault(entry_of(dest_x, dest_y), port_id, vc, phase, 1'b0, 1'b0, cfg_out_up) != FAULT_NONE;
  endfunction

  // Outputs registered at this edge, against the model after this edge's grants.
  function automatic void check_outputs();
    for (int v = 0; v < V; v++) begin
      head_t first = pending[v][pending_first[v]];
      head_t second = pending[v][(pending_first[v] + 1) % RING];
      bit first_ready = pending_count[v] >= 1 && first.arrival + 3 <= cycle;
      bit second_ready = first_ready && pending_count[v] >= 2 && second.arrival + 3 <= cycle;
      logic [4:0] req_mask = va_req_mask[5*v +: 5];
      logic [2:0] req_esc = va_req_esc_port[3*v +: 3];
      logic [4:0] next_mask = va_next_mask[5*v +: 5];
      logic [2:0] next_esc = va_next_esc_port[3*v +: 3];

      if (va_req_valid[v] !== first_ready) begin
        fail($sformatf("VC %0d va_req_valid %b, expected %b (%0d heads waiting)", v, va_req_valid[v], first_ready,
                       pending_count[v]));
      end else if (first_ready && (req_mask !== first.mask || req_esc !== first.esc_port)) begin
        fail($sformatf("VC %0d candidate 0 to (%0d, %0d): mask %b escape hop %0d, expected %b and %0d", v,
                       first.dest_x, first.dest_y, req_mask, req_esc, first.mask, first.esc_port));
      end
      if (va_next_valid[v] !== second_ready) begin
        fail($sformatf("VC %0d va_next_valid %b, expected %b (%0d heads waiting)", v, va_next_valid[v], second_ready,
                       pending_count[v]));
      end else if (second_ready && (next_mask !== second.mask || next_esc !== second.esc_port)) begin
        fail($sformatf("VC %0d candidate 1 to (%0d, %0d): mask %b escape hop %0d, expected %b and %0d", v,
                       second.dest_x, second.dest_y, next_mask, next_esc, second.mask, second.esc_port));
      end
      if (va_req_eligible[v] !== 1'b0) begin
        fail($sformatf("VC %0d escape-eligible with both thresholds at their maximum", v));
      end
    end

    for (int v = 0; v < V; v++) begin
      stored_t front = stored[v][stored_first[v]];
      bit front_ready = stored_count[v] > 0 && front.arrival + 2 <= cycle;
      if (watch_drops && v == 0 && front_ready && sa_front_valid[0] === 1'b0) begin
        drop_cycles.push_back(cycle);
      end else if (checked_front[v] && sa_front_valid[v] !== front_ready) begin
        fail($sformatf("VC %0d sa_front_valid %b, expected %b (%0d flits stored)", v, sa_front_valid[v], front_ready,
                       stored_count[v]));
      end
      if (checked_front[v] && front_ready && sa_front_valid[v] && sa_front_tail[v] !== front.tail) begin
        fail($sformatf("VC %0d sa_front_tail %b, expected %b", v, sa_front_tail[v], front.tail));
      end
    end

    if (scan_out !== 4'b0000) fail("scan_out is not low");
  endfunction

  // ONE CYCLE
  // Inputs are driven a quarter period after the edge, inside the input budget of the partition ports.
  task automatic step();
    @(posedge clk);
    cycle++;
    #(period_ns / 4.0);

    // grants of the cycle that ended
    for (int v = 0; v < V; v++) begin
      if (va_granted[v]) begin
        pending_first[v] = (pending_first[v] + 1) % RING;
        pending_count[v]--;
      end
      if (sa_granted[v]) begin
        stored_t flit = stored[v][stored_first[v]];
        stored_first[v] = (stored_first[v] + 1) % RING;
        stored_count[v]--;
        if (xbar_rd_data !== flit.data || xbar_rd_head !== flit.head || xbar_rd_tail !== flit.tail ||
            xbar_rd_poison !== 1'b0) begin
          fail($sformatf("VC %0d read flit: head %b tail %b poison %b, data %s", v, xbar_rd_head, xbar_rd_tail,
                         xbar_rd_poison, (xbar_rd_data === flit.data) ? "as written" : "differs"));
        end
        if (flit.head && xbar_rd_esc_down !== flit.esc_down) begin
          fail($sformatf("VC %0d head read with esc_down %b, expected %b", v, xbar_rd_esc_down, flit.esc_down));
        end
        if (flit.tail) allocated[v]--;
      end
    end

    if (link_in_credit_valid === 1'b1) begin
      if (link_in_credit_vc >= 3'(V)) fail($sformatf("credit for VC %0d", link_in_credit_vc));
      else if (++credits[link_in_credit_vc] > DEPTH) fail($sformatf("VC %0d credited beyond its depth", link_in_credit_vc));
    end

    check_outputs();

    // link input
    link_in_valid = 1'b0;
    link_in_head = 1'($urandom);
    link_in_tail = 1'($urandom);
    link_in_vc = 3'($urandom);
    link_in_data = {18{$urandom}};
    if (outbox_count > 0 && credits[outbox[outbox_first].vc] > 0) begin
      send_t flit = outbox[outbox_first];
      outbox_first = (outbox_first + 1) % (RING * 4);
      outbox_count--;
      credits[flit.vc]--;
      link_in_valid = 1'b1;
      link_in_head = flit.head;
      link_in_tail = flit.tail;
      link_in_vc = 3'(flit.vc);
      link_in_data = flit.data;
      accept_flit(flit, cycle + 1);
    end

    // VC allocation, one register per input VC
    for (int v = 0; v < V; v++) begin
      va_granted[v] = alloc_enable[v] && va_req_valid[v] && allocated[v] < 2 && $urandom_range(99) < alloc_percent;
      if (va_granted[v]) allocated[v]++;
      va_grant[v] = va_granted[v];
    end

    // switch grant, at most one VC
    sa_granted = '{default: 1'b0};
    if ($urandom_range(99) < switch_percent) begin
      int start = $urandom_range(V - 1);
      for (int k = 0; k < V; k++) begin
        int v = (start + k) % V;
        if (sa_front_valid[v] && allocated[v] > 0 && stored_count[v] > 0) begin
          sa_granted[v] = 1'b1;
          break;
        end
      end
    end
    for (int v = 0; v < V; v++) sa_grant[v] = sa_granted[v];
  endtask

  // The flit enters the input port register at edge arrival.
  function automatic void accept_flit(send_t flit, longint arrival);
    bit dropped = flit.header_bad || faulted(flit.vc, flit.dest_x, flit.dest_y, flit.phase);
    if (dropped) begin
      if (flit.head) begin
        drop_arrivals.push_back(arrival);
        drop_lengths.push_back(1);
        drop_header_bad.push_back(flit.header_bad);
      end else begin
        drop_lengths[drop_lengths.size() - 1]++;
      end
      return;
    end
    begin
      head_t route = route_of(flit.vc, flit.dest_x, flit.dest_y, flit.phase);
      stored_t entry;
      route.arrival = arrival;
      entry.data = flit.plain;
      entry.head = flit.head;
      entry.tail = flit.tail;
      entry.esc_down = route.esc_down;
      entry.arrival = arrival;
      stored[flit.vc][(stored_first[flit.vc] + stored_count[flit.vc]) % RING] = entry;
      stored_count[flit.vc]++;
      if (flit.head) begin
        pending[flit.vc][(pending_first[flit.vc] + pending_count[flit.vc]) % RING] = route;
        pending_count[flit.vc]++;
      end
    end
  endfunction

  // A packet is queued whole; its flits go out as credits allow.
  function automatic void queue_packet(int vc, int dest_x, int dest_y, bit phase, int length, bit header_bad);
    packet_id++;
    for (int index = 0; index < length; index++) begin
      send_t flit;
      flit.plain = link_code::payload_flit(packet_id, index, index == 0, dest_x, dest_y, phase);
      flit.data = link_code::encode_flit(flit.plain, 1'b0);
      // Two payload bits of the header word flipped make it uncorrectable and leave the route fields whole.
      if (header_bad && index == 0) flit.data[40] = ~flit.data[40];
      if (header_bad && index == 0) flit.data[41] = ~flit.data[41];
      flit.head = index == 0;
      flit.tail = index == length - 1;
      flit.vc = vc;
      flit.dest_x = dest_x;
      flit.dest_y = dest_y;
      flit.phase = phase;
      flit.header_bad = header_bad && index == 0;
      outbox[(outbox_first + outbox_count) % (RING * 4)] = flit;
      outbox_count++;
    end
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) step();
  endtask

  task automatic drain(string what);
    int waited = 0;
    while (outbox_count > 0 || stored_count[0] + stored_count[1] + stored_count[2] > 0) begin
      step();
      if (++waited > DRAIN_LIMIT) begin
        fail($sformatf("%s: traffic did not drain (%0d to send, %0d %0d %0d stored)", what, outbox_count,
                       stored_count[0], stored_count[1], stored_count[2]));
        $finish;
      end
    end
    wait_cycles(4);
  endtask

  // TABLE ACCESS
  task automatic table_access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] read_data);
    cfg_tbl_req = 1'b1;
    cfg_tbl_we = write;
    cfg_tbl_addr = address;
    cfg_tbl_wdata = data;
    step();
    cfg_tbl_req = 1'b0;
    cfg_tbl_we = 1'($urandom);
    if (cfg_tbl_ack !== 1'b0) fail("table acknowledge one edge after the request");
    step();
    if (cfg_tbl_ack !== 1'b1) fail($sformatf("no table acknowledge two edges after the request to word %0d", address));
    read_data = cfg_tbl_rdata;
  endtask

  // Entries are a hash of the destination and the port, drawn among the outputs that are up and not this port.
  function automatic int pick_hop(logic [63:0] seed, logic [4:0] usable);
    int choices [$];
    for (int hop = 0; hop < 5; hop++) if (usable[hop]) choices.push_back(hop);
    return choices[seed % choices.size()];
  endfunction

  task automatic write_table(int fault_rows);
    logic [31:0] read_data;
    logic [4:0] usable = cfg_out_up;
    usable[port_id] = 1'b0;
    for (int y = 0; y < SPAN; y++) begin
      for (int x = 0; x < SPAN; x++) begin
        logic [63:0] seed = mix64({32'(port_id), 16'(y), 16'(x)});
        int up_port = pick_hop(seed, usable);
        int down_port = pick_hop(seed >> 16, usable);
        // Rows from 8 - fault_rows up hold faults: an unused hop, this port, and an output that is down.
        if (y >= SPAN - fault_rows) begin
          case (x % 3)
            0: up_port = HOP_NONE;
            1: up_port = port_id;
            default: up_port = (port_id + 1) % 4;
          endcase
        end
        table_model[table_index(x, y)] = table_entry(up_port, seed[40], down_port, seed[41]);
      end
    end
    for (int y = 0; y < SPAN; y++) begin
      for (int word = 0; word < SPAN / 4; word++) begin
        int base = table_index(4 * word, y);
        logic [31:0] data = {table_model[base + 3], table_model[base + 2], table_model[base + 1], table_model[base]};
        table_access(1'b1, 8'(base / 4), data, read_data);
      end
    end
    for (int y = 0; y < SPAN; y += 3) begin
      int base = table_index(4, y);
      table_access(1'b0, 8'(base / 4), 32'($urandom), read_data);
      if (read_data !== {table_model[base + 3], table_model[base + 2], table_model[base + 1], table_model[base]}) begin
        fail($sformatf("table word %0d reads %h", base / 4, read_data));
      end
    end
  endtask

  // RESET AND CONFIGURATION
  task automatic start_port(int port, logic [4:0] out_up, int fault_rows);
    port_id = port;
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    link_in_alive = 1'b1;
    link_out_credit_valid = 1'b0;
    link_out_credit_vc = '0;
    cfg_port_id = 3'(port);
    cfg_node_x = 5'(NODE_X);
    cfg_node_y = 5'(NODE_Y);
    cfg_enable = 1'b0;
    cfg_link_live = 1'b0;
    cfg_out_up = out_up;
    cfg_down_links = 4'(mix64(64'(port)));
    cfg_ql_th = 6'(DEPTH / 2);
    cfg_wt_th = 16'hffff;
    cfg_t_out = 16'hffff;
    cfg_tbl_req = 1'b0;
    cfg_tbl_we = 1'b0;
    cfg_tbl_addr = '0;
    cfg_tbl_wdata = '0;
    cfg_cnt_clear = '0;
    va_grant = '0;
    sa_grant = '0;
    sa_out_grant_valid = 1'b0;
    sa_out_grant_vc = '0;
    xbar_tx_valid = 1'b0;
    xbar_tx_head = 1'b0;
    xbar_tx_tail = 1'b0;
    xbar_tx_poison = 1'b0;
    xbar_tx_phase = 1'b0;
    xbar_tx_vc = '0;
    xbar_tx_data = '0;
    link_in_valid = 1'b0;
    link_in_head = 1'b0;
    link_in_tail = 1'b0;
    link_in_vc = '0;
    link_in_data = '0;

    for (int v = 0; v < V; v++) begin
      pending_first[v] = 0;
      pending_count[v] = 0;
      stored_first[v] = 0;
      stored_count[v] = 0;
      credits[v] = 0;
      allocated[v] = 0;
      alloc_enable[v] = 1'b0;
      checked_front[v] = 1'b1;
      sa_granted[v] = 1'b0;
      va_granted[v] = 1'b0;
    end
    outbox_first = 0;
    outbox_count = 0;
    alloc_percent = 0;
    switch_percent = 0;
    watch_drops = 1'b0;
    drop_cycles.delete();
    drop_arrivals.delete();
    drop_lengths.delete();
    drop_header_bad.delete();

    repeat (4) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    write_table(fault_rows);

    // link up and the buffer's whole free space announced
    cfg_enable = 1'b1;
    cfg_link_live = 1'b1;
    for (int waited = 0; credits[0] + credits[1] + credits[2] < V * DEPTH; waited++) begin
      step();
      if (waited > 200) begin
        fail($sformatf("credits %0d %0d %0d after link up", credits[0], credits[1], credits[2]));
        $finish;
      end
    end
    if (cfg_link_up !== 1'b1 || link_out_alive !== 1'b1) fail("link not up with both ends alive");
  endtask

  function automatic logic [15:0] counter(int index);
    return cfg_cnt[16*index +: 16];
  endfunction

  // TESTS
  // Escape and adaptive heads queue up without allocation, then drain with random grants; every cycle the
  // candidates are held to the oldest heads.
  task automatic test_candidates();
    for (int port = 0; port < 4; port++) begin
      start_port(port, 5'b11111, 0);
      for (int round = 0; round < 10; round++) begin
        for (int v = 0; v < V; v++) begin
          int packets = (v == ESCAPE_VC) ? $urandom_range(7, 3) : $urandom_range(5, 2);
          for (int p = 0; p < packets; p++) begin
            queue_packet(v, $urandom_range(SPAN - 1), $urandom_range(SPAN - 1), 1'($urandom),
                         (packets > 5) ? $urandom_range(2, 1) : $urandom_range(3, 1), 1'b0);
          end
        end
        // even rounds allocate only once everything is queued
        alloc_enable = '{default: round % 2 == 1};
        alloc_percent = 30 + 10 * (round % 4);
        switch_percent = 60;
        while (outbox_count > 0) step();
        wait_cycles(4);
        alloc_enable = '{default: 1'b1};
        drain($sformatf("round %0d", round));
      end
      for (int index = 0; index < 6; index++) begin
        if (counter(index) !== 16'd0) fail($sformatf("counter %0d reads %0d on clean traffic", index, counter(index)));
      end
    end
  endtask

  // A head parked at the front of VC 0 marks the drop cycles: its sa_front_valid falls in those alone.
  task automatic test_drops();
    for (int port = 0; port < 4; port += 3) begin
      int expected_drops = 0;
      int expected_bad_words = 0;
      int offsets [8] = '{default: 0};
      int gap = 0;
      start_port(port, 5'b11111 & ~(5'b1 << ((port + 1) % 4)), 2);
      checked_front[ESCAPE_VC] = 1'b0;
      queue_packet(0, 1, 2, 1'b0, 1, 1'b0);
      wait_cycles(6);
      watch_drops = 1'b1;

      // single-flit heads nine cycles apart, so that arrivals meet every phase of the drop cycles
      for (int k = 0; k < 16; k++) begin
        bit header_bad = k % 4 == 3;
        int dest_x = header_bad ? $urandom_range(SPAN - 1) : k % 3 + 3 * (k % 2);
        queue_packet(ESCAPE_VC, dest_x, header_bad ? $urandom_range(5) : SPAN - 1 - (k % 2), 1'b0, 1, header_bad);
        expected_drops++;
        expected_bad_words += header_bad;
        wait_cycles(9);
      end
      // longer packets lose one flit per drop cycle
      for (int k = 0; k < 4; k++) begin
        queue_packet(ESCAPE_VC, 3 * (k % 3), SPAN - 1, 1'b0, 2 + k, 1'b0);
        expected_drops++;
        wait_cycles(4 * (2 + k) + 9);
      end
      wait_cycles(8);
      watch_drops = 1'b0;

      // every dropped flit takes exactly one drop cycle, in the window after its fault is stored
      $display("port %0d: %0d packets dropped in %0d drop cycles", port, drop_arrivals.size(), drop_cycles.size());
      if (drop_cycles.size() != drop_lengths.sum()) begin
        fail($sformatf("%0d drop cycles for %0d dropped flits", drop_cycles.size(), drop_lengths.sum()));
      end else begin
        int next = 0;
        foreach (drop_arrivals[p]) begin
          longint stored_edge = drop_arrivals[p] + (drop_header_bad[p] ? 2 : 3);
          longint first = drop_cycles[next];
          if (first < stored_edge + 1 || first > stored_edge + 4) begin
            fail($sformatf("packet entering at edge %0d (fault stored at %0d) dropped from edge %0d", drop_arrivals[p],
                           stored_edge, first));
          end else begin
            offsets[first - stored_edge]++;
          end
          for (int index = 1; index < drop_lengths[p]; index++) begin
            if (drop_cycles[next + index] != first + 4 * index) begin
              fail($sformatf("flit %0d of the packet entering at edge %0d dropped at edge %0d, not %0d", index,
                             drop_arrivals[p], drop_cycles[next + index], first + 4 * index));
            end
          end
          next += drop_lengths[p];
        end
        $display("port %0d: drops 1, 2, 3 and 4 edges after the fault is stored: %0d %0d %0d %0d", port, offsets[1],
                 offsets[2], offsets[3], offsets[4]);
      end
      foreach (drop_cycles[i]) begin
        if ((drop_cycles[i] - drop_cycles[0]) % 4 != 0) fail($sformatf("drop cycle at edge %0d out of step", drop_cycles[i]));
      end

      if (counter(COUNTER_ROUTE_DROPS) !== 16'(expected_drops)) begin
        fail($sformatf("route drops counter %0d, expected %0d", counter(COUNTER_ROUTE_DROPS), expected_drops));
      end
      if (counter(COUNTER_UNCORRECTABLE) !== 16'(expected_bad_words)) begin
        fail($sformatf("uncorrectable counter %0d, expected %0d", counter(COUNTER_UNCORRECTABLE), expected_bad_words));
      end
      if (credits[ESCAPE_VC] != DEPTH) fail($sformatf("escape VC holds %0d credits after the drops", credits[ESCAPE_VC]));

      // the parked head still leaves
      alloc_enable = '{default: 1'b1};
      alloc_percent = 100;
      switch_percent = 100;
      drain("after the drops");
      drop_cycles.delete();
      drop_arrivals.delete();
      drop_lengths.delete();
      drop_header_bad.delete();
    end
  endtask

  // MAIN
  initial begin
    cycle = 0;
    errors = 0;
    packet_id = 0;
    port_id = 0;
    rst_n = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "candidates";
    case (test_name)
      "candidates": test_candidates();
      "drops": test_drops();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("%s: %0d cycles", test_name, cycle);
    if (errors != 0) $display("BENCH FAIL %s: %0d errors", test_name, errors);
    else $display("BENCH PASS");
    $finish;
  end

endmodule
