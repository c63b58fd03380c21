// ============================================================================
// part_fft.sv    Behavioural engine stand-in for the partition test
// ============================================================================

// Computes each 64-point frame at once and replays it after a fixed
// latency, in the order that the frame asked for.
module part_fft (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_inverse,
  input  logic [0:0]  in_order,
  input  logic [31:0] in_lane0,
  input  logic [31:0] in_lane1,
  output logic        out_valid,
  output logic        out_first,
  output logic [31:0] out_lane0,
  output logic [31:0] out_lane1
);

  localparam int RING = 512;

  int latency = 150;

  initial begin
    void'($value$plusargs("fft_latency=%d", latency));
  end

  // ==========================================================================
  // FFT64 arithmetic
  // ==========================================================================

  int twiddle_cos [64];
  int twiddle_sin [64];

  function automatic int round_away(real value);
    real magnitude;
    magnitude = (value < 0.0) ? -value : value;
    round_away = int'($floor(magnitude + 0.5));
    if (value < 0.0) begin
      round_away = -round_away;
    end
  endfunction

  initial begin
    for (int m = 0; m < 64; m++) begin
      twiddle_cos[m] = round_away(16384.0 * $cos(2.0 * 3.14159265358979323846 * m / 64.0));
      twiddle_sin[m] = round_away(-16384.0 * $sin(2.0 * 3.14159265358979323846 * m / 64.0));
    end
  end

  function automatic longint sat16(longint value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32768) begin
      return -32768;
    end
    return value;
  endfunction

  // Halving rounds half to even, longer shifts add half
  function automatic longint round_shift(longint value, int shift);
    if (shift == 1) begin
      value = (value + ((value >>> 1) & longint'(1))) >>> 1;
    end else if (shift > 1) begin
      value = (value + (longint'(1) << (shift - 1))) >>> shift;
    end
    return sat16(value);
  endfunction

  function automatic int bitrev6(int index);
    int result;
    result = 0;
    for (int b = 0; b < 6; b++) begin
      result |= ((index >> b) & 1) << (5 - b);
    end
    return result;
  endfunction

  task automatic fft64(inout longint re [64], inout longint im [64], input bit inverse);
    int     shifts [6];
    longint a_re [64];
    longint a_im [64];
    longint x_re [4];
    longint x_im [4];
    longint y_re [4];
    longint y_im [4];
    longint s0r, s0i, d0r, d0i, s1r, s1i, d1r, d1i, tr, ti;
    int     length, quarter, e, m, s;
    if (inverse) begin
      shifts = '{1, 0, 0, 0, 0, 0};
      for (int i = 0; i < 64; i++) begin
        a_re[i] = im[i];
        a_im[i] = re[i];
      end
    end else begin
      shifts = '{0, 1, 1, 1, 1, 1};
      for (int i = 0; i < 64; i++) begin
        a_re[i] = re[i];
        a_im[i] = im[i];
      end
    end
    for (int t = 0; t < 3; t++) begin
      length  = 64 >> (2 * t);
      quarter = length / 4;
      for (int b = 0; b < 64; b += length) begin
        for (int n = 0; n < quarter; n++) begin
          for (int k = 0; k < 4; k++) begin
            x_re[k] = a_re[b + n + k * quarter];
            x_im[k] = a_im[b + n + k * quarter];
          end
          s   = shifts[2 * t];
          s0r = round_shift(x_re[0] + x_re[2], s);
          s0i = round_shift(x_im[0] + x_im[2], s);
          d0r = round_shift(x_re[0] - x_re[2], s);
          d0i = round_shift(x_im[0] - x_im[2], s);
          s1r = round_shift(x_re[1] + x_re[3], s);
          s1i = round_shift(x_im[1] + x_im[3], s);
          d1r = round_shift(x_re[1] - x_re[3], s);
          d1i = round_shift(x_im[1] - x_im[3], s);
          s   = shifts[2 * t + 1];
          y_re[0] = round_shift(s0r + s1r, s);
          y_im[0] = round_shift(s0i + s1i, s);
          y_re[1] = round_shift(s0r - s1r, s);
          y_im[1] = round_shift(s0i - s1i, s);
          y_re[2] = round_shift(d0r + d1i, s);
          y_im[2] = round_shift(d0i - d1r, s);
          y_re[3] = round_shift(d0r - d1i, s);
          y_im[3] = round_shift(d0i + d1r, s);
          if (t < 2) begin
            for (int k = 1; k < 4; k++) begin
              e  = (k == 1) ? 2 * n : (k == 2) ? n : 3 * n;
              m  = (e * (64 / length)) % 64;
              tr = sat16((y_re[k] * twiddle_cos[m] - y_im[k] * twiddle_sin[m] + 8192) >>> 14);
              ti = sat16((y_re[k] * twiddle_sin[m] + y_im[k] * twiddle_cos[m] + 8192) >>> 14);
              y_re[k] = tr;
              y_im[k] = ti;
            end
          end
          for (int k = 0; k < 4; k++) begin
            a_re[b + n + k * quarter] = y_re[k];
            a_im[b + n + k * quarter] = y_im[k];
          end
        end
      end
    end
    for (int k = 0; k < 64; k++) begin
      if (inverse) begin
        re[k] = a_im[bitrev6(k)];
        im[k] = a_re[bitrev6(k)];
      end else begin
        re[k] = a_re[bitrev6(k)];
        im[k] = a_im[bitrev6(k)];
      end
    end
  endtask

  // ==========================================================================
  // Frame capture and replay
  // ==========================================================================

  longint      cycle;
  longint      frame_start;
  int          fill;
  bit          frame_inverse;
  bit          frame_order;
  longint      lane_re [2][64];
  longint      lane_im [2][64];
  bit          ring_valid [RING];
  bit          ring_first [RING];
  logic [31:0] ring_lane0 [RING];
  logic [31:0] ring_lane1 [RING];

  function automatic int frequency(int step, bit mirrored);
    int half;
    if (!mirrored) begin
      return step;
    end
    half = step / 2;
    if (step % 2 == 0) begin
      return half;
    end
    return (half == 0) ? 32 : 64 - half;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      cycle     <= 0;
      fill      <= 0;
      out_valid <= 1'b0;
      out_first <= 1'b0;
      for (int i = 0; i < RING; i++) begin
        ring_valid[i] = 1'b0;
      end
    end else begin
      int slot;
      slot      = int'(cycle % RING);
      out_valid <= ring_valid[slot];
      out_first <= ring_first[slot];
      out_lane0 <= ring_lane0[slot];
      out_lane1 <= ring_lane1[slot];
      ring_valid[slot] = 1'b0;
      cycle <= cycle + 1;
      if (in_valid) begin
        int index;
        index = in_first ? 0 : fill;
        if (in_first) begin
          frame_start   = cycle;
          frame_inverse = in_inverse;
          frame_order   = in_order[0];
        end
        lane_re[0][index] = longint'($signed(in_lane0[15:0]));
        lane_im[0][index] = longint'($signed(in_lane0[31:16]));
        lane_re[1][index] = longint'($signed(in_lane1[15:0]));
        lane_im[1][index] = longint'($signed(in_lane1[31:16]));
        fill <= index + 1;
        if (index == 63) begin
          for (int l = 0; l < 2; l++) begin
            longint re [64];
            longint im [64];
            re = lane_re[l];
            im = lane_im[l];
            fft64(re, im, frame_inverse);
            lane_re[l] = re;
            lane_im[l] = im;
          end
          for (int k = 0; k < 64; k++) begin
            int f;
            int target;
            f      = frequency(k, frame_order);
            target = int'((frame_start + latency + k) % RING);
            if (ring_valid[target]) begin
              $error("part_fft stand-in: output schedule collision");
            end
            ring_valid[target] = 1'b1;
            ring_first[target] = (k == 0);
            ring_lane0[target] = {lane_im[0][f][15:0], lane_re[0][f][15:0]};
            ring_lane1[target] = {lane_im[1][f][15:0], lane_re[1][f][15:0]};
          end
        end
      end
    end
  end

  logic unused_enable;
  assign unused_enable = enable;

endmodule
