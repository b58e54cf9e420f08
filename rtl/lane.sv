// Wavelet lane

module lane
  import coastline_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [16:0] spine,
  input  logic               spine_valid,
  input  logic               spine_first,
  input  logic               spine_last,
  input  logic [11:0]        coef,
  input  logic [4:0]         shift,
  output logic               result_valid,
  output logic [15:0]        result_re,
  output logic [15:0]        result_im,
  output logic               saturated
);

  logic signed [16:0] in_spine;
  logic signed [11:0] in_coef;
  logic               in_valid;
  logic               in_first;
  logic               in_last;
  logic signed [22:0] partial_high;
  logic signed [22:0] partial_low;
  logic               partial_valid;
  logic               partial_first;
  logic               partial_last;
  logic signed [28:0] product;
  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic signed [34:0] accumulator_new;
  logic signed [34:0] accumulator_old;
  logic signed [34:0] accumulator_next;
  logic               closing;
  logic signed [34:0] final_re;
  logic signed [34:0] final_im;
  logic               final_valid;
  logic signed [35:0] bias;
  logic signed [35:0] rounded_re;
  logic signed [35:0] rounded_im;
  logic               rounded_valid;
  logic [4:0]         rounded_shift;
  logic signed [35:0] shifted_re;
  logic signed [35:0] shifted_im;
  logic               shifted_valid;
  logic               clip_re;
  logic               clip_im;

  // register the spine and coefficient at the lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_spine <= '0;
      in_coef <= '0;
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_last <= 1'b0;
    end else begin
      in_spine <= spine;
      in_coef <= coef;
      in_valid <= spine_valid;
      in_first <= spine_first;
      in_last <= spine_last;
    end
  end

  // multiply by the upper and lower coefficient halves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_high <= '0;
      partial_low <= '0;
      partial_valid <= 1'b0;
      partial_first <= 1'b0;
      partial_last <= 1'b0;
    end else begin
      partial_high <= in_spine * $signed(in_coef[11:6]);
      partial_low <= in_spine * $signed({1'b0, in_coef[5:0]});
      partial_valid <= in_valid;
      partial_first <= in_first;
      partial_last <= in_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
    end else begin
      product <= (29'(partial_high) <<< 6) + 29'(partial_low);
      product_valid <= partial_valid;
      product_first <= partial_first;
      product_last <= partial_last;
    end
  end

  // accumulate real and imaginary products in turn
  // The two accumulators rotate every product, so the adder always reads the one written two cycles before.
  assign accumulator_next = (product_first ? 35'sd0 : accumulator_old) + 35'(product);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_new <= '0;
      accumulator_old <= '0;
      closing <= 1'b0;
    end else begin
      closing <= product_valid && product_last;
      if (product_valid) begin
        accumulator_new <= accumulator_next;
        accumulator_old <= accumulator_new;
      end
    end
  end

  // take the finished sums before the next pass overwrites them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_re <= '0;
      final_im <= '0;
      final_valid <= 1'b0;
    end else begin
      final_valid <= closing;
      if (closing) begin
        final_re <= accumulator_old;
        final_im <= accumulator_new;
      end
    end
  end

  // round, shift and saturate
  // The shift that set the bias travels with the rounded sums, so one pass uses one shift.
  always_comb begin
    bias = '0;
    if (shift != 5'd0) begin
      bias[6'(shift) - 6'd1] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rounded_re <= '0;
      rounded_im <= '0;
      rounded_valid <= 1'b0;
      rounded_shift <= 5'd0;
    end else begin
      rounded_re <= 36'(final_re) + bias;
      rounded_im <= 36'(final_im) + bias;
      rounded_valid <= final_valid;
      rounded_shift <= shift;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shifted_re <= '0;
      shifted_im <= '0;
      shifted_valid <= 1'b0;
    end else begin
      shifted_re <= rounded_re >>> rounded_shift;
      shifted_im <= rounded_im >>> rounded_shift;
      shifted_valid <= rounded_valid;
    end
  end

  assign clip_re = shifted_re > 36'sd32767 || shifted_re < -36'sd32768;
  assign clip_im = shifted_im > 36'sd32767 || shifted_im < -36'sd32768;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_re <= '0;
      result_im <= '0;
      saturated <= 1'b0;
    end else begin
      result_valid <= shifted_valid;
      saturated <= shifted_valid && (clip_re || clip_im);
      if (shifted_valid) begin
        if (!clip_re) begin
          result_re <= shifted_re[15:0];
        end else if (shifted_re[35]) begin
          result_re <= 16'h8000;
        end else begin
          result_re <= 16'h7FFF;
        end
        if (!clip_im) begin
          result_im <= shifted_im[15:0];
        end else if (shifted_im[35]) begin
          result_im <= 16'h8000;
        end else begin
          result_im <= 16'h7FFF;
        end
      end
    end
  end

endmodule
