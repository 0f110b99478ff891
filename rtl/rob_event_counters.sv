// Status event counters
module rob_event_counters (
  input  logic              clk,
  input  logic              core_rst_n,

  input  logic [5:0]        event_accepted,
  input  logic [5:0]        event_duplicate,
  input  logic [5:0]        event_window_drop,
  input  logic [5:0]        event_malformed,
  input  logic [5:0]        event_timeout,
  input  logic [2:0]        event_corrected,
  input  logic [2:0]        event_uncorrectable,

  // Counter k of stream s at [(5*s + k)*32 +: 32]: accepted, duplicates, window drops, malformed, timeouts
  output logic [6*5*32-1:0] stream_counters,
  // Corrected in [31:0], uncorrectable in [63:32]
  output logic [2*32-1:0]   ecc_counters
);

  logic [6*5-1:0] stream_events;
  logic [2:0]     corrected;
  logic [2:0]     uncorrectable;
  logic [1:0]     corrected_count;
  logic [1:0]     uncorrectable_count;

  // Register the events next to the counters, which may sit far from their sources
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stream_events <= '0;
      corrected <= '0;
      uncorrectable <= '0;
    end else begin
      for (int s = 0; s < 6; s++) begin
        stream_events[5*s + 0] <= event_accepted[s];
        stream_events[5*s + 1] <= event_duplicate[s];
        stream_events[5*s + 2] <= event_window_drop[s];
        stream_events[5*s + 3] <= event_malformed[s];
        stream_events[5*s + 4] <= event_timeout[s];
      end
      corrected <= event_corrected;
      uncorrectable <= event_uncorrectable;
    end
  end

  // Count the stream events
  for (genvar i = 0; i < 6*5; i++) begin : g_stream
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        stream_counters[i*32 +: 32] <= '0;
      end else if (stream_events[i]) begin
        stream_counters[i*32 +: 32] <= stream_counters[i*32 +: 32] + 32'd1;
      end
    end
  end

  // Sum the ECC events of the three read ports
  assign corrected_count = 2'(corrected[0]) + 2'(corrected[1]) + 2'(corrected[2]);
  assign uncorrectable_count = 2'(uncorrectable[0]) + 2'(uncorrectable[1]) + 2'(uncorrectable[2]);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ecc_counters <= '0;
    end else begin
      ecc_counters[31:0] <= ecc_counters[31:0] + 32'(corrected_count);
      ecc_counters[63:32] <= ecc_counters[63:32] + 32'(uncorrectable_count);
    end
  end

endmodule
