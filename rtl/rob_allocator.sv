// Handle allocator and steering
module rob_allocator #(
  parameter int BANKS = 3,
  parameter int ENGINE_QUEUE_DEPTH = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Lanes
  input  logic [5:0]            lane_request,
  output logic [5:0]            lane_grant,
  input  logic [6*13-1:0]       quota,
  output logic [6*3-1:0]        quota_room,
  output logic [6*3-1:0]        reserve_room,
  input  logic [5:0]            token_want,
  output logic [5:0]            token_issue,
  input  logic [6*3-1:0]        tokens,

  // Crossbar selection, one a slice output, and the target of every lane
  output logic [5:0]            out_valid,
  output logic [6*6-1:0]        out_select,
  output logic [6*2-1:0]        out_bank,
  output logic [6*8-1:0]        out_entry,
  output logic [5:0]            launch_valid,
  output logic [6*3-1:0]        launch_target,

  // Handle pools, write credits and engine queue space
  output logic [6*BANKS-1:0]    pool_request,
  input  logic [6*BANKS-1:0]    pool_fill_valid,
  input  logic [6*BANKS*8-1:0]  pool_fill_entry,
  input  logic [6*BANKS-1:0]    write_credit,
  input  logic [5:0]            engine_release,

  // Frees by stream, a cycle ahead of their count
  input  logic [2:0]            read_free_valid,
  input  logic [3*3-1:0]        read_free_stream,
  input  logic [5:0]            drop_free,

  // Status
  output logic [6*13-1:0]       held_count,
  output logic [7:0]            pooled_total,
  output logic [5:0]            event_accepted,
  output logic                  refill_active
);

  localparam int SLICES = 6;
  localparam int POOL_BANKS = SLICES * BANKS;
  localparam int BANK_BITS = 2;

  // Bank state
  logic [7:0]           pool_slot [POOL_BANKS][8];
  logic [2:0]           pool_read [POOL_BANKS];
  logic [2:0]           pool_write [POOL_BANKS];
  logic [3:0]           pool_count [POOL_BANKS];
  logic [3:0]           pool_pending [POOL_BANKS];
  logic [2:0]           credit [POOL_BANKS];
  logic [POOL_BANKS-1:0] available;
  logic [POOL_BANKS-1:0] bank_granted;
  logic [POOL_BANKS-1:0] refill;
  logic [7:0]           pooled_sum;
  logic [7:0]           token_total;
  logic [7:0]           token_room;
  logic [7:0]           token_issued;
  logic [2:0]           granted_now;
  logic [2:0]           granted_last;
  logic [2:0]           token_pointer;
  logic [5:0]           token_turn;

  // Slice state
  logic [BANK_BITS-1:0] bank_pointer [SLICES];
  logic [BANK_BITS-1:0] bank_pick [SLICES];
  logic [7:0]           entry_pick [SLICES];
  logic [SLICES-1:0]    slice_available;
  logic [2:0]           foreign_pointer [SLICES];

  // Stream state
  logic [2:0]           engine_space [6];
  logic [5:0]           engine_space_ok;
  logic [12:0]          held [6];

  // Grant terms
  logic [5:0]           eligible;
  logic [5:0]           home;
  logic [5:0]           foreign;
  logic [SLICES-1:0]    output_open;
  logic [SLICES-1:0]    pick [6];
  logic [5:0]           foreign_grant [SLICES];
  logic [2:0]           foreign_source [SLICES];
  logic [SLICES-1:0]    output_grant;
  logic [2:0]           lane_target [6];

  // Pick a bank in each slice, rotating from the last one used
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      logic found;
      found = 1'b0;
      bank_pick[slice] = bank_pointer[slice];
      for (int offset = 0; offset < BANKS; offset++) begin
        int bank;
        bank = (int'(bank_pointer[slice]) + offset) % BANKS;
        if (!found && available[slice*BANKS + bank]) begin
          found = 1'b1;
          bank_pick[slice] = BANK_BITS'(bank);
        end
      end
      slice_available[slice] = found;
      entry_pick[slice] = pool_slot[slice*BANKS + int'(bank_pick[slice])][pool_read[slice*BANKS + int'(bank_pick[slice])]];
    end
  end

  // Send each lane home when its slice can take the cell
  assign eligible = lane_request & engine_space_ok;
  assign home = eligible & slice_available;
  assign foreign = eligible & ~slice_available;
  assign output_open = slice_available & ~home;

  // Otherwise take the next open slice in a fixed rotation
  always_comb begin
    for (int lane = 0; lane < 6; lane++) begin
      logic found;
      found = 1'b0;
      pick[lane] = '0;
      for (int offset = 1; offset < SLICES; offset++) begin
        if (!found && output_open[(lane + offset) % SLICES]) begin
          found = 1'b1;
          pick[lane][(lane + offset) % SLICES] = 1'b1;
        end
      end
    end
  end

  // Settle lanes that pick one slice with a rotating priority
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      logic found;
      found = 1'b0;
      foreign_grant[slice] = '0;
      foreign_source[slice] = 3'd0;
      for (int offset = 0; offset < 6; offset++) begin
        logic [2:0] lane;
        lane = 3'((int'(foreign_pointer[slice]) + offset) % 6);
        if (!found && foreign[lane] && pick[lane][slice]) begin
          found = 1'b1;
          foreign_grant[slice][lane] = 1'b1;
          foreign_source[slice] = lane;
        end
      end
      output_grant[slice] = home[slice] || found;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 6; lane++) begin
      lane_grant[lane] = home[lane];
      lane_target[lane] = 3'(lane);
      for (int slice = 0; slice < SLICES; slice++) begin
        if (foreign_grant[slice][lane]) begin
          lane_grant[lane] = 1'b1;
          lane_target[lane] = 3'(slice);
        end
      end
    end
  end

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_granted[slice*BANKS + bank] = output_grant[slice] && int'(bank_pick[slice]) == bank;
      end
    end
  end

  // Register the selection for the crossbar
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
      launch_valid <= '0;
      event_accepted <= '0;
    end else begin
      out_valid <= output_grant;
      launch_valid <= lane_grant;
      event_accepted <= lane_grant;
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      out_select[6*slice +: 6] <= home[slice] ? 6'(1 << slice) : foreign_grant[slice];
      out_bank[2*slice +: 2] <= 2'(bank_pick[slice]);
      out_entry[8*slice +: 8] <= entry_pick[slice];
    end
    for (int lane = 0; lane < 6; lane++) begin
      launch_target[3*lane +: 3] <= lane_target[lane];
    end
  end

  // Rotate bank and foreign priorities
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        bank_pointer[slice] <= '0;
        foreign_pointer[slice] <= 3'd0;
      end
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        if (output_grant[slice]) begin
          bank_pointer[slice] <= int'(bank_pick[slice]) == BANKS - 1 ? '0 : BANK_BITS'(int'(bank_pick[slice]) + 1);
        end
        if (!home[slice] && output_grant[slice]) begin
          foreign_pointer[slice] <= foreign_source[slice] == 3'd5 ? 3'd0 : foreign_source[slice] + 3'd1;
        end
      end
    end
  end

  // Keep each bank's pool, refill requests and write credits
  for (genvar bank = 0; bank < POOL_BANKS; bank++) begin : g_bank
    logic [3:0] count_base;
    logic [2:0] credit_base;

    assign count_base = pool_count[bank] + 4'(pool_fill_valid[bank]);
    assign credit_base = credit[bank] + 3'(write_credit[bank]);
    assign refill[bank] = pool_count[bank] + pool_pending[bank] < 4'd8;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pool_read[bank] <= 3'd0;
        pool_write[bank] <= 3'd0;
        pool_count[bank] <= 4'd0;
        pool_pending[bank] <= 4'd0;
        credit[bank] <= 3'd4;
        available[bank] <= 1'b0;
        pool_request[bank] <= 1'b0;
      end else begin
        if (pool_fill_valid[bank]) begin
          pool_write[bank] <= pool_write[bank] + 3'd1;
        end
        if (bank_granted[bank]) begin
          pool_read[bank] <= pool_read[bank] + 3'd1;
        end
        pool_count[bank] <= count_base - 4'(bank_granted[bank]);
        pool_pending[bank] <= pool_pending[bank] + 4'(refill[bank]) - 4'(pool_fill_valid[bank]);
        credit[bank] <= credit_base - 3'(bank_granted[bank]);
        available[bank] <= bank_granted[bank] ? count_base > 4'd1 && credit_base > 3'd1
                                              : count_base != 4'd0 && credit_base != 3'd0;
        pool_request[bank] <= refill[bank];
      end
    end

    always_ff @(posedge clk) begin
      if (pool_fill_valid[bank]) begin
        pool_slot[bank][pool_write[bank]] <= pool_fill_entry[8*bank +: 8];
      end
    end
  end

  assign refill_active = |refill;

  // Total the pooled handles for the free count
  always_comb begin
    pooled_sum = 8'd0;
    for (int bank = 0; bank < POOL_BANKS; bank++) begin
      pooled_sum = pooled_sum + 8'(pool_count[bank]);
    end
  end

  // Hand out tokens against pooled handles that no lane holds yet; when few are left, one a cycle in turn.
  // The room is registered from the last cycle's pooled total less its grants, the tokens held and those issued
  // now, so it lags the fills and returns of two cycles and never counts a handle twice.
  always_comb begin
    token_total = 8'd0;
    for (int lane = 0; lane < 6; lane++) begin
      token_total = token_total + 8'(tokens[3*lane +: 3]);
    end
    token_turn = '0;
    for (int offset = 0; offset < 6; offset++) begin
      if (token_turn == '0 && token_want[(int'(token_pointer) + offset) % 6]) begin
        token_turn[(int'(token_pointer) + offset) % 6] = 1'b1;
      end
    end
    if (token_room >= 8'd6) begin
      token_issue = token_want;
    end else if (token_room != 8'd0) begin
      token_issue = token_turn;
    end else begin
      token_issue = '0;
    end
    token_issued = 8'd0;
    granted_now = 3'd0;
    for (int lane = 0; lane < 6; lane++) begin
      token_issued = token_issued + 8'(token_issue[lane]);
      granted_now = granted_now + 3'(lane_grant[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_pointer <= 3'd0;
      token_room <= 8'd0;
      granted_last <= 3'd0;
    end else begin
      token_pointer <= token_pointer == 3'd5 ? 3'd0 : token_pointer + 3'd1;
      token_room <= pooled_total - 8'(granted_last) - token_total - token_issued;
      granted_last <= granted_now;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pooled_total <= 8'd0;
    end else begin
      pooled_total <= pooled_sum;
    end
  end

  // Count engine queue space, cells held and quota room by stream
  for (genvar stream = 0; stream < 6; stream++) begin : g_stream
    logic [2:0]  space_base;
    logic [2:0]  freed_next;
    logic [2:0]  freed;
    logic        granted;
    logic [12:0] held_base;
    logic [13:0] limit;
    logic [2:0]  quota_when [2];
    logic [2:0]  reserve_when [2];
    logic [2:0]  quota_register;
    logic [2:0]  reserve_register;

    assign space_base = engine_space[stream] + 3'(engine_release[stream]);

    // Count the frees that reach the stream, registered here as the last stage of their way west
    always_comb begin
      freed_next = 3'(drop_free[stream]);
      for (int port = 0; port < 3; port++) begin
        if (read_free_valid[port] && int'(read_free_stream[3*port +: 3]) == stream) begin
          freed_next = freed_next + 3'd1;
        end
      end
    end

    // Add each grant to the held count a cycle late, from a register, so that the grant drives no wide
    // multiplexer
    assign held_base = (held[stream] > 13'(freed) ? held[stream] - 13'(freed) : 13'd0) + 13'(granted);
    assign limit = {1'b0, quota[13*stream +: 13]};

    // Register the lane's quota and reserve room for the next cycle, both with and without the cell granted
    // now, so that the grant only picks one. A lane compares them with at most three cells, so they stop at
    // seven. Frees that arrive in the next cycle count a cycle later, which only errs towards refusing.
    always_comb begin
      for (int grant_now = 0; grant_now < 2; grant_now++) begin
        logic [13:0] quota_limit;
        logic [13:0] reserve_limit;
        logic [13:0] quota_left;
        logic [13:0] reserve_left;
        quota_limit = limit > 14'(grant_now) ? limit - 14'(grant_now) : 14'd0;
        reserve_limit = limit + 14'(32 - grant_now);
        quota_left = quota_limit > {1'b0, held_base} ? quota_limit - {1'b0, held_base} : 14'd0;
        reserve_left = reserve_limit > {1'b0, held_base} ? reserve_limit - {1'b0, held_base} : 14'd0;
        quota_when[grant_now] = quota_left > 14'd7 ? 3'd7 : quota_left[2:0];
        reserve_when[grant_now] = reserve_left > 14'd7 ? 3'd7 : reserve_left[2:0];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        engine_space[stream] <= 3'(ENGINE_QUEUE_DEPTH);
        engine_space_ok[stream] <= 1'b1;
        held[stream] <= 13'd0;
        freed <= 3'd0;
        granted <= 1'b0;
        quota_register <= 3'd0;
        reserve_register <= 3'd0;
      end else begin
        engine_space[stream] <= space_base - 3'(lane_grant[stream]);
        engine_space_ok[stream] <= lane_grant[stream] ? space_base > 3'd1 : space_base != 3'd0;
        held[stream] <= held_base;
        freed <= freed_next;
        granted <= lane_grant[stream];
        quota_register <= quota_when[lane_grant[stream]];
        reserve_register <= reserve_when[lane_grant[stream]];
      end
    end

    assign quota_room[3*stream +: 3] = quota_register;
    assign reserve_room[3*stream +: 3] = reserve_register;
    assign held_count[13*stream +: 13] = held[stream];
  end

endmodule
