// Activity of the design's nets for power, from +activity_from_ns to +activity_to_ns
module ist_activity_dump;

  timeunit 1ns;
  timeprecision 1ps;

  string   file;
  realtime from_ns = 0.0;
  realtime to_ns = 0.0;

  // The simulator writes every dumped net as unknown at $dumpoff, so the reader cuts the file at to_ns
  initial begin
    if ($value$plusargs("activity_vcd=%s", file)) begin
      void'($value$plusargs("activity_from_ns=%f", from_ns));
      void'($value$plusargs("activity_to_ns=%f", to_ns));
      $dumpfile(file);
      #(from_ns);
      $dumpvars(1, ist_tb.dut);
      if (to_ns > from_ns) begin
        #(to_ns - from_ns);
        $dumpoff;
        $dumpflush;
      end
    end
  end

endmodule
