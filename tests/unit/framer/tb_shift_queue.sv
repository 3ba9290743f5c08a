// Shift queue against a reference queue under random push and pop.
module tb_shift_queue;

  localparam int W = 32;
  localparam int DEPTH = 16;
  localparam int CYCLES = 40000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         push;
  logic [W-1:0] push_data;
  logic         room_one;
  logic         room_two;
  logic         pop;
  logic         head_valid;
  logic [W-1:0] head_data;
  int           errors = 0;

  always #5 clk = !clk;

  shift_queue #(.W(W), .DEPTH(DEPTH)) dut (.*);

  // REFERENCE
  logic [W-1:0] expected [$];
  int           occupancy [DEPTH + 1];   // cycles spent at each fill
  int           push_and_pop;

  task automatic check();
    if (head_valid !== (expected.size() != 0)) begin
      $display("ERROR at %0t: head_valid %b with %0d entries", $time, head_valid, expected.size());
      errors++;
    end
    if (room_one !== (expected.size() < DEPTH) || room_two !== (expected.size() < DEPTH - 1)) begin
      $display("ERROR at %0t: room %b %b with %0d entries", $time, room_one, room_two, expected.size());
      errors++;
    end
    if (expected.size() != 0 && head_data !== expected[0]) begin
      $display("ERROR at %0t: head %08h, expected %08h", $time, head_data, expected[0]);
      errors++;
    end
  endtask

  // STIMULUS
  // The push and pop rates change every 500 cycles, so that the queue runs
  // full, empty and in between.
  initial begin
    int push_percent;
    int pop_percent;

    push = 1'b0;
    pop = 1'b0;
    push_data = '0;
    push_and_pop = 0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (cycle % 500 == 0) begin
        push_percent = $urandom_range(100);
        pop_percent = $urandom_range(100);
      end
      @(negedge clk);
      check();
      occupancy[expected.size()]++;
      push = room_one && $urandom_range(99) < push_percent;
      pop = head_valid && $urandom_range(99) < pop_percent;
      push_data = $urandom();
      if (push && pop) begin
        push_and_pop++;
      end
      @(posedge clk);
      if (pop) begin
        void'(expected.pop_front());
      end
      if (push) begin
        expected.push_back(push_data);
      end
    end

    for (int i = 0; i <= DEPTH; i++) begin
      if (occupancy[i] == 0) begin
        $display("ERROR: the queue never held %0d entries", i);
        errors++;
      end
    end
    if (push_and_pop == 0) begin
      $display("ERROR: no push and pop in the same cycle");
      errors++;
    end
    $display("cycles %0d, push and pop together %0d, cycles at each fill %p", CYCLES, push_and_pop,
             occupancy);
    if (errors == 0) begin
      $display("PASS tb_shift_queue");
    end else begin
      $display("FAIL tb_shift_queue: %0d errors", errors);
    end
    $finish;
  end

endmodule
