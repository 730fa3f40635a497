// Build-wide sizes
package brc_pkg;

  // Crossover taps per lane, 6 to 10 accepted
  localparam int TAPS = 10;

endpackage
