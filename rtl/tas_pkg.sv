// Sizes, field layouts and time compares shared by every unit.
package tas_pkg;

  // SIZES
  localparam int OPEN_WINDOWS = 12;         // window-table depth per sector, 4 to 16
  localparam int ENTRY_BITS = 4;
  localparam int SLOTS = 16;
  localparam int SLOT_BITS = 4;
  localparam int PHOTONS_PER_SLOT = 32;
  localparam int COUNT_BITS = 6;            // 0 to 32 photons in one sector's slot
  localparam int SEQUENCE_BITS = 5;
  localparam int SECTORS = 4;
  localparam int LINKS_PER_SECTOR = 8;
  localparam int LINKS = SECTORS * LINKS_PER_SECTOR;
  localparam int TRACK_DEPTH = 1024;
  localparam int TRACK_BANKS = 4;
  localparam int OUTPUT_DEPTH = 256;
  localparam int SECTOR_SCAN_CHAINS = 4;
  localparam int TOP_CORE_CHAINS = 4;
  localparam int SCAN_CHAINS = SECTORS * SECTOR_SCAN_CHAINS + TOP_CORE_CHAINS + 1;

  // HIT AND PHOTON WORDS
  localparam int TIME_BITS = 20;
  localparam int PIXEL_BITS = 12;
  localparam int HIT_BITS = PIXEL_BITS + TIME_BITS;
  localparam logic [PIXEL_BITS-1:0] MARKER_PIXEL = '1;
  localparam logic [HIT_BITS-1:0] EMPTY_PHOTON = {MARKER_PIXEL, {TIME_BITS{1'b0}}};

  // TRACK WORD
  localparam int TAG_BITS = 16;
  localparam int BAR_BITS = 8;

  // REGISTER DEFAULTS
  localparam logic [31:0] LINK_ENABLE_RESET = '1;
  localparam logic [15:0] LINK_TIMEOUT_RESET = 16'd4096;

  typedef logic [TIME_BITS-1:0] time_t;

  // a is earlier than b, modulo 2^20
  function automatic logic time_before(input time_t a, input time_t b);
    time_t difference;
    difference = a - b;
    return difference[TIME_BITS-1];
  endfunction

  // a was released before b, modulo 2^5
  function automatic logic sequence_before(input logic [SEQUENCE_BITS-1:0] a, input logic [SEQUENCE_BITS-1:0] b);
    logic [SEQUENCE_BITS-1:0] difference;
    difference = a - b;
    return difference[SEQUENCE_BITS-1];
  endfunction

endpackage
