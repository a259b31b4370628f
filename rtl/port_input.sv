// Input side of a router port with its flit buffer, routes and allocation requests.
module port_input
  import carnac_pkg::*;
#(
  parameter bit HAS_ECC    = 1'b1,
  parameter int FLIT_WIDTH = HAS_ECC ? 576 : 512
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic                    in_valid,
  input  logic                    in_head,
  input  logic                    in_tail,
  input  logic [2:0]              in_vc,
  input  logic [FLIT_WIDTH-1:0]   in_data,
  input  logic                    link_up,
  input  logic                    credit_open,     // both alive pins high, and the neighbour's a cycle ago
  output logic                    credit_valid,
  output logic [2:0]              credit_vc,
  input  logic [2:0]              cfg_port_id,
  input  logic [4:0]              cfg_node_x,
  input  logic [4:0]              cfg_node_y,
  input  logic [4:0]              cfg_out_up,
  input  logic [3:0]              cfg_down_links,
  input  logic [5:0]              cfg_ql_th,
  input  logic [15:0]             cfg_wt_th,
  input  logic [15:0]             cfg_t_out,
  input  logic                    cfg_tbl_req,
  input  logic                    cfg_tbl_we,
  input  logic [7:0]              cfg_tbl_addr,
  input  logic [31:0]             cfg_tbl_wdata,
  output logic                    cfg_tbl_ack,
  output logic [31:0]             cfg_tbl_rdata,
  output logic [3:0]              ev_corrected,
  output logic [3:0]              ev_uncorrectable,
  output logic                    ev_route_drop,
  output logic                    ev_overflow,
  output logic [VC_COUNT-1:0]     va_req_valid,
  output logic [5*VC_COUNT-1:0]   va_req_mask,
  output logic [3*VC_COUNT-1:0]   va_req_esc_port,
  output logic [VC_COUNT-1:0]     va_req_eligible,
  output logic [VC_COUNT-1:0]     va_next_valid,
  output logic [5*VC_COUNT-1:0]   va_next_mask,
  output logic [3*VC_COUNT-1:0]   va_next_esc_port,
  input  logic [VC_COUNT-1:0]     va_grant,
  output logic [VC_COUNT-1:0]     sa_front_valid,
  output logic [VC_COUNT-1:0]     sa_front_tail,
  input  logic [VC_COUNT-1:0]     sa_grant,
  output logic [511:0]            xbar_rd_data,
  output logic                    xbar_rd_head,
  output logic                    xbar_rd_tail,
  output logic                    xbar_rd_poison,
  output logic                    xbar_rd_esc_down
);

  localparam int  V          = VC_COUNT;
  localparam int  SLOT_BITS  = $clog2(DEPTH);
  localparam int  COUNT_BITS = $clog2(DEPTH + 1);
  localparam bit  LOCAL      = !HAS_ECC;           // only the local port has no link code

  function automatic logic [V-1:0] lowest(input logic [V-1:0] request);
    return request & (~request + 1'b1);
  endfunction

  function automatic logic [5:0] entry_address(input int vc, input logic [SLOT_BITS-1:0] slot);
    return 6'(vc * DEPTH) + 6'(slot);
  endfunction

  // PER-VC STATE
  logic [V-1:0][SLOT_BITS-1:0]  write_slot;
  logic [V-1:0][SLOT_BITS-1:0]  read_slot;
  logic [V-1:0][COUNT_BITS-1:0] fill;
  logic [V-1:0][COUNT_BITS-1:0] claim;
  logic [V-1:0]                 vc_full;
  logic [V-1:0]                 retry_valid;
  logic [V-1:0]                 retry_front;
  logic [V-1:0][SLOT_BITS-1:0]  retry_slot;
  logic [V-1:0][4:0]            retry_dest_x;
  logic [V-1:0][4:0]            retry_dest_y;
  logic [V-1:0]                 retry_phase;
  logic [V-1:0]                 front_head;
  logic [V-1:0]                 front_tail;
  logic [V-1:0]                 front_poison;
  logic [V-1:0]                 front_esc_down;
  logic [V-1:0]                 front_dropping;

  // INPUT PORT REGISTER
  logic                  in_valid_q;
  logic                  in_head_q;
  logic                  in_tail_q;
  logic [2:0]            in_vc_q;
  logic [FLIT_WIDTH-1:0] in_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid & link_up;
    end
  end

  always_ff @(posedge clk) begin
    in_head_q <= in_head;
    in_tail_q <= in_tail;
    in_vc_q <= in_vc;
    in_data_q <= in_data;
  end

  // SEC-DED DECODE
  logic [511:0] corrected_data;
  logic [7:0]   word_uncorrectable;

  if (HAS_ECC) begin : g_decode
    logic [7:0] word_corrected;

    for (genvar w = 0; w < 8; w++) begin : g_word
      ecc_decode72 u_decode (
        .codeword      (in_data_q[72*w +: 72]),
        .data          (corrected_data[64*w +: 64]),
        .corrected     (word_corrected[w]),
        .uncorrectable (word_uncorrectable[w])
      );
    end

    function automatic logic [3:0] word_count(input logic [7:0] flags);
      word_count = '0;
      for (int w = 0; w < 8; w++) begin
        word_count = word_count + 4'(flags[w]);
      end
    endfunction

    always_ff @(posedge clk) begin
      if (!rst_n || !in_valid_q) begin
        ev_corrected <= '0;
        ev_uncorrectable <= '0;
      end else begin
        ev_corrected <= word_count(word_corrected);
        ev_uncorrectable <= word_count(word_uncorrectable);
      end
    end
  end else begin : g_plain
    assign corrected_data = in_data_q[511:0];
    assign word_uncorrectable = '0;
    assign ev_corrected = '0;
    assign ev_uncorrectable = '0;
  end

  // ADMISSION
  // A non-head flit is stored only inside an open packet, so a queue never holds
  // a packet without its head.
  logic [V-1:0] arrive;
  logic [V-1:0] packet_open;
  logic [V-1:0] unclosed;         // packet cut short, poisoned tail still to be written
  logic [V-1:0] close_request;
  logic [V-1:0] close_select;
  logic         accept;
  logic         close_go;

  for (genvar v = 0; v < V; v++) begin : g_arrival
    assign arrive[v] = in_valid_q && in_vc_q == 3'(v);
    assign vc_full[v] = claim[v] >= COUNT_BITS'(DEPTH);
  end

  assign accept = |(arrive & ~vc_full & ~unclosed & ({V{in_head_q}} | packet_open));
  assign close_request = unclosed & ~vc_full;
  assign close_go = !in_valid_q && close_request != '0;
  assign close_select = lowest(close_request);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_overflow <= 1'b0;
    end else begin
      ev_overflow <= in_valid_q & !accept;
    end
  end

  // OPEN PACKETS
  // A packet is cut when a flit inside it is dropped or when the link goes down,
  // and every cut packet gets a poisoned tail once its VC has room.
  logic [V-1:0] cut;
  logic [V-1:0] open_after;

  assign cut = arrive & packet_open & {V{!accept}};
  assign open_after = (packet_open & ~arrive) | (arrive & {V{accept & !in_tail_q}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_open <= '0;
      unclosed <= '0;
    end else begin
      packet_open <= link_up ? open_after : '0;
      unclosed <= (unclosed & ~({V{close_go}} & close_select)) | cut | (link_up ? '0 : open_after);
    end
  end

  // DECODE REGISTER
  logic          decode_clk;
  logic          decode_valid;
  logic [V-1:0]  decode_vc;      // one-hot
  logic          decode_head;
  logic          decode_tail;
  logic          decode_poison;
  logic          decode_header_bad;
  logic [511:0]  decode_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
    end else begin
      decode_valid <= accept | close_go;
    end
  end

  clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (in_valid_q | close_go | !rst_n),
    .test_enable (scan_en | test_mode),
    .gated_clk   (decode_clk)
  );

  // A closing tail carries zero data, so its load shares the reset clear.
  always_ff @(posedge decode_clk) begin
    if (!rst_n || close_go) begin
      decode_data <= '0;
    end else begin
      decode_data <= corrected_data;
    end
    decode_vc <= close_go ? close_select : arrive;
    decode_head <= in_head_q & !close_go;
    decode_tail <= in_tail_q | close_go;
    decode_poison <= (word_uncorrectable != '0) | close_go;
    decode_header_bad <= word_uncorrectable[0];
  end

  for (genvar v = 0; v < V; v++) begin : g_claim
    assign claim[v] = fill[v] + COUNT_BITS'(decode_valid & decode_vc[v]);
  end

  // BUFFER WRITE
  logic [V-1:0] write_valid;
  logic [5:0]   write_address;
  logic [4:0]   header_dest_x;
  logic [4:0]   header_dest_y;
  logic         header_phase;
  logic         header_fault;

  assign write_valid = {V{decode_valid}} & decode_vc;
  assign header_dest_x = decode_data[HDR_DEST_X_LSB +: 5];
  assign header_dest_y = decode_data[HDR_DEST_Y_LSB +: 5];
  assign header_phase = decode_data[HDR_PHASE_BIT];
  assign header_fault = decode_header_bad || (LOCAL && {header_dest_y, header_dest_x} == {cfg_node_y, cfg_node_x});

  always_comb begin
    write_address = '0;
    for (int v = 0; v < V; v++) begin
      write_address = write_address | ({6{decode_vc[v]}} & entry_address(v, write_slot[v]));
    end
  end

  // TABLE LOOKUP
  // Firmware access wins the table, then a pending head at the front of its VC,
  // then the head in the decode register, then any other pending head.
  logic                 arrival_lookup;
  logic                 use_arrival;
  logic [V-1:0]         front_retry;
  logic [V-1:0]         retry_select;
  logic [SLOT_BITS-1:0] arrival_slot;
  logic [SLOT_BITS-1:0] retry_slot_selected;
  logic [4:0]           retry_dest_x_selected;
  logic [4:0]           retry_dest_y_selected;
  logic                 retry_phase_selected;
  logic                 lookup_valid;
  logic [V-1:0]         lookup_vc;
  logic [SLOT_BITS-1:0] lookup_slot;
  logic [4:0]           lookup_dest_x;
  logic [4:0]           lookup_dest_y;
  logic                 lookup_phase;

  assign arrival_lookup = decode_valid & decode_head & !header_fault;
  assign front_retry = retry_valid & retry_front;
  assign retry_select = (front_retry != '0) ? lowest(front_retry) : lowest(retry_valid);
  assign use_arrival = front_retry == '0 && arrival_lookup;

  always_comb begin
    arrival_slot = '0;
    retry_slot_selected = '0;
    retry_dest_x_selected = '0;
    retry_dest_y_selected = '0;
    retry_phase_selected = 1'b0;
    for (int v = 0; v < V; v++) begin
      arrival_slot = arrival_slot | ({SLOT_BITS{decode_vc[v]}} & write_slot[v]);
      retry_slot_selected = retry_slot_selected | ({SLOT_BITS{retry_select[v]}} & retry_slot[v]);
      retry_dest_x_selected = retry_dest_x_selected | ({5{retry_select[v]}} & retry_dest_x[v]);
      retry_dest_y_selected = retry_dest_y_selected | ({5{retry_select[v]}} & retry_dest_y[v]);
      retry_phase_selected = retry_phase_selected | (retry_select[v] & retry_phase[v]);
    end
  end

  assign lookup_valid = !cfg_tbl_req && (use_arrival || retry_valid != '0);
  assign lookup_vc = use_arrival ? decode_vc : retry_select;
  assign lookup_slot = use_arrival ? arrival_slot : retry_slot_selected;
  assign lookup_dest_x = use_arrival ? header_dest_x : retry_dest_x_selected;
  assign lookup_dest_y = use_arrival ? header_dest_y : retry_dest_y_selected;
  assign lookup_phase = use_arrival ? header_phase : retry_phase_selected;

  logic [31:0] table_data;
  logic        firmware_access;

  table_ram u_table (
    .clk          (clk),
    .chip_enable  (cfg_tbl_req | lookup_valid),
    .write_enable (cfg_tbl_req & cfg_tbl_we),
    .address      (cfg_tbl_req ? cfg_tbl_addr : {lookup_dest_y, lookup_dest_x[4:2]}),
    .write_data   (cfg_tbl_wdata),
    .read_data    (table_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      firmware_access <= 1'b0;
      cfg_tbl_ack <= 1'b0;
      cfg_tbl_rdata <= '0;
    end else begin
      firmware_access <= cfg_tbl_req;
      cfg_tbl_ack <= firmware_access;
      if (firmware_access) begin
        cfg_tbl_rdata <= table_data;
      end
    end
  end

  // ROUTE
  // The header phase is used only on the escape VC, because a head that enters
  // escape here starts in the up phase.
  logic                 route_valid;
  logic [V-1:0]         route_vc;
  logic [SLOT_BITS-1:0] route_slot;
  logic [1:0]           route_byte;
  logic                 route_phase;
  logic [2:0]           route_esc_port;
  logic                 route_esc_down;
  logic                 route_x_ok;
  logic                 route_y_ok;
  logic                 route_fault;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      route_valid <= 1'b0;
    end else begin
      route_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    route_vc <= lookup_vc;
    route_slot <= lookup_slot;
    route_byte <= lookup_dest_x[1:0];
    route_phase <= lookup_phase & lookup_vc[V-1];
  end

  route_compute u_route (
    .table_word  (table_data),
    .byte_select (route_byte),
    .phase       (route_phase),
    .port_id     (cfg_port_id),
    .out_up      (cfg_out_up),
    .down_links  (cfg_down_links),
    .esc_port    (route_esc_port),
    .esc_down    (route_esc_down),
    .x_ok        (route_x_ok),
    .y_ok        (route_y_ok),
    .fault       (route_fault)
  );

  // DROP ENGINE
  // One cycle in four is taken from the switch while a faulted packet waits at
  // a front; the front flit of the lowest such VC is discarded in that cycle.
  logic [1:0]   drop_phase;
  logic         drop_cycle_next;
  logic         drop_now;
  logic [V-1:0] discard;

  assign drop_cycle_next = drop_phase == 2'd2 && front_dropping != '0;
  assign discard = drop_now ? lowest(front_dropping) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_phase <= '0;
      drop_now <= 1'b0;
      ev_route_drop <= 1'b0;
    end else begin
      drop_phase <= drop_phase + 2'd1;
      drop_now <= drop_cycle_next;
      ev_route_drop <= (discard & front_head) != '0;
    end
  end

  // VIRTUAL CHANNELS
  for (genvar v = 0; v < V; v++) begin : g_vc
    vc_queue #(
      .VC_INDEX (v)
    ) u_queue (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .test_mode        (test_mode),
      .cfg_port_id      (cfg_port_id),
      .cfg_node_x       (cfg_node_x),
      .cfg_node_y       (cfg_node_y),
      .cfg_out_up       (cfg_out_up),
      .cfg_ql_th        (cfg_ql_th),
      .cfg_wt_th        (cfg_wt_th),
      .cfg_t_out        (cfg_t_out),
      .write_valid      (write_valid[v]),
      .write_head       (decode_head),
      .write_tail       (decode_tail),
      .write_poison     (decode_poison),
      .write_fault      (header_fault),
      .write_dest_x     (header_dest_x),
      .write_dest_y     (header_dest_y),
      .write_phase      (header_phase),
      .write_slot       (write_slot[v]),
      .fill             (fill[v]),
      .route_store      (route_valid & route_vc[v]),
      .route_slot       (route_slot),
      .route_fault      (route_fault),
      .route_esc_port   (route_esc_port),
      .route_esc_down   (route_esc_down),
      .route_x_ok       (route_x_ok),
      .route_y_ok       (route_y_ok),
      .retry_valid      (retry_valid[v]),
      .retry_front      (retry_front[v]),
      .retry_slot       (retry_slot[v]),
      .retry_dest_x     (retry_dest_x[v]),
      .retry_dest_y     (retry_dest_y[v]),
      .retry_phase      (retry_phase[v]),
      .va_req_valid     (va_req_valid[v]),
      .va_req_mask      (va_req_mask[5*v +: 5]),
      .va_req_esc_port  (va_req_esc_port[3*v +: 3]),
      .va_req_eligible  (va_req_eligible[v]),
      .va_next_valid    (va_next_valid[v]),
      .va_next_mask     (va_next_mask[5*v +: 5]),
      .va_next_esc_port (va_next_esc_port[3*v +: 3]),
      .va_grant         (va_grant[v]),
      .sa_grant         (sa_grant[v]),
      .discard          (discard[v]),
      .drop_cycle_next  (drop_cycle_next),
      .sa_front_valid   (sa_front_valid[v]),
      .sa_front_tail    (sa_front_tail[v]),
      .read_slot        (read_slot[v]),
      .front_head       (front_head[v]),
      .front_tail       (front_tail[v]),
      .front_poison     (front_poison[v]),
      .front_esc_down   (front_esc_down[v]),
      .front_dropping   (front_dropping[v])
    );
  end

  // BUFFER READ
  // The grant arrives late, so it only selects between per-VC front addresses.
  logic       read_enable;
  logic [5:0] read_address;

  assign read_enable = sa_grant != '0;

  always_comb begin
    read_address = '0;
    for (int v = 0; v < V; v++) begin
      read_address = read_address | ({6{sa_grant[v]}} & entry_address(v, read_slot[v]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbar_rd_head <= 1'b0;
      xbar_rd_tail <= 1'b0;
      xbar_rd_poison <= 1'b0;
      xbar_rd_esc_down <= 1'b0;
    end else begin
      xbar_rd_head <= (sa_grant & front_head) != '0;
      xbar_rd_tail <= (sa_grant & front_tail) != '0;
      xbar_rd_poison <= (sa_grant & front_poison) != '0;
      xbar_rd_esc_down <= (sa_grant & front_head & front_esc_down) != '0;
    end
  end

  // FLIT BUFFER
  for (genvar w = 0; w < 8; w++) begin : g_buffer
    buffer_ram u_buffer (
      .clk           (clk),
      .write_enable  (decode_valid),
      .write_address (write_address),
      .write_data    (decode_data[64*w +: 64]),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (xbar_rd_data[64*w +: 64])
    );
  end

  // CREDITS
  port_input_credit u_credit (
    .clk          (clk),
    .rst_n        (rst_n),
    .link_up      (link_up),
    .credit_open  (credit_open),
    .closing      (unclosed != '0),
    .spent        (arrive),
    .claim        (claim),
    .credit_valid (credit_valid),
    .credit_vc    (credit_vc)
  );

endmodule
