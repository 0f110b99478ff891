// Engine release and timeout
module rob_engine_release (
  input  logic          clk,
  input  logic          rst_n,

  // Stream configuration
  input  logic          stream_enable,
  input  logic [11:0]   start_sequence,
  input  logic [15:0]   timeout_cycles,
  input  logic          lane_waiting,
  output logic [11:0]   release_sequence,

  // Completed segments from the context loop
  input  logic          stage_valid,
  input  logic [7:0]    stage_index,
  input  logic [63:0]   stage_data,
  input  logic          segment_opened,

  // Timeout slot in the context loop
  output logic          timeout_request,
  input  logic          timeout_issued,

  // Link write acknowledgements
  input  logic          link_ack,

  // Descriptors
  output logic          descriptor_valid,
  output logic [63:0]   descriptor_data,
  input  logic          descriptor_credit,

  output logic          active
);

  // Staging SRAM: a completion writes, the release reads in the other cycles
  logic [255:0] complete;
  logic         release_issue;
  logic [63:0]  staged;

  rob_sram_256x64 u_staging (
    .clk        (clk),
    .enable     (stage_valid || release_issue),
    .write      (stage_valid),
    .address    (stage_valid ? stage_index : release_sequence[7:0]),
    .write_data (stage_data),
    .read_data  (staged)
  );

  // Release queue between the staging SRAM and the descriptor output
  logic [1:0]  queue_count;
  logic [63:0] queue_data [2];
  logic        release_read;
  logic        queue_pop;
  logic        queue_room;
  logic [3:0]  credits;

  assign queue_room = (queue_count + {1'b0, release_read}) <= 2'd1;
  assign release_issue = complete[release_sequence[7:0]] && credits != 4'd0 && !stage_valid && queue_room;

  // Count link acknowledgements; bits [63:48] of a staged descriptor hold the link writes issued by then
  logic [15:0] link_acked;
  logic        links_done;

  assign links_done = (link_acked - queue_data[0][63:48]) < 16'h8000;
  assign queue_pop = queue_count != 2'd0 && links_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_acked <= '0;
    end else if (link_ack) begin
      link_acked <= link_acked + 16'd1;
    end
  end

  // Load the start sequence at the first enable after reset, else advance on each release
  logic started;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      release_sequence <= '0;
    end else if (stream_enable && !started) begin
      started <= 1'b1;
      release_sequence <= start_sequence;
    end else if (release_issue) begin
      release_sequence <= release_sequence + 12'd1;
    end
  end

  // Set complete flags after the staging write, clear them as the release reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete <= '0;
    end else begin
      for (int i = 0; i < 256; i++) begin
        if (stage_valid && stage_index == 8'(i)) begin
          complete[i] <= 1'b1;
        end else if (release_issue && release_sequence[7:0] == 8'(i)) begin
          complete[i] <= 1'b0;
        end
      end
    end
  end

  // Move staged descriptors into the release queue
  logic push_position;

  assign push_position = (queue_count - {1'b0, queue_pop}) != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_read <= 1'b0;
      queue_count <= '0;
    end else begin
      release_read <= release_issue;
      queue_count <= queue_count + {1'b0, release_read} - {1'b0, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      queue_data[0] <= queue_data[1];
    end
    if (release_read) begin
      queue_data[push_position] <= staged;
    end
  end

  // Send a descriptor once every link write before its completion is acknowledged
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptor_valid <= 1'b0;
    end else begin
      descriptor_valid <= queue_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      descriptor_data <= {16'd0, queue_data[0][47:0]};
    end
  end

  // Reserve a descriptor credit as the release reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 4'd8;
    end else begin
      credits <= credits - {3'd0, release_issue} + {3'd0, descriptor_credit};
    end
  end

  // Count segments that hold cells and are not released yet
  logic [8:0] open_segments;
  logic       released_cells;

  assign released_cells = release_read && staged[30:25] != 6'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_segments <= '0;
    end else begin
      open_segments <= open_segments + {8'd0, segment_opened} - {8'd0, released_cells};
    end
  end

  // Time the segment at the release sequence while anything waits behind it
  logic [15:0] timer;
  logic [15:0] timer_next;
  logic        timer_running;
  logic        timeout_busy;

  assign timer_running = started && timeout_cycles != 16'd0 && !timeout_busy && !complete[release_sequence[7:0]]
                         && (open_segments != 9'd0 || lane_waiting);
  assign timer_next = timer + 16'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer <= '0;
      timeout_busy <= 1'b0;
      timeout_request <= 1'b0;
    end else if (release_issue || !started) begin
      timer <= '0;
      timeout_busy <= 1'b0;
      timeout_request <= 1'b0;
    end else begin
      if (timer_running) begin
        timer <= timer_next;
      end
      if (timer_running && timer_next >= timeout_cycles) begin
        timeout_busy <= 1'b1;
        timeout_request <= 1'b1;
      end else if (timeout_issued) begin
        timeout_request <= 1'b0;
      end
    end
  end

  // Keep the clock on a wider condition than the release and the timer use, to keep the root gate enable short
  logic timer_armed;

  assign timer_armed = started && timeout_cycles != 16'd0 && !timeout_busy && (open_segments != 9'd0 || lane_waiting);
  assign active = stage_valid || (|complete) || release_read || queue_count != 2'd0 || descriptor_valid
                  || timer_armed || timeout_request || (stream_enable && !started);

endmodule
