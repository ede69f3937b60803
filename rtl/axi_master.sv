// ============================================================================
// axi_master.sv : AXI4 master with two write clients and one reader
// ============================================================================

module axi_master (
  input  logic                  clk,
  input  logic                  rst,

  // Write clients (0 spill, 1 write-back)
  input  logic [1:0]            aw_valid,
  output logic [1:0]            aw_ready,
  input  logic [1:0][39:0]      aw_addr,
  input  logic [1:0][7:0]       aw_len,
  input  logic [1:0]            w_valid,
  output logic [1:0]            w_ready,
  input  logic [1:0][255:0]     w_data,
  input  logic [1:0][31:0]      w_strb,
  input  logic [1:0]            w_last,
  output logic [1:0]            b_valid,
  output logic [1:0]            b_error,

  // Read client
  input  logic                  ar_valid,
  output logic                  ar_ready,
  input  logic [39:0]           ar_addr,
  input  logic [7:0]            ar_len,
  output logic                  r_valid,
  input  logic                  r_ready,
  output logic [255:0]          r_data,
  output logic                  r_last,
  output logic                  r_error,

  // Port side
  output logic [39:0]           m_axi_awaddr,
  output logic [7:0]            m_axi_awlen,
  output logic                  m_axi_awvalid,
  input  logic                  m_axi_awready,
  output logic [255:0]          m_axi_wdata,
  output logic [31:0]           m_axi_wstrb,
  output logic                  m_axi_wlast,
  output logic                  m_axi_wvalid,
  input  logic                  m_axi_wready,
  input  logic [1:0]            m_axi_bresp,
  input  logic                  m_axi_bvalid,
  output logic                  m_axi_bready,
  output logic [39:0]           m_axi_araddr,
  output logic [7:0]            m_axi_arlen,
  output logic                  m_axi_arvalid,
  input  logic                  m_axi_arready,
  input  logic [255:0]          m_axi_rdata,
  input  logic [1:0]            m_axi_rresp,
  input  logic                  m_axi_rlast,
  input  logic                  m_axi_rvalid,
  output logic                  m_axi_rready
);

  localparam int OUTSTANDING = 8;

  // ==========================================================================
  // Write ordering
  // ==========================================================================

  // One owner bit per outstanding write, in AW order. Three pointers walk the
  // ring: the next AW, the burst now on W, and the oldest burst awaiting B.
  logic [OUTSTANDING-1:0] owner;
  logic [3:0]             aw_pointer;
  logic [3:0]             w_pointer;
  logic [3:0]             b_pointer;
  logic [3:0]             writes_outstanding;
  logic                   write_room;
  logic                   w_pending;
  logic                   w_owner;
  logic                   b_owner;

  assign writes_outstanding = aw_pointer - b_pointer;
  assign write_room         = writes_outstanding < 4'(OUTSTANDING);
  assign w_pending          = w_pointer != aw_pointer;
  assign w_owner            = owner[w_pointer[2:0]];
  assign b_owner            = owner[b_pointer[2:0]];

  // ==========================================================================
  // AW channel
  // ==========================================================================

  logic        aw_grant;
  logic        aw_slice_valid;
  logic        aw_slice_ready;
  logic        aw_fire;
  logic [39:8] aw_slice_out;

  // Spill requests win, the two clients never run together in normal use
  assign aw_grant       = ~aw_valid[0];
  assign aw_slice_valid = (aw_valid[0] | aw_valid[1]) & write_room;
  assign aw_fire        = aw_slice_valid & aw_slice_ready;
  assign aw_ready[0]    = write_room & aw_slice_ready;
  assign aw_ready[1]    = write_room & aw_slice_ready & ~aw_valid[0];

  // Both clients write whole 256-byte pages as 8-beat bursts, so only the page
  // address passes the slice and the low address byte and length are tied.
  axi_slice #(.WIDTH(32)) u_aw_slice (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (aw_slice_valid),
    .in_ready  (aw_slice_ready),
    .in_data   (aw_addr[aw_grant][39:8]),
    .out_valid (m_axi_awvalid),
    .out_ready (m_axi_awready),
    .out_data  (aw_slice_out)
  );

  assign m_axi_awaddr = {aw_slice_out, 8'h00};
  assign m_axi_awlen  = 8'd7;

  // The owner table is reset so that the idle W slice never loads an unknown
  // last flag, which would show at m_axi_wlast
  always_ff @(posedge clk) begin
    if (rst) begin
      owner <= '0;
    end else if (aw_fire) begin
      owner[aw_pointer[2:0]] <= aw_grant;
    end
  end

  // ==========================================================================
  // W channel
  // ==========================================================================

  logic         w_slice_valid;
  logic         w_slice_ready;
  logic         w_fire;
  logic [3:0]   w_pair_strobe;
  logic [260:0] w_slice_out;

  assign w_slice_valid = w_pending & w_valid[w_owner];
  assign w_fire        = w_slice_valid & w_slice_ready;
  assign w_ready[0]    = w_pending & w_slice_ready & ~w_owner;
  assign w_ready[1]    = w_pending & w_slice_ready & w_owner;

  // Clients strobe whole pairs, so one strobe bit per pair passes the slice
  for (genvar pair = 0; pair < 4; pair++) begin : g_pair_strobe
    assign w_pair_strobe[pair]      = w_strb[w_owner][8*pair];
    assign m_axi_wstrb[8*pair +: 8] = {8{w_slice_out[256+pair]}};
  end

  axi_slice #(.WIDTH(261)) u_w_slice (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (w_slice_valid),
    .in_ready  (w_slice_ready),
    .in_data   ({w_last[w_owner], w_pair_strobe, w_data[w_owner]}),
    .out_valid (m_axi_wvalid),
    .out_ready (m_axi_wready),
    .out_data  (w_slice_out)
  );

  assign m_axi_wdata = w_slice_out[255:0];
  assign m_axi_wlast = w_slice_out[260];

  // ==========================================================================
  // B channel
  // ==========================================================================

  // Responses are always taken, so the slice is a plain input register.
  logic       b_ready_q;
  logic       b_seen_q;
  logic [1:0] b_resp_q;
  logic       b_fault;

  always_ff @(posedge clk) begin
    if (rst) begin
      b_ready_q <= 1'b0;
      b_seen_q  <= 1'b0;
    end else begin
      b_ready_q <= 1'b1;
      b_seen_q  <= m_axi_bvalid & b_ready_q;
    end
  end

  always_ff @(posedge clk) begin
    b_resp_q <= m_axi_bresp;
  end

  assign m_axi_bready = b_ready_q;
  assign b_fault      = b_resp_q != 2'b00;
  assign b_valid[0]   = b_seen_q & ~b_owner;
  assign b_valid[1]   = b_seen_q & b_owner;
  assign b_error[0]   = b_fault;
  assign b_error[1]   = b_fault;

  // Ring pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      aw_pointer <= '0;
      w_pointer  <= '0;
      b_pointer  <= '0;
    end else begin
      if (aw_fire) begin
        aw_pointer <= aw_pointer + 4'd1;
      end
      if (w_fire && w_last[w_owner]) begin
        w_pointer <= w_pointer + 4'd1;
      end
      if (b_seen_q) begin
        b_pointer <= b_pointer + 4'd1;
      end
    end
  end

  // ==========================================================================
  // AR channel
  // ==========================================================================

  logic [3:0]  reads_outstanding;
  logic        read_room;
  logic        ar_slice_valid;
  logic        ar_slice_ready;
  logic        ar_fire;
  logic        r_done;
  logic [34:0] ar_slice_out;

  assign read_room      = reads_outstanding < 4'(OUTSTANDING);
  assign ar_slice_valid = ar_valid & read_room;
  assign ar_ready       = ar_slice_ready & read_room;
  assign ar_fire        = ar_slice_valid & ar_slice_ready;

  // Reads start on a page and take at most 8 beats, so the slice holds the
  // page address and the low three bits of the length
  axi_slice #(.WIDTH(35)) u_ar_slice (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (ar_slice_valid),
    .in_ready  (ar_slice_ready),
    .in_data   ({ar_len[2:0], ar_addr[39:8]}),
    .out_valid (m_axi_arvalid),
    .out_ready (m_axi_arready),
    .out_data  (ar_slice_out)
  );

  assign m_axi_araddr = {ar_slice_out[31:0], 8'h00};
  assign m_axi_arlen  = {5'd0, ar_slice_out[34:32]};

  // ==========================================================================
  // R channel
  // ==========================================================================

  logic [258:0] r_slice_out;

  axi_slice #(.WIDTH(259)) u_r_slice (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (m_axi_rvalid),
    .in_ready  (m_axi_rready),
    .in_data   ({m_axi_rlast, m_axi_rresp, m_axi_rdata}),
    .out_valid (r_valid),
    .out_ready (r_ready),
    .out_data  (r_slice_out)
  );

  assign r_data     = r_slice_out[255:0];
  assign r_error    = r_slice_out[257:256] != 2'b00;
  assign r_last     = r_slice_out[258];
  assign r_done     = r_valid & r_ready & r_last;

  // Reads in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      reads_outstanding <= '0;
    end else if (ar_fire && !r_done) begin
      reads_outstanding <= reads_outstanding + 4'd1;
    end else if (r_done && !ar_fire) begin
      reads_outstanding <= reads_outstanding - 4'd1;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // The tied address, length and strobe bits hold only while every request is
  // a page-aligned burst with whole pairs strobed. The checks start after the
  // first reset; the flag drives nothing else and synthesis removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && reset_seen) begin
      for (int client = 0; client < 2; client++) begin
        assert (!aw_valid[client] || (aw_addr[client][7:0] == 8'h00 && aw_len[client] == 8'd7));
        for (int pair = 0; pair < 4; pair++) begin
          assert (!w_valid[client] || w_strb[client][8*pair +: 8] == {8{w_strb[client][8*pair]}});
        end
      end
      assert (!ar_valid || (ar_addr[7:0] == 8'h00 && ar_len[7:3] == 5'd0));
    end
  end

endmodule
