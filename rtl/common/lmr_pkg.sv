// Shared constants
package lmr_pkg;

  // Alignment markers
  localparam logic [7:0] AM = 8'hE4;
  localparam logic [7:0] SDM = 8'h1B;

endpackage
