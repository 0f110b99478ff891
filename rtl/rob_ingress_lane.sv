// Ingress lane
module rob_ingress_lane #(
  parameter int STREAM = 0
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          gate_open,

  // Host stream
  input  logic          ingress_valid,
  output logic          ingress_ready,
  input  logic [127:0]  ingress_data,
  input  logic [23:0]   ingress_tag,

  // Stream state
  input  logic          enable,
  input  logic [11:0]   release_sequence,
  input  logic          ecc_arm,
  input  logic [287:0]  ecc_mask,

  // Allocator
  input  logic [2:0]    quota_room,
  input  logic [2:0]    reserve_room,
  output logic          token_want,
  input  logic          token_issue,
  output logic [2:0]    tokens,
  output logic          request,
  input  logic          grant,
  output logic [287:0]  launch_data,
  output logic [31:0]   launch_header,

  // Status
  output logic          lane_waiting,
  output logic          active
);

  logic         gated_clk;
  logic         accepted;

  logic         beat_valid;
  logic [127:0] beat_data;
  logic [23:0]  beat_tag;
  logic         first_valid;
  logic         first_valid_next;
  logic [143:0] first_encoded;
  logic [23:0]  first_tag;
  logic         pair;

  logic [143:0] beat_encoded;
  logic [4:0]   byte_count_minus_one;
  logic [25:0]  header_fields;
  logic [5:0]   header_check;
  logic [287:0] encoded;
  logic [287:0] stored;
  logic         armed;

  logic [1:0]   slot_valid;
  logic [1:0]   slot_valid_next;
  logic [287:0] slot_data [2];
  logic [31:0]  slot_header [2];
  logic [1:0]   slot_hold;
  logic         head;
  logic         tail;
  logic [1:0]   count;
  logic         launch_clk;
  logic [2:0]   tokens_kept;
  logic [4:0]   idle_count;
  logic         idle;
  logic         lane_empty;
  logic         release_tokens;
  logic         release_match;
  logic [1:0]   ready_when;
  logic         reserve_ready;

  assign accepted = ingress_valid && ingress_ready;

  // Gate the beat, pairing and queue storage. The gate opens on ready rather than on a taken beat, so that
  // the port's valid, which arrives late, does not reach the gate's enable.
  rob_clock_gate u_gate (
    .clk         (clk),
    .enable      (ingress_ready || beat_valid || gate_open),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Edge register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accepted;
    end
  end

  // Load the beat on every open cycle, since it is read only in the cycle after its acceptance
  always_ff @(posedge gated_clk) begin
    beat_data <= ingress_data;
    beat_tag <= ingress_tag;
  end

  // Pair two beats with equal tags; a lone older beat is dropped
  assign pair = beat_valid && first_valid && beat_tag == first_tag;
  assign first_valid_next = beat_valid ? !pair : first_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= first_valid_next;
    end
  end

  // Encode each beat as it passes, so that one pair of word encoders serves both
  for (genvar word = 0; word < 2; word++) begin : g_word
    logic [7:0] check;

    rob_secded_encode #(
      .DATA_BITS  (64),
      .CHECK_BITS (8)
    ) u_encode (
      .data  (beat_data[64*word +: 64]),
      .check (check)
    );

    assign beat_encoded[72*word +: 72] = {check, beat_data[64*word +: 64]};
  end

  always_ff @(posedge gated_clk) begin
    if (beat_valid && !pair) begin
      first_encoded <= beat_encoded;
      first_tag <= beat_tag;
    end
  end

  // Join the two beats and encode the header
  assign encoded = {beat_encoded, first_encoded};

  assign byte_count_minus_one = 5'(first_tag[5:0] - 6'd1);
  assign header_fields = {3'(STREAM), byte_count_minus_one, first_tag[6], first_tag[11:7], first_tag[23:12]};

  rob_secded_encode #(
    .DATA_BITS  (26),
    .CHECK_BITS (6)
  ) u_header_encode (
    .data  (header_fields),
    .check (header_check)
  );

  // Flip the injected bits in the next cell after arming
  assign stored = armed ? encoded ^ ecc_mask : encoded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (ecc_arm) begin
      armed <= 1'b1;
    end else if (pair) begin
      armed <= 1'b0;
    end
  end

  // Two-slot cell queue
  assign count = {1'b0, slot_valid[0]} + {1'b0, slot_valid[1]};
  assign tail = slot_valid[head] ? !head : head;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      slot_valid_next[slot] = (slot_valid[slot] && !(grant && head == 1'(slot))) || (pair && tail == 1'(slot));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 2'b00;
      head <= 1'b0;
    end else begin
      slot_valid <= slot_valid_next;
      if (grant) begin
        head <= !head;
      end
    end
  end

  // Judge the window for an arriving cell and for every stored entry each cycle; a slot that a tag mismatch
  // leaves empty keeps a judgement that no request reads
  logic [11:0] arriving_distance;
  logic        arriving_hold;

  assign arriving_distance = first_tag[23:12] - release_sequence;
  assign arriving_hold = arriving_distance >= 12'd256 && arriving_distance < 12'd2048;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic [11:0] distance;

    always_ff @(posedge gated_clk) begin
      if (pair && tail == 1'(slot)) begin
        slot_data[slot] <= stored;
        slot_header[slot] <= {header_check, header_fields};
      end
    end

    assign distance = slot_header[slot][11:0] - release_sequence;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_hold[slot] <= 1'b0;
      end else if (beat_valid && first_valid && tail == 1'(slot)) begin
        slot_hold[slot] <= arriving_hold;
      end else begin
        slot_hold[slot] <= distance >= 12'd256 && distance < 12'd2048;
      end
    end
  end

  // Ask for a handle
  assign request = slot_valid[head] && !slot_hold[head];

  // Copy the head cell into the launch register in every cycle that it waits, so that the crossbar switches
  // a register in the cycle after the grant instead of a slot picked by it
  rob_clock_gate u_launch_gate (
    .clk         (clk),
    .enable      (slot_valid[head] || gate_open),
    .test_enable (scan_en),
    .gated_clk   (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    launch_data <= slot_data[head];
    launch_header <= slot_header[head];
  end

  // Hold a token, a handle reserved in the pools, for every cell taken and one more
  assign tokens_kept = tokens + 3'(token_issue);
  assign idle = idle_count == 5'd16;
  assign token_want = enable && !idle && tokens < 3'd4;

  // Give the tokens back once the stream has been quiet for 16 cycles with the lane empty
  assign lane_empty = count == 2'd0 && !beat_valid && !first_valid;
  assign release_tokens = (idle || !enable) && lane_empty && !accepted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tokens <= 3'd0;
      idle_count <= 5'd0;
    end else begin
      if (ingress_valid || !enable) begin
        idle_count <= 5'd0;
      end else if (!idle) begin
        idle_count <= idle_count + 5'd1;
      end
      if (release_tokens) begin
        tokens <= 3'd0;
      end else begin
        tokens <= tokens_kept - 3'(grant);
      end
    end
  end

  // Work out the next ready both for a beat taken in this cycle and for none, so that the port's valid, which
  // arrives late, only picks one. Ready holds room for every beat that can arrive before it falls, a token for
  // its cell and quota room. The partner of a lone first beat needs no token or quota of its own, and it is
  // taken after the stream is disabled so that ingress stops at a cell boundary.
  always_comb begin
    reserve_ready = 1'b0;
    for (int taken = 0; taken < 2; taken++) begin
      logic [1:0] cells_kept;
      logic [2:0] beats_kept;
      logic       mid_cell;
      logic       room;
      logic       fits;

      cells_kept = count + 2'(pair) + 2'(taken == 1 || first_valid_next);
      beats_kept = 3'(taken) + 3'(first_valid_next) + 3'({count + 2'(pair), 1'b0});
      mid_cell = taken == 1 ? !first_valid_next : first_valid_next;
      room = !((idle || !enable) && lane_empty && taken == 0) && (grant ? beats_kept <= 3'd6 : beats_kept <= 3'd4);
      fits = enable && tokens_kept > 3'(cells_kept);
      ready_when[taken] = room && (mid_cell || (fits && 3'(cells_kept) < quota_room));
      if (taken == 0) begin
        reserve_ready = room && fits && 3'(cells_kept) < reserve_room;
      end
    end
  end

  // At quota, take only a waiting beat of the segment at the release sequence, within the reserve; the tag
  // compare comes last, since the tag arrives late
  assign release_match = ingress_valid && ingress_tag[23:12] == release_sequence;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_ready <= 1'b0;
      lane_waiting <= 1'b0;
    end else begin
      ingress_ready <= accepted ? ready_when[1] : ready_when[0] || (reserve_ready && release_match);
      lane_waiting <= slot_valid[head] && slot_hold[head];
    end
  end

  assign active = beat_valid || first_valid || |slot_valid || lane_waiting;

endmodule
