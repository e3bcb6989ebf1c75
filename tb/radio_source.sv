`timescale 1ns / 1ps

module radio_source (
  output logic       clock,
  output logic       frame,
  output logic [3:0] data,
  input  logic [31:0] cycles
);
  localparam int MAX_TONES = 8;
  localparam int MAX_FRAMES = 4096;
  localparam int MAX_PLAYBACK = 262144;
  localparam real PI = 3.14159265358979323846;

  // clock and launch timing in ns
  real period = 62.5;
  real phase = 0.0;
  real launch = 0.3;
  bit clock_run = 1'b0;

  // stream control
  bit driving = 1'b0;
  bit start_request = 1'b0;
  bit stop_request = 1'b0;
  real start_after = 0.0;
  int sample = 0;
  int nibble = 0;
  logic [31:0] current = '0;

  // partial sample inserted ahead of one sample
  int cut_before = -1;
  int cut_nibbles = 0;
  bit cutting = 1'b0;

  // when the chip took the last sample of each frame of the sample file
  real frame_end_time [MAX_FRAMES];
  int unsigned frame_end_cycle [MAX_FRAMES];
  int frames_done;

  // recorded samples, sent in segments
  bit use_playback = 1'b0;
  logic [31:0] playback [MAX_PLAYBACK];
  int playback_count = 0;
  int segment_first = 0;
  int segment_count = -1;

  // continuous tones
  int tone_count = 0;
  real tone_bin [MAX_TONES];
  real tone_amplitude [MAX_TONES];
  int tone_frame [MAX_TONES];
  int clip_count = 0;

  initial begin
    clock = 1'b0;
    frame = 1'b0;
    data = 4'h0;
    frames_done = 0;
    for (int i = 0; i < MAX_FRAMES; i++) begin
      frame_end_time[i] = 0.0;
      frame_end_cycle[i] = 0;
    end
    wait (clock_run);
    #(phase);
    forever begin
      #(period / 2.0);
      clock = ~clock;
    end
  end

  task automatic load(input string file, input int count);
    $readmemh(file, playback);
    playback_count = count;
    use_playback = 1'b1;
  endtask

  // back to synthesized tones, keeping the recorded samples for later segments
  function automatic void clear();
    tone_count = 0;
    use_playback = 1'b0;
    cut_before = -1;
  endfunction

  function automatic void add_steady(input real bin, input real amplitude);
    if (tone_count < MAX_TONES) begin
      tone_bin[tone_count] = bin;
      tone_amplitude[tone_count] = amplitude;
      tone_frame[tone_count] = -1;
      tone_count++;
    end
  endfunction

  // a tone in one frame of the stream only
  function automatic void add_burst(input real bin, input real amplitude, input int frame_index);
    if (tone_count < MAX_TONES) begin
      tone_bin[tone_count] = bin;
      tone_amplitude[tone_count] = amplitude;
      tone_frame[tone_count] = frame_index;
      tone_count++;
    end
  endfunction

  function automatic logic [15:0] saturate(input real value);
    int rounded;
    rounded = int'(value);
    if (rounded > 32767 || rounded < -32768)
      clip_count++;
    if (rounded > 32767)
      rounded = 32767;
    if (rounded < -32768)
      rounded = -32768;
    return rounded[15:0];
  endfunction

  function automatic logic [31:0] sample_value(input int n);
    real angle;
    real in_phase;
    real quadrature;
    int position;
    if (use_playback)
      return (segment_first + n < playback_count) ? playback[segment_first + n] : 32'h0;
    position = n % 256;
    in_phase = 0.0;
    quadrature = 0.0;
    for (int i = 0; i < tone_count; i++) begin
      if (tone_frame[i] >= 0 && tone_frame[i] != n / 256)
        continue;
      angle = 2.0 * PI * tone_bin[i] * real'(position) / 256.0;
      in_phase += tone_amplitude[i] * $cos(angle);
      quadrature += tone_amplitude[i] * $sin(angle);
    end
    return {saturate(in_phase), saturate(quadrature)};
  endfunction

  // a stream that is still being stopped ends before the new one begins
  function automatic void start(input real not_before);
    start_after = not_before;
    start_request = 1'b1;
    segment_first = 0;
    segment_count = -1;
  endfunction

  function automatic void start_segment(input real not_before, input int first, input int count);
    start_after = not_before;
    start_request = 1'b1;
    use_playback = 1'b1;
    segment_first = first;
    segment_count = count;
  endfunction

  function automatic bit idle();
    return !driving && !start_request;
  endfunction

  function automatic void stop();
    stop_request = 1'b1;
    start_request = 1'b0;
  endfunction

  // samples are taken on the rising edge, so the next nibble goes out after it
  always @(posedge clock) begin
    if (driving && !cutting && nibble == 7 && sample % 256 == 255) begin
      if (use_playback && (segment_first + sample) / 256 < MAX_FRAMES) begin
        frame_end_time[(segment_first + sample) / 256] = $realtime;
        frame_end_cycle[(segment_first + sample) / 256] = cycles;
      end
      frames_done = sample / 256 + 1;
    end
    #(launch * period);
    advance();
  end

  task automatic advance();
    if (driving) begin
      if (cutting) begin
        nibble++;
        if (nibble == cut_nibbles) begin
          cutting = 1'b0;
          nibble = 0;
        end
      end else if (nibble == 7) begin
        nibble = 0;
        sample++;
        if (stop_request || sample == segment_count) begin
          driving = 1'b0;
          stop_request = 1'b0;
        end
      end else begin
        nibble++;
      end
      if (driving && nibble == 0 && !cutting && sample == cut_before) begin
        cutting = 1'b1;
        cut_before = -1;
      end
    end
    if (!driving && start_request && $realtime >= start_after) begin
      driving = 1'b1;
      start_request = 1'b0;
      sample = 0;
      nibble = 0;
      frames_done = 0;
    end
    if (driving) begin
      if (nibble == 0)
        current = cutting ? 32'hA5C3_96E1 : sample_value(sample);
      frame = (nibble == 0);
      data = current[31 - 4 * nibble -: 4];
    end else begin
      frame = 1'b0;
      data = 4'h0;
    end
  endtask

endmodule
