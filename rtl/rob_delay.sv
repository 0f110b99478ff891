// Register delay line
module rob_delay #(
  parameter int WIDTH = 1,
  parameter int STAGES = 1,
  parameter bit RESET = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  if (STAGES == 0) begin : g_wire
    assign data_out = data_in;
  end else begin : g_stages
    logic [WIDTH-1:0] stage [STAGES];

    // Shift the line, clearing it in reset when asked
    always_ff @(posedge clk) begin
      if (RESET && !rst_n) begin
        for (int index = 0; index < STAGES; index++) begin
          stage[index] <= '0;
        end
      end else begin
        stage[0] <= data_in;
        for (int index = 1; index < STAGES; index++) begin
          stage[index] <= stage[index-1];
        end
      end
    end

    assign data_out = stage[STAGES-1];
  end

endmodule
