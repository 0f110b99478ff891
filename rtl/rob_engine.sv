// Reassembly engine
module rob_engine (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [2:0]    stream,

  // Stream configuration
  input  logic          stream_enable,
  input  logic [11:0]   start_sequence,
  input  logic [15:0]   timeout_cycles,
  input  logic          lane_waiting,
  output logic [11:0]   release_sequence,

  // Requests from the slice input register
  input  logic          engine_valid,
  input  logic [23:0]   engine_tag,
  input  logic [12:0]   engine_handle,
  output logic          engine_credit,

  // Link writes and frees
  output logic          request_valid,
  output logic          request_free,
  output logic [12:0]   request_handle,
  output logic [12:0]   request_next,
  input  logic          request_credit,
  input  logic          link_ack,

  // Descriptors
  output logic          descriptor_valid,
  output logic [63:0]   descriptor_data,
  input  logic          descriptor_credit,

  // Events
  output logic          event_duplicate,
  output logic          event_window_drop,
  output logic          event_malformed,
  output logic          event_timeout,

  output logic          active
);

  localparam int DEPTH = 4;

  // Request FIFO, oldest at position 0, covered by the engine credits
  logic [DEPTH-1:0] held;
  logic [23:0]      held_tag [DEPTH];
  logic [12:0]      held_handle [DEPTH];
  logic [DEPTH-1:0] held_next;
  logic [1:0]       held_tail;
  logic             pop;

  always_comb begin
    held_next = pop ? {1'b0, held[DEPTH-1:1]} : held;
    held_tail = 2'd0;
    for (int k = DEPTH - 1; k >= 0; k--) begin
      if (!held_next[k]) begin
        held_tail = 2'(k);
      end
    end
    if (engine_valid) begin
      held_next[held_tail] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      held <= held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      for (int k = 0; k < DEPTH - 1; k++) begin
        held_tag[k] <= held_tag[k + 1];
        held_handle[k] <= held_handle[k + 1];
      end
    end
    if (engine_valid) begin
      held_tag[held_tail] <= engine_tag;
      held_handle[held_tail] <= engine_handle;
    end
  end

  // Fields of the request at the head
  logic [11:0] head_sequence;
  logic [4:0]  head_index;
  logic        head_last;
  logic [5:0]  head_bytes;
  logic        head_in_window;

  assign head_sequence = held_tag[0][23:12];
  assign head_index = held_tag[0][11:7];
  assign head_last = held_tag[0][6];
  assign head_bytes = held_tag[0][5:0];
  assign head_in_window = (head_sequence - release_sequence) < 12'd256;

  // Issue a context read when the loop is free; a timeout takes the slot first
  logic        op_valid;
  logic        timeout_request;
  logic        issue_timeout;
  logic        issue_cell;
  logic        issue;
  logic [11:0] issue_sequence;
  logic [2:0]  request_credits;
  logic [255:0] context_valid;

  assign issue_timeout = !op_valid && timeout_request;
  assign issue_cell = !op_valid && !timeout_request && held[0] && request_credits != 3'd0;
  assign issue = issue_timeout || issue_cell;
  assign issue_sequence = issue_timeout ? release_sequence : head_sequence;
  assign pop = issue_cell;

  // Hold the operation for the write-back cycle
  logic        op_timeout;
  logic [11:0] op_sequence;
  logic [4:0]  op_index;
  logic        op_last;
  logic [5:0]  op_bytes;
  logic [12:0] op_handle;
  logic        op_in_window;
  logic        op_context_valid;
  logic [31:0] op_select;
  logic [31:0] op_above;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      op_timeout <= issue_timeout;
      op_sequence <= issue_sequence;
      op_index <= head_index;
      op_last <= head_last && !issue_timeout;
      op_bytes <= head_bytes;
      op_handle <= held_handle[0];
      op_in_window <= head_in_window;
      op_context_valid <= context_valid[issue_sequence[7:0]];
      op_select <= 32'd1 << head_index;
      op_above <= ~((32'd2 << head_index) - 32'd1);
    end
  end

  // Context and bitmap SRAMs: read in the issue cycle, written back in the next
  logic [63:0] context_read;
  logic [63:0] context_new;
  logic [31:0] bitmap_read;
  logic [31:0] bitmap_new;
  logic        context_write;
  logic        bitmap_write;
  logic [7:0]  loop_address;

  assign loop_address = op_valid ? op_sequence[7:0] : issue_sequence[7:0];

  rob_sram_256x64 u_context (
    .clk        (clk),
    .enable     (issue || context_write),
    .write      (op_valid),
    .address    (loop_address),
    .write_data (context_new),
    .read_data  (context_read)
  );

  rob_sram_256x32 u_bitmap (
    .clk        (clk),
    .enable     (issue || bitmap_write),
    .write      (op_valid),
    .address    (loop_address),
    .write_data (bitmap_new),
    .read_data  (bitmap_read)
  );

  // Unpack the context; a generation mismatch reads as an empty context
  logic [3:0]  stored_generation;
  logic [12:0] stored_head;
  logic [12:0] stored_tail;
  logic [5:0]  stored_count;
  logic [4:0]  stored_last_index;
  logic        stored_last_known;
  logic [10:0] stored_bytes;
  logic        stored_closed;
  logic        match;

  assign stored_generation = context_read[3:0];
  assign stored_head = context_read[16:4];
  assign stored_tail = context_read[29:17];
  assign stored_count = context_read[35:30];
  assign stored_last_index = context_read[40:36];
  assign stored_last_known = context_read[41];
  assign stored_bytes = context_read[52:42];
  assign stored_closed = context_read[53];
  assign match = op_context_valid && stored_generation == op_sequence[11:8];

  logic [12:0] head;
  logic [5:0]  count;
  logic [31:0] bitmap;
  logic        last_known;
  logic [10:0] bytes;
  logic        closed;

  assign head = match ? stored_head : 13'd0;
  assign count = match ? stored_count : 6'd0;
  assign bitmap = match ? bitmap_read : 32'd0;
  assign last_known = match && stored_last_known;
  assign bytes = match ? stored_bytes : 11'd0;
  assign closed = match && stored_closed;

  // Classify the cell
  logic cell_op;
  logic duplicate_index;
  logic beyond_last;
  logic window_drop;
  logic duplicate;
  logic accept;
  logic malformed;
  logic first;
  logic link;

  assign cell_op = op_valid && !op_timeout;
  assign duplicate_index = |(bitmap & op_select);
  assign beyond_last = last_known && op_index > stored_last_index;
  assign window_drop = cell_op && !op_in_window;
  assign duplicate = cell_op && op_in_window && (closed || duplicate_index || beyond_last);
  assign accept = cell_op && op_in_window && !closed && !duplicate_index && !beyond_last;
  assign first = count == 6'd0;
  assign link = accept && !first;

  // A last cell below a held index, or a second last cell below the first, makes the segment malformed
  assign malformed = accept && op_last && (last_known || (|(bitmap & op_above)));

  // Test for completion and close the context of a timeout
  logic       last_known_new;
  logic [4:0] last_index_new;
  logic       complete;
  logic       timeout_close;
  logic       close;

  assign last_known_new = last_known || op_last;
  assign last_index_new = op_last ? op_index : stored_last_index;
  assign complete = accept && (malformed || (last_known_new && count == {1'b0, last_index_new}));
  assign timeout_close = op_valid && op_timeout && !closed;
  assign close = complete || timeout_close;

  // Build the context and bitmap to write back
  logic [12:0] head_new;
  logic [5:0]  count_new;
  logic [10:0] bytes_new;

  // Add straight from the SRAM data and choose late, so that the sums run beside the cell checks
  logic [5:0]  stored_count_next;
  logic [10:0] stored_bytes_next;

  assign stored_count_next = stored_count + 6'd1;
  assign stored_bytes_next = stored_bytes + {5'd0, op_bytes};
  assign head_new = (accept && first) ? op_handle : head;
  assign count_new = accept ? (match ? stored_count_next : 6'd1) : count;
  assign bytes_new = accept ? (match ? stored_bytes_next : {5'd0, op_bytes}) : bytes;
  assign context_write = accept || timeout_close;
  assign bitmap_write = context_write;
  assign bitmap_new = accept ? (bitmap | op_select) : bitmap;
  assign context_new = {10'd0, close, bytes_new, last_known_new, last_index_new, count_new,
                        accept ? op_handle : stored_tail, head_new, op_sequence[11:8]};

  // Mark contexts written since reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_valid <= '0;
    end else if (context_write) begin
      context_valid[op_sequence[7:0]] <= 1'b1;
    end
  end

  // Stage the descriptor of a closed segment for the staging SRAM
  logic        stage_valid;
  logic [7:0]  stage_index;
  logic [47:0] stage_descriptor;
  logic [2:0]  status;
  logic [15:0] link_issued;

  always_comb begin
    if (op_timeout) begin
      status = rob_pkg::STATUS_TIMEOUT;
    end else if (malformed) begin
      status = rob_pkg::STATUS_MALFORMED;
    end else begin
      status = rob_pkg::STATUS_COMPLETE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= close;
    end
  end

  always_ff @(posedge clk) begin
    if (close) begin
      stage_index <= op_sequence[7:0];
      stage_descriptor <= {status, stream, bytes_new, count_new, head_new, op_sequence};
    end
  end

  // Issue the link write or the free
  logic request_issue;

  assign request_issue = link || window_drop || duplicate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= request_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (cell_op) begin
      request_free <= !link;
      request_handle <= link ? stored_tail : op_handle;
      request_next <= op_handle;
    end
  end

  // Count request credits and link writes issued
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_credits <= 3'd4;
      link_issued <= '0;
    end else begin
      request_credits <= request_credits - {2'd0, request_issue} + {2'd0, request_credit};
      if (link) begin
        link_issued <= link_issued + 16'd1;
      end
    end
  end

  // Return engine credits and report events; count an opened segment a cycle later, off the loop path
  logic opened;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      opened <= 1'b0;
      engine_credit <= 1'b0;
      event_duplicate <= 1'b0;
      event_window_drop <= 1'b0;
      event_malformed <= 1'b0;
      event_timeout <= 1'b0;
    end else begin
      opened <= accept && first;
      engine_credit <= pop;
      event_duplicate <= duplicate;
      event_window_drop <= window_drop;
      event_malformed <= malformed;
      event_timeout <= timeout_close;
    end
  end

  // Release in sequence order
  logic release_active;

  rob_engine_release u_release (
    .clk               (clk),
    .rst_n             (rst_n),
    .stream_enable     (stream_enable),
    .start_sequence    (start_sequence),
    .timeout_cycles    (timeout_cycles),
    .lane_waiting      (lane_waiting),
    .release_sequence  (release_sequence),
    .stage_valid       (stage_valid),
    .stage_index       (stage_index),
    .stage_data        ({link_issued, stage_descriptor}),
    .segment_opened    (opened),
    .timeout_request   (timeout_request),
    .timeout_issued    (issue_timeout),
    .link_ack          (link_ack),
    .descriptor_valid  (descriptor_valid),
    .descriptor_data   (descriptor_data),
    .descriptor_credit (descriptor_credit),
    .active            (release_active)
  );

  assign active = held[0] || engine_valid || op_valid || opened || stage_valid || request_valid || engine_credit
                  || event_duplicate || event_window_drop || event_malformed || event_timeout || release_active;

endmodule
