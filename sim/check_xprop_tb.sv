// Unknown-state run of rob_top
module check_xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 0.909;
  localparam real FABRIC_PERIOD = 2.0;
  localparam int STREAMS = 6;
  localparam int PORTS = 3;
  localparam int CORE_SETTLE = 8;
  localparam int FABRIC_SETTLE = 4;
  localparam int REPORT_LIMIT = 20;

  localparam logic [11:0] REG_STATUS = 12'h014;
  localparam logic [11:0] REG_STREAM_CONTROL = 12'h100;
  localparam logic [11:0] REG_START_SEQUENCE = 12'h104;

  // Clocks, resets and test pins
  logic clk = 0;
  logic fabric_clk = 0;
  logic rst_n = 0;
  logic fabric_rst_n = 0;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [29:0] scan_in = '0;
  logic [29:0] scan_out;

  always #(CORE_PERIOD / 2) clk = !clk;
  always #(FABRIC_PERIOD / 2) fabric_clk = !fabric_clk;

  // Ports by stream and read port
  logic         ingress_valid [STREAMS];
  logic         ingress_ready [STREAMS];
  logic [127:0] ingress_data [STREAMS];
  logic [23:0]  ingress_tag [STREAMS];
  logic         read_valid [PORTS];
  logic         read_ready [PORTS];
  logic [12:0]  read_handle [PORTS];
  logic         resp_valid [PORTS];
  logic [255:0] resp_data [PORTS];
  logic [23:0]  resp_tag [PORTS];
  logic [12:0]  resp_next [PORTS];
  logic [1:0]   resp_status [PORTS];
  logic         descriptor_valid [STREAMS];
  logic         descriptor_ready [STREAMS];
  logic [63:0]  descriptor_data [STREAMS];

  // AHB-Lite master signals
  logic        ahb_sel = 0;
  logic [11:0] ahb_addr = '0;
  logic [1:0]  ahb_trans = 2'b00;
  logic        ahb_write = 0;
  logic [31:0] ahb_wdata = '0;
  logic        ahb_ready;
  logic        ahb_readyout;
  logic        ahb_resp;
  logic [31:0] ahb_rdata;

  // Single slave, so the bus ready is its own
  assign ahb_ready = ahb_readyout;

  rob_top dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .fabric_clk         (fabric_clk),
    .fabric_rst_n       (fabric_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .ingress0_valid     (ingress_valid[0]),
    .ingress0_ready     (ingress_ready[0]),
    .ingress0_data      (ingress_data[0]),
    .ingress0_tag       (ingress_tag[0]),
    .ingress1_valid     (ingress_valid[1]),
    .ingress1_ready     (ingress_ready[1]),
    .ingress1_data      (ingress_data[1]),
    .ingress1_tag       (ingress_tag[1]),
    .ingress2_valid     (ingress_valid[2]),
    .ingress2_ready     (ingress_ready[2]),
    .ingress2_data      (ingress_data[2]),
    .ingress2_tag       (ingress_tag[2]),
    .ingress3_valid     (ingress_valid[3]),
    .ingress3_ready     (ingress_ready[3]),
    .ingress3_data      (ingress_data[3]),
    .ingress3_tag       (ingress_tag[3]),
    .ingress4_valid     (ingress_valid[4]),
    .ingress4_ready     (ingress_ready[4]),
    .ingress4_data      (ingress_data[4]),
    .ingress4_tag       (ingress_tag[4]),
    .ingress5_valid     (ingress_valid[5]),
    .ingress5_ready     (ingress_ready[5]),
    .ingress5_data      (ingress_data[5]),
    .ingress5_tag       (ingress_tag[5]),
    .read0_valid        (read_valid[0]),
    .read0_ready        (read_ready[0]),
    .read0_handle       (read_handle[0]),
    .read0_resp_valid   (resp_valid[0]),
    .read0_resp_data    (resp_data[0]),
    .read0_resp_tag     (resp_tag[0]),
    .read0_resp_next    (resp_next[0]),
    .read0_resp_status  (resp_status[0]),
    .read1_valid        (read_valid[1]),
    .read1_ready        (read_ready[1]),
    .read1_handle       (read_handle[1]),
    .read1_resp_valid   (resp_valid[1]),
    .read1_resp_data    (resp_data[1]),
    .read1_resp_tag     (resp_tag[1]),
    .read1_resp_next    (resp_next[1]),
    .read1_resp_status  (resp_status[1]),
    .read2_valid        (read_valid[2]),
    .read2_ready        (read_ready[2]),
    .read2_handle       (read_handle[2]),
    .read2_resp_valid   (resp_valid[2]),
    .read2_resp_data    (resp_data[2]),
    .read2_resp_tag     (resp_tag[2]),
    .read2_resp_next    (resp_next[2]),
    .read2_resp_status  (resp_status[2]),
    .descriptor0_valid  (descriptor_valid[0]),
    .descriptor0_ready  (descriptor_ready[0]),
    .descriptor0_data   (descriptor_data[0]),
    .descriptor1_valid  (descriptor_valid[1]),
    .descriptor1_ready  (descriptor_ready[1]),
    .descriptor1_data   (descriptor_data[1]),
    .descriptor2_valid  (descriptor_valid[2]),
    .descriptor2_ready  (descriptor_ready[2]),
    .descriptor2_data   (descriptor_data[2]),
    .descriptor3_valid  (descriptor_valid[3]),
    .descriptor3_ready  (descriptor_ready[3]),
    .descriptor3_data   (descriptor_data[3]),
    .descriptor4_valid  (descriptor_valid[4]),
    .descriptor4_ready  (descriptor_ready[4]),
    .descriptor4_data   (descriptor_data[4]),
    .descriptor5_valid  (descriptor_valid[5]),
    .descriptor5_ready  (descriptor_ready[5]),
    .descriptor5_data   (descriptor_data[5]),
    .ahb_sel            (ahb_sel),
    .ahb_addr           (ahb_addr),
    .ahb_trans          (ahb_trans),
    .ahb_write          (ahb_write),
    .ahb_size           (3'b010),
    .ahb_burst          (3'b000),
    .ahb_prot           (4'b0011),
    .ahb_wdata          (ahb_wdata),
    .ahb_ready          (ahb_ready),
    .ahb_readyout       (ahb_readyout),
    .ahb_resp           (ahb_resp),
    .ahb_rdata          (ahb_rdata)
  );

  // Unknown control outputs
  int core_cycle = 0;
  int core_checked_from = -1;
  int fabric_checked_from = -1;
  int fabric_cycle = 0;
  int unknown_samples = 0;
  int core_samples = 0;
  int fabric_samples = 0;

  function automatic void report_unknown(string name, logic [31:0] value, string domain, int cycle);
    unknown_samples++;
    if (unknown_samples <= REPORT_LIMIT)
      $display("xprop: %s unknown (%b) at %s cycle %0d, %0t", name, value, domain, cycle, $realtime);
  endfunction

  // Sample the core-domain outputs in the middle of each cycle, once the reset has reached every register
  always @(negedge clk) begin
    if (core_checked_from >= 0 && core_cycle >= core_checked_from) begin
      core_samples++;
      if (core_samples == 1)
        $display("xprop: core outputs checked from %0t", $time);
      for (int s = 0; s < STREAMS; s++) begin
        if ($isunknown(ingress_ready[s]))
          report_unknown($sformatf("ingress%0d_ready", s), 32'(ingress_ready[s]), "core", core_cycle);
        if ($isunknown(descriptor_valid[s]))
          report_unknown($sformatf("descriptor%0d_valid", s), 32'(descriptor_valid[s]), "core", core_cycle);
      end
      for (int r = 0; r < PORTS; r++) begin
        if ($isunknown(read_ready[r]))
          report_unknown($sformatf("read%0d_ready", r), 32'(read_ready[r]), "core", core_cycle);
        if ($isunknown(resp_valid[r]))
          report_unknown($sformatf("read%0d_resp_valid", r), 32'(resp_valid[r]), "core", core_cycle);
        if ($isunknown(resp_status[r]))
          report_unknown($sformatf("read%0d_resp_status", r), 32'(resp_status[r]), "core", core_cycle);
      end
      if ($isunknown(scan_out))
        report_unknown("scan_out", scan_out, "core", core_cycle);
    end
  end

  always @(negedge fabric_clk) begin
    if (fabric_checked_from >= 0 && fabric_cycle >= fabric_checked_from) begin
      fabric_samples++;
      if (fabric_samples == 1)
        $display("xprop: fabric outputs checked from %0t", $time);
      if ($isunknown(ahb_readyout))
        report_unknown("ahb_readyout", 32'(ahb_readyout), "fabric", fabric_cycle);
      if ($isunknown(ahb_resp))
        report_unknown("ahb_resp", 32'(ahb_resp), "fabric", fabric_cycle);
    end
  end

  always @(posedge clk)
    core_cycle++;

  always @(posedge fabric_clk)
    fabric_cycle++;

  // AHB-Lite transfers, driven a quarter period after the edge and sampled at three quarters
  int ahb_errors = 0;
  int ahb_stuck = 0;

  task automatic ahb_wait_ready();
    int waited = 0;
    #(FABRIC_PERIOD / 2);
    while (ahb_readyout !== 1'b1 && waited < 200) begin
      @(posedge fabric_clk);
      #(FABRIC_PERIOD * 0.75);
      waited++;
    end
    if (waited >= 200)
      ahb_stuck++;
  endtask

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    @(posedge fabric_clk);
    #(FABRIC_PERIOD / 4);
    ahb_sel = 1;
    ahb_trans = 2'b10;
    ahb_addr = address;
    ahb_write = write;
    ahb_wait_ready();
    @(posedge fabric_clk);
    #(FABRIC_PERIOD / 4);
    ahb_sel = 0;
    ahb_trans = 2'b00;
    ahb_write = 0;
    ahb_wdata = wdata;
    ahb_wait_ready();
    rdata = ahb_rdata;
    if (ahb_resp !== 1'b0)
      ahb_errors++;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] value);
    logic [31:0] unused;
    ahb_transfer(1, address, value, unused);
  endtask

  task automatic wait_status(int bit_number, logic value);
    logic [31:0] status;
    int polls = 0;
    do begin
      ahb_transfer(0, REG_STATUS, '0, status);
      polls++;
    end while (status[bit_number] !== value && polls < 100);
    if (polls >= 100)
      $display("xprop: STATUS bit %0d never read %b (0x%08h)", bit_number, value, status);
  endtask

  // Enable every stream at its next sequence
  int next_sequence [STREAMS];

  task automatic enable_streams();
    wait_status(0, 1'b1);
    for (int s = 0; s < STREAMS; s++)
      reg_write(REG_START_SEQUENCE + 12'(s * 'h40), 32'(next_sequence[s]));
    wait_status(1, 1'b0);
    for (int s = 0; s < STREAMS; s++)
      reg_write(REG_STREAM_CONTROL + 12'(s * 'h40), 32'h1);
    wait_status(1, 1'b0);
    $display("xprop: streams enabled at core cycle %0d", core_cycle);
  endtask

  // Ingress traffic: segments of one or two cells, two beats a cell
  bit traffic_on = 0;
  int beat_index [STREAMS];
  int cell_index [STREAMS];
  int cells_accepted = 0;
  int descriptors_seen = 0;
  int responses_seen = 0;
  int reads_issued = 0;
  logic [12:0] read_queue [$];
  logic ingress_ready_sampled [STREAMS];
  logic read_ready_sampled [PORTS];

  function automatic logic [23:0] make_tag(int s);
    int cells;
    cells = (next_sequence[s] % 3 == 0) ? 2 : 1;
    return {12'(next_sequence[s]), 5'(cell_index[s]), cell_index[s] == cells - 1, 6'd32};
  endfunction

  initial begin
    for (int s = 0; s < STREAMS; s++) begin
      ingress_valid[s] = 0;
      ingress_data[s] = '0;
      ingress_tag[s] = '0;
      descriptor_ready[s] = 1;
      next_sequence[s] = 16 * s;
      beat_index[s] = 0;
      cell_index[s] = 0;
    end
    for (int r = 0; r < PORTS; r++) begin
      read_valid[r] = 0;
      read_handle[r] = '0;
    end
  end

  // Advance the handshakes on the values sampled at three quarters of the cycle
  always @(posedge clk) begin
    bit beat_taken [STREAMS];
    bit read_taken [PORTS];
    for (int s = 0; s < STREAMS; s++)
      beat_taken[s] = ingress_valid[s] === 1'b1 && ingress_ready_sampled[s] === 1'b1;
    for (int r = 0; r < PORTS; r++)
      read_taken[r] = read_valid[r] === 1'b1 && read_ready_sampled[r] === 1'b1;
    #(CORE_PERIOD / 4);

    for (int s = 0; s < STREAMS; s++) begin
      if (beat_taken[s]) begin
        beat_index[s]++;
        if (beat_index[s] == 2) begin
          beat_index[s] = 0;
          cells_accepted++;
          if (ingress_tag[s][6]) begin
            cell_index[s] = 0;
            next_sequence[s] = (next_sequence[s] + 1) % 4096;
          end else begin
            cell_index[s]++;
          end
        end
      end
      ingress_valid[s] = traffic_on && ($urandom_range(0, 7) != 0 || beat_index[s] == 1);
      ingress_tag[s] = make_tag(s);
      ingress_data[s] = {$urandom, $urandom, $urandom, $urandom};
    end

    for (int r = 0; r < PORTS; r++) begin
      if (read_taken[r]) begin
        read_valid[r] = 0;
        reads_issued++;
      end
      if (!read_valid[r] && read_queue.size() != 0) begin
        read_handle[r] = read_queue.pop_front();
        read_valid[r] = 1;
      end
    end
  end

  // Sample outputs, collect descriptors and follow next handles
  always @(posedge clk) begin
    #(CORE_PERIOD * 0.75);
    for (int s = 0; s < STREAMS; s++) begin
      ingress_ready_sampled[s] = ingress_ready[s];
      if (descriptor_valid[s] === 1'b1 && descriptor_ready[s]) begin
        descriptors_seen++;
        if (descriptor_data[s][30:25] !== 6'd0 && !$isunknown(descriptor_data[s][24:12]))
          read_queue.push_back(descriptor_data[s][24:12]);
      end
    end
    for (int r = 0; r < PORTS; r++) begin
      read_ready_sampled[r] = read_ready[r];
      if (resp_valid[r] === 1'b1) begin
        responses_seen++;
        if (resp_status[r] != 2'd3 && resp_tag[r][6] === 1'b0 && !$isunknown(resp_next[r]))
          read_queue.push_back(resp_next[r]);
      end
    end
  end

  // Scenario: both resets, enable and traffic, a core reset alone and a fabric reset alone in traffic
  initial begin
    $display("xprop: both resets asserted");
    repeat (2) @(posedge clk);
    core_checked_from = core_cycle + CORE_SETTLE;
    fabric_checked_from = fabric_cycle + FABRIC_SETTLE;
    repeat (30) @(posedge clk);

    @(posedge fabric_clk);
    #(FABRIC_PERIOD / 4);
    fabric_rst_n = 1;
    repeat (4) @(posedge clk);
    #(CORE_PERIOD / 4);
    rst_n = 1;
    $display("xprop: resets released at core cycle %0d", core_cycle);
    enable_streams();

    traffic_on = 1;
    repeat (200) @(posedge clk);
    $display("xprop: %0d cells accepted, %0d descriptors, %0d responses", cells_accepted, descriptors_seen,
             responses_seen);

    // Core reset alone, with traffic offered throughout
    #(CORE_PERIOD / 4);
    rst_n = 0;
    $display("xprop: core reset asserted at core cycle %0d", core_cycle);
    repeat (12) @(posedge clk);
    #(CORE_PERIOD / 4);
    rst_n = 1;
    read_queue.delete();
    for (int s = 0; s < STREAMS; s++) begin
      next_sequence[s] = (next_sequence[s] + 100) % 4096;
      beat_index[s] = 0;
      cell_index[s] = 0;
    end
    $display("xprop: core reset released at core cycle %0d", core_cycle);
    enable_streams();
    repeat (150) @(posedge clk);

    // Fabric reset alone, in the middle of a register access
    fork
      begin
        logic [31:0] unused;
        ahb_transfer(0, REG_STATUS, '0, unused);
      end
      begin
        @(posedge fabric_clk);
        #(FABRIC_PERIOD / 4);
        fabric_rst_n = 0;
        $display("xprop: fabric reset asserted at fabric cycle %0d", fabric_cycle);

        // Release it while the access still waits, since the slave holds ready low in reset
        repeat (6) @(posedge fabric_clk);
        #(FABRIC_PERIOD / 4);
        fabric_rst_n = 1;
        $display("xprop: fabric reset released at fabric cycle %0d", fabric_cycle);
      end
    join
    enable_streams();
    repeat (150) @(posedge clk);
    traffic_on = 0;
    repeat (50) @(posedge clk);

    $display("xprop: %0d cells accepted, %0d descriptors, %0d reads, %0d responses, %0d AHB errors, %0d stuck",
             cells_accepted, descriptors_seen, reads_issued, responses_seen, ahb_errors, ahb_stuck);
    $display("XPROP core_cycles %0d core_samples %0d fabric_samples %0d unknown_samples %0d cells %0d stuck %0d",
             core_cycle, core_samples, fabric_samples, unknown_samples, cells_accepted, ahb_stuck);
    $finish;
  end

endmodule
