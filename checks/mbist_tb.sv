`timescale 1ns / 1ps

module mbist_tb;

  localparam logic [6:0] ID = 7'h00;
  localparam logic [6:0] STATUS = 7'h02;
  localparam logic [6:0] IRQ_STATUS = 7'h03;
  localparam logic [6:0] IRQ_ENABLE = 7'h04;
  localparam logic [6:0] MBIST_CTRL = 7'h12;
  localparam logic [6:0] MBIST_STATUS = 7'h13;

  // macros in the order of the MBIST_STATUS flags
  localparam string MACROS [13] = '{"u_tap_a", "u_tap_b", "u_xform_a", "u_xform_b", "u_coef", "u_acc",
                                    "u_hist0", "u_hist1", "u_hist2", "u_hist3", "u_soft0", "u_soft1",
                                    "u_pkt_fifo"};

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rf_a_clk = 1'b0;
  logic rf_b_clk = 1'b0;
  wire spi_sck;
  wire spi_cs_n;
  wire spi_mosi;
  wire spi_miso;
  wire irq;
  wire fe_en_a;
  wire fe_en_b;
  wire [1:0] fe_gain_a;
  wire [1:0] fe_gain_b;
  wire [7:0] scan_out;
  logic [31:0] cycles = '0;

  guillemot dut (
    .clk(clk),
    .rst_n(rst_n),
    .rf_a_clk(rf_a_clk),
    .rf_a_frame(1'b0),
    .rf_a_data(4'h0),
    .rf_b_clk(rf_b_clk),
    .rf_b_frame(1'b0),
    .rf_b_data(4'h0),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .irq(irq),
    .pps(1'b0),
    .fe_en_a(fe_en_a),
    .fe_en_b(fe_en_b),
    .fe_gain_a(fe_gain_a),
    .fe_gain_b(fe_gain_b),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  spi_host spi (
    .sck(spi_sck),
    .cs_n(spi_cs_n),
    .mosi(spi_mosi),
    .miso(spi_miso),
    .cycles(cycles)
  );

  // clocks of mode bist: core at 118 MHz, radio clocks running at unrelated phases
  initial forever #4.237 clk = ~clk;
  initial begin
    #3.1;
    forever #31.25 rf_a_clk = ~rf_a_clk;
  end
  initial begin
    #17.9;
    forever #31.25 rf_b_clk = ~rf_b_clk;
  end

  always @(posedge clk)
    cycles <= cycles + 32'd1;

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %s at %0.1f ns", message, $realtime);
  endfunction

  function automatic string flag_names(input logic [12:0] flags);
    string names = "";
    for (int m = 0; m < 13; m++)
      if (flags[m])
        names = {names, names == "" ? "" : " ", MACROS[m]};
    return names == "" ? "none" : names;
  endfunction

  initial begin
    logic [31:0] word;
    logic [12:0] expected;
    real started;
    int polls;

    if (!$value$plusargs("expect_flags=%h", expected))
      expected = 13'h0;
    fork
      begin
        #2.0e6;
        $display("BENCH FAIL watchdog: memory test still going at %0.1f ns", $realtime);
        $finish;
      end
    join_none

    // chip reset, then the start over SPI
    #(16 * 8.474);
    rst_n = 1'b1;
    spi.not_before = $realtime + 105.0;
    spi.read(ID, word);
    if (word[31:8] !== 24'h6F4D_01)
      fail($sformatf("ID reads 0x%08h", word));
    spi.write(IRQ_ENABLE, 32'h8);
    spi.write(MBIST_CTRL, 32'h1);
    started = spi.edge39_time;

    polls = 0;
    do begin
      #5000.0;
      spi.read(MBIST_STATUS, word);
      polls++;
    end while (word[0] !== 1'b1 && polls < 200);
    $display("mbist: MBIST_STATUS 0x%08h, %0d polls, done within %0.1f us", word, polls,
             (spi.edge7_time - started) / 1000.0);
    $display("mbist: fail flags %s, expected %s", flag_names(word[28:16]), flag_names(expected));

    if (word[0] !== 1'b1)
      fail("MBIST_STATUS done never set");
    if (word[1] !== (expected != 13'h0))
      fail($sformatf("MBIST_STATUS fail bit is %b", word[1]));
    if (word[28:16] !== expected)
      fail($sformatf("MBIST_STATUS flags 0x%04h, expected 0x%04h", word[28:16], expected));
    if (word[15:2] !== 14'h0 || word[31:29] !== 3'h0)
      fail($sformatf("MBIST_STATUS reserved bits set in 0x%08h", word));

    spi.read(STATUS, word);
    if (word[4:3] !== {expected != 13'h0, 1'b1})
      fail($sformatf("STATUS 0x%08h after the test, bits 4:3 expected %b", word, {expected != 13'h0, 1'b1}));
    spi.read(IRQ_STATUS, word);
    if (word[3] !== 1'b1 || irq !== 1'b1)
      fail($sformatf("IRQ_STATUS 0x%08h and irq %b after the test", word, irq));

    errors += spi.faults;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
