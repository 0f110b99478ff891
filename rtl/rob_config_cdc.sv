// Configuration crossing to the core clock
module rob_config_cdc #(
  parameter int               WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  // Fabric side
  input  logic             fabric_clk,
  input  logic             fabric_rst_n,
  input  logic             core_up,
  input  logic [WIDTH-1:0] fabric_config,
  input  logic             config_written,
  input  logic             arm_written,
  output logic             config_busy,

  // Core side
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             core_ready,
  output logic [WIDTH-1:0] core_config,
  output logic             arm_pulse
);

  typedef enum logic [1:0] {
    HANDSHAKE_IDLE,
    HANDSHAKE_REQUEST,
    HANDSHAKE_RELEASE
  } handshake_t;

  handshake_t       handshake;
  logic             request;
  logic             request_sync;
  logic             acknowledge;
  logic             acknowledge_sync;
  logic             pending;
  logic             arm_pending;
  logic             start;
  logic [WIDTH-1:0] holding;
  logic             holding_arm;
  logic             request_allowed;
  logic             capture;

  // Start a copy once the last one has been released
  assign start = core_up && (handshake == HANDSHAKE_IDLE) && pending && !acknowledge_sync;
  // Count a write as busy in the cycle it is made, before pending rises
  assign config_busy = config_written || pending || (handshake == HANDSHAKE_REQUEST);

  // Track what the core has not yet received
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n || !core_up) begin
      pending <= 1'b1;
    end else if (config_written) begin
      pending <= 1'b1;
    end else if (start) begin
      pending <= 1'b0;
    end
  end

  // Drop an arm that meets a core reset, so that no injection fires after it
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n || !core_up) begin
      arm_pending <= 1'b0;
    end else if (arm_written) begin
      arm_pending <= 1'b1;
    end else if (start) begin
      arm_pending <= 1'b0;
    end
  end

  // Load the holding word only while the handshake is idle
  always_ff @(posedge fabric_clk) begin
    if (start) begin
      holding <= fabric_config;
      holding_arm <= arm_pending;
    end
  end

  // Run the fabric half of the handshake. A fabric reset leaves it running so that a copy in flight completes
  // with the core, and only a core reset, seen as core_up low, returns it to idle.
  always_ff @(posedge fabric_clk) begin
    if (!core_up) begin
      handshake <= HANDSHAKE_IDLE;
      request <= 1'b0;
    end else begin
      case (handshake)
        HANDSHAKE_IDLE: begin
          if (start) begin
            handshake <= HANDSHAKE_REQUEST;
            request <= 1'b1;
          end
        end
        HANDSHAKE_REQUEST: begin
          if (acknowledge_sync) begin
            handshake <= HANDSHAKE_RELEASE;
            request <= 1'b0;
          end
        end
        default: begin
          if (!acknowledge_sync) begin
            handshake <= HANDSHAKE_IDLE;
          end
        end
      endcase
    end
  end

  rob_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  rob_sync u_acknowledge_sync (
    .clk      (fabric_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // Run the core half of the handshake. After a core reset a request is honoured only once it has been seen low,
  // so that a request raised before the fabric saw the reset is never taken.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      request_allowed <= 1'b0;
      capture <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (core_ready && !request_sync) begin
        request_allowed <= 1'b1;
      end
      capture <= request_allowed && request_sync && !acknowledge && !capture;
      if (capture) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Take the held word in one edge
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_config <= RESET_VALUE;
      arm_pulse <= 1'b0;
    end else begin
      arm_pulse <= capture && holding_arm;
      if (capture) begin
        core_config <= holding;
      end
    end
  end

endmodule
