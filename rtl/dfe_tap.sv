// One feedforward tap of the equalizer, holding both channels' sample and coefficient.
module dfe_tap #(
  parameter logic signed [15:0] INIT_RE = 16'sd0
) (
  input  logic [1:0]         sample_clk,      // gated, per channel
  input  logic [1:0]         coef_re_clk,     // gated, per channel
  input  logic [1:0]         coef_im_clk,     // gated, per channel
  input  logic               operand_clk,     // gated
  input  logic               product_clk,     // gated
  input  logic               hold_clk,        // gated

  input  logic               accept_first,
  input  logic signed [15:0] feed_re,         // this tap's sample of the accepted channel after the shift
  input  logic signed [15:0] feed_im,
  output logic signed [15:0] pass_re,         // this tap's sample of the operand channel before the shift
  output logic signed [15:0] pass_im,

  input  logic               operand_ch,
  input  logic               start,           // first operand cycle of a slot
  input  logic               updating,        // the slot is a coefficient update
  input  logic               last,            // third operand cycle of a slot
  input  logic signed [15:0] err_re,
  input  logic signed [15:0] err_im,
  input  logic signed [16:0] err_sum,

  input  logic [1:0]         clear,           // first symbol of the channel accepted
  input  logic               step_ch,
  input  logic               step_re,         // real part now, imaginary part the cycle before
  input  logic [4:0]         mu,

  output logic signed [32:0] product
);

  logic [1:0][15:0]   sample_re;
  logic [1:0][15:0]   sample_im;
  logic [1:0][15:0]   coef_re;
  logic [1:0][15:0]   coef_im;

  logic signed [15:0] own_re;
  logic signed [15:0] own_im;
  logic signed [15:0] weight_re;
  logic signed [15:0] weight_im;
  logic signed [15:0] left;
  logic signed [15:0] right;
  logic               subtract;
  logic signed [16:0] addend;
  logic signed [16:0] pre_sum;
  logic signed [16:0] recoded;
  logic signed [16:0] multiplicand;
  logic [16:0]        recoded_q;
  logic [16:0]        multiplicand_q;
  logic [31:0]        raw;
  logic [31:0]        raw_q;
  logic signed [32:0] held;
  logic signed [33:0] update_value;
  logic signed [15:0] step_base;
  logic signed [15:0] step_result;

  assign own_re = $signed(sample_re[operand_ch]);
  assign own_im = $signed(sample_im[operand_ch]);
  assign weight_re = $signed(coef_re[operand_ch]);
  assign weight_im = $signed(coef_im[operand_ch]);
  assign pass_re = own_re;
  assign pass_im = own_im;

  // PER-CHANNEL SAMPLES
  for (genvar ch = 0; ch < 2; ch++) begin : g_sample
    always_ff @(posedge sample_clk[ch]) begin
      sample_re[ch] <= feed_re;
      sample_im[ch] <= feed_im;
    end
  end

  // OPERANDS
  // Filter c*x: x_r*(c_r+c_i), c_r*(x_i-x_r), c_i*(x_r+x_i). Update e*conj(x): x_r*(e_r+e_i),
  // e_r*(x_r+x_i), e_i*(x_i-x_r). The filter starts with the accepted channel's new sample.
  assign left = start ? weight_re : own_im;
  assign right = start ? weight_im : own_re;
  assign subtract = !start && (updating ? last : !last);
  assign addend = subtract ? -17'(right) : 17'(right);
  assign pre_sum = 17'(left) + addend;

  always_comb begin
    if (start && updating) begin
      recoded = err_sum;
      multiplicand = 17'(own_re);
    end else if (start) begin
      recoded = accept_first ? 17'(INIT_RE) : pre_sum;
      multiplicand = 17'(feed_re);
    end else if (updating) begin
      recoded = pre_sum;
      multiplicand = last ? 17'(err_im) : 17'(err_re);
    end else begin
      recoded = pre_sum;
      multiplicand = last ? 17'(weight_im) : 17'(weight_re);
    end
  end

  always_ff @(posedge operand_clk) begin
    recoded_q <= recoded;
    multiplicand_q <= multiplicand;
  end

  // MULTIPLIER
  fft_multiplier #(.RECODED_WIDTH(17), .OFFSET(0)) u_multiplier (
    .recoded      (recoded_q),
    .multiplicand (multiplicand_q),
    .product      (raw)
  );

  always_ff @(posedge product_clk) begin
    raw_q <= raw;
  end

  // The operands never reach -2^31 together, so 0x80000000 can only be +2^31.
  assign product = $signed({raw_q[31] && (raw_q[30:0] != 31'd0), raw_q});

  // COEFFICIENT UPDATE
  // The first update product is held, the imaginary part is stepped with the second and the
  // real part with the third.
  always_ff @(posedge hold_clk) begin
    held <= product;
  end

  assign update_value = step_re ? 34'(held) + 34'(product) : 34'(held) - 34'(product);
  assign step_base = step_re ? $signed(coef_re[step_ch]) : $signed(coef_im[step_ch]);

  dfe_step #(.W(34), .SUBTRACT(1'b0)) u_step (
    .value  (update_value),
    .shift  (mu),
    .base   (step_base),
    .result (step_result)
  );

  for (genvar ch = 0; ch < 2; ch++) begin : g_coef
    always_ff @(posedge coef_re_clk[ch]) begin
      coef_re[ch] <= clear[ch] ? INIT_RE : step_result;
    end

    always_ff @(posedge coef_im_clk[ch]) begin
      coef_im[ch] <= clear[ch] ? 16'sd0 : step_result;
    end
  end

endmodule
