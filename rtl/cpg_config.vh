// Generator sizing

localparam PAIRS_PER_TILE = 2;
