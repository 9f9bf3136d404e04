// Constants common to the packet former units
package hpf_pkg;

  // Ports, banks and words
  localparam int PORT_COUNT = 16;
  localparam int BANK_COUNT = 8;
  localparam int WORD_WIDTH = 32;
  localparam int ENTRY_WIDTH = 33;
  localparam int MARKER_BIT = 32;
  localparam int KEY_MSB = 31;
  localparam int KEY_LSB = 19;

  // Regions and their counters
  localparam int REGION_INDEX_WIDTH = 8;
  localparam int REGION_COUNT_WIDTH = 9;
  localparam int OCCUPANCY_WIDTH = 9;
  localparam logic [OCCUPANCY_WIDTH-1:0] REGION_SIZE = 9'd256;
  localparam int BOUNDARY_DEPTH = 4;
  localparam int HEAD_COUNT_WIDTH = 4;

  // Frame records
  localparam int FRAME_SLOTS = 4;
  localparam int FRAME_COUNT_WIDTH = 24;

  // Pages
  localparam int PAGE_INDEX_WIDTH = 11;
  localparam logic [PAGE_INDEX_WIDTH-1:0] LAST_HEADER_INDEX = 11'd15;
  localparam logic [PAGE_INDEX_WIDTH-1:0] LAST_PAYLOAD_INDEX = 11'd2046;
  localparam logic [FRAME_COUNT_WIDTH-1:0] PAYLOAD_WORDS = 24'd2031;
  localparam logic [WORD_WIDTH-1:0] PADDING_WORD = 32'hFFFF_FFFF;
  localparam logic [7:0] HEADER_VERSION = 8'h01;
  localparam logic [7:0] HEADER_LENGTH = 8'd16;

  // Downlink words
  localparam logic [3:0] CODE_TRIGGER = 4'h1;
  localparam logic [3:0] CODE_ORBIT_SYNC = 4'h2;
  localparam logic [3:0] CODE_CONFIG_ADDRESS = 4'h3;
  localparam logic [11:0] LAST_CROSSING = 12'd3563;

  // Downlink events: a trigger carries {orbit, crossing}, a configuration write {address, data}
  localparam int EVENT_WIDTH = 45;
  localparam int EVENT_TRIGGER_BIT = 44;

  // Configuration registers
  localparam logic [7:0] ADDRESS_LINK_ID = 8'h00;
  localparam logic [7:0] ADDRESS_PORT_ENABLE = 8'h01;
  localparam logic [7:0] ADDRESS_WATERMARK = 8'h10;
  localparam logic [8:0] WATERMARK_RESET = 9'd192;

endpackage
