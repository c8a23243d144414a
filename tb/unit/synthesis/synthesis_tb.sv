// Synthesis bank testbench
module synthesis_tb;

  import station_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic                       in_valid, in_run_start, in_hop_first;
  logic [5:0]                 in_bin, in_hop;
  logic signed [11:0]         in_h_re, in_h_im, in_v_re, in_v_im;
  logic [GROUPS-1:0][2:0]     shift_h, shift_v;
  logic                       out_valid, out_run_start;
  logic signed [SAMPLE_W-1:0] out_h, out_v;

  synthesis_bank dut (.*);

  int in_file, out_file, status, cycles;
  int valid, first, bin, hop, hr, hi, vr, vi;
  string in_name, out_name;

  // record every sample
  always @(posedge clk)
    if (out_valid) $fwrite(out_file, "%0d %0d %0d\n", out_run_start, out_h, out_v);

  // replay the stimulus, one line per cycle
  initial begin
    if (!$value$plusargs("in=%s", in_name) || !$value$plusargs("out=%s", out_name))
      $fatal(1, "usage: +in=FILE +out=FILE");
    in_file = $fopen(in_name, "r");
    out_file = $fopen(out_name, "w");
    if (in_file == 0 || out_file == 0) $fatal(1, "cannot open vector files");
    for (int g = 0; g < GROUPS; g++) begin
      status = $fscanf(in_file, "%d", hr);
      shift_h[g] = 3'(hr);
    end
    for (int g = 0; g < GROUPS; g++) begin
      status = $fscanf(in_file, "%d", vr);
      shift_v[g] = 3'(vr);
    end
    status = $fscanf(in_file, "%d", cycles);
    {in_valid, in_run_start, in_hop_first, in_bin, in_hop} = '0;
    {in_h_re, in_h_im, in_v_re, in_v_im} = '0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    for (int c = 0; c < cycles; c++) begin
      status = $fscanf(in_file, "%d %d %d %d %d %d %d %d", valid, first, bin, hop, hr, hi, vr, vi);
      if (status != 8) $fatal(1, "short stimulus at cycle %0d", c);
      in_valid     <= valid[0];
      in_run_start <= first[0];
      in_hop_first <= valid[0] && bin == 0;
      in_bin       <= 6'(bin);
      in_hop       <= 6'(hop);
      in_h_re      <= 12'(hr);
      in_h_im      <= 12'(hi);
      in_v_re      <= 12'(vr);
      in_v_im      <= 12'(vi);
      @(posedge clk);
    end
    in_valid <= 1'b0;
    repeat (500) @(posedge clk);
    $fclose(out_file);
    $finish;
  end

endmodule
