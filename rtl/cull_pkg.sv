// Record fields and constants shared by the cull path.
package cull_pkg;

  // RECORD FIELDS
  localparam int KIND = 127;
  localparam int NO_CULL = 126;
  localparam int FUNC_LSB = 123;
  localparam int DEPTH_WRITE = 122;
  localparam int X0_LSB = 115;
  localparam int Y0_LSB = 109;
  localparam int X1_LSB = 102;
  localparam int Y1_LSB = 96;
  localparam int Z0_LSB = 64;
  localparam int DZDX_LSB = 40;
  localparam int DZDY_LSB = 16;

  // Tolerance of the cull rule in 1/16 depth LSB (16 depth LSB)
  localparam int TOLERANCE = 256;

endpackage
