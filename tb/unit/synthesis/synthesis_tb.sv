// Synthesis bank testbench
module synthesis_tb;

  import station_pkg::*;

  localparam int BANKS = ANTENNAS;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic                                in_valid, in_run_start, in_hop_first;
  logic [5:0]                          in_bin, in_hop;
  logic [2*BANKS-1:0][11:0]            in_re, in_im;
  logic [2*BANKS-1:0][GROUPS-1:0][2:0] shift;
  logic                                out_valid, out_run_start;
  logic [2*BANKS-1:0][SAMPLE_W-1:0]    out_sample;

  synthesis_bank #(.BANKS(BANKS)) dut (.*);

  int in_file, out_file, status, cycles;
  int valid, first, bin, hop, re, im, value;
  int cycle = 0;
  string in_name, out_name;

  // Record every sample with its clock edge, the run marker and then each
  // channel. Stimulus line c is taken on edge c + 5.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (out_valid) begin
      $fwrite(out_file, "%0d %0d", cycle, out_run_start);
      for (int c = 0; c < 2 * BANKS; c++) $fwrite(out_file, " %0d", $signed(out_sample[c]));
      $fwrite(out_file, "\n");
    end
  end

  // replay the stimulus, one line per cycle
  initial begin
    if (!$value$plusargs("in=%s", in_name) || !$value$plusargs("out=%s", out_name))
      $fatal(1, "usage: +in=FILE +out=FILE");
    in_file = $fopen(in_name, "r");
    out_file = $fopen(out_name, "w");
    if (in_file == 0 || out_file == 0) $fatal(1, "cannot open vector files");
    for (int c = 0; c < 2 * BANKS; c++)
      for (int g = 0; g < GROUPS; g++) begin
        status = $fscanf(in_file, "%d", value);
        shift[c][g] = 3'(value);
      end
    status = $fscanf(in_file, "%d", cycles);
    {in_valid, in_run_start, in_hop_first, in_bin, in_hop} = '0;
    {in_re, in_im} = '0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    for (int c = 0; c < cycles; c++) begin
      status = $fscanf(in_file, "%d %d %d %d", valid, first, bin, hop);
      if (status != 4) $fatal(1, "short stimulus at cycle %0d", c);
      for (int s = 0; s < 2 * BANKS; s++) begin
        status = $fscanf(in_file, "%d %d", re, im);
        if (status != 2) $fatal(1, "short stimulus at cycle %0d", c);
        in_re[s] <= 12'(re);
        in_im[s] <= 12'(im);
      end
      in_valid     <= valid[0];
      in_run_start <= first[0];
      in_hop_first <= valid[0] && bin == 0;
      in_bin       <= 6'(bin);
      in_hop       <= 6'(hop);
      @(posedge clk);
    end
    in_valid <= 1'b0;
    repeat (500) @(posedge clk);
    $fclose(out_file);
    $finish;
  end

endmodule
