// ----------------------------------------------------------------------------
// rec_coef_store_tb.sv    Unit testbench of rec_coef_store
// ----------------------------------------------------------------------------

module rec_coef_store_tb;

  localparam int MAX_ROWS = 1 << 16;
  localparam int TAPS = 24;

  logic                 clk = 1'b0;
  logic                 rst;
  logic                 mem_req;
  logic                 mem_write;
  logic [7:0]           mem_addr;
  logic [31:0]          mem_wdata;
  logic                 mem_ack;
  logic [31:0]          mem_rdata;
  logic                 load_start;
  logic [3:0]           profile;
  logic                 load_done;
  logic [TAPS/2*16-1:0] coef_shadow;

  logic [287:0] rows [MAX_ROWS];
  logic [31:0]  count [1];
  logic [231:0] observed;
  string        folder;
  int           errors = 0;
  int           checks = 0;
  int           answers = 0;

  always #5 clk = ~clk;

  rec_coef_store #(
    .TAPS (TAPS)
  ) dut (
    .clk         (clk),
    .rst         (rst),
    .mem_req     (mem_req),
    .mem_write   (mem_write),
    .mem_addr    (mem_addr),
    .mem_wdata   (mem_wdata),
    .mem_ack     (mem_ack),
    .mem_rdata   (mem_rdata),
    .load_start  (load_start),
    .profile     (profile),
    .load_done   (load_done),
    .coef_shadow (coef_shadow)
  );

  initial begin
    if (!$value$plusargs("cases=%s", folder)) begin
      $display("BENCH FAIL no +cases folder");
      $finish;
    end
    count[0] = 'x;
    $readmemh({folder, "/count.hex"}, count);
    $readmemh({folder, "/rows.hex"}, rows);
    if ($isunknown(count[0]) || count[0] == 0 || count[0] > MAX_ROWS) begin
      $display("BENCH FAIL no vectors in %s", folder);
      $finish;
    end

    for (int row = 0; row < count[0]; row++) begin
      @(negedge clk);
      if ($isunknown(rows[row])) begin
        errors++;
        $display("row %0d unreadable", row);
        break;
      end

      // Outputs of this cycle, once the first reset has reached the registers
      if (row >= 1) begin
        checks++;
        answers += mem_ack;
        observed = {3'd0, mem_ack, mem_rdata, 3'd0, load_done, coef_shadow};
        if (observed !== rows[row][231:0]) begin
          errors++;
          if (errors <= 10) begin
            $display("row %0d: mem_ack %b/%b mem_rdata %h/%h load_done %b/%b", row,
                     mem_ack, rows[row][228], mem_rdata, rows[row][227:196],
                     load_done, rows[row][192]);
            $display("  coef_shadow %h", coef_shadow);
            $display("  expected    %h", rows[row][191:0]);
          end
        end
      end

      rst        = rows[row][284];
      mem_req    = rows[row][280];
      mem_write  = rows[row][281];
      mem_addr   = rows[row][279:272];
      mem_wdata  = rows[row][271:240];
      load_start = rows[row][236];
      profile    = rows[row][235:232];
    end

    $display("rows %0d, checks %0d, answers %0d, errors %0d", count[0], checks, answers, errors);
    if (errors == 0 && checks > 0 && answers > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #10ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
