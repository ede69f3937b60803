// ============================================================================
// axi_memory_slave.sv : AXI4 slave memory with back-pressure and errors
// ============================================================================

`timescale 1ns/1ps

module axi_memory_slave (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         awvalid,
  output logic         awready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic         arvalid,
  output logic         arready,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  // ==========================================================================
  // Settings, written by the test
  // ==========================================================================

  int  aw_ready_percent;
  int  w_ready_percent;
  int  ar_ready_percent;
  int  r_valid_percent;
  int  b_latency;
  int  b_latency_spread;
  int  r_latency;
  int  r_latency_spread;
  bit  w_hold;
  int  r_beat_limit;
  bit  b_error_at [int];
  bit  r_error_at [int];

  // ==========================================================================
  // Memory and records, read by the test
  // ==========================================================================

  logic [63:0] memory      [logic [36:0]];
  int          write_count [logic [36:0]];
  logic [7:0]  write_bytes [logic [36:0]];

  logic [39:0] aw_log_addr [$];
  logic [7:0]  aw_log_len  [$];
  logic [39:0] ar_log_addr [$];
  logic [7:0]  ar_log_len  [$];
  logic [39:0] r_error_addr [$];

  int          cycle;
  int          write_bursts;
  int          read_beats;
  int          writes_outstanding;
  int          reads_outstanding;
  int          b_count;
  int          protocol_errors;

  // ==========================================================================
  // Internal state
  // ==========================================================================

  typedef struct {
    logic [39:0] addr;
    logic [7:0]  len;
    int          due;
  } burst_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0]  strb;
    logic         last;
  } write_beat_t;

  typedef struct {
    int         due;
    logic [1:0] resp;
  } response_t;

  burst_t      aw_pending [$];
  write_beat_t w_pending  [$];
  response_t   b_pending  [$];
  burst_t      ar_pending [$];
  int          w_beat_index;
  int          r_beat_index;
  int          reset_cycles;

  bit          aw_stalled;
  logic [39:0] aw_stalled_addr;
  logic [7:0]  aw_stalled_len;
  bit          w_stalled;
  logic [255:0] w_stalled_data;
  logic [31:0] w_stalled_strb;
  logic        w_stalled_last;
  bit          ar_stalled;
  logic [39:0] ar_stalled_addr;
  logic [7:0]  ar_stalled_len;

  initial begin
    aw_ready_percent   = 100;
    w_ready_percent    = 100;
    ar_ready_percent   = 100;
    r_valid_percent    = 100;
    b_latency          = 20;
    b_latency_spread   = 0;
    r_latency          = 10;
    r_latency_spread   = 0;
    w_hold             = 1'b0;
    r_beat_limit       = -1;
    cycle              = 0;
    write_bursts       = 0;
    read_beats         = 0;
    writes_outstanding = 0;
    reads_outstanding  = 0;
    b_count            = 0;
    protocol_errors    = 0;
    w_beat_index       = 0;
    r_beat_index       = 0;
    reset_cycles       = 0;
    aw_stalled         = 1'b0;
    w_stalled          = 1'b0;
    ar_stalled         = 1'b0;
    awready            = 1'b0;
    wready             = 1'b0;
    arready            = 1'b0;
    bvalid             = 1'b0;
    bresp              = 2'b00;
    rvalid             = 1'b0;
    rresp              = 2'b00;
    rlast              = 1'b0;
    rdata              = '0;
  end

  // ==========================================================================
  // Access helpers
  // ==========================================================================

  // Unwritten memory reads as a distinct key per address, so a pair that the
  // design should ignore is counted if it is not.
  function automatic logic [63:0] read_qword(input logic [39:0] address);
    logic [36:0] index;
    index = address[39:3];
    if (memory.exists(index)) begin
      return memory[index];
    end
    return {8'hA5, 19'h5A5A5, index};
  endfunction

  function automatic void write_qword(input logic [39:0] address, input logic [63:0] data);
    memory[address[39:3]] = data;
  endfunction

  function automatic logic [255:0] read_beat(input logic [39:0] address);
    logic [255:0] beat;
    for (int pair = 0; pair < 4; pair++) begin
      beat[64*pair +: 64] = read_qword({address[39:5], 5'b0} + 40'(8 * pair));
    end
    return beat;
  endfunction

  function automatic void write_beat(input logic [39:0] address, input logic [255:0] data);
    for (int pair = 0; pair < 4; pair++) begin
      write_qword({address[39:5], 5'b0} + 40'(8 * pair), data[64*pair +: 64]);
    end
  endfunction

  function automatic void clear_records();
    write_count.delete();
    write_bytes.delete();
    aw_log_addr.delete();
    aw_log_len.delete();
    ar_log_addr.delete();
    ar_log_len.delete();
    r_error_addr.delete();
    b_error_at.delete();
    r_error_at.delete();
    write_bursts = 0;
    read_beats   = 0;
    b_count      = 0;
  endfunction

  function automatic void fail(input string message);
    protocol_errors++;
    $display("BENCH FAIL axi slave at cycle %0d: %s", cycle, message);
    $error("axi slave: %s", message);
  endfunction

  // ==========================================================================
  // Channel logic
  // ==========================================================================

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (!rst_n) begin
      // Interface reset: drop every transaction in flight
      reset_cycles++;
      aw_pending.delete();
      w_pending.delete();
      b_pending.delete();
      ar_pending.delete();
      w_beat_index       = 0;
      r_beat_index       = 0;
      writes_outstanding = 0;
      reads_outstanding  = 0;
      aw_stalled         = 1'b0;
      w_stalled          = 1'b0;
      ar_stalled         = 1'b0;
      awready <= 1'b0;
      wready  <= 1'b0;
      arready <= 1'b0;
      bvalid  <= 1'b0;
      rvalid  <= 1'b0;
      rlast   <= 1'b0;

      // The design sees its reset within three cycles of rst_n
      if (reset_cycles >= 4 && (awvalid || wvalid || arvalid || bready || rready)) begin
        fail("valid or ready high while the core is in reset");
      end
    end else begin
      reset_cycles = 0;

      // Payload held while valid waits
      if (aw_stalled && !(awvalid && awaddr == aw_stalled_addr && awlen == aw_stalled_len)) begin
        fail("AW changed or dropped before awready");
      end
      if (w_stalled && !(wvalid && wdata == w_stalled_data && wstrb == w_stalled_strb && wlast == w_stalled_last)) begin
        fail("W changed or dropped before wready");
      end
      if (ar_stalled && !(arvalid && araddr == ar_stalled_addr && arlen == ar_stalled_len)) begin
        fail("AR changed or dropped before arready");
      end
      aw_stalled      = awvalid && !awready;
      aw_stalled_addr = awaddr;
      aw_stalled_len  = awlen;
      w_stalled       = wvalid && !wready;
      w_stalled_data  = wdata;
      w_stalled_strb  = wstrb;
      w_stalled_last  = wlast;
      ar_stalled      = arvalid && !arready;
      ar_stalled_addr = araddr;
      ar_stalled_len  = arlen;

      // Write address
      if (awvalid && awready) begin
        burst_t burst;
        burst.addr = awaddr;
        burst.len  = awlen;
        burst.due  = 0;
        aw_pending.push_back(burst);
        aw_log_addr.push_back(awaddr);
        aw_log_len.push_back(awlen);
        writes_outstanding++;
        if (writes_outstanding > 8) begin
          fail($sformatf("%0d writes outstanding", writes_outstanding));
        end
        if (awaddr[4:0] != 5'b0) begin
          fail($sformatf("AW address %h not beat aligned", awaddr));
        end
        if (int'(awaddr[11:0]) + 32 * (int'(awlen) + 1) > 4096) begin
          fail($sformatf("AW burst at %h len %0d crosses 4 KB", awaddr, awlen));
        end
      end

      // Write data
      if (wvalid && wready) begin
        write_beat_t beat;
        beat.data = wdata;
        beat.strb = wstrb;
        beat.last = wlast;
        w_pending.push_back(beat);
      end

      // Commit data beats in address order
      while (aw_pending.size() > 0 && w_pending.size() > 0) begin
        write_beat_t beat;
        logic [39:0] address;
        beat    = w_pending.pop_front();
        address = aw_pending[0].addr + 40'(32 * w_beat_index);
        for (int pair = 0; pair < 4; pair++) begin
          logic [36:0] index;
          logic [7:0]  strobe;
          logic [63:0] old_data;
          index  = address[39:3] + 37'(pair);
          strobe = beat.strb[8*pair +: 8];
          if (strobe != 8'h00) begin
            old_data = memory.exists(index) ? memory[index] : 64'h0;
            for (int byte_index = 0; byte_index < 8; byte_index++) begin
              if (strobe[byte_index]) begin
                old_data[8*byte_index +: 8] = beat.data[64*pair + 8*byte_index +: 8];
              end
            end
            memory[index] = old_data;
            if (write_count.exists(index)) begin
              write_count[index] = write_count[index] + 1;
              write_bytes[index] = write_bytes[index] | strobe;
            end else begin
              write_count[index] = 1;
              write_bytes[index] = strobe;
            end
          end
        end
        if (beat.last != (w_beat_index == int'(aw_pending[0].len))) begin
          fail($sformatf("WLAST %0b on beat %0d of a burst of %0d", beat.last, w_beat_index, aw_pending[0].len + 1));
        end
        if (w_beat_index == int'(aw_pending[0].len)) begin
          response_t response;
          response.due  = cycle + b_latency + (b_latency_spread > 0 ? $urandom_range(b_latency_spread) : 0);
          response.resp = b_error_at.exists(write_bursts) ? 2'b10 : 2'b00;
          b_pending.push_back(response);
          write_bursts++;
          void'(aw_pending.pop_front());
          w_beat_index = 0;
        end else begin
          w_beat_index++;
        end
      end

      // Write response
      if (bvalid && bready) begin
        writes_outstanding--;
        b_count++;
      end
      if (!bvalid || bready) begin
        if (b_pending.size() > 0 && b_pending[0].due <= cycle) begin
          response_t response;
          response = b_pending.pop_front();
          bvalid <= 1'b1;
          bresp  <= response.resp;
        end else begin
          bvalid <= 1'b0;
        end
      end

      // Read address
      if (arvalid && arready) begin
        burst_t burst;
        burst.addr = araddr;
        burst.len  = arlen;
        burst.due  = cycle + r_latency + (r_latency_spread > 0 ? $urandom_range(r_latency_spread) : 0);
        ar_pending.push_back(burst);
        ar_log_addr.push_back(araddr);
        ar_log_len.push_back(arlen);
        reads_outstanding++;
        if (reads_outstanding > 8) begin
          fail($sformatf("%0d reads outstanding", reads_outstanding));
        end
        if (araddr[4:0] != 5'b0) begin
          fail($sformatf("AR address %h not beat aligned", araddr));
        end
        if (int'(araddr[11:0]) + 32 * (int'(arlen) + 1) > 4096) begin
          fail($sformatf("AR burst at %h len %0d crosses 4 KB", araddr, arlen));
        end
      end

      // Read data
      if (rvalid && rready && rlast) begin
        reads_outstanding--;
      end
      if (!rvalid || rready) begin
        if (ar_pending.size() > 0 && ar_pending[0].due <= cycle
            && (r_beat_limit < 0 || read_beats < r_beat_limit)
            && int'($urandom_range(99)) < r_valid_percent) begin
          logic [39:0] address;
          address = ar_pending[0].addr + 40'(32 * r_beat_index);
          rdata  <= read_beat(address);
          rvalid <= 1'b1;
          rlast  <= (r_beat_index == int'(ar_pending[0].len));
          if (r_error_at.exists(read_beats)) begin
            rresp <= 2'b10;
            r_error_addr.push_back(address);
          end else begin
            rresp <= 2'b00;
          end
          read_beats++;
          if (r_beat_index == int'(ar_pending[0].len)) begin
            void'(ar_pending.pop_front());
            r_beat_index = 0;
          end else begin
            r_beat_index++;
          end
        end else begin
          rvalid <= 1'b0;
          rlast  <= 1'b0;
        end
      end

      // Ready back-pressure
      awready <= int'($urandom_range(99)) < aw_ready_percent;
      wready  <= !w_hold && int'($urandom_range(99)) < w_ready_percent;
      arready <= int'($urandom_range(99)) < ar_ready_percent;
    end
  end

endmodule
