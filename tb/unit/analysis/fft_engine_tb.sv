// FFT engine testbench
module fft_engine_tb #(
  parameter bit INVERSE   = 1'b0,
  parameter int IN_WIDTH  = 12,
  parameter int OUT_WIDTH = 20,
  parameter int LANES     = 4
);

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic                        in_start;
  logic signed [IN_WIDTH-1:0]  in_upper_re [LANES], in_upper_im [LANES];
  logic signed [IN_WIDTH-1:0]  in_lower_re [LANES], in_lower_im [LANES];
  logic                        out_valid, out_last;
  logic [5:0]                  out_address;
  logic signed [OUT_WIDTH-1:0] out_upper_re [LANES], out_upper_im [LANES];
  logic signed [OUT_WIDTH-1:0] out_lower_re [LANES], out_lower_im [LANES];

  fft_engine #(.INVERSE(INVERSE), .IN_WIDTH(IN_WIDTH), .OUT_WIDTH(OUT_WIDTH), .LANES(LANES)) dut (.*);

  int in_file, out_file, frames, gap, status;
  int ur, ui, lr, li;
  string in_name, out_name;

  // write every output point, one line per lane
  always @(posedge clk)
    if (out_valid)
      for (int l = 0; l < LANES; l++)
        $fwrite(out_file, "%0d %0d %0d %0d %0d %0d %0d\n", l, out_last, out_address,
                out_upper_re[l], out_upper_im[l], out_lower_re[l], out_lower_im[l]);

  // feed frames with the gap that each one asks for
  initial begin
    if (!$value$plusargs("in=%s", in_name) || !$value$plusargs("out=%s", out_name))
      $fatal(1, "usage: +in=FILE +out=FILE");
    in_file = $fopen(in_name, "r");
    out_file = $fopen(out_name, "w");
    if (in_file == 0 || out_file == 0) $fatal(1, "cannot open vector files");
    in_start = 1'b0;
    for (int l = 0; l < LANES; l++)
      {in_upper_re[l], in_upper_im[l], in_lower_re[l], in_lower_im[l]} = '0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    status = $fscanf(in_file, "%d\n", frames);
    for (int f = 0; f < frames; f++) begin
      status = $fscanf(in_file, "%d\n", gap);
      repeat (gap) @(posedge clk);
      for (int p = 0; p < 64; p++) begin
        for (int l = 0; l < LANES; l++) begin
          status = $fscanf(in_file, "%d %d %d %d\n", ur, ui, lr, li);
          if (status != 4) $fatal(1, "short vector file");
          in_upper_re[l] <= IN_WIDTH'(ur);
          in_upper_im[l] <= IN_WIDTH'(ui);
          in_lower_re[l] <= IN_WIDTH'(lr);
          in_lower_im[l] <= IN_WIDTH'(li);
        end
        in_start <= (p == 0);
        @(posedge clk);
      end
      in_start <= 1'b0;
    end
    repeat (300) @(posedge clk);
    $fclose(out_file);
    $finish;
  end

endmodule
