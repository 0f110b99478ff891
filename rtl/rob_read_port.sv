// Read port
module rob_read_port
  import rob_pkg::*;
#(
  parameter int BANKS = 3,
  parameter logic [11:0] COLUMNS = 12'h000
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              gate_open,

  // Host request
  input  logic              read_valid,
  output logic              read_ready,
  input  logic [12:0]       read_handle,

  // Queue head and its bank, settled against the other ports
  output logic              head_valid,
  output logic [6*BANKS-1:0] head_bank,
  input  logic              leave,

  // Requests to the slices
  output logic [5:0]        slice_read_valid,
  output logic [6*2-1:0]    slice_read_bank,
  output logic [6*8-1:0]    slice_read_entry,

  // Responses from the slices
  input  logic [5:0]        slice_resp_valid,
  input  logic [6*288-1:0]  slice_resp_data,
  input  logic [6*32-1:0]   slice_resp_header,
  input  logic [6*13-1:0]   slice_resp_next,
  input  logic [5:0]        slice_resp_not_stored,

  // Host response
  output logic              resp_valid,
  output logic [255:0]      resp_data,
  output logic [23:0]       resp_tag,
  output logic [12:0]       resp_next,
  output logic [1:0]        resp_status,

  // Events, frees and wake
  output logic              event_corrected,
  output logic              event_uncorrectable,
  output logic              free_valid,
  output logic [2:0]        free_stream,
  output logic [5:0]        pending
);

  localparam int RETURN_STAGES = 2;
  localparam int LOCAL_STAGES = 9;

  logic              accepted;
  logic [1:0]        slot_valid;
  logic [12:0]       slot_handle [2];
  logic [6*BANKS-1:0] slot_bank [2];
  logic [6*BANKS-1:0] request_bank;
  logic [9:0]        head_address;
  logic              head;
  logic              tail;
  logic [1:0]        count;
  logic [1:0]        kept;
  logic              leave_routable;
  logic              local_not_stored;
  logic [5:0]        queued;
  logic [5:0]        in_flight;

  logic              east_valid;
  logic              east_not_stored;
  logic [287:0]      east_data;
  logic [31:0]       east_header;
  logic [12:0]       east_next;

  logic              response_load;
  logic              response_not_stored;
  logic              response_clk;
  logic [255:0]      corrected_data;
  logic [3:0]        word_corrected;
  logic [3:0]        word_uncorrectable;
  logic [25:0]       header_fields;
  logic              header_corrected;
  logic              header_uncorrectable;
  logic [1:0]        status;

  assign accepted = read_valid && read_ready;

  // Two-entry request queue at the east edge
  assign count = {1'b0, slot_valid[0]} + {1'b0, slot_valid[1]};
  assign tail = slot_valid[head] ? !head : head;
  assign head_valid = slot_valid[head];
  assign head_address = slot_handle[head][9:0];
  assign head_bank = slot_bank[head];
  assign kept = count + 2'(accepted);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 2'b00;
      head <= 1'b0;
      read_ready <= 1'b0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        slot_valid[slot] <= (slot_valid[slot] && !(leave && head == 1'(slot))) || (accepted && tail == 1'(slot));
      end
      if (leave) begin
        head <= !head;
      end
      read_ready <= leave ? kept <= 2'd2 : kept <= 2'd1;
    end
  end

  // Decode the bank of each request as it enters, so that the heads are compared bank by bank; a handle
  // outside the block has none
  always_comb begin
    request_bank = '0;
    if (read_handle[12:10] < 3'd6 && int'(read_handle[9:8]) < BANKS) begin
      request_bank[int'(read_handle[12:10]) * BANKS + int'(read_handle[9:8])] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (accepted && tail == 1'(slot)) begin
        slot_handle[slot] <= read_handle;
        slot_bank[slot] <= request_bank;
      end
    end
  end

  assign leave_routable = |head_bank;
  assign local_not_stored = leave && !leave_routable;

  // Delay each request so that every column answers in the same cycle
  for (genvar column = 0; column < 3; column++) begin : g_request
    localparam int STAGES = 2 + column;

    logic [1:0]  stage_valid [STAGES];
    logic [9:0]  request_address;
    logic [5:0]  column_flight;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        for (int stage = 0; stage < STAGES; stage++) begin
          stage_valid[stage] <= 2'b00;
        end
      end else begin
        for (int slice = 0; slice < 6; slice++) begin
          if (int'(COLUMNS[2*slice +: 2]) == column) begin
            stage_valid[0][slice / 3] <= leave && |head_bank[slice*BANKS +: BANKS];
          end
        end
        for (int stage = 1; stage < STAGES; stage++) begin
          stage_valid[stage] <= stage_valid[stage-1];
        end
      end
    end

    rob_delay #(
      .WIDTH  (10),
      .STAGES (STAGES),
      .RESET  (1'b0)
    ) u_request (
      .clk      (clk),
      .rst_n    (rst_n),
      .data_in  (head_address),
      .data_out (request_address)
    );

    always_comb begin
      column_flight = '0;
      for (int slice = 0; slice < 6; slice++) begin
        if (int'(COLUMNS[2*slice +: 2]) == column) begin
          for (int stage = 0; stage < STAGES; stage++) begin
            column_flight[slice] = column_flight[slice] || stage_valid[stage][slice / 3];
          end
        end
      end
    end

    for (genvar slice = 0; slice < 6; slice++) begin : g_slice
      if (int'(COLUMNS[2*slice +: 2]) == column) begin : g_here
        assign slice_read_valid[slice] = stage_valid[STAGES-1][slice / 3];
        assign slice_read_bank[2*slice +: 2] = request_address[9:8];
        assign slice_read_entry[8*slice +: 8] = request_address[7:0];
      end
    end
  end

  always_comb begin
    in_flight = g_request[0].column_flight | g_request[1].column_flight | g_request[2].column_flight;
    for (int slice = 0; slice < 6; slice++) begin
      queued[slice] = (slot_valid[0] && int'(slot_handle[0][12:10]) == slice)
                   || (slot_valid[1] && int'(slot_handle[1][12:10]) == slice);
    end
  end

  assign pending = queued | in_flight;

  // Collect the answer column by column on the way east, and register it once more at the east band ahead of
  // the decoder; an idle stage reloads zero, so no mask is needed
  for (genvar stage = 0; stage <= RETURN_STAGES; stage++) begin : g_return
    logic         prior_valid;
    logic         prior_not_stored;
    logic [287:0] prior_data;
    logic [31:0]  prior_header;
    logic [12:0]  prior_next;
    logic         merge_valid;
    logic         merge_not_stored;
    logic [287:0] merge_data;
    logic [31:0]  merge_header;
    logic [12:0]  merge_next;

    if (stage == 0) begin : g_west
      assign prior_valid = 1'b0;
      assign prior_not_stored = 1'b0;
      assign prior_data = '0;
      assign prior_header = '0;
      assign prior_next = '0;
    end else begin : g_east
      assign prior_valid = g_return[stage-1].valid;
      assign prior_not_stored = g_return[stage-1].not_stored;
      assign prior_data = g_return[stage-1].data;
      assign prior_header = g_return[stage-1].header;
      assign prior_next = g_return[stage-1].next;
    end

    always_comb begin
      merge_valid = prior_valid;
      merge_not_stored = prior_not_stored;
      merge_data = prior_data;
      merge_header = prior_header;
      merge_next = prior_next;
      for (int slice = 0; slice < 6; slice++) begin
        if (int'(COLUMNS[2*slice +: 2]) == stage && slice_resp_valid[slice]) begin
          merge_valid = 1'b1;
          merge_not_stored = merge_not_stored | slice_resp_not_stored[slice];
          merge_data = merge_data | slice_resp_data[288*slice +: 288];
          merge_header = merge_header | slice_resp_header[32*slice +: 32];
          merge_next = merge_next | slice_resp_next[13*slice +: 13];
        end
      end
    end

    // Stage register
    logic         stage_clk;
    logic         valid;
    logic         not_stored;
    logic [287:0] data;
    logic [31:0]  header;
    logic [12:0]  next;

    rob_clock_gate u_gate (
      .clk         (clk),
      .enable      (merge_valid || valid || gate_open),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= merge_valid;
      end
    end

    always_ff @(posedge stage_clk) begin
      not_stored <= merge_not_stored;
      data <= merge_data;
      header <= merge_header;
      next <= merge_next;
    end
  end

  assign east_valid = g_return[RETURN_STAGES].valid;
  assign east_not_stored = g_return[RETURN_STAGES].not_stored;
  assign east_data = g_return[RETURN_STAGES].data;
  assign east_header = g_return[RETURN_STAGES].header;
  assign east_next = g_return[RETURN_STAGES].next;

  // Answer a handle outside the block without a slice
  rob_delay #(
    .WIDTH  (1),
    .STAGES (LOCAL_STAGES),
    .RESET  (1'b1)
  ) u_local (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (local_not_stored),
    .data_out (response_not_stored)
  );

  // Decode and correct the cell and its header
  for (genvar word = 0; word < 4; word++) begin : g_word
    rob_secded_decode #(
      .DATA_BITS  (64),
      .CHECK_BITS (8)
    ) u_decode (
      .data_in       (east_data[72*word +: 64]),
      .check_in      (east_data[72*word+64 +: 8]),
      .data_out      (corrected_data[64*word +: 64]),
      .corrected     (word_corrected[word]),
      .uncorrectable (word_uncorrectable[word])
    );
  end

  rob_secded_decode #(
    .DATA_BITS  (26),
    .CHECK_BITS (6)
  ) u_header_decode (
    .data_in       (east_header[25:0]),
    .check_in      (east_header[31:26]),
    .data_out      (header_fields),
    .corrected     (header_corrected),
    .uncorrectable (header_uncorrectable)
  );

  always_comb begin
    if (response_not_stored || east_not_stored) begin
      status = READ_NOT_STORED;
    end else if (|word_uncorrectable || header_uncorrectable) begin
      status = READ_UNCORRECTABLE;
    end else if (|word_corrected || header_corrected) begin
      status = READ_CORRECTED;
    end else begin
      status = READ_CLEAN;
    end
  end

  // Response register
  assign response_load = east_valid || response_not_stored;

  rob_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_load || gate_open),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_valid <= 1'b0;
      event_corrected <= 1'b0;
      event_uncorrectable <= 1'b0;
      free_valid <= 1'b0;
      free_stream <= 3'd0;
    end else begin
      resp_valid <= response_load;
      event_corrected <= response_load && status == READ_CORRECTED;
      event_uncorrectable <= response_load && status == READ_UNCORRECTABLE;
      free_valid <= response_load && status != READ_NOT_STORED;
      free_stream <= header_fields[25:23];
    end
  end

  always_ff @(posedge response_clk) begin
    resp_data <= corrected_data;
    resp_tag <= {header_fields[11:0], header_fields[16:12], header_fields[17], 6'(header_fields[22:18]) + 6'd1};
    resp_next <= east_next;
    resp_status <= status;
  end

endmodule
