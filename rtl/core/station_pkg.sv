// Station core constants
package station_pkg;

  localparam int CHANNELS   = 8;
  localparam int ANTENNAS   = 4;
  localparam int BEAMS      = 8;
  localparam int BINS       = 64;
  localparam int GROUPS     = 8;
  localparam int FFT_POINTS = 128;
  localparam int HOP        = 64;
  localparam int TAPS       = 256;
  localparam int BUFFERS    = 4;

  localparam int SAMPLE_W   = 12;
  localparam int TAG_W      = 48;
  localparam int BEAM_W     = 16;
  localparam int ENV_W      = 14;

  // settling offsets from the run start
  localparam int SETTLED_HOP      = 3;
  localparam int CLEAN_LATENCY    = 192;
  localparam int CLEAN_SETTLED    = 192;
  localparam int ENVELOPE_SETTLED = 207;
  localparam int HILBERT_HALF     = 15;

  // largest sum of |tap| over the taps that meet in one polyphase branch
  function automatic longint widest_branch(input logic signed [17:0] taps [TAPS], input int branches);
    longint widest, branch;
    widest = 0;
    for (int b = 0; b < branches; b++) begin
      branch = 0;
      for (int k = b; k < TAPS; k += branches)
        branch += taps[k] < 0 ? -longint'(taps[k]) : longint'(taps[k]);
      if (branch > widest) widest = branch;
    end
    return widest;
  endfunction

endpackage
