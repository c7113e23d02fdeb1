// State shared by the scan shift harness and the clear watches on its flops
package ist_scan_pkg;

  bit    shifting = 0;
  int    cleared = 0;
  string first_cleared = "";

  function automatic void note_clear(string path);
    if (cleared == 0) first_cleared = path;
    cleared++;
  endfunction

endpackage
