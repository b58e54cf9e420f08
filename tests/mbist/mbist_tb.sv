// Gate-level MBIST testbench
`timescale 1ns / 1ps

module mbist_tb;

  localparam real ADC_PERIOD_NS = 65.1;
  localparam int  DONE_LIMIT = 60000;
  localparam int  PROGRESS_CYCLES = 5000;

  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_MBIST_STAT = 8'h20;
  localparam logic [7:0] REG_MBIST_SYN0 = 8'h21;
  localparam logic [7:0] REG_MBIST_SYN1 = 8'h22;
  localparam logic [31:0] MBIST_DONE = 32'h2;
  localparam logic [31:0] MBIST_MODE = 32'h10;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       bist_en = 1'b1;
  logic       adc_sck = 1'b0;
  wire  [3:0] scan_out;
  wire        spi_sck;
  wire        spi_cs_n;
  wire        spi_mosi;
  wire        spi_miso;
  wire        out_clk;
  wire        out_valid;
  wire  [7:0] out_data;
  wire        mon_pm;
  wire        mon_td;

  // MBIST straps, the ADC inputs held low
  coastline_chip dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .bist_en   (bist_en),
    .scan_in   (4'h0),
    .scan_out  (scan_out),
    .adc_sck   (adc_sck),
    .adc_fs    (1'b0),
    .adc_sdx   (1'b0),
    .adc_sdy   (1'b0),
    .adc_sdz   (1'b0),
    .spi_sck   (spi_sck),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .out_clk   (out_clk),
    .out_valid (out_valid),
    .out_data  (out_data),
    .mon_pm    (mon_pm),
    .mon_td    (mon_td)
  );

  spi_master u_spi (
    .spi_sck  (spi_sck),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  real clk_period = 8.68;
  int  errors = 0;
  int  cycles = 0;
  bit  running = 0;
  int  done_cycle = -1;
  int  fail_cycle = -1;

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #(ADC_PERIOD_NS / 3.0);
    forever #(ADC_PERIOD_NS / 2.0) adc_sck = ~adc_sck;
  end

  task automatic fail(input string message);
    $display("BENCH FAIL mbist_tb: %s at %0.0f ns", message, $realtime);
    errors++;
  endtask

  // Count core cycles from the release of rst_n and follow done and fail
  always @(posedge clk) begin
    if (running) begin
      cycles++;
      if (cycles % PROGRESS_CYCLES == 0)
        $display("mbist_tb: cycle %0d, scan_out[1:0] %b", cycles, scan_out[1:0]);
    end
  end

  logic [1:0] status_last = 2'b00;

  always @(negedge clk) begin
    if (running && cycles > 6) begin
      if (scan_out[3:2] !== 2'b00)
        fail($sformatf("scan_out[3:2] is %b", scan_out[3:2]));
      if (scan_out[1:0] !== status_last) begin
        if ((status_last & ~scan_out[1:0]) != 2'b00 || ^scan_out[1:0] === 1'bx)
          fail($sformatf("scan_out[1:0] went from %b to %b", status_last, scan_out[1:0]));
        if (scan_out[0] === 1'b1 && done_cycle < 0) begin
          done_cycle = cycles;
          $display("mbist_tb: scan_out[0] (done) rose in cycle %0d", cycles);
        end
        if (scan_out[1] === 1'b1 && fail_cycle < 0) begin
          fail_cycle = cycles;
          $display("mbist_tb: scan_out[1] (fail) rose in cycle %0d", cycles);
        end
        status_last = scan_out[1:0];
      end
    end
  end

  task automatic reg_read(input logic [7:0] number, output logic [31:0] value);
    u_spi.read({8'h00, number}, value);
  endtask

  initial begin
    logic [31:0] status;
    logic [31:0] stat;
    logic [31:0] syn0;
    logic [31:0] syn1;
    logic [1:0]  levels;
    realtime     start;

    $display("mbist_tb: clk %0.3f ns", clk_period);

    // Enter MBIST through rst_n with bist_en high
    #250;
    rst_n = 1'b1;
    running = 1;
    start = $realtime;
    $display("mbist_tb: rst_n released at %0.0f ns, March C running", $realtime);

    // Check the mode while March C runs
    reg_read(REG_STATUS, status);
    $display("mbist_tb: STATUS %h while running", status);
    if ((status & (MBIST_MODE | MBIST_DONE)) !== MBIST_MODE)
      fail($sformatf("STATUS reads %h while March C runs", status));

    // Wait for done on scan_out[0]
    fork
      wait (scan_out[0] === 1'b1);
      #(DONE_LIMIT * clk_period);
    join_any
    disable fork;
    if (scan_out[0] !== 1'b1)
      fail($sformatf("scan_out[0] not high within %0d core cycles", DONE_LIMIT));
    #(10 * clk_period);
    levels = scan_out[1:0];

    // Read the diagnosis
    reg_read(REG_STATUS, status);
    reg_read(REG_MBIST_STAT, stat);
    reg_read(REG_MBIST_SYN0, syn0);
    reg_read(REG_MBIST_SYN1, syn1);
    if (scan_out[1:0] !== levels)
      fail($sformatf("scan_out[1:0] moved from %b to %b during the register reads", levels, scan_out[1:0]));

    errors += u_spi.errors;
    $display("mbist_tb: result done %b fail %b cycles %0d status %h stat %h syn0 %h syn1 %h errors %0d",
             levels[0], levels[1], done_cycle, status, stat, syn0, syn1, errors);
    $display("mbist_tb: finished %0.0f ns after the release, %0d SPI transfers", $realtime - start,
             u_spi.transfers);
    $finish;
  end

endmodule
