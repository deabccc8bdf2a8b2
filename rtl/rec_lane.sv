// ----------------------------------------------------------------------------
// rec_lane.sv    One subband lane of the recombiner
// ----------------------------------------------------------------------------

module rec_lane #(
  parameter int TAPS = 24
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               run,
  input  logic               scan_en,

  // Port register
  input  logic signed [11:0] port_word,
  input  logic               port_commit,

  // Active configuration
  input  logic        [31:0] cfg_nco_freq,
  input  logic        [31:0] cfg_nco_offset,
  input  logic        [31:0] cfg_pilot0_freq,
  input  logic        [31:0] cfg_pilot1_freq,
  input  logic        [15:0] cfg_pilot0_ref,
  input  logic        [15:0] cfg_pilot1_ref,
  input  logic         [4:0] cfg_kp,
  input  logic         [4:0] cfg_ki,
  input  logic         [8:0] cfg_int_count,
  input  logic         [8:0] cfg_delay,
  input  logic        [15:0] cfg_lock_thresh,
  input  logic         [7:0] cfg_lock_count,

  // Status
  output logic               stat_lock,
  output logic        [15:0] stat_dump_count,
  output logic        [31:0] stat_correction,

  // Coefficient memory and loader
  input  logic               coef_mem_req,
  input  logic               coef_mem_write,
  input  logic         [7:0] coef_mem_addr,
  input  logic        [31:0] coef_mem_wdata,
  output logic               coef_mem_ack,
  output logic        [31:0] coef_mem_rdata,
  input  logic               coef_load_start,
  input  logic         [3:0] coef_profile,
  output logic               coef_load_done,

  // History memories
  input  logic               hist_mem_req,
  input  logic         [8:0] hist_mem_addr,
  output logic               hist_mem_ack,
  output logic        [31:0] hist_mem_rdata,

  // Lane outputs
  output logic               fir_clip,
  output logic signed [15:0] mix_i,
  output logic signed [15:0] mix_q
);

  logic [TAPS/2*16-1:0] coef_shadow;
  logic signed   [15:0] fir_word;
  logic                 fir_commit;
  logic          [15:0] lane_word;
  logic                 lane_commit;
  logic          [15:0] lookup_pos;
  logic                 lookup_valid;
  logic          [31:0] lookup_corr;
  logic signed   [15:0] hb_i;
  logic signed   [15:0] hb_q;
  logic          [31:0] hb_corr;
  logic                 hb_commit;
  logic signed   [15:0] nco_sin;
  logic signed   [15:0] nco_cos;
  logic                 hist_we;
  logic           [7:0] hist_addr;
  logic          [31:0] hist_data0;
  logic          [31:0] hist_data1;

  // Crossover FIR
  rec_xover_fir #(
    .TAPS (TAPS)
  ) u_fir (
    .clk         (clk),
    .rst         (rst),
    .run         (run),
    .scan_en     (scan_en),
    .port_word   (port_word),
    .port_commit (port_commit),
    .coef_shadow (coef_shadow),
    .fir_word    (fir_word),
    .fir_clip    (fir_clip),
    .fir_commit  (fir_commit)
  );

  // Alignment delay
  rec_align_delay u_align (
    .clk          (clk),
    .rst          (rst),
    .run          (run),
    .scan_en      (scan_en),
    .fir_word     (fir_word),
    .fir_commit   (fir_commit),
    .cfg_delay    (cfg_delay),
    .lane_word    (lane_word),
    .lane_commit  (lane_commit),
    .lookup_pos   (lookup_pos),
    .lookup_valid (lookup_valid)
  );

  // Pilot tracking
  rec_loop u_loop (
    .clk             (clk),
    .rst             (rst),
    .run             (run),
    .scan_en         (scan_en),
    .fir_word        (fir_word),
    .fir_commit      (fir_commit),
    .cfg_pilot0_freq (cfg_pilot0_freq),
    .cfg_pilot1_freq (cfg_pilot1_freq),
    .cfg_pilot0_ref  (cfg_pilot0_ref),
    .cfg_pilot1_ref  (cfg_pilot1_ref),
    .cfg_kp          (cfg_kp),
    .cfg_ki          (cfg_ki),
    .cfg_int_count   (cfg_int_count),
    .cfg_lock_thresh (cfg_lock_thresh),
    .cfg_lock_count  (cfg_lock_count),
    .lookup_pos      (lookup_pos),
    .lookup_valid    (lookup_valid),
    .lookup_corr     (lookup_corr),
    .stat_lock       (stat_lock),
    .stat_dump_count (stat_dump_count),
    .stat_correction (stat_correction),
    .hist_we         (hist_we),
    .hist_addr       (hist_addr),
    .hist_data0      (hist_data0),
    .hist_data1      (hist_data1)
  );

  // Halfband interpolator
  rec_halfband u_halfband (
    .clk         (clk),
    .rst         (rst),
    .run         (run),
    .scan_en     (scan_en),
    .lane_word   (lane_word),
    .lane_commit (lane_commit),
    .lookup_corr (lookup_corr),
    .hb_i        (hb_i),
    .hb_q        (hb_q),
    .hb_corr     (hb_corr),
    .hb_commit   (hb_commit)
  );

  // Mixer NCO
  rec_nco u_nco (
    .clk            (clk),
    .rst            (rst),
    .run            (run),
    .scan_en        (scan_en),
    .cfg_nco_freq   (cfg_nco_freq),
    .cfg_nco_offset (cfg_nco_offset),
    .hb_corr        (hb_corr),
    .hb_commit      (hb_commit),
    .nco_sin        (nco_sin),
    .nco_cos        (nco_cos)
  );

  // Mixer
  rec_mixer u_mixer (
    .clk     (clk),
    .rst     (rst),
    .run     (run),
    .scan_en (scan_en),
    .hb_i    (hb_i),
    .hb_q    (hb_q),
    .nco_sin (nco_sin),
    .nco_cos (nco_cos),
    .mix_i   (mix_i),
    .mix_q   (mix_q)
  );

  // Pilot history
  rec_history u_history (
    .clk        (clk),
    .rst        (rst),
    .hist_we    (hist_we),
    .hist_addr  (hist_addr),
    .hist_data0 (hist_data0),
    .hist_data1 (hist_data1),
    .mem_req    (hist_mem_req),
    .mem_addr   (hist_mem_addr),
    .mem_ack    (hist_mem_ack),
    .mem_rdata  (hist_mem_rdata)
  );

  // Coefficient profiles
  rec_coef_store #(
    .TAPS (TAPS)
  ) u_coef (
    .clk         (clk),
    .rst         (rst),
    .mem_req     (coef_mem_req),
    .mem_write   (coef_mem_write),
    .mem_addr    (coef_mem_addr),
    .mem_wdata   (coef_mem_wdata),
    .mem_ack     (coef_mem_ack),
    .mem_rdata   (coef_mem_rdata),
    .load_start  (coef_load_start),
    .profile     (coef_profile),
    .load_done   (coef_load_done),
    .coef_shadow (coef_shadow)
  );

endmodule
