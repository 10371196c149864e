// ============================================================================
// mre_tb.sv : self-checking top-level testbench of the engine
// ============================================================================
`timescale 1ns/1ps

module mre_tb;
  import mre_model::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================
  // Egress tvalid must be low from the sixth clk edge after rst_n falls. The
  // bench samples before each edge, so it sees that from the seventh.
  localparam int     QUIET_EDGE   = 7;
  localparam int     APB_TIMEOUT  = 600;
  localparam longint CYCLE_LIMIT  = 200000;

  // SEC-DED words of a segment-list entry
  localparam int     SEGMENT_WORDS = 6;
  localparam int     DATA_BITS     = 57;

  string  test_name   = "";
  int     seed        = 1;
  real    clk_period  = 0.943;
  real    clk_high    = 0.471;
  real    clk_low     = 0.472;
  int     errors      = 0;
  longint cycle       = 0;
  real    clk_rise    = 0.0;

  engine_model model = new();

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic         clk             = 1'b0;
  logic         pclk            = 1'b0;
  logic         rst_n           = 1'b0;
  logic         presetn         = 1'b0;

  logic [255:0] s_axis_tdata    = '0;
  logic [31:0]  s_axis_tkeep    = '0;
  logic         s_axis_tlast    = 1'b0;
  logic [31:0]  s_axis_tuser    = '0;
  logic         source_valid    = 1'b0;
  logic         s_axis_tvalid;
  logic         s_axis_tready;

  logic [255:0] m0_axis_tdata;
  logic [31:0]  m0_axis_tkeep;
  logic         m0_axis_tlast;
  logic         m0_axis_tvalid;
  logic [255:0] m1_axis_tdata;
  logic [31:0]  m1_axis_tkeep;
  logic         m1_axis_tlast;
  logic         m1_axis_tvalid;
  logic [255:0] m2_axis_tdata;
  logic [31:0]  m2_axis_tkeep;
  logic         m2_axis_tlast;
  logic         m2_axis_tvalid;
  logic [255:0] m3_axis_tdata;
  logic [31:0]  m3_axis_tkeep;
  logic         m3_axis_tlast;
  logic         m3_axis_tvalid;
  logic [3:0]   egress_ready    = 4'hF;

  logic [11:0]  paddr           = '0;
  logic         apb_select      = 1'b0;
  logic         apb_enable      = 1'b0;
  logic         psel;
  logic         penable;
  logic         pwrite          = 1'b0;
  logic [31:0]  pwdata          = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic [9:0]   scan_out;
  logic         test_mode       = 1'b0;

  // The source and the APB master are reset with the engine's ports
  assign s_axis_tvalid = source_valid & rst_n;
  assign psel          = apb_select & presetn;
  assign penable       = apb_enable & presetn;

  mre dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m0_axis_tdata  (m0_axis_tdata),
    .m0_axis_tkeep  (m0_axis_tkeep),
    .m0_axis_tlast  (m0_axis_tlast),
    .m0_axis_tvalid (m0_axis_tvalid),
    .m0_axis_tready (egress_ready[0]),
    .m1_axis_tdata  (m1_axis_tdata),
    .m1_axis_tkeep  (m1_axis_tkeep),
    .m1_axis_tlast  (m1_axis_tlast),
    .m1_axis_tvalid (m1_axis_tvalid),
    .m1_axis_tready (egress_ready[1]),
    .m2_axis_tdata  (m2_axis_tdata),
    .m2_axis_tkeep  (m2_axis_tkeep),
    .m2_axis_tlast  (m2_axis_tlast),
    .m2_axis_tvalid (m2_axis_tvalid),
    .m2_axis_tready (egress_ready[2]),
    .m3_axis_tdata  (m3_axis_tdata),
    .m3_axis_tkeep  (m3_axis_tkeep),
    .m3_axis_tlast  (m3_axis_tlast),
    .m3_axis_tvalid (m3_axis_tvalid),
    .m3_axis_tready (egress_ready[3]),
    .pclk           (pclk),
    .presetn        (presetn),
    .paddr          (paddr),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .scan_in        (10'd0),
    .scan_out       (scan_out)
  );

  logic [255:0] egress_data  [LANES];
  logic [31:0]  egress_keep  [LANES];
  logic         egress_last  [LANES];
  logic         egress_valid [LANES];

  assign egress_data[0]  = m0_axis_tdata;
  assign egress_data[1]  = m1_axis_tdata;
  assign egress_data[2]  = m2_axis_tdata;
  assign egress_data[3]  = m3_axis_tdata;
  assign egress_keep[0]  = m0_axis_tkeep;
  assign egress_keep[1]  = m1_axis_tkeep;
  assign egress_keep[2]  = m2_axis_tkeep;
  assign egress_keep[3]  = m3_axis_tkeep;
  assign egress_last[0]  = m0_axis_tlast;
  assign egress_last[1]  = m1_axis_tlast;
  assign egress_last[2]  = m2_axis_tlast;
  assign egress_last[3]  = m3_axis_tlast;
  assign egress_valid[0] = m0_axis_tvalid;
  assign egress_valid[1] = m1_axis_tvalid;
  assign egress_valid[2] = m2_axis_tvalid;
  assign egress_valid[3] = m3_axis_tvalid;

  // ==========================================================================
  // Verdict
  // ==========================================================================
  task automatic finish_run();
    if (errors > 0) begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  task automatic error(string message);
    errors++;
    $display("ERROR cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
    if (errors >= 8) begin
      finish_run();
    end
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  typedef struct packed {
    logic [8:0]  index;
    logic [12:0] length;
    logic [7:0]  next_header;
    logic [31:0] seed;
    logic [15:0] beats;
    logic [7:0]  pause;
  } stimulus_t;

  typedef struct packed {
    stimulus_t    stimulus;
    longint       accept_cycle;
    logic [3:0]   alive;
    logic [2:0]   versions;
    logic [511:0] replication;
  } packet_t;

  typedef struct packed {
    int   packet;
    int   ordinal;
    logic dropped;
  } slot_t;

  function automatic logic [7:0] payload_byte(logic [31:0] key, int offset);
    logic [31:0] x;
    x = key ^ (32'(offset) * 32'h9E37_79B1);
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x[7:0];
  endfunction

  function automatic bit length_valid(logic [12:0] length);
    return length != 13'd0 && int'(length) <= MAX_LENGTH;
  endfunction

  function automatic int stated_beats(logic [12:0] length);
    return (int'(length) + 31) / 32;
  endfunction

  // Payload byte as every copy carries it, zero in beats the source never sent
  function automatic logic [7:0] expected_payload(stimulus_t stimulus, int offset);
    if (offset / 32 < int'(stimulus.beats)) begin
      return payload_byte(stimulus.seed, offset);
    end
    return 8'h00;
  endfunction

  function automatic logic [255:0] ingress_data(stimulus_t stimulus, int beat);
    logic [255:0] data;
    int           offset;
    for (int i = 0; i < 32; i++) begin
      offset = 32 * beat + i;
      if (length_valid(stimulus.length) && offset < int'(stimulus.length)) begin
        data[8 * i +: 8] = payload_byte(stimulus.seed, offset);
      end else begin
        data[8 * i +: 8] = payload_byte(~stimulus.seed, offset);
      end
    end
    return data;
  endfunction

  // ==========================================================================
  // Bench state
  // ==========================================================================
  stimulus_t ingress_queue [$];
  stimulus_t current;
  bit        source_busy      = 1'b0;
  int        source_beat      = 0;
  bit        source_waited    = 1'b0;
  int        source_epoch     = 0;
  longint    admitted_total   = 0;
  longint    accept_log [$];

  packet_t   packets [$];
  int        admission_queue [$];
  slot_t     lane_slots [LANES][$];

  // Egress monitors
  bit                        lane_in_copy      [LANES];
  bit                        lane_failed       [LANES];
  int                        lane_beat         [LANES];
  slot_t                     lane_slot         [LANES];
  int                        lane_candidates   [LANES];
  logic [8*MAX_HEADER-1:0]   candidate_header  [LANES][16];
  int                        candidate_length  [LANES][16];
  int                        candidate_version [LANES][16];
  int                        candidate_segment [LANES][16];
  bit                        candidate_alive   [LANES][16];
  bit                        offer_pending     [LANES];
  longint                    offer_cycle       [LANES];
  bit                        previous_valid    [LANES];
  bit                        previous_ready    [LANES];
  logic [255:0]              previous_data     [LANES];
  logic [31:0]               previous_keep     [LANES];
  bit                        previous_last     [LANES];
  longint                    copies_done       [LANES];
  longint                    busy_cycles       [LANES];
  longint                    copy_log          [LANES][$];
  int                        ready_percent     [LANES];

  // Latency
  bit     measure_latency = 1'b0;
  bit     print_latency   = 1'b0;
  int     latency_max     = 0;
  int     latency_count   = 0;

  // Lookups that a table access on their macro may delay by one cycle
  int         latency_slack  [LANES];
  bit         lane_delayed   [LANES];
  longint     delayed_copies = 0;
  logic [1:0] delay_table    = 2'd0;

  // Resets
  int     core_resets         = 0;
  int     reset_seen          = 0;
  int     cut_left            = 0;
  bit     ingress_quiet       = 1'b0;
  bit     egress_quiet        = 1'b0;
  real    reset_fall_time     = 0.0;
  real    reset_rise_time     = 0.0;
  longint reset_edge_cycle    = 0;
  longint last_valid_cycle    = 0;
  bit     reset_error_pending = 1'b1;
  int     apb_resets          = 0;
  int     apb_low_edges       = 0;
  int     enable_state        = 0;
  bit     monitors_on         = 1'b0;

  // Background traffic
  bit     traffic_on         = 1'b0;
  int     traffic_indices [$];
  int     traffic_min_length = 1;
  int     traffic_max_length = 256;
  int     traffic_pause      = 0;

  // Drain wait of the sequence, in cycles left
  int     drain_left         = 0;

  // Table programming
  int     node_of [LANES][4];
  int     slot_kind [4];
  bit     stage_junk = 1'b0;

  // ==========================================================================
  // Admission
  // ==========================================================================
  task automatic admit(stimulus_t stimulus);
    packet_t packet;
    packet.stimulus     = stimulus;
    packet.accept_cycle = cycle;
    packet.alive        = '0;
    packet.versions     = '0;
    packet.replication  = '0;
    packets.push_back(packet);
    admitted_total++;
    accept_log.push_back(cycle);
    if (!length_valid(stimulus.length)) begin
      model.count(LEN_ERR);
      return;
    end
    if (int'(stimulus.beats) != stated_beats(stimulus.length)) begin
      model.count(LEN_ERR);
    end
    admission_queue.push_back(packets.size() - 1);
    egress_quiet = 1'b0;
  endtask

  // Lookup of one admitted packet, done once its lookup has certainly taken place
  task automatic process_admission(int id);
    packet_t      packet;
    logic [127:0] words [MAX_CANDIDATES];
    logic [113:0] entry;
    logic [113:0] other;
    replication_t lookup;
    bit           dropped;
    bit           other_dropped;
    int           found;
    int           copies;
    logic [7:0]   node;
    slot_t        slot;
    packet = packets[id];
    found  = model.replication_candidates(int'(packet.stimulus.index), packet.accept_cycle - 8,
                                          packet.accept_cycle + 8, words);
    if (found == 0) begin
      error($sformatf("bench: replication entry %0d used before it was written", packet.stimulus.index));
      return;
    end
    for (int v = 0; v < found; v++) begin
      packet.replication[128 * v +: 128] = words[v];
    end
    packet.versions = 3'(found);
    packet.alive    = 4'((1 << found) - 1);
    packets[id]     = packet;

    lookup  = model.replication_data(words[0]);
    entry   = lookup.entry;
    dropped = lookup.uncorrectable || !model.any_branch(entry);
    for (int v = 1; v < found; v++) begin
      lookup        = model.replication_data(words[v]);
      other         = lookup.entry;
      other_dropped = lookup.uncorrectable || !model.any_branch(other);
      if (other_dropped != dropped) begin
        error($sformatf("bench: versions of entry %0d differ in drop", packet.stimulus.index));
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (!dropped && model.lane_copies(entry, lane) != model.lane_copies(other, lane)) begin
          error($sformatf("bench: versions of entry %0d differ in copies per lane", packet.stimulus.index));
        end
      end
    end

    if (model.replication_lookup(words[0])) begin
      return;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      copies = model.lane_copies(entry, lane);
      for (int j = 0; j < copies; j++) begin
        node = model.lane_node(entry, lane, j);
        if (!model.segment_written(lane, int'(node))) begin
          error($sformatf("bench: node %0d of lane %0d used before it was written", node, lane));
        end
        slot.packet  = id;
        slot.ordinal = j;
        slot.dropped = model.segment_lookup(model.segment_words(lane, int'(node)));
        lane_slots[lane].push_back(slot);
      end
    end
  endtask

  task automatic process_admissions(bit all);
    while (admission_queue.size() > 0) begin
      if (!all && packets[admission_queue[0]].accept_cycle + longint'(FIRST_COPY_LATENCY) > cycle) begin
        break;
      end
      process_admission(admission_queue.pop_front());
    end
  endtask

  // ==========================================================================
  // Ingress driver
  // ==========================================================================
  task automatic ingress_step();
    bit accepted;
    accepted = s_axis_tvalid && s_axis_tready;

    if (ingress_quiet && s_axis_tready) begin
      error($sformatf("s_axis_tready high after a core reset and before enable, at edge %0d after rst_n fell",
                      cycle - reset_edge_cycle + 1));
    end
    if (monitors_on && enable_state == 0 && s_axis_tready && !(source_busy && source_beat > 0)) begin
      error("s_axis_tready high outside a packet while disabled");
    end

    // Reset with the engine
    if (source_epoch != core_resets || !rst_n) begin
      source_epoch = core_resets;
      source_busy  = 1'b0;
      source_valid <= 1'b0;
      return;
    end

    // Handshake
    if (accepted) begin
      if (source_beat == 0) begin
        if (!source_waited) begin
          error("first beat accepted without a cycle of s_axis_tready low");
        end
        admit(current);
      end
      source_beat++;
      if (source_beat == int'(current.beats)) begin
        source_busy = 1'b0;
      end
    end else if (s_axis_tvalid && source_beat == 0) begin
      source_waited = 1'b1;
    end

    // Next beat
    if (!(s_axis_tvalid && !s_axis_tready)) begin
      if (!source_busy && ingress_queue.size() > 0) begin
        current       = ingress_queue.pop_front();
        source_busy = 1'b1;
        source_beat   = 0;
        source_waited = 1'b0;
      end
      if (source_busy && $urandom_range(99) >= int'(current.pause)) begin
        source_valid <= 1'b1;
        s_axis_tdata <= ingress_data(current, source_beat);
        s_axis_tkeep <= $urandom;
        s_axis_tlast <= source_beat == int'(current.beats) - 1;
        s_axis_tuser <= source_beat == 0 ? {$urandom_range(3) == 0 ? 2'b11 : 2'b00, current.next_header,
                                            current.length, current.index} : $urandom;
      end else begin
        source_valid <= 1'b0;
        s_axis_tdata <= {8{$urandom}};
        s_axis_tlast <= 1'($urandom_range(1));
        s_axis_tuser <= $urandom;
      end
    end
  endtask

  task automatic traffic_step();
    stimulus_t stimulus;
    if (!traffic_on || ingress_queue.size() >= 2 || traffic_indices.size() == 0) begin
      return;
    end
    stimulus.index       = 9'(traffic_indices[$urandom_range(traffic_indices.size() - 1)]);
    stimulus.length      = 13'($urandom_range(traffic_max_length, traffic_min_length));
    stimulus.next_header = 8'($urandom);
    stimulus.seed        = $urandom;
    stimulus.beats       = 16'(stated_beats(stimulus.length));
    stimulus.pause       = 8'(traffic_pause);
    ingress_queue.push_back(stimulus);
  endtask

  // ==========================================================================
  // Egress monitors
  // ==========================================================================
  task automatic expected_beat(int lane, int c, int beat, output logic [255:0] data, output logic [31:0] keep,
                               output bit last, output bit beyond);
    stimulus_t stimulus;
    int        header;
    int        total;
    int        beats;
    int        offset;
    stimulus = packets[lane_slot[lane].packet].stimulus;
    header   = candidate_length[lane][c];
    total    = header + int'(stimulus.length);
    beats    = model.copy_beats(header, int'(stimulus.length));
    beyond   = beat >= beats;
    for (int i = 0; i < 32; i++) begin
      offset = 32 * beat + i;
      if (offset < header) begin
        data[8 * i +: 8] = candidate_header[lane][c][8 * offset +: 8];
      end else if (offset < total) begin
        data[8 * i +: 8] = expected_payload(stimulus, offset - header);
      end else begin
        data[8 * i +: 8] = 8'h00;
      end
    end
    keep = beat == beats - 1 ? model.last_keep(total) : 32'hFFFF_FFFF;
    last = beat == beats - 1;
  endtask

  task automatic start_copy(int lane);
    packet_t      packet;
    logic [113:0] entry;
    logic [383:0] segments [MAX_CANDIDATES];
    source_t      sources  [MAX_CANDIDATES];
    segment_t      segment;
    replication_t  lookup;
    segment_read_t read;
    int           segment_count;
    int           source_count;
    int           found;
    int           latency;
    logic [7:0]   node;

    if (lane_slots[lane].size() == 0) begin
      process_admissions(1'b1);
    end
    while (lane_slots[lane].size() > 0 && lane_slots[lane][0].dropped) begin
      void'(lane_slots[lane].pop_front());
    end
    lane_in_copy[lane]  = 1'b1;
    lane_beat[lane]     = 0;
    lane_failed[lane]   = 1'b0;
    offer_pending[lane] = 1'b0;
    if (lane_slots[lane].size() == 0) begin
      error($sformatf("lane %0d: a copy starts that no admitted packet calls for", lane));
      lane_failed[lane] = 1'b1;
      return;
    end
    lane_slot[lane] = lane_slots[lane].pop_front();
    packet          = packets[lane_slot[lane].packet];

    // Latency on an idle engine
    lane_delayed[lane] = 1'b0;
    if (measure_latency && lane_slot[lane].ordinal == 0) begin
      latency = int'(offer_cycle[lane] - packet.accept_cycle);
      latency_count++;
      if (latency > latency_max) begin
        latency_max = latency;
      end
      if (latency < FIRST_COPY_LATENCY || latency > FIRST_COPY_LATENCY + latency_slack[lane]) begin
        error($sformatf("lane %0d packet %0d: first-copy latency %0d cycles, model %0d", lane,
                        lane_slot[lane].packet, latency, FIRST_COPY_LATENCY));
      end
      if (latency > FIRST_COPY_LATENCY) begin
        lane_delayed[lane] = 1'b1;
        delayed_copies++;
      end
    end

    // Every header that the table versions in reach allow
    found = 0;
    for (int v = 0; v < int'(packet.versions); v++) begin
      if (packet.alive[v]) begin
        lookup        = model.replication_data(packet.replication[128 * v +: 128]);
        entry         = lookup.entry;
        node          = model.lane_node(entry, lane, lane_slot[lane].ordinal);
        segment_count = model.segment_candidates(lane, int'(node), packet.accept_cycle, cycle, segments);
        source_count  = model.source_candidates(packet.accept_cycle, cycle, sources);
        for (int s = 0; s < segment_count; s++) begin
          read    = model.segment_data(segments[s]);
          segment = model.segment_fields(read.entry);
          if (read.uncorrectable) begin
            continue;
          end
          for (int r = 0; r < source_count; r++) begin
            if (found == 16) begin
              error("bench: more than 16 candidate headers");
              break;
            end
            candidate_header[lane][found]  = model.build_header(segment, sources[r], packet.stimulus.length,
                                                          packet.stimulus.next_header);
            candidate_length[lane][found]  = model.header_length(segment);
            candidate_version[lane][found] = v;
            candidate_segment[lane][found] = s;
            candidate_alive[lane][found]   = 1'b1;
            found++;
          end
        end
      end
    end
    lane_candidates[lane] = found;
    if (found == 0) begin
      error($sformatf("lane %0d packet %0d: no table version gives this copy", lane, lane_slot[lane].packet));
      lane_failed[lane] = 1'b1;
    end

    // One line for each first copy
    // No table is written while the latency run sends, so candidate 0 is the
    // only header of the copy.
    if (print_latency && measure_latency && lane_slot[lane].ordinal == 0) begin
      $display("LATENCY lane=%0d header_bytes=%0d cycles=%0d model=%0d packet=%0d", lane,
               found > 0 ? candidate_length[lane][0] : 0, latency, FIRST_COPY_LATENCY, lane_slot[lane].packet);
    end
  endtask

  task automatic finish_copy(int lane);
    logic [3:0] versions;
    int         id;
    bit         newest;
    lane_in_copy[lane] = 1'b0;
    if (lane_failed[lane]) begin
      return;
    end
    versions = '0;
    newest   = 1'b0;
    for (int c = 0; c < lane_candidates[lane]; c++) begin
      if (candidate_alive[lane][c]) begin
        versions[candidate_version[lane][c]] = 1'b1;
        if (delay_table == TABLE_REPLICATION ? candidate_version[lane][c] == 0 : candidate_segment[lane][c] == 0) begin
          newest = 1'b1;
        end
      end
    end
    id = lane_slot[lane].packet;

    // A lookup that waited for an access on its macro reads after it, and so
    // sees the entry that the access wrote
    if (lane_delayed[lane] && !newest) begin
      error($sformatf("lane %0d packet %0d: lookup delayed by a table access did not see the entry it wrote", lane,
                      id));
    end
    packets[id].alive = packets[id].alive & versions;
    if (packets[id].alive == 4'd0) begin
      error($sformatf("lane %0d packet %0d: copies of one packet come from different replication entries", lane, id));
    end
    model.count(COPIES0 + lane);
    copies_done[lane]++;
    copy_log[lane].push_back(cycle);
  endtask

  task automatic accept_beat(int lane);
    logic [255:0] data;
    logic [31:0]  keep;
    bit           last;
    bit           beyond;
    int           matched;
    int           first;
    stimulus_t    stimulus;
    string        problem;
    if (!lane_in_copy[lane]) begin
      start_copy(lane);
    end
    if (!lane_failed[lane]) begin
      matched = 0;
      first   = -1;
      for (int c = 0; c < lane_candidates[lane]; c++) begin
        if (candidate_alive[lane][c]) begin
          if (first < 0) begin
            first = c;
          end
          expected_beat(lane, c, lane_beat[lane], data, keep, last, beyond);
          if (!beyond && data == egress_data[lane] && keep == egress_keep[lane] && last == egress_last[lane]) begin
            matched++;
          end else begin
            candidate_alive[lane][c] = 1'b0;
          end
        end
      end
      if (matched == 0) begin
        lane_failed[lane] = 1'b1;
        stimulus = packets[lane_slot[lane].packet].stimulus;
        expected_beat(lane, first, lane_beat[lane], data, keep, last, beyond);
        problem = beyond ? "beat beyond the end of the copy" : "mismatch";
        error($sformatf("lane %0d packet %0d (index %0d, length %0d, header %0d) beat %0d: %s",
                        lane, lane_slot[lane].packet, stimulus.index, stimulus.length, candidate_length[lane][first],
                        lane_beat[lane], problem));
        $display("  expected tlast %0b tkeep %h", last, keep);
        $display("  actual   tlast %0b tkeep %h", egress_last[lane], egress_keep[lane]);
        for (int i = 0; i < 32; i++) begin
          if (data[8 * i +: 8] != egress_data[lane][8 * i +: 8]) begin
            $display("  first differing byte %0d of the copy: expected %h, actual %h", 32 * lane_beat[lane] + i,
                     data[8 * i +: 8], egress_data[lane][8 * i +: 8]);
            break;
          end
        end
        $display("  expected tdata %h", data);
        $display("  actual   tdata %h", egress_data[lane]);
      end
    end
    lane_beat[lane]++;
    if (egress_last[lane]) begin
      finish_copy(lane);
    end
  endtask

  function automatic bit lane_drained(int lane);
    for (int i = 0; i < lane_slots[lane].size(); i++) begin
      if (!lane_slots[lane][i].dropped) begin
        return 1'b0;
      end
    end
    return !lane_in_copy[lane];
  endfunction

  // Every expected copy sent and nothing left to send
  task automatic drain_step();
    bit done;
    done = ingress_queue.size() == 0 && !source_busy && !traffic_on;
    if (done) begin
      process_admissions(1'b1);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      done = done && lane_drained(lane);
    end
    if (done) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_slots[lane].delete();
      end
      drain_left = 0;
      return;
    end
    drain_left--;
    if (drain_left == 0) begin
      error("drain timed out");
      for (int lane = 0; lane < LANES; lane++) begin
        $display("  lane %0d: %0d copies expected, in copy %0b, tvalid %0b, tready %0b", lane, lane_slots[lane].size(),
                 lane_in_copy[lane], egress_valid[lane], egress_ready[lane]);
      end
      $display("  ingress: %0d queued, active %0b, beat %0d, s_axis_tready %0b", ingress_queue.size(), source_busy,
               source_beat, s_axis_tready);
      finish_run();
    end
  endtask

  task automatic lane_step(int lane);
    bit valid;
    bit ready;
    valid = egress_valid[lane];
    ready = egress_ready[lane];
    if (!monitors_on) begin
      return;
    end

    if (valid) begin
      last_valid_cycle = cycle;
    end
    if (egress_quiet && valid) begin
      error($sformatf("m%0d_axis_tvalid high after a core reset and before an admission, at edge %0d after rst_n fell",
                      lane, cycle - reset_edge_cycle + 1));
    end
    if (cut_left == 0 && !egress_quiet && previous_valid[lane] && !previous_ready[lane]) begin
      if (!valid) begin
        error($sformatf("m%0d_axis_tvalid withdrawn before the beat was accepted", lane));
      end else if (egress_data[lane] != previous_data[lane] || egress_keep[lane] != previous_keep[lane]
                   || egress_last[lane] != previous_last[lane]) begin
        error($sformatf("m%0d_axis beat changed while waiting for tready", lane));
      end
    end
    if (valid && !lane_in_copy[lane] && !offer_pending[lane]) begin
      offer_pending[lane] = 1'b1;
      offer_cycle[lane]   = cycle;
    end
    if (valid && ready) begin
      busy_cycles[lane]++;
      accept_beat(lane);
    end
    previous_valid[lane] = valid;
    previous_ready[lane] = ready;
    previous_data[lane]  = egress_data[lane];
    previous_keep[lane]  = egress_keep[lane];
    previous_last[lane]  = egress_last[lane];
  endtask

  // ==========================================================================
  // Core reset as seen by the bench
  // ==========================================================================
  // Copies are cut and the counters cleared at the QUIET_EDGE-th edge after
  // rst_n falls, where every egress port must be quiet. Beats before that are
  // checked.
  task automatic apply_core_reset();
    int cut;
    cut = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      cut += lane_in_copy[lane] ? 1 : 0;
    end
    if (monitors_on) begin
      $display("INFO core reset: egress tvalid last high at edge %0d after rst_n fell, %0d copies cut",
               last_valid_cycle >= reset_edge_cycle ? last_valid_cycle - reset_edge_cycle + 1 : 0, cut);
    end
    admission_queue.delete();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_slots[lane].delete();
      lane_in_copy[lane]  = 1'b0;
      offer_pending[lane] = 1'b0;
      copy_log[lane].delete();
    end
    model.core_reset(cycle);
    egress_quiet  = 1'b1;
    ingress_quiet = 1'b1;
    enable_state  = 0;
    monitors_on   = 1'b1;
  endtask

  // ==========================================================================
  // Clock-domain activity of the bench
  // ==========================================================================
  always @(posedge clk) begin
    cycle++;
    clk_rise = $realtime;
    if (reset_seen != core_resets && $realtime > reset_fall_time) begin
      reset_seen       = core_resets;
      reset_edge_cycle = cycle;
      cut_left         = QUIET_EDGE;
    end
    if (cut_left > 0) begin
      cut_left--;
      if (cut_left == 0) begin
        apply_core_reset();
      end
    end
    traffic_step();
    ingress_step();
    process_admissions(1'b0);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_step(lane);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      egress_ready[lane] <= ready_percent[lane] >= 100 ? 1'b1 : 1'($urandom_range(99) < ready_percent[lane]);
    end
    if (drain_left > 0) begin
      drain_step();
    end
    if (cycle > CYCLE_LIMIT) begin
      error("watchdog: cycle limit reached");
      finish_run();
    end
  end

  // ==========================================================================
  // Ready outputs while a reset is low
  // ==========================================================================
  // Each is sampled 1 ps after its reset pin falls, before a clock edge can
  // act, and then at every edge
  always @(negedge rst_n) begin
    if (monitors_on) begin
      ingress_quiet = 1'b1;
      #0.001;
      if (s_axis_tready) begin
        error("s_axis_tready high 1 ps after rst_n fell");
      end
    end
  end

  always @(negedge presetn) begin
    #0.001;
    if (pready) begin
      error("pready high 1 ps after presetn fell");
    end
  end

  // The power-on reset is judged from the second pclk edge, after the first
  // has reset the synchroniser
  always @(posedge pclk) begin
    apb_low_edges = presetn ? 0 : apb_low_edges + 1;
    if (!presetn && pready && (apb_resets > 0 || apb_low_edges > 1)) begin
      error($sformatf("pready high at pclk edge %0d with presetn low", apb_low_edges));
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================
  // Signals change 1 ns after a pclk edge and pready is sampled 1 ns before
  // one, since blocking drives at the edge would race the slave
  real last_pclk_rise = 0.0;

  always @(posedge pclk) begin
    last_pclk_rise = $realtime;
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] rdata, output bit error_response, output bit abandoned,
                              output real start_time);
    int waits;
    int epoch;
    abandoned      = 1'b0;
    error_response = 1'b0;
    rdata          = '0;
    if ($realtime - last_pclk_rise < 0.5 || $realtime - last_pclk_rise > 9.5) begin
      #1;
    end
    epoch      = apb_resets;
    start_time = $realtime;
    apb_select = 1'b1;
    apb_enable = 1'b0;
    pwrite     = write;
    paddr      = address;
    pwdata     = data;
    @(posedge pclk);
    #1;
    apb_enable = 1'b1;
    waits      = 0;
    forever begin
      #8;
      if (epoch != apb_resets) begin
        abandoned = 1'b1;
        break;
      end
      if (pready) begin
        rdata          = prdata;
        error_response = pslverr;
        @(posedge pclk);
        #1;
        break;
      end
      waits++;
      if (waits > APB_TIMEOUT) begin
        error($sformatf("APB access to %h: no pready after %0d pclk cycles", address, waits));
        finish_run();
      end
      @(posedge pclk);
      #1;
    end
    apb_select = 1'b0;
    apb_enable = 1'b0;
  endtask

  function automatic string direction(bit write);
    return write ? "write" : "read";
  endfunction

  // One access, checked against the model and the reset rules
  task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] rdata, output bit error_response, output bit abandoned);
    logic [31:0] expected;
    logic [31:0] mask;
    real         start_time;
    bit          reset_during;
    bit          table_effect;

    expected = model.register_read(address, mask);
    if (write && address == ADDRESS_CTRL) begin
      enable_state = 2;
      if (data[0]) begin
        ingress_quiet = 1'b0;
      end
    end
    if (write && address == ADDRESS_TA_CMD) begin
      if (model.pending_valid) begin
        error("bench: table command started before the last one was settled");
      end
      model.command_begin(data[1:0], cycle);
    end

    apb_transfer(write, address, data, rdata, error_response, abandoned, start_time);
    if (abandoned) begin
      return;
    end

    // Accesses started in a core reset wait for its end
    if (start_time > reset_fall_time && $realtime < reset_rise_time + CORE_RESET_CYCLES * clk_period) begin
      error($sformatf("access to %h started in a core reset and ended before the core left reset", address));
    end

    reset_during = start_time <= reset_fall_time && reset_fall_time < $realtime;
    table_effect = data[1:0] == OP_COMMIT || data[1:0] == OP_RAW;

    // Error response only for the first request after a core reset. A table
    // write that the reset met is left for the run to settle.
    if (error_response) begin
      if (!reset_error_pending) begin
        error($sformatf("PSLVERR on %s of %h with no core reset before it", direction(write), address));
      end
      reset_error_pending = 1'b0;
      if (write && address == ADDRESS_TA_CMD && !(reset_during && table_effect)) begin
        model.command_end(cycle, 1'b0);
      end
      // A refused write leaves the engine disabled after its reset
      if (write && address == ADDRESS_CTRL) begin
        enable_state  = 0;
        ingress_quiet = 1'b1;
      end
      return;
    end
    if (reset_error_pending && start_time > reset_fall_time) begin
      error($sformatf("%s of %h started after a core reset and ended without PSLVERR", direction(write), address));
    end

    // Of an access finished before a core reset only table contents remain
    if (write) begin
      if (address == ADDRESS_TA_CMD) begin
        model.command_end(cycle, !reset_during || table_effect);
      end else if (!reset_during) begin
        model.register_write(address, data);
      end
      if (address == ADDRESS_CTRL) begin
        enable_state = reset_during ? 0 : (data[0] ? 1 : 0);
      end
    end else if ((rdata & mask) != (expected & mask)) begin
      error($sformatf("read of %h: %h, expected %h (mask %h)", address, rdata, expected, mask));
    end
  endtask

  // ==========================================================================
  // APB operations
  // ==========================================================================
  // The sequence queues operations and one server process carries them out,
  // so that the access code is built once and not at every call
  localparam int KIND_DONE        = 0;
  localparam int KIND_WRITE       = 1;
  localparam int KIND_READ        = 2;
  localparam int KIND_SET         = 3;
  localparam int KIND_ACCESS      = 4;
  localparam int KIND_TRANSFER    = 5;
  localparam int KIND_COMMAND     = 6;
  localparam int KIND_TABLE_READ  = 7;
  localparam int KIND_REPLICATION = 8;
  localparam int KIND_SEGMENT     = 9;
  localparam int KIND_SOURCE      = 10;
  localparam int KIND_COUNTERS    = 11;

  typedef struct packed {
    logic [3:0]   kind;
    logic         write;
    logic [11:0]  address;
    logic [1:0]   table_id;
    logic [1:0]   lane;
    logic [2:0]   word;
    logic [8:0]   index;
    logic [1:0]   op;
    logic [341:0] payload;
    int           id;
  } operation_t;

  operation_t  operations [$];
  event        operation_pushed;
  event        operation_finished;
  int          apb_issued    = 0;
  int          apb_done      = 0;
  logic [31:0] apb_rdata     = '0;
  bit          apb_error     = 1'b0;
  bit          apb_abandoned = 1'b0;

  function automatic logic [31:0] table_address(logic [1:0] table_id, int lane, int word, int index);
    return {14'd0, table_id, 2'd0, 2'(lane), 3'(word), 9'(index)};
  endfunction

  function automatic operation_t operation(int kind, logic [11:0] address, logic [341:0] payload);
    operation_t step;
    step         = '0;
    step.kind    = 4'(kind);
    step.write   = kind == KIND_WRITE || kind == KIND_SET;
    step.address = address;
    step.payload = payload;
    return step;
  endfunction

  function automatic operation_t command(logic [1:0] table_id, int lane, int word, int index, logic [1:0] op,
                                         logic [63:0] wdata);
    operation_t step;
    step          = operation(KIND_COMMAND, 12'd0, 342'(wdata));
    step.table_id = table_id;
    step.lane     = 2'(lane);
    step.word     = 3'(word);
    step.index    = 9'(index);
    step.op       = op;
    return step;
  endfunction

  function automatic logic [63:0] stage_data(logic [56:0] data);
    logic [63:0] word;
    word = {7'd0, data};
    if (stage_junk) begin
      word[63:57] = 7'($urandom);
    end
    return word;
  endfunction

  // Steps of a compound operation, decided when it comes up so that they
  // follow the model's registers and staging at that time
  task automatic expand(operation_t compound);
    operation_t   steps [$];
    logic [56:0]  data;
    logic [63:0]  words [4];
    logic [31:0]  present;
    logic [31:0]  mask;
    int           last_word;
    case (int'(compound.kind))
      KIND_SET: begin
        present = model.register_read(compound.address, mask);
        if (mask != 32'hFFFF_FFFF || present != compound.payload[31:0]) begin
          steps.push_back(operation(KIND_WRITE, compound.address, compound.payload));
        end
      end
      KIND_COMMAND: begin
        steps.push_back(operation(KIND_SET, ADDRESS_TA_ADDR, 342'(table_address(compound.table_id, int'(compound.lane),
                                                                                int'(compound.word), int'(compound.index)))));
        if (compound.op == OP_STAGE || compound.op == OP_RAW) begin
          steps.push_back(operation(KIND_SET, ADDRESS_TA_WDATA0, 342'(compound.payload[31:0])));
          steps.push_back(operation(KIND_SET, ADDRESS_TA_WDATA1, 342'(compound.payload[63:32])));
        end
        steps.push_back(operation(KIND_WRITE, ADDRESS_TA_CMD, 342'(compound.op)));
      end
      KIND_TABLE_READ: begin
        steps.push_back(command(compound.table_id, int'(compound.lane), int'(compound.word), int'(compound.index),
                                OP_READ, 64'd0));
        steps.push_back(operation(KIND_READ, ADDRESS_TA_RDATA0, '0));
        steps.push_back(operation(KIND_READ, ADDRESS_TA_RDATA1, '0));
        steps.push_back(operation(KIND_READ, ADDRESS_TA_RSTAT, '0));
      end
      KIND_REPLICATION: begin
        last_word = 0;
        for (int w = 1; w >= 0; w--) begin
          data = compound.payload[57 * w +: 57];
          if (model.replication_stage[w] != data) begin
            steps.push_back(command(TABLE_REPLICATION, 0, w, int'(compound.index), OP_STAGE, stage_data(data)));
            last_word = w;
          end
        end
        steps.push_back(command(TABLE_REPLICATION, 0, last_word, int'(compound.index), OP_COMMIT, 64'd0));
      end
      KIND_SEGMENT: begin
        last_word = 0;
        for (int w = 5; w >= 0; w--) begin
          data = 57'(compound.payload >> (57 * w));
          if (model.segment_stage[compound.lane][w] != data) begin
            steps.push_back(command(TABLE_SEGMENT, int'(compound.lane), w, int'(compound.index), OP_STAGE, stage_data(data)));
            last_word = w;
          end
        end
        steps.push_back(command(TABLE_SEGMENT, int'(compound.lane), last_word, int'(compound.index), OP_COMMIT, 64'd0));
      end
      KIND_SOURCE: begin
        words[0]  = {16'd0, compound.payload[191:144]};
        words[1]  = compound.payload[79:16];
        words[2]  = compound.payload[143:80];
        words[3]  = {48'd0, compound.payload[7:0], compound.payload[15:8]};
        last_word = 0;
        for (int w = 3; w >= 0; w--) begin
          if (model.source_stage[w] != words[w]) begin
            steps.push_back(command(TABLE_SOURCE, 0, w, 0, OP_STAGE, words[w]));
            last_word = w;
          end
        end
        steps.push_back(command(TABLE_SOURCE, 0, last_word, 0, OP_COMMIT, 64'd0));
      end
      default: begin
        for (int c = 0; c < COUNTERS; c++) begin
          steps.push_back(operation(KIND_READ, 12'(int'(ADDRESS_COUNTERS) + 4 * (c < COPIES0 ? c : c + 1)), '0));
        end
      end
    endcase
    for (int i = steps.size() - 1; i >= 0; i--) begin
      operations.push_front(steps[i]);
    end
  endtask

  // Fields of the sequence's pending request
  int           request_kind    = 0;
  bit           request_write   = 1'b0;
  logic [11:0]  request_address = '0;
  logic [1:0]   request_table   = '0;
  int           request_lane    = 0;
  int           request_word    = 0;
  int           request_index   = 0;
  logic [1:0]   request_op      = '0;
  logic [341:0] request_payload = '0;

  initial begin : apb_server
    operation_t  step;
    operation_t  done;
    logic [31:0] rdata;
    bit          error_response;
    bit          abandoned;
    int          tries;
    real         start_time;
    forever begin
      while (operations.size() == 0) begin
        if (apb_done < apb_issued) begin
          step          = operation(request_kind, request_address, request_payload);
          step.write    = request_write;
          step.table_id = request_table;
          step.lane     = 2'(request_lane);
          step.word     = 3'(request_word);
          step.index    = 9'(request_index);
          step.op       = request_op;
          done          = '0;
          done.kind     = 4'(KIND_DONE);
          done.id       = apb_issued;
          operations.push_back(step);
          operations.push_back(done);
        end else begin
          @(operation_pushed);
        end
      end
      step = operations.pop_front();
      case (int'(step.kind))
        KIND_DONE: begin
          apb_done = step.id;
          ->operation_finished;
        end
        KIND_WRITE, KIND_READ, KIND_ACCESS: begin
          tries = 0;
          do begin
            register_access(step.write, step.address, step.payload[31:0], rdata, error_response, abandoned);
            tries++;
          end while (int'(step.kind) != KIND_ACCESS && error_response && tries < 2);
          if (int'(step.kind) != KIND_ACCESS && (error_response || abandoned)) begin
            error($sformatf("%s of %h not carried out", direction(step.write), step.address));
          end
          apb_rdata     = rdata;
          apb_error     = error_response;
          apb_abandoned = abandoned;
        end
        KIND_TRANSFER: begin
          apb_transfer(step.write, step.address, step.payload[31:0], apb_rdata, apb_error, apb_abandoned, start_time);
        end
        default: begin
          expand(step);
        end
      endcase
    end
  end

  task automatic submit(int kind);
    request_kind = kind;
    apb_issued++;
    ->operation_pushed;
    while (apb_done < apb_issued) begin
      @(operation_finished);
    end
  endtask

  // ==========================================================================
  // Runs and their steps
  // ==========================================================================
  // The runs and their steps are methods of one class, which is compiled once.
  // As module tasks they were copied into every caller, and the bench grew too
  // large to build.
  class bench_runs;

    // ========================================================================
    // Requests of the sequence
    // ========================================================================
    task apb_write(logic [11:0] address, logic [31:0] data);
      request_write   = 1'b1;
      request_address = address;
      request_payload = 342'(data);
      submit(KIND_WRITE);
    endtask

    task apb_check(logic [11:0] address);
      request_write   = 1'b0;
      request_address = address;
      submit(KIND_READ);
    endtask

    // Single access with no retry, its outcome left in apb_rdata, apb_error and
    // apb_abandoned
    task access(bit write, logic [11:0] address, logic [31:0] data);
      request_write   = write;
      request_address = address;
      request_payload = 342'(data);
      submit(KIND_ACCESS);
    endtask

    // Access outside the model, for outcomes that are resolved afterwards
    task transfer(bit write, logic [11:0] address, logic [31:0] data);
      request_write   = write;
      request_address = address;
      request_payload = 342'(data);
      submit(KIND_TRANSFER);
    endtask

    task table_command(logic [1:0] table_id, int lane, int word, int index, logic [1:0] op, logic [63:0] wdata);
      request_table   = table_id;
      request_lane    = lane;
      request_word    = word;
      request_index   = index;
      request_op      = op;
      request_payload = 342'(wdata);
      submit(KIND_COMMAND);
    endtask

    task table_read(logic [1:0] table_id, int lane, int word, int index);
      request_table = table_id;
      request_lane  = lane;
      request_word  = word;
      request_index = index;
      submit(KIND_TABLE_READ);
    endtask

    task program_replication(int index, logic [113:0] entry);
      request_index   = index;
      request_payload = 342'(entry);
      submit(KIND_REPLICATION);
    endtask

    task program_segment(int lane, int node, logic [341:0] entry);
      request_lane    = lane;
      request_index   = node;
      request_payload = entry;
      submit(KIND_SEGMENT);
    endtask

    task program_source(source_t source);
      request_payload = 342'(source);
      submit(KIND_SOURCE);
    endtask

    task check_counters();
      submit(KIND_COUNTERS);
    endtask

    function source_t random_source();
      source_t source;
      source.mac           = {16'($urandom), $urandom};
      source.ip            = {$urandom, $urandom, $urandom, $urandom};
      source.hop_limit     = 8'($urandom);
      source.traffic_class = 8'($urandom);
      return source;
    endfunction

    // Kind bit 0 gives a VLAN tag, bit 1 two carriers
    function logic [341:0] random_segment(int kind);
      segment_t segment;
      segment.next_hop_mac = {16'($urandom), $urandom};
      segment.vlan_tci     = 16'($urandom);
      segment.vlan         = kind[0];
      segment.two_carriers = kind[1];
      segment.carrier0     = {$urandom, $urandom, $urandom, $urandom};
      segment.carrier1     = {$urandom, $urandom, $urandom, $urandom};
      return model.segment_entry(segment);
    endfunction

    // Changes words 0 and 1 only, so that staged words 2 to 5 can be kept
    function logic [341:0] similar_segment(logic [341:0] base, int kind);
      logic [341:0] entry;
      entry          = base;
      entry[47:0]    = {16'($urandom), $urandom};
      entry[63:48]   = 16'($urandom);
      entry[64]      = kind[0];
      entry[65]      = kind[1];
      entry[113:72]  = {10'($urandom), $urandom};
      return entry;
    endfunction

    // Nodes in slots 0 to slots-1 of every lane, distinct within a lane, with
    // kinds[2s+1:2s] the kind of slot s
    task setup_nodes(int slots, logic [7:0] kinds);
      logic [341:0] base;
      int           node;
      int           kind;
      bit           taken [NODES];
      for (int lane = 0; lane < LANES; lane++) begin
        for (int n = 0; n < NODES; n++) begin
          taken[n] = 1'b0;
        end
        for (int slot = 0; slot < slots; slot++) begin
          do begin
            node = $urandom_range(NODES - 1);
          end while (taken[node]);
          taken[node]         = 1'b1;
          kind                = int'(kinds[2 * slot +: 2]);
          node_of[lane][slot] = node;
          slot_kind[slot]     = kind;
          base                = slot == 0 ? random_segment(kind) : similar_segment(base, kind);
          program_segment(lane, node, base);
        end
      end
    endtask

    // Entry of the first branches, with two bits of lanes and slots per branch
    function logic [113:0] make_entry(int branches, logic [15:0] lanes, logic [15:0] slots);
      logic [113:0] entry;
      int           lane;
      entry = '0;
      for (int b = 0; b < branches; b++) begin
        lane                    = int'(lanes[2 * b +: 2]);
        entry[11 * b]           = 1'b1;
        entry[11 * b + 1 +: 2]  = 2'(lane);
        entry[11 * b + 3 +: 8]  = 8'(node_of[lane][int'(slots[2 * b +: 2])]);
      end
      return entry;
    endfunction

    // Eight branches, two on every lane, and swap[lane] reverses that lane's slots
    function logic [113:0] two_per_lane_entry(logic [15:0] lanes, logic [3:0] swap, int slot_a, int slot_b);
      logic [15:0] slots;
      bit          seen [LANES];
      int          lane;
      for (int l = 0; l < LANES; l++) begin
        seen[l] = 1'b0;
      end
      for (int b = 0; b < BRANCHES; b++) begin
        lane              = int'(lanes[2 * b +: 2]);
        slots[2 * b +: 2] = 2'((!seen[lane]) ^ swap[lane] ? slot_a : slot_b);
        seen[lane]        = 1'b1;
      end
      return make_entry(BRANCHES, lanes, slots);
    endfunction

    // Four branches, one on every lane in a random order
    function logic [15:0] lane_permutation();
      logic [7:0] lanes;
      int         a;
      logic [1:0] swap;
      lanes = 8'b11_10_01_00;
      for (int i = 3; i > 0; i--) begin
        a                 = $urandom_range(i);
        swap              = lanes[2 * a +: 2];
        lanes[2 * a +: 2] = lanes[2 * i +: 2];
        lanes[2 * i +: 2] = swap;
      end
      return {8'd0, lanes};
    endfunction

    function logic [15:0] random_slots(int slots);
      logic [15:0] chosen;
      for (int b = 0; b < BRANCHES; b++) begin
        chosen[2 * b +: 2] = 2'($urandom_range(slots - 1));
      end
      return chosen;
    endfunction

    function logic [15:0] random_lane_order();
      logic [15:0] lanes;
      int          a;
      int          b;
      logic [1:0]  swap;
      lanes = 16'b11_10_01_00_11_10_01_00;
      for (int i = 0; i < 12; i++) begin
        a = $urandom_range(7);
        b = $urandom_range(7);
        swap              = lanes[2 * a +: 2];
        lanes[2 * a +: 2] = lanes[2 * b +: 2];
        lanes[2 * b +: 2] = swap;
      end
      return lanes;
    endfunction

    // ========================================================================
    // Sequencing
    // ========================================================================
    function logic [113:0] current_entry(int index);
      logic [383:0] words;
      replication_t lookup;
      words  = model.replication_words(index);
      lookup = model.replication_data(words[127:0]);
      return lookup.entry;
    endfunction

    task wait_cycles(int cycles);
      repeat (cycles) @(posedge clk);
    endtask

    task send(int index, int length, int pause, int beats);
      stimulus_t stimulus;
      stimulus.index       = 9'(index);
      stimulus.length      = 13'(length);
      stimulus.next_header = 8'($urandom);
      stimulus.seed        = $urandom;
      stimulus.beats       = 16'(beats > 0 ? beats : (length_valid(13'(length)) ? stated_beats(13'(length)) : 1));
      stimulus.pause       = 8'(pause);
      ingress_queue.push_back(stimulus);
    endtask

    task wait_drained(int limit);
      drain_left = limit;
      while (drain_left > 0) begin
        @(posedge clk);
      end
      wait_cycles(12);
    endtask

    task all_ready();
      for (int lane = 0; lane < LANES; lane++) begin
        ready_percent[lane] = 100;
      end
    endtask

    task random_ready(int low, int high);
      for (int lane = 0; lane < LANES; lane++) begin
        ready_percent[lane] = $urandom_range(high, low);
      end
    endtask

    // Power-on reset, then the first access, which must end with PSLVERR
    task bring_up();
      all_ready();
      model.core_reset(0);
      core_resets     = 1;
      reset_seen      = 1;
      cut_left        = 16;
      reset_fall_time = 0.0;
      wait_cycles(56);
      rst_n           = 1'b1;
      reset_rise_time = $realtime;
      @(posedge pclk);
      #1;
      presetn = 1'b1;
      access(1'b0, ADDRESS_ID, 32'd0);
      if (!apb_error) begin
        error("first access after the power-on reset ended without PSLVERR");
      end
      apb_check(ADDRESS_ID);
    endtask

    // Returns just after a clock edge at which the ingress is inside a packet
    task wait_inside_packet();
      do begin
        @(posedge clk);
      end while (!(source_busy && source_beat > 0 && int'(current.beats) - source_beat > 2 && s_axis_tready));
    endtask

    task enable_engine();
      apb_write(ADDRESS_CTRL, 32'd1);
    endtask

    task core_reset_pulse(real width);
      $display("INFO core reset of %0.3f ns at cycle %0d", width, cycle);
      core_resets++;
      reset_error_pending = 1'b1;
      reset_fall_time     = $realtime;
      rst_n               = 1'b0;
      #(width);
      rst_n               = 1'b1;
      reset_rise_time     = $realtime;
    endtask

    // Packets admitted while one lane's port is held low from idle
    // A rejected packet (no requests) reserves nothing, so it passes whenever
    // it reaches the port.
    function int stalled_admissions(int requests [$], int beats [$]);
      int used;
      int packed_beats;
      int complete;
      int valid;
      used     = 0;
      complete = 0;
      for (int i = 0; i < requests.size(); i++) begin
        if (requests[i] == 0) begin
          continue;
        end
        used += requests[i];
        if (used > COPIES) begin
          break;
        end
        complete++;
      end

      packed_beats = 0;
      valid        = 0;
      for (int i = 0; i < requests.size(); i++) begin
        if (requests[i] > 0) begin
          packed_beats += beats[i];
          if (valid == complete + QUEUE_ENTRIES || packed_beats > BUFFER_BEATS) begin
            return i;
          end
          valid++;
        end
      end
      return requests.size();
    endfunction

    // Holds one lane's port low from idle and checks how far the others run ahead
    // A packet sends sent[i] beats where given and nonzero, else its stated count.
    task stall_check(int lane, int indices [$], int lengths [$], int hold, int sent [$] = {});
      int     requests [$];
      int     beats    [$];
      int     expected;
      longint admitted_before;
      longint copies_before;
      logic [113:0] entry;
      for (int i = 0; i < indices.size(); i++) begin
        entry = current_entry(indices[i]);
        if (!length_valid(13'(lengths[i]))) begin
          requests.push_back(0);
        end else begin
          requests.push_back(model.lane_copies(entry, lane) > 0 ? model.lane_copies(entry, lane) : 1);
        end
        beats.push_back(stated_beats(13'(lengths[i])));
      end
      expected = stalled_admissions(requests, beats);
      if (expected >= indices.size()) begin
        error("bench: stall scenario sends too few packets");
      end
      ready_percent[lane] = 0;
      wait_cycles(2);
      admitted_before = admitted_total;
      copies_before   = copies_done[lane];
      for (int i = 0; i < indices.size(); i++) begin
        send(indices[i], lengths[i], 0, i < sent.size() ? sent[i] : 0);
      end
      wait_cycles(hold);
      process_admissions(1'b1);
      $display("INFO lane %0d held low for %0d cycles: %0d packets admitted, model %0d", lane, hold,
               admitted_total - admitted_before, expected);
      if (admitted_total - admitted_before != longint'(expected)) begin
        error($sformatf("lane %0d held low: %0d packets admitted, expected %0d", lane,
                        admitted_total - admitted_before, expected));
      end
      for (int other = 0; other < LANES; other++) begin
        if (other != lane && !lane_drained(other)) begin
          error($sformatf("lane %0d held low: lane %0d has not sent every copy of the admitted packets", lane, other));
        end
      end
      if (copies_done[lane] != copies_before) begin
        error($sformatf("lane %0d sent a copy while its port was held low", lane));
      end
    endtask

    // ========================================================================
    // Runs
    // ========================================================================
    // Source registers, nodes of the four kinds in slots 0 to 3 of every lane
    task setup_common();
      bring_up();
      program_source(random_source());
      setup_nodes(4, 8'b11_10_01_00);
    endtask

    function int lanes_used(logic [113:0] entry);
      int used;
      used = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (model.lane_copies(entry, lane) > 0) begin
          used++;
        end
      end
      return used;
    endfunction

    // ------------------------------------------------------------------------
    // First-copy latency on every lane and header length
    // ------------------------------------------------------------------------
    task run_latency();
      int           indices [$];
      int           lengths [$];
      int           expected;
      int           index;
      setup_common();

      // One branch on every lane, one header kind, both banks
      for (int kind = 0; kind < 4; kind++) begin
        for (int bank = 0; bank < 2; bank++) begin
          index = 256 * bank + 16 * kind + 5;
          program_replication(index, make_entry(4, lane_permutation(), {8{kind[1:0]}}));
          indices.push_back(index);
        end
      end

      // A lane's first branch late in the entry, eight branches, and one lane alone
      program_replication('h0A3, make_entry(8, 16'b11_10_01_00_00_00_00_00, random_slots(4)));
      indices.push_back('h0A3);
      program_replication('h1F0, make_entry(8, random_lane_order(), random_slots(4)));
      indices.push_back('h1F0);
      for (int lane = 0; lane < LANES; lane++) begin
        index = 'h140 + lane;
        program_replication(index, make_entry(1, 16'(lane), 16'($urandom_range(3))));
        indices.push_back(index);
      end
      enable_engine();

      measure_latency = 1'b1;
      print_latency   = 1'b1;
      expected        = 0;
      for (int i = 0; i < indices.size(); i++) begin
        lengths = '{1, 1 + $urandom_range(400)};
        if (i == 0 || i == 7) begin
          lengths.push_back(MAX_LENGTH);
        end
        for (int j = 0; j < lengths.size(); j++) begin
          send(indices[i], lengths[j], 0, 0);
          wait_drained(8000);
          expected += lanes_used(current_entry(indices[i]));
        end
      end
      measure_latency = 1'b0;
      print_latency   = 1'b0;
      check_counters();

      if (latency_count != expected) begin
        error($sformatf("%0d first copies measured, %0d expected", latency_count, expected));
      end
      $display("INFO %0d first copies measured on idle engine", latency_count);
      $display("FIGURE first_copy_latency %0d", latency_max);
    endtask

    // ------------------------------------------------------------------------
    // Sustained eight-branch 256-byte packets with 98-byte headers
    // ------------------------------------------------------------------------
    task run_workload();
      localparam int PACKETS = 170;
      localparam int FIRST   = 40;
      localparam int LAST    = 160;
      int     indices [4];
      longint start_cycle;
      longint start_busy [LANES];
      real    interval;
      bring_up();
      program_source(random_source());
      setup_nodes(2, 8'b00_00_11_11);
      indices = '{'h011, 'h122, 'h0F3, 'h1D4};
      for (int i = 0; i < 4; i++) begin
        program_replication(indices[i], two_per_lane_entry(random_lane_order(), 4'($urandom), 0, 1));
      end
      enable_engine();
      all_ready();

      for (int i = 0; i < PACKETS; i++) begin
        send(indices[i % 4], 256, 0, 0);
      end
      while (admitted_total <= longint'(FIRST)) begin
        @(posedge clk);
      end
      start_cycle = cycle;
      for (int lane = 0; lane < LANES; lane++) begin
        start_busy[lane] = busy_cycles[lane];
      end
      while (admitted_total <= longint'(LAST)) begin
        @(posedge clk);
      end

      // Every lane sends without an idle cycle in steady state
      for (int lane = 0; lane < LANES; lane++) begin
        if (busy_cycles[lane] - start_busy[lane] != cycle - start_cycle) begin
          error($sformatf("lane %0d idle for %0d of %0d cycles in steady state", lane,
                          (cycle - start_cycle) - (busy_cycles[lane] - start_busy[lane]), cycle - start_cycle));
        end
      end
      interval = real'(accept_log[LAST] - accept_log[FIRST]) / real'(LAST - FIRST);
      wait_drained(20000);
      check_counters();
      if (interval > 24.0) begin
        error($sformatf("packet interval %0.2f cycles, at most 24 allowed", interval));
      end
      $display("FIGURE packet_interval %0.2f", interval);
    endtask

    // ------------------------------------------------------------------------
    // Registers, table access and atomic updates under traffic
    // ------------------------------------------------------------------------
    task run_tables();
      logic [11:0]  unmapped [14];
      logic [113:0] entry;
      logic [113:0] versions [2];
      logic [341:0] segment;
      logic [63:0]  words [4];
      logic [15:0]  lanes;
      logic [31:0]  lower;
      logic [31:0]  upper;
      longint       clear_start;
      longint       clear_end;
      int           lane;
      int           slot;
      bring_up();
      stage_junk = 1'b1;

      // Registers
      apb_write(ADDRESS_ID, $urandom);
      apb_check(ADDRESS_ID);
      apb_write(ADDRESS_CTRL, 32'hFFFF_FFFE);
      apb_check(ADDRESS_CTRL);
      apb_write(ADDRESS_CTRL, 32'h0000_0001);
      apb_check(ADDRESS_CTRL);
      apb_write(ADDRESS_CTRL, 32'h0000_0000);
      apb_check(ADDRESS_CTRL);
      apb_write(ADDRESS_TA_ADDR, 32'hFFFF_FFFF);
      apb_check(ADDRESS_TA_ADDR);
      apb_write(ADDRESS_TA_ADDR, $urandom);
      apb_check(ADDRESS_TA_ADDR);
      apb_write(ADDRESS_TA_WDATA0, $urandom);
      apb_check(ADDRESS_TA_WDATA0);
      apb_write(ADDRESS_TA_WDATA1, $urandom);
      apb_check(ADDRESS_TA_WDATA1);
      unmapped = '{12'h008, 12'h00C, 12'h02C, 12'h030, 12'h0FC, 12'h11C, 12'h130, 12'h200, 12'h7FC, 12'hFFC,
                   12'h006, 12'h011, 12'h01F, 12'h101};
      for (int i = 0; i < 14; i++) begin
        apb_write(unmapped[i], $urandom);
        apb_check(unmapped[i]);
      end
      apb_check(ADDRESS_CTRL);
      apb_check(ADDRESS_TA_ADDR);
      apb_check(ADDRESS_TA_WDATA0);
      apb_check(ADDRESS_TA_WDATA1);
      check_counters();

      // Replication table in both banks, reserved bits ignored
      entry          = 114'({$urandom, $urandom, $urandom, $urandom});
      program_replication('h1C3, entry);
      table_read(TABLE_REPLICATION, 0, 0, 'h1C3);
      table_read(TABLE_REPLICATION, 0, 1, 'h1C3);
      entry          = 114'({$urandom, $urandom, $urandom, $urandom});
      program_replication('h03C, entry);
      table_read(TABLE_REPLICATION, 0, 0, 'h03C);
      table_read(TABLE_REPLICATION, 0, 1, 'h03C);

      // Read-only registers ignore writes
      apb_write(ADDRESS_TA_RDATA0, $urandom);
      apb_write(ADDRESS_TA_RDATA1, $urandom);
      apb_write(ADDRESS_TA_RSTAT, 32'h3);
      apb_check(ADDRESS_TA_RDATA0);
      apb_check(ADDRESS_TA_RDATA1);
      apb_check(ADDRESS_TA_RSTAT);
      apb_check(ADDRESS_TA_CMD);

      // Staging kept after a commit: one stage and one commit
      entry[113:57]  = 57'({$urandom, $urandom});
      program_replication('h0A5, entry);
      table_read(TABLE_REPLICATION, 0, 0, 'h0A5);
      table_read(TABLE_REPLICATION, 0, 1, 'h0A5);

      // Raw writes
      table_command(TABLE_REPLICATION, 0, 0, 'h0A5, OP_RAW, {$urandom, $urandom});
      table_read(TABLE_REPLICATION, 0, 0, 'h0A5);
      table_command(TABLE_REPLICATION, 0, 1, 'h0A5, OP_RAW, model.secded_encode(57'({$urandom, $urandom})) ^ 64'h20);
      table_read(TABLE_REPLICATION, 0, 1, 'h0A5);

      // Words beyond the entry and table 3 do nothing
      table_command(TABLE_REPLICATION, 0, 2, 'h0A5, OP_RAW, {$urandom, $urandom});
      table_command(TABLE_REPLICATION, 0, 5, 'h0A5, OP_STAGE, {$urandom, $urandom});
      table_command(TABLE_REPLICATION, 0, 7, 'h03C, OP_COMMIT, 64'd0);
      table_read(TABLE_REPLICATION, 0, 0, 'h0A5);
      table_read(TABLE_REPLICATION, 0, 0, 'h03C);
      table_read(TABLE_REPLICATION, 0, 1, 'h03C);
      table_read(TABLE_REPLICATION, 0, 6, 'h0A5);
      table_command(TABLE_REPLICATION, 0, 0, 'h0A6, OP_COMMIT, 64'd0);
      table_read(TABLE_REPLICATION, 0, 1, 'h0A6);
      table_command(2'd3, 0, 0, 'h0A5, OP_STAGE, {$urandom, $urandom});
      table_command(2'd3, 0, 0, 'h0A5, OP_RAW, {$urandom, $urandom});
      table_command(2'd3, 0, 0, 'h0A5, OP_COMMIT, 64'd0);
      table_read(2'd3, 0, 0, 'h0A5);
      table_read(TABLE_REPLICATION, 0, 0, 'h0A5);

      // Segment-list tables of every lane
      for (int l = 0; l < LANES; l++) begin
        segment          = random_segment(l);
        segment[71:66]   = 6'($urandom);
        segment[341:328] = 14'($urandom);
        program_segment(l, 'h011 + l, segment);
        for (int w = 0; w < 6; w++) begin
          if (l == 0 || w == l || w == 5) begin
            table_read(TABLE_SEGMENT, l, w, 'h011 + l);
          end
        end
      end

      // Staging held in each lane
      table_command(TABLE_SEGMENT, 1, 2, 'h040, OP_STAGE, {$urandom, $urandom});
      table_command(TABLE_SEGMENT, 2, 2, 'h040, OP_STAGE, {$urandom, $urandom});
      table_command(TABLE_SEGMENT, 1, 2, 'h040, OP_COMMIT, 64'd0);
      table_command(TABLE_SEGMENT, 2, 2, 'h040, OP_COMMIT, 64'd0);
      table_read(TABLE_SEGMENT, 1, 2, 'h040);
      table_read(TABLE_SEGMENT, 2, 2, 'h040);

      // Index bit 8, raw writes and words beyond the entry
      table_read(TABLE_SEGMENT, 0, 0, 'h111);
      table_command(TABLE_SEGMENT, 3, 4, 'h014, OP_RAW, {$urandom, $urandom});
      table_read(TABLE_SEGMENT, 3, 4, 'h014);
      table_read(TABLE_SEGMENT, 2, 6, 'h013);
      table_command(TABLE_SEGMENT, 2, 7, 'h013, OP_RAW, {$urandom, $urandom});
      table_read(TABLE_SEGMENT, 2, 0, 'h013);

      // Source registers: staged words take effect at the commit, in every lane
      words[0] = {16'd0, 16'($urandom), $urandom};
      words[1] = {$urandom, $urandom};
      words[2] = {$urandom, $urandom};
      words[3] = {48'd0, 16'($urandom)};
      for (int w = 0; w < 4; w++) begin
        table_command(TABLE_SOURCE, 0, w, 0, OP_STAGE, words[w]);
      end
      table_read(TABLE_SOURCE, 1, 1, 0);
      table_command(TABLE_SOURCE, 0, 3, 0, OP_COMMIT, 64'd0);
      for (int l = 0; l < LANES; l++) begin
        for (int w = 0; w < 4; w++) begin
          if (l == 0 || w == l) begin
            table_read(TABLE_SOURCE, l, w, 0);
          end
        end
      end
      table_command(TABLE_SOURCE, 0, 1, 0, OP_RAW, {$urandom, $urandom});
      table_read(TABLE_SOURCE, 2, 1, 0);
      table_read(TABLE_SOURCE, 3, 4, 0);

      // Traffic and counters, each cleared by a write
      stage_junk = 1'b0;
      setup_nodes(2, 8'b00_00_11_01);
      lanes       = random_lane_order();
      versions[0] = two_per_lane_entry(lanes, 4'b0000, 0, 1);
      versions[1] = two_per_lane_entry(lanes, 4'b1111, 0, 1);
      program_replication('h0E1, versions[0]);
      program_replication('h1E2, two_per_lane_entry(random_lane_order(), 4'($urandom), 0, 1));
      enable_engine();
      random_ready(70, 100);
      for (int i = 0; i < 16; i++) begin
        send(i % 2 == 0 ? 'h0E1 : 'h1E2, 1 + $urandom_range(300), 0, 0);
      end
      wait_drained(10000);
      check_counters();
      for (int c = 0; c < COUNTERS; c++) begin
        apb_write(12'(int'(ADDRESS_COUNTERS) + 4 * (c < COPIES0 ? c : c + 1)), $urandom);
      end
      check_counters();

      // Entries rewritten while in use, under full traffic
      all_ready();
      traffic_indices    = '{'h0E1, 'h1E2};
      traffic_min_length = 32;
      traffic_max_length = 320;
      traffic_pause      = 0;
      traffic_on         = 1'b1;
      wait_cycles(100);
      for (int i = 0; i < 6; i++) begin
        program_replication('h0E1, versions[(i + 1) % 2]);
        wait_cycles(20 + $urandom_range(120));
        if (i == 2) begin
          clear_start = cycle;
          apb_write(ADDRESS_COUNTERS + 12'h024, 32'd0);
          clear_end = cycle;
        end
      end
      for (int i = 0; i < 3; i++) begin
        lane    = $urandom_range(LANES - 1);
        slot    = $urandom_range(1);
        program_segment(lane, node_of[lane][slot], random_segment(slot_kind[slot]));
        wait_cycles($urandom_range(100));
      end
      traffic_on = 1'b0;
      wait_drained(10000);

      // COPIES1 counts the copies after its clear, which fell inside the access
      lower = 0;
      upper = 0;
      for (int i = 0; i < copy_log[1].size(); i++) begin
        if (copy_log[1][i] > clear_end) begin
          lower++;
        end
        if (copy_log[1][i] >= clear_start - 8) begin
          upper++;
        end
      end
      transfer(1'b0, ADDRESS_COUNTERS + 12'h024, 32'd0);
      if (apb_error || apb_rdata < lower || apb_rdata > upper) begin
        error($sformatf("COPIES1 cleared under traffic reads %0d, expected %0d to %0d", apb_rdata, lower, upper));
      end
      model.counters[COPIES0 + 1] = apb_rdata;
      check_counters();
    endtask

    // ------------------------------------------------------------------------
    // SEC-DED correction and detection in both tables
    // ------------------------------------------------------------------------
    task plant(logic [1:0] table_id, int lane, int index, int word, logic [63:0] clean, int first, int second);
      logic [63:0] codeword;
      codeword        = clean;
      codeword[first] = ~codeword[first];
      if (second >= 0) begin
        codeword[second] = ~codeword[second];
      end
      table_command(table_id, lane, word, index, OP_RAW, codeword);
      table_read(table_id, lane, word, index);
    endtask

    task restore(logic [1:0] table_id, int lane, int index, int word, logic [63:0] codeword);
      table_command(table_id, lane, word, index, OP_RAW, codeword);
    endtask

    // Single errors at every data bit of every segment-list word
    // The corrector decodes each data position with a comparator of its own,
    // so every position needs an error of its own. Slot 0 carries a VLAN tag
    // and two carriers, so each corrected bit reaches the header, except the
    // reserved entry bits 66 to 71 and 328 to 341. In round r, lane l takes
    // data bit 4r + l of all six words of its slot-0 node, and one packet
    // copies that node on every lane. Each round's errors replace the last.
    task sweep_data_bits();
      logic [383:0] clean [LANES];
      logic [63:0]  codeword;
      int           data_bit;
      for (int lane = 0; lane < LANES; lane++) begin
        clean[lane] = model.segment_words(lane, node_of[lane][0]);
      end
      for (int round = 0; round < (DATA_BITS + LANES - 1) / LANES; round++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          data_bit = LANES * round + lane;
          if (data_bit < DATA_BITS) begin
            for (int word = 0; word < SEGMENT_WORDS; word++) begin
              codeword                                = clean[lane][64 * word +: 64];
              codeword[model.data_position(data_bit)] = ~codeword[model.data_position(data_bit)];
              table_command(TABLE_SEGMENT, lane, word, node_of[lane][0], OP_RAW, codeword);
            end
          end
        end
        send('h0C7, 1 + $urandom_range(300), 0, 0);
        wait_drained(8000);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        for (int word = 0; word < SEGMENT_WORDS; word++) begin
          restore(TABLE_SEGMENT, lane, node_of[lane][0], word, clean[lane][64 * word +: 64]);
        end
      end
      check_counters();
    endtask

    task run_secded();
      int           first [$];
      int           second [$];
      int           words [$];
      int           lanes [$];
      logic [383:0] clean;
      logic [113:0] empty;
      int           node;
      bring_up();
      program_source(random_source());
      // Slot 0 carries a VLAN tag and two carriers, so that every field is read
      setup_nodes(2, {6'($urandom), 2'b11});
      program_replication('h0C7, two_per_lane_entry(random_lane_order(), 4'($urandom), 0, 1));
      program_replication('h1B8, make_entry(4, lane_permutation(), random_slots(2)));
      empty = 114'({$urandom, $urandom, $urandom, $urandom});
      for (int b = 0; b < BRANCHES; b++) begin
        empty[11 * b] = 1'b0;
      end
      program_replication('h155, empty);
      enable_engine();
      random_ready(60, 100);

      // Replication words: parity bit, every check bit, data bits, double errors
      words  = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 1};
      first  = '{0, 1, 2, 4, 8, 16, 32, 3, 63, 37, 3, 0, 1, 32, 0, 16, 40, 63, 6, 0};
      second = '{-1, -1, -1, -1, -1, -1, -1, -1, -1, -1, 5, 17, 2, 63, -1, -1, -1, -1, 7, 32};
      clean  = model.replication_words('h0C7);
      for (int i = 0; i < words.size(); i++) begin
        plant(TABLE_REPLICATION, 0, 'h0C7, words[i], clean[64 * words[i] +: 64], first[i], second[i]);
        send('h0C7, 1 + $urandom_range(200), 0, 0);
        send('h1B8, 1 + $urandom_range(200), 0, 0);
        wait_drained(8000);
        if (i == 13 || i == words.size() - 1) begin
          restore(TABLE_REPLICATION, 0, 'h0C7, words[i], clean[64 * words[i] +: 64]);
        end
      end
      check_counters();

      // Segment-list words of the nodes in use, on every lane
      words  = '{0, 1, 2, 3, 4, 5, 0, 2, 3, 5, 1, 4};
      first  = '{0, 8, model.data_position(33), 32, 1, 62, 3, 0, 4, 16, 2, 63};
      second = '{-1, -1, -1, -1, -1, -1, 9, 44, 50, 60, -1, 0};
      for (int i = 0; i < words.size(); i++) begin
        lanes.push_back(i % LANES);
      end
      for (int i = 0; i < words.size(); i++) begin
        node  = node_of[lanes[i]][i % 2];
        clean = model.segment_words(lanes[i], node);
        plant(TABLE_SEGMENT, lanes[i], node, words[i], clean[64 * words[i] +: 64], first[i], second[i]);
        send('h0C7, 1 + $urandom_range(300), 0, 0);
        send('h1B8, 1 + $urandom_range(300), 0, 0);
        wait_drained(8000);
        restore(TABLE_SEGMENT, lanes[i], node, words[i], clean[64 * words[i] +: 64]);
      end
      check_counters();
      sweep_data_bits();

      // Dropped packets give back their payload-buffer space
      for (int i = 0; i < 20; i++) begin
        send('h155, 200 + $urandom_range(56), 0, 0);
      end
      wait_drained(8000);
      clean = model.replication_words('h0C7);
      plant(TABLE_REPLICATION, 0, 'h0C7, 1, clean[127:64], 12, 30);
      for (int i = 0; i < 20; i++) begin
        send('h0C7, 200 + $urandom_range(56), 0, 0);
      end
      wait_drained(8000);
      restore(TABLE_REPLICATION, 0, 'h0C7, 1, clean[127:64]);
      send('h1B8, MAX_LENGTH, 0, 0);
      send('h0C7, MAX_LENGTH, 0, 0);
      wait_drained(8000);
      check_counters();
    endtask

    // ------------------------------------------------------------------------
    // Egress back-pressure and a stalled port
    // ------------------------------------------------------------------------
    task run_backpressure();
      int indices [$];
      int lengths [$];
      setup_common();
      program_replication('h033, two_per_lane_entry(random_lane_order(), 4'($urandom), $urandom_range(1),
                                                   2 + $urandom_range(1)));
      program_replication('h144, make_entry(4, lane_permutation(), random_slots(4)));
      program_replication('h0D5, make_entry(3, 16'b11_10_00, random_slots(4)));
      program_replication('h1E6, make_entry(4, lane_permutation(), 16'h0000));
      enable_engine();

      // Random tready on every lane
      random_ready(20, 90);
      for (int i = 0; i < 50; i++) begin
        send(i % 3 == 0 ? 'h033 : (i % 3 == 1 ? 'h144 : 'h0D5), 1 + $urandom_range(700), $urandom_range(15), 0);
      end
      wait_drained(20000);

      // Lane 3 held low from idle: one request per packet, so p = 3
      all_ready();
      indices = {};
      lengths = {};
      for (int i = 0; i < 12; i++) begin
        indices.push_back('h144);
        lengths.push_back(1 + $urandom_range(255));
      end
      stall_check(3, indices, lengths, 2000);
      ready_percent[3] = 60;
      wait_drained(10000);

      // Lane 1 held low: a copy, a no-copy request, then two copies
      all_ready();
      indices = '{'h144, 'h0D5, 'h033};
      lengths = '{1 + $urandom_range(255), 1 + $urandom_range(255), 1 + $urandom_range(255)};
      for (int i = 0; i < 8; i++) begin
        indices.push_back('h144);
        lengths.push_back(1 + $urandom_range(255));
      end
      stall_check(1, indices, lengths, 800);
      ready_percent[1] = 100;
      wait_drained(10000);

      // Lane 1 held low: two-beat copies, each followed by two no-copy requests
      // A whole copy fits in the egress registers, and its credit must still
      // wait for the port. Ten requests a round shift the lane's request
      // slots by one, so the two rounds start in different slots.
      for (int round = 0; round < 2; round++) begin
        indices = {};
        lengths = {};
        for (int i = 0; i < 10; i++) begin
          indices.push_back(i % 3 == 0 ? 'h1E6 : 'h0D5);
          lengths.push_back(1 + $urandom_range(9));
        end
        stall_check(1, indices, lengths, 800);
        ready_percent[1] = 100;
        wait_drained(10000);
      end
      check_counters();

      // Heavy back-pressure
      random_ready(5, 40);
      for (int i = 0; i < 30; i++) begin
        send(i % 2 == 0 ? 'h033 : 'h144, 1 + $urandom_range(500), 0, 0);
      end
      wait_drained(40000);
      check_counters();
    endtask

    // ------------------------------------------------------------------------
    // Ingress pauses, every length class and a full payload buffer
    // ------------------------------------------------------------------------
    task run_ingress();
      longint admitted_earlier;
      int indices [$];
      int lengths [$];
      int choice [3];
      int space;
      setup_common();
      program_replication('h077, two_per_lane_entry(random_lane_order(), 4'($urandom), $urandom_range(1),
                                                   2 + $urandom_range(1)));
      program_replication('h1A0, make_entry(4, lane_permutation(), random_slots(4)));
      program_replication('h0B1, make_entry(2, 16'($urandom), random_slots(4)));
      choice = '{'h077, 'h1A0, 'h0B1};
      enable_engine();

      // Lengths at every beat boundary, with pauses
      random_ready(70, 100);
      lengths = '{1, 2, 31, 32, 33, 63, 64, 65, 255, 256, 257, 1000, 2047, 4064, 4065, 4095, 4096};
      for (int i = 0; i < 12; i++) begin
        lengths.push_back($urandom_range(3) == 0 ? 1 + $urandom_range(4095) : 1 + $urandom_range(300));
      end
      for (int i = 0; i < lengths.size(); i++) begin
        send(choice[$urandom_range(2)], lengths[i], $urandom_range(60), 0);
      end
      wait_drained(40000);

      // Lane 0 held low with 40-beat packets: the buffer binds before the queue
      all_ready();
      indices = {};
      lengths = {};
      for (int i = 0; i < 6; i++) begin
        indices.push_back('h1A0);
        lengths.push_back(1249 + $urandom_range(31));
      end
      stall_check(0, indices, lengths, 600);
      ready_percent[0] = 100;
      wait_drained(10000);

      // Lane 2 held low with packets that fill the buffer exactly
      indices = '{'h1A0, 'h1A0, 'h1A0, 'h1A0, 'h1A0};
      lengths = '{2048, 1024, 993, 1, 1};
      stall_check(2, indices, lengths, 600);
      ready_percent[2] = 100;
      wait_drained(10000);

      // Every lane held low with space left for exactly the third packet
      // The space is 16n + 2 beats against a partial last beat, and 16n + 15
      // beats against whole beats, with n the lane number.
      for (int lane = 0; lane < LANES; lane++) begin
        for (int partial = 0; partial < 2; partial++) begin
          space   = partial == 1 ? 16 * lane + 2 : 16 * lane + 15;
          indices = '{'h1A0, 'h1A0, 'h1A0, 'h1A0};
          lengths = '{2048, 32 * (64 - space) - $urandom_range(31),
                      32 * space - partial * (1 + $urandom_range(30)), 1};
          stall_check(lane, indices, lengths, 600);
          ready_percent[lane] = 100;
          wait_drained(10000);
        end
      end

      // Enable cleared inside a packet: that packet completes, the next waits
      random_ready(70, 100);
      send(choice[0], MAX_LENGTH, 50, 0);
      send(choice[1], 1 + $urandom_range(300), 0, 0);
      admitted_earlier = admitted_total;
      while (admitted_total == admitted_earlier) begin
        @(posedge clk);
      end
      apb_write(ADDRESS_CTRL, 32'd0);
      wait_cycles(400);
      if (admitted_total != admitted_earlier + 1 || source_beat != 0) begin
        error("packet admitted while the engine was disabled");
      end
      enable_engine();
      wait_drained(20000);

      // Largest packets back to back
      random_ready(80, 100);
      for (int i = 0; i < 3; i++) begin
        send(choice[i], MAX_LENGTH, 10 * i, 0);
      end
      wait_drained(20000);
      check_counters();
    endtask

    // ------------------------------------------------------------------------
    // Length errors
    // ------------------------------------------------------------------------
    task run_length();
      int index [2];
      int indices [$];
      int lengths [$];
      int sent [$];
      int lane;
      setup_common();
      index = '{'h0C0, 'h1C1};
      program_replication(index[0], make_entry(4, lane_permutation(), random_slots(4)));
      program_replication(index[1], two_per_lane_entry(random_lane_order(), 4'($urandom), 0, 3));
      enable_engine();
      random_ready(60, 100);

      for (int round = 0; round < 2; round++) begin
        send(index[0], 100, 0, 0);
        send(index[1], 200, 0, 3);
        send(index[0], 33, 0, 0);
        send(index[1], 10, 0, 3);
        send(index[0], 0, 0, 1);
        send(index[1], 64, 0, 0);
        send(index[0], 0, 0, 3);
        send(index[1], 4097, 0, 2);
        send(index[0], 8191, 0, 1);
        send(index[0], 4096, 0, 1);
        send(index[1], 33, 0, 1);
        send(index[0], 4096, 0, 130);
        send(index[1], 32, 0, 2);
        send(index[0], 1, 0, 0);
        for (int i = 0; i < 10; i++) begin
          case ($urandom_range(3))
            0: send(index[i % 2], 1 + $urandom_range(600), 0, 0);
            1: send(index[i % 2], 33 + $urandom_range(600), 0, 1 + $urandom_range(1));
            2: send(index[i % 2], 1 + $urandom_range(600), 0, 22 + $urandom_range(3));
            default: send(index[i % 2], $urandom_range(1) == 0 ? 0 : 4097 + $urandom_range(4094), 0, 1 + $urandom_range(4));
          endcase
        end
        for (int i = 0; i < ingress_queue.size(); i++) begin
          ingress_queue[i].pause = 8'(round * 30);
        end
        wait_drained(30000);
        check_counters();
      end

      // Discarded beats against a full payload buffer
      // The held lane keeps 128 beats of three packets, two copies each. The
      // tail of the third and two rejected packets follow, and a beat of
      // theirs written to the buffer would land on the first packet, which
      // that lane has still to read.
      all_ready();
      lane    = $urandom_range(LANES - 1);
      indices = '{index[1], index[1], index[1], index[0], index[1], index[0]};
      lengths = '{2017 + $urandom_range(31), 993 + $urandom_range(31), 993 + $urandom_range(31), 0,
                  4097 + $urandom_range(4094), 1 + $urandom_range(600)};
      sent    = '{0, 0, 32 + 20 + $urandom_range(8), 9 + $urandom_range(8), 9 + $urandom_range(8), 0};
      stall_check(lane, indices, lengths, 800, sent);
      ready_percent[lane] = 100;
      wait_drained(10000);
      check_counters();
    endtask

    // ------------------------------------------------------------------------
    // Core reset alone: in traffic, shorter than a cycle, first cycle after
    // ------------------------------------------------------------------------
    task run_core_reset();
      int          indices [$];
      int          lengths [$];
      setup_common();
      program_replication('h0E8, two_per_lane_entry(random_lane_order(), 4'($urandom), 0, 1 + $urandom_range(2)));
      program_replication('h1E4, make_entry(4, lane_permutation(), random_slots(4)));
      enable_engine();
      random_ready(50, 100);

      // Reset in mid-traffic, copies cut without tlast
      traffic_indices    = '{'h0E8, 'h1E4};
      traffic_min_length = 1;
      traffic_max_length = 1500;
      traffic_pause      = 10;
      traffic_on         = 1'b1;
      wait_cycles(700);
      wait_inside_packet();
      #(real'($urandom_range(900)) / 1000.0);
      traffic_on = 1'b0;
      ingress_queue.delete();
      fork
        core_reset_pulse(24.0);
        begin
          #1.0;
          send('h1E4, 100, 0, 0);
        end
      join

      // First cycle after the reset: the waiting packet is held, the access fails
      access(1'b0, ADDRESS_ID, 32'd0);
      if (!apb_error) begin
        error("access in the first cycle after a core reset ended without PSLVERR");
      end
      apb_check(ADDRESS_CTRL);
      check_counters();
      table_read(TABLE_SOURCE, 1, 1, 0);
      table_read(TABLE_REPLICATION, 0, 0, 'h1E4);
      table_read(TABLE_SEGMENT, 2, 5, node_of[2][3]);
      if (source_beat != 0 || !source_busy) begin
        error("bench: packet after the reset is not waiting at the port");
      end

      // Enable: the waiting packet goes out with cleared source registers
      enable_engine();
      wait_drained(10000);
      program_source(random_source());
      for (int i = 0; i < 20; i++) begin
        send(i % 2 == 0 ? 'h0E8 : 'h1E4, 1 + $urandom_range(800), 5, 0);
      end
      wait_drained(20000);
      check_counters();

      // Pulse shorter than a cycle while lanes are busy
      ready_percent    = '{40, 50, 0, 70};
      traffic_min_length = 300;
      traffic_max_length = 2000;
      traffic_pause      = 0;
      traffic_on         = 1'b1;
      wait_cycles(500);
      traffic_on = 1'b0;
      ingress_queue.delete();
      @(posedge clk);
      #(clk_period * 0.25);
      core_reset_pulse(clk_period * 0.4);
      all_ready();
      wait_cycles(40);
      enable_engine();
      program_source(random_source());

      // An extra credit or buffer space would let one more packet in
      indices = {};
      lengths = {};
      for (int i = 0; i < 11; i++) begin
        indices.push_back('h1E4);
        lengths.push_back(1 + $urandom_range(255));
      end
      stall_check(2, indices, lengths, 600);
      ready_percent[2] = 100;
      wait_drained(10000);
      indices = {};
      lengths = {};
      for (int i = 0; i < 5; i++) begin
        indices.push_back('h1E4);
        lengths.push_back(1249 + $urandom_range(31));
      end
      stall_check(1, indices, lengths, 600);
      ready_percent[1] = 100;
      wait_drained(10000);

      // Pulse across a clock edge, then the ingress in its first cycle
      ready_percent = '{100, 30, 100, 60};
      traffic_on    = 1'b1;
      traffic_min_length = 1;
      traffic_max_length = 600;
      wait_cycles(300);
      wait_inside_packet();
      traffic_on = 1'b0;
      ingress_queue.delete();
      #(clk_period * 0.8);
      fork
        core_reset_pulse(clk_period * 0.5);
        begin
          #0.1;
          send('h0E8, 64, 0, 0);
        end
      join
      wait_cycles(30);
      enable_engine();
      wait_drained(10000);
      check_counters();
    endtask

    // ------------------------------------------------------------------------
    // Core reset against APB commands and reads
    // ------------------------------------------------------------------------
    // A commit that a core reset refused may have been carried out with its own
    // operands. Word 0 of the entry is read outside the model, must hold its
    // old or its new codeword, and settles the model.
    task settle_command(input int index, input logic [63:0] old_word, input logic [63:0] new_word,
                        output bit carried_out);
      logic [63:0] word;
      apb_write(ADDRESS_TA_ADDR, table_address(TABLE_REPLICATION, 0, 0, index));
      transfer(1'b1, ADDRESS_TA_CMD, {30'd0, OP_READ});
      transfer(1'b0, ADDRESS_TA_RDATA0, 32'd0);
      word[31:0] = apb_rdata;
      transfer(1'b0, ADDRESS_TA_RDATA1, 32'd0);
      word[63:32] = apb_rdata;
      if (word != old_word && word != new_word) begin
        error($sformatf("entry %h after a refused commit holds %h, neither the old %h nor the new %h", index, word,
                        old_word, new_word));
      end
      carried_out = word == new_word;
      model.command_end(cycle, carried_out);
      model.known_rdata = 1'b0;
    endtask

    task run_core_reset_apb();
      logic [113:0] values [2];
      logic [113:0] entry;
      logic [383:0] words;
      logic [63:0]  previous;
      bit           command_error;
      bit           read_error;
      int           failed;
      int           finished;
      int           applied;
      bit           carried_out;
      real          offset;
      bring_up();
      program_replication(0, {57'd0, 57'({$urandom, $urandom}) | 57'd1});
      values[0] = {57'd0, 57'({$urandom, $urandom}) | 57'd2};
      values[1] = {57'd0, 57'({$urandom, $urandom}) | 57'd4};
      program_replication('h1A5, values[0]);

      // Core reset inside a command write
      failed   = 0;
      finished = 0;
      applied  = 0;
      for (int i = 0; i < 60; i++) begin
        entry    = current_entry('h1A5) == values[0] ? values[1] : values[0];
        words    = model.replication_words('h1A5);
        previous = words[63:0];
        table_command(TABLE_REPLICATION, 0, 0, 'h1A5, OP_STAGE, {7'd0, entry[56:0]});
        offset = 1.0 + 0.8 * i;
        fork
          begin
            access(1'b1, ADDRESS_TA_CMD, {30'd0, OP_COMMIT});
            command_error = apb_error;
          end
          begin
            #(offset);
            core_reset_pulse(3.0);
          end
        join
        if (command_error) begin
          failed++;
        end else begin
          finished++;
        end
        $display("INFO reset %0.1f ns into a commit: PSLVERR %0b, word 0 before %h, committed %h", offset,
                 command_error, previous, model.secded_encode(entry[56:0]));
        access(1'b0, ADDRESS_ID, 32'd0);
        if (command_error == apb_error) begin
          error($sformatf("reset %0.1f ns into a command: PSLVERR on the command %0b, on the next access %0b",
                          offset, command_error, apb_error));
        end
        if (command_error) begin
          settle_command('h1A5, previous, model.secded_encode(entry[56:0]), carried_out);
          applied += carried_out ? 1 : 0;
        end
        table_read(TABLE_REPLICATION, 0, 0, 'h1A5);
        table_read(TABLE_REPLICATION, 0, 1, 'h1A5);
        table_read(TABLE_REPLICATION, 0, 0, 0);
      end
      $display("INFO core reset inside a command: %0d commands refused, %0d of them carried out, %0d finished", failed,
               applied, finished);
      if (failed == 0) begin
        error("no core reset met a command before it was carried out");
      end

      // Core reset against the completion of a read
      failed   = 0;
      finished = 0;
      for (int i = 0; i < 24; i++) begin
        apb_write(ADDRESS_CTRL, 32'd1);
        offset = 0.7 + 1.9 * i;
        fork
          begin
            access(1'b0, ADDRESS_CTRL, 32'd0);
            read_error = apb_error;
          end
          begin
            #(offset);
            core_reset_pulse(i % 3 == 0 ? 25.0 : 2.0);
          end
        join
        if (read_error) begin
          failed++;
        end else begin
          finished++;
        end
        access(1'b0, ADDRESS_CTRL, 32'd0);
        if (read_error == apb_error) begin
          error($sformatf("reset %0.1f ns into a read: PSLVERR on the read %0b, on the next access %0b",
                          offset, read_error, apb_error));
        end
        if (apb_error) begin
          apb_check(ADDRESS_CTRL);
        end
      end
      $display("INFO core reset against a read: %0d refused, %0d finished", failed, finished);

      // Access started during a reset, and in the first cycle after one
      fork
        core_reset_pulse(40.0);
        begin
          #5.0;
          access(1'b0, ADDRESS_ID, 32'd0);
          if (!apb_error) begin
            error("access started during a core reset ended without PSLVERR");
          end
        end
      join
      apb_check(ADDRESS_ID);
      core_reset_pulse(30.0);
      access(1'b1, ADDRESS_CTRL, 32'd1);
      if (!apb_error) begin
        error("access in the first cycle after a core reset ended without PSLVERR");
      end
      apb_check(ADDRESS_CTRL);
      table_read(TABLE_REPLICATION, 0, 0, 0);
    endtask

    // ------------------------------------------------------------------------
    // APB reset alone in traffic and in accesses
    // ------------------------------------------------------------------------
    task run_apb_reset();
      logic [11:0]  addresses [4];
      logic [31:0]  written;
      logic [31:0]  previous_wdata;
      logic [63:0]  codeword;
      logic [383:0] words;
      bit           abandoned;
      bit           resolved;
      int           kind;
      int           lost;
      setup_common();
      program_replication('h066, two_per_lane_entry(random_lane_order(), 4'($urandom), 0, 2));
      program_replication('h167, make_entry(4, lane_permutation(), random_slots(4)));
      program_replication('h0F9, make_entry(2, 16'($urandom), random_slots(4)));
      enable_engine();
      random_ready(60, 100);
      traffic_indices    = '{'h066, 'h167};
      traffic_min_length = 1;
      traffic_max_length = 600;
      traffic_pause      = 10;
      traffic_on         = 1'b1;

      addresses = '{ADDRESS_CTRL, ADDRESS_TA_WDATA0, ADDRESS_TA_CMD, ADDRESS_TA_RSTAT};
      lost      = 0;
      for (int i = 0; i < 12; i++) begin
        kind = i % 4;
        if (kind == 2) begin
          table_command(TABLE_REPLICATION, 0, 0, 'h0F9, OP_STAGE, {$urandom, $urandom});
        end
        previous_wdata  = model.ta_wdata0;
        written = $urandom;
        fork
          begin
            access(kind == 1 || kind == 2, addresses[kind], kind == 1 ? written : {30'd0, OP_COMMIT});
            abandoned = apb_abandoned;
          end
          begin
            #(2.0 + 3.7 * i);
            apb_resets++;
            presetn = 1'b0;
          end
        join
        $display("INFO APB reset %0.1f ns into a %s of %h: access %s", 2.0 + 3.7 * i, direction(kind == 1 || kind == 2),
                 addresses[kind], abandoned ? "abandoned" : "finished");
        repeat (1 + i % 2) @(posedge pclk);
        #1.3;

        // Access in the first cycle after the APB reset
        presetn = 1'b1;
        if (i % 2 == 0) begin
          apb_check(ADDRESS_ID);
        end else begin
          apb_check(ADDRESS_CTRL);
        end

        // What the abandoned access did
        if (abandoned) begin
          lost++;
          if (kind == 1) begin
            transfer(1'b0, ADDRESS_TA_WDATA0, 32'd0);
            if (apb_error || (apb_rdata != previous_wdata && apb_rdata != written)) begin
              error($sformatf("TA_WDATA0 after an abandoned write reads %h, neither %h nor %h", apb_rdata,
                              previous_wdata, written));
            end
            model.ta_wdata0 = apb_rdata;
          end else if (kind == 2) begin
            words    = model.replication_words('h0F9);
            codeword = words[63:0];
            transfer(1'b1, ADDRESS_TA_CMD, {30'd0, OP_READ});
            transfer(1'b0, ADDRESS_TA_RDATA0, 32'd0);
            resolved = apb_rdata == codeword[31:0];
            model.command_end(cycle, resolved);
            words    = model.replication_words('h0F9);
            if (apb_rdata != words[31:0]) begin
              error($sformatf("entry 0x0F9 after an abandoned commit reads %h, neither old nor new", apb_rdata));
            end
            model.known_rdata = 1'b0;
          end
        end
        wait_cycles($urandom_range(200));
      end
      $display("INFO APB reset abandoned %0d of 12 accesses", lost);

      traffic_on = 1'b0;
      wait_drained(20000);
      apb_check(ADDRESS_CTRL);
      table_read(TABLE_REPLICATION, 0, 0, 'h0F9);
      table_read(TABLE_SOURCE, 3, 2, 0);
      check_counters();
    endtask

    // ------------------------------------------------------------------------
    // Source registers rewritten under traffic
    // ------------------------------------------------------------------------
    task run_source();
      source_t source;
      setup_common();
      program_replication('h0AA, two_per_lane_entry(random_lane_order(), 4'($urandom), $urandom_range(1),
                                                   2 + $urandom_range(1)));
      program_replication('h1BB, make_entry(8, random_lane_order(), random_slots(4)));
      enable_engine();
      random_ready(40, 100);
      traffic_indices    = '{'h0AA, 'h1BB};
      traffic_min_length = 1;
      traffic_max_length = 400;
      traffic_pause      = 5;
      traffic_on         = 1'b1;
      for (int i = 0; i < 14; i++) begin
        source = model.source_active();
        case (i % 4)
          0: source = random_source();
          1: begin
            source.hop_limit     = 8'($urandom);
            source.traffic_class = 8'($urandom);
          end
          2: source.mac = {16'($urandom), $urandom};
          default: source.ip = {$urandom, $urandom, $urandom, $urandom};
        endcase
        program_source(source);
        wait_cycles($urandom_range(150));
      end
      traffic_on = 1'b0;
      wait_drained(20000);
      for (int lane = 0; lane < LANES; lane++) begin
        table_read(TABLE_SOURCE, lane, 0, 0);
        table_read(TABLE_SOURCE, lane, 3, 0);
      end
      table_read(TABLE_SOURCE, 2, 1, 0);
      table_read(TABLE_SOURCE, 1, 2, 0);
      check_counters();
    endtask

    // ------------------------------------------------------------------------
    // Requests that meet on one macro, and resets in test mode
    // ------------------------------------------------------------------------
    // Fifth of the clk period that has passed since the last clk edge
    function int clk_fifth();
      return $rtoi(($realtime - clk_rise) / clk_period * 5.0);
    endfunction

    // An access to one table is started, and a packet follows it after d
    // cycles. The access reaches the core one or two cycles after a pclk
    // edge, depending on the phase of clk, so with five phases every d is
    // tried from each fifth of the clk period. A commit alternates between
    // the two staged words, so that a delayed lookup shows which entry it read.
    task lookup_sweep(logic [1:0] table_id, int lane, int index, logic [1:0] op, logic [56:0] stages [2],
                      int packet_index, logic [3:0] slack, int span, int phases, output longint delayed);
      longint earlier;
      int     measured;
      int     expected;
      earlier  = delayed_copies;
      measured = latency_count;
      for (int l = 0; l < LANES; l++) begin
        latency_slack[l] = slack[l] ? 1 : 0;
      end
      delay_table     = table_id;
      measure_latency = 1'b1;
      for (int d = 0; d < span; d++) begin
        for (int phase = 0; phase < phases; phase++) begin
          if (op == OP_COMMIT) begin
            table_command(table_id, lane, 0, index, OP_STAGE, {7'd0, stages[(d * phases + phase) % 2]});
          end
          @(posedge pclk);
          while (clk_fifth() != (phases == 1 ? d % 5 : phase)) begin
            @(posedge pclk);
          end
          #2.0;
          fork
            table_command(table_id, lane, 0, index, op, 64'd0);
            begin
              wait_cycles(d);
              send(packet_index, 1 + $urandom_range(95), 0, 0);
            end
          join
          wait_drained(4000);
        end
      end

      // The count is taken from the arguments, because Verilator 5.046 folded
      // a trial counter to its value before the loop
      expected = span * phases * lanes_used(current_entry(packet_index));
      if (latency_count - measured != expected) begin
        error($sformatf("bench: %0d first copies measured in a sweep, %0d expected", latency_count - measured,
                        expected));
      end
      measure_latency = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        latency_slack[l] = 0;
      end
      delayed = delayed_copies - earlier;
    endtask

    task run_meeting();
      localparam int SHARED = 'h1C4;
      localparam int OTHER  = 'h0C4;
      localparam int SPARE  = 'h1D9;
      logic [113:0] versions [2];
      logic [56:0]  stages [2];
      logic [15:0]  lanes;
      source_t      source;
      longint       delayed;
      int           node;

      // Power-on, APB and core resets in test mode
      test_mode = 1'b1;
      bring_up();
      @(posedge pclk);
      #1.3;
      apb_resets++;
      presetn = 1'b0;
      repeat (2) @(posedge pclk);
      #1.3;
      presetn = 1'b1;
      apb_check(ADDRESS_ID);
      core_reset_pulse(20.0);
      access(1'b0, ADDRESS_CTRL, 32'd0);
      if (!apb_error) begin
        error("access after a core reset in test mode ended without PSLVERR");
      end
      apb_check(ADDRESS_CTRL);
      wait_cycles(4);
      test_mode = 1'b0;

      // One branch on every lane, two versions that differ in word 0 alone
      program_source(random_source());
      setup_nodes(2, 8'($urandom));
      lanes       = lane_permutation();
      versions[0] = make_entry(4, lanes, 16'h0000);
      versions[1] = make_entry(4, lanes, 16'h0005);
      program_replication(SHARED, versions[0]);
      program_replication(OTHER, make_entry(4, lane_permutation(), random_slots(2)));
      program_replication(SPARE, make_entry(3, 16'b11_10_01, random_slots(2)));
      enable_engine();
      all_ready();

      // Commit on the lookup's replication bank
      stages = '{versions[1][56:0], versions[0][56:0]};
      lookup_sweep(TABLE_REPLICATION, 0, SHARED, OP_COMMIT, stages, SHARED, 4'hF, 32, 5, delayed);
      $display("INFO replication commit against a lookup: %0d copies delayed", delayed);
      if (delayed == 0) begin
        error("no replication lookup met a commit on its bank");
      end

      // Read on the other bank: no delay
      lookup_sweep(TABLE_REPLICATION, 0, OTHER, OP_READ, stages, SHARED, 4'h0, 32, 1, delayed);
      apb_check(ADDRESS_TA_RDATA0);
      apb_check(ADDRESS_TA_RDATA1);
      apb_check(ADDRESS_TA_RSTAT);

      // Commit on lane 0's segment list: the other lanes keep their latency
      node      = int'(model.lane_node(current_entry(SHARED), 0, 0));
      stages[0] = 57'({$urandom, $urandom});
      stages[1] = stages[0] ^ 57'($urandom);
      lookup_sweep(TABLE_SEGMENT, 0, node, OP_COMMIT, stages, SHARED, 4'h1, 32, 5, delayed);
      $display("INFO segment-list commit against a lookup: %0d copies delayed", delayed);
      if (delayed == 0) begin
        error("no segment-list lookup met a commit in its lane");
      end
      table_read(TABLE_SEGMENT, 0, 0, node);
      table_read(TABLE_REPLICATION, 0, 0, SHARED);

      // Source words beyond word 3 stage nothing
      source = random_source();
      program_source(source);
      table_command(TABLE_SOURCE, 0, 4 + $urandom_range(3), 0, OP_STAGE, {$urandom, $urandom});
      table_command(TABLE_SOURCE, 0, 0, 0, OP_COMMIT, 64'd0);
      for (int w = 0; w < 4; w++) begin
        table_read(TABLE_SOURCE, w, w, 0);
      end

      // Short packets against reads of both tables, with lane 0 slowed so that
      // its requests queue. A no-copy request that follows a delayed one then
      // waits behind it.
      traffic_indices    = '{SHARED, SPARE, SPARE};
      traffic_min_length = 1;
      traffic_max_length = 64;
      traffic_pause      = 0;
      ready_percent[0]   = 40;
      traffic_on         = 1'b1;
      for (int i = 0; i < 160; i++) begin
        table_command(TABLE_SEGMENT, 0, 0, node, OP_READ, 64'd0);
      end
      for (int i = 0; i < 16; i++) begin
        table_command(TABLE_REPLICATION, 0, 1, SPARE, OP_READ, 64'd0);
      end
      traffic_on = 1'b0;
      wait_drained(10000);
      apb_check(ADDRESS_TA_RDATA0);
      apb_check(ADDRESS_TA_RDATA1);
      apb_check(ADDRESS_TA_RSTAT);
      check_counters();
    endtask

  endclass

  bench_runs runs = new();

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin : main
    int period_ps;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($urandom(seed));
    period_ps = int'(clk_period * 1000.0);
    clk_high  = real'(period_ps / 2) / 1000.0;
    clk_low   = real'(period_ps - period_ps / 2) / 1000.0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_in_copy[lane]   = 1'b0;
      lane_failed[lane]    = 1'b0;
      lane_beat[lane]      = 0;
      offer_pending[lane]  = 1'b0;
      offer_cycle[lane]    = 0;
      previous_valid[lane] = 1'b0;
      previous_ready[lane] = 1'b0;
      previous_data[lane]  = '0;
      previous_keep[lane]  = '0;
      previous_last[lane]  = 1'b0;
      copies_done[lane]    = 0;
      busy_cycles[lane]    = 0;
      ready_percent[lane]  = 100;
      latency_slack[lane]  = 0;
      lane_delayed[lane]   = 1'b0;
    end
    fork
      forever begin
        #(clk_low) clk = 1'b1;
        #(clk_high) clk = 1'b0;
      end
      begin
        #3.1;
        forever begin
          pclk = 1'b1;
          #5.0;
          pclk = 1'b0;
          #5.0;
        end
      end
    join_none

    $display("INFO run %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period);
    case (test_name)
      "latency":         runs.run_latency();
      "workload":        runs.run_workload();
      "tables":          runs.run_tables();
      "secded":          runs.run_secded();
      "backpressure":    runs.run_backpressure();
      "ingress":         runs.run_ingress();
      "length":          runs.run_length();
      "core_reset":      runs.run_core_reset();
      "core_reset_apb":  runs.run_core_reset_apb();
      "apb_reset":       runs.run_apb_reset();
      "source":          runs.run_source();
      "meeting":         runs.run_meeting();
      default: begin
        error($sformatf("unknown run '%s'", test_name));
      end
    endcase
    $display("INFO %0d cycles, %0d packets admitted, copies checked per lane %0d %0d %0d %0d", cycle, admitted_total,
             copies_done[0], copies_done[1], copies_done[2], copies_done[3]);
    finish_run();
  end

endmodule
