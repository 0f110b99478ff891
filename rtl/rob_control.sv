// AHB-Lite control and status
module rob_control (
  // Fabric domain, reset already synchronized
  input  logic            fabric_clk,
  input  logic            fabric_rst_n,
  input  logic            ahb_sel,
  input  logic [11:0]     ahb_addr,
  input  logic [1:0]      ahb_trans,
  input  logic            ahb_write,
  input  logic [2:0]      ahb_size,
  input  logic [2:0]      ahb_burst,
  input  logic [3:0]      ahb_prot,
  input  logic [31:0]     ahb_wdata,
  input  logic            ahb_ready,
  output logic            ahb_readyout,
  output logic            ahb_resp,
  output logic [31:0]     ahb_rdata,

  // Core domain, reset already synchronized
  input  logic            clk,
  input  logic            core_rst_n,

  // Configuration, held stable in the core domain
  output logic            gate_override,
  output logic [15:0]     timeout_cycles,
  output logic [5:0]      stream_enable,
  output logic [6*12-1:0] start_sequence,
  output logic [6*13-1:0] quota,
  output logic            ecc_inject_pulse,
  output logic [2:0]      ecc_inject_stream,
  output logic [8:0]      ecc_inject_bit0,
  output logic [8:0]      ecc_inject_bit1,
  output logic            ecc_inject_double,

  // Status and events from the core domain
  input  logic [6*12-1:0] release_sequence,
  input  logic [6*13-1:0] held_count,
  input  logic [12:0]     free_handles,
  input  logic [5:0]      event_accepted,
  input  logic [5:0]      event_duplicate,
  input  logic [5:0]      event_window_drop,
  input  logic [5:0]      event_malformed,
  input  logic [5:0]      event_timeout,
  input  logic [2:0]      event_corrected,
  input  logic [2:0]      event_uncorrectable
);

  localparam int CONFIG_BITS = 1 + 16 + 6 + 6*12 + 6*13 + 3 + 9 + 9 + 1;
  localparam int STATUS_BITS = 6*5*32 + 2*32 + 6*12 + 6*13 + 13;
  localparam logic [CONFIG_BITS-1:0] CONFIG_RESET = {1'b0, 16'h1000, 6'd0, 72'd0, {6{13'd736}}, 3'd0, 9'd0, 9'd0,
                                                     1'b0};

  logic [3:0]             ready_delay;
  logic                   core_ready;
  logic                   core_up;
  logic                   fabric_gate_override;
  logic [15:0]            fabric_timeout_cycles;
  logic [5:0]             fabric_stream_enable;
  logic [6*12-1:0]        fabric_start_sequence;
  logic [6*13-1:0]        fabric_quota;
  logic [2:0]             fabric_ecc_inject_stream;
  logic [8:0]             fabric_ecc_inject_bit0;
  logic [8:0]             fabric_ecc_inject_bit1;
  logic                   fabric_ecc_inject_double;
  logic                   config_written;
  logic                   ecc_arm_written;
  logic                   config_busy;
  logic                   snapshot_request;
  logic                   snapshot_busy;
  logic [6*5*32-1:0]      stream_counters;
  logic [2*32-1:0]        ecc_counters;
  logic [STATUS_BITS-1:0] core_status;
  logic [STATUS_BITS-1:0] snapshot;
  logic [6*5*32-1:0]      snapshot_stream_counters;
  logic [2*32-1:0]        snapshot_ecc_counters;
  logic [6*12-1:0]        snapshot_release_sequence;
  logic [6*13-1:0]        snapshot_held_count;
  logic [12:0]            snapshot_free_handles;

  // Hold core_ready low for 16 cycles after the core reset ends. The fabric samples it through a synchronizer, and
  // a core reset of a cycle or two would otherwise fall between two fabric edges unseen.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ready_delay <= '0;
      core_ready <= 1'b0;
    end else begin
      if (ready_delay != 4'hF) begin
        ready_delay <= ready_delay + 4'd1;
      end
      core_ready <= (ready_delay == 4'hF);
    end
  end

  rob_sync u_core_ready_sync (
    .clk      (fabric_clk),
    .data_in  (core_ready),
    .data_out (core_up)
  );

  rob_ahb_slave u_ahb_slave (
    .fabric_clk                (fabric_clk),
    .fabric_rst_n              (fabric_rst_n),
    .ahb_sel                   (ahb_sel),
    .ahb_addr                  (ahb_addr),
    .ahb_trans                 (ahb_trans),
    .ahb_write                 (ahb_write),
    .ahb_wdata                 (ahb_wdata),
    .ahb_ready                 (ahb_ready),
    .ahb_readyout              (ahb_readyout),
    .ahb_resp                  (ahb_resp),
    .ahb_rdata                 (ahb_rdata),
    .core_up                   (core_up),
    .config_busy               (config_busy),
    .snapshot_busy             (snapshot_busy),
    .gate_override             (fabric_gate_override),
    .timeout_cycles            (fabric_timeout_cycles),
    .stream_enable             (fabric_stream_enable),
    .start_sequence            (fabric_start_sequence),
    .quota                     (fabric_quota),
    .ecc_inject_stream         (fabric_ecc_inject_stream),
    .ecc_inject_bit0           (fabric_ecc_inject_bit0),
    .ecc_inject_bit1           (fabric_ecc_inject_bit1),
    .ecc_inject_double         (fabric_ecc_inject_double),
    .config_written            (config_written),
    .ecc_arm_written           (ecc_arm_written),
    .snapshot_request          (snapshot_request),
    .snapshot_stream_counters  (snapshot_stream_counters),
    .snapshot_ecc_counters     (snapshot_ecc_counters),
    .snapshot_release_sequence (snapshot_release_sequence),
    .snapshot_held_count       (snapshot_held_count),
    .snapshot_free_handles     (snapshot_free_handles)
  );

  rob_config_cdc #(
    .WIDTH       (CONFIG_BITS),
    .RESET_VALUE (CONFIG_RESET)
  ) u_config_cdc (
    .fabric_clk     (fabric_clk),
    .fabric_rst_n   (fabric_rst_n),
    .core_up        (core_up),
    .fabric_config  ({fabric_gate_override, fabric_timeout_cycles, fabric_stream_enable, fabric_start_sequence,
                      fabric_quota, fabric_ecc_inject_stream, fabric_ecc_inject_bit0, fabric_ecc_inject_bit1,
                      fabric_ecc_inject_double}),
    .config_written (config_written),
    .arm_written    (ecc_arm_written),
    .config_busy    (config_busy),
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .core_ready     (core_ready),
    .core_config    ({gate_override, timeout_cycles, stream_enable, start_sequence, quota, ecc_inject_stream,
                      ecc_inject_bit0, ecc_inject_bit1, ecc_inject_double}),
    .arm_pulse      (ecc_inject_pulse)
  );

  rob_event_counters u_event_counters (
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .event_accepted      (event_accepted),
    .event_duplicate     (event_duplicate),
    .event_window_drop   (event_window_drop),
    .event_malformed     (event_malformed),
    .event_timeout       (event_timeout),
    .event_corrected     (event_corrected),
    .event_uncorrectable (event_uncorrectable),
    .stream_counters     (stream_counters),
    .ecc_counters        (ecc_counters)
  );

  // Pack the sampled status
  assign core_status = {free_handles, held_count, release_sequence, ecc_counters, stream_counters};

  rob_status_cdc #(
    .WIDTH (STATUS_BITS)
  ) u_status_cdc (
    .fabric_clk       (fabric_clk),
    .core_up          (core_up),
    .snapshot_request (snapshot_request),
    .snapshot_busy    (snapshot_busy),
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .core_ready       (core_ready),
    .core_status      (core_status),
    .snapshot         (snapshot)
  );

  assign {snapshot_free_handles, snapshot_held_count, snapshot_release_sequence, snapshot_ecc_counters,
          snapshot_stream_counters} = snapshot;

  // Ignore the transfer attributes, because every transfer is taken as a single word
  logic unused_attributes;
  assign unused_attributes = ^{ahb_size, ahb_burst, ahb_prot};

endmodule
