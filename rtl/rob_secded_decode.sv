// Hsiao SEC-DED decoder and corrector
module rob_secded_decode #(
  parameter int DATA_BITS = 64,
  parameter int CHECK_BITS = 8
) (
  input  logic [DATA_BITS-1:0]  data_in,
  input  logic [CHECK_BITS-1:0] check_in,
  output logic [DATA_BITS-1:0]  data_out,
  output logic                  corrected,
  output logic                  uncorrectable
);

  // List the column of every data bit, as the encoder builds them
  function automatic logic [DATA_BITS-1:0][CHECK_BITS-1:0] columns();
    logic [DATA_BITS-1:0][CHECK_BITS-1:0] table_out;
    int column;
    int weight;
    table_out = '0;
    column = 0;
    for (int target = 3; target <= CHECK_BITS; target += 2) begin
      for (int value = 0; value < (1 << CHECK_BITS); value++) begin
        weight = 0;
        for (int bit_index = 0; bit_index < CHECK_BITS; bit_index++) begin
          weight += (value >> bit_index) & 1;
        end
        if (weight == target && column < DATA_BITS) begin
          table_out[column] = CHECK_BITS'(value);
          column++;
        end
      end
    end
    return table_out;
  endfunction

  localparam logic [DATA_BITS-1:0][CHECK_BITS-1:0] COLUMNS = columns();

  logic [CHECK_BITS-1:0] expected;
  logic [CHECK_BITS-1:0] syndrome;
  logic [DATA_BITS-1:0]  flip;
  logic                  check_bit_error;

  rob_secded_encode #(
    .DATA_BITS  (DATA_BITS),
    .CHECK_BITS (CHECK_BITS)
  ) u_encode (
    .data  (data_in),
    .check (expected)
  );

  assign syndrome = expected ^ check_in;

  // Locate a single data bit error
  for (genvar index = 0; index < DATA_BITS; index++) begin : g_flip
    assign flip[index] = syndrome == COLUMNS[index];
  end

  // Detect a single check bit error
  always_comb begin
    check_bit_error = 1'b0;
    for (int index = 0; index < CHECK_BITS; index++) begin
      if (syndrome == CHECK_BITS'(1 << index)) begin
        check_bit_error = 1'b1;
      end
    end
  end

  assign data_out = data_in ^ flip;
  assign corrected = |flip || check_bit_error;
  assign uncorrectable = |syndrome && !corrected;

endmodule
