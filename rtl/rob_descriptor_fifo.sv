// Descriptor FIFO at the east edge
module rob_descriptor_fifo #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // Descriptors from the spine, less their zero upper bits
  input  logic        in_valid,
  input  logic [47:0] in_data,

  // Host port
  output logic        descriptor_valid,
  input  logic        descriptor_ready,
  output logic [63:0] descriptor_data,

  // One credit back to the engine for every descriptor taken
  output logic        credit
);

  localparam int STORE = DEPTH - 1;

  logic [47:0] slot [STORE];
  logic [47:0] head_data;
  logic [47:0] next_data;
  logic [2:0]  read_pointer;
  logic [2:0]  write_pointer;
  logic [3:0]  count;
  logic        taken;
  logic        refill;
  logic        from_store;
  logic        store_in;
  logic [3:0]  count_held;
  logic [3:0]  count_refilled;

  // The output register is the first entry; the store behind it holds the rest. Every arrival is written into
  // the store and the next head is chosen ahead of the host's ready, which arrives late and only enables the
  // loads; an arrival that goes straight to the output register leaves its store copy unused.
  assign taken = descriptor_valid && descriptor_ready;
  assign refill = !descriptor_valid || taken;
  assign from_store = refill && count != 4'd0;
  assign store_in = in_valid && !(refill && count == 4'd0);
  assign next_data = count != 4'd0 ? slot[read_pointer] : in_data;

  // Settle the count for both outcomes of the ready, which then picks one
  assign count_held = count + 4'(in_valid);
  assign count_refilled = count != 4'd0 ? count - 4'd1 + 4'(in_valid) : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptor_valid <= 1'b0;
      read_pointer <= 3'd0;
      write_pointer <= 3'd0;
      count <= 4'd0;
      credit <= 1'b0;
    end else begin
      if (refill) begin
        descriptor_valid <= count != 4'd0 || in_valid;
      end
      if (from_store) begin
        read_pointer <= int'(read_pointer) == STORE - 1 ? 3'd0 : read_pointer + 3'd1;
      end
      if (store_in) begin
        write_pointer <= int'(write_pointer) == STORE - 1 ? 3'd0 : write_pointer + 3'd1;
      end
      count <= refill ? count_refilled : count_held;
      credit <= taken;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      slot[write_pointer] <= in_data;
    end
    if (refill && (count != 4'd0 || in_valid)) begin
      head_data <= next_data;
    end
  end

  assign descriptor_data = {16'd0, head_data};

endmodule
