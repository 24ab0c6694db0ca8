// Generator sizing

// Set the pair count of a build with the define PAIRS_PER_TILE. Every file
// includes this header from beside it, so an include folder cannot replace it.
`ifndef PAIRS_PER_TILE
`define PAIRS_PER_TILE 2
`endif

localparam PAIRS_PER_TILE = `PAIRS_PER_TILE;
