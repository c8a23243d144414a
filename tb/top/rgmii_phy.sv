// RGMII PHY
`timescale 1ps/1fs
module rgmii_phy #(
  parameter int MAX_FRAME = 2048
) (
  output logic       rxc,
  output logic       rx_ctl,
  output logic [3:0] rxd,
  input  logic       txc,
  input  logic       tx_ctl,
  input  logic [3:0] txd
);

  // receive clock runs 50 ppm fast against the station's oscillator
  real rxc_half_ps = 4000.0 * (1.0 - 50.0e-6);

  // RXC outage, off when negative. The clock stops low, and a frame under way is cut there.
  real rxc_stop_ps   = -1.0;
  real rxc_resume_ps = -1.0;
  int  frames_cut    = 0;
  bit  cut           = 1'b0;

  initial begin
    rxc = 1'b0;
    forever begin
      #(rxc_half_ps);
      if (!rxc && rxc_stop_ps >= 0.0 && $realtime >= rxc_stop_ps && $realtime < rxc_resume_ps) begin
        cut    = rx_ctl;
        rx_ctl = 1'b0;
        rxd    = '0;
        #(rxc_resume_ps - $realtime);
      end else begin
        rxc = !rxc;
      end
    end
  end

  // frames queued towards the station, preamble and SFD added here
  byte unsigned tx_queue [$];
  int           tx_lengths [$];
  int           frames_sent = 0;

  task automatic queue_frame(input logic [7:0] data [MAX_FRAME], input int length);
    for (int i = 0; i < 7; i++) tx_queue.push_back(8'h55);
    tx_queue.push_back(8'hD5);
    for (int i = 0; i < length; i++) tx_queue.push_back(data[i]);
    tx_lengths.push_back(length + 8);
  endtask

  // drive each nibble a quarter period before the clock edge that takes it
  initial begin
    rx_ctl = 1'b0;
    rxd    = '0;
    forever begin
      @(negedge rxc);
      if (tx_lengths.size() > 0) begin
        automatic int length = tx_lengths.pop_front();
        for (int i = 0; i < length; i++) begin
          automatic byte unsigned value = tx_queue.pop_front();
          #(rxc_half_ps / 2.0);
          rx_ctl = 1'b1;
          rxd    = value[3:0];
          @(posedge rxc);
          // drop the rest of a frame cut by an RXC outage
          if (cut) begin
            for (int j = i + 1; j < length; j++) void'(tx_queue.pop_front());
            frames_cut++;
            cut = 1'b0;
            break;
          end
          #(rxc_half_ps / 2.0);
          rxd    = value[7:4];
          @(negedge rxc);
        end
        #(rxc_half_ps / 2.0);
        rx_ctl = 1'b0;
        rxd    = '0;
        frames_sent++;

        // keep the inter-frame gap of twelve byte times
        repeat (12) @(negedge rxc);
      end
    end
  end

  // collect the station's frames from both TXC edges
  byte unsigned rx_frame [MAX_FRAME];
  int           rx_length = 0;
  int           rx_count  = 0;
  int           rx_errors = 0;
  logic         in_frame  = 1'b0;
  logic [3:0]   low_nibble;
  logic         low_valid;
  byte unsigned done_bytes [$];
  int           done_lengths [$];
  realtime      done_times [$];

  always @(posedge txc) begin
    low_nibble = txd;
    low_valid  = tx_ctl;
    if (!tx_ctl && in_frame) begin
      in_frame = 1'b0;
      for (int i = 0; i < rx_length && i < MAX_FRAME; i++) done_bytes.push_back(rx_frame[i]);
      done_lengths.push_back(rx_length < MAX_FRAME ? rx_length : MAX_FRAME);
      done_times.push_back($realtime);
      rx_count++;
    end
  end

  always @(negedge txc)
    if (low_valid) begin
      if (!tx_ctl) rx_errors++;
      if (!in_frame) begin
        in_frame  = 1'b1;
        rx_length = 0;
      end
      if (rx_length < MAX_FRAME) rx_frame[rx_length] = {txd, low_nibble};
      rx_length++;
    end

endmodule
