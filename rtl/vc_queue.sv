// One virtual channel of the input buffer with its head queue and requests.
module vc_queue
  import carnac_pkg::*;
#(
  parameter  int VC_INDEX   = 0,
  localparam int SLOT_BITS  = $clog2(DEPTH),
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [2:0]            cfg_port_id,
  input  logic [4:0]            cfg_node_x,
  input  logic [4:0]            cfg_node_y,
  input  logic [4:0]            cfg_out_up,
  input  logic [5:0]            cfg_ql_th,
  input  logic [15:0]           cfg_wt_th,
  input  logic [15:0]           cfg_t_out,
  input  logic                  write_valid,
  input  logic                  write_head,
  input  logic                  write_tail,
  input  logic                  write_poison,
  input  logic                  write_fault,      // head route known bad at write
  input  logic [4:0]            write_dest_x,
  input  logic [4:0]            write_dest_y,
  input  logic                  write_phase,
  output logic [SLOT_BITS-1:0]  write_slot,
  output logic [COUNT_BITS-1:0] fill,
  input  logic                  route_store,
  input  logic [SLOT_BITS-1:0]  route_slot,
  input  logic                  route_fault,
  input  logic [2:0]            route_esc_port,
  input  logic                  route_esc_down,
  input  logic                  route_x_ok,
  input  logic                  route_y_ok,
  output logic                  retry_valid,
  output logic                  retry_front,
  output logic [SLOT_BITS-1:0]  retry_slot,
  output logic [4:0]            retry_dest_x,
  output logic [4:0]            retry_dest_y,
  output logic                  retry_phase,
  output logic                  va_req_valid,
  output logic [4:0]            va_req_mask,
  output logic [2:0]            va_req_esc_port,
  output logic                  va_req_eligible,
  output logic                  va_next_valid,
  output logic [4:0]            va_next_mask,
  output logic [2:0]            va_next_esc_port,
  input  logic                  va_grant,
  input  logic                  sa_grant,
  input  logic                  discard,
  input  logic                  drop_cycle_next,  // next cycle belongs to the drop engine
  output logic                  sa_front_valid,
  output logic                  sa_front_tail,
  output logic [SLOT_BITS-1:0]  read_slot,
  output logic                  front_head,
  output logic                  front_tail,
  output logic                  front_poison,
  output logic                  front_esc_down,
  output logic                  front_dropping
);

  localparam logic [SLOT_BITS-1:0] LAST_SLOT = SLOT_BITS'(DEPTH - 1);
  localparam bit                   ESCAPE = VC_INDEX == VC_COUNT - 1;

  function automatic logic [SLOT_BITS-1:0] next_slot(input logic [SLOT_BITS-1:0] slot);
    return (slot == LAST_SLOT) ? '0 : slot + 1'b1;
  endfunction

  function automatic logic [4:0] productive(
    input logic [4:0] dest_x,
    input logic [4:0] dest_y,
    input logic [4:0] node_x,
    input logic [4:0] node_y,
    input logic [2:0] port_id
  );
    logic [4:0] mask;
    mask[PORT_N] = dest_y > node_y;
    mask[PORT_E] = dest_x > node_x;
    mask[PORT_S] = dest_y < node_y;
    mask[PORT_W] = dest_x < node_x;
    mask[PORT_L] = dest_x == node_x && dest_y == node_y;
    for (int port = 0; port < PORTS; port++) begin
      if (port_id == 3'(port)) begin
        mask[port] = 1'b0;
      end
    end
    return mask;
  endfunction

  // ENTRY SIDE BITS
  logic [DEPTH-1:0]     entry_head;
  logic [DEPTH-1:0]     entry_tail;
  logic [DEPTH-1:0]     entry_poison;
  logic [DEPTH-1:0]     entry_routed;
  logic [DEPTH-1:0]     entry_fault;
  logic [DEPTH-1:0]     entry_esc_down;
  logic [4:0]           entry_dest_x [DEPTH];
  logic [4:0]           entry_dest_y [DEPTH];
  logic [2:0]           entry_esc_port [DEPTH];
  logic [SLOT_BITS-1:0] queue_slot [DEPTH];      // heads not yet allocated, oldest first

  logic                 side_clk;
  logic [SLOT_BITS-1:0] queue_head;
  logic [SLOT_BITS-1:0] queue_tail;
  logic                 unroute;                 // queue head's escape hop went down

  clock_gate u_side_gate (
    .clk         (clk),
    .enable      (write_valid | route_store | unroute | !rst_n),
    .test_enable (scan_en | test_mode),
    .gated_clk   (side_clk)
  );

  always_ff @(posedge side_clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (unroute && queue_slot[queue_head] == SLOT_BITS'(slot)) begin
        entry_routed[slot] <= 1'b0;
      end
      if (write_valid && write_slot == SLOT_BITS'(slot)) begin
        entry_head[slot] <= write_head;
        entry_tail[slot] <= write_tail;
        entry_poison[slot] <= write_poison;
        entry_dest_x[slot] <= write_dest_x;
        entry_dest_y[slot] <= write_dest_y;
        entry_routed[slot] <= write_fault;
        entry_fault[slot] <= write_fault;
      end
      if (route_store && route_slot == SLOT_BITS'(slot)) begin
        entry_routed[slot] <= 1'b1;
        entry_fault[slot] <= route_fault;
        entry_esc_port[slot] <= route_esc_port;
        entry_esc_down[slot] <= route_esc_down;
      end
      if (write_valid && write_head && queue_tail == SLOT_BITS'(slot)) begin
        queue_slot[slot] <= write_slot;
      end
    end
  end

  // FRONT ENTRY
  logic                 moved;
  logic                 front_faulted;
  logic [SLOT_BITS-1:0] read_next;
  logic                 drop_active;

  assign moved = sa_grant | discard;
  assign read_next = next_slot(read_slot);
  assign front_head = entry_head[read_slot];
  assign front_tail = entry_tail[read_slot];
  assign front_poison = entry_poison[read_slot];
  assign front_esc_down = entry_esc_down[read_slot];
  assign front_faulted = front_head && entry_routed[read_slot] && entry_fault[read_slot];
  assign front_dropping = fill != '0 && (drop_active || front_faulted);

  // HEAD QUEUE
  logic                  queue_push;
  logic                  queue_pop;
  logic [COUNT_BITS-1:0] queue_count;

  assign queue_push = write_valid & write_head;
  assign queue_pop = va_grant | (discard & front_head);

  // CANDIDATES
  // The first three queued heads are read so that a grant only picks between two
  // precomputed candidate sets. A route stored at this edge is bypassed in.
  logic [2:0][SLOT_BITS-1:0] candidate_slot;
  logic [2:0]                candidate_hit;
  logic [2:0]                candidate_routed;
  logic [2:0]                candidate_ready;
  logic [2:0]                candidate_faulted;
  logic [2:0]                candidate_hop_up;
  logic [2:0][4:0]           candidate_mask;
  logic [2:0][4:0]           candidate_permit;
  logic [2:0][2:0]           candidate_esc_port;

  assign candidate_slot[0] = queue_slot[queue_head];
  assign candidate_slot[1] = queue_slot[next_slot(queue_head)];
  assign candidate_slot[2] = queue_slot[next_slot(next_slot(queue_head))];

  logic [7:0] hop_up;

  assign hop_up = {3'b000, cfg_out_up};

  for (genvar k = 0; k < 3; k++) begin : g_candidate
    assign candidate_hit[k] = route_store && route_slot == candidate_slot[k];
    assign candidate_routed[k] = entry_routed[candidate_slot[k]] | candidate_hit[k];
    assign candidate_faulted[k] = candidate_hit[k] ? route_fault : entry_fault[candidate_slot[k]];
    assign candidate_hop_up[k] = hop_up[candidate_esc_port[k]];
    assign candidate_ready[k] = queue_count > COUNT_BITS'(k) && candidate_routed[k] && !candidate_faulted[k]
                                && candidate_hop_up[k];
    assign candidate_mask[k] = productive(entry_dest_x[candidate_slot[k]], entry_dest_y[candidate_slot[k]],
                                          cfg_node_x, cfg_node_y, cfg_port_id) & candidate_permit[k];
    assign candidate_esc_port[k] = candidate_hit[k] ? route_esc_port : entry_esc_port[candidate_slot[k]];
  end

  logic       first_ready;
  logic       second_ready;
  logic [4:0] first_mask;
  logic [4:0] second_mask;
  logic [2:0] first_esc_port;
  logic [2:0] second_esc_port;

  assign first_ready = queue_pop ? candidate_ready[1] : candidate_ready[0];
  assign second_ready = queue_pop ? candidate_ready[1] & candidate_ready[2] : candidate_ready[0] & candidate_ready[1];
  assign first_mask = queue_pop ? candidate_mask[1] : candidate_mask[0];
  assign second_mask = queue_pop ? candidate_mask[2] : candidate_mask[1];
  assign first_esc_port = queue_pop ? candidate_esc_port[1] : candidate_esc_port[0];
  assign second_esc_port = queue_pop ? candidate_esc_port[2] : candidate_esc_port[1];

  // ROUTE RETRY
  // A routed head whose escape hop has gone down is looked up again, so that a
  // rewritten table or a route fault frees its VC. A head popped in this cycle
  // was allocated before it lost its route, so it is not looked up.
  assign unroute = queue_count != '0 && candidate_routed[0] && !candidate_faulted[0] && !candidate_hop_up[0];
  assign retry_valid = queue_count != '0 && !candidate_routed[0] && !queue_pop;
  assign retry_front = candidate_slot[0] == read_slot;
  assign retry_slot = candidate_slot[0];
  assign retry_dest_x = entry_dest_x[candidate_slot[0]];
  assign retry_dest_y = entry_dest_y[candidate_slot[0]];

  // The header phase matters only on the escape VC, so only it keeps one.
  if (ESCAPE) begin : g_phase
    logic [DEPTH-1:0] entry_phase;

    always_ff @(posedge side_clk) begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (write_valid && write_slot == SLOT_BITS'(slot)) begin
          entry_phase[slot] <= write_phase;
        end
      end
    end

    assign retry_phase = entry_phase[candidate_slot[0]];
  end else begin : g_adaptive
    assign retry_phase = 1'b0;
  end

  // ADAPTIVE PERMITS
  // Only adaptive VCs keep the permits, because the allocator never reads the
  // mask of the escape VC.
  if (!ESCAPE) begin : g_permit
    logic [DEPTH-1:0] entry_x_ok;
    logic [DEPTH-1:0] entry_y_ok;

    always_ff @(posedge side_clk) begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (route_store && route_slot == SLOT_BITS'(slot)) begin
          entry_x_ok[slot] <= route_x_ok;
          entry_y_ok[slot] <= route_y_ok;
        end
      end
    end

    for (genvar k = 0; k < 3; k++) begin : g_candidate
      logic x_ok;
      logic y_ok;

      assign x_ok = candidate_hit[k] ? route_x_ok : entry_x_ok[candidate_slot[k]];
      assign y_ok = candidate_hit[k] ? route_y_ok : entry_y_ok[candidate_slot[k]];
      assign candidate_permit[k] = {1'b1, x_ok, y_ok, x_ok, y_ok};   // L, W, S, E, N
    end
  end else begin : g_no_permit
    logic unused_permit;

    assign unused_permit = route_x_ok | route_y_ok;
    assign candidate_permit = '1;
  end

  // ESCAPE ELIGIBILITY
  logic eligible_next;

  // The count stops one above the largest threshold, so 0xFFFF can be passed.
  if (!ESCAPE) begin : g_wait
    logic [16:0] wait_count;
    logic        waiting;
    logic        over_threshold;

    assign waiting = fill != '0 && front_head;
    assign over_threshold = (6'(fill) > cfg_ql_th && wait_count > 17'(cfg_wt_th)) || wait_count > 17'(cfg_t_out);
    assign eligible_next = !queue_pop && candidate_ready[0] && candidate_slot[0] == read_slot && over_threshold;

    always_ff @(posedge clk) begin
      if (!rst_n || moved || !waiting) begin
        wait_count <= '0;
      end else if (!wait_count[16]) begin
        wait_count <= wait_count + 17'd1;
      end
    end
  end else begin : g_escape
    assign eligible_next = 1'b0;
  end

  // SWITCH REQUEST
  // Precomputed for both outcomes so that the late grant only drives the final mux.
  // The rest of a dropped packet never requests, because the next packet may
  // already hold an output VC.
  logic blocked;
  logic stay_valid;
  logic stay_tail;
  logic move_valid;
  logic move_tail;
  logic tail_after;

  assign blocked = drop_cycle_next || (discard ? !front_tail : drop_active);
  assign tail_after = (fill == COUNT_BITS'(1)) ? write_tail : entry_tail[read_next];
  assign move_valid = !blocked && (fill > COUNT_BITS'(1) || (fill == COUNT_BITS'(1) && write_valid));
  assign move_tail = move_valid & tail_after;
  assign stay_valid = discard ? move_valid : !blocked && (fill != '0 || write_valid);
  assign stay_tail = discard ? move_tail : stay_valid & ((fill == '0) ? write_tail : front_tail);

  // POINTERS AND STATE
  logic [COUNT_BITS-1:0] fill_written;

  assign fill_written = fill + COUNT_BITS'(write_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot <= '0;
      fill <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      drop_active <= 1'b0;
      va_req_valid <= 1'b0;
      va_req_mask <= '0;
      va_req_esc_port <= '0;
      va_req_eligible <= 1'b0;
      va_next_valid <= 1'b0;
      va_next_mask <= '0;
      va_next_esc_port <= '0;
      sa_front_valid <= 1'b0;
      sa_front_tail <= 1'b0;
    end else begin
      if (write_valid) begin
        write_slot <= next_slot(write_slot);
      end
      if (moved) begin
        read_slot <= read_next;
        fill <= fill_written - COUNT_BITS'(1);
      end else begin
        fill <= fill_written;
      end

      if (queue_push) begin
        queue_tail <= next_slot(queue_tail);
      end
      if (queue_pop) begin
        queue_head <= next_slot(queue_head);
      end
      queue_count <= queue_count + COUNT_BITS'(queue_push) - COUNT_BITS'(queue_pop);

      if (discard) begin
        drop_active <= !front_tail;
      end

      va_req_valid <= first_ready;
      va_req_mask <= {5{first_ready}} & first_mask;
      va_req_esc_port <= {3{first_ready}} & first_esc_port;
      va_req_eligible <= eligible_next;
      va_next_valid <= second_ready;
      va_next_mask <= {5{second_ready}} & second_mask;
      va_next_esc_port <= {3{second_ready}} & second_esc_port;

      sa_front_valid <= sa_grant ? move_valid : stay_valid;
      sa_front_tail <= sa_grant ? move_tail : stay_tail;
    end
  end

endmodule
