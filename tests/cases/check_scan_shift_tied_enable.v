// Two short chains, one flop of the second with its scan enable tied low, the failing input of check_scan_shift
module check_scan_shift_tied_enable (clk,
    scan_en,
    data,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input data;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire q0;
 wire q1;
 wire q2;
 wire q3;
 wire q3_buffered;
 wire q4;
 wire tied_low;

 SDFHx1_ASAP7_75t_R flop0 (.CLK(clk),
    .QN(q0),
    .D(data),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L flop1 (.CLK(clk),
    .QN(q1),
    .D(data),
    .SE(scan_en),
    .SI(q0));
 SDFHx1_ASAP7_75t_SL flop2 (.CLK(clk),
    .QN(q2),
    .D(q1),
    .SE(scan_en),
    .SI(q1));
 INVx1_ASAP7_75t_R out0 (.A(q2),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R flop3 (.CLK(clk),
    .QN(q3),
    .D(data),
    .SE(scan_en),
    .SI(scan_in[1]));
 BUFx2_ASAP7_75t_R buffer3 (.A(q3),
    .Y(q3_buffered));
 TIELOx1_ASAP7_75t_R tie (.L(tied_low));
 SDFHx1_ASAP7_75t_R flop4 (.CLK(clk),
    .QN(q4),
    .D(data),
    .SE(tied_low),
    .SI(q3_buffered));
 assign scan_out[1] = q4;
endmodule
