// ----------------------------------------------------------------------------
// koel_rec.sv    Two-subband recombiner with pilot tracking
// ----------------------------------------------------------------------------

module koel_rec #(
  parameter int TAPS = 24
) (
  // West, ADC back end
  input  logic               clk_core,
  input  logic               rst_core_n,
  input  logic               adc_valid,
  input  logic               adc_iq,
  input  logic signed [11:0] adc_sb0_data,
  input  logic signed [11:0] adc_sb1_data,
  output logic         [1:0] adc_clip,

  // East, range processor
  output logic               rp_valid,
  output logic signed [15:0] rp_i,
  output logic signed [15:0] rp_q,

  // North, register ring
  input  logic               clk_ring,
  input  logic               rst_ring_n,
  input  logic               ring_in_valid,
  input  logic        [51:0] ring_in_data,
  output logic               ring_out_valid,
  output logic        [51:0] ring_out_data,

  // South, scan
  input  logic               scan_en,
  input  logic        [16:0] scan_in,
  output logic        [16:0] scan_out
);

  // Fixed latency from the port register to the output register
  localparam int LATENCY_FILL = 19;

  logic         [4:0] core_rst;
  logic         [1:0] ring_rst;
  logic               expect_q;
  logic               accept;
  logic               commit_take;
  logic               commit_ready;
  logic               run_lane0;
  logic               run_lane1;
  logic               run_output;
  logic               run_control;
  logic               commit_lane0;
  logic               commit_lane1;
  logic               commit_control;
  logic signed [11:0] port_word0;
  logic signed [11:0] port_word1;
  logic               fir_clip0;
  logic               fir_clip1;
  logic signed [15:0] lane0_mix_i;
  logic signed [15:0] lane0_mix_q;
  logic signed [15:0] lane1_mix_i;
  logic signed [15:0] lane1_mix_q;
  logic [31:0]  lane0_cfg_nco_freq;
  logic [31:0]  lane0_cfg_nco_offset;
  logic [31:0]  lane0_cfg_pilot0_freq;
  logic [31:0]  lane0_cfg_pilot1_freq;
  logic [15:0]  lane0_cfg_pilot0_ref;
  logic [15:0]  lane0_cfg_pilot1_ref;
  logic [4:0]   lane0_cfg_kp;
  logic [4:0]   lane0_cfg_ki;
  logic [8:0]   lane0_cfg_int_count;
  logic [8:0]   lane0_cfg_delay;
  logic [15:0]  lane0_cfg_lock_thresh;
  logic [7:0]   lane0_cfg_lock_count;
  logic         lane0_stat_lock;
  logic [15:0]  lane0_stat_dump_count;
  logic [31:0]  lane0_stat_correction;
  logic         lane0_coef_mem_req;
  logic         lane0_coef_mem_write;
  logic [7:0]   lane0_coef_mem_addr;
  logic [31:0]  lane0_coef_mem_wdata;
  logic         lane0_coef_mem_ack;
  logic [31:0]  lane0_coef_mem_rdata;
  logic         lane0_coef_load_start;
  logic [3:0]   lane0_coef_profile;
  logic         lane0_coef_load_done;
  logic         lane0_hist_mem_req;
  logic [8:0]   lane0_hist_mem_addr;
  logic         lane0_hist_mem_ack;
  logic [31:0]  lane0_hist_mem_rdata;
  logic [31:0]  lane1_cfg_nco_freq;
  logic [31:0]  lane1_cfg_nco_offset;
  logic [31:0]  lane1_cfg_pilot0_freq;
  logic [31:0]  lane1_cfg_pilot1_freq;
  logic [15:0]  lane1_cfg_pilot0_ref;
  logic [15:0]  lane1_cfg_pilot1_ref;
  logic [4:0]   lane1_cfg_kp;
  logic [4:0]   lane1_cfg_ki;
  logic [8:0]   lane1_cfg_int_count;
  logic [8:0]   lane1_cfg_delay;
  logic [15:0]  lane1_cfg_lock_thresh;
  logic [7:0]   lane1_cfg_lock_count;
  logic         lane1_stat_lock;
  logic [15:0]  lane1_stat_dump_count;
  logic [31:0]  lane1_stat_correction;
  logic         lane1_coef_mem_req;
  logic         lane1_coef_mem_write;
  logic [7:0]   lane1_coef_mem_addr;
  logic [31:0]  lane1_coef_mem_wdata;
  logic         lane1_coef_mem_ack;
  logic [31:0]  lane1_coef_mem_rdata;
  logic         lane1_coef_load_start;
  logic [3:0]   lane1_coef_profile;
  logic         lane1_coef_load_done;
  logic         lane1_hist_mem_req;
  logic [8:0]   lane1_hist_mem_addr;
  logic         lane1_hist_mem_ack;
  logic [31:0]  lane1_hist_mem_rdata;

  // Reset synchronizers: port stage, lane 0, lane 1, output stage, registers
  rec_reset_sync #(
    .COPIES (5)
  ) u_core_reset (
    .clk     (clk_core),
    .reset_n (rst_core_n),
    .rst     (core_rst)
  );

  rec_reset_sync #(
    .COPIES (2)
  ) u_ring_reset (
    .clk     (clk_ring),
    .reset_n (rst_ring_n),
    .rst     (ring_rst)
  );

  // Word acceptance
  assign accept      = adc_valid & (adc_iq == expect_q) & ~core_rst[0];
  assign commit_take = accept & adc_iq & commit_ready;

  // Run and commit copies, one per region; synthesis keeps them apart
  always_ff @(posedge clk_core) begin
    if (core_rst[0]) begin
      expect_q       <= 1'b0;
      run_lane0      <= 1'b0;
      run_lane1      <= 1'b0;
      run_output     <= 1'b0;
      run_control    <= 1'b0;
      commit_lane0   <= 1'b0;
      commit_lane1   <= 1'b0;
      commit_control <= 1'b0;
    end else begin
      expect_q       <= expect_q ^ accept;
      run_lane0      <= accept;
      run_lane1      <= accept;
      run_output     <= accept;
      run_control    <= accept;
      commit_lane0   <= commit_take;
      commit_lane1   <= commit_take;
      commit_control <= commit_take;
    end
  end

  // Port data register
  always_ff @(posedge clk_core) begin
    port_word0 <= adc_sb0_data;
    port_word1 <= adc_sb1_data;
  end

  // FIR saturation flags at the west edge
  always_ff @(posedge clk_core) begin
    if (core_rst[3]) begin
      adc_clip <= 2'b00;
    end else if (run_output) begin
      adc_clip <= {fir_clip1, fir_clip0};
    end
  end

  // Lanes
  rec_lane #(
    .TAPS (TAPS)
  ) u_lane0 (
    .clk         (clk_core),
    .rst         (core_rst[1]),
    .run         (run_lane0),
    .scan_en     (scan_en),
    .port_word   (port_word0),
    .port_commit (commit_lane0),
    .fir_clip    (fir_clip0),
    .mix_i       (lane0_mix_i),
    .mix_q       (lane0_mix_q),
    .cfg_nco_freq          (lane0_cfg_nco_freq),
    .cfg_nco_offset        (lane0_cfg_nco_offset),
    .cfg_pilot0_freq       (lane0_cfg_pilot0_freq),
    .cfg_pilot1_freq       (lane0_cfg_pilot1_freq),
    .cfg_pilot0_ref        (lane0_cfg_pilot0_ref),
    .cfg_pilot1_ref        (lane0_cfg_pilot1_ref),
    .cfg_kp                (lane0_cfg_kp),
    .cfg_ki                (lane0_cfg_ki),
    .cfg_int_count         (lane0_cfg_int_count),
    .cfg_delay             (lane0_cfg_delay),
    .cfg_lock_thresh       (lane0_cfg_lock_thresh),
    .cfg_lock_count        (lane0_cfg_lock_count),
    .stat_lock             (lane0_stat_lock),
    .stat_dump_count       (lane0_stat_dump_count),
    .stat_correction       (lane0_stat_correction),
    .coef_mem_req          (lane0_coef_mem_req),
    .coef_mem_write        (lane0_coef_mem_write),
    .coef_mem_addr         (lane0_coef_mem_addr),
    .coef_mem_wdata        (lane0_coef_mem_wdata),
    .coef_mem_ack          (lane0_coef_mem_ack),
    .coef_mem_rdata        (lane0_coef_mem_rdata),
    .coef_load_start       (lane0_coef_load_start),
    .coef_profile          (lane0_coef_profile),
    .coef_load_done        (lane0_coef_load_done),
    .hist_mem_req          (lane0_hist_mem_req),
    .hist_mem_addr         (lane0_hist_mem_addr),
    .hist_mem_ack          (lane0_hist_mem_ack),
    .hist_mem_rdata        (lane0_hist_mem_rdata)
  );

  rec_lane #(
    .TAPS (TAPS)
  ) u_lane1 (
    .clk         (clk_core),
    .rst         (core_rst[2]),
    .run         (run_lane1),
    .scan_en     (scan_en),
    .port_word   (port_word1),
    .port_commit (commit_lane1),
    .fir_clip    (fir_clip1),
    .mix_i       (lane1_mix_i),
    .mix_q       (lane1_mix_q),
    .cfg_nco_freq          (lane1_cfg_nco_freq),
    .cfg_nco_offset        (lane1_cfg_nco_offset),
    .cfg_pilot0_freq       (lane1_cfg_pilot0_freq),
    .cfg_pilot1_freq       (lane1_cfg_pilot1_freq),
    .cfg_pilot0_ref        (lane1_cfg_pilot0_ref),
    .cfg_pilot1_ref        (lane1_cfg_pilot1_ref),
    .cfg_kp                (lane1_cfg_kp),
    .cfg_ki                (lane1_cfg_ki),
    .cfg_int_count         (lane1_cfg_int_count),
    .cfg_delay             (lane1_cfg_delay),
    .cfg_lock_thresh       (lane1_cfg_lock_thresh),
    .cfg_lock_count        (lane1_cfg_lock_count),
    .stat_lock             (lane1_stat_lock),
    .stat_dump_count       (lane1_stat_dump_count),
    .stat_correction       (lane1_stat_correction),
    .coef_mem_req          (lane1_coef_mem_req),
    .coef_mem_write        (lane1_coef_mem_write),
    .coef_mem_addr         (lane1_coef_mem_addr),
    .coef_mem_wdata        (lane1_coef_mem_wdata),
    .coef_mem_ack          (lane1_coef_mem_ack),
    .coef_mem_rdata        (lane1_coef_mem_rdata),
    .coef_load_start       (lane1_coef_load_start),
    .coef_profile          (lane1_coef_profile),
    .coef_load_done        (lane1_coef_load_done),
    .hist_mem_req          (lane1_hist_mem_req),
    .hist_mem_addr         (lane1_hist_mem_addr),
    .hist_mem_ack          (lane1_hist_mem_ack),
    .hist_mem_rdata        (lane1_hist_mem_rdata)
  );

  // Band sum and east output register
  rec_band_sum #(
    .LATENCY_FILL (LATENCY_FILL)
  ) u_band_sum (
    .clk         (clk_core),
    .rst         (core_rst[3]),
    .run         (run_output),
    .scan_en     (scan_en),
    .lane0_mix_i (lane0_mix_i),
    .lane0_mix_q (lane0_mix_q),
    .lane1_mix_i (lane1_mix_i),
    .lane1_mix_q (lane1_mix_q),
    .delay0      (lane0_cfg_delay),
    .delay1      (lane1_cfg_delay),
    .rp_valid    (rp_valid),
    .rp_i        (rp_i),
    .rp_q        (rp_q)
  );

  // Register ring node
  logic        access_start;
  logic        access_write;
  logic [11:0] access_address;
  logic [31:0] access_write_data;
  logic        access_core_ready;
  logic        access_idle;
  logic        access_finish;
  logic  [1:0] access_status;
  logic [31:0] access_read_data;
  logic [11:0] access_held_address;
  logic        bus_request;
  logic        bus_write;
  logic [11:0] bus_address;
  logic [31:0] bus_write_data;
  logic        bus_done;
  logic  [1:0] bus_status;
  logic [31:0] bus_read_data;

  rec_ring_node u_ring_node (
    .clk                 (clk_ring),
    .rst                 (ring_rst[0]),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .access_start        (access_start),
    .access_write        (access_write),
    .access_address      (access_address),
    .access_write_data   (access_write_data),
    .access_core_ready   (access_core_ready),
    .access_idle         (access_idle),
    .access_finish       (access_finish),
    .access_status       (access_status),
    .access_read_data    (access_read_data),
    .access_held_address (access_held_address)
  );

  // Crossing between the ring and core clocks
  rec_handshake u_handshake (
    .clk_ring          (clk_ring),
    .rst_ring          (ring_rst[1]),
    .ring_start        (access_start),
    .ring_write        (access_write),
    .ring_address      (access_address),
    .ring_write_data   (access_write_data),
    .ring_core_ready   (access_core_ready),
    .ring_idle         (access_idle),
    .ring_finish       (access_finish),
    .ring_status       (access_status),
    .ring_read_data    (access_read_data),
    .ring_held_address (access_held_address),
    .clk_core          (clk_core),
    .rst_core          (core_rst[4]),
    .bus_request       (bus_request),
    .bus_write         (bus_write),
    .bus_address       (bus_address),
    .bus_write_data    (bus_write_data),
    .bus_done          (bus_done),
    .bus_status        (bus_status),
    .bus_read_data     (bus_read_data)
  );

  // Registers
  rec_regs u_regs (
    .clk            (clk_core),
    .rst            (core_rst[4]),
    .run            (run_control),
    .scan_en        (scan_en),
    .port_commit    (commit_control),
    .commit_ready   (commit_ready),
    .bus_request    (bus_request),
    .bus_write      (bus_write),
    .bus_address    (bus_address),
    .bus_write_data (bus_write_data),
    .bus_done       (bus_done),
    .bus_status     (bus_status),
    .bus_read_data  (bus_read_data),
    .lane0_cfg_nco_freq    (lane0_cfg_nco_freq),
    .lane0_cfg_nco_offset  (lane0_cfg_nco_offset),
    .lane0_cfg_pilot0_freq (lane0_cfg_pilot0_freq),
    .lane0_cfg_pilot1_freq (lane0_cfg_pilot1_freq),
    .lane0_cfg_pilot0_ref  (lane0_cfg_pilot0_ref),
    .lane0_cfg_pilot1_ref  (lane0_cfg_pilot1_ref),
    .lane0_cfg_kp          (lane0_cfg_kp),
    .lane0_cfg_ki          (lane0_cfg_ki),
    .lane0_cfg_int_count   (lane0_cfg_int_count),
    .lane0_cfg_delay       (lane0_cfg_delay),
    .lane0_cfg_lock_thresh (lane0_cfg_lock_thresh),
    .lane0_cfg_lock_count  (lane0_cfg_lock_count),
    .lane0_stat_lock       (lane0_stat_lock),
    .lane0_fir_clip        (fir_clip0),
    .lane0_stat_dump_count (lane0_stat_dump_count),
    .lane0_stat_correction (lane0_stat_correction),
    .lane0_coef_mem_req    (lane0_coef_mem_req),
    .lane0_coef_mem_write  (lane0_coef_mem_write),
    .lane0_coef_mem_addr   (lane0_coef_mem_addr),
    .lane0_coef_mem_wdata  (lane0_coef_mem_wdata),
    .lane0_coef_mem_ack    (lane0_coef_mem_ack),
    .lane0_coef_mem_rdata  (lane0_coef_mem_rdata),
    .lane0_coef_load_start (lane0_coef_load_start),
    .lane0_coef_profile    (lane0_coef_profile),
    .lane0_coef_load_done  (lane0_coef_load_done),
    .lane0_hist_mem_req    (lane0_hist_mem_req),
    .lane0_hist_mem_addr   (lane0_hist_mem_addr),
    .lane0_hist_mem_ack    (lane0_hist_mem_ack),
    .lane0_hist_mem_rdata  (lane0_hist_mem_rdata),
    .lane1_cfg_nco_freq    (lane1_cfg_nco_freq),
    .lane1_cfg_nco_offset  (lane1_cfg_nco_offset),
    .lane1_cfg_pilot0_freq (lane1_cfg_pilot0_freq),
    .lane1_cfg_pilot1_freq (lane1_cfg_pilot1_freq),
    .lane1_cfg_pilot0_ref  (lane1_cfg_pilot0_ref),
    .lane1_cfg_pilot1_ref  (lane1_cfg_pilot1_ref),
    .lane1_cfg_kp          (lane1_cfg_kp),
    .lane1_cfg_ki          (lane1_cfg_ki),
    .lane1_cfg_int_count   (lane1_cfg_int_count),
    .lane1_cfg_delay       (lane1_cfg_delay),
    .lane1_cfg_lock_thresh (lane1_cfg_lock_thresh),
    .lane1_cfg_lock_count  (lane1_cfg_lock_count),
    .lane1_stat_lock       (lane1_stat_lock),
    .lane1_fir_clip        (fir_clip1),
    .lane1_stat_dump_count (lane1_stat_dump_count),
    .lane1_stat_correction (lane1_stat_correction),
    .lane1_coef_mem_req    (lane1_coef_mem_req),
    .lane1_coef_mem_write  (lane1_coef_mem_write),
    .lane1_coef_mem_addr   (lane1_coef_mem_addr),
    .lane1_coef_mem_wdata  (lane1_coef_mem_wdata),
    .lane1_coef_mem_ack    (lane1_coef_mem_ack),
    .lane1_coef_mem_rdata  (lane1_coef_mem_rdata),
    .lane1_coef_load_start (lane1_coef_load_start),
    .lane1_coef_profile    (lane1_coef_profile),
    .lane1_coef_load_done  (lane1_coef_load_done),
    .lane1_hist_mem_req    (lane1_hist_mem_req),
    .lane1_hist_mem_addr   (lane1_hist_mem_addr),
    .lane1_hist_mem_ack    (lane1_hist_mem_ack),
    .lane1_hist_mem_rdata  (lane1_hist_mem_rdata)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
