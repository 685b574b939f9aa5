// Hawarden-EBC sizes

// edges per partition, a multiple of 64 from 768 to 1024
`define EBC_EDGES 768
