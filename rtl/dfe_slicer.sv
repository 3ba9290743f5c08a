// Nearest odd level and error of one soft symbol component, judged on its sum in carry-save form.
module dfe_slicer #(
  parameter int W = 25                        // width of v = total >>> 14
) (
  input  logic [1:0][W+13:0] rows,            // total = rows[0] + rows[1]
  input  logic               negative,        // sign of the total
  input  logic [1:0]         constellation,   // 0 QPSK .. 3 256-QAM
  input  logic [6:0][20:0]   bounds,          // bounds[k-1] = 2kD
  input  logic signed [21:0] scaled,          // r*D
  output logic signed [4:0]  level,
  output logic signed [15:0] error            // sat16(r*D - v), valid while v fits 16 bits
);

  logic [W-1:0] high_a;
  logic [W-1:0] high_b;
  logic [14:0]  low_sum;
  logic         carry;                        // into bit 14 of the total

  // v = high_a + high_b + carry
  assign high_a = rows[0][W+13:14];
  assign high_b = rows[1][W+13:14];
  assign low_sum = {1'b0, rows[0][13:0]} + {1'b0, rows[1][13:0]};
  assign carry = low_sum[14];

  function automatic logic [1:0][W-1:0] full_add(input logic [W-1:0] a, input logic [W-1:0] b,
                                                 input logic [W-1:0] c);
    logic [W-1:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {majority, a ^ b ^ c};
  endfunction

  // THRESHOLDS AT 2kD
  // The saturated value passes 2kD exactly when v does and 2kD is at most 32767. A negative v
  // is sliced as -(~v), which gives floor semantics at the thresholds, so it passes when
  // v < -2kD. Bits below 14 only send their carry. v - B takes +1 below the lowest bit.
  logic [6:0] at_or_above;
  logic [6:0] below;
  logic [6:0] above;
  logic [2:0] index;

  for (genvar k = 1; k <= 7; k++) begin : g_threshold
    logic [W-1:0]      bound;
    logic [1:0][W-1:0] less;
    logic [1:0][W-1:0] more;
    logic [W:0]        less_total;
    logic [W-1:0]      more_total;

    assign bound = W'(bounds[k-1]);
    assign less = full_add(high_a, high_b, ~bound);
    assign more = full_add(high_a, high_b, bound);
    assign less_total = {less[0], 1'b1} + {less[1][W-2:0], carry, 1'b1};
    assign more_total = more[0] + {more[1][W-2:0], carry};

    assign at_or_above[k-1] = !less_total[W];
    assign below[k-1] = more_total[W-1];
    assign above[k-1] = (negative ? below[k-1] : at_or_above[k-1]) && (bounds[k-1] <= 21'd32767)
                        && (k < (1 << constellation));
  end

  // The thresholds rise with k, so the comparisons form a thermometer code and its count needs
  // no adders.
  assign index[2] = above[3];
  assign index[1] = (above[1] && !above[3]) || above[5];
  assign index[0] = (above[0] && !above[1]) || (above[2] && !above[3]) || (above[4] && !above[5])
                    || above[6];

  // -(2i+1) is {1, ~i, 1} in two's complement, so the sign only inverts the index bits.
  assign level = {negative, index ^ {3{negative}}, 1'b1};

  // ERROR
  // r*D - v = r*D + ~high_a + ~high_b + 1 + !carry
  logic [1:0][W-1:0] parts;
  logic [W:0]        difference;
  logic [W-1:0]      unclamped;

  assign parts = full_add(W'(scaled), ~high_a, ~high_b);
  assign difference = {parts[0], 1'b1} + {parts[1][W-2:0], !carry, 1'b1};
  assign unclamped = difference[W:1];

  always_comb begin
    if ($signed(unclamped) > $signed(W'(32767))) begin
      error = 16'sh7fff;
    end else if ($signed(unclamped) < -$signed(W'(32768))) begin
      error = 16'sh8000;
    end else begin
      error = 16'(unclamped);
    end
  end

endmodule
