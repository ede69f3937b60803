// ============================================================================
// clock_gating_tb.sv : gated clock edges of every lane, bank and station
// ============================================================================

`timescale 1ns/1ps

module clock_gating_tb;

  import nene_tb_pkg::*;

  localparam int BANKS         = 8;
  localparam int STATIONS      = 2;
  localparam int FIRST_WRITE   = DESIGN_LANES;
  localparam int FIRST_READ    = DESIGN_LANES + BANKS;
  localparam int FIRST_STATION = DESIGN_LANES + 2 * BANKS;
  localparam int GATES         = DESIGN_LANES + 2 * BANKS + STATIONS;

  localparam int IDLE_CYCLES     = 400;
  localparam int RESET_CYCLES    = 12;
  localparam int CLEAR_CYCLES    = 256;
  localparam int SETTLE_CYCLES   = 20;
  localparam int STATION_CYCLES  = 300;
  localparam int SCAN_CYCLES     = 50;
  localparam int PARTITION_BEATS = 160;
  localparam int ROWS_PER_PAGE   = 8;
  localparam int WATCHDOG_CYCLES = 300000;

  // A lane may clock past its busy cycles for the pass start and for the
  // two count-table stages (add, write) that follow the last new key.
  localparam int COUNT_TAIL_CYCLES = 2;

  // The write-back reads 128 count rows and zeroes the last one a cycle later
  localparam int WRITEBACK_MIN_EDGES = 129;

  // ==========================================================================
  // Clocks, resets and design
  // ==========================================================================

  logic clk     = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_n;
  logic rst_reg_n;
  int   cycle   = 0;

  always #0.588 clk = ~clk;

  initial begin
    #3.3;
    forever #5 clk_reg = ~clk_reg;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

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

  logic [511:0] pt_in_data  = '0;
  logic         pt_in_valid = 1'b0;
  logic         reg_req;
  logic         reg_we;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en     = 1'b0;

`ifdef NENE_DAU4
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
    .pt_out_data   (),
    .pt_out_valid  (),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .status_busy   (),
    .status_done   (),
    .status_error  (),
    .scan_en       (scan_en),
    .scan_in       ('0),
    .scan_out      ()
  );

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
  // Gated clock probes
  // ==========================================================================

  // Edges of every gated clock, and the bank macro accesses, which are
  // counted at the macro pins because a write enable held high shows only
  // there. The four-lane top holds the tile as u_dau.
`ifdef NENE_DAU4
  `define TILE dut.u_dau
`else
  `define TILE dut
