// Feedback taps, decision history and the newest-decision loop of the equalizer for both channels.
module dfe_feedback (
  input  logic               hclk,
  input  logic [1:0][3:0]    coef_clk,        // gated, per channel and tap
  input  logic               product_clk,     // gated
  input  logic               rest_clk,        // gated
  input  logic               multiple_re_clk, // gated
  input  logic               multiple_im_clk, // gated

  input  logic [1:0]         clear,           // first symbol of the channel accepted

  // Level products, one a cycle: b[j]*l[j] of a filter slot or e*conj(l[j]) of an update slot
  input  logic               product_ch,
  input  logic [1:0]         product_tap,
  input  logic [2:0]         product_level,   // history position of the level
  input  logic               use_error,
  input  logic signed [15:0] err_re,
  input  logic signed [15:0] err_im,
  input  logic               rest_start,

  input  logic               step_ch,
  input  logic [1:0]         step_tap,
  input  logic [4:0]         mu,

  // Slicer cycle
  input  logic               multiple_ch,     // channel of the symbol two and one cycles before its slicer cycle
  input  logic               multiple_im_now, // the imaginary part's multiples are formed
  input  logic               slicer_ch,
  input  logic signed [23:0] value_re,        // rsh(acc, 14) minus the feedback of l[1] to l[3]
  input  logic signed [23:0] value_im,
  output logic signed [15:0] soft_re,
  output logic signed [15:0] soft_im,
  output logic signed [4:0]  newest_re,       // l[0] of the slicer channel
  output logic signed [4:0]  newest_im,

  input  logic               shift,           // the slicer symbol's level enters the history
  input  logic signed [4:0]  level_re,
  input  logic signed [4:0]  level_im,

  output logic signed [21:0] rest_re,         // sum of the first two level products of a filter slot
  output logic signed [21:0] rest_im,
  output logic signed [21:0] last_re,         // the third one, one cycle later
  output logic signed [21:0] last_im
);

  localparam int TAPS = 4;

  logic [1:0][TAPS:0][4:0]    history_re;      // l[0..3] and the level that just left
  logic [1:0][TAPS:0][4:0]    history_im;
  logic [1:0][TAPS-1:0][15:0] coef_re;
  logic [1:0][TAPS-1:0][15:0] coef_im;

  // DECISION HISTORY
  // The update of a symbol still needs its own levels, so one extra level is kept behind l[3].
  for (genvar ch = 0; ch < 2; ch++) begin : g_history
    always_ff @(posedge hclk) begin
      if (clear[ch]) begin
        history_re[ch] <= '0;
        history_im[ch] <= '0;
      end else if (shift && slicer_ch == 1'(ch)) begin
        history_re[ch] <= {history_re[ch][TAPS-1:0], level_re};
        history_im[ch] <= {history_im[ch][TAPS-1:0], level_im};
      end
    end
  end

  // LEVEL PRODUCTS
  logic signed [15:0] operand_re;
  logic signed [15:0] operand_im;
  logic signed [4:0]  level_a_re;
  logic signed [4:0]  level_a_im;
  logic signed [21:0] product_re;
  logic signed [21:0] product_im;
  logic [TAPS-1:0][15:0] product_coef_re;
  logic [TAPS-1:0][15:0] product_coef_im;
  logic [TAPS:0][4:0]    product_history_re;
  logic [TAPS:0][4:0]    product_history_im;

  assign product_coef_re = coef_re[product_ch];
  assign product_coef_im = coef_im[product_ch];
  assign product_history_re = history_re[product_ch];
  assign product_history_im = history_im[product_ch];
  assign operand_re = use_error ? err_re : $signed(product_coef_re[product_tap]);
  assign operand_im = use_error ? err_im : $signed(product_coef_im[product_tap]);
  assign level_a_re = $signed(product_history_re[product_level]);
  assign level_a_im = use_error ? -$signed(product_history_im[product_level]) : $signed(product_history_im[product_level]);

  dfe_level_product u_product (
    .value_re   (operand_re),
    .value_im   (operand_im),
    .level_re   (level_a_re),
    .level_im   (level_a_im),
    .product_re (product_re),
    .product_im (product_im)
  );

  always_ff @(posedge product_clk) begin
    last_re <= product_re;
    last_im <= product_im;
  end

  always_ff @(posedge rest_clk) begin
    rest_re <= rest_start ? last_re : rest_re + last_re;
    rest_im <= rest_start ? last_im : rest_im + last_im;
  end

  // COEFFICIENT UPDATE
  logic signed [15:0] next_re;
  logic signed [15:0] next_im;
  logic [TAPS-1:0][15:0] step_coef_re;
  logic [TAPS-1:0][15:0] step_coef_im;

  assign step_coef_re = coef_re[step_ch];
  assign step_coef_im = coef_im[step_ch];

  dfe_step #(.W(22), .SUBTRACT(1'b1)) u_step_re (
    .value  (last_re),
    .shift  (mu),
    .base   ($signed(step_coef_re[step_tap])),
    .result (next_re)
  );

  dfe_step #(.W(22), .SUBTRACT(1'b1)) u_step_im (
    .value  (last_im),
    .shift  (mu),
    .base   ($signed(step_coef_im[step_tap])),
    .result (next_im)
  );

  for (genvar ch = 0; ch < 2; ch++) begin : g_channel
    for (genvar j = 0; j < TAPS; j++) begin : g_tap
      always_ff @(posedge coef_clk[ch][j]) begin
        coef_re[ch][j] <= clear[ch] ? 16'd0 : next_re;
        coef_im[ch][j] <= clear[ch] ? 16'd0 : next_im;
      end
    end
  end

  // MULTIPLES OF b[0]
  // Held for the symbol in flight only. The real part's are formed two cycles ahead of its slicer
  // cycle and the imaginary part's one cycle ahead, by the same adders.
  logic [7:0][20:0] next_multiple;
  logic [7:0][20:0] multiple_re;             // (2k+1)*b[0] of the slicer symbol
  logic [7:0][20:0] multiple_im;
  logic [TAPS-1:0][15:0] multiple_coef_re;
  logic [TAPS-1:0][15:0] multiple_coef_im;

  assign multiple_coef_re = coef_re[multiple_ch];
  assign multiple_coef_im = coef_im[multiple_ch];

  dfe_multiples u_multiples (
    .value     (multiple_im_now ? 17'($signed(multiple_coef_im[0])) : 17'($signed(multiple_coef_re[0]))),
    .multiples (next_multiple)
  );

  always_ff @(posedge multiple_re_clk) begin
    multiple_re <= next_multiple;
  end

  always_ff @(posedge multiple_im_clk) begin
    multiple_im <= next_multiple;
  end

  // NEWEST-DECISION LOOP
  // b[0]*l[0] is a selection, so l[0] closes its loop through the slicer in one cycle. Each term
  // is added as a selected multiple, inverted where the product is subtracted, and the +1 of each
  // inversion goes in as a carry.
  function automatic logic [27:0] pick(input logic [7:0][20:0] multiples,
                                       input logic signed [4:0] level,
                                       input logic invert);
    logic [4:0]  magnitude;
    logic [27:0] chosen;
    magnitude = level[4] ? 5'(-level) : level;
    chosen = (level == 5'sd0) ? 28'd0 : 28'($signed(multiples[magnitude[3:1]]));
    return invert ? ~chosen : chosen;
  endfunction

  function automatic logic signed [15:0] sat16(input logic signed [27:0] value);
    if (value > 28'sd32767) begin
      return 16'sh7fff;
    end else if (value < -28'sd32768) begin
      return 16'sh8000;
    end else begin
      return 16'(value);
    end
  endfunction

  logic [TAPS:0][4:0] slicer_history_re;
  logic [TAPS:0][4:0] slicer_history_im;

  assign slicer_history_re = history_re[slicer_ch];
  assign slicer_history_im = history_im[slicer_ch];
  assign newest_re = $signed(slicer_history_re[0]);
  assign newest_im = $signed(slicer_history_im[0]);

  // y_r = v_r - b_r*l_r + b_i*l_i and y_i = v_i - b_r*l_i - b_i*l_r, each with the sign of the level.
  logic        invert_rr;
  logic        invert_ii;
  logic        invert_ri;
  logic        invert_ir;
  logic [27:0] term_rr;
  logic [27:0] term_ii;
  logic [27:0] term_ri;
  logic [27:0] term_ir;
  logic [27:0] base_re;
  logic [27:0] base_im;
  logic [27:0] save_re;
  logic [27:0] save_im;
  logic [27:0] carry_re;
  logic [27:0] carry_im;
  logic signed [27:0] total_re;
  logic signed [27:0] total_im;

  assign invert_rr = !newest_re[4] && (newest_re != 5'sd0);
  assign invert_ii = newest_im[4];
  assign invert_ri = !newest_im[4] && (newest_im != 5'sd0);
  assign invert_ir = !newest_re[4] && (newest_re != 5'sd0);

  assign term_rr = pick(multiple_re, newest_re, invert_rr);
  assign term_ii = pick(multiple_im, newest_im, invert_ii);
  assign term_ri = pick(multiple_re, newest_im, invert_ri);
  assign term_ir = pick(multiple_im, newest_re, invert_ir);
  assign base_re = 28'(value_re);
  assign base_im = 28'(value_im);

  assign save_re = base_re ^ term_rr ^ term_ii;
  assign carry_re = {27'((base_re & term_rr) | (base_re & term_ii) | (term_rr & term_ii)), invert_rr};
  assign total_re = $signed(save_re + carry_re + 28'(invert_ii));

  assign save_im = base_im ^ term_ri ^ term_ir;
  assign carry_im = {27'((base_im & term_ri) | (base_im & term_ir) | (term_ri & term_ir)), invert_ri};
  assign total_im = $signed(save_im + carry_im + 28'(invert_ir));

  assign soft_re = sat16(total_re);
  assign soft_im = sat16(total_im);

endmodule
