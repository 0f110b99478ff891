// Hsiao SEC-DED encoder
module rob_secded_encode #(
  parameter int DATA_BITS = 64,
  parameter int CHECK_BITS = 8
) (
  input  logic [DATA_BITS-1:0]  data,
  output logic [CHECK_BITS-1:0] check
);

  // Build the parity masks, one a check bit, from odd-weight columns of rising weight
  function automatic logic [CHECK_BITS-1:0][DATA_BITS-1:0] row_masks();
    logic [CHECK_BITS-1:0][DATA_BITS-1:0] masks;
    int column;
    int weight;
    masks = '0;
    column = 0;
    for (int target = 3; target <= CHECK_BITS; target += 2) begin
      for (int value = 0; value < (1 << CHECK_BITS); value++) begin
        weight = 0;
        for (int bit_index = 0; bit_index < CHECK_BITS; bit_index++) begin
          weight += (value >> bit_index) & 1;
        end
        if (weight == target && column < DATA_BITS) begin
          for (int bit_index = 0; bit_index < CHECK_BITS; bit_index++) begin
            masks[bit_index][column] = ((value >> bit_index) & 1) != 0;
          end
          column++;
        end
      end
    end
    return masks;
  endfunction

  localparam logic [CHECK_BITS-1:0][DATA_BITS-1:0] ROWS = row_masks();

  for (genvar row = 0; row < CHECK_BITS; row++) begin : g_check
    assign check[row] = ^(data & ROWS[row]);
  end

endmodule
