// Analysis bank testbench
module analysis_tb;

  import station_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic                       in_valid, in_run_start;
  logic signed [SAMPLE_W-1:0] in_h, in_v;
  logic [GROUPS-1:0][3:0]     shift_h, shift_v;
  logic                       out_valid, out_run_start, out_hop_first, out_settled;
  logic [5:0]                 out_bin, out_hop;
  logic signed [11:0]         out_h_re, out_h_im, out_v_re, out_v_im;
  logic                       out_h_bad, out_v_bad;

  analysis_bank dut (.*);

  int in_file, out_file, status, cycles;
  int valid, first, h, v;
  string in_name, out_name;

  // record every bin
  always @(posedge clk)
    if (out_valid)
      $fwrite(out_file, "%0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d\n",
              out_run_start, out_hop_first, out_settled, out_hop, out_bin,
              out_h_re, out_h_im, out_h_bad, out_v_re, out_v_im, out_v_bad);

  // replay the stimulus, one line per cycle
  initial begin
    if (!$value$plusargs("in=%s", in_name) || !$value$plusargs("out=%s", out_name))
      $fatal(1, "usage: +in=FILE +out=FILE");
    in_file = $fopen(in_name, "r");
    out_file = $fopen(out_name, "w");
    if (in_file == 0 || out_file == 0) $fatal(1, "cannot open vector files");
    for (int g = 0; g < GROUPS; g++) begin
      status = $fscanf(in_file, "%d", h);
      shift_h[g] = 4'(h);
    end
    for (int g = 0; g < GROUPS; g++) begin
      status = $fscanf(in_file, "%d", v);
      shift_v[g] = 4'(v);
    end
    status = $fscanf(in_file, "%d", cycles);
    {in_valid, in_run_start, in_h, in_v} = '0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    for (int c = 0; c < cycles; c++) begin
      status = $fscanf(in_file, "%d %d %d %d", valid, first, h, v);
      if (status != 4) $fatal(1, "short stimulus at cycle %0d", c);
      in_valid     <= valid[0];
      in_run_start <= first[0];
      in_h         <= SAMPLE_W'(h);
      in_v         <= SAMPLE_W'(v);
      @(posedge clk);
    end
    in_valid <= 1'b0;
    repeat (400) @(posedge clk);
    $fclose(out_file);
    $finish;
  end

endmodule
