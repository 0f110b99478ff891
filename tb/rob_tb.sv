// Reorder buffer top-level testbench
module rob_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import rob_tb_pkg::*;

  // Run options
  string test_name = "workload";
  real period_ns = 0.909;
  real fabric_half_ns = 1.0;
  int seed = 1;

  // Clocks, resets and test pins
  logic clk = 0;
  logic fabric_clk = 0;
  logic rst_n = 0;
  logic fabric_rst_n = 0;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [29:0] scan_in = '0;
  logic [29:0] scan_out;

  // Ports by stream and read port
  logic         ingress_valid [STREAMS];
  logic         ingress_ready [STREAMS];
  logic [127:0] ingress_data [STREAMS];
  logic [23:0]  ingress_tag [STREAMS];
  logic         read_valid [PORTS];
  logic         read_ready [PORTS];
  logic [12:0]  read_handle [PORTS];
  logic         resp_valid [PORTS];
  logic [255:0] resp_data [PORTS];
  logic [23:0]  resp_tag [PORTS];
  logic [12:0]  resp_next [PORTS];
  logic [1:0]   resp_status [PORTS];
  logic         descriptor_valid [STREAMS];
  logic         descriptor_ready [STREAMS];
  logic [63:0]  descriptor_data [STREAMS];

  // AHB-Lite
  logic        ahb_sel;
  logic [11:0] ahb_addr;
  logic [1:0]  ahb_trans;
  logic        ahb_write;
  logic [2:0]  ahb_size;
  logic [2:0]  ahb_burst;
  logic [3:0]  ahb_prot;
  logic [31:0] ahb_wdata;
  logic        ahb_ready;
  logic        ahb_readyout;
  logic        ahb_resp;
  logic [31:0] ahb_rdata;

  // Single slave, so the bus ready is its own
  assign ahb_ready = ahb_readyout;

  rob_top dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .fabric_clk         (fabric_clk),
    .fabric_rst_n       (fabric_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .ingress0_valid     (ingress_valid[0]),
    .ingress0_ready     (ingress_ready[0]),
    .ingress0_data      (ingress_data[0]),
    .ingress0_tag       (ingress_tag[0]),
    .ingress1_valid     (ingress_valid[1]),
    .ingress1_ready     (ingress_ready[1]),
    .ingress1_data      (ingress_data[1]),
    .ingress1_tag       (ingress_tag[1]),
    .ingress2_valid     (ingress_valid[2]),
    .ingress2_ready     (ingress_ready[2]),
    .ingress2_data      (ingress_data[2]),
    .ingress2_tag       (ingress_tag[2]),
    .ingress3_valid     (ingress_valid[3]),
    .ingress3_ready     (ingress_ready[3]),
    .ingress3_data      (ingress_data[3]),
    .ingress3_tag       (ingress_tag[3]),
    .ingress4_valid     (ingress_valid[4]),
    .ingress4_ready     (ingress_ready[4]),
    .ingress4_data      (ingress_data[4]),
    .ingress4_tag       (ingress_tag[4]),
    .ingress5_valid     (ingress_valid[5]),
    .ingress5_ready     (ingress_ready[5]),
    .ingress5_data      (ingress_data[5]),
    .ingress5_tag       (ingress_tag[5]),
    .read0_valid        (read_valid[0]),
    .read0_ready        (read_ready[0]),
    .read0_handle       (read_handle[0]),
    .read0_resp_valid   (resp_valid[0]),
    .read0_resp_data    (resp_data[0]),
    .read0_resp_tag     (resp_tag[0]),
    .read0_resp_next    (resp_next[0]),
    .read0_resp_status  (resp_status[0]),
    .read1_valid        (read_valid[1]),
    .read1_ready        (read_ready[1]),
    .read1_handle       (read_handle[1]),
    .read1_resp_valid   (resp_valid[1]),
    .read1_resp_data    (resp_data[1]),
    .read1_resp_tag     (resp_tag[1]),
    .read1_resp_next    (resp_next[1]),
    .read1_resp_status  (resp_status[1]),
    .read2_valid        (read_valid[2]),
    .read2_ready        (read_ready[2]),
    .read2_handle       (read_handle[2]),
    .read2_resp_valid   (resp_valid[2]),
    .read2_resp_data    (resp_data[2]),
    .read2_resp_tag     (resp_tag[2]),
    .read2_resp_next    (resp_next[2]),
    .read2_resp_status  (resp_status[2]),
    .descriptor0_valid  (descriptor_valid[0]),
    .descriptor0_ready  (descriptor_ready[0]),
    .descriptor0_data   (descriptor_data[0]),
    .descriptor1_valid  (descriptor_valid[1]),
    .descriptor1_ready  (descriptor_ready[1]),
    .descriptor1_data   (descriptor_data[1]),
    .descriptor2_valid  (descriptor_valid[2]),
    .descriptor2_ready  (descriptor_ready[2]),
    .descriptor2_data   (descriptor_data[2]),
    .descriptor3_valid  (descriptor_valid[3]),
    .descriptor3_ready  (descriptor_ready[3]),
    .descriptor3_data   (descriptor_data[3]),
    .descriptor4_valid  (descriptor_valid[4]),
    .descriptor4_ready  (descriptor_ready[4]),
    .descriptor4_data   (descriptor_data[4]),
    .descriptor5_valid  (descriptor_valid[5]),
    .descriptor5_ready  (descriptor_ready[5]),
    .descriptor5_data   (descriptor_data[5]),
    .ahb_sel            (ahb_sel),
    .ahb_addr           (ahb_addr),
    .ahb_trans          (ahb_trans),
    .ahb_write          (ahb_write),
    .ahb_size           (ahb_size),
    .ahb_burst          (ahb_burst),
    .ahb_prot           (ahb_prot),
    .ahb_wdata          (ahb_wdata),
    .ahb_ready          (ahb_ready),
    .ahb_readyout       (ahb_readyout),
    .ahb_resp           (ahb_resp),
    .ahb_rdata          (ahb_rdata)
  );

  rob_tb_ahb u_ahb (
    .fabric_clk   (fabric_clk),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_burst    (ahb_burst),
    .ahb_prot     (ahb_prot),
    .ahb_wdata    (ahb_wdata),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .ahb_rdata    (ahb_rdata)
  );

  // Bookkeeping

  int cycle = 0;
  int errors = 0;
  int watchdog_cycles = 60000;
  bit finished = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL: cycle %0d: %s", cycle, message);
  endfunction

  // Core reset state as the bench sees it
  bit checks_armed = 0;
  bit scramble_idle_inputs = 1;
  logic ingress_ready_early [STREAMS];
  logic read_ready_early [PORTS];
  int reset_low_cycles = 0;
  bit core_in_reset = 1;
  bit response_ignore = 1;
  int descriptor_ignore_until = 0;
  bit enable_written [STREAMS];

  // Reference model

  stream_c streams [STREAMS];
  port_c ports [PORTS];
  segment_c segment_by_id [int];
  int next_segment_id = 0;
  int release_expected [STREAMS];
  int unretired = 0;

  // Expected engine counters since the last core reset
  int expect_accepted [STREAMS];
  int expect_duplicates [STREAMS];
  int expect_window_drops [STREAMS];
  int expect_malformed [STREAMS];
  int expect_timeouts [STREAMS];
  int ambiguous_drops [STREAMS];
  int ecc_pending [STREAMS];
  bit timeouts_allowed [STREAMS];
  int ecc_corrected_seen = 0;
  int ecc_uncorrectable_seen = 0;

  // Look up a segment by stream and sequence, or null
  function automatic segment_c find_segment(int stream, int sequence_number);
    stream_c state;
    state = streams[stream];
    if (state.segments.exists(sequence_number & 12'hFFF))
      return state.segments[sequence_number & 12'hFFF];
    return null;
  endfunction

  function automatic segment_c new_segment(int stream, int sequence_number, int cells, int last_bytes);
    segment_c segment;
    stream_c state;
    int key;
    key = sequence_number & 12'hFFF;
    state = streams[stream];
    segment = new(stream, key, cells, last_bytes);
    if (state.segments.exists(key) && !state.segments[key].released)
      fail($sformatf("stream %0d reuses sequence %0d before its release", stream, key));
    state.segments[key] = segment;
    state.segment_ids[key] = next_segment_id;
    segment_by_id[next_segment_id] = segment;
    next_segment_id++;
    unretired++;
    return segment;
  endfunction

  function automatic void retire(segment_c segment);
    stream_c state;
    int key;
    key = segment.sequence_number;
    state = streams[segment.stream];
    if (state.segments.exists(key) && state.segments[key] == segment) begin
      segment_by_id.delete(state.segment_ids[key]);
      state.segments.delete(key);
      state.segment_ids.delete(key);
    end
    unretired--;
  endfunction

  // Judge a cell that the lane has taken, as the engine must
  function automatic void cell_accepted(cell_t item);
    segment_c segment;
    int s;
    bit higher_held;
    s = item.stream;
    expect_accepted[s]++;
    segment = find_segment(s, item.sequence_number);
    if (segment == null) begin
      expect_window_drops[s]++;
      return;
    end
    if (segment.released) begin
      expect_window_drops[s]++;
      return;
    end

    // A complete segment may already have left the engine, so the counter is either
    if (segment.complete() || (segment.malformed && segment.closed)) begin
      ambiguous_drops[s]++;
      return;
    end
    if (segment.closed || segment.linked[item.index]) begin
      expect_duplicates[s]++;
      return;
    end
    if (segment.known_last >= 0 && item.index > segment.known_last) begin
      expect_duplicates[s]++;
      return;
    end

    // Link it
    segment.linked[item.index] = 1;
    segment.linked_copy[item.index] = item.copy;
    segment.linked_bytes[item.index] = item.bytes;
    segment.linked_last[item.index] = item.last;
    segment.linked_order.push_back(item.index);
    if (ecc_pending[s] != 0) begin
      segment.ecc_status[item.index] = ecc_pending[s];
      ecc_pending[s] = 0;
    end
    if (item.last) begin
      higher_held = 0;
      foreach (segment.linked_order[i])
        if (segment.linked_order[i] > item.index)
          higher_held = 1;
      if (higher_held || (segment.known_last >= 0 && segment.known_last != item.index)) begin
        segment.malformed = 1;
        segment.closed = 1;
        expect_malformed[s]++;
      end else begin
        segment.known_last = item.index;
      end
    end
  endfunction

  // Host model: read requests, responses and descriptors

  read_t ready_pool [$];
  read_t port_current [PORTS];
  bit port_has [PORTS];
  read_t outstanding [PORTS][$];
  bit live_handle [int];
  bit host_reading = 1;
  int host_mode = 0;
  int clash_percent = 0;
  int latency_max = 0;
  longint latency_sum = 0;
  int latency_count = 0;
  int latency_uncontended = -1;
  int reads_done = 0;
  int slices_seen [STREAMS];
  int stale_checks = 0;
  int same_bank_cycles = 0;
  int three_port_cycles = 0;
  bit reread = 0;
  bit reread_handles [int];
  int descriptors_seen = 0;

  // Reads of guessed handles, sweeping the low entries of one bank
  localparam int SCAVENGED = -2;
  localparam int SCAVENGE_ENTRIES = 16;
  bit scavenging = 0;
  int scavenge_stream = 0;
  int scavenge_slice = 0;
  int scavenge_bank = 0;
  int scavenge_next = 0;
  int scavenge_hits = 0;
  int scavenge_misses = 0;

  // Reads of one bank on every port
  bit hammering = 0;
  int hammer_slice = 0;
  int hammer_bank [PORTS];
  int hammer_next = 0;

  // Host read filter and rounds of three reads
  bit [STREAMS-1:0] host_streams = '1;
  int three_bank_rounds = 0;

  int descriptor_mode [STREAMS];
  bit descriptor_waiting [STREAMS];
  logic [63:0] descriptor_held [STREAMS];
  int cells_read [STREAMS];
  int released_by_status [STREAMS][3];

  function automatic bit valid_handle(int handle);
    return (handle >> 10) < SLICES && ((handle >> 8) & 3) < BANKS;
  endfunction

  function automatic int bank_of(int handle);
    return handle >> 8;
  endfunction

  function automatic void offer_handle(int handle, int segment, int position);
    read_t request;
    if (!valid_handle(handle)) begin
      fail($sformatf("handle 0x%04h names no bank", handle));
      return;
    end
    if (live_handle.exists(handle)) begin
      fail($sformatf("handle 0x%04h given to two live cells", handle));
      return;
    end
    live_handle[handle] = 1;
    request.handle = handle;
    request.segment = segment;
    request.position = position;
    request.expect_not_stored = 0;
    request.either = 0;
    request.accept_cycle = 0;
    ready_pool.push_back(request);
  endfunction

  function automatic void offer_stale(int handle);
    read_t request;
    request.handle = handle;
    request.segment = -1;
    request.position = 0;
    request.expect_not_stored = 1;
    request.either = 0;
    request.accept_cycle = 0;
    ready_pool.push_back(request);
  endfunction

  function automatic void check_descriptor(int s, logic [63:0] data);
    int sequence_number;
    int head;
    int count;
    int bytes;
    int stream;
    int status;
    segment_c segment;
    stream_c state;
    string where;
    sequence_number = data[11:0];
    head = data[24:12];
    count = data[30:25];
    bytes = data[41:31];
    stream = data[44:42];
    status = data[47:45];
    descriptors_seen++;
    where = $sformatf("descriptor %0d of stream %0d", sequence_number, s);
    if (data[63:48] != 0)
      fail($sformatf("%s has bits 63:48 set (0x%016h)", where, data));
    if (stream != s)
      fail($sformatf("%s names stream %0d", where, stream));
    if (sequence_number != release_expected[s]) begin
      fail($sformatf("stream %0d released sequence %0d, expected %0d", s, sequence_number, release_expected[s]));
      release_expected[s] = sequence_number;
    end
    release_expected[s] = (release_expected[s] + 1) & 12'hFFF;
    segment = find_segment(s, sequence_number);
    if (segment == null || segment.released) begin
      fail($sformatf("%s matches no segment that was sent", where));
      return;
    end
    segment.released = 1;
    segment.status = status;
    segment.count = count;
    segment.byte_count = bytes;
    segment.head = head;
    segment.release_cycle = cycle;
    if (status <= 2)
      released_by_status[s][status]++;
    case (status)
      STATUS_COMPLETE: begin
        if (segment.malformed || !segment.complete())
          fail($sformatf("%s complete, but %0d of its cells arrived (last %0d)", where,
                         segment.linked_order.size(), segment.known_last));
        else if (count != segment.linked_order.size())
          fail($sformatf("%s counts %0d cells, expected %0d", where, count, segment.linked_order.size()));
      end
      STATUS_TIMEOUT: begin
        if (!timeouts_allowed[s] && !segment.timeout_allowed)
          fail($sformatf("%s released by timeout with %0d of %0d cells", where, count,
                         segment.linked_order.size()));
        if (count > segment.linked_order.size())
          fail($sformatf("%s counts %0d cells, only %0d arrived", where, count, segment.linked_order.size()));
        expect_timeouts[s]++;
      end
      STATUS_MALFORMED: begin
        if (!segment.malformed)
          fail($sformatf("%s released malformed, but its cells were well formed", where));
        else if (count != segment.linked_order.size())
          fail($sformatf("%s malformed with %0d cells, %0d linked", where, count, segment.linked_order.size()));
      end
      default:
        fail($sformatf("%s has status %0d", where, status));
    endcase
    if (count > 32)
      fail($sformatf("%s counts %0d cells", where, count));
    if (bytes != segment.bytes_of_first(count))
      fail($sformatf("%s counts %0d bytes, expected %0d", where, bytes, segment.bytes_of_first(count)));
    // Cells linked after a timeout closed the context were dropped as duplicates
    if (count < segment.linked_order.size())
      expect_duplicates[s] += segment.linked_order.size() - count;
    state = streams[s];
    if (count == 0 && (head != 0 || bytes != 0))
      fail($sformatf("%s has no cells but head 0x%04h and %0d bytes", where, head, bytes));
    if (count == 0) begin
      retire(segment);
    end else if (segment.scavenged) begin
      if (head != segment.scavenged_handle)
        fail($sformatf("%s names head 0x%04h, but its cell was read from 0x%04h", where, head,
                       segment.scavenged_handle));
      retire(segment);
    end else begin
      offer_handle(head, state.segment_ids[sequence_number & 12'hFFF], 0);
    end
  endfunction

  function automatic read_t scavenge_request();
    read_t request;
    request.handle = scavenge_slice << 10 | scavenge_bank << 8 | scavenge_next;
    request.segment = SCAVENGED;
    request.position = 0;
    request.expect_not_stored = 0;
    request.either = 0;
    request.accept_cycle = 0;
    scavenge_next = (scavenge_next + 1) % SCAVENGE_ENTRIES;
    return request;
  endfunction

  function automatic read_t hammer_request(int r);
    read_t request;
    request.handle = hammer_slice << 10 | hammer_bank[r] << 8 | (240 + hammer_next);
    request.segment = -1;
    request.position = 0;
    request.expect_not_stored = 1;
    request.either = 0;
    request.accept_cycle = 0;
    hammer_next = (hammer_next + 1) % 16;
    return request;
  endfunction

  // Read only the cells of the streams chosen, and every stale handle
  function automatic bit host_wants(read_t request);
    if (request.segment < 0 || !segment_by_id.exists(request.segment))
      return 1;
    return host_streams[segment_by_id[request.segment].stream];
  endfunction

  // A guessed handle finds nothing, or a single-cell segment that no read has returned yet
  function automatic void check_scavenged(int r, read_t request);
    segment_c segment;
    int sequence_number;
    int index;
    string where;
    if (resp_status[r] == READ_NOT_STORED) begin
      scavenge_misses++;
      return;
    end
    sequence_number = resp_tag[r][23:12];
    index = resp_tag[r][11:7];
    where = $sformatf("port %0d read of guessed handle 0x%04h", r, request.handle);
    segment = find_segment(scavenge_stream, sequence_number);
    if (segment == null || segment.scavenged || segment.cells != 1 || index != 0 || !segment.linked[0]) begin
      fail($sformatf("%s returned sequence %0d cell %0d (status %0d), which no entry should hold", where,
                     sequence_number, index, resp_status[r]));
      return;
    end
    if (resp_status[r] != READ_CLEAN)
      fail($sformatf("%s returned status %0d", where, resp_status[r]));
    if (resp_tag[r] !== make_tag(sequence_number, 0, 1, segment.linked_bytes[0]))
      fail($sformatf("%s returned tag 0x%06h for sequence %0d", where, resp_tag[r], sequence_number));
    if (resp_data[r] !== cell_payload(scavenge_stream, sequence_number, 0, segment.linked_copy[0]))
      fail($sformatf("%s returned wrong data for sequence %0d", where, sequence_number));
    segment.scavenged = 1;
    segment.scavenged_handle = request.handle;
    scavenge_hits++;
    reads_done++;
    cells_read[scavenge_stream]++;

    // Its descriptor has been taken, so its head waits in the pool
    if (segment.released) begin
      if (segment.head != request.handle)
        fail($sformatf("%s returned sequence %0d, whose descriptor names head 0x%04h", where, sequence_number,
                       segment.head));
      for (int i = ready_pool.size() - 1; i >= 0; i--)
        if (ready_pool[i].handle == request.handle)
          ready_pool.delete(i);
      live_handle.delete(request.handle);
      retire(segment);
    end
  endfunction

  function automatic void check_response(int r, int handle_unused);
    read_t request;
    segment_c segment;
    port_c port;
    int index;
    int status;
    string where;
    port = ports[r];
    if (port.outstanding.size() == 0) begin
      if (!response_ignore)
        fail($sformatf("read port %0d responded with nothing outstanding", r));
      return;
    end
    request = port.outstanding.pop_front();
    status = resp_status[r];
    where = $sformatf("port %0d read of 0x%04h", r, request.handle);
    if ($isunknown(resp_status[r]))
      fail($sformatf("%s returned an unknown status", where));
    // Count from the edge that takes the request to the edge that launches the response, one before the
    // edge at which the host takes it
    if (cycle - request.accept_cycle - 1 > latency_max)
      latency_max = cycle - request.accept_cycle - 1;
    latency_sum += cycle - request.accept_cycle - 1;
    latency_count++;

    // Every uncontended read takes the same number of cycles
    if (host_mode >= 2) begin
      if (latency_uncontended < 0)
        latency_uncontended = cycle - request.accept_cycle - 1;
      else if (cycle - request.accept_cycle - 1 != latency_uncontended)
        fail($sformatf("%s took %0d cycles without contention, others %0d", where,
                       cycle - request.accept_cycle - 1, latency_uncontended));
    end
    if (request.segment == SCAVENGED) begin
      check_scavenged(r, request);
      return;
    end
    if (request.expect_not_stored) begin
      stale_checks++;
      if (status != READ_NOT_STORED)
        fail($sformatf("%s of an entry not stored returned status %0d", where, status));
      return;
    end
    // Of two reads of one handle, exactly one finds the cell
    if (request.either) begin
      if (status == READ_NOT_STORED) begin
        stale_checks++;
        return;
      end
      if (!segment_by_id.exists(request.segment)) begin
        fail($sformatf("%s returned a cell that another port already read", where));
        return;
      end
    end
    live_handle.delete(request.handle);
    reads_done++;
    if (reread) begin
      offer_stale(request.handle);
      reread_handles[request.handle] = 1;
    end
    if (!segment_by_id.exists(request.segment)) begin
      fail($sformatf("%s belongs to a retired segment", where));
      return;
    end
    segment = segment_by_id[request.segment];
    slices_seen[segment.stream] |= 1 << (request.handle >> 10);
    cells_read[segment.stream]++;
    index = segment.linked_order[request.position];
    if ($isunknown(resp_tag[r]) || (request.position + 1 < segment.count && $isunknown(resp_next[r])))
      fail($sformatf("%s returned an unknown tag or next", where));
    where = $sformatf("%s (stream %0d sequence %0d position %0d)", where, segment.stream,
                      segment.sequence_number, request.position);
    if (status != segment.ecc_status[index])
      fail($sformatf("%s returned status %0d, expected %0d", where, status, segment.ecc_status[index]));
    if (status == READ_CORRECTED)
      ecc_corrected_seen++;
    if (status == READ_UNCORRECTABLE)
      ecc_uncorrectable_seen++;
    if (resp_tag[r] !== make_tag(segment.sequence_number, index, segment.linked_last[index], segment.linked_bytes[index]))
      fail($sformatf("%s returned tag 0x%06h, expected cell %0d (tag 0x%06h)", where, resp_tag[r], index,
                     make_tag(segment.sequence_number, index, segment.linked_last[index], segment.linked_bytes[index])));
    if (status != READ_UNCORRECTABLE && status != READ_NOT_STORED
        && resp_data[r] !== cell_payload(segment.stream, segment.sequence_number, index, segment.linked_copy[index]))
      fail($sformatf("%s returned wrong data for cell %0d", where, index));
    segment.reads_done++;
    if (request.position + 1 < segment.count)
      offer_handle(resp_next[r], request.segment, request.position + 1);
    else
      retire(segment);
  endfunction

  // Ingress lanes and the segment generator

  cell_t lane_queue [STREAMS][$];
  cell_t lane_cell [STREAMS];
  bit lane_busy [STREAMS];
  int lane_beat [STREAMS];
  bit lane_hold [STREAMS];
  int lane_idle_percent [STREAMS];
  int lane_refused [STREAMS];
  int last_valid_cycle [STREAMS];
  longint offered_beats [STREAMS];
  longint accepted_beats [STREAMS];
  int accepted_cells [STREAMS];
  bit measuring = 0;
  longint measured_offered = 0;
  longint measured_accepted = 0;

  bit generator_on [STREAMS];
  bit generator_stop [STREAMS];
  int generator_next [STREAMS];
  int generator_active [STREAMS];
  int generator_max_cells [STREAMS];
  int generator_min_cells [STREAMS];
  int generator_duplicate_percent [STREAMS];
  int generator_open [STREAMS];
  cell_t generator_cells [STREAMS][$];

  // Open a segment of random length and queue its cells in random order
  function automatic void open_segment(int s);
    segment_c segment;
    stream_c state;
    int cells;
    int last_bytes;
    state = streams[s];
    cells = $urandom_range(generator_min_cells[s], generator_max_cells[s]);
    last_bytes = $urandom_range(1, 32);
    segment = new_segment(s, generator_next[s], cells, last_bytes);
    for (int i = 0; i < cells; i++)
      state.generator_cells.push_back(make_cell(s, generator_next[s], i, i == cells - 1, segment.cell_bytes(i), 0));
    generator_next[s] = (generator_next[s] + 1) & 12'hFFF;
    generator_open[s]++;
  endfunction

  function automatic bit generator_take(int s, output cell_t item);
    stream_c state;
    int pick;
    int remaining;
    state = streams[s];
    if (!generator_on[s])
      return 0;
    while (!generator_stop[s] && generator_open[s] < generator_active[s])
      open_segment(s);
    if (state.generator_cells.size() == 0)
      return 0;
    pick = $urandom_range(0, state.generator_cells.size() - 1);
    item = state.generator_cells[pick];
    state.generator_cells.delete(pick);

    // Send a second copy later, with other data, as a duplicate
    if (item.copy == 0 && $urandom_range(0, 99) < generator_duplicate_percent[s])
      state.generator_cells.push_back(make_cell(s, item.sequence_number, item.index, item.last, item.bytes, 1));
    remaining = 0;
    foreach (state.generator_cells[i])
      if (state.generator_cells[i].sequence_number == item.sequence_number)
        remaining++;
    if (remaining == 0)
      generator_open[s]--;
    return 1;
  endfunction

  function automatic void start_generator(int s, int active, int max_cells);
    generator_on[s] = 1;
    generator_stop[s] = 0;
    generator_active[s] = active;
    generator_max_cells[s] = max_cells;
    generator_min_cells[s] = 1;
    generator_duplicate_percent[s] = 0;
  endfunction

  // Queue every cell of a segment for the lane, in the order given
  function automatic segment_c queue_segment(int s, int sequence_number, int cells, int last_bytes);
    segment_c segment;
    stream_c state;
    state = streams[s];
    segment = new_segment(s, sequence_number, cells, last_bytes);
    for (int i = 0; i < cells; i++)
      state.lane_queue.push_back(make_cell(s, sequence_number, i, i == cells - 1, segment.cell_bytes(i), 0));
    return segment;
  endfunction

  function automatic void queue_cell(int s, int sequence_number, int index, bit last, int bytes, int copy);
    stream_c state;
    state = streams[s];
    state.lane_queue.push_back(make_cell(s, sequence_number, index, last, bytes, copy));
  endfunction

  // Core clock cycle: drive a quarter period after the edge, sample at three quarters

  function automatic void drive_inputs();
    int used_banks [PORTS];
    int outstanding_total;
    int outstanding_before;

    // Note each ready before the inputs change, since every ready comes from a register
    for (int s = 0; s < STREAMS; s++)
      ingress_ready_early[s] = ingress_ready[s];
    for (int r = 0; r < PORTS; r++)
      read_ready_early[r] = read_ready[r];

    // Ingress lanes
    for (int s = 0; s < STREAMS; s++) begin
      stream_c state;
      state = streams[s];
      if (!lane_busy[s] && !lane_hold[s] && ($urandom_range(0, 99) >= lane_idle_percent[s])) begin
        if (state.lane_queue.size() > 0) begin
          lane_cell[s] = state.lane_queue.pop_front();
          lane_busy[s] = 1;
          lane_beat[s] = 0;
        end else if (generator_take(s, lane_cell[s])) begin
          lane_busy[s] = 1;
          lane_beat[s] = 0;
        end
      end
      ingress_valid[s] = lane_busy[s];
      if (lane_busy[s]) begin
        last_valid_cycle[s] = cycle;
        ingress_data[s] = lane_beat[s] == 0 ? lane_cell[s].data[127:0] : lane_cell[s].data[255:128];
        ingress_tag[s] = make_tag(lane_cell[s].sequence_number, lane_cell[s].index, lane_cell[s].last, lane_cell[s].bytes);
      end else if (scramble_idle_inputs) begin
        ingress_data[s] = {$urandom(), $urandom(), $urandom(), $urandom()};
        ingress_tag[s] = 24'($urandom());
      end else begin
        ingress_data[s] = '0;
        ingress_tag[s] = '0;
      end
    end

    // Descriptor ready
    for (int s = 0; s < STREAMS; s++)
      case (descriptor_mode[s])
        0: descriptor_ready[s] = 1;
        1: descriptor_ready[s] = 0;
        default: descriptor_ready[s] = $urandom_range(0, 1);
      endcase

    // Guessed handles on ports 1 and 2
    if (scavenging)
      for (int r = 1; r < PORTS; r++)
        if (!port_has[r]) begin
          port_current[r] = scavenge_request();
          port_has[r] = 1;
        end

    if (hammering)
      for (int r = 0; r < PORTS; r++)
        if (!port_has[r]) begin
          port_current[r] = hammer_request(r);
          port_has[r] = 1;
        end

    // Read requests, spread over banks unless a clash is asked for
    outstanding_total = 0;
    for (int r = 0; r < PORTS; r++) begin
      port_c port;
      port = ports[r];
      outstanding_total += port.outstanding.size() + port_has[r];
      used_banks[r] = port_has[r] ? bank_of(port_current[r].handle) : -1;
    end
    outstanding_before = outstanding_total;
    for (int r = 0; r < PORTS; r++) begin
      bit want_clash;
      int chosen;
      if (port_has[r] || !host_reading || ready_pool.size() == 0)
        continue;
      if (host_mode == 2 && outstanding_total > 0)
        continue;
      if (host_mode == 3 && outstanding_before > 0)
        continue;
      want_clash = r > 0 && used_banks[r - 1] >= 0 && $urandom_range(0, 99) < clash_percent;
      chosen = -1;
      for (int i = 0; i < ready_pool.size() && (i < 64 || host_streams != '1) && chosen < 0; i++) begin
        int bank;
        bit taken;
        if (!host_wants(ready_pool[i]))
          continue;
        bank = bank_of(ready_pool[i].handle);
        taken = 0;
        for (int q = 0; q < PORTS; q++)
          if (q != r && used_banks[q] == bank)
            taken = 1;
        if (want_clash ? bank == used_banks[r - 1] : !taken)
          chosen = i;
      end
      if (chosen < 0 && want_clash)
        continue;
      if (chosen >= 0) begin
        port_current[r] = ready_pool[chosen];
        ready_pool.delete(chosen);
        port_has[r] = 1;
        used_banks[r] = bank_of(port_current[r].handle);
        outstanding_total++;
      end
    end
    if (host_mode == 3 && outstanding_before == 0 && port_has[0] && port_has[1] && port_has[2])
      three_bank_rounds++;
    for (int r = 0; r < PORTS; r++) begin
      read_valid[r] = port_has[r];
      read_handle[r] = port_has[r] ? 13'(port_current[r].handle) : scramble_idle_inputs ? 13'($urandom()) : 13'h0;
    end

    // Count cycles with two or three ports asking for one bank
    if (port_has[0] && port_has[1] && bank_of(port_current[0].handle) == bank_of(port_current[1].handle)
        || port_has[1] && port_has[2] && bank_of(port_current[1].handle) == bank_of(port_current[2].handle)
        || port_has[0] && port_has[2] && bank_of(port_current[0].handle) == bank_of(port_current[2].handle))
      same_bank_cycles++;
    if (port_has[0] && port_has[1] && port_has[2] && bank_of(port_current[0].handle) == bank_of(port_current[1].handle)
        && bank_of(port_current[1].handle) == bank_of(port_current[2].handle))
      three_port_cycles++;
  endfunction

  function automatic void sample_outputs();
    bit reset_acted;
    reset_acted = core_in_reset && reset_low_cycles >= 6;

    // Control outputs must be known once reset has acted
    if (checks_armed) begin
      for (int s = 0; s < STREAMS; s++)
        if ($isunknown(ingress_ready[s]) || $isunknown(descriptor_valid[s]))
          fail($sformatf("stream %0d ready or descriptor valid unknown", s));
      for (int r = 0; r < PORTS; r++)
        if ($isunknown(read_ready[r]) || $isunknown(resp_valid[r]))
          fail($sformatf("read port %0d ready or response valid unknown", r));
    end

    if (checks_armed)
      for (int s = 0; s < STREAMS; s++)
        if (ingress_ready[s] !== ingress_ready_early[s])
          fail($sformatf("ingress%0d_ready changed within a cycle", s));
    if (checks_armed)
      for (int r = 0; r < PORTS; r++)
        if (read_ready[r] !== read_ready_early[r])
          fail($sformatf("read%0d_ready changed within a cycle", r));

    // Nothing is taken or given while the core is in reset
    if (reset_acted) begin
      for (int s = 0; s < STREAMS; s++) begin
        if (ingress_ready[s] === 1'b1)
          fail($sformatf("ingress%0d_ready high in core reset", s));
        if (descriptor_valid[s] === 1'b1)
          fail($sformatf("descriptor%0d_valid high in core reset", s));
      end
      for (int r = 0; r < PORTS; r++) begin
        if (read_ready[r] === 1'b1)
          fail($sformatf("read%0d_ready high in core reset", r));
        if (resp_valid[r] === 1'b1)
          fail($sformatf("read%0d_resp_valid high in core reset", r));
      end
    end

    // Ingress handshakes
    for (int s = 0; s < STREAMS; s++) begin
      if (!lane_busy[s])
        continue;
      offered_beats[s]++;
      if (measuring)
        measured_offered++;
      if (ingress_ready[s] !== 1'b1) begin
        lane_refused[s]++;
        continue;
      end
      if (checks_armed && !core_in_reset && !enable_written[s])
        fail($sformatf("stream %0d took a beat before it was enabled", s));
      lane_refused[s] = 0;
      accepted_beats[s]++;
      if (measuring)
        measured_accepted++;
      if (lane_beat[s] == 0 && lane_cell[s].lone) begin
        lane_busy[s] = 0;
      end else if (lane_beat[s] == 0) begin
        lane_beat[s] = 1;
      end else begin
        lane_busy[s] = 0;
        accepted_cells[s]++;
        if (!core_in_reset)
          cell_accepted(lane_cell[s]);
      end
    end

    // Descriptors, which must hold until taken
    for (int s = 0; s < STREAMS; s++) begin
      if (descriptor_waiting[s] && !core_in_reset && cycle >= descriptor_ignore_until
          && (descriptor_valid[s] !== 1'b1 || descriptor_data[s] !== descriptor_held[s]))
        fail($sformatf("descriptor%0d changed before it was taken", s));
      if (descriptor_valid[s] === 1'b1 && descriptor_ready[s] && !core_in_reset && cycle >= descriptor_ignore_until)
        check_descriptor(s, descriptor_data[s]);
      descriptor_waiting[s] = descriptor_valid[s] === 1'b1 && !descriptor_ready[s] && !core_in_reset;
      descriptor_held[s] = descriptor_data[s];
    end

    // Read requests and responses
    for (int r = 0; r < PORTS; r++) begin
      port_c port;
      port = ports[r];
      if (resp_valid[r] === 1'b1 && checks_armed)
        check_response(r, 0);
      if (port_has[r] && read_ready[r] === 1'b1) begin
        port_current[r].accept_cycle = cycle;
        port.outstanding.push_back(port_current[r]);
        port_has[r] = 0;
        response_ignore = 0;
      end
    end

    if (core_in_reset && !rst_n)
      reset_low_cycles++;
  endfunction

  task automatic core_loop();
    forever begin
      @(posedge clk);
      cycle++;
      #(period_ns * 0.25);
      drive_inputs();
      #(period_ns * 0.5);
      sample_outputs();
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Register access

  task automatic reg_write(logic [11:0] address, logic [31:0] value);
    bit resp;
    u_ahb.write(address, value, resp);
    if (resp)
      fail($sformatf("AHB write of 0x%03h answered ERROR", address));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] value);
    bit resp;
    u_ahb.read(address, value, resp);
    if (resp)
      fail($sformatf("AHB read of 0x%03h answered ERROR", address));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string name);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", name, address, value & mask, expected & mask));
  endtask

  task automatic wait_status_clear(int bit_number, string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while (status[bit_number] !== 1'b0 && polls < 200);
    if (polls >= 200)
      fail($sformatf("%s never finished (STATUS 0x%08h)", what, status));
  endtask

  task automatic wait_config();
    wait_status_clear(1, "configuration transfer");
  endtask

  task automatic snapshot();
    reg_write(REG_SNAPSHOT, 32'h1);
    wait_status_clear(2, "snapshot");
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while (status[0] !== 1'b1 && polls < 200);
    if (polls >= 200)
      fail("STATUS never showed the core domain out of reset");
  endtask

  // Block bring-up and shutdown

  // Forget everything the core held, as a core reset does
  function automatic void forget_core_state();
    for (int s = 0; s < STREAMS; s++) begin
      stream_c state;
      state = streams[s];
      state.segments.delete();
      state.segment_ids.delete();
      state.lane_queue.delete();
      state.generator_cells.delete();
    end
    segment_by_id.delete();
    unretired = 0;
    ready_pool.delete();
    live_handle.delete();
    for (int r = 0; r < PORTS; r++) begin
      port_c port;
      port = ports[r];
      port.outstanding.delete();
      port_has[r] = 0;
    end
    for (int s = 0; s < STREAMS; s++) begin
      lane_busy[s] = 0;
      descriptor_waiting[s] = 0;
      generator_open[s] = 0;
      generator_on[s] = 0;
      enable_written[s] = 0;
      expect_accepted[s] = 0;
      expect_duplicates[s] = 0;
      expect_window_drops[s] = 0;
      expect_malformed[s] = 0;
      expect_timeouts[s] = 0;
      ambiguous_drops[s] = 0;
      ecc_pending[s] = 0;
    end
    response_ignore = 1;
  endfunction

  task automatic assert_core_reset();
    rst_n = 0;
    core_in_reset = 1;
    reset_low_cycles = 0;
    forget_core_state();
  endtask

  task automatic release_core_reset();
    rst_n = 1;
    core_in_reset = 0;
    descriptor_ignore_until = cycle + 2;
  endtask

  task automatic power_on_reset();
    rst_n = 0;
    fabric_rst_n = 0;
    core_in_reset = 1;
    forget_core_state();
    wait_cycles(24);
    checks_armed = 1;
    @(posedge fabric_clk);
    #0.5ns;
    fabric_rst_n = 1;
    wait_cycles(4);
    release_core_reset();
    wait_core_ready();
    $display("cycle %0d: out of reset", cycle);
  endtask

  // Start sequences first, then the enables, as the start-up sequence asks
  task automatic enable_all(int start [STREAMS]);
    for (int s = 0; s < STREAMS; s++) begin
      reg_write(stream_register(s, REG_START_SEQUENCE), 32'(start[s] & 12'hFFF));
      release_expected[s] = start[s] & 12'hFFF;
      generator_next[s] = start[s] & 12'hFFF;
    end
    wait_config();
    for (int s = 0; s < STREAMS; s++) begin
      reg_write(stream_register(s, REG_STREAM_CONTROL), 32'h1);
      enable_written[s] = 1;
    end
    wait_config();
    $display("cycle %0d: streams enabled at sequences %0d %0d %0d %0d %0d %0d", cycle, start[0], start[1], start[2],
             start[3], start[4], start[5]);
  endtask

  task automatic random_starts(output int start [STREAMS]);
    for (int s = 0; s < STREAMS; s++)
      start[s] = $urandom_range(0, 4095);
  endtask

  function automatic bit quiet();
    if (unretired != 0 || ready_pool.size() != 0)
      return 0;
    for (int s = 0; s < STREAMS; s++) begin
      stream_c state;
      state = streams[s];
      if (lane_busy[s] || state.lane_queue.size() != 0 || state.generator_cells.size() != 0)
        return 0;
    end
    for (int r = 0; r < PORTS; r++) begin
      port_c port;
      port = ports[r];
      if (port_has[r] || port.outstanding.size() != 0)
        return 0;
    end
    return 1;
  endfunction

  // Check that idle streams refuse
  function automatic void check_idle_ready();
    for (int s = 0; s < STREAMS; s++)
      if (cycle - last_valid_cycle[s] > 20 && ingress_ready[s] === 1'b1)
        fail($sformatf("ingress%0d_ready high with the lane empty and valid low for %0d cycles", s,
                       cycle - last_valid_cycle[s]));
  endfunction

  // Stop opening segments and wait until everything sent has been released and read
  task automatic drain(int limit);
    int start;
    for (int s = 0; s < STREAMS; s++)
      generator_stop[s] = 1;
    start = cycle;
    while (!quiet() && cycle - start < limit)
      wait_cycles(16);
    if (!quiet()) begin
      int waiting;
      waiting = 0;
      for (int s = 0; s < STREAMS; s++) begin
        stream_c state;
        state = streams[s];
        foreach (state.segments[q])
          if (!state.segments[q].released) begin
            if (waiting < 6)
              $display("  stream %0d sequence %0d not released: %0d cells linked, last %0d", s, q,
                       state.segments[q].linked_order.size(), state.segments[q].known_last);
            waiting++;
          end
      end
      fail($sformatf("not drained after %0d cycles: %0d segments unretired, %0d unreleased, %0d handles waiting",
                     limit, unretired, waiting, ready_pool.size()));
      for (int s = 0; s < STREAMS; s++)
        if (lane_busy[s])
          $display("  stream %0d lane holds sequence %0d cell %0d, refused %0d cycles", s,
                   lane_cell[s].sequence_number, lane_cell[s].index, lane_refused[s]);
    end
    wait_cycles(64);
    if (quiet())
      check_idle_ready();
  endtask

  // Check the counters and the free handle count once everything is read
  task automatic check_counters(bit exact_drops);
    logic [31:0] value;
    snapshot();
    reg_read(REG_FREE_HANDLES, value);
    if (value != HANDLES && value != HANDLES - POOLED_MAX)
      fail($sformatf("FREE_HANDLES reads %0d with the buffer empty, expected %0d or %0d", value, HANDLES,
                     HANDLES - POOLED_MAX));
    for (int s = 0; s < STREAMS; s++) begin
      reg_expect(stream_register(s, REG_HELD), 0, 32'hFFFFFFFF, $sformatf("HELD of stream %0d", s));
      reg_expect(stream_register(s, REG_RELEASE_SEQUENCE), release_expected[s], 32'hFFF,
                 $sformatf("RELEASE_SEQUENCE of stream %0d", s));
      reg_expect(stream_register(s, REG_ACCEPTED), expect_accepted[s], 32'hFFFFFFFF,
                 $sformatf("ACCEPTED of stream %0d", s));
      reg_expect(stream_register(s, REG_MALFORMED), expect_malformed[s], 32'hFFFFFFFF,
                 $sformatf("MALFORMED of stream %0d", s));
      reg_expect(stream_register(s, REG_TIMEOUTS), expect_timeouts[s], 32'hFFFFFFFF,
                 $sformatf("TIMEOUTS of stream %0d", s));
      if (exact_drops) begin
        logic [31:0] duplicates;
        logic [31:0] window_drops;
        reg_read(stream_register(s, REG_DUPLICATES), duplicates);
        reg_read(stream_register(s, REG_WINDOW_DROPS), window_drops);
        if (duplicates < expect_duplicates[s] || duplicates > expect_duplicates[s] + ambiguous_drops[s]
            || duplicates + window_drops != expect_duplicates[s] + expect_window_drops[s] + ambiguous_drops[s])
          fail($sformatf("stream %0d counts %0d duplicates and %0d window drops, expected %0d and %0d (%0d either)",
                         s, duplicates, window_drops, expect_duplicates[s], expect_window_drops[s],
                         ambiguous_drops[s]));
      end
    end
    $display("cycle %0d: counters checked, FREE_HANDLES %0d", cycle, value);
  endtask

  function automatic int held_cells();
    int total;
    total = 0;
    for (int s = 0; s < STREAMS; s++)
      total += accepted_cells[s];
    total -= reads_done;
    for (int s = 0; s < STREAMS; s++)
      total -= expect_duplicates[s] + expect_window_drops[s] + ambiguous_drops[s];
    return total;
  endfunction

  // Tests

  // Wait until a lane has sent every queued cell
  task automatic wait_lane_empty(int s, int limit);
    stream_c state;
    int start;
    state = streams[s];
    start = cycle;
    while ((lane_busy[s] || state.lane_queue.size() != 0) && cycle - start < limit)
      wait_cycles(4);
    if (lane_busy[s] || state.lane_queue.size() != 0)
      fail($sformatf("stream %0d lane still holds cells after %0d cycles", s, limit));
  endtask

  // A retired segment has been released and read
  function automatic bit is_released(int s, int sequence_number);
    segment_c segment;
    segment = find_segment(s, sequence_number);
    return segment == null || segment.released;
  endfunction

  task automatic wait_released(int s, int sequence_number, int limit);
    int start;
    start = cycle;
    while (!is_released(s, sequence_number) && cycle - start < limit)
      wait_cycles(4);
    if (!is_released(s, sequence_number))
      fail($sformatf("stream %0d sequence %0d not released after %0d cycles", s, sequence_number & 12'hFFF, limit));
  endtask

  // Sustained workload at full line rate
  task automatic test_workload();
    int start [STREAMS];
    int permille;
    int measure_cycles;
    int peak;
    // Hold idle inputs still, so that the activity is that of the traffic alone
    watchdog_cycles = 40000;
    scramble_idle_inputs = 0;
    power_on_reset();
    random_starts(start);
    enable_all(start);
    for (int s = 0; s < STREAMS; s++)
      start_generator(s, 4, 32);
    wait_cycles(1000);

    // Measure over 20,000 cycles with occupancy along the way
    measure_cycles = 20000;
    measuring = 1;
    $display("FIGURE load_start_ns %0d", int'($realtime));
    peak = 0;
    for (int block = 0; block < measure_cycles / 2000; block++) begin
      wait_cycles(2000);
      if (held_cells() > peak)
        peak = held_cells();
      $display("cycle %0d: occupancy %0d cells, %0d handles waiting for a read, %0d cells read, %0d beats refused",
               cycle, held_cells(), ready_pool.size(), reads_done, measured_offered - measured_accepted);
    end
    measuring = 0;
    $display("FIGURE load_end_ns %0d", int'($realtime));
    permille = measured_offered == 0 ? 0 : int'(measured_accepted * 1000 / measured_offered);
    $display("cycle %0d: %0d beats offered, %0d accepted, peak occupancy %0d cells", cycle, measured_offered,
             measured_accepted, peak);
    $display("FIGURE ingress_permille %0d", permille);
    drain(8000);
    check_counters(1);

    // Leave every stream and read port idle for a window of idle power
    wait_cycles(200);
    $display("FIGURE idle_start_ns %0d", int'($realtime));
    wait_cycles(2000);
    $display("FIGURE idle_end_ns %0d", int'($realtime));
    finish_run();
  endtask

  // Uncontended read latency
  task automatic test_latency();
    int start [STREAMS];
    int sizes [6] = '{1, 3, 32, 8, 2, 17};
    watchdog_cycles = 12000;
    power_on_reset();
    random_starts(start);
    enable_all(start);

    // Fill a few segments on two streams, then read one cell at a time
    host_reading = 0;
    foreach (sizes[i])
      void'(queue_segment(i % 2 == 0 ? 0 : 3, generator_next[i % 2 == 0 ? 0 : 3]++, sizes[i], 7 + i));
    wait_lane_empty(0, 2000);
    wait_lane_empty(3, 2000);
    wait_cycles(100);
    host_mode = 2;
    host_reading = 1;
    drain(4000);

    // Take three reads on three slices together
    host_reading = 0;
    for (int k = 0; k < 3; k++)
      void'(queue_segment(2 * k, generator_next[2 * k]++, 16, 5 + k));
    for (int k = 0; k < 3; k++)
      wait_lane_empty(2 * k, 1000);
    wait_cycles(100);
    host_mode = 3;
    host_reading = 1;
    drain(4000);
    $display("cycle %0d: %0d rounds of three reads taken together", cycle, three_bank_rounds);
    if (three_bank_rounds < 12)
      fail($sformatf("only %0d rounds of three reads on three banks, expected 16", three_bank_rounds));
    $display("cycle %0d: %0d reads, mean latency %0d.%0d cycles", cycle, latency_count,
             latency_count == 0 ? 0 : int'(latency_sum / latency_count),
             latency_count == 0 ? 0 : int'((latency_sum * 10 / latency_count) % 10));
    $display("FIGURE read_latency_cycles %0d", latency_max);
    check_counters(1);
    finish_run();
  endtask

  // Refill the pools of a slice from its lowest entries, so that its top entries stay free for stale reads
  task automatic cycle_pools(int s);
    host_reading = 0;
    for (int q = 0; q < 16 * BANKS; q++)
      void'(queue_segment(s, generator_next[s]++, 1, 1 + q % 32));
    wait_lane_empty(s, 1000);
    wait_released(s, generator_next[s] - 1, 200);
    host_reading = 1;
    drain(1000);
  endtask

  // Require each segment to be released within a limit of its last cell while the reads go on
  task automatic release_under_reads(int s, int first, int count, int limit, int start);
    int complete_cycle [];
    int oldest;
    segment_c segment;
    complete_cycle = new[count];
    foreach (complete_cycle[q])
      complete_cycle[q] = -1;
    oldest = 0;
    while (oldest < count && cycle - start < 400 + 20 * count + limit) begin
      wait_cycles(1);
      for (int q = oldest; q < count; q++) begin
        segment = find_segment(s, first + q);
        if (complete_cycle[q] < 0 && (segment == null || segment.complete()))
          complete_cycle[q] = cycle;
      end
      while (oldest < count && is_released(s, first + oldest))
        oldest++;
      if (oldest < count && complete_cycle[oldest] >= 0 && cycle - complete_cycle[oldest] >= limit) begin
        fail($sformatf("stream %0d sequence %0d not released after %0d cycles of reads on every port", s,
                       (first + oldest) & 12'hFFF, cycle - complete_cycle[oldest]));
        return;
      end
    end
    if (oldest < count)
      fail($sformatf("stream %0d sequence %0d neither complete nor released after %0d cycles of reads", s,
                     (first + oldest) & 12'hFFF, cycle - start));
  endtask

  // Read banks of a slice on every port and cycle while its stream sends. Reads are held whenever a queue of the
  // bank reaches three entries, so the stream takes all its cells, but link writes below that may wait until
  // the reads stop, so the release is judged only after them. A release limit judges it during the reads.
  task automatic starve_case(int s, int count, int bank0, int bank1, int bank2, int release_limit = 0);
    int start;
    int first;
    int released;

    // Open the segments, then send their cells in turn
    first = generator_next[s];
    for (int q = 0; q < count; q++)
      void'(new_segment(s, first + q, 8, 1 + q % 32));
    generator_next[s] = first + count;
    for (int i = 0; i < 8; i++)
      for (int q = 0; q < count; q++)
        queue_cell(s, first + q, i, i == 7, i == 7 ? 1 + q % 32 : 32, 0);
    while (streams[s].lane_queue.size() > count * 6)
      wait_cycles(1);
    hammer_slice = s;
    hammer_bank = '{bank0, bank1, bank2};
    hammering = 1;
    start = cycle;
    released = released_by_status[s][STATUS_COMPLETE];
    if (release_limit == 0) begin
      wait_lane_empty(s, 400 + 20 * count);
      wait_cycles(200);
    end else begin
      fork
        wait_lane_empty(s, 400 + 20 * count);
        release_under_reads(s, first, count, release_limit, start);
      join
    end
    $display("cycle %0d: ports 0 to 2 read banks %0d, %0d and %0d of slice %0d in every cycle for %0d cycles", cycle,
             bank0, bank1, bank2, s, cycle - start);
    $display("  stream %0d sent all its cells and released %0d of %0d segments meanwhile", s,
             released_by_status[s][STATUS_COMPLETE] - released, count);
    hammering = 0;
    wait_released(s, first + count - 1, 500);
  endtask

  // Response order and data under bank clashes, and descriptor ready at random
  task automatic test_ordering();
    int start [STREAMS];
    watchdog_cycles = 16000;
    power_on_reset();
    random_starts(start);
    enable_all(start);
    for (int s = 0; s < STREAMS; s++)
      start_generator(s, 6, 32);

    // Two and three ports on one bank
    clash_percent = 50;
    wait_cycles(2500);
    $display("cycle %0d: %0d cells read, %0d cycles with ports on one bank, %0d with all three", cycle, reads_done,
             same_bank_cycles, three_port_cycles);
    if (same_bank_cycles == 0 || three_port_cycles == 0)
      fail("the ports never met on one bank");

    // Burst of releases with descriptor ready stalled, then at random
    for (int s = 0; s < STREAMS; s++)
      descriptor_mode[s] = 1;
    wait_cycles(300);
    for (int s = 0; s < STREAMS; s++)
      descriptor_mode[s] = 2;
    wait_cycles(1200);
    for (int s = 0; s < STREAMS; s++)
      descriptor_mode[s] = 0;
    $display("cycle %0d: %0d descriptors after random descriptor ready", cycle, descriptors_seen);
    clash_percent = 0;
    drain(8000);
    cycle_pools(5);
    starve_case(5, 24, 1, 0, 2);
    drain(2000);
    cycle_pools(0);
    starve_case(0, 24, 0, 1, 2);
    drain(2000);
    check_counters(1);
    finish_run();
  endtask

  // Releases while reads take the banks of the stream's slice in every cycle
  task automatic test_starvation();
    int start [STREAMS];
    watchdog_cycles = 12000;
    power_on_reset();
    random_starts(start);
    enable_all(start);

    // A release follows its last cell by a few tens of cycles even while reads are held for busy banks, so
    // 1,500 cycles is far more than a queue of four entries can need
    cycle_pools(5);
    starve_case(5, 24, 1, 0, 2, 1500);
    drain(4000);
    cycle_pools(0);
    starve_case(0, 24, 0, 1, 2, 1500);
    drain(4000);
    check_counters(1);
    finish_run();
  endtask

  // Hold the oldest segment open until the rest of the window is complete, so that every complete flag is set
  // when the release starts, then release the whole window
  task automatic window_lap(int s, int first, bit duplicates);
    segment_c held;
    held = new_segment(s, first, 2, 5);
    queue_cell(s, first, 0, 0, 32, 0);
    for (int q = 1; q < 256; q++) begin
      void'(queue_segment(s, first + q, 1, 1 + q % 32));
      if (duplicates)
        queue_cell(s, first + q, 0, 1, 1 + q % 32, 1);
    end
    wait_lane_empty(s, 3000);
    wait_cycles(50);
    if (release_expected[s] != (first & 12'hFFF))
      fail($sformatf("stream %0d released up to %0d past its open segment %0d", s, release_expected[s],
                     first & 12'hFFF));
    queue_cell(s, first, 1, 1, 5, 0);
    wait_released(s, first + 255, 2000);
    $display("cycle %0d: stream %0d released a full window from sequence %0d", cycle, s, first & 12'hFFF);
  endtask

  // Duplicates, window drops, cells held ahead of the window, malformed segments
  task automatic test_drops();
    int start [STREAMS];
    int base;
    int old_refused;
    segment_c segment;
    watchdog_cycles = 16000;
    power_on_reset();
    random_starts(start);
    start[0] = 65 + 256 * $urandom_range(0, 15);
    start[1] = 4000;
    enable_all(start);

    // Stream 0: duplicates of held cells, then cells behind the window
    base = start[0];
    segment = new_segment(0, base, 4, 9);
    queue_cell(0, base, 0, 0, 32, 0);
    queue_cell(0, base, 1, 0, 32, 0);
    queue_cell(0, base, 1, 0, 32, 1);
    queue_cell(0, base, 2, 0, 32, 0);
    queue_cell(0, base, 0, 0, 32, 1);
    queue_cell(0, base, 3, 1, 9, 0);
    void'(queue_segment(0, base + 1, 5, 20));
    wait_released(0, base + 1, 2000);
    queue_cell(0, base + 1, 2, 0, 32, 2);
    queue_cell(0, base - 100, 0, 0, 32, 0);
    queue_cell(0, base + 2 - 2048, 0, 0, 32, 0);
    void'(queue_segment(0, base + 2, 3, 1));

    // Stream 1: descriptors stalled past a full window; the lane must hold, not drop
    descriptor_mode[1] = 1;
    for (int q = 0; q < 300; q++)
      void'(queue_segment(1, start[1] + q, 1, 1 + q % 32));

    // Stream 2: malformed segments and cells after them, behind an incomplete segment
    base = start[2];
    segment = new_segment(2, base, 2, 5);
    queue_cell(2, base, 0, 0, 32, 0);
    segment = new_segment(2, base + 1, 7, 10);
    for (int i = 0; i <= 4; i++)
      queue_cell(2, base + 1, i, 0, 32, 0);
    queue_cell(2, base + 1, 6, 0, 32, 0);
    queue_cell(2, base + 1, 5, 1, 10, 0);
    queue_cell(2, base + 1, 7, 0, 32, 0);
    segment = new_segment(2, base + 2, 6, 3);
    queue_cell(2, base + 2, 0, 0, 32, 0);
    queue_cell(2, base + 2, 5, 1, 3, 0);
    queue_cell(2, base + 2, 2, 0, 32, 0);
    queue_cell(2, base + 2, 3, 1, 12, 0);
    queue_cell(2, base + 2, 1, 0, 32, 0);
    segment = new_segment(2, base + 3, 3, 30);
    queue_cell(2, base + 3, 0, 0, 32, 0);
    queue_cell(2, base + 3, 2, 1, 30, 0);
    queue_cell(2, base + 3, 4, 0, 32, 0);
    queue_cell(2, base + 3, 1, 0, 32, 0);
    queue_cell(2, base, 1, 1, 5, 0);

    // Streams 3 to 5 carry ordinary traffic with duplicates
    for (int s = 3; s < STREAMS; s++) begin
      start_generator(s, 4, 16);
      generator_duplicate_percent[s] = 5;
    end

    wait_lane_empty(2, 2000);
    wait_released(2, base + 3, 2000);
    queue_cell(2, base + 1, 8, 0, 32, 0);
    queue_cell(2, base + 2, 4, 0, 32, 0);

    // Stream 0 laps its window from sequence 68 (mod 256) with a duplicate behind every cell. Its cells stay
    // unread until the lap is released, so that the frees of the duplicates meet banks filled far up.
    wait_lane_empty(0, 2000);
    wait_released(0, start[0] + 2, 2000);
    host_reading = 0;
    window_lap(0, start[0] + 3, 1);
    host_reading = 1;

    // The window of stream 1 is full, so its lane must refuse for a long time
    wait_cycles(800);
    $display("cycle %0d: stream 1 lane holds sequence %0d, refused for %0d cycles, %0d released", cycle,
             lane_cell[1].sequence_number, lane_refused[1], (release_expected[1] - start[1]) & 12'hFFF);
    if (!lane_busy[1] || lane_refused[1] < 300)
      fail("stream 1 lane did not hold the cell ahead of the window");
    else if (((lane_cell[1].sequence_number - start[1]) & 12'hFFF) < 256)
      fail($sformatf("stream 1 lane holds sequence %0d, inside the window", lane_cell[1].sequence_number));
    descriptor_mode[1] = 2;
    wait_lane_empty(1, 4000);
    descriptor_mode[1] = 0;
    drain(8000);
    check_counters(1);
    finish_run();
  endtask

  // Timeout release, late cells, the quota deadlock and an idle stream
  task automatic test_timeout();
    int start [STREAMS];
    int base;
    int phase_start;
    int timeout_cycles;
    segment_c segment;
    segment_c late;
    watchdog_cycles = 20000;
    power_on_reset();
    random_starts(start);
    enable_all(start);

    // Quota deadlock with the completing cells next, timeout disabled
    reg_write(REG_TIMEOUT, 0);
    wait_config();
    base = start[1];
    for (int k = 0; k < 24; k++)
      segment = new_segment(1, base + k, 32, 32);
    for (int i = 0; i < 31; i++)
      for (int k = 1; k < 24; k++)
        queue_cell(1, base + k, i, 0, 32, 0);
    for (int i = 0; i < 32; i++)
      queue_cell(1, base, i, i == 31, 32, 0);
    for (int k = 1; k < 24; k++)
      queue_cell(1, base + k, 31, 1, 32, 0);
    wait_lane_empty(1, 6000);
    drain(6000);
    $display("cycle %0d: quota case with the completing cells next done, %0d timeouts", cycle,
             released_by_status[1][STATUS_TIMEOUT]);

    // Timeout at 1,800 cycles for the rest
    timeout_cycles = 1800;
    reg_write(REG_TIMEOUT, timeout_cycles);
    wait_config();
    phase_start = cycle;

    // Stream 0: eight descriptors fill the FIFO, then a segment times out and a late cell meets it closed
    base = start[0];
    descriptor_mode[0] = 1;
    for (int q = 0; q < 8; q++)
      void'(queue_segment(0, base + q, 1, 4));
    late = new_segment(0, base + 8, 5, 17);
    late.timeout_allowed = 1;
    queue_cell(0, base + 8, 0, 0, 32, 0);
    queue_cell(0, base + 8, 3, 0, 32, 0);
    void'(queue_segment(0, base + 9, 2, 6));

    // Stream 2: quota deadlock with the completing cells behind others
    base = start[2];
    for (int k = 0; k < 24; k++)
      segment = new_segment(2, base + k, 32, 32);
    segment = find_segment(2, base);
    segment.timeout_allowed = 1;
    for (int i = 0; i < 31; i++)
      for (int k = 0; k < 24; k++)
        queue_cell(2, base + k, i, 0, 32, 0);
    for (int k = 0; k < 24; k++)
      queue_cell(2, base + k, 31, 1, 32, 0);

    // Stream 4: a sequence that never arrives ahead of a complete segment
    base = start[4];
    segment = new_segment(4, base, 3, 3);
    segment.timeout_allowed = 1;
    void'(queue_segment(4, base + 1, 3, 8));

    // Stream 3 stays idle throughout
    wait_lane_empty(0, 1000);
    while (lane_refused[2] < 100 && cycle - phase_start < timeout_cycles)
      wait_cycles(10);
    $display("cycle %0d: stream 2 refused at %0d cells held", cycle, accepted_cells[2] - cells_read[2]);
    if (accepted_cells[2] - cells_read[2] < QUOTA_RESET || accepted_cells[2] - cells_read[2] > QUOTA_RESET + 2)
      fail($sformatf("stream 2 stopped at %0d cells held, its quota is %0d", accepted_cells[2] - cells_read[2],
                     QUOTA_RESET));
    wait_cycles(timeout_cycles + 400 - (cycle - phase_start));
    late.closed = 1;
    queue_cell(0, start[0] + 8, 1, 0, 32, 0);
    wait_lane_empty(0, 200);
    wait_cycles(50);
    descriptor_mode[0] = 0;
    wait_released(0, start[0] + 9, 2000);
    queue_cell(0, start[0] + 8, 2, 0, 32, 0);
    wait_released(4, start[4] + 1, 4000);
    wait_lane_empty(2, 8000);
    drain(8000);

    // The idle stream must still work
    void'(queue_segment(3, start[3], 2, 2));
    drain(2000);
    if (late.status != STATUS_TIMEOUT || late.count != 2)
      fail($sformatf("stream 0 segment %0d released with status %0d and %0d cells, expected timeout with 2",
                     late.sequence_number, late.status, late.count));
    if (find_segment(4, start[4]) != null)
      fail("stream 4 missing segment not released");
    if (released_by_status[2][STATUS_TIMEOUT] == 0)
      fail("stream 2 quota deadlock was not released by the timeout");
    if (released_by_status[1][STATUS_TIMEOUT] != 0)
      fail("stream 1 needed a timeout with its completing cells next");
    if (released_by_status[3][STATUS_TIMEOUT] != 0)
      fail("idle stream 3 timed out");
    $display("cycle %0d: timeouts by stream %0d %0d %0d %0d %0d %0d", cycle, released_by_status[0][1],
             released_by_status[1][1], released_by_status[2][1], released_by_status[3][1], released_by_status[4][1],
             released_by_status[5][1]);
    check_counters(1);

    // A timeout of two cycles takes loop slots from a stream at full rate, which must then wait without
    // losing a cell. Whether a late cell counts as a duplicate or a window drop depends on when the
    // release went out, so the drop counters are not compared.
    reg_write(REG_TIMEOUT, 2);
    wait_config();
    timeouts_allowed[0] = 1;
    generator_next[0] = release_expected[0];
    start_generator(0, 4, 32);
    wait_cycles(1500);
    drain(4000);
    reg_write(REG_TIMEOUT, TIMEOUT_RESET);
    wait_config();
    timeouts_allowed[0] = 0;
    $display("cycle %0d: stream 0 released %0d segments by timeout at a timeout of 2 cycles", cycle,
             released_by_status[0][STATUS_TIMEOUT]);
    check_counters(0);
    finish_run();
  endtask

  // Write the last cell of a slice at a chosen entry and read it back. The entry must then be free in every
  // bank of the slice.
  task automatic last_entry_case(int s, int entry);
    int found;
    segment_c segment;
    host_reading = 0;
    for (int q = 0; q < (entry - 15) * BANKS; q++)
      void'(queue_segment(s, generator_next[s]++, 1, 1 + q % 32));
    wait_lane_empty(s, 3000);
    found = -1;
    for (int q = 0; q < 30 * BANKS && found < 0; q++) begin
      segment = queue_segment(s, generator_next[s]++, 1, 1 + q % 32);
      wait_released(s, segment.sequence_number, 400);
      if (segment.released && segment.head >> 10 == s && (segment.head & 255) == entry)
        found = segment.head;
    end
    if (found < 0)
      fail($sformatf("no cell of stream %0d was written at entry %0d of slice %0d", s, entry, s));
    else
      $display("cycle %0d: last cell of slice %0d written at handle 0x%04h", cycle, s, found);
    host_reading = 1;
    drain(3000);
    for (int bank = 0; bank < BANKS; bank++)
      offer_stale(s << 10 | bank << 8 | entry);
    drain(1000);
  endtask

  // Queue whole segments, and a second copy of every fifth cell if asked
  task automatic queue_segments(int s, int count, int cells, bit duplicates);
    int first;
    first = generator_next[s];
    for (int q = 0; q < count; q++)
      void'(queue_segment(s, generator_next[s]++, cells, 1 + q % 32));
    if (duplicates)
      for (int q = 0; q < count; q++)
        for (int i = q % 5; i < cells; i += 5)
          queue_cell(s, first + q, i, i == cells - 1, i == cells - 1 ? 1 + q % 32 : 32, 1);
  endtask

  function automatic int unretired_of(int s);
    stream_c state;
    int total;
    state = streams[s];
    total = 0;
    foreach (state.segments[q])
      total++;
    return total;
  endfunction

  // Fill slices until one slice alone has room, so that the cells, links and frees of a stream all land in
  // the last slice of its rotation
  task automatic steering_case();
    int order [5] = '{0, 2, 3, 4, 5};
    int sent;
    host_reading = 0;
    for (int s = 0; s < STREAMS; s++)
      reg_write(stream_register(s, REG_QUOTA), HANDLES);
    wait_config();

    // Fill slices 0 and 2 to 5, then send stream 2 into slice 1
    foreach (order[i])
      queue_segments(order[i], 768 / 32, 32, 0);
    foreach (order[i])
      wait_lane_empty(order[i], 4000);
    sent = accepted_cells[2];
    queue_segments(2, 10, 30, 1);
    wait_lane_empty(2, 2000);
    wait_released(2, generator_next[2] - 1, 2000);
    $display("cycle %0d: stream 2 sent %0d cells with slices 0 and 2 to 5 full", cycle, accepted_cells[2] - sent);

    // Empty slice 5, then spill stream 1 into it
    host_streams = 6'b100000;
    host_reading = 1;
    while (unretired_of(5) != 0 && cycle < watchdog_cycles)
      wait_cycles(16);
    host_reading = 0;
    host_streams = '1;
    sent = accepted_cells[1];
    queue_segments(1, 20, 32, 1);
    wait_lane_empty(1, 4000);
    wait_released(1, generator_next[1] - 1, 2000);
    $display("cycle %0d: stream 1 sent %0d cells with slices 0 and 2 to 4 full", cycle, accepted_cells[1] - sent);

    host_reading = 1;
    drain(8000);
    if (!slices_seen[2][1])
      fail("no cell of stream 2 reached slice 1, the only slice with room");
    if (!slices_seen[1][5])
      fail("no cell of stream 1 reached slice 5, the only slice with room");
    for (int s = 0; s < STREAMS; s++)
      reg_write(stream_register(s, REG_QUOTA), QUOTA_RESET);
    wait_config();
  endtask

  // Full buffer, steering, stale reads and frees under read load
  task automatic test_full();
    int start [STREAMS];
    logic [31:0] value;
    int held_total;
    watchdog_cycles = 40000;
    power_on_reset();
    random_starts(start);
    enable_all(start);

    // Three streams overflow their home slices until no bank has a free entry
    for (int s = 0; s < 3; s++)
      reg_write(stream_register(s, REG_QUOTA), HANDLES);
    wait_config();
    host_reading = 0;
    for (int s = 0; s < 3; s++) begin
      start_generator(s, 2, 32);
      generator_min_cells[s] = 32;
    end
    while ((lane_refused[0] < 200 || lane_refused[1] < 200 || lane_refused[2] < 200) && cycle < 12000)
      wait_cycles(50);
    for (int s = 0; s < 3; s++) begin
      generator_stop[s] = 1;
      timeouts_allowed[s] = 1;
    end
    $display("cycle %0d: buffer full with %0d cells accepted", cycle,
             accepted_cells[0] + accepted_cells[1] + accepted_cells[2]);
    snapshot();
    reg_expect(REG_FREE_HANDLES, 0, 32'hFFFFFFFF, "FREE_HANDLES of a full buffer");

    // A lane may hold the cells it took while the last handles went, at most two
    held_total = 0;
    for (int s = 0; s < 3; s++) begin
      reg_read(stream_register(s, REG_HELD), value);
      held_total += value;
      if (value > accepted_cells[s] || value + 2 < accepted_cells[s])
        fail($sformatf("HELD of stream %0d reads %0d with %0d cells accepted", s, value, accepted_cells[s]));
    end
    if (held_total != HANDLES)
      fail($sformatf("streams hold %0d cells in a full buffer, expected %0d", held_total, HANDLES));

    // Another stream finds no handle
    void'(queue_segment(5, generator_next[5]++, 2, 2));
    wait_cycles(200);
    if (accepted_beats[5] != 0)
      fail($sformatf("stream 5 took %0d beats with no free handle in any bank", accepted_beats[5]));

    // Read everything back; every held count returns to zero
    host_reading = 1;
    for (int s = 0; s < 3; s++)
      wait_lane_empty(s, 200);
    drain(10000);
    for (int s = 0; s < 3; s++) begin
      if ((slices_seen[s] & ~(1 << s)) == 0)
        fail($sformatf("no cell of stream %0d was steered out of its home slice", s));
      reg_write(stream_register(s, REG_QUOTA), QUOTA_RESET);
      timeouts_allowed[s] = 0;
    end
    check_counters(1);

    // Entries that are free, pooled or just read return status 3
    for (int slice = 0; slice < SLICES; slice++)
      for (int bank = 0; bank < BANKS; bank++) begin
        offer_stale(slice << 10 | bank << 8 | 0);
        offer_stale(slice << 10 | bank << 8 | 7);
        offer_stale(slice << 10 | bank << 8 | 200);
      end
    drain(2000);
    host_reading = 0;
    for (int q = 0; q < 4; q++)
      for (int s = 0; s < STREAMS; s++)
        void'(queue_segment(s, generator_next[s]++, 6, 11));
    for (int s = 0; s < STREAMS; s++)
      wait_lane_empty(s, 1000);
    wait_cycles(100);
    reread = 1;
    host_reading = 1;
    drain(2000);
    reread = 0;

    // With the buffer empty, the entries just read are free in every bank of their slice
    foreach (reread_handles[handle])
      for (int bank = 0; bank < BANKS; bank++)
        offer_stale(handle & ~(3 << 8) | bank << 8);
    drain(2000);
    last_entry_case(4, 165);
    $display("cycle %0d: %0d reads of entries not stored", cycle, stale_checks);

    // Steer into the one slice with room
    for (int s = 0; s < STREAMS; s++)
      slices_seen[s] = 0;
    steering_case();
    check_counters(1);

    // Frees of duplicates meet queued writes while all ports read
    clash_percent = 30;
    for (int s = 0; s < STREAMS; s++) begin
      start_generator(s, 4, 32);
      generator_duplicate_percent[s] = 10;
    end
    wait_cycles(2000);
    drain(8000);
    check_counters(1);
    finish_run();
  endtask

  // ECC injection
  task automatic ecc_case(int s, int first, int second, bit two, int expected);
    logic [31:0] value;
    lane_hold[s] = 1;
    while (lane_busy[s])
      wait_cycles(1);
    value = 32'h8000_0000 | 32'(s) << 20 | 32'(two) << 18 | 32'(second) << 9 | 32'(first);
    reg_write(REG_ECC_INJECT, value);
    wait_config();
    reg_expect(REG_ECC_INJECT, value, 32'h8077FFFF, "ECC_INJECT");
    ecc_pending[s] = expected;
    lane_hold[s] = 0;
    if (!generator_on[s])
      void'(queue_segment(s, generator_next[s]++, 3, 19));
    wait_cycles(300);
  endtask

  task automatic test_ecc();
    int start [STREAMS];

    // Run the fabric clock at half rate, since the crossings must not depend on the ratio of the clocks
    fabric_half_ns = 2.0;
    $display("rob_tb: fabric period %0.1f ns", 2 * fabric_half_ns);
    watchdog_cycles = 12000;
    power_on_reset();
    random_starts(start);
    enable_all(start);
    for (int s = 1; s < STREAMS; s++) begin
      start_generator(s, 3, 12);
      lane_idle_percent[s] = 30;
    end
    ecc_case(0, 5, 0, 0, READ_CORRECTED);
    ecc_case(0, 0, 1, 1, READ_UNCORRECTABLE);
    ecc_case(0, 280, 0, 0, READ_CORRECTED);
    ecc_case(4, 100, 101, 1, READ_UNCORRECTABLE);
    ecc_case(2, 200, 0, 0, READ_CORRECTED);
    drain(6000);
    $display("cycle %0d: %0d corrected and %0d uncorrectable reads", cycle, ecc_corrected_seen,
             ecc_uncorrectable_seen);
    if (ecc_corrected_seen != 3 || ecc_uncorrectable_seen != 2)
      fail("injected errors were not all seen");
    snapshot();
    reg_expect(REG_ECC_CORRECTED, ecc_corrected_seen, 32'hFFFFFFFF, "ECC_CORRECTED");
    reg_expect(REG_ECC_UNCORRECTABLE, ecc_uncorrectable_seen, 32'hFFFFFFFF, "ECC_UNCORRECTABLE");
    check_counters(1);
    finish_run();
  endtask

  // Idle and wake, steering into an idle slice, core reset while gated
  task automatic test_idle_wake();
    int start [STREAMS];
    bit steered;
    watchdog_cycles = 20000;
    power_on_reset();
    random_starts(start);
    enable_all(start);

    // All idle, then traffic
    wait_cycles(1500);
    check_idle_ready();
    for (int s = 0; s < STREAMS; s++)
      start_generator(s, 4, 32);
    wait_cycles(1200);
    drain(6000);
    check_counters(1);

    // Stream 5 idle while the others overflow their home slices into it
    for (int s = 0; s < 5; s++) begin
      reg_write(stream_register(s, REG_QUOTA), 1400);
      start_generator(s, 3, 32);
    end
    generator_duplicate_percent[0] = 5;
    wait_config();
    for (int s = 0; s < 5; s++)
      slices_seen[s] = 0;
    host_reading = 0;
    wait_cycles(1700);
    host_reading = 1;
    wait_cycles(500);
    drain(8000);
    steered = 0;
    for (int s = 0; s < 5; s++)
      if (slices_seen[s][5])
        steered = 1;
    if (!steered)
      fail("no cell was steered into the idle slice 5");
    for (int s = 0; s < 5; s++)
      reg_write(stream_register(s, REG_QUOTA), QUOTA_RESET);
    check_counters(1);

    // Core reset while the slices are gated
    wait_cycles(800);
    assert_core_reset();
    wait_cycles(40);
    release_core_reset();
    wait_core_ready();
    random_starts(start);
    enable_all(start);
    for (int s = 0; s < STREAMS; s++)
      start_generator(s, 4, 32);
    wait_cycles(1000);
    drain(6000);
    check_counters(1);
    finish_run();
  endtask

  // Every register, and writes while traffic runs
  task automatic test_ahb();
    int start [STREAMS];
    logic [31:0] value;
    logic [31:0] unused;
    bit resp;
    logic [11:0] unmapped [8] = '{12'h018, 12'h01C, 12'h02C, 12'h030, 12'h0FC, 12'h128, 12'h2A0, 12'hFFC};
    watchdog_cycles = 16000;
    power_on_reset();

    // Reset values
    reg_expect(REG_ID, ID_VALUE, 32'hFFFFFFFF, "ID");
    reg_expect(REG_CONTROL, 0, 32'h1, "CONTROL");
    reg_expect(REG_TIMEOUT, TIMEOUT_RESET, 32'hFFFF, "TIMEOUT");
    reg_expect(REG_ECC_INJECT, 0, 32'h8077FFFF, "ECC_INJECT");
    reg_expect(REG_STATUS, 1, 32'h7, "STATUS");
    snapshot();
    reg_read(REG_FREE_HANDLES, value);
    if (value != HANDLES && value != HANDLES - POOLED_MAX)
      fail($sformatf("FREE_HANDLES reads %0d after reset", value));
    reg_expect(REG_ECC_CORRECTED, 0, 32'hFFFFFFFF, "ECC_CORRECTED");
    reg_expect(REG_ECC_UNCORRECTABLE, 0, 32'hFFFFFFFF, "ECC_UNCORRECTABLE");
    for (int s = 0; s < STREAMS; s++) begin
      reg_expect(stream_register(s, REG_STREAM_CONTROL), 0, 32'h1, $sformatf("STREAM_CONTROL %0d", s));
      reg_expect(stream_register(s, REG_START_SEQUENCE), 0, 32'hFFF, $sformatf("START_SEQUENCE %0d", s));
      reg_expect(stream_register(s, REG_QUOTA), QUOTA_RESET, 32'h1FFF, $sformatf("QUOTA %0d", s));
      reg_expect(stream_register(s, REG_RELEASE_SEQUENCE), 0, 32'hFFF, $sformatf("RELEASE_SEQUENCE %0d", s));
      for (int offset = 'h110; offset <= 'h124; offset += 4)
        reg_expect(stream_register(s, 12'(offset)), 0, 32'hFFFFFFFF, $sformatf("counter 0x%03h of %0d", offset, s));
    end
    $display("cycle %0d: reset values checked", cycle);

    // Read and write back every writable field
    reg_write(REG_CONTROL, 1);
    reg_expect(REG_CONTROL, 1, 32'h1, "CONTROL");
    reg_write(REG_CONTROL, 0);
    reg_expect(REG_CONTROL, 0, 32'h1, "CONTROL");
    reg_write(REG_TIMEOUT, 32'h0000_A5C3);
    reg_expect(REG_TIMEOUT, 32'hA5C3, 32'hFFFF, "TIMEOUT");
    reg_write(REG_ECC_INJECT, 32'h0075_A5C3);
    reg_expect(REG_ECC_INJECT, 32'h0075_A5C3, 32'h8077FFFF, "ECC_INJECT");
    reg_write(REG_ECC_INJECT, 0);
    for (int s = 0; s < STREAMS; s++) begin
      reg_write(stream_register(s, REG_START_SEQUENCE), 32'hA50 + s);
      reg_write(stream_register(s, REG_QUOTA), 32'h1555 - s);
    end
    for (int s = 0; s < STREAMS; s++) begin
      reg_expect(stream_register(s, REG_START_SEQUENCE), 32'hA50 + s, 32'hFFF, $sformatf("START_SEQUENCE %0d", s));
      reg_expect(stream_register(s, REG_QUOTA), 32'h1555 - s, 32'h1FFF, $sformatf("QUOTA %0d", s));
    end

    // Read-only registers ignore writes, unmapped addresses read 0
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE, 32'hFFFFFFFF, "ID after a write");
    reg_write(stream_register(2, REG_HELD), 32'h55);
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 0, 32'hFFFFFFFF, $sformatf("unmapped 0x%03h", unmapped[i]));
    end

    // Byte lanes of the address are ignored and every size writes the word
    reg_expect(12'h001, ID_VALUE, 32'hFFFFFFFF, "ID at 0x001");
    reg_expect(12'h003, ID_VALUE, 32'hFFFFFFFF, "ID at 0x003");
    u_ahb.transfer(1, 12'h00A, 32'h0000_1234, 3'b000, unused, resp);
    if (resp)
      fail("byte write of TIMEOUT answered ERROR");
    reg_expect(REG_TIMEOUT, 32'h1234, 32'hFFFF, "TIMEOUT after a byte write");
    reg_expect(REG_CONTROL, 0, 32'h1, "CONTROL after writes elsewhere");

    // Restore and run traffic
    reg_write(REG_TIMEOUT, TIMEOUT_RESET);
    for (int s = 0; s < STREAMS; s++)
      reg_write(stream_register(s, REG_QUOTA), QUOTA_RESET);
    random_starts(start);
    enable_all(start);
    for (int s = 0; s < STREAMS; s++)
      start_generator(s, 4, 32);

    // Writes and counter reads while traffic runs
    for (int round = 0; round < 6; round++) begin
      logic [31:0] accepted_before;
      reg_write(REG_CONTROL, round % 2);
      reg_write(REG_TIMEOUT, round % 2 ? 32'h2000 : TIMEOUT_RESET);
      reg_write(stream_register(round, REG_QUOTA), 700);
      reg_write(REG_ECC_INJECT, 32'h0000_0105);
      snapshot();
      reg_read(stream_register(round, REG_ACCEPTED), accepted_before);
      if (accepted_before > expect_accepted[round])
        fail($sformatf("ACCEPTED of stream %0d reads %0d, above the %0d cells sent", round, accepted_before,
                       expect_accepted[round]));
      wait_cycles(300);
      reg_write(stream_register(round, REG_QUOTA), QUOTA_RESET);
    end
    reg_write(REG_CONTROL, 0);
    reg_write(REG_TIMEOUT, TIMEOUT_RESET);
    wait_config();

    // Disable a stream in mid-traffic; it stops at a cell boundary and resumes on enable
    reg_write(stream_register(2, REG_STREAM_CONTROL), 0);
    wait_config();
    wait_cycles(200);
    if (lane_busy[2] && lane_refused[2] < 150)
      fail("disabled stream 2 still takes beats");
    else if (lane_busy[2] && lane_beat[2] != 0)
      fail($sformatf("disabled stream 2 stopped between the two beats of a cell, refused for %0d cycles",
                     lane_refused[2]));
    reg_write(stream_register(2, REG_STREAM_CONTROL), 1);
    wait_config();
    wait_cycles(300);
    drain(6000);
    check_counters(1);
    finish_run();
  endtask

  // Core reset alone in mid-traffic
  task automatic test_core_reset();
    int start [STREAMS];
    int old_handles [$];
    logic [31:0] value;
    logic [31:0] unused;
    bit resp;
    stream_c state;
    int accepted_before;
    int first_before;
    segment_c segment;
    watchdog_cycles = 16000;
    power_on_reset();
    random_starts(start);
    enable_all(start);
    reg_write(REG_TIMEOUT, 32'h0FED);
    reg_write(stream_register(1, REG_QUOTA), 720);
    for (int s = 1; s < STREAMS; s++)
      start_generator(s, 4, 32);

    // Stream 0 leaves the first cell of every segment in its window in the contexts
    first_before = start[0];
    for (int q = 0; q < 256; q++) begin
      segment = new_segment(0, first_before + q, 2, 7);
      queue_cell(0, first_before + q, 0, 0, 32, 0);
    end
    wait_cycles(1500);
    wait_lane_empty(0, 200);

    // Reset with stream 2 between the two beats of a cell
    while (!(lane_busy[2] && lane_beat[2] == 1))
      wait_cycles(1);
    foreach (ready_pool[i])
      if (old_handles.size() < 12)
        old_handles.push_back(ready_pool[i].handle);
    for (int s = 0; s < STREAMS; s++)
      start[s] = (generator_next[s] + 1 + s) & 12'hFFF;
    start[0] = first_before & 12'hFFF;
    $display("cycle %0d: core reset in mid-traffic, during a snapshot", cycle);
    fork
      begin
        u_ahb.write(REG_SNAPSHOT, 1, resp);
        $display("cycle %0d: SNAPSHOT write as the core entered reset answered %s", cycle, resp ? "ERROR" : "OKAY");
      end
      assert_core_reset();
    join
    wait_cycles(8);

    // Core registers answer ERROR while the core is in reset
    u_ahb.read(stream_register(0, REG_RELEASE_SEQUENCE), value, resp);
    if (!resp)
      fail("read of RELEASE_SEQUENCE in core reset answered OKAY");
    u_ahb.write(REG_SNAPSHOT, 1, resp);
    if (!resp)
      fail("SNAPSHOT write in core reset answered OKAY");
    u_ahb.read(REG_SNAPSHOT, value, resp);
    if (!resp)
      fail("SNAPSHOT read in core reset answered OKAY");
    reg_expect(REG_STATUS, 0, 32'h1, "STATUS bit 0 in core reset");
    wait_cycles(30);

    // A beat in the first cycle after the reset is refused until the stream is enabled, and a read
    // presented then waits for ready and finds nothing stored
    void'(queue_segment(0, start[0], 3, 13));
    if (old_handles.size() > 0)
      offer_stale(old_handles.pop_front());
    fork
      release_core_reset();
      begin
        @(posedge fabric_clk);
        #0.5ns;
        u_ahb.start_now = 1;
        u_ahb.read(stream_register(0, REG_HELD), value, resp);
        $display("cycle %0d: HELD read in the first cycle after the core reset answered %s", cycle,
                 resp ? "ERROR" : "OKAY");
      end
    join
    reg_expect(REG_TIMEOUT, 32'h0FED, 32'hFFFF, "TIMEOUT kept through a core reset");
    reg_expect(stream_register(1, REG_QUOTA), 720, 32'h1FFF, "QUOTA kept through a core reset");
    wait_core_ready();
    for (int s = 0; s < STREAMS; s++)
      reg_expect(stream_register(s, REG_STREAM_CONTROL), 0, 32'h1, $sformatf("STREAM_CONTROL %0d after core reset", s));
    wait_cycles(20);
    accepted_before = accepted_cells[0];
    enable_all(start);
    wait_cycles(40);
    if (accepted_cells[0] == accepted_before)
      fail("stream 0 did not take its cell after the enable");

    // A first beat without its second is discarded when the next beat carries another tag
    begin
      cell_t stray;
      stray = make_cell(0, start[0] + 1, 1, 1, 21, 5);
      stray.lone = 1;
      state = streams[0];
      state.lane_queue.push_back(stray);
      void'(queue_segment(0, start[0] + 1, 2, 21));
    end

    // The same sequences again, whose contexts the reset left in the SRAMs, start empty
    for (int q = 2; q < 256; q++)
      void'(queue_segment(0, start[0] + q, 2, 7));

    // Handles from before the reset are no longer stored
    foreach (old_handles[i])
      offer_stale(old_handles[i]);
    for (int s = 1; s < STREAMS; s++)
      start_generator(s, 4, 32);
    wait_cycles(1200);

    // Test mode passes rst_n around the synchronizers, so raising it with rst_n high resets nothing
    #(period_ns * 0.1);
    test_mode = 1;
    $display("cycle %0d: test mode raised in mid-traffic with rst_n high", cycle);
    wait_cycles(40);
    #(period_ns * 0.1);
    test_mode = 0;
    wait_cycles(20);
    reg_expect(REG_STATUS, 1, 32'h1, "STATUS bit 0 after test mode");
    for (int s = 0; s < STREAMS; s++)
      reg_expect(stream_register(s, REG_STREAM_CONTROL), 1, 32'h1, $sformatf("STREAM_CONTROL %0d after test mode", s));
    wait_cycles(200);
    drain(8000);
    check_counters(1);
    bring_up_race();
    finish_run();
  endtask

  function automatic string response_name(bit resp);
    return resp ? "ERROR" : "OKAY";
  endfunction

  // Read SNAPSHOT and FREE_HANDLES at each fabric cycle from the end of a core reset until the core domain is
  // surely up. The ERROR rule is one for every core register, so both must answer alike at every offset, and a
  // read that ends with OKAY must have waited for the snapshot that the bring-up takes by itself.
  task automatic bring_up_race();
    localparam int OFFSETS = 13;
    logic [11:0] targets [2] = '{REG_SNAPSHOT, REG_FREE_HANDLES};
    bit answers [2][OFFSETS];
    realtime edge_time;
    real core_period_ns;
    logic [31:0] value;
    logic [31:0] status;
    bit resp;

    // Lock the fabric clock to four core periods, so that every bring-up meets the same edges
    @(posedge clk);
    edge_time = $realtime;
    @(posedge clk);
    core_period_ns = $realtime - edge_time;
    fabric_half_ns = 2.0 * core_period_ns;
    repeat (4) @(posedge fabric_clk);
    $display("cycle %0d: bring-up race with a fabric period of %0.3f ns", cycle, 2.0 * fabric_half_ns);

    for (int offset = 0; offset < OFFSETS; offset++) begin
      for (int t = 0; t < 2; t++) begin
        assert_core_reset();
        wait_cycles(20);
        repeat (8) @(posedge fabric_clk);
        #0.5ns;
        release_core_reset();
        repeat (offset) @(posedge fabric_clk);
        if (offset > 0)
          #0.5ns;
        u_ahb.start_now = 1;
        u_ahb.read(targets[t], value, resp);
        answers[t][offset] = resp;

        // Read STATUS in the very next transfer
        if (!resp) begin
          u_ahb.start_now = 1;
          reg_read(REG_STATUS, status);
          if (status[2] !== 1'b0)
            fail($sformatf("read of 0x%03h %0d fabric cycles after the core reset ended before its snapshot",
                           targets[t], offset));
        end
        wait_core_ready();
        wait_status_clear(2, "snapshot of the bring-up");
        wait_config();
      end
      $display("cycle %0d: %0d fabric cycles after the core reset, SNAPSHOT answered %0s and FREE_HANDLES %0s", cycle,
               offset, response_name(answers[0][offset]), response_name(answers[1][offset]));
      if (answers[0][offset] != answers[1][offset])
        fail($sformatf("SNAPSHOT and FREE_HANDLES answered unlike %0d fabric cycles after the core reset", offset));
    end

    // The first cycle after the reset is down and the last offset lies past the latest rise of STATUS bit 0
    if (!answers[1][0])
      fail("FREE_HANDLES read in the first cycle after the core reset answered OKAY");
    if (answers[1][OFFSETS-1])
      fail("FREE_HANDLES read after the core domain must be up answered ERROR");
    fabric_half_ns = 1.0;
  endtask

  // Fabric reset alone in mid-traffic and in mid-handshake
  task automatic test_fabric_reset();
    int start [STREAMS];
    logic [31:0] value;
    bit resp;
    watchdog_cycles = 16000;
    power_on_reset();
    random_starts(start);
    enable_all(start);
    for (int s = 0; s < STREAMS; s++)
      start_generator(s, 4, 32);
    wait_cycles(800);

    // Reset right behind a configuration write, with an access in the first cycle after
    reg_write(stream_register(0, REG_QUOTA), 600);
    @(posedge fabric_clk);
    #0.5ns;
    fabric_rst_n = 0;
    $display("cycle %0d: fabric reset in mid-handshake", cycle);
    repeat (10) @(posedge fabric_clk);
    #0.5ns;
    fabric_rst_n = 1;
    u_ahb.start_now = 1;
    u_ahb.read(REG_ID, value, resp);
    if (resp || value !== ID_VALUE)
      fail($sformatf("ID read in the first cycle after the fabric reset gave 0x%08h, %s", value,
                     resp ? "ERROR" : "OKAY"));
    reg_expect(REG_TIMEOUT, TIMEOUT_RESET, 32'hFFFF, "TIMEOUT after fabric reset");
    reg_expect(stream_register(0, REG_QUOTA), QUOTA_RESET, 32'h1FFF, "QUOTA after fabric reset");
    reg_expect(stream_register(0, REG_STREAM_CONTROL), 0, 32'h1, "STREAM_CONTROL after fabric reset");
    wait_config();
    wait_cycles(400);

    // Every stream is now disabled and its lane stopped at a cell boundary
    for (int s = 0; s < STREAMS; s++)
      if (lane_busy[s] && lane_refused[s] < 300)
        fail($sformatf("stream %0d still takes beats after the fabric reset", s));
      else if (lane_busy[s] && lane_beat[s] != 0)
        fail($sformatf("stream %0d stopped between the two beats of a cell after the fabric reset", s));

    // Reset in the middle of a counter read
    fork
      begin
        u_ahb.read(stream_register(3, REG_ACCEPTED), value, resp);
      end
      begin
        @(posedge fabric_clk);
        #0.7ns;
        fabric_rst_n = 0;
        repeat (10) @(posedge fabric_clk);
        #0.5ns;
        fabric_rst_n = 1;
      end
    join
    wait_config();

    // Restart every stream; the engines resume at their own release sequences
    snapshot();
    for (int s = 0; s < STREAMS; s++)
      reg_expect(stream_register(s, REG_RELEASE_SEQUENCE), release_expected[s], 32'hFFF,
                 $sformatf("RELEASE_SEQUENCE of stream %0d after fabric reset", s));
    for (int s = 0; s < STREAMS; s++)
      reg_write(stream_register(s, REG_STREAM_CONTROL), 1);
    wait_config();
    $display("cycle %0d: streams enabled again", cycle);
    wait_cycles(1000);
    drain(8000);
    check_counters(1);
    finish_run();
  endtask

  function automatic bit ports_busy();
    for (int r = 0; r < PORTS; r++) begin
      port_c port;
      port = ports[r];
      if (port_has[r] || port.outstanding.size() != 0)
        return 1;
    end
    return 0;
  endfunction

  // Fill the buffer with single cells and read back one bank, the only one then with room. Every stream sends
  // into it while all ports read it in every cycle, so its cell writes wait in a full write queue.
  task automatic lone_bank_case(int slice, int bank);
    int first [STREAMS];
    int start;
    read_t aside [$];
    host_reading = 0;
    for (int s = 0; s < STREAMS; s++)
      reg_write(stream_register(s, REG_QUOTA), HANDLES);
    wait_config();
    for (int s = 0; s < STREAMS; s++)
      for (int q = 0; q < 256 * BANKS; q++)
        void'(queue_segment(s, generator_next[s]++, 1, 1 + q % 32));
    for (int s = 0; s < STREAMS; s++)
      wait_lane_empty(s, 2000 * BANKS);
    for (int s = 0; s < STREAMS; s++)
      wait_released(s, generator_next[s] - 1, 500);

    // Read back this bank alone
    for (int i = ready_pool.size() - 1; i >= 0; i--)
      if (bank_of(ready_pool[i].handle) != (slice << 2 | bank)) begin
        aside.push_back(ready_pool[i]);
        ready_pool.delete(i);
      end
    host_reading = 1;
    while ((ready_pool.size() != 0 || ports_busy()) && cycle < watchdog_cycles)
      wait_cycles(4);
    host_reading = 0;
    ready_pool = aside;
    $display("cycle %0d: buffer full but for bank %0d of slice %0d", cycle, bank, slice);

    // Send every stream into the bank
    for (int s = 0; s < STREAMS; s++) begin
      first[s] = generator_next[s];
      for (int q = 0; q < 4; q++)
        void'(new_segment(s, first[s] + q, 8, 1 + q));
      generator_next[s] = first[s] + 4;
      for (int i = 0; i < 8; i++)
        for (int q = 0; q < 4; q++)
          queue_cell(s, first[s] + q, i, i == 7, i == 7 ? 1 + q : 32, 0);
    end
    hammer_slice = slice;
    hammer_bank = '{bank, bank, bank};
    hammering = 1;
    start = cycle;
    for (int s = 0; s < STREAMS; s++)
      wait_lane_empty(s, 1500);
    wait_cycles(200);
    hammering = 0;
    $display("cycle %0d: %0d cells sent into the bank while all ports read it for %0d cycles", cycle, STREAMS * 32,
             cycle - start);
    for (int s = 0; s < STREAMS; s++)
      reg_write(stream_register(s, REG_QUOTA), QUOTA_RESET);
    host_reading = 1;
    drain(6000);
  endtask

  // Issue one handle on two ports in the same cycle
  task automatic double_read(read_t request);
    while (port_has[0] || port_has[1])
      wait_cycles(1);
    request.either = 1;
    port_current[0] = request;
    port_current[1] = request;
    port_has[0] = 1;
    port_has[1] = 1;
    wait_cycles(1);
  endtask

  // Meetings of engines, link network, banks and read ports
  task automatic test_protocol();
    int start [STREAMS];
    int base;
    int missing;
    read_t request;
    segment_c segment;
    watchdog_cycles = 20000;
    power_on_reset();
    random_starts(start);
    start[3] = 4090;
    enable_all(start);

    // Cells steered out of a full home slice, read as soon as each descriptor arrives
    reg_write(stream_register(0, REG_QUOTA), 1200);
    wait_config();
    host_reading = 0;
    start_generator(0, 2, 32);
    generator_min_cells[0] = 32;
    wait_cycles(1700);
    generator_stop[0] = 1;
    wait_lane_empty(0, 400);
    for (int q = 0; q < 12; q++)
      void'(queue_segment(1, generator_next[1]++, 1 + q % 3, 5 + q));
    wait_lane_empty(1, 400);
    host_reading = 1;
    drain(6000);
    reg_write(stream_register(0, REG_QUOTA), QUOTA_RESET);
    $display("cycle %0d: steered cells read right after their descriptors, stream 0 in slices 0x%02h", cycle,
             slices_seen[0]);
    if ((slices_seen[0] & 6'h3E) == 0)
      fail("no cell of stream 0 left its home slice");

    // Sequence wrap and context reuse one window apart
    for (int q = 0; q < 300; q++)
      void'(queue_segment(3, generator_next[3]++, 1 + q % 2, 1 + q % 32));
    wait_lane_empty(3, 2000);

    // A duplicate of a complete segment whose descriptor is held back
    descriptor_mode[2] = 1;
    base = generator_next[2];
    void'(queue_segment(2, base, 3, 7));
    generator_next[2] = base + 1;
    wait_lane_empty(2, 200);
    wait_cycles(40);
    queue_cell(2, base, 1, 0, 32, 3);
    wait_lane_empty(2, 200);
    wait_cycles(40);
    descriptor_mode[2] = 0;
    drain(2000);

    // A cell ahead of the window reaches the engine once a timeout moves the window
    reg_write(REG_TIMEOUT, 100);
    wait_config();
    base = generator_next[4];
    missing = base;
    segment = new_segment(4, missing, 2, 2);
    segment.timeout_allowed = 1;
    for (int q = 1; q < 256; q++)
      void'(queue_segment(4, base + q, 1, 3));
    void'(queue_segment(4, base + 256, 1, 4));
    generator_next[4] = base + 257;
    wait_lane_empty(4, 3000);
    drain(3000);
    if (released_by_status[4][STATUS_TIMEOUT] != 1)
      fail($sformatf("stream 4 released %0d segments by timeout, expected 1", released_by_status[4][STATUS_TIMEOUT]));
    reg_write(REG_TIMEOUT, TIMEOUT_RESET);
    wait_config();

    // One handle read on two ports in one cycle
    host_reading = 0;
    for (int q = 0; q < 4; q++)
      void'(queue_segment(5, generator_next[5]++, 1, 9 + q));
    wait_lane_empty(5, 200);
    wait_cycles(60);
    while (ready_pool.size() > 0) begin
      request = ready_pool.pop_front();
      double_read(request);
      wait_cycles(20);
    end
    host_reading = 1;
    drain(2000);
    $display("cycle %0d: %0d reads found their entry already read", cycle, stale_checks);
    if (stale_checks != 4)
      fail($sformatf("%0d of 4 second reads of one handle returned status 3", stale_checks));

    // Guessed handles of one bank at a time, read every cycle, so that they meet cell writes in the
    // write queue and in the cycle the write arrives
    host_reading = 0;
    scavenge_stream = 0;
    scavenge_slice = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      scavenge_bank = bank;
      scavenging = 1;
      for (int q = 0; q < 150; q++)
        void'(queue_segment(0, generator_next[0]++, 1, 1 + q % 32));
      wait_lane_empty(0, 1000);
      wait_cycles(30);
    end
    scavenging = 0;
    wait_cycles(40);
    host_reading = 1;
    drain(3000);
    $display("cycle %0d: guessed handles found %0d cells and %0d empty entries", cycle, scavenge_hits,
             scavenge_misses);
    if (scavenge_hits == 0)
      fail("no guessed handle found a cell");
    check_counters(1);

    // Fill the write queue of the one bank with room
    lone_bank_case(5, 0);
    check_counters(1);
    finish_run();
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "ordering": test_ordering();
      "drops": test_drops();
      "timeout": test_timeout();
      "full": test_full();
      "ecc": test_ecc();
      "idle_wake": test_idle_wake();
      "ahb": test_ahb();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "protocol": test_protocol();
      "starvation": test_starvation();
      default: begin
        fail($sformatf("no test named %s", test_name));
        finish_run();
      end
    endcase
  endtask

  // Run control

  initial begin
    for (int s = 0; s < STREAMS; s++)
      streams[s] = new;
    for (int r = 0; r < PORTS; r++)
      ports[r] = new;
    for (int s = 0; s < STREAMS; s++) begin
      ingress_valid[s] = 0;
      ingress_data[s] = '0;
      ingress_tag[s] = '0;
      descriptor_ready[s] = 0;
      lane_busy[s] = 0;
      lane_hold[s] = 0;
      lane_idle_percent[s] = 0;
      descriptor_mode[s] = 0;
      timeouts_allowed[s] = 0;
      generator_on[s] = 0;
    end
    for (int r = 0; r < PORTS; r++) begin
      read_valid[r] = 0;
      read_handle[r] = '0;
      port_has[r] = 0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    void'($urandom(seed));
    $display("rob_tb: test %s, seed %0d, core period %0.3f ns", test_name, seed, period_ns);
    fork
      forever begin
        #(period_ns / 2.0) clk = 1;
        #(period_ns / 2.0) clk = 0;
      end
      begin
        #0.37ns;
        forever begin
          #(fabric_half_ns * 1ns) fabric_clk = 1;
          #(fabric_half_ns * 1ns) fabric_clk = 0;
        end
      end
      core_loop();
      watchdog();
      run_test();
    join_none
  end

  task automatic watchdog();
    wait (cycle >= watchdog_cycles);
    if (!finished) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
  endtask

  task automatic finish_run();
    finished = 1;
    errors += u_ahb.errors;
    $display("rob_tb: %0d cycles, %0d descriptors, %0d cells read, %0d AHB transfers", cycle,
             descriptors_seen, reads_done, u_ahb.transfers);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("rob_tb: %0d errors", errors);
      $display("BENCH FAIL");

      // Give a failing exit status as well, for make
      $error("testbench found %0d errors", errors);
    end
    $finish;
  endtask

endmodule
