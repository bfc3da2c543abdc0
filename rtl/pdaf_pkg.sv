package pdaf_pkg;

  localparam int WINDOWS = 16;
  localparam int LANES = 48;

endpackage
