// Piapiac-ROB shared constants
package rob_pkg;

  // Block dimensions
  localparam int STREAMS = 6;
  localparam int SLICES = 6;
  localparam int READ_PORTS = 3;
  localparam int ENTRIES = 256;

  // Field widths
  localparam int BEAT_BITS = 128;
  localparam int CELL_BITS = 256;
  localparam int STORED_BITS = 288;
  localparam int HEADER_BITS = 32;
  localparam int TAG_BITS = 24;
  localparam int HANDLE_BITS = 13;
  localparam int SEQUENCE_BITS = 12;
  localparam int DESCRIPTOR_BITS = 64;

  // Handle layout: [12:10] slice, [9:8] bank, [7:0] entry
  localparam int HANDLE_SLICE_LSB = 10;
  localparam int HANDLE_BANK_LSB = 8;

  // Scan chains
  localparam int SLICE_SCAN_CHAINS = 4;
  localparam int TOP_CORE_SCAN_CHAINS = 5;
  localparam int SCAN_CHAINS = SLICES * SLICE_SCAN_CHAINS + TOP_CORE_SCAN_CHAINS + 1;

  // Descriptor status codes
  localparam logic [2:0] STATUS_COMPLETE = 3'd0;
  localparam logic [2:0] STATUS_TIMEOUT = 3'd1;
  localparam logic [2:0] STATUS_MALFORMED = 3'd2;

  // Read response status codes
  localparam logic [1:0] READ_CLEAN = 2'd0;
  localparam logic [1:0] READ_CORRECTED = 2'd1;
  localparam logic [1:0] READ_UNCORRECTABLE = 2'd2;
  localparam logic [1:0] READ_NOT_STORED = 2'd3;

endpackage
