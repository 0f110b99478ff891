// Link write and free network
module rob_link_network #(
  parameter int BANKS = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // Engine outputs
  input  logic [5:0]           request_valid,
  input  logic [5:0]           request_free,
  input  logic [6*13-1:0]      request_handle,
  input  logic [6*13-1:0]      request_next,
  output logic [5:0]           request_credit,
  output logic [5:0]           link_ack,

  // Link writes into the banks
  output logic [5:0]           link_valid,
  output logic [6*2-1:0]       link_bank,
  output logic [6*8-1:0]       link_entry,
  output logic [6*13-1:0]      link_next,
  output logic [6*3-1:0]       link_engine,
  input  logic [6*BANKS-1:0]   link_credit,
  input  logic [6*BANKS-1:0]   link_done_valid,
  input  logic [6*BANKS*3-1:0] link_done_engine,

  // Frees of dropped cells
  output logic [5:0]           free_valid,
  output logic [6*2-1:0]       free_bank,
  output logic [6*8-1:0]       free_entry,
  output logic [5:0]           drop_free,

  output logic [5:0]           wake
);

  localparam int DEPTH = 4;
  localparam int BANK_COUNT = 6 * BANKS;

  // Input buffers, one an engine
  logic [26:0]         store_slot [6][DEPTH-1];
  logic [1:0]          store_read [6];
  logic [1:0]          store_write [6];
  logic [1:0]          store_count [6];
  logic [DEPTH-2:0]    store_valid [6];
  logic [26:0]         head_word [6];
  logic [5:0]          head_loaded;
  logic [5:0]          head_fresh;
  logic [5:0]          head_valid;
  logic [5:0]          head_free;
  logic [12:0]         head_handle [6];
  logic [12:0]         head_next [6];
  logic [5:0]          head_target [6];
  logic [BANK_COUNT-1:0] head_bank [6];
  logic [5:0]          head_discard;

  // Routing
  logic [5:0]          link_mask [6];
  logic [5:0]          free_mask [6];
  logic [5:0]          link_grant [6];
  logic [5:0]          free_grant [6];
  logic [2:0]          link_source [6];
  logic [5:0]          link_request [6];
  logic [5:0]          free_request [6];
  logic [12:0]         link_handle [6];
  logic [12:0]         link_value [6];
  logic [12:0]         free_handle [6];
  logic [5:0]          link_send;
  logic [5:0]          free_send;
  logic [5:0]          pop;
  logic [2:0]          bank_count [BANK_COUNT];
  logic [BANK_COUNT-1:0] bank_credit;

  // Acknowledgements
  logic [5:0]            done_engine [BANK_COUNT];
  logic [4:0]            done_count [6];
  logic [6:0]            ack_pending [6];
  logic [5:0]            discard_ack;
  logic [5:0]            discard_done;

  logic [5:0]          wake_source;
  logic [5:0]          wake_register;
  logic [5:0]          wake_hold;

  // Buffer engine requests behind a head register, so that routing starts from flops. The head refills in
  // the cycle after it leaves, which keeps the late pop off every data path and still serves an engine at
  // its own rate of a request every two cycles
  for (genvar engine = 0; engine < 6; engine++) begin : g_buffer
    logic [26:0] request_word;
    logic        refill;
    logic        from_store;
    logic        bypass;
    logic        store_in;

    logic [26:0] store_word;
    logic [5:0]  store_target;
    logic [5:0]  request_target;
    logic [BANK_COUNT-1:0] store_bank;
    logic [BANK_COUNT-1:0] request_bank;

    assign request_word = {request_free[engine], request_handle[13*engine +: 13], request_next[13*engine +: 13]};
    assign store_word = store_slot[engine][store_read[engine]];

    // Decode the slice and bank of a request before it reaches the head; a handle outside the block has none
    always_comb begin
      store_target = '0;
      request_target = '0;
      store_bank = '0;
      request_bank = '0;
      if (int'(store_word[22:21]) < BANKS && store_word[25:23] < 3'd6) begin
        store_target[store_word[25:23]] = 1'b1;
        store_bank[int'(store_word[25:23]) * BANKS + int'(store_word[22:21])] = 1'b1;
      end
      if (int'(request_word[22:21]) < BANKS && request_word[25:23] < 3'd6) begin
        request_target[request_word[25:23]] = 1'b1;
        request_bank[int'(request_word[25:23]) * BANKS + int'(request_word[22:21])] = 1'b1;
      end
    end
    assign refill = !head_loaded[engine];
    assign from_store = refill && store_count[engine] != 2'd0;
    assign bypass = !head_loaded[engine] && store_count[engine] == 2'd0 && request_valid[engine];
    assign store_in = request_valid[engine] && !bypass;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_loaded[engine] <= 1'b0;
        head_fresh[engine] <= 1'b0;
        store_read[engine] <= 2'd0;
        store_write[engine] <= 2'd0;
        store_count[engine] <= 2'd0;
        store_valid[engine] <= '0;
      end else begin
        head_loaded[engine] <= refill ? store_count[engine] != 2'd0 || bypass : !pop[engine];
        head_fresh[engine] <= bypass;
        if (from_store) begin
          store_read[engine] <= store_read[engine] == 2'(DEPTH - 2) ? 2'd0 : store_read[engine] + 2'd1;
        end
        if (store_in) begin
          store_write[engine] <= store_write[engine] == 2'(DEPTH - 2) ? 2'd0 : store_write[engine] + 2'd1;
        end
        store_count[engine] <= store_count[engine] + 2'(store_in) - 2'(from_store);
        for (int slot = 0; slot < DEPTH - 1; slot++) begin
          if (store_in && int'(store_write[engine]) == slot) begin
            store_valid[engine][slot] <= 1'b1;
          end else if (from_store && int'(store_read[engine]) == slot) begin
            store_valid[engine][slot] <= 1'b0;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (store_in) begin
        store_slot[engine][store_write[engine]] <= request_word;
      end
      if (from_store) begin
        head_word[engine] <= store_word;
        head_target[engine] <= store_target;
        head_bank[engine] <= store_bank;
      end else if (bypass) begin
        head_word[engine] <= request_word;
        head_target[engine] <= request_target;
        head_bank[engine] <= request_bank;
      end
    end

    // Hold a request one cycle at the head, so that the wake leads it to the slice by two
    assign head_valid[engine] = head_loaded[engine] && !head_fresh[engine];
    assign {head_free[engine], head_handle[engine], head_next[engine]} = head_word[engine];
    assign head_discard[engine] = head_valid[engine] && head_target[engine] == '0;
  end

  // Sort every head into a link write or a free for its slice
  always_comb begin
    for (int engine = 0; engine < 6; engine++) begin
      logic credit_ok;
      credit_ok = |(head_bank[engine] & bank_credit);
      for (int slice = 0; slice < 6; slice++) begin
        logic aimed;
        aimed = head_valid[engine] && head_target[engine][slice];
        link_request[slice][engine] = aimed && !head_free[engine] && credit_ok;
        free_request[slice][engine] = aimed && head_free[engine];
      end
    end
  end

  // Pick one of each for every slice, first from the engines above the last one served
  function automatic logic [5:0] lowest(input logic [5:0] bits);
    return bits & (~bits + 6'd1);
  endfunction

  function automatic logic [5:0] above(input logic [5:0] grant);
    logic [5:0] mask;
    mask[0] = 1'b0;
    for (int index = 1; index < 6; index++) begin
      mask[index] = mask[index-1] || grant[index-1];
    end
    return mask;
  endfunction

  always_comb begin
    for (int slice = 0; slice < 6; slice++) begin
      logic [5:0] link_masked;
      logic [5:0] free_masked;
      link_masked = link_request[slice] & link_mask[slice];
      free_masked = free_request[slice] & free_mask[slice];
      link_grant[slice] = link_masked != '0 ? lowest(link_masked) : lowest(link_request[slice]);
      free_grant[slice] = free_masked != '0 ? lowest(free_masked) : lowest(free_request[slice]);
      link_send[slice] = |link_request[slice];
      free_send[slice] = |free_request[slice];
      link_source[slice] = 3'd0;
      for (int engine = 0; engine < 6; engine++) begin
        if (link_grant[slice][engine]) begin
          link_source[slice] = 3'(engine);
        end
      end
    end
  end

  // Switch the granted heads to their slices
  always_comb begin
    for (int slice = 0; slice < 6; slice++) begin
      link_handle[slice] = '0;
      link_value[slice] = '0;
      free_handle[slice] = '0;
      for (int engine = 0; engine < 6; engine++) begin
        link_handle[slice] = link_handle[slice] | ({13{link_grant[slice][engine]}} & head_handle[engine]);
        link_value[slice] = link_value[slice] | ({13{link_grant[slice][engine]}} & head_next[engine]);
        free_handle[slice] = free_handle[slice] | ({13{free_grant[slice][engine]}} & head_handle[engine]);
      end
    end
  end

  always_comb begin
    for (int engine = 0; engine < 6; engine++) begin
      pop[engine] = head_discard[engine];
      for (int slice = 0; slice < 6; slice++) begin
        pop[engine] = pop[engine] || link_grant[slice][engine] || free_grant[slice][engine];
      end
      discard_ack[engine] = head_discard[engine] && !head_free[engine];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slice = 0; slice < 6; slice++) begin
        link_mask[slice] <= '0;
        free_mask[slice] <= '0;
      end
    end else begin
      for (int slice = 0; slice < 6; slice++) begin
        if (link_send[slice]) begin
          link_mask[slice] <= above(link_grant[slice]);
        end
        if (free_send[slice]) begin
          free_mask[slice] <= above(free_grant[slice]);
        end
      end
    end
  end

  // Count link queue credits a bank, settling the count before the late grant picks one of two values
  for (genvar bank = 0; bank < BANK_COUNT; bank++) begin : g_credit
    logic       credit_return;
    logic [2:0] credit_base;
    logic [5:0] aimed_here;
    logic       taken;

    always_comb begin
      for (int engine = 0; engine < 6; engine++) begin
        aimed_here[engine] = head_bank[engine][bank];
      end
    end

    assign credit_base = bank_count[bank] + 3'(credit_return);
    assign taken = |(link_grant[bank / BANKS] & aimed_here);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_return <= 1'b0;
        bank_count[bank] <= 3'd4;
        bank_credit[bank] <= 1'b1;
      end else begin
        credit_return <= link_credit[bank];
        bank_count[bank] <= taken ? credit_base - 3'd1 : credit_base;
        bank_credit[bank] <= taken ? credit_base > 3'd1 : credit_base != 3'd0;
      end
    end
  end

  // Register the routed requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= '0;
      free_valid <= '0;
      request_credit <= '0;
      link_ack <= '0;
      drop_free <= '0;
    end else begin
      link_valid <= link_send;
      free_valid <= free_send;
      request_credit <= pop;
      for (int engine = 0; engine < 6; engine++) begin
        link_ack[engine] <= ack_pending[engine] != 7'd0;
        drop_free[engine] <= |{free_grant[0][engine], free_grant[1][engine], free_grant[2][engine],
                               free_grant[3][engine], free_grant[4][engine], free_grant[5][engine]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 6; slice++) begin
      link_bank[2*slice +: 2] <= link_handle[slice][9:8];
      link_entry[8*slice +: 8] <= link_handle[slice][7:0];
      link_next[13*slice +: 13] <= link_value[slice];
      link_engine[3*slice +: 3] <= link_source[slice];
      free_bank[2*slice +: 2] <= free_handle[slice][9:8];
      free_entry[8*slice +: 8] <= free_handle[slice][7:0];
    end
  end

  // Gather link completions and pass them to their engines one a cycle. Each completion, and each discarded
  // link write, is registered first, as a one-hot engine, so that the count of each engine adds register bits
  // without comparing engine numbers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int bank = 0; bank < BANK_COUNT; bank++) begin
        done_engine[bank] <= '0;
      end
      discard_done <= '0;
      for (int engine = 0; engine < 6; engine++) begin
        done_count[engine] <= 5'd0;
        ack_pending[engine] <= 7'd0;
      end
    end else begin
      discard_done <= discard_ack;
      for (int bank = 0; bank < BANK_COUNT; bank++) begin
        for (int engine = 0; engine < 6; engine++) begin
          done_engine[bank][engine] <= link_done_valid[bank] && int'(link_done_engine[3*bank +: 3]) == engine;
        end
      end
      for (int engine = 0; engine < 6; engine++) begin
        logic [4:0] total;
        total = 5'(discard_done[engine]);
        for (int bank = 0; bank < BANK_COUNT; bank++) begin
          total = total + 5'(done_engine[bank][engine]);
        end
        done_count[engine] <= total;
        ack_pending[engine] <= ack_pending[engine] + 7'(done_count[engine]) - 7'(ack_pending[engine] != 7'd0);
      end
    end
  end

  // Wake every slice that a transfer of the network will reach
  always_comb begin
    wake_source = '0;
    for (int engine = 0; engine < 6; engine++) begin
      if (request_valid[engine]) begin
        wake_source[engine] = 1'b1;
        if (request_handle[13*engine+10 +: 3] < 3'd6) begin
          wake_source[request_handle[13*engine+10 +: 3]] = 1'b1;
        end
      end
      if (head_loaded[engine] || discard_done[engine] || done_count[engine] != 5'd0
          || ack_pending[engine] != 7'd0) begin
        wake_source[engine] = 1'b1;
      end
      if (head_loaded[engine] && head_word[engine][25:23] < 3'd6) begin
        wake_source[head_word[engine][25:23]] = 1'b1;
      end
      for (int slot = 0; slot < DEPTH - 1; slot++) begin
        if (store_valid[engine][slot] && store_slot[engine][slot][25:23] < 3'd6) begin
          wake_source[store_slot[engine][slot][25:23]] = 1'b1;
        end
      end
    end
    for (int bank = 0; bank < BANK_COUNT; bank++) begin
      if (link_done_valid[bank] && link_done_engine[3*bank +: 3] < 3'd6) begin
        wake_source[link_done_engine[3*bank +: 3]] = 1'b1;
      end
      wake_source = wake_source | done_engine[bank];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_register <= '0;
      wake_hold <= '0;
    end else begin
      wake_register <= wake_source;
      wake_hold <= wake_register;
    end
  end

  assign wake = wake_register | wake_hold;

endmodule
