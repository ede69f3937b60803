// ============================================================================
// csr.sv : control and status registers, phase sequencing
// ============================================================================

module csr #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,

  // Register access
  input  logic                   acc_valid,
  input  logic                   acc_write,
  // Byte address bits 1:0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]            acc_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]            acc_write_data,
  output logic                   acc_done,
  output logic [31:0]            acc_read_data,

  // Status toward the register port
  output logic                   core_busy,
  output logic                   core_done,
  output logic                   core_error,

  // Configuration
  output logic [31:0]            hash_seed,
  output logic [39:0]            spill_base,
  output logic [31:0]            spill_stride,
  output logic [39:8]            agg_base,
  output logic [23:0]            agg_count,
  output logic [39:8]            result_base,
  output logic [7:0]             epoch,

  // Commands
  output logic                   partition_start,
  output logic                   pass_start,
  output logic                   clear_start,
  output logic                   writeback_start,
  output logic                   pass_active,

  // Partition phase
  input  logic                   partition_done,
  input  logic [15:0]            region_full,
  input  logic                   keep_error,
  input  logic [511:0]           part_count,

  // Aggregate phase
  input  logic                   pass_quiet,
  input  logic [LANES-1:0]       clear_busy,
  input  logic [LANES-1:0]       stash_overflow,
  input  logic [LANES-1:0]       lane_retire,
  input  logic [LANES-1:0]       lane_holding,
  input  logic                   read_error,

  // Write-back
  input  logic                   writeback_done,
  input  logic                   write_error
);

  // ==========================================================================
  // Address map
  // ==========================================================================

  localparam logic [13:0] ADDR_ID             = 14'h0000;
  localparam logic [13:0] ADDR_CTRL           = 14'h0001;
  localparam logic [13:0] ADDR_STATUS         = 14'h0002;
  localparam logic [13:0] ADDR_ERROR          = 14'h0003;
  localparam logic [13:0] ADDR_SPILL_BASE_LO  = 14'h0004;
  localparam logic [13:0] ADDR_SPILL_BASE_HI  = 14'h0005;
  localparam logic [13:0] ADDR_SPILL_STRIDE   = 14'h0006;
  localparam logic [13:0] ADDR_AGG_BASE_LO    = 14'h0008;
  localparam logic [13:0] ADDR_AGG_BASE_HI    = 14'h0009;
  localparam logic [13:0] ADDR_AGG_COUNT      = 14'h000A;
  localparam logic [13:0] ADDR_AGG_PARTITION  = 14'h000B;
  localparam logic [13:0] ADDR_RESULT_BASE_LO = 14'h000C;
  localparam logic [13:0] ADDR_RESULT_BASE_HI = 14'h000D;
  localparam logic [13:0] ADDR_HASH_SEED      = 14'h000E;
  localparam logic [13:0] ADDR_REGION_FLAGS   = 14'h0010;
  localparam logic [13:0] ADDR_STASH_FLAGS    = 14'h0011;
  localparam logic [9:0]  PAGE_PART_COUNT     = 10'h002;
  localparam logic [10:0] PAGE_LANE           = 11'h006;

  localparam logic [31:0] ID_VALUE = 32'h4E45_4E45;

  logic [13:0] word;
  logic        write_access;
  logic        write_refused;
  logic        write_taken;

  assign word         = acc_address[15:2];
  assign write_access = acc_valid & acc_write;
  assign write_taken  = write_access & ~write_refused;

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  logic [3:0]  agg_partition;
  logic [39:8] spill_base_q;
  logic [31:8] spill_stride_q;

  // Bases and the stride are multiples of 256 bytes
  assign spill_base   = {spill_base_q, 8'd0};
  assign spill_stride = {spill_stride_q, 8'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      spill_base_q   <= '0;
      spill_stride_q <= '0;
      agg_base      <= '0;
      agg_count     <= '0;
      agg_partition <= '0;
      result_base   <= '0;
      hash_seed     <= '0;
    end else if (write_taken) begin
      case (word)
        ADDR_SPILL_BASE_LO:  spill_base_q[31:8]   <= acc_write_data[31:8];
        ADDR_SPILL_BASE_HI:  spill_base_q[39:32]  <= acc_write_data[7:0];
        ADDR_SPILL_STRIDE:   spill_stride_q[31:8] <= acc_write_data[31:8];
        ADDR_AGG_BASE_LO:    agg_base[31:8]     <= acc_write_data[31:8];
        ADDR_AGG_BASE_HI:    agg_base[39:32]    <= acc_write_data[7:0];
        ADDR_AGG_COUNT:      agg_count          <= acc_write_data[23:0];
        ADDR_AGG_PARTITION:  agg_partition      <= acc_write_data[3:0];
        ADDR_RESULT_BASE_LO: result_base[31:8]  <= acc_write_data[31:8];
        ADDR_RESULT_BASE_HI: result_base[39:32] <= acc_write_data[7:0];
        ADDR_HASH_SEED:      hash_seed          <= acc_write_data;
        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Commands and phases
  // ==========================================================================

  logic       partition_busy_q;
  logic       pass_busy_q;
  logic       writeback_busy_q;
  logic       pass_clearing_q;
  logic       clear_seen_q;
  logic       pass_started_q;
  logic       pass_armed_q;
  logic       pass_quiet_q;
  logic       done_q;
  logic       any_clear_busy;
  logic       busy;
  logic       command;
  logic       command_refused;
  logic       start_partition;
  logic       start_pass;
  logic       start_writeback;
  logic       clear_finished;
  logic       pass_finished;
  logic [7:0] epoch_next;

  assign any_clear_busy = |clear_busy;
  assign busy           = partition_busy_q | pass_busy_q | writeback_busy_q | any_clear_busy;

  // More than one start bit in a write starts only the lowest one
  assign command         = write_access & (word == ADDR_CTRL) & (|acc_write_data[2:0]);
  assign command_refused = command & busy;
  assign start_partition = command & ~busy & acc_write_data[0];
  assign start_pass      = command & ~busy & ~acc_write_data[0] & acc_write_data[1];
  assign start_writeback = command & ~busy & ~acc_write_data[0] & ~acc_write_data[1];

  // Epoch 0 marks a cleared slot, so the step after 255 is 1 and needs a table clear
  assign epoch_next = (epoch == 8'd255) ? 8'd1 : epoch + 8'd1;

  // A clear is over once the lanes have raised clear_busy and dropped it again
  assign clear_finished = pass_clearing_q & clear_seen_q & ~any_clear_busy;

  // Completion is judged two cycles after pass_start, once the feeder has gone busy
  assign pass_finished = pass_busy_q & ~pass_clearing_q & pass_armed_q & pass_quiet_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      partition_busy_q <= 1'b0;
      pass_busy_q      <= 1'b0;
      writeback_busy_q <= 1'b0;
      pass_clearing_q  <= 1'b0;
      clear_seen_q     <= 1'b0;
      pass_started_q   <= 1'b0;
      pass_armed_q     <= 1'b0;
      pass_quiet_q     <= 1'b0;
      done_q           <= 1'b0;
      epoch            <= '0;
      partition_start  <= 1'b0;
      pass_start       <= 1'b0;
      clear_start      <= 1'b0;
      writeback_start  <= 1'b0;
    end else begin
      partition_start <= start_partition;
      writeback_start <= start_writeback;
      clear_start     <= start_pass & (epoch == 8'd255);
      pass_start      <= (start_pass & (epoch != 8'd255)) | clear_finished;
      pass_started_q  <= pass_start;
      pass_quiet_q    <= pass_quiet;

      // Partition phase
      if (start_partition) begin
        partition_busy_q <= 1'b1;
      end else if (partition_done) begin
        partition_busy_q <= 1'b0;
      end

      // Pass, with the table clear at the epoch wrap
      if (start_pass) begin
        epoch           <= epoch_next;
        pass_busy_q     <= 1'b1;
        pass_clearing_q <= epoch == 8'd255;
        clear_seen_q    <= 1'b0;
        pass_armed_q    <= 1'b0;
      end else begin
        if (clear_finished) begin
          pass_clearing_q <= 1'b0;
        end
        if (any_clear_busy) begin
          clear_seen_q <= 1'b1;
        end
        if (pass_started_q) begin
          pass_armed_q <= 1'b1;
        end
        if (pass_finished) begin
          pass_busy_q <= 1'b0;
        end
      end

      // Write-back
      if (start_writeback) begin
        writeback_busy_q <= 1'b1;
      end else if (writeback_done) begin
        writeback_busy_q <= 1'b0;
      end

      // Done flag
      if (start_partition || start_pass || start_writeback) begin
        done_q <= 1'b0;
      end else if (partition_done || pass_finished || writeback_done) begin
        done_q <= 1'b1;
      end
    end
  end

  assign pass_active = pass_busy_q;

  // Write refused while busy
  // A register that the running phase reads keeps its value, and the
  // refusal sets ERROR.WRITE_BUSY. The table clear after a core reset and
  // the write-back take every write.
  always_comb begin
    case (word)
      ADDR_SPILL_BASE_LO,
      ADDR_SPILL_BASE_HI,
      ADDR_SPILL_STRIDE:  write_refused = write_access & partition_busy_q;
      ADDR_AGG_PARTITION: write_refused = write_access & pass_busy_q;
      ADDR_HASH_SEED:     write_refused = write_access & (partition_busy_q | pass_busy_q);
      default:            write_refused = 1'b0;
    endcase
  end

  // ==========================================================================
  // Error and flag registers
  // ==========================================================================

  logic [6:0]  error_q;
  logic [6:0]  error_set;
  logic [6:0]  error_clear;
  logic [15:0] region_flags_q;
  logic [15:0] region_clear;
  logic [15:0] stash_flags_q;
  logic [15:0] stash_clear;
  logic [15:0] stash_set;
  logic        stash_event;

  assign stash_event = |stash_overflow;
  assign stash_set   = stash_event ? (16'd1 << agg_partition) : 16'd0;

  assign error_set[0] = write_error;
  assign error_set[1] = read_error;
  assign error_set[2] = |region_full;
  assign error_set[3] = stash_event;
  assign error_set[4] = command_refused;
  assign error_set[5] = keep_error;
  assign error_set[6] = write_refused;

  // Write one to clear; an event in the same cycle wins
  assign error_clear  = (write_access && word == ADDR_ERROR)        ? acc_write_data[6:0]  : '0;
  assign region_clear = (write_access && word == ADDR_REGION_FLAGS) ? acc_write_data[15:0] : '0;
  assign stash_clear  = (write_access && word == ADDR_STASH_FLAGS)  ? acc_write_data[15:0] : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      error_q        <= '0;
      region_flags_q <= '0;
      stash_flags_q  <= '0;
    end else begin
      error_q        <= (error_q & ~error_clear) | error_set;
      region_flags_q <= (region_flags_q & ~region_clear) | region_full;
      stash_flags_q  <= (stash_flags_q & ~stash_clear) | stash_set;
    end
  end

  // ==========================================================================
  // Lane counters
  // ==========================================================================

  logic [LANES-1:0]       retire_q;
  logic [LANES-1:0]       holding_q;
  logic [LANES-1:0][31:0] lane_pairs_q;
  logic [LANES-1:0][31:0] lane_busy_q;

  // Inputs are registered first because the lanes sit far from the registers.
  always_ff @(posedge clk) begin
    if (rst) begin
      retire_q  <= '0;
      holding_q <= '0;
    end else begin
      retire_q  <= lane_retire;
      holding_q <= lane_holding;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst || start_pass) begin
        lane_pairs_q[lane] <= '0;
        lane_busy_q[lane]  <= '0;
      end else begin
        lane_pairs_q[lane] <= lane_pairs_q[lane] + 32'(retire_q[lane]);
        lane_busy_q[lane]  <= lane_busy_q[lane] + 32'(holding_q[lane]);
      end
    end
  end

  // ==========================================================================
  // Read mux
  // ==========================================================================

  logic [31:0] status_value;
  logic [31:0] read_value;
  logic [1:0]  lane_index;

  assign status_value = {8'd0, epoch, 7'd0, done_q, 3'd0, any_clear_busy,
                         writeback_busy_q, pass_busy_q, partition_busy_q, busy};
  assign lane_index   = word[2:1];

  always_comb begin
    read_value = '0;
    if (word[13:4] == PAGE_PART_COUNT) begin
      read_value = part_count[32*word[3:0] +: 32];
    end else if (word[13:3] == PAGE_LANE) begin
      if (32'(lane_index) < LANES) begin
        read_value = word[0] ? lane_busy_q[lane_index] : lane_pairs_q[lane_index];
      end
    end else begin
      case (word)
        ADDR_ID:             read_value = ID_VALUE;
        ADDR_STATUS:         read_value = status_value;
        ADDR_ERROR:          read_value = {25'd0, error_q};
        ADDR_SPILL_BASE_LO:  read_value = {spill_base_q[31:8], 8'd0};
        ADDR_SPILL_BASE_HI:  read_value = {24'd0, spill_base_q[39:32]};
        ADDR_SPILL_STRIDE:   read_value = {spill_stride_q, 8'd0};
        ADDR_AGG_BASE_LO:    read_value = {agg_base[31:8], 8'd0};
        ADDR_AGG_BASE_HI:    read_value = {24'd0, agg_base[39:32]};
        ADDR_AGG_COUNT:      read_value = {8'd0, agg_count};
        ADDR_AGG_PARTITION:  read_value = {28'd0, agg_partition};
        ADDR_RESULT_BASE_LO: read_value = {result_base[31:8], 8'd0};
        ADDR_RESULT_BASE_HI: read_value = {24'd0, result_base[39:32]};
        ADDR_HASH_SEED:      read_value = hash_seed;
        ADDR_REGION_FLAGS:   read_value = {16'd0, region_flags_q};
        ADDR_STASH_FLAGS:    read_value = {16'd0, stash_flags_q};
        default:             read_value = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_done <= 1'b0;
    end else begin
      acc_done <= acc_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_valid) begin
      acc_read_data <= acc_write ? '0 : read_value;
    end
  end

  // ==========================================================================
  // Status toward clk_reg
  // ==========================================================================

  // Registered here so that each synchronizer sees a single flop
  always_ff @(posedge clk) begin
    if (rst) begin
      core_busy  <= 1'b0;
      core_done  <= 1'b0;
      core_error <= 1'b0;
    end else begin
      core_busy  <= busy;
      core_done  <= done_q;
      core_error <= |error_q;
    end
  end

endmodule
