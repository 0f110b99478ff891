// Bank find-first-free encoder
module rob_bank_first_free (
  input  logic [255:0] free_map,
  output logic         found,
  output logic [7:0]   entry,
  output logic [255:0] select
);

  // Lowest set bit of a 16-bit group, one-hot
  function automatic logic [15:0] lowest_of_16(input logic [15:0] bits);
    logic [15:0] lowest;
    logic        seen;
    seen = 1'b0;
    for (int i = 0; i < 16; i++) begin
      lowest[i] = bits[i] && !seen;
      seen = seen || bits[i];
    end
    return lowest;
  endfunction

  // Position of a one-hot 16-bit group
  function automatic logic [3:0] position_of_16(input logic [15:0] one_hot);
    logic [3:0] position;
    position = 4'd0;
    for (int i = 0; i < 16; i++) begin
      if (one_hot[i]) begin
        position = position | 4'(i);
      end
    end
    return position;
  endfunction

  logic [15:0] group_any;
  logic [15:0] group_first;
  logic [15:0] bit_first [16];
  logic [3:0]  bit_position [16];
  logic [3:0]  group_position;
  logic [3:0]  low_position;

  // Pick the first bit inside every group in parallel
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |free_map[16*g +: 16];
      bit_first[g] = lowest_of_16(free_map[16*g +: 16]);
      bit_position[g] = position_of_16(bit_first[g]);
    end
  end

  // Pick the first group that has a free entry
  assign group_first = lowest_of_16(group_any);
  assign group_position = position_of_16(group_first);
  assign found = |group_any;

  always_comb begin
    low_position = 4'd0;
    for (int g = 0; g < 16; g++) begin
      if (group_first[g]) begin
        low_position = low_position | bit_position[g];
      end
    end
  end

  assign entry = {group_position, low_position};

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      select[16*g +: 16] = group_first[g] ? bit_first[g] : 16'd0;
    end
  end

endmodule
