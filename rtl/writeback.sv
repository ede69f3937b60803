// ============================================================================
// writeback.sv : sums lane counts per group and writes the result
// ============================================================================

module writeback #(
  parameter int LANES        = 4,
  parameter int READ_LATENCY = 1
) (
  input  logic                   clk,
  input  logic                   rst,

  // Command
  input  logic                   start,
  input  logic [39:8]            base,
  output logic                   busy,
  output logic                   done,
  output logic                   write_error,

  // Count table port of every lane
  output logic                   wb_active,
  output logic                   wb_read,
  output logic [6:0]             wb_read_row,
  output logic                   wb_write,
  output logic [6:0]             wb_write_row,
  input  logic [LANES-1:0][63:0] lane_read_data,

  // AXI write client
  output logic                   aw_valid,
  input  logic                   aw_ready,
  output logic [39:0]            aw_addr,
  output logic [7:0]             aw_len,
  output logic                   w_valid,
  input  logic                   w_ready,
  output logic [255:0]           w_data,
  output logic [31:0]            w_strb,
  output logic                   w_last,
  input  logic                   b_valid,
  input  logic                   b_error
);

  localparam int BURSTS       = 4;
  // Rows between their read and the W channel: the assembly, the held beat
  // and the W register hold twelve. A row's credit returns about ten cycles
  // after its read, when the beat that holds it is taken, so twelve credits
  // keep the reads at one row a cycle and the W beats one every four cycles.
  localparam int ROW_CREDITS  = 12;

  logic                     launch;
  logic                     reading;
  logic [6:0]               next_row;
  logic [3:0]               rows_held;
  logic                     issue;
  logic [READ_LATENCY-1:0]  arrive_pipe;
  logic                     w_fire;

  assign launch = start & ~busy;
  assign w_fire = w_valid & w_ready;

  // ==========================================================================
  // Row reads and zero writes
  // ==========================================================================

  // A row is read only when the assembly, held beat and W registers can hold
  // it, because the table row is zeroed right after the read and the data
  // cannot be read again.
  assign issue = reading & (rows_held != 4'(ROW_CREDITS));

  always_ff @(posedge clk) begin
    if (rst) begin
      reading  <= 1'b0;
      next_row <= '0;
    end else if (launch) begin
      reading  <= 1'b1;
      next_row <= '0;
    end else if (issue) begin
      reading  <= next_row != 7'd127;
      next_row <= next_row + 7'd1;
    end
  end

  // Rows read and not yet sent in a W beat
  always_ff @(posedge clk) begin
    if (rst) begin
      rows_held <= '0;
    end else begin
      rows_held <= rows_held + 4'(issue) - (w_fire ? 4'd4 : 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_read <= 1'b0;
    end else begin
      wb_read <= issue;
    end
  end

  always_ff @(posedge clk) begin
    wb_read_row  <= next_row;
    wb_write_row <= wb_read_row;
  end

  // Read data arrives READ_LATENCY cycles after wb_read. The row is zeroed one
  // cycle after its read, whatever the latency.
  always_ff @(posedge clk) begin
    if (rst) begin
      arrive_pipe <= '0;
    end else begin
      arrive_pipe <= READ_LATENCY'({arrive_pipe, wb_read});
    end
  end

  assign wb_write = arrive_pipe[0];

  // Lane clocks stay enabled through the last zero write
  always_ff @(posedge clk) begin
    if (rst) begin
      wb_active <= 1'b0;
    end else if (launch) begin
      wb_active <= 1'b1;
    end else if (!reading && !wb_read && !wb_write && arrive_pipe == '0) begin
      wb_active <= 1'b0;
    end
  end

  // ==========================================================================
  // Adder tree
  // ==========================================================================

  function automatic logic [31:0] majority(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  logic                   capture_valid;
  logic [LANES-1:0][63:0] capture;
  logic [3:0][63:0]       addend;
  logic                   partial_valid;
  logic [1:0][63:0]       partial;
  logic [63:0]            row_sum;
  logic [1:0]             slot;
  logic [3:0][63:0]       assembly;
  logic                   assembly_full;
  logic                   assembly_move;
  logic [3:0][63:0]       held;
  logic                   held_valid;
  logic                   held_load;
  logic                   w_load;
  logic                   w_enter;

  // Read data is registered first, because the count tables sit at the far
  // ends of the lane channels.
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= arrive_pipe[READ_LATENCY-1];
    end
  end

  always_ff @(posedge clk) begin
    if (arrive_pipe[READ_LATENCY-1]) begin
      capture <= lane_read_data;
    end
  end

  // Lanes that are not built add zero
  always_comb begin
    addend = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      addend[lane] = capture[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= capture_valid;
    end
  end

  // Each half of a row is one 32-bit group count
  if (LANES > 3) begin : g_carry_save

    // Four counts are reduced to two words without carries, and the stage
    // register cuts the carry chain at bit 16, so the latency stays that of
    // three lanes. A full 32-bit chain in each of the two cycles missed setup
    // at placement on the four-lane floor (run 09).
    logic [3:0][1:0][31:0] count;
    logic [1:0][31:0]      first_save;
    logic [1:0][31:0]      first_carry;
    logic [1:0][31:0]      save_word;
    logic [1:0][31:0]      carry_word;
    logic [1:0][16:0]      low_sum;
    logic [1:0][15:0]      save_high;
    logic [1:0][15:0]      carry_high;

    assign count = addend;

    always_comb begin
      for (int half = 0; half < 2; half++) begin
        first_save[half]  = count[0][half] ^ count[1][half] ^ count[2][half];
        first_carry[half] = majority(count[0][half], count[1][half], count[2][half]) << 1;
        save_word[half]   = first_save[half] ^ first_carry[half] ^ count[3][half];
        carry_word[half]  = majority(first_save[half], first_carry[half], count[3][half]) << 1;
      end
    end

    always_ff @(posedge clk) begin
      if (capture_valid) begin
        for (int half = 0; half < 2; half++) begin
          low_sum[half]    <= 17'(save_word[half][15:0]) + 17'(carry_word[half][15:0]);
          save_high[half]  <= save_word[half][31:16];
          carry_high[half] <= carry_word[half][31:16];
        end
      end
    end

    always_comb begin
      for (int half = 0; half < 2; half++) begin
        row_sum[32*half +: 16]      = low_sum[half][15:0];
        row_sum[32*half + 16 +: 16] = save_high[half] + carry_high[half] + 16'(low_sum[half][16]);
      end
    end

  end else begin : g_lane_pairs

    // Lane pairs, then the row sum. partial is declared outside this block,
    // so that the three-lane netlist keeps its register names.
    always_ff @(posedge clk) begin
      if (capture_valid) begin
        for (int half = 0; half < 2; half++) begin
          partial[0][32*half +: 32] <= addend[0][32*half +: 32] + addend[1][32*half +: 32];
          partial[1][32*half +: 32] <= addend[2][32*half +: 32] + addend[3][32*half +: 32];
        end
      end
    end

    always_comb begin
      for (int half = 0; half < 2; half++) begin
        row_sum[32*half +: 32] = partial[0][32*half +: 32] + partial[1][32*half +: 32];
      end
    end

  end

  // ==========================================================================
  // Beat assembly
  // ==========================================================================

  // Rows shift in from the top, so row 4b+j of beat b ends in bits 64j+63:64j.
  // A full assembly moves to the W register, or to the held beat while the W
  // register is taken; the held beat goes to the W register first.
  assign w_load        = ~w_valid | w_ready;
  assign w_enter       = w_load & (held_valid | assembly_full);
  assign assembly_move = assembly_full & (w_load | ~held_valid);
  assign held_load     = assembly_full & (w_load == held_valid);

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      assembly[2:0] <= assembly[3:1];
      assembly[3]   <= row_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || launch) begin
      slot          <= '0;
      assembly_full <= 1'b0;
    end else begin
      if (partial_valid) begin
        slot <= slot + 2'd1;
      end
      if (partial_valid && slot == 2'd3) begin
        assembly_full <= 1'b1;
      end else if (assembly_move) begin
        assembly_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else if (w_load) begin
      held_valid <= held_valid & assembly_full;
    end else begin
      held_valid <= held_valid | assembly_full;
    end
  end

  always_ff @(posedge clk) begin
    if (held_load) begin
      held <= assembly;
    end
  end

  // ==========================================================================
  // AXI write
  // ==========================================================================

  logic [31:0] next_page;
  logic [31:0] aw_page;
  logic [2:0]  bursts_issued;
  logic [4:0]  beat_number;
  logic [2:0]  bursts_answered;

  assign aw_len = 8'd7;
  assign w_strb = '1;

  // All four bursts are requested at once, and their data follows at the row rate.
  always_ff @(posedge clk) begin
    if (rst) begin
      aw_valid      <= 1'b0;
      bursts_issued <= '0;
    end else if (launch) begin
      aw_valid      <= 1'b0;
      bursts_issued <= '0;
    end else if (!aw_valid || aw_ready) begin
      aw_valid <= busy & (bursts_issued != 3'(BURSTS));
      if (busy && bursts_issued != 3'(BURSTS)) begin
        bursts_issued <= bursts_issued + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((!aw_valid || aw_ready) && busy && bursts_issued != 3'(BURSTS)) begin
      aw_page   <= next_page;
      next_page <= next_page + 32'd1;
    end else if (launch) begin
      next_page <= base;
    end
  end

  assign aw_addr = {aw_page, 8'h00};

  always_ff @(posedge clk) begin
    if (rst) begin
      w_valid <= 1'b0;
    end else if (w_load) begin
      w_valid <= held_valid | assembly_full;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || launch) begin
      beat_number <= '0;
    end else if (w_enter) begin
      beat_number <= beat_number + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (w_enter) begin
      w_data <= held_valid ? held : assembly;
      w_last <= beat_number[2:0] == 3'd7;
    end
  end

  // ==========================================================================
  // Responses
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      busy            <= 1'b0;
      done            <= 1'b0;
      write_error     <= 1'b0;
      bursts_answered <= '0;
    end else begin
      done        <= 1'b0;
      write_error <= b_valid & b_error;
      if (launch) begin
        busy            <= 1'b1;
        bursts_answered <= '0;
      end else if (b_valid && busy) begin
        bursts_answered <= bursts_answered + 3'd1;
        if (bursts_answered == 3'(BURSTS - 1)) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

endmodule
