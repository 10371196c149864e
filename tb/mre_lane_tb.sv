// ============================================================================
// mre_lane_tb.sv : self-checking testbench of the lane partition
// ============================================================================
`timescale 1ns/1ps

module mre_lane_tb;
  import mre_model::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================
  // A request passes the lane input register at edge A + 6 and the first
  // beat is sampled valid at A + 12, so an idle lane takes six edges.
  localparam int     LANE_LATENCY  = 6;

  // The egress is low from the sixth edge after the block's rst_n falls,
  // the third after the lane's own rst_n falls. The bench samples before
  // each edge, so it sees that three edges after the first edge at which
  // rst_n is low.
  localparam int     QUIET_EDGE    = 3;

  // The top leaves its reset at least 16 cycles after rst_n rises, about
  // 13 after the lane's rst_n rises, and only then drives the lane.
  localparam int     IDLE_AFTER_RESET = 12;

  localparam int     SEGMENT_WORDS = 6;
  localparam int     SOURCE_WORDS  = 4;
  localparam int     ACK_TIMEOUT   = 40;
  localparam int     DRAIN_TIMEOUT = 20000;
  localparam longint CYCLE_LIMIT   = 200000;

  // Nodes of the runs
  localparam int     SPARE_NODE    = 200;
  localparam int     ERROR_NODE    = 77;

  string  test_name  = "";
  int     seed       = 1;
  real    clk_period = 0.943;
  real    clk_high   = 0.471;
  real    clk_low    = 0.472;
  int     errors     = 0;
  longint cycle      = 0;

  engine_model model = new();

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic         clk           = 1'b0;
  logic         rst_n         = 1'b0;

  logic         bc_valid      = 1'b0;
  logic [7:0]   bc_addr       = '0;
  logic [255:0] bc_data       = '0;

  logic         cq_valid      = 1'b0;
  logic [7:0]   cq_node       = '0;
  logic [7:0]   cq_start      = '0;
  logic [12:0]  cq_len        = '0;
  logic [7:0]   cq_nh         = '0;
  logic         cq_last       = 1'b0;
  logic         cq_nocopy     = 1'b0;
  logic         cq_credit;

  logic         rl_valid;
  logic [7:0]   rl_beats;

  logic         ta_req        = 1'b0;
  logic [1:0]   ta_op         = '0;
  logic         ta_source     = 1'b0;
  logic [7:0]   ta_node       = '0;
  logic [2:0]   ta_word       = '0;
  logic [63:0]  ta_wdata      = '0;
  logic         ta_ack;
  logic [63:0]  ta_rdata;
  logic [1:0]   ta_rstat;

  logic         ev_corr;
  logic         ev_uncorr;
  logic         ev_copy;

  logic [255:0] m_axis_tdata;
  logic [31:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;

  logic [7:0]   scan_out;

  mre_lane dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .bc_valid      (bc_valid),
    .bc_addr       (bc_addr),
    .bc_data       (bc_data),
    .cq_valid      (cq_valid),
    .cq_node       (cq_node),
    .cq_start      (cq_start),
    .cq_len        (cq_len),
    .cq_nh         (cq_nh),
    .cq_last       (cq_last),
    .cq_nocopy     (cq_nocopy),
    .cq_credit     (cq_credit),
    .rl_valid      (rl_valid),
    .rl_beats      (rl_beats),
    .ta_req        (ta_req),
    .ta_op         (ta_op),
    .ta_source     (ta_source),
    .ta_node       (ta_node),
    .ta_word       (ta_word),
    .ta_wdata      (ta_wdata),
    .ta_ack        (ta_ack),
    .ta_rdata      (ta_rdata),
    .ta_rstat      (ta_rstat),
    .ev_corr       (ev_corr),
    .ev_uncorr     (ev_uncorr),
    .ev_copy       (ev_copy),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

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
  // Lane state as the specification gives it
  // ==========================================================================
  logic [63:0] table_code    [256][SEGMENT_WORDS];
  bit          table_known   [256];
  logic [56:0] table_staged  [SEGMENT_WORDS];
  logic [63:0] source_staged [SOURCE_WORDS];
  source_t     source_active;

  function automatic logic [63:0] source_word(source_t source, int word);
    case (word)
      0:       return {16'd0, source.mac};
      1:       return source.ip[63:0];
      2:       return source.ip[127:64];
      default: return {48'd0, source.traffic_class, source.hop_limit};
    endcase
  endfunction

  // Stored entry of a node, as a lookup corrects it
  function automatic void node_lookup(int node, output segment_t segment, output bit corrected,
                                      output bit uncorrectable);
    logic [341:0] entry;
    decoded_t     decoded;
    corrected     = 1'b0;
    uncorrectable = 1'b0;
    for (int word = 0; word < SEGMENT_WORDS; word++) begin
      decoded                 = model.secded_decode(table_code[node][word]);
      entry[57 * word +: 57]  = decoded.data;
      corrected              |= decoded.corrected;
      uncorrectable          |= decoded.uncorrectable;
    end
    segment = model.segment_fields(entry);
  endfunction

  // Reset clears staging and the source registers, and keeps the table
  function automatic void model_reset();
    for (int word = 0; word < SEGMENT_WORDS; word++) begin
      table_staged[word] = '0;
    end
    for (int word = 0; word < SOURCE_WORDS; word++) begin
      source_staged[word] = '0;
    end
    source_active = '0;
  endfunction

  // ==========================================================================
  // Stimulus records
  // ==========================================================================
  typedef struct packed {
    logic [1:0]  op;
    logic        source;
    logic [7:0]  node;
    logic [2:0]  word;
    logic [63:0] wdata;
  } access_t;

  typedef struct packed {
    logic [12:0]      length;
    logic [7:0]       next_header;
    logic [31:0]      key;
    logic [1:0]       copies;
    logic [2:0][7:0]  nodes;
    int               request_step;
  } packet_t;

  typedef struct packed {
    segment_t    segment;
    source_t     source;
    logic [12:0] length;
    logic [7:0]  next_header;
    logic [31:0] key;
    int          request;
    bit          measure;
  } copy_t;

  typedef struct packed {
    logic [7:0] start;
    longint     ready_cycle;
    int         next;
  } written_t;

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

  function automatic int packet_beats(logic [12:0] length);
    return (int'(length) + 31) / 32;
  endfunction

  // ==========================================================================
  // Bench state
  // ==========================================================================
  // traffic
  packet_t      write_queue      [$];
  packet_t      request_queue    [$];
  written_t     request_info     [$];
  copy_t        expected_copies  [$];
  int           expected_retires [$];
  int           write_beat       = 0;
  logic [7:0]   write_position   = '0;
  int           free_beats       = BUFFER_BEATS;
  int           credits          = COPIES;
  int           write_percent    = 100;
  int           request_percent  = 100;
  int           ready_percent    = 100;
  bit           measure_next     = 1'b0;

  // plan of one meeting trial
  bit           plan_active      = 1'b0;
  int           plan_step        = 0;

  // access in flight
  bit           access_posted    = 1'b0;
  access_t      access_request;
  int           access_step      = -1;
  bit           access_outstanding = 1'b0;
  bit           access_read      = 1'b0;
  logic [63:0]  access_expected_data;
  logic [1:0]   access_expected_status;
  int           accesses_done    = 0;

  // requests sampled by the lane
  int           requests_sent    = 0;
  int           requests_seen    = 0;
  longint       request_edge     [int];

  // egress
  int           beat_index       = 0;
  bit           first_offered    = 1'b0;
  logic [8 * MAX_HEADER - 1:0] current_header;
  int           current_header_length = 0;
  bit           hold_valid       = 1'b0;
  logic [255:0] hold_data;
  logic [31:0]  hold_keep;
  logic         hold_last;
  int           latencies        [$];

  // events
  int           copies_done      = 0;
  int           ev_copy_count    = 0;
  int           ev_corr_count    = 0;
  int           ev_uncorr_count  = 0;
  int           expected_corr    = 0;
  int           expected_uncorr  = 0;

  // reset, and no output judged before the first one has acted
  longint       reset_low_edge   = -1;
  bit           reset_pending    = 1'b0;
  bit           judging          = 1'b0;

  // ==========================================================================
  // Driver
  // ==========================================================================
  task automatic fire_access(access_t access);
    decoded_t decoded;
    ta_req    <= 1'b1;
    ta_op     <= access.op;
    ta_source <= access.source;
    ta_node   <= access.node;
    ta_word   <= access.word;
    ta_wdata  <= access.wdata;
    access_outstanding     = 1'b1;
    access_read            = access.op == OP_READ;
    access_expected_data   = '0;
    access_expected_status = '0;
    if (access.source) begin
      if (access.word < SOURCE_WORDS) begin
        case (access.op)
          OP_STAGE:  source_staged[access.word] = access.wdata;
          OP_READ:   access_expected_data = source_word(source_active, access.word);
          default:   ;
        endcase
      end
      if (access.op == OP_COMMIT) begin
        source_active.mac           = source_staged[0][47:0];
        source_active.ip            = {source_staged[2], source_staged[1]};
        source_active.hop_limit     = source_staged[3][7:0];
        source_active.traffic_class = source_staged[3][15:8];
      end
    end else begin
      if (access.op == OP_COMMIT) begin
        for (int word = 0; word < SEGMENT_WORDS; word++) begin
          table_code[access.node][word] = model.secded_encode(table_staged[word]);
        end
        table_known[access.node] = 1'b1;
      end else if (access.word < SEGMENT_WORDS) begin
        case (access.op)
          OP_STAGE: table_staged[access.word] = access.wdata[56:0];
          OP_RAW:   table_code[access.node][access.word] = access.wdata;
          default: begin
            if (!table_known[access.node]) begin
              error($sformatf("bench: read of node %0d before it was written", access.node));
            end
            decoded                = model.secded_decode(table_code[access.node][access.word]);
            access_expected_data   = table_code[access.node][access.word];
            access_expected_status = {decoded.uncorrectable, decoded.corrected};
          end
        endcase
      end
    end
  endtask

  task automatic drive_request(packet_t packet, written_t info, int ordinal);
    copy_t    copy;
    segment_t segment;
    bit       corrected;
    bit       uncorrectable;
    bit       last;
    last = packet.copies == 0 || ordinal == int'(packet.copies) - 1;
    cq_valid  <= 1'b1;
    cq_node   <= packet.copies == 0 ? 8'd0 : packet.nodes[ordinal];
    cq_start  <= info.start;
    cq_len    <= packet.length;
    cq_nh     <= packet.next_header;
    cq_last   <= last;
    cq_nocopy <= packet.copies == 0;
    credits--;
    requests_sent++;
    if (packet.copies != 0) begin
      node_lookup(packet.nodes[ordinal], segment, corrected, uncorrectable);
      expected_corr   += corrected ? 1 : 0;
      expected_uncorr += uncorrectable ? 1 : 0;
      if (!uncorrectable) begin
        copy.segment     = segment;
        copy.source      = source_active;
        copy.length      = packet.length;
        copy.next_header = packet.next_header;
        copy.key         = packet.key;
        copy.request     = requests_sent;
        copy.measure     = measure_next;
        expected_copies.push_back(copy);
      end
    end
    if (last) begin
      expected_retires.push_back(packet_beats(packet.length));
    end
  endtask

  task automatic drive_step();
    packet_t      packet;
    written_t     info;
    logic [255:0] data;
    int           beats;
    int           offset;

    bc_valid <= 1'b0;
    cq_valid <= 1'b0;
    ta_req   <= 1'b0;
    m_axis_tready <= ready_percent >= 100 ? 1'b1 : 1'($urandom_range(99) < ready_percent);
    if (plan_active) begin
      plan_step++;
    end
    if (!rst_n || reset_pending) begin
      return;
    end

    // access
    if (access_posted && (access_step < 0 || (plan_active && plan_step == access_step))) begin
      access_posted = 1'b0;
      fire_access(access_request);
    end

    // payload, one beat of the oldest unwritten packet
    if (write_queue.size() > 0 && $urandom_range(99) < write_percent) begin
      packet = write_queue[0];
      beats  = packet_beats(packet.length);
      if (write_beat > 0 || free_beats >= beats) begin
        for (int i = 0; i < 32; i++) begin
          offset = 32 * write_beat + i;
          data[8 * i +: 8] = offset < int'(packet.length) ? payload_byte(packet.key, offset)
                                                            : payload_byte(~packet.key, offset);
        end
        bc_valid <= 1'b1;
        bc_addr  <= write_position;
        bc_data  <= data;
        if (write_beat == 0) begin
          free_beats -= beats;
          info.start       = write_position;
          info.ready_cycle = cycle + 2;
          info.next        = 0;
          request_queue.push_back(packet);
          request_info.push_back(info);
        end
        write_position++;
        write_beat++;
        if (write_beat == beats) begin
          write_beat = 0;
          void'(write_queue.pop_front());
        end
      end
    end

    // request, after the packet's first beat has been written
    if (request_queue.size() > 0 && credits > 0 && cycle >= request_info[0].ready_cycle) begin
      packet = request_queue[0];
      if (packet.request_step < 0 ? $urandom_range(99) < request_percent
                                  : plan_active && plan_step == packet.request_step) begin
        drive_request(packet, request_info[0], request_info[0].next);
        request_info[0].next++;
        if (packet.copies == 0 || request_info[0].next == int'(packet.copies)) begin
          void'(request_queue.pop_front());
          void'(request_info.pop_front());
        end
      end
    end
  endtask

  // ==========================================================================
  // Monitor
  // ==========================================================================
  task automatic expected_beat(copy_t copy, int beat, output logic [255:0] data, output logic [31:0] keep,
                               output logic last);
    int total;
    int offset;
    total = current_header_length + int'(copy.length);
    data  = '0;
    keep  = '0;
    for (int i = 0; i < 32; i++) begin
      offset = 32 * beat + i;
      if (offset < total) begin
        keep[i] = 1'b1;
        data[8 * i +: 8] = offset < current_header_length ? current_header[8 * offset +: 8]
                                                          : payload_byte(copy.key, offset - current_header_length);
      end
    end
    last = beat == model.copy_beats(current_header_length, int'(copy.length)) - 1;
  endtask

  task automatic check_egress();
    copy_t        copy;
    logic [255:0] data;
    logic [31:0]  keep;
    logic         last;
    int           latency;

    // a stalled beat is held unchanged
    if (hold_valid) begin
      if (!m_axis_tvalid || m_axis_tdata != hold_data || m_axis_tkeep != hold_keep || m_axis_tlast != hold_last) begin
        error("egress beat changed or withdrawn before it was accepted");
      end
    end
    hold_valid = m_axis_tvalid && !m_axis_tready;
    hold_data  = m_axis_tdata;
    hold_keep  = m_axis_tkeep;
    hold_last  = m_axis_tlast;

    if (!m_axis_tvalid) begin
      return;
    end
    if (expected_copies.size() == 0) begin
      error("egress beat with no copy requested");
      hold_valid = 1'b0;
      return;
    end
    copy = expected_copies[0];
    if (beat_index == 0 && !first_offered) begin
      first_offered         = 1'b1;
      current_header        = model.build_header(copy.segment, copy.source, copy.length, copy.next_header);
      current_header_length = model.header_length(copy.segment);
      latency = request_edge.exists(copy.request) ? int'(cycle - request_edge[copy.request]) : -1;
      if (copy.measure) begin
        latencies.push_back(latency);
      end
    end
    if (!m_axis_tready) begin
      return;
    end

    expected_beat(copy, beat_index, data, keep, last);
    if (m_axis_tkeep != keep || m_axis_tlast != last) begin
      error($sformatf("copy %0d beat %0d: tkeep %h tlast %0d, expected %h %0d", copies_done, beat_index,
                      m_axis_tkeep, m_axis_tlast, keep, last));
    end
    if (m_axis_tdata != data) begin
      for (int i = 0; i < 32; i++) begin
        if (m_axis_tdata[8 * i +: 8] != data[8 * i +: 8]) begin
          error($sformatf("copy %0d beat %0d byte %0d (copy byte %0d): %h, expected %h", copies_done, beat_index,
                          i, 32 * beat_index + i, m_axis_tdata[8 * i +: 8], data[8 * i +: 8]));
          break;
        end
      end
    end
    beat_index++;
    if (last) begin
      void'(expected_copies.pop_front());
      copies_done++;
      beat_index    = 0;
      first_offered = 1'b0;
    end
  endtask

  task automatic check_pulses();
    int beats;
    if (cq_valid) begin
      requests_seen++;
      request_edge[requests_seen] = cycle;
    end
    if (cq_credit) begin
      credits++;
      if (credits > COPIES) begin
        error($sformatf("credit pulse beyond the lane's %0d credits", COPIES));
        credits = COPIES;
      end
    end
    if (rl_valid) begin
      if (expected_retires.size() == 0) begin
        error("retire pulse with no packet to retire");
      end else begin
        beats = expected_retires.pop_front();
        if (int'(rl_beats) != beats) begin
          error($sformatf("retire of %0d beats, expected %0d", rl_beats, beats));
        end
        free_beats += beats;
      end
    end
    if (ta_ack) begin
      if (!access_outstanding) begin
        error("ta_ack with no access in flight");
      end else begin
        if (access_read && (ta_rdata != access_expected_data || ta_rstat != access_expected_status)) begin
          error($sformatf("read of %s node %0d word %0d: ta_rdata %h ta_rstat %0d, expected %h %0d",
                          access_request.source ? "source" : "table", access_request.node, access_request.word,
                          ta_rdata, ta_rstat, access_expected_data, access_expected_status));
        end
        access_outstanding = 1'b0;
        accesses_done++;
      end
    end
    ev_copy_count   += ev_copy ? 1 : 0;
    ev_corr_count   += ev_corr ? 1 : 0;
    ev_uncorr_count += ev_uncorr ? 1 : 0;
  endtask

  // Everything that a reset clears, at the edge from which the lane is quiet
  task automatic apply_reset();
    write_queue.delete();
    request_queue.delete();
    request_info.delete();
    expected_copies.delete();
    expected_retires.delete();
    write_beat         = 0;
    write_position     = '0;
    free_beats         = BUFFER_BEATS;
    credits            = COPIES;
    beat_index         = 0;
    first_offered      = 1'b0;
    hold_valid         = 1'b0;
    access_outstanding = 1'b0;
    access_posted      = 1'b0;
    ev_copy_count      = copies_done;
    ev_corr_count      = expected_corr;
    ev_uncorr_count    = expected_uncorr;
    model_reset();
    reset_pending      = 1'b0;
    judging            = 1'b1;
  endtask

  always @(posedge clk) begin
    cycle++;
    if (!rst_n && reset_low_edge < 0) begin
      reset_low_edge = cycle;
      reset_pending  = 1'b1;
    end
    if (reset_pending && cycle == reset_low_edge + QUIET_EDGE) begin
      apply_reset();
    end
    if (rst_n && !reset_pending) begin
      reset_low_edge = -1;
    end
    if (!judging) begin
      hold_valid = 1'b0;
    end else if (reset_pending) begin
      hold_valid = 1'b0;
      if (m_axis_tvalid && m_axis_tready && expected_copies.size() > 0) begin
        check_egress();
      end
      check_pulses();
    end else begin
      check_egress();
      check_pulses();
    end
    drive_step();
    if (cycle > CYCLE_LIMIT) begin
      error("watchdog: cycle limit reached");
      finish_run();
    end
  end

  // ==========================================================================
  // Sequences
  // ==========================================================================
  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic access(logic [1:0] op, logic source, int node, int word, logic [63:0] wdata, int step = -1);
    int waited;
    access_request.op     = op;
    access_request.source = source;
    access_request.node   = 8'(node);
    access_request.word   = 3'(word);
    access_request.wdata  = wdata;
    access_step           = step;
    access_posted         = 1'b1;
    waited                = 0;
    while (access_posted || access_outstanding) begin
      @(posedge clk);
      waited++;
      if (waited > ACK_TIMEOUT + (step < 0 ? 0 : step + 4)) begin
        error($sformatf("no ta_ack for operation %0d on word %0d", op, word));
        access_posted      = 1'b0;
        access_outstanding = 1'b0;
        return;
      end
    end
    // one pulse only
    wait_cycles(2);
  endtask

  task automatic program_source(source_t source);
    for (int word = 0; word < SOURCE_WORDS; word++) begin
      access(OP_STAGE, 1'b1, 0, word, source_word(source, word));
    end
    access(OP_COMMIT, 1'b1, 0, 0, '0);
  endtask

  task automatic program_segment(int node, segment_t segment);
    logic [341:0] entry;
    entry = model.segment_entry(segment);
    for (int word = 0; word < SEGMENT_WORDS; word++) begin
      access(OP_STAGE, 1'b0, 0, word, {7'd0, entry[57 * word +: 57]});
    end
    access(OP_COMMIT, 1'b0, node, 0, '0);
  endtask

  task automatic check_node(int node);
    for (int word = 0; word < SEGMENT_WORDS; word++) begin
      access(OP_READ, 1'b0, node, word, '0);
    end
  endtask

  task automatic check_source();
    for (int word = 0; word < SOURCE_WORDS; word++) begin
      access(OP_READ, 1'b1, 0, word, '0);
    end
  endtask

  function automatic source_t random_source();
    source_t source;
    source.mac           = {$urandom(), $urandom()};
    source.ip            = {$urandom(), $urandom(), $urandom(), $urandom()};
    source.hop_limit     = 8'($urandom());
    source.traffic_class = 8'($urandom());
    return source;
  endfunction

  // Kind bit 0: VLAN tag, bit 1: two carriers
  function automatic segment_t random_segment(int kind);
    segment_t segment;
    segment.next_hop_mac = {$urandom(), $urandom()};
    segment.vlan_tci     = 16'($urandom());
    segment.vlan         = kind[0];
    segment.two_carriers = kind[1];
    segment.carrier0     = {$urandom(), $urandom(), $urandom(), $urandom()};
    segment.carrier1     = {$urandom(), $urandom(), $urandom(), $urandom()};
    return segment;
  endfunction

  function automatic packet_t make_packet(int length, int copies, int node0, int node1, int node2);
    packet_t packet;
    packet.length       = 13'(length);
    packet.next_header  = 8'($urandom());
    packet.key          = $urandom();
    packet.copies       = 2'(copies);
    packet.nodes[0]     = 8'(node0);
    packet.nodes[1]     = 8'(node1);
    packet.nodes[2]     = 8'(node2);
    packet.request_step = -1;
    return packet;
  endfunction

  task automatic wait_drained();
    int waited;
    waited = 0;
    while (write_queue.size() > 0 || request_queue.size() > 0 || expected_copies.size() > 0
           || expected_retires.size() > 0 || credits != COPIES) begin
      @(posedge clk);
      waited++;
      if (waited > DRAIN_TIMEOUT) begin
        error($sformatf("not drained: %0d to write, %0d to request, %0d copies, %0d retires, %0d credits",
                        write_queue.size(), request_queue.size(), expected_copies.size(),
                        expected_retires.size(), credits));
        return;
      end
    end
    wait_cycles(8);
  endtask

  task automatic check_events();
    if (ev_copy_count != copies_done) begin
      error($sformatf("%0d ev_copy pulses for %0d copies", ev_copy_count, copies_done));
    end
    if (ev_corr_count != expected_corr) begin
      error($sformatf("%0d ev_corr pulses, expected %0d", ev_corr_count, expected_corr));
    end
    if (ev_uncorr_count != expected_uncorr) begin
      error($sformatf("%0d ev_uncorr pulses, expected %0d", ev_uncorr_count, expected_uncorr));
    end
  endtask

  task automatic core_reset(int cycles);
    @(posedge clk);
    rst_n <= 1'b0;
    wait_cycles(cycles);
    rst_n <= 1'b1;
    wait_cycles(IDLE_AFTER_RESET);
  endtask

  // Four header kinds on nodes 0 to 3, then the rest at random
  task automatic bring_up();
    core_reset(4);
    for (int node = 0; node < 256; node++) begin
      table_known[node] = 1'b0;
    end
    program_source(random_source());
    for (int node = 0; node < 8; node++) begin
      program_segment(node, random_segment(node % 4));
    end
  endtask

  // One copy of each header length on an idle lane
  task automatic idle_latency(bit report);
    int worst;
    worst = 0;
    latencies.delete();
    measure_next = 1'b1;
    for (int node = 0; node < 4; node++) begin
      write_queue.push_back(make_packet(100 + 37 * node, 1, node, 0, 0));
      wait_drained();
    end
    measure_next = 1'b0;
    if (latencies.size() != 4) begin
      error($sformatf("%0d first beats measured, expected 4", latencies.size()));
    end
    foreach (latencies[i]) begin
      if (latencies[i] != LANE_LATENCY) begin
        error($sformatf("header kind %0d: first beat %0d edges after the request, expected %0d", i,
                        latencies[i], LANE_LATENCY));
      end
      worst = latencies[i] > worst ? latencies[i] : worst;
    end
    if (report) begin
      $display("FIGURE lane_first_copy_latency %0d", worst);
    end
  endtask

  // Mixed packets: lengths to 4,096 bytes, zero to three copies
  task automatic random_traffic(int packets);
    int lengths [] = '{1, 2, 22, 31, 32, 33, 64, 65, 96, 255, 256, 257, 1000, 1500, 4095, 4096};
    int length;
    for (int p = 0; p < packets; p++) begin
      length = $urandom_range(3) == 0 ? lengths[$urandom_range(lengths.size() - 1)] : $urandom_range(1, 600);
      write_queue.push_back(make_packet(length, $urandom_range(3), $urandom_range(7), $urandom_range(7),
                                        $urandom_range(7)));
    end
    wait_drained();
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  task automatic run_copies();
    bring_up();
    idle_latency(1'b1);
    random_traffic(60);
    check_events();
    $display("INFO %0d copies checked", copies_done);
  endtask

  task automatic run_backpressure();
    bring_up();
    write_percent   = 40;
    request_percent = 50;
    ready_percent   = 60;
    random_traffic(50);
    ready_percent = 0;
    write_queue.push_back(make_packet(300, 3, 1, 2, 3));
    wait_cycles(200);
    ready_percent = 100;
    wait_drained();
    write_percent   = 100;
    request_percent = 100;
    random_traffic(20);
    check_events();
    $display("INFO %0d copies checked", copies_done);
  endtask

  // Operations of section 7.3 on the lane's own port
  task automatic run_tables();
    logic [63:0] code;
    logic [63:0] old_code;
    segment_t    segment;
    source_t     source;
    int          position;
    bring_up();

    // read back every codeword and the source words
    for (int node = 0; node < 8; node++) begin
      check_node(node);
    end
    check_source();

    // staging is kept, so one stage and one commit give a second entry
    segment = random_segment(3);
    program_segment(SPARE_NODE, segment);
    access(OP_STAGE, 1'b0, 0, 2, {$urandom(), $urandom()});
    access(OP_COMMIT, 1'b0, SPARE_NODE + 1, 0, '0);
    check_node(SPARE_NODE);
    check_node(SPARE_NODE + 1);

    // words 6 and 7 do nothing, and a read of them returns 0
    for (int word = 6; word < 8; word++) begin
      access(OP_RAW, 1'b0, SPARE_NODE, word, {$urandom(), $urandom()});
      access(OP_STAGE, 1'b0, 0, word, {$urandom(), $urandom()});
      access(OP_READ, 1'b0, SPARE_NODE, word, '0);
    end
    access(OP_COMMIT, 1'b0, SPARE_NODE + 2, 0, '0);
    check_node(SPARE_NODE);
    check_node(SPARE_NODE + 2);

    // a raw write to a source word does nothing
    access(OP_RAW, 1'b1, 0, 1, {$urandom(), $urandom()});
    check_source();

    // single-bit errors: read status and corrected lookups
    program_segment(ERROR_NODE, random_segment(3));
    for (int word = 0; word < SEGMENT_WORDS; word++) begin
      old_code = table_code[ERROR_NODE][word];
      position = $urandom_range(63);
      code     = old_code ^ (64'd1 << position);
      access(OP_RAW, 1'b0, ERROR_NODE, word, code);
      access(OP_READ, 1'b0, ERROR_NODE, word, '0);
      write_queue.push_back(make_packet($urandom_range(1, 200), 1, ERROR_NODE, 0, 0));
      wait_drained();
      access(OP_RAW, 1'b0, ERROR_NODE, word, old_code);
    end

    // double errors: the copy is dropped, its credit and retire still come
    for (int word = 0; word < SEGMENT_WORDS; word++) begin
      old_code = table_code[ERROR_NODE][word];
      position = $urandom_range(62);
      code     = old_code ^ (64'd3 << position);
      access(OP_RAW, 1'b0, ERROR_NODE, word, code);
      access(OP_READ, 1'b0, ERROR_NODE, word, '0);
      write_queue.push_back(make_packet($urandom_range(1, 200), 3, 1, ERROR_NODE, 2));
      write_queue.push_back(make_packet($urandom_range(1, 200), 1, ERROR_NODE, 0, 0));
      wait_drained();
      access(OP_RAW, 1'b0, ERROR_NODE, word, old_code);
    end
    check_node(ERROR_NODE);

    // unused bits of source words 0 and 3 are dropped, and a commit while
    // idle reaches the next copy
    source = random_source();
    program_source(source);
    access(OP_STAGE, 1'b1, 0, 0, {16'hA5C3, source.mac});
    access(OP_STAGE, 1'b1, 0, 3, {48'hFFFF_0000_FFFF, source.traffic_class, source.hop_limit});
    access(OP_COMMIT, 1'b1, 0, 0, '0);
    check_source();
    random_traffic(10);
    check_events();
    $display("INFO %0d copies checked, %0d accesses", copies_done, accesses_done);
  endtask

  // A table access meeting the lookup of an idle lane's copy. The access and
  // the request are swept over seven relative cycles. Only an access on a
  // macro may delay the lookup, and then by one cycle at exactly one offset.
  task automatic meeting_sweep(string name, logic [1:0] op, logic source, int node, int word, bit on_macro);
    int delayed;
    int latency;
    logic [63:0] wdata;
    delayed = 0;
    for (int offset = -3; offset <= 3; offset++) begin
      packet_t packet;
      wdata  = op == OP_RAW && !source && word < SEGMENT_WORDS ? table_code[node][word]
             : op == OP_STAGE && !source && word < SEGMENT_WORDS ? {7'd0, table_staged[word]}
             : source && word < SOURCE_WORDS ? source_word(source_active, word) : {$urandom(), $urandom()};
      packet = make_packet(40 + 8 * (offset + 3), 1, 5, 0, 0);
      packet.request_step = 6;
      latencies.delete();
      measure_next = 1'b1;
      plan_step    = 0;
      plan_active  = 1'b1;
      write_queue.push_back(packet);
      access(op, source, node, word, wdata, 6 + offset);
      wait_drained();
      plan_active  = 1'b0;
      measure_next = 1'b0;
      latency = latencies.size() == 1 ? latencies[0] : -1;
      if (latency == LANE_LATENCY + 1 && on_macro) begin
        delayed++;
      end else if (latency != LANE_LATENCY) begin
        error($sformatf("%s at offset %0d: first beat %0d edges after the request, expected %0d", name, offset,
                        latency, LANE_LATENCY));
      end
    end
    if (on_macro && delayed != 1) begin
      error($sformatf("%s: lookup delayed at %0d offsets, expected exactly one", name, delayed));
    end
    $display("INFO %s: lookup delayed at %0d of 7 offsets", name, delayed);
  endtask

  task automatic run_meeting();
    bring_up();
    program_segment(SPARE_NODE, random_segment(1));

    // accesses on a macro
    meeting_sweep("commit",         OP_COMMIT, 1'b0, SPARE_NODE, 0, 1'b1);
    meeting_sweep("raw word 0",     OP_RAW,    1'b0, SPARE_NODE, 0, 1'b1);
    meeting_sweep("raw word 5",     OP_RAW,    1'b0, SPARE_NODE, 5, 1'b1);
    meeting_sweep("read word 3",    OP_READ,   1'b0, SPARE_NODE, 3, 1'b1);

    // accesses that use no macro, some on the copy's own node
    meeting_sweep("stage word 4",   OP_STAGE,  1'b0, 5,          4, 1'b0);
    meeting_sweep("raw word 6",     OP_RAW,    1'b0, 5,          6, 1'b0);
    meeting_sweep("raw word 7",     OP_RAW,    1'b0, 5,          7, 1'b0);
    meeting_sweep("read word 6",    OP_READ,   1'b0, 5,          6, 1'b0);
    meeting_sweep("read word 7",    OP_READ,   1'b0, 5,          7, 1'b0);
    meeting_sweep("stage word 7",   OP_STAGE,  1'b0, 5,          7, 1'b0);
    meeting_sweep("source stage",   OP_STAGE,  1'b1, 0,          2, 1'b0);
    meeting_sweep("source commit",  OP_COMMIT, 1'b1, 0,          0, 1'b0);
    meeting_sweep("source read",    OP_READ,   1'b1, 0,          1, 1'b0);
    meeting_sweep("source raw",     OP_RAW,    1'b1, 0,          3, 1'b0);
    check_node(5);
    check_node(SPARE_NODE);
    check_events();
    $display("INFO %0d copies checked, %0d accesses", copies_done, accesses_done);
  endtask

  // Core reset in mid-traffic, long and one cycle, then an access and a copy
  // as soon as the top can send them
  task automatic reset_in_traffic(int cycles);
    int waited;
    write_percent   = 50;
    request_percent = 100;
    for (int p = 0; p < 12; p++) begin
      write_queue.push_back(make_packet($urandom_range(100, 900), $urandom_range(1, 3), $urandom_range(7),
                                        $urandom_range(7), $urandom_range(7)));
    end
    waited = 0;
    while (!(m_axis_tvalid && beat_index > 2) && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 4000) begin
      error("bench: no copy in progress to reset");
    end
    core_reset(cycles);
    write_percent = 100;

    // cleared source registers, kept table, all-zero staging
    check_source();
    check_node(3);
    access(OP_COMMIT, 1'b0, SPARE_NODE, 0, '0);
    check_node(SPARE_NODE);

    // the first copies after the reset
    program_source(random_source());
    idle_latency(1'b0);
    random_traffic(8);
  endtask

  task automatic run_reset();
    bring_up();
    random_traffic(4);
    reset_in_traffic(8);
    reset_in_traffic(1);
    check_events();
    $display("INFO %0d copies checked, %0d accesses", copies_done, accesses_done);
  endtask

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
    model_reset();
    fork
      forever begin
        #(clk_low) clk = 1'b1;
        #(clk_high) clk = 1'b0;
      end
    join_none

    $display("INFO run %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period);
    case (test_name)
      "lane_copies":       run_copies();
      "lane_backpressure": run_backpressure();
      "lane_tables":       run_tables();
      "lane_meeting":      run_meeting();
      "lane_reset":        run_reset();
      default: begin
        error($sformatf("unknown run '%s'", test_name));
      end
    endcase
    $display("INFO %0d cycles", cycle);
    finish_run();
  end

endmodule
