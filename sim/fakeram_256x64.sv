// Simulation model of the fakeram_256x64 macro
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [63:0] memory [256];

  // A write replaces the word. The read data is the old word and is unknown after a cycle without an
  // access, because the wrapper promises nothing then. An unknown control corrupts what it may reach.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && !$isunknown({we_in, addr_in})) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end else if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else begin
      rd_out <= 'x;
      if (we_in !== 1'b0) begin
        for (int entry = 0; entry < 256; entry++)
          memory[entry] <= 'x;
      end
    end
  end

endmodule
