// Shared sizes and codes of Grackle-IER.
package grackle_pkg;

  // FFT PIPELINE
  localparam int FFT_N = 256;
  localparam int FFT_LATENCY = 274;     // advancing cycles from input position p to output position p

  // PASS KINDS
  localparam logic [2:0] PASS_F  = 3'd0;  // filter forward
  localparam logic [2:0] PASS_I  = 3'd1;  // filter inverse
  localparam logic [2:0] PASS_E  = 3'd2;  // estimation forward
  localparam logic [2:0] PASS_NI = 3'd3;  // notch inverse
  localparam logic [2:0] PASS_NF = 3'd4;  // notch forward
  localparam logic [2:0] PASS_Z  = 3'd5;  // flush

  // SCALING SCHEDULES
  localparam logic [1:0] SCHED_FWD  = 2'd0;  // F and E
  localparam logic [1:0] SCHED_INV  = 2'd1;  // I
  localparam logic [1:0] SCHED_NINV = 2'd2;  // NI
  localparam logic [1:0] SCHED_NFWD = 2'd3;  // NF

  // PORT WIDTHS
  localparam int MAP_W = 34;
  localparam int SYM_W = 36;
  localparam int EQIN_W = 35;           // {last, first, chan, q, i}

  // FILTER
  localparam int BLOCK_NEW = 192;
  localparam int TAIL_LEN = 64;
  localparam int GROUP_DELAY = 32;
  localparam int LONG_GAP = 256;

endpackage
