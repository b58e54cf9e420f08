// Frame control

module frame_ctrl
  import coastline_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          dp_rst_n,
  input  logic                          dp_reset,
  input  logic                          mbist_mode,

  // sample port handshake
  input  logic                          sp_toggle,
  input  logic [AXES-1:0][15:0]         sp_sample,

  // register controls
  input  logic                          run,
  input  logic                          preset,
  input  logic [COUNT_BITS-1:0]         preset_value,
  input  logic [UNITS-2:0]              occ_clear,

  // unit activity
  input  logic                          sched_busy,
  input  logic [3:0]                    dl_busy,
  input  logic                          dec_busy,
  input  logic                          smooth_start,
  input  logic [1:0]                    sm_busy,
  input  logic [1:0]                    sm_overrun,
  input  logic                          smooth_idle,
  input  logic                          eigen_idle,
  input  logic                          eigen_rec_valid,

  // frame to the scheduler and smoothing
  output logic                          frame_start,
  output logic [COUNT_BITS-1:0]         frame_count,
  output logic [2:0]                    frame_octave,
  output logic [5:0]                    frame_index,
  output logic [AXES-1:0][15:0]         frame_sample,
  output logic                          full_first,
  output logic                          full_second,
  output logic                          arm_all,
  output logic                          disarm_all,

  // status
  output logic                          halted,
  output logic [COUNT_BITS-1:0]         count,
  output logic [UNITS-2:0][OCC_BITS-1:0] occ,
  output logic [UNITS-2:0]              overrun,

  // clock gate enables
  output logic                          gate_frame,
  output logic                          gate_memory,
  output logic                          gate_smooth
);

  localparam logic [6:0] FULL = 7'd64;

  logic                    toggle_sync;
  logic                    toggle_seen;
  logic                    arrival;
  logic                    accepting;
  logic                    take;
  logic                    run_q;
  logic                    run_rise;
  logic                    preset_held;
  logic [OCTAVES-1:0][6:0] valid_count;
  logic [OCTAVES-1:0][6:0] base_count;
  logic [2:0]              octave_next;
  logic [6:0]              first_next;
  logic [6:0]              second_next;
  logic                    second_valid;
  logic [6:0]              parent_count;
  logic [5:0]              shifted_count;
  logic [UNITS-2:0]        unit_busy;
  logic [UNITS-2:0]        unit_used;
  logic [OCC_BITS-1:0]     frame_elapsed;
  logic [OCC_BITS-1:0]     smooth_elapsed;
  logic [OCC_BITS-1:0]     frame_candidate;
  logic [OCC_BITS-1:0]     smooth_candidate;

  // synchronize the sample port toggle
  sync_2ff #(
    .WIDTH(1)
  ) u_sync_toggle (
    .clk(clk),
    .rst_n(rst_n),
    .d(sp_toggle),
    .q(toggle_sync)
  );

  // follow the toggle on every arrival
  // The copy sees only rst_n and follows while halted or in datapath reset, so a release never takes a stale or repeated set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= toggle_sync;
    end
  end

  assign arrival = toggle_sync != toggle_seen;
  assign accepting = run && !dp_reset && !mbist_mode;
  assign take = arrival && accepting && !sched_busy && !frame_start;

  // find the frame's second octave
  always_comb begin
    octave_next = 3'd0;
    for (int o = 7; o >= 1; o--) begin
      if (count[o-1]) begin
        octave_next = 3'(o);
      end
    end
  end

  assign shifted_count = 6'(count >> octave_next);

  // update the valid counts
  // A take in the cycle of the RUN rise starts from the cleared counts.
  assign base_count = disarm_all ? '0 : valid_count;

  always_comb begin
    parent_count = base_count[0];
    for (int o = 1; o < OCTAVES; o++) begin
      if (octave_next == 3'(o)) begin
        parent_count = base_count[o-1];
      end
    end
  end

  assign first_next = (base_count[0] == FULL) ? FULL : base_count[0] + 7'd1;
  assign second_valid = parent_count >= 7'd11;

  always_comb begin
    second_next = 7'd0;
    for (int o = 1; o < OCTAVES; o++) begin
      if (octave_next == 3'(o) && second_valid) begin
        second_next = (base_count[o] == FULL) ? FULL : base_count[o] + 7'd1;
      end
    end
  end

  // detect a resumed run
  assign run_rise = run && !run_q;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      run_q <= 1'b0;
      preset_held <= 1'b0;
    end else begin
      run_q <= run;
      if (run_rise) begin
        preset_held <= 1'b0;
      end else if (preset && !run) begin
        preset_held <= 1'b1;
      end
    end
  end

  assign arm_all = preset;
  assign disarm_all = run_rise && !preset_held && !preset;

  // take a frame
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      count <= '0;
      valid_count <= '0;
      frame_start <= 1'b0;
      frame_count <= '0;
      frame_octave <= 3'd0;
      frame_index <= 6'd0;
      frame_sample <= '0;
      full_first <= 1'b0;
      full_second <= 1'b0;
    end else begin
      frame_start <= take;
      if (preset) begin
        count <= preset_value;
        for (int o = 0; o < OCTAVES; o++) begin
          valid_count[o] <= FULL;
        end
      end else begin
        if (disarm_all) begin
          valid_count <= '0;
        end
        if (take) begin
          count <= count + 1'b1;
          valid_count[0] <= first_next;
          for (int o = 1; o < OCTAVES; o++) begin
            if (octave_next == 3'(o)) begin
              valid_count[o] <= second_next;
            end
          end
        end
      end
      if (take) begin
        frame_count <= count;
        frame_octave <= octave_next;
        frame_index <= shifted_count;
        frame_sample <= sp_sample;
        full_first <= first_next == FULL;
        full_second <= second_next == FULL;
      end
    end
  end

  // measure unit occupancy
  assign unit_busy = {dec_busy, sm_busy, dl_busy, sched_busy};

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      frame_elapsed <= '0;
      smooth_elapsed <= '0;
      unit_used <= '0;
    end else begin
      if (frame_start) begin
        frame_elapsed <= OCC_BITS'(1);
        unit_used[4:0] <= '0;
        unit_used[7] <= 1'b0;
      end else if (frame_elapsed != '1) begin
        frame_elapsed <= frame_elapsed + 1'b1;
      end
      if (smooth_start) begin
        smooth_elapsed <= OCC_BITS'(1);
      end else if (smooth_elapsed != '1) begin
        smooth_elapsed <= smooth_elapsed + 1'b1;
      end
      for (int u = 0; u < UNITS - 1; u++) begin
        if (unit_busy[u]) begin
          unit_used[u] <= 1'b1;
        end
      end
    end
  end

  // keep the largest occupancy per unit
  // Frame units count from the frame start, smoothing ports from the smoothing start, both inclusive.
  assign frame_candidate = (frame_elapsed == '1) ? frame_elapsed : frame_elapsed + 1'b1;
  assign smooth_candidate = (smooth_elapsed == '1) ? smooth_elapsed : smooth_elapsed + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occ <= '0;
    end else begin
      for (int u = 0; u < UNITS - 1; u++) begin
        if (occ_clear[u]) begin
          occ[u] <= '0;
        end else if (unit_busy[u] && (u == UNIT_SM0 || u == UNIT_SM1)) begin
          if (smooth_candidate > occ[u]) begin
            occ[u] <= smooth_candidate;
          end
        end else if (unit_busy[u]) begin
          if (frame_candidate > occ[u]) begin
            occ[u] <= frame_candidate;
          end
        end
      end
    end
  end

  // flag a sample set that finds its units busy
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      overrun <= '0;
    end else begin
      overrun <= '0;
      if (arrival && accepting && (sched_busy || frame_start)) begin
        overrun[UNIT_LANES] <= 1'b1;
        overrun[UNIT_DL0 +: 4] <= unit_used[UNIT_DL0 +: 4];
        overrun[UNIT_DECIMATOR] <= unit_used[UNIT_DECIMATOR];
      end
      overrun[UNIT_SM0] <= sm_overrun[0];
      overrun[UNIT_SM1] <= sm_overrun[1];
    end
  end

  // report halted once every started piece of work is done
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      halted <= 1'b0;
    end else begin
      halted <= !run && !sched_busy && !frame_start && smooth_idle && eigen_idle && !eigen_rec_valid;
    end
  end

  // enable the unit clocks
  assign gate_frame = take || frame_start || sched_busy;
  assign gate_memory = gate_frame || halted || mbist_mode;
  assign gate_smooth = gate_frame || !smooth_idle || halted || mbist_mode || arm_all || disarm_all;

endmodule
