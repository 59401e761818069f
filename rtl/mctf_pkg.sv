// Build-time sizes shared by every unit
package mctf_pkg;

  // Lanes of motion compensation and blend (16 or 8), and cycles per row
  localparam int LANES = 16;
  localparam int BEATS = 16 / LANES;

endpackage
