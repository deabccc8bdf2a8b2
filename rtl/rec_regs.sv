// ----------------------------------------------------------------------------
// rec_regs.sv    Register block and profile switch control
// ----------------------------------------------------------------------------

module rec_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        run,
  input  logic        scan_en,
  input  logic        port_commit,
  output logic        commit_ready,

  // Access from the crossing
  input  logic        bus_request,
  input  logic        bus_write,
  input  logic [11:0] bus_address,
  input  logic [31:0] bus_write_data,
  output logic        bus_done,
  output logic [1:0]  bus_status,
  output logic [31:0] bus_read_data,

  // Lane 0 active settings
  output logic [31:0] lane0_cfg_nco_freq,
  output logic [31:0] lane0_cfg_nco_offset,
  output logic [31:0] lane0_cfg_pilot0_freq,
  output logic [31:0] lane0_cfg_pilot1_freq,
  output logic [15:0] lane0_cfg_pilot0_ref,
  output logic [15:0] lane0_cfg_pilot1_ref,
  output logic [4:0]  lane0_cfg_kp,
  output logic [4:0]  lane0_cfg_ki,
  output logic [8:0]  lane0_cfg_int_count,
  output logic [8:0]  lane0_cfg_delay,
  output logic [15:0] lane0_cfg_lock_thresh,
  output logic [7:0]  lane0_cfg_lock_count,

  // Lane 0 status and memories
  input  logic        lane0_stat_lock,
  input  logic        lane0_fir_clip,
  input  logic [15:0] lane0_stat_dump_count,
  input  logic [31:0] lane0_stat_correction,
  output logic        lane0_coef_mem_req,
  output logic        lane0_coef_mem_write,
  output logic [7:0]  lane0_coef_mem_addr,
  output logic [31:0] lane0_coef_mem_wdata,
  input  logic        lane0_coef_mem_ack,
  input  logic [31:0] lane0_coef_mem_rdata,
  output logic        lane0_coef_load_start,
  output logic [3:0]  lane0_coef_profile,
  input  logic        lane0_coef_load_done,
  output logic        lane0_hist_mem_req,
  output logic [8:0]  lane0_hist_mem_addr,
  input  logic        lane0_hist_mem_ack,
  input  logic [31:0] lane0_hist_mem_rdata,

  // Lane 1 active settings
  output logic [31:0] lane1_cfg_nco_freq,
  output logic [31:0] lane1_cfg_nco_offset,
  output logic [31:0] lane1_cfg_pilot0_freq,
  output logic [31:0] lane1_cfg_pilot1_freq,
  output logic [15:0] lane1_cfg_pilot0_ref,
  output logic [15:0] lane1_cfg_pilot1_ref,
  output logic [4:0]  lane1_cfg_kp,
  output logic [4:0]  lane1_cfg_ki,
  output logic [8:0]  lane1_cfg_int_count,
  output logic [8:0]  lane1_cfg_delay,
  output logic [15:0] lane1_cfg_lock_thresh,
  output logic [7:0]  lane1_cfg_lock_count,

  // Lane 1 status and memories
  input  logic        lane1_stat_lock,
  input  logic        lane1_fir_clip,
  input  logic [15:0] lane1_stat_dump_count,
  input  logic [31:0] lane1_stat_correction,
  output logic        lane1_coef_mem_req,
  output logic        lane1_coef_mem_write,
  output logic [7:0]  lane1_coef_mem_addr,
  output logic [31:0] lane1_coef_mem_wdata,
  input  logic        lane1_coef_mem_ack,
  input  logic [31:0] lane1_coef_mem_rdata,
  output logic        lane1_coef_load_start,
  output logic [3:0]  lane1_coef_profile,
  input  logic        lane1_coef_load_done,
  output logic        lane1_hist_mem_req,
  output logic [8:0]  lane1_hist_mem_addr,
  input  logic        lane1_hist_mem_ack,
  input  logic [31:0] lane1_hist_mem_rdata
);

  localparam logic [31:0] BLOCK_ID = 32'h4B52_0002;

  localparam logic [1:0] STATUS_DONE   = 2'd0;
  localparam logic [1:0] STATUS_BUSY   = 2'd1;
  localparam logic [1:0] STATUS_FAILED = 2'd3;

  // Global offsets
  localparam logic [7:0] OFFSET_ID           = 8'h00;
  localparam logic [7:0] OFFSET_CONTROL      = 8'h01;
  localparam logic [7:0] OFFSET_STATUS       = 8'h02;
  localparam logic [7:0] OFFSET_COMMIT_COUNT = 8'h03;

  // Lane offsets
  localparam logic [7:0] OFFSET_PROFILE      = 8'h00;
  localparam logic [7:0] OFFSET_NCO_FREQ     = 8'h01;
  localparam logic [7:0] OFFSET_PILOT0_FREQ  = 8'h02;
  localparam logic [7:0] OFFSET_PILOT1_FREQ  = 8'h03;
  localparam logic [7:0] OFFSET_PILOT0_REF   = 8'h04;
  localparam logic [7:0] OFFSET_PILOT1_REF   = 8'h05;
  localparam logic [7:0] OFFSET_LOOP_GAIN    = 8'h06;
  localparam logic [7:0] OFFSET_INT_COUNT    = 8'h07;
  localparam logic [7:0] OFFSET_DELAY        = 8'h08;
  localparam logic [7:0] OFFSET_LOCK_THRESH  = 8'h09;
  localparam logic [7:0] OFFSET_LOCK_COUNT   = 8'h0A;
  localparam logic [7:0] OFFSET_LOCK         = 8'h10;
  localparam logic [7:0] OFFSET_DUMP_COUNT   = 8'h11;
  localparam logic [7:0] OFFSET_CORRECTION   = 8'h12;

  // Reset values
  localparam logic [4:0]  RESET_KP          = 5'd4;
  localparam logic [4:0]  RESET_KI          = 5'd8;
  localparam logic [8:0]  RESET_INT_COUNT   = 9'd64;
  localparam logic [8:0]  RESET_DELAY       = 9'd128;
  localparam logic [15:0] RESET_LOCK_THRESH = 16'h0400;
  localparam logic [7:0]  RESET_LOCK_COUNT  = 8'd8;

  // Run cycles from a commit's Q word to the last run cycle before the next
  // one; the marker reaches the mixer NCO within 2 x 500 + 28 run cycles, and
  // the active set must hold until then
  localparam logic [10:0] COMMIT_SPACING = 11'd1090;

  // ==========================================================================
  // Lane signals as arrays
  // ==========================================================================

  logic        stat_lock       [2];
  logic        fir_clip        [2];
  logic [15:0] stat_dump_count [2];
  logic [31:0] stat_correction [2];
  logic        coef_mem_ack    [2];
  logic [31:0] coef_mem_rdata  [2];
  logic        coef_load_done  [2];
  logic        hist_mem_ack    [2];
  logic [31:0] hist_mem_rdata  [2];

  assign stat_lock[0]       = lane0_stat_lock;
  assign stat_lock[1]       = lane1_stat_lock;
  assign fir_clip[0]        = lane0_fir_clip;
  assign fir_clip[1]        = lane1_fir_clip;
  assign stat_dump_count[0] = lane0_stat_dump_count;
  assign stat_dump_count[1] = lane1_stat_dump_count;
  assign stat_correction[0] = lane0_stat_correction;
  assign stat_correction[1] = lane1_stat_correction;
  assign coef_mem_ack[0]    = lane0_coef_mem_ack;
  assign coef_mem_ack[1]    = lane1_coef_mem_ack;
  assign coef_mem_rdata[0]  = lane0_coef_mem_rdata;
  assign coef_mem_rdata[1]  = lane1_coef_mem_rdata;
  assign coef_load_done[0]  = lane0_coef_load_done;
  assign coef_load_done[1]  = lane1_coef_load_done;
  assign hist_mem_ack[0]    = lane0_hist_mem_ack;
  assign hist_mem_ack[1]    = lane1_hist_mem_ack;
  assign hist_mem_rdata[0]  = lane0_hist_mem_rdata;
  assign hist_mem_rdata[1]  = lane1_hist_mem_rdata;

  // Staged set
  logic [3:0]  staged_profile     [2];
  logic [31:0] staged_nco_freq    [2];
  logic [31:0] staged_pilot0_freq [2];
  logic [31:0] staged_pilot1_freq [2];
  logic [15:0] staged_pilot0_ref  [2];
  logic [15:0] staged_pilot1_ref  [2];
  logic [4:0]  staged_kp          [2];
  logic [4:0]  staged_ki          [2];
  logic [8:0]  staged_int_count   [2];
  logic [8:0]  staged_delay       [2];
  logic [15:0] staged_lock_thresh [2];
  logic [7:0]  staged_lock_count  [2];

  // Active set
  logic [31:0] active_nco_freq    [2];
  logic [31:0] active_nco_offset  [2];
  logic [31:0] active_pilot0_freq [2];
  logic [31:0] active_pilot1_freq [2];
  logic [15:0] active_pilot0_ref  [2];
  logic [15:0] active_pilot1_ref  [2];
  logic [4:0]  active_kp          [2];
  logic [4:0]  active_ki          [2];
  logic [8:0]  active_int_count   [2];
  logic [8:0]  active_delay       [2];
  logic [15:0] active_lock_thresh [2];
  logic [7:0]  active_lock_count  [2];

  assign lane0_cfg_nco_freq    = active_nco_freq[0];
  assign lane0_cfg_nco_offset  = active_nco_offset[0];
  assign lane0_cfg_pilot0_freq = active_pilot0_freq[0];
  assign lane0_cfg_pilot1_freq = active_pilot1_freq[0];
  assign lane0_cfg_pilot0_ref  = active_pilot0_ref[0];
  assign lane0_cfg_pilot1_ref  = active_pilot1_ref[0];
  assign lane0_cfg_kp          = active_kp[0];
  assign lane0_cfg_ki          = active_ki[0];
  assign lane0_cfg_int_count   = active_int_count[0];
  assign lane0_cfg_delay       = active_delay[0];
  assign lane0_cfg_lock_thresh = active_lock_thresh[0];
  assign lane0_cfg_lock_count  = active_lock_count[0];

  assign lane1_cfg_nco_freq    = active_nco_freq[1];
  assign lane1_cfg_nco_offset  = active_nco_offset[1];
  assign lane1_cfg_pilot0_freq = active_pilot0_freq[1];
  assign lane1_cfg_pilot1_freq = active_pilot1_freq[1];
  assign lane1_cfg_pilot0_ref  = active_pilot0_ref[1];
  assign lane1_cfg_pilot1_ref  = active_pilot1_ref[1];
  assign lane1_cfg_kp          = active_kp[1];
  assign lane1_cfg_ki          = active_ki[1];
  assign lane1_cfg_int_count   = active_int_count[1];
  assign lane1_cfg_delay       = active_delay[1];
  assign lane1_cfg_lock_thresh = active_lock_thresh[1];
  assign lane1_cfg_lock_count  = active_lock_count[1];

  assign lane0_coef_profile = staged_profile[0];
  assign lane1_coef_profile = staged_profile[1];

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic [1:0] space;
  logic [1:0] block;
  logic [7:0] offset;

  assign space  = bus_address[11:10];
  assign block  = bus_address[9:8];
  assign offset = bus_address[7:0];

  logic global_select;
  logic lane_select    [2];
  logic staged_select  [2];
  logic lock_select    [2];
  logic status_select  [2];
  logic coef_select    [2];
  logic hist_select    [2];
  logic hist_pilot;

  assign global_select = (space == 2'd0) & (block == 2'd0);
  assign hist_pilot    = bus_address[9];

  for (genvar lane = 0; lane < 2; lane++) begin : g_decode
    assign lane_select[lane]   = (space == 2'd0) & (block == 2'(lane + 1));
    assign staged_select[lane] = lane_select[lane] & (offset <= OFFSET_LOCK_COUNT);
    assign lock_select[lane]   = lane_select[lane] & (offset == OFFSET_LOCK);
    assign status_select[lane] = lane_select[lane] & (offset >= OFFSET_DUMP_COUNT) & (offset <= OFFSET_CORRECTION);
    assign coef_select[lane]   = (space == 2'(lane + 1)) & (block == 2'd0);
    assign hist_select[lane]   = (space == 2'(lane + 1)) & ((block == 2'd1) | (block == 2'd2));
  end

  logic global_readonly;
  logic switch_write;
  logic staging_write;
  logic coef_write;
  logic readonly_write;
  logic memory_select;

  assign global_readonly = global_select & ((offset == OFFSET_ID) | (offset == OFFSET_STATUS) | (offset == OFFSET_COMMIT_COUNT));
  assign switch_write    = bus_write & global_select & (offset == OFFSET_CONTROL) & bus_write_data[0];
  assign staging_write   = bus_write & (staged_select[0] | staged_select[1]);
  assign coef_write      = bus_write & (coef_select[0] | coef_select[1]);
  assign readonly_write  = bus_write & (global_readonly | status_select[0] | status_select[1] | hist_select[0] | hist_select[1]);
  assign memory_select   = coef_select[0] | coef_select[1] | hist_select[0] | hist_select[1];

  // ==========================================================================
  // Commit window check
  // ==========================================================================

  logic window_ok [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_window
    logic [8:0]  int_low;
    logic [8:0]  int_high;
    logic [11:0] delay_upper;
    logic [9:0]  delay_lower;

    assign int_low     = (active_int_count[lane] < staged_int_count[lane]) ? active_int_count[lane] : staged_int_count[lane];
    assign int_high    = (active_int_count[lane] < staged_int_count[lane]) ? staged_int_count[lane] : active_int_count[lane];
    assign delay_upper = {int_low, 3'd0} - {3'd0, int_low} + 12'd32;
    assign delay_lower = {1'b0, int_high} + 10'd32;

    assign window_ok[lane] = (staged_int_count[lane] >= 9'd32)
                           & (staged_int_count[lane] <= 9'd256)
                           & ({1'b0, staged_delay[lane]} >= delay_lower)
                           & (staged_delay[lane] <= 9'd500)
                           & ({3'd0, staged_delay[lane]} <= delay_upper);
  end

  // ==========================================================================
  // Loss of lock
  // ==========================================================================

  logic lock_previous [2];
  logic lock_lost     [2];
  logic lock_fall     [2];
  logic lost_clear    [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lost
    assign lock_fall[lane]  = lock_previous[lane] & ~stat_lock[lane];
    assign lost_clear[lane] = bus_request & bus_write & lock_select[lane] & bus_write_data[1];

    // A fall in the cycle of a clearing write wins, so no loss goes unseen.
    always_ff @(posedge clk) begin
      if (rst) begin
        lock_previous[lane] <= 1'b0;
        lock_lost[lane]     <= 1'b0;
      end else begin
        lock_previous[lane] <= stat_lock[lane];
        lock_lost[lane]     <= lock_fall[lane] | (lock_lost[lane] & ~lost_clear[lane]);
      end
    end
  end

  // ==========================================================================
  // Saturation record
  // ==========================================================================

  logic lock_clipped  [2];
  logic clip_set      [2];
  logic clipped_clear [2];

  // The set is qualified with run because fir_clip is a gated register that
  // holds its value through a gap.
  for (genvar lane = 0; lane < 2; lane++) begin : g_clipped
    assign clip_set[lane]      = run & fir_clip[lane];
    assign clipped_clear[lane] = bus_request & bus_write & lock_select[lane] & bus_write_data[2];

    // A saturation in the cycle of a clearing write wins.
    always_ff @(posedge clk) begin
      if (rst) begin
        lock_clipped[lane] <= 1'b0;
      end else begin
        lock_clipped[lane] <= clip_set[lane] | (lock_clipped[lane] & ~clipped_clear[lane]);
      end
    end
  end

  // ==========================================================================
  // Access execution
  // ==========================================================================

  logic        pending;
  logic        refused;
  logic [15:0] commit_count;
  logic        commit;

  logic        access_busy;
  logic        access_failed;
  logic        switch_accept;
  logic        staging_enable;
  logic        memory_start;
  logic [1:0]  register_status;
  logic [31:0] register_data;

  assign access_busy    = pending & (switch_write | staging_write | coef_write);
  assign access_failed  = readonly_write | (switch_write & ~(window_ok[0] & window_ok[1]));
  assign switch_accept  = bus_request & switch_write & ~pending & window_ok[0] & window_ok[1];
  assign staging_enable = bus_request & ~pending;
  assign memory_start   = bus_request & memory_select & ~access_busy & ~access_failed;

  always_comb begin
    if (access_busy) begin
      register_status = STATUS_BUSY;
    end else if (access_failed) begin
      register_status = STATUS_FAILED;
    end else begin
      register_status = STATUS_DONE;
    end
  end

  // Register read
  always_comb begin
    register_data = 32'd0;
    if (global_select) begin
      case (offset)
        OFFSET_ID:           register_data = BLOCK_ID;
        OFFSET_STATUS:       register_data = {30'd0, refused, pending};
        OFFSET_COMMIT_COUNT: register_data = {16'd0, commit_count};
        default:             register_data = 32'd0;
      endcase
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (lane_select[lane]) begin
        case (offset)
          OFFSET_PROFILE:     register_data = {28'd0, staged_profile[lane]};
          OFFSET_NCO_FREQ:    register_data = staged_nco_freq[lane];
          OFFSET_PILOT0_FREQ: register_data = staged_pilot0_freq[lane];
          OFFSET_PILOT1_FREQ: register_data = staged_pilot1_freq[lane];
          OFFSET_PILOT0_REF:  register_data = {16'd0, staged_pilot0_ref[lane]};
          OFFSET_PILOT1_REF:  register_data = {16'd0, staged_pilot1_ref[lane]};
          OFFSET_LOOP_GAIN:   register_data = {19'd0, staged_ki[lane], 3'd0, staged_kp[lane]};
          OFFSET_INT_COUNT:   register_data = {23'd0, staged_int_count[lane]};
          OFFSET_DELAY:       register_data = {23'd0, staged_delay[lane]};
          OFFSET_LOCK_THRESH: register_data = {16'd0, staged_lock_thresh[lane]};
          OFFSET_LOCK_COUNT:  register_data = {24'd0, staged_lock_count[lane]};
          OFFSET_LOCK:        register_data = {29'd0, lock_clipped[lane], lock_lost[lane] | lock_fall[lane], stat_lock[lane]};
          OFFSET_DUMP_COUNT:  register_data = {16'd0, stat_dump_count[lane]};
          OFFSET_CORRECTION:  register_data = stat_correction[lane];
          default:            register_data = 32'd0;
        endcase
      end
    end
  end

  // Memory answer
  logic        memory_wait;
  logic        memory_ack;
  logic [31:0] memory_data;

  always_comb begin
    memory_ack  = 1'b0;
    memory_data = 32'd0;
    for (int lane = 0; lane < 2; lane++) begin
      if (coef_select[lane]) begin
        memory_ack  = coef_mem_ack[lane];
        memory_data = coef_mem_rdata[lane];
      end
      if (hist_select[lane]) begin
        memory_ack  = hist_mem_ack[lane];
        memory_data = hist_mem_rdata[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bus_done    <= 1'b0;
      memory_wait <= 1'b0;
    end else begin
      bus_done <= (bus_request & ~memory_start) | (memory_wait & memory_ack);
      if (memory_start) begin
        memory_wait <= 1'b1;
      end else if (memory_ack) begin
        memory_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bus_request && !memory_start) begin
      bus_status    <= register_status;
      bus_read_data <= bus_write ? 32'd0 : register_data;
    end else if (memory_wait && memory_ack) begin
      bus_status    <= STATUS_DONE;
      bus_read_data <= bus_write ? 32'd0 : memory_data;
    end
  end

  // Memory requests
  logic coef_request [2];
  logic hist_request [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_request[0] <= 1'b0;
      coef_request[1] <= 1'b0;
      hist_request[0] <= 1'b0;
      hist_request[1] <= 1'b0;
    end else begin
      coef_request[0] <= memory_start & coef_select[0];
      coef_request[1] <= memory_start & coef_select[1];
      hist_request[0] <= memory_start & hist_select[0];
      hist_request[1] <= memory_start & hist_select[1];
    end
  end

  // Address and data come straight from the crossing capture registers,
  // which hold still for the whole access.
  assign lane0_coef_mem_req   = coef_request[0];
  assign lane0_coef_mem_write = bus_write;
  assign lane0_coef_mem_addr  = offset;
  assign lane0_coef_mem_wdata = bus_write_data;
  assign lane0_hist_mem_req   = hist_request[0];
  assign lane0_hist_mem_addr  = {hist_pilot, offset};

  assign lane1_coef_mem_req   = coef_request[1];
  assign lane1_coef_mem_write = bus_write;
  assign lane1_coef_mem_addr  = offset;
  assign lane1_coef_mem_wdata = bus_write_data;
  assign lane1_hist_mem_req   = hist_request[1];
  assign lane1_hist_mem_addr  = {hist_pilot, offset};

  // ==========================================================================
  // Staged registers
  // ==========================================================================

  // One clock gate for each staged register, opened by its write or by reset
  localparam int STAGED_COUNT = 11;

  for (genvar lane = 0; lane < 2; lane++) begin : g_staged
    logic [STAGED_COUNT-1:0] write_enable;
    logic [STAGED_COUNT-1:0] staged_clk;
    logic [3:0]  profile_value;
    logic [31:0] nco_freq_value;
    logic [31:0] pilot0_freq_value;
    logic [31:0] pilot1_freq_value;
    logic [15:0] pilot0_ref_value;
    logic [15:0] pilot1_ref_value;
    logic [4:0]  kp_value;
    logic [4:0]  ki_value;
    logic [8:0]  int_count_value;
    logic [8:0]  delay_value;
    logic [15:0] lock_thresh_value;
    logic [7:0]  lock_count_value;

    assign staged_profile[lane]     = profile_value;
    assign staged_nco_freq[lane]    = nco_freq_value;
    assign staged_pilot0_freq[lane] = pilot0_freq_value;
    assign staged_pilot1_freq[lane] = pilot1_freq_value;
    assign staged_pilot0_ref[lane]  = pilot0_ref_value;
    assign staged_pilot1_ref[lane]  = pilot1_ref_value;
    assign staged_kp[lane]          = kp_value;
    assign staged_ki[lane]          = ki_value;
    assign staged_int_count[lane]   = int_count_value;
    assign staged_delay[lane]       = delay_value;
    assign staged_lock_thresh[lane] = lock_thresh_value;
    assign staged_lock_count[lane]  = lock_count_value;

    for (genvar index = 0; index < STAGED_COUNT; index++) begin : g_gate
      assign write_enable[index] = staging_enable & bus_write & lane_select[lane] & (offset == 8'(index));

      rec_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_enable[index] | rst),
        .test_enable (scan_en),
        .gated_clk   (staged_clk[index])
      );
    end

    always_ff @(posedge staged_clk[OFFSET_PROFILE[3:0]]) begin
      if (rst) begin
        profile_value <= 4'd0;
      end else begin
        profile_value <= bus_write_data[3:0];
      end
    end

    always_ff @(posedge staged_clk[OFFSET_NCO_FREQ[3:0]]) begin
      if (rst) begin
        nco_freq_value <= 32'd0;
      end else begin
        nco_freq_value <= bus_write_data;
      end
    end

    always_ff @(posedge staged_clk[OFFSET_PILOT0_FREQ[3:0]]) begin
      if (rst) begin
        pilot0_freq_value <= 32'd0;
      end else begin
        pilot0_freq_value <= bus_write_data;
      end
    end

    always_ff @(posedge staged_clk[OFFSET_PILOT1_FREQ[3:0]]) begin
      if (rst) begin
        pilot1_freq_value <= 32'd0;
      end else begin
        pilot1_freq_value <= bus_write_data;
      end
    end

    always_ff @(posedge staged_clk[OFFSET_PILOT0_REF[3:0]]) begin
      if (rst) begin
        pilot0_ref_value <= 16'd0;
      end else begin
        pilot0_ref_value <= bus_write_data[15:0];
      end
    end

    always_ff @(posedge staged_clk[OFFSET_PILOT1_REF[3:0]]) begin
      if (rst) begin
        pilot1_ref_value <= 16'd0;
      end else begin
        pilot1_ref_value <= bus_write_data[15:0];
      end
    end

    always_ff @(posedge staged_clk[OFFSET_LOOP_GAIN[3:0]]) begin
      if (rst) begin
        kp_value <= RESET_KP;
        ki_value <= RESET_KI;
      end else begin
        kp_value <= bus_write_data[4:0];
        ki_value <= bus_write_data[12:8];
      end
    end

    always_ff @(posedge staged_clk[OFFSET_INT_COUNT[3:0]]) begin
      if (rst) begin
        int_count_value <= RESET_INT_COUNT;
      end else begin
        int_count_value <= bus_write_data[8:0];
      end
    end

    always_ff @(posedge staged_clk[OFFSET_DELAY[3:0]]) begin
      if (rst) begin
        delay_value <= RESET_DELAY;
      end else begin
        delay_value <= bus_write_data[8:0];
      end
    end

    always_ff @(posedge staged_clk[OFFSET_LOCK_THRESH[3:0]]) begin
      if (rst) begin
        lock_thresh_value <= RESET_LOCK_THRESH;
      end else begin
        lock_thresh_value <= bus_write_data[15:0];
      end
    end

    always_ff @(posedge staged_clk[OFFSET_LOCK_COUNT[3:0]]) begin
      if (rst) begin
        lock_count_value <= RESET_LOCK_COUNT;
      end else begin
        lock_count_value <= bus_write_data[7:0];
      end
    end
  end

  // ==========================================================================
  // Switch, offset multiplier and commit
  // ==========================================================================

  logic [3:0]  multiply_count;
  logic [30:0] offset_product [2];
  logic [15:0] delay_bits     [2];
  logic [10:0] run_count;
  logic        load_start;

  assign commit = port_commit & run & commit_ready;

  assign lane0_coef_load_start = load_start;
  assign lane1_coef_load_start = load_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending      <= 1'b0;
      refused      <= 1'b0;
      commit_count <= 16'd0;
      load_start   <= 1'b0;
    end else begin
      load_start <= switch_accept;
      if (switch_accept) begin
        pending <= 1'b1;
        refused <= 1'b0;
      end else if (commit) begin
        pending <= 1'b0;
      end
      if (bus_request && switch_write && !pending && !(window_ok[0] && window_ok[1])) begin
        refused <= 1'b1;
      end
      if (commit) begin
        commit_count <= commit_count + 16'd1;
      end
    end
  end

  assign delay_bits[0] = {7'd0, staged_delay[0]};
  assign delay_bits[1] = {7'd0, staged_delay[1]};

  // B = 2 * DELAY * F, one DELAY bit a cycle from the top
  always_ff @(posedge clk) begin
    if (rst) begin
      multiply_count    <= 4'd0;
      offset_product[0] <= 31'd0;
      offset_product[1] <= 31'd0;
    end else if (switch_accept) begin
      multiply_count    <= 4'd9;
      offset_product[0] <= 31'd0;
      offset_product[1] <= 31'd0;
    end else if (multiply_count != 4'd0) begin
      multiply_count <= multiply_count - 4'd1;
      for (int lane = 0; lane < 2; lane++) begin
        if (delay_bits[lane][multiply_count - 4'd1]) begin
          offset_product[lane] <= {offset_product[lane][29:0], 1'b0} + staged_nco_freq[lane][30:0];
        end else begin
          offset_product[lane] <= {offset_product[lane][29:0], 1'b0};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      run_count <= COMMIT_SPACING;
    end else if (commit) begin
      run_count <= 11'd0;
    end else if (run && run_count < COMMIT_SPACING) begin
      run_count <= run_count + 11'd1;
    end
  end

  // commit_ready is one register: the switch has settled and run_count,
  // which counts run cycles alone, stands at the spacing in this cycle. Its
  // input takes the count one edge ahead, so the run cycle whose edge brings
  // the count to the spacing already counts, and a gap before the Q word
  // neither hides nor adds a cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_ready <= 1'b0;
    end else begin
      commit_ready <= pending
                    & ~commit
                    & (multiply_count == 4'd0)
                    & coef_load_done[0]
                    & coef_load_done[1]
                    & ((run_count >= COMMIT_SPACING)
                       | (run & (run_count == COMMIT_SPACING - 11'd1)));
    end
  end

  // Active set. It has no reset of its own: its gate opens during reset and
  // it copies the staged set, which holds the reset values from the second
  // reset cycle on.
  logic active_clk;

  rec_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (commit | rst),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  for (genvar lane = 0; lane < 2; lane++) begin : g_active
    always_ff @(posedge active_clk) begin
      active_nco_freq[lane]    <= staged_nco_freq[lane];
      active_nco_offset[lane]  <= {offset_product[lane], 1'b0};
      active_pilot0_freq[lane] <= staged_pilot0_freq[lane];
      active_pilot1_freq[lane] <= staged_pilot1_freq[lane];
      active_pilot0_ref[lane]  <= staged_pilot0_ref[lane];
      active_pilot1_ref[lane]  <= staged_pilot1_ref[lane];
      active_kp[lane]          <= staged_kp[lane];
      active_ki[lane]          <= staged_ki[lane];
      active_int_count[lane]   <= staged_int_count[lane];
      active_delay[lane]       <= staged_delay[lane];
      active_lock_thresh[lane] <= staged_lock_thresh[lane];
      active_lock_count[lane]  <= staged_lock_count[lane];
    end
  end

endmodule
