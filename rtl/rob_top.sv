// Reorder buffer top level
module rob_top (
  // Clocks, resets and test
  input  logic          clk,
  input  logic          rst_n,
  input  logic          fabric_clk,
  input  logic          fabric_rst_n,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [29:0]   scan_in,
  output logic [29:0]   scan_out,

  // Ingress streams
  input  logic          ingress0_valid,
  output logic          ingress0_ready,
  input  logic [127:0]  ingress0_data,
  input  logic [23:0]   ingress0_tag,
  input  logic          ingress1_valid,
  output logic          ingress1_ready,
  input  logic [127:0]  ingress1_data,
  input  logic [23:0]   ingress1_tag,
  input  logic          ingress2_valid,
  output logic          ingress2_ready,
  input  logic [127:0]  ingress2_data,
  input  logic [23:0]   ingress2_tag,
  input  logic          ingress3_valid,
  output logic          ingress3_ready,
  input  logic [127:0]  ingress3_data,
  input  logic [23:0]   ingress3_tag,
  input  logic          ingress4_valid,
  output logic          ingress4_ready,
  input  logic [127:0]  ingress4_data,
  input  logic [23:0]   ingress4_tag,
  input  logic          ingress5_valid,
  output logic          ingress5_ready,
  input  logic [127:0]  ingress5_data,
  input  logic [23:0]   ingress5_tag,

  // Read ports
  input  logic          read0_valid,
  output logic          read0_ready,
  input  logic [12:0]   read0_handle,
  output logic          read0_resp_valid,
  output logic [255:0]  read0_resp_data,
  output logic [23:0]   read0_resp_tag,
  output logic [12:0]   read0_resp_next,
  output logic [1:0]    read0_resp_status,
  input  logic          read1_valid,
  output logic          read1_ready,
  input  logic [12:0]   read1_handle,
  output logic          read1_resp_valid,
  output logic [255:0]  read1_resp_data,
  output logic [23:0]   read1_resp_tag,
  output logic [12:0]   read1_resp_next,
  output logic [1:0]    read1_resp_status,
  input  logic          read2_valid,
  output logic          read2_ready,
  input  logic [12:0]   read2_handle,
  output logic          read2_resp_valid,
  output logic [255:0]  read2_resp_data,
  output logic [23:0]   read2_resp_tag,
  output logic [12:0]   read2_resp_next,
  output logic [1:0]    read2_resp_status,

  // Descriptors
  output logic          descriptor0_valid,
  input  logic          descriptor0_ready,
  output logic [63:0]   descriptor0_data,
  output logic          descriptor1_valid,
  input  logic          descriptor1_ready,
  output logic [63:0]   descriptor1_data,
  output logic          descriptor2_valid,
  input  logic          descriptor2_ready,
  output logic [63:0]   descriptor2_data,
  output logic          descriptor3_valid,
  input  logic          descriptor3_ready,
  output logic [63:0]   descriptor3_data,
  output logic          descriptor4_valid,
  input  logic          descriptor4_ready,
  output logic [63:0]   descriptor4_data,
  output logic          descriptor5_valid,
  input  logic          descriptor5_ready,
  output logic [63:0]   descriptor5_data,

  // AHB-Lite slave on fabric_clk
  input  logic          ahb_sel,
  input  logic [11:0]   ahb_addr,
  input  logic [1:0]    ahb_trans,
  input  logic          ahb_write,
  input  logic [2:0]    ahb_size,
  input  logic [2:0]    ahb_burst,
  input  logic [3:0]    ahb_prot,
  input  logic [31:0]   ahb_wdata,
  input  logic          ahb_ready,
  output logic          ahb_readyout,
  output logic          ahb_resp,
  output logic [31:0]   ahb_rdata
);

  // Slice geometry: slices 0 to 2 stand west to east in one row, 3 to 5 in the other
  localparam int BANKS = 3;
  localparam int BANK_COUNT = 6 * BANKS;
  localparam int ENGINE_QUEUE_DEPTH = 6;
  localparam logic [11:0] COLUMNS = {2'd2, 2'd1, 2'd0, 2'd2, 2'd1, 2'd0};

  // Ports as vectors
  logic [5:0]         ingress_valid;
  logic [5:0]         ingress_ready;
  logic [6*128-1:0]   ingress_data;
  logic [6*24-1:0]    ingress_tag;
  logic [2:0]         read_valid;
  logic [2:0]         read_ready;
  logic [3*13-1:0]    read_handle;
  logic [2:0]         read_resp_valid;
  logic [3*256-1:0]   read_resp_data;
  logic [3*24-1:0]    read_resp_tag;
  logic [3*13-1:0]    read_resp_next;
  logic [3*2-1:0]     read_resp_status;
  logic [5:0]         descriptor_valid;
  logic [5:0]         descriptor_ready;
  logic [6*64-1:0]    descriptor_data;

  assign ingress_valid = {ingress5_valid, ingress4_valid, ingress3_valid, ingress2_valid, ingress1_valid, ingress0_valid};
  assign ingress_data = {ingress5_data, ingress4_data, ingress3_data, ingress2_data, ingress1_data, ingress0_data};
  assign ingress_tag = {ingress5_tag, ingress4_tag, ingress3_tag, ingress2_tag, ingress1_tag, ingress0_tag};
  assign {ingress5_ready, ingress4_ready, ingress3_ready, ingress2_ready, ingress1_ready, ingress0_ready} = ingress_ready;

  assign read_valid = {read2_valid, read1_valid, read0_valid};
  assign read_handle = {read2_handle, read1_handle, read0_handle};
  assign {read2_ready, read1_ready, read0_ready} = read_ready;
  assign {read2_resp_valid, read1_resp_valid, read0_resp_valid} = read_resp_valid;
  assign {read2_resp_data, read1_resp_data, read0_resp_data} = read_resp_data;
  assign {read2_resp_tag, read1_resp_tag, read0_resp_tag} = read_resp_tag;
  assign {read2_resp_next, read1_resp_next, read0_resp_next} = read_resp_next;
  assign {read2_resp_status, read1_resp_status, read0_resp_status} = read_resp_status;

  assign descriptor_ready = {descriptor5_ready, descriptor4_ready, descriptor3_ready, descriptor2_ready,
                             descriptor1_ready, descriptor0_ready};
  assign {descriptor5_valid, descriptor4_valid, descriptor3_valid, descriptor2_valid, descriptor1_valid,
          descriptor0_valid} = descriptor_valid;
  assign {descriptor5_data, descriptor4_data, descriptor3_data, descriptor2_data, descriptor1_data,
          descriptor0_data} = descriptor_data;

  // Reset synchronizers
  logic core_reset_sync_n;
  logic fabric_reset_n;

  rob_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_sync_n)
  );

  rob_reset_sync u_fabric_reset_sync (
    .clk         (fabric_clk),
    .reset_n_in  (fabric_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (fabric_reset_n)
  );

  // Assert reset everywhere at the next edge, but release the slices two cycles ahead of the top's own logic,
  // so that they can take the first transfer
  logic       reset_stage1;
  logic       reset_stage2;
  logic       reset_stage3;
  logic [5:0] slice_reset_n;
  logic       lane_reset_n;
  logic       allocator_reset_n;
  logic       crossbar_reset_n;
  logic       network_reset_n;
  logic       read_reset_n;
  logic       east_reset_n;
  logic       control_reset_n;
  logic       spine_reset_n;

  always_ff @(posedge clk) begin
    reset_stage1 <= core_reset_sync_n;
    reset_stage2 <= reset_stage1;
    reset_stage3 <= reset_stage2;
    slice_reset_n <= {6{reset_stage1 && core_reset_sync_n}};
    lane_reset_n <= reset_stage3 && core_reset_sync_n;
    allocator_reset_n <= reset_stage3 && core_reset_sync_n;
    crossbar_reset_n <= reset_stage3 && core_reset_sync_n;
    network_reset_n <= reset_stage3 && core_reset_sync_n;
    read_reset_n <= reset_stage3 && core_reset_sync_n;
    east_reset_n <= reset_stage3 && core_reset_sync_n;
    control_reset_n <= reset_stage3 && core_reset_sync_n;
    spine_reset_n <= reset_stage3 && core_reset_sync_n;
  end

  // Hold the clock gates open in reset, for 16 cycles after it and on request
  logic [4:0] open_count;
  logic       gate_override;
  logic       gate_override_top;
  logic       gate_open;

  always_ff @(posedge clk) begin
    if (!spine_reset_n) begin
      open_count <= 5'd16;
      gate_override_top <= 1'b0;
      gate_open <= 1'b1;
    end else begin
      if (open_count != 5'd0) begin
        open_count <= open_count - 5'd1;
      end
      gate_override_top <= gate_override;
      gate_open <= open_count != 5'd0 || gate_override_top;
    end
  end

  // Control unit
  logic [15:0]     timeout_cycles;
  logic [5:0]      stream_enable;
  logic [6*12-1:0] start_sequence;
  logic [6*13-1:0] quota;
  logic            ecc_inject_pulse;
  logic [2:0]      ecc_inject_stream;
  logic [8:0]      ecc_inject_bit0;
  logic [8:0]      ecc_inject_bit1;
  logic            ecc_inject_double;
  logic [6*12-1:0] control_release_sequence;
  logic [6*13-1:0] control_held_count;
  logic [12:0]     free_handles;
  logic [5:0]      control_accepted;
  logic [5:0]      control_duplicate;
  logic [5:0]      control_window_drop;
  logic [5:0]      control_malformed;
  logic [5:0]      control_timeout;
  logic [2:0]      control_corrected;
  logic [2:0]      control_uncorrectable;

  rob_control u_control (
    .fabric_clk          (fabric_clk),
    .fabric_rst_n        (fabric_reset_n),
    .ahb_sel             (ahb_sel),
    .ahb_addr            (ahb_addr),
    .ahb_trans           (ahb_trans),
    .ahb_write           (ahb_write),
    .ahb_size            (ahb_size),
    .ahb_burst           (ahb_burst),
    .ahb_prot            (ahb_prot),
    .ahb_wdata           (ahb_wdata),
    .ahb_ready           (ahb_ready),
    .ahb_readyout        (ahb_readyout),
    .ahb_resp            (ahb_resp),
    .ahb_rdata           (ahb_rdata),
    .clk                 (clk),
    .core_rst_n          (control_reset_n),
    .gate_override       (gate_override),
    .timeout_cycles      (timeout_cycles),
    .stream_enable       (stream_enable),
    .start_sequence      (start_sequence),
    .quota               (quota),
    .ecc_inject_pulse    (ecc_inject_pulse),
    .ecc_inject_stream   (ecc_inject_stream),
    .ecc_inject_bit0     (ecc_inject_bit0),
    .ecc_inject_bit1     (ecc_inject_bit1),
    .ecc_inject_double   (ecc_inject_double),
    .release_sequence    (control_release_sequence),
    .held_count          (control_held_count),
    .free_handles        (free_handles),
    .event_accepted      (control_accepted),
    .event_duplicate     (control_duplicate),
    .event_window_drop   (control_window_drop),
    .event_malformed     (control_malformed),
    .event_timeout       (control_timeout),
    .event_corrected     (control_corrected),
    .event_uncorrectable (control_uncorrectable)
  );

  // Register the slice configuration once on its way from the control unit
  localparam int CONFIG_BITS = 1 + 16 + 12 + 1;

  logic [CONFIG_BITS-1:0] slice_config [6];

  always_ff @(posedge clk) begin
    if (!spine_reset_n) begin
      for (int slice = 0; slice < 6; slice++) begin
        slice_config[slice] <= '0;
      end
    end else begin
      for (int slice = 0; slice < 6; slice++) begin
        slice_config[slice] <= {gate_override, timeout_cycles, start_sequence[12*slice +: 12], stream_enable[slice]};
      end
    end
  end

  // Lane configuration at the west edge
  logic [5:0]      lane_enable_near;
  logic [5:0]      lane_enable;
  logic [6*13-1:0] lane_quota;
  logic            ecc_pulse_west;
  logic [2:0]      ecc_stream_west;
  logic [8:0]      ecc_bit0_west;
  logic [8:0]      ecc_bit1_west;
  logic            ecc_double_west;
  logic [287:0]    ecc_mask;
  logic [5:0]      ecc_arm;

  rob_delay #(
    .WIDTH  (6 + 6*13),
    .STAGES (2)
  ) u_lane_config (
    .clk      (clk),
    .rst_n    (lane_reset_n),
    .data_in  ({stream_enable, quota}),
    .data_out ({lane_enable_near, lane_quota})
  );

  // Open a lane only once its copy of the release sequence follows the engine
  rob_delay #(
    .WIDTH  (6),
    .STAGES (8)
  ) u_lane_enable (
    .clk      (clk),
    .rst_n    (lane_reset_n),
    .data_in  (lane_enable_near),
    .data_out (lane_enable)
  );

  // Decode the injection mask ahead of the arming pulse
  rob_delay #(
    .WIDTH  (3 + 9 + 9 + 1),
    .STAGES (1)
  ) u_ecc_config (
    .clk      (clk),
    .rst_n    (lane_reset_n),
    .data_in  ({ecc_inject_stream, ecc_inject_bit0, ecc_inject_bit1, ecc_inject_double}),
    .data_out ({ecc_stream_west, ecc_bit0_west, ecc_bit1_west, ecc_double_west})
  );

  rob_delay #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_ecc_pulse (
    .clk      (clk),
    .rst_n    (lane_reset_n),
    .data_in  (ecc_inject_pulse),
    .data_out (ecc_pulse_west)
  );

  always_ff @(posedge clk) begin
    if (!lane_reset_n) begin
      ecc_mask <= '0;
      ecc_arm <= '0;
    end else begin
      for (int index = 0; index < 288; index++) begin
        ecc_mask[index] <= int'(ecc_bit0_west) == index || (ecc_double_west && int'(ecc_bit1_west) == index);
      end
      for (int stream = 0; stream < 6; stream++) begin
        ecc_arm[stream] <= ecc_pulse_west && int'(ecc_stream_west) == stream;
      end
    end
  end

  // Slice signals
  logic [5:0]               slice_engine_valid;
  logic [6*24-1:0]          slice_engine_tag;
  logic [6*13-1:0]          slice_engine_handle;
  logic [5:0]               slice_engine_credit;
  logic [5:0]               slice_request_valid;
  logic [5:0]               slice_request_free;
  logic [6*13-1:0]          slice_request_handle;
  logic [6*13-1:0]          slice_request_next;
  logic [5:0]               slice_request_credit;
  logic [5:0]               slice_link_ack;
  logic [5:0]               slice_descriptor_valid;
  logic [6*64-1:0]          slice_descriptor_data;
  logic [5:0]               slice_descriptor_credit;
  logic [5:0]               slice_duplicate;
  logic [5:0]               slice_window_drop;
  logic [5:0]               slice_malformed;
  logic [5:0]               slice_timeout;
  logic [5:0]               slice_cell_valid;
  logic [6*2-1:0]           slice_cell_bank;
  logic [6*8-1:0]           slice_cell_entry;
  logic [6*288-1:0]         slice_cell_data;
  logic [6*32-1:0]          slice_cell_header;
  logic [BANK_COUNT-1:0]    slice_write_credit;
  logic [BANK_COUNT-1:0]    slice_pool_request;
  logic [BANK_COUNT-1:0]    slice_pool_fill_valid;
  logic [BANK_COUNT*8-1:0]  slice_pool_fill_entry;
  logic [6*10-1:0]          slice_free_count;
  logic [5:0]               slice_link_valid;
  logic [6*2-1:0]           slice_link_bank;
  logic [6*8-1:0]           slice_link_entry;
  logic [6*13-1:0]          slice_link_next;
  logic [6*3-1:0]           slice_link_engine;
  logic [BANK_COUNT-1:0]    slice_link_credit;
  logic [BANK_COUNT-1:0]    slice_link_done_valid;
  logic [BANK_COUNT*3-1:0]  slice_link_done_engine;
  logic [5:0]               slice_free_valid;
  logic [6*2-1:0]           slice_free_bank;
  logic [6*8-1:0]           slice_free_entry;
  logic [6*3-1:0]           slice_read_valid;
  logic [6*6-1:0]           slice_read_bank;
  logic [6*24-1:0]          slice_read_entry;
  logic [6*3-1:0]           slice_resp_valid;
  logic [6*3*288-1:0]       slice_resp_data;
  logic [6*3*32-1:0]        slice_resp_header;
  logic [6*3*13-1:0]        slice_resp_next;
  logic [6*3-1:0]           slice_resp_not_stored;
  logic [BANK_COUNT-1:0]    slice_bank_busy;
  logic [6*12-1:0]          slice_release_sequence;
  logic [5:0]               slice_lane_waiting;
  logic [5:0]               slice_wake;

  // Ingress lanes
  logic [5:0]       lane_request;
  logic [5:0]       lane_grant;
  logic [6*3-1:0]   quota_room;
  logic [6*3-1:0]   reserve_room;
  logic [5:0]       token_want;
  logic [5:0]       token_issue;
  logic [6*3-1:0]   tokens;
  logic [6*288-1:0] lane_data;
  logic [6*32-1:0]  lane_header;
  logic [5:0]       lane_waiting;
  logic [5:0]       lane_active;
  logic [6*12-1:0]  lane_release_sequence;

  for (genvar stream = 0; stream < 6; stream++) begin : g_lane
    rob_ingress_lane #(
      .STREAM (stream)
    ) u_lane (
      .clk              (clk),
      .rst_n            (lane_reset_n),
      .scan_en          (scan_en),
      .gate_open        (gate_open),
      .ingress_valid    (ingress_valid[stream]),
      .ingress_ready    (ingress_ready[stream]),
      .ingress_data     (ingress_data[128*stream +: 128]),
      .ingress_tag      (ingress_tag[24*stream +: 24]),
      .enable           (lane_enable[stream]),
      .release_sequence (lane_release_sequence[12*stream +: 12]),
      .ecc_arm          (ecc_arm[stream]),
      .ecc_mask         (ecc_mask),
      .quota_room       (quota_room[3*stream +: 3]),
      .reserve_room     (reserve_room[3*stream +: 3]),
      .token_want       (token_want[stream]),
      .token_issue      (token_issue[stream]),
      .tokens           (tokens[3*stream +: 3]),
      .request          (lane_request[stream]),
      .grant            (lane_grant[stream]),
      .launch_data      (lane_data[288*stream +: 288]),
      .launch_header    (lane_header[32*stream +: 32]),
      .lane_waiting     (lane_waiting[stream]),
      .active           (lane_active[stream])
    );
  end

  // Allocator
  logic [5:0]            out_valid;
  logic [6*6-1:0]        out_select;
  logic [6*2-1:0]        out_bank;
  logic [6*8-1:0]        out_entry;
  logic [5:0]            launch_valid;
  logic [6*3-1:0]        launch_target;
  logic [BANK_COUNT-1:0] pool_request;
  logic [BANK_COUNT-1:0] pool_fill_valid;
  logic [BANK_COUNT*8-1:0] pool_fill_entry;
  logic [BANK_COUNT-1:0] write_credit;
  logic [5:0]            engine_release;
  logic [2:0]            read_free_valid;
  logic [3*3-1:0]        read_free_stream;
  logic [5:0]            drop_free;
  logic [6*13-1:0]       held_count;
  logic [7:0]            pooled_total;
  logic [5:0]            event_accepted;
  logic                  refill_active;

  rob_allocator #(
    .BANKS              (BANKS),
    .ENGINE_QUEUE_DEPTH (ENGINE_QUEUE_DEPTH)
  ) u_allocator (
    .clk              (clk),
    .rst_n            (allocator_reset_n),
    .lane_request     (lane_request),
    .lane_grant       (lane_grant),
    .quota            (lane_quota),
    .quota_room       (quota_room),
    .reserve_room     (reserve_room),
    .token_want       (token_want),
    .token_issue      (token_issue),
    .tokens           (tokens),
    .out_valid        (out_valid),
    .out_select       (out_select),
    .out_bank         (out_bank),
    .out_entry        (out_entry),
    .launch_valid     (launch_valid),
    .launch_target    (launch_target),
    .pool_request     (pool_request),
    .pool_fill_valid  (pool_fill_valid),
    .pool_fill_entry  (pool_fill_entry),
    .write_credit     (write_credit),
    .engine_release   (engine_release),
    .read_free_valid  (read_free_valid),
    .read_free_stream (read_free_stream),
    .drop_free        (drop_free),
    .held_count       (held_count),
    .pooled_total     (pooled_total),
    .event_accepted   (event_accepted),
    .refill_active    (refill_active)
  );

  // Crossbar and engine request queues
  logic [5:0]      crossbar_engine_valid;
  logic [6*24-1:0] crossbar_engine_tag;
  logic [6*13-1:0] crossbar_engine_handle;
  logic            crossbar_active;
  logic [5:0]      engine_queue_active;
  logic [5:0]      engine_queue_release;

  rob_crossbar #(
    .COLUMNS (COLUMNS)
  ) u_crossbar (
    .clk           (clk),
    .rst_n         (crossbar_reset_n),
    .scan_en       (scan_en),
    .gate_open     (gate_open),
    .out_valid     (out_valid),
    .out_select    (out_select),
    .out_bank      (out_bank),
    .out_entry     (out_entry),
    .launch_valid  (launch_valid),
    .launch_target (launch_target),
    .lane_data     (lane_data),
    .lane_header   (lane_header),
    .cell_valid    (slice_cell_valid),
    .cell_bank     (slice_cell_bank),
    .cell_entry    (slice_cell_entry),
    .cell_data     (slice_cell_data),
    .cell_header   (slice_cell_header),
    .engine_valid  (crossbar_engine_valid),
    .engine_tag    (crossbar_engine_tag),
    .engine_handle (crossbar_engine_handle),
    .active        (crossbar_active)
  );

  for (genvar stream = 0; stream < 6; stream++) begin : g_engine_queue
    rob_engine_queue #(
      .DEPTH (ENGINE_QUEUE_DEPTH)
    ) u_queue (
      .clk           (clk),
      .rst_n         (crossbar_reset_n),
      .in_valid      (crossbar_engine_valid[stream]),
      .in_tag        (crossbar_engine_tag[24*stream +: 24]),
      .in_handle     (crossbar_engine_handle[13*stream +: 13]),
      .engine_valid  (slice_engine_valid[stream]),
      .engine_tag    (slice_engine_tag[24*stream +: 24]),
      .engine_handle (slice_engine_handle[13*stream +: 13]),
      .engine_credit (slice_engine_credit[stream]),
      .released      (engine_queue_release[stream]),
      .active        (engine_queue_active[stream])
    );
  end

  // West spine: handle supply, credits and stream state between the slices and the west edge
  logic [5:0] pool_pipe_busy;
  logic [5:0] waiting_pipe_busy;

  for (genvar slice = 0; slice < 6; slice++) begin : g_west_spine
    localparam int HOPS = int'(COLUMNS[2*slice +: 2]);

    logic [2+HOPS-1:0] pool_stage [BANKS];
    logic [HOPS:0]     waiting_stage;

    // Send refill requests two cycles behind the wake
    always_ff @(posedge clk) begin
      if (!spine_reset_n) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          pool_stage[bank] <= '0;
        end
      end else begin
        for (int bank = 0; bank < BANKS; bank++) begin
          pool_stage[bank][0] <= pool_request[slice*BANKS + bank];
          for (int stage = 1; stage < 2 + HOPS; stage++) begin
            pool_stage[bank][stage] <= pool_stage[bank][stage-1];
          end
        end
      end
    end

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      assign slice_pool_request[slice*BANKS + bank] = pool_stage[bank][2+HOPS-1];
    end

    // Return fills, write credits and queue space to the allocator
    rob_delay #(
      .WIDTH  (BANKS + BANKS*8 + BANKS + 1),
      .STAGES (1 + HOPS)
    ) u_supply (
      .clk      (clk),
      .rst_n    (spine_reset_n),
      .data_in  ({slice_pool_fill_valid[slice*BANKS +: BANKS], slice_pool_fill_entry[slice*BANKS*8 +: BANKS*8],
                  slice_write_credit[slice*BANKS +: BANKS], engine_queue_release[slice]}),
      .data_out ({pool_fill_valid[slice*BANKS +: BANKS], pool_fill_entry[slice*BANKS*8 +: BANKS*8],
                  write_credit[slice*BANKS +: BANKS], engine_release[slice]})
    );

    // Give the lane a delayed copy of its engine's release sequence
    rob_delay #(
      .WIDTH  (12),
      .STAGES (1 + HOPS)
    ) u_release (
      .clk      (clk),
      .rst_n    (spine_reset_n),
      .data_in  (slice_release_sequence[12*slice +: 12]),
      .data_out (lane_release_sequence[12*slice +: 12])
    );

    // Tell the engine that its lane holds a cell ahead of the window
    always_ff @(posedge clk) begin
      if (!spine_reset_n) begin
        waiting_stage <= '0;
      end else begin
        waiting_stage[0] <= lane_waiting[slice];
        for (int stage = 1; stage <= HOPS; stage++) begin
          waiting_stage[stage] <= waiting_stage[stage-1];
        end
      end
    end

    assign slice_lane_waiting[slice] = waiting_stage[HOPS];
    assign waiting_pipe_busy[slice] = |waiting_stage;

    always_comb begin
      pool_pipe_busy[slice] = 1'b0;
      for (int bank = 0; bank < BANKS; bank++) begin
        pool_pipe_busy[slice] = pool_pipe_busy[slice] || |pool_stage[bank];
      end
    end
  end

  // Wake from the west one spine hop a column, so that the wake keeps ahead of every cell
  logic       west_wake_source;
  logic [3:0] west_wake;

  assign west_wake_source = |lane_active || crossbar_active || refill_active || |pool_pipe_busy || |waiting_pipe_busy;

  always_ff @(posedge clk) begin
    if (!spine_reset_n) begin
      west_wake <= '0;
    end else begin
      west_wake <= {west_wake[2:0], west_wake_source};
    end
  end

  // Link network
  logic [5:0] network_wake;
  logic [5:0] network_drop_free;

  rob_link_network #(
    .BANKS (BANKS)
  ) u_link_network (
    .clk              (clk),
    .rst_n            (network_reset_n),
    .request_valid    (slice_request_valid),
    .request_free     (slice_request_free),
    .request_handle   (slice_request_handle),
    .request_next     (slice_request_next),
    .request_credit   (slice_request_credit),
    .link_ack         (slice_link_ack),
    .link_valid       (slice_link_valid),
    .link_bank        (slice_link_bank),
    .link_entry       (slice_link_entry),
    .link_next        (slice_link_next),
    .link_engine      (slice_link_engine),
    .link_credit      (slice_link_credit),
    .link_done_valid  (slice_link_done_valid),
    .link_done_engine (slice_link_done_engine),
    .free_valid       (slice_free_valid),
    .free_bank        (slice_free_bank),
    .free_entry       (slice_free_entry),
    .drop_free        (network_drop_free),
    .wake             (network_wake)
  );

  // Carry frees to the allocator, which registers them once more as it counts them
  rob_delay #(
    .WIDTH  (6),
    .STAGES (1)
  ) u_drop_free (
    .clk      (clk),
    .rst_n    (spine_reset_n),
    .data_in  (network_drop_free),
    .data_out (drop_free)
  );

  // Read ports
  logic [2:0]      head_valid;
  logic [3*BANK_COUNT-1:0] head_bank;
  logic [2:0]      leave;
  logic [6*3-1:0]  read_pending;
  logic [2:0]      port_free_valid;
  logic [3*3-1:0]  port_free_stream;
  logic [2:0]      port_corrected;
  logic [2:0]      port_uncorrectable;
  logic [BANK_COUNT-1:0] east_bank_busy;

  for (genvar port = 0; port < 3; port++) begin : g_read
    logic [5:0]        request_valid;
    logic [6*2-1:0]    request_bank;
    logic [6*8-1:0]    request_entry;
    logic [5:0]        response_valid;
    logic [6*288-1:0]  response_data;
    logic [6*32-1:0]   response_header;
    logic [6*13-1:0]   response_next;
    logic [5:0]        response_not_stored;

    for (genvar slice = 0; slice < 6; slice++) begin : g_slice
      assign slice_read_valid[3*slice + port] = request_valid[slice];
      assign slice_read_bank[6*slice + 2*port +: 2] = request_bank[2*slice +: 2];
      assign slice_read_entry[24*slice + 8*port +: 8] = request_entry[8*slice +: 8];
      assign response_valid[slice] = slice_resp_valid[3*slice + port];
      assign response_data[288*slice +: 288] = slice_resp_data[864*slice + 288*port +: 288];
      assign response_header[32*slice +: 32] = slice_resp_header[96*slice + 32*port +: 32];
      assign response_next[13*slice +: 13] = slice_resp_next[39*slice + 13*port +: 13];
      assign response_not_stored[slice] = slice_resp_not_stored[3*slice + port];
    end

    rob_read_port #(
      .BANKS   (BANKS),
      .COLUMNS (COLUMNS)
    ) u_port (
      .clk                   (clk),
      .rst_n                 (read_reset_n),
      .scan_en               (scan_en),
      .gate_open             (gate_open),
      .read_valid            (read_valid[port]),
      .read_ready            (read_ready[port]),
      .read_handle           (read_handle[13*port +: 13]),
      .head_valid            (head_valid[port]),
      .head_bank             (head_bank[BANK_COUNT*port +: BANK_COUNT]),
      .leave                 (leave[port]),
      .slice_read_valid      (request_valid),
      .slice_read_bank       (request_bank),
      .slice_read_entry      (request_entry),
      .slice_resp_valid      (response_valid),
      .slice_resp_data       (response_data),
      .slice_resp_header     (response_header),
      .slice_resp_next       (response_next),
      .slice_resp_not_stored (response_not_stored),
      .resp_valid            (read_resp_valid[port]),
      .resp_data             (read_resp_data[256*port +: 256]),
      .resp_tag              (read_resp_tag[24*port +: 24]),
      .resp_next             (read_resp_next[13*port +: 13]),
      .resp_status           (read_resp_status[2*port +: 2]),
      .event_corrected       (port_corrected[port]),
      .event_uncorrectable   (port_uncorrectable[port]),
      .free_valid            (port_free_valid[port]),
      .free_stream           (port_free_stream[3*port +: 3]),
      .pending               (read_pending[6*port +: 6])
    );
  end

  rob_read_arbiter #(
    .BANKS (BANKS)
  ) u_read_arbiter (
    .clk         (clk),
    .rst_n       (read_reset_n),
    .head_valid  (head_valid),
    .head_bank   (head_bank),
    .bank_busy   (east_bank_busy),
    .leave       (leave)
  );

  // Carry read frees west, one stage short of the allocator, as for dropped cells
  rob_delay #(
    .WIDTH  (3 + 9),
    .STAGES (2)
  ) u_read_free (
    .clk      (clk),
    .rst_n    (spine_reset_n),
    .data_in  ({port_free_valid, port_free_stream}),
    .data_out ({read_free_valid, read_free_stream})
  );

  // East spine: bank status, descriptors and their credits
  logic [5:0] descriptor_pop;
  logic [5:0] credit_pipe_busy;

  for (genvar slice = 0; slice < 6; slice++) begin : g_east_spine
    localparam int HOPS = 2 - int'(COLUMNS[2*slice +: 2]);

    logic        descriptor_in_valid;
    logic [47:0] descriptor_in_data;
    logic [2:0]  credit_stage;

    rob_delay #(
      .WIDTH  (BANKS),
      .STAGES (HOPS + 1)
    ) u_busy (
      .clk      (clk),
      .rst_n    (east_reset_n),
      .data_in  (slice_bank_busy[slice*BANKS +: BANKS]),
      .data_out (east_bank_busy[slice*BANKS +: BANKS])
    );

    if (HOPS == 0) begin : g_near
      assign descriptor_in_valid = slice_descriptor_valid[slice];
      assign descriptor_in_data = slice_descriptor_data[64*slice +: 48];
    end else begin : g_far
      rob_delay #(
        .WIDTH  (1),
        .STAGES (HOPS)
      ) u_descriptor_valid (
        .clk      (clk),
        .rst_n    (east_reset_n),
        .data_in  (slice_descriptor_valid[slice]),
        .data_out (descriptor_in_valid)
      );

      rob_delay #(
        .WIDTH  (48),
        .STAGES (HOPS),
        .RESET  (1'b0)
      ) u_descriptor_data (
        .clk      (clk),
        .rst_n    (east_reset_n),
        .data_in  (slice_descriptor_data[64*slice +: 48]),
        .data_out (descriptor_in_data)
      );
    end

    // Carry only the low 48 bits, since the rest of a descriptor is zero by format
    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0] descriptor_zero;
    assign descriptor_zero = slice_descriptor_data[64*slice+48 +: 16];
    /* verilator lint_on UNUSEDSIGNAL */

    rob_descriptor_fifo u_fifo (
      .clk              (clk),
      .rst_n            (east_reset_n),
      .in_valid         (descriptor_in_valid),
      .in_data          (descriptor_in_data),
      .descriptor_valid (descriptor_valid[slice]),
      .descriptor_ready (descriptor_ready[slice]),
      .descriptor_data  (descriptor_data[64*slice +: 64]),
      .credit           (descriptor_pop[slice])
    );

    // Return each credit two cycles behind its wake
    always_ff @(posedge clk) begin
      if (!east_reset_n) begin
        credit_stage <= 3'b000;
      end else begin
        credit_stage <= {credit_stage[1:0], descriptor_pop[slice]};
      end
    end

    assign slice_descriptor_credit[slice] = credit_stage[2];
    assign credit_pipe_busy[slice] = descriptor_pop[slice] || |credit_stage;
  end

  // Wake from the east for reads and descriptor credits
  logic [5:0] east_wake_source;
  logic [5:0] east_wake;
  logic [5:0] east_wake_hold;

  always_comb begin
    east_wake_source = credit_pipe_busy;
    for (int port = 0; port < 3; port++) begin
      east_wake_source = east_wake_source | read_pending[6*port +: 6];
      if (read_valid[port] && read_ready[port] && read_handle[13*port+10 +: 3] < 3'd6) begin
        east_wake_source[read_handle[13*port+10 +: 3]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!east_reset_n) begin
      east_wake <= '0;
      east_wake_hold <= '0;
    end else begin
      east_wake <= east_wake_source;
      east_wake_hold <= east_wake;
    end
  end

  // Status and events towards the control unit
  logic [6*10-1:0] free_count_near;
  logic [7:0]      pooled_near;
  logic [12:0]     free_sum;

  rob_delay #(
    .WIDTH  (6*12 + 6*4 + 6*10),
    .STAGES (1)
  ) u_slice_status (
    .clk      (clk),
    .rst_n    (control_reset_n),
    .data_in  ({slice_release_sequence, slice_duplicate, slice_window_drop, slice_malformed, slice_timeout,
                slice_free_count}),
    .data_out ({control_release_sequence, control_duplicate, control_window_drop, control_malformed,
                control_timeout, free_count_near})
  );

  rob_delay #(
    .WIDTH  (6*13 + 6 + 8),
    .STAGES (2)
  ) u_west_status (
    .clk      (clk),
    .rst_n    (control_reset_n),
    .data_in  ({held_count, event_accepted, pooled_total}),
    .data_out ({control_held_count, control_accepted, pooled_near})
  );

  rob_delay #(
    .WIDTH  (6),
    .STAGES (2)
  ) u_east_status (
    .clk      (clk),
    .rst_n    (control_reset_n),
    .data_in  ({port_corrected, port_uncorrectable}),
    .data_out ({control_corrected, control_uncorrectable})
  );

  // Count free handles as the slices' free entries and the pooled ones
  always_comb begin
    free_sum = 13'(pooled_near);
    for (int slice = 0; slice < 6; slice++) begin
      free_sum = free_sum + 13'(free_count_near[10*slice +: 10]);
    end
  end

  always_ff @(posedge clk) begin
    if (!control_reset_n) begin
      free_handles <= 13'(BANK_COUNT * 256);
    end else begin
      free_handles <= free_sum;
    end
  end

  // Slices
  for (genvar slice = 0; slice < 6; slice++) begin : g_slice
    localparam int COLUMN = int'(COLUMNS[2*slice +: 2]);

    assign slice_wake[slice] = west_wake[COLUMN] || west_wake[COLUMN+1] || network_wake[slice] || east_wake[slice]
                            || east_wake_hold[slice] || engine_queue_active[slice];
  end

  rob_slice u_slice0 (
    .clk                  (clk),
    .rst_n                (slice_reset_n[0]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[4*0 +: 4]),
    .scan_out             (scan_out[4*0 +: 4]),
    .slice_id             (3'd0),
    .wake                 (slice_wake[0]),
    .gate_override        (slice_config[0][29]),
    .stream_enable        (slice_config[0][0]),
    .start_sequence       (slice_config[0][12:1]),
    .timeout_cycles       (slice_config[0][28:13]),
    .release_sequence     (slice_release_sequence[0*12 +: 12]),
    .lane_waiting         (slice_lane_waiting[0]),
    .engine_valid         (slice_engine_valid[0]),
    .engine_tag           (slice_engine_tag[0*24 +: 24]),
    .engine_handle        (slice_engine_handle[0*13 +: 13]),
    .engine_credit        (slice_engine_credit[0]),
    .request_valid        (slice_request_valid[0]),
    .request_free         (slice_request_free[0]),
    .request_handle       (slice_request_handle[0*13 +: 13]),
    .request_next         (slice_request_next[0*13 +: 13]),
    .request_credit       (slice_request_credit[0]),
    .link_ack             (slice_link_ack[0]),
    .descriptor_valid     (slice_descriptor_valid[0]),
    .descriptor_data      (slice_descriptor_data[0*64 +: 64]),
    .descriptor_credit    (slice_descriptor_credit[0]),
    .event_duplicate      (slice_duplicate[0]),
    .event_window_drop    (slice_window_drop[0]),
    .event_malformed      (slice_malformed[0]),
    .event_timeout        (slice_timeout[0]),
    .cell_valid           (slice_cell_valid[0]),
    .cell_bank            (slice_cell_bank[0*2 +: 2]),
    .cell_entry           (slice_cell_entry[0*8 +: 8]),
    .cell_data            (slice_cell_data[0*288 +: 288]),
    .cell_header          (slice_cell_header[0*32 +: 32]),
    .write_credit         (slice_write_credit[0*BANKS +: BANKS]),
    .pool_request         (slice_pool_request[0*BANKS +: BANKS]),
    .pool_fill_valid      (slice_pool_fill_valid[0*BANKS +: BANKS]),
    .pool_fill_entry      (slice_pool_fill_entry[0*(BANKS*8) +: BANKS*8]),
    .free_count           (slice_free_count[0*10 +: 10]),
    .link_valid           (slice_link_valid[0]),
    .link_bank            (slice_link_bank[0*2 +: 2]),
    .link_entry           (slice_link_entry[0*8 +: 8]),
    .link_next            (slice_link_next[0*13 +: 13]),
    .link_engine          (slice_link_engine[0*3 +: 3]),
    .link_credit          (slice_link_credit[0*BANKS +: BANKS]),
    .link_done_valid      (slice_link_done_valid[0*BANKS +: BANKS]),
    .link_done_engine     (slice_link_done_engine[0*(BANKS*3) +: BANKS*3]),
    .free_valid           (slice_free_valid[0]),
    .free_bank            (slice_free_bank[0*2 +: 2]),
    .free_entry           (slice_free_entry[0*8 +: 8]),
    .read_valid           (slice_read_valid[0*3 +: 3]),
    .read_bank            (slice_read_bank[0*6 +: 6]),
    .read_entry           (slice_read_entry[0*24 +: 24]),
    .read_resp_valid      (slice_resp_valid[0*3 +: 3]),
    .read_resp_data       (slice_resp_data[0*864 +: 864]),
    .read_resp_header     (slice_resp_header[0*96 +: 96]),
    .read_resp_next       (slice_resp_next[0*39 +: 39]),
    .read_resp_not_stored (slice_resp_not_stored[0*3 +: 3]),
    .bank_busy            (slice_bank_busy[0*BANKS +: BANKS])
  );

  rob_slice u_slice1 (
    .clk                  (clk),
    .rst_n                (slice_reset_n[1]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[4*1 +: 4]),
    .scan_out             (scan_out[4*1 +: 4]),
    .slice_id             (3'd1),
    .wake                 (slice_wake[1]),
    .gate_override        (slice_config[1][29]),
    .stream_enable        (slice_config[1][0]),
    .start_sequence       (slice_config[1][12:1]),
    .timeout_cycles       (slice_config[1][28:13]),
    .release_sequence     (slice_release_sequence[1*12 +: 12]),
    .lane_waiting         (slice_lane_waiting[1]),
    .engine_valid         (slice_engine_valid[1]),
    .engine_tag           (slice_engine_tag[1*24 +: 24]),
    .engine_handle        (slice_engine_handle[1*13 +: 13]),
    .engine_credit        (slice_engine_credit[1]),
    .request_valid        (slice_request_valid[1]),
    .request_free         (slice_request_free[1]),
    .request_handle       (slice_request_handle[1*13 +: 13]),
    .request_next         (slice_request_next[1*13 +: 13]),
    .request_credit       (slice_request_credit[1]),
    .link_ack             (slice_link_ack[1]),
    .descriptor_valid     (slice_descriptor_valid[1]),
    .descriptor_data      (slice_descriptor_data[1*64 +: 64]),
    .descriptor_credit    (slice_descriptor_credit[1]),
    .event_duplicate      (slice_duplicate[1]),
    .event_window_drop    (slice_window_drop[1]),
    .event_malformed      (slice_malformed[1]),
    .event_timeout        (slice_timeout[1]),
    .cell_valid           (slice_cell_valid[1]),
    .cell_bank            (slice_cell_bank[1*2 +: 2]),
    .cell_entry           (slice_cell_entry[1*8 +: 8]),
    .cell_data            (slice_cell_data[1*288 +: 288]),
    .cell_header          (slice_cell_header[1*32 +: 32]),
    .write_credit         (slice_write_credit[1*BANKS +: BANKS]),
    .pool_request         (slice_pool_request[1*BANKS +: BANKS]),
    .pool_fill_valid      (slice_pool_fill_valid[1*BANKS +: BANKS]),
    .pool_fill_entry      (slice_pool_fill_entry[1*(BANKS*8) +: BANKS*8]),
    .free_count           (slice_free_count[1*10 +: 10]),
    .link_valid           (slice_link_valid[1]),
    .link_bank            (slice_link_bank[1*2 +: 2]),
    .link_entry           (slice_link_entry[1*8 +: 8]),
    .link_next            (slice_link_next[1*13 +: 13]),
    .link_engine          (slice_link_engine[1*3 +: 3]),
    .link_credit          (slice_link_credit[1*BANKS +: BANKS]),
    .link_done_valid      (slice_link_done_valid[1*BANKS +: BANKS]),
    .link_done_engine     (slice_link_done_engine[1*(BANKS*3) +: BANKS*3]),
    .free_valid           (slice_free_valid[1]),
    .free_bank            (slice_free_bank[1*2 +: 2]),
    .free_entry           (slice_free_entry[1*8 +: 8]),
    .read_valid           (slice_read_valid[1*3 +: 3]),
    .read_bank            (slice_read_bank[1*6 +: 6]),
    .read_entry           (slice_read_entry[1*24 +: 24]),
    .read_resp_valid      (slice_resp_valid[1*3 +: 3]),
    .read_resp_data       (slice_resp_data[1*864 +: 864]),
    .read_resp_header     (slice_resp_header[1*96 +: 96]),
    .read_resp_next       (slice_resp_next[1*39 +: 39]),
    .read_resp_not_stored (slice_resp_not_stored[1*3 +: 3]),
    .bank_busy            (slice_bank_busy[1*BANKS +: BANKS])
  );

  rob_slice u_slice2 (
    .clk                  (clk),
    .rst_n                (slice_reset_n[2]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[4*2 +: 4]),
    .scan_out             (scan_out[4*2 +: 4]),
    .slice_id             (3'd2),
    .wake                 (slice_wake[2]),
    .gate_override        (slice_config[2][29]),
    .stream_enable        (slice_config[2][0]),
    .start_sequence       (slice_config[2][12:1]),
    .timeout_cycles       (slice_config[2][28:13]),
    .release_sequence     (slice_release_sequence[2*12 +: 12]),
    .lane_waiting         (slice_lane_waiting[2]),
    .engine_valid         (slice_engine_valid[2]),
    .engine_tag           (slice_engine_tag[2*24 +: 24]),
    .engine_handle        (slice_engine_handle[2*13 +: 13]),
    .engine_credit        (slice_engine_credit[2]),
    .request_valid        (slice_request_valid[2]),
    .request_free         (slice_request_free[2]),
    .request_handle       (slice_request_handle[2*13 +: 13]),
    .request_next         (slice_request_next[2*13 +: 13]),
    .request_credit       (slice_request_credit[2]),
    .link_ack             (slice_link_ack[2]),
    .descriptor_valid     (slice_descriptor_valid[2]),
    .descriptor_data      (slice_descriptor_data[2*64 +: 64]),
    .descriptor_credit    (slice_descriptor_credit[2]),
    .event_duplicate      (slice_duplicate[2]),
    .event_window_drop    (slice_window_drop[2]),
    .event_malformed      (slice_malformed[2]),
    .event_timeout        (slice_timeout[2]),
    .cell_valid           (slice_cell_valid[2]),
    .cell_bank            (slice_cell_bank[2*2 +: 2]),
    .cell_entry           (slice_cell_entry[2*8 +: 8]),
    .cell_data            (slice_cell_data[2*288 +: 288]),
    .cell_header          (slice_cell_header[2*32 +: 32]),
    .write_credit         (slice_write_credit[2*BANKS +: BANKS]),
    .pool_request         (slice_pool_request[2*BANKS +: BANKS]),
    .pool_fill_valid      (slice_pool_fill_valid[2*BANKS +: BANKS]),
    .pool_fill_entry      (slice_pool_fill_entry[2*(BANKS*8) +: BANKS*8]),
    .free_count           (slice_free_count[2*10 +: 10]),
    .link_valid           (slice_link_valid[2]),
    .link_bank            (slice_link_bank[2*2 +: 2]),
    .link_entry           (slice_link_entry[2*8 +: 8]),
    .link_next            (slice_link_next[2*13 +: 13]),
    .link_engine          (slice_link_engine[2*3 +: 3]),
    .link_credit          (slice_link_credit[2*BANKS +: BANKS]),
    .link_done_valid      (slice_link_done_valid[2*BANKS +: BANKS]),
    .link_done_engine     (slice_link_done_engine[2*(BANKS*3) +: BANKS*3]),
    .free_valid           (slice_free_valid[2]),
    .free_bank            (slice_free_bank[2*2 +: 2]),
    .free_entry           (slice_free_entry[2*8 +: 8]),
    .read_valid           (slice_read_valid[2*3 +: 3]),
    .read_bank            (slice_read_bank[2*6 +: 6]),
    .read_entry           (slice_read_entry[2*24 +: 24]),
    .read_resp_valid      (slice_resp_valid[2*3 +: 3]),
    .read_resp_data       (slice_resp_data[2*864 +: 864]),
    .read_resp_header     (slice_resp_header[2*96 +: 96]),
    .read_resp_next       (slice_resp_next[2*39 +: 39]),
    .read_resp_not_stored (slice_resp_not_stored[2*3 +: 3]),
    .bank_busy            (slice_bank_busy[2*BANKS +: BANKS])
  );

  rob_slice u_slice3 (
    .clk                  (clk),
    .rst_n                (slice_reset_n[3]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[4*3 +: 4]),
    .scan_out             (scan_out[4*3 +: 4]),
    .slice_id             (3'd3),
    .wake                 (slice_wake[3]),
    .gate_override        (slice_config[3][29]),
    .stream_enable        (slice_config[3][0]),
    .start_sequence       (slice_config[3][12:1]),
    .timeout_cycles       (slice_config[3][28:13]),
    .release_sequence     (slice_release_sequence[3*12 +: 12]),
    .lane_waiting         (slice_lane_waiting[3]),
    .engine_valid         (slice_engine_valid[3]),
    .engine_tag           (slice_engine_tag[3*24 +: 24]),
    .engine_handle        (slice_engine_handle[3*13 +: 13]),
    .engine_credit        (slice_engine_credit[3]),
    .request_valid        (slice_request_valid[3]),
    .request_free         (slice_request_free[3]),
    .request_handle       (slice_request_handle[3*13 +: 13]),
    .request_next         (slice_request_next[3*13 +: 13]),
    .request_credit       (slice_request_credit[3]),
    .link_ack             (slice_link_ack[3]),
    .descriptor_valid     (slice_descriptor_valid[3]),
    .descriptor_data      (slice_descriptor_data[3*64 +: 64]),
    .descriptor_credit    (slice_descriptor_credit[3]),
    .event_duplicate      (slice_duplicate[3]),
    .event_window_drop    (slice_window_drop[3]),
    .event_malformed      (slice_malformed[3]),
    .event_timeout        (slice_timeout[3]),
    .cell_valid           (slice_cell_valid[3]),
    .cell_bank            (slice_cell_bank[3*2 +: 2]),
    .cell_entry           (slice_cell_entry[3*8 +: 8]),
    .cell_data            (slice_cell_data[3*288 +: 288]),
    .cell_header          (slice_cell_header[3*32 +: 32]),
    .write_credit         (slice_write_credit[3*BANKS +: BANKS]),
    .pool_request         (slice_pool_request[3*BANKS +: BANKS]),
    .pool_fill_valid      (slice_pool_fill_valid[3*BANKS +: BANKS]),
    .pool_fill_entry      (slice_pool_fill_entry[3*(BANKS*8) +: BANKS*8]),
    .free_count           (slice_free_count[3*10 +: 10]),
    .link_valid           (slice_link_valid[3]),
    .link_bank            (slice_link_bank[3*2 +: 2]),
    .link_entry           (slice_link_entry[3*8 +: 8]),
    .link_next            (slice_link_next[3*13 +: 13]),
    .link_engine          (slice_link_engine[3*3 +: 3]),
    .link_credit          (slice_link_credit[3*BANKS +: BANKS]),
    .link_done_valid      (slice_link_done_valid[3*BANKS +: BANKS]),
    .link_done_engine     (slice_link_done_engine[3*(BANKS*3) +: BANKS*3]),
    .free_valid           (slice_free_valid[3]),
    .free_bank            (slice_free_bank[3*2 +: 2]),
    .free_entry           (slice_free_entry[3*8 +: 8]),
    .read_valid           (slice_read_valid[3*3 +: 3]),
    .read_bank            (slice_read_bank[3*6 +: 6]),
    .read_entry           (slice_read_entry[3*24 +: 24]),
    .read_resp_valid      (slice_resp_valid[3*3 +: 3]),
    .read_resp_data       (slice_resp_data[3*864 +: 864]),
    .read_resp_header     (slice_resp_header[3*96 +: 96]),
    .read_resp_next       (slice_resp_next[3*39 +: 39]),
    .read_resp_not_stored (slice_resp_not_stored[3*3 +: 3]),
    .bank_busy            (slice_bank_busy[3*BANKS +: BANKS])
  );

  rob_slice u_slice4 (
    .clk                  (clk),
    .rst_n                (slice_reset_n[4]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[4*4 +: 4]),
    .scan_out             (scan_out[4*4 +: 4]),
    .slice_id             (3'd4),
    .wake                 (slice_wake[4]),
    .gate_override        (slice_config[4][29]),
    .stream_enable        (slice_config[4][0]),
    .start_sequence       (slice_config[4][12:1]),
    .timeout_cycles       (slice_config[4][28:13]),
    .release_sequence     (slice_release_sequence[4*12 +: 12]),
    .lane_waiting         (slice_lane_waiting[4]),
    .engine_valid         (slice_engine_valid[4]),
    .engine_tag           (slice_engine_tag[4*24 +: 24]),
    .engine_handle        (slice_engine_handle[4*13 +: 13]),
    .engine_credit        (slice_engine_credit[4]),
    .request_valid        (slice_request_valid[4]),
    .request_free         (slice_request_free[4]),
    .request_handle       (slice_request_handle[4*13 +: 13]),
    .request_next         (slice_request_next[4*13 +: 13]),
    .request_credit       (slice_request_credit[4]),
    .link_ack             (slice_link_ack[4]),
    .descriptor_valid     (slice_descriptor_valid[4]),
    .descriptor_data      (slice_descriptor_data[4*64 +: 64]),
    .descriptor_credit    (slice_descriptor_credit[4]),
    .event_duplicate      (slice_duplicate[4]),
    .event_window_drop    (slice_window_drop[4]),
    .event_malformed      (slice_malformed[4]),
    .event_timeout        (slice_timeout[4]),
    .cell_valid           (slice_cell_valid[4]),
    .cell_bank            (slice_cell_bank[4*2 +: 2]),
    .cell_entry           (slice_cell_entry[4*8 +: 8]),
    .cell_data            (slice_cell_data[4*288 +: 288]),
    .cell_header          (slice_cell_header[4*32 +: 32]),
    .write_credit         (slice_write_credit[4*BANKS +: BANKS]),
    .pool_request         (slice_pool_request[4*BANKS +: BANKS]),
    .pool_fill_valid      (slice_pool_fill_valid[4*BANKS +: BANKS]),
    .pool_fill_entry      (slice_pool_fill_entry[4*(BANKS*8) +: BANKS*8]),
    .free_count           (slice_free_count[4*10 +: 10]),
    .link_valid           (slice_link_valid[4]),
    .link_bank            (slice_link_bank[4*2 +: 2]),
    .link_entry           (slice_link_entry[4*8 +: 8]),
    .link_next            (slice_link_next[4*13 +: 13]),
    .link_engine          (slice_link_engine[4*3 +: 3]),
    .link_credit          (slice_link_credit[4*BANKS +: BANKS]),
    .link_done_valid      (slice_link_done_valid[4*BANKS +: BANKS]),
    .link_done_engine     (slice_link_done_engine[4*(BANKS*3) +: BANKS*3]),
    .free_valid           (slice_free_valid[4]),
    .free_bank            (slice_free_bank[4*2 +: 2]),
    .free_entry           (slice_free_entry[4*8 +: 8]),
    .read_valid           (slice_read_valid[4*3 +: 3]),
    .read_bank            (slice_read_bank[4*6 +: 6]),
    .read_entry           (slice_read_entry[4*24 +: 24]),
    .read_resp_valid      (slice_resp_valid[4*3 +: 3]),
    .read_resp_data       (slice_resp_data[4*864 +: 864]),
    .read_resp_header     (slice_resp_header[4*96 +: 96]),
    .read_resp_next       (slice_resp_next[4*39 +: 39]),
    .read_resp_not_stored (slice_resp_not_stored[4*3 +: 3]),
    .bank_busy            (slice_bank_busy[4*BANKS +: BANKS])
  );

  rob_slice u_slice5 (
    .clk                  (clk),
    .rst_n                (slice_reset_n[5]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[4*5 +: 4]),
    .scan_out             (scan_out[4*5 +: 4]),
    .slice_id             (3'd5),
    .wake                 (slice_wake[5]),
    .gate_override        (slice_config[5][29]),
    .stream_enable        (slice_config[5][0]),
    .start_sequence       (slice_config[5][12:1]),
    .timeout_cycles       (slice_config[5][28:13]),
    .release_sequence     (slice_release_sequence[5*12 +: 12]),
    .lane_waiting         (slice_lane_waiting[5]),
    .engine_valid         (slice_engine_valid[5]),
    .engine_tag           (slice_engine_tag[5*24 +: 24]),
    .engine_handle        (slice_engine_handle[5*13 +: 13]),
    .engine_credit        (slice_engine_credit[5]),
    .request_valid        (slice_request_valid[5]),
    .request_free         (slice_request_free[5]),
    .request_handle       (slice_request_handle[5*13 +: 13]),
    .request_next         (slice_request_next[5*13 +: 13]),
    .request_credit       (slice_request_credit[5]),
    .link_ack             (slice_link_ack[5]),
    .descriptor_valid     (slice_descriptor_valid[5]),
    .descriptor_data      (slice_descriptor_data[5*64 +: 64]),
    .descriptor_credit    (slice_descriptor_credit[5]),
    .event_duplicate      (slice_duplicate[5]),
    .event_window_drop    (slice_window_drop[5]),
    .event_malformed      (slice_malformed[5]),
    .event_timeout        (slice_timeout[5]),
    .cell_valid           (slice_cell_valid[5]),
    .cell_bank            (slice_cell_bank[5*2 +: 2]),
    .cell_entry           (slice_cell_entry[5*8 +: 8]),
    .cell_data            (slice_cell_data[5*288 +: 288]),
    .cell_header          (slice_cell_header[5*32 +: 32]),
    .write_credit         (slice_write_credit[5*BANKS +: BANKS]),
    .pool_request         (slice_pool_request[5*BANKS +: BANKS]),
    .pool_fill_valid      (slice_pool_fill_valid[5*BANKS +: BANKS]),
    .pool_fill_entry      (slice_pool_fill_entry[5*(BANKS*8) +: BANKS*8]),
    .free_count           (slice_free_count[5*10 +: 10]),
    .link_valid           (slice_link_valid[5]),
    .link_bank            (slice_link_bank[5*2 +: 2]),
    .link_entry           (slice_link_entry[5*8 +: 8]),
    .link_next            (slice_link_next[5*13 +: 13]),
    .link_engine          (slice_link_engine[5*3 +: 3]),
    .link_credit          (slice_link_credit[5*BANKS +: BANKS]),
    .link_done_valid      (slice_link_done_valid[5*BANKS +: BANKS]),
    .link_done_engine     (slice_link_done_engine[5*(BANKS*3) +: BANKS*3]),
    .free_valid           (slice_free_valid[5]),
    .free_bank            (slice_free_bank[5*2 +: 2]),
    .free_entry           (slice_free_entry[5*8 +: 8]),
    .read_valid           (slice_read_valid[5*3 +: 3]),
    .read_bank            (slice_read_bank[5*6 +: 6]),
    .read_entry           (slice_read_entry[5*24 +: 24]),
    .read_resp_valid      (slice_resp_valid[5*3 +: 3]),
    .read_resp_data       (slice_resp_data[5*864 +: 864]),
    .read_resp_header     (slice_resp_header[5*96 +: 96]),
    .read_resp_next       (slice_resp_next[5*39 +: 39]),
    .read_resp_not_stored (slice_resp_not_stored[5*3 +: 3]),
    .bank_busy            (slice_bank_busy[5*BANKS +: BANKS])
  );

  // Tie the top's chains, which are stitched in layout
  assign scan_out[29:24] = 6'd0;

  // Their inputs have no load until then
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0] layout_scan_in;
  assign layout_scan_in = scan_in[29:24];
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
