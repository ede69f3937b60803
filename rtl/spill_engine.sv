// ============================================================================
// spill_engine.sv : page spill and end-of-stream flush
// ============================================================================

module spill_engine #(
  parameter int SETTLE_CYCLES = 1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         partition_start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]  spill_base,
  input  logic [31:0]  spill_stride,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [31:0]  page_full,
  output logic [31:0]  page_free,
  input  logic [79:0]  fill_count,
  input  logic         stream_end,
  input  logic         crossbar_empty,

  output logic [7:0]   bank_read_enable,
  output logic [6:0]   bank_read_address,
  input  logic [511:0] bank_read_data,

  output logic         aw_valid,
  input  logic         aw_ready,
  output logic [39:0]  aw_addr,
  output logic [7:0]   aw_len,
  output logic         w_valid,
  input  logic         w_ready,
  output logic [255:0] w_data,
  output logic [31:0]  w_strb,
  output logic         w_last,
  input  logic         b_valid,
  input  logic         b_error,

  output logic         phase_busy,
  output logic         phase_done,
  output logic [15:0]  region_full,
  output logic         write_error,
  output logic [511:0] part_count
);

  localparam int JOB_DEPTH     = 2;
  localparam int BEAT_DEPTH    = 4;
  localparam int MAX_BURSTS    = 8;
  localparam int SETTLE_BITS   = (SETTLE_CYCLES > 1) ? $clog2(SETTLE_CYCLES + 1) : 1;

  // ===========================================================================
  // Page queue
  // ===========================================================================

  // A page must not be read before its last pair is in the bank. A pair
  // assigned in cycle t is written at the latest by the edge that ends cycle
  // t+5 (one crossbar stage, then at most three entries ahead of it in a
  // four-entry queue). Its page then waits SETTLE_CYCLES, and the choice,
  // selection, job queue and read register stages follow, so the first row is
  // read at the edge that ends cycle t+6+SETTLE_CYCLES or later.

  logic [31:0]            pending_q;
  logic [SETTLE_BITS-1:0] settle_q [32];
  logic [15:0]            next_page_q;
  logic [31:0]            page_selected;

  always_ff @(posedge clk) begin
    if (rst || partition_start) begin
      pending_q   <= 32'd0;
      next_page_q <= 16'd0;
      for (int page = 0; page < 32; page++) begin
        settle_q[page] <= '0;
      end
    end else begin
      pending_q <= (pending_q | page_full) & ~page_selected;
      for (int page = 0; page < 32; page++) begin
        if (page_full[page]) begin
          settle_q[page] <= SETTLE_BITS'(SETTLE_CYCLES);
        end else if (settle_q[page] != '0) begin
          settle_q[page] <= settle_q[page] - 1'b1;
        end
      end
      for (int partition = 0; partition < 16; partition++) begin
        if (page_selected[2*partition] || page_selected[2*partition+1]) begin
          next_page_q[partition] <= ~next_page_q[partition];
        end
      end
    end
  end

  // ===========================================================================
  // Selection
  // ===========================================================================

  logic        s2_valid_q;
  logic [3:0]  s2_partition_q;
  logic        s2_page_q;
  logic [4:0]  s2_fill_q;
  logic        s2_flush_q;

  logic [1:0]  write_jobs_q;
  logic [1:0]  address_jobs_q;
  logic [3:0]  outstanding_q;
  logic [3:0]  round_robin_q;

  logic        flush_armed_q;
  logic        flush_active_q;
  logic        flush_finished_q;
  logic [3:0]  flush_index_q;

  logic [15:0] eligible;
  logic [31:0] eligible_rotated;
  logic        any_eligible;
  logic [3:0]  chosen_partition;
  logic        room;
  logic        select_full;
  logic        select_flush;
  logic [4:0]  flush_fill;

  always_comb begin
    for (int partition = 0; partition < 16; partition++) begin
      logic [4:0] page;
      page = {4'(partition), next_page_q[partition]};
      eligible[partition] = pending_q[page] & (settle_q[page] == '0);
    end
  end

  // Round robin from round_robin_q upward
  always_comb begin
    eligible_rotated = {eligible, eligible} >> round_robin_q;
    any_eligible     = |eligible;
    chosen_partition = 4'd0;
    for (int offset = 15; offset >= 0; offset--) begin
      if (eligible_rotated[offset]) begin
        chosen_partition = round_robin_q + 4'(offset);
      end
    end
  end

  logic        choice_valid_q;
  logic [3:0]  choice_partition_q;

  assign room = ~s2_valid_q
              & ~choice_valid_q
              & (write_jobs_q < 2'(JOB_DEPTH))
              & (address_jobs_q < 2'(JOB_DEPTH))
              & (outstanding_q < 4'(MAX_BURSTS));

  assign flush_fill   = fill_count[5*flush_index_q +: 5];
  assign select_full  = choice_valid_q;
  assign select_flush = room & flush_active_q & (flush_fill != 5'd0);

  // A choice is registered and taken in the next cycle, which keeps the round
  // robin apart from the page state. The chosen page stays eligible meanwhile
  // because only a selection clears a pending page.
  always_ff @(posedge clk) begin
    if (rst || partition_start) begin
      choice_valid_q <= 1'b0;
    end else begin
      choice_valid_q <= room & any_eligible & ~flush_active_q;
    end
  end

  always_ff @(posedge clk) begin
    choice_partition_q <= chosen_partition;
  end

  always_comb begin
    page_selected = 32'd0;
    if (select_full) begin
      page_selected[{choice_partition_q, next_page_q[choice_partition_q]}] = 1'b1;
    end
  end

  // End of stream
  logic flush_start;

  assign flush_start = phase_busy & flush_armed_q & stream_end & crossbar_empty
                     & (pending_q == 32'd0) & ~choice_valid_q & ~s2_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_armed_q    <= 1'b0;
      flush_active_q   <= 1'b0;
      flush_finished_q <= 1'b0;
      flush_index_q    <= 4'd0;
      round_robin_q    <= 4'd0;
    end else if (partition_start) begin
      flush_armed_q    <= 1'b1;
      flush_active_q   <= 1'b0;
      flush_finished_q <= 1'b0;
      flush_index_q    <= 4'd0;
      round_robin_q    <= 4'd0;
    end else begin
      if (flush_start) begin
        flush_armed_q  <= 1'b0;
        flush_active_q <= 1'b1;
      end
      if (flush_active_q && (flush_fill == 5'd0 || select_flush)) begin
        flush_index_q <= flush_index_q + 4'd1;
        if (flush_index_q == 4'd15) begin
          flush_active_q   <= 1'b0;
          flush_finished_q <= 1'b1;
        end
      end
      if (select_full) begin
        round_robin_q <= choice_partition_q + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid_q <= 1'b0;
    end else begin
      s2_valid_q <= select_full | select_flush;
    end
  end

  always_ff @(posedge clk) begin
    if (select_flush) begin
      s2_partition_q <= flush_index_q;
      s2_page_q      <= next_page_q[flush_index_q];
      s2_fill_q      <= flush_fill;
      s2_flush_q     <= 1'b1;
    end else begin
      s2_partition_q <= choice_partition_q;
      s2_page_q      <= next_page_q[choice_partition_q];
      s2_fill_q      <= 5'd0;
      s2_flush_q     <= 1'b0;
    end
  end

  // ===========================================================================
  // Region check and counts
  // ===========================================================================

  logic [23:0] page_count_q [16];
  logic [4:0]  partial_q    [16];
  logic [23:0] s2_page_index;
  logic        s2_written;
  logic        push_job;

  assign s2_page_index = page_count_q[s2_partition_q];
  assign s2_written    = s2_page_index < spill_stride[31:8];
  assign push_job      = s2_valid_q & s2_written;

  always_ff @(posedge clk) begin
    if (rst || partition_start) begin
      for (int partition = 0; partition < 16; partition++) begin
        page_count_q[partition] <= 24'd0;
        partial_q[partition]    <= 5'd0;
      end
      region_full <= 16'd0;
    end else begin
      region_full <= 16'd0;
      if (push_job) begin
        if (s2_flush_q) begin
          partial_q[s2_partition_q] <= s2_fill_q;
        end else begin
          page_count_q[s2_partition_q] <= s2_page_index + 24'd1;
        end
      end
      if (s2_valid_q && !s2_written) begin
        region_full[s2_partition_q] <= 1'b1;
      end
    end
  end

  always_comb begin
    for (int partition = 0; partition < 16; partition++) begin
      part_count[32*partition +: 32] = {3'd0, page_count_q[partition], partial_q[partition]};
    end
  end

  // ===========================================================================
  // Job queues
  // ===========================================================================

  logic [9:0]  write_job_q   [JOB_DEPTH];
  logic [27:0] address_job_q [JOB_DEPTH];
  logic        write_job_pop;
  logic        address_job_pop;
  logic        write_job_slot;
  logic        address_job_slot;

  // A job is pushed only when its queue held at most one entry at selection
  assign write_job_slot   = (write_jobs_q != 2'd0) & ~write_job_pop;
  assign address_job_slot = (address_jobs_q != 2'd0) & ~address_job_pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_jobs_q   <= 2'd0;
      address_jobs_q <= 2'd0;
    end else begin
      write_jobs_q   <= write_jobs_q + {1'b0, push_job} - {1'b0, write_job_pop};
      address_jobs_q <= address_jobs_q + {1'b0, push_job} - {1'b0, address_job_pop};
    end
  end

  // Shift queues: entry 0 is the head
  always_ff @(posedge clk) begin
    if (write_job_pop) begin
      write_job_q[0] <= write_job_q[1];
    end
    if (push_job) begin
      write_job_q[write_job_slot] <= {s2_partition_q, s2_page_q, s2_fill_q};
    end

    if (address_job_pop) begin
      address_job_q[0] <= address_job_q[1];
    end
    if (push_job) begin
      address_job_q[address_job_slot] <= {s2_partition_q, s2_page_index};
    end
  end

  // ===========================================================================
  // Bank reads
  // ===========================================================================

  logic [2:0]  read_row_q;
  logic [1:0]  group_read_q;
  logic        tag1_valid_q;
  logic        tag1_group_q;
  logic [3:0]  tag1_strobe_q;
  logic        tag1_last_q;
  logic        tag2_valid_q;
  logic        tag2_group_q;
  logic [3:0]  tag2_strobe_q;
  logic        tag2_last_q;
  logic [2:0]  beats_q;

  logic [3:0]  job_partition;
  logic        job_page;
  logic [4:0]  job_fill;
  logic        read_issue;
  logic [3:0]  row_strobe;

  assign {job_partition, job_page, job_fill} = write_job_q[0];

  assign read_issue    = (write_jobs_q != 2'd0)
                       & ({1'b0, beats_q} + {2'd0, tag1_valid_q} + {2'd0, tag2_valid_q} < 4'(BEAT_DEPTH));
  assign write_job_pop = read_issue & (read_row_q == 3'd7);

  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      row_strobe[entry] = (job_fill == 5'd0) | ({read_row_q, 2'(entry)} < job_fill);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_row_q   <= 3'd0;
      group_read_q <= 2'd0;
      tag1_valid_q <= 1'b0;
      tag2_valid_q <= 1'b0;
      page_free    <= 32'd0;
    end else begin
      if (read_issue) begin
        read_row_q <= read_row_q + 3'd1;
      end

      // Each bank group is enabled by its own bit. A variable part-select
      // here was written by Yosys as a select with a negative base, which the
      // simulator evaluates to zero, so group 1 was never read.
      group_read_q[0] <= read_issue & ~job_partition[3];
      group_read_q[1] <= read_issue & job_partition[3];

      tag1_valid_q <= read_issue;
      tag2_valid_q <= tag1_valid_q;

      // Pages refused by the region check are never read
      page_free <= 32'd0;
      if (write_job_pop && job_fill == 5'd0) begin
        page_free[{job_partition, job_page}] <= 1'b1;
      end
      if (s2_valid_q && !s2_written && !s2_flush_q) begin
        page_free[{s2_partition_q, s2_page_q}] <= 1'b1;
      end
    end
  end

  // The four banks of a group are read together
  assign bank_read_enable = {{4{group_read_q[1]}}, {4{group_read_q[0]}}};

  always_ff @(posedge clk) begin
    bank_read_address <= {job_partition[2:0], job_page, read_row_q};
    tag1_group_q      <= job_partition[3];
    tag1_strobe_q     <= row_strobe;
    tag1_last_q       <= read_row_q == 3'd7;
    tag2_group_q      <= tag1_group_q;
    tag2_strobe_q     <= tag1_strobe_q;
    tag2_last_q       <= tag1_last_q;
  end

  // ===========================================================================
  // Beat buffer
  // ===========================================================================

  // Macro read data is valid for one cycle only, so reads are issued against
  // free entries here, counting the two reads still in flight.

  logic [223:0] beat_keys_q   [BEAT_DEPTH];
  logic [3:0]   beat_strobe_q [BEAT_DEPTH];
  logic         beat_last_q   [BEAT_DEPTH];
  logic [1:0]   beat_write_q;
  logic [1:0]   beat_read_q;
  logic [223:0] read_keys;
  logic         beat_pop;

  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      logic [55:0] word;
      word = bank_read_data[64*(4*tag2_group_q + entry) +: 56];
      read_keys[56*entry +: 56] = tag2_strobe_q[entry] ? word : 56'd0;
    end
  end

  assign beat_pop = w_valid & w_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      beats_q      <= 3'd0;
      beat_write_q <= 2'd0;
      beat_read_q  <= 2'd0;
    end else begin
      beats_q      <= beats_q + {2'd0, tag2_valid_q} - {2'd0, beat_pop};
      beat_write_q <= beat_write_q + {1'b0, tag2_valid_q};
      beat_read_q  <= beat_read_q + {1'b0, beat_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (tag2_valid_q) begin
      beat_keys_q[beat_write_q]   <= read_keys;
      beat_strobe_q[beat_write_q] <= tag2_strobe_q;
      beat_last_q[beat_write_q]   <= tag2_last_q;
    end
  end

  assign w_valid = beats_q != 3'd0;
  assign w_last  = w_valid & beat_last_q[beat_read_q];

  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      w_data[64*entry +: 64]  = {8'd0, beat_keys_q[beat_read_q][56*entry +: 56]};
      w_strb[8*entry +: 8]    = {8{beat_strobe_q[beat_read_q][entry]}};
    end
  end

  // ===========================================================================
  // Burst addresses
  // ===========================================================================

  // The address is base + page * 256 + partition * stride, summed in units
  // of 256 bytes over five cycles with one adder whose second operand is a
  // register. A burst takes eight W cycles, so the address of the next burst
  // is ready before its data.

  logic [2:0]  address_step_q;
  logic        address_adding_q;
  logic [31:0] address_sum_q;
  logic [31:0] address_operand_q;
  logic [31:0] address_stride_q;
  logic [3:0]  address_partition_q;

  assign address_job_pop = (address_step_q == 3'd0) & (address_jobs_q != 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      address_step_q   <= 3'd0;
      address_adding_q <= 1'b0;
      aw_valid         <= 1'b0;
    end else begin
      if (address_job_pop) begin
        address_step_q <= 3'd1;
      end else if (address_step_q != 3'd0 && address_step_q != 3'd6) begin
        address_step_q <= address_step_q + 3'd1;
      end else if (aw_valid && aw_ready) begin
        address_step_q <= 3'd0;
      end
      address_adding_q <= address_job_pop | (address_adding_q & address_step_q != 3'd5);
      if (address_step_q == 3'd5) begin
        aw_valid <= 1'b1;
      end else if (aw_ready) begin
        aw_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (address_job_pop) begin
      address_sum_q       <= spill_base[39:8];
      address_operand_q   <= {8'd0, address_job_q[0][23:0]};
      address_stride_q    <= {8'd0, spill_stride[31:8]};
      address_partition_q <= address_job_q[0][27:24];
    end else if (address_adding_q) begin
      address_sum_q       <= address_sum_q + address_operand_q;
      address_operand_q   <= address_partition_q[0] ? address_stride_q : 32'd0;
      address_stride_q    <= {address_stride_q[30:0], 1'b0};
      address_partition_q <= {1'b0, address_partition_q[3:1]};
    end
  end

  assign aw_addr = {address_sum_q, 8'd0};
  assign aw_len  = 8'd7;

  // ===========================================================================
  // Responses and phase state
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding_q <= 4'd0;
      write_error   <= 1'b0;
    end else begin
      outstanding_q <= outstanding_q + {3'd0, push_job} - {3'd0, b_valid};
      write_error   <= b_valid & b_error;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_busy <= 1'b0;
      phase_done <= 1'b0;
    end else begin
      phase_done <= 1'b0;
      if (partition_start) begin
        phase_busy <= 1'b1;
      end else if (phase_busy && flush_finished_q && outstanding_q == 4'd0 && !s2_valid_q) begin
        phase_busy <= 1'b0;
        phase_done <= 1'b1;
      end
    end
  end

endmodule
