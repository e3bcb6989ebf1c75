`timescale 1ns / 1ps

module four_state_tb;

  parameter int RESET_CYCLES = 16;
  parameter int RUN_CYCLES = 400;
  parameter int KNOWN_AFTER = 0;

  localparam real CLK_HALF = 4.237;
  localparam real RF_HALF = 31.25;
  localparam int OUTPUTS = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rf_a_clk = 1'b0;
  logic rf_a_frame = 1'b0;
  logic [3:0] rf_a_data = 4'h0;
  logic rf_b_clk = 1'b0;
  logic rf_b_frame = 1'b0;
  logic [3:0] rf_b_data = 4'h0;
  logic spi_sck = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic pps = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  wire spi_miso;
  wire irq;
  wire fe_en_a;
  wire fe_en_b;
  wire [1:0] fe_gain_a;
  wire [1:0] fe_gain_b;
  wire [7:0] scan_out;

  guillemot dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .rf_a_clk   (rf_a_clk),
    .rf_a_frame (rf_a_frame),
    .rf_a_data  (rf_a_data),
    .rf_b_clk   (rf_b_clk),
    .rf_b_frame (rf_b_frame),
    .rf_b_data  (rf_b_data),
    .spi_sck    (spi_sck),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .irq        (irq),
    .pps        (pps),
    .fe_en_a    (fe_en_a),
    .fe_en_b    (fe_en_b),
    .fe_gain_a  (fe_gain_a),
    .fe_gain_b  (fe_gain_b),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  wire [OUTPUTS-1:0] outputs = {irq, spi_miso, fe_en_a, fe_en_b, fe_gain_a, fe_gain_b, scan_out};

  function automatic string output_name(int index);
    string names [0:7] = '{"irq", "spi_miso", "fe_en_a", "fe_en_b", "fe_gain_a[1]", "fe_gain_a[0]",
                           "fe_gain_b[1]", "fe_gain_b[0]"};
    int position = OUTPUTS - 1 - index;
    if (position < 8) begin
      return names[position];
    end
    return $sformatf("scan_out[%0d]", index);
  endfunction

  // clocks
  always #(CLK_HALF) clk = ~clk;

  // radio clocks, at phases unrelated to clk
  initial begin
    #(11.3);
    forever #(RF_HALF) rf_a_clk = ~rf_a_clk;
  end

  initial begin
    #(40.7);
    forever #(RF_HALF) rf_b_clk = ~rf_b_clk;
  end

  // known radio data, changed on the falling edge as the front end does
  always @(negedge rf_a_clk) begin
    rf_a_data <= rf_a_data + 4'd3;
  end

  always @(negedge rf_b_clk) begin
    rf_b_data <= rf_b_data + 4'd5;
  end

  // cycle counts from the release of rst_n, negative while it is low
  localparam int NEVER = 1 << 30;

  int cycle = -RESET_CYCLES;
  int first_known [OUTPUTS];
  int last_unknown [OUTPUTS];
  int late_unknown [OUTPUTS];
  int late_total = 0;

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      first_known[index] = NEVER;
      last_unknown[index] = -NEVER;
      late_unknown[index] = 0;
    end
  end

  // outputs are sampled on the falling edge, half a period from any launch
  always @(negedge clk) begin
    for (int index = 0; index < OUTPUTS; index++) begin
      if ($isunknown(outputs[index])) begin
        last_unknown[index] = cycle;
        if (cycle >= KNOWN_AFTER) begin
          if (late_unknown[index] == 0) begin
            $display("four state: %s is %b at cycle %0d", output_name(index), outputs[index], cycle);
          end
          late_unknown[index]++;
          late_total++;
        end
      end else if (first_known[index] == NEVER) begin
        first_known[index] = cycle;
      end
    end
    cycle++;
  end

  // reset, released between clock edges
  initial begin
    wait (cycle == 0);
    rst_n = 1'b1;
    wait (cycle == RUN_CYCLES);
    @(posedge clk);

    for (int index = OUTPUTS - 1; index >= 0; index--) begin
      if (late_unknown[index] > 0) begin
        $display("four state: %-12s unknown in %0d samples, last at cycle %0d", output_name(index),
                 late_unknown[index], last_unknown[index]);
      end else begin
        $display("four state: %-12s known from cycle %0d", output_name(index), first_known[index]);
      end
    end
    $display("four state: RESULT %0d unknown samples at or after cycle %0d, %0d reset cycles, %0d run cycles",
             late_total, KNOWN_AFTER, RESET_CYCLES, RUN_CYCLES);
    $finish;
  end

endmodule
