// Virus window end mark

module virus_window;

  longint end_ps;
  bit reached;

  // Give the simulator an event at the end of the window, where the activity run stops
  initial
    if ($value$plusargs("virus_end_ps=%d", end_ps)) begin
      #(end_ps * 1ps);
      reached = 1;
    end

endmodule
