--- a/tb/nene_tb_pkg.sv
+++ b/tb/nene_tb_pkg.sv
@@ -50,6 +50,7 @@
   localparam logic [31:0] ERROR_STASH_FULL   = 32'h08;
   localparam logic [31:0] ERROR_COMMAND_BUSY = 32'h10;
   localparam logic [31:0] ERROR_STREAM_KEEP  = 32'h20;
+  localparam logic [31:0] ERROR_WRITE_BUSY   = 32'h40;
 
   // ==========================================================================
   // Sizes
--- a/tb/nene_dau_tb.sv
+++ b/tb/nene_dau_tb.sv
@@ -2339,6 +2339,359 @@
 
 
   // ==========================================================================
+  // write_busy: configuration writes refused in the phase that reads them
+  // ==========================================================================
+
+  typedef enum int {
+    PHASE_IDLE,
+    PHASE_PARTITION,
+    PHASE_PASS,
+    PHASE_PASS_CLEAR,
+    PHASE_WRITEBACK,
+    PHASE_RESET_CLEAR
+  } busy_phase_t;
+
+  localparam int GUARDED = 5;
+  localparam int GUARD_AGG_PARTITION = 3;
+
+  localparam logic [15:0] GUARDED_ADDRESS [GUARDED] = '{
+    REG_SPILL_BASE_LO, REG_SPILL_BASE_HI, REG_SPILL_STRIDE, REG_AGG_PARTITION, REG_HASH_SEED
+  };
+  localparam logic [31:0] GUARDED_MASK [GUARDED] = '{
+    32'hFFFF_FF00, 32'h0000_00FF, 32'hFFFF_FF00, 32'h0000_000F, 32'hFFFF_FFFF
+  };
+
+  logic [31:0] guarded_before   [GUARDED];
+  logic [31:0] guarded_expected [GUARDED];
+  int          guarded_refused;
+
+  function automatic string guarded_name(input int register);
+    case (register)
+      0:       return "SPILL_BASE_LO";
+      1:       return "SPILL_BASE_HI";
+      2:       return "SPILL_STRIDE";
+      3:       return "AGG_PARTITION";
+      default: return "HASH_SEED";
+    endcase
+  endfunction
+
+  function automatic string phase_name(input busy_phase_t phase);
+    case (phase)
+      PHASE_IDLE:       return "idle state";
+      PHASE_PARTITION:  return "partition phase";
+      PHASE_PASS:       return "pass";
+      PHASE_PASS_CLEAR: return "epoch wrap clear";
+      PHASE_WRITEBACK:  return "write-back";
+      default:          return "reset clear";
+    endcase
+  endfunction
+
+  // Each register is refused only in the phase that reads it
+  function automatic bit write_refused(input int register, input busy_phase_t phase);
+    bit in_pass;
+    in_pass = phase == PHASE_PASS || phase == PHASE_PASS_CLEAR;
+    case (register)
+      0, 1, 2:             return phase == PHASE_PARTITION;
+      GUARD_AGG_PARTITION: return in_pass;
+      default:             return phase == PHASE_PARTITION || in_pass;
+    endcase
+  endfunction
+
+  // STATUS bits 4:0 of each phase
+  function automatic logic [4:0] phase_status(input busy_phase_t phase);
+    case (phase)
+      PHASE_IDLE:       return 5'b00000;
+      PHASE_PARTITION:  return 5'b00011;
+      PHASE_PASS:       return 5'b00101;
+      PHASE_PASS_CLEAR: return 5'b10101;
+      PHASE_WRITEBACK:  return 5'b01001;
+      default:          return 5'b10001;
+    endcase
+  endfunction
+
+  task automatic expect_phase(input string what, input busy_phase_t phase);
+    logic [31:0] status;
+    reg_read(REG_STATUS, status);
+    check(status[4:0] == phase_status(phase),
+          $sformatf("%s: STATUS %h, expected the %s", what, status, phase_name(phase)));
+  endtask
+
+  task automatic guarded_snapshot(input int first, input int last);
+    /*verilator unroll_disable*/
+    for (int register = first; register <= last; register++) begin
+      reg_read(GUARDED_ADDRESS[register], guarded_before[register]);
+    end
+  endtask
+
+  // One write with random bits outside the field, then ERROR at once
+  task automatic guarded_write(input int register, input busy_phase_t phase);
+    logic [31:0] mask;
+    logic [31:0] field;
+    bit          refused;
+    mask    = GUARDED_MASK[register];
+    field   = (guarded_before[register] ^ $urandom ^ (mask & -mask)) & mask;
+    refused = write_refused(register, phase);
+    if (field == guarded_before[register]) begin
+      field ^= mask & -mask;
+    end
+    reg_write(GUARDED_ADDRESS[register], field | ($urandom & ~mask));
+    guarded_expected[register] = refused ? guarded_before[register] : field;
+    if (refused) begin
+      expected_error |= ERROR_WRITE_BUSY;
+      guarded_refused++;
+    end
+    reg_expect(REG_ERROR, expected_error,
+               $sformatf("ERROR after a write to %s in the %s", guarded_name(register), phase_name(phase)));
+  endtask
+
+  task automatic guarded_read_back(input string what, input int first, input int last);
+    /*verilator unroll_disable*/
+    for (int register = first; register <= last; register++) begin
+      reg_expect(GUARDED_ADDRESS[register], guarded_expected[register],
+                 $sformatf("%s: %s", what, guarded_name(register)));
+    end
+  endtask
+
+  // Served writes go back to the values that the bench keeps
+  task automatic guarded_restore(input int first, input int last);
+    /*verilator unroll_disable*/
+    for (int register = first; register <= last; register++) begin
+      if (guarded_expected[register] != guarded_before[register]) begin
+        reg_write(GUARDED_ADDRESS[register], guarded_before[register]);
+      end
+    end
+  endtask
+
+  task automatic clear_write_busy(input string what);
+    reg_write(REG_ERROR, ERROR_WRITE_BUSY);
+    expected_error &= ~ERROR_WRITE_BUSY;
+    reg_expect(REG_ERROR, expected_error, {what, ": ERROR after the clear"});
+  endtask
+
+  // All five registers in a phase that the caller holds, the flag cleared
+  // after each refused write
+  task automatic held_phase_writes(input busy_phase_t phase);
+    string what;
+    what = $sformatf("writes in the %s", phase_name(phase));
+    expect_phase({what, ", before"}, phase);
+    guarded_snapshot(0, GUARDED - 1);
+    guarded_refused = 0;
+    /*verilator unroll_disable*/
+    for (int register = 0; register < GUARDED; register++) begin
+      guarded_write(register, phase);
+      if (expected_error & ERROR_WRITE_BUSY) begin
+        clear_write_busy($sformatf("%s, %s", what, guarded_name(register)));
+      end
+    end
+    expect_phase({what, ", after"}, phase);
+    guarded_read_back(what, 0, GUARDED - 1);
+    $display("write_busy: %s, %0d of %0d refused", what, guarded_refused, GUARDED);
+  endtask
+
+  // Zero-length passes, one per access, up to the pass before the wrap.
+  // Such a pass ends within the access that started it.
+  task automatic passes_to_wrap();
+    logic [31:0] status;
+    reg_write(REG_AGG_COUNT, 32'h0);
+    while (expected_epoch != 255) begin
+      reg_write(REG_CTRL, START_PASS);
+      expected_epoch++;
+    end
+    wait_idle(status, 2000);
+    check(status[23:16] == 8'd255, $sformatf("EPOCH %0d before the wrap", status[23:16]));
+    reg_expect(REG_ERROR, expected_error, "ERROR before the wrap");
+  endtask
+
+  // One write fits in the clear at the wrap, with the ERROR and STATUS reads
+  // behind it
+  task automatic wrap_clear_write(input int register);
+    string what;
+    what = {"write to ", guarded_name(register), " in the epoch wrap clear"};
+    passes_to_wrap();
+    guarded_snapshot(register, register);
+    guarded_refused = 0;
+    reg_write(REG_CTRL, START_PASS);
+    expected_epoch = 1;
+    guarded_write(register, PHASE_PASS_CLEAR);
+    expect_phase(what, PHASE_PASS_CLEAR);
+    wait_done(what);
+    guarded_read_back(what, register, register);
+    if (expected_error & ERROR_WRITE_BUSY) begin
+      clear_write_busy(what);
+    end
+    guarded_restore(register, register);
+    $display("write_busy: %s, %0d of 1 refused", what, guarded_refused);
+  endtask
+
+  // The write lands in the clear that follows the reset
+  task automatic reset_clear_write(input int register, input bit power_up);
+    string what;
+    what = {"write to ", guarded_name(register), " in the reset clear"};
+    if (power_up) begin
+      start_up(16, 4);
+    end else begin
+      core_reset(16);
+    end
+    guarded_before[register] = '0;
+    guarded_refused          = 0;
+    guarded_write(register, PHASE_RESET_CLEAR);
+    expect_phase(what, PHASE_RESET_CLEAR);
+    wait_clear();
+    guarded_read_back(what, register, register);
+    $display("write_busy: %s, %0d of 1 refused", what, guarded_refused);
+  endtask
+
+  task automatic run_write_busy();
+    logic [39:0] base;
+    int          count;
+    int          partition;
+    int          other;
+    watchdog_cycles = 400000;
+
+    // Reset clear after power-up and after core resets
+    /*verilator unroll_disable*/
+    for (int register = 0; register < GUARDED; register++) begin
+      reset_clear_write(register, register == 0);
+    end
+
+    // Idle
+    random_configuration(32'h1000);
+    held_phase_writes(PHASE_IDLE);
+    guarded_restore(0, GUARDED - 1);
+
+    // Partition phase, held by the W channel
+    random_configuration(32'h1000);
+    u_memory.w_hold = 1'b1;
+    start_partition();
+    push_random_beats(200, 10, 0, 1'b1);
+    repeat (200) @(posedge clk);
+    held_phase_writes(PHASE_PARTITION);
+
+    // ERROR.WRITE_BUSY and status_error, with the accesses around a clear
+    // as close as the port allows: a clear right after the refused write,
+    // and a refused write right after a clear
+    reg_write(REG_HASH_SEED, ~seed);
+    expected_error |= ERROR_WRITE_BUSY;
+    check_status_pins("refused write");
+    reg_write(REG_ERROR, ~ERROR_WRITE_BUSY);
+    reg_expect(REG_ERROR, ERROR_WRITE_BUSY, "ERROR after a write of 1 to the other bits");
+    reg_write(REG_ERROR, ERROR_WRITE_BUSY);
+    expected_error &= ~ERROR_WRITE_BUSY;
+    reg_expect(REG_ERROR, expected_error, "ERROR cleared after a refused write");
+    check_status_pins("WRITE_BUSY cleared");
+    reg_write(REG_SPILL_STRIDE, 32'h0);
+    reg_write(REG_ERROR, ERROR_WRITE_BUSY);
+    reg_expect(REG_ERROR, 32'h0, "ERROR cleared in the access after a refused write");
+    reg_write(REG_SPILL_BASE_HI, ~spill_base[39:32]);
+    reg_expect(REG_ERROR, ERROR_WRITE_BUSY, "ERROR after a refused write");
+    reg_write(REG_ERROR, ERROR_WRITE_BUSY);
+    reg_write(REG_HASH_SEED, seed ^ 32'h8000_0001);
+    reg_expect(REG_ERROR, ERROR_WRITE_BUSY, "ERROR after a refused write right after a clear");
+    reg_expect(REG_SPILL_BASE_HI, {24'h0, spill_base[39:32]}, "SPILL_BASE_HI after refused writes");
+    reg_expect(REG_SPILL_STRIDE, spill_stride, "SPILL_STRIDE after refused writes");
+    reg_expect(REG_HASH_SEED, seed, "HASH_SEED after refused writes");
+    clear_write_busy("clear and refusal in turn");
+    u_memory.w_hold = 1'b0;
+    wait_done("partition phase with refused writes");
+    check_partition("partition phase with refused writes");
+    guarded_restore(0, GUARDED - 1);
+
+    // Pass, held at its first read beat
+    pause_reads_at(1);
+    start_pass(spill_base, expected_part_count[0], 0);
+    wait_read_beats(1);
+    held_phase_writes(PHASE_PASS);
+    pause_reads_at(-1);
+    wait_done("pass with refused writes");
+    check_pass("pass with refused writes", spill_base, expected_part_count[0], 0, 0);
+    guarded_restore(0, GUARDED - 1);
+
+    // Write-back, held at its first beat
+    u_memory.clear_records();
+    u_memory.w_hold = 1'b1;
+    reg_write(REG_CTRL, START_WRITEBACK);
+    held_phase_writes(PHASE_WRITEBACK);
+    u_memory.w_hold = 1'b0;
+    wait_done("write-back with writes");
+    /*verilator unroll_disable*/
+    for (int row = 0; row < 128; row++) begin
+      check(u_memory.read_qword({result_base[39:8], 8'h00} + 40'(8 * row))
+            === {32'(expected_counts[2 * row + 1]), 32'(expected_counts[2 * row])},
+            $sformatf("write-back with writes: row %0d differs", row));
+    end
+    /*verilator unroll_disable*/
+    for (int group = 0; group < GROUPS; group++) begin
+      expected_counts[group] = 0;
+    end
+    guarded_restore(0, GUARDED - 1);
+
+    // Clear at five epoch wraps
+    /*verilator unroll_disable*/
+    for (int register = 0; register < GUARDED; register++) begin
+      wrap_clear_write(register);
+    end
+
+    // HASH_SEED refused in the middle of the stream; spill and counts as
+    // the model gives them
+    load_stream_case("stream_tail");
+    configure();
+    u_stream.valid_percent = 10;
+    start_partition();
+    push_case_stream();
+    while (u_stream.accepted_beats < int'(case_params[1]) / 3) begin
+      @(posedge clk);
+    end
+    reg_write(REG_HASH_SEED, seed ^ 32'h0101_0101);
+    check(u_stream.accepted_beats < int'(case_params[1]), "stream_tail: the stream ended before the refused write");
+    expected_error |= ERROR_WRITE_BUSY;
+    wait_done("stream_tail with a refused seed");
+    u_stream.valid_percent = 100;
+    check_partition("stream_tail with a refused seed");
+    check_case_spill("stream_tail with a refused seed");
+    clear_write_busy("stream_tail");
+    aggregate_pass("stream_tail pass 0", spill_base, expected_part_count[0], 0, 0);
+    writeback("stream_tail write-back 0");
+    check_case_result("stream_tail write-back 0", 0);
+
+    // HASH_SEED refused in the middle of a pass
+    load_pass_case("same_bucket", 40'h0, base, count);
+    seed = case_params[0];
+    reg_write(REG_HASH_SEED, seed);
+    pause_reads_at(5);
+    start_pass(base, count, int'(case_params[3]));
+    wait_read_beats(5);
+    reg_write(REG_HASH_SEED, ~seed);
+    expected_error |= ERROR_WRITE_BUSY;
+    pause_reads_at(-1);
+    wait_done("same_bucket with a refused seed");
+    check_pass("same_bucket with a refused seed", base, count, int'(case_params[3]), 0);
+    writeback("same_bucket with a refused seed");
+    check_pass_case_result("same_bucket with a refused seed");
+    clear_write_busy("same_bucket");
+
+    // AGG_PARTITION refused before the stash overflows; the flag is that of
+    // the partition that the pass started with
+    load_pass_case("stash_13", 40'h0, base, count);
+    seed      = case_params[0];
+    partition = int'(case_params[3]);
+    other     = (partition + 7) % PARTITIONS;
+    reg_write(REG_HASH_SEED, seed);
+    pause_reads_at(2);
+    start_pass(base, count, partition);
+    wait_read_beats(2);
+    reg_write(REG_AGG_PARTITION, 32'(other));
+    expected_error |= ERROR_WRITE_BUSY;
+    reg_expect(REG_AGG_PARTITION, 32'(partition), "AGG_PARTITION in the stash_13 pass");
+    pause_reads_at(-1);
+    wait_done("stash_13 with a refused partition");
+    check_pass("stash_13 with a refused partition", base, count, partition, 1);
+    reg_expect(REG_STASH_FLAGS, 32'h1 << partition, "STASH_FLAGS after a refused partition");
+    writeback("stash_13 with a refused partition");
+    check_status_pins("write_busy end");
+  endtask
+
+
+  // ==========================================================================
   // Run selection
   // ==========================================================================
 
@@ -2373,6 +2726,7 @@
       "reset_reg":  run_reset_reg();
       "reset_min":  run_reset_min();
       "review":     run_review();
+      "write_busy": run_write_busy();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
 
