// ============================================================================
// nene_dau_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module nene_dau_tb;

  import nene_tb_pkg::*;

  // ==========================================================================
  // Clocks, resets and design
  // ==========================================================================

  real  period_ns;
  logic clk;
  logic clk_reg;
  logic rst_n;
  logic rst_reg_n;
  int   cycle;

  logic [255:0] s_axis_tdata;
  logic [31:0]  s_axis_tkeep;
  logic         s_axis_tlast;
  logic         s_axis_tvalid;
  logic         s_axis_tready;

  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;

  logic [511:0] pt_in_data;
  logic         pt_in_valid;
  logic [511:0] pt_out_data;
  logic         pt_out_valid;

  logic         reg_req;
  logic         reg_we;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         status_busy;
  logic         status_done;
  logic         status_error;

  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The register clock starts off the core clock's edges
  localparam real REG_PERIOD_NS = 10.0;

  initial begin
    clk_reg = 1'b0;
    #3.3;
    forever begin
      #(REG_PERIOD_NS / 2.0);
      clk_reg = ~clk_reg;
    end
  end

  initial begin
    cycle     = 0;
    scan_en   = 1'b0;
    scan_in   = '0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

`ifdef NENE_DAU4_1G
  nene_dau4_1g dut (
`elsif NENE_DAU4
  nene_dau4 dut (
`else
  nene_dau dut (
`endif
    .clk           (clk),
    .clk_reg       (clk_reg),
    .rst_n         (rst_n),
    .rst_reg_n     (rst_reg_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .pt_in_data    (pt_in_data),
    .pt_in_valid   (pt_in_valid),
    .pt_out_data   (pt_out_data),
    .pt_out_valid  (pt_out_valid),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .status_busy   (status_busy),
    .status_done   (status_done),
    .status_error  (status_error),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Bench components
  // ==========================================================================

  stream_source u_stream (
    .clk    (clk),
    .rst_n  (rst_n),
    .tdata  (s_axis_tdata),
    .tkeep  (s_axis_tkeep),
    .tlast  (s_axis_tlast),
    .tvalid (s_axis_tvalid),
    .tready (s_axis_tready)
  );

  axi_memory_slave u_memory (
    .clk     (clk),
    .rst_n   (rst_n),
    .awaddr  (m_axi_awaddr),
    .awlen   (m_axi_awlen),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .wdata   (m_axi_wdata),
    .wstrb   (m_axi_wstrb),
    .wlast   (m_axi_wlast),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .bresp   (m_axi_bresp),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready)
  );

  passthrough_checker u_passthrough (
    .clk       (clk),
    .in_data   (pt_in_data),
    .in_valid  (pt_in_valid),
    .out_data  (pt_out_data),
    .out_valid (pt_out_valid)
  );

  register_master u_register (
    .clk_reg   (clk_reg),
    .rst_reg_n (rst_reg_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  // ==========================================================================
  // Failure and watchdog
  // ==========================================================================

  string test_name;
  int    watchdog_cycles;

  function automatic void fail(input string message);
    $display("BENCH FAIL %s: %s (cycle %0d)", test_name, message, cycle);
    $error("%s", message);
  endfunction

  function automatic void check(input bit condition, input string message);
    if (!condition) begin
      fail(message);
    end
  endfunction

  always @(posedge clk) begin
    if (watchdog_cycles > 0 && cycle > watchdog_cycles) begin
      $display("BENCH FAIL %s: watchdog after %0d cycles", test_name, cycle);
      $fatal(1, "watchdog");
    end
  end

  // ==========================================================================
  // Reference state
  // ==========================================================================

  logic [31:0] seed;
  logic [39:0] spill_base;
  logic [31:0] spill_stride;
  logic [39:0] result_base;
  int unsigned expected_counts [GROUPS];
  bit          counts_valid;
  int          expected_epoch;
  logic [31:0] expected_error;
  logic [31:0] expected_region_flags;
  logic [31:0] expected_stash_flags;
  int          expected_part_count [PARTITIONS];
  int          pass_lane_pairs [LANE_REGISTERS];

  // Lane counts of a case against those of the last pass
  function automatic bit case_lanes_match(input logic [31:0] lane0, input logic [31:0] lane1,
                                          input logic [31:0] lane2, input logic [31:0] lane3);
    logic [31:0] counts [LANE_REGISTERS];
    bit          match;
    counts = '{lane0, lane1, lane2, lane3};
    match  = 1'b1;
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANE_REGISTERS; lane++) begin
      match &= counts[lane] == 32'(pass_lane_pairs[lane]);
    end
    return match;
  endfunction

  // Pairs that each lane retired over the passes whose lane counts were
  // checked. The run fails when a lane of the design got none.
  int run_lane_pairs [LANE_REGISTERS];
  int lane_checked_passes;

  function automatic void check_lanes_reached();
    string counts;
    counts = "";
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANE_REGISTERS; lane++) begin
      counts = {counts, $sformatf(" %0d", run_lane_pairs[lane])};
    end
    $display("lanes reached: %0d passes checked, pairs per lane%s", lane_checked_passes, counts);
    check(lane_checked_passes > 0, "no pass checked the lane counts");
    /*verilator unroll_disable*/
    for (int lane = 0; lane < DESIGN_LANES; lane++) begin
      check(run_lane_pairs[lane] > 0, $sformatf("lane %0d of %0d retired no pair in the run", lane, DESIGN_LANES));
    end
  endfunction

  function automatic void model_reset();
    /*verilator unroll_disable*/
    for (int group = 0; group < GROUPS; group++) begin
      expected_counts[group] = 0;
    end
    /*verilator unroll_disable*/
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      expected_part_count[partition] = 0;
    end
    counts_valid          = 1'b1;
    expected_epoch        = 0;
    expected_error        = '0;
    expected_region_flags = '0;
    expected_stash_flags  = '0;
    seed                  = '0;
    spill_stride          = '0;
    spill_base            = '0;
    result_base           = '0;
  endfunction

  function automatic logic [63:0] random_pair(input int group);
    logic [63:0] pair;
    pair[63:56] = 8'($urandom);
    pair[55:48] = group < 0 ? 8'($urandom) : 8'(group);
    pair[47:32] = 16'($urandom);
    pair[31:0]  = $urandom;
    return pair;
  endfunction

  function automatic int min_int(input int left, input int right);
    return left < right ? left : right;
  endfunction

  // ==========================================================================
  // Register access
  // ==========================================================================

  // Core cycle of the last acknowledge
  int ack_cycle;

  always @(posedge reg_ack) begin
    ack_cycle = cycle;
  end

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit completed);
    u_register.request_write   = write;
    u_register.request_address = address;
    u_register.request_data    = data;
    u_register.request_pending = 1'b1;
    wait (!u_register.request_pending);
    read_data = u_register.response_data;
    completed = u_register.response_completed;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          completed;
    reg_access(1'b1, address, data, unused, completed);
    check(completed, $sformatf("write to %h abandoned", address));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    bit completed;
    reg_access(1'b0, address, 32'h0, data, completed);
    check(completed, $sformatf("read of %h abandoned", address));
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    reg_read(address, data);
    check(data === expected, $sformatf("%s read %h, expected %h", name, data, expected));
  endtask

  task automatic wait_idle(output logic [31:0] status, input int limit_cycles);
    int start;
    start = cycle;
    forever begin
      reg_read(REG_STATUS, status);
      if (!status[STATUS_BUSY]) begin
        break;
      end
      check(cycle - start < limit_cycles, $sformatf("still busy after %0d cycles, STATUS %h", cycle - start, status));
    end
  endtask

  task automatic do_wait_done(input string what);
    logic [31:0] status;
    wait_idle(status, 400000);
    check(status[STATUS_DONE], $sformatf("%s ended without DONE, STATUS %h", what, status));
    check(status[23:16] == 8'(expected_epoch), $sformatf("EPOCH %0d, expected %0d", status[23:16], expected_epoch));
  endtask

  task automatic do_wait_clear();
    logic [31:0] status;
    wait_idle(status, 20000);
    check(status[STATUS_DONE] == 1'b0 && status[23:16] == 8'(expected_epoch),
          $sformatf("STATUS %h after the reset clear", status));
  endtask

  task automatic do_configure();
    reg_write(REG_HASH_SEED, seed);
    reg_write(REG_SPILL_BASE_LO, spill_base[31:0]);
    reg_write(REG_SPILL_BASE_HI, {24'h0, spill_base[39:32]});
    reg_write(REG_SPILL_STRIDE, spill_stride);
    reg_write(REG_RESULT_BASE_LO, result_base[31:0]);
    reg_write(REG_RESULT_BASE_HI, {24'h0, result_base[39:32]});
  endtask

  task automatic do_check_error_registers(input string what);
    reg_expect(REG_ERROR, expected_error, {what, " ERROR"});
    reg_expect(REG_REGION_FLAGS, expected_region_flags, {what, " REGION_FLAGS"});
    reg_expect(REG_STASH_FLAGS, expected_stash_flags, {what, " STASH_FLAGS"});
  endtask

  // Status pins follow the core through two synchronizers
  task automatic do_check_status_pins(input string what);
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    repeat (6) @(posedge clk_reg);
    check(status_busy === status[STATUS_BUSY], $sformatf("%s: status_busy %b, STATUS %h", what, status_busy, status));
    check(status_done === status[STATUS_DONE], $sformatf("%s: status_done %b, STATUS %h", what, status_done, status));
    check(status_error === (expected_error != 0), $sformatf("%s: status_error %b, ERROR %h", what, status_error, expected_error));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  int reset_release_cycle;

  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    reset_release_cycle = cycle;
    model_reset();
  endtask

  task automatic port_reset(input int cycles);
    @(negedge clk_reg);
    rst_reg_n = 1'b0;
    repeat (cycles) @(negedge clk_reg);
    rst_reg_n = 1'b1;
  endtask

  task automatic start_up(input int core_cycles, input int port_cycles);
    rst_n     = 1'b0;
    rst_reg_n = 1'b0;
    fork
      begin
        repeat (core_cycles) @(negedge clk);
        rst_n = 1'b1;
        reset_release_cycle = cycle;
      end
      begin
        repeat (port_cycles) @(negedge clk_reg);
        rst_reg_n = 1'b1;
      end
    join
    model_reset();
  endtask

  // ==========================================================================
  // Partition phase
  // ==========================================================================

  logic [63:0] history [$];

  function automatic void push_random_beats(input int beats, input int repeat_percent,
                                            input int absent_percent, input bit last);
    /*verilator unroll_disable*/
    for (int beat = 0; beat < beats; beat++) begin
      logic [255:0] data;
      logic [31:0]  keep;
      /*verilator unroll_disable*/
      for (int pair = 0; pair < 4; pair++) begin
        logic [63:0] value;
        if (history.size() > 0 && int'($urandom_range(99)) < repeat_percent) begin
          value = history[$urandom_range(history.size() - 1)];
          value[63:56] = 8'($urandom);
        end else begin
          value = random_pair(-1);
          history.push_back(value);
        end
        data[64*pair +: 64] = value;
        keep[8*pair +: 8]   = int'($urandom_range(99)) < absent_percent ? 8'h00 : 8'hFF;
      end
      u_stream.push_beat(data, keep, last && beat == beats - 1);
    end
  endfunction

  int inject_write_error;
  int inject_read_error;

  // An injected response error is armed before the start command
  task automatic start_partition();
    u_memory.clear_records();
    u_stream.clear_records();
    if (inject_write_error >= 0) begin
      u_memory.b_error_at[inject_write_error] = 1'b1;
      inject_write_error = -1;
    end
    reg_write(REG_CTRL, START_PARTITION);
  endtask

  // Spilled image, PART_COUNT and flags from the beats that were accepted
  task automatic do_check_partition(input string what);
    logic [63:0] lists [PARTITIONS][$];
    int          capacity;
    int          written_total;
    int          pages_total;
    bit          keep_error;

    keep_error = 1'b0;
    /*verilator unroll_disable*/
    for (int beat = 0; beat < u_stream.accepted_data.size(); beat++) begin
      /*verilator unroll_disable*/
      for (int pair = 0; pair < 4; pair++) begin
        logic [7:0]  keep;
        logic [63:0] value;
        keep  = u_stream.accepted_keep[beat][8*pair +: 8];
        value = u_stream.accepted_data[beat][64*pair +: 64];
        if (keep == 8'hFF) begin
          lists[key_partition(value[55:0], seed)].push_back({8'h00, value[55:0]});
        end else if (keep != 8'h00) begin
          keep_error = 1'b1;
        end
      end
    end
    if (keep_error) begin
      expected_error |= ERROR_STREAM_KEEP;
    end

    capacity      = int'(spill_stride >> 8) * PAGE_PAIRS;
    written_total = 0;
    pages_total   = 0;
    /*verilator unroll_disable*/
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      int written;
      written = min_int(lists[partition].size(), capacity);
      if (lists[partition].size() > capacity) begin
        expected_region_flags[partition] = 1'b1;
        expected_error |= ERROR_REGION_FULL;
      end
      expected_part_count[partition] = written;
      written_total += written;
      pages_total   += (written + PAGE_PAIRS - 1) / PAGE_PAIRS;
      /*verilator unroll_disable*/
      for (int entry = 0; entry < written; entry++) begin
        logic [39:0] address;
        logic [36:0] index;
        address = spill_base + 40'(partition) * 40'(spill_stride) + 40'(8 * entry);
        index   = address[39:3];
        if (!u_memory.write_count.exists(index)) begin
          fail($sformatf("%s: partition %0d pair %0d never written (address %h)", what, partition, entry, address));
        end else begin
          check(u_memory.write_count[index] == 1 && u_memory.write_bytes[index] == 8'hFF,
                $sformatf("%s: partition %0d pair %0d written %0d times, strobes %h", what, partition, entry,
                          u_memory.write_count[index], u_memory.write_bytes[index]));
          check(u_memory.memory[index] === lists[partition][entry],
                $sformatf("%s: partition %0d pair %0d is %h, expected %h", what, partition, entry,
                          u_memory.memory[index], lists[partition][entry]));
        end
      end
    end

    // Nothing else written
    check(u_memory.write_count.num() == written_total,
          $sformatf("%s: %0d pairs written, expected %0d", what, u_memory.write_count.num(), written_total));
    check(u_memory.aw_log_addr.size() == pages_total,
          $sformatf("%s: %0d bursts, expected %0d", what, u_memory.aw_log_addr.size(), pages_total));
    /*verilator unroll_disable*/
    for (int burst = 0; burst < u_memory.aw_log_addr.size(); burst++) begin
      check(u_memory.aw_log_len[burst] == 8'd7 && u_memory.aw_log_addr[burst][7:0] == 8'h00,
            $sformatf("%s: burst at %h with AWLEN %0d", what, u_memory.aw_log_addr[burst], u_memory.aw_log_len[burst]));
    end
    check(u_memory.ar_log_addr.size() == 0, $sformatf("%s: reads in the partition phase", what));

    /*verilator unroll_disable*/
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      reg_expect(REG_PART_COUNT + 16'(4 * partition), 32'(expected_part_count[partition]),
                 $sformatf("%s PART_COUNT[%0d]", what, partition));
    end
    do_check_error_registers(what);
  endtask

  task automatic partition_phase(input string what);
    start_partition();
    wait_done(what);
    check(u_stream.send_data.size() == 0, $sformatf("%s: DONE with %0d beats unsent", what, u_stream.send_data.size()));
    check_partition(what);
  endtask

  // ==========================================================================
  // Aggregate pass
  // ==========================================================================

  task automatic start_pass(input logic [39:0] base, input int count, input int partition);
    u_memory.clear_records();
    if (inject_read_error >= 0) begin
      u_memory.r_error_at[inject_read_error] = 1'b1;
      inject_read_error = -1;
    end
    reg_write(REG_AGG_BASE_LO, base[31:0]);
    reg_write(REG_AGG_BASE_HI, {24'h0, base[39:32]});
    reg_write(REG_AGG_COUNT, 32'(count));
    reg_write(REG_AGG_PARTITION, 32'(partition));
    reg_write(REG_CTRL, START_PASS);
    expected_epoch = expected_epoch == 255 ? 1 : expected_epoch + 1;
  endtask

  // Reads, lane pair counts, overflow flags and the count update.
  // Overflow: 0 must not happen, 1 must happen, 2 either.
  task automatic do_check_pass(input string what, input logic [39:0] base, input int count,
                            input int partition, input int overflow);
    bit          seen [logic [55:0]];
    bit          error_beat [logic [39:0]];
    int unsigned new_keys [GROUPS];
    int          beats;
    int          remaining;
    logic [31:0] stash_flags;
    logic [31:0] lane_pairs [LANE_REGISTERS];
    int          expected_lane_pairs [LANE_REGISTERS];

    base  = {base[39:8], 8'h00};
    beats = (count + 3) / 4;
    remaining = beats;
    /*verilator unroll_disable*/
    for (int burst = 0; burst < u_memory.ar_log_addr.size(); burst++) begin
      int length;
      length = min_int(remaining, 8);
      check(u_memory.ar_log_addr[burst] == base + 40'(256 * burst) && int'(u_memory.ar_log_len[burst]) == length - 1,
            $sformatf("%s: read burst %0d at %h len %0d, expected %h len %0d", what, burst,
                      u_memory.ar_log_addr[burst], u_memory.ar_log_len[burst], base + 40'(256 * burst), length - 1));
      remaining -= length;
    end
    check(remaining == 0, $sformatf("%s: %0d beats not read", what, remaining));
    check(u_memory.aw_log_addr.size() == 0,
          $sformatf("%s: %0d write bursts in a pass, the first at %h", what, u_memory.aw_log_addr.size(),
                    u_memory.aw_log_addr.size() > 0 ? u_memory.aw_log_addr[0] : 40'h0));

    foreach (u_memory.r_error_addr[index]) begin
      error_beat[u_memory.r_error_addr[index]] = 1'b1;
    end
    if (u_memory.r_error_addr.size() > 0) begin
      expected_error |= ERROR_READ_RESP;
    end

    /*verilator unroll_disable*/
    for (int group = 0; group < GROUPS; group++) begin
      new_keys[group] = 0;
    end
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANE_REGISTERS; lane++) begin
      expected_lane_pairs[lane] = 0;
    end
    /*verilator unroll_disable*/
    for (int entry = 0; entry < count; entry++) begin
      logic [39:0] address;
      logic [63:0] pair;
      address = base + 40'(8 * entry);
      if (!error_beat.exists({address[39:5], 5'b0})) begin
        pair = u_memory.read_qword(address);
        expected_lane_pairs[key_lane(pair[55:0], seed, DESIGN_LANES)]++;
        if (!seen.exists(pair[55:0])) begin
          seen[pair[55:0]] = 1'b1;
          new_keys[pair[55:48]]++;
        end
      end
    end

    reg_read(REG_STASH_FLAGS, stash_flags);
    if (overflow == 1) begin
      check(stash_flags[partition], $sformatf("%s: no stash overflow flagged", what));
    end else if (overflow == 0) begin
      check(stash_flags == expected_stash_flags, $sformatf("%s: STASH_FLAGS %h, expected %h", what, stash_flags, expected_stash_flags));
    end
    if (stash_flags[partition]) begin
      expected_stash_flags[partition] = 1'b1;
      expected_error |= ERROR_STASH_FULL;
      counts_valid = 1'b0;
    end
    do_check_error_registers(what);

    // The registers of an absent lane read 0
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANE_REGISTERS; lane++) begin
      logic [31:0] busy;
      reg_read(REG_LANE_PAIRS + 16'(8 * lane), lane_pairs[lane]);
      reg_read(REG_LANE_BUSY + 16'(8 * lane), busy);
      check(busy >= lane_pairs[lane] && (lane_pairs[lane] == 0 || busy > 0),
            $sformatf("%s: LANE_BUSY[%0d] %0d with LANE_PAIRS %0d", what, lane, busy, lane_pairs[lane]));
      if (lane >= DESIGN_LANES) begin
        check(busy == 0, $sformatf("%s: LANE_BUSY[%0d] %0d in a design of %0d lanes", what, lane, busy, DESIGN_LANES));
      end
    end

    // Lane counts are exact unless a stash overflowed
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANE_REGISTERS; lane++) begin
      pass_lane_pairs[lane] = expected_lane_pairs[lane];
      if (!stash_flags[partition]) begin
        check(lane_pairs[lane] == 32'(pass_lane_pairs[lane]),
              $sformatf("%s: LANE_PAIRS[%0d] %0d, expected %0d", what, lane, lane_pairs[lane], pass_lane_pairs[lane]));
        run_lane_pairs[lane] += int'(lane_pairs[lane]);
      end
    end
    if (!stash_flags[partition]) begin
      lane_checked_passes++;
    end

    /*verilator unroll_disable*/
    for (int group = 0; group < GROUPS; group++) begin
      expected_counts[group] += new_keys[group];
    end
  endtask

  task automatic aggregate_pass(input string what, input logic [39:0] base, input int count,
                                input int partition, input int overflow);
    start_pass(base, count, partition);
    wait_done(what);
    check_pass(what, base, count, partition, overflow);
  endtask

  // ==========================================================================
  // Write-back
  // ==========================================================================

  // The write-back reads one count-table row a cycle and a beat holds four,
  // so with awready and wready high its W beats come exactly four cycles
  // apart. It takes about 140 cycles, so its last beat may come at most 144
  // cycles (one beat more) after its first AW transfer. That transfer must
  // come before the command's acknowledge, which rises at least 24 ns after
  // the core has executed the command.
  localparam int WRITEBACK_BEATS       = 32;
  localparam int WRITEBACK_BEAT_CYCLES = 4;
  localparam int WRITEBACK_LAST_BEAT   = 144;

  bit writeback_watch;
  bit writeback_ready_held;
  int writeback_aw_cycles [$];
  int writeback_w_cycles [$];
  int writeback_rate_checks;

  always @(posedge clk) begin
    if (writeback_watch) begin
      writeback_ready_held &= m_axi_awready && m_axi_wready;
      if (m_axi_awvalid && m_axi_awready) begin
        writeback_aw_cycles.push_back(cycle);
      end
      if (m_axi_wvalid && m_axi_wready) begin
        writeback_w_cycles.push_back(cycle);
      end
    end
  end

  task automatic do_check_writeback_rate(input string what, input int command_ack);
    int first_aw;
    int last_beat;
    if (writeback_aw_cycles.size() == 0 || writeback_w_cycles.size() != WRITEBACK_BEATS) begin
      fail($sformatf("%s: %0d AW transfers and %0d W beats seen at the ports", what, writeback_aw_cycles.size(),
                     writeback_w_cycles.size()));
      return;
    end
    first_aw  = writeback_aw_cycles[0];
    last_beat = writeback_w_cycles[WRITEBACK_BEATS - 1] - first_aw;
    /*verilator unroll_disable*/
    for (int beat = 1; beat < WRITEBACK_BEATS; beat++) begin
      check(writeback_w_cycles[beat] - writeback_w_cycles[beat - 1] == WRITEBACK_BEAT_CYCLES,
            $sformatf("%s: W beat %0d came %0d cycles after the one before, expected %0d", what, beat,
                      writeback_w_cycles[beat] - writeback_w_cycles[beat - 1], WRITEBACK_BEAT_CYCLES));
    end
    check(first_aw < command_ack, $sformatf("%s: first AW transfer %0d cycles after the command's acknowledge", what,
                                            first_aw - command_ack));
    check(last_beat <= WRITEBACK_LAST_BEAT,
          $sformatf("%s: last W beat %0d cycles after the first AW transfer, allowed %0d", what, last_beat,
                    WRITEBACK_LAST_BEAT));
    if (writeback_rate_checks == 0) begin
      $display("%s: first AW transfer %0d cycles before the command's acknowledge, W beats from %0d to %0d cycles after it",
               what, command_ack - first_aw, writeback_w_cycles[0] - first_aw, last_beat);
    end
    writeback_rate_checks++;
  endtask

  task automatic do_writeback(input string what);
    logic [39:0] base;
    int          command_ack;
    u_memory.clear_records();
    writeback_aw_cycles.delete();
    writeback_w_cycles.delete();
    writeback_ready_held = 1'b1;
    writeback_watch      = 1'b1;
    reg_write(REG_CTRL, START_WRITEBACK);
    command_ack = ack_cycle;
    do_wait_done(what);
    writeback_watch = 1'b0;
    if (writeback_ready_held) begin
      do_check_writeback_rate(what, command_ack);
    end

    base = {result_base[39:8], 8'h00};
    check(u_memory.aw_log_addr.size() == 4, $sformatf("%s: %0d bursts, expected 4", what, u_memory.aw_log_addr.size()));
    /*verilator unroll_disable*/
    for (int burst = 0; burst < u_memory.aw_log_addr.size(); burst++) begin
      check(u_memory.aw_log_addr[burst] == base + 40'(256 * burst) && u_memory.aw_log_len[burst] == 8'd7,
            $sformatf("%s: burst %0d at %h len %0d", what, burst, u_memory.aw_log_addr[burst], u_memory.aw_log_len[burst]));
    end
    check(u_memory.write_count.num() == 128, $sformatf("%s: %0d words written, expected 128", what, u_memory.write_count.num()));
    /*verilator unroll_disable*/
    for (int row = 0; row < 128; row++) begin
      logic [36:0] index;
      logic [63:0] expected;
      index    = base[39:3] + 37'(row);
      expected = {32'(expected_counts[2 * row + 1]), 32'(expected_counts[2 * row])};
      if (!u_memory.write_count.exists(index)) begin
        fail($sformatf("%s: result row %0d not written", what, row));
      end else begin
        check(u_memory.write_count[index] == 1 && u_memory.write_bytes[index] == 8'hFF,
              $sformatf("%s: result row %0d written %0d times, strobes %h", what, row, u_memory.write_count[index],
                        u_memory.write_bytes[index]));
        if (counts_valid) begin
          check(u_memory.memory[index] === expected,
                $sformatf("%s: groups %0d and %0d counted %0d and %0d, expected %0d and %0d", what, 2 * row, 2 * row + 1,
                          u_memory.memory[index][31:0], u_memory.memory[index][63:32], expected[31:0], expected[63:32]));
        end
      end
    end
    check(u_memory.ar_log_addr.size() == 0, $sformatf("%s: reads in a write-back", what));

    /*verilator unroll_disable*/
    for (int group = 0; group < GROUPS; group++) begin
      expected_counts[group] = 0;
    end
    counts_valid = 1'b1;
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  localparam int MAX_STREAM_BEATS = 4096;
  localparam int MAX_SPILL_BEATS  = 16384;
  localparam int MAX_PASS_BEATS   = 2048;

  logic [31:0]  case_params       [17];
  logic [255:0] case_stream_data  [MAX_STREAM_BEATS];
  logic [31:0]  case_stream_keep  [MAX_STREAM_BEATS];
  logic [255:0] case_spill_data   [MAX_SPILL_BEATS];
  logic [31:0]  case_spill_strobe [MAX_SPILL_BEATS];
  logic [7:0]   case_spill_pages  [MAX_SPILL_BEATS / 8];
  logic [31:0]  case_part_count   [16];
  logic [31:0]  case_lane_pairs   [64];
  logic [255:0] case_result_part  [512];
  logic [255:0] case_result       [32];
  logic [255:0] case_pairs        [MAX_PASS_BEATS];

  // Stimulus is shared by both lane counts, and each has its own expected
  // files
  function automatic string case_file(input string name, input string suffix);
    return {"tests/cases/", name, suffix, ".hex"};
  endfunction

  function automatic string expected_file(input string name, input string suffix);
    return $sformatf("tests/cases/lanes%0d/%s%s.hex", DESIGN_LANES, name, suffix);
  endfunction

  task automatic load_stream_case(input string name);
    $readmemh(expected_file(name, "_params"), case_params);
    $readmemh(case_file(name, "_stream_data"), case_stream_data);
    $readmemh(case_file(name, "_stream_keep"), case_stream_keep);
    $readmemh(case_file(name, "_spill_data"), case_spill_data);
    $readmemh(case_file(name, "_spill_strobe"), case_spill_strobe);
    $readmemh(case_file(name, "_spill_pages"), case_spill_pages);
    $readmemh(case_file(name, "_part_count"), case_part_count);
    $readmemh(expected_file(name, "_lane_pairs"), case_lane_pairs);
    $readmemh(expected_file(name, "_result_part"), case_result_part);
    check(int'(case_params[13]) == DESIGN_LANES, $sformatf("case %s is made for %0d lanes", name, case_params[13]));
    check(int'(case_params[1]) > 0 && int'(case_params[1]) <= MAX_STREAM_BEATS,
          $sformatf("case %s: %0d beats", name, case_params[1]));
    check(int'(case_params[6]) * 16 * 8 <= MAX_SPILL_BEATS, $sformatf("case %s: %0d pages per region", name, case_params[6]));
    seed         = case_params[0];
    spill_base   = {case_params[4][7:0], case_params[3]};
    spill_stride = case_params[5];
    result_base  = {case_params[10][7:0], case_params[9]};
  endtask

  function automatic void push_case_stream();
    int beats;
    beats = int'(case_params[1]);
    /*verilator unroll_disable*/
    for (int beat = 0; beat < beats; beat++) begin
      u_stream.push_beat(case_stream_data[beat], case_stream_keep[beat], beat == beats - 1);
    end
  endfunction

  // Spilled pages against the reference model's image
  task automatic do_check_case_spill(input string what);
    int pages;
    pages = int'(case_params[6]);
    /*verilator unroll_disable*/
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      check(case_part_count[partition] == 32'(expected_part_count[partition]),
            $sformatf("%s: bench PART_COUNT[%0d] %0d, case %0d", what, partition, expected_part_count[partition],
                      case_part_count[partition]));
      /*verilator unroll_disable*/
      for (int page = 0; page < pages; page++) begin
        int slot;
        slot = partition * pages + page;
        /*verilator unroll_disable*/
        for (int row = 0; row < 8; row++) begin
          /*verilator unroll_disable*/
          for (int pair = 0; pair < 4; pair++) begin
            logic [39:0] address;
            logic [36:0] index;
            logic [7:0]  strobe;
            address = spill_base + 40'(partition) * 40'(spill_stride) + 40'(256 * page + 32 * row + 8 * pair);
            index   = address[39:3];
            strobe  = case_spill_pages[slot] == 0 ? 8'h00 : case_spill_strobe[8 * slot + row][8*pair +: 8];
            if (strobe == 8'h00) begin
              check(!u_memory.write_count.exists(index),
                    $sformatf("%s: partition %0d page %0d entry %0d written, case has it empty", what, partition, page,
                              4 * row + pair));
            end else begin
              check(u_memory.write_count.exists(index)
                    && u_memory.memory[index] === case_spill_data[8 * slot + row][64*pair +: 64],
                    $sformatf("%s: partition %0d page %0d entry %0d differs from the case", what, partition, page,
                              4 * row + pair));
            end
          end
        end
      end
    end
    check(u_stream.accepted_pairs == int'(case_params[2]),
          $sformatf("%s: %0d pairs accepted, case has %0d", what, u_stream.accepted_pairs, case_params[2]));
  endtask

  task automatic do_check_case_result(input string what, input int first_line);
    /*verilator unroll_disable*/
    for (int beat = 0; beat < 32; beat++) begin
      logic [255:0] data;
      data = u_memory.read_beat({result_base[39:8], 8'h00} + 40'(32 * beat));
      check(data === case_result_part[first_line + beat],
            $sformatf("%s: result beat %0d differs from the case", what, beat));
    end
  endtask

  task automatic load_pass_case(input string name, input logic [39:0] base_override,
                                output logic [39:0] base, output int count);
    int beats;
    $readmemh(expected_file(name, "_params"), case_params);
    $readmemh(expected_file(name, "_pairs"), case_pairs);
    $readmemh(expected_file(name, "_result"), case_result);
    beats = int'(case_params[1]);
    count = int'(case_params[2]);
    check(int'(case_params[16]) == DESIGN_LANES, $sformatf("case %s is made for %0d lanes", name, case_params[16]));
    check(beats > 0 && beats <= MAX_PASS_BEATS && beats == (count + 3) / 4,
          $sformatf("case %s: %0d beats for %0d pairs", name, beats, count));
    base = base_override != 0 ? base_override : {case_params[13][7:0], case_params[12][31:8], 8'h00};
    /*verilator unroll_disable*/
    for (int beat = 0; beat < beats; beat++) begin
      u_memory.write_beat(base + 40'(32 * beat), case_pairs[beat]);
    end
  endtask

  task automatic do_check_pass_case_result(input string what);
    /*verilator unroll_disable*/
    for (int beat = 0; beat < 32; beat++) begin
      logic [255:0] data;
      data = u_memory.read_beat({result_base[39:8], 8'h00} + 40'(32 * beat));
      check(data === case_result[beat], $sformatf("%s: result beat %0d differs from the case", what, beat));
    end
  endtask

  // ==========================================================================
  // Lane counters at a pause in the read data
  // ==========================================================================

  task automatic pause_reads_at(input int beats);
    u_memory.r_beat_limit = beats;
  endtask

  task automatic read_lane_at_pause(input int lane, input int beats, output logic [31:0] pairs,
                                    output logic [31:0] busy);
    logic [31:0] busy_before;
    int          start;
    start = cycle;
    while (u_memory.read_beats < beats || m_axi_rvalid) begin
      @(posedge clk);
      check(cycle - start < 200000, $sformatf("read data never reached beat %0d", beats));
    end
    busy_before = 32'hFFFF_FFFF;
    forever begin
      reg_read(REG_LANE_BUSY + 16'(8 * lane), busy);
      if (busy == busy_before) begin
        break;
      end
      busy_before = busy;
    end
    reg_read(REG_LANE_PAIRS + 16'(8 * lane), pairs);
  endtask

  // New keys up to the case's mark, then the rest once every lane has
  // settled, so that each repeat finds its key where the walks left it
  task automatic settled_pass(input string what, input logic [39:0] base, input int count, input int partition);
    int          mark;
    int          expected [LANE_REGISTERS];
    logic [31:0] pairs;
    logic [31:0] busy;
    mark = int'(case_params[5]);
    check(mark > 0, $sformatf("%s: the case has no mark", what));
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANE_REGISTERS; lane++) begin
      expected[lane] = 0;
    end
    /*verilator unroll_disable*/
    for (int entry = 0; entry < 4 * mark; entry++) begin
      logic [63:0] pair;
      pair = u_memory.read_qword(base + 40'(8 * entry));
      expected[key_lane(pair[55:0], seed, DESIGN_LANES)]++;
    end

    pause_reads_at(mark);
    start_pass(base, count, partition);
    /*verilator unroll_disable*/
    for (int lane = 0; lane < DESIGN_LANES; lane++) begin
      read_lane_at_pause(lane, mark, pairs, busy);
      check(pairs == 32'(expected[lane]), $sformatf("%s: lane %0d retired %0d pairs at the mark, expected %0d", what,
                                                    lane, pairs, expected[lane]));
    end
    pause_reads_at(-1);
    wait_done(what);
    check_pass(what, base, count, partition, 0);
  endtask

  // A figure is held to its target as printed, to two decimals
  function automatic void check_figure(input string name, input real figure, input int target_hundredths);
    check(int'(figure * 100.0 + 0.5) >= target_hundredths,
          $sformatf("FIGURE %s %0.2f below the target %0d.%02d", name, figure, target_hundredths / 100,
                    target_hundredths % 100));
  endfunction

  task automatic lane_figure_pass(input string name, input string figure_name, input int target_hundredths);
    logic [39:0] base;
    int          count;
    int          mark_one;
    int          mark_two;
    logic [31:0] pairs_one;
    logic [31:0] busy_one;
    logic [31:0] pairs_two;
    logic [31:0] busy_two;
    real         figure;

    load_pass_case(name, 40'h0, base, count);
    mark_one = int'(case_params[5]);
    mark_two = int'(case_params[6]);
    seed     = case_params[0];
    reg_write(REG_HASH_SEED, seed);
    check(mark_one > 0, $sformatf("case %s has no mark", name));

    pause_reads_at(mark_one);
    start_pass(base, count, int'(case_params[3]));
    read_lane_at_pause(0, mark_one, pairs_one, busy_one);
    if (mark_two > 0) begin
      pause_reads_at(mark_two);
      read_lane_at_pause(0, mark_two, pairs_two, busy_two);
    end
    pause_reads_at(-1);
    wait_done(name);
    if (mark_two == 0) begin
      reg_read(REG_LANE_PAIRS, pairs_two);
      reg_read(REG_LANE_BUSY, busy_two);
    end
    check_pass(name, base, count, int'(case_params[3]), 0);
    check(case_lanes_match(case_params[8], case_params[9], case_params[10], case_params[11]),
          $sformatf("%s: lane counts of the case %0d %0d %0d %0d differ from the bench's", name, case_params[8],
                    case_params[9], case_params[10], case_params[11]));
    check(busy_two > busy_one, $sformatf("%s: lane 0 not busy between the marks", name));
    figure = real'(pairs_two - pairs_one) / real'(busy_two - busy_one);
    $display("%s: lane 0 retired %0d pairs in %0d busy cycles", name, pairs_two - pairs_one, busy_two - busy_one);
    $display("FIGURE %s %0.2f", figure_name, figure);
    check_figure(figure_name, figure, target_hundredths);
    if (case_params[7] != 0) begin
      writeback(name);
      check_pass_case_result(name);
    end
  endtask

  // ==========================================================================
  // Step runner
  // ==========================================================================

  // The long checks run in one process and callers post a request, so each
  // check is compiled once instead of at every call site. Loops carry a
  // directive against unrolling for the same reason.
  typedef enum int {
    STEP_CHECK_PARTITION,
    STEP_CHECK_PASS,
    STEP_WRITEBACK,
    STEP_CASE_SPILL,
    STEP_CASE_RESULT,
    STEP_PASS_CASE_RESULT,
    STEP_WAIT_DONE,
    STEP_ERROR_REGISTERS,
    STEP_STATUS_PINS,
    STEP_CONFIGURE,
    STEP_WAIT_CLEAR
  } step_t;

  bit          step_pending;
  step_t       step_kind;
  string       step_what;
  logic [39:0] step_base;
  int          step_count;
  int          step_partition;
  int          step_overflow;

  task automatic run_step(input step_t kind, input string what, input logic [39:0] base, input int count,
                          input int partition, input int overflow);
    step_kind      = kind;
    step_what      = what;
    step_base      = base;
    step_count     = count;
    step_partition = partition;
    step_overflow  = overflow;
    step_pending   = 1'b1;
    wait (!step_pending);
  endtask

  initial begin
    step_pending = 1'b0;
    forever begin
      wait (step_pending);
      case (step_kind)
        STEP_CHECK_PARTITION:  do_check_partition(step_what);
        STEP_CHECK_PASS:       do_check_pass(step_what, step_base, step_count, step_partition, step_overflow);
        STEP_WRITEBACK:        do_writeback(step_what);
        STEP_CASE_SPILL:       do_check_case_spill(step_what);
        STEP_CASE_RESULT:      do_check_case_result(step_what, step_count);
        STEP_PASS_CASE_RESULT: do_check_pass_case_result(step_what);
        STEP_WAIT_DONE:        do_wait_done(step_what);
        STEP_ERROR_REGISTERS:  do_check_error_registers(step_what);
        STEP_STATUS_PINS:      do_check_status_pins(step_what);
        STEP_CONFIGURE:        do_configure();
        default:               do_wait_clear();
      endcase
      step_pending = 1'b0;
    end
  end

  task automatic check_partition(input string what);
    run_step(STEP_CHECK_PARTITION, what, 40'h0, 0, 0, 0);
  endtask

  task automatic check_pass(input string what, input logic [39:0] base, input int count,
                            input int partition, input int overflow);
    run_step(STEP_CHECK_PASS, what, base, count, partition, overflow);
  endtask

  task automatic writeback(input string what);
    run_step(STEP_WRITEBACK, what, 40'h0, 0, 0, 0);
  endtask

  task automatic check_case_spill(input string what);
    run_step(STEP_CASE_SPILL, what, 40'h0, 0, 0, 0);
  endtask

  task automatic check_case_result(input string what, input int first_line);
    run_step(STEP_CASE_RESULT, what, 40'h0, first_line, 0, 0);
  endtask

  task automatic check_pass_case_result(input string what);
    run_step(STEP_PASS_CASE_RESULT, what, 40'h0, 0, 0, 0);
  endtask

  task automatic wait_done(input string what);
    run_step(STEP_WAIT_DONE, what, 40'h0, 0, 0, 0);
  endtask

  task automatic check_error_registers(input string what);
    run_step(STEP_ERROR_REGISTERS, what, 40'h0, 0, 0, 0);
  endtask

  task automatic check_status_pins(input string what);
    run_step(STEP_STATUS_PINS, what, 40'h0, 0, 0, 0);
  endtask

  task automatic configure();
    run_step(STEP_CONFIGURE, "", 40'h0, 0, 0, 0);
  endtask

  task automatic wait_clear();
    run_step(STEP_WAIT_CLEAR, "", 40'h0, 0, 0, 0);
  endtask

  // ==========================================================================
  // Shared steps of the runs
  // ==========================================================================

  task automatic random_configuration(input logic [31:0] stride);
    seed         = $urandom;
    spill_base   = {8'h10 + 8'($urandom_range(15)), 12'($urandom), 20'h0};
    spill_stride = stride;
    result_base  = {8'h30 + 8'($urandom_range(15)), 16'($urandom), 16'h0};
    configure();
  endtask

  // One pass per partition from the last partition phase, with a
  // write-back after every step passes
  task automatic passes_over_partitions(input string what, input int step, input int overflow);
    /*verilator unroll_disable*/
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      logic [39:0] base;
      base = spill_base + 40'(partition) * 40'(spill_stride);
      aggregate_pass($sformatf("%s pass %0d", what, partition), base, expected_part_count[partition], partition, overflow);
      if ((partition + 1) % step == 0) begin
        writeback($sformatf("%s write-back %0d", what, partition));
      end
    end
  endtask

  task automatic small_job(input string what, input int beats);
    push_random_beats(beats, 20, 3, 1'b1);
    partition_phase({what, " partition"});
    passes_over_partitions(what, 8, 0);
  endtask

  task automatic wait_write_beat(input int bursts, input int beat);
    int start;
    start = cycle;
    while (!(u_memory.write_bursts >= bursts && u_memory.w_beat_index == beat)) begin
      @(posedge clk);
      check(cycle - start < 100000, "write traffic never reached the reset point");
    end
  endtask

  task automatic wait_read_beats(input int beats);
    int start;
    start = cycle;
    while (u_memory.read_beats < beats) begin
      @(posedge clk);
      check(cycle - start < 100000, "read traffic never reached the reset point");
    end
  endtask

  // Builds pass input in memory from keys and returns the pair count
  function automatic int store_pairs(input logic [39:0] base, input logic [55:0] keys [$]);
    /*verilator unroll_disable*/
    for (int entry = 0; entry < keys.size(); entry++) begin
      u_memory.write_qword(base + 40'(8 * entry), {8'($urandom), keys[entry]});
    end
    return keys.size();
  endfunction

  // ==========================================================================
  // workload: sustained traffic, throughput figures, power activity
  // ==========================================================================

  task automatic run_workload();
    real figure;
    watchdog_cycles = 600000;
    start_up(16, 4);
    wait_clear();
    check_status_pins("after reset");

    load_stream_case("workload");
    configure();
    u_memory.b_latency = 20;
    push_case_stream();
    partition_phase("workload partition");
    check_case_spill("workload partition");
    figure = real'(u_stream.accepted_pairs) / real'(u_stream.last_accept_cycle - u_stream.first_accept_cycle + 1);
    $display("workload: %0d pairs accepted in %0d cycles", u_stream.accepted_pairs,
             u_stream.last_accept_cycle - u_stream.first_accept_cycle + 1);
    $display("FIGURE partition_pairs_per_cycle %0.2f", figure);
    check_figure("partition_pairs_per_cycle", figure, 300);

    /*verilator unroll_disable*/
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      logic [39:0] base;
      string       what;
      what = $sformatf("workload pass %0d", partition);
      base = spill_base + 40'(partition) * 40'(spill_stride);
      aggregate_pass(what, base, expected_part_count[partition], partition, 0);
      check(case_lanes_match(case_lane_pairs[4 * partition], case_lane_pairs[4 * partition + 1],
                             case_lane_pairs[4 * partition + 2], case_lane_pairs[4 * partition + 3]),
            $sformatf("%s: lane counts of the case differ from the bench's", what));
      writeback(what);
      check_case_result(what, 32 * partition);
    end

    lane_figure_pass("lane_repeat", "lane_repeat_pairs_per_cycle", 100);
    lane_figure_pass("lane_mixed", "lane_mixed_pairs_per_cycle", 40);
    check_status_pins("workload end");
  endtask

  // ==========================================================================
  // axi_stalls: back-pressure and latency on every channel and the stream
  // ==========================================================================

  task automatic run_axi_stalls();
    watchdog_cycles = 600000;
    start_up(16, 4);
    wait_clear();
    random_configuration(32'h1000);

    u_memory.aw_ready_percent = 30 + $urandom_range(40);
    u_memory.w_ready_percent  = 30 + $urandom_range(50);
    u_memory.ar_ready_percent = 30 + $urandom_range(40);
    u_memory.r_valid_percent  = 40 + $urandom_range(50);
    u_memory.b_latency        = 2;
    u_memory.b_latency_spread = 60;
    u_memory.r_latency        = 1;
    u_memory.r_latency_spread = 40;
    u_stream.valid_percent    = 50 + $urandom_range(40);
    $display("axi_stalls: ready AW %0d W %0d AR %0d, R valid %0d, stream valid %0d percent",
             u_memory.aw_ready_percent, u_memory.w_ready_percent, u_memory.ar_ready_percent,
             u_memory.r_valid_percent, u_stream.valid_percent);

    push_random_beats(500, 20, 5, 1'b1);
    partition_phase("stalls partition");
    passes_over_partitions("stalls", 4, 0);

    // Long W stalls hold pages and fill the bank queues
    u_memory.w_ready_percent = 5;
    push_random_beats(300, 10, 0, 1'b1);
    partition_phase("stalled W partition");
    u_memory.w_ready_percent = 100;
    passes_over_partitions("stalled W", 16, 0);
  endtask

  // ==========================================================================
  // errors: response errors, region overflow, mixed keep, start while busy
  // ==========================================================================

  task automatic run_errors();
    logic [39:0] base;
    watchdog_cycles = 400000;
    start_up(16, 4);
    wait_clear();

    // Region overflow and a mixed tkeep
    load_stream_case("region_full");
    configure();
    push_case_stream();
    partition_phase("region_full partition");
    check_case_spill("region_full partition");
    check(expected_region_flags == case_params[7], $sformatf("bench REGION_FLAGS %h, case %h", expected_region_flags, case_params[7]));
    check(expected_error == case_params[8], $sformatf("bench ERROR %h, case %h", expected_error, case_params[8]));
    check_status_pins("region full");
    passes_over_partitions("region_full", 16, 0);

    // Write-one-to-clear, one bit at a time
    reg_write(REG_ERROR, ERROR_REGION_FULL);
    expected_error &= ~ERROR_REGION_FULL;
    check_error_registers("ERROR bit 2 cleared");
    begin
      int flagged;
      flagged = -1;
      /*verilator unroll_disable*/
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        if (flagged < 0 && expected_region_flags[partition]) begin
          flagged = partition;
        end
      end
      check(flagged >= 0, "region_full case flags no partition");
      reg_write(REG_REGION_FLAGS, 32'h1 << flagged);
      expected_region_flags[flagged] = 1'b0;
      check_error_registers("REGION_FLAGS bit cleared");
    end
    reg_write(REG_REGION_FLAGS, 32'hFFFF_FFFF);
    reg_write(REG_ERROR, 32'hFFFF_FFFF);
    expected_region_flags = '0;
    expected_error        = '0;
    check_error_registers("flags cleared");
    check_status_pins("flags cleared");

    // Write response error in the partition phase
    random_configuration(32'h2000);
    inject_write_error = 2;
    start_partition();
    push_random_beats(200, 10, 0, 1'b1);
    expected_error |= ERROR_WRITE_RESP;
    wait_done("BRESP partition");
    check_partition("BRESP partition");
    check_status_pins("write response error");
    reg_write(REG_ERROR, ERROR_WRITE_RESP);
    expected_error &= ~ERROR_WRITE_RESP;

    // Read response error: the beat's pairs are dropped
    base = spill_base;
    inject_read_error = 1;
    start_pass(base, expected_part_count[0], 0);
    wait_done("RRESP pass");
    check(u_memory.r_error_addr.size() == 1, "RRESP error not given");
    check_pass("RRESP pass", base, expected_part_count[0], 0, 0);
    writeback("RRESP write-back");
    reg_write(REG_ERROR, ERROR_READ_RESP);
    expected_error &= ~ERROR_READ_RESP;
    check_error_registers("READ_RESP cleared");

    // Write response error in the write-back
    aggregate_pass("pass 1", spill_base + 40'(spill_stride), expected_part_count[1], 1, 0);
    u_memory.clear_records();
    u_memory.b_error_at[3] = 1'b1;
    reg_write(REG_CTRL, START_WRITEBACK);
    expected_error |= ERROR_WRITE_RESP;
    wait_done("BRESP write-back");
    check_error_registers("BRESP write-back");
    /*verilator unroll_disable*/
    for (int group = 0; group < GROUPS; group++) begin
      expected_counts[group] = 0;
    end

    // A start while busy is ignored
    u_stream.valid_percent = 20;
    start_partition();
    push_random_beats(150, 10, 0, 1'b1);
    reg_write(REG_CTRL, START_PASS);
    reg_write(REG_CTRL, START_WRITEBACK);
    reg_write(REG_CTRL, START_PARTITION);
    expected_error |= ERROR_COMMAND_BUSY;
    reg_expect(REG_ERROR, expected_error, "ERROR after starts while busy");
    wait_done("busy partition");
    check_partition("busy partition");
    u_stream.valid_percent = 100;
    aggregate_pass("after busy", spill_base, expected_part_count[0], 0, 0);
    writeback("after busy");
    check_status_pins("errors end");
  endtask

  // ==========================================================================
  // stash: 12 keys of one bucket pair in every lane, overflow at 13
  // ==========================================================================

  task automatic run_stash();
    logic [39:0] base;
    int          count;
    int          partition;
    watchdog_cycles = 300000;
    start_up(16, 4);
    wait_clear();

    load_pass_case("stash_13", 40'h0, base, count);
    seed      = case_params[0];
    partition = int'(case_params[3]);
    check(case_params[4] == 1, "stash_13 case expects no overflow");
    reg_write(REG_HASH_SEED, seed);
    aggregate_pass("stash_13", base, count, partition, 1);
    check_status_pins("stash overflow");
    writeback("stash_13");
    reg_write(REG_STASH_FLAGS, 32'h1 << partition);
    expected_stash_flags[partition] = 1'b0;
    reg_write(REG_ERROR, ERROR_STASH_FULL);
    expected_error &= ~ERROR_STASH_FULL;
    check_error_registers("stash flags cleared");

    load_pass_case("stash_12", 40'h0, base, count);
    seed      = case_params[0];
    partition = int'(case_params[3]);
    reg_write(REG_HASH_SEED, seed);
    settled_pass("stash_12", base, count, partition);
    writeback("stash_12");
    check_pass_case_result("stash_12");

    // Stash entries left behind must not survive a core reset
    settled_pass("stash_12 again", base, count, partition);
    core_reset(16);
    reg_expect(REG_ID, ID_VALUE, "ID after reset");
    wait_clear();
    seed = case_params[0];
    reg_write(REG_HASH_SEED, seed);
    reg_write(REG_RESULT_BASE_LO, 32'h0);
    settled_pass("stash_12 after reset", base, count, partition);
    writeback("stash_12 after reset");
    check_pass_case_result("stash_12 after reset");
  endtask

  // ==========================================================================
  // epoch_wrap: 260 passes across the wrap, key (group 0, value 0)
  // ==========================================================================

  task automatic run_epoch_wrap();
    logic [39:0]  base;
    logic [39:0]  base_b;
    int           count_a;
    int           count_b;
    logic [255:0] result_a [32];
    logic [255:0] result_b [32];
    logic [255:0] pairs_a [$];
    logic [255:0] pairs_b [$];
    logic [31:0]  status;
    watchdog_cycles = 900000;
    start_up(16, 4);
    wait_clear();

    load_pass_case("epoch_wrap_b", 40'h0, base_b, count_b);
    result_b = case_result;
    /*verilator unroll_disable*/
    for (int beat = 0; beat < (count_b + 3) / 4; beat++) begin
      pairs_b.push_back(case_pairs[beat]);
    end
    load_pass_case("epoch_wrap_a", 40'h0, base, count_a);
    result_a = case_result;
    /*verilator unroll_disable*/
    for (int beat = 0; beat < (count_a + 3) / 4; beat++) begin
      pairs_a.push_back(case_pairs[beat]);
    end
    seed = case_params[0];
    reg_write(REG_HASH_SEED, seed);
    reg_write(REG_AGG_BASE_LO, base[31:0]);
    reg_write(REG_AGG_BASE_HI, {24'h0, base[39:32]});
    reg_write(REG_AGG_PARTITION, 32'h0);

    // Set b takes set a's place in memory when its turn comes
    /*verilator unroll_disable*/
    for (int pass = 0; pass < 260; pass++) begin
      bit use_b;
      int count;
      use_b = pass % 4 == 1;
      count = use_b ? count_b : count_a;
      /*verilator unroll_disable*/
      for (int beat = 0; beat < (count + 3) / 4; beat++) begin
        u_memory.write_beat(base + 40'(32 * beat), use_b ? pairs_b[beat] : pairs_a[beat]);
      end
      if (pass == 0 || pass % 4 == 1 || pass % 4 == 2) begin
        reg_write(REG_AGG_COUNT, 32'(count));
      end
      u_memory.clear_records();
      reg_write(REG_CTRL, START_PASS);
      expected_epoch = expected_epoch == 255 ? 1 : expected_epoch + 1;
      if (expected_epoch == 1 && pass > 0) begin
        reg_read(REG_STATUS, status);
        check(status[STATUS_CLEAR_BUSY] || !status[STATUS_BUSY], $sformatf("STATUS %h at the epoch wrap", status));
        $display("epoch_wrap: pass %0d wraps to epoch 1, STATUS %h", pass, status);
      end
      wait_done($sformatf("epoch pass %0d", pass));
      if (pass < 4 || pass >= 250) begin
        check_pass($sformatf("epoch pass %0d", pass), base, count, 0, 0);
      end else begin
        // Light check: counts only
        bit seen [logic [55:0]];
        /*verilator unroll_disable*/
        for (int entry = 0; entry < count; entry++) begin
          logic [63:0] pair;
          pair = u_memory.read_qword(base + 40'(8 * entry));
          if (!seen.exists(pair[55:0])) begin
            seen[pair[55:0]] = 1'b1;
            expected_counts[pair[55:48]]++;
          end
        end
      end
      if (pass < 4 || pass >= 249) begin
        writeback($sformatf("epoch write-back %0d", pass));
        if (pass != 249) begin
          /*verilator unroll_disable*/
          for (int beat = 0; beat < 32; beat++) begin
            check(u_memory.read_beat({result_base[39:8], 8'h00} + 40'(32 * beat)) === (use_b ? result_b[beat] : result_a[beat]),
                  $sformatf("epoch pass %0d: result beat %0d differs from the case", pass, beat));
          end
        end
      end
    end
    check(expected_epoch == 5, $sformatf("epoch %0d after 260 passes", expected_epoch));
  endtask

  // ==========================================================================
  // registers: reset values, access types, accesses in every phase
  // ==========================================================================

  localparam int REGISTER_WORDS = 4 * 48;

  task automatic run_registers();
    logic [31:0] table_words [REGISTER_WORDS];
    logic [31:0] status;
    logic [15:0] unmapped [8] = '{16'h001C, 16'h003C, 16'h0048, 16'h007C, 16'h00E0, 16'h0100, 16'h8000, 16'hFFFC};
    int          entries;
    watchdog_cycles = 400000;
    start_up(16, 4);

    // During the reset clear
    reg_read(REG_STATUS, status);
    check(status[STATUS_BUSY] && status[STATUS_CLEAR_BUSY], $sformatf("STATUS %h during the reset clear", status));
    reg_write(REG_CTRL, START_PASS);
    expected_error |= ERROR_COMMAND_BUSY;
    reg_expect(REG_ERROR, expected_error, "ERROR after a start in the clear");
    reg_expect(REG_ID, ID_VALUE, "ID in the clear");
    wait_clear();
    reg_write(REG_ERROR, ERROR_COMMAND_BUSY);
    expected_error = '0;

    // Reset values and access types
    /*verilator unroll_disable*/
    for (int word = 0; word < REGISTER_WORDS; word++) begin
      table_words[word] = 32'hFFFF_FFFF;
    end
    $readmemh("tests/cases/registers_reset.hex", table_words);
    entries = 0;
    while (entries < REGISTER_WORDS / 4 && table_words[4 * entries] != 32'hFFFF_FFFF) begin
      entries++;
    end
    check(entries >= 20, $sformatf("register table has %0d entries", entries));
    /*verilator unroll_disable*/
    for (int entry = 0; entry < entries; entry++) begin
      logic [15:0] address;
      logic [31:0] reset_value;
      logic [31:0] mask;
      logic [31:0] access;
      string       name;
      address     = table_words[4 * entry][15:0];
      reset_value = table_words[4 * entry + 1];
      mask        = table_words[4 * entry + 2];
      access      = table_words[4 * entry + 3];
      name        = $sformatf("register %h", address);
      reg_expect(address, reset_value, {name, " reset value"});
      case (access)
        0: begin
          reg_write(address, ~reset_value);
          reg_expect(address, reset_value, {name, " after a write"});
        end
        1: begin
          reg_write(address, 32'hFFFF_FFFF);
          reg_expect(address, mask, {name, " all ones"});
          reg_write(address, 32'h5A5A_A5A5);
          reg_expect(address, 32'h5A5A_A5A5 & mask, {name, " pattern"});
          reg_write(address, reset_value);
          reg_expect(address, reset_value, {name, " restored"});
        end
        2: begin
          reg_write(address, 32'hFFFF_FFFF);
          reg_expect(address, reset_value, {name, " after clearing"});
        end
        default: begin
        end
      endcase
    end

    // Unmapped addresses, ignored low address bits
    foreach (unmapped[index]) begin
      reg_write(unmapped[index], 32'hFFFF_FFFF);
      reg_expect(unmapped[index], 32'h0, $sformatf("unmapped %h", unmapped[index]));
    end
    reg_expect(REG_ID | 16'h0003, ID_VALUE, "ID at offset 3");
    reg_write(REG_HASH_SEED | 16'h0002, 32'h1234_5678);
    reg_expect(REG_HASH_SEED, 32'h1234_5678, "HASH_SEED written at offset 2");
    reg_expect(REG_ERROR, 32'h0, "ERROR after the map walk");

    // Partition phase
    random_configuration(32'h2000);
    u_stream.valid_percent = 15;
    start_partition();
    push_random_beats(200, 10, 0, 1'b1);
    reg_read(REG_STATUS, status);
    check(status[STATUS_BUSY] && status[STATUS_PARTITION_BUSY] && !status[STATUS_DONE] && status[3:2] == 2'b00,
          $sformatf("STATUS %h in the partition phase", status));
    reg_write(REG_AGG_COUNT, 32'h00AB_CDEF);
    reg_expect(REG_AGG_COUNT, 32'h00AB_CDEF, "AGG_COUNT in the partition phase");
    reg_expect(REG_SPILL_STRIDE, spill_stride, "SPILL_STRIDE in the partition phase");
    reg_expect(REG_ID, ID_VALUE, "ID in the partition phase");
    reg_write(REG_CTRL, START_PASS);
    expected_error |= ERROR_COMMAND_BUSY;
    reg_expect(REG_ERROR, expected_error, "ERROR after a start in the partition phase");
    wait_done("registers partition");
    check_partition("registers partition");
    u_stream.valid_percent = 100;

    // Pass, held at its first read beat
    pause_reads_at(1);
    start_pass(spill_base, expected_part_count[0], 0);
    reg_read(REG_STATUS, status);
    check(status[STATUS_BUSY] && status[STATUS_PASS_BUSY] && !status[STATUS_DONE] && status[3] == 1'b0 && status[1] == 1'b0,
          $sformatf("STATUS %h in a pass", status));
    reg_write(REG_CTRL, START_WRITEBACK);
    reg_expect(REG_ERROR, expected_error, "ERROR after a start in a pass");
    reg_expect(REG_AGG_PARTITION, 32'h0, "AGG_PARTITION in a pass");
    reg_expect(REG_PART_COUNT, 32'(expected_part_count[0]), "PART_COUNT in a pass");
    pause_reads_at(-1);
    wait_done("registers pass");
    check_pass("registers pass", spill_base, expected_part_count[0], 0, 0);

    // Write-back, held at its first beat
    u_memory.clear_records();
    u_memory.w_hold = 1'b1;
    reg_write(REG_CTRL, START_WRITEBACK);
    reg_read(REG_STATUS, status);
    check(status[STATUS_BUSY] && status[STATUS_WRITEBACK_BUSY] && !status[STATUS_DONE] && status[2:1] == 2'b00,
          $sformatf("STATUS %h in a write-back", status));
    reg_write(REG_CTRL, START_PARTITION);
    reg_expect(REG_ERROR, expected_error, "ERROR after a start in a write-back");
    reg_write(REG_RESULT_BASE_LO, 32'h0000_1234);
    reg_expect(REG_RESULT_BASE_LO, 32'h0000_1200, "RESULT_BASE_LO in a write-back");
    reg_write(REG_RESULT_BASE_LO, result_base[31:0]);
    u_memory.w_hold = 1'b0;
    wait_done("registers write-back");
    check(u_memory.aw_log_addr.size() == 4, $sformatf("%0d bursts in the write-back", u_memory.aw_log_addr.size()));
    /*verilator unroll_disable*/
    for (int row = 0; row < 128; row++) begin
      logic [63:0] data;
      data = u_memory.read_qword({result_base[39:8], 8'h00} + 40'(8 * row));
      check(data === {32'(expected_counts[2 * row + 1]), 32'(expected_counts[2 * row])},
            $sformatf("write-back row %0d is %h", row, data));
    end
    /*verilator unroll_disable*/
    for (int group = 0; group < GROUPS; group++) begin
      expected_counts[group] = 0;
    end

    // Clear at the epoch wrap is a phase of its own, seen in epoch_wrap
    reg_write(REG_ERROR, ERROR_COMMAND_BUSY);
    expected_error = '0;
    check_error_registers("registers end");
    check_status_pins("registers end");
  endtask

  // ==========================================================================
  // reset_core: core reset alone in every phase
  // ==========================================================================

  task automatic reset_and_access(input string what);
    logic [31:0] value;
    fork
      core_reset(16);
      begin
        // Held unacknowledged until the core leaves reset
        repeat (2) @(posedge clk_reg);
        reg_read(REG_ID, value);
      end
    join
    check(value === ID_VALUE, $sformatf("%s: ID read across the reset gave %h", what, value));
    reg_expect(REG_ID, ID_VALUE, {what, ": ID in the first cycle after reset"});
    reg_expect(REG_HASH_SEED, 32'h0, {what, ": HASH_SEED after reset"});
    wait_clear();
    check_error_registers({what, " after reset"});
    /*verilator unroll_disable*/
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      reg_expect(REG_PART_COUNT + 16'(4 * partition), 32'h0, $sformatf("%s: PART_COUNT[%0d] after reset", what, partition));
    end
  endtask

  task automatic run_reset_core();
    logic [39:0] base;
    watchdog_cycles = 600000;
    start_up(16, 4);
    wait_clear();
    random_configuration(32'h1000);

    // Partition phase, in the middle of a burst
    start_partition();
    push_random_beats(400, 20, 0, 1'b1);
    wait_write_beat(3, 3);
    reset_and_access("partition phase");
    random_configuration(32'h1000);
    small_job("after partition reset", 150);

    // Pass, with reads outstanding
    base = spill_base + 40'(3) * 40'(spill_stride);
    start_pass(base, expected_part_count[3], 3);
    wait_read_beats(5);
    reset_and_access("pass");
    configure();
    aggregate_pass("pass after reset", base, expected_part_count[3], 3, 0);
    writeback("write-back after pass reset");

    // Write-back, in the middle of a burst
    aggregate_pass("pass before write-back reset", base, expected_part_count[3], 3, 0);
    u_memory.clear_records();
    reg_write(REG_CTRL, START_WRITEBACK);
    wait_write_beat(1, 4);
    reset_and_access("write-back");
    configure();
    aggregate_pass("pass after write-back reset", base, expected_part_count[3], 3, 0);
    writeback("write-back after write-back reset");

    // Reset clear
    core_reset(16);
    repeat (100) @(posedge clk);
    reset_and_access("reset clear");
    configure();
    small_job("after clear reset", 100);
    check_status_pins("reset_core end");
  endtask

  // ==========================================================================
  // reset_reg: register-port reset alone with the core working
  // ==========================================================================

  task automatic port_reset_in_transfer(input string what, input bit write, input logic [15:0] address,
                                        input logic [31:0] data, input int delay, input int length);
    logic [31:0] unused;
    bit          completed;
    fork
      reg_access(write, address, data, unused, completed);
      begin
        while (u_register.phase == 0) begin
          @(posedge clk_reg);
        end
        repeat (delay) @(posedge clk_reg);
        port_reset(length);
      end
    join
    u_register.start_at_once = 1'b1;
    reg_expect(REG_ID, ID_VALUE, {what, ": ID in the first cycle after the port reset"});
  endtask

  task automatic run_reset_reg();
    logic [31:0] value;
    watchdog_cycles = 500000;
    start_up(16, 4);
    wait_clear();
    random_configuration(32'h1000);

    // Partition phase
    u_stream.valid_percent = 40;
    start_partition();
    push_random_beats(300, 10, 0, 1'b1);
    port_reset_in_transfer("partition phase", 1'b1, REG_AGG_COUNT, 32'h77, 2, 6);
    reg_read(REG_AGG_COUNT, value);
    check(value == 32'h0 || value == 32'h77, $sformatf("AGG_COUNT %h after an abandoned write", value));
    wait_done("port reset partition");
    check_partition("port reset partition");
    u_stream.valid_percent = 100;

    // Pass
    u_memory.r_valid_percent = 30;
    start_pass(spill_base, expected_part_count[0], 0);
    port_reset_in_transfer("pass", 1'b0, REG_STATUS, 32'h0, 3, 5);
    wait_done("port reset pass");
    check_pass("port reset pass", spill_base, expected_part_count[0], 0, 0);
    u_memory.r_valid_percent = 100;

    // Write-back
    u_memory.clear_records();
    u_memory.w_ready_percent = 20;
    reg_write(REG_CTRL, START_WRITEBACK);
    port_reset_in_transfer("write-back", 1'b1, REG_RESULT_BASE_HI, 32'h0, 1, 4);
    wait_done("port reset write-back");
    u_memory.w_ready_percent = 100;
    check(u_memory.write_count.num() == 128, "write-back under a port reset did not write 1 KB");
    /*verilator unroll_disable*/
    for (int row = 0; row < 128; row++) begin
      logic [63:0] data;
      data = u_memory.read_qword({result_base[39:8], 8'h00} + 40'(8 * row));
      check(data === {32'(expected_counts[2 * row + 1]), 32'(expected_counts[2 * row])},
            $sformatf("write-back under a port reset: row %0d is %h", row, data));
    end
    /*verilator unroll_disable*/
    for (int group = 0; group < GROUPS; group++) begin
      expected_counts[group] = 0;
    end

    configure();
    aggregate_pass("after port resets", spill_base + 40'(spill_stride), expected_part_count[1], 1, 0);
    writeback("after port resets");
    check_status_pins("reset_reg end");
  endtask

  // ==========================================================================
  // reset_min: minimum reset lengths, random start, sweep over a transfer
  // ==========================================================================

  localparam int CORE_RESET_MIN = 8;
  localparam int PORT_RESET_MIN = 4;

  task automatic run_reset_min();
    logic [31:0] value;
    logic [31:0] unused;
    bit          completed;
    int          handshake_cycles;
    watchdog_cycles = 900000;

    // Both at minimum length from the random start state
    start_up(CORE_RESET_MIN, PORT_RESET_MIN);
    u_register.start_at_once = 1'b1;
    reg_expect(REG_ID, ID_VALUE, "ID in the first cycle after reset");
    wait_clear();
    check_error_registers("after start-up");
    random_configuration(32'h1000);
    small_job("first", 60);

    // Core alone, in the partition phase
    start_partition();
    push_random_beats(200, 10, 0, 1'b1);
    wait_write_beat(2, 5);
    core_reset(CORE_RESET_MIN);
    reg_expect(REG_ID, ID_VALUE, "ID after a minimum core reset");
    wait_clear();
    check_error_registers("after a minimum core reset");
    random_configuration(32'h1000);
    small_job("after a minimum core reset", 60);

    // Port alone, with the core working
    start_pass(spill_base, expected_part_count[0], 0);
    port_reset_in_transfer("minimum port reset", 1'b0, REG_STATUS, 32'h0, 1, PORT_RESET_MIN);
    wait_done("pass under a minimum port reset");
    check_pass("pass under a minimum port reset", spill_base, expected_part_count[0], 0, 0);

    // Both together, in a pass
    start_pass(spill_base, expected_part_count[1], 1);
    wait_read_beats(2);
    fork
      core_reset(CORE_RESET_MIN);
      port_reset(PORT_RESET_MIN);
    join
    u_register.start_at_once = 1'b1;
    reg_expect(REG_ID, ID_VALUE, "ID after both minimum resets");
    wait_clear();
    random_configuration(32'h1000);
    small_job("after both minimum resets", 60);

    // Length of one undisturbed write transfer
    begin
      int start;
      start = cycle;
      reg_write(REG_AGG_COUNT, 32'h1);
      handshake_cycles = cycle - start;
      $display("reset_min: a write transfer takes %0d core cycles", handshake_cycles);
    end

    // Port reset in each register-port cycle of a write
    /*verilator unroll_disable*/
    for (int delay = 0; delay <= handshake_cycles / 8 + 2; delay++) begin
      logic [31:0] written;
      written = 32'h100 + 32'(delay);
      reg_write(REG_AGG_COUNT, 32'h5);
      port_reset_in_transfer($sformatf("port reset sweep %0d", delay), 1'b1, REG_AGG_COUNT, written, delay, PORT_RESET_MIN);
      reg_read(REG_AGG_COUNT, value);
      check(value == 32'h5 || value == written, $sformatf("port reset sweep %0d: AGG_COUNT %h", delay, value));
      reg_write(REG_AGG_COUNT, 32'h9);
      reg_expect(REG_AGG_COUNT, 32'h9, $sformatf("port reset sweep %0d: next access", delay));
    end

    // Core reset in each core cycle of a write
    /*verilator unroll_disable*/
    for (int delay = 0; delay <= handshake_cycles + 8; delay++) begin
      logic [31:0] written;
      written = 32'hC0DE_0000 + 32'(delay);
      fork
        reg_access(1'b1, REG_HASH_SEED, written, unused, completed);
        begin
          while (u_register.phase == 0) begin
            @(posedge clk);
          end
          repeat (delay) @(posedge clk);
          core_reset(CORE_RESET_MIN);
        end
      join
      check(completed, $sformatf("core reset sweep %0d: transfer abandoned", delay));
      reg_read(REG_HASH_SEED, value);
      check(value == 32'h0 || value == written, $sformatf("core reset sweep %0d: HASH_SEED %h", delay, value));
      reg_write(REG_HASH_SEED, 32'h3);
      reg_expect(REG_HASH_SEED, 32'h3, $sformatf("core reset sweep %0d: next access", delay));
    end

    // Core reset in each core cycle of a write-back command. A command runs
    // once, so once its first burst has gone out ahead of the reset the core
    // must not take it again, which it would refuse in the table clear with
    // COMMAND_BUSY.
    begin
      int started_runs;
      started_runs = 0;
      /*verilator unroll_disable*/
      for (int delay = 0; delay <= handshake_cycles + 8; delay++) begin
        bit started;
        wait_clear();
        u_memory.clear_records();
        fork
          reg_access(1'b1, REG_CTRL, START_WRITEBACK, unused, completed);
          begin
            while (u_register.phase == 0) begin
              @(posedge clk);
            end
            repeat (delay) @(posedge clk);
            started = u_memory.aw_log_addr.size() > 0;
            core_reset(CORE_RESET_MIN);
          end
        join
        check(completed, $sformatf("write-back reset sweep %0d: transfer abandoned", delay));
        wait_clear();
        if (started) begin
          started_runs++;
          reg_expect(REG_ERROR, 32'h0, $sformatf("write-back reset sweep %0d: ERROR after a command that had started",
                                                 delay));
        end
        reg_write(REG_ERROR, 32'hFFFF_FFFF);
      end
      check(started_runs > 0, "write-back reset sweep: no command started ahead of its reset");
      $display("reset_min: %0d of %0d write-back commands started ahead of the reset", started_runs,
               handshake_cycles + 9);
    end

    // Core reset between reg_ack rising and reg_req falling: the
    // acknowledged write must not run again
    /*verilator unroll_disable*/
    for (int delay = 0; delay < 4; delay++) begin
      wait_clear();
      reg_write(REG_HASH_SEED, 32'h0);
      u_register.hold_after_ack = 1'b1;
      fork
        reg_access(1'b1, REG_HASH_SEED, 32'hACED_0000 + 32'(delay), unused, completed);
        begin
          while (u_register.phase != 2) begin
            @(posedge clk_reg);
          end
          repeat (delay) @(posedge clk_reg);
          core_reset(CORE_RESET_MIN);
          repeat (12) @(posedge clk_reg);
          check(reg_ack === 1'b1, "reg_ack dropped while the request was held");
          u_register.hold_after_ack = 1'b0;
        end
      join
      check(completed, "held transfer not completed");
      reg_expect(REG_HASH_SEED, 32'h0, $sformatf("acknowledged write repeated after a core reset (hold %0d)", delay));
    end

    wait_clear();
    random_configuration(32'h1000);
    small_job("after the sweeps", 60);
  endtask

  // ==========================================================================
  // review: directed cases for the review findings
  // ==========================================================================

  // Keys of one hash lane whose buckets come from small sets
  // With seed 0 a group can be given, because the solver leaves the key's
  // top bits to the fill.
  function automatic void crafted_keys(input int keys, input int lane, input logic [7:0] bucket0 [$],
                                       input logic [7:0] bucket1 [$], output logic [55:0] result [$],
                                       input int group = -1);
    bit used [logic [55:0]];
    result.delete();
    while (result.size() < keys) begin
      logic [21:0] target;
      logic [55:0] key;
      logic [55:0] fill;
      target        = '0;
      target[5:4]   = 2'(lane);
      target[13:6]  = bucket0[$urandom_range(bucket0.size() - 1)];
      target[21:14] = bucket1[$urandom_range(bucket1.size() - 1)];
      fill          = {24'($urandom), $urandom};
      if (group >= 0) begin
        fill[55:48] = 8'(group);
      end
      key           = solve_key(target, 22'h3FFFF0, fill, seed);
      if (reference_hash(key, seed)[21:4] != target[21:4]) begin
        fail($sformatf("key solver gave %h for hash %h", key, target));
      end
      if (group >= 0 && key[55:48] != 8'(group)) begin
        fail($sformatf("key solver gave %h outside group %0d", key, group));
      end
      if (!used.exists(key)) begin
        used[key] = 1'b1;
        result.push_back(key);
      end
    end
  endfunction

  // One pair of every hash lane per beat, so every lane works at once
  function automatic void interleave_lanes(input logic [55:0] lanes_keys [4][$], output logic [55:0] result [$]);
    int longest;
    result.delete();
    longest = 0;
    /*verilator unroll_disable*/
    for (int lane = 0; lane < 4; lane++) begin
      if (lanes_keys[lane].size() > longest) begin
        longest = lanes_keys[lane].size();
      end
    end
    /*verilator unroll_disable*/
    for (int index = 0; index < longest; index++) begin
      /*verilator unroll_disable*/
      for (int lane = 0; lane < 4; lane++) begin
        if (index < lanes_keys[lane].size()) begin
          result.push_back(lanes_keys[lane][index]);
        end
      end
    end
  endfunction

  // Each beat sends its four pairs to four partitions at the same fill
  // count, so all four land in one bank, and the next beat adds four more for
  // that bank while its queue is still full
  function automatic void push_hot_bank_beats(input int rounds);
    /*verilator unroll_disable*/
    for (int round = 0; round < rounds; round++) begin
      /*verilator unroll_disable*/
      for (int beat = 0; beat < 4; beat++) begin
        logic [255:0] data;
        /*verilator unroll_disable*/
        for (int pair = 0; pair < 4; pair++) begin
          int          partition;
          logic [55:0] key;
          partition = 4 * beat + pair;
          key       = solve_key(22'(partition), 22'hF, {24'($urandom), $urandom}, seed);
          data[64*pair +: 64] = {8'($urandom), key};
        end
        u_stream.push_beat(data, 32'hFFFF_FFFF, round == rounds - 1 && beat == 3);
      end
    end
  endfunction

  // Keys of one lane for one guided victim choice. The new key's T0 and T1
  // buckets are full, the T0 candidate in free_slot has room in its other
  // bucket and the other T0 candidate has none. The T1 candidates never
  // qualify, because a key reaches T1 only while its T0 bucket is full, and
  // no bucket empties within a pass.
  function automatic void victim_choice_keys(input int lane, input logic [7:0] rows [4], input bit free_slot,
                                             output logic [55:0] setup [$], output logic [55:0] new_key);
    logic [55:0] full_side [$];
    logic [55:0] free_side [$];
    logic [55:0] new_side [$];
    logic [7:0]  table0_row [$];
    logic [7:0]  new_row [$];
    logic [7:0]  full_row [$];
    logic [7:0]  free_row [$];

    table0_row = '{rows[0]};
    new_row    = '{rows[1]};
    full_row   = '{rows[2]};
    free_row   = '{rows[3]};
    crafted_keys(3, lane, table0_row, full_row, full_side);
    crafted_keys(1, lane, table0_row, free_row, free_side);
    crafted_keys(3, lane, table0_row, new_row, new_side);

    // T0 slots, then one key each for the two T1 buckets, twice
    setup.delete();
    setup.push_back(free_slot ? full_side[0] : free_side[0]);
    setup.push_back(free_slot ? free_side[0] : full_side[0]);
    setup.push_back(full_side[1]);
    setup.push_back(new_side[0]);
    setup.push_back(full_side[2]);
    setup.push_back(new_side[1]);
    new_key = new_side[2];
  endfunction

  // A new key with a free slot gives the lane's cycles for a lookup and its
  // pipeline. Each guided key may hold the lane for one eviction step more,
  // and at least one cycle more, because its victim has to be written back.
  localparam int EVICTION_STEP_CYCLES = 2;

  task automatic run_victim_choice(input int lane);
    logic [7:0]  rows [10];
    bit          used [logic [7:0]];
    logic [7:0]  variant_rows [4];
    logic [55:0] setup [$];
    logic [55:0] new_keys [3];
    logic [55:0] filler [$];
    logic [55:0] sequence_keys [$];
    logic [7:0]  filler_rows [$];
    logic [7:0]  reference_row0 [$];
    logic [7:0]  reference_row1 [$];
    logic [39:0] base;
    int          count;
    logic [31:0] pairs_seen [8];
    logic [31:0] busy_seen [8];
    int          held [3];
    int          filler_lane;
    string       what;

    what        = $sformatf("victim choice in lane %0d", lane);
    filler_lane = lane == 1 ? 0 : 1;

    // Distinct rows over both tables, so no bucket is shared by accident
    /*verilator unroll_disable*/
    for (int index = 0; index < 10; index++) begin
      logic [7:0] row;
      do begin
        row = 8'($urandom);
      end while (used.exists(row));
      used[row]   = 1'b1;
      rows[index] = row;
    end
    reference_row0 = '{rows[8]};
    reference_row1 = '{rows[9]};
    crafted_keys(1, lane, reference_row0, reference_row1, setup);
    new_keys[0] = setup[0];
    /*verilator unroll_disable*/
    for (int index = 0; index < 32; index++) begin
      filler_rows.push_back(8'($urandom));
    end
    crafted_keys(13, filler_lane, filler_rows, filler_rows, filler);

    // Two setup beats for a free candidate in T0 slot 1, two for slot 0. The
    // T1 bucket behind the full candidate is filled by the first of two
    // inserts issued back to back, so its full bit is set in a cycle with a
    // table write right behind it, which a late update of the bit would lose.
    sequence_keys.delete();
    /*verilator unroll_disable*/
    for (int variant = 0; variant < 2; variant++) begin
      /*verilator unroll_disable*/
      for (int index = 0; index < 4; index++) begin
        variant_rows[index] = rows[4 * variant + index];
      end
      victim_choice_keys(lane, variant_rows, variant == 0, setup, new_keys[variant + 1]);
      /*verilator unroll_disable*/
      foreach (setup[index]) begin
        sequence_keys.push_back(setup[index]);
      end
      sequence_keys.push_back(filler.pop_front());
      sequence_keys.push_back(filler.pop_front());
    end

    // Then one key of the lane per beat, the reference first
    /*verilator unroll_disable*/
    for (int key = 0; key < 3; key++) begin
      sequence_keys.push_back(new_keys[key]);
      /*verilator unroll_disable*/
      for (int index = 0; index < 3; index++) begin
        sequence_keys.push_back(filler.pop_front());
      end
    end
    base  = 40'h58_0000_0000;
    count = store_pairs(base, sequence_keys);

    // Lane counters with the reads held after every beat
    pause_reads_at(1);
    start_pass(base, count, 8);
    /*verilator unroll_disable*/
    for (int beats = 1; beats < 7; beats++) begin
      pause_reads_at(beats);
      read_lane_at_pause(lane, beats, pairs_seen[beats], busy_seen[beats]);
    end
    pause_reads_at(-1);
    wait_done(what);
    reg_read(REG_LANE_PAIRS + 16'(8 * lane), pairs_seen[7]);
    reg_read(REG_LANE_BUSY + 16'(8 * lane), busy_seen[7]);
    /*verilator unroll_disable*/
    for (int key = 0; key < 3; key++) begin
      check(pairs_seen[key + 5] - pairs_seen[key + 4] == 1,
            $sformatf("%s: the lane retired %0d pairs for key %0d", what, pairs_seen[key + 5] - pairs_seen[key + 4],
                      key));
      held[key] = int'(busy_seen[key + 5] - busy_seen[key + 4]);
    end
    $display("review: lane %0d held a key with a free slot %0d cycles, guided victims %0d and %0d", lane, held[0],
             held[1], held[2]);

    // Bounds of the guided keys
    check(held[0] > 0, $sformatf("%s: the key with a free slot never held the lane", what));
    /*verilator unroll_disable*/
    for (int key = 1; key < 3; key++) begin
      check(held[key] > held[0] && held[key] <= held[0] + EVICTION_STEP_CYCLES,
            $sformatf("%s: key with room behind T0 slot %0d held the lane %0d cycles, allowed %0d to %0d", what,
                      2 - key, held[key], held[0] + 1, held[0] + EVICTION_STEP_CYCLES));
    end
    check_pass(what, base, count, 8, 0);
    writeback(what);
  endtask

  task automatic run_review();
    logic [39:0] base;
    int          count;
    int          stall_cycles;
    logic [55:0] keys [$];
    logic [55:0] sequence_keys [$];
    logic [55:0] lanes_keys [4][$];
    logic [7:0]  bucket0 [$];
    logic [7:0]  bucket1 [$];
    watchdog_cycles = 500000;
    start_up(16, 4);
    wait_clear();

    // R2, R3: full pages held by W back-pressure, flush behind full bank queues
    load_stream_case("stream_tail");
    configure();
    u_memory.w_hold = 1'b1;
    start_partition();
    push_case_stream();
    stall_cycles = 0;
    while (stall_cycles < 200) begin
      @(posedge clk);
      stall_cycles = (s_axis_tvalid && !s_axis_tready) ? stall_cycles + 1 : 0;
      check(u_stream.accepted_beats < int'(case_params[1]), "stream_tail: every beat accepted while W was held");
    end
    $display("review: input stalled at beat %0d with W held", u_stream.accepted_beats);
    u_memory.w_hold = 1'b0;
    wait_done("stream_tail partition");
    check_partition("stream_tail partition");
    check_case_spill("stream_tail partition");
    aggregate_pass("stream_tail pass 0", spill_base, expected_part_count[0], 0, 0);
    writeback("stream_tail write-back");

    // R3: beats that bring more pairs than a bank queue has room for
    random_configuration(32'h1000);
    start_partition();
    push_hot_bank_beats(40);
    wait_done("hot bank partition");
    $display("review: hot bank stream of %0d beats accepted in %0d cycles", u_stream.accepted_beats,
             u_stream.last_accept_cycle - u_stream.first_accept_cycle + 1);
    check_partition("hot bank partition");
    aggregate_pass("hot bank pass 9", spill_base + 40'(9) * 40'(spill_stride), expected_part_count[9], 9, 0);
    writeback("hot bank write-back");

    // Short phases one after another, so stale queue and bank contents of
    // the last phase sit next to the few new pairs
    /*verilator unroll_disable*/
    for (int phase = 0; phase < 8; phase++) begin
      push_random_beats(1 + $urandom_range(4), 0, 30, 1'b1);
      partition_phase($sformatf("short partition %0d", phase));
    end

    // R1, 7(a), 7(b): the model's same-bucket sequence
    load_pass_case("same_bucket", 40'h0, base, count);
    seed = case_params[0];
    reg_write(REG_HASH_SEED, seed);
    aggregate_pass("same_bucket", base, count, int'(case_params[3]), 0);
    writeback("same_bucket");
    check_pass_case_result("same_bucket");

    // R1: two and three new keys of one empty T0 bucket back to back, in
    // every lane
    seed = $urandom;
    reg_write(REG_HASH_SEED, seed);
    /*verilator unroll_disable*/
    for (int lane = 0; lane < 4; lane++) begin
      lanes_keys[lane].delete();
      /*verilator unroll_disable*/
      for (int round = 0; round < 8; round++) begin
        bucket1 = '{};
        /*verilator unroll_disable*/
        for (int index = 0; index < 32; index++) begin
          bucket1.push_back(8'($urandom));
        end
        bucket0 = '{8'(2 * round)};
        crafted_keys(2, lane, bucket0, bucket1, keys);
        lanes_keys[lane].push_back(keys[0]);
        lanes_keys[lane].push_back(keys[1]);
        lanes_keys[lane].push_back(keys[0]);
        lanes_keys[lane].push_back(keys[1]);
        bucket0 = '{8'(2 * round + 1)};
        crafted_keys(3, lane, bucket0, bucket1, keys);
        lanes_keys[lane].push_back(keys[0]);
        lanes_keys[lane].push_back(keys[1]);
        lanes_keys[lane].push_back(keys[2]);
        lanes_keys[lane].push_back(keys[1]);
      end
    end
    interleave_lanes(lanes_keys, sequence_keys);
    base  = 40'h50_0000_0000;
    count = store_pairs(base, sequence_keys);
    aggregate_pass("same T0 bucket", base, count, 5, 0);
    writeback("same T0 bucket");

    // 7(a), 7(b): evictions among three T0 and three T1 buckets of every
    // lane, with repeats of keys that are in flight
    /*verilator unroll_disable*/
    for (int lane = 0; lane < 4; lane++) begin
      bucket0 = '{8'($urandom), 8'($urandom), 8'($urandom)};
      bucket1 = '{8'($urandom), 8'($urandom), 8'($urandom)};
      crafted_keys(14, lane, bucket0, bucket1, keys);
      lanes_keys[lane].delete();
      /*verilator unroll_disable*/
      for (int index = 0; index < 14; index++) begin
        lanes_keys[lane].push_back(keys[index]);
        /*verilator unroll_disable*/
        for (int again = 0; again < 5; again++) begin
          lanes_keys[lane].push_back(keys[$urandom_range(index)]);
        end
      end
      /*verilator unroll_disable*/
      for (int index = 0; index < 100; index++) begin
        lanes_keys[lane].push_back(keys[$urandom_range(13)]);
      end
    end
    interleave_lanes(lanes_keys, sequence_keys);
    count = store_pairs(base, sequence_keys);
    aggregate_pass("eviction collisions", base, count, 6, 0);
    writeback("eviction collisions");

    // New keys back to back into buckets that are all full, so victims
    // queue behind a walker that runs to its step limit, then repeats of all.
    // Three distinct buckets in each table hold 12 keys and the stash 8, so
    // 16 keys spread over the nine bucket pairs leave room for walks that
    // stash a key before every slot is taken; random buckets could coincide
    // and overflow the stash.
    /*verilator unroll_disable*/
    for (int lane = 0; lane < 4; lane++) begin
      bucket0 = '{8'(16 * lane + 1), 8'(16 * lane + 2), 8'(16 * lane + 3)};
      bucket1 = '{8'(16 * lane + 5), 8'(16 * lane + 6), 8'(16 * lane + 7)};
      lanes_keys[lane].delete();
      /*verilator unroll_disable*/
      for (int index = 0; index < 16; index++) begin
        crafted_keys(1, lane, '{bucket0[index % 3]}, '{bucket1[(index / 3) % 3]}, keys);
        lanes_keys[lane].push_back(keys[0]);
      end
      /*verilator unroll_disable*/
      for (int again = 0; again < 2; again++) begin
        /*verilator unroll_disable*/
        for (int index = 15; index >= 0; index--) begin
          lanes_keys[lane].push_back(lanes_keys[lane][index]);
        end
      end
    end
    interleave_lanes(lanes_keys, sequence_keys);
    count = store_pairs(base, sequence_keys);
    aggregate_pass("full buckets", base, count, 7, 0);
    writeback("full buckets");

    // Guided victim choice in the first and the last lane
    run_victim_choice(0);
    run_victim_choice(DESIGN_LANES - 1);

    // R9: increments of one count row two cycles apart. A new key that waits
    // for the walker writes no table, so the next new key reaches the count
    // table two cycles after it. Every key of a lane has the same group, so
    // that increment finds its row in the write stage and takes the bypass.
    seed = '0;
    reg_write(REG_HASH_SEED, seed);
    /*verilator unroll_disable*/
    for (int lane = 0; lane < 4; lane++) begin
      bucket0 = '{8'(16 * lane + 9), 8'(16 * lane + 10), 8'(16 * lane + 11)};
      bucket1 = '{8'(16 * lane + 13), 8'(16 * lane + 14), 8'(16 * lane + 15)};
      lanes_keys[lane].delete();
      /*verilator unroll_disable*/
      for (int index = 0; index < 16; index++) begin
        crafted_keys(1, lane, '{bucket0[index % 3]}, '{bucket1[(index / 3) % 3]}, keys, 2 * lane + 1);
        lanes_keys[lane].push_back(keys[0]);
      end
      /*verilator unroll_disable*/
      for (int index = 15; index >= 0; index--) begin
        lanes_keys[lane].push_back(lanes_keys[lane][index]);
      end
    end
    interleave_lanes(lanes_keys, sequence_keys);
    count = store_pairs(base, sequence_keys);
    aggregate_pass("one count row", base, count, 8, 0);
    writeback("one count row");

    // A write-back under W back-pressure, then one at full rate that must
    // find every count cleared
    counts_pass("counts of every group", 40'h60_0000_0000, 9);
    stalled_writeback("stalled write-back");
    writeback("write-back after the stalled one");
    check(writeback_rate_checks > 0, "no write-back ran with awready and wready high");
  endtask

  // Group g gets (7 g + 3) mod 11 distinct keys, each sent one or more times
  task automatic counts_pass(input string what, input logic [39:0] base, input int partition);
    logic [55:0] keys [$];
    logic [55:0] sequence_keys [$];
    int          count;
    /*verilator unroll_disable*/
    for (int group = 0; group < GROUPS; group++) begin
      /*verilator unroll_disable*/
      for (int key = 0; key < (7 * group + 3) % 11; key++) begin
        logic [63:0] pair;
        pair = random_pair(group);
        keys.push_back(pair[55:0]);
      end
    end
    /*verilator unroll_disable*/
    while (keys.size() > 0) begin
      int          index;
      logic [55:0] key;
      index = $urandom_range(keys.size() - 1);
      key   = keys[index];
      keys.delete(index);
      sequence_keys.push_back(key);
      if ($urandom_range(3) == 0) begin
        keys.push_back(key);
      end
    end
    count = store_pairs(base, sequence_keys);
    aggregate_pass(what, base, count, partition, 0);
  endtask

  // W held for 200 to 400 cycles from before the command, after beat 11 and
  // after beat 22, and between those in stalls of 1 to 12 cycles with 1 to 3
  // cycles of wready between
  task automatic stalled_writeback(input string what);
    int long_after [3] = '{0, 11, 22};
    int long_stalls;
    int stalls;
    int held_cycles;
    int longest;
    long_stalls = 0;
    stalls      = 0;
    held_cycles = 0;
    longest     = 0;
    writeback_w_cycles.delete();
    fork
      writeback(what);
      begin
        while (writeback_w_cycles.size() < WRITEBACK_BEATS) begin
          int length;
          if (long_stalls < 3 && writeback_w_cycles.size() >= long_after[long_stalls]) begin
            length = 200 + $urandom_range(200);
            long_stalls++;
          end else begin
            length = 1 + $urandom_range(11);
          end
          u_memory.w_hold = 1'b1;
          repeat (length) @(posedge clk);
          u_memory.w_hold = 1'b0;
          repeat (1 + $urandom_range(2)) @(posedge clk);
          stalls++;
          held_cycles += length;
          longest = length > longest ? length : longest;
        end
      end
    join
    $display("review: %s with W held %0d cycles in %0d stalls, the longest %0d", what, held_cycles, stalls, longest);
  endtask


  // ==========================================================================
  // write_busy: configuration writes refused in the phase that reads them
  // ==========================================================================

  typedef enum int {
    PHASE_IDLE,
    PHASE_PARTITION,
    PHASE_PASS,
    PHASE_PASS_CLEAR,
    PHASE_WRITEBACK,
    PHASE_RESET_CLEAR
  } busy_phase_t;

  localparam int GUARDED = 5;
  localparam int GUARD_AGG_PARTITION = 3;

  localparam logic [15:0] GUARDED_ADDRESS [GUARDED] = '{
    REG_SPILL_BASE_LO, REG_SPILL_BASE_HI, REG_SPILL_STRIDE, REG_AGG_PARTITION, REG_HASH_SEED
  };
  localparam logic [31:0] GUARDED_MASK [GUARDED] = '{
    32'hFFFF_FF00, 32'h0000_00FF, 32'hFFFF_FF00, 32'h0000_000F, 32'hFFFF_FFFF
  };

  logic [31:0] guarded_before   [GUARDED];
  logic [31:0] guarded_expected [GUARDED];
  int          guarded_refused;

  function automatic string guarded_name(input int register);
    case (register)
      0:       return "SPILL_BASE_LO";
      1:       return "SPILL_BASE_HI";
      2:       return "SPILL_STRIDE";
      3:       return "AGG_PARTITION";
      default: return "HASH_SEED";
    endcase
  endfunction

  function automatic string phase_name(input busy_phase_t phase);
    case (phase)
      PHASE_IDLE:       return "idle state";
      PHASE_PARTITION:  return "partition phase";
      PHASE_PASS:       return "pass";
      PHASE_PASS_CLEAR: return "epoch wrap clear";
      PHASE_WRITEBACK:  return "write-back";
      default:          return "reset clear";
    endcase
  endfunction

  // Each register is refused only in the phase that reads it
  function automatic bit write_refused(input int register, input busy_phase_t phase);
    bit in_pass;
    in_pass = phase == PHASE_PASS || phase == PHASE_PASS_CLEAR;
    case (register)
      0, 1, 2:             return phase == PHASE_PARTITION;
      GUARD_AGG_PARTITION: return in_pass;
      default:             return phase == PHASE_PARTITION || in_pass;
    endcase
  endfunction

  // STATUS bits 4:0 of each phase
  function automatic logic [4:0] phase_status(input busy_phase_t phase);
    case (phase)
      PHASE_IDLE:       return 5'b00000;
      PHASE_PARTITION:  return 5'b00011;
      PHASE_PASS:       return 5'b00101;
      PHASE_PASS_CLEAR: return 5'b10101;
      PHASE_WRITEBACK:  return 5'b01001;
      default:          return 5'b10001;
    endcase
  endfunction

  task automatic expect_phase(input string what, input busy_phase_t phase);
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    check(status[4:0] == phase_status(phase),
          $sformatf("%s: STATUS %h, expected the %s", what, status, phase_name(phase)));
  endtask

  task automatic guarded_snapshot(input int first, input int last);
    /*verilator unroll_disable*/
    for (int register = first; register <= last; register++) begin
      reg_read(GUARDED_ADDRESS[register], guarded_before[register]);
    end
  endtask

  // ==========================================================================
  // Writes in a table clear
  // ==========================================================================

  // A table clear lasts a fixed number of core cycles and nothing holds it
  // open, so a write in it is judged by when the core executed it. The core
  // executes an access between register clock edges 1 and 4 of its
  // handshake, at most REG_EXECUTE_NS after edge 1, and the acknowledge
  // rises at edge 4. A write that may lie within CLEAR_GUARD cycles of the
  // clear's end fails the run, and a STATUS read there may show either phase.
  localparam int  CLEAR_CYCLES   = 256;
  localparam int  CLEAR_GUARD    = 16;
  localparam real REG_EXECUTE_NS = 6.0;

  typedef enum int {
    IN_CLEAR,
    AFTER_CLEAR,
    AT_CLEAR_END
  } clear_time_t;

  int clear_begin_early;
  int clear_begin_late;

  function automatic int executed_early(input int acknowledge);
    return acknowledge - int'($ceil(3.0 * REG_PERIOD_NS / period_ns)) - 1;
  endfunction

  function automatic int executed_late(input int acknowledge);
    return acknowledge - int'($floor((3.0 * REG_PERIOD_NS - REG_EXECUTE_NS) / period_ns)) + 1;
  endfunction

  // The command that starts the clear, by its acknowledge
  function automatic void clear_after_command(input int acknowledge);
    clear_begin_early = executed_early(acknowledge);
    clear_begin_late  = executed_late(acknowledge);
  endfunction

  // The synchronized core reset ends two or three cycles after rst_n rises
  function automatic void clear_after_reset(input int release_cycle);
    clear_begin_early = release_cycle + 2;
    clear_begin_late  = release_cycle + 3;
  endfunction

  function automatic clear_time_t clear_time(input int acknowledge);
    int earliest;
    int latest;
    earliest = executed_early(acknowledge) - clear_begin_late;
    latest   = executed_late(acknowledge) - clear_begin_early;
    if (earliest >= 0 && latest <= CLEAR_CYCLES - CLEAR_GUARD) begin
      return IN_CLEAR;
    end
    if (earliest >= CLEAR_CYCLES + CLEAR_GUARD) begin
      return AFTER_CLEAR;
    end
    return AT_CLEAR_END;
  endfunction

  // Place of the write just acknowledged, then STATUS against the place of
  // its own access. A STATUS read at the end of the clear may show either.
  task automatic clear_write_phase(input int register, input busy_phase_t clear, output busy_phase_t phase);
    string       what;
    int          write_ack;
    clear_time_t write_time;
    clear_time_t status_time;
    logic [31:0] status;
    bit          status_in_clear;
    bit          status_after;

    what       = {"write to ", guarded_name(register), " in the ", phase_name(clear)};
    write_ack  = ack_cycle;
    write_time = clear_time(write_ack);
    check(write_time != AT_CLEAR_END,
          $sformatf("%s: acknowledged %0d cycles after the clear's start, too near its end to judge", what,
                    write_ack - clear_begin_early));
    phase = write_time == IN_CLEAR ? clear : PHASE_IDLE;

    reg_read(REG_STATUS, status);
    status_time     = clear_time(ack_cycle);
    status_in_clear = status[4:0] == phase_status(clear);
    status_after    = status[4:0] == phase_status(PHASE_IDLE);
    check((status_in_clear && status_time != AFTER_CLEAR) || (status_after && status_time != IN_CLEAR),
          $sformatf("%s: STATUS %h, expected the %s", what, status,
                    status_time == AFTER_CLEAR ? phase_name(PHASE_IDLE) : phase_name(clear)));
    $display("write_busy: %s acknowledged %0d cycles and STATUS %0d cycles after the clear's start (%s)", what,
             write_ack - clear_begin_early, ack_cycle - clear_begin_early, phase_name(phase));
  endtask

  // One write with random bits outside the field, then ERROR at once. In a
  // table clear STATUS is read between the two.
  task automatic guarded_write(input int register, input busy_phase_t phase);
    logic [31:0] mask;
    logic [31:0] field;
    bit          refused;
    mask    = GUARDED_MASK[register];
    field   = (guarded_before[register] ^ $urandom ^ (mask & -mask)) & mask;
    if (field == guarded_before[register]) begin
      field ^= mask & -mask;
    end
    reg_write(GUARDED_ADDRESS[register], field | ($urandom & ~mask));
    if (phase == PHASE_PASS_CLEAR || phase == PHASE_RESET_CLEAR) begin
      clear_write_phase(register, phase, phase);
    end
    refused = write_refused(register, phase);
    guarded_expected[register] = refused ? guarded_before[register] : field;
    if (refused) begin
      expected_error |= ERROR_WRITE_BUSY;
      guarded_refused++;
    end
    reg_expect(REG_ERROR, expected_error,
               $sformatf("ERROR after a write to %s in the %s", guarded_name(register), phase_name(phase)));
  endtask

  task automatic guarded_read_back(input string what, input int first, input int last);
    /*verilator unroll_disable*/
    for (int register = first; register <= last; register++) begin
      reg_expect(GUARDED_ADDRESS[register], guarded_expected[register],
                 $sformatf("%s: %s", what, guarded_name(register)));
    end
  endtask

  // Served writes go back to the values that the bench keeps
  task automatic guarded_restore(input int first, input int last);
    /*verilator unroll_disable*/
    for (int register = first; register <= last; register++) begin
      if (guarded_expected[register] != guarded_before[register]) begin
        reg_write(GUARDED_ADDRESS[register], guarded_before[register]);
      end
    end
  endtask

  task automatic clear_write_busy(input string what);
    reg_write(REG_ERROR, ERROR_WRITE_BUSY);
    expected_error &= ~ERROR_WRITE_BUSY;
    reg_expect(REG_ERROR, expected_error, {what, ": ERROR after the clear"});
  endtask

  // All five registers in a phase that the caller holds, the flag cleared
  // after each refused write
  task automatic held_phase_writes(input busy_phase_t phase);
    string what;
    what = $sformatf("writes in the %s", phase_name(phase));
    expect_phase({what, ", before"}, phase);
    guarded_snapshot(0, GUARDED - 1);
    guarded_refused = 0;
    /*verilator unroll_disable*/
    for (int register = 0; register < GUARDED; register++) begin
      guarded_write(register, phase);
      if (expected_error & ERROR_WRITE_BUSY) begin
        clear_write_busy($sformatf("%s, %s", what, guarded_name(register)));
      end
    end
    expect_phase({what, ", after"}, phase);
    guarded_read_back(what, 0, GUARDED - 1);
    $display("write_busy: %s, %0d of %0d refused", what, guarded_refused, GUARDED);
  endtask

  // Zero-length passes, one per access, up to the pass before the wrap.
  // Such a pass ends within the access that started it.
  task automatic passes_to_wrap();
    logic [31:0] status;
    reg_write(REG_AGG_COUNT, 32'h0);
    while (expected_epoch != 255) begin
      reg_write(REG_CTRL, START_PASS);
      expected_epoch++;
    end
    wait_idle(status, 2000);
    check(status[23:16] == 8'd255, $sformatf("EPOCH %0d before the wrap", status[23:16]));
    reg_expect(REG_ERROR, expected_error, "ERROR before the wrap");
  endtask

  // The write is the first access after the command, about nine register
  // clock periods later, so it lands in the clear at the wrap at any core
  // clock period above 0.4 ns
  task automatic wrap_clear_write(input int register);
    string what;
    what = {"write to ", guarded_name(register), " in the epoch wrap clear"};
    passes_to_wrap();
    guarded_snapshot(register, register);
    guarded_refused = 0;
    reg_write(REG_CTRL, START_PASS);
    clear_after_command(ack_cycle);
    expected_epoch = 1;
    guarded_write(register, PHASE_PASS_CLEAR);
    wait_done(what);
    guarded_read_back(what, register, register);
    if (expected_error & ERROR_WRITE_BUSY) begin
      clear_write_busy(what);
    end
    guarded_restore(register, register);
    $display("write_busy: %s, %0d of 1 refused", what, guarded_refused);
  endtask

  // The write is the first access after the reset, so it lands in the clear
  // that follows
  task automatic reset_clear_write(input int register, input bit power_up);
    string what;
    what = {"write to ", guarded_name(register), " in the reset clear"};
    if (power_up) begin
      start_up(16, 4);
    end else begin
      core_reset(16);
    end
    clear_after_reset(reset_release_cycle);
    guarded_before[register] = '0;
    guarded_refused          = 0;
    guarded_write(register, PHASE_RESET_CLEAR);
    wait_clear();
    guarded_read_back(what, register, register);
    $display("write_busy: %s, %0d of 1 refused", what, guarded_refused);
  endtask

  task automatic run_write_busy();
    logic [39:0] base;
    int          count;
    int          partition;
    int          other;
    watchdog_cycles = 400000;

    // Reset clear after power-up and after core resets
    /*verilator unroll_disable*/
    for (int register = 0; register < GUARDED; register++) begin
      reset_clear_write(register, register == 0);
    end

    // Idle
    random_configuration(32'h1000);
    held_phase_writes(PHASE_IDLE);
    guarded_restore(0, GUARDED - 1);

    // Partition phase, held by the W channel
    random_configuration(32'h1000);
    u_memory.w_hold = 1'b1;
    start_partition();
    push_random_beats(200, 10, 0, 1'b1);
    repeat (200) @(posedge clk);
    held_phase_writes(PHASE_PARTITION);

    // ERROR.WRITE_BUSY and status_error, with the accesses around a clear
    // as close as the port allows: a clear right after the refused write,
    // and a refused write right after a clear
    reg_write(REG_HASH_SEED, ~seed);
    expected_error |= ERROR_WRITE_BUSY;
    check_status_pins("refused write");
    reg_write(REG_ERROR, ~ERROR_WRITE_BUSY);
    reg_expect(REG_ERROR, ERROR_WRITE_BUSY, "ERROR after a write of 1 to the other bits");
    reg_write(REG_ERROR, ERROR_WRITE_BUSY);
    expected_error &= ~ERROR_WRITE_BUSY;
    reg_expect(REG_ERROR, expected_error, "ERROR cleared after a refused write");
    check_status_pins("WRITE_BUSY cleared");
    reg_write(REG_SPILL_STRIDE, 32'h0);
    reg_write(REG_ERROR, ERROR_WRITE_BUSY);
    reg_expect(REG_ERROR, 32'h0, "ERROR cleared in the access after a refused write");
    reg_write(REG_SPILL_BASE_HI, ~spill_base[39:32]);
    reg_expect(REG_ERROR, ERROR_WRITE_BUSY, "ERROR after a refused write");
    reg_write(REG_ERROR, ERROR_WRITE_BUSY);
    reg_write(REG_HASH_SEED, seed ^ 32'h8000_0001);
    reg_expect(REG_ERROR, ERROR_WRITE_BUSY, "ERROR after a refused write right after a clear");
    reg_expect(REG_SPILL_BASE_HI, {24'h0, spill_base[39:32]}, "SPILL_BASE_HI after refused writes");
    reg_expect(REG_SPILL_STRIDE, spill_stride, "SPILL_STRIDE after refused writes");
    reg_expect(REG_HASH_SEED, seed, "HASH_SEED after refused writes");
    clear_write_busy("clear and refusal in turn");
    u_memory.w_hold = 1'b0;
    wait_done("partition phase with refused writes");
    check_partition("partition phase with refused writes");
    guarded_restore(0, GUARDED - 1);

    // Pass, held at its first read beat
    pause_reads_at(1);
    start_pass(spill_base, expected_part_count[0], 0);
    wait_read_beats(1);
    held_phase_writes(PHASE_PASS);
    pause_reads_at(-1);
    wait_done("pass with refused writes");
    check_pass("pass with refused writes", spill_base, expected_part_count[0], 0, 0);
    guarded_restore(0, GUARDED - 1);

    // Write-back, held at its first beat
    u_memory.clear_records();
    u_memory.w_hold = 1'b1;
    reg_write(REG_CTRL, START_WRITEBACK);
    held_phase_writes(PHASE_WRITEBACK);
    u_memory.w_hold = 1'b0;
    wait_done("write-back with writes");
    /*verilator unroll_disable*/
    for (int row = 0; row < 128; row++) begin
      check(u_memory.read_qword({result_base[39:8], 8'h00} + 40'(8 * row))
            === {32'(expected_counts[2 * row + 1]), 32'(expected_counts[2 * row])},
            $sformatf("write-back with writes: row %0d differs", row));
    end
    /*verilator unroll_disable*/
    for (int group = 0; group < GROUPS; group++) begin
      expected_counts[group] = 0;
    end
    guarded_restore(0, GUARDED - 1);

    // Clear at five epoch wraps
    /*verilator unroll_disable*/
    for (int register = 0; register < GUARDED; register++) begin
      wrap_clear_write(register);
    end

    // HASH_SEED refused in the middle of the stream; spill and counts as
    // the model gives them
    load_stream_case("stream_tail");
    configure();
    u_stream.valid_percent = 10;
    start_partition();
    push_case_stream();
    while (u_stream.accepted_beats < int'(case_params[1]) / 3) begin
      @(posedge clk);
    end
    reg_write(REG_HASH_SEED, seed ^ 32'h0101_0101);
    check(u_stream.accepted_beats < int'(case_params[1]), "stream_tail: the stream ended before the refused write");
    expected_error |= ERROR_WRITE_BUSY;
    wait_done("stream_tail with a refused seed");
    u_stream.valid_percent = 100;
    check_partition("stream_tail with a refused seed");
    check_case_spill("stream_tail with a refused seed");
    clear_write_busy("stream_tail");
    aggregate_pass("stream_tail pass 0", spill_base, expected_part_count[0], 0, 0);
    writeback("stream_tail write-back 0");
    check_case_result("stream_tail write-back 0", 0);

    // HASH_SEED refused in the middle of a pass
    load_pass_case("same_bucket", 40'h0, base, count);
    seed = case_params[0];
    reg_write(REG_HASH_SEED, seed);
    pause_reads_at(5);
    start_pass(base, count, int'(case_params[3]));
    wait_read_beats(5);
    reg_write(REG_HASH_SEED, ~seed);
    expected_error |= ERROR_WRITE_BUSY;
    pause_reads_at(-1);
    wait_done("same_bucket with a refused seed");
    check_pass("same_bucket with a refused seed", base, count, int'(case_params[3]), 0);
    writeback("same_bucket with a refused seed");
    check_pass_case_result("same_bucket with a refused seed");
    clear_write_busy("same_bucket");

    // AGG_PARTITION refused before the stash overflows; the flag is that of
    // the partition that the pass started with
    load_pass_case("stash_13", 40'h0, base, count);
    seed      = case_params[0];
    partition = int'(case_params[3]);
    other     = (partition + 7) % PARTITIONS;
    reg_write(REG_HASH_SEED, seed);
    pause_reads_at(2);
    start_pass(base, count, partition);
    wait_read_beats(2);
    reg_write(REG_AGG_PARTITION, 32'(other));
    expected_error |= ERROR_WRITE_BUSY;
    reg_expect(REG_AGG_PARTITION, 32'(partition), "AGG_PARTITION in the stash_13 pass");
    pause_reads_at(-1);
    wait_done("stash_13 with a refused partition");
    check_pass("stash_13 with a refused partition", base, count, partition, 1);
    reg_expect(REG_STASH_FLAGS, 32'h1 << partition, "STASH_FLAGS after a refused partition");
    writeback("stash_13 with a refused partition");
    check_status_pins("write_busy end");
  endtask


  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    int run_seed;
    rst_n           = 1'b0;
    rst_reg_n       = 1'b0;
    watchdog_cycles    = 0;
    inject_write_error = -1;
    inject_read_error  = -1;
    model_reset();
    lane_checked_passes   = 0;
    writeback_watch       = 1'b0;
    writeback_rate_checks = 0;
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANE_REGISTERS; lane++) begin
      run_lane_pairs[lane] = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("dut %s, %0d lanes, clk period %0.3f ns", DESIGN_TOP, DESIGN_LANES, period_ns);
    if ($value$plusargs("seed=%d", run_seed)) begin
      void'($urandom(run_seed));
    end

    case (test_name)
      "workload":   run_workload();
      "axi_stalls": run_axi_stalls();
      "errors":     run_errors();
      "stash":      run_stash();
      "epoch_wrap": run_epoch_wrap();
      "registers":  run_registers();
      "reset_core": run_reset_core();
      "reset_reg":  run_reset_reg();
      "reset_min":  run_reset_min();
      "review":     run_review();
      "write_busy": run_write_busy();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    check_lanes_reached();
    check(u_passthrough.checked_beats > 0, "no pass-through beat checked");
    $display("write-backs held to the W rate: %0d", writeback_rate_checks);
    $display("pass-through beats checked: %0d, cycles: %0d", u_passthrough.checked_beats, cycle);
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
