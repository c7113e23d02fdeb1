package ist_pkg;

  // Descriptor table size
  parameter int IST_DESCRIPTORS = 12;
  parameter int DESCRIPTOR_BITS = 5;

  // Broadcast from the pattern fetch to the channel units
  typedef struct packed {
    logic        shift;
    logic        capture;
    logic        first;
    logic        compact;
    logic        unload;
    logic        checkpoint;
    logic [31:0] slice;
    logic        mask_valid;
    logic        mask_high;
    logic [63:0] mask;
  } stream_bus_t;

endpackage
