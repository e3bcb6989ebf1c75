`timescale 1ns / 1ps

// Each macro is the PDK's functional core model with one optional read fault.
// With +stuck_memory=NAME, the macro whose instance path holds NAME as a whole
// element (u_tap_a, u_hist2) reads A_DOUT bit +stuck_bit=N (default 0) as 1.

module sram_stuck_bit #(
  parameter int WIDTH = 32
) (
  input  wire [WIDTH-1:0] core_dout,
  output wire [WIDTH-1:0] dout
);

  string memory_name;
  int stuck_bit = 0;
  bit stuck = 1'b0;

  function automatic bit path_holds(input string path, input string name);
    string element;
    element = {".", name, "."};
    for (int i = 0; i + element.len() <= path.len(); i++) begin
      if (path.substr(i, i + element.len() - 1) == element)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  initial begin
    if ($value$plusargs("stuck_memory=%s", memory_name)) begin
      void'($value$plusargs("stuck_bit=%d", stuck_bit));
      if (path_holds($sformatf("%m"), memory_name)) begin
        if (stuck_bit < 0 || stuck_bit >= WIDTH)
          $error("stuck bit %0d is outside A_DOUT[%0d:0]", stuck_bit, WIDTH - 1);
        else
          $display("%m: A_DOUT[%0d] stuck at 1", stuck_bit);
        stuck = 1'b1;
      end
    end
  end

  assign dout = stuck ? (core_dout | (WIDTH'(1) << stuck_bit)) : core_dout;

endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  wire [63:0] core_dout;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH(64),
    .P_ADDR_WIDTH(9)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (core_dout),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  sram_stuck_bit #(.WIDTH(64)) u_fault (
    .core_dout (core_dout),
    .dout      (A_DOUT)
  );

endmodule

module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM
);

  wire [31:0] core_dout;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH(32),
    .P_ADDR_WIDTH(9)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (core_dout),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  sram_stuck_bit #(.WIDTH(32)) u_fault (
    .core_dout (core_dout),
    .dout      (A_DOUT)
  );

endmodule

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM
);

  wire [31:0] core_dout;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH(32),
    .P_ADDR_WIDTH(8)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (core_dout),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  sram_stuck_bit #(.WIDTH(32)) u_fault (
    .core_dout (core_dout),
    .dout      (A_DOUT)
  );

endmodule
