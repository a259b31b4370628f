package carnac_ref_pkg;

  import carnac_pkg::*;

  // SIZES AND CODES
  localparam int ESCAPE_VC = VC_COUNT - 1;
  localparam int LINK_WORDS = 8;

  localparam int COUNTER_CORRECTED = 0;
  localparam int COUNTER_UNCORRECTABLE = 1;
  localparam int COUNTER_ROUTE_DROPS = 2;
  localparam int COUNTER_OVERFLOW = 3;
  localparam int COUNTER_CREDIT_ERRORS = 4;
  localparam int COUNTER_SUNK = 5;

  localparam int WORD_CLEAN = 0;
  localparam int WORD_CORRECTED = 1;
  localparam int WORD_UNCORRECTABLE = 2;

  localparam int FAULT_NONE = 0;
  localparam int FAULT_HEADER = 1;
  localparam int FAULT_LOCAL_SELF = 2;
  localparam int FAULT_HOP_RANGE = 4;
  localparam int FAULT_UTURN = 5;
  localparam int FAULT_HOP_DOWN = 6;

  // REGISTER ADDRESSES
  localparam logic [11:0] ADDR_PORT_ENABLE = 12'h000;
  localparam logic [11:0] ADDR_LINK_LIVE = 12'h004;
  localparam logic [11:0] ADDR_NODE_COORD = 12'h008;
  localparam logic [11:0] ADDR_QL_TH = 12'h00C;
  localparam logic [11:0] ADDR_WT_TH = 12'h010;
  localparam logic [11:0] ADDR_T_OUT = 12'h014;
  localparam logic [11:0] ADDR_LINK_STATUS = 12'h018;
  localparam logic [11:0] ADDR_DOWN_LINKS = 12'h01C;
  localparam logic [11:0] ADDR_TABLE_INDEX = 12'h020;
  localparam logic [11:0] ADDR_TABLE_DATA = 12'h024;

  function automatic logic [11:0] counter_address(int port, int counter);
    return 12'h100 + 12'(port * 32) + 12'(counter * 4);
  endfunction

  // SEC-DED CODE
  // pos(j) is the j-th integer from 3 upwards that is not a power of two.
  function automatic int data_position(int j);
    int n = 2;
    int count = -1;
    while (count < j) begin
      n++;
      if ((n & (n - 1)) != 0) count++;
    end
    return n;
  endfunction

  function automatic logic [63:0][6:0] build_positions();
    logic [63:0][6:0] positions;
    for (int j = 0; j < 64; j++) positions[j] = 7'(data_position(j));
    return positions;
  endfunction

  localparam logic [63:0][6:0] DATA_POSITIONS = build_positions();

  function automatic logic [6:0][63:0] build_check_masks();
    logic [6:0][63:0] masks = '0;
    for (int j = 0; j < 64; j++) begin
      int position = data_position(j);
      for (int k = 0; k < 7; k++) begin
        if (position[k]) masks[k][j] = 1'b1;
      end
    end
    return masks;
  endfunction

  localparam logic [6:0][63:0] CHECK_MASKS = build_check_masks();

  typedef struct {
    logic [511:0] data;
    bit poison;
    int corrected;
    int uncorrectable;
    bit header_bad;
  } decoded_flit_t;

  // The code is kept in static methods because Verilator copies a package function into every caller.
  class link_code;

    static function logic [7:0] check_bits(logic [63:0] data);
      logic [7:0] check;
      for (int k = 0; k < 7; k++) check[k] = ^(data & CHECK_MASKS[k]);
      check[7] = (^data) ^ (^check[6:0]);
      return check;
    endfunction

    static function logic [71:0] encode_word(logic [63:0] data, bit marked);
      return {check_bits(data) ^ (marked ? POISON_SYNDROME : 8'h00), data};
    endfunction

    static function int syndrome_data_bit(logic [6:0] syndrome);
      for (int j = 0; j < 64; j++) begin
        if (DATA_POSITIONS[j] == syndrome) return j;
      end
      return -1;
    endfunction

    // Returns the word class, with the data corrected in place where the code allows.
    static function int decode_word(logic [71:0] codeword, output logic [63:0] data);
      logic [6:0] syndrome;
      logic parity;
      int bit_index;
      data = codeword[63:0];
      syndrome = check_bits(data)[6:0] ^ codeword[70:64];
      parity = ^codeword;
      if (syndrome == 0 && !parity) return WORD_CLEAN;
      if (!parity) return WORD_UNCORRECTABLE;
      if (syndrome == 0 || $onehot(syndrome)) return WORD_CORRECTED;
      bit_index = syndrome_data_bit(syndrome);
      if (bit_index < 0) return WORD_UNCORRECTABLE;
      data[bit_index] = ~data[bit_index];
      return WORD_CORRECTED;
    endfunction

    static function logic [575:0] encode_flit(logic [511:0] data, bit poison);
      logic [575:0] flit;
      for (int i = 0; i < LINK_WORDS; i++) begin
        flit[72*i +: 72] = encode_word(data[64*i +: 64], poison && i > 0);
      end
      return flit;
    endfunction

    static function decoded_flit_t decode_flit(logic [575:0] flit);
      decoded_flit_t result;
      result.corrected = 0;
      result.uncorrectable = 0;
      for (int i = 0; i < LINK_WORDS; i++) begin
        logic [63:0] word;
        int word_class = decode_word(flit[72*i +: 72], word);
        result.data[64*i +: 64] = word;
        if (word_class == WORD_CORRECTED) result.corrected++;
        if (word_class == WORD_UNCORRECTABLE) result.uncorrectable++;
        if (i == 0) result.header_bad = (word_class == WORD_UNCORRECTABLE);
      end
      result.poison = (result.uncorrectable != 0);
      return result;
    endfunction

    // Word 0 carries the packet id and flit index so that every flit names its packet.
    static function logic [511:0] payload_flit(int id, int index, bit head, int dest_x, int dest_y,
                                                  bit phase);
      logic [511:0] data;
      for (int w = 0; w < LINK_WORDS; w++) begin
        data[64*w +: 64] = mix64({32'(id), 16'(index), 16'(w)});
      end
      data[63:32] = 32'(id);
      data[31:24] = 8'(index);
      if (head) data[10:0] = header_bits(dest_x, dest_y, phase);
      return data;
    endfunction

  endclass

  // HEADER AND TABLE ENTRY
  function automatic logic [10:0] header_bits(int dest_x, int dest_y, bit phase);
    return {phase, 5'(dest_y), 5'(dest_x)};
  endfunction

  localparam int HOP_NONE = 7;

  function automatic logic [7:0] table_entry(int up_port, bit x_ok, int down_port, bit y_ok);
    return {y_ok, 3'(down_port), x_ok, 3'(up_port)};
  endfunction

  // L needs no permit.
  function automatic logic [4:0] permitted_outputs(logic [7:0] entry);
    return {1'b1, entry[3], entry[7], entry[3], entry[7]};
  endfunction

  function automatic int table_index(int dest_x, int dest_y);
    return dest_y * 32 + dest_x;
  endfunction

  // ROUTING
  function automatic logic [4:0] productive_outputs(int node_x, int node_y, int dest_x, int dest_y,
                                                    int in_port);
    logic [4:0] outputs = '0;
    if (dest_y > node_y) outputs[PORT_N] = 1'b1;
    if (dest_x > node_x) outputs[PORT_E] = 1'b1;
    if (dest_y < node_y) outputs[PORT_S] = 1'b1;
    if (dest_x < node_x) outputs[PORT_W] = 1'b1;
    if (dest_x == node_x && dest_y == node_y) outputs[PORT_L] = 1'b1;
    outputs[in_port] = 1'b0;
    return outputs;
  endfunction

  // A head that leaves an adaptive VC on the escape VC counts as phase 0.
  function automatic int escape_hop(logic [7:0] entry, bit phase);
    return phase ? int'(entry[6:4]) : int'(entry[2:0]);
  endfunction

  function automatic bit escape_phase_out(logic [7:0] entry, bit phase, logic [3:0] down_links);
    int hop = escape_hop(entry, phase);
    if (phase) return 1'b1;
    return (hop < 4) ? down_links[hop] : 1'b0;
  endfunction

  function automatic int route_fault(logic [7:0] entry, int in_port, int in_vc, bit phase,
                                     bit to_self, bit header_bad, logic [4:0] outputs_up);
    int hop;
    if (header_bad) return FAULT_HEADER;
    if (in_port == PORT_L && to_self) return FAULT_LOCAL_SELF;
    hop = escape_hop(entry, (in_vc == ESCAPE_VC) ? phase : 1'b0);
    if (hop > 4) return FAULT_HOP_RANGE;
    if (hop == in_port) return FAULT_UTURN;
    if (!outputs_up[hop]) return FAULT_HOP_DOWN;
    return FAULT_NONE;
  endfunction

  // ESCAPE TREE: ROW 0 AND EVERY COLUMN, ROOT (0, 0)
  function automatic bit tree_below(int node_x, int node_y, int dest_x, int dest_y);
    if (node_y > 0) return dest_x == node_x && dest_y >= node_y;
    return dest_x >= node_x;
  endfunction

  function automatic int tree_down_hop(int node_x, int node_y, int dest_x, int dest_y);
    if (dest_x == node_x && dest_y == node_y) return PORT_L;
    if (!tree_below(node_x, node_y, dest_x, dest_y)) return HOP_NONE;
    return (dest_x == node_x) ? PORT_N : PORT_E;
  endfunction

  function automatic int tree_up_hop(int node_x, int node_y, int dest_x, int dest_y);
    if (tree_below(node_x, node_y, dest_x, dest_y)) return tree_down_hop(node_x, node_y, dest_x, dest_y);
    return (node_y > 0) ? PORT_S : PORT_W;
  endfunction

  function automatic logic [3:0] tree_down_links(int node_x, int node_y);
    logic [3:0] down = '0;
    down[PORT_N] = 1'b1;
    if (node_y == 0) down[PORT_E] = 1'b1;
    return down;
  endfunction

  function automatic int opposite_port(int port);
    return (port + 2) % 4;
  endfunction

  // An adaptive hop is permitted only if the next router's up route, entered through that hop, is no U-turn.
  function automatic bit tree_hop_permitted(int node_x, int node_y, int hop, int dest_x, int dest_y);
    int next_x = node_x + ((hop == PORT_E) ? 1 : (hop == PORT_W) ? -1 : 0);
    int next_y = node_y + ((hop == PORT_N) ? 1 : (hop == PORT_S) ? -1 : 0);
    return tree_up_hop(next_x, next_y, dest_x, dest_y) != opposite_port(hop);
  endfunction

  // Every input gets the same entry, so an input that only a forbidden adaptive hop could feed is left with
  // a U-turn.
  function automatic logic [7:0] tree_entry(int node_x, int node_y, int dest_x, int dest_y);
    int up_port = tree_up_hop(node_x, node_y, dest_x, dest_y);
    int down_port = tree_down_hop(node_x, node_y, dest_x, dest_y);
    bit x_ok = 1'b0;
    bit y_ok = 1'b0;
    if (dest_x > node_x) x_ok = tree_hop_permitted(node_x, node_y, PORT_E, dest_x, dest_y);
    if (dest_x < node_x) x_ok = tree_hop_permitted(node_x, node_y, PORT_W, dest_x, dest_y);
    if (dest_y > node_y) y_ok = tree_hop_permitted(node_x, node_y, PORT_N, dest_x, dest_y);
    if (dest_y < node_y) y_ok = tree_hop_permitted(node_x, node_y, PORT_S, dest_x, dest_y);
    return table_entry(up_port, x_ok, down_port, y_ok);
  endfunction

  // PAYLOAD
  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z = value + 64'h9E3779B97F4A7C15;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  typedef struct {
    bit head;
    bit tail;
    logic [2:0] vc;
    logic [575:0] data;
    bit spend;          // the sender spends a credit on it
  } raw_flit_t;

  typedef struct {
    longint when;
    bit up;
  } link_change_t;

  // PACKET
  class rtr_packet;
    int id;
    int source;
    int in_vc;
    int dest_x;
    int dest_y;
    bit phase;
    int length;
    int serial;

    logic [575:0] error_mask [int];
    logic [575:0] raw_flit [int];

    int sent;
    int accepted;
    int hold_from;      // flits from this index wait until the test releases them
    int uncertain_index;
    int uncertain_count;
    longint head_in_edge;
    int node_x;
    int node_y;
    int close_index;    // a poisoned tail ends the packet at this index
    bit cancelled;
    bit lost;
    int fault;
    bit ambiguous_route;
    bit route_uncertain;

    int out_port;
    int out_vc;
    int received;
    longint head_out_edge;
    bit escape_phase_known;
    bit escape_phase;
    bit delivered;
    bit cut_at_output;
    int boundary_lost;

    function new(int id, int source, int in_vc, int dest_x, int dest_y, bit phase, int length);
      this.id = id;
      this.source = source;
      this.in_vc = in_vc;
      this.dest_x = dest_x;
      this.dest_y = dest_y;
      this.phase = phase;
      this.length = length;
      out_port = -1;
      out_vc = -1;
      hold_from = -1;
      uncertain_index = -1;
      uncertain_count = 0;
      close_index = -1;
      head_in_edge = -1;
      head_out_edge = -1;
    endfunction

    function logic [511:0] plain_flit(int index);
      return link_code::payload_flit(id, index, index == 0, dest_x, dest_y, phase);
    endfunction

    // Flit as it stands on the link into the router, errors included.
    function logic [575:0] link_flit(int index);
      logic [575:0] flit;
      if (raw_flit.exists(index)) flit = raw_flit[index];
      else flit = link_code::encode_flit(plain_flit(index), 1'b0);
      if (error_mask.exists(index)) flit = flit ^ error_mask[index];
      return flit;
    endfunction

    function int expected_length();
      return (close_index >= 0) ? close_index + 1 : length;
    endfunction

    function bit resolved();
      return delivered || lost || cancelled || fault != FAULT_NONE || route_uncertain;
    endfunction
  endclass

  // QUEUES
  // Each queue sits in a class and is changed only by its own methods. Verilator 5.046 loses elements
  // pushed to or popped from a queue that is selected out of an array by a variable index.
  class packet_queue;
    rtr_packet items [$];
    function void push(rtr_packet pkt);
      items.push_back(pkt);
    endfunction

    function rtr_packet front();
      return items[0];
    endfunction

    function void drop_front();
      items.delete(0);
    endfunction

    function int size();
      return items.size();
    endfunction
  endclass

  class flit_queue;
    raw_flit_t items [$];
    function void push(raw_flit_t flit);
      items.push_back(flit);
    endfunction

    function raw_flit_t take();
      raw_flit_t flit = items[0];
      items.delete(0);
      return flit;
    endfunction

    function int size();
      return items.size();
    endfunction
  endclass

  class word_queue;
    logic [575:0] items [$];
    function void push(logic [575:0] word);
      items.push_back(word);
    endfunction
  endclass

  class change_queue;
    link_change_t items [$];
    function void push(link_change_t change);
      items.push_back(change);
    endfunction
  endclass

  class int_list;
    int items [$];
    function void set(int values[$]);
      items = values;
    endfunction

    function void push(int value);
      items.push_back(value);
    endfunction

    function int size();
      return items.size();
    endfunction
  endclass

endpackage
