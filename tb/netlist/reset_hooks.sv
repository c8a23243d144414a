// Reset hooks of the netlist bench
`timescale 1ps/1fs
module reset_hooks;

  // The netlist keeps too few internal names for the reset probes, so a reset case stops
  // here rather than run with its checks blind.
  function automatic logic osc_125_stopped();
    return 1'b0;
  endfunction

  function automatic logic osc_100_stopped();
    return 1'b0;
  endfunction

  task automatic outage(input string name, input real stop_ps, input real resume_ps);
    $fatal(1, "reset_hooks: no %s outage on the netlist", name);
  endtask

  task automatic arm_release_frame(input string path, input int length);
    $fatal(1, "reset_hooks: no release frame on the netlist");
  endtask

  task automatic write_counts(input string path);
    $fatal(1, "reset_hooks: no reset counts on the netlist");
  endtask

endmodule
