// AHB-Lite master for the testbench
module rob_tb_ahb (
  input  logic        fabric_clk,
  output logic        ahb_sel,
  output logic [11:0] ahb_addr,
  output logic [1:0]  ahb_trans,
  output logic        ahb_write,
  output logic [2:0]  ahb_size,
  output logic [2:0]  ahb_burst,
  output logic [3:0]  ahb_prot,
  output logic [31:0] ahb_wdata,
  input  logic        ahb_readyout,
  input  logic        ahb_resp,
  input  logic [31:0] ahb_rdata
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WAIT_LIMIT = 2000;

  int errors = 0;
  int transfers = 0;
  int error_responses = 0;
  int wait_states = 0;
  bit busy = 0;
  bit start_now = 0;

  initial begin
    ahb_sel = 0;
    ahb_addr = 0;
    ahb_trans = 2'b00;
    ahb_write = 0;
    ahb_size = 3'b010;
    ahb_burst = 3'b000;
    ahb_prot = 4'b0011;
    ahb_wdata = 0;
  end

  // Drive a quarter period after the edge, sample at three quarters
  task automatic drive_point();
    @(posedge fabric_clk);
    #0.5ns;
  endtask

  task automatic sample_point();
    #1.0ns;
  endtask

  // Run one single transfer; resp is 1 for an ERROR response
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                          input logic [2:0] size, output logic [31:0] rdata, output bit resp);
    int waited;
    while (busy)
      @(posedge fabric_clk);
    busy = 1;

    // Address phase, held while the previous data phase is extended
    if (start_now)
      start_now = 0;
    else
      drive_point();
    ahb_sel = 1;
    ahb_addr = address;
    ahb_trans = 2'b10;
    ahb_write = write;
    ahb_size = size;
    ahb_burst = 3'b000;
    waited = 0;
    sample_point();
    while (ahb_readyout !== 1'b1 && waited < WAIT_LIMIT) begin
      drive_point();
      sample_point();
      waited++;
    end

    // Data phase
    drive_point();
    ahb_sel = 0;
    ahb_trans = 2'b00;
    ahb_write = 0;
    ahb_wdata = write ? wdata : 32'h0;
    sample_point();
    while (ahb_readyout !== 1'b1 && waited < WAIT_LIMIT) begin
      drive_point();
      sample_point();
      waited++;
    end
    wait_states += waited;
    if (waited >= WAIT_LIMIT) begin
      errors++;
      $display("BENCH FAIL: AHB transfer at 0x%03h never completed", address);
      resp = 1;
      rdata = 'x;
    end else begin
      resp = (ahb_resp === 1'b1);
      rdata = ahb_rdata;
      if (!write && $isunknown(ahb_rdata) && !resp) begin
        errors++;
        $display("BENCH FAIL: AHB read of 0x%03h returned unknown data", address);
      end
    end
    transfers++;
    if (resp)
      error_responses++;
    busy = 0;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] wdata, output bit resp);
    logic [31:0] unused;
    transfer(1, address, wdata, 3'b010, unused, resp);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] rdata, output bit resp);
    transfer(0, address, 32'h0, 3'b010, rdata, resp);
  endtask

endmodule
