// Testbench types and reference model
package rob_tb_pkg;

  localparam int STREAMS = 6;
  localparam int PORTS = 3;
  localparam int SLICES = 6;
  localparam int BANKS = 3;
  localparam int HANDLES = SLICES * BANKS * 256;
  localparam int POOLED_MAX = SLICES * BANKS * 8;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_TIMEOUT = 12'h008;
  localparam logic [11:0] REG_ECC_INJECT = 12'h00C;
  localparam logic [11:0] REG_SNAPSHOT = 12'h010;
  localparam logic [11:0] REG_STATUS = 12'h014;
  localparam logic [11:0] REG_ECC_CORRECTED = 12'h020;
  localparam logic [11:0] REG_ECC_UNCORRECTABLE = 12'h024;
  localparam logic [11:0] REG_FREE_HANDLES = 12'h028;
  localparam logic [11:0] REG_STREAM_CONTROL = 12'h100;
  localparam logic [11:0] REG_START_SEQUENCE = 12'h104;
  localparam logic [11:0] REG_QUOTA = 12'h108;
  localparam logic [11:0] REG_RELEASE_SEQUENCE = 12'h10C;
  localparam logic [11:0] REG_HELD = 12'h110;
  localparam logic [11:0] REG_ACCEPTED = 12'h114;
  localparam logic [11:0] REG_DUPLICATES = 12'h118;
  localparam logic [11:0] REG_WINDOW_DROPS = 12'h11C;
  localparam logic [11:0] REG_MALFORMED = 12'h120;
  localparam logic [11:0] REG_TIMEOUTS = 12'h124;

  localparam logic [31:0] ID_VALUE = 32'h524F4201;
  localparam logic [31:0] TIMEOUT_RESET = 32'h1000;
  localparam logic [31:0] QUOTA_RESET = 32'd736;

  // Descriptor status
  localparam int STATUS_COMPLETE = 0;
  localparam int STATUS_TIMEOUT = 1;
  localparam int STATUS_MALFORMED = 2;

  // Read status
  localparam int READ_CLEAN = 0;
  localparam int READ_CORRECTED = 1;
  localparam int READ_UNCORRECTABLE = 2;
  localparam int READ_NOT_STORED = 3;

  function automatic logic [11:0] stream_register(int stream, logic [11:0] offset);
    return offset + 12'(stream * 'h40);
  endfunction

  typedef struct {
    int stream;
    int sequence_number;
    int index;
    bit last;
    int bytes;
    int copy;
    bit lone;
    logic [255:0] data;
  } cell_t;

  function automatic logic [23:0] make_tag(int sequence_number, int index, bit last, int bytes);
    logic [23:0] tag;
    tag[23:12] = 12'(sequence_number);
    tag[11:7] = 5'(index);
    tag[6] = last;
    tag[5:0] = 6'(bytes);
    return tag;
  endfunction

  function automatic logic [31:0] mix(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Derive the payload from the cell's identity so that nothing is stored twice
  function automatic logic [255:0] cell_payload(int stream, int sequence_number, int index, int copy);
    logic [255:0] data;
    logic [31:0] seed;
    seed = 32'(stream) << 28 ^ 32'(sequence_number) << 12 ^ 32'(index) << 4 ^ 32'(copy);
    for (int w = 0; w < 8; w++)
      data[w*32 +: 32] = mix(seed ^ 32'(w * 32'h9e3779b9));
    return data;
  endfunction

  function automatic cell_t make_cell(int stream, int sequence_number, int index, bit last, int bytes, int copy);
    cell_t item;
    item.stream = stream;
    item.sequence_number = sequence_number & 12'hFFF;
    item.index = index;
    item.last = last;
    item.bytes = bytes;
    item.copy = copy;
    item.lone = 0;
    item.data = cell_payload(stream, item.sequence_number, index, copy);
    return item;
  endfunction

  // One segment as the sender made it and as the engine should see it
  class segment_c;
    int stream;
    int sequence_number;
    int cells;
    int last_bytes;
    int linked_order[$];
    bit linked[32];
    int linked_copy[32];
    int linked_bytes[32];
    bit linked_last[32];
    int ecc_status[32];
    int known_last;
    bit malformed;
    bit closed;
    bit timeout_allowed;
    bit released;
    int status;
    int count;
    int byte_count;
    int head;
    int reads_done;
    int release_cycle;
    bit scavenged;
    int scavenged_handle;

    function new(int stream_value, int sequence_start, int cells_value, int last_bytes_value);
      stream = stream_value;
      sequence_number = sequence_start & 12'hFFF;
      cells = cells_value;
      last_bytes = last_bytes_value;
      known_last = -1;
      for (int i = 0; i < 32; i++) begin
        linked[i] = 0;
        ecc_status[i] = READ_CLEAN;
      end
    endfunction

    function int cell_bytes(int index);
      return (index == cells - 1) ? last_bytes : 32;
    endfunction

    function bit complete();
      if (known_last < 0)
        return 0;
      for (int i = 0; i <= known_last; i++)
        if (!linked[i])
          return 0;
      return 1;
    endfunction

    function int bytes_of_first(int number);
      int sum = 0;
      for (int i = 0; i < number && i < linked_order.size(); i++)
        sum += linked_bytes[linked_order[i]];
      return sum;
    endfunction
  endclass

  typedef struct {
    int handle;
    int segment;
    int position;
    bit expect_not_stored;
    bit either;
    int accept_cycle;
  } read_t;

  // Queues of one stream and of one read port. Keep them in objects reached through a handle, because the
  // simulator mishandles push and pop on a queue that is an element of an unpacked array.
  class stream_c;
    cell_t lane_queue[$];
    cell_t generator_cells[$];
    segment_c segments[int];
    int segment_ids[int];
  endclass

  class port_c;
    read_t outstanding[$];
  endclass

endpackage
