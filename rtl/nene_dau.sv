// ============================================================================
// nene_dau.sv : distinct-count aggregation tile, top level
// ============================================================================

module nene_dau #(
  parameter int LANES = 3
) (
  // Clocks and resets
  input  logic         clk,
  input  logic         clk_reg,
  input  logic         rst_n,
  input  logic         rst_reg_n,

  // Pair stream
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // AXI4 master
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  // Pass-through
  input  logic [511:0] pt_in_data,
  input  logic         pt_in_valid,
  output logic [511:0] pt_out_data,
  output logic         pt_out_valid,

  // Register port
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // Status
  output logic         status_busy,
  output logic         status_done,
  output logic         status_error,

  // Scan, stitched after synthesis
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rst_n_sync;
  logic rst_reg_n_sync;
  logic rst;
  logic rst_reg;

  sync_bit u_core_reset_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (rst_n_sync)
  );

  sync_bit u_port_reset_sync (
    .clk      (clk_reg),
    .data_in  (rst_reg_n),
    .data_out (rst_reg_n_sync)
  );

  assign rst     = ~rst_n_sync;
  assign rst_reg = ~rst_reg_n_sync;

  assign scan_out = '0;

  // ==========================================================================
  // Registers and register port
  // ==========================================================================

  logic        acc_valid;
  logic        acc_write;
  logic [15:0] acc_address;
  logic [31:0] acc_write_data;
  logic        acc_done;
  logic [31:0] acc_read_data;
  logic        core_busy;
  logic        core_done;
  logic        core_error;

  reg_if u_reg_if (
    .clk_reg        (clk_reg),
    .rst_reg        (rst_reg),
    .rst_reg_n      (rst_reg_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .status_busy    (status_busy),
    .status_done    (status_done),
    .status_error   (status_error),
    .clk            (clk),
    .rst            (rst),
    .acc_valid      (acc_valid),
    .acc_write      (acc_write),
    .acc_address    (acc_address),
    .acc_write_data (acc_write_data),
    .acc_done       (acc_done),
    .acc_read_data  (acc_read_data),
    .core_busy      (core_busy),
    .core_done      (core_done),
    .core_error     (core_error)
  );

  logic [31:0]      hash_seed;
  logic [39:0]      spill_base;
  logic [31:0]      spill_stride;
  logic [39:8]      agg_base;
  logic [23:0]      agg_count;
  logic [39:8]      result_base;
  logic [7:0]       epoch;
  logic             partition_start;
  logic             pass_start;
  logic             clear_start;
  logic             writeback_start;
  logic             pass_active;
  logic             partition_done;
  logic [15:0]      region_full;
  logic             keep_error;
  logic [511:0]     part_count;
  logic             pass_quiet;
  logic [LANES-1:0] clear_busy;
  logic [LANES-1:0] stash_overflow;
  logic [LANES-1:0] lane_retire;
  logic [LANES-1:0] lane_holding;
  logic             read_error;
  logic             writeback_done;
  logic             spill_write_error;
  logic             writeback_write_error;

  csr #(.LANES(LANES)) u_csr (
    .clk             (clk),
    .rst             (rst),
    .acc_valid       (acc_valid),
    .acc_write       (acc_write),
    .acc_address     (acc_address),
    .acc_write_data  (acc_write_data),
    .acc_done        (acc_done),
    .acc_read_data   (acc_read_data),
    .core_busy       (core_busy),
    .core_done       (core_done),
    .core_error      (core_error),
    .hash_seed       (hash_seed),
    .spill_base      (spill_base),
    .spill_stride    (spill_stride),
    .agg_base        (agg_base),
    .agg_count       (agg_count),
    .result_base     (result_base),
    .epoch           (epoch),
    .partition_start (partition_start),
    .pass_start      (pass_start),
    .clear_start     (clear_start),
    .writeback_start (writeback_start),
    .pass_active     (pass_active),
    .partition_done  (partition_done),
    .region_full     (region_full),
    .keep_error      (keep_error),
    .part_count      (part_count),
    .pass_quiet      (pass_quiet),
    .clear_busy      (clear_busy),
    .stash_overflow  (stash_overflow),
    .lane_retire     (lane_retire),
    .lane_holding    (lane_holding),
    .read_error      (read_error),
    .writeback_done  (writeback_done),
    .write_error     (spill_write_error | writeback_write_error)
  );

  // ==========================================================================
  // AXI master
  // ==========================================================================

  logic [1:0]        aw_valid;
  logic [1:0]        aw_ready;
  logic [1:0][39:0]  aw_addr;
  logic [1:0][7:0]   aw_len;
  logic [1:0]        w_valid;
  logic [1:0]        w_ready;
  logic [1:0][255:0] w_data;
  logic [1:0][31:0]  w_strb;
  logic [1:0]        w_last;
  logic [1:0]        b_valid;
  logic [1:0]        b_error;
  logic              ar_valid;
  logic              ar_ready;
  logic [39:0]       ar_addr;
  logic [7:0]        ar_len;
  logic              r_valid;
  logic              r_ready;
  logic [255:0]      r_data;
  logic              r_last;
  logic              r_error;
  logic              awvalid_q;
  logic              wvalid_q;
  logic              bready_q;
  logic              arvalid_q;
  logic              rready_q;

  axi_master u_axi_master (
    .clk           (clk),
    .rst           (rst),
    .aw_valid      (aw_valid),
    .aw_ready      (aw_ready),
    .aw_addr       (aw_addr),
    .aw_len        (aw_len),
    .w_valid       (w_valid),
    .w_ready       (w_ready),
    .w_data        (w_data),
    .w_strb        (w_strb),
    .w_last        (w_last),
    .b_valid       (b_valid),
    .b_error       (b_error),
    .ar_valid      (ar_valid),
    .ar_ready      (ar_ready),
    .ar_addr       (ar_addr),
    .ar_len        (ar_len),
    .r_valid       (r_valid),
    .r_ready       (r_ready),
    .r_data        (r_data),
    .r_last        (r_last),
    .r_error       (r_error),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awvalid (awvalid_q),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (wvalid_q),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (bready_q),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arvalid (arvalid_q),
    .m_axi_arready (m_axi_arready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (rready_q)
  );

  // No port offers or accepts a transfer while the core is in reset
  assign m_axi_awvalid = awvalid_q & ~rst;
  assign m_axi_wvalid  = wvalid_q & ~rst;
  assign m_axi_bready  = bready_q & ~rst;
  assign m_axi_arvalid = arvalid_q & ~rst;
  assign m_axi_rready  = rready_q & ~rst;

  // ==========================================================================
  // Beat sources
  // ==========================================================================

  logic         stream_tready;
  logic         stream_valid;
  logic         stream_ready;
  logic [255:0] stream_pairs;
  logic [3:0]   stream_present;
  logic         stream_last;

  stream_in u_stream_in (
    .clk             (clk),
    .rst             (rst),
    .partition_start (partition_start),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tkeep    (s_axis_tkeep),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (stream_tready),
    .beat_valid      (stream_valid),
    .beat_ready      (stream_ready),
    .beat_pairs      (stream_pairs),
    .beat_present    (stream_present),
    .beat_last       (stream_last),
    .keep_error      (keep_error)
  );

  assign s_axis_tready = stream_tready & ~rst;

  logic         feeder_busy;
  logic         feeder_valid;
  logic         feeder_ready;
  logic [255:0] feeder_pairs;
  logic [3:0]   feeder_present;
  logic         feeder_last;

  read_feeder u_read_feeder (
    .clk          (clk),
    .rst          (rst),
    .start        (pass_start),
    .base         (agg_base),
    .count        (agg_count),
    .busy         (feeder_busy),
    .read_error   (read_error),
    .ar_valid     (ar_valid),
    .ar_ready     (ar_ready),
    .ar_addr      (ar_addr),
    .ar_len       (ar_len),
    .r_valid      (r_valid),
    .r_ready      (r_ready),
    .r_data       (r_data),
    .r_last       (r_last),
    .r_error      (r_error),
    .beat_valid   (feeder_valid),
    .beat_ready   (feeder_ready),
    .beat_pairs   (feeder_pairs),
    .beat_present (feeder_present),
    .beat_last    (feeder_last)
  );

  // ==========================================================================
  // Hash stage
  // ==========================================================================

  // The stream feeds the partition phase and the reader feeds a pass. The
  // phases never overlap, so the stage is empty whenever the select changes.
  logic         source_valid;
  logic [255:0] source_pairs;
  logic [3:0]   source_present;
  logic         source_last;
  logic         hash_enable;
  logic         hash_valid;
  logic         hash_ready;
  logic [255:0] hash_pairs;
  logic [3:0]   hash_present;
  logic         hash_last;
  logic [15:0]  hashed_partition;
  logic [7:0]   hashed_lane;
  logic [31:0]  hashed_bucket0;
  logic [31:0]  hashed_bucket1;
  logic         alloc_ready;
  logic         dealer_ready;

  assign source_valid   = pass_active ? feeder_valid   : stream_valid;
  assign source_pairs   = pass_active ? feeder_pairs   : stream_pairs;
  assign source_present = pass_active ? feeder_present : stream_present;
  assign source_last    = pass_active ? feeder_last    : stream_last;

  assign hash_enable  = ~hash_valid | hash_ready;
  assign stream_ready = hash_enable & ~pass_active;
  assign feeder_ready = hash_enable & pass_active;
  assign hash_ready   = pass_active ? dealer_ready : alloc_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      hash_valid <= 1'b0;
    end else if (hash_enable) begin
      hash_valid <= source_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (hash_enable) begin
      hash_pairs   <= source_pairs;
      hash_present <= source_present;
      hash_last    <= source_last;
    end
  end

  for (genvar pair = 0; pair < 4; pair++) begin : g_hash
    hash_unit u_hash_unit (
      .clk       (clk),
      .enable    (hash_enable),
      .seed      (hash_seed),
      .key       (source_pairs[64*pair +: 56]),
      .partition (hashed_partition[4*pair +: 4]),
      .lane      (hashed_lane[2*pair +: 2]),
      .bucket0   (hashed_bucket0[8*pair +: 8]),
      .bucket1   (hashed_bucket1[8*pair +: 8])
    );
  end

  // ==========================================================================
  // Partition phase
  // ==========================================================================

  logic [3:0]   slot_valid;
  logic [11:0]  slot_bank;
  logic [27:0]  slot_row;
  logic [223:0] slot_key;
  logic [7:0]   bank_write_enable;
  logic [55:0]  bank_write_address;
  logic [511:0] bank_write_data;
  logic         crossbar_empty;
  logic [31:0]  page_full;
  logic [31:0]  page_free;
  logic [79:0]  fill_count;
  logic         stream_end;
  logic [7:0]   bank_read_enable;
  logic [6:0]   bank_read_address;
  logic [511:0] bank_read_data;

  part_alloc u_part_alloc (
    .clk               (clk),
    .rst               (rst),
    .partition_start   (partition_start),
    .beat_valid        (hash_valid & ~pass_active),
    .beat_ready        (alloc_ready),
    .beat_pairs        (hash_pairs),
    .beat_present      (hash_present),
    .beat_last         (hash_last),
    .hashed_partition  (hashed_partition),
    .slot_valid        (slot_valid),
    .slot_bank         (slot_bank),
    .slot_row          (slot_row),
    .slot_key          (slot_key),
    .bank_write_enable (bank_write_enable),
    .page_full         (page_full),
    .page_free         (page_free),
    .fill_count        (fill_count),
    .stream_end        (stream_end)
  );

  part_xbar u_part_xbar (
    .clk                (clk),
    .rst                (rst),
    .slot_valid         (slot_valid),
    .slot_bank          (slot_bank),
    .slot_row           (slot_row),
    .slot_key           (slot_key),
    .bank_write_enable  (bank_write_enable),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data),
    .empty              (crossbar_empty)
  );

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    part_bank u_part_bank (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .write_enable  (bank_write_enable[bank]),
      .write_address (bank_write_address[7*bank +: 7]),
      .write_data    (bank_write_data[64*bank +: 64]),
      .read_enable   (bank_read_enable[bank]),
      .read_address  (bank_read_address),
      .read_data     (bank_read_data[64*bank +: 64])
    );
  end

  // Its busy level duplicates the control register's own phase flag.
  /* verilator lint_off PINCONNECTEMPTY */
  spill_engine u_spill_engine (
    .clk               (clk),
    .rst               (rst),
    .partition_start   (partition_start),
    .spill_base        (spill_base),
    .spill_stride      (spill_stride),
    .page_full         (page_full),
    .page_free         (page_free),
    .fill_count        (fill_count),
    .stream_end        (stream_end),
    .crossbar_empty    (crossbar_empty),
    .bank_read_enable  (bank_read_enable),
    .bank_read_address (bank_read_address),
    .bank_read_data    (bank_read_data),
    .aw_valid          (aw_valid[0]),
    .aw_ready          (aw_ready[0]),
    .aw_addr           (aw_addr[0]),
    .aw_len            (aw_len[0]),
    .w_valid           (w_valid[0]),
    .w_ready           (w_ready[0]),
    .w_data            (w_data[0]),
    .w_strb            (w_strb[0]),
    .w_last            (w_last[0]),
    .b_valid           (b_valid[0]),
    .b_error           (b_error[0]),
    .phase_busy        (),
    .phase_done        (partition_done),
    .region_full       (region_full),
    .write_error       (spill_write_error),
    .part_count        (part_count)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // Aggregate phase
  // ==========================================================================

  logic [LANES-1:0]        lane_valid;
  logic [LANES-1:0]        lane_ready;
  logic [LANES-1:0][55:0]  lane_key;
  logic [LANES-1:0][7:0]   lane_bucket0;
  logic [LANES-1:0][7:0]   lane_bucket1;
  logic [LANES-1:0]        lane_queued;
  logic                    dealer_idle;
  logic [LANES-1:0]        lane_idle;
  logic [LANES-1:0]        lane_pipeline_holding;
  logic [LANES-1:0][63:0]  lane_read_data;
  logic                    wb_active;
  logic                    wb_read;
  logic [6:0]              wb_read_row;
  logic                    wb_write;
  logic [6:0]              wb_write_row;

  lane_dealer #(.LANES(LANES)) u_lane_dealer (
    .clk            (clk),
    .rst            (rst),
    .beat_valid     (hash_valid & pass_active),
    .beat_ready     (dealer_ready),
    .beat_pairs     (hash_pairs),
    .beat_present   (hash_present),
    .hashed_lane    (hashed_lane),
    .hashed_bucket0 (hashed_bucket0),
    .hashed_bucket1 (hashed_bucket1),
    .lane_valid     (lane_valid),
    .lane_ready     (lane_ready),
    .lane_key       (lane_key),
    .lane_bucket0   (lane_bucket0),
    .lane_bucket1   (lane_bucket1),
    .lane_queued    (lane_queued),
    .idle           (dealer_idle)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    cuckoo_lane u_cuckoo_lane (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .seed           (hash_seed),
      .pass_start     (pass_start),
      .epoch          (epoch),
      .clear_start    (clear_start),
      .clear_busy     (clear_busy[lane]),
      .in_valid       (lane_valid[lane]),
      .in_ready       (lane_ready[lane]),
      .in_key         (lane_key[lane]),
      .in_bucket0     (lane_bucket0[lane]),
      .in_bucket1     (lane_bucket1[lane]),
      .idle           (lane_idle[lane]),
      .stash_overflow (stash_overflow[lane]),
      .retire         (lane_retire[lane]),
      .holding        (lane_pipeline_holding[lane]),
      .wb_active      (wb_active),
      .wb_read        (wb_read),
      .wb_read_row    (wb_read_row),
      .wb_read_data   (lane_read_data[lane]),
      .wb_write       (wb_write),
      .wb_write_row   (wb_write_row)
    );
  end

  // A lane counts as busy while its dealer queue or its pipeline holds a pair
  assign lane_holding = lane_pipeline_holding | lane_queued;

  // Pass completion
  assign pass_quiet = ~feeder_busy & ~hash_valid & dealer_idle & (&lane_idle);

  /* verilator lint_off PINCONNECTEMPTY */
  writeback #(.LANES(LANES)) u_writeback (
    .clk            (clk),
    .rst            (rst),
    .start          (writeback_start),
    .base           (result_base),
    .busy           (),
    .done           (writeback_done),
    .write_error    (writeback_write_error),
    .wb_active      (wb_active),
    .wb_read        (wb_read),
    .wb_read_row    (wb_read_row),
    .wb_write       (wb_write),
    .wb_write_row   (wb_write_row),
    .lane_read_data (lane_read_data),
    .aw_valid       (aw_valid[1]),
    .aw_ready       (aw_ready[1]),
    .aw_addr        (aw_addr[1]),
    .aw_len         (aw_len[1]),
    .w_valid        (w_valid[1]),
    .w_ready        (w_ready[1]),
    .w_data         (w_data[1]),
    .w_strb         (w_strb[1]),
    .w_last         (w_last[1]),
    .b_valid        (b_valid[1]),
    .b_error        (b_error[1])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // Pass-through
  // ==========================================================================

  logic         pt_middle_valid;
  logic [511:0] pt_middle_data;

  pass_station u_pass_west (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_valid  (pt_in_valid),
    .in_data   (pt_in_data),
    .out_valid (pt_middle_valid),
    .out_data  (pt_middle_data)
  );

  pass_station u_pass_east (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_valid  (pt_middle_valid),
    .in_data   (pt_middle_data),
    .out_valid (pt_out_valid),
    .out_data  (pt_out_data)
  );

endmodule
