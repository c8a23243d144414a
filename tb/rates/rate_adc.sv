// Quad ADC serial output from a noise pool and listed pulses
`timescale 1ps/1fs
module adc_model #(
  parameter int POOL = 1 << 16
) (
  output logic [15:0] lane,
  output logic        dco,
  output logic        fco
);

  // timing, set by the testbench before start rises
  real    bit_ps          = 1.0e6 / 540.0;
  real    start_ps        = 20000.0;
  real    drift_ppm       = 0.0;
  real    drift_period_ps = 100.0e6;
  real    skew_ps [17];
  logic   start           = 1'b0;
  longint slot            = -1;
  // outage: no DCO edges and frozen lines from stop_ps until resume_ps (off when negative)
  real    stop_ps         = -1.0;
  real    resume_ps       = -1.0;

  // frame clock fault: FCO held low from fault_ps until fault_end_ps
  real    fault_ps        = -1.0;
  real    fault_end_ps    = -1.0;

  // Sample m is noise word m mod POOL, with the pulse value of sample m added to every
  // channel and clipped to 12 bits, so the stimulus has no end.
  logic [47:0] pool [POOL];
  int          pulse [longint];

  initial begin
    automatic string  path;
    automatic int     fd, value, count = 0;
    automatic longint m;

    for (int i = 0; i < 17; i++) skew_ps[i] = 0.0;
    for (int i = 0; i < POOL; i++) pool[i] = '0;

    // read the pulse samples, one index and value per line
    if ($value$plusargs("pulses=%s", path)) begin
      fd = $fopen(path, "r");
      if (fd == 0) $fatal(1, "adc_model: cannot open %s", path);
      while ($fscanf(fd, "%d %d", m, value) == 2) begin
        pulse[m] = value;
        count++;
      end
      $fclose(fd);
      $display("adc_model %m: %0d pulse samples from %s", count, path);
    end
  end

  function automatic real slot_time(longint k);
    real t, wander;
    t = k * bit_ps;
    wander = drift_ppm * 1.0e-6 * drift_period_ps / (2.0 * 3.141592653589793)
             * (1.0 - $cos(2.0 * 3.141592653589793 * t / drift_period_ps));
    return start_ps + t + wander;
  endfunction

  // one line of twelve hex digits per noise sample, channel 3 first
  task automatic load(input string path);
    $readmemh(path, pool);
  endtask

  function automatic logic [47:0] sample_at(longint m);
    logic [47:0] word;
    int          sum;
    if (m < 0) return '0;
    word = pool[int'(m % POOL)];
    if (pulse.exists(m))
      for (int c = 0; c < 4; c++) begin
        sum = int'($signed(word[12 * c +: 12])) + pulse[m];
        sum = sum > 2047 ? 2047 : (sum < -2048 ? -2048 : sum);
        word[12 * c +: 12] = 12'(sum);
      end
    return word;
  endfunction

  function automatic logic line_bit(int i, longint k);
    automatic longint      m    = k / 3;
    automatic logic [47:0] word = sample_at(m);
    if (i == 16) return !m[0];
    return word[12 * (i / 4) + 11 - 3 * (i % 4) - int'(k % 3)];
  endfunction

  function automatic logic stopped();
    return stop_ps >= 0.0 && $realtime >= stop_ps && $realtime < resume_ps;
  endfunction

  function automatic logic frame_faulted();
    return fault_ps >= 0.0 && $realtime >= fault_ps && $realtime < fault_end_ps;
  endfunction

  function automatic real wait_until(real at_ps);
    return at_ps > $realtime ? at_ps - $realtime : 0.0;
  endfunction

  logic [16:0] line = '0;

  assign lane = line[15:0];
  assign fco  = line[16];

  // wake each line only where its bit changes
  for (genvar i = 0; i < 17; i++) begin : g_line
    initial begin
      automatic longint k = 0;
      automatic logic   value;
      wait (start);
      forever begin
        value = line_bit(i, k);
        #(wait_until(slot_time(k) + skew_ps[i]));
        if (stopped()) begin
          #(resume_ps - $realtime);
          while (slot_time(k + 1) + skew_ps[i] <= $realtime) k++;
          value = line_bit(i, k);
        end
        if (i == 16 && frame_faulted()) value = 1'b0;
        line[i] = value;
        k++;
        while (line_bit(i, k) == value) k++;
      end
    end
  end

  // toggle the DDR bit clock in the middle of each slot
  initial begin
    dco = 1'b0;
    wait (start);
    for (longint k = 0; ; k++) begin
      #(wait_until(slot_time(k) + bit_ps / 2.0));
      if (stopped()) begin
        #(resume_ps - $realtime);
        while (slot_time(k) + bit_ps / 2.0 < $realtime) k += 2;
        #(wait_until(slot_time(k) + bit_ps / 2.0));
      end
      slot = k;
      dco  = !dco;
    end
  end

endmodule
