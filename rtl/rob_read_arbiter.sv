// Read queue head arbiter
module rob_read_arbiter #(
  parameter int BANKS = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [2:0]            head_valid,
  input  logic [3*6*BANKS-1:0]  head_bank,
  input  logic [6*BANKS-1:0]    bank_busy,
  output logic [2:0]            leave
);

  localparam int BANK_COUNT = 6 * BANKS;

  logic [1:0]            priority_first;
  logic [BANK_COUNT-1:0] held;
  logic [BANK_COUNT-1:0] hold_now;
  logic [BANK_COUNT-1:0] bank [3];
  logic [2:0]            eligible;

  // Hold a head whose bank is busy, one cycle in two
  always_comb begin
    hold_now = '0;
    for (int port = 0; port < 3; port++) begin
      logic [BANK_COUNT-1:0] waiting;
      bank[port] = head_bank[BANK_COUNT*port +: BANK_COUNT];
      waiting = bank[port] & bank_busy & ~held;
      eligible[port] = head_valid[port] && waiting == '0;
      if (head_valid[port]) begin
        hold_now = hold_now | waiting;
      end
    end
  end

  // Let one head a bank leave, in rotating order
  always_comb begin
    for (int port = 0; port < 3; port++) begin
      leave[port] = eligible[port];
      for (int other = 0; other < 3; other++) begin
        if (other != port && eligible[other] && |(bank[other] & bank[port])
            && (other + 3 - int'(priority_first)) % 3 < (port + 3 - int'(priority_first)) % 3) begin
          leave[port] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_first <= 2'd0;
      held <= '0;
    end else begin
      priority_first <= priority_first == 2'd2 ? 2'd0 : priority_first + 2'd1;
      held <= hold_now;
    end
  end

endmodule
