// Reorder buffer slice
module rob_slice #(
  parameter int BANKS = 3
) (
  // Clock, reset and test
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [3:0]                scan_in,
  output logic [3:0]                scan_out,
  input  logic [2:0]                slice_id,
  input  logic                      wake,

  // Stream configuration
  input  logic                      gate_override,
  input  logic                      stream_enable,
  input  logic [11:0]               start_sequence,
  input  logic [15:0]               timeout_cycles,
  output logic [11:0]               release_sequence,
  input  logic                      lane_waiting,

  // Engine requests from the home stream
  input  logic                      engine_valid,
  input  logic [23:0]               engine_tag,
  input  logic [12:0]               engine_handle,
  output logic                      engine_credit,

  // Engine link writes and frees to the link network
  output logic                      request_valid,
  output logic                      request_free,
  output logic [12:0]               request_handle,
  output logic [12:0]               request_next,
  input  logic                      request_credit,
  input  logic                      link_ack,

  // Descriptors
  output logic                      descriptor_valid,
  output logic [63:0]               descriptor_data,
  input  logic                      descriptor_credit,

  // Engine events
  output logic                      event_duplicate,
  output logic                      event_window_drop,
  output logic                      event_malformed,
  output logic                      event_timeout,

  // Cell write port
  input  logic                      cell_valid,
  input  logic [1:0]                cell_bank,
  input  logic [7:0]                cell_entry,
  input  logic [287:0]              cell_data,
  input  logic [31:0]               cell_header,
  output logic [BANKS-1:0]          write_credit,

  // Handle pool refill
  input  logic [BANKS-1:0]          pool_request,
  output logic [BANKS-1:0]          pool_fill_valid,
  output logic [BANKS*8-1:0]        pool_fill_entry,
  output logic [9:0]                free_count,

  // Link writes and frees from the link network
  input  logic                      link_valid,
  input  logic [1:0]                link_bank,
  input  logic [7:0]                link_entry,
  input  logic [12:0]               link_next,
  input  logic [2:0]                link_engine,
  output logic [BANKS-1:0]          link_credit,
  output logic [BANKS-1:0]          link_done_valid,
  output logic [BANKS*3-1:0]        link_done_engine,
  input  logic                      free_valid,
  input  logic [1:0]                free_bank,
  input  logic [7:0]                free_entry,

  // Read ports
  input  logic [2:0]                read_valid,
  input  logic [5:0]                read_bank,
  input  logic [23:0]               read_entry,
  output logic [2:0]                read_resp_valid,
  output logic [3*288-1:0]          read_resp_data,
  output logic [3*32-1:0]           read_resp_header,
  output logic [3*13-1:0]           read_resp_next,
  output logic [2:0]                read_resp_not_stored,
  output logic [BANKS-1:0]          bank_busy
);

  // Register reset, wake and configuration on the free-running clock
  logic        reset_n;
  logic [4:0]  settle_count;
  logic        wake_q;
  logic        override_q;
  logic        enable_q;
  logic [11:0] start_q;
  logic [15:0] timeout_q;
  logic        waiting_q;
  logic [29:0] config_seen;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    wake_q <= wake;
    override_q <= gate_override;
    enable_q <= stream_enable;
    start_q <= start_sequence;
    timeout_q <= timeout_cycles;
    waiting_q <= lane_waiting;
    config_seen <= {enable_q, start_q, timeout_q, waiting_q};
  end

  // Keep the root gate open for 16 cycles after reset ends
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      settle_count <= 5'd16;
    end else if (settle_count != 5'd0) begin
      settle_count <= settle_count - 5'd1;
    end
  end

  // Root clock gate
  logic gated_clk;
  logic slice_active;
  logic config_change;
  logic gate_enable;

  assign config_change = config_seen != {enable_q, start_q, timeout_q, waiting_q};
  assign gate_enable = !reset_n || settle_count != 5'd0 || wake_q || override_q || config_change || slice_active;

  rob_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Scan chains are stitched in layout
  assign scan_out = '0;

  // Input registers
  logic         engine_in_valid;
  logic [23:0]  engine_in_tag;
  logic [12:0]  engine_in_handle;
  logic         request_credit_in;
  logic         link_ack_in;
  logic         descriptor_credit_in;
  logic         cell_in_valid;
  logic [1:0]   cell_in_bank;
  logic [7:0]   cell_in_entry;
  logic [287:0] cell_in_data;
  logic [31:0]  cell_in_header;
  logic [BANKS-1:0] pool_request_in;
  logic         link_in_valid;
  logic [1:0]   link_in_bank;
  logic [7:0]   link_in_entry;
  logic [12:0]  link_in_next;
  logic [2:0]   link_in_engine;
  logic         free_in_valid;
  logic [1:0]   free_in_bank;
  logic [7:0]   free_in_entry;
  logic [2:0]   read_in_valid;
  logic [1:0]   read_in_bank [3];
  logic [7:0]   read_in_entry [3];

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      engine_in_valid <= 1'b0;
      request_credit_in <= 1'b0;
      link_ack_in <= 1'b0;
      descriptor_credit_in <= 1'b0;
      cell_in_valid <= 1'b0;
      pool_request_in <= '0;
      link_in_valid <= 1'b0;
      free_in_valid <= 1'b0;
      read_in_valid <= '0;
    end else begin
      engine_in_valid <= engine_valid;
      request_credit_in <= request_credit;
      link_ack_in <= link_ack;
      descriptor_credit_in <= descriptor_credit;
      cell_in_valid <= cell_valid;
      pool_request_in <= pool_request;
      link_in_valid <= link_valid;
      free_in_valid <= free_valid;
      read_in_valid <= read_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (engine_valid) begin
      engine_in_tag <= engine_tag;
      engine_in_handle <= engine_handle;
    end
    if (cell_valid) begin
      cell_in_bank <= cell_bank;
      cell_in_entry <= cell_entry;
      cell_in_data <= cell_data;
      cell_in_header <= cell_header;
    end
    if (link_valid) begin
      link_in_bank <= link_bank;
      link_in_entry <= link_entry;
      link_in_next <= link_next;
      link_in_engine <= link_engine;
    end
    if (free_valid) begin
      free_in_bank <= free_bank;
      free_in_entry <= free_entry;
    end
    for (int r = 0; r < 3; r++) begin
      if (read_valid[r]) begin
        read_in_bank[r] <= read_bank[2*r +: 2];
        read_in_entry[r] <= read_entry[8*r +: 8];
      end
    end
  end

  // Engine
  logic engine_active;

  rob_engine u_engine (
    .clk               (gated_clk),
    .rst_n             (reset_n),
    .stream            (slice_id),
    .stream_enable     (enable_q),
    .start_sequence    (start_q),
    .timeout_cycles    (timeout_q),
    .lane_waiting      (waiting_q),
    .release_sequence  (release_sequence),
    .engine_valid      (engine_in_valid),
    .engine_tag        (engine_in_tag),
    .engine_handle     (engine_in_handle),
    .engine_credit     (engine_credit),
    .request_valid     (request_valid),
    .request_free      (request_free),
    .request_handle    (request_handle),
    .request_next      (request_next),
    .request_credit    (request_credit_in),
    .link_ack          (link_ack_in),
    .descriptor_valid  (descriptor_valid),
    .descriptor_data   (descriptor_data),
    .descriptor_credit (descriptor_credit_in),
    .event_duplicate   (event_duplicate),
    .event_window_drop (event_window_drop),
    .event_malformed   (event_malformed),
    .event_timeout     (event_timeout),
    .active            (engine_active)
  );

  // Steer each read to its bank; the top sends at most one read a bank a cycle
  logic [BANKS-1:0] bank_read_valid;
  logic [7:0]       bank_read_entry [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_read_valid[b] = 1'b0;
      bank_read_entry[b] = '0;
      for (int r = 0; r < 3; r++) begin
        if (read_in_valid[r] && read_in_bank[r] == 2'(b)) begin
          bank_read_valid[b] = 1'b1;
          bank_read_entry[b] = bank_read_entry[b] | read_in_entry[r];
        end
      end
    end
  end

  // Banks
  logic [287:0]     bank_cell [BANKS];
  logic [31:0]      bank_header [BANKS];
  logic [12:0]      bank_next [BANKS];
  logic [BANKS-1:0] bank_not_stored;
  logic [8:0]       bank_free_count [BANKS];
  logic [BANKS-1:0] bank_active;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    rob_bank u_bank (
      .clk              (gated_clk),
      .rst_n            (reset_n),
      .read_valid       (bank_read_valid[b]),
      .read_entry       (bank_read_entry[b]),
      .read_cell        (bank_cell[b]),
      .read_header      (bank_header[b]),
      .read_next        (bank_next[b]),
      .read_not_stored  (bank_not_stored[b]),
      .write_valid      (cell_in_valid && cell_in_bank == 2'(b)),
      .write_entry      (cell_in_entry),
      .write_cell       (cell_in_data),
      .write_header     (cell_in_header),
      .write_credit     (write_credit[b]),
      .free_valid       (free_in_valid && free_in_bank == 2'(b)),
      .free_entry       (free_in_entry),
      .link_valid       (link_in_valid && link_in_bank == 2'(b)),
      .link_entry       (link_in_entry),
      .link_next        (link_in_next),
      .link_engine      (link_in_engine),
      .link_credit      (link_credit[b]),
      .link_done_valid  (link_done_valid[b]),
      .link_done_engine (link_done_engine[3*b +: 3]),
      .pool_request     (pool_request_in[b]),
      .pool_fill_valid  (pool_fill_valid[b]),
      .pool_fill_entry  (pool_fill_entry[8*b +: 8]),
      .free_count       (bank_free_count[b]),
      .bank_busy        (bank_busy[b]),
      .active           (bank_active[b])
    );
  end

  // Follow each read port to its response 4 cycles after the request enters
  logic [2:0] read2_valid;
  logic [2:0] read3_valid;
  logic [1:0] read2_bank [3];
  logic [1:0] read3_bank [3];

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      read2_valid <= '0;
      read3_valid <= '0;
      read_resp_valid <= '0;
    end else begin
      read2_valid <= read_in_valid;
      read3_valid <= read2_valid;
      read_resp_valid <= read3_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int r = 0; r < 3; r++) begin
      read2_bank[r] <= read_in_bank[r];
      read3_bank[r] <= read2_bank[r];
    end
  end

  // Select the bank read register of each port into its output register
  always_ff @(posedge gated_clk) begin
    for (int r = 0; r < 3; r++) begin
      if (read3_valid[r]) begin
        read_resp_not_stored[r] <= 1'b1;
        read_resp_data[288*r +: 288] <= '0;
        read_resp_header[32*r +: 32] <= '0;
        read_resp_next[13*r +: 13] <= '0;
        for (int b = 0; b < BANKS; b++) begin
          if (read3_bank[r] == 2'(b)) begin
            read_resp_not_stored[r] <= bank_not_stored[b];
            read_resp_data[288*r +: 288] <= bank_cell[b];
            read_resp_header[32*r +: 32] <= bank_header[b];
            read_resp_next[13*r +: 13] <= bank_next[b];
          end
        end
      end
    end
  end

  // Sum the free entries of the banks
  logic [9:0] free_sum;

  always_comb begin
    free_sum = '0;
    for (int b = 0; b < BANKS; b++) begin
      free_sum = free_sum + {1'b0, bank_free_count[b]};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      free_count <= 10'(256 * BANKS);
    end else begin
      free_count <= free_sum;
    end
  end

  // Keep the clock while any transfer, queue or output pulse is in flight
  assign slice_active = engine_active || (|bank_active) || engine_in_valid || request_credit_in || link_ack_in
                        || descriptor_credit_in || cell_in_valid || (|pool_request_in) || link_in_valid
                        || free_in_valid || (|read_in_valid) || (|read2_valid) || (|read3_valid)
                        || (|read_resp_valid) || (|write_credit) || (|link_credit) || (|pool_fill_valid);

endmodule
