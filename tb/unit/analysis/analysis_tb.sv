// Analysis bank testbench
module analysis_tb;

  import station_pkg::*;

  localparam int BANKS = ANTENNAS;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic                                in_valid, in_run_start;
  logic [2*BANKS-1:0][SAMPLE_W-1:0]    in_sample;
  logic [2*BANKS-1:0][GROUPS-1:0][3:0] shift;
  logic                                out_valid, out_run_start, out_hop_first, out_settled;
  logic [5:0]                          out_bin, out_hop;
  logic [2*BANKS-1:0][11:0]            out_re, out_im;
  logic [2*BANKS-1:0]                  out_bad;

  analysis_bank #(.BANKS(BANKS)) dut (.*);

  int in_file, out_file, status, cycles;
  int valid, first, value;
  int cycle = 0;
  string in_name, out_name;

  // Record every bin with its clock edge, the tags and then each bank's H
  // and V. Stimulus line c is taken on edge c + 5.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (out_valid) begin
      $fwrite(out_file, "%0d %0d %0d %0d %0d %0d", cycle, out_run_start, out_hop_first, out_settled,
              out_hop, out_bin);
      for (int c = 0; c < 2 * BANKS; c++)
        $fwrite(out_file, " %0d %0d %0d", $signed(out_re[c]), $signed(out_im[c]), out_bad[c]);
      $fwrite(out_file, "\n");
    end
  end

  // Count the clip events of each channel at the filter output and at the
  // stored bin. The filter sums are probed three edges after the sweep
  // reads their taps, and the rounded bins while their tag is one stage
  // from the output register.
  int         filter_clips [2*BANKS] = '{default: 0};
  int         store_clips [2*BANKS] = '{default: 0};
  logic [1:0] sweep_late = '0;

  function automatic bit filter_clip(input longint first, input longint second);
    longint rounded;
    rounded = (first + second + (longint'(1) <<< 16)) >>> 17;
    return rounded > 2047 || rounded < -2047;
  endfunction

  function automatic bit store_clip(input logic signed [19:0] value);
    return value > 20'sd2047 || value < -20'sd2047;
  endfunction

  always @(posedge clk) sweep_late <= {sweep_late[0], dut.sweep_1};

  for (genvar b = 0; b < BANKS; b++) begin : clip_count
    always @(posedge clk) begin
      if (sweep_late[1])
        for (int k = 0; k < 2; k++) begin
          filter_clips[2*b]   += int'(filter_clip(longint'(dut.filter[b].product_h[k]),
                                                  longint'(dut.filter[b].product_h[k+2])));
          filter_clips[2*b+1] += int'(filter_clip(longint'(dut.filter[b].product_v[k]),
                                                  longint'(dut.filter[b].product_v[k+2])));
        end
      if (dut.bin_tag[5].valid) begin
        store_clips[2*b]   += int'(store_clip(dut.separation[b].h_re_4)) + int'(store_clip(dut.separation[b].h_im_4));
        store_clips[2*b+1] += int'(store_clip(dut.separation[b].v_re_4)) + int'(store_clip(dut.separation[b].v_im_4));
      end
    end
  end

  // report the counts, and write them when asked
  task automatic report_clips();
    int clip_file;
    string clip_name;
    $display("analysis_tb: filter clips %p, stored-bin clips %p", filter_clips, store_clips);
    if ($value$plusargs("clips=%s", clip_name)) begin
      clip_file = $fopen(clip_name, "w");
      if (clip_file == 0) $fatal(1, "cannot open %s", clip_name);
      for (int c = 0; c < 2 * BANKS; c++) $fwrite(clip_file, "filter %0d %0d\n", c, filter_clips[c]);
      for (int c = 0; c < 2 * BANKS; c++) $fwrite(clip_file, "store %0d %0d\n", c, store_clips[c]);
      $fclose(clip_file);
    end
  endtask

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
        shift[c][g] = 4'(value);
      end
    status = $fscanf(in_file, "%d", cycles);
    {in_valid, in_run_start, in_sample} = '0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    for (int c = 0; c < cycles; c++) begin
      status = $fscanf(in_file, "%d %d", valid, first);
      if (status != 2) $fatal(1, "short stimulus at cycle %0d", c);
      for (int s = 0; s < 2 * BANKS; s++) begin
        status = $fscanf(in_file, "%d", value);
        if (status != 1) $fatal(1, "short stimulus at cycle %0d", c);
        in_sample[s] <= SAMPLE_W'(value);
      end
      in_valid     <= valid[0];
      in_run_start <= first[0];
      @(posedge clk);
    end
    in_valid <= 1'b0;
    repeat (400) @(posedge clk);
    $fclose(out_file);
    report_clips();
    $finish;
  end

endmodule
