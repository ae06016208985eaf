// ============================================================================
// ta_pkg.sv : shared types and sizes of the address generator
// ============================================================================

package ta_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int LANES        = 16;
  localparam int LANE_BITS    = 140;
  localparam int REQ_BITS     = 80;
  localparam int DESC_BITS    = 512;
  localparam int DESC_KEPT    = 396;
  localparam int CHAIN_WORDS  = 8;
  localparam int TAPS         = 8;
  localparam int LINE_BITS    = 35;
  localparam int ADDR_BITS    = 42;
  localparam int COORD_BITS   = 25;
  localparam int FIFO_DEPTH   = 2;
  localparam int QUEUE_DEPTH  = 3;

  // --------------------------------------------------------------------------
  // Descriptor fields kept by a tile
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [15:0][19:0] mip_offset;
    logic [10:0]       last_layer;
    logic [2:0]        bpp_log2;
    logic [3:0]        last_mip;
    logic [3:0]        size_log2;
    logic [23:0]       face_stride;
    logic [29:0]       base;
  } desc_t;

  // --------------------------------------------------------------------------
  // Pixel after texel coordinates, from the front half to the back half
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic                         slot;
    logic [3:0]                   tag;
    logic [2:0]                   face;
    logic [10:0]                  layer;
    logic [1:0][3:0]              mip;
    logic [7:0]                   lod_frac;
    logic [1:0][COORD_BITS-1:0]   u;
    logic [1:0][COORD_BITS-1:0]   v;
  } texel_pixel_t;

endpackage
