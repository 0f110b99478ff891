// Read queue head arbiter
module rob_read_arbiter #(
  parameter int BANKS = 3
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [2:0]          head_valid,
  input  logic [3*13-1:0]     head_handle,
  input  logic [6*BANKS-1:0]  bank_busy,
  output logic [2:0]          leave
);

  localparam int BANK_COUNT = 6 * BANKS;

  logic [1:0]            priority_first;
  logic [BANK_COUNT-1:0] held;
  logic [BANK_COUNT-1:0] hold_now;
  logic [2:0]            routable;
  logic [2:0]            eligible;
  int                    bank_of [3];

  // Find each head's bank; a busy bank waits one cycle in two
  always_comb begin
    hold_now = '0;
    for (int port = 0; port < 3; port++) begin
      logic [4:0] target;
      target = head_handle[13*port+8 +: 5];
      routable[port] = target[4:2] < 3'd6 && int'(target[1:0]) < BANKS;
      bank_of[port] = (int'(target[4:2]) * BANKS + int'(target[1:0])) % BANK_COUNT;
      eligible[port] = head_valid[port];
      if (routable[port] && bank_busy[bank_of[port]] && !held[bank_of[port]]) begin
        eligible[port] = 1'b0;
        if (head_valid[port]) begin
          hold_now[bank_of[port]] = 1'b1;
        end
      end
    end
  end

  // Let one head a bank leave, in rotating order
  always_comb begin
    for (int port = 0; port < 3; port++) begin
      leave[port] = eligible[port];
      for (int other = 0; other < 3; other++) begin
        if (other != port && eligible[other] && routable[other] && routable[port] && bank_of[other] == bank_of[port]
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
