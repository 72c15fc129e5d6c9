`timescale 1ns/1ps

module vdec_tb;

  localparam int STREAM_DEPTH = 1 << 18;
  localparam int VIDEO_DEPTH = 1 << 18;
  localparam int MAX_UNITS = 1024;
  localparam int MAX_PICTURES = 256;
  localparam int REPORT_LIMIT = 12;

  localparam int MUST = 0;
  localparam int MAY = 1;
  localparam int NEVER = 2;

  localparam int PACE_FULL = 0;
  localparam int PACE_RATE = 1;
  localparam int PACE_TRICKLE = 2;

  localparam int FILL_EMPTY = 0;
  localparam int FILL_PARTIAL = 1;
  localparam int FILL_FULL = 2;

  localparam int RESET_CORE = 0;
  localparam int RESET_RX = 1;
  localparam int RESET_VID = 2;

  // a picture counts as being dealt once this many of its words were accepted, because the
  // ingress fifo (16 words), its input registers and the picture header hold fewer
  localparam int DEALT_MARGIN = 64;

  // one 1920-pixel line every 103 MHz / (60 x 1125) core cycles
  localparam int LINE_CYCLES_LIMIT = 1525;

  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic vid_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic vid_rst_n = 1'b0;

  logic [31:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tready;

  logic [39:0] vid_data;
  logic vid_valid;
  logic vid_frame;
  logic vid_line;
  logic vid_error;

  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  vdec dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
    .vid_clk(vid_clk),
    .vid_rst_n(vid_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .vid_data(vid_data),
    .vid_valid(vid_valid),
    .vid_frame(vid_frame),
    .vid_line(vid_line),
    .vid_error(vid_error),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "workload";
  string case_name = "";
  string case_dir = "tests/cases";
  int seed = 1;
  real core_period = 9.708;
  real rx_period = 16.0;
  real vid_period = 13.468;
  real core_phase = 0.0;
  real rx_phase = 0.0;
  real vid_phase = 0.0;
  bit setup_done = 1'b0;
  bit rx_running = 1'b1;
  bit vid_running = 1'b1;
  bit checking = 1'b0;
  int error_total = 0;
  int unsigned random_state = 32'h1234_5678;

  // case contents
  int meta_stream_words = -1;
  int meta_video_words = -1;
  int meta_errors = -1;
  int meta_lines = -1;
  int meta_first_line_row4 = 32;
  bit measure_lines = 1'b0;
  logic [35:0] stream_mem [STREAM_DEPTH];
  logic [43:0] video_mem [VIDEO_DEPTH];
  int stream_words = 0;
  int video_words = 0;

  int unit_count = 0;
  int unit_start [MAX_UNITS];
  int unit_end [MAX_UNITS];
  int unit_code [MAX_UNITS];
  int stream_pictures = 0;
  int picture_unit [MAX_PICTURES];

  int picture_count = 0;
  int picture_start [MAX_PICTURES];
  int picture_words [MAX_PICTURES];
  int picture_status [MAX_PICTURES];
  bit picture_done [MAX_PICTURES];

  int errors_min = 0;
  int errors_max = 0;

  // clocks
  initial begin
    wait (setup_done);
    #(core_phase);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    wait (setup_done);
    #(rx_phase);
    forever begin
      #(rx_period / 2.0);
      if (rx_running || rx_clk)
        rx_clk = ~rx_clk;
    end
  end

  // vid_clk is stopped low to back the whole pipeline up
  initial begin
    wait (setup_done);
    #(vid_phase);
    forever begin
      #(vid_period / 2.0);
      if (vid_running || vid_clk)
        vid_clk = ~vid_clk;
    end
  end

  // reporting
  int mismatch_total = 0;

  function automatic void fail(string message);
    error_total++;
    if (error_total - mismatch_total <= 5 * REPORT_LIMIT)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  // word mismatches come in runs, so only the first few are printed
  function automatic void mismatch(string message);
    error_total++;
    mismatch_total++;
    if (mismatch_total <= REPORT_LIMIT)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // case loading
  task automatic read_meta(string path);
    int fd;
    string text;
    string key;
    int value;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(text, fd) > 0) begin
      if ($sscanf(text, "%s %d", key, value) == 2) begin
        case (key)
          "stream_words": meta_stream_words = value;
          "video_words": meta_video_words = value;
          "errors": meta_errors = value;
          "lines": meta_lines = value;
          "first_line_row4": begin
            meta_first_line_row4 = value;
            measure_lines = 1'b1;
          end
          default: ;
        endcase
      end
    end
    $fclose(fd);
  endtask

  function automatic bit file_has_data(string path);
    int fd;
    string text;
    bit found;

    found = 1'b0;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    while (!found && $fgets(text, fd) > 0)
      found = text.len() > 1;
    $fclose(fd);
    return found;
  endfunction

  task automatic load_case();
    string base;
    int fd;

    base = {case_dir, "/", case_name};
    read_meta({base, ".meta"});
    if (meta_stream_words < 0 || meta_video_words < 0 || meta_errors < 0)
      fail($sformatf("%s.meta lacks stream_words, video_words or errors", base));

    for (int i = 0; i < STREAM_DEPTH; i++)
      stream_mem[i] = '1;
    for (int i = 0; i < VIDEO_DEPTH; i++)
      video_mem[i] = '1;

    fd = $fopen({base, ".stream.hex"}, "r");
    if (fd == 0)
      fail($sformatf("cannot open %s.stream.hex", base));
    else begin
      $fclose(fd);
      $readmemh({base, ".stream.hex"}, stream_mem);
    end

    fd = $fopen({base, ".video.hex"}, "r");
    if (fd == 0)
      fail($sformatf("cannot open %s.video.hex", base));
    else begin
      $fclose(fd);
      if (file_has_data({base, ".video.hex"}))
        $readmemh({base, ".video.hex"}, video_mem);
    end

    while (stream_words < STREAM_DEPTH && stream_mem[stream_words][35:33] == 3'b000)
      stream_words++;
    while (video_words < VIDEO_DEPTH && video_mem[video_words][43:42] == 2'b00)
      video_words++;
    if (stream_words != meta_stream_words)
      fail($sformatf("%0d stream words loaded, meta says %0d", stream_words, meta_stream_words));
    if (video_words != meta_video_words)
      fail($sformatf("%0d video words loaded, meta says %0d", video_words, meta_video_words));
  endtask

  // the case sent several times over, each copy starting with its sequence header
  task automatic repeat_case(int copies);
    if (stream_words * copies > STREAM_DEPTH || video_words * copies > VIDEO_DEPTH) begin
      fail($sformatf("%0d copies of the case do not fit the bench's memories", copies));
      return;
    end
    for (int c = 1; c < copies; c++) begin
      for (int i = 0; i < stream_words; i++)
        stream_mem[c * stream_words + i] = stream_mem[i];
      for (int i = 0; i < video_words; i++)
        video_mem[c * video_words + i] = video_mem[i];
    end
    stream_words *= copies;
    video_words *= copies;
    meta_errors *= copies;
  endtask

  // data units start at word 0 and after every tlast
  task automatic scan_stream();
    int index;

    index = 0;
    while (index < stream_words && unit_count < MAX_UNITS) begin
      unit_start[unit_count] = index;
      while (index < stream_words && !stream_mem[index][32])
        index++;
      index++;
      unit_end[unit_count] = index;
      if (stream_mem[unit_start[unit_count]][31:0] == 32'h4242_4344 && index - unit_start[unit_count] > 1)
        unit_code[unit_count] = int'(stream_mem[unit_start[unit_count] + 1][31:24]);
      else
        unit_code[unit_count] = -1;
      if (unit_code[unit_count] == 'hC8 && stream_pictures < MAX_PICTURES) begin
        picture_unit[stream_pictures] = unit_count;
        stream_pictures++;
      end
      unit_count++;
    end
  endtask

  task automatic scan_video();
    for (int i = 0; i < video_words; i++) begin
      if (video_mem[i][41] && !video_mem[i][40])
        fail($sformatf("expected word %0d has the frame flag without the line flag", i));
      if (video_mem[i][41] && picture_count < MAX_PICTURES) begin
        picture_start[picture_count] = i;
        picture_count++;
      end
    end
    if (video_words > 0 && !video_mem[0][41])
      fail("expected video does not begin with a frame word");
    for (int p = 0; p < picture_count; p++) begin
      picture_words[p] = (p + 1 < picture_count ? picture_start[p + 1] : video_words) - picture_start[p];
      picture_status[p] = MUST;
      picture_done[p] = 1'b0;
    end
  endtask

  function automatic int unit_of_word(int index);
    for (int u = 0; u < unit_count; u++)
      if (index >= unit_start[u] && index < unit_end[u])
        return u;
    return unit_count;
  endfunction

  // first sequence header that starts at or after a word, else the next data unit
  function automatic int next_sequence_header(int index);
    for (int u = 0; u < unit_count; u++)
      if (unit_start[u] >= index && unit_code[u] == 0)
        return unit_start[u];
    for (int u = 0; u < unit_count; u++)
      if (unit_start[u] >= index && unit_code[u] >= 0)
        return unit_start[u];
    return stream_words;
  endfunction

  // stream driver
  int word_index = 0;
  int pace_mode = PACE_FULL;
  int pace_credit = 0;
  int trickle_count = 0;
  int gate_index = STREAM_DEPTH;
  bit redirect_request = 1'b0;
  int redirect_index = 0;
  bit hold_in_reset = 1'b1;
  bit was_in_reset = 1'b1;
  int accepted_words = 0;
  int stall_cycles = 0;
  int longest_stall = 0;
  int release_wait = -1;
  realtime last_progress = 0.0;

  always @(posedge rx_clk) begin : driver
    bit in_reset;
    bit handshake;
    bit holding;
    bit offer;
    int next;

    in_reset = !rx_rst_n || !core_rst_n;
    handshake = s_axis_tvalid && s_axis_tready;
    next = word_index;

    if (handshake) begin
      if (in_reset && checking)
        fail($sformatf("word %0d accepted while %s is asserted", word_index, !rx_rst_n ? "rx_rst_n" : "core_rst_n"));
      accepted_words++;
      next = word_index + 1;
      last_progress = $realtime;
      release_wait = -1;
    end

    if (s_axis_tvalid && !s_axis_tready && !in_reset) begin
      stall_cycles++;
      if (stall_cycles > longest_stall)
        longest_stall = stall_cycles;
    end else
      stall_cycles = 0;

    if (release_wait >= 0) begin
      release_wait++;
      if (release_wait > 256) begin
        fail($sformatf("word %0d offered after a reset was not accepted in 256 cycles", word_index));
        release_wait = -1;
      end
    end

    holding = s_axis_tvalid && !handshake;
    if (redirect_request) begin
      next = redirect_index;
      redirect_request = 1'b0;
      holding = 1'b0;
    end

    if (pace_credit < 16)
      pace_credit += 5;
    trickle_count = (trickle_count + 1) % 16;

    offer = 1'b0;
    if (next < stream_words && next < gate_index) begin
      if (in_reset)
        offer = hold_in_reset;
      else if (was_in_reset || holding)
        offer = 1'b1;
      else if (pace_mode == PACE_RATE)
        offer = pace_credit >= 8;
      else if (pace_mode == PACE_TRICKLE)
        offer = trickle_count == 0;
      else
        offer = 1'b1;
      if (offer && !holding && pace_mode == PACE_RATE && pace_credit >= 8)
        pace_credit -= 8;
    end

    if (!in_reset && was_in_reset && offer && checking)
      release_wait = 0;
    was_in_reset = in_reset;

    word_index = next;
    s_axis_tvalid <= offer;
    s_axis_tdata <= stream_mem[next][31:0];
    s_axis_tlast <= stream_mem[next][32];
  end

  // video checker
  int current_picture = -1;
  int current_offset = 0;
  int line_left = 0;
  int line_number = 0;
  int line_start = 0;
  int next_picture = 0;
  bit previous_valid = 1'b0;
  bit cut_allowed = 1'b0;
  bit lost = 1'b0;
  int candidates [$];
  int error_pulses = 0;
  int video_received = 0;
  realtime figure_start = 0.0;
  realtime figure_end = 0.0;
  int figure_lines = 0;

  function automatic int line_length(int picture, int offset);
    int index;
    int stop;
    int length;

    index = picture_start[picture] + offset + 1;
    stop = picture_start[picture] + picture_words[picture];
    length = 1;
    while (index < stop && !video_mem[index][40]) begin
      length++;
      index++;
    end
    return length;
  endfunction

  function automatic void close_picture();
    if (current_picture >= 0) begin
      if (current_offset < picture_words[current_picture] && picture_status[current_picture] == MUST)
        fail($sformatf("picture %0d ended after %0d of %0d words", current_picture, current_offset, picture_words[current_picture]));
      next_picture = current_picture + 1;
    end
    current_picture = -1;
    line_left = 0;
  endfunction

  // a picture may be skipped only where a reset allows it; pictures that begin alike stay
  // candidates until a word tells them apart
  function automatic void match_picture(logic [41:0] word);
    int p;

    candidates.delete();
    p = next_picture;
    while (p < picture_count) begin
      if (picture_status[p] != NEVER && video_mem[picture_start[p]][41:0] == word)
        candidates.push_back(p);
      if (picture_status[p] == MUST)
        break;
      p++;
    end
    if (candidates.size() == 0 && p < picture_count)
      candidates.push_back(p);
    lost = 1'b0;
    if (candidates.size() == 0) begin
      fail($sformatf("picture start %011h matches no picture still due", word));
      lost = 1'b1;
      current_picture = -1;
      return;
    end
    current_picture = candidates[0];
    current_offset = 0;
    line_number = 0;
    line_left = 0;
  endfunction

  function automatic void narrow_candidates(logic [41:0] word);
    int kept [$];

    if (candidates.size() < 2)
      return;
    foreach (candidates[i])
      if (current_offset < picture_words[candidates[i]]
          && video_mem[picture_start[candidates[i]] + current_offset][41:0] == word)
        kept.push_back(candidates[i]);
    if (kept.size() == 0)
      kept.push_back(current_picture);
    candidates = kept;

    // the pictures matched so far but may differ in width, so the line in progress takes its
    // length from the picture that is kept
    if (candidates[0] != current_picture && !word[40] && current_offset > line_start)
      line_left = line_length(candidates[0], line_start) - (current_offset - line_start);
    current_picture = candidates[0];
  endfunction

  function automatic string sample_difference(logic [41:0] word, logic [41:0] expected);
    string names [4];
    string text;

    names = '{"Cb", "Y0", "Cr", "Y1"};
    text = "";
    for (int k = 0; k < 4; k++)
      if (word[10 * k +: 10] !== expected[10 * k +: 10])
        text = {text, $sformatf(" %s %0d/%0d", names[k], word[10 * k +: 10], expected[10 * k +: 10])};
    if (word[41:40] !== expected[41:40])
      text = {text, $sformatf(" flags %b/%b", word[41:40], expected[41:40])};
    return text;
  endfunction

  function automatic void take_word(logic [41:0] word);
    logic [41:0] expected;
    int p;

    video_received++;
    last_progress = $realtime;
    if (word[40] && previous_valid)
      fail($sformatf("line start %011h follows a valid word with no gap", word));

    if (word[41]) begin
      close_picture();
      match_picture(word);
    end
    if (current_picture < 0) begin
      if (!lost)
        fail($sformatf("word %011h outside any picture", word));
      lost = 1'b1;
      return;
    end

    narrow_candidates(word);
    p = current_picture;
    if (current_offset >= picture_words[p]) begin
      fail($sformatf("word %011h after the end of picture %0d", word, p));
      current_picture = -1;
      lost = 1'b1;
      return;
    end
    expected = video_mem[picture_start[p] + current_offset][41:0];
    if (word !== expected)
      mismatch($sformatf("picture %0d line %0d word %0d (video word %0d): got %011h, expected %011h%s",
                     p, word[40] ? line_number : line_number - 1, current_offset, picture_start[p] + current_offset,
                     word, expected, sample_difference(word, expected)));

    if (word[40]) begin
      if (line_left > 0)
        fail($sformatf("picture %0d line %0d starts before the previous line ended", p, line_number));
      line_left = line_length(p, current_offset) - 1;
      line_start = current_offset;
      if (p == 0 && line_number == meta_first_line_row4)
        figure_start = $realtime;
      if (p == 0 && line_number > meta_first_line_row4) begin
        figure_end = $realtime;
        figure_lines = line_number - meta_first_line_row4;
      end
      line_number++;
    end else if (line_left > 0)
      line_left--;
    else
      mismatch($sformatf("picture %0d word %0d lies outside a line", p, current_offset));

    current_offset++;
    if (current_offset == picture_words[p]) begin
      picture_done[p] = 1'b1;
      close_picture();
    end
  endfunction

  always @(posedge vid_clk) begin : video_check
    if (checking) begin
      if (!vid_rst_n) begin
        if (vid_valid)
          fail("vid_valid high while vid_rst_n is asserted");
      end else begin
        if (vid_error) begin
          error_pulses++;
          last_progress = $realtime;
          if (error_pulses > errors_max)
            fail($sformatf("vid_error pulse %0d, where the case allows %0d", error_pulses, errors_max));
        end
        if (vid_valid)
          take_word({vid_frame, vid_line, vid_data});
        else if (line_left > 0) begin
          if (cut_allowed)
            close_picture();
          else begin
            fail($sformatf("picture %0d line %0d broken with %0d words left", current_picture, line_number - 1, line_left));
            line_left = 0;
          end
        end
      end
      previous_valid = vid_valid && vid_rst_n;
    end
  end

  // protocol rules
  frame_with_line: assert property (@(posedge vid_clk) disable iff (!checking || !vid_rst_n) vid_frame |-> vid_line)
    else $error("vid_frame without vid_line");
  line_with_valid: assert property (@(posedge vid_clk) disable iff (!checking || !vid_rst_n) vid_line |-> vid_valid)
    else $error("vid_line without vid_valid");
  video_known: assert property (@(posedge vid_clk) disable iff (!checking || !vid_rst_n)
                                !$isunknown({vid_valid, vid_line, vid_frame, vid_error}))
    else $error("video control output unknown");
  ready_known: assert property (@(posedge rx_clk) disable iff (!checking) !$isunknown(s_axis_tready))
    else $error("s_axis_tready unknown");
  offer_stable: assert property (@(posedge rx_clk) disable iff (!checking || !rx_rst_n || !core_rst_n || redirect_request)
                                 s_axis_tvalid && !s_axis_tready |=> s_axis_tvalid && $stable(s_axis_tdata) && $stable(s_axis_tlast))
    else $error("offered word changed before it was accepted");

  // reset events
  task automatic apply_reset(int which, bit assert_it);
    case (which)
      RESET_CORE: core_rst_n = !assert_it;
      RESET_RX: rx_rst_n = !assert_it;
      default: vid_rst_n = !assert_it;
    endcase
  endtask

  function automatic string reset_name(int which);
    case (which)
      RESET_CORE: return "core_rst_n";
      RESET_RX: return "rx_rst_n";
      default: return "vid_rst_n";
    endcase
  endfunction

  function automatic string fill_name(int fill);
    case (fill)
      FILL_EMPTY: return "empty";
      FILL_PARTIAL: return "partly full";
      default: return "full";
    endcase
  endfunction

  // decides which pictures must, may or cannot appear after an ingress or core reset at word w
  task automatic classify_stream_reset(int which, int w, int restart);
    int containing;
    int first_unit;

    containing = -1;
    for (int q = 0; q < stream_pictures; q++) begin
      first_unit = picture_unit[q];
      if (unit_start[first_unit] >= w && unit_end[first_unit] <= restart)
        picture_status[q] = NEVER;
      else if (unit_start[first_unit] < w && unit_end[first_unit] > w)
        containing = q;
    end

    if (which == RESET_CORE) begin
      for (int q = 0; q < stream_pictures; q++)
        if (unit_start[picture_unit[q]] < w && !picture_done[q])
          picture_status[q] = MAY;
      cut_allowed = 1'b1;
      return;
    end

    if (containing >= 0 && w - unit_start[picture_unit[containing]] >= DEALT_MARGIN) begin
      picture_status[containing] = MAY;
      errors_min++;
      errors_max++;
      return;
    end
    for (int q = 0; q < stream_pictures; q++)
      if (unit_start[picture_unit[q]] < w && unit_end[picture_unit[q]] > w - DEALT_MARGIN && !picture_done[q])
        picture_status[q] = MAY;
    errors_max++;
  endtask

  task automatic stream_reset_event(int which, int fill, int target, int event_number, bit more, output int restart_picture);
    int trigger;
    int unit;
    int length;
    int w;
    int restart;
    string state;

    unit = picture_unit[target];
    length = unit_end[unit] - unit_start[unit];
    if (length < DEALT_MARGIN + 32)
      trigger = unit_start[unit] + length / 2;
    else if (fill == FILL_FULL)
      trigger = unit_end[unit] - random_range(16, 256 < length - DEALT_MARGIN ? 256 : length - DEALT_MARGIN);
    else
      trigger = unit_start[unit] + random_range(DEALT_MARGIN, length - 16);

    if (fill == FILL_FULL) begin
      wait (stall_cycles >= 64 || word_index >= trigger);
    end else begin
      pace_mode = PACE_FULL;
      gate_index = STREAM_DEPTH;
      if (fill == FILL_EMPTY) begin
        wait (word_index >= trigger - 32);
        pace_mode = PACE_TRICKLE;
      end
      wait (word_index >= trigger);
    end
    #(random_range(0, 1000 * int'(rx_period)) * 1.0ps);

    w = word_index;
    restart = next_sequence_header(w);
    state = stall_cycles >= 64 ? "full" : fill_name(fill == FILL_FULL ? FILL_PARTIAL : fill);
    if (!vid_running)
      state = {state, " and vid_clk stopped"};
    $display("reset %0d at %0.1f us: %s with the ingress %s, at word %0d (unit %0d), restart at word %0d",
             event_number, $realtime / 1000.0, reset_name(which), state, w, unit_of_word(w), restart);
    classify_stream_reset(which, w, restart);
    restart_picture = stream_pictures;
    for (int q = 0; q < stream_pictures; q++)
      if (unit_start[picture_unit[q]] >= restart && restart_picture == stream_pictures)
        restart_picture = q;
    if (more && restart_picture + 1 < stream_pictures)
      gate_index = unit_start[picture_unit[restart_picture + 1]];
    redirect_index = restart;
    redirect_request = 1'b1;
    hold_in_reset = event_number % 2 == 0;
    apply_reset(which, 1'b1);

    if (!vid_running) begin
      #(random_range(100, 300) * 1.0ns);
      vid_running = 1'b1;
    end
    #(random_range(150, 600) * 1.0ns + random_range(0, 1000 * int'(rx_period)) * 1.0ps);
    apply_reset(which, 1'b0);
    pace_mode = PACE_FULL;
    #(300.0ns);
    cut_allowed = 1'b0;
  endtask

  // the picture being sent, or the next one if none is, may be lost to a video reset
  task automatic video_reset_event(int fill, int from_picture, int event_number, output int restart_picture);
    int limit;
    int lost_picture;

    if (fill == FILL_FULL) begin
      limit = unit_start[picture_unit[stream_pictures > 2 ? 2 : stream_pictures - 1]];
      wait (stall_cycles >= 64 || word_index >= limit);
    end else if (fill == FILL_EMPTY) begin
      wait (picture_done[from_picture] && current_picture < 0);
      #(random_range(0, 1000 * int'(vid_period)) * 1.0ps);
    end else begin
      limit = random_range(picture_words[from_picture + 1] / 4, picture_words[from_picture + 1] / 2);
      wait (current_picture > from_picture && current_offset >= limit);
      #(random_range(0, 1000 * int'(vid_period)) * 1.0ps);
    end

    lost_picture = current_picture >= 0 ? current_picture : next_picture;
    $display("reset %0d at %0.1f us: vid_rst_n with the video side %s, in picture %0d", event_number,
             $realtime / 1000.0, fill == FILL_FULL ? "stopped" : fill_name(fill), lost_picture);
    if (lost_picture < picture_count && !picture_done[lost_picture])
      picture_status[lost_picture] = MAY;
    apply_reset(RESET_VID, 1'b1);
    close_picture();
    previous_valid = 1'b0;

    if (!vid_running) begin
      #(random_range(100, 300) * 1.0ns);
      vid_running = 1'b1;
    end
    #(random_range(150, 600) * 1.0ns + random_range(0, 1000 * int'(vid_period)) * 1.0ps);
    apply_reset(RESET_VID, 1'b0);
    restart_picture = lost_picture + 1;
  endtask

  // polls on vid_clk edges, because a poll of its own phase added as many time steps as a clock
  task automatic wait_done(int picture);
    realtime started;

    started = $realtime;
    while (picture >= 0 && picture < picture_count && !picture_done[picture] && $realtime - started < 2.0ms)
      @(posedge vid_clk);
    if (picture >= 0 && picture < picture_count && !picture_done[picture])
      fail($sformatf("picture %0d not output in full after a reset", picture));
  endtask

  // full first, with vid_clk stopped from the start so that picture 0 backs up behind picture 1
  task automatic run_stream_resets(int which);
    int restart = 0;
    int target;
    int fills [3];

    if (stream_pictures != picture_count) begin
      fail($sformatf("%0d picture units in the stream against %0d expected pictures", stream_pictures, picture_count));
      return;
    end
    if (stream_pictures < 3) begin
      fail("the reset case needs at least three pictures");
      return;
    end

    fills = '{FILL_FULL, FILL_EMPTY, FILL_PARTIAL};
    target = 1;
    for (int e = 0; e < 3 && target < stream_pictures; e++) begin
      if (fills[e] == FILL_FULL) begin
        #(200ns);
        vid_running = 1'b0;
      end else begin
        wait (word_index >= gate_index && !s_axis_tvalid);
        if (which == RESET_CORE)
          wait_done(restart);
      end
      stream_reset_event(which, fills[e], target, e, e < 2, restart);
      target = restart + 1;
    end
    gate_index = STREAM_DEPTH;
  endtask

  task automatic run_video_resets();
    int restart = 0;
    int fills [3];

    if (picture_count < 3) begin
      fail("the reset case needs at least three pictures");
      return;
    end
    fills = '{FILL_FULL, FILL_EMPTY, FILL_PARTIAL};
    restart = 0;
    for (int e = 0; e < 3 && restart + 1 < picture_count; e++) begin
      if (fills[e] == FILL_FULL) begin
        #(200ns);
        vid_running = 1'b0;
      end else
        wait_done(restart);
      video_reset_event(fills[e], restart, e, restart);
    end
  endtask

  // core resets that end before the ingress FIFO's write side can see them: a pulse between two
  // rx_clk edges, then a reset with rx_clk stopped, each with the block idle and the next copy
  // of the case offered from the first rx_clk edge after the release
  task automatic run_short_resets();
    int copy_words;
    int copy_pictures;
    int copy_errors;
    int width;

    copy_words = stream_words / 2;
    copy_pictures = picture_count / 2;
    copy_errors = errors_min / 2;
    #(2us);

    @(posedge rx_clk);
    width = random_range(1000, 12000);
    #(random_range(200, int'(rx_period * 1000.0) - 200 - width) * 1.0ps);
    $display("reset 0 at %0.1f us: core_rst_n low for %0.3f ns between two rx_clk edges, block idle",
             $realtime / 1000.0, width / 1000.0);
    core_rst_n = 1'b0;
    #(width * 1.0ps);
    core_rst_n = 1'b1;
    gate_index = copy_words;

    while (!(word_index >= copy_words && !s_axis_tvalid && error_pulses >= copy_errors
             && count_done() >= copy_pictures) && $realtime - last_progress < 200us)
      #(1us);
    if (count_done() < copy_pictures || error_pulses != copy_errors)
      fail($sformatf("after the pulse %0d of %0d pictures complete and %0d vid_error pulses, expected %0d",
                     count_done(), copy_pictures, error_pulses, copy_errors));
    #(5us);

    rx_running = 1'b0;
    #(random_range(50, 200) * 1.0ns);
    width = random_range(20, 620);
    $display("reset 1 at %0.1f us: core_rst_n low for %0d ns with rx_clk stopped, block idle",
             $realtime / 1000.0, width);
    core_rst_n = 1'b0;
    #(width * 1.0ns + random_range(0, 999) * 1.0ps);
    core_rst_n = 1'b1;
    #(random_range(20, 300) * 1.0ns);
    gate_index = STREAM_DEPTH;
    rx_running = 1'b1;
  endtask

  // end of run
  function automatic bit all_due_done();
    for (int p = 0; p < picture_count; p++)
      if (picture_status[p] == MUST && !picture_done[p])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_for_end();
    while (word_index < stream_words || s_axis_tvalid || !all_due_done() || error_pulses < errors_min)
      #(1us);
    #(10us);
  endtask

  task automatic final_checks(bit disturbed);
    for (int p = 0; p < picture_count; p++)
      if (picture_status[p] == MUST && !picture_done[p])
        fail($sformatf("picture %0d was not output in full", p));
    if (current_picture >= 0 && picture_status[current_picture] == MUST)
      fail($sformatf("picture %0d still open at the end", current_picture));
    if (error_pulses < errors_min || error_pulses > errors_max)
      fail($sformatf("%0d vid_error pulses, expected %0d to %0d", error_pulses, errors_min, errors_max));
    if (!disturbed) begin
      if (video_received != video_words)
        fail($sformatf("%0d video words received, expected %0d", video_received, video_words));
      if (accepted_words != stream_words)
        fail($sformatf("%0d stream words accepted, expected %0d", accepted_words, stream_words));
    end
  endtask

  realtime run_limit = 1.0s;

  function automatic int count_done();
    int count;

    count = 0;
    for (int p = 0; p < picture_count; p++)
      count += int'(picture_done[p]);
    return count;
  endfunction

  function automatic void finish_run();
    int line_cycles;

    $display("%0d stream words accepted, %0d video words, %0d of %0d pictures complete, %0d vid_error pulses, longest ingress stall %0d cycles, end at %0.1f us",
             accepted_words, video_received, count_done(), picture_count, error_pulses, longest_stall, $realtime / 1000.0);
    if (measure_lines && video_words > 0) begin
      if (figure_lines > 0) begin
        line_cycles = int'((figure_end - figure_start) / (core_period * 1.0ns) / figure_lines);
        $display("FIGURE line_cycles %0d", line_cycles);
        if (line_cycles > LINE_CYCLES_LIMIT)
          fail($sformatf("%0d core cycles a line, more than %0d", line_cycles, LINE_CYCLES_LIMIT));
      end else if (meta_lines > meta_first_line_row4 + 1)
        fail($sformatf("line %0d and a later line of picture 0 were never seen", meta_first_line_row4));
    end
    if (error_total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_total);
    $finish;
  endfunction

  // hard stop for a run that hangs, wherever the main sequence waits
  initial begin : watchdog
    wait (setup_done);
    while ($realtime < run_limit) begin
      #(10us);
      if (checking && $realtime - last_progress > 300us) begin
        fail($sformatf("no progress for 300 us: %0d of %0d words accepted, %0d video words, %0d error pulses",
                       accepted_words, stream_words, video_received, error_pulses));
        finish_run();
      end
    end
    fail($sformatf("watchdog at %0.0f ns: %0d of %0d words accepted, %0d video words, %0d error pulses",
                   run_limit, accepted_words, stream_words, video_received, error_pulses));
    finish_run();
  end

  // main sequence
  initial begin : main
    bit disturbed;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("cases=%s", case_dir));
    if (test_name == "vid_slow")
      vid_period = 13.481;
    case (test_name)
      "reset_core", "reset_rx", "reset_vid": case_name = "resets";
      "vid_slow": case_name = "corrupt";
      "reset_short": case_name = "shapes";
      default: case_name = test_name;
    endcase
    void'($value$plusargs("case=%s", case_name));

    random_state = 32'h9E37_79B9 ^ (seed * 32'h0100_0193);
    if (random_state == 0)
      random_state = 1;
    core_phase = random_range(0, 9000) * 0.001;
    rx_phase = random_range(0, 15000) * 0.001;
    vid_phase = random_range(0, 13000) * 0.001;
    $display("test %s, case %s, seed %0d, core_clk %0.3f ns, rx_clk %0.3f ns, vid_clk %0.3f ns",
             test_name, case_name, seed, core_period, rx_period, vid_period);

    load_case();
    if (test_name == "reset_short")
      repeat_case(2);
    scan_stream();
    scan_video();
    $display("%0d stream words in %0d data units with %0d pictures, %0d video words in %0d pictures, %0d errors expected",
             stream_words, unit_count, stream_pictures, video_words, picture_count, meta_errors);
    errors_min = meta_errors;
    errors_max = meta_errors;
    if (test_name == "paced")
      pace_mode = PACE_RATE;
    run_limit = 500us + stream_words * rx_period * 2.0ns + video_words * vid_period * 2.0ns;
    if (test_name == "reset_short")
      gate_index = 0;
    setup_done = 1'b1;

    // power-on reset
    #(20 * rx_period * 1.0ns);
    checking = 1'b1;
    #(random_range(0, 1000 * int'(rx_period)) * 1.0ps);
    case (random_range(0, 2))
      0: begin
        rx_rst_n = 1'b1;
        #(random_range(20, 200) * 1.0ns);
        core_rst_n = 1'b1;
        #(random_range(20, 200) * 1.0ns);
        vid_rst_n = 1'b1;
      end
      1: begin
        core_rst_n = 1'b1;
        #(random_range(20, 200) * 1.0ns);
        vid_rst_n = 1'b1;
        #(random_range(20, 200) * 1.0ns);
        rx_rst_n = 1'b1;
      end
      default: begin
        vid_rst_n = 1'b1;
        #(random_range(20, 200) * 1.0ns);
        rx_rst_n = 1'b1;
        #(random_range(20, 200) * 1.0ns);
        core_rst_n = 1'b1;
      end
    endcase
    last_progress = $realtime;

    disturbed = 1'b0;
    case (test_name)
      "reset_core": begin
        run_stream_resets(RESET_CORE);
        disturbed = 1'b1;
      end
      "reset_rx": begin
        run_stream_resets(RESET_RX);
        disturbed = 1'b1;
      end
      "reset_vid": begin
        if (meta_errors > 0)
          errors_min = 0;
        run_video_resets();
        disturbed = 1'b1;
      end
      "reset_short": run_short_resets();
      default: ;
    endcase

    wait_for_end();
    final_checks(disturbed);
    finish_run();
  end

endmodule
