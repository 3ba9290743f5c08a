// Small register queue whose head is always in the first slot.
module shift_queue #(
  parameter int W = 32,
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         push,
  input  logic [W-1:0] push_data,
  output logic         room_one,     // at least one slot free
  output logic         room_two,     // at least two slots free
  input  logic         pop,
  output logic         head_valid,
  output logic [W-1:0] head_data
);

  localparam int CW = $clog2(DEPTH + 1);

  logic [W-1:0]  slot [DEPTH];
  logic [CW-1:0] count;
  logic [CW-1:0] fill;

  assign room_one = count < DEPTH[CW-1:0];
  assign room_two = count < DEPTH[CW-1:0] - 1'b1;
  assign head_valid = count != '0;
  assign head_data = slot[0];

  // Slot that the pushed entry lands in once the pop has shifted the rest
  assign fill = count - {{(CW-1){1'b0}}, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= fill + {{(CW-1){1'b0}}, push};
    end
  end

  // The first free slot after the pop loads push_data whether or not there
  // is a push, and only count follows push. The slot enables then depend on
  // count and pop alone, and push drives no slot.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i[CW-1:0] == fill) begin
        slot[i] <= push_data;
      end else if (pop && i < DEPTH - 1) begin
        slot[i] <= slot[i + 1];
      end
    end
  end

endmodule
