// ============================================================================
// mre_model.sv : transaction-level reference model of the engine
// ============================================================================
package mre_model;

  // ==========================================================================
  // Sizes and fixed figures
  // ==========================================================================
  localparam int          LANES              = 4;
  localparam int          BRANCHES           = 8;
  localparam int          ENTRIES            = 512;
  localparam int          NODES              = 256;
  localparam int          COPIES             = 3;
  localparam int          QUEUE_ENTRIES      = 4;
  localparam int          BUFFER_BEATS       = 128;
  localparam int          MAX_LENGTH         = 4096;
  localparam int          FIRST_COPY_LATENCY = 12;
  localparam int          CORE_RESET_CYCLES  = 16;
  localparam int          MAX_HEADER         = 98;
  localparam int          MAX_CANDIDATES     = 4;
  localparam logic [31:0] ID_VALUE           = 32'h4D52_4501;
  localparam longint      OPEN               = 64'h7FFF_FFFF_FFFF_FFFF;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [11:0] ADDRESS_ID         = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL       = 12'h004;
  localparam logic [11:0] ADDRESS_TA_ADDR    = 12'h010;
  localparam logic [11:0] ADDRESS_TA_WDATA0  = 12'h014;
  localparam logic [11:0] ADDRESS_TA_WDATA1  = 12'h018;
  localparam logic [11:0] ADDRESS_TA_CMD     = 12'h01C;
  localparam logic [11:0] ADDRESS_TA_RDATA0  = 12'h020;
  localparam logic [11:0] ADDRESS_TA_RDATA1  = 12'h024;
  localparam logic [11:0] ADDRESS_TA_RSTAT   = 12'h028;
  localparam logic [11:0] ADDRESS_COUNTERS   = 12'h100;

  localparam logic [31:0] TA_ADDR_MASK       = 32'h0003_3FFF;

  // Counters in address order, 0x11C unmapped
  localparam int PKT_IN     = 0;
  localparam int PKT_DROP   = 1;
  localparam int LEN_ERR    = 2;
  localparam int REP_CORR   = 3;
  localparam int REP_UNCORR = 4;
  localparam int SEG_CORR   = 5;
  localparam int SEG_UNCORR = 6;
  localparam int COPIES0    = 7;
  localparam int COUNTERS   = 11;

  localparam logic [1:0] OP_STAGE  = 2'd0;
  localparam logic [1:0] OP_COMMIT = 2'd1;
  localparam logic [1:0] OP_RAW    = 2'd2;
  localparam logic [1:0] OP_READ   = 2'd3;

  localparam logic [1:0] TABLE_REPLICATION = 2'd0;
  localparam logic [1:0] TABLE_SEGMENT     = 2'd1;
  localparam logic [1:0] TABLE_SOURCE      = 2'd2;

  // ==========================================================================
  // Types
  // ==========================================================================
  typedef struct packed {
    logic        uncorrectable;
    logic        corrected;
    logic [56:0] data;
  } decoded_t;

  typedef struct packed {
    logic         uncorrectable;
    logic         corrected;
    logic [113:0] entry;
  } replication_t;

  typedef struct packed {
    logic         uncorrectable;
    logic         corrected;
    logic [341:0] entry;
  } segment_read_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] lane;
    logic [7:0] node;
  } branch_t;

  typedef struct packed {
    logic [47:0]  next_hop_mac;
    logic [15:0]  vlan_tci;
    logic         vlan;
    logic         two_carriers;
    logic [127:0] carrier0;
    logic [127:0] carrier1;
  } segment_t;

  typedef struct packed {
    logic [47:0]  mac;
    logic [127:0] ip;
    logic [7:0]   hop_limit;
    logic [7:0]   traffic_class;
  } source_t;

  // One stored state of a table entry, six codewords wide, which a lookup
  // between from_cycle and to_cycle may see
  typedef struct packed {
    logic [383:0] words;
    longint       from_cycle;
    longint       to_cycle;
  } version_t;

  typedef struct packed {
    source_t source;
    longint  from_cycle;
    longint  to_cycle;
  } source_version_t;

  // ==========================================================================
  // Reference model
  // ==========================================================================
  // A class method is compiled once, where a package function is copied into
  // every caller, and those copies made the bench too large to build. The
  // model is therefore a class.
  class engine_model;

    // ========================================================================
    // State
    // ========================================================================
    version_t        replication_history [ENTRIES][$];
    version_t        segment_history     [LANES][NODES][$];
    source_version_t source_history      [$];

    logic [56:0] replication_stage [2];
    logic [56:0] segment_stage     [LANES][6];
    logic [63:0] source_stage      [4];

    logic [31:0] counters [COUNTERS];
    logic        enable;
    logic [31:0] ta_address;
    logic [31:0] ta_wdata0;
    logic [31:0] ta_wdata1;
    logic [31:0] ta_rdata0;
    logic [31:0] ta_rdata1;
    logic [1:0]  ta_rstat;

    // Registers that a core reset may or may not clear are compared only once
    // they have been written again
    bit          known_address;
    bit          known_wdata0;
    bit          known_wdata1;
    bit          known_rdata;

    // Command in flight between its APB start and end
    bit          pending_valid;
    logic [1:0]  pending_op;
    logic [1:0]  pending_table;
    int          pending_lane;
    int          pending_index;
    int          pending_word;
    bit          pending_versioned;

    // ========================================================================
    // SEC-DED (64,57)
    // ========================================================================
    function bit is_check_position(int position);
      return (position & (position - 1)) == 0;
    endfunction

    function logic [63:0] secded_encode(logic [56:0] data);
      logic [63:0] word;
      int          next;
      logic        parity;
      word = '0;
      next = 0;
      for (int position = 1; position < 64; position++) begin
        if (!is_check_position(position)) begin
          word = word | (64'(data[next]) << position);
          next++;
        end
      end
      for (int j = 0; j < 6; j++) begin
        parity = 1'b0;
        for (int position = 1; position < 64; position++) begin
          if ((position & (1 << j)) != 0 && position != (1 << j)) begin
            parity ^= word[position];
          end
        end
        word = word | (64'(parity) << (1 << j));
      end
      word = word | 64'(^word[63:1]);
      return word;
    endfunction

    function logic [56:0] secded_data(logic [63:0] word);
      logic [56:0] data;
      int          next;
      data = '0;
      next = 0;
      for (int position = 1; position < 64; position++) begin
        if (!is_check_position(position)) begin
          data = data | (57'(word[position]) << next);
          next++;
        end
      end
      return data;
    endfunction

    function decoded_t secded_decode(logic [63:0] word);
      decoded_t    result;
      logic [5:0]  syndrome;
      logic        parity;
      logic [63:0] fixed;
      syndrome = '0;
      for (int position = 1; position < 64; position++) begin
        if (word[position]) begin
          syndrome ^= position[5:0];
        end
      end
      parity = ^word;
      fixed  = word ^ (64'(parity) << syndrome);
      result.corrected     = parity;
      result.uncorrectable = !parity && syndrome != 6'd0;
      result.data          = secded_data(fixed);
      return result;
    endfunction

    // Codeword position of data bit i
    function int data_position(int i);
      int next;
      next = 0;
      for (int position = 1; position < 64; position++) begin
        if (!is_check_position(position)) begin
          if (next == i) begin
            return position;
          end
          next++;
        end
      end
      return -1;
    endfunction

    // ========================================================================
    // Entry formats
    // ========================================================================
    function branch_t replication_branch(logic [113:0] entry, int b);
      branch_t branch;
      branch.valid = entry[11 * b];
      branch.lane  = entry[11 * b + 1 +: 2];
      branch.node  = entry[11 * b + 3 +: 8];
      return branch;
    endfunction

    function int lane_copies(logic [113:0] entry, int lane);
      int count;
      branch_t branch;
      count = 0;
      for (int b = 0; b < BRANCHES; b++) begin
        branch = replication_branch(entry, b);
        if (branch.valid && branch.lane == lane[1:0]) begin
          count++;
        end
      end
      return count;
    endfunction

    // Node of the ordinal-th branch of a lane, in branch order
    function logic [7:0] lane_node(logic [113:0] entry, int lane, int ordinal);
      int count;
      branch_t branch;
      count = 0;
      for (int b = 0; b < BRANCHES; b++) begin
        branch = replication_branch(entry, b);
        if (branch.valid && branch.lane == lane[1:0]) begin
          if (count == ordinal) begin
            return branch.node;
          end
          count++;
        end
      end
      return 8'd0;
    endfunction

    function bit any_branch(logic [113:0] entry);
      for (int b = 0; b < BRANCHES; b++) begin
        if (entry[11 * b]) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function segment_t segment_fields(logic [341:0] entry);
      segment_t segment;
      segment.next_hop_mac = entry[47:0];
      segment.vlan_tci     = entry[63:48];
      segment.vlan         = entry[64];
      segment.two_carriers = entry[65];
      segment.carrier0     = entry[199:72];
      segment.carrier1     = entry[327:200];
      return segment;
    endfunction

    function logic [341:0] segment_entry(segment_t segment);
      logic [341:0] entry;
      entry          = '0;
      entry[47:0]    = segment.next_hop_mac;
      entry[63:48]   = segment.vlan_tci;
      entry[64]      = segment.vlan;
      entry[65]      = segment.two_carriers;
      entry[199:72]  = segment.carrier0;
      entry[327:200] = segment.carrier1;
      return entry;
    endfunction

    // ========================================================================
    // Copy format
    // ========================================================================
    function int header_length(segment_t segment);
      return 54 + (segment.vlan ? 4 : 0) + (segment.two_carriers ? 40 : 0);
    endfunction

    function int copy_beats(int header, int length);
      return (header + length + 31) / 32;
    endfunction

    function logic [31:0] last_keep(int total);
      int valid;
      valid = total % 32;
      if (valid == 0) begin
        return 32'hFFFF_FFFF;
      end
      return (32'd1 << valid) - 32'd1;
    endfunction

    function logic [8 * MAX_HEADER - 1:0] place(logic [8 * MAX_HEADER - 1:0] header, int offset,
                                                        logic [7:0] value);
      return header | ((8 * MAX_HEADER)'(value) << (8 * offset));
    endfunction

    // Byte i of the header at bits 8i+7:8i
    function logic [8 * MAX_HEADER - 1:0] build_header(segment_t segment, source_t source,
                                                               logic [12:0] length, logic [7:0] next_header);
      logic [8 * MAX_HEADER - 1:0] header;
      logic [15:0]                 payload_length;
      int                          v;
      header = '0;
      v      = segment.vlan ? 4 : 0;

      // Ethernet
      for (int i = 0; i < 6; i++) begin
        header = place(header, i, segment.next_hop_mac[47 - 8 * i -: 8]);
        header = place(header, 6 + i, source.mac[47 - 8 * i -: 8]);
      end
      if (segment.vlan) begin
        header = place(header, 12, 8'h81);
        header = place(header, 13, 8'h00);
        header = place(header, 14, segment.vlan_tci[15:8]);
        header = place(header, 15, segment.vlan_tci[7:0]);
      end
      header = place(header, 12 + v, 8'h86);
      header = place(header, 13 + v, 8'hDD);

      // IPv6
      payload_length = 16'(length) + (segment.two_carriers ? 16'd40 : 16'd0);
      header = place(header, 14 + v, {4'h6, source.traffic_class[7:4]});
      header = place(header, 15 + v, {source.traffic_class[3:0], 4'h0});
      header = place(header, 18 + v, payload_length[15:8]);
      header = place(header, 19 + v, payload_length[7:0]);
      header = place(header, 20 + v, segment.two_carriers ? 8'd43 : next_header);
      header = place(header, 21 + v, source.hop_limit);
      for (int i = 0; i < 16; i++) begin
        header = place(header, 22 + v + i, source.ip[127 - 8 * i -: 8]);
        header = place(header, 38 + v + i, segment.carrier0[127 - 8 * i -: 8]);
      end

      // Routing header
      if (segment.two_carriers) begin
        header = place(header, 54 + v, next_header);
        header = place(header, 55 + v, 8'd4);
        header = place(header, 56 + v, 8'd4);
        header = place(header, 57 + v, 8'd1);
        header = place(header, 58 + v, 8'd1);
        for (int i = 0; i < 16; i++) begin
          header = place(header, 62 + v + i, segment.carrier1[127 - 8 * i -: 8]);
          header = place(header, 78 + v + i, segment.carrier0[127 - 8 * i -: 8]);
        end
      end
      return header;
    endfunction

    // ========================================================================
    // Counters
    // ========================================================================
    function void count(int counter);
      counters[counter] = counters[counter] + 32'd1;
    endfunction

    function int counter_of(logic [11:0] address);
      if (address >= ADDRESS_COUNTERS && address <= 12'h12C && address[1:0] == 2'b00 && address != 12'h11C) begin
        return (int'(address) - int'(ADDRESS_COUNTERS)) / 4 - (address > 12'h11C ? 1 : 0);
      end
      return -1;
    endfunction

    // ========================================================================
    // Resets
    // ========================================================================
    function void core_reset(longint now);
      source_version_t cleared;
      for (int w = 0; w < 2; w++) begin
        replication_stage[w] = '0;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        for (int w = 0; w < 6; w++) begin
          segment_stage[lane][w] = '0;
        end
      end
      for (int w = 0; w < 4; w++) begin
        source_stage[w] = '0;
      end
      for (int c = 0; c < COUNTERS; c++) begin
        counters[c] = '0;
      end
      if (source_history.size() > 0) begin
        source_history[source_history.size() - 1].to_cycle = now;
      end
      cleared.source     = '0;
      cleared.from_cycle = now;
      cleared.to_cycle   = OPEN;
      source_history.push_back(cleared);
      enable        = 1'b0;
      known_address = 1'b0;
      known_wdata0  = 1'b0;
      known_wdata1  = 1'b0;
      known_rdata   = 1'b0;
      ta_address    = '0;
      ta_wdata0     = '0;
      ta_wdata1     = '0;
      ta_rdata0     = '0;
      ta_rdata1     = '0;
      ta_rstat      = '0;
    endfunction

    // ========================================================================
    // Versions
    // ========================================================================
    function logic [383:0] replication_words(int index);
      int last;
      last = replication_history[index].size() - 1;
      return last < 0 ? '0 : replication_history[index][last].words;
    endfunction

    function logic [383:0] segment_words(int lane, int node);
      int last;
      last = segment_history[lane][node].size() - 1;
      return last < 0 ? '0 : segment_history[lane][node][last].words;
    endfunction

    function source_t source_active();
      return source_history[source_history.size() - 1].source;
    endfunction

    function bit segment_written(int lane, int node);
      return segment_history[lane][node].size() > 0;
    endfunction

    function void add_replication(int index, logic [383:0] words, longint now);
      version_t version;
      int       last;
      last = replication_history[index].size() - 1;
      if (last >= 0) begin
        replication_history[index][last].to_cycle = OPEN;
      end
      if (last >= 7) begin
        void'(replication_history[index].pop_front());
      end
      version.words      = words;
      version.from_cycle = now;
      version.to_cycle   = OPEN;
      replication_history[index].push_back(version);
    endfunction

    function void add_segment(int lane, int node, logic [383:0] words, longint now);
      version_t version;
      int       last;
      last = segment_history[lane][node].size() - 1;
      if (last >= 0) begin
        segment_history[lane][node][last].to_cycle = OPEN;
      end
      if (last >= 7) begin
        void'(segment_history[lane][node].pop_front());
      end
      version.words      = words;
      version.from_cycle = now;
      version.to_cycle   = OPEN;
      segment_history[lane][node].push_back(version);
    endfunction

    function void add_source(source_t source, longint now);
      source_version_t version;
      int              last;
      last = source_history.size() - 1;
      if (last >= 0) begin
        source_history[last].to_cycle = OPEN;
      end
      if (last >= 15) begin
        void'(source_history.pop_front());
      end
      version.source     = source;
      version.from_cycle = now;
      version.to_cycle   = OPEN;
      source_history.push_back(version);
    endfunction

    // Versions that a lookup between first and last may have seen
    function int replication_candidates(int index, longint first, longint last,
                                                  output logic [127:0] words [MAX_CANDIDATES]);
      int found;
      found = 0;
      for (int v = replication_history[index].size() - 1; v >= 0; v--) begin
        if (replication_history[index][v].from_cycle <= last && replication_history[index][v].to_cycle >= first
            && found < MAX_CANDIDATES) begin
          words[found] = replication_history[index][v].words[127:0];
          found++;
        end
      end
      return found;
    endfunction

    function int segment_candidates(int lane, int node, longint first, longint last,
                                              output logic [383:0] words [MAX_CANDIDATES]);
      int found;
      found = 0;
      for (int v = segment_history[lane][node].size() - 1; v >= 0; v--) begin
        if (segment_history[lane][node][v].from_cycle <= last && segment_history[lane][node][v].to_cycle >= first
            && found < MAX_CANDIDATES) begin
          words[found] = segment_history[lane][node][v].words;
          found++;
        end
      end
      return found;
    endfunction

    function int source_candidates(longint first, longint last, output source_t sources [MAX_CANDIDATES]);
      int found;
      found = 0;
      for (int v = source_history.size() - 1; v >= 0; v--) begin
        if (source_history[v].from_cycle <= last && source_history[v].to_cycle >= first && found < MAX_CANDIDATES) begin
          sources[found] = source_history[v].source;
          found++;
        end
      end
      return found;
    endfunction

    // ========================================================================
    // Lookups
    // ========================================================================
    // Data bits of a replication entry and the lookup's outcome
    function replication_t replication_data(logic [127:0] words);
      replication_t result;
      decoded_t     low;
      decoded_t     high;
      low                  = secded_decode(words[63:0]);
      high                 = secded_decode(words[127:64]);
      result.corrected     = low.corrected || high.corrected;
      result.uncorrectable = low.uncorrectable || high.uncorrectable;
      result.entry         = {high.data, low.data};
      return result;
    endfunction

    function segment_read_t segment_data(logic [383:0] words);
      segment_read_t result;
      decoded_t      word;
      result = '0;
      for (int w = 0; w < 6; w++) begin
        word = secded_decode(words[64 * w +: 64]);
        result.corrected     |= word.corrected;
        result.uncorrectable |= word.uncorrectable;
        result.entry         |= 342'(word.data) << (57 * w);
      end
      return result;
    endfunction

    // Counter effects of one admitted packet's replication lookup, 1 when the
    // packet is dropped
    function bit replication_lookup(logic [127:0] words);
      replication_t lookup;
      lookup = replication_data(words);
      count(PKT_IN);
      if (lookup.corrected) begin
        count(REP_CORR);
      end
      if (lookup.uncorrectable) begin
        count(REP_UNCORR);
      end
      if (lookup.uncorrectable || !any_branch(lookup.entry)) begin
        count(PKT_DROP);
        return 1'b1;
      end
      return 1'b0;
    endfunction

    // Counter effects of one copy's segment-list lookup, 1 when the copy is
    // dropped
    function bit segment_lookup(logic [383:0] words);
      segment_read_t lookup;
      lookup = segment_data(words);
      if (lookup.corrected) begin
        count(SEG_CORR);
      end
      if (lookup.uncorrectable) begin
        count(SEG_UNCORR);
        return 1'b1;
      end
      return 1'b0;
    endfunction

    // ========================================================================
    // Registers
    // ========================================================================
    // Expected read data, and the bits that the specification defines. Bits
    // that the map does not name read 0 in every register.
    function logic [31:0] register_read(logic [11:0] address, output logic [31:0] mask);
      mask = 32'hFFFF_FFFF;
      if (counter_of(address) >= 0) begin
        return counters[counter_of(address)];
      end
      case (address)
        ADDRESS_ID: begin
          return ID_VALUE;
        end
        ADDRESS_CTRL: begin
          return {31'd0, enable};
        end
        ADDRESS_TA_ADDR: begin
          mask = known_address ? 32'hFFFF_FFFF : ~TA_ADDR_MASK;
          return ta_address;
        end
        ADDRESS_TA_WDATA0: begin
          mask = known_wdata0 ? 32'hFFFF_FFFF : 32'd0;
          return ta_wdata0;
        end
        ADDRESS_TA_WDATA1: begin
          mask = known_wdata1 ? 32'hFFFF_FFFF : 32'd0;
          return ta_wdata1;
        end
        ADDRESS_TA_CMD: begin
          mask = 32'hFFFF_FFFC;
          return 32'd0;
        end
        ADDRESS_TA_RDATA0: begin
          mask = known_rdata ? 32'(read_mask()) : 32'd0;
          return ta_rdata0;
        end
        ADDRESS_TA_RDATA1: begin
          mask = known_rdata ? 32'(read_mask() >> 32) : 32'd0;
          return ta_rdata1;
        end
        ADDRESS_TA_RSTAT: begin
          mask = known_rdata && read_defines_status() ? 32'hFFFF_FFFF : 32'hFFFF_FFFC;
          return {30'd0, ta_rstat};
        end
        default: begin
          return 32'd0;
        end
      endcase
    endfunction

    // Register writes other than TA_CMD, applied when the access has ended
    function void register_write(logic [11:0] address, logic [31:0] data);
      if (counter_of(address) >= 0) begin
        counters[counter_of(address)] = '0;
        return;
      end
      case (address)
        ADDRESS_CTRL: begin
          enable = data[0];
        end
        ADDRESS_TA_ADDR: begin
          ta_address    = data & TA_ADDR_MASK;
          known_address = 1'b1;
        end
        ADDRESS_TA_WDATA0: begin
          ta_wdata0    = data;
          known_wdata0 = 1'b1;
        end
        ADDRESS_TA_WDATA1: begin
          ta_wdata1    = data;
          known_wdata1 = 1'b1;
        end
        default: begin
        end
      endcase
    endfunction

    function int word_count(logic [1:0] table_id);
      case (table_id)
        TABLE_REPLICATION: return 2;
        TABLE_SEGMENT:     return 6;
        TABLE_SOURCE:      return 4;
        default:           return 0;
      endcase
    endfunction

    // ========================================================================
    // Table commands
    // ========================================================================
    // Start of a TA_CMD write: entries change here, so that lookups during the
    // access may see the new version
    function void command_begin(logic [1:0] op, longint now);
      logic [383:0] words;
      logic [63:0]  wdata;
      source_t      source;
      pending_valid     = 1'b1;
      pending_op        = op;
      pending_table     = ta_address[17:16];
      pending_lane      = int'(ta_address[13:12]);
      pending_word      = int'(ta_address[11:9]);
      pending_index     = int'(ta_address[8:0]);
      pending_versioned = 1'b0;
      wdata             = {ta_wdata1, ta_wdata0};
      if (pending_word >= word_count(pending_table)) begin
        return;
      end
      case (pending_table)
        TABLE_REPLICATION: begin
          if (op == OP_COMMIT) begin
            words = '0;
            words[63:0]   = secded_encode(replication_stage[0]);
            words[127:64] = secded_encode(replication_stage[1]);
            add_replication(pending_index, words, now);
            pending_versioned = 1'b1;
          end else if (op == OP_RAW) begin
            words = replication_words(pending_index);
            words[64 * pending_word +: 64] = wdata;
            add_replication(pending_index, words, now);
            pending_versioned = 1'b1;
          end
        end
        TABLE_SEGMENT: begin
          pending_index = pending_index % NODES;
          if (op == OP_COMMIT) begin
            words = '0;
            for (int w = 0; w < 6; w++) begin
              words[64 * w +: 64] = secded_encode(segment_stage[pending_lane][w]);
            end
            add_segment(pending_lane, pending_index, words, now);
            pending_versioned = 1'b1;
          end else if (op == OP_RAW) begin
            words = segment_words(pending_lane, pending_index);
            words[64 * pending_word +: 64] = wdata;
            add_segment(pending_lane, pending_index, words, now);
            pending_versioned = 1'b1;
          end
        end
        TABLE_SOURCE: begin
          if (op == OP_COMMIT) begin
            source.mac           = source_stage[0][47:0];
            source.ip            = {source_stage[2], source_stage[1]};
            source.hop_limit     = source_stage[3][7:0];
            source.traffic_class = source_stage[3][15:8];
            add_source(source, now);
            pending_versioned = 1'b1;
          end
        end
        default: begin
        end
      endcase
    endfunction

    // End of a TA_CMD write, with carried_out 0 when it ended with PSLVERR or
    // was found not to have been carried out
    function void command_end(longint now, bit carried_out);
      logic [63:0] wdata;
      logic [63:0] word;
      decoded_t    decoded;
      int          last;
      source_t     source;
      if (!pending_valid) begin
        return;
      end
      pending_valid = 1'b0;
      wdata = {ta_wdata1, ta_wdata0};

      // Undo
      if (!carried_out) begin
        if (pending_versioned) begin
          case (pending_table)
            TABLE_REPLICATION: begin
              void'(replication_history[pending_index].pop_back());
              last = replication_history[pending_index].size() - 1;
              if (last >= 0) replication_history[pending_index][last].to_cycle = OPEN;
            end
            TABLE_SEGMENT: begin
              void'(segment_history[pending_lane][pending_index].pop_back());
              last = segment_history[pending_lane][pending_index].size() - 1;
              if (last >= 0) segment_history[pending_lane][pending_index][last].to_cycle = OPEN;
            end
            default: begin
              void'(source_history.pop_back());
              source_history[source_history.size() - 1].to_cycle = OPEN;
            end
          endcase
        end
        return;
      end

      // Close the replaced version
      if (pending_versioned) begin
        case (pending_table)
          TABLE_REPLICATION: begin
            last = replication_history[pending_index].size() - 2;
            if (last >= 0) replication_history[pending_index][last].to_cycle = now;
          end
          TABLE_SEGMENT: begin
            last = segment_history[pending_lane][pending_index].size() - 2;
            if (last >= 0) segment_history[pending_lane][pending_index][last].to_cycle = now;
          end
          default: begin
            last = source_history.size() - 2;
            if (last >= 0) source_history[last].to_cycle = now;
          end
        endcase
      end

      // Staging and read data
      if (pending_op == OP_READ) begin
        ta_rdata0   = '0;
        ta_rdata1   = '0;
        ta_rstat    = '0;
        known_rdata = 1'b1;
      end
      if (pending_word >= word_count(pending_table)) begin
        return;
      end
      if (pending_op == OP_STAGE) begin
        case (pending_table)
          TABLE_REPLICATION: replication_stage[pending_word] = wdata[56:0];
          TABLE_SEGMENT:     segment_stage[pending_lane][pending_word] = wdata[56:0];
          default:           source_stage[pending_word] = wdata;
        endcase
      end else if (pending_op == OP_READ) begin
        case (pending_table)
          TABLE_REPLICATION: begin
            word     = 64'(replication_words(pending_index) >> (64 * pending_word));
            decoded  = secded_decode(word);
            ta_rstat = {decoded.uncorrectable, decoded.corrected};
          end
          TABLE_SEGMENT: begin
            word     = 64'(segment_words(pending_lane, pending_index % NODES) >> (64 * pending_word));
            decoded  = secded_decode(word);
            ta_rstat = {decoded.uncorrectable, decoded.corrected};
          end
          default: begin
            source = source_active();
            case (pending_word)
              0:       word = {16'd0, source.mac};
              1:       word = source.ip[63:0];
              2:       word = source.ip[127:64];
              default: word = {48'd0, source.traffic_class, source.hop_limit};
            endcase
          end
        endcase
        ta_rdata0 = word[31:0];
        ta_rdata1 = word[63:32];
      end
    endfunction

    // Bits of TA_RDATA that the last read defines
    function logic [63:0] read_mask();
      if (pending_table == TABLE_SOURCE && pending_word == 0) begin
        return 64'h0000_FFFF_FFFF_FFFF;
      end
      if (pending_table == TABLE_SOURCE && pending_word == 3) begin
        return 64'h0000_0000_0000_FFFF;
      end
      return 64'hFFFF_FFFF_FFFF_FFFF;
    endfunction

    function bit read_defines_status();
      return pending_table != TABLE_SOURCE || pending_word >= word_count(pending_table);
    endfunction

  endclass

endpackage
