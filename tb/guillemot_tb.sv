`timescale 1ns / 1ps

module guillemot_tb;

  // register map
  localparam logic [6:0] ID = 7'h00;
  localparam logic [6:0] CTRL = 7'h01;
  localparam logic [6:0] STATUS = 7'h02;
  localparam logic [6:0] IRQ_STATUS = 7'h03;
  localparam logic [6:0] IRQ_ENABLE = 7'h04;
  localparam logic [6:0] SLOT_FRAMES = 7'h05;
  localparam logic [6:0] PATTERNS = 7'h06;
  localparam logic [6:0] THRESHOLD = 7'h07;
  localparam logic [6:0] SOFT_SHIFT = 7'h08;
  localparam logic [6:0] ERASE_THR = 7'h09;
  localparam logic [6:0] COEF_ADDR = 7'h0A;
  localparam logic [6:0] COEF_DATA = 7'h0B;
  localparam logic [6:0] COEF_FILL = 7'h0C;
  localparam logic [6:0] FIFO_DATA = 7'h0D;
  localparam logic [6:0] FIFO_LEVEL = 7'h0E;
  localparam logic [6:0] PPS_STAMP = 7'h0F;
  localparam logic [6:0] CYCLE_COUNT = 7'h10;
  localparam logic [6:0] FE_CTRL = 7'h11;
  localparam logic [6:0] MBIST_CTRL = 7'h12;
  localparam logic [6:0] MBIST_STATUS = 7'h13;
  localparam logic [6:0] SEARCH_HYPS = 7'h14;
  localparam logic [6:0] SEARCH_CYCLES = 7'h15;
  localparam logic [6:0] EVENTS = 7'h16;
  localparam logic [6:0] BIN_SELECT = 7'h17;
  localparam logic [6:0] BIN_VALUE = 7'h18;
  localparam logic [6:0] LOG_VALUE = 7'h19;
  localparam logic [6:0] SCRATCH = 7'h1A;

  localparam logic [31:0] RUN = 32'h01;
  localparam logic [31:0] BAND_EN_A = 32'h02;
  localparam logic [31:0] BAND_EN_B = 32'h04;
  localparam logic [31:0] BAND_RST_A = 32'h08;
  localparam logic [31:0] BAND_RST_B = 32'h10;

  localparam int FRAME_CYCLES = 15104;
  localparam real SAMPLE_NS = 500.0;
  localparam int MAX_WORDS = 8192;

  // pins
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pps = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  wire rf_a_clk;
  wire rf_a_frame;
  wire [3:0] rf_a_data;
  wire rf_b_clk;
  wire rf_b_frame;
  wire [3:0] rf_b_data;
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

  // core cycles since the last release of rst_n
  logic [31:0] cycles;

  guillemot dut (
    .clk(clk),
    .rst_n(rst_n),
    .rf_a_clk(rf_a_clk),
    .rf_a_frame(rf_a_frame),
    .rf_a_data(rf_a_data),
    .rf_b_clk(rf_b_clk),
    .rf_b_frame(rf_b_frame),
    .rf_b_data(rf_b_data),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .irq(irq),
    .pps(pps),
    .fe_en_a(fe_en_a),
    .fe_en_b(fe_en_b),
    .fe_gain_a(fe_gain_a),
    .fe_gain_b(fe_gain_b),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  radio_source radio_a (
    .clock(rf_a_clk),
    .frame(rf_a_frame),
    .data(rf_a_data),
    .cycles(cycles)
  );

  radio_source radio_b (
    .clock(rf_b_clk),
    .frame(rf_b_frame),
    .data(rf_b_data),
    .cycles(cycles)
  );

  spi_host spi (
    .sck(spi_sck),
    .cs_n(spi_cs_n),
    .mosi(spi_mosi),
    .miso(spi_miso),
    .cycles(cycles)
  );

  // core clock
  real clk_period = 8.474;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 8.474;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cycles <= '0;
    else
      cycles <= cycles + 32'd1;
  end

  // reporting
  int errors = 0;
  string test_name = "";

  function automatic void fail(input string message);
    errors++;
    if (errors <= 60)
      $display("BENCH FAIL %s at %0.1f ns", message, $realtime);
  endfunction

  function automatic void check(input bit condition, input string message);
    if (!condition)
      fail(message);
  endfunction

  function automatic void check_word(input logic [31:0] got, input logic [31:0] expected,
                                     input logic [31:0] mask, input string what);
    if ((got & mask) !== (expected & mask))
      fail($sformatf("%s reads 0x%08h, expected 0x%08h under mask 0x%08h", what, got, expected, mask));
  endfunction

  // outputs that hold in functional mode once reset has acted
  bit judge_outputs = 1'b0;
  logic [5:0] front_end = 6'h00;
  real front_end_settle = 0.0;

  always @(posedge clk) begin
    if (judge_outputs && rst_n) begin
      if (scan_out !== 8'h00)
        fail($sformatf("scan_out is %b in functional mode", scan_out));
      if ($realtime > front_end_settle
          && {fe_gain_b, fe_gain_a, fe_en_b, fe_en_a} !== front_end)
        fail($sformatf("front-end pins %b, FE_CTRL holds %b",
                       {fe_gain_b, fe_gain_a, fe_en_b, fe_en_a}, front_end));
    end
  end

  // The rectangular prototype stays loaded until a chip reset or a memory test, so a
  // run that plays it twice loads it once.
  bit rectangular_loaded = 1'b0;

  // register access
  task automatic write(input logic [6:0] address, input logic [31:0] word);
    // pins may move from edge 39 on, and settle 100 ns plus six cycles later
    if (address == FE_CTRL)
      front_end_settle = 1.0e15;
    if (address == MBIST_CTRL && word[0])
      rectangular_loaded = 1'b0;
    spi.write(address, word);
    if (address == FE_CTRL) begin
      front_end = word[5:0];
      front_end_settle = spi.edge39_time + 100.0 + 6.0 * clk_period;
    end
  endtask

  task automatic read(input logic [6:0] address, output logic [31:0] word);
    spi.read(address, word);
  endtask

  task automatic expect_read(input logic [6:0] address, input logic [31:0] expected,
                             input logic [31:0] mask, input string what);
    logic [31:0] word;
    read(address, word);
    check_word(word, expected, mask, what);
  endtask

  task automatic wait_ns(input real delay);
    #(delay);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // chip reset, released at an instant unrelated to the clock edges
  real release_time = 0.0;

  task automatic chip_reset(input real low_ns);
    rectangular_loaded = 1'b0;
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
    release_time = $realtime;
    spi.not_before = release_time + 105.0;
    front_end = 6'h00;
    front_end_settle = release_time + 100.0;
  endtask

  int lanes = 12;
  int groups = 22;

  task automatic read_id();
    logic [31:0] word;
    read(ID, word);
    check_word(word, 32'h6F4D_0100, 32'hFFFF_FF00, "ID");
    lanes = int'(word[7:0]);
    check(lanes >= 8 && lanes <= 16, $sformatf("ID gives %0d lanes, outside 8 to 16", lanes));
    if (lanes < 1)
      lanes = 12;
    groups = (256 + lanes - 1) / lanes;
  endtask

  // coefficient fill, with the busy flag seen while it runs
  task automatic fill_coefficients(input logic [15:0] value);
    logic [31:0] word;
    int polls;
    write(COEF_FILL, {16'h0000, value});
    read(STATUS, word);
    check(word[2] === 1'b1, "STATUS coefficient fill busy is clear right after COEF_FILL");
    polls = 0;
    while (word[2] === 1'b1 && polls < 20) begin
      read(STATUS, word);
      polls++;
    end
    check(word[2] === 1'b0, "STATUS coefficient fill busy stays set");
  endtask

  task automatic load_rectangular();
    logic [31:0] word;
    fill_coefficients(16'h0000);
    write(COEF_ADDR, 32'h0);
    for (int a = 0; a < 128; a++)
      write(COEF_DATA, 32'h7FFF_7FFF);
    read(COEF_ADDR, word);
    check_word(word, 32'd128, 32'h1FF, "COEF_ADDR after 128 COEF_DATA writes");
    rectangular_loaded = 1'b1;
  endtask

  // test case data written by the reference model
  logic [31:0] params [32];
  logic [31:0] case_coef [512];
  logic [31:0] case_words [MAX_WORDS];
  logic [31:0] case_mask [MAX_WORDS];
  logic [31:0] case_stamps [1024];
  logic [31:0] case_bins [768];
  logic [31:0] case_logs [768];
  logic [31:0] case_writes [96];
  logic [31:0] case_hyps [36];
  int write_next = 0;
  string case_dir = "";

  task automatic load_case(input string name);
    case_dir = {"tests/cases/", name};
    for (int i = 0; i < 32; i++)
      params[i] = '0;
    $readmemh({case_dir, "/params.hex"}, params);
    check(params[0] === 32'h4746_0001, $sformatf("case %s has format 0x%08h", name, params[0]));
    if (params[7] == 32'd1)
      $readmemh({case_dir, "/coef.hex"}, case_coef);
    if (params[10] + params[12] > 0)
      radio_a.load({case_dir, "/rx_a.hex"}, int'(params[10] + params[12]));
    if (params[14] + params[16] > 0)
      radio_b.load({case_dir, "/rx_b.hex"}, int'(params[14] + params[16]));
    check(params[19] <= MAX_WORDS, "case has more record words than the bench holds");
    if (params[19] > 0) begin
      $readmemh({case_dir, "/records.hex"}, case_words);
      $readmemh({case_dir, "/record_mask.hex"}, case_mask);
    end
    if (params[18] > 0)
      $readmemh({case_dir, "/stamps.hex"}, case_stamps);
    if (params[20] > 0)
      $readmemh({case_dir, "/bins.hex"}, case_bins);
    if (params[21] > 0)
      $readmemh({case_dir, "/logs.hex"}, case_logs);
    check(params[29] <= 32, "case has more register writes than the bench holds");
    if (params[29] > 0)
      $readmemh({case_dir, "/writes.hex"}, case_writes);
    if (params[28] == 32'd2)
      $readmemh({case_dir, "/hyps.hex"}, case_hyps);
    plan_checks();
    write_next = 0;
  endtask

  task automatic load_coefficients();
    if (params[7] == 32'd1) begin
      rectangular_loaded = 1'b0;
      write(COEF_ADDR, 32'h0);
      for (int a = 0; a < 512; a++)
        write(COEF_DATA, case_coef[a]);
    end else if (!rectangular_loaded) begin
      load_rectangular();
    end
  endtask

  // With zero_for_one set, settings of 1 are written as 0, which must act as 1.
  bit zero_for_one = 1'b0;

  task automatic configure_case();
    load_coefficients();
    write(SLOT_FRAMES, (zero_for_one && params[1] == 32'd1) ? 32'd0 : params[1]);
    write(PATTERNS, (zero_for_one && params[2] == 32'd1) ? 32'd0 : params[2]);
    write(THRESHOLD, params[3]);
    write(SOFT_SHIFT, params[4]);
    write(ERASE_THR, params[5]);
  endtask

  function automatic int record_words(input int length);
    return 2 + (length + 3) / 4;
  endfunction

  // packet FIFO reader
  logic [31:0] fifo_words [MAX_WORDS];
  logic [31:0] fifo_known [MAX_WORDS];
  int fifo_count = 0;

  // words from this one on stay in the FIFO while traffic runs
  int fifo_hold = MAX_WORDS;

  task automatic drain_fifo();
    logic [31:0] level;
    logic [31:0] word;
    read(FIFO_LEVEL, level);
    check(level <= 256, $sformatf("FIFO_LEVEL reads %0d", level));
    for (int i = 0; i < int'(level) && i < 256 && fifo_count < fifo_hold; i++) begin
      read(FIFO_DATA, word);
      if (fifo_count < MAX_WORDS) begin
        fifo_words[fifo_count] = word;
        fifo_known[fifo_count] = 32'hFFFF_FFFF;
      end
      fifo_count++;
    end
  endtask

  // stamp window from the cycle at which the chip took the reference sample
  function automatic void check_stamp(input int record, input logic [31:0] stamp);
    int band;
    int index;
    logic [31:0] taken;
    band = int'(case_stamps[record][31]);
    index = int'(case_stamps[record][30:0]);
    if (index % 256 != 255) begin
      fail($sformatf("stamp reference %0d of record %0d is not a frame's last sample", index, record));
      return;
    end
    taken = (band == 1) ? radio_b.frame_end_cycle[index / 256] : radio_a.frame_end_cycle[index / 256];
    if (taken == 0)
      fail($sformatf("record %0d refers to frame %0d of band %s, which was not sent",
                     record, index / 256, band == 1 ? "B" : "A"));
    else if (stamp + 32'd6 < taken || stamp > taken + FRAME_CYCLES)
      fail($sformatf("record %0d time stamp %0d outside %0d to %0d", record, stamp, taken,
                     taken + FRAME_CYCLES));
  endfunction

  // compares the words read so far, up to a limit, with the case's records
  function automatic void check_records(input int limit);
    int word;
    int record;
    int length;
    word = 0;
    record = 0;
    while (word < limit) begin
      length = int'(case_words[word][7:4]);
      if (word >= fifo_count) begin
        fail($sformatf("record %0d (0x%08h) was never read from the FIFO", record, case_words[word]));
      end else begin
        for (int i = 0; i < record_words(length); i++) begin
          if (word + i < fifo_count)
            check_word(fifo_words[word + i], case_words[word + i], case_mask[word + i] & fifo_known[word + i],
                       $sformatf("FIFO word %0d (record %0d word %0d)", word + i, record, i));
          else
            fail($sformatf("record %0d lacks word %0d", record, i));
        end
        if (word + 1 < fifo_count)
          check_stamp(record, fifo_words[word + 1]);
      end
      word += record_words(length);
      record++;
    end
    if (limit == int'(params[19]))
      check(record == int'(params[18]), "record count of the case disagrees with its words");
    for (int i = limit; i < fifo_count && i < limit + 8; i++)
      fail($sformatf("unexpected FIFO word %0d: 0x%08h", i, fifo_words[i]));
  endfunction

  // traffic of a case
  localparam int WAITING = 0;
  localparam int FIRST = 1;
  localparam int BETWEEN = 2;
  localparam int SECOND = 3;
  localparam int DONE = 4;

  real time_zero = 0.0;
  int band_state [2];
  int most_trackers = 0;
  logic [31:0] status_word = '0;

  // workload measurements
  bit measure_window = 1'b0;
  int window_state = 0;
  real previous_poll = 0.0;
  real window_start = 0.0;
  real window_end = 0.0;
  int window_polls = 0;

  // Polls are spaced out where nothing needs them close together, because every
  // SPI frame costs simulation time.
  real poll_pause = 20000.0;

  // special action between segments
  bit mbist_on_search = 1'b0;

  function automatic int segment_start(input int band, input int segment);
    return int'(params[9 + 4 * band + 2 * segment]);
  endfunction

  function automatic int segment_count(input int band, input int segment);
    return int'(params[10 + 4 * band + 2 * segment]);
  endfunction

  function automatic bit band_idle(input int band);
    return (band == 0) ? radio_a.idle() : radio_b.idle();
  endfunction

  function automatic void start_band(input int band, input int segment);
    real at;
    int first;
    at = time_zero + SAMPLE_NS * real'(segment_start(band, segment));
    first = (segment == 0) ? 0 : segment_count(band, 0);
    if (band == 0)
      radio_a.start_segment(at, first, segment_count(band, segment));
    else
      radio_b.start_segment(at, first, segment_count(band, segment));
  endfunction

  // BIN_VALUE and LOG_VALUE capture the selected bin as its frame or slot passes, so
  // each check selects its bin before that frame ends and reads 0.75 frame after,
  // when the bins have passed and the next frame has not yet ended.
  localparam int MAX_CHECKS = 512;
  localparam real CHECK_READ_NS = 0.75 * 256.0 * SAMPLE_NS;

  int check_count = 0;
  int check_next = 0;
  bit check_selected = 1'b0;
  int check_band [MAX_CHECKS];
  int check_frame [MAX_CHECKS];
  real check_time [MAX_CHECKS];
  logic [31:0] check_select [MAX_CHECKS];
  int check_bin [MAX_CHECKS];
  int check_log [MAX_CHECKS];
  int bins_read = 0;
  int logs_read = 0;

  // end of a frame in sample periods from time zero; the second segment of a memory
  // test case counts from a later time zero
  function automatic real frame_end_samples(input int band, input int frame);
    int first_of_second;
    first_of_second = segment_count(band, 0) / 256;
    if (frame < first_of_second || segment_count(band, 1) == 0)
      return real'(segment_start(band, 0) + 256 * (frame + 1));
    return real'(segment_start(band, 1) + 256 * (frame - first_of_second + 1))
           + ((params[8] == 32'd3) ? 1.0e9 : 0.0);
  endfunction

  function automatic void add_check(input logic [31:0] select, input logic [31:0] last_sample,
                                    input int bin_check, input int log_check);
    if (check_count >= MAX_CHECKS) begin
      fail("case has more bin and log checks than the bench holds");
      return;
    end
    if (last_sample % 256 != 255)
      fail($sformatf("check sample index %0d is not a frame's last sample", last_sample));
    check_select[check_count] = select;
    check_band[check_count] = int'(select[8]);
    check_frame[check_count] = int'(last_sample / 256);
    check_time[check_count] = frame_end_samples(int'(select[8]), int'(last_sample / 256));
    check_bin[check_count] = bin_check;
    check_log[check_count] = log_check;
    if (check_count > 0 && check_time[check_count] < check_time[check_count - 1] + 256.0)
      fail($sformatf("checks %0d and %0d of the case end less than a frame apart", check_count - 1,
                     check_count));
    check_count++;
  endfunction

  // merges the bin and log checks in the order of their frame ends
  function automatic void plan_checks();
    int i;
    int j;
    real bin_end;
    real log_end;
    i = 0;
    j = 0;
    check_count = 0;
    check_next = 0;
    check_selected = 1'b0;
    bins_read = 0;
    logs_read = 0;
    while (i < int'(params[20]) || j < int'(params[21])) begin
      bin_end = (i < int'(params[20])) ? frame_end_samples(int'(case_bins[3 * i][8]), int'(case_bins[3 * i + 1] / 256))
                                       : 1.0e18;
      log_end = (j < int'(params[21])) ? frame_end_samples(int'(case_logs[3 * j][8]), int'(case_logs[3 * j + 1] / 256))
                                       : 1.0e18;
      if (bin_end == log_end) begin
        if (case_bins[3 * i] != case_logs[3 * j] || case_bins[3 * i + 1] != case_logs[3 * j + 1])
          fail($sformatf("bin check %0d and log check %0d end together on different bins", i, j));
        add_check(case_bins[3 * i], case_bins[3 * i + 1], i, j);
        i++;
        j++;
      end else if (bin_end < log_end) begin
        add_check(case_bins[3 * i], case_bins[3 * i + 1], i, -1);
        i++;
      end else begin
        add_check(case_logs[3 * j], case_logs[3 * j + 1], -1, j);
        j++;
      end
    end
  endfunction

  // when the chip took the last sample of a frame, zero if not yet
  function automatic real frame_taken(input int band, input int frame);
    if (frame < 0 || frame >= 4096)
      return 0.0;
    return (band == 1) ? radio_b.frame_end_time[frame] : radio_a.frame_end_time[frame];
  endfunction

  function automatic string check_name(input int k);
    return $sformatf("band %s bin %0d frame %0d", check_band[k] == 1 ? "B" : "A", check_select[k][7:0],
                     check_frame[k]);
  endfunction

  // time at which the next check needs the bench
  function automatic real check_due();
    real taken;
    if (check_next >= check_count)
      return 1.0e18;
    if (!check_selected)
      return $realtime;
    taken = frame_taken(check_band[check_next], check_frame[check_next]);
    if (taken > 0.0)
      return taken + CHECK_READ_NS;
    return time_zero + SAMPLE_NS * check_time[check_next] + CHECK_READ_NS;
  endfunction

  task automatic service_checks();
    logic [31:0] word;
    real taken;
    real following;
    int k;
    while (check_next < check_count) begin
      k = check_next;
      taken = frame_taken(check_band[k], check_frame[k]);
      if (!check_selected) begin
        if (taken > 0.0) begin
          fail({"BIN_SELECT for ", check_name(k), " could only be written after the frame ended"});
          check_next++;
          continue;
        end
        write(BIN_SELECT, check_select[k]);
        check_selected = 1'b1;
        taken = frame_taken(check_band[k], check_frame[k]);
        if (taken > 0.0 && taken < spi.edge39_time + 100.0)
          fail({"BIN_SELECT for ", check_name(k), " took effect after the frame ended"});
      end
      if (taken == 0.0 || $realtime < taken + CHECK_READ_NS)
        return;

      if (check_bin[k] >= 0) begin
        read(BIN_VALUE, word);
        check_word(word, case_bins[3 * check_bin[k] + 2], 32'hFFFF_FFFF, {"BIN_VALUE of ", check_name(k)});
        bins_read++;
      end
      if (check_log[k] >= 0) begin
        read(LOG_VALUE, word);
        check_word(word, case_logs[3 * check_log[k] + 2], 32'hFFFF_00FF, {"LOG_VALUE of ", check_name(k)});
        logs_read++;
      end
      following = frame_taken(check_band[k], check_frame[k] + 1);
      if (following > 0.0 && following < spi.edge7_time)
        fail({"the read for ", check_name(k), " came after the next frame ended"});
      check_next++;
      check_selected = 1'b0;
    end
  endtask

  // the remaining checks once every stream has ended
  task automatic finish_checks();
    real due;
    while (check_next < check_count) begin
      if (frame_taken(check_band[check_next], check_frame[check_next]) == 0.0) begin
        fail({"check of ", check_name(check_next), " names a frame that was never sent"});
        check_next++;
        check_selected = 1'b0;
        continue;
      end
      due = check_due();
      if (due > $realtime)
        wait_ns(due - $realtime);
      service_checks();
    end
    check(bins_read == int'(params[20]) && logs_read == int'(params[21]),
          $sformatf("%0d of %0d bin checks and %0d of %0d log checks were read", bins_read, params[20],
                    logs_read, params[21]));
  endtask

  task automatic poll_status();
    real poll_time;
    read(STATUS, status_word);
    poll_time = spi.edge7_time;
    if ($countones(status_word[15:8]) > most_trackers)
      most_trackers = $countones(status_word[15:8]);
    if (measure_window && most_trackers >= int'(params[24]))
      track_window(status_word[1], poll_time);
    previous_poll = poll_time;
  endtask

  // A set of P patterns reads for P * groups * 24 cycles. The window opens at the
  // first poll that sees the search busy and closes before the set that began
  // after the previous poll can have ended.
  task automatic track_window(input logic busy, input real poll_time);
    real set_ns;
    set_ns = real'(int'(params[2]) * groups * 24) * clk_period;
    case (window_state)
      0: if (!busy) window_state = 1;
      1: if (busy) begin
        window_start = poll_time + 200.0;
        window_end = previous_poll + set_ns - 1000.0;
        window_state = (window_end > window_start + 2000.0) ? 2 : 0;
      end
      2: begin
        if (poll_time <= window_end) begin
          check(busy === 1'b1, "search busy fell inside the power window");
          window_polls++;
        end else begin
          window_state = 3;
        end
      end
      default: ;
    endcase
  endtask

  // Register writes of the case while traffic runs. The model lets each take effect 200 to 3,000
  // core cycles after its time, so the bench must finish it within that.
  localparam real WRITE_LATE_CYCLES = 3000.0;

  function automatic real write_due();
    if (write_next >= int'(params[29]))
      return 1.0e18;
    return time_zero + SAMPLE_NS * real'(case_writes[3 * write_next]);
  endfunction

  task automatic service_writes();
    real due;
    while (write_next < int'(params[29]) && $realtime >= write_due()) begin
      due = write_due();
      write(case_writes[3 * write_next + 1][6:0], case_writes[3 * write_next + 2]);
      if (spi.edge39_time + 100.0 > due + WRITE_LATE_CYCLES * clk_period)
        fail($sformatf("case write %0d to 0x%02h took effect %0.1f us after its time", write_next,
                       case_writes[3 * write_next + 1], (spi.edge39_time + 100.0 - due) / 1000.0));
      write_next++;
    end
  endtask

  // the next poll, or earlier when a check or a write is due
  task automatic wait_for_poll();
    real pause;
    pause = check_due() - $realtime;
    if (write_due() - $realtime < pause)
      pause = write_due() - $realtime;
    if (pause > poll_pause)
      pause = poll_pause;
    if (pause > 0.0)
      wait_ns(pause);
  endtask

  // The reset is written just after a search set ends, so it cuts no set short. In
  // the workload a set takes about 31 us and band B runs about 50 us behind band A, so
  // the next set starts more than 10 us after the write.
  task automatic band_reset(input int band);
    logic [31:0] control;
    logic [31:0] word;
    int polls;
    polls = 0;
    do begin
      read(STATUS, word);
      polls++;
    end while (word[1] !== 1'b1 && polls < 100);
    do begin
      read(STATUS, word);
      polls++;
    end while (word[1] !== 1'b0 && polls < 200);
    check(word[1] === 1'b0, "search busy did not fall before the band reset");
    if (params[25][8])
      check_word(word, {16'h0, params[25][7:0], 8'h0}, 32'h0000_FF00, "STATUS trackers in use before the band reset");

    control = params[6];
    write(CTRL, control | ((band == 0) ? BAND_RST_A : BAND_RST_B));
    write(CTRL, control);
    if (params[26][8])
      expect_read(STATUS, {16'h0, params[26][7:0], 8'h0}, 32'h0000_FF00, "STATUS trackers in use after the band reset");
    if (spi.cs_rise_time + 500.0 > time_zero + SAMPLE_NS * real'(segment_start(band, 1)))
      fail($sformatf("band %s reset ends later than 500 ns before its segment 2",
                     band == 0 ? "A" : "B"));
  endtask

  // Band B keeps sending while the test runs, which the held receiver must ignore.
  task automatic memory_test_between();
    logic [31:0] word;
    int polls;
    if (mbist_on_search) begin
      polls = 0;
      do begin
        read(STATUS, word);
        polls++;
      end while (word[1] !== 1'b1 && polls < 200);
      check(word[1] === 1'b1, "no search set seen before the memory test");
    end
    radio_b.clear();
    radio_b.add_steady(99.0, 5000.0);
    radio_b.start($realtime);
    write(IRQ_ENABLE, 32'h8);
    write(MBIST_CTRL, 32'h1);
    expect_read(CTRL, params[6] & ~RUN, 32'hFFFF_FFFF, "CTRL after START");
    expect_read(FIFO_LEVEL, 32'h0, 32'hFFFF_FFFF, "FIFO_LEVEL after START");
    expect_read(STATUS, 32'h1, 32'hFF03, "STATUS after START");
    run_memory_test();
    radio_b.stop();

    // done is flagged, and a second START while set must not restart the test
    expect_read(STATUS, 32'h9, 32'h1F, "STATUS after a passing test");
    expect_read(IRQ_STATUS, 32'h8, 32'h1F, "IRQ_STATUS after the test");
    check(irq === 1'b1, "irq is low with the MBIST interrupt enabled and pending");
    write(MBIST_CTRL, 32'h1);
    expect_read(MBIST_STATUS, 32'h1, 32'h1FFF_0003, "MBIST_STATUS right after START written again");
    write(IRQ_STATUS, 32'h8);
    expect_read(IRQ_STATUS, 32'h0, 32'h1F, "IRQ_STATUS after clearing MBIST done");
    check(irq === 1'b0, "irq is high after MBIST done was cleared");
    expect_read(MBIST_STATUS, 32'h1, 32'h1FFF_0003, "MBIST_STATUS after START written again");
    write(IRQ_ENABLE, 32'h0);

    write(MBIST_CTRL, 32'h0);
    load_coefficients();
    if (segment_count(0, 1) + segment_count(1, 1) > 0) begin
      write(CTRL, params[6]);
      time_zero = spi.cs_rise_time + 510.0;
    end
  endtask

  // waits for MBIST_STATUS done and checks that every macro passed
  task automatic run_memory_test();
    logic [31:0] word;
    int polls;
    real started;
    started = spi.edge39_time;
    polls = 0;
    do begin
      wait_ns(10000.0);
      read(MBIST_STATUS, word);
      polls++;
    end while (word[0] !== 1'b1 && polls < 800);
    check(word[0] === 1'b1, "MBIST_STATUS done never set");
    check_word(word, 32'h0000_0001, 32'h1FFF_0003, "MBIST_STATUS after the test");
    $display("memory test done within %0.1f us", (spi.edge7_time - started) / 1000.0);
  endtask

  task automatic play_case(input string name);
    logic [31:0] word;
    logic [31:0] level;
    int last_cycle;
    bit settled;
    load_case(name);
    configure_case();
    write(EVENTS, 32'h0);
    write(SEARCH_HYPS, 32'h0);
    write(SEARCH_CYCLES, 32'h0);
    fifo_count = 0;
    fifo_hold = MAX_WORDS;
    if (params[17] == 32'd2)
      fifo_hold = last_records_start(2);
    write(CTRL, params[6]);
    time_zero = spi.cs_rise_time + 510.0;

    // traffic
    for (int band = 0; band < 2; band++) begin
      band_state[band] = WAITING;
      if (segment_count(band, 0) > 0) begin
        start_band(band, 0);
        band_state[band] = FIRST;
      end else if (segment_count(band, 1) > 0 && params[8] == 0) begin
        start_band(band, 1);
        band_state[band] = SECOND;
      end else begin
        band_state[band] = DONE;
      end
    end
    while (band_state[0] != DONE || band_state[1] != DONE) begin
      for (int band = 0; band < 2; band++) begin
        if (band_state[band] == FIRST && band_idle(band)) begin
          band_state[band] = (segment_count(band, 1) > 0 || params[8] == 32'd3) ? BETWEEN : DONE;
          if (band_state[band] == BETWEEN && params[8] == 0) begin
            start_band(band, 1);
            band_state[band] = SECOND;
          end
        end
        if (band_state[band] == SECOND && band_idle(band))
          band_state[band] = DONE;
      end
      for (int band = 0; band < 2; band++) begin
        if (band_state[band] == BETWEEN && params[8] == 32'(band + 1)
            && $realtime > last_sample_time(band) + 512.0 * SAMPLE_NS) begin
          band_reset(band);
          start_band(band, 1);
          band_state[band] = SECOND;
        end
      end
      if (params[8] == 32'd3 && band_state[0] != FIRST && band_state[1] != FIRST
          && (band_state[0] == BETWEEN || band_state[1] == BETWEEN)) begin
        if (params[17] == 0)
          drain_fifo();
        memory_test_between();
        for (int band = 0; band < 2; band++) begin
          if (band_state[band] == BETWEEN && segment_count(band, 1) > 0) begin
            start_band(band, 1);
            band_state[band] = SECOND;
          end else if (band_state[band] == BETWEEN) begin
            band_state[band] = DONE;
          end
        end
      end
      service_writes();
      service_checks();
      if (params[17] != 32'd1)
        drain_fifo();
      poll_status();
      if (!(measure_window && window_state < 3))
        wait_for_poll();
    end

    // the last records and sets settle within a frame or two of the last sample
    last_cycle = int'(cycles);
    settled = 1'b0;
    while (!settled) begin
      service_checks();
      if (params[17] != 32'd1)
        drain_fifo();
      if (params[17] == 32'd0) begin
        level = 32'(fifo_count);
      end else begin
        read(FIFO_LEVEL, level);
        level += 32'(fifo_count);
      end
      poll_status();
      settled = (int'(cycles) >= last_cycle + FRAME_CYCLES && level >= params[19])
                || int'(cycles) >= last_cycle + 3 * FRAME_CYCLES;
    end
    read(EVENTS, word);
    check_word(word, params[22], params[23], "EVENTS after traffic");
    check(write_next == int'(params[29]), $sformatf("%0d of %0d case writes were made", write_next, params[29]));
    if (params[28] == 32'd1)
      expect_read(SEARCH_HYPS, params[27], 32'hFFFF_FFFF, "SEARCH_HYPS after traffic");
    else if (params[28] == 32'd2)
      check_search_counts();
    check_interrupts();
    finish_checks();
    if (params[17] == 32'd0)
      check_records(int'(params[19]));
    else if (params[17] == 32'd1)
      fifo_checks();
    $display("case %s: %0d FIFO words, %0d trackers in use at most (model %0d), events 0x%08h",
             name, fifo_count, most_trackers, params[24], word);
  endtask

  // SEARCH_HYPS and SEARCH_CYCLES within the case's bounds for the lane count
  task automatic check_search_counts();
    logic [31:0] hypotheses;
    logic [31:0] search_cycles;
    int row;
    row = 4 * (lanes - 8);
    read(SEARCH_HYPS, hypotheses);
    read(SEARCH_CYCLES, search_cycles);
    $display("SEARCH_HYPS %0d (%0d patterns), SEARCH_CYCLES %0d, %0d lanes", hypotheses, hypotheses / 256,
             search_cycles, lanes);
    if (hypotheses < case_hyps[row] || hypotheses > case_hyps[row + 1])
      fail($sformatf("SEARCH_HYPS after traffic reads %0d (%0d patterns), expected %0d to %0d with %0d lanes",
                     hypotheses, hypotheses / 256, case_hyps[row], case_hyps[row + 1], lanes));
    if (search_cycles < case_hyps[row + 2] || search_cycles > case_hyps[row + 3])
      fail($sformatf("SEARCH_CYCLES after traffic reads %0d, expected %0d to %0d with %0d lanes",
                     search_cycles, case_hyps[row + 2], case_hyps[row + 3], lanes));
  endtask

  // Each interrupt bit is set where the case has events of its kind. The memory test
  // bit is left out, because the bench clears it after the test.
  task automatic check_interrupts();
    logic [31:0] expected;
    logic [31:0] mask;
    expected = {27'h0, params[22][23:16] != 8'h0, 1'b0, params[22][31:24] != 8'h0, params[22][15:8] != 8'h0,
                params[18] != 32'h0};
    mask = {27'h0, params[23][23:16] == 8'hFF, 1'b0, params[23][31:24] == 8'hFF, params[23][15:8] == 8'hFF,
            1'b1};
    expect_read(IRQ_STATUS, expected, mask, "IRQ_STATUS after traffic");
  endtask

  // index of the first word of the last few records of the case
  function automatic int last_records_start(input int count);
    int starts [$];
    int length;
    for (int w = 0; w < int'(params[19]); w += record_words(length)) begin
      length = int'(case_words[w][7:4]);
      starts.push_back(w);
    end
    if (starts.size() < count)
      return 0;
    return starts[starts.size() - count];
  endfunction

  // The records not read during traffic wait in the FIFO. The first of them is read
  // by a frame cut after its first data nibble, and the last is left for the BIST
  // start to clear.
  task automatic fifo_checks();
    logic [31:0] word;
    logic [31:0] level;
    int first;
    int last_record;
    first = fifo_count;
    last_record = last_records_start(1);
    check(last_record > first, "the case leaves fewer than two records for the FIFO checks");
    read(FIFO_LEVEL, level);
    check_word(level, params[19] - first, 32'hFFFF_FFFF, "FIFO_LEVEL with the last records waiting");
    expect_read(STATUS, 32'h0, 32'h1, "STATUS FIFO empty flag with records waiting");
    if (last_record <= first)
      return;
    spi.transfer(1'b1, FIFO_DATA, 32'h0, 20, word);
    fifo_words[first] = word;
    fifo_known[first] = 32'hF000_0000;
    fifo_count = first + 1;
    expect_read(FIFO_LEVEL, params[19] - first - 1, 32'hFFFF_FFFF, "FIFO_LEVEL after a cut read of FIFO_DATA");

    while (fifo_count < last_record) begin
      read(FIFO_DATA, word);
      fifo_words[fifo_count] = word;
      fifo_known[fifo_count] = 32'hFFFF_FFFF;
      fifo_count++;
    end
    check_records(last_record);
    expect_read(FIFO_LEVEL, params[19] - last_record, 32'hFFFF_FFFF, "FIFO_LEVEL with one record left");
    write(MBIST_CTRL, 32'h1);
    expect_read(FIFO_LEVEL, 32'h0, 32'hFFFF_FFFF, "FIFO_LEVEL after START");
    expect_read(STATUS, 32'h1, 32'h1, "STATUS FIFO empty flag after START");
    write(MBIST_CTRL, 32'h0);
    expect_read(FIFO_DATA, 32'h0, 32'hFFFF_FFFF, "FIFO_DATA after START emptied the FIFO");
    expect_read(FIFO_LEVEL, 32'h0, 32'hFFFF_FFFF, "FIFO_LEVEL after an empty read");
  endtask

  function automatic real last_sample_time(input int band);
    int frame;
    frame = (segment_count(band, 0) / 256) - 1;
    return (band == 0) ? radio_a.frame_end_time[frame] : radio_b.frame_end_time[frame];
  endfunction

  // register map run
  task automatic check_reset_values(input string when);
    expect_read(ID, 32'h6F4D_0100, 32'hFFFF_FF00, {"ID ", when});
    expect_read(CTRL, 32'h0, 32'hFFFF_FFFF, {"CTRL ", when});
    expect_read(STATUS, 32'h1, 32'hFFFF_FFFF, {"STATUS ", when});
    expect_read(IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, {"IRQ_STATUS ", when});
    expect_read(IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, {"IRQ_ENABLE ", when});
    expect_read(SLOT_FRAMES, 32'hFA, 32'hFFFF_FFFF, {"SLOT_FRAMES ", when});
    expect_read(PATTERNS, 32'h800, 32'hFFFF_FFFF, {"PATTERNS ", when});
    expect_read(THRESHOLD, 32'h1000, 32'hFFFF_FFFF, {"THRESHOLD ", when});
    expect_read(SOFT_SHIFT, 32'h10, 32'hFFFF_FFFF, {"SOFT_SHIFT ", when});
    expect_read(ERASE_THR, 32'h0, 32'hFFFF_FFFF, {"ERASE_THR ", when});
    expect_read(COEF_ADDR, 32'h0, 32'hFFFF_FFFF, {"COEF_ADDR ", when});
    expect_read(FIFO_LEVEL, 32'h0, 32'hFFFF_FFFF, {"FIFO_LEVEL ", when});
    expect_read(PPS_STAMP, 32'h0, 32'hFFFF_FFFF, {"PPS_STAMP ", when});
    check_cycle_count(when);
    expect_read(FE_CTRL, 32'h0, 32'hFFFF_FFFF, {"FE_CTRL ", when});
    expect_read(MBIST_CTRL, 32'h0, 32'hFFFF_FFFF, {"MBIST_CTRL ", when});
    expect_read(MBIST_STATUS, 32'h0, 32'hFFFF_FFFF, {"MBIST_STATUS ", when});
    expect_read(SEARCH_HYPS, 32'h0, 32'hFFFF_FFFF, {"SEARCH_HYPS ", when});
    expect_read(SEARCH_CYCLES, 32'h0, 32'hFFFF_FFFF, {"SEARCH_CYCLES ", when});
    expect_read(EVENTS, 32'h0, 32'hFFFF_FFFF, {"EVENTS ", when});
    expect_read(BIN_SELECT, 32'h0, 32'hFFFF_FFFF, {"BIN_SELECT ", when});
    expect_read(BIN_VALUE, 32'h0, 32'hFFFF_FFFF, {"BIN_VALUE ", when});
    expect_read(LOG_VALUE, 32'h0, 32'hFFFF_FFFF, {"LOG_VALUE ", when});
    check(irq === 1'b0, {"irq is high ", when});
  endtask

  // The read is answered somewhere between edge 7 and the turnaround byte, and
  // the count starts a few cycles after rst_n rises.
  task automatic check_cycle_count(input string when);
    logic [31:0] word;
    read(CYCLE_COUNT, word);
    if (word + 32'd6 < spi.edge7_cycle || word > spi.edge7_cycle + 32'd50)
      fail($sformatf("CYCLE_COUNT %s reads %0d at cycle %0d of the bench", when, word, spi.edge7_cycle));
  endtask

  typedef struct packed {
    logic [6:0] address;
    logic [31:0] writable;
  } field_t;

  task automatic run_spi();
    field_t fields [11];
    logic [31:0] word;
    int unsigned pulse_cycle;
    fields[0] = '{CTRL, 32'h1F};
    fields[1] = '{IRQ_ENABLE, 32'h1F};
    fields[2] = '{SLOT_FRAMES, 32'hFF};
    fields[3] = '{PATTERNS, 32'hFFF};
    fields[4] = '{THRESHOLD, 32'h1FFF};
    fields[5] = '{SOFT_SHIFT, 32'h1F};
    fields[6] = '{ERASE_THR, 32'hFFFF};
    fields[7] = '{COEF_ADDR, 32'h1FF};
    fields[8] = '{FE_CTRL, 32'h3F};
    fields[9] = '{BIN_SELECT, 32'h1FF};
    fields[10] = '{SCRATCH, 32'hFFFF_FFFF};

    // reset values, unlisted addresses and an empty FIFO
    check_reset_values("after reset");
    expect_read(FIFO_DATA, 32'h0, 32'hFFFF_FFFF, "FIFO_DATA when empty");
    expect_read(FIFO_LEVEL, 32'h0, 32'hFFFF_FFFF, "FIFO_LEVEL after an empty read");
    expect_read(STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS after an empty read");
    for (int address = 'h1B; address < 'h80; address++)
      expect_read(address[6:0], 32'h0, 32'hFFFF_FFFF, $sformatf("unlisted address 0x%02h", address));

    // read-write fields, then every one read back to find aliasing
    for (int i = 0; i < 11; i++) begin
      write(fields[i].address, 32'hFFFF_FFFF);
      expect_read(fields[i].address, fields[i].writable, 32'hFFFF_FFFF,
                  $sformatf("register 0x%02h after writing all ones", fields[i].address));
      write(fields[i].address, 32'h0);
      expect_read(fields[i].address, 32'h0, 32'hFFFF_FFFF,
                  $sformatf("register 0x%02h after writing zero", fields[i].address));
    end
    for (int i = 0; i < 11; i++)
      write(fields[i].address, (32'h9E37_79B9 * (i + 1)) & fields[i].writable);
    for (int i = 0; i < 11; i++)
      expect_read(fields[i].address, (32'h9E37_79B9 * (i + 1)) & fields[i].writable, 32'hFFFF_FFFF,
                  $sformatf("register 0x%02h among others", fields[i].address));
    check(irq === 1'b0, "irq is high with IRQ_STATUS clear");
    write(CTRL, 32'h0);
    write(FE_CTRL, 32'h0);

    // read-only registers ignore writes
    write(ID, 32'hFFFF_FFFF);
    write(STATUS, 32'hFFFF_FFFF);
    write(IRQ_STATUS, 32'hFFFF_FFFF);
    write(FIFO_DATA, 32'hFFFF_FFFF);
    write(FIFO_LEVEL, 32'hFFFF_FFFF);
    write(PPS_STAMP, 32'hFFFF_FFFF);
    write(CYCLE_COUNT, 32'hFFFF_FFFF);
    write(MBIST_STATUS, 32'hFFFF_FFFF);
    write(BIN_VALUE, 32'hFFFF_FFFF);
    write(LOG_VALUE, 32'hFFFF_FFFF);
    write(7'h1B, 32'hFFFF_FFFF);
    write(7'h7F, 32'hFFFF_FFFF);
    expect_read(ID, 32'h6F4D_0100, 32'hFFFF_FF00, "ID after a write");
    expect_read(STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS after a write");
    expect_read(IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after writing ones");
    expect_read(FIFO_LEVEL, 32'h0, 32'hFFFF_FFFF, "FIFO_LEVEL after writes");
    expect_read(FIFO_DATA, 32'h0, 32'hFFFF_FFFF, "FIFO_DATA after a write");
    expect_read(PPS_STAMP, 32'h0, 32'hFFFF_FFFF, "PPS_STAMP after a write");
    check_cycle_count("after a write");
    expect_read(MBIST_STATUS, 32'h0, 32'hFFFF_FFFF, "MBIST_STATUS after a write");
    expect_read(BIN_VALUE, 32'h0, 32'hFFFF_FFFF, "BIN_VALUE after a write");
    expect_read(LOG_VALUE, 32'h0, 32'hFFFF_FFFF, "LOG_VALUE after a write");
    expect_read(7'h1B, 32'h0, 32'hFFFF_FFFF, "unlisted address 0x1B after a write");
    expect_read(7'h7F, 32'h0, 32'hFFFF_FFFF, "unlisted address 0x7F after a write");

    // frame shapes, with the shortest gap that the port allows
    spi.gap = 100.0;
    write(SCRATCH, 32'h1357_9BDF);
    expect_read(SCRATCH, 32'h1357_9BDF, 32'hFFFF_FFFF, "SCRATCH right after its write");
    spi.transfer(1'b0, SCRATCH, 32'h2468_ACE0, 39, word);
    expect_read(SCRATCH, 32'h1357_9BDF, 32'hFFFF_FFFF, "SCRATCH after a write frame of 39 edges");
    spi.transfer(1'b0, SCRATCH, 32'h2468_ACE0, 8, word);
    expect_read(SCRATCH, 32'h1357_9BDF, 32'hFFFF_FFFF, "SCRATCH after a write frame of 8 edges");
    spi.transfer(1'b1, SCRATCH, 32'h0, 24, word);
    check(word[31:24] == 8'h13, $sformatf("first byte of a cut read frame is 0x%02h", word[31:24]));
    spi.transfer(1'b0, SCRATCH, 32'h0F1E_2D3C, 45, word);
    expect_read(SCRATCH, 32'h0F1E_2D3C, 32'hFFFF_FFFF, "SCRATCH after a write frame of 45 edges");
    spi.transfer(1'b1, SCRATCH, 32'h0, 53, word);
    check_word(word, 32'h0F1E_2D3C, 32'hFFFF_FFFF, "SCRATCH in a read frame of 53 edges");
    spi.gap = 150.0;

    // coefficient writes: the address steps and wraps, and a fill holds off further writes
    write(COEF_ADDR, 32'd511);
    write(COEF_DATA, 32'h0001_0002);
    expect_read(COEF_ADDR, 32'd0, 32'hFFFF_FFFF, "COEF_ADDR after a write at 511");
    write(COEF_DATA, 32'h0003_0004);
    expect_read(COEF_ADDR, 32'd1, 32'hFFFF_FFFF, "COEF_ADDR after a write at 0");
    write(COEF_FILL, 32'h0000_1234);
    write(COEF_DATA, 32'h0005_0006);
    expect_read(STATUS, 32'h5, 32'hFFFF_FFFF, "STATUS during a coefficient fill");
    expect_read(COEF_ADDR, 32'd1, 32'hFFFF_FFFF, "COEF_ADDR after a COEF_DATA write during a fill");
    wait_ns(5000.0);
    expect_read(STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS after a coefficient fill");

    // front-end pins follow FE_CTRL
    write(FE_CTRL, 32'h3F);
    write(FE_CTRL, 32'h15);
    write(FE_CTRL, 32'h2A);
    wait_ns(200.0);
    write(FE_CTRL, 32'h0);
    wait_ns(200.0);

    // pulse-per-second stamp, with the shortest pulses allowed
    wait_ns(33.3);
    pps = 1'b1;
    pulse_cycle = cycles;
    wait_cycles(5);
    pps = 1'b0;
    wait_cycles(10);
    read(PPS_STAMP, word);
    check_pps(word, pulse_cycle);
    wait_ns(5.1);
    pps = 1'b1;
    wait_ns(3.0 * clk_period + 0.5);
    pps = 1'b0;
    wait_ns(3.0 * clk_period + 0.5);
    pps = 1'b1;
    pulse_cycle = cycles;
    wait_ns(3.0 * clk_period + 0.5);
    pps = 1'b0;
    read(PPS_STAMP, word);
    check_pps(word, pulse_cycle);

    // memory BIST start and stop: RUN falls, coefficient writes are ignored
    write(CTRL, RUN | BAND_EN_A | BAND_EN_B);
    write(COEF_ADDR, 32'd5);
    write(MBIST_CTRL, 32'h1);
    expect_read(MBIST_CTRL, 32'h1, 32'hFFFF_FFFF, "MBIST_CTRL after START");
    expect_read(CTRL, BAND_EN_A | BAND_EN_B, 32'hFFFF_FFFF, "CTRL after START");
    write(COEF_DATA, 32'h0007_0008);
    write(COEF_FILL, 32'h0000_0009);
    expect_read(COEF_ADDR, 32'd5, 32'hFFFF_FFFF, "COEF_ADDR after COEF_DATA during START");
    expect_read(STATUS, 32'h1, 32'h0000_0005, "STATUS after COEF_FILL during START");
    write(MBIST_CTRL, 32'h0);
    wait_ns(30000.0);
    expect_read(MBIST_STATUS, 32'h0, 32'hFFFF_FFFF, "MBIST_STATUS after a stopped test");
    expect_read(IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after a stopped test");
    expect_read(MBIST_CTRL, 32'h0, 32'hFFFF_FFFF, "MBIST_CTRL after the stop");
    expect_read(STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS after the stopped test");
  endtask

  // The stamp is CYCLE_COUNT two to three cycles after the edge, and CYCLE_COUNT
  // trails the bench count by the reset synchronizer.
  function automatic void check_pps(input logic [31:0] stamp, input int unsigned edge_cycle);
    if (stamp + 32'd6 < edge_cycle || stamp > edge_cycle + 32'd4)
      fail($sformatf("PPS_STAMP %0d for an edge at bench cycle %0d", stamp, edge_cycle));
  endfunction

  // Sustained workload, after a memory test started while a set is searched. The
  // workload's packets are the first decoded after the test, and the run ends with
  // the checks on the records left in the FIFO.
  task automatic run_workload();
    logic [31:0] hypotheses;
    logic [31:0] search_cycles;
    logic [31:0] word;
    int sets;
    int patterns;
    mbist_on_search = 1'b1;
    play_case("mbist_traffic");
    write(IRQ_ENABLE, 32'h1F);
    measure_window = 1'b1;
    play_case("workload");
    measure_window = 1'b0;

    check(most_trackers == 8, $sformatf("at most %0d trackers were seen in use", most_trackers));
    check(window_state == 3 && window_polls > 0, "no power window was found inside a search set");
    $display("FIGURE power_window_start_ns %0.1f", window_start);
    $display("FIGURE power_window_end_ns %0.1f", window_end);

    read(SEARCH_HYPS, hypotheses);
    read(SEARCH_CYCLES, search_cycles);
    patterns = int'(params[2]);
    sets = int'(hypotheses) / (256 * patterns);
    check(sets > 0 && int'(hypotheses) == sets * 256 * patterns,
          $sformatf("SEARCH_HYPS %0d is not a whole number of sets of %0d patterns", hypotheses, patterns));
    // each set reads for P * groups * 24 cycles, its last sum leaves within 7, and
    // the other band's slot end can take up to 64 cycles from it
    check(search_cycles >= sets * patterns * groups * 24
          && search_cycles <= sets * (patterns * groups * 24 + 7 + 64),
          $sformatf("SEARCH_CYCLES %0d for %0d sets of %0d patterns with %0d lanes",
                    search_cycles, sets, patterns, lanes));
    if (search_cycles > 0)
      $display("FIGURE hypotheses_per_kcycle %0.1f", 1000.0 * real'(hypotheses) / real'(search_cycles));
    else
      fail("SEARCH_CYCLES is zero after the workload");

    // interrupt: packets written and duplicate hits dropped
    read(IRQ_STATUS, word);
    check_word(word, 32'h3, 32'h1F, "IRQ_STATUS after the workload");
    check(irq === 1'b1, "irq is low with packet and hit interrupts pending");
    write(IRQ_STATUS, 32'h1);
    expect_read(IRQ_STATUS, 32'h2, 32'h1F, "IRQ_STATUS after clearing bit 0");
    check(irq === 1'b1, "irq is low with the hit interrupt pending");
    write(IRQ_ENABLE, 32'h1);
    wait_ns(100.0);
    check(irq === 1'b0, "irq is high with no enabled interrupt pending");
    write(IRQ_STATUS, 32'h2);
    write(IRQ_ENABLE, 32'h1F);
    expect_read(IRQ_STATUS, 32'h0, 32'h1F, "IRQ_STATUS after clearing bit 1");
    wait_ns(100.0);
    check(irq === 1'b0, "irq is high after every interrupt was cleared");

    // counters clear on a write
    write(EVENTS, 32'h0);
    write(SEARCH_HYPS, 32'h0);
    write(SEARCH_CYCLES, 32'h0);
    write(CTRL, 32'h0);
    expect_read(EVENTS, 32'h0, 32'hFFFF_FFFF, "EVENTS after a write");
    expect_read(SEARCH_HYPS, 32'h0, 32'hFFFF_FFFF, "SEARCH_HYPS after a write");
    expect_read(SEARCH_CYCLES, 32'h0, 32'hFFFF_FFFF, "SEARCH_CYCLES after a write");

    fifo_checks();
  endtask

  // chip resets in traffic and in SPI frames, on the samples of a short case
  task automatic run_reset();
    load_case("mbist_traffic");
    configure_case();
    chip_reset_tests();
  endtask

  task automatic chip_reset_tests();
    logic [31:0] word;
    real frame_start;

    // resets of band A, then band B, free every tracker
    write(THRESHOLD, 32'd1);
    write(CTRL, params[6]);
    radio_a.start_segment($realtime, 0, int'(params[10]));
    radio_b.start_segment($realtime, 0, int'(params[14]));
    wait (radio_a.frames_done >= 1);
    wait_ns(0.7 * 256.0 * SAMPLE_NS);
    read(STATUS, word);
    check($countones(word[15:8]) >= 4, $sformatf("only %0d trackers are busy before the band resets",
                                                 $countones(word[15:8])));
    write(CTRL, params[6] | BAND_RST_A);
    write(CTRL, params[6]);
    write(CTRL, params[6] | BAND_RST_B);
    write(CTRL, params[6]);
    expect_read(STATUS, 32'h0, 32'h0000_FF00, "STATUS trackers in use after both bands were reset");
    radio_a.stop();
    radio_b.stop();
    radio_a.start_segment(spi.cs_rise_time + 500.5, 0, int'(params[10]));
    radio_b.start_segment(spi.cs_rise_time + 500.5, 0, int'(params[14]));
    wait (radio_a.frames_done == 0);

    // In mid-traffic, released with the bus idle, first frame at 100 ns. The
    // threshold of 1 makes the first set hit, so trackers are busy at the reset.
    wait (radio_a.frames_done >= 1);
    wait_ns(0.7 * 256.0 * SAMPLE_NS);
    read(EVENTS, word);
    check(word[7:0] != 8'h0, "no hit was accepted before the chip reset, so the reset is not seen to clear EVENTS");
    read(STATUS, word);
    check(word[15:8] != 8'h0, "no tracker is busy before the chip reset, so the reset is not seen to free it");
    chip_reset(211.3);
    write(SCRATCH, 32'hC0DE_0001);
    expect_read(SCRATCH, 32'hC0DE_0001, 32'hFFFF_FFFF, "SCRATCH in the first frames after a chip reset");
    write(SCRATCH, 32'h0);
    check_reset_values("after a chip reset in traffic");
    radio_a.stop();
    radio_b.stop();

    // a write frame in progress when rst_n rises is ignored
    fork
      spi.write(ERASE_THR, 32'h0000_BEEF);
      begin
        wait (spi_cs_n == 1'b0);
        frame_start = $realtime;
        wait_ns(0.5 * spi.period + 12.3 * spi.period - ($realtime - frame_start));
        rst_n = 1'b0;
        wait_ns(3.0 * spi.period);
        rst_n = 1'b1;
        release_time = $realtime;
      end
    join
    write(SCRATCH, 32'hC0DE_0002);
    expect_read(SCRATCH, 32'hC0DE_0002, 32'hFFFF_FFFF, "SCRATCH in the first frames after a reset in a frame");
    expect_read(ERASE_THR, 32'h0, 32'hFFFF_FFFF, "ERASE_THR written by a frame cut by reset");

    // a read frame in progress when rst_n rises returns zeros
    fork
      spi.read(ID, word);
      begin
        wait (spi_cs_n == 1'b0);
        frame_start = $realtime;
        wait_ns(0.5 * spi.period + 9.6 * spi.period - ($realtime - frame_start));
        rst_n = 1'b0;
        wait_ns(6.0 * spi.period);
        rst_n = 1'b1;
        release_time = $realtime;
      end
    join
    check_word(word, 32'h0, 32'hFFFF_FFFF, "read frame cut by a chip reset");
    write(SCRATCH, 32'hC0DE_0003);
    expect_read(SCRATCH, 32'hC0DE_0003, 32'hFFFF_FFFF, "SCRATCH after a reset in a read frame");

    // frames that begin less than 60 ns after rst_n rises are ignored
    chip_reset(97.1);
    spi.not_before = release_time + 45.0;
    write(THRESHOLD, 32'h0000_0123);
    expect_read(THRESHOLD, 32'h1000, 32'hFFFF_FFFF, "THRESHOLD written 45 ns after rst_n rose");
    // the release steps through one clock period in twelve phases
    for (int phase = 0; phase < 12; phase++) begin
      chip_reset(97.1 + 0.71 * phase);
      spi.not_before = release_time + 55.0;
      read(ID, word);
      check_word(word, 32'h0, 32'hFFFF_FFFF, $sformatf("ID read 55 ns after rst_n rose in phase %0d", phase));
      expect_read(ID, 32'h6F4D_0100, 32'hFFFF_FF00, "ID in the next frame");
    end
  endtask

  // Only band A runs, so no slot-end write of the other band falls inside a set.
  task automatic search_profile();
    logic [31:0] hypotheses;
    logic [31:0] search_cycles;
    real set_end [2];
    load_rectangular();
    radio_a.clear();
    radio_a.add_steady(20.0, 3000.0);
    write(SLOT_FRAMES, 32'd1);
    write(PATTERNS, 32'd7);
    write(CTRL, RUN | BAND_EN_A);
    radio_a.start(spi.cs_rise_time + 510.0);

    // counters cleared after one set and read after the next
    wait_for_busy(1'b1);
    wait_for_busy(1'b0);
    set_end[0] = spi.edge7_time;
    write(SEARCH_HYPS, 32'h0);
    write(SEARCH_CYCLES, 32'h0);
    expect_read(SEARCH_HYPS, 32'h0, 32'hFFFF_FFFF, "SEARCH_HYPS written between two sets");
    expect_read(SEARCH_CYCLES, 32'h0, 32'hFFFF_FFFF, "SEARCH_CYCLES written between two sets");
    wait_for_busy(1'b1);
    wait_for_busy(1'b0);
    set_end[1] = spi.edge7_time;
    read(SEARCH_HYPS, hypotheses);
    read(SEARCH_CYCLES, search_cycles);
    $display("set of 7 patterns: SEARCH_HYPS %0d, SEARCH_CYCLES %0d, %0d lanes", hypotheses, search_cycles,
             lanes);
    check_word(hypotheses, 32'd7 * 256, 32'hFFFF_FFFF, "SEARCH_HYPS for one set of 7 patterns");
    if (search_cycles < 7 * groups * 24 || search_cycles > 7 * groups * 24 + 7)
      fail($sformatf("SEARCH_CYCLES %0d for one set of 7 patterns with %0d lanes", search_cycles, lanes));
    if (set_end[1] - set_end[0] < 0.9 * 256.0 * SAMPLE_NS || set_end[1] - set_end[0] > 1.1 * 256.0 * SAMPLE_NS)
      fail($sformatf("sets end %0.1f ns apart with one frame a slot", set_end[1] - set_end[0]));
    write(CTRL, 32'h0);
    radio_a.stop();
  endtask

  task automatic wait_for_busy(input logic level);
    logic [31:0] word;
    int polls;
    polls = 0;
    do begin
      read(STATUS, word);
      polls++;
    end while (word[1] !== level && polls < 400);
    check(word[1] === level, $sformatf("STATUS search busy never became %b", level));
  endtask

  task automatic run_fullscale();
    search_profile();

    // a cut sample must be discarded, so the model's spectra still hold
    radio_a.cut_before = 700;
    radio_a.cut_nibbles = 5;
    play_case("full_scale");
    band_reset_first_sample();
    band_b_reset_in_traffic();
    missed_hop_frame();
    tracker_after_band_off();
  endtask

  // A band reset is followed by a tone that starts with the first strobe allowed,
  // so its phase in frame 0 shows which sample the receiver took first.
  task automatic band_reset_first_sample();
    logic [31:0] word;
    logic signed [15:0] real_part;
    logic signed [15:0] imaginary_part;
    write(CTRL, RUN | BAND_EN_A | BAND_RST_A);
    write(CTRL, RUN | BAND_EN_A);
    radio_a.clear();
    radio_a.add_steady(64.0, 8000.0);
    radio_a.start(spi.cs_rise_time + 500.5);
    write(BIN_SELECT, 32'd64);
    wait (radio_a.frames_done >= 1);
    wait_ns(CHECK_READ_NS);
    read(BIN_VALUE, word);
    radio_a.stop();
    real_part = word[31:16];
    imaginary_part = word[15:0];
    check(real_part > 16'sd7968 && real_part < 16'sd8032 && imaginary_part > -16'sd32
          && imaginary_part < 16'sd32,
          $sformatf("bin 64 of the first frame after a band reset is (%0d, %0d), expected near (8000, 0)",
                    real_part, imaginary_part));
  endtask

  // Band B sends bin 20 through its reset and switches to bin 64 at the first strobe
  // allowed after the release. Every coefficient is 1.0, so a sample counted while
  // held, a frame count that carried over or an older frame of bin 20 that was not
  // taken as zero shows in the bins of frames 0 and 2.
  task automatic band_b_reset_in_traffic();
    logic [31:0] word;
    logic signed [15:0] real_part;
    logic signed [15:0] imaginary_part;
    rectangular_loaded = 1'b0;
    fill_coefficients(16'h7FFF);
    write(CTRL, RUN | BAND_EN_B);
    radio_b.clear();
    radio_b.add_steady(20.0, 8000.0);
    radio_b.start(spi.cs_rise_time + 500.5);
    wait (radio_b.frames_done >= 4);
    wait_ns(100.3 * SAMPLE_NS);

    write(CTRL, RUN | BAND_EN_B | BAND_RST_B);
    wait_ns(20.0 * SAMPLE_NS);
    write(CTRL, RUN | BAND_EN_B);
    radio_b.stop();
    radio_b.clear();
    radio_b.add_steady(64.0, 8000.0);
    radio_b.start(spi.cs_rise_time + 500.5);
    write(BIN_SELECT, 32'h140);
    wait (radio_b.frames_done == 0);
    wait (radio_b.frames_done >= 1);
    wait_ns(CHECK_READ_NS);
    read(BIN_VALUE, word);
    real_part = word[31:16];
    imaginary_part = word[15:0];
    check(real_part > 16'sd7968 && real_part < 16'sd8032 && imaginary_part > -16'sd32
          && imaginary_part < 16'sd32,
          $sformatf("bin 64 of band B's first frame after a reset in traffic is (%0d, %0d), expected near (8000, 0)",
                    real_part, imaginary_part));

    write(BIN_SELECT, 32'h114);
    wait (radio_b.frames_done >= 3);
    wait_ns(CHECK_READ_NS);
    read(BIN_VALUE, word);
    radio_b.stop();
    real_part = word[31:16];
    imaginary_part = word[15:0];
    check(real_part > -16'sd32 && real_part < 16'sd32 && imaginary_part > -16'sd32 && imaginary_part < 16'sd32,
          $sformatf("bin 20 of band B's frame 2 after a reset in traffic is (%0d, %0d), expected near zero",
                    real_part, imaginary_part));
    write(CTRL, 32'h0);
  endtask

  // A one-frame tone at bin 81 lifts one start bin per pattern in the set of its slot
  // (start bin 254 for pattern 0), and THRESHOLD is raised again before the next set,
  // so the bench knows which trackers take hits. Coefficients are all 1.0 here.
  localparam real BURST_BIN = 81.0;
  localparam real BURST_AMPLITUDE = 8000.0;
  localparam logic [31:0] BURST_THRESHOLD = 32'd64;
  localparam logic [31:0] NO_HITS = 32'h1FFF;
  localparam int THREE_FRAME_CHECK = 63;

  // frames_done keeps the count of the last stream until the next one starts
  task automatic start_stream(input int band);
    if (band == 0) begin
      radio_a.start(spi.cs_rise_time + 500.5);
      wait (radio_a.driving);
    end else begin
      radio_b.start(spi.cs_rise_time + 500.5);
      wait (radio_b.driving);
    end
  endtask

  task automatic wait_frames(input int band, input int count);
    if (band == 0)
      wait (radio_a.frames_done >= count);
    else
      wait (radio_b.frames_done >= count);
    wait_ns(CHECK_READ_NS);
  endtask

  // SLOT_FRAMES drops from 2 to 1 between the two frames of a slot in which tracker 0
  // reads hop 1 of the second replica, so the tracker never sees the hop's last frame
  // and must be freed by the bins of the next slot.
  task automatic missed_hop_frame();
    write(SLOT_FRAMES, 32'd2);
    write(PATTERNS, 32'd1);
    write(THRESHOLD, BURST_THRESHOLD);
    write(EVENTS, 32'h0);
    radio_a.clear();
    radio_a.add_burst(BURST_BIN, BURST_AMPLITUDE, 1);
    write(CTRL, RUN | BAND_EN_A);
    start_stream(0);

    // hit in the set of slot 0, replica 2 from slot 3 (frames 6 and 7)
    wait_frames(0, 2);
    write(THRESHOLD, NO_HITS);
    expect_read(EVENTS, 32'h1, 32'hFFFF_FFFF, "EVENTS after the hit of slot 0");
    expect_read(STATUS, 32'h0100, 32'hFF00, "STATUS with tracker 0 on the hit of slot 0");

    // hop 1 is slot 4, frames 8 and 9
    wait_frames(0, 9);
    expect_read(STATUS, 32'h0100, 32'hFF00, "STATUS with tracker 0 in hop 1");
    write(SLOT_FRAMES, 32'd1);
    wait_frames(0, 11);
    expect_read(STATUS, 32'h0000, 32'hFF00, "STATUS a slot after tracker 0 missed the last frame of hop 1");
    expect_read(EVENTS, 32'h1, 32'hFFFF_FFFF, "EVENTS after a tracker missed a hop's last frame");
    radio_a.stop();
    write(CTRL, 32'h0);
  endtask

  // Tracker 0 follows a band B packet until BAND_EN_B is cleared, so it is freed while its
  // band stays B. The next hit, on band A, takes tracker 0 and must keep it.
  task automatic tracker_after_band_off();
    write(SLOT_FRAMES, 32'd2);
    write(PATTERNS, 32'd1);
    write(THRESHOLD, BURST_THRESHOLD);
    write(EVENTS, 32'h0);
    radio_b.clear();
    radio_b.add_burst(BURST_BIN, BURST_AMPLITUDE, 1);
    write(CTRL, RUN | BAND_EN_B);
    start_stream(1);

    wait_frames(1, 2);
    write(THRESHOLD, NO_HITS);
    expect_read(STATUS, 32'h0100, 32'hFF00, "STATUS with tracker 0 on a hit of band B");
    write(CTRL, RUN);
    radio_b.stop();
    expect_read(STATUS, 32'h0000, 32'hFF00, "STATUS after BAND_EN_B is cleared");
    write(CTRL, 32'h0);

    write(THRESHOLD, BURST_THRESHOLD);
    radio_a.clear();
    radio_a.add_burst(BURST_BIN, BURST_AMPLITUDE, 1);
    write(CTRL, RUN | BAND_EN_A);
    start_stream(0);
    wait_frames(0, 2);
    write(THRESHOLD, NO_HITS);
    expect_read(EVENTS, 32'h2, 32'hFFFF_FFFF, "EVENTS after a hit of band B and one of band A");
    expect_read(STATUS, 32'h0100, 32'hFF00, "STATUS with tracker 0 on a band A hit after band B was disabled");
    radio_a.stop();
    write(CTRL, 32'h0);
  endtask

  // Band B starts four frames and two samples after band A, so its slot numbers run four
  // behind and each of its slots ends while band A's set of the same moment is searched.
  // Band A's hit at start bin 254 lies in the last group of its set, and band B's queued
  // set follows at once. The hit must keep band A's slot, or its tracker sees a later
  // slot than the replica allows and is freed.
  task automatic last_group_hit();
    real started;
    write(CTRL, 32'h0);
    rectangular_loaded = 1'b0;
    fill_coefficients(16'h7FFF);
    write(SLOT_FRAMES, 32'd1);
    write(PATTERNS, 32'd1);
    write(THRESHOLD, NO_HITS);
    write(EVENTS, 32'h0);
    radio_a.clear();
    radio_b.clear();
    radio_a.add_burst(BURST_BIN, BURST_AMPLITUDE, 5);
    write(CTRL, RUN | BAND_EN_A | BAND_EN_B);
    start_stream(0);
    started = $realtime;
    radio_b.start(started + (4.0 * 256.0 + 2.0) * SAMPLE_NS - 20.0);

    wait_frames(0, 5);
    write(THRESHOLD, BURST_THRESHOLD);
    wait_frames(0, 6);
    write(THRESHOLD, NO_HITS);
    check(radio_b.frames_done == 2, $sformatf("band B has sent %0d frames, not 2, when band A has sent 6",
                                              radio_b.frames_done));
    expect_read(EVENTS, 32'h1, 32'hFFFF_FFFF, "EVENTS after the hit at start bin 254");
    expect_read(STATUS, 32'h0100, 32'hFF00, "STATUS with tracker 0 on the hit at start bin 254");
    wait_frames(0, 7);
    expect_read(STATUS, 32'h0100, 32'hFF00, "STATUS a slot after a hit in the last group of a set");
    radio_a.stop();
    radio_b.stop();
    write(CTRL, 32'h0);
  endtask

  // Slots of three frames with seven trackers busy. Seven patterns each hit once in the
  // set of slot 0, so trackers 0 to 6 read the second replica from slot 3 (frame 9) on,
  // over noise-free silence, and close hop 23 at the end of slot 26 (frame 80). Up to
  // then all seven stay busy and no header has been checked.
  task automatic three_frame_slots();
    write(CTRL, 32'h0);
    write(SLOT_FRAMES, 32'd3);
    write(PATTERNS, 32'd7);
    write(THRESHOLD, BURST_THRESHOLD);
    write(EVENTS, 32'h0);
    radio_a.clear();
    radio_b.clear();
    radio_a.add_burst(BURST_BIN, BURST_AMPLITUDE, 1);
    write(CTRL, RUN | BAND_EN_A);
    start_stream(0);

    wait_frames(0, 4);
    write(THRESHOLD, NO_HITS);
    expect_read(EVENTS, 32'h7, 32'hFFFF_FFFF, "EVENTS after seven hits in one set");
    expect_read(STATUS, 32'h7F00, 32'hFF00, "STATUS with trackers 0 to 6 on the hits of slot 0");
    wait_frames(0, THREE_FRAME_CHECK);
    expect_read(STATUS, 32'h7F00, 32'hFF00, "STATUS in hop 18 of the second replica, slots of three frames");
    expect_read(EVENTS, 32'h7, 32'hFFFF_FFFF, "EVENTS in hop 18 of the second replica, slots of three frames");
    radio_a.stop();
    write(CTRL, 32'h0);
  endtask

  task automatic run_frames();
    zero_for_one = 1'b1;
    play_case("frames_aligned");
    zero_for_one = 1'b0;
    last_group_hit();
    three_frame_slots();
  endtask

  // Slots of three frames with seven trackers in use at once, so that tracker 6 reads a
  // header whose hops last longer than two frames.
  task automatic run_slots();
    play_case("long_slots");
    check(most_trackers == int'(params[24]),
          $sformatf("at most %0d trackers were seen in use, the model has %0d", most_trackers, params[24]));
  endtask

  // A set that outlives eight slots of its band, and a waiting set of a band that is disabled.
  // The second case has band B alone, so only its own slot ends can cut its set.
  task automatic run_sets();
    play_case("long_set");
    check(most_trackers == int'(params[24]),
          $sformatf("at most %0d trackers were seen in use, the model has %0d", most_trackers, params[24]));

    // band B alone, from reset
    chip_reset(1.0);
    #(50.0);
    read_id();
    play_case("long_set_b");
  endtask

  // A full FIFO needs about 65 records and 50 ms of traffic, so this run stays out of
  // the main list.
  task automatic run_fifo();
    play_case("fifo_full");
  endtask

  // memory table order of the MBIST_STATUS fail flags
  localparam int MEMORIES = 13;
  string memory_names [MEMORIES] = '{"u_tap_a", "u_tap_b", "u_xform_a", "u_xform_b", "u_coef", "u_acc",
                                     "u_hist0", "u_hist1", "u_hist2", "u_hist3", "u_soft0", "u_soft1",
                                     "u_pkt_fifo"};

  // The macro model holds one read bit of the macro named by +stuck_memory, so
  // every march fails on that macro alone.
  task automatic run_memory_fault();
    string stuck_memory;
    int index;
    logic [31:0] expected;
    logic [31:0] word;
    index = -1;
    if (!$value$plusargs("stuck_memory=%s", stuck_memory))
      stuck_memory = "";
    for (int i = 0; i < MEMORIES; i++) begin
      if (memory_names[i] == stuck_memory)
        index = i;
    end
    if (index < 0) begin
      fail({"run needs +stuck_memory with a macro of the memory table, got \"", stuck_memory, "\""});
      return;
    end
    expected = {3'b000, 13'(1) << index, 14'h0, 2'b11};

    for (int pass = 0; pass < 2; pass++) begin
      write(IRQ_ENABLE, 32'h8);
      write(MBIST_CTRL, 32'h1);
      expect_read(MBIST_STATUS, 32'h0, 32'h1FFF_0003, "MBIST_STATUS while the test runs");
      expect_read(STATUS, 32'h1, 32'h1F, "STATUS while the test runs");
      word = '0;
      for (int polls = 0; polls < 200 && word[0] !== 1'b1; polls++) begin
        wait_ns(10000.0);
        read(MBIST_STATUS, word);
      end
      check(word[0] === 1'b1, "MBIST_STATUS done never set");
      check_word(word, expected, 32'h1FFF_0003, {"MBIST_STATUS with ", stuck_memory, " stuck"});
      expect_read(STATUS, 32'h19, 32'h1F, {"STATUS with ", stuck_memory, " stuck"});
      expect_read(IRQ_STATUS, 32'h8, 32'h1F, {"IRQ_STATUS with ", stuck_memory, " stuck"});
      check(irq === 1'b1, "irq is low with the MBIST interrupt enabled and pending");

      // the result stays through a second START and a cleared interrupt
      write(MBIST_CTRL, 32'h1);
      write(IRQ_STATUS, 32'h8);
      expect_read(IRQ_STATUS, 32'h0, 32'h1F, "IRQ_STATUS after clearing MBIST done");
      check(irq === 1'b0, "irq is high after MBIST done was cleared");
      expect_read(MBIST_STATUS, expected, 32'h1FFF_0003, "MBIST_STATUS after START written again");
      expect_read(STATUS, 32'h19, 32'h1F, "STATUS after START written again");
      write(IRQ_ENABLE, 32'h0);
      write(MBIST_CTRL, 32'h0);
    end
  endtask

  // runs
  initial begin
    real limit_ns;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    // radio clocks on independent phases, at the nominal period unless a run says otherwise
    radio_a.phase = 3.1;
    radio_b.phase = 17.9;
    case (test_name)
      "workload": radio_b.period = 62.5 * 0.998;
      "fullscale": radio_a.period = 62.5 * 1.004;
      "frames": radio_b.phase = radio_a.phase;
      default: ;
    endcase
    radio_a.clock_run = 1'b1;
    radio_b.clock_run = 1'b1;

    case (test_name)
      "spi", "reset", "memory_fault": limit_ns = 4.0e6;
      "fullscale": limit_ns = 8.0e6;
      "frames": limit_ns = 16.0e6;
      "slots": limit_ns = 18.0e6;
      "fifo": limit_ns = 60.0e6;
      default: limit_ns = 16.0e6;
    endcase
    fork
      begin
        #(limit_ns);
        $display("BENCH FAIL watchdog: run %s still going at %0.1f ns", test_name, $realtime);
        $finish;
      end
    join_none

    #(97.3);
    chip_reset(1.0);
    #(50.0);
    judge_outputs = 1'b1;
    read_id();

    case (test_name)
      "workload": run_workload();
      "spi": run_spi();
      "reset": run_reset();
      "fullscale": run_fullscale();
      "frames": run_frames();
      "slots": run_slots();
      "sets": run_sets();
      "fifo": run_fifo();
      "memory_fault": run_memory_fault();
      default: fail({"unknown run ", test_name});
    endcase

    errors += spi.faults;
    if (radio_a.clip_count + radio_b.clip_count > 0)
      fail("radio samples were clipped");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in run %s", errors, test_name);
    $finish;
  end

endmodule
