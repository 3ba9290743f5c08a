// One feedforward tap of the equalizer with its own complex multiplier, holding both channels' sample and coefficient.
module dfe_tap #(
  parameter logic signed [15:0] INIT_RE = 16'sd0
) (
  input  logic [1:0]         sample_clk,      // gated, per channel
  input  logic [1:0]         coef_clk,        // gated, per channel
  input  logic [1:0]         step_clk,        // gated, per channel
  input  logic               product_clk,     // gated
  input  logic               operand_clk,     // gated, a symbol accepted
  input  logic               weight_clk,      // gated, a symbol accepted or a training error formed

  input  logic               shift_ch,        // channel whose line shifts
  input  logic signed [15:0] feed_re,         // this tap's sample after the shift
  input  logic signed [16:0] feed_diff,       // x_i-x_r of that sample
  input  logic signed [16:0] feed_sum,        // x_r+x_i of that sample
  output logic signed [15:0] pass_re,         // this tap's sample of the shifting channel before the shift
  output logic signed [16:0] pass_diff,
  output logic signed [16:0] pass_sum,

  input  logic               accept_first,
  input  logic               load_error,      // the weight operands take the error
  input  logic signed [15:0] err_re,
  input  logic signed [15:0] err_im,

  input  logic [1:0]         clear,           // first symbol of the channel accepted
  input  logic               add_ch,          // channel whose held step is added
  input  logic [4:0]         mu,              // MU_FF of the channel whose step is formed

  output logic signed [31:0] product_a,       // filter: x_r*(c_r+c_i)-1, update: x_r*(e_r+e_i)-1
  output logic signed [31:0] product_b,       // filter: c_r*(x_i-x_r)+1, update: e_i*(x_i-x_r)+1
  output logic signed [31:0] product_c        // filter: c_i*(x_r+x_i)-1, update: e_r*(x_r+x_i)-1
);

  logic [1:0][15:0]   sample_re;
  logic [1:0][16:0]   line_diff;
  logic [1:0][16:0]   line_sum;
  logic [1:0][15:0]   coef_re;
  logic [1:0][15:0]   coef_im;
  logic [1:0][17:0]   held_re;               // step waiting for the channel's next symbol
  logic [1:0][17:0]   held_im;

  function automatic logic signed [15:0] sat16(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'sh7fff;
    end else if (value < -19'sd32768) begin
      return 16'sh8000;
    end else begin
      return 16'(value);
    end
  endfunction

  // PER-CHANNEL SAMPLES
  // A sample is kept as x_r, x_i-x_r and x_r+x_i, the operands it has in every tap it passes.
  assign pass_re = $signed(sample_re[shift_ch]);
  assign pass_diff = $signed(line_diff[shift_ch]);
  assign pass_sum = $signed(line_sum[shift_ch]);

  for (genvar ch = 0; ch < 2; ch++) begin : g_sample
    always_ff @(posedge sample_clk[ch]) begin
      sample_re[ch] <= feed_re;
      line_diff[ch] <= feed_diff;
      line_sum[ch] <= feed_sum;
    end
  end

  // OPERANDS
  // Filter c*x: x_r*(c_r+c_i), c_r*(x_i-x_r), c_i*(x_r+x_i). Update e*conj(x): x_r*(e_r+e_i),
  // e_i*(x_i-x_r), e_r*(x_r+x_i). The weight registers take c_r and c_i when the symbol is
  // accepted and e_i and e_r, swapped, when a training error is formed, so the same register
  // feeds each multiplier in both uses and no selection lies in front of the multipliers.
  logic signed [15:0] own_re;
  logic signed [16:0] sample_diff;
  logic signed [16:0] sample_sum;
  logic signed [15:0] weight_b;
  logic signed [15:0] weight_c;
  logic signed [16:0] multiplicand_a;

  always_ff @(posedge operand_clk) begin
    own_re <= feed_re;
    sample_diff <= feed_diff;
    sample_sum <= feed_sum;
  end

  always_ff @(posedge weight_clk) begin
    if (load_error) begin
      weight_b <= err_im;
      weight_c <= err_re;
    end else if (accept_first) begin
      weight_b <= INIT_RE;
      weight_c <= 16'sd0;
    end else begin
      weight_b <= $signed(coef_re[shift_ch]);
      weight_c <= $signed(coef_im[shift_ch]);
    end
  end

  assign multiplicand_a = 17'(weight_b) + 17'(weight_c);

  // MULTIPLIERS
  // The products of a and c are formed less one, so that their range [-2^31, 2^31] fits 32
  // signed bits. The product of b stays within (-2^31, 2^31) and is formed plus one, so that the
  // update's real part a+b needs no correction.
  logic [31:0] raw_a;
  logic [31:0] raw_b;
  logic [31:0] raw_c;

  fft_multiplier #(.RECODED_WIDTH(16), .OFFSET(-1)) u_multiplier_a (
    .recoded      (own_re),
    .multiplicand (multiplicand_a),
    .product      (raw_a)
  );

  fft_multiplier #(.RECODED_WIDTH(17), .OFFSET(1)) u_multiplier_b (
    .recoded      (sample_diff),
    .multiplicand (17'(weight_b)),
    .product      (raw_b)
  );

  fft_multiplier #(.RECODED_WIDTH(17), .OFFSET(-1)) u_multiplier_c (
    .recoded      (sample_sum),
    .multiplicand (17'(weight_c)),
    .product      (raw_c)
  );

  always_ff @(posedge product_clk) begin
    product_a <= $signed(raw_a);
    product_b <= $signed(raw_b);
    product_c <= $signed(raw_c);
  end

  // LMS STEP
  // Formed from the registered update product in the cycle after it, and held for the channel.
  logic signed [32:0] update_re;
  logic signed [32:0] update_im;
  logic signed [17:0] step_re;
  logic signed [17:0] step_im;

  assign update_re = 33'(product_a) + 33'(product_b);
  assign update_im = 33'(product_a) - 33'(product_c);

  dfe_step #(.W(33)) u_step_re (
    .value (update_re),
    .shift (mu),
    .step  (step_re)
  );

  dfe_step #(.W(33)) u_step_im (
    .value (update_im),
    .shift (mu),
    .step  (step_im)
  );

  for (genvar ch = 0; ch < 2; ch++) begin : g_held
    always_ff @(posedge step_clk[ch]) begin
      held_re[ch] <= step_re;
      held_im[ch] <= step_im;
    end
  end

  // COEFFICIENTS
  // A held step is added once the channel's next symbol has taken its filter product.
  logic signed [18:0] total_re;
  logic signed [18:0] total_im;
  logic signed [15:0] next_re;
  logic signed [15:0] next_im;

  assign total_re = 19'($signed(coef_re[add_ch])) + 19'($signed(held_re[add_ch]));
  assign total_im = 19'($signed(coef_im[add_ch])) + 19'($signed(held_im[add_ch]));
  assign next_re = sat16(total_re);
  assign next_im = sat16(total_im);

  for (genvar ch = 0; ch < 2; ch++) begin : g_coef
    always_ff @(posedge coef_clk[ch]) begin
      coef_re[ch] <= clear[ch] ? INIT_RE : next_re;
      coef_im[ch] <= clear[ch] ? 16'sd0 : next_im;
    end
  end

endmodule
