// Status snapshot crossing to the fabric clock
module rob_status_cdc #(
  parameter int WIDTH = 1
) (
  // Fabric side
  input  logic             fabric_clk,
  input  logic             core_up,
  input  logic             snapshot_request,
  output logic             snapshot_busy,

  // Core side
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             core_ready,
  input  logic [WIDTH-1:0] core_status,
  output logic [WIDTH-1:0] snapshot
);

  typedef enum logic [1:0] {
    HANDSHAKE_IDLE,
    HANDSHAKE_REQUEST,
    HANDSHAKE_RELEASE
  } handshake_t;

  handshake_t handshake;
  logic       request;
  logic       request_sync;
  logic       acknowledge;
  logic       acknowledge_sync;
  logic       pending;
  logic       start;
  logic       request_allowed;
  logic       capture;

  // Start a snapshot once the last one has been released
  assign start = core_up && (handshake == HANDSHAKE_IDLE) && pending && !acknowledge_sync;
  // Count a request as busy in the cycle it is made, before pending rises
  assign snapshot_busy = snapshot_request || pending || (handshake == HANDSHAKE_REQUEST);

  // Run the fabric half of the handshake. Only a core reset, seen as core_up low, returns it to idle, and it then
  // leaves a snapshot pending so that the counters are read again once the core is back.
  always_ff @(posedge fabric_clk) begin
    if (!core_up) begin
      handshake <= HANDSHAKE_IDLE;
      request <= 1'b0;
      pending <= 1'b1;
    end else begin
      if (snapshot_request) begin
        pending <= 1'b1;
      end else if (start) begin
        pending <= 1'b0;
      end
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

  // Run the core half of the handshake. The acknowledge rises in the same edge that loads the snapshot, so the
  // fabric sees it only after the word has settled.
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

  // Load every counter from the same core cycle
  always_ff @(posedge clk) begin
    if (capture) begin
      snapshot <= core_status;
    end
  end

endmodule
