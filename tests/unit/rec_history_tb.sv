// ----------------------------------------------------------------------------
// rec_history_tb.sv    Unit testbench of rec_history
// ----------------------------------------------------------------------------

module rec_history_tb;

  localparam int MAX_ROWS = 1 << 16;

  logic        clk = 1'b0;
  logic        rst;
  logic        hist_we;
  logic [7:0]  hist_addr;
  logic [31:0] hist_data0;
  logic [31:0] hist_data1;
  logic        mem_req;
  logic [8:0]  mem_addr;
  logic        mem_ack;
  logic [31:0] mem_rdata;

  logic [131:0] rows [MAX_ROWS];
  logic [31:0]  count [1];
  string        folder;
  int           errors = 0;
  int           checks = 0;
  int           answers = 0;

  always #5 clk = ~clk;

  rec_history dut (
    .clk        (clk),
    .rst        (rst),
    .hist_we    (hist_we),
    .hist_addr  (hist_addr),
    .hist_data0 (hist_data0),
    .hist_data1 (hist_data1),
    .mem_req    (mem_req),
    .mem_addr   (mem_addr),
    .mem_ack    (mem_ack),
    .mem_rdata  (mem_rdata)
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
        if ({3'd0, mem_ack, mem_rdata} !== rows[row][35:0]) begin
          errors++;
          if (errors <= 10) begin
            $display("row %0d: mem_ack %b/%b mem_rdata %h/%h", row,
                     mem_ack, rows[row][32], mem_rdata, rows[row][31:0]);
          end
        end
      end

      rst        = rows[row][128];
      hist_we    = rows[row][124];
      hist_addr  = rows[row][123:116];
      hist_data0 = rows[row][115:84];
      hist_data1 = rows[row][83:52];
      mem_req    = rows[row][48];
      mem_addr   = rows[row][44:36];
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
