// Sizing of the engine
package hog_pkg;

  // Columns of four MACs; the register file has two halves of this many entries
  localparam int COLUMNS = 4;

endpackage
