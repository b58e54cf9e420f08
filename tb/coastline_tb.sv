// coastline-wpa chip testbench

module coastline_tb;
  import coastline_pkg::VOICES;

  localparam real ADC_PERIOD_NS = 65.1;
  localparam real FRAME_NS = 64.0 * ADC_PERIOD_NS;
  localparam int MAX_FRAMES = 16384;
  localparam int MAX_PRELOAD = 8192;
  localparam int MAX_RECORDS = 8192;

  // Register numbers
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_FLAGS = 8'h03;
  localparam logic [7:0] REG_PRESET = 8'h04;
  localparam logic [7:0] REG_COUNT = 8'h05;
  localparam logic [7:0] REG_SATURATION = 8'h06;
  localparam logic [7:0] REG_SHIFT = 8'h08;
  localparam logic [7:0] REG_OCC = 8'h10;
  localparam logic [7:0] REG_FIFO_LEVEL = 8'h1A;
  localparam logic [7:0] REG_MBIST_STAT = 8'h20;
  localparam logic [7:0] REG_MBIST_SYN0 = 8'h21;
  localparam logic [7:0] REG_MBIST_SYN1 = 8'h22;

  // Register fields
  localparam logic [31:0] RUN = 32'h1;
  localparam logic [31:0] DP_RESET = 32'h2;
  localparam logic [31:0] SP_RESET = 32'h4;
  localparam logic [31:0] HALTED = 32'h1;
  localparam logic [31:0] MBIST_DONE = 32'h2;
  localparam logic [31:0] MBIST_FAIL = 32'h4;
  localparam logic [31:0] FIFO_EMPTY = 32'h8;
  localparam logic [31:0] MBIST_MODE = 32'h10;
  localparam logic [31:0] OVERRUN = 32'h1FF;
  localparam logic [31:0] EIGEN_OVERRUN = 32'h100;
  localparam logic [31:0] WINDOW_REFUSED = 32'h400;
  localparam logic [31:0] FIFO_OVERFLOW = 32'h800;
  localparam logic [31:0] ID_VALUE = {16'hC057, 8'd1, 8'(VOICES)};

  // Memory regions
  localparam int REGION_DL = 1;
  localparam int REGION_CF = 5;
  localparam int REGION_SM = 7;
  localparam int REGION_OF = 9;

  // Pins
  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic       bist_en = 1'b0;
  logic [3:0] scan_in = 4'h0;
  wire  [3:0] scan_out;
  logic       adc_sck = 1'b0;
  wire        adc_fs;
  wire        adc_sdx;
  wire        adc_sdy;
  wire        adc_sdz;
  wire        spi_sck;
  wire        spi_cs_n;
  wire        spi_mosi;
  wire        spi_miso;
  wire        out_clk;
  wire        out_valid;
  wire  [7:0] out_data;
  wire        mon_pm;
  wire        mon_td;

  coastline_chip dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .bist_en(bist_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .adc_sck(adc_sck),
    .adc_fs(adc_fs),
    .adc_sdx(adc_sdx),
    .adc_sdy(adc_sdy),
    .adc_sdz(adc_sdz),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .out_clk(out_clk),
    .out_valid(out_valid),
    .out_data(out_data),
    .mon_pm(mon_pm),
    .mon_td(mon_td)
  );

  // Bench state
  string test = "";
  int errors = 0;
  int seed = 1;
  real clk_period = 8.68;
  logic receiver_active = 1'b0;
  logic cut_allowed = 1'b0;
  bit mbist_expected = 0;
  bit datapath_quiet = 0;
  logic [127:0] record;
  int record_count;

  adc_source u_adc (
    .adc_sck(adc_sck),
    .adc_fs(adc_fs),
    .adc_sdx(adc_sdx),
    .adc_sdy(adc_sdy),
    .adc_sdz(adc_sdz)
  );

  spi_master u_spi (
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso)
  );

  out_receiver u_receiver (
    .clk(clk),
    .active(receiver_active),
    .cut_allowed(cut_allowed),
    .stop_allowed(datapath_quiet),
    .out_clk(out_clk),
    .out_valid(out_valid),
    .out_data(out_data),
    .record(record),
    .record_count(record_count)
  );

  record_checker u_checker (
    .record(record),
    .record_count(record_count)
  );

  // Case data
  logic [31:0] params[8];
  logic [63:0] coefficients[128];
  logic [7:0]  shifts[7];
  logic [47:0] samples[MAX_FRAMES];
  logic [47:0] preload[MAX_PRELOAD];
  int case_frames;
  int case_records;
  int case_preload;
  bit case_preset;
  logic [23:0] case_preset_value;
  realtime preset_time;

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    #($urandom_range(0, 6500) / 100.0);
    forever #(ADC_PERIOD_NS / 2.0) adc_sck = ~adc_sck;
  end

  // Progress and failures
  task automatic note(input string message);
    $display("[%0.0f ns] %s", $realtime, message);
  endtask

  // Report the first hundred failures, count the rest
  task automatic fail(input string message);
    if (errors < 100)
      $display("BENCH FAIL %s: %s at %0.0f ns", test, message, $realtime);
    errors++;
  endtask

  task automatic wait_until(input realtime moment);
    if (moment > $realtime)
      #(moment - $realtime);
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Check scan_out outside MBIST
  always @(negedge clk) begin
    if (receiver_active) begin
      if (scan_out[3:2] !== 2'b00)
        fail($sformatf("scan_out[3:2] is %b", scan_out[3:2]));
      if (!mbist_expected && scan_out[1:0] !== 2'b00)
        fail($sformatf("scan_out[1:0] is %b outside MBIST", scan_out[1:0]));
    end
  end

  // Check that MBIST done and fail are static levels between resets. The
  // constraints time these two outputs without a hold check on that basis.
  logic [1:0] status_last = 2'b00;
  int         status_changes = 0;

  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      status_last = 2'b00;
      status_changes = 0;
    end else if (receiver_active && mbist_expected) begin
      if (scan_out[1:0] !== status_last) begin
        if ((status_last & ~scan_out[1:0]) != 2'b00)
          fail($sformatf("MBIST status fell from %b to %b without a reset", status_last, scan_out[1:0]));
        status_changes++;
        if (status_changes > 2)
          fail($sformatf("MBIST status changed %0d times without a reset", status_changes));
        status_last = scan_out[1:0];
      end
    end
  end

  // Hold the output port quiet while the datapath is held
  always @(posedge out_clk) begin
    if (datapath_quiet && out_valid !== 1'b0)
      fail("out_valid high while the datapath is held in reset");
  end

  // SPI access
  function automatic logic [15:0] register_address(input logic [7:0] number);
    return {8'h00, number};
  endfunction

  function automatic logic [15:0] window_address(input int region, input int offset);
    return {2'b00, 4'(region), 10'(offset)};
  endfunction

  task automatic reg_write(input logic [7:0] number, input logic [31:0] value);
    u_spi.write(register_address(number), value);
  endtask

  task automatic reg_read(input logic [7:0] number, output logic [31:0] value);
    u_spi.read(register_address(number), value);
  endtask

  task automatic reg_expect(input logic [7:0] number, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] value;
    reg_read(number, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, number, value, expected, mask));
  endtask

  task automatic win_write(input int region, input int offset, input logic [31:0] value);
    u_spi.write(window_address(region, offset), value);
  endtask

  task automatic win_read(input int region, input int offset, output logic [31:0] value);
    u_spi.read(window_address(region, offset), value);
  endtask

  task automatic win_expect(input int region, input int offset, input logic [31:0] expected, input string what);
    logic [31:0] value;
    win_read(region, offset, value);
    if (value !== expected)
      fail($sformatf("%s: window region %0d offset %h reads %h, expected %h", what, region, offset, value, expected));
  endtask

  // Write so that edge 56 falls at a given time
  task automatic reg_write_at(input logic [7:0] number, input logic [31:0] value, input realtime edge56);
    wait_until(edge56 - u_spi.edge_offset(56));
    reg_write(number, value);
  endtask

  // Read so that the request (edge 24) falls at a given time
  task automatic reg_read_at(input logic [7:0] number, output logic [31:0] value, input realtime edge24);
    wait_until(edge24 - u_spi.edge_offset(24));
    reg_read(number, value);
  endtask

  // Pick a time in the middle of a frame, well clear of any handoff
  function automatic realtime mid_frame(input realtime earliest);
    realtime moment;
    moment = u_adc.handoff_time + 0.45 * FRAME_NS;
    while (moment < earliest)
      moment += FRAME_NS;
    return moment;
  endfunction

  // Chip reset, released without waiting
  task automatic chip_reset(input realtime length, input bit bist);
    receiver_active = 1'b0;
    #1;
    rst_n = 1'b0;
    bist_en = bist;
    #(length - 1.0);
    rst_n = 1'b1;
    u_checker.restart();
    fork
      begin
        wait_cycles(6);
        if (rst_n)
          receiver_active = 1'b1;
      end
    join_none
  endtask

  // Wait for STATUS bits within a number of polls
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] expected, input int polls, input string what);
    logic [31:0] value;
    for (int i = 0; i < polls; i++) begin
      reg_read(REG_STATUS, value);
      if ((value & mask) == expected)
        return;
    end
    fail($sformatf("%s: STATUS stays %h", what, value));
  endtask

  // Read a case from tests/cases
  task automatic load_case(input string name, output bit ok);
    string folder;
    int file;
    string files[6] = '{"params.hex", "coef.hex", "shift.hex", "adc.hex", "preload.hex", "records.hex"};

    ok = 0;
    folder = {"tests/cases/", name, "/"};
    foreach (files[i]) begin
      file = $fopen({folder, files[i]}, "r");
      if (file == 0) begin
        fail($sformatf("case %s has no %s", name, files[i]));
        return;
      end
      $fclose(file);
    end

    $readmemh({folder, "params.hex"}, params);
    case_frames = int'(params[0]);
    case_preset = params[1][0];
    case_preset_value = params[2][23:0];
    case_records = int'(params[3]);
    case_preload = int'(params[4]);
    if (int'(params[5]) != VOICES) begin
      fail($sformatf("case %s was made for %0d voices, the chip has %0d", name, params[5], VOICES));
      return;
    end
    if (case_frames > MAX_FRAMES || case_preload > MAX_PRELOAD || case_records > MAX_RECORDS) begin
      fail($sformatf("case %s is larger than the bench holds", name));
      return;
    end

    $readmemh({folder, "coef.hex"}, coefficients);
    $readmemh({folder, "shift.hex"}, shifts);
    if (case_frames > 0)
      $readmemh({folder, "adc.hex"}, samples, 0, case_frames - 1);
    if (case_preload > 0)
      $readmemh({folder, "preload.hex"}, preload, 0, case_preload - 1);
    u_checker.load({folder, "records.hex"}, case_records);
    note($sformatf("case %s: %0d frames, %0d records, %0d preload words, preset %0d at %h", name, case_frames,
                   case_records, case_preload, case_preset, case_preset_value));
    ok = 1;
  endtask

  // Load shifts and coefficients while halted
  task automatic load_coefficients();
    for (int v = 0; v < 7; v++)
      reg_write(REG_SHIFT + 8'(v), {24'h0, shifts[v]});
    for (int i = 0; i < 128; i++) begin
      win_write(REGION_CF + i / 64, (i % 64) * 2, coefficients[i][31:0]);
      win_write(REGION_CF + i / 64, (i % 64) * 2 + 1, coefficients[i][63:32]);
    end
  endtask

  // Prepare the chip for a case and set RUN
  task automatic start_case(input int frames);
    load_coefficients();
    note("coefficients loaded");
    for (int i = 0; i < case_preload; i++)
      u_spi.write(preload[i][47:32], preload[i][31:0]);
    if (case_preload > 0)
      note("preload written");
    if (case_preset) begin
      preset_time = $realtime + u_spi.edge_offset(56);
      reg_write(REG_PRESET, {8'h00, case_preset_value});
    end
    u_checker.restart();
    u_checker.expect_model(case_preset ? case_preset_value : 24'h0, frames);
    reg_write(REG_CTRL, RUN);
  endtask

  // Send frames of the case and wait for the last handoff
  task automatic send_case_frames(input int frames);
    int target;
    target = u_adc.frames_done + frames;
    for (int i = 0; i < frames; i++)
      u_adc.queue.push_back(samples[i]);
    while (u_adc.frames_done < target) begin
      u_adc.wait_frames(1);
      if (u_adc.frames_done % 200 == 0)
        note($sformatf("%0d frames sent, %0d records", u_adc.frames_done, record_count));
    end
  endtask

  // Halt after the last frame and let the output drain
  task automatic drain();
    u_adc.wait_idle();
    reg_write(REG_CTRL, 0);
    wait_status(HALTED | FIFO_EMPTY, HALTED | FIFO_EMPTY, 40, "drain");
    #2000;
    u_checker.finish();
    note($sformatf("drained, %0d records received", record_count));
  endtask

  // Check the sticky error flags after a case
  task automatic check_flags(input string what);
    logic [31:0] flags;
    reg_read(REG_FLAGS, flags);
    if ((flags & (OVERRUN | FIFO_OVERFLOW)) != 0)
      fail($sformatf("%s: FLAGS %h shows an overrun", what, flags));
  endtask

  // Start of the latest record on the port
  realtime record_start = 0.0;

  always @(posedge out_valid)
    record_start = $realtime;

  // Next sample count at which an octave-0 record closes
  function automatic logic [23:0] next_octave0_count(input logic [23:0] count);
    logic [23:0] next;
    next = count + 24'd1;
    while (next[0] || int'(next[3:1]) >= VOICES)
      next++;
    return next;
  endfunction

  // Read FIFO_LEVEL just before octave-0 records arrive
  int level_probes = 0;
  int level_aimed = 0;

  task automatic probe_fifo_level();
    int seen;
    int number;
    int lead;
    bit probed;
    logic [23:0] count;
    logic [23:0] expected_count;
    realtime arrival;
    logic [31:0] level;

    seen = record_count;
    probed = 0;
    expected_count = '0;
    arrival = 0.0;
    forever begin
      wait (record_count != seen);
      seen = record_count;
      if (record[127:125] != 3'd0)
        continue;
      count = record[119:96];
      if (probed && count == expected_count && record_start > arrival - 1.0 && record_start < arrival + 1.0)
        level_aimed++;
      probed = 0;

      // A frame is exactly 480 core cycles, so the next octave-0 record arrives a whole
      // number of frames after this one. Place edge 24 of the read 8 to 19 cycles ahead
      // of it, stepping with the record number, and keep clear of the drain.
      expected_count = next_octave0_count(count);
      arrival = record_start + real'(expected_count - count) * FRAME_NS;
      if (u_adc.queue.size() < 10)
        continue;
      number = record_count;
      lead = 8 + number % 12;
      reg_read_at(REG_FIFO_LEVEL, level, arrival - (real'(lead) + 0.5) * clk_period);
      if (level > 32'd256)
        fail($sformatf("FIFO_LEVEL reads %0d, %0d core cycles before record %0d at count %h", level, lead,
                       number, expected_count));
      level_probes++;
      probed = 1;
    end
  endtask

  // Stream case with FIFO_LEVEL probes while records arrive
  task automatic run_stream();
    fork
      probe_fifo_level();
    join_none
    run_case("stream", -1);
    disable fork;
    note($sformatf("%0d FIFO_LEVEL probes, %0d of them ahead of a record on time", level_probes, level_aimed));
    if (level_aimed < 24)
      fail($sformatf("only %0d FIFO_LEVEL probes came ahead of a record on time", level_aimed));
  endtask

  // Run a whole case against the model
  task automatic run_case(input string name, input int frames);
    bit ok;
    load_case(name, ok);
    if (!ok)
      return;
    if (frames < 0 || frames > case_frames)
      frames = case_frames;
    chip_reset(200.0, 0);
    #100;
    if (name == "workload")
      read_last_samples(frames, 0);
    start_case(frames);
    note($sformatf("running %0d frames of %s", frames, name));
    if (name == "workload") begin
      workload_start = $realtime;
      $display("FIGURE workload_start_ns %0.0f", $realtime);
    end
    send_case_frames(frames);
    if (name == "workload") begin
      workload_end = $realtime;
      $display("FIGURE workload_end_ns %0.0f", $realtime);
    end
    drain();
    check_flags(name);
    if (frames == case_frames)
      check_saturation(name);
  endtask

  // Compare lane saturation with the model's voices that must and may saturate
  task automatic check_saturation(input string name);
    logic [31:0] saturation;
    logic [31:0] flags;
    reg_read(REG_SATURATION, saturation);
    reg_read(REG_FLAGS, flags);
    note($sformatf("%s: SATURATION %h, model must %h, may %h", name, saturation, params[6], params[7]));
    if ((saturation & params[6]) != params[6])
      fail($sformatf("%s: SATURATION %h misses voices %h", name, saturation, params[6] & ~saturation));
    if ((saturation & ~params[7]) != 0)
      fail($sformatf("%s: SATURATION %h sets voices %h that cannot saturate", name, saturation, saturation & ~params[7]));
    if (flags[9] != (saturation[6:0] != 0))
      fail($sformatf("%s: FLAGS bit 9 is %b with SATURATION %h", name, flags[9], saturation));
  endtask

  // Number of handoffs in an interval
  function automatic int handoffs_between(input realtime first, input realtime last);
    int count;
    count = 0;
    foreach (u_adc.handoffs[i])
      if (u_adc.handoffs[i] > first && u_adc.handoffs[i] < last)
        count++;
    return count;
  endfunction

  // Power window of the workload run
  realtime workload_start = 0.0;
  realtime workload_end = 0.0;
  logic [31:0] last_samples[8][3];

  // Last frame up to a limit that gives an octave a sample, frame 0 having the preset count
  function automatic int last_octave_frame(input int octave, input int limit);
    logic [23:0] count;
    for (int k = limit; k >= 0; k--) begin
      count = case_preset_value + 24'(k);
      if (octave == 0 || (count & ((24'(1) << octave) - 24'(1))) == (24'(1) << (octave - 1)))
        return k;
    end
    return -1;
  endfunction

  // Delay-line word of a sample of an octave on an axis
  function automatic int dl_word(input int octave, input int axis, input longint index);
    return 256 * (octave / 4) + 64 * axis + int'(index & 63);
  endfunction

  // Half-band output of an octave's sample from its parent's words, as the specification defines it
  task automatic half_band(input int octave, input int axis, input longint index, output logic [31:0] value);
    int taps[7] = '{0, 2, 4, 5, 6, 8, 10};
    longint weights[7] = '{623, -3742, 19503, 32768, 19503, -3742, 623};
    logic [31:0] word;
    longint total;
    total = 0;
    for (int t = 0; t < 7; t++) begin
      win_read(REGION_DL + (octave - 1) % 4, dl_word(octave - 1, axis, 2 * index - taps[t]), word);
      total += weights[t] * longint'($signed(word));
    end
    total = (total + 32768) >>> 16;
    if (total > 64'sd2147483647)
      total = 64'sd2147483647;
    if (total < -64'sd2147483648)
      total = -64'sd2147483648;
    value = 32'(total);
  endtask

  // Read the delay-line words of each octave's last sample inside the power window, before the run and after.
  // The smoothing of a frame ends before the handoff after next, so the last two frames are left out. After the
  // run each word must have changed and hold the ADC sample (octave 0) or the half-band output of its parent.
  task automatic read_last_samples(input int frames, input bit after);
    logic [31:0] value[3];
    logic [31:0] expected;
    logic [23:0] count;
    int frame;
    int word;
    for (int o = 0; o < 8; o++) begin
      frame = last_octave_frame(o, frames - 3);
      if (frame < 0) begin
        fail($sformatf("octave %0d has no sample inside the power window", o));
        continue;
      end
      count = case_preset_value + 24'(frame);
      for (int a = 0; a < 3; a++) begin
        word = dl_word(o, a, longint'(count >> o));
        win_read(REGION_DL + o % 4, word, value[a]);
        if (!after) begin
          last_samples[o][a] = value[a];
          continue;
        end
        if (value[a] === last_samples[o][a])
          fail($sformatf("octave %0d axis %0d: delay-line word %0d of frame %0d still reads %h after the workload",
                         o, a, word, frame, value[a]));
        if (o == 0)
          expected = {samples[frame][47 - 16 * a -: 16], 16'h0};
        else
          half_band(o, a, longint'(count >> o), expected);
        if (value[a] !== expected)
          fail($sformatf("octave %0d axis %0d: delay-line word %0d of frame %0d reads %h, expected %h",
                         o, a, word, frame, value[a], expected));
      end
      if (after)
        note($sformatf("octave %0d: sample of frame %0d reads %h %h %h, %h %h %h before the run", o, frame,
                       value[0], value[1], value[2], last_samples[o][0], last_samples[o][1], last_samples[o][2]));
    end
  endtask

  // Count each octave's samples whose frames finish inside the power window
  task automatic check_power_window(input int frames);
    int octave_samples[8];
    int first;
    int taken;
    logic [23:0] count;
    string line;

    reg_expect(REG_COUNT, case_preset_value + 24'(frames), 32'hFF_FFFF, "COUNT after the workload");
    first = -1;
    foreach (u_adc.handoffs[i])
      if (first < 0 && u_adc.handoffs[i] > workload_start)
        first = i;
    if (first < 0) begin
      fail("no handoff inside the power window");
      return;
    end
    taken = 0;
    foreach (octave_samples[o])
      octave_samples[o] = 0;
    for (int i = first; i + 2 < u_adc.handoffs.size() && u_adc.handoffs[i + 2] <= workload_end; i++) begin
      count = case_preset_value + 24'(i - first);
      for (int o = 0; o < 8; o++)
        if (o == 0 || (count & ((24'(1) << o) - 24'(1))) == (24'(1) << (o - 1)))
          octave_samples[o]++;
      taken++;
    end
    line = "";
    foreach (octave_samples[o]) begin
      line = {line, $sformatf(" %0d", octave_samples[o])};
      if (octave_samples[o] == 0)
        fail($sformatf("octave %0d has no sample inside the power window", o));
    end
    note($sformatf("power window %0.0f to %0.0f ns: %0d frames finished, samples of octaves 0 to 7:%s",
                   workload_start, workload_end, taken, line));
    if (taken != frames - 2)
      fail($sformatf("%0d of %0d frames finished inside the power window", taken, frames - 2));
    read_last_samples(frames, 1);
  endtask

  // Sustained workload and throughput figure
  task automatic run_workload();
    logic [31:0] occupancy[9];
    int largest;

    run_case("workload", -1);
    check_power_window(case_frames);
    largest = 0;
    for (int u = 0; u < 9; u++) begin
      reg_read(REG_OCC + 8'(u), occupancy[u]);
      note($sformatf("OCC[%0d] = %0d", u, occupancy[u]));
      if (occupancy[u][31:12] != 0)
        fail($sformatf("OCC[%0d] has bits above 11 set", u));
      if (occupancy[u] == 0)
        fail($sformatf("OCC[%0d] is 0 after the workload", u));
      if (int'(occupancy[u]) > largest)
        largest = int'(occupancy[u]);
    end
    if (occupancy[0] < 6 * 64)
      fail($sformatf("lane array occupancy %0d is below six passes of 64 cycles", occupancy[0]));
    $display("FIGURE cycles_per_sample %0d", largest);
    if (largest > 480)
      fail($sformatf("largest occupancy %0d is above 480 cycles", largest));

    // Clear the counters one at a time, from the last unit down
    note("clearing OCC");
    for (int u = 8; u >= 0; u--) begin
      reg_write(REG_OCC + 8'(u), u % 2 == 0 ? 32'hFFFF_FFFF : 32'h0);
      reg_expect(REG_OCC + 8'(u), 0, '1, $sformatf("OCC[%0d] after its write", u));
      if (u > 0)
        reg_expect(REG_OCC + 8'(u - 1), occupancy[u - 1], '1,
                   $sformatf("OCC[%0d] after a write to OCC[%0d]", u - 1, u));
    end
  endtask

  // Octave-7 window end soon after PRESET
  task automatic run_preset7();
    realtime delay;

    run_case("preset7", -1);
    if (!case_preset) begin
      fail("case preset7 uses no preset");
      return;
    end
    if (u_checker.first_seen[7] < 0.0) begin
      fail("no octave-7 record");
      return;
    end
    delay = (u_checker.first_seen[7] - preset_time) / clk_period;
    note($sformatf("first octave-7 record %0.0f core cycles after PRESET", delay));
    if (delay > 50000.0)
      fail($sformatf("first octave-7 record came %0.0f core cycles after PRESET", delay));
  endtask

  // Densest stretch of window ends
  task automatic run_dense();
    logic [31:0] value;

    run_case("dense", -1);
    reg_read(REG_FLAGS, value);
    if ((value & EIGEN_OVERRUN) != 0)
      fail("eigen overrun: a matrix was dropped");
    reg_read(REG_OCC + 8'd8, value);
    note($sformatf("eigen engine occupancy %0d cycles", value));
  endtask

  // Records of one scale, kept for a check after the run
  logic [23:0] scale_counts[$];
  logic [31:0] scale_powers[$];

  task automatic watch_scale(input int octave, input int voice);
    int seen;
    seen = record_count;
    forever begin
      wait (record_count != seen);
      seen = record_count;
      if (int'(record[127:125]) == octave && int'(record[124:122]) == voice) begin
        scale_counts.push_back(record[119:96]);
        scale_powers.push_back(record[95:64]);
      end
    end
  endtask

  // Lane result with the rounding bias of one shift and the shift of another; a clean pass has them equal
  function automatic longint lane_result(input longint accumulator, input int bias_shift, input int shift);
    longint value;
    value = accumulator;
    if (bias_shift > 0)
      value += 64'sd1 <<< (bias_shift - 1);
    value = value >>> shift;
    if (value > 32767)
      value = 32767;
    if (value < -32768)
      value = -32768;
    return value;
  endfunction

  // Product xr xr + xi xi of a pass whose imaginary sum is 0
  function automatic longint pass_power(input longint accumulator, input int bias_shift, input int shift);
    return lane_result(accumulator, bias_shift, shift) ** 2 + lane_result(0, bias_shift, shift) ** 2;
  endfunction

  // Record word 1 of a trace whose sums need no block exponent
  function automatic logic [31:0] power_word(input longint trace);
    int shift;
    shift = 0;
    while ((trace >>> shift) >= 64'sd16777216 || (trace >>> shift) < -64'sd16777216)
      shift++;
    return {8'(shift), 24'(trace >>> shift)};
  endfunction

  // SHIFT[v] written across the end of a lane pass, once in each core cycle of a range
  task automatic run_shift_pass();
    localparam int OFFSETS = 29;
    localparam int WRITES = 2 * OFFSETS;
    localparam int FRAMES = 2 * WRITES + 18;
    int voice;
    int low_shift;
    int high_shift;
    int first_offset;
    int amplitude;
    int coefficient;
    longint accumulator;
    int shift_before[FRAMES];
    int shift_after[FRAMES];
    int write_offset[FRAMES];
    int frame;
    int offset;
    int value;
    int checked;
    int expected;
    realtime sync;
    realtime first_handoff;
    realtime handoff;
    logic [31:0] word;
    logic [23:0] first_count;

    voice = 2;
    low_shift = 6;
    high_shift = 8;
    first_offset = 84;
    amplitude = 100;
    coefficient = 225;

    // Only tap pair 31 of the voice is set, so a constant x input gives acc = 2 x 100 x 225 = 45000 on
    // every octave-0 x pass. Rounded for one shift and shifted by the other, it gives 175 or 705 against
    // the clean 176 and 703, and the imaginary part 2 against 0.
    accumulator = 2 * longint'(amplitude) * longint'(coefficient);

    chip_reset(200.0, 0);
    #100;
    u_adc.stop();
    u_adc.wait_idle();

    // Load the voice's coefficients and shift
    for (int address = 0; address < 64; address++)
      win_write(REGION_CF + voice / 4, 2 * address + (voice % 4) / 2,
                address == 62 ? {20'h0, 12'(coefficient)} << (16 * (voice % 2)) : 32'h0);
    reg_write(REG_SHIFT + 8'(voice), 32'(low_shift));
    reg_write(REG_PRESET, 32'h0009_3C00);
    reg_write(REG_FLAGS, '1);
    note($sformatf("voice %0d: tap pair 31 at %0d, SHIFT %0d, PRESET 093c00", voice, coefficient, low_shift));

    // Watch the voice's octave-0 records
    u_checker.restart();
    u_checker.expect_any();
    scale_counts.delete();
    scale_powers.delete();
    fork
      watch_scale(0, voice);
    join_none

    // Send a constant x axis and run until the taps hold it
    for (int i = 0; i < FRAMES + 40; i++)
      u_adc.queue.push_back({16'(amplitude), 32'h0});
    u_adc.wait_frames(1);
    reg_write_at(REG_CTRL, RUN, mid_frame($realtime + u_spi.edge_offset(56)));
    u_adc.wait_frames(34);

    // Find the count of the frame at the next handoff
    sync = mid_frame($realtime + u_spi.edge_offset(24));
    reg_read_at(REG_COUNT, word, sync);
    first_count = word[23:0];
    first_handoff = sync + 0.55 * FRAME_NS;
    note($sformatf("frame %h at the handoff of %0.0f ns", first_count, first_handoff));

    // Step SHIFT writes across the octave-0 x pass end
    for (int k = 0; k < FRAMES; k++) begin
      shift_before[k] = low_shift;
      shift_after[k] = low_shift;
      write_offset[k] = -1;
    end
    for (int w = 0; w < WRITES; w++) begin
      if (w % OFFSETS == 0)
        note($sformatf("sweep %0d: SHIFT[%0d] writes %0d to %0d core cycles after a handoff", w / OFFSETS, voice,
                       first_offset, first_offset + OFFSETS - 1));

      // Alternate the shifts, so that the second sweep writes each one at the other offsets
      value = w % 2 == 0 ? high_shift : low_shift;
      offset = first_offset + w % OFFSETS;
      frame = 2 + 2 * w;
      handoff = first_handoff + frame * FRAME_NS;
      if ($realtime > handoff + offset * clk_period - u_spi.edge_offset(56))
        fail($sformatf("SHIFT write %0d starts late", w));
      reg_write_at(REG_SHIFT + 8'(voice), 32'(value), handoff + offset * clk_period);
      if (u_adc.handoff_time < handoff - 1.0 || u_adc.handoff_time > handoff + 1.0)
        fail($sformatf("SHIFT write %0d: last handoff at %0.0f ns, expected %0.0f ns", w, u_adc.handoff_time,
                       handoff));

      // Allow the old or the new shift in that frame's pass, the new one after it
      shift_after[frame] = value;
      write_offset[frame] = offset;
      for (int k = frame + 1; k < FRAMES; k++) begin
        shift_before[k] = value;
        shift_after[k] = value;
      end
    end

    // Close the last window and halt
    wait_until(first_handoff + (FRAMES - 1) * FRAME_NS + 100.0);
    u_adc.stop();
    drain();
    disable fork;
    check_flags("shift_pass");

    // Compare every window inside the sweeps with the passes of the writes below some offset on the new shift and
    // the others on the old one. A write lands a fixed time after edge 56, so no other split is right. The pass at
    // that offset is then tried torn, to name the write in the message.
    checked = 0;
    expected = 0;
    for (int k = 15; k < FRAMES; k++)
      if (int'(24'(first_count + 24'(k)) % 16) == 2 * voice)
        expected++;
    foreach (scale_counts[i]) begin
      int last;
      int threshold;
      int torn;
      longint trace;
      bit matched;
      string offsets;

      last = int'(24'(scale_counts[i] - first_count));
      if (last < 15 || last >= FRAMES)
        continue;
      checked++;
      offsets = "";
      for (int k = last - 15; k <= last; k++)
        if (write_offset[k] >= 0)
          offsets = {offsets, $sformatf(" %0d", write_offset[k])};
      matched = 0;
      for (int with_torn = 0; with_torn < 2 && !matched; with_torn++)
        for (int limit = first_offset; limit <= first_offset + OFFSETS && !matched; limit++) begin
          trace = 0;
          for (int k = last - 15; k <= last; k++) begin
            if (with_torn && write_offset[k] == limit)
              trace += pass_power(accumulator, shift_before[k], shift_after[k]);
            else if (write_offset[k] >= 0 && write_offset[k] < limit)
              trace += pass_power(accumulator, shift_after[k], shift_after[k]);
            else
              trace += pass_power(accumulator, shift_before[k], shift_before[k]);
          end
          if (power_word(trace) == scale_powers[i]) begin
            matched = 1;
            torn = with_torn;
            threshold = limit;
          end
        end

      if (matched && !torn)
        note($sformatf("record (0, %0d) at count %h: power %h, SHIFT writes at%s", voice, scale_counts[i],
                       scale_powers[i], offsets));
      else if (matched) begin
        string candidates;
        int from;
        int to;

        // Name every write that the power cannot tell from the torn one
        candidates = "";
        for (int k = last - 15; k <= last; k++)
          if (write_offset[k] == threshold) begin
            from = shift_before[k];
            to = shift_after[k];
          end
        for (int k = last - 15; k <= last; k++)
          if (write_offset[k] >= threshold && shift_before[k] == from && shift_after[k] == to)
            candidates = {candidates, $sformatf(" %0d", write_offset[k])};
        fail({$sformatf("record (0, %0d) at count %h: power %h needs a pass rounded for shift %0d and shifted by ",
                        voice, scale_counts[i], scale_powers[i], from),
              $sformatf("%0d, torn by one of the SHIFT writes from %0d to %0d at%s core cycles after the handoff", to,
                        from, to, candidates)});
      end else
        fail({$sformatf("record (0, %0d) at count %h: power %h is not the sum of 16 passes that each used one ",
                        voice, scale_counts[i], scale_powers[i]),
              $sformatf("shift, %0d or %0d (SHIFT writes at%s core cycles after the handoff)", low_shift, high_shift,
                        offsets)});
    end
    if (checked != expected)
      fail($sformatf("%0d of %0d records of scale (0, %0d) received", checked, expected, voice));
  endtask

  // Registers, memory window and SPI framing
  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] current;
    logic [31:0] next;
    logic [31:0] occupancy[9];
    int regions[$];
    int offsets[$];
    logic [31:0] values[$];
    int region;
    int offset;
    logic [31:0] pattern;
    logic [7:0] commands[7] = '{8'h00, 8'h01, 8'h04, 8'h42, 8'h82, 8'h83, 8'hFF};
    logic [7:0] unlisted[10] = '{8'h07, 8'h0F, 8'h19, 8'h1B, 8'h1F, 8'h23, 8'h3F, 8'h80, 8'hC0, 8'hFF};

    chip_reset(200.0, 0);
    #100;

    // Check reset values
    note("reset values");
    reg_expect(REG_ID, ID_VALUE, '1, "ID");
    reg_expect(REG_CTRL, 0, '1, "CTRL after reset");
    reg_expect(REG_STATUS, HALTED | FIFO_EMPTY, '1, "STATUS after reset");
    reg_expect(REG_FLAGS, 0, '1, "FLAGS after reset");
    reg_expect(REG_PRESET, 0, '1, "PRESET after reset");
    reg_expect(REG_COUNT, 0, '1, "COUNT after reset");
    reg_expect(REG_SATURATION, 0, '1, "SATURATION after reset");
    for (int v = 0; v < 7; v++)
      reg_expect(REG_SHIFT + 8'(v), 0, '1, "SHIFT after reset");
    for (int u = 0; u < 9; u++)
      reg_expect(REG_OCC + 8'(u), 0, '1, "OCC after reset");
    reg_expect(REG_FIFO_LEVEL, 0, '1, "FIFO_LEVEL after reset");
    reg_expect(REG_MBIST_STAT, 0, '1, "MBIST_STAT after reset");
    reg_expect(REG_MBIST_SYN0, 0, '1, "MBIST_SYN0 after reset");
    reg_expect(REG_MBIST_SYN1, 0, '1, "MBIST_SYN1 after reset");
    foreach (unlisted[i])
      reg_expect(unlisted[i], 0, '1, "unlisted register");

    // Write and read back every writable field
    note("register writes");
    for (int v = 0; v < 7; v++)
      reg_write(REG_SHIFT + 8'(v), 32'hFFFF_FFE0 | 32'(3 * v + 5));
    for (int v = 0; v < 7; v++)
      reg_expect(REG_SHIFT + 8'(v), v < VOICES ? 32'(3 * v + 5) : 0, '1, "SHIFT written back to back");
    reg_write(REG_SHIFT, 32'h9);
    reg_expect(REG_SHIFT, 32'h9, '1, "SHIFT read right after its write");
    reg_write(REG_CTRL, 32'hFFFF_FFF8);
    reg_expect(REG_CTRL, 0, '1, "CTRL unused bits");
    reg_write(REG_CTRL, SP_RESET);
    reg_expect(REG_CTRL, SP_RESET, '1, "CTRL.SP_RESET");
    datapath_quiet = 1;
    reg_write(REG_CTRL, DP_RESET | SP_RESET);
    reg_expect(REG_CTRL, DP_RESET | SP_RESET, '1, "CTRL.DP_RESET");
    reg_write(REG_CTRL, 0);
    datapath_quiet = 0;
    reg_expect(REG_CTRL, 0, '1, "CTRL cleared");
    reg_write(REG_PRESET, 32'hFFFF_FFFF);
    reg_expect(REG_PRESET, 32'h00FF_FFFF, '1, "PRESET width");
    reg_expect(REG_COUNT, 32'h00FF_FFFF, '1, "COUNT loaded by PRESET");
    reg_write(REG_PRESET, 32'h0012_3456);
    reg_expect(REG_PRESET, 32'h0012_3456, '1, "PRESET");
    reg_expect(REG_COUNT, 32'h0012_3456, '1, "COUNT loaded by PRESET");

    // Expect read-only registers to ignore writes
    reg_write(REG_ID, 0);
    reg_write(REG_STATUS, '1);
    reg_write(REG_COUNT, 0);
    reg_write(REG_FIFO_LEVEL, '1);
    reg_write(REG_MBIST_STAT, '1);
    reg_write(REG_MBIST_SYN0, '1);
    reg_write(REG_MBIST_SYN1, '1);
    reg_write(8'h07, '1);
    reg_expect(REG_ID, ID_VALUE, '1, "ID after a write");
    reg_expect(REG_STATUS, HALTED | FIFO_EMPTY, '1, "STATUS after a write");
    reg_expect(REG_COUNT, 32'h0012_3456, '1, "COUNT after a write");
    reg_expect(REG_FIFO_LEVEL, 0, '1, "FIFO_LEVEL after a write");
    reg_expect(REG_MBIST_STAT, 0, '1, "MBIST_STAT after a write");
    reg_expect(REG_MBIST_SYN0, 0, '1, "MBIST_SYN0 after a write");
    reg_expect(REG_MBIST_SYN1, 0, '1, "MBIST_SYN1 after a write");
    reg_expect(8'h07, 0, '1, "unlisted register after a write");

    // Ignore address bits 15:14
    note("register address aliasing");
    for (int a = 1; a < 4; a++) begin
      u_spi.read({2'(a), 14'h0000}, value);
      if (value !== ID_VALUE)
        fail($sformatf("ID at address %h reads %h", {2'(a), 14'h0000}, value));
    end
    u_spi.write(16'hC009, 32'h11);
    reg_expect(REG_SHIFT + 8'd1, 32'h11, '1, "SHIFT[1] written through address C009");

    // Fill words of all nine macros, then read them back through aliases
    note("memory window on nine macros");
    for (int m = 0; m < 9; m++) begin
      int words[4];
      int halves;
      region = m + 1;
      halves = (m >= 4 && m <= 7) ? 2 : 1;
      case (m)
        0, 1, 2, 3: words = '{0, 5, 511, $urandom_range(6, 510)};
        4, 5: words = '{0, 2, 63, $urandom_range(3, 62)};
        6, 7: words = '{0, 2, 255, $urandom_range(3, 254)};
        default: words = '{0, 5, 255, $urandom_range(6, 254)};
      endcase
      foreach (words[w]) begin
        for (int h = 0; h < halves; h++) begin
          offset = halves == 2 ? words[w] * 2 + h : words[w];
          pattern = {4'(m), 4'(h), 8'(w), 16'($urandom)};
          regions.push_back(region);
          offsets.push_back(offset);
          values.push_back(pattern);
          win_write(region, offset, pattern);
        end
      end
    end
    foreach (regions[i]) begin
      logic [9:0] alias_bits;
      case (regions[i])
        5, 6: alias_bits = 10'h380;
        9: alias_bits = 10'h300;
        default: alias_bits = 10'h200;
      endcase
      u_spi.read({2'b11, 4'(regions[i]), 10'(offsets[i]) | alias_bits}, value);
      if (value !== values[i])
        fail($sformatf("window region %0d offset %h reads %h through an alias, expected %h", regions[i],
                       offsets[i], value, values[i]));
    end

    // Change one half of a 64-bit word
    note("64-bit halves");
    for (int r = REGION_CF; r < REGION_OF; r++) begin
      win_write(r, 6, 32'h1111_0000 | 32'(r));
      win_write(r, 7, 32'h2222_0000 | 32'(r));
      win_write(r, 6, 32'h3333_0000 | 32'(r));
      win_expect(r, 7, 32'h2222_0000 | 32'(r), "upper half after a lower-half write");
      win_expect(r, 6, 32'h3333_0000 | 32'(r), "lower half rewritten");
      win_write(r, 7, 32'h4444_0000 | 32'(r));
      win_expect(r, 6, 32'h3333_0000 | 32'(r), "lower half after an upper-half write");
    end

    // Expect unmapped regions to read 0 and write nothing
    note("unmapped regions");
    for (int r = 10; r < 16; r++) begin
      win_write(r, 5, 32'hDEAD_BEEF);
      win_expect(r, 5, 0, "unmapped region");
    end
    foreach (regions[i]) begin
      if (offsets[i] == 5 && regions[i] >= 2 && regions[i] <= 7)
        win_expect(regions[i], 5, values[i], "macro word after a write to an unmapped region");
    end

    // Refuse the window while running and while the datapath is in reset
    note("window refused");
    reg_write(REG_CTRL, RUN);
    wait_status(HALTED, 0, 4, "RUN set");
    win_write(REGION_DL, 5, 32'hDEAD_0000);
    win_expect(REGION_DL, 5, 0, "window read while running");
    reg_expect(REG_FLAGS, WINDOW_REFUSED, '1, "FLAGS after a refused window access");
    reg_write(REG_FLAGS, 0);
    reg_expect(REG_FLAGS, WINDOW_REFUSED, '1, "FLAGS after writing 0");
    reg_write(REG_FLAGS, WINDOW_REFUSED);
    reg_expect(REG_FLAGS, 0, '1, "FLAGS after writing 1 to WINDOW");
    reg_write(REG_CTRL, 0);
    wait_status(HALTED, HALTED, 10, "RUN cleared");
    win_expect(REGION_DL, 5, values[1], "DL0 word 5 after a refused write");
    datapath_quiet = 1;
    reg_write(REG_CTRL, DP_RESET);
    win_expect(REGION_DL, 5, 0, "window read during DP_RESET");
    reg_expect(REG_FLAGS, WINDOW_REFUSED, '1, "FLAGS after a window access during DP_RESET");
    reg_write(REG_CTRL, 0);
    datapath_quiet = 0;
    reg_write(REG_FLAGS, '1);
    reg_expect(REG_FLAGS, 0, '1, "FLAGS cleared");
    win_expect(REGION_DL, 5, values[1], "DL0 word 5 after DP_RESET");

    // Run three frames from the count that DP_RESET cleared
    note("count and occupancy");
    reg_write(REG_CTRL, RUN);
    for (int i = 0; i < 3; i++)
      u_adc.queue.push_back(u_adc.random_set());
    u_adc.wait_frames(3);
    #1000;
    reg_write(REG_CTRL, 0);
    wait_status(HALTED | FIFO_EMPTY, HALTED | FIFO_EMPTY, 20, "halt after three frames");
    reg_expect(REG_COUNT, 32'h3, '1, "COUNT after three frames from a DP_RESET");
    for (int u = 0; u < 9; u++)
      reg_read(REG_OCC + 8'(u), occupancy[u]);
    if (occupancy[0] < 3 * 64)
      fail($sformatf("lane array occupancy %0d after three frames", occupancy[0]));
    if (occupancy[7] == 0)
      fail("decimator occupancy 0 after three frames");
    reg_write(REG_OCC, 32'h0);
    reg_expect(REG_OCC, 0, '1, "OCC[0] after a write");
    reg_expect(REG_OCC + 8'd7, occupancy[7], '1, "OCC[7] after a write to OCC[0]");
    for (int u = 1; u < 9; u++)
      reg_write(REG_OCC + 8'(u), '1);
    for (int u = 1; u < 9; u++)
      reg_expect(REG_OCC + 8'(u), 0, '1, "OCC after a write");

    // Cut writes and reads at every edge, each followed by a whole read
    note("transfers cut short at every edge");
    current = 32'h11;
    for (int k = 1; k < 64; k++) begin
      next = 32'((k * 7) % 31 + 1);
      if (next == current)
        next = next + 1;
      u_spi.cut(8'h02, register_address(REG_SHIFT + 8'd1), next, k);
      if (k >= 56)
        current = next;
      reg_expect(REG_SHIFT + 8'd1, current, '1, $sformatf("SHIFT[1] after a write cut at edge %0d", k));
      u_spi.cut(8'h03, register_address(REG_ID), 0, k);
      reg_expect(REG_SHIFT + 8'd1, current, '1, $sformatf("SHIFT[1] after a read cut at edge %0d", k));
    end

    // Ignore other command bytes
    note("other commands");
    reg_write(REG_SHIFT + 8'd2, 32'h3);
    foreach (commands[i]) begin
      logic [31:0] unused;
      u_spi.transfer(64, {commands[i], register_address(REG_SHIFT + 8'd2), 32'h1C, 8'h00}, 1'b0, unused);
    end
    reg_expect(REG_SHIFT + 8'd2, 32'h3, '1, "SHIFT[2] after other commands");

    // Read back every register written
    note("final read-back");
    reg_expect(REG_SHIFT, 32'h9, '1, "SHIFT[0] at the end");
    reg_expect(REG_SHIFT + 8'd1, current, '1, "SHIFT[1] at the end");
    for (int v = 3; v < 7; v++)
      reg_expect(REG_SHIFT + 8'(v), v < VOICES ? 32'(3 * v + 5) : 0, '1, "SHIFT at the end");
    reg_expect(REG_PRESET, 32'h0012_3456, '1, "PRESET at the end");
    reg_expect(REG_CTRL, 0, '1, "CTRL at the end");
    reg_expect(REG_ID, ID_VALUE, '1, "ID at the end");
  endtask

  // Halt in mid-frame and compare COUNT with the handoffs since a start
  task automatic halt_and_count(input realtime start, input realtime certain, input string what);
    realtime stop;
    logic [31:0] value;
    int low;
    int high;

    stop = mid_frame($realtime + u_spi.edge_offset(56) + 200.0);
    reg_write_at(REG_CTRL, 0, stop);
    low = handoffs_between(certain, stop);
    high = handoffs_between(start, stop);
    reg_read(REG_COUNT, value);
    if (int'(value) < low || int'(value) > high)
      fail($sformatf("%s: COUNT %0d, expected %0d to %0d", what, value, low, high));
  endtask

  // Pulse rst_n at a given time with an SPI transfer cut by it
  task automatic pulse_rst_n(input realtime assertion, input realtime length);
    fork
      begin
        wait_until(assertion - 1950.0);
        u_spi.cut(8'h03, register_address(REG_COUNT), 0, 20);
      end
      begin
        wait_until(assertion - 1.0);
        receiver_active = 1'b0;
        #1.0;
        rst_n = 1'b0;
        #(length);
        rst_n = 1'b1;
      end
    join
    u_checker.restart();
    fork
      begin
        wait_cycles(6);
        receiver_active = 1'b1;
      end
    join_none
  endtask

  // Each reset alone and together, in mid-traffic
  task automatic run_resets();
    logic [31:0] value;
    realtime handoff;
    realtime assertion;
    realtime release_time;
    realtime start;
    realtime set;
    realtime read_time;
    int sure;
    int lost;
    int total;
    int count_before;
    int trials;

    trials = 12;
    void'($value$plusargs("trials=%d", trials));
    chip_reset(200.0, 0);
    #100;
    u_adc.continuous = 1;
    u_adc.wait_frames(1);

    // Release and assert rst_n in each core cycle around a handoff
    note("rst_n across the ADC handshake");
    for (int j = 0; j < trials; j++) begin
      reg_write(REG_CTRL, RUN);
      handoff = u_adc.next_handoff();
      while (handoff < $realtime + 2500.0)
        handoff += FRAME_NS;
      if (j < trials * 2 / 3)
        assertion = handoff + (j - 1) * clk_period - 200.0;
      else
        assertion = handoff + (j - trials * 2 / 3) * clk_period;
      pulse_rst_n(assertion, 200.0);

      // Start an SPI read in the first core cycle after release
      @(posedge clk);
      reg_read(REG_COUNT, value);
      if (value != 0)
        fail($sformatf("COUNT %0d right after rst_n", value));
      reg_expect(REG_CTRL, 0, '1, "CTRL after rst_n");
      start = mid_frame($realtime + u_spi.edge_offset(56));
      reg_write_at(REG_CTRL, RUN, start);
      u_adc.wait_frames(2);
      halt_and_count(start, start, $sformatf("rst_n trial %0d", j));
    end

    // Cut a record with DP_RESET, holding edge 56 until a record is on the port
    note("datapath reset in mid-traffic");
    reg_write(REG_CTRL, RUN);
    reg_write(REG_PRESET, 32'($urandom_range(0, 32'hFFFFFF)));
    u_checker.expect_any();
    count_before = record_count;
    for (int i = 0; i < 40 && record_count < count_before + 2; i++)
      u_adc.wait_frames(1);
    if (record_count < count_before + 2)
      fail("no records after PRESET while running");
    cut_allowed = 1'b1;
    u_spi.select({8'h02, register_address(REG_CTRL), RUN | DP_RESET, 8'h00}, 1'b0);
    u_spi.clock(55);
    fork
      @(posedge out_valid);
      #20000;
    join_any
    disable fork;
    #($urandom_range(40, 400) * 1.0);
    u_spi.clock(1);
    u_spi.deselect();
    #300;
    if (out_valid !== 1'b0)
      fail("out_valid still high 300 ns after DP_RESET");
    datapath_quiet = 1;
    note($sformatf("%0d records cut", u_receiver.cuts));
    reg_expect(REG_COUNT, 0, '1, "COUNT during DP_RESET");
    reg_write(REG_FLAGS, '1);
    win_expect(REGION_CF, 0, 0, "window read during DP_RESET");
    reg_expect(REG_FLAGS, WINDOW_REFUSED, WINDOW_REFUSED, "FLAGS.WINDOW during DP_RESET");
    reg_write(REG_FLAGS, '1);
    u_adc.wait_frames(1);
    reg_expect(REG_COUNT, 0, '1, "COUNT after a frame during DP_RESET");
    cut_allowed = 1'b0;
    u_checker.restart();
    u_checker.expect_none();

    // Release DP_RESET in each core cycle around a handoff
    note("DP_RESET release across the ADC handshake");
    for (int j = 0; j < trials / 2; j++) begin
      if (j > 0) begin
        reg_write(REG_CTRL, RUN | DP_RESET);
        datapath_quiet = 1;
      end
      handoff = u_adc.next_handoff();
      while (handoff < $realtime + 6000.0)
        handoff += FRAME_NS;
      release_time = handoff + (j - 1) * clk_period;
      reg_write_at(REG_CTRL, RUN, release_time);
      datapath_quiet = 0;
      reg_expect(REG_CTRL, RUN, '1, "CTRL read right after DP_RESET");
      u_adc.wait_frames(2);
      halt_and_count(release_time - 2.0 * clk_period, release_time + 8.0 * clk_period,
                     $sformatf("DP_RESET trial %0d", j));
      reg_write(REG_CTRL, RUN);
    end

    // Set SP_RESET at points around slot 15 and count what survives
    note("SP_RESET across the frame");
    for (int j = 0; j < trials / 2; j++) begin
      reg_write(REG_CTRL, RUN);
      read_time = mid_frame($realtime + u_spi.edge_offset(24) + 200.0);
      reg_read_at(REG_COUNT, value, read_time);
      count_before = int'(value);
      handoff = u_adc.next_handoff();
      while (handoff < $realtime + 6000.0)
        handoff += FRAME_NS;
      set = handoff + (j - trials / 4) * ADC_PERIOD_NS / 2.0;
      reg_write_at(REG_CTRL, RUN | SP_RESET, set);
      release_time = $realtime + 100.0 + u_spi.edge_offset(56);
      reg_write(REG_CTRL, RUN);
      reg_expect(REG_CTRL, RUN, '1, "CTRL read right after SP_RESET");
      u_adc.wait_frames(3);
      start = mid_frame($realtime + u_spi.edge_offset(24) + 200.0);
      reg_read_at(REG_COUNT, value, start);

      // Count frames clear of the reset, and frames wholly inside it
      sure = 0;
      lost = 0;
      total = 0;
      foreach (u_adc.handoffs[i]) begin
        realtime h;
        h = u_adc.handoffs[i];
        if (h > read_time + 200.0 && h < start) begin
          total++;
          if (h < set - 2.0 * ADC_PERIOD_NS || h - 16.0 * ADC_PERIOD_NS > release_time + 5.0 * ADC_PERIOD_NS)
            sure++;
          if (h - 16.0 * ADC_PERIOD_NS > set + 4.0 * ADC_PERIOD_NS && h < release_time - ADC_PERIOD_NS)
            lost++;
        end
      end
      if (int'(value) - count_before < sure || int'(value) - count_before > total - lost)
        fail({$sformatf("SP_RESET trial %0d: %0d frames counted, expected %0d to %0d", j,
                        int'(value) - count_before, sure, total - lost),
              $sformatf(" (%0d wholly inside SP_RESET from %0.0f to %0.0f ns)", lost, set, release_time)});
    end

    // Start a frame in the first ADC cycle after SP_RESET ends
    note("frame right after SP_RESET");
    u_adc.stop();
    u_adc.wait_idle();
    reg_read(REG_COUNT, value);
    count_before = int'(value);
    reg_write(REG_CTRL, RUN | SP_RESET);
    fork
      reg_write(REG_CTRL, RUN);
      begin
        #(100.0 + u_spi.edge_offset(56));
        u_adc.continuous = 1;
      end
    join
    u_adc.wait_frames(3);
    u_adc.stop();
    u_adc.wait_idle();
    reg_read(REG_COUNT, value);
    if (int'(value) - count_before < 2 || int'(value) - count_before > 3)
      fail($sformatf("%0d frames counted of 3 sent from the first cycle after SP_RESET", int'(value) - count_before));
    u_adc.continuous = 1;

    // Hold every reset together, then release rst_n with a frame and a transfer in its first cycle
    note("all resets together");
    reg_write(REG_CTRL, RUN | DP_RESET | SP_RESET);
    datapath_quiet = 1;
    u_adc.stop();
    u_adc.wait_idle();
    assertion = $realtime + 2000.0 + $urandom_range(0, 650) / 10.0;
    pulse_rst_n(assertion, 200.0);
    datapath_quiet = 0;
    u_adc.continuous = 1;
    @(posedge clk);
    reg_expect(REG_CTRL, 0, '1, "CTRL after rst_n with every reset set");
    reg_expect(REG_COUNT, 0, '1, "COUNT after rst_n with every reset set");
    u_adc.wait_frames(1);
    start = mid_frame($realtime + u_spi.edge_offset(56));
    reg_write_at(REG_CTRL, RUN, start);
    u_adc.wait_frames(2);
    halt_and_count(start, start, "after every reset together");

    // Release DP_RESET and SP_RESET with one write near a handoff
    datapath_quiet = 1;
    reg_write(REG_CTRL, RUN | DP_RESET | SP_RESET);
    handoff = u_adc.next_handoff();
    while (handoff < $realtime + 6000.0)
      handoff += FRAME_NS;
    release_time = handoff + $urandom_range(0, 6) * clk_period;
    reg_write_at(REG_CTRL, RUN, release_time);
    datapath_quiet = 0;
    u_adc.wait_frames(3);
    halt_and_count(release_time - 2.0 * clk_period, release_time + 21.0 * ADC_PERIOD_NS,
                   "DP_RESET and SP_RESET released together");

    // Cut a transfer by chip select in mid-traffic and read at once
    note("chip select in mid-traffic");
    reg_write(REG_CTRL, RUN);
    u_spi.cut(8'h02, register_address(REG_SHIFT), 32'h1F, 30);
    reg_expect(REG_SHIFT, 0, '1, "SHIFT[0] after a write cut by chip select");
    u_spi.cut(8'h03, register_address(REG_ID), 0, 40);
    reg_expect(REG_CTRL, RUN, '1, "CTRL after a read cut by chip select");
    u_adc.stop();
    u_adc.wait_idle();
  endtask

  // Halt while streaming and resume
  task automatic run_halt();
    logic [31:0] value;
    logic [31:0] halted_count;
    int count_before;

    chip_reset(200.0, 0);
    #100;
    win_write(REGION_CF, 7, 32'h0BAD_F00D);
    reg_write(REG_PRESET, 32'($urandom_range(0, 32'hFFFFFF)));
    reg_write(REG_CTRL, RUN);
    u_checker.expect_any();
    u_adc.continuous = 1;

    // Stream until records flow, then clear RUN
    note("streaming from a preset");
    count_before = record_count;
    for (int i = 0; i < 40 && record_count < count_before + 4; i++)
      u_adc.wait_frames(1);
    if (record_count < count_before + 4)
      fail("no records after PRESET");
    #($urandom_range(0, 4000) * 1.0);
    reg_write(REG_CTRL, 0);
    wait_status(HALTED | FIFO_EMPTY, HALTED | FIFO_EMPTY, 20, "halt");
    #2000;
    u_checker.expect_none();
    reg_read(REG_COUNT, halted_count);
    note($sformatf("halted at count %h", halted_count));
    if (24'(halted_count[23:0] - u_checker.last_count) == 0 || u_checker.last_count - halted_count[23:0] < 24'h800000)
      fail($sformatf("last record count %h is not below COUNT %h", u_checker.last_count, halted_count));

    // Read the window and watch frames being discarded
    win_expect(REGION_CF, 7, 32'h0BAD_F00D, "window word while halted");
    u_adc.wait_frames(2);
    reg_expect(REG_COUNT, halted_count, '1, "COUNT while halted");

    // Resume without PRESET: no window may span the halt
    note("resuming");
    reg_write_at(REG_CTRL, RUN, mid_frame($realtime + u_spi.edge_offset(56)));
    u_checker.restart();
    u_adc.wait_frames(60);
    reg_read(REG_COUNT, value);
    if (int'(value - halted_count) < 59 || int'(value - halted_count) > 61)
      fail($sformatf("COUNT advanced by %0d over 60 frames", int'(value - halted_count)));
    u_checker.expect_any();
    count_before = record_count;
    for (int i = 0; i < 60 && record_count == count_before; i++)
      u_adc.wait_frames(1);
    if (record_count == count_before)
      fail("no records within 120 frames of resuming");
    else if (24'(record[119:96] - halted_count[23:0]) < 24'd78)
      fail($sformatf("first record after resuming ends at count %h, %0d frames after the halt", record[119:96],
                     24'(record[119:96] - halted_count[23:0])));

    // Halt again, PRESET while halted, resume with every scale armed
    note("PRESET while halted");
    reg_write(REG_CTRL, 0);
    wait_status(HALTED | FIFO_EMPTY, HALTED | FIFO_EMPTY, 20, "second halt");
    #2000;
    reg_write(REG_PRESET, 32'h0000_0F00);
    u_checker.restart();
    reg_write(REG_CTRL, RUN);
    count_before = record_count;
    for (int i = 0; i < 20 && record_count == count_before; i++)
      u_adc.wait_frames(1);
    if (record_count == count_before)
      fail("no records within 20 frames of resuming after PRESET");
    else if (record[119:96] < 24'h000F00 || record[119:96] > 24'h000F20)
      fail($sformatf("first record after PRESET has count %h", record[119:96]));
    u_adc.stop();
    u_adc.wait_idle();
    drain();
  endtask

  // RUN rise test levels, marks on y only
  localparam logic [15:0] RISE_X = 16'd1000;
  localparam logic [15:0] RISE_Y = 16'd700;
  localparam logic [15:0] RISE_Z = 16'd300;
  localparam int RISE_TRIALS = 12;
  localparam int RISE_FIRST_OFFSET = -7;

  function automatic logic [47:0] rise_set(input logic [15:0] y);
    return {RISE_X, y, RISE_Z};
  endfunction

  // Keep the source streaming steady sets
  task automatic rise_feed();
    for (int i = 0; i < 40; i++)
      u_adc.queue.push_back(rise_set(RISE_Y));
  endtask

  // Resume from a halt with edge 56 a number of core cycles after the handoff of a marked set, then halt in the
  // next frame. A followed trial sends a second marked set in that frame, a single trial leaves its slot empty.
  task automatic rise_trial(input int trial, input int offset, input bit followed, output bit taken,
                            output logic [23:0] next_count);
    logic [15:0] marker;
    logic [15:0] follower;
    logic [31:0] value;
    logic [31:0] word_before;
    logic [31:0] first_word;
    logic [31:0] second_word;
    logic [23:0] count_before;
    logic [23:0] count_after;
    realtime handoff;
    string what;
    int frames;
    int word;

    marker = 16'h1000 + 16'(trial);
    follower = 16'h2000 + 16'(trial);
    what = $sformatf("trial %0d, RUN at handoff %0d cycles", trial, offset);
    if (followed)
      what = {"followed ", what};

    // Read the counter and the y word that the next frame writes
    reg_read(REG_COUNT, value);
    count_before = value[23:0];
    word = 64 + int'(count_before % 64);
    win_read(REGION_DL, word, word_before);

    // Queue a set to discard and the marked set behind the frame in progress
    u_adc.wait_frames(1);
    u_adc.queue.delete();
    u_adc.queue.push_back(rise_set(RISE_Y));
    u_adc.queue.push_back(rise_set(marker));
    if (followed) begin
      u_adc.queue.push_back(rise_set(follower));
      rise_feed();
    end
    handoff = u_adc.handoff_time + 2.0 * FRAME_NS;

    // Resume near the marked handoff, halt mid-frame
    // An idle source restarts 128 ADC periods after the marked frame's start, which keeps the frame phase.
    fork
      begin
        if (!followed) begin
          wait_until(handoff + 111.5 * ADC_PERIOD_NS);
          rise_feed();
        end
      end
      begin
        reg_write_at(REG_CTRL, RUN, handoff + offset * clk_period);
        reg_write_at(REG_CTRL, 0, handoff + 1.45 * FRAME_NS);
      end
    join
    wait_status(HALTED | FIFO_EMPTY, HALTED | FIFO_EMPTY, 20, what);

    // Find the marked set in the delay line
    reg_read(REG_COUNT, value);
    count_after = value[23:0];
    win_read(REGION_DL, word, first_word);
    taken = first_word == {marker, 16'h0};
    frames = int'(taken) + int'(followed);
    if (followed) begin
      win_read(REGION_DL, 64 + int'((count_before + 24'(frames) - 24'd1) % 64), second_word);
      if (second_word != {follower, 16'h0})
        fail($sformatf("%s: the second set's y word %0d reads %h, expected %h", what,
                       64 + int'((count_before + 24'(frames) - 24'd1) % 64), second_word, {follower, 16'h0}));
    end else if (!taken && first_word != word_before) begin
      fail($sformatf("%s: y word %0d changed from %h to %h without the marked set", what, word, word_before,
                     first_word));
    end

    // Expect one count per set taken
    if (taken)
      note($sformatf("%s: marked set taken, COUNT %0d to %0d", what, count_before, count_after));
    else
      note($sformatf("%s: marked set discarded, COUNT %0d to %0d", what, count_before, count_after));
    next_count = count_before + 24'(frames);
    if (count_after != next_count)
      fail($sformatf("%s: COUNT went from %0d to %0d with %0d sets taken", what, count_before, count_after, frames));
  endtask

  // RUN set in the core cycle in which the frame control takes a sample set
  task automatic run_rise_take();
    logic [31:0] value;
    logic [63:0] sum;
    logic [23:0] count;
    longint product;
    int offset;
    int last_taken;
    int first_discarded;
    bit taken;

    chip_reset(200.0, 0);
    #100;
    u_adc.stop();
    u_adc.wait_idle();

    // Load one real tap per voice, no shift
    foreach (coefficients[i])
      coefficients[i] = '0;
    coefficients[0] = {4{16'h0001}};
    coefficients[64] = {4{16'h0001}};
    foreach (shifts[v])
      shifts[v] = '0;
    load_coefficients();
    note("coefficients loaded");

    // Fill the octave-0 delay line and windows
    // Every octave-0 window must start after 64 steady samples, at count 80 at the latest.
    reg_write(REG_CTRL, RUN);
    u_checker.restart();
    u_checker.expect_any();
    for (int i = 0; i < 3; i++)
      rise_feed();
    u_adc.wait_frames(84);
    reg_write_at(REG_CTRL, 0, mid_frame($realtime + u_spi.edge_offset(56)));
    wait_status(HALTED | FIFO_EMPTY, HALTED | FIFO_EMPTY, 40, "halt after the fill");
    reg_read(REG_COUNT, value);
    note($sformatf("filled, halted at COUNT %0d", value));
    u_checker.expect_none();

    // Sweep the rise over the take, one core cycle per trial
    // The last trial that takes the marked set has the rise in the take's cycle.
    last_taken = RISE_FIRST_OFFSET - 1;
    first_discarded = RISE_FIRST_OFFSET + RISE_TRIALS;
    for (int j = 0; j < RISE_TRIALS; j++) begin
      offset = RISE_FIRST_OFFSET + j;
      rise_trial(j, offset, 0, taken, count);
      if (taken)
        last_taken = offset;
      else if (first_discarded > offset)
        first_discarded = offset;
    end
    if (last_taken < RISE_FIRST_OFFSET || first_discarded >= RISE_FIRST_OFFSET + RISE_TRIALS
        || last_taken > first_discarded)
      fail($sformatf("the sweep from %0d to %0d cycles did not bracket the take (last taken %0d, first discarded %0d)",
                     RISE_FIRST_OFFSET, RISE_FIRST_OFFSET + RISE_TRIALS - 1, last_taken, first_discarded));

    // Repeat the rise in the take's cycle with a set following
    note($sformatf("take in the rise's cycle at %0d cycles, repeating it with a set following", last_taken));
    rise_trial(RISE_TRIALS, last_taken, 1, taken, count);
    if (!taken)
      fail($sformatf("followed trial at %0d cycles: the marked set is not in the delay line, though the sweep took it",
                     last_taken));

    // Check the octave-0 Sxx sums
    // With x steady in every delay-line word, each octave-0 sample adds (2 RISE_X)^2 once to each window.
    product = 4 * longint'(RISE_X) * longint'(RISE_X);
    for (int v = 0; v < VOICES; v++) begin
      longint samples_in;
      samples_in = longint'(24'(count - 24'd1 - 24'(2 * v + 1)) % 16) + 1;
      win_read(REGION_SM, 18 * v, value);
      sum[31:0] = value;
      win_read(REGION_SM, 18 * v + 1, value);
      sum[63:32] = value;
      if (sum != 64'(samples_in * product))
        fail($sformatf("SM0 Sxx of octave 0 voice %0d holds %0d, expected %0d samples of %0d up to count %0d", v,
                       $signed(sum), samples_in, product, count - 24'd1));
    end
    note("octave-0 Sxx sums read");

    // Stop the source
    u_adc.stop();
    u_adc.wait_idle();
    check_flags("rise_take");
  endtask

  // Records kept for window checks
  bit keep_headers = 0;
  logic [31:0] kept_headers[$];
  realtime kept_starts[$];

  always @(record_count)
    if (keep_headers) begin
      kept_headers.push_back(record[127:96]);
      kept_starts.push_back(record_start);
    end

  task automatic keep_records();
    kept_headers.delete();
    kept_starts.delete();
    keep_headers = 1;
  endtask

  // Window ends in record order
  function automatic void window_ends(input logic [23:0] first, input int frames, ref logic [31:0] ends[$]);
    logic [23:0] count;
    int phase;
    ends.delete();
    for (int k = 0; k < frames; k++) begin
      count = first + 24'(k);
      for (int o = 0; o < 8; o++) begin
        if (o > 0 && (count & ((24'(1) << o) - 24'(1))) != (24'(1) << (o - 1)))
          continue;
        phase = (int'(4'(count >> o)) + 32 - 3 * o) % 16;
        if (phase % 2 == 0 && phase / 2 < VOICES)
          ends.push_back({3'(o), 3'(phase / 2), 2'b00, count});
      end
    end
  endfunction

  // Expect one record per window end and no other
  task automatic check_window_ends(input logic [23:0] first, input int frames, input string what);
    logic [31:0] ends[$];
    bit matched[$];
    bit seen_scale[8][8];
    string window;
    string mark;
    string line;
    int octave;
    int voice;
    int found;
    int sent;

    window_ends(first, frames, ends);
    foreach (kept_headers[i])
      matched.push_back(0);
    foreach (seen_scale[o, v])
      seen_scale[o][v] = 0;
    sent = 0;
    line = "";
    foreach (ends[e]) begin
      octave = ends[e][31:29];
      voice = ends[e][28:26];
      window = seen_scale[octave][voice] ? "later" : "first";
      found = -1;
      foreach (kept_headers[i])
        if (found < 0 && !matched[i] && (kept_headers[i] & 32'hFCFF_FFFF) == ends[e])
          found = i;
      if (found >= 0) begin
        matched[found] = 1;
        sent++;
      end else begin
        fail($sformatf("%s: no record for the %s window of octave %0d voice %0d, ending at count %h", what, window,
                       octave, voice, ends[e][23:0]));
      end
      if (!seen_scale[octave][voice]) begin
        mark = found >= 0 ? "" : "(missing)";
        line = {line, $sformatf(" %0d.%0d@%h%s", octave, voice, ends[e][23:0], mark)};
      end
      seen_scale[octave][voice] = 1;
    end
    foreach (kept_headers[i])
      if (!matched[i])
        fail($sformatf("%s: record of octave %0d voice %0d at count %h, where no window ends", what,
                       kept_headers[i][31:29], kept_headers[i][28:26], kept_headers[i][23:0]));
    note($sformatf("%s: %0d of %0d window ends sent, %0d records; first windows (octave.voice@count):%s", what,
                   sent, ends.size(), kept_headers.size(), line));
  endtask

  // Frames after a PRESET
  task automatic preset_frames(input logic [23:0] preset, input int frames, input realtime start, input string what);
    wait_until(start);
    for (int i = 0; i < frames; i++)
      u_adc.queue.push_back(u_adc.random_set());
    u_adc.wait_frames(frames);
    note($sformatf("%s: %0d frames sent, %0d records", what, frames, kept_headers.size()));
    drain();
    keep_headers = 0;
    reg_expect(REG_COUNT, {8'h00, preset + 24'(frames)}, '1, {what, ": COUNT after the frames"});
    check_flags(what);
    check_window_ends(preset, frames, what);
  endtask

  // PRESET while running and idle
  task automatic preset_idle(input logic [23:0] preset, input int lead_frames, input int settle, input int delay);
    realtime write_time;
    string what;

    what = $sformatf("PRESET %h while running", preset);

    // Clear the counter and armed bits
    datapath_quiet = 1;
    reg_write(REG_CTRL, RUN | DP_RESET);
    reg_write(REG_CTRL, RUN);
    datapath_quiet = 0;
    u_checker.restart();
    u_checker.expect_none();
    keep_records();

    // Send a few frames
    for (int i = 0; i < lead_frames; i++)
      u_adc.queue.push_back(u_adc.random_set());
    u_adc.wait_frames(lead_frames);

    // Write PRESET with RUN still set, after the smoothing has finished the last frame, about 650 core cycles
    // after its handoff. With the ADC stopped, the lanes and the smoothing stay idle until the next frame.
    write_time = u_adc.handoff_time + settle * clk_period;
    reg_write_at(REG_PRESET, {8'h00, preset}, write_time);
    u_checker.expect_any();
    note($sformatf("%s: written %0d core cycles after the handoff of frame %0d", what, settle, lead_frames - 1));
    note($sformatf("%s: frames from %0d core cycles after the write", what, delay));
    preset_frames(preset, 60, write_time + delay * clk_period, what);
  endtask

  // PRESET between RUN clear and HALTED
  task automatic preset_halting(input logic [23:0] preset);
    localparam int LAST = 98;
    realtime handoff;
    realtime write_time;
    realtime latency;
    realtime least;
    int base;
    int count;
    int found;
    string what;

    what = $sformatf("PRESET %h before HALTED", preset);

    // Resume without a preset
    datapath_quiet = 1;
    reg_write(REG_CTRL, DP_RESET);
    reg_write(REG_CTRL, RUN);
    datapath_quiet = 0;
    u_checker.restart();
    u_checker.expect_any();
    keep_records();
    base = u_adc.frames_done;
    u_adc.continuous = 1;

    // Time the first octave-0 records
    u_adc.wait_frames(LAST - 1);
    least = 1.0e9;
    foreach (kept_headers[i]) begin
      count = int'(kept_headers[i][23:0]);
      latency = (kept_starts[i] - u_adc.handoffs[base + count]) / clk_period;
      if (latency < least)
        least = latency;
    end
    note($sformatf("%s: %0d records after resuming, the earliest %0.0f core cycles after its handoff", what,
                   kept_headers.size(), least));
    if (kept_headers.size() == 0) begin
      fail($sformatf("%s: no record within %0d frames of resuming", what, LAST - 1));
      return;
    end

    // Frame LAST closes an armed octave-0 window, so the eigen engine keeps HALTED at 0 until its record is in
    // the output FIFO. Clear RUN a few cycles into the frame, and write PRESET 100 cycles before the record
    // reaches the port but after the smoothing, which ends about 650 cycles after the handoff.
    handoff = u_adc.handoff_time + 2.0 * FRAME_NS;
    write_time = handoff + (least - 100.0) * clk_period;
    if (write_time < handoff + 720.0 * clk_period) begin
      fail($sformatf("%s: records come %0.0f core cycles after their handoff, too soon to write after the smoothing",
                     what, least));
      return;
    end
    reg_write_at(REG_CTRL, 0, handoff + 40.0 * clk_period);
    reg_write_at(REG_PRESET, {8'h00, preset}, write_time);
    note($sformatf("%s: RUN cleared 40 and PRESET written %0.0f core cycles after the handoff of frame %0d", what,
                   (write_time - handoff) / clk_period, LAST));
    wait_status(HALTED | FIFO_EMPTY, HALTED | FIFO_EMPTY, 10, what);

    // Expect frame LAST's record well after the write
    found = -1;
    foreach (kept_headers[i])
      if (kept_headers[i][23:0] == 24'(LAST))
        found = i;
    if (found < 0)
      fail($sformatf("%s: no record for frame %0d, which RUN was cleared in", what, LAST));
    else if (kept_starts[found] < write_time + 50.0 * clk_period)
      fail($sformatf("%s: the record of frame %0d reached the port only %0.0f core cycles after the write", what,
                     LAST, (kept_starts[found] - write_time) / clk_period));
    reg_expect(REG_COUNT, {8'h00, preset}, '1, {what, ": COUNT while halted"});

    // Set RUN and send the frames
    u_adc.stop();
    u_adc.wait_idle();
    u_checker.restart();
    keep_records();
    reg_write(REG_CTRL, RUN);
    preset_frames(preset, 60, $realtime, what);
  endtask

  // PRESET with the smoothing idle
  task automatic run_preset_running();
    bit ok;

    // Load the stream case's coefficients from reset
    load_case("stream", ok);
    if (!ok)
      return;
    u_adc.stop();
    u_adc.wait_idle();
    chip_reset(200.0, 0);
    #100;
    load_coefficients();
    note("coefficients loaded");

    // Write PRESET running, then halting
    preset_idle(24'h39FD7A, 1, 1000, 0);
    preset_idle(24'hFFFFD6, 6, 3000, 4000);
    preset_halting(24'hA6F28D);
  endtask

  // Expected MBIST result of the stuck cell given by plusargs
  task automatic stuck_cell(output bit faulty, output int pass, output int macro, output int address,
                            output int element, output logic [63:0] syndrome);
    string sizes[9] = '{"512x32", "512x32", "512x32", "512x32", "64x64", "64x64", "256x64", "256x64", "256x32"};
    string size;
    int stuck_bit;
    int stuck_value;
    int turn;

    faulty = $value$plusargs("stuck=%s", size);
    address = 0;
    stuck_bit = 0;
    stuck_value = 1;
    turn = 0;
    void'($value$plusargs("stuck_address=%d", address));
    void'($value$plusargs("stuck_bit=%d", stuck_bit));
    void'($value$plusargs("stuck_value=%d", stuck_value));
    void'($value$plusargs("stuck_turn=%d", turn));
    case (size)
      "512x32": macro = 0;
      "64x64": macro = 4;
      "256x64": macro = 6;
      default: macro = 8;
    endcase
    element = stuck_value != 0 ? 1 : 2;
    syndrome = 64'h1 << stuck_bit;

    // Find the macro and pass of a fault placed by session number
    pass = 0;
    if (faulty && turn > 0) begin
      macro = (turn - 1) % 9;
      pass = (turn - 1) / 9 + 1;
      if (sizes[macro] != size)
        fail($sformatf("March C session %0d tests a %s macro, not %s", turn, sizes[macro], size));
    end
  endtask

  // March C through rst_n with bist_en high, the pass numbered from 1 in the run
  task automatic mbist_pass(input int pass, output bit expect_fail);
    realtime start;
    real cycles;
    bit faulty;
    int fault_pass;
    int macro;
    int address;
    int element;
    logic [63:0] syndrome;

    stuck_cell(faulty, fault_pass, macro, address, element, syndrome);
    expect_fail = faulty && (fault_pass == 0 || fault_pass == pass);
    mbist_expected = 1;
    rst_n = 1'b0;
    receiver_active = 1'b0;
    bist_en = 1'b1;
    #250;
    rst_n = 1'b1;
    start = $realtime;
    fork
      begin
        wait_cycles(6);
        receiver_active = 1'b1;
      end
    join_none

    // Check the mode and the refused window while March C runs
    note(expect_fail ? $sformatf("MBIST pass %0d running, expecting a fail in macro %0d", pass, macro)
                     : $sformatf("MBIST pass %0d running", pass));
    reg_expect(REG_STATUS, MBIST_MODE, MBIST_MODE | MBIST_DONE, "STATUS in MBIST");
    win_expect(REGION_DL, 0, 0, "window read in MBIST");
    reg_expect(REG_FLAGS, WINDOW_REFUSED, WINDOW_REFUSED, "FLAGS.WINDOW in MBIST");

    // Wait for done on scan_out[0]
    fork
      wait (scan_out[0] === 1'b1);
      #(60000.0 * clk_period);
    join_any
    disable fork;
    cycles = ($realtime - start) / clk_period;
    note($sformatf("MBIST done after %0.0f core cycles", cycles));
    if (scan_out[0] !== 1'b1)
      fail("MBIST not done within 60,000 core cycles");
    else if (cycles < 29440.0 || cycles > 50000.0)
      fail($sformatf("MBIST took %0.0f core cycles", cycles));
    if (scan_out[1] !== expect_fail)
      fail($sformatf("scan_out[1] is %b", scan_out[1]));
    reg_expect(REG_STATUS, MBIST_MODE | MBIST_DONE | (expect_fail ? MBIST_FAIL : 0),
               MBIST_MODE | MBIST_DONE | MBIST_FAIL, "STATUS after MBIST");
    if (!expect_fail) begin
      reg_expect(REG_MBIST_STAT, 32'h1, '1, "MBIST_STAT after a pass");
      reg_expect(REG_MBIST_SYN0, 0, '1, "MBIST_SYN0 after a pass");
      reg_expect(REG_MBIST_SYN1, 0, '1, "MBIST_SYN1 after a pass");
    end else begin
      reg_expect(REG_MBIST_STAT, {14'h0, 3'(element), 9'(address), 4'(macro), 2'b11}, '1, "MBIST_STAT after a fail");
      reg_expect(REG_MBIST_SYN0, syndrome[31:0], '1, "MBIST_SYN0 after a fail");
      reg_expect(REG_MBIST_SYN1, syndrome[63:32], '1, "MBIST_SYN1 after a fail");
    end
  endtask

  // Leave MBIST, reload and stream
  task automatic run_mbist();
    bit ok;
    bit failed;
    int frames;

    load_case("stream", ok);
    chip_reset(200.0, 0);
    #100;
    mbist_pass(1, failed);

    // Leave through rst_n with bist_en low
    note("leaving MBIST");
    chip_reset(250.0, 0);
    mbist_expected = 0;
    #100;
    reg_expect(REG_STATUS, HALTED | FIFO_EMPTY, '1, "STATUS after leaving MBIST");
    reg_expect(REG_MBIST_STAT, 0, '1, "MBIST_STAT after leaving MBIST");
    for (int m = 0; m < 9; m++)
      win_expect(m + 1, 3, 0, "word after March C");
    if (!ok)
      return;

    // Reload the coefficients and check the first records of the stream case
    frames = 120;
    void'($value$plusargs("frames=%d", frames));
    if (frames > case_frames)
      frames = case_frames;
    start_case(frames);
    note($sformatf("streaming %0d frames after MBIST", frames));
    send_case_frames(frames);
    drain();
    check_flags("stream after MBIST");

    // Enter MBIST again, where +stuck_turn may place a fault
    mbist_pass(2, failed);
  endtask

  task automatic run_mbist_fault();
    bit failed;

    chip_reset(200.0, 0);
    #100;
    mbist_pass(1, failed);
    if (!failed)
      fail("no stuck cell in the first MBIST pass");
  endtask

  // Watchdog
  initial begin
    realtime limit;
    limit = 20.0e6;
    void'($value$plusargs("limit_ns=%f", limit));
    #(limit);
    fail($sformatf("watchdog expired after %0.0f ns", limit));
    $display("BENCH FAIL %s", test);
    $finish;
  end

  // Main sequence
  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "stream";
    note($sformatf("test %s, seed %0d, clk %0.3f ns, %0d voices", test, seed, clk_period, VOICES));
    #($urandom_range(200, 900) * 1.0);

    case (test)
      "workload": run_workload();
      "stream": run_stream();
      "registers": run_registers();
      "resets": run_resets();
      "halt": begin
        run_halt();
        run_preset_running();
        run_rise_take();
        run_shift_pass();
      end
      "rise_take": run_rise_take();
      "preset_running": run_preset_running();
      "preset7": run_preset7();
      "mbist": run_mbist();
      "mbist_fault": run_mbist_fault();
      "clip": run_case("clip", -1);
      "edges": run_case("edges", -1);
      "dense": run_dense();
      "shift_pass": run_shift_pass();
      default: fail("unknown test");
    endcase

    errors += u_spi.errors + u_receiver.errors + u_checker.errors;
    note($sformatf("%0d SPI transfers, %0d records, %0d errors", u_spi.transfers, record_count, errors));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test, errors);
    $finish;
  end

endmodule
