// AHB-Lite control and status
module rob_control (
  // Fabric domain, reset already synchronized
  input  logic            fabric_clk,
  input  logic            fabric_rst_n,
  input  logic            ahb_sel,
  input  logic [11:0]     ahb_addr,
  input  logic [1:0]      ahb_trans,
  input  logic            ahb_write,
  input  logic [2:0]      ahb_size,
  input  logic [2:0]      ahb_burst,
  input  logic [3:0]      ahb_prot,
  input  logic [31:0]     ahb_wdata,
  input  logic            ahb_ready,
  output logic            ahb_readyout,
  output logic            ahb_resp,
  output logic [31:0]     ahb_rdata,

  // Core domain, reset already synchronized
  input  logic            clk,
  input  logic            core_rst_n,

  // Configuration, held stable in the core domain
  output logic            gate_override,
  output logic [15:0]     timeout_cycles,
  output logic [5:0]      stream_enable,
  output logic [6*12-1:0] start_sequence,
  output logic [6*13-1:0] quota,
  output logic            ecc_inject_pulse,
  output logic [2:0]      ecc_inject_stream,
  output logic [8:0]      ecc_inject_bit0,
  output logic [8:0]      ecc_inject_bit1,
  output logic            ecc_inject_double,

  // Status and events from the core domain
  input  logic [6*12-1:0] release_sequence,
  input  logic [6*13-1:0] held_count,
  input  logic [12:0]     free_handles,
  input  logic [5:0]      event_accepted,
  input  logic [5:0]      event_duplicate,
  input  logic [5:0]      event_window_drop,
  input  logic [5:0]      event_malformed,
  input  logic [5:0]      event_timeout,
  input  logic [2:0]      event_corrected,
  input  logic [2:0]      event_uncorrectable
);

endmodule
