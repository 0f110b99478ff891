// Reorder buffer slice
module rob_slice #(
  parameter int BANKS = 3
) (
  // Clock, reset and test
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [3:0]                scan_in,
  output logic [3:0]                scan_out,
  input  logic [2:0]                slice_id,
  input  logic                      wake,

  // Stream configuration
  input  logic                      gate_override,
  input  logic                      stream_enable,
  input  logic [11:0]               start_sequence,
  input  logic [15:0]               timeout_cycles,
  output logic [11:0]               release_sequence,
  input  logic                      lane_waiting,

  // Engine requests from the home stream
  input  logic                      engine_valid,
  input  logic [23:0]               engine_tag,
  input  logic [12:0]               engine_handle,
  output logic                      engine_credit,

  // Engine link writes and frees to the link network
  output logic                      request_valid,
  output logic                      request_free,
  output logic [12:0]               request_handle,
  output logic [12:0]               request_next,
  input  logic                      request_credit,
  input  logic                      link_ack,

  // Descriptors
  output logic                      descriptor_valid,
  output logic [63:0]               descriptor_data,
  input  logic                      descriptor_credit,

  // Engine events
  output logic                      event_duplicate,
  output logic                      event_window_drop,
  output logic                      event_malformed,
  output logic                      event_timeout,

  // Cell write port
  input  logic                      cell_valid,
  input  logic [1:0]                cell_bank,
  input  logic [7:0]                cell_entry,
  input  logic [287:0]              cell_data,
  input  logic [31:0]               cell_header,
  output logic [BANKS-1:0]          write_credit,

  // Handle pool refill
  input  logic [BANKS-1:0]          pool_request,
  output logic [BANKS-1:0]          pool_fill_valid,
  output logic [BANKS*8-1:0]        pool_fill_entry,
  output logic [9:0]                free_count,

  // Link writes and frees from the link network
  input  logic                      link_valid,
  input  logic [1:0]                link_bank,
  input  logic [7:0]                link_entry,
  input  logic [12:0]               link_next,
  input  logic [2:0]                link_engine,
  output logic [BANKS-1:0]          link_credit,
  output logic [BANKS-1:0]          link_done_valid,
  output logic [BANKS*3-1:0]        link_done_engine,
  input  logic                      free_valid,
  input  logic [1:0]                free_bank,
  input  logic [7:0]                free_entry,

  // Read ports
  input  logic [2:0]                read_valid,
  input  logic [5:0]                read_bank,
  input  logic [23:0]               read_entry,
  output logic [2:0]                read_resp_valid,
  output logic [3*288-1:0]          read_resp_data,
  output logic [3*32-1:0]           read_resp_header,
  output logic [3*13-1:0]           read_resp_next,
  output logic [2:0]                read_resp_not_stored,
  output logic [BANKS-1:0]          bank_busy
);

endmodule
