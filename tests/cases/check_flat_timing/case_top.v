// Two child copies in series, the failing input of check_flat_timing
module case_top (clk,
    data_in,
    data_out);
 input clk;
 input data_in;
 output data_out;

 wire middle;

 case_child u_child0 (.clk(clk),
    .data_in(data_in),
    .data_out(middle));
 case_child u_child1 (.clk(clk),
    .data_in(middle),
    .data_out(data_out));
endmodule
