`timescale 1ns / 1ps

module scan_shift_tb;

  parameter int CYCLES = 1;

  // tester timing in mode shift: 40 ns period, inputs 12 ns after the rising
  // edge, outputs strobed 24 ns after it
  localparam real PERIOD = 40.0;
  localparam real INPUT_TIME = 12.0;
  localparam real STROBE_TIME = 24.0;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = 8'h00;
  logic spi_cs_n = 1'b1;
  wire spi_miso;
  wire irq;
  wire fe_en_a;
  wire fe_en_b;
  wire [1:0] fe_gain_a;
  wire [1:0] fe_gain_b;
  wire [7:0] scan_out;

  // In test mode the radio and SPI clock pads are not selected, and every
  // reset comes from rst_n, held high here.
  guillemot dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .rf_a_clk   (1'b0),
    .rf_a_frame (1'b0),
    .rf_a_data  (4'h0),
    .rf_b_clk   (1'b0),
    .rf_b_frame (1'b0),
    .rf_b_data  (4'h0),
    .spi_sck    (1'b0),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (1'b0),
    .spi_miso   (spi_miso),
    .irq        (irq),
    .pps        (1'b0),
    .fe_en_a    (fe_en_a),
    .fe_en_b    (fe_en_b),
    .fe_gain_a  (fe_gain_a),
    .fe_gain_b  (fe_gain_b),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  logic [7:0] stimulus [0:CYCLES-1];
  string stimulus_file;
  string response_file;
  int response;

  // cycle n applies stimulus[n] and strobes scan_out before edge n + 1
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)) begin
      $display("scan shift: ERROR +stimulus and +response are required");
      $finish;
    end
    $readmemb(stimulus_file, stimulus);
    response = $fopen(response_file, "w");
    if (response == 0) begin
      $display("scan shift: ERROR cannot write %s", response_file);
      $finish;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (cycle > 0) begin
        clk = 1'b1;
      end
      #(INPUT_TIME);
      scan_in = stimulus[cycle];
      #(PERIOD / 2 - INPUT_TIME);
      clk = 1'b0;
      #(STROBE_TIME - PERIOD / 2);
      $fdisplay(response, "%b", scan_out);
      #(PERIOD - STROBE_TIME);
    end

    $fclose(response);
    $display("scan shift: DONE %0d cycles", CYCLES);
    $finish;
  end

endmodule