`endif

  string gate_names [GATES];
  int    gate_edges [GATES];
  int    macro_writes [BANKS];
  int    macro_reads  [BANKS];
  logic  gate_enables [GATES];

  for (genvar lane = 0; lane < DESIGN_LANES; lane++) begin : g_lane_probe
    always @(posedge `TILE.g_lane[lane].u_cuckoo_lane.gated_clk) begin
      gate_edges[lane]++;
    end
    assign gate_enables[lane] = `TILE.g_lane[lane].u_cuckoo_lane.u_clock_gate.enable;
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_probe
    always @(posedge `TILE.g_bank[bank].u_part_bank.write_clk) begin
      gate_edges[FIRST_WRITE + bank]++;
      if (`TILE.g_bank[bank].u_part_bank.u_sram.u_macro.wen_in !== 1'b0) begin
        macro_writes[bank]++;
      end
    end
    always @(posedge `TILE.g_bank[bank].u_part_bank.read_clk) begin
      gate_edges[FIRST_READ + bank]++;
      if (`TILE.g_bank[bank].u_part_bank.u_sram.u_macro.ren_in !== 1'b0) begin
        macro_reads[bank]++;
      end
    end
    assign gate_enables[FIRST_WRITE + bank] = `TILE.g_bank[bank].u_part_bank.u_write_gate.enable;
    assign gate_enables[FIRST_READ + bank]  = `TILE.g_bank[bank].u_part_bank.u_read_gate.enable;
  end

  always @(posedge `TILE.u_pass_west.data_clk) begin
    gate_edges[FIRST_STATION]++;
  end
  always @(posedge `TILE.u_pass_east.data_clk) begin
    gate_edges[FIRST_STATION + 1]++;
  end
  assign gate_enables[FIRST_STATION]     = `TILE.u_pass_west.u_data_gate.enable;
  assign gate_enables[FIRST_STATION + 1] = `TILE.u_pass_east.u_data_gate.enable;

  initial begin
    for (int lane = 0; lane < DESIGN_LANES; lane++) begin
      gate_names[lane] = $sformatf("lane %0d", lane);
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      gate_names[FIRST_WRITE + bank] = $sformatf("bank %0d write", bank);
      gate_names[FIRST_READ + bank]  = $sformatf("bank %0d read", bank);
    end
    gate_names[FIRST_STATION]     = "west station";
    gate_names[FIRST_STATION + 1] = "east station";
    for (int gate = 0; gate < GATES; gate++) begin
      gate_edges[gate] = 0;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      macro_writes[bank] = 0;
      macro_reads[bank]  = 0;
    end
  end

  // ==========================================================================
  // Misses and watchdog
  // ==========================================================================

  int misses = 0;
  bit armed  = 1'b0;

  function automatic void miss(input string message);
    misses++;
    $display("CLOCK GATING MISS %s (cycle %0d)", message, cycle);
    $error("%s", message);
  endfunction

  // An unknown enable can open a gate at any edge
  always @(posedge clk) begin
    if (armed) begin
      for (int gate = 0; gate < GATES; gate++) begin
        if ($isunknown(gate_enables[gate])) begin
          miss($sformatf("%s gate enable unknown", gate_names[gate]));
        end
      end
    end
    if (cycle > WATCHDOG_CYCLES) begin
      $display("CLOCK GATING FAIL: watchdog after %0d cycles", cycle);
      $fatal(1, "watchdog");
    end
  end

  // ==========================================================================
  // Windows
  // ==========================================================================

  int start_edges  [GATES];
  int start_writes [BANKS];
  int start_reads  [BANKS];
  int start_cycle;
  int low_edges    [GATES];
  int high_edges   [GATES];
  int want_writes  [BANKS];
  int want_reads   [BANKS];

  // A window expects no edge and no macro access unless a step says so
  function automatic void open_window();
    for (int gate = 0; gate < GATES; gate++) begin
      start_edges[gate] = gate_edges[gate];
      low_edges[gate]   = 0;
      high_edges[gate]  = 0;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      start_writes[bank] = macro_writes[bank];
      start_reads[bank]  = macro_reads[bank];
      want_writes[bank]  = 0;
      want_reads[bank]   = 0;
    end
    start_cycle = cycle;
  endfunction

  function automatic int window_edges(input int gate);
    return gate_edges[gate] - start_edges[gate];
  endfunction

  function automatic void expect_edges(input int gate, input int low, input int high);
    low_edges[gate]  = low;
    high_edges[gate] = high;
  endfunction

  function automatic string edge_list(input int first, input int count);
    string text;
    text = "";
    for (int gate = first; gate < first + count; gate++) begin
      text = {text, $sformatf(" %0d", window_edges(gate))};
    end
    return text;
  endfunction

  function automatic string padded(input string text);
    string result;
    result = text;
    while (result.len() < 28) begin
      result = {result, " "};
    end
    return result;
  endfunction

  function automatic void close_window(input string name);
    int earlier_misses;
    earlier_misses = misses;
    for (int gate = 0; gate < GATES; gate++) begin
      int edges;
      edges = window_edges(gate);
      if (edges < low_edges[gate] || edges > high_edges[gate]) begin
        if (low_edges[gate] == high_edges[gate]) begin
          miss($sformatf("%s: %s gate passed %0d edges, expected %0d", name, gate_names[gate], edges,
                         low_edges[gate]));
        end else begin
          miss($sformatf("%s: %s gate passed %0d edges, expected %0d to %0d", name, gate_names[gate], edges,
                         low_edges[gate], high_edges[gate]));
        end
      end
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      int writes;
      int reads;
      writes = macro_writes[bank] - start_writes[bank];
      reads  = macro_reads[bank] - start_reads[bank];
      if (writes != want_writes[bank]) begin
        miss($sformatf("%s: bank %0d macro wrote %0d times, expected %0d", name, bank, writes, want_writes[bank]));
      end
      if (reads != want_reads[bank]) begin
        miss($sformatf("%s: bank %0d macro read %0d times, expected %0d", name, bank, reads, want_reads[bank]));
      end
    end
    $display("%s %6d cycles  lanes%s  bank write%s  bank read%s  stations%s  %s", padded(name), cycle - start_cycle,
             edge_list(0, DESIGN_LANES), edge_list(FIRST_WRITE, BANKS), edge_list(FIRST_READ, BANKS),
             edge_list(FIRST_STATION, STATIONS), misses == earlier_misses ? "pass" : "MISS");
  endfunction

  task automatic idle_stretch(input string name);
    open_window();
    repeat (IDLE_CYCLES) @(posedge clk);
    close_window(name);
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    u_register.request_write   = write;
    u_register.request_address = address;
    u_register.request_data    = data;
    u_register.request_pending = 1'b1;
    wait (!u_register.request_pending);
    read_data = u_register.response_data;
    if (!u_register.response_completed) begin
      miss($sformatf("register access to %h abandoned", address));
    end
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic wait_not_busy(input string what);
    logic [31:0] status;
    int          start;
    start = cycle;
    forever begin
      reg_read(REG_STATUS, status);
      if (!status[STATUS_BUSY]) begin
        break;
      end
      if (cycle - start > 50000) begin
        miss($sformatf("%s still busy, STATUS %h", what, status));
        break;
      end
    end
    repeat (SETTLE_CYCLES) @(posedge clk);
  endtask

  // ==========================================================================
  // Stimulus and its prediction
  // ==========================================================================

  logic [31:0]  seed;
  logic [39:0]  spill_base;
  logic [31:0]  spill_stride;
  logic [39:0]  result_base;
  logic [55:0]  partition_keys [PARTITIONS][$];

  function automatic void push_partition_stream();
    logic [55:0] history [$];
    for (int beat = 0; beat < PARTITION_BEATS; beat++) begin
      logic [255:0] data;
      for (int pair = 0; pair < 4; pair++) begin
        logic [55:0] key;
        if (history.size() > 0 && $urandom_range(99) < 25) begin
          key = history[$urandom_range(history.size() - 1)];
        end else begin
          key = 56'({$urandom, $urandom});
          history.push_back(key);
        end
        data[64*pair +: 64] = {8'($urandom), key};
        partition_keys[key_partition(key, seed)].push_back(key);
      end
      u_stream.push_beat(data, 32'hFFFF_FFFF, beat == PARTITION_BEATS - 1);
    end
  endfunction

  // Entry i of a page goes to bank i mod 4 of the partition's group, and the
  // spill reads all eight rows of each page, full or partial
  task automatic partition_window();
    int pages [2];
    logic [31:0] count;
    pages = '{0, 0};
    open_window();
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      int pairs;
      int group;
      pairs = partition_keys[partition].size();
      group = partition / 8;
      for (int entry = 0; entry < 4; entry++) begin
        want_writes[4 * group + entry] += (pairs + 3 - entry) / 4;
      end
      pages[group] += (pairs + PAGE_PAIRS - 1) / PAGE_PAIRS;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      want_reads[bank] = ROWS_PER_PAGE * pages[bank / 4];
      expect_edges(FIRST_WRITE + bank, want_writes[bank], want_writes[bank]);
      expect_edges(FIRST_READ + bank, want_reads[bank], want_reads[bank]);
      if (want_writes[bank] == 0 || want_reads[bank] == 0) begin
        miss($sformatf("partition phase: the stimulus leaves bank %0d idle", bank));
      end
    end

    reg_write(REG_CTRL, START_PARTITION);
    wait_not_busy("partition phase");
    close_window("partition phase");

    for (int partition = 0; partition < PARTITIONS; partition++) begin
      reg_read(REG_PART_COUNT + 16'(4 * partition), count);
      if (count != 32'(partition_keys[partition].size())) begin
        miss($sformatf("PART_COUNT[%0d] %0d, expected %0d", partition, count, partition_keys[partition].size()));
      end
    end
  endtask

  // A lane takes an edge for the pass start and for every pair it pops, and
  // takes none beyond the cycles in which it holds a pair (LANE_BUSY) and
  // the count-table stages after its new keys.
  int lane_total_pairs [DESIGN_LANES];

  task automatic pass_window(input int partition);
    logic [39:0] base;
    int          pairs [DESIGN_LANES];
    int          distinct [DESIGN_LANES];
    bit          seen [logic [55:0]];
    logic [31:0] lane_pairs;
    logic [31:0] lane_busy;
    int          count;
    string       limits;

    count  = partition_keys[partition].size();
    limits = "";
    for (int lane = 0; lane < DESIGN_LANES; lane++) begin
      pairs[lane]    = 0;
      distinct[lane] = 0;
    end
    for (int entry = 0; entry < count; entry++) begin
      logic [55:0] key;
      int          lane;
      key  = partition_keys[partition][entry];
      lane = key_lane(key, seed, DESIGN_LANES);
      pairs[lane]++;
      if (!seen.exists(key)) begin
        seen[key] = 1'b1;
        distinct[lane]++;
      end
    end

    base = spill_base + 40'(partition) * 40'(spill_stride);
    reg_write(REG_AGG_BASE_LO, base[31:0]);
    reg_write(REG_AGG_BASE_HI, {24'h0, base[39:32]});
    reg_write(REG_AGG_COUNT, 32'(count));
    reg_write(REG_AGG_PARTITION, 32'(partition));
    open_window();
    reg_write(REG_CTRL, START_PASS);
    wait_not_busy($sformatf("pass %0d", partition));

    for (int lane = 0; lane < DESIGN_LANES; lane++) begin
      reg_read(REG_LANE_PAIRS + 16'(8 * lane), lane_pairs);
      reg_read(REG_LANE_BUSY + 16'(8 * lane), lane_busy);
      if (lane_pairs != 32'(pairs[lane])) begin
        miss($sformatf("pass %0d: LANE_PAIRS[%0d] %0d, expected %0d", partition, lane, lane_pairs, pairs[lane]));
      end
      expect_edges(lane, pairs[lane] + 1, int'(lane_busy) + 1 + COUNT_TAIL_CYCLES * distinct[lane]);
      lane_total_pairs[lane] += pairs[lane];
      limits = {limits, $sformatf(" %0d..%0d", low_edges[lane], high_edges[lane])};
    end
    $display("pass %0d: lane edges allowed%s", partition, limits);
    close_window($sformatf("pass %0d", partition));
  endtask

  // Every lane is clocked for the whole write-back and for nothing else
  task automatic writeback_window();
    int responses;
    int last_response;
    open_window();
    reg_write(REG_CTRL, START_WRITEBACK);
    responses     = 0;
    last_response = cycle;
    fork
      begin
        while (responses < 4) begin
          @(posedge clk);
          if (m_axi_bvalid && m_axi_bready) begin
            responses++;
            last_response = cycle;
          end
        end
      end
      wait_not_busy("write-back");
    join
    for (int lane = 0; lane < DESIGN_LANES; lane++) begin
      expect_edges(lane, WRITEBACK_MIN_EDGES, last_response - start_cycle);
    end
    close_window("write-back");
    for (int lane = 1; lane < DESIGN_LANES; lane++) begin
      if (window_edges(lane) != window_edges(0)) begin
        miss($sformatf("write-back: lane %0d passed %0d edges, lane 0 %0d", lane, window_edges(lane),
                       window_edges(0)));
      end
    end
  endtask

  // Each station clocks its data flops exactly for its valid beats
  task automatic station_window();
    int beats;
    open_window();
    beats = 0;
    for (int step = 0; step < STATION_CYCLES; step++) begin
      @(negedge clk);
      pt_in_valid = $urandom_range(2) == 0;
      pt_in_data  = {16{$urandom}};
      beats += int'(pt_in_valid);
    end
    @(negedge clk);
    pt_in_valid = 1'b0;
    repeat (SETTLE_CYCLES) @(posedge clk);
    expect_edges(FIRST_STATION, beats, beats);
    expect_edges(FIRST_STATION + 1, beats, beats);
    close_window("pass-through traffic");
  endtask

  // The synchronized reset opens every lane and bank gate for each of its
  // cycles, and each lane stays open for its table clear afterwards
  task automatic reset_window();
    open_window();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    wait_not_busy("reset clear");
    for (int lane = 0; lane < DESIGN_LANES; lane++) begin
      expect_edges(lane, RESET_CYCLES + CLEAR_CYCLES, RESET_CYCLES + CLEAR_CYCLES);
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      expect_edges(FIRST_WRITE + bank, RESET_CYCLES, RESET_CYCLES);
      expect_edges(FIRST_READ + bank, RESET_CYCLES, RESET_CYCLES);
    end
    close_window("core reset and clear");
  endtask

  // The test enable opens every gate
  task automatic scan_window();
    open_window();
    @(negedge clk);
    scan_en = 1'b1;
    repeat (SCAN_CYCLES) @(negedge clk);
    scan_en = 1'b0;
    for (int gate = 0; gate < GATES; gate++) begin
      expect_edges(gate, SCAN_CYCLES, SCAN_CYCLES);
    end
    close_window("scan enable");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [31:0] value;
    rst_n     = 1'b0;
    rst_reg_n = 1'b0;
    fork
      begin
        repeat (16) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (4) @(negedge clk_reg);
        rst_reg_n = 1'b1;
      end
    join
    wait_not_busy("start-up clear");
    armed = 1'b1;

    // Register traffic alone opens no gate
    open_window();
    reg_read(REG_ID, value);
    if (value != ID_VALUE) begin
      miss($sformatf("ID read %h", value));
    end
    seed         = 32'h5EED_C10C;
    spill_base   = 40'h12_3400_0000;
    spill_stride = 32'h1000;
    result_base  = 40'h34_5600_0000;
    reg_write(REG_HASH_SEED, seed);
    reg_write(REG_SPILL_BASE_LO, spill_base[31:0]);
    reg_write(REG_SPILL_BASE_HI, {24'h0, spill_base[39:32]});
    reg_write(REG_SPILL_STRIDE, spill_stride);
    reg_write(REG_RESULT_BASE_LO, result_base[31:0]);
    reg_write(REG_RESULT_BASE_HI, {24'h0, result_base[39:32]});
    repeat (IDLE_CYCLES) @(posedge clk);
    close_window("idle after start-up");

    push_partition_stream();
    partition_window();
    idle_stretch("idle after partition phase");

    for (int lane = 0; lane < DESIGN_LANES; lane++) begin
      lane_total_pairs[lane] = 0;
    end
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      pass_window(partition);
    end
    for (int lane = 0; lane < DESIGN_LANES; lane++) begin
      if (lane_total_pairs[lane] == 0) begin
        miss($sformatf("passes: the stimulus gives lane %0d of %0d no pair", lane, DESIGN_LANES));
      end
    end
    idle_stretch("idle after passes");

    writeback_window();
    idle_stretch("idle after write-back");

    station_window();
    reset_window();
    idle_stretch("idle after core reset");
    scan_window();

    if (misses == 0) begin
      $display("CLOCK GATING PASS");
    end else begin
      $display("CLOCK GATING FAIL: %0d misses", misses);
    end
    $finish;
  end

endmodule

`undef TILE
