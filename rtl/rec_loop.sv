// ----------------------------------------------------------------------------
// rec_loop.sv    Lane pilot tracking loop and correction queue
// ----------------------------------------------------------------------------

module rec_loop (
  input  logic        clk,
  input  logic        rst,
  input  logic        run,
  input  logic        scan_en,
  input  logic [15:0] fir_word,
  input  logic        fir_commit,
  input  logic [31:0] cfg_pilot0_freq,
  input  logic [31:0] cfg_pilot1_freq,
  input  logic [15:0] cfg_pilot0_ref,
  input  logic [15:0] cfg_pilot1_ref,
  input  logic [4:0]  cfg_kp,
  input  logic [4:0]  cfg_ki,
  input  logic [8:0]  cfg_int_count,
  input  logic [15:0] cfg_lock_thresh,
  input  logic [7:0]  cfg_lock_count,
  input  logic [15:0] lookup_pos,
  input  logic        lookup_valid,
  output logic [31:0] lookup_corr,
  output logic        stat_lock,
  output logic [15:0] stat_dump_count,
  output logic [31:0] stat_correction,
  output logic        hist_we,
  output logic [7:0]  hist_addr,
  output logic [31:0] hist_data0,
  output logic [31:0] hist_data1
);

  localparam int QUEUE_DEPTH = 8;

  logic gated_clk;

  rec_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (run | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Sample position and windows
  // ==========================================================================

  logic        word_is_q;
  logic        commit;
  logic [15:0] position;
  logic        started;
  logic [8:0]  window_count;
  logic [15:0] window_start;
  logic [8:0]  int_count;
  logic        window_full;
  logic        window_end;
  logic        window_dump;

  assign commit      = fir_commit & word_is_q;
  assign window_full = (window_count + 9'd1) == int_count;
  assign window_end  = word_is_q & (~started | window_full | commit);
  assign window_dump = word_is_q & started & window_full;

  // The first four FIR words come before sample 0, so the position starts at -2
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      word_is_q    <= 1'b0;
      position     <= 16'hFFFE;
      started      <= 1'b0;
      window_count <= '0;
      window_start <= '0;
    end else begin
      word_is_q <= ~word_is_q;
      if (word_is_q) begin
        position <= position + 16'd1;
        if (position == 16'hFFFF) begin
          started <= 1'b1;
        end
        if (started) begin
          if (window_full || commit) begin
            window_count <= '0;
            window_start <= position + 16'd1;
          end else begin
            window_count <= window_count + 9'd1;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Settings
  // ==========================================================================

  logic [15:0] pilot0_ref;
  logic [15:0] pilot1_ref;
  logic [4:0]  kp;
  logic [4:0]  ki;
  logic [15:0] lock_thresh;
  logic [7:0]  lock_count;

  logic [15:0] dump_pilot0_ref;
  logic [15:0] dump_pilot1_ref;
  logic [4:0]  dump_kp;
  logic [4:0]  dump_ki;
  logic [15:0] dump_lock_thresh;
  logic [7:0]  dump_lock_count;

  // Reset values match the register block
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      pilot0_ref  <= '0;
      pilot1_ref  <= '0;
      kp          <= 5'd4;
      ki          <= 5'd8;
      int_count   <= 9'd64;
      lock_thresh <= 16'h0400;
      lock_count  <= 8'd8;
    end else if (commit) begin
      pilot0_ref  <= cfg_pilot0_ref;
      pilot1_ref  <= cfg_pilot1_ref;
      kp          <= cfg_kp;
      ki          <= cfg_ki;
      int_count   <= cfg_int_count;
      lock_thresh <= cfg_lock_thresh;
      lock_count  <= cfg_lock_count;
    end
  end

  // A dump keeps the settings of its own window through processing
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      dump_pilot0_ref  <= '0;
      dump_pilot1_ref  <= '0;
      dump_kp          <= '0;
      dump_ki          <= '0;
      dump_lock_thresh <= '0;
      dump_lock_count  <= '0;
    end else if (window_dump) begin
      dump_pilot0_ref  <= pilot0_ref;
      dump_pilot1_ref  <= pilot1_ref;
      dump_kp          <= kp;
      dump_ki          <= ki;
      dump_lock_thresh <= lock_thresh;
      dump_lock_count  <= lock_count;
    end
  end

  // ==========================================================================
  // Push timer
  // ==========================================================================

  // The push lands 64 run cycles after the Q word of the window's last
  // sample, at the end of the Q word before sample t(k+1) + 32.
  logic [6:0] push_timer;
  logic       push_now;
  logic       push_next;

  assign push_now  = (push_timer == 7'd1);
  assign push_next = (push_timer == 7'd2);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      push_timer <= '0;
    end else if (window_dump) begin
      push_timer <= 7'd64;
    end else if (push_timer != 7'd0) begin
      push_timer <= push_timer - 7'd1;
    end
  end

  // ==========================================================================
  // Correlators
  // ==========================================================================

  logic [31:0]        queue_corr [QUEUE_DEPTH];
  logic [31:0]        phase_correction;
  logic               dump_valid;
  logic signed [25:0] pilot0_real;
  logic signed [25:0] pilot0_imag;
  logic signed [25:0] pilot1_real;
  logic signed [25:0] pilot1_imag;

  // The phase of the push sample is formed one cycle before the push
  assign phase_correction = push_next ? stat_correction : queue_corr[0];

  rec_pilot_corr u_pilot0 (
    .clk         (clk),
    .rst         (rst),
    .run         (run),
    .scan_en     (scan_en),
    .fir_word    (fir_word),
    .word_is_q   (word_is_q),
    .commit      (commit),
    .cfg_freq    (cfg_pilot0_freq),
    .correction  (phase_correction),
    .window_end  (window_end),
    .window_dump (window_dump),
    .dump_valid  (dump_valid),
    .dump_real   (pilot0_real),
    .dump_imag   (pilot0_imag)
  );

  rec_pilot_corr u_pilot1 (
    .clk         (clk),
    .rst         (rst),
    .run         (run),
    .scan_en     (scan_en),
    .fir_word    (fir_word),
    .word_is_q   (word_is_q),
    .commit      (commit),
    .cfg_freq    (cfg_pilot1_freq),
    .correction  (phase_correction),
    .window_end  (window_end),
    .window_dump (window_dump),
    .dump_valid  (),
    .dump_real   (pilot1_real),
    .dump_imag   (pilot1_imag)
  );

  // ==========================================================================
  // Phase detection
  // ==========================================================================

  logic               second_pass;
  logic               cordic_start;
  logic               cordic_done;
  logic [15:0]        cordic_phase;
  logic signed [25:0] cordic_x;
  logic signed [25:0] cordic_y;
  logic               start_second;

  assign start_second = cordic_done & ~second_pass;
  assign cordic_start = dump_valid | start_second;
  assign cordic_x     = start_second ? pilot1_real : pilot0_real;
  assign cordic_y     = start_second ? pilot1_imag : pilot0_imag;

  rec_cordic u_cordic (
    .clk      (clk),
    .rst      (rst),
    .run      (run),
    .scan_en  (scan_en),
    .start    (cordic_start),
    .vector_x (cordic_x),
    .vector_y (cordic_y),
    .done     (cordic_done),
    .phase    (cordic_phase)
  );

  logic [15:0] pilot0_phase;
  logic [15:0] pilot1_phase;
  logic [15:0] pilot0_diff;
  logic [15:0] pilot1_diff;
  logic [15:0] pilot0_diff_next;
  logic [15:0] half_spread;
  logic [15:0] error_next;
  logic [15:0] error;
  logic        error_valid;

  // Half the wrapped difference avoids the false lock of a plain mean
  assign pilot0_diff_next = cordic_phase - dump_pilot0_ref;
  assign pilot1_diff      = cordic_phase - dump_pilot1_ref;
  assign half_spread      = pilot1_diff - pilot0_diff;
  assign error_next       = pilot0_diff + {half_spread[15], half_spread[15:1]};

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      second_pass  <= 1'b0;
      pilot0_phase <= '0;
      pilot0_diff  <= '0;
      pilot1_phase <= '0;
      error        <= '0;
      error_valid  <= 1'b0;
    end else begin
      error_valid <= cordic_done & second_pass;
      if (start_second) begin
        second_pass  <= 1'b1;
        pilot0_phase <= cordic_phase;
        pilot0_diff  <= pilot0_diff_next;
      end
      if (cordic_done && second_pass) begin
        second_pass  <= 1'b0;
        pilot1_phase <= cordic_phase;
        error        <= error_next;
      end
    end
  end

  // ==========================================================================
  // PI filter and lock
  // ==========================================================================

  logic signed [31:0] error_scaled;
  logic [31:0]        integral_step;
  logic [31:0]        proportional_step;
  logic [31:0]        integrator;
  logic [31:0]        integrator_next;
  logic [16:0]        error_wide;
  logic [16:0]        error_magnitude;
  logic               error_inside;
  logic [7:0]         lock_run;
  logic [7:0]         lock_run_next;
  logic               hist_pending;

  assign error_scaled      = {error, 16'h0000};
  assign integral_step     = error_scaled >>> dump_ki;
  assign proportional_step = error_scaled >>> dump_kp;
  assign integrator_next   = integrator + integral_step;

  assign error_wide      = {error[15], error};
  assign error_magnitude = error[15] ? -error_wide : error_wide;
  assign error_inside    = error_magnitude <= {1'b0, dump_lock_thresh};

  // A run of 255 dumps saturates, and LOCK_COUNT 0 locks on any dump inside
  always_comb begin
    if (!error_inside) begin
      lock_run_next = '0;
    end else if (lock_run == 8'hFF) begin
      lock_run_next = lock_run;
    end else begin
      lock_run_next = lock_run + 8'd1;
    end
  end

  // A set lock holds while the dumps stay inside, whatever LOCK_COUNT becomes
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      integrator      <= '0;
      stat_correction <= '0;
      lock_run        <= '0;
      stat_lock       <= 1'b0;
      stat_dump_count <= '0;
      hist_addr       <= '0;
      hist_pending    <= 1'b0;
    end else begin
      hist_pending <= error_valid;
      if (error_valid) begin
        integrator      <= integrator_next;
        stat_correction <= integrator_next + proportional_step;
        lock_run        <= lock_run_next;
        stat_lock       <= error_inside & (stat_lock | (lock_run_next >= dump_lock_count));
        stat_dump_count <= stat_dump_count + 16'd1;
        hist_addr       <= stat_dump_count[7:0];
      end
    end
  end

  // Gated registers hold through gaps, so the write strobe is qualified with run
  assign hist_we    = hist_pending & run;
  assign hist_data0 = {pilot0_phase, error};
  assign hist_data1 = {pilot1_phase, error};

  // ==========================================================================
  // Correction queue
  // ==========================================================================

  logic [15:0] pending_tag;
  logic [15:0] queue_tag   [QUEUE_DEPTH];
  logic        queue_valid [QUEUE_DEPTH];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      pending_tag <= '0;
    end else if (window_dump) begin
      pending_tag <= window_start;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        queue_tag[entry]   <= '0;
        queue_corr[entry]  <= '0;
        queue_valid[entry] <= 1'b0;
      end
    end else if (push_now) begin
      queue_tag[0]   <= pending_tag;
      queue_corr[0]  <= stat_correction;
      queue_valid[0] <= 1'b1;
      for (int entry = 1; entry < QUEUE_DEPTH; entry++) begin
        queue_tag[entry]   <= queue_tag[entry - 1];
        queue_corr[entry]  <= queue_corr[entry - 1];
        queue_valid[entry] <= queue_valid[entry - 1];
      end
    end
  end

  // ==========================================================================
  // Queue lookup
  // ==========================================================================

  logic [15:0] lookup_position;
  logic        lookup_active;
  logic [15:0] distance [QUEUE_DEPTH + 1];
  logic        hit      [QUEUE_DEPTH + 1];
  logic [31:0] candidate[QUEUE_DEPTH + 1];
  logic [31:0] lookup_next;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      lookup_position <= '0;
      lookup_active   <= 1'b0;
    end else begin
      lookup_position <= lookup_pos;
      lookup_active   <= lookup_valid;
    end
  end

  // Candidate 0 is the entry pushed in this cycle, so the result matches
  // the queue as it stands when lookup_corr is read
  always_comb begin
    distance[0]  = lookup_position - pending_tag;
    hit[0]       = push_now & ~distance[0][15];
    candidate[0] = stat_correction;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      distance[entry + 1]  = lookup_position - queue_tag[entry];
      hit[entry + 1]       = queue_valid[entry] & ~distance[entry + 1][15];
      candidate[entry + 1] = queue_corr[entry];
    end
    hit[QUEUE_DEPTH] = hit[QUEUE_DEPTH] & ~push_now;

    lookup_next = '0;
    for (int entry = QUEUE_DEPTH; entry >= 0; entry--) begin
      if (hit[entry]) begin
        lookup_next = candidate[entry];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      lookup_corr <= '0;
    end else begin
      lookup_corr <= lookup_active ? lookup_next : '0;
    end
  end

endmodule
