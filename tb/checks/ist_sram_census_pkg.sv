// Shared trace file of the SRAM enable monitors
package ist_sram_census_pkg;

  int trace = 0;
  int macros = 0;

  function automatic int enroll(string kind, string path);
    string name;
    if (trace == 0) begin
      if (!$value$plusargs("sram_trace=%s", name)) name = "sram_trace.txt";
      trace = $fopen(name, "w");
      if (trace == 0) $fatal(1, "cannot write the SRAM trace %s", name);
    end
    $fdisplay(trace, "macro %0d %s %s", macros, kind, path);
    macros++;
    return macros - 1;
  endfunction

endpackage
