// Engine request queue at the home column
module rob_engine_queue #(
  parameter int DEPTH = 6
) (
  input  logic        clk,
  input  logic        rst_n,

  // Requests from the crossbar
  input  logic        in_valid,
  input  logic [23:0] in_tag,
  input  logic [12:0] in_handle,

  // Engine request port of the slice
  output logic        engine_valid,
  output logic [23:0] engine_tag,
  output logic [12:0] engine_handle,
  input  logic        engine_credit,

  // Space returned to the allocator
  output logic        released,
  output logic        active
);

  localparam int POINTER_BITS = 3;

  logic [36:0]             slot [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS:0]   count;
  logic [2:0]              credit;
  logic                    send;

  assign send = count != '0 && credit != 3'd0;

  // Store arrivals
  always_ff @(posedge clk) begin
    if (in_valid) begin
      slot[write_pointer] <= {in_tag, in_handle};
    end
  end

  // Send the head while the engine has a credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      credit <= 3'd4;
      engine_valid <= 1'b0;
      released <= 1'b0;
    end else begin
      if (in_valid) begin
        write_pointer <= int'(write_pointer) == DEPTH - 1 ? '0 : write_pointer + 1'b1;
      end
      if (send) begin
        read_pointer <= int'(read_pointer) == DEPTH - 1 ? '0 : read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS+1)'(in_valid) - (POINTER_BITS+1)'(send);
      credit <= credit + 3'(engine_credit) - 3'(send);
      engine_valid <= send;
      released <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      {engine_tag, engine_handle} <= slot[read_pointer];
    end
  end

  assign active = count != '0 || engine_valid;

endmodule
