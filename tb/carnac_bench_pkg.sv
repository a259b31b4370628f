package carnac_bench_pkg;

  import carnac_pkg::*;
  import carnac_ref_pkg::*;

  localparam int NODE_X = 5;
  localparam int NODE_Y = 10;
  localparam int ADAPTIVE_VCS = VC_COUNT - 1;
  localparam int RETRY_WINDOW = 64;
  localparam int OUTPUT_LEAD = 4;         // least edges from a link seen up to a head allocated on it leaving
  localparam int MAX_ERRORS = 25;

  localparam int RX_DRAIN = 0;
  localparam int RX_RANDOM = 1;
  localparam int RX_RING = 2;

  // Neighbour routers, network interface and scoreboard, stepped once per clk edge
  class router_bench;

    string test_name;

    // PORT SAMPLES AND DRIVES
    bit sample_rst_n;
    bit sample_alive [5];
    bit sample_credit_valid [5];
    logic [2:0] sample_credit_vc [5];
    bit sample_valid [5];
    bit sample_head [5];
    bit sample_tail [5];
    logic [2:0] sample_vc [5];
    logic [575:0] sample_data [5];
    bit sample_poison;

    bit drive_alive [5];
    bit drive_valid [5];
    bit drive_head [5];
    bit drive_tail [5];
    logic [2:0] drive_vc [5];
    logic [575:0] drive_data [5];
    bit drive_credit_valid [5];
    logic [2:0] drive_credit_vc [5];

    // BENCH STATE
    longint cycle;
    int error_count;
    longint last_activity;
    longint watchdog_cycles;

    bit alive_next [5];
    bit alive_cycle [5];
    int router_alive_low [5];
    int bench_alive_low [5];
    int late_sends [5];
    rtr_packet late_packet [5];
    bit last_uncertain [5];
    bit link_up [5];
    bit router_alive_past [5][3];
    bit bench_alive_past [5][3];
    longint first_departure [5];
    change_queue link_history [5];
    int link_down_events;
    logic [4:0] phase_down_ports;

    bit sync_stage1;
    bit sync_stage2;
    bit reset_delay1;
    bit reset_delay2;
    bit reset_edge_now;
    bit reset_edge_prev;
    bit core_in_reset;

    logic [4:0] cfg_enable;
    logic [3:0] cfg_live;
    int cfg_node_x;
    int cfg_node_y;
    int cfg_ql_th;
    int cfg_wt_th;
    int cfg_t_out;
    logic [3:0] cfg_down_links;
    bit cfg_write_busy;
    logic [10:0] cfg_table_index;

    // senders towards the router inputs
    int tx_credit [5][VC_COUNT];
    packet_queue tx_queue [5][VC_COUNT];
    int tx_rr [5];
    int tx_load [5];
    bit tx_hold [5];
    int tx_pending [5];
    rtr_packet last_packet [5];
    int last_index [5];
    bit last_forced [5];
    longint accepted_flits [5];

    flit_queue force_queue [5];

    // receivers behind the router outputs
    int rx_occupancy [5][VC_COUNT];
    int rx_uncredited [5][VC_COUNT];
    int rx_sender_credit [5][VC_COUNT];
    int rx_mode [5];
    int rx_drain_pct [5];
    bit rx_stall [5][VC_COUNT];
    int rx_rr [5];
    rtr_packet rx_open [5][VC_COUNT];
    int rx_extra_credit [5];
    int rx_surplus_credits [5];
    longint delivered_flits [5];
    longint credits_seen [5];
    int ring_source;
    int ring_fill;
    int ring_packet_length;
    int ring_accepted;
    int ring_tokens;
    int ring_stuck [VC_COUNT];
    int ring_escape [VC_COUNT];
    int_list heads_out [5][VC_COUNT];
    bit credit_trace_on;
    int_list credit_trace [5];
    bit capture_on;
    word_queue captured [int];

    // scoreboard
    rtr_packet packets [int];
    rtr_packet phase_packets [$];
    int next_id;
    int next_sequence [5][VC_COUNT];
    int last_sequence_out [5][VC_COUNT][5];
    int expected_count [5][5];
    int expected_sunk_low [5];
    int expected_sunk_high [5];
    int expected_drops_extra [5];
    int drop_allowance [int];
    longint relookup_from [int];
    int relookup_port [int];
    longint escape_from_adaptive;
    int total_delivered;
    int total_dropped;
    int total_lost;
    int total_closed;
    longint escape_by_port [5];

    // packet generators
    int gen_remaining [5];
    int_list gen_targets [5];
    bit gen_random [5];
    int gen_target_next [5];
    int_list gen_vcs [5];
    int gen_vc_next [5];
    int gen_length_min [5];
    int gen_length_max [5];

    // escape tables as written
    typedef struct {
      int port;
      int word;
      logic [31:0] value;
      longint time_request;
      longint time_ack;
    } table_write_t;
    logic [31:0] table_word [5][256];
    int table_write_count [5][256];
    logic [31:0] table_pending [5][256];
    bit table_dirty [5][256];
    table_write_t table_history [$];

    // ERRORS
    function void fail(string message);
      if (error_count >= MAX_ERRORS) return;
      error_count++;
      $display("ERROR cycle %0d: %s", cycle, message);
      if (error_count == MAX_ERRORS) begin
        $display("BENCH FAIL %s: stopped after %0d errors", test_name, error_count);
        $finish;
      end
    endfunction

    function string port_name(int port);
      case (port)
        0: return "N";
        1: return "E";
        2: return "S";
        3: return "W";
        4: return "L";
        default: return $sformatf("port%0d", port);
      endcase
    endfunction

    function string packet_name(rtr_packet pkt);
      return $sformatf("packet %0d (%s vc %0d to %0d,%0d)", pkt.id, port_name(pkt.source), pkt.in_vc,
                       pkt.dest_x, pkt.dest_y);
    endfunction

    // INITIAL STATE
    function new(string test_name);
      this.test_name = test_name;
      cycle = 0;
      error_count = 0;
      last_activity = 0;
      watchdog_cycles = 100000;
      link_down_events = 0;
      phase_down_ports = '0;
      sync_stage1 = 1'b0;
      sync_stage2 = 1'b0;
      reset_delay1 = 1'b0;
      reset_delay2 = 1'b0;
      reset_edge_now = 1'b1;
      reset_edge_prev = 1'b0;
      core_in_reset = 1'b1;
      cfg_write_busy = 1'b0;
      cfg_table_index = '0;
      next_id = 1000;
      ring_source = -1;
      ring_fill = 0;
      ring_accepted = 0;
      ring_tokens = 0;
      ring_packet_length = 4;
      for (int v = 0; v < VC_COUNT; v++) begin
        ring_stuck[v] = 0;
        ring_escape[v] = 0;
      end
      capture_on = 1'b0;
      credit_trace_on = 1'b0;
      escape_from_adaptive = 0;
      total_delivered = 0;
      total_dropped = 0;
      total_lost = 0;
      total_closed = 0;
      reset_config_shadow();
      for (int p = 0; p < 5; p++) begin
        force_queue[p] = new;
        gen_targets[p] = new;
        gen_vcs[p] = new;
        link_history[p] = new;
        credit_trace[p] = new;
        for (int v = 0; v < VC_COUNT; v++) tx_queue[p][v] = new;
        for (int v = 0; v < VC_COUNT; v++) heads_out[p][v] = new;
        link_up[p] = 1'b0;
        first_departure[p] = 0;
        for (int k = 0; k < 3; k++) begin
          router_alive_past[p][k] = 1'b0;
          bench_alive_past[p][k] = 1'b0;
        end
        tx_rr[p] = 0;
        tx_load[p] = 100;
        tx_hold[p] = 1'b0;
        tx_pending[p] = 0;
        last_packet[p] = null;
        last_index[p] = 0;
        last_forced[p] = 1'b0;
        accepted_flits[p] = 0;
        rx_mode[p] = RX_DRAIN;
        rx_drain_pct[p] = 100;
        rx_rr[p] = 0;
        rx_extra_credit[p] = -1;
        rx_surplus_credits[p] = 0;
        delivered_flits[p] = 0;
        credits_seen[p] = 0;
        escape_by_port[p] = 0;
        gen_remaining[p] = 0;
        gen_random[p] = 1'b0;
        gen_target_next[p] = 0;
        gen_vc_next[p] = 0;
        gen_length_min[p] = 4;
        gen_length_max[p] = 4;
        expected_sunk_low[p] = 0;
        expected_sunk_high[p] = 0;
        expected_drops_extra[p] = 0;
        for (int c = 0; c < 5; c++) expected_count[p][c] = 0;
        for (int v = 0; v < VC_COUNT; v++) begin
          tx_credit[p][v] = 0;
          rx_occupancy[p][v] = 0;
          rx_uncredited[p][v] = 0;
          rx_sender_credit[p][v] = 0;
          rx_stall[p][v] = 1'b0;
          rx_open[p][v] = null;
          next_sequence[p][v] = 0;
          for (int o = 0; o < 5; o++) last_sequence_out[p][v][o] = -1;
        end
        for (int w = 0; w < 256; w++) begin
          table_word[p][w] = '0;
          table_write_count[p][w] = 0;
          table_pending[p][w] = '0;
          table_dirty[p][w] = 1'b0;
        end
      end
      for (int p = 0; p < 5; p++) begin
        alive_next[p] = 1'b1;
        alive_cycle[p] = 1'b0;
        router_alive_low[p] = 0;
        bench_alive_low[p] = 0;
        late_sends[p] = 0;
        late_packet[p] = null;
        last_uncertain[p] = 1'b0;
      end
    endfunction

    function void reset_config_shadow();
      cfg_enable = '0;
      cfg_live = '0;
      cfg_node_x = 0;
      cfg_node_y = 0;
      cfg_ql_th = DEPTH / 2;
      cfg_wt_th = 24;
      cfg_t_out = 128;
      cfg_down_links = '0;
    endfunction

    // ROUTING VIEW
    function logic [4:0] outputs_up();
      logic [4:0] up;
      for (int p = 0; p < 5; p++) up[p] = link_up[p];
      return up;
    endfunction

    // Entries that a lookup from cycle first to cycle last may have seen, given firmware writes around it.
    function void entries_between(int port, int index, longint first, longint last, ref logic [7:0] entries[$]);
      int word = index >> 2;
      int byte_index = index & 3;
      table_write_t writes [$];
      entries.delete();
      if (table_write_count[port][word] == 0) return;
      if (table_write_count[port][word] == 1) begin
        entries.push_back(table_word[port][word][8*byte_index +: 8]);
        return;
      end
      foreach (table_history[i]) begin
        if (table_history[i].port == port && table_history[i].word == word) writes.push_back(table_history[i]);
      end
      foreach (writes[k]) begin
        bit holds_late = (k == writes.size() - 1) || writes[k+1].time_ack < 0 || writes[k+1].time_ack >= first;
        bit holds_early = writes[k].time_request <= last;
        if (holds_late && holds_early) entries.push_back(writes[k].value[8*byte_index +: 8]);
      end
    endfunction

    // Entries that the route lookup may have seen, given firmware writes around the head's arrival.
    function void possible_entries(int port, int index, longint arrival, ref logic [7:0] entries[$]);
      entries_between(port, index, arrival, arrival + RETRY_WINDOW, entries);
    endfunction

    // A head whose escape hop went down before its allocation is looked up again, up to its departure.
    function void route_entries(rtr_packet pkt, ref logic [7:0] entries[$]);
      int index = table_index(pkt.dest_x, pkt.dest_y);
      possible_entries(pkt.source, index, pkt.head_in_edge, entries);
      if (relookup_from.exists(pkt.id)) begin
        logic [7:0] later [$];
        entries_between(pkt.source, index, relookup_from[pkt.id], cycle, later);
        foreach (later[i]) entries.push_back(later[i]);
      end
    endfunction

    // Entries a head may leave by. After its escape hop went down, the head either was allocated already, on an
    // output that has been up since, or a later lookup gave an entry that held while its escape hop was up.
    function void departure_entries(rtr_packet pkt, int port, longint departure, ref logic [7:0] entries[$]);
      int index = table_index(pkt.dest_x, pkt.dest_y);
      int word = index >> 2;
      longint lost_at;
      table_write_t writes [$];
      entries.delete();
      if (!relookup_from.exists(pkt.id)) begin
        possible_entries(pkt.source, index, pkt.head_in_edge, entries);
        return;
      end
      lost_at = relookup_from[pkt.id];
      if (first_departure[port] - OUTPUT_LEAD <= lost_at + 2 || !oldest_while_down(pkt, departure)) begin
        possible_entries(pkt.source, index, pkt.head_in_edge, entries);
      end
      foreach (table_history[i]) begin
        if (table_history[i].port == pkt.source && table_history[i].word == word) writes.push_back(table_history[i]);
      end
      // The second lookup comes after the router saw the hop down, and one edge of lag is allowed on a hop
      // that fails just as a rewrite lands.
      foreach (writes[k]) begin
        logic [7:0] entry = writes[k].value[8*(index & 3) +: 8];
        longint first = (writes[k].time_request > lost_at + 1) ? writes[k].time_request - 1 : lost_at + 1;
        longint last = departure - OUTPUT_LEAD;
        if (k < writes.size() - 1 && writes[k+1].time_ack >= 0 && writes[k+1].time_ack < last) last = writes[k+1].time_ack;
        if (first <= last && port_was_up(hop_of(pkt, entry), first, last)) entries.push_back(entry);
      end
    endfunction

    // A head loses its route only once it is the oldest head not yet allocated in its VC, so its old route holds
    // unless that surely happened while the hop was down. The head was the oldest by the edge at which the last
    // older head of its input VC left the router, three edges after that one's allocation, and it lost the route
    // if the hop was still down two edges later. An older head that was dropped or never left gives no such edge.
    function bit oldest_while_down(rtr_packet pkt, longint departure);
      int port = relookup_port[pkt.id];
      longint oldest_by = pkt.head_in_edge + 3;
      longint down_since = -1;
      foreach (phase_packets[i]) begin
        rtr_packet older = phase_packets[i];
        if (older.source != pkt.source || older.in_vc != pkt.in_vc || older.serial >= pkt.serial) continue;
        if (older.accepted == 0 && older.head_in_edge < 0) continue;
        if (older.head_out_edge < 0) return 1'b0;
        if (older.head_out_edge > oldest_by) oldest_by = older.head_out_edge;
      end
      foreach (link_history[port].items[i]) begin
        link_change_t change = link_history[port].items[i];
        if (change.when < relookup_from[pkt.id]) continue;
        if (change.when > departure) break;
        if (!change.up) begin
          down_since = change.when;
        end else if (down_since >= 0) begin
          if (((oldest_by > down_since + 3) ? oldest_by : down_since + 3) + 2 <= change.when) return 1'b1;
          down_since = -1;
        end
      end
      return down_since >= 0 && ((oldest_by > down_since + 3) ? oldest_by : down_since + 3) + 2 <= departure;
    endfunction

    function int hop_of(rtr_packet pkt, logic [7:0] entry);
      return escape_hop(entry, (pkt.in_vc == ESCAPE_VC) ? pkt.phase : 1'b0);
    endfunction

    // Up at any edge from first to last, as the bench sees the alive pins.
    function bit port_was_up(int port, longint first, longint last);
      bit up = 1'b0;
      if (port > 4) return 1'b0;
      foreach (link_history[port].items[i]) begin
        link_change_t change = link_history[port].items[i];
        if (change.when > last) break;
        if (change.when <= first) up = change.up;
        else if (change.up) return 1'b1;
      end
      return up;
    endfunction

    // Route judgement when the router takes a head in.
    function void judge_route(int port, rtr_packet pkt);
      logic [7:0] entries [$];
      bit header_bad = 1'b0;
      int fault;
      bit to_self = (pkt.dest_x == cfg_node_x && pkt.dest_y == cfg_node_y);
      if (port < 4) begin
        decoded_flit_t decoded = link_code::decode_flit(pkt.link_flit(0));
        header_bad = decoded.header_bad;
      end
      possible_entries(port, table_index(pkt.dest_x, pkt.dest_y), pkt.head_in_edge, entries);
      if (entries.size() == 0 && !header_bad && !(port == PORT_L && to_self)) begin
        fail($sformatf("%s uses a table entry the bench never wrote", packet_name(pkt)));
        return;
      end
      fault = FAULT_NONE;
      foreach (entries[i]) begin
        int this_fault = route_fault(entries[i], port, pkt.in_vc, pkt.phase, to_self, header_bad, outputs_up());
        if (i == 0) fault = this_fault;
        else if ((this_fault == FAULT_NONE) != (fault == FAULT_NONE)) pkt.ambiguous_route = 1'b1;
      end
      if (entries.size() == 0) begin
        logic [7:0] unused = table_entry(HOP_NONE, 1'b0, HOP_NONE, 1'b0);
        fault = route_fault(unused, port, pkt.in_vc, pkt.phase, to_self, header_bad, outputs_up());
      end
      if (pkt.ambiguous_route) begin
        fail($sformatf("%s arrived while a table write changed its fault outcome", packet_name(pkt)));
      end
      pkt.fault = fault;
      if (fault != FAULT_NONE) expected_count[port][COUNTER_ROUTE_DROPS]++;
      for (int q = 0; q < 5; q++) begin
        if (changed_lately(q, 6)) begin
          logic [4:0] other_view = outputs_up();
          other_view[q] = !other_view[q];
          if ((fault_with(pkt, other_view) == FAULT_NONE) != (fault == FAULT_NONE)) route_uncertain(pkt);
        end
      end
    endfunction

    // The route reads the output state a few cycles after the head arrives, through registers.
    function bit changed_lately(int port, int window);
      int last = link_history[port].items.size() - 1;
      return last >= 0 && link_history[port].items[last].when >= cycle - window;
    endfunction

    function int fault_with(rtr_packet pkt, logic [4:0] view);
      logic [7:0] entries [$];
      bit header_bad = 1'b0;
      bit to_self = (pkt.dest_x == pkt.node_x && pkt.dest_y == pkt.node_y);
      if (pkt.source < 4) header_bad = link_code::decode_flit(pkt.link_flit(0)).header_bad;
      possible_entries(pkt.source, table_index(pkt.dest_x, pkt.dest_y), pkt.head_in_edge, entries);
      if (entries.size() == 0) entries.push_back(table_entry(HOP_NONE, 1'b0, HOP_NONE, 1'b0));
      return route_fault(entries[0], pkt.source, pkt.in_vc, pkt.phase, to_self, header_bad, view);
    endfunction

    // The packet may be dropped or may leave, and the route drop counter may count it until it leaves.
    function void route_uncertain(rtr_packet pkt);
      if (pkt.route_uncertain) return;
      pkt.route_uncertain = 1'b1;
      if (pkt.fault != FAULT_NONE) begin
        expected_count[pkt.source][COUNTER_ROUTE_DROPS]--;
        pkt.fault = FAULT_NONE;
      end
      expected_drops_extra[pkt.source]++;
      drop_allowance[pkt.id] = pkt.source;
    endfunction

    // A packet that leaves was not dropped.
    function void route_settled(rtr_packet pkt);
      if (!drop_allowance.exists(pkt.id)) return;
      expected_drops_extra[drop_allowance[pkt.id]]--;
      drop_allowance.delete(pkt.id);
    endfunction

    // Heads that arrived just before a link came up may have had their route computed either side of it.
    // Every head not yet allocated whose escape hop goes down is looked up again, whenever it arrived.
    function void rejudge_recent(int port, bit up);
      logic [4:0] view = outputs_up();
      view[port] = up;
      foreach (phase_packets[i]) begin
        rtr_packet pkt = phase_packets[i];
        if (pkt.head_in_edge < 0 || pkt.accepted == 0) continue;
        if (up) begin
          if (pkt.head_in_edge < cycle - 8 || pkt.route_uncertain) continue;
          if ((fault_with(pkt, view) == FAULT_NONE) != (pkt.fault == FAULT_NONE)) route_uncertain(pkt);
        end else if (hop_lost(pkt, port)) begin
          if (!relookup_from.exists(pkt.id)) begin
            relookup_from[pkt.id] = cycle;
            relookup_port[pkt.id] = port;
          end
          route_uncertain(pkt);
        end
      end
    endfunction

    // The head may still wait for allocation on a route through the port.
    function bit hop_lost(rtr_packet pkt, int port);
      logic [7:0] entries [$];
      if (pkt.out_port != -1 || pkt.lost || pkt.cancelled || pkt.fault != FAULT_NONE) return 1'b0;
      route_entries(pkt, entries);
      foreach (entries[i]) if (hop_of(pkt, entries[i]) == port) return 1'b1;
      return 1'b0;
    endfunction

    // RECEIVED FLIT CHECKS
    // An output VC is offered only while its output is up, so the head was allocated after the output last came
    // up. An adaptive head is also allocated only while its escape hop is up.
    function bit legal_departure(rtr_packet pkt, int port, int vc, longint departure, output bit phase_known,
                                 output bit phase);
      logic [7:0] entries [$];
      logic [4:0] productive;
      phase_known = 1'b0;
      phase = 1'b0;
      if (departure < first_departure[port]) return 1'b0;
      departure_entries(pkt, port, departure, entries);
      if (vc == ESCAPE_VC) begin
        bit start_phase = (pkt.in_vc == ESCAPE_VC) ? pkt.phase : 1'b0;
        foreach (entries[i]) begin
          if (escape_hop(entries[i], start_phase) == port) begin
            phase_known = 1'b1;
            phase = escape_phase_out(entries[i], start_phase, cfg_down_links);
            return 1'b1;
          end
        end
        return 1'b0;
      end
      if (pkt.in_vc == ESCAPE_VC) return 1'b0;
      productive = productive_outputs(pkt.node_x, pkt.node_y, pkt.dest_x, pkt.dest_y, pkt.source);
      if (!productive[port]) return 1'b0;
      foreach (entries[i]) begin
        if (permitted_outputs(entries[i])[port] &&
            port_was_up(hop_of(pkt, entries[i]), pkt.head_in_edge + 1, departure - OUTPUT_LEAD)) return 1'b1;
      end
      return 1'b0;
    endfunction

    // The head then asks for the escape VC from the start.
    function bit no_permitted_output(rtr_packet pkt);
      logic [7:0] entries [$];
      logic [4:0] productive = productive_outputs(pkt.node_x, pkt.node_y, pkt.dest_x, pkt.dest_y, pkt.source);
      route_entries(pkt, entries);
      foreach (entries[i]) if ((productive & permitted_outputs(entries[i])) == '0) return 1'b1;
      return 1'b0;
    endfunction

    // Splits a flit into data and poison, and checks the output coding of a mesh port.
    function void split_flit(int port, int vc, logic [575:0] raw, bit local_poison, output logic [511:0] data,
                             output bit poison);
      if (port == PORT_L) begin
        data = raw[511:0];
        poison = local_poison;
        return;
      end
      for (int w = 0; w < LINK_WORDS; w++) data[64*w +: 64] = raw[72*w +: 64];
      poison = (raw[72+64 +: 8] == (link_code::check_bits(raw[72 +: 64]) ^ POISON_SYNDROME));
      if (raw == link_code::encode_flit(data, poison)) return;
      for (int w = 0; w < LINK_WORDS; w++) begin
        if (raw[72*w +: 72] != link_code::encode_word(data[64*w +: 64], poison && w > 0)) begin
          fail($sformatf("output %s vc %0d: word %0d check bits %h, expected %h (poison %0d)", port_name(port), vc, w,
                         raw[72*w+64 +: 8], link_code::encode_word(data[64*w +: 64], poison && w > 0) >> 64, poison));
          break;
        end
      end
    endfunction

    // Compares a flit with the one the packet should show at this index.
    function void check_flit(rtr_packet pkt, int port, int index, bit head, bit tail, logic [511:0] data, bit poison);
      logic [511:0] expected_data;
      bit expected_poison;
      bit expected_head;
      bit expected_tail;
      if (index == pkt.close_index) begin
        expected_data = '0;
        expected_poison = 1'b1;
        expected_head = 1'b0;
        expected_tail = 1'b1;
      end else begin
        if (pkt.source < 4 && (pkt.error_mask.exists(index) || pkt.raw_flit.exists(index))) begin
          decoded_flit_t decoded = link_code::decode_flit(pkt.link_flit(index));
          expected_data = decoded.data;
          expected_poison = decoded.poison;
        end else begin
          expected_data = pkt.plain_flit(index);
          expected_poison = 1'b0;
        end
        expected_head = (index == 0);
        expected_tail = (index == pkt.length - 1);
        if (index == 0) expected_data[HDR_PHASE_BIT] = pkt.escape_phase_known ? pkt.escape_phase : data[HDR_PHASE_BIT];
      end
      if (head != expected_head || tail != expected_tail) begin
        fail($sformatf("%s flit %0d on %s: head %0d tail %0d, expected %0d %0d", packet_name(pkt), index,
                       port_name(port), head, tail, expected_head, expected_tail));
      end
      if (data != expected_data) begin
        for (int w = 0; w < LINK_WORDS; w++) begin
          if (data[64*w +: 64] != expected_data[64*w +: 64]) begin
            fail($sformatf("%s flit %0d on %s: word %0d is %h, expected %h", packet_name(pkt), index, port_name(port),
                           w, data[64*w +: 64], expected_data[64*w +: 64]));
            break;
          end
        end
      end
      if (poison != expected_poison) begin
        fail($sformatf("%s flit %0d on %s: poison %0d, expected %0d", packet_name(pkt), index, port_name(port), poison,
                       expected_poison));
      end
    endfunction

    function void receive_flit(int port, bit head, bit tail, int vc, logic [575:0] raw, bit local_poison);
      logic [511:0] data;
      bit poison;
      rtr_packet pkt;
      int index;
      bit phase_known;
      bit phase;
      last_activity = cycle;
      delivered_flits[port]++;
      if (vc >= VC_COUNT) begin
        fail($sformatf("output %s sent a flit on vc %0d", port_name(port), vc));
        return;
      end
      if (rx_sender_credit[port][vc] <= 0) begin
        fail($sformatf("output %s sent on vc %0d without a credit", port_name(port), vc));
      end else begin
        rx_sender_credit[port][vc]--;
      end
      rx_occupancy[port][vc]++;
      split_flit(port, vc, raw, local_poison, data, poison);

      // packet identity
      pkt = rx_open[port][vc];
      if (head) begin
        int id = int'(data[63:32]);
        if (pkt != null) fail($sformatf("output %s vc %0d: head of %0d inside %s", port_name(port), vc, id,
                                        packet_name(pkt)));
        if (!packets.exists(id)) begin
          fail($sformatf("output %s vc %0d: head of unknown packet %0d", port_name(port), vc, id));
          rx_open[port][vc] = null;
          return;
        end
        pkt = packets[id];
        if (pkt.fault != FAULT_NONE) fail($sformatf("%s left on %s although its route fault %0d drops it",
                                                    packet_name(pkt), port_name(port), pkt.fault));
        if (pkt.lost) fail($sformatf("%s left on %s after a core reset lost it", packet_name(pkt), port_name(port)));
        if (pkt.cancelled || (pkt.accepted == 0 && pkt.uncertain_index != 0)) begin
          fail($sformatf("%s left on %s but the router never took its head", packet_name(pkt), port_name(port)));
        end
        if (pkt.out_port != -1) fail($sformatf("%s left twice, on %s and %s", packet_name(pkt),
                                               port_name(pkt.out_port), port_name(port)));
        if (!legal_departure(pkt, port, vc, cycle - 1, phase_known, phase)) begin
          fail($sformatf("%s left on %s vc %0d, not a legal route", packet_name(pkt), port_name(port), vc));
        end
        route_settled(pkt);
        if (last_sequence_out[pkt.source][pkt.in_vc][port] > pkt.serial) begin
          fail($sformatf("%s overtook an older packet of its input vc on %s", packet_name(pkt), port_name(port)));
        end
        last_sequence_out[pkt.source][pkt.in_vc][port] = pkt.serial;
        pkt.out_port = port;
        pkt.out_vc = vc;
        pkt.received = 0;
        pkt.head_out_edge = cycle - 1;
        pkt.escape_phase_known = phase_known;
        pkt.escape_phase = phase;
        rx_open[port][vc] = pkt;
        heads_out[pkt.source][pkt.in_vc].push(8 * port + vc);
        if (vc == ESCAPE_VC) begin
          escape_by_port[port]++;
          if (pkt.in_vc != ESCAPE_VC) begin
            int threshold = (cfg_wt_th < cfg_t_out) ? cfg_wt_th : cfg_t_out;
            escape_from_adaptive++;
            if (pkt.head_out_edge - pkt.head_in_edge <= threshold && !no_permitted_output(pkt)) begin
              fail($sformatf("%s fell to the escape vc after %0d cycles, before any threshold (%0d)", packet_name(pkt),
                             pkt.head_out_edge - pkt.head_in_edge, threshold));
            end
          end
        end
      end else if (pkt == null) begin
        fail($sformatf("output %s vc %0d: flit outside any packet (word 0 %h)", port_name(port), vc, data[63:0]));
        return;
      end

      // expected flit
      index = pkt.received;
      if (index == pkt.close_index && pkt.uncertain_index >= 0 && index >= pkt.uncertain_index &&
          index < pkt.uncertain_index + pkt.uncertain_count) begin
        // A flit sent just after an alive fell may have been taken or ignored, and the flit out here shows which.
        if (!(poison && tail && !head && data == '0)) begin
          pkt.accepted++;
          pkt.close_index = (index == pkt.length - 1) ? -1 : index + 1;
        end else begin
          pkt.uncertain_index = -1;
        end
      end
      if (index >= pkt.expected_length()) begin
        fail($sformatf("%s: extra flit %0d on %s", packet_name(pkt), index, port_name(port)));
        return;
      end
      check_flit(pkt, port, index, head, tail, data, poison);
      if (capture_on) begin
        if (!captured.exists(pkt.id)) captured[pkt.id] = new;
        captured[pkt.id].push(raw);
      end
      pkt.received++;
      if (tail) begin
        rx_open[port][vc] = null;
        if (pkt.received == pkt.expected_length()) pkt.delivered = 1'b1;
      end
    endfunction

    // A registered link state lags the alive signals. Flits in the first cycles after a link goes down are
    // taken as lost at the boundary, and later ones are errors.
    function bit long_down(int port);
      return router_alive_low[port] >= 4 || bench_alive_low[port] >= 4;
    endfunction

    function void boundary_flit(int port, bit head, bit tail, int vc, logic [575:0] raw, bit local_poison);
      logic [511:0] data;
      bit poison;
      rtr_packet pkt;
      last_activity = cycle;
      if (long_down(port)) begin
        fail($sformatf("output %s sent a flit on a link that is down", port_name(port)));
        return;
      end
      if (vc >= VC_COUNT) begin
        fail($sformatf("output %s sent a flit on vc %0d", port_name(port), vc));
        return;
      end

      // the flit is not taken, but it must still be a flit of the packet open on its VC
      split_flit(port, vc, raw, local_poison, data, poison);
      if (head) begin
        int id = int'(data[63:32]);
        if (!packets.exists(id)) begin
          fail($sformatf("output %s vc %0d: head of unknown packet %0d as the link went down", port_name(port), vc,
                         id));
          return;
        end
        pkt = packets[id];
        route_settled(pkt);
        pkt.out_port = port;
        pkt.out_vc = vc;
        pkt.received = 0;
        rx_open[port][vc] = pkt;
        heads_out[pkt.source][pkt.in_vc].push(8 * port + vc);
      end
      pkt = rx_open[port][vc];
      if (pkt == null) begin
        fail($sformatf("output %s vc %0d: flit outside any packet as the link went down (word 0 %h)", port_name(port),
                       vc, data[63:0]));
        return;
      end
      if (pkt.received + pkt.boundary_lost < pkt.expected_length()) begin
        check_flit(pkt, port, pkt.received + pkt.boundary_lost, head, tail, data, poison);
      end
      pkt.cut_at_output = 1'b1;
      pkt.boundary_lost++;
    endfunction

    // LINK EVENTS
    function void link_went_down(int port);
      link_change_t change;
      change.when = cycle;
      change.up = 1'b0;
      link_history[port].push(change);
      rejudge_recent(port, 1'b0);
      link_down_events++;
      phase_down_ports[port] = 1'b1;
      for (int v = 0; v < VC_COUNT; v++) begin
        if (rx_open[port][v] != null) rx_open[port][v].cut_at_output = 1'b1;
        rx_sender_credit[port][v] = 0;
        rx_uncredited[port][v] = 0;
        tx_credit[port][v] = 0;
        if (tx_queue[port][v].size() != 0 && tx_queue[port][v].front().sent != 0) begin
          close_at_input(tx_queue[port][v].front());
          tx_queue[port][v].drop_front();
        end
      end
      if (last_packet[port] != null && !last_forced[port] && last_packet[port].accepted < last_packet[port].sent &&
          last_packet[port].sent == last_packet[port].length) begin
        close_at_input(last_packet[port]);
      end
    endfunction

    function void close_at_input(rtr_packet pkt);
      if (pkt.accepted == pkt.length || pkt.fault != FAULT_NONE) return;
      if (pkt.accepted == 0 && pkt.uncertain_index != 0) pkt.cancelled = 1'b1;
      else pkt.close_index = pkt.accepted;
    endfunction

    function void link_came_up(int port);
      link_change_t change;
      change.when = cycle;
      change.up = 1'b1;
      link_history[port].push(change);
      rejudge_recent(port, 1'b1);

      // The router sees the link up one edge later when the neighbour's alive rose last, as it is sampled first.
      first_departure[port] = cycle + OUTPUT_LEAD + (bench_alive_past[port][1] ? 0 : 1);
      for (int v = 0; v < VC_COUNT; v++) begin
        rx_open[port][v] = null;
        rx_sender_credit[port][v] = 0;
        rx_uncredited[port][v] = DEPTH - rx_occupancy[port][v];
      end
    endfunction

    // A core reset loses everything the core held. The neighbours and the network interface learn of it
    // only when they see alive fall.
    function void core_reset_effects();
      foreach (packets[id]) begin
        rtr_packet pkt = packets[id];
        if (pkt.accepted > 0 && !pkt.delivered && pkt.fault == FAULT_NONE) pkt.lost = 1'b1;
      end
      for (int p = 0; p < 5; p++) begin
        for (int v = 0; v < VC_COUNT; v++) begin
          rx_open[p][v] = null;
          if (tx_queue[p][v].size() != 0 && tx_queue[p][v].front().sent != 0) begin
            tx_queue[p][v].front().lost = 1'b1;
            tx_queue[p][v].drop_front();
          end
        end
        expected_sunk_low[p] = 0;
        expected_sunk_high[p] = 0;
        expected_drops_extra[p] = 0;
        for (int c = 0; c < 5; c++) expected_count[p][c] = 0;
      end
      drop_allowance.delete();
      reset_config_shadow();
    endfunction

    function void step();
      bit reset_edge;
      bit credit_ok;
      bit went_down [5];
      cycle++;

      // Power-up: the synchronizer clears at once, but the two plain flops behind it keep their
      // power-up value for two edges, and the registers take the reset at the third. Until then the
      // outputs show the power-up state (random in a two-state gate-level simulation, unknown in a
      // four-state one), so the first three samples are taken as idle, not judged.
      if (cycle <= 3) begin
        for (int p = 0; p < 5; p++) begin
          sample_alive[p] = 1'b0;
          sample_valid[p] = 1'b0;
          sample_credit_valid[p] = 1'b0;
        end
      end

      // Core reset as rst_n gives it. The synchronizer clears asynchronously and releases in two edges, and two
      // plain flops follow it, so assertion takes three edges and release four.
      reset_edge = !reset_delay2;
      reset_edge_now = reset_edge;
      reset_delay2 = reset_delay1;
      reset_delay1 = sample_rst_n && sync_stage2;
      sync_stage2 = sample_rst_n && sync_stage1;
      sync_stage1 = sample_rst_n;
      if (reset_edge_prev) begin
        for (int p = 0; p < 5; p++) begin
          if (sample_alive[p]) fail($sformatf("alive of %s high in core reset", port_name(p)));
          if (sample_credit_valid[p]) fail($sformatf("credit from input %s in core reset", port_name(p)));
          if (sample_valid[p]) fail($sformatf("flit on output %s in core reset", port_name(p)));
        end
      end

      // link state in the cycle just ended, and the alive pins of the two cycles before it
      for (int p = 0; p < 5; p++) begin
        bit up = sample_alive[p] && alive_cycle[p];
        bit expected_alive = cfg_enable[p] && (p == PORT_L || cfg_live[p]);
        for (int k = 2; k > 0; k--) begin
          router_alive_past[p][k] = router_alive_past[p][k-1];
          bench_alive_past[p][k] = bench_alive_past[p][k-1];
        end
        router_alive_past[p][0] = sample_alive[p];
        bench_alive_past[p][0] = alive_cycle[p];
        router_alive_low[p] = sample_alive[p] ? 0 : router_alive_low[p] + 1;
        bench_alive_low[p] = alive_cycle[p] ? 0 : bench_alive_low[p] + 1;
        if (up && !link_up[p]) link_came_up(p);
        went_down[p] = link_up[p] && !up;
        link_up[p] = up;
        if (!core_in_reset && !cfg_write_busy && sample_alive[p] != expected_alive) begin
          fail($sformatf("alive of %s is %0d with PORT_ENABLE %b and LINK_LIVE %b", port_name(p), sample_alive[p],
                         cfg_enable, cfg_live));
        end
      end

      // flits sent in the cycle just ended
      for (int p = 0; p < 5; p++) begin
        rtr_packet pkt = last_packet[p];
        if (pkt != null && !last_forced[p] && link_up[p]) begin
          pkt.accepted++;
          accepted_flits[p]++;
          if (last_index[p] == 0) begin
            pkt.head_in_edge = cycle;
            pkt.node_x = cfg_node_x;
            pkt.node_y = cfg_node_y;
            judge_route(p, pkt);
          end
          if (p < 4 && (pkt.error_mask.exists(last_index[p]) || pkt.raw_flit.exists(last_index[p]))) begin
            decoded_flit_t decoded = link_code::decode_flit(pkt.link_flit(last_index[p]));
            expected_count[p][COUNTER_CORRECTED] += decoded.corrected;
            expected_count[p][COUNTER_UNCORRECTABLE] += decoded.uncorrectable;
          end
          if (p == ring_source) begin
            ring_accepted++;
            if (ring_accepted > ring_fill) ring_tokens++;
          end

          // the rest of a packet closed after an overflow arrives with no open packet on its VC
          if (pkt.close_index >= 0 && last_index[p] >= pkt.close_index) expected_count[p][COUNTER_OVERFLOW]++;
        end else if (pkt != null && !last_forced[p] &&
                     (last_uncertain[p] || (router_alive_low[p] == 1 && alive_cycle[p]))) begin
          // sent just after one end's alive fell, so it may have been taken
          if (pkt.uncertain_index >= 0 && pkt.uncertain_index + pkt.uncertain_count == last_index[p]) begin
            pkt.uncertain_count++;
          end else begin
            pkt.uncertain_index = last_index[p];
            pkt.uncertain_count = 1;
          end
          if (last_index[p] == 0) begin
            pkt.head_in_edge = cycle;
            pkt.node_x = cfg_node_x;
            pkt.node_y = cfg_node_y;
          end
        end
      end
      for (int p = 0; p < 5; p++) if (went_down[p]) link_went_down(p);

      // credits from the router inputs
      // A credit seen now was decided in the cycle before last, which needs both alive pins high and the
      // neighbour's high the cycle before that. A credit still decided on a live link is lost with the sender's
      // counters when the link goes down.
      for (int p = 0; p < 5; p++) begin
        if (!sample_credit_valid[p]) continue;
        last_activity = cycle;
        credits_seen[p]++;
        credit_ok = router_alive_past[p][1] && bench_alive_past[p][1] && bench_alive_past[p][2];
        if (!credit_ok) begin
          fail($sformatf("input %s returned a credit decided while an alive pin was low", port_name(p)));
          continue;
        end
        if (!link_up[p]) continue;
        if (sample_credit_vc[p] >= VC_COUNT) begin
          fail($sformatf("input %s returned a credit for vc %0d", port_name(p), sample_credit_vc[p]));
          continue;
        end
        if (credit_trace_on) credit_trace[p].push(int'(sample_credit_vc[p]));
        tx_credit[p][sample_credit_vc[p]]++;
        if (tx_credit[p][sample_credit_vc[p]] > DEPTH) begin
          fail($sformatf("input %s returned more than %0d credits on vc %0d", port_name(p), DEPTH,
                         sample_credit_vc[p]));
          tx_credit[p][sample_credit_vc[p]] = DEPTH;
        end
      end

      // flits from the router outputs
      for (int p = 0; p < 5; p++) begin
        if (!sample_valid[p]) continue;
        if (link_up[p]) begin
          receive_flit(p, sample_head[p], sample_tail[p], sample_vc[p], sample_data[p], (p == PORT_L) && sample_poison);
        end else begin
          boundary_flit(p, sample_head[p], sample_tail[p], sample_vc[p], sample_data[p],
                        (p == PORT_L) && sample_poison);
        end
      end

      if (reset_edge && !core_in_reset) core_reset_effects();
      if (reset_edge) core_in_reset = 1'b1;
      else if (core_in_reset) core_in_reset = 1'b0;
      reset_edge_prev = reset_edge;

      drive_receivers();
      generate_packets();
      drive_senders();
      if (cycle > watchdog_cycles) begin
        $display("BENCH FAIL watchdog at cycle %0d", cycle);
        $finish;
      end
    endfunction

    // RECEIVERS
    function void drive_receivers();
      for (int p = 0; p < 5; p++) begin
        bit credit_ok = alive_next[p] && sample_alive[p];
        bit sent = 1'b0;

        // drain
        case (rx_mode[p])
          RX_DRAIN: begin
            for (int v = 0; v < VC_COUNT; v++) begin
              if (!rx_stall[p][v]) begin
                rx_uncredited[p][v] += rx_occupancy[p][v];
                rx_occupancy[p][v] = 0;
              end
            end
          end
          RX_RANDOM: begin
            if ($urandom_range(99) < rx_drain_pct[p]) begin
              int start = $urandom_range(VC_COUNT - 1);
              for (int i = 0; i < VC_COUNT; i++) begin
                int v = (start + i) % VC_COUNT;
                if (rx_occupancy[p][v] != 0 && !rx_stall[p][v]) begin
                  rx_occupancy[p][v]--;
                  rx_uncredited[p][v]++;
                  break;
                end
              end
            end
          end
          RX_RING: begin
            rx_uncredited[p][ESCAPE_VC] += rx_occupancy[p][ESCAPE_VC];
            rx_occupancy[p][ESCAPE_VC] = 0;
            for (int v = 0; v < ADAPTIVE_VCS; v++) begin
              bit moved = 1'b0;
              if (rx_occupancy[p][v] != 0 && ring_tokens > 0) begin
                ring_tokens--;
                moved = 1'b1;
              end else if (rx_occupancy[p][v] != 0 && ring_escape[v] > 0) begin
                ring_escape[v]--;
                moved = 1'b1;
              end
              if (moved) begin
                rx_occupancy[p][v]--;
                rx_uncredited[p][v]++;
                ring_stuck[v] = 0;
              end else if (rx_occupancy[p][v] != 0) begin
                ring_stuck[v]++;
              end

              // B recovers a stuck head through its own escape VC only after twice T_OUT, so the router
              // under test has to break the cycle first.
              if (ring_stuck[v] > 2 * cfg_t_out) begin
                ring_escape[v] = ring_packet_length;
                ring_stuck[v] = 0;
              end
            end
          end
          default: ;
        endcase

        // credit back to the router output
        if (credit_ok && rx_extra_credit[p] >= 0) begin
          drive_credit_valid[p] = 1'b1;
          drive_credit_vc[p] = 3'(rx_extra_credit[p]);
          rx_extra_credit[p] = -1;
          sent = 1'b1;
        end else if (credit_ok && rx_surplus_credits[p] > 0) begin
          // surplus on a full counter, one a cycle
          drive_credit_valid[p] = 1'b1;
          drive_credit_vc[p] = 3'(rx_surplus_credits[p] % VC_COUNT);
          rx_surplus_credits[p]--;
          expected_count[p][COUNTER_CREDIT_ERRORS]++;
          sent = 1'b1;
        end else if (credit_ok) begin
          for (int i = 0; i < VC_COUNT; i++) begin
            int v = (rx_rr[p] + i) % VC_COUNT;
            if (rx_uncredited[p][v] != 0) begin
              drive_credit_valid[p] = 1'b1;
              drive_credit_vc[p] = 3'(v);
              rx_uncredited[p][v]--;
              rx_sender_credit[p][v]++;
              rx_rr[p] = (v + 1) % VC_COUNT;
              sent = 1'b1;
              break;
            end
          end
        end
        if (!sent) begin
          drive_credit_valid[p] = 1'b0;
          drive_credit_vc[p] = 3'd0;
        end
      end
    endfunction

    // GENERATORS
    function rtr_packet make_packet(int source, int vc, int dest_x, int dest_y, bit phase, int length);
      rtr_packet pkt = new(next_id, source, vc, dest_x, dest_y, phase, length);
      next_id++;
      register_packet(pkt);
      return pkt;
    endfunction

    function void register_packet(rtr_packet pkt);
      pkt.serial = next_sequence[pkt.source][pkt.in_vc];
      next_sequence[pkt.source][pkt.in_vc]++;
      packets[pkt.id] = pkt;
      phase_packets.push_back(pkt);
      tx_queue[pkt.source][pkt.in_vc].push(pkt);
      tx_pending[pkt.source]++;
    endfunction

    function int target(int dest_x, int dest_y, bit phase = 1'b0);
      return (int'(phase) << 10) | (dest_y << 5) | dest_x;
    endfunction

    function void generate_packets();
      for (int p = 0; p < 5; p++) begin
        while (gen_remaining[p] != 0 && tx_pending[p] < 2 * gen_vcs[p].size()) begin
          int choice = gen_random[p] ? $urandom_range(gen_targets[p].size() - 1) : gen_target_next[p];
          int packed_target = gen_targets[p].items[choice];
          int vc = gen_vcs[p].items[gen_vc_next[p]];
          int length = $urandom_range(gen_length_max[p], gen_length_min[p]);
          void'(make_packet(p, vc, packed_target & 31, (packed_target >> 5) & 31, packed_target[10], length));
          gen_target_next[p] = (gen_target_next[p] + 1) % gen_targets[p].size();
          gen_vc_next[p] = (gen_vc_next[p] + 1) % gen_vcs[p].size();
          if (gen_remaining[p] > 0) gen_remaining[p]--;
        end
      end
    endfunction

    // SENDERS
    function bit held(rtr_packet pkt);
      return pkt.hold_from >= 0 && pkt.sent >= pkt.hold_from;
    endfunction

    function void drive_senders();
      for (int p = 0; p < 5; p++) begin
        bit late = !alive_next[p] && late_sends[p] == 3;
        bit send_ok = (alive_next[p] || late) && link_up[p];
        rtr_packet chosen = null;
        last_packet[p] = null;
        last_forced[p] = 1'b0;
        last_uncertain[p] = 1'b0;
        drive_alive[p] = alive_next[p];
        alive_cycle[p] = alive_next[p];

        // The packet goes on for two more cycles after alive falls, and those flits may be taken. The
        // third must be ignored, so it is not counted as sent.
        if (!alive_next[p] && (late_sends[p] == 1 || late_sends[p] == 2)) begin
          rtr_packet pkt = late_packet[p];
          if (pkt != null && pkt.sent < pkt.length) begin
            drive_valid[p] = 1'b1;
            drive_head[p] = (pkt.sent == 0);
            drive_tail[p] = (pkt.sent == pkt.length - 1);
            drive_vc[p] = 3'(pkt.in_vc);
            drive_data[p] = (p < 4) ? pkt.link_flit(pkt.sent) : {64'b0, pkt.plain_flit(pkt.sent)};
            last_activity = cycle;
            if (late_sends[p] == 2) begin
              last_packet[p] = pkt;
              last_index[p] = pkt.sent;
              last_uncertain[p] = 1'b1;
              pkt.sent++;
            end else begin
              last_forced[p] = 1'b1;
            end
            late_sends[p]--;
            continue;
          end
          late_sends[p] = 0;
        end
        if (force_queue[p].size() != 0) begin
          raw_flit_t flit = force_queue[p].take();
          if (flit.spend) tx_credit[p][flit.vc]--;
          drive_valid[p] = 1'b1;
          drive_head[p] = flit.head;
          drive_tail[p] = flit.tail;
          drive_vc[p] = flit.vc;
          drive_data[p] = flit.data;
          last_forced[p] = 1'b1;
          last_activity = cycle;
          continue;
        end
        // after alive falls, a packet that has three flits still to send is preferred
        if (late) begin
          for (int v = 0; v < VC_COUNT; v++) begin
            if (tx_queue[p][v].size() != 0 && tx_credit[p][v] > 0) begin
              rtr_packet front;
              front = tx_queue[p][v].front();
              if (front.sent != 0 && front.length - front.sent >= 3) chosen = front;
            end
          end
        end
        if (late && chosen != null) begin
          // the flit is sent whatever the load
        end else if (send_ok && !tx_hold[p] && $urandom_range(99) < tx_load[p]) begin
          for (int i = 0; i < VC_COUNT; i++) begin
            int v = (tx_rr[p] + i) % VC_COUNT;
            if (tx_queue[p][v].size() != 0 && tx_credit[p][v] > 0 && !held(tx_queue[p][v].front())) begin
              chosen = tx_queue[p][v].front();
              tx_rr[p] = (v + 1) % VC_COUNT;
              break;
            end
          end
        end
        if (chosen == null) begin
          if (late) late_sends[p] = 0;
          drive_valid[p] = 1'b0;
          drive_head[p] = 1'b0;
          drive_tail[p] = 1'b0;
          drive_vc[p] = 3'd0;
          continue;
        end
        drive_valid[p] = 1'b1;
        drive_head[p] = (chosen.sent == 0);
        drive_tail[p] = (chosen.sent == chosen.length - 1);
        drive_vc[p] = 3'(chosen.in_vc);
        drive_data[p] = (p < 4) ? chosen.link_flit(chosen.sent) : {64'b0, chosen.plain_flit(chosen.sent)};
        tx_credit[p][chosen.in_vc]--;
        if (chosen.sent == 0) tx_pending[p]--;
        last_packet[p] = chosen;
        last_index[p] = chosen.sent;
        if (late) begin
          late_sends[p] = 2;
          late_packet[p] = chosen;
          last_uncertain[p] = 1'b1;
        end
        chosen.sent++;
        if (chosen.sent == chosen.length) tx_queue[p][chosen.in_vc].drop_front();
        last_activity = cycle;
      end
    endfunction

    function void note_request(bit write, logic [11:0] address, logic [31:0] write_data);
      if (!write) return;
      if (address == ADDR_PORT_ENABLE || address == ADDR_LINK_LIVE) cfg_write_busy = 1'b1;
      if (address == ADDR_TABLE_DATA) begin
        table_write_t entry;
        int port = int'(cfg_table_index[10:8]);
        entry.port = port;
        entry.word = int'(cfg_table_index[7:0]);
        entry.value = write_data;
        entry.time_request = cycle;
        entry.time_ack = -1;
        if (port < 5) begin
          table_history.push_back(entry);
          table_write_count[port][entry.word]++;
        end
      end
    endfunction

    function void note_done(bit write, logic [11:0] address, logic [31:0] write_data);
      if (!write) return;
      case (address)
        ADDR_PORT_ENABLE: begin
          cfg_enable = write_data[4:0];
          cfg_write_busy = 1'b0;
        end
        ADDR_LINK_LIVE: begin
          cfg_live = write_data[3:0];
          cfg_write_busy = 1'b0;
        end
        ADDR_NODE_COORD: begin
          cfg_node_x = int'(write_data[4:0]);
          cfg_node_y = int'(write_data[12:8]);
        end
        ADDR_QL_TH: cfg_ql_th = int'(write_data[5:0]);
        ADDR_WT_TH: cfg_wt_th = int'(write_data[15:0]);
        ADDR_T_OUT: cfg_t_out = int'(write_data[15:0]);
        ADDR_DOWN_LINKS: cfg_down_links = write_data[3:0];
        ADDR_TABLE_INDEX: cfg_table_index = write_data[10:0];
        ADDR_TABLE_DATA: begin
          int port = int'(cfg_table_index[10:8]);
          if (port < 5) begin
            table_word[port][cfg_table_index[7:0]] = write_data;
            table_history[table_history.size() - 1].time_ack = cycle;
          end
        end
        default: ;
      endcase
    endfunction

    // CONFIGURATION
    function logic [7:0] default_entry(int port, int dest_x, int dest_y);
      logic [4:0] productive = productive_outputs(NODE_X, NODE_Y, dest_x, dest_y, port);
      int hop = (port + 1) % 4;
      for (int o = 4; o >= 0; o--) begin
        if (productive[o]) hop = o;
      end
      return table_entry(hop, 1'b1, hop, 1'b1);
    endfunction

    function void table_set(int port, int dest_x, int dest_y, logic [7:0] entry);
      int index = table_index(dest_x, dest_y);
      int word = index >> 2;
      if (!table_dirty[port][word]) begin
        if (table_write_count[port][word] != 0) begin
          table_pending[port][word] = table_word[port][word];
        end else begin
          for (int b = 0; b < 4; b++) begin
            table_pending[port][word][8*b +: 8] = default_entry(port, (word * 4 + b) & 31, (word * 4 + b) >> 5);
          end
        end
        table_dirty[port][word] = 1'b1;
      end
      table_pending[port][word][8*(index & 3) +: 8] = entry;
    endfunction

    function void table_defaults(int port, int row);
      for (int x = NODE_X - 1; x <= NODE_X + 2; x++) table_set(port, x, row, default_entry(port, x, row));
    endfunction

    function bit credits_full();
      for (int p = 0; p < 5; p++) begin
        if (p < 4 && !link_up[p]) continue;
        if (p == 4 && !link_up[4]) continue;
        for (int v = 0; v < VC_COUNT; v++) if (tx_credit[p][v] != DEPTH) return 1'b0;
      end
      return 1'b1;
    endfunction

    function bit senders_idle();
      for (int p = 0; p < 5; p++) begin
        if (gen_remaining[p] != 0 || force_queue[p].size() != 0) return 1'b0;
        for (int v = 0; v < VC_COUNT; v++) if (tx_queue[p][v].size() != 0) return 1'b0;
      end
      return 1'b1;
    endfunction

    function bit phase_resolved();
      foreach (phase_packets[i]) if (!phase_packets[i].resolved()) return 1'b0;
      return 1'b1;
    endfunction

    function void account_phase();
      int reported = 0;
      foreach (phase_packets[i]) begin
        rtr_packet pkt = phase_packets[i];
        if (pkt.delivered || pkt.lost || pkt.cancelled || pkt.fault != FAULT_NONE) continue;
        if (pkt.close_index == 0 && pkt.uncertain_index == 0 && pkt.received == 0) continue;
        if (pkt.sent == 0) begin
          if (reported++ < 5) fail($sformatf("%s was never sent", packet_name(pkt)));
          continue;
        end
        if (pkt.cut_at_output) begin
          int missing = pkt.expected_length() - pkt.received;
          expected_sunk_high[pkt.out_port] += missing;
          expected_sunk_low[pkt.out_port] += missing - pkt.boundary_lost;
          continue;
        end
        if (pkt.out_port == -1 && pkt.route_uncertain) begin
          int sunk_at = -1;
          logic [4:0] routes = productive_outputs(pkt.node_x, pkt.node_y, pkt.dest_x, pkt.dest_y, pkt.source);
          logic [7:0] entries [$];
          route_entries(pkt, entries);
          foreach (entries[k]) routes[hop_of(pkt, entries[k])] = 1'b1;
          for (int p = 0; p < 5; p++) if (phase_down_ports[p] && routes[p]) sunk_at = p;
          if (sunk_at >= 0) expected_sunk_high[sunk_at] += pkt.expected_length();
          continue;
        end
        if (pkt.out_port == -1 && $countones(phase_down_ports) == 1) begin
          int down = 0;
          logic [7:0] entries [$];
          logic [4:0] routes = productive_outputs(pkt.node_x, pkt.node_y, pkt.dest_x, pkt.dest_y, pkt.source);
          possible_entries(pkt.source, table_index(pkt.dest_x, pkt.dest_y), pkt.head_in_edge, entries);
          foreach (entries[k]) routes[escape_hop(entries[k], (pkt.in_vc == ESCAPE_VC) ? pkt.phase : 1'b0)] = 1'b1;
          for (int p = 0; p < 5; p++) if (phase_down_ports[p]) down = p;
          if (routes[down]) begin
            expected_sunk_high[down] += pkt.expected_length();
            expected_sunk_low[down] += pkt.expected_length();
            continue;
          end
        end
        if (reported++ < 8) begin
          fail($sformatf("%s lost: sent %0d, accepted %0d, received %0d on %s", packet_name(pkt), pkt.sent,
                         pkt.accepted, pkt.received, (pkt.out_port < 0) ? "no output" : port_name(pkt.out_port)));
        end
      end
      foreach (phase_packets[i]) begin
        rtr_packet pkt = phase_packets[i];
        if (pkt.delivered) total_delivered++;
        if (pkt.fault != FAULT_NONE) total_dropped++;
        if (pkt.lost || pkt.cancelled || pkt.cut_at_output) total_lost++;
        if (pkt.close_index >= 0 && pkt.delivered) total_closed++;
        if (pkt.delivered) packets.delete(pkt.id);
      end
      phase_packets.delete();
      phase_down_ports = '0;
    endfunction

    // TRAFFIC HELPERS
    function void start_generator(int port, int targets[$], int vcs[$], int length_min, int length_max,
                                            bit random_targets, int load);
      gen_targets[port].set(targets);
      gen_vcs[port].set(vcs);
      gen_length_min[port] = length_min;
      gen_length_max[port] = length_max;
      gen_random[port] = random_targets;
      gen_target_next[port] = 0;
      gen_vc_next[port] = 0;
      gen_remaining[port] = -1;
      tx_load[port] = load;
    endfunction

    function void stop_generators();
      for (int p = 0; p < 5; p++) gen_remaining[p] = 0;
    endfunction

    function void cancel_unsent(int port);
      for (int v = 0; v < VC_COUNT; v++) begin
        packet_queue keep = new;
        foreach (tx_queue[port][v].items[i]) begin
          rtr_packet pkt = tx_queue[port][v].items[i];
          if (pkt.sent == 0) begin
            pkt.cancelled = 1'b1;
            tx_pending[port]--;
          end else begin
            keep.push(pkt);
          end
        end
        tx_queue[port][v] = keep;
      end
    endfunction

    function void all_adaptive(ref int vcs[$]);
      vcs.delete();
      for (int v = 0; v < ADAPTIVE_VCS; v++) vcs.push_back(v);
    endfunction

    function int neighbour_x(int port);
      return (port == PORT_E) ? NODE_X + 1 : (port == PORT_W) ? NODE_X - 1 : NODE_X;
    endfunction

    function int neighbour_y(int port);
      return (port == PORT_N) ? NODE_Y + 1 : (port == PORT_S) ? NODE_Y - 1 : NODE_Y;
    endfunction

    function logic [575:0] flip(int word, int bit_index);
      logic [575:0] mask = '0;
      mask[72 * word + bit_index] = 1'b1;
      return mask;
    endfunction

    // Check bits are bits 64 to 71 of a codeword.
    function logic [575:0] flip_check(int word, int check_index);
      return flip(word, 64 + check_index);
    endfunction

    // TEST 1: SUSTAINED PERMUTATION
    // Each input has one output: N to E, E to S, S to W, W to L and L to N.
    function int permutation(int port);
      case (port)
        PORT_N: return PORT_E;
        PORT_E: return PORT_S;
        PORT_S: return PORT_W;
        PORT_W: return PORT_L;
        default: return PORT_N;
      endcase
    endfunction

    // TEST 7: LINK CODE
    function logic [575:0] triple_error(int word);
      for (int a = 0; a < 64; a++) begin
        for (int b = a + 1; b < 64; b++) begin
          for (int c = b + 1; c < 64; c++) begin
            logic [71:0] codeword = link_code::encode_word(64'd0, 1'b0);
            logic [63:0] data;
            codeword[a] = ~codeword[a];
            codeword[b] = ~codeword[b];
            codeword[c] = ~codeword[c];
            if (link_code::decode_word(codeword, data) == WORD_UNCORRECTABLE) begin
              return flip(word, a) | flip(word, b) | flip(word, c);
            end
          end
        end
      end
      return '0;
    endfunction

    function rtr_packet second_hop(rtr_packet first);
      rtr_packet pkt = new(first.id, PORT_W, first.in_vc, NODE_X + 1, NODE_Y, 1'b0, first.length);
      for (int i = 0; i < first.length; i++) pkt.raw_flit[i] = captured[first.id].items[i];
      register_packet(pkt);
      return pkt;
    endfunction

    // TEST 13: ESCAPE PERMITS
    function void tree_tables(int node_x, int node_y, int targets[$]);
      foreach (targets[i]) begin
        int dest_x = targets[i] & 31;
        int dest_y = (targets[i] >> 5) & 31;
        for (int p = 0; p < 5; p++) table_set(p, dest_x, dest_y, tree_entry(node_x, node_y, dest_x, dest_y));
      end
    endfunction

    // The packet as it arrives at the next router on the VC it left on here.
    function rtr_packet forward(rtr_packet first, int in_port);
      rtr_packet pkt = new(first.id, in_port, first.out_vc, first.dest_x, first.dest_y, first.escape_phase,
                           first.length);
      for (int i = 0; i < first.length; i++) pkt.raw_flit[i] = captured[first.id].items[i];
      register_packet(pkt);
      return pkt;
    endfunction

    // QUERIES FOR THE TEST SEQUENCES
    function bit all_resolved(rtr_packet list[$]);
      foreach (list[i]) if (!list[i].resolved()) return 1'b0;
      return 1'b1;
    endfunction

    function void report_unresolved(rtr_packet list[$], int limit, string what);
      foreach (list[i]) begin
        if (!list[i].resolved()) begin
          fail($sformatf("%s: %s not delivered after %0d cycles (sent %0d, accepted %0d, received %0d)", what,
                         packet_name(list[i]), limit, list[i].sent, list[i].accepted, list[i].received));
        end
      end
    endfunction

    function bit drained();
      return senders_idle() && (phase_resolved() || cycle - last_activity > 300);
    endfunction

    function void report_credits();
      for (int p = 0; p < 5; p++) begin
        for (int v = 0; v < VC_COUNT; v++) begin
          if (link_up[p] && tx_credit[p][v] != DEPTH) begin
            fail($sformatf("input %s vc %0d holds %0d credits at rest, expected %0d", port_name(p), v,
                           tx_credit[p][v], DEPTH));
          end
        end
      end
    endfunction

    function bit links_up(logic [3:0] live);
      for (int p = 0; p < 4; p++) if (live[p] && !link_up[p]) return 1'b0;
      return link_up[4];
    endfunction

    function bit receivers_settled();
      for (int p = 0; p < 5; p++) begin
        for (int v = 0; v < VC_COUNT; v++) if (rx_uncredited[p][v] != 0 || rx_occupancy[p][v] != 0) return 1'b0;
      end
      return 1'b1;
    endfunction

    function int saturated(int count);
      return (count > 16'hFFFF) ? 16'hFFFF : count;
    endfunction

    // Returns 1 when the counter is not zero and must be cleared, so later checks count from zero.
    function bit check_counter(int port, int counter, logic [31:0] value);
      if (counter == COUNTER_ROUTE_DROPS) begin
        int low = expected_count[port][counter];
        int high = low + expected_drops_extra[port];
        if (int'(value) < low || int'(value) > high) begin
          fail($sformatf("route drop counter of %s reads %0d, expected %0d to %0d", port_name(port), value, low, high));
        end
        expected_count[port][counter] = 0;
        expected_drops_extra[port] = 0;
        begin
          int ended [$];
          foreach (drop_allowance[id]) if (drop_allowance[id] == port) ended.push_back(id);
          foreach (ended[i]) drop_allowance.delete(ended[i]);
        end
      end else if (counter != COUNTER_SUNK) begin
        if (value != 32'(saturated(expected_count[port][counter]))) begin
          fail($sformatf("counter %0d of %s reads %0d, expected %0d", counter, port_name(port), value,
                         saturated(expected_count[port][counter])));
        end
        expected_count[port][counter] = 0;
      end else begin
        if (int'(value) < expected_sunk_low[port] || int'(value) > expected_sunk_high[port]) begin
          fail($sformatf("sunk counter of %s reads %0d, expected %0d to %0d", port_name(port), value,
                         expected_sunk_low[port], expected_sunk_high[port]));
        end
        expected_sunk_low[port] = 0;
        expected_sunk_high[port] = 0;
      end
      return value != 0;
    endfunction

    function bit next_dirty_word(output int port, output int word, output logic [31:0] value);
      for (int p = 0; p < 5; p++) begin
        for (int w = 0; w < 256; w++) begin
          if (table_dirty[p][w]) begin
            table_dirty[p][w] = 1'b0;
            port = p;
            word = w;
            value = table_pending[p][w];
            return 1'b1;
          end
        end
      end
      return 1'b0;
    endfunction

    // Frees one entry of the receiver even while it is held, so exactly one credit goes back.
    function void free_one_entry(int port);
      for (int v = 0; v < VC_COUNT; v++) begin
        if (rx_occupancy[port][v] != 0) begin
          rx_occupancy[port][v]--;
          rx_uncredited[port][v]++;
          return;
        end
      end
    endfunction

    function raw_flit_t raw_flit(int port, bit head, bit tail, int vc, int id, int index, bit spend);
      raw_flit_t flit;
      logic [511:0] data = link_code::payload_flit(id, index, head, NODE_X + 1, NODE_Y, 1'b0);
      flit.head = head;
      flit.tail = tail;
      flit.vc = 3'(vc);
      flit.data = (port < 4) ? link_code::encode_flit(data, 1'b0) : {64'b0, data};
      flit.spend = spend;
      return flit;
    endfunction

    function void hold_output(int port, bit hold);
      for (int v = 0; v < VC_COUNT; v++) rx_stall[port][v] = hold;
    endfunction

    function void check_capacity(int output_port, rtr_packet list[$]);
      foreach (list[i]) begin
        int out_vc = list[i].out_vc;
        if (out_vc < 0) begin
          fail($sformatf("capacity check: %s got no vc on %s", packet_name(list[i]), port_name(output_port)));
        end else if (rx_occupancy[output_port][out_vc] != DEPTH) begin
          fail($sformatf("capacity check: %s vc %0d took %0d flits against %0d credits", port_name(output_port),
                         out_vc, rx_occupancy[output_port][out_vc], DEPTH));
        end
      end
    endfunction

  endclass

endpackage
