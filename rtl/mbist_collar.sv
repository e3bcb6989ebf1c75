module mbist_collar #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 512
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic             bist_en,
  input  logic             op_valid,
  input  logic             op_write,
  input  logic [8:0]       op_addr,
  input  logic             op_data,
  input  logic             op_check,
  output logic             sram_bist_en,
  output logic             sram_bist_men,
  output logic             sram_bist_wen,
  output logic             sram_bist_ren,
  output logic [8:0]       sram_bist_addr,
  output logic [WIDTH-1:0] sram_bist_din,
  input  logic [WIDTH-1:0] sram_dout,
  output logic             fail
);

  logic       in_range;
  logic       data_bit;
  logic [2:0] check_pipe;
  logic [2:0] expect_pipe;
  logic       mismatch;

  // a 256-deep macro sits out the upper half of every march element
  assign in_range = 32'(op_addr) < DEPTH;

  // Operation register beside the macro. Every collar keeps its own copy:
  // merged, one register drove the BIST pins of all 13 macros over the whole
  // core and broke the pins' slew and capacitance limits.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_bist_en <= 1'b0;
      sram_bist_men <= 1'b0;
      sram_bist_wen <= 1'b0;
      sram_bist_ren <= 1'b0;
      sram_bist_addr <= 9'd0;
    end else begin
      sram_bist_en <= bist_en;
      sram_bist_men <= op_valid & in_range;
      sram_bist_wen <= op_valid & in_range & op_write;
      sram_bist_ren <= op_valid & in_range & ~op_write;
      sram_bist_addr <= op_addr;
    end
  end

  // one data flop per collar, kept apart so that each can be placed by its own macro
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_bit <= 1'b0;
    end else begin
      data_bit <= op_data;
    end
  end

  assign sram_bist_din = {WIDTH{data_bit}};

  // read data reaches the wrapper output three cycles after the op; kept
  // per collar for the same reason as the operation register
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_pipe <= 3'b000;
      expect_pipe <= 3'b000;
    end else begin
      check_pipe <= {check_pipe[1:0], op_valid & in_range & op_check};
      expect_pipe <= {expect_pipe[1:0], op_data};
    end
  end

  assign mismatch = |(sram_dout ^ {WIDTH{expect_pipe[2]}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (!start) begin
      fail <= 1'b0;
    end else if (check_pipe[2] && mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
