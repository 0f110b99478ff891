// AHB-Lite slave and register file
module rob_ahb_slave (
  input  logic              fabric_clk,
  input  logic              fabric_rst_n,

  // AHB-Lite
  input  logic              ahb_sel,
  input  logic [11:0]       ahb_addr,
  input  logic [1:0]        ahb_trans,
  input  logic              ahb_write,
  input  logic [31:0]       ahb_wdata,
  input  logic              ahb_ready,
  output logic              ahb_readyout,
  output logic              ahb_resp,
  output logic [31:0]       ahb_rdata,

  // Core domain state seen through synchronizers
  input  logic              core_up,
  input  logic              config_busy,
  input  logic              snapshot_busy,

  // Configuration registers
  output logic              gate_override,
  output logic [15:0]       timeout_cycles,
  output logic [5:0]        stream_enable,
  output logic [6*12-1:0]   start_sequence,
  output logic [6*13-1:0]   quota,
  output logic [2:0]        ecc_inject_stream,
  output logic [8:0]        ecc_inject_bit0,
  output logic [8:0]        ecc_inject_bit1,
  output logic              ecc_inject_double,
  output logic              config_written,
  output logic              ecc_arm_written,
  output logic              snapshot_request,

  // Snapshot words, held stable by the status crossing
  input  logic [6*5*32-1:0] snapshot_stream_counters,
  input  logic [2*32-1:0]   snapshot_ecc_counters,
  input  logic [6*12-1:0]   snapshot_release_sequence,
  input  logic [6*13-1:0]   snapshot_held_count,
  input  logic [12:0]       snapshot_free_handles
);

  localparam logic [31:0] BLOCK_ID = 32'h524F_4201;
  localparam logic [12:0] QUOTA_RESET = 13'd736;
  localparam logic [15:0] TIMEOUT_RESET = 16'h1000;

  // Global word addresses
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CONTROL = 10'h001;
  localparam logic [9:0] ADDRESS_TIMEOUT = 10'h002;
  localparam logic [9:0] ADDRESS_ECC_INJECT = 10'h003;
  localparam logic [9:0] ADDRESS_SNAPSHOT = 10'h004;
  localparam logic [9:0] ADDRESS_STATUS = 10'h005;
  localparam logic [9:0] ADDRESS_ECC_CORRECTED = 10'h008;
  localparam logic [9:0] ADDRESS_ECC_UNCORRECTABLE = 10'h009;
  localparam logic [9:0] ADDRESS_FREE_HANDLES = 10'h00A;

  // Stream word offsets within a 16-word stream block
  localparam logic [3:0] OFFSET_STREAM_CONTROL = 4'h0;
  localparam logic [3:0] OFFSET_START_SEQUENCE = 4'h1;
  localparam logic [3:0] OFFSET_QUOTA = 4'h2;
  localparam logic [3:0] OFFSET_RELEASE_SEQUENCE = 4'h3;
  localparam logic [3:0] OFFSET_HELD = 4'h4;
  localparam logic [3:0] OFFSET_FIRST_COUNTER = 4'h5;
  localparam logic [3:0] OFFSET_LAST_COUNTER = 4'h9;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_READ,
    PHASE_SNAPSHOT,
    PHASE_ERROR
  } phase_t;

  // Tell a stream block from a global word
  function automatic logic in_stream_block(input logic [5:0] block);
    return (block >= 6'd4) && (block <= 6'd9);
  endfunction

  // Tell a register served from the core domain
  function automatic logic core_word(input logic [9:0] word);
    if (in_stream_block(word[9:4])) begin
      return (word[3:0] >= OFFSET_RELEASE_SEQUENCE) && (word[3:0] <= OFFSET_LAST_COUNTER);
    end
    return (word == ADDRESS_SNAPSHOT)
        || (word == ADDRESS_ECC_CORRECTED)
        || (word == ADDRESS_ECC_UNCORRECTABLE)
        || (word == ADDRESS_FREE_HANDLES);
  endfunction

  phase_t      phase;
  logic        write_pending;
  logic [9:0]  access_word;
  logic        access_core;
  logic        stream_block;
  logic [2:0]  stream;
  logic [3:0]  offset;
  logic [31:0] stream_words [8][16];
  logic        transfer;
  logic        commit;
  logic [31:0] read_value;
  logic        ecc_inject_arm;

  // Decode the address phase and the registered access
  assign transfer = ahb_sel && ahb_trans[1] && ahb_ready;
  assign access_core = core_word(access_word);
  assign stream_block = in_stream_block(access_word[9:4]);
  assign stream = 3'(access_word[9:4] - 6'd4);
  assign offset = access_word[3:0];
  assign commit = (phase == PHASE_IDLE) && write_pending;

  // Drive the data phase
  // Ready is held low while the fabric domain is in reset, so that a transfer started in the cycles between
  // fabric_rst_n rising and the synchronized release waits instead of being lost.
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      phase <= PHASE_IDLE;
      write_pending <= 1'b0;
      access_word <= '0;
      ahb_readyout <= 1'b0;
      ahb_resp <= 1'b0;
      ahb_rdata <= '0;
      snapshot_request <= 1'b0;
    end else begin
      snapshot_request <= 1'b0;
      case (phase)
        PHASE_IDLE: begin
          write_pending <= 1'b0;
          ahb_resp <= 1'b0;
          ahb_readyout <= 1'b1;
          if (transfer) begin
            access_word <= ahb_addr[11:2];
            if (core_word(ahb_addr[11:2]) && !core_up) begin
              phase <= PHASE_ERROR;
              ahb_readyout <= 1'b0;
              ahb_resp <= 1'b1;
            end else if (!ahb_write) begin
              phase <= PHASE_READ;
              ahb_readyout <= 1'b0;
            end else if (ahb_addr[11:2] == ADDRESS_SNAPSHOT) begin
              phase <= PHASE_SNAPSHOT;
              ahb_readyout <= 1'b0;
              snapshot_request <= 1'b1;
            end else begin
              write_pending <= 1'b1;
            end
          end
        end

        PHASE_READ: begin
          if (access_core && !core_up) begin
            phase <= PHASE_ERROR;
            ahb_resp <= 1'b1;
          end else if (!access_core || !snapshot_busy) begin
            phase <= PHASE_IDLE;
            ahb_readyout <= 1'b1;
            ahb_rdata <= read_value;
          end
        end

        PHASE_SNAPSHOT: begin
          if (!core_up) begin
            phase <= PHASE_ERROR;
            ahb_resp <= 1'b1;
          end else if (!snapshot_busy) begin
            phase <= PHASE_IDLE;
            ahb_readyout <= 1'b1;
          end
        end

        // Second ERROR cycle: ready rises, the response stays ERROR
        default: begin
          phase <= PHASE_IDLE;
          ahb_readyout <= 1'b1;
        end
      endcase
    end
  end

  // Write the configuration registers
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      gate_override <= 1'b0;
      timeout_cycles <= TIMEOUT_RESET;
      stream_enable <= '0;
      start_sequence <= '0;
      quota <= {6{QUOTA_RESET}};
      ecc_inject_stream <= '0;
      ecc_inject_bit0 <= '0;
      ecc_inject_bit1 <= '0;
      ecc_inject_double <= 1'b0;
      ecc_inject_arm <= 1'b0;
      config_written <= 1'b0;
      ecc_arm_written <= 1'b0;
    end else begin
      config_written <= 1'b0;
      ecc_arm_written <= 1'b0;
      if (commit && !stream_block) begin
        case (access_word)
          ADDRESS_CONTROL: begin
            gate_override <= ahb_wdata[0];
            config_written <= 1'b1;
          end
          ADDRESS_TIMEOUT: begin
            timeout_cycles <= ahb_wdata[15:0];
            config_written <= 1'b1;
          end
          ADDRESS_ECC_INJECT: begin
            ecc_inject_bit0 <= ahb_wdata[8:0];
            ecc_inject_bit1 <= ahb_wdata[17:9];
            ecc_inject_double <= ahb_wdata[18];
            ecc_inject_stream <= ahb_wdata[22:20];
            ecc_inject_arm <= ahb_wdata[31];
            config_written <= 1'b1;
            ecc_arm_written <= ahb_wdata[31] && core_up;
          end
          default: begin
          end
        endcase
      end
      if (commit && stream_block) begin
        case (offset)
          OFFSET_STREAM_CONTROL: begin
            stream_enable[stream] <= ahb_wdata[0];
            config_written <= 1'b1;
          end
          OFFSET_START_SEQUENCE: begin
            for (int index = 0; index < 6; index++) begin
              if (stream == 3'(index)) begin
                start_sequence[index*12 +: 12] <= ahb_wdata[11:0];
              end
            end
            config_written <= 1'b1;
          end
          OFFSET_QUOTA: begin
            for (int index = 0; index < 6; index++) begin
              if (stream == 3'(index)) begin
                quota[index*13 +: 13] <= ahb_wdata[12:0];
              end
            end
            config_written <= 1'b1;
          end
          default: begin
          end
        endcase
      end

      // Clear the enables while the core is down, so that every stream leaves a core reset disabled
      if (!core_up) begin
        stream_enable <= '0;
      end
    end
  end

  // Lay out the stream blocks; words 6 and 7 and offsets 10 to 15 read 0
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      for (int k = 0; k < 16; k++) begin
        stream_words[s][k] = '0;
      end
    end
    for (int s = 0; s < 6; s++) begin
      stream_words[s][OFFSET_STREAM_CONTROL] = {31'd0, stream_enable[s]};
      stream_words[s][OFFSET_START_SEQUENCE] = {20'd0, start_sequence[s*12 +: 12]};
      stream_words[s][OFFSET_QUOTA] = {19'd0, quota[s*13 +: 13]};
      stream_words[s][OFFSET_RELEASE_SEQUENCE] = {20'd0, snapshot_release_sequence[s*12 +: 12]};
      stream_words[s][OFFSET_HELD] = {19'd0, snapshot_held_count[s*13 +: 13]};
      for (int k = 0; k < 5; k++) begin
        stream_words[s][int'(OFFSET_FIRST_COUNTER) + k] = snapshot_stream_counters[(5*s + k)*32 +: 32];
      end
    end
  end

  // Select the read data
  always_comb begin
    read_value = '0;
    if (stream_block) begin
      read_value = stream_words[stream][offset];
    end else begin
      case (access_word)
        ADDRESS_ID: read_value = BLOCK_ID;
        ADDRESS_CONTROL: read_value = {31'd0, gate_override};
        ADDRESS_TIMEOUT: read_value = {16'd0, timeout_cycles};
        ADDRESS_ECC_INJECT: read_value = {ecc_inject_arm, 8'd0, ecc_inject_stream, 1'b0, ecc_inject_double,
                                          ecc_inject_bit1, ecc_inject_bit0};
        ADDRESS_STATUS: read_value = {29'd0, snapshot_busy, config_busy, core_up};
        ADDRESS_ECC_CORRECTED: read_value = snapshot_ecc_counters[31:0];
        ADDRESS_ECC_UNCORRECTABLE: read_value = snapshot_ecc_counters[63:32];
        ADDRESS_FREE_HANDLES: read_value = {19'd0, snapshot_free_handles};
        default: read_value = '0;
      endcase
    end
  end

  // Ignore reserved write bits, the byte lane and SEQ against NONSEQ
  logic unused_bits;
  assign unused_bits = ^{ahb_wdata[30:23], ahb_wdata[19], ahb_addr[1:0], ahb_trans[0]};

endmodule
