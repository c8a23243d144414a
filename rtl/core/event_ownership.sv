// Event buffer ownership, core side
module event_ownership
  import station_pkg::*;
(
  input  logic               clk,
  input  logic               host_rst_n,

  input  logic [BUFFERS-1:0] buf_free,
  input  logic [BUFFERS-1:0] freeze,

  output logic [BUFFERS-1:0] buf_full,
  output logic [BUFFERS-1:0] available,
  output logic               host_sync_rst_n
);

  // release the host reset synchronously to the core clock
  logic [1:0] reset_sync;

  always_ff @(posedge clk or negedge host_rst_n)
    if (!host_rst_n) reset_sync <= '0;
    else             reset_sync <= {reset_sync[0], 1'b1};

  assign host_sync_rst_n = reset_sync[1];

  // synchronize the host's free levels
  logic [BUFFERS-1:0] free_meta;
  logic [BUFFERS-1:0] free_sync;

  always_ff @(posedge clk or negedge host_sync_rst_n)
    if (!host_sync_rst_n) begin
      free_meta <= '0;
      free_sync <= '0;
    end else begin
      free_meta <= buf_free;
      free_sync <= free_meta;
    end

  // Raise full at a freeze and drop it once the host has taken the buffer
  // by lowering its free level. Only the host reset clears this state.
  always_ff @(posedge clk or negedge host_sync_rst_n)
    if (!host_sync_rst_n) buf_full <= '0;
    else
      for (int b = 0; b < BUFFERS; b++)
        if (freeze[b])    buf_full[b] <= 1'b1;
        else if (!free_sync[b]) buf_full[b] <= 1'b0;

  assign available = free_sync & ~buf_full;

endmodule
