// Cell crossbar and engine request pipelines
module rob_crossbar #(
  parameter logic [11:0] COLUMNS = 12'h000
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              gate_open,

  // Selection from the allocator
  input  logic [5:0]        out_valid,
  input  logic [6*6-1:0]    out_select,
  input  logic [6*2-1:0]    out_bank,
  input  logic [6*8-1:0]    out_entry,
  input  logic [5:0]        launch_valid,
  input  logic [6*3-1:0]    launch_target,

  // Cells from the lanes
  input  logic [6*288-1:0]  lane_data,
  input  logic [6*32-1:0]   lane_header,

  // Cell writes, one a slice
  output logic [5:0]        cell_valid,
  output logic [6*2-1:0]    cell_bank,
  output logic [6*8-1:0]    cell_entry,
  output logic [6*288-1:0]  cell_data,
  output logic [6*32-1:0]   cell_header,

  // Engine requests, one a stream
  output logic [5:0]        engine_valid,
  output logic [6*24-1:0]   engine_tag,
  output logic [6*13-1:0]   engine_handle,

  output logic              active
);

  logic [5:0] output_busy;
  logic [5:0] engine_busy;

  // Switch each slice output at the west edge and carry it along the spine
  for (genvar slice = 0; slice < 6; slice++) begin : g_output
    localparam int STAGES = int'(COLUMNS[2*slice +: 2]);

    logic [5:0]   select;
    logic [1:0]   switch_bank;
    logic [7:0]   switch_entry;
    logic [287:0] switch_data;
    logic [31:0]  switch_header;

    assign select = out_select[6*slice +: 6];
    assign switch_bank = out_bank[2*slice +: 2];
    assign switch_entry = out_entry[8*slice +: 8];

    always_comb begin
      switch_data = '0;
      switch_header = '0;
      for (int lane = 0; lane < 6; lane++) begin
        switch_data = switch_data | ({288{select[lane]}} & lane_data[288*lane +: 288]);
        switch_header = switch_header | ({32{select[lane]}} & lane_header[32*lane +: 32]);
      end
    end

    if (STAGES == 0) begin : g_near
      assign cell_valid[slice] = out_valid[slice];
      assign cell_bank[2*slice +: 2] = switch_bank;
      assign cell_entry[8*slice +: 8] = switch_entry;
      assign cell_data[288*slice +: 288] = switch_data;
      assign cell_header[32*slice +: 32] = switch_header;
      assign output_busy[slice] = 1'b0;
    end else begin : g_far
      logic [STAGES-1:0] stage_valid;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          stage_valid <= '0;
        end else begin
          stage_valid[0] <= out_valid[slice];
          for (int stage = 1; stage < STAGES; stage++) begin
            stage_valid[stage] <= stage_valid[stage-1];
          end
        end
      end

      for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
        logic         stage_clk;
        logic         load;
        logic [1:0]   bank;
        logic [7:0]   entry;
        logic [287:0] data;
        logic [31:0]  header;

        if (stage == 0) begin : g_first
          assign load = out_valid[slice];

          always_ff @(posedge stage_clk) begin
            bank <= switch_bank;
            entry <= switch_entry;
            data <= switch_data;
            header <= switch_header;
          end
        end else begin : g_next
          assign load = stage_valid[stage-1];

          always_ff @(posedge stage_clk) begin
            bank <= g_stage[stage-1].bank;
            entry <= g_stage[stage-1].entry;
            data <= g_stage[stage-1].data;
            header <= g_stage[stage-1].header;
          end
        end

        rob_clock_gate u_gate (
          .clk         (clk),
          .enable      (load || gate_open),
          .test_enable (scan_en),
          .gated_clk   (stage_clk)
        );
      end

      assign cell_valid[slice] = stage_valid[STAGES-1];
      assign cell_bank[2*slice +: 2] = g_stage[STAGES-1].bank;
      assign cell_entry[8*slice +: 8] = g_stage[STAGES-1].entry;
      assign cell_data[288*slice +: 288] = g_stage[STAGES-1].data;
      assign cell_header[32*slice +: 32] = g_stage[STAGES-1].header;
      assign output_busy[slice] = |stage_valid;
    end
  end

  // Carry each engine request to its home column; the queue there adds the cycle that keeps it behind its cell
  for (genvar stream = 0; stream < 6; stream++) begin : g_engine
    localparam int STAGES = int'(COLUMNS[2*stream +: 2]);

    logic [2:0]  target;
    logic [22:0] header;
    logic [23:0] tag;
    logic [12:0] handle;

    assign target = launch_target[3*stream +: 3];
    assign header = lane_header[32*stream +: 23];
    assign tag = {header[11:0], header[16:12], header[17], 6'(header[22:18]) + 6'd1};
    assign handle = {target, out_bank[2*target +: 2], out_entry[8*target +: 8]};

    if (STAGES == 0) begin : g_near
      assign engine_valid[stream] = launch_valid[stream];
      assign {engine_tag[24*stream +: 24], engine_handle[13*stream +: 13]} = {tag, handle};
      assign engine_busy[stream] = 1'b0;
    end else begin : g_far
      logic [STAGES-1:0] stage_valid;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          stage_valid <= '0;
        end else begin
          stage_valid[0] <= launch_valid[stream];
          for (int stage = 1; stage < STAGES; stage++) begin
            stage_valid[stage] <= stage_valid[stage-1];
          end
        end
      end

      rob_delay #(
        .WIDTH  (37),
        .STAGES (STAGES),
        .RESET  (1'b0)
      ) u_request (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  ({tag, handle}),
        .data_out ({engine_tag[24*stream +: 24], engine_handle[13*stream +: 13]})
      );

      assign engine_valid[stream] = stage_valid[STAGES-1];
      assign engine_busy[stream] = |stage_valid;
    end
  end

  assign active = |out_valid || |launch_valid || |output_busy || |engine_busy;

endmodule
