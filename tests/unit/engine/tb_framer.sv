// Framer stand-in of one channel: fills its input buffer and offers filter blocks.
module tb_framer #(
  parameter int CH = 0
) (
  input  logic        clk,
  input  logic        resp_valid,
  output logic        fblk_valid,
  output logic [8:0]  fblk_addr,
  output logic [7:0]  fblk_count,
  output logic        fblk_close,
  output logic [15:0] fblk_first,
  input  logic        fblk_take,
  input  logic        fblk_done,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data,
  output int          blocks,
  output int          taken,
  output int          done
);

  int          first [64];
  int          count [64];
  int          close [64];
  int          addr [64];
  int          wait_for [64];
  int          need_resp [64];
  int          delay [64];
  logic [31:0] samples [16384];
  int          written;
  logic        wr_en;
  logic [8:0]  wr_addr;
  logic [31:0] wr_data;
  logic [31:0] unused;

  sram_512x32 mem_in (
    .clk      (clk),
    .p0_en    (wr_en),
    .p0_we    (1'b1),
    .p0_addr  (wr_addr),
    .p0_wdata (wr_data),
    .p0_rdata (unused),
    .p1_en    (rd_en),
    .p1_addr  (rd_addr),
    .p1_rdata (rd_data)
  );

  initial begin
    string dir;
    int fd;
    int code;
    if (!$value$plusargs("vectors=%s", dir)) begin
      $fatal(1, "no +vectors");
    end
    fd = $fopen($sformatf("%s/blocks%0d.txt", dir, CH), "r");
    if (fd == 0) begin
      $fatal(1, "missing blocks%0d.txt", CH);
    end
    code = $fscanf(fd, "%d", blocks);
    for (int i = 0; i < blocks; i++) begin
      code = $fscanf(fd, "%d %d %d %d %d %d %d", first[i], count[i], close[i], addr[i],
                     wait_for[i], need_resp[i], delay[i]);
    end
    $fclose(fd);
    $readmemh($sformatf("%s/samples%0d.txt", dir, CH), samples);
  end

  always_ff @(posedge clk) begin
    taken <= taken + int'(fblk_take);
    done <= done + int'(fblk_done);
  end

  initial begin
    taken = 0;
    done = 0;
  end

  // WRITER
  initial begin
    int base;
    written = 0;
    wr_en = 1'b0;
    base = 0;
    #1;
    for (int i = 0; i < blocks; i++) begin
      wait (wait_for[i] < 0 || done > wait_for[i]);
      for (int n = 0; n < count[i]; n++) begin
        @(negedge clk);
        wr_en = 1'b1;
        wr_addr = 9'((addr[i] + n) % 512);
        wr_data = samples[base + n];
      end
      @(negedge clk);
      wr_en = 1'b0;
      base += count[i];
      written = i + 1;
    end
  end

  // BLOCK OFFER
  initial begin
    fblk_valid = 1'b0;
    #1;
    for (int i = 0; i < blocks; i++) begin
      wait (written > i);
      if (need_resp[i] != 0) begin
        wait (resp_valid);
      end
      repeat (delay[i]) @(negedge clk);
      @(negedge clk);
      fblk_valid = 1'b1;
      fblk_addr = 9'(addr[i]);
      fblk_count = 8'(count[i]);
      fblk_close = close[i] != 0;
      fblk_first = 16'(first[i]);
      wait (taken > i);
      @(negedge clk);
      fblk_valid = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (done > taken) begin
      $display("ERROR channel %0d: block done before taken", CH);
    end
  end

endmodule
