// Envelope beamformer testbench
module envelope_beamformer_tb;
  import station_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic                                     in_valid = 1'b0;
  logic                                     in_run_start = 1'b0;
  logic signed [CHANNELS-1:0][SAMPLE_W-1:0] in_sample = '0;
  logic [ANTENNAS-1:0][8:0]                 align_delay;
  logic [BEAMS-1:0][ANTENNAS-1:0][5:0]      beam_delay;
  logic                                     out_valid;
  logic                                     out_run_start;
  logic [BEAMS-1:0][BEAM_W-1:0]             out_beam;
  logic [BEAMS-1:0]                         out_settled;

  envelope_beamformer dut (.*);

  always #5 clk = ~clk;

  // record every output item
  int out_file;
  always @(posedge clk)
    if (out_valid) begin
      $fwrite(out_file, "%0d %02x", out_run_start, out_settled);
      for (int b = 0; b < BEAMS; b++) $fwrite(out_file, " %0d", out_beam[b]);
      $fwrite(out_file, "\n");
    end

  initial begin
    string stimulus_name;
    string output_name;
    int    stimulus;
    int    valid;
    int    start;
    int    value;
    int    cycles;

    if (!$value$plusargs("stimulus=%s", stimulus_name)) $fatal(1, "no +stimulus");
    if (!$value$plusargs("output=%s", output_name)) $fatal(1, "no +output");
    stimulus = $fopen(stimulus_name, "r");
    out_file = $fopen(output_name, "w");
    if (stimulus == 0 || out_file == 0) $fatal(1, "cannot open case files");

    // read the delays
    for (int a = 0; a < ANTENNAS; a++) begin
      void'($fscanf(stimulus, "%d", value));
      align_delay[a] = 9'(value);
    end
    for (int b = 0; b < BEAMS; b++)
      for (int a = 0; a < ANTENNAS; a++) begin
        void'($fscanf(stimulus, "%d", value));
        beam_delay[b][a] = 6'(value);
      end

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    // drive one line per cycle
    cycles = 0;
    while ($fscanf(stimulus, "%d %d", valid, start) == 2) begin
      for (int c = 0; c < CHANNELS; c++) begin
        void'($fscanf(stimulus, "%d", value));
        in_sample[c] <= SAMPLE_W'(value);
      end
      in_valid     <= valid[0];
      in_run_start <= start[0];
      @(posedge clk);
      cycles++;
    end
    in_valid <= 1'b0;
    repeat (40) @(posedge clk);
    $fclose(out_file);
    $display("envelope_beamformer_tb: %0d cycles driven", cycles);
    $finish;
  end

endmodule
