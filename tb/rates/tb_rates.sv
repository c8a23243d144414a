// Top-level bench for the rate runs
`timescale 1ps/1fs
module tb_rates;

  tb_top u_bench ();

  // event buffer occupancy, sampled every host clock
  longint occupancy [5];
  longint host_cycles = 0;
  int     peak = 0;

  initial for (int level = 0; level < 5; level++) occupancy[level] = 0;

  always @(posedge u_bench.u_dut.host_clk) begin
    automatic int held = $countones(u_bench.u_dut.buf_full | ~u_bench.u_dut.buf_free);
    if (u_bench.u_dut.host_rst_n) begin
      occupancy[held]++;
      host_cycles++;
      if (held > peak) peak = held;
    end
  end

  // write the occupancy when the bench finishes
  final begin
    automatic string path;
    automatic int    fd;
    if ($value$plusargs("stats=%s", path)) begin
      fd = $fopen(path, "w");
      $fwrite(fd, "host_cycles %0d\npeak %0d\n", host_cycles, peak);
      for (int level = 0; level < 5; level++) $fwrite(fd, "occupancy %0d %0d\n", level, occupancy[level]);
      $fclose(fd);
    end
  end

  // Move both sample counts by the same multiple of 4,096 in the middle of a window, each at
  // a falling edge of its own lane clock, so that no count step of either side is lost.
  initial begin
    automatic logic [47:0] offset;
    automatic longint      after;
    if ($value$plusargs("wrap_offset=%h", offset) && $value$plusargs("wrap_after=%d", after)) begin
      wait (u_bench.core_windows >= after);
      do @(negedge u_bench.u_dut.lane_left);
      while (u_bench.u_dut.u_left.u_logic.u_time_base.out_count[11:0] < 12'd1024 ||
             u_bench.u_dut.u_left.u_logic.u_time_base.out_count[11:0] > 12'd3072);
      $display("tb_rates: left count %0d moved by %0d at %0t ps",
               u_bench.u_dut.u_left.u_logic.u_time_base.out_count, offset, $realtime);
      u_bench.u_dut.u_left.u_logic.u_time_base.out_count =
        u_bench.u_dut.u_left.u_logic.u_time_base.out_count + offset;
      @(negedge u_bench.u_dut.lane_right);
      $display("tb_rates: right count %0d moved by %0d at %0t ps",
               u_bench.u_dut.u_right.u_logic.u_time_base.out_count, offset, $realtime);
      u_bench.u_dut.u_right.u_logic.u_time_base.out_count =
        u_bench.u_dut.u_right.u_logic.u_time_base.out_count + offset;
    end
  end

endmodule
