// One feedforward tap of the equalizer, holding both channels' sample and coefficient.
module dfe_tap #(
  parameter logic signed [15:0] INIT_RE = 16'sd0
) (
  input  logic [1:0]         sample_clk,      // gated, per channel
  input  logic [1:0]         coef_clk,        // gated, per channel
  input  logic               operand_clk,     // gated
  input  logic               product_clk,     // gated

  input  logic               accept,
  input  logic               accept_ch,
  input  logic               accept_first,
  input  logic signed [15:0] feed_re,         // this tap's sample of the accepted channel after the shift
  input  logic signed [15:0] feed_im,
  output logic signed [15:0] pass_re,         // this tap's sample of the accepted channel before the shift
  output logic signed [15:0] pass_im,

  input  logic               slot_ch,
  input  logic               use_error,
  input  logic signed [15:0] err_re,
  input  logic signed [15:0] err_im,
  input  logic signed [16:0] err_sum,

  input  logic               commit,
  input  logic               commit_ch,
  input  logic [4:0]         mu,

  output logic signed [32:0] prod1,
  output logic signed [32:0] prod2,
  output logic signed [32:0] prod3
);

  logic [1:0][15:0]   sample_re;
  logic [1:0][15:0]   sample_im;
  logic [1:0][15:0]   coef_re;
  logic [1:0][15:0]   coef_im;

  logic signed [15:0] committed_re;
  logic signed [15:0] committed_im;
  logic signed [15:0] slot_re;
  logic signed [15:0] slot_im;
  logic signed [15:0] next_coef_re;
  logic signed [15:0] next_coef_im;
  logic signed [15:0] start_re;
  logic signed [15:0] start_im;
  logic signed [15:0] direct_re;
  logic signed [15:0] direct_im;
  logic signed [16:0] sum1;
  logic signed [16:0] sum2;
  logic signed [16:0] sum3;
  logic signed [33:0] update_re;
  logic signed [33:0] update_im;

  assign pass_re = $signed(sample_re[accept_ch]);
  assign pass_im = $signed(sample_im[accept_ch]);
  assign slot_re = $signed(sample_re[slot_ch]);
  assign slot_im = $signed(sample_im[slot_ch]);
  assign committed_re = $signed(coef_re[commit_ch]);
  assign committed_im = $signed(coef_im[commit_ch]);

  // COEFFICIENT UPDATE
  // The update products of the slot's third cycle are summed here, one cycle after they were registered.
  assign update_re = 34'(prod1) + 34'(prod3);
  assign update_im = 34'(prod1) - 34'(prod2);

  dfe_step #(.W(34), .SUBTRACT(1'b0)) u_step_re (
    .value  (update_re),
    .shift  (mu),
    .base   (committed_re),
    .result (next_coef_re)
  );

  dfe_step #(.W(34), .SUBTRACT(1'b0)) u_step_im (
    .value  (update_im),
    .shift  (mu),
    .base   (committed_im),
    .result (next_coef_im)
  );

  // PER-CHANNEL STATE
  for (genvar ch = 0; ch < 2; ch++) begin : g_channel
    always_ff @(posedge sample_clk[ch]) begin
      sample_re[ch] <= feed_re;
      sample_im[ch] <= feed_im;
    end

    always_ff @(posedge coef_clk[ch]) begin
      if (accept && accept_first && accept_ch == 1'(ch)) begin
        coef_re[ch] <= INIT_RE;
        coef_im[ch] <= 16'd0;
      end else begin
        coef_re[ch] <= next_coef_re;
        coef_im[ch] <= next_coef_im;
      end
    end
  end

  // OPERAND SUMS
  // Filter operands use the coefficient that the accepted symbol will see, including an update committed in the same cycle.
  always_comb begin
    if (accept_first) begin
      start_re = INIT_RE;
      start_im = 16'sd0;
    end else if (commit && commit_ch == accept_ch) begin
      start_re = next_coef_re;
      start_im = next_coef_im;
    end else begin
      start_re = $signed(coef_re[accept_ch]);
      start_im = $signed(coef_im[accept_ch]);
    end
  end

  always_ff @(posedge operand_clk) begin
    if (accept) begin
      sum1 <= 17'(start_re) + 17'(start_im);
      sum2 <= 17'(feed_im) - 17'(feed_re);
      sum3 <= 17'(feed_re) + 17'(feed_im);
    end else begin
      sum1 <= err_sum;
      sum2 <= 17'(slot_re) + 17'(slot_im);
      sum3 <= 17'(slot_im) - 17'(slot_re);
    end
  end

  // COMPLEX MULTIPLIER
  // Filter: c*x is (p1 - p3, p1 + p2). Update: e*conj(x) is (p1 + p3, p1 - p2).
  assign direct_re = use_error ? err_re : $signed(coef_re[slot_ch]);
  assign direct_im = use_error ? err_im : $signed(coef_im[slot_ch]);

  always_ff @(posedge product_clk) begin
    prod1 <= slot_re * sum1;
    prod2 <= direct_re * sum2;
    prod3 <= direct_im * sum3;
  end

endmodule
