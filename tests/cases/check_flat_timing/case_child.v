// Child of the failing input of check_flat_timing
module case_child (clk,
    data_in,
    data_out);
 input clk;
 input data_in;
 output data_out;

 wire launched;
 wire inverted;

 DFFHQNx1_ASAP7_75t_R launch (.CLK(clk),
    .D(data_in),
    .QN(launched));
 INVx1_ASAP7_75t_R invert (.A(launched),
    .Y(inverted));
 DFFHQNx1_ASAP7_75t_R capture (.CLK(clk),
    .D(inverted),
    .QN(data_out));
endmodule
