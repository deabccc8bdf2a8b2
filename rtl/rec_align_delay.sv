// ----------------------------------------------------------------------------
// rec_align_delay.sv    Alignment delay of one lane
// ----------------------------------------------------------------------------

module rec_align_delay (
  input  logic        clk,
  input  logic        rst,
  input  logic        run,
  input  logic        scan_en,
  input  logic [15:0] fir_word,
  input  logic        fir_commit,
  input  logic [8:0]  cfg_delay,
  output logic [15:0] lane_word,
  output logic        lane_commit,
  output logic [15:0] lookup_pos,
  output logic        lookup_valid
);

  // Sample -3 is written in run cycle 0 and sample -2 is read in run cycle 0,
  // so that sample s is written in run cycle 2s + 6 and read in 2s + 2D + 5.
  localparam logic [8:0]  DELAY_RESET = 9'd128;
  localparam logic [8:0]  WRITE_START = 9'h1FD;
  localparam logic [15:0] READ_START  = 16'hFFFE;
  localparam logic [15:0] READ_SETTLE = 16'd511;

  logic gated_clk;

  rec_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (run | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Word parity and commit marker
  // ==========================================================================

  logic       odd_word;
  logic [3:0] commit_pipe;
  logic [8:0] delay;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      odd_word    <= 1'b0;
      commit_pipe <= '0;
    end else begin
      odd_word    <= ~odd_word;
      commit_pipe <= {commit_pipe[2:0], fir_commit};
    end
  end

  assign lane_commit = commit_pipe[3];

  // New DELAY from the first sample read after the marker
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      delay <= DELAY_RESET;
    end else if (fir_commit) begin
      delay <= cfg_delay;
    end
  end

  // ==========================================================================
  // Write side
  // ==========================================================================

  logic [15:0] write_i;
  logic [15:0] write_q;
  logic [8:0]  write_position;
  logic        write_strobe;
  logic [63:0] write_word;
  logic [63:0] write_mask;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      write_i        <= '0;
      write_q        <= '0;
      write_position <= WRITE_START;
    end else if (odd_word) begin
      write_q        <= fir_word;
    end else begin
      write_i        <= fir_word;
      write_position <= write_position + 9'd1;
    end
  end

  // One write per sample, into its half of the word, in even run cycles
  assign write_strobe = run & ~odd_word;
  assign write_word   = {write_q, write_i, write_q, write_i};
  assign write_mask   = write_position[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  // ==========================================================================
  // Read address
  // ==========================================================================

  logic [15:0] read_position;
  logic        read_settled;
  logic [15:0] next_source;
  logic [15:0] source_position;
  logic        source_valid;
  logic        read_strobe;

  assign next_source = read_position - {7'd0, delay};

  // Positions wrap at 16 bits, so a sign test alone marks early samples only
  // until read_settled is set at sample 512.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      read_position   <= READ_START;
      read_settled    <= 1'b0;
      source_position <= '0;
      source_valid    <= 1'b0;
    end else if (!odd_word) begin
      read_position   <= read_position + 16'd1;
      read_settled    <= read_settled | (read_position == READ_SETTLE);
      source_position <= next_source;
      source_valid    <= read_settled | ~next_source[15];
    end
  end

  // One read per sample, in odd run cycles
  assign read_strobe = run & odd_word & source_valid;

  // ==========================================================================
  // Memories
  // ==========================================================================

  logic [63:0] bank_data [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    rec_sram_1r1w u_sram (
      .clk           (clk),
      .rst           (rst),
      .write_enable  (write_strobe & (write_position[8] == bank[0])),
      .write_address (write_position[7:1]),
      .write_data    (write_word),
      .write_mask    (write_mask),
      .read_enable   (read_strobe & (source_position[8] == bank[0])),
      .read_address  (source_position[7:1]),
      .read_data     (bank_data[bank])
    );
  end

  // ==========================================================================
  // Lookup and lane output
  // ==========================================================================

  logic [63:0] read_word;
  logic [31:0] sample_word;
  logic [31:0] sample_kept;
  logic [15:0] lane_q;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      lookup_pos   <= '0;
      lookup_valid <= 1'b0;
    end else if (odd_word) begin
      lookup_pos   <= source_position;
      lookup_valid <= source_valid;
    end
  end

  // Read data of the sample in lookup_pos, two run cycles after its read
  assign read_word   = lookup_pos[8] ? bank_data[1] : bank_data[0];
  assign sample_word = lookup_pos[0] ? read_word[63:32] : read_word[31:0];
  assign sample_kept = lookup_valid ? sample_word : 32'd0;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      lane_word <= '0;
      lane_q    <= '0;
    end else if (odd_word) begin
      lane_word <= sample_kept[15:0];
      lane_q    <= sample_kept[31:16];
    end else begin
      lane_word <= lane_q;
    end
  end

endmodule
