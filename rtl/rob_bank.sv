// Cell buffer bank
module rob_bank (
  input  logic          clk,
  input  logic          rst_n,

  // Read from the slice input registers
  input  logic          read_valid,
  input  logic [7:0]    read_entry,
  output logic [287:0]  read_cell,
  output logic [31:0]   read_header,
  output logic [12:0]   read_next,
  output logic          read_not_stored,

  // Cell write
  input  logic          write_valid,
  input  logic [7:0]    write_entry,
  input  logic [287:0]  write_cell,
  input  logic [31:0]   write_header,
  output logic          write_credit,

  // Free of a dropped cell
  input  logic          free_valid,
  input  logic [7:0]    free_entry,

  // Link write
  input  logic          link_valid,
  input  logic [7:0]    link_entry,
  input  logic [12:0]   link_next,
  input  logic [2:0]    link_engine,
  output logic          link_credit,
  output logic          link_done_valid,
  output logic [2:0]    link_done_engine,

  // Handle pool refill
  input  logic          pool_request,
  output logic          pool_fill_valid,
  output logic [7:0]    pool_fill_entry,
  output logic [8:0]    free_count,

  // Status
  output logic          bank_busy,
  output logic          active
);

  localparam int SLOTS = 4;
  localparam int LINKS = 4;
  localparam int WORDS = 5;
  localparam int STORED_BITS = 320;

  // Entry state: free, pooled (neither bit) or stored
  logic [255:0] free_map;
  logic [255:0] stored_map;

  // Write queue, an unordered set of slots
  logic [SLOTS-1:0]       slot_valid;
  logic [7:0]             slot_entry [SLOTS];
  logic [STORED_BITS-1:0] slot_data [SLOTS];

  // Link queue, a ring in arrival order
  logic [2:0]  link_count;
  logic [1:0]  link_head;
  logic [1:0]  link_tail;
  logic [7:0]  link_queue_entry [LINKS];
  logic [12:0] link_queue_next [LINKS];
  logic [2:0]  link_queue_engine [LINKS];

  // Compare the read and the free with the incoming write
  logic read_hits_write;
  logic free_hits_write;
  logic write_cancel;

  assign read_hits_write = read_valid && write_valid && (read_entry == write_entry);
  assign free_hits_write = free_valid && write_valid && (free_entry == write_entry);
  assign write_cancel = read_hits_write || free_hits_write;

  // Compare the read and the free with the queued writes
  logic [SLOTS-1:0] read_hits_slot;
  logic [SLOTS-1:0] free_hits_slot;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      read_hits_slot[k] = read_valid && slot_valid[k] && (slot_entry[k] == read_entry);
      free_hits_slot[k] = free_valid && slot_valid[k] && (slot_entry[k] == free_entry);
    end
  end

  // Look up the stored state, the incoming write included
  logic read_stored;
  logic free_stored;
  logic same_entry;

  assign read_stored = stored_map[read_entry] || read_hits_write;
  assign free_stored = stored_map[free_entry] || free_hits_write;
  assign same_entry = read_valid && (read_entry == free_entry);

  // Choose the slot for the incoming write and the slot to drain
  logic [1:0] open_slot;
  logic [1:0] drain_slot;
  logic [1:0] read_slot;
  logic       queue_empty;

  always_comb begin
    open_slot = 2'd0;
    drain_slot = 2'd0;
    read_slot = 2'd0;
    for (int k = SLOTS - 1; k >= 0; k--) begin
      if (!slot_valid[k]) begin
        open_slot = 2'(k);
      end
      if (slot_valid[k]) begin
        drain_slot = 2'(k);
      end
      if (read_hits_slot[k]) begin
        read_slot = 2'(k);
      end
    end
  end

  assign queue_empty = !(|slot_valid);

  // Schedule the data SRAMs: a read always wins, then the oldest queued write
  logic drain;
  logic direct;
  logic enqueue;

  assign drain = !read_valid && !queue_empty;
  assign direct = !read_valid && queue_empty && write_valid && !free_hits_write;
  assign enqueue = write_valid && !write_cancel && !direct;

  logic [SLOTS-1:0] slot_leaves;
  logic [SLOTS-1:0] slot_valid_next;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      slot_leaves[k] = slot_valid[k] && ((drain && drain_slot == 2'(k)) || read_hits_slot[k] || free_hits_slot[k]);
      slot_valid_next[k] = (slot_valid[k] && !slot_leaves[k]) || (enqueue && open_slot == 2'(k));
    end
  end

  // Keep every incoming cell in the open slot, so that a read that cancels it finds the data next cycle
  always_ff @(posedge clk) begin
    if (write_valid) begin
      slot_entry[open_slot] <= write_entry;
      slot_data[open_slot] <= {write_header, write_cell};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= slot_valid_next;
    end
  end

  // Data SRAMs
  logic                   data_enable;
  logic [7:0]             data_address;
  logic [STORED_BITS-1:0] data_write;
  logic [STORED_BITS-1:0] data_read;

  assign data_enable = read_valid || drain || direct;
  assign data_address = read_valid ? read_entry : (drain ? slot_entry[drain_slot] : write_entry);
  assign data_write = drain ? slot_data[drain_slot] : {write_header, write_cell};

  for (genvar w = 0; w < WORDS; w++) begin : g_data
    rob_sram_256x64 u_data (
      .clk        (clk),
      .enable     (data_enable),
      .write      (!read_valid),
      .address    (data_address),
      .write_data (data_write[64*w +: 64]),
      .read_data  (data_read[64*w +: 64])
    );
  end

  // Return write credits, one a cycle, owing the rest; the returns are counted a cycle late to shorten the read path
  logic [2:0] credit_returns;
  logic [2:0] credit_returned;
  logic [2:0] credit_owed;
  logic [2:0] credit_total;

  always_comb begin
    credit_returns = {2'b00, direct || write_cancel};
    for (int k = 0; k < SLOTS; k++) begin
      credit_returns = credit_returns + {2'b00, slot_leaves[k]};
    end
  end

  assign credit_total = credit_owed + credit_returned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_returned <= '0;
      credit_owed <= '0;
      write_credit <= 1'b0;
    end else begin
      credit_returned <= credit_returns;
      credit_owed <= credit_total - {2'b00, credit_total != 3'd0};
      write_credit <= credit_total != 3'd0;
    end
  end

  // Schedule the next-handle SRAM: a read always wins, then the oldest link write
  logic link_queued;
  logic link_from_queue;
  logic link_direct;
  logic link_push;
  logic link_write;

  assign link_queued = link_count != 3'd0;
  assign link_from_queue = !read_valid && link_queued;
  assign link_direct = !read_valid && !link_queued && link_valid;
  assign link_push = link_valid && !link_direct;
  assign link_write = link_from_queue || link_direct;

  logic [12:0] next_write;
  logic [31:0] next_read;

  assign next_write = link_from_queue ? link_queue_next[link_head] : link_next;

  rob_sram_256x32 u_next (
    .clk        (clk),
    .enable     (read_valid || link_write),
    .write      (!read_valid),
    .address    (read_valid ? read_entry : (link_from_queue ? link_queue_entry[link_head] : link_entry)),
    .write_data ({19'd0, next_write}),
    .read_data  (next_read)
  );

  logic [2:0] link_count_next;

  assign link_count_next = link_count + {2'd0, link_push} - {2'd0, link_from_queue};

  // Keep every incoming link at the tail; only a push counts it
  always_ff @(posedge clk) begin
    if (link_valid) begin
      link_queue_entry[link_tail] <= link_entry;
      link_queue_next[link_tail] <= link_next;
      link_queue_engine[link_tail] <= link_engine;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_count <= '0;
      link_head <= '0;
      link_tail <= '0;
      link_done_valid <= 1'b0;
      link_credit <= 1'b0;
    end else begin
      link_count <= link_count_next;
      link_head <= link_head + {1'b0, link_from_queue};
      link_tail <= link_tail + {1'b0, link_push};
      link_done_valid <= link_write;
      link_credit <= link_write;
    end
  end

  always_ff @(posedge clk) begin
    if (link_write) begin
      link_done_engine <= link_from_queue ? link_queue_engine[link_head] : link_engine;
    end
  end

  // Find the newest link write to the read entry, the incoming one last
  logic        read_link_hit;
  logic [12:0] read_link_next;
  logic [1:0]  link_position;

  always_comb begin
    read_link_hit = 1'b0;
    read_link_next = '0;
    for (int k = 0; k < LINKS; k++) begin
      link_position = link_head + 2'(k);
      if (3'(k) < link_count && link_queue_entry[link_position] == read_entry) begin
        read_link_hit = 1'b1;
        read_link_next = link_queue_next[link_position];
      end
    end
    if (link_valid && link_entry == read_entry) begin
      read_link_hit = 1'b1;
      read_link_next = link_next;
    end
  end

  // Hold the read between the SRAM access and the bank read register
  logic        read2_valid;
  logic        read2_not_stored;
  logic        read2_from_queue;
  logic [1:0]  read2_slot;
  logic        read2_link_hit;
  logic [12:0] read2_link_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read2_valid <= 1'b0;
    end else begin
      read2_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      read2_not_stored <= !read_stored;
      read2_from_queue <= read_hits_write || (|read_hits_slot);
      read2_slot <= read_hits_write ? open_slot : read_slot;
      read2_link_hit <= read_link_hit;
      read2_link_next <= read_link_next;
    end
  end

  // Bank read register
  always_ff @(posedge clk) begin
    if (read2_valid) begin
      {read_header, read_cell} <= read2_from_queue ? slot_data[read2_slot] : data_read;
      read_next <= read2_link_hit ? read2_link_next : next_read[12:0];
      read_not_stored <= read2_not_stored;
    end
  end

  // Update the stored map as writes enter and reads and frees leave
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored_map <= '0;
    end else begin
      for (int i = 0; i < 256; i++) begin
        if (write_valid && !write_cancel && write_entry == 8'(i)) begin
          stored_map[i] <= 1'b1;
        end else if ((read_valid && read_entry == 8'(i)) || (free_valid && free_entry == 8'(i))) begin
          stored_map[i] <= 1'b0;
        end
      end
    end
  end

  // Register the entries freed this cycle; a read and a free of one entry free it once
  logic       read_freed;
  logic       free_freed;
  logic [7:0] read_freed_entry;
  logic [7:0] free_freed_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_freed <= 1'b0;
      free_freed <= 1'b0;
    end else begin
      read_freed <= read_valid && read_stored;
      free_freed <= free_valid && free_stored && !same_entry;
    end
  end

  always_ff @(posedge clk) begin
    read_freed_entry <= read_entry;
    free_freed_entry <= free_entry;
  end

  // Refill the pool from the lowest free entry
  logic         fill_found;
  logic [7:0]   fill_entry;
  logic [255:0] fill_select;
  logic [3:0]   fill_pending;
  logic         fill;

  rob_bank_first_free u_first_free (
    .free_map (free_map),
    .found    (fill_found),
    .entry    (fill_entry),
    .select   (fill_select)
  );

  assign fill = (fill_pending != 4'd0 || pool_request) && fill_found;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_pending <= '0;
      pool_fill_valid <= 1'b0;
    end else begin
      fill_pending <= fill_pending + {3'd0, pool_request} - {3'd0, fill};
      pool_fill_valid <= fill;
    end
  end

  always_ff @(posedge clk) begin
    if (fill) begin
      pool_fill_entry <= fill_entry;
    end
  end

  // Update the free map and its count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
      free_count <= 9'd256;
    end else begin
      for (int i = 0; i < 256; i++) begin
        if ((read_freed && read_freed_entry == 8'(i)) || (free_freed && free_freed_entry == 8'(i))) begin
          free_map[i] <= 1'b1;
        end else if (fill && fill_select[i]) begin
          free_map[i] <= 1'b0;
        end
      end
      free_count <= free_count + {8'd0, read_freed} + {8'd0, free_freed} - {8'd0, fill};
    end
  end

  // Report nearly full queues, three entries or more, from the registered state
  logic slots_nearly_full;

  assign slots_nearly_full = (slot_valid[0] && slot_valid[1] && slot_valid[2])
                             || (slot_valid[0] && slot_valid[1] && slot_valid[3])
                             || (slot_valid[0] && slot_valid[2] && slot_valid[3])
                             || (slot_valid[1] && slot_valid[2] && slot_valid[3]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_busy <= 1'b0;
    end else begin
      bank_busy <= slots_nearly_full || link_count >= 3'd3;
    end
  end

  assign active = (|slot_valid) || link_queued || read2_valid || read_freed || free_freed
                  || fill_pending != 4'd0 || credit_returned != 3'd0 || credit_owed != 3'd0 || write_credit || link_done_valid
                  || pool_fill_valid;

endmodule
