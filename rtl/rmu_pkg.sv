package rmu_pkg;

  // Sizes
  localparam int MIGRATIONS = 12;
  localparam int SLOT_BITS = 5;
  localparam int PAGE_BITS = 32;
  localparam int FRAME_BITS = 24;
  localparam int OFFSET_BITS = 16;
  localparam int LINE_BITS = 9;
  localparam int LINES_PER_PAGE = 512;
  localparam int PROGRESS_BITS = 10;
  localparam int SET_BITS = 8;
  localparam int WAYS = 4;
  localparam int TAG_BITS = 8;
  localparam int DEVICE_ADDR_BITS = 40;
  localparam int FILL_ID_BITS = 4;
  localparam int REPLAY_ENTRIES = 8;
  localparam int HOT_ENTRIES = 32;
  localparam int COUNT_BITS = 8;

  // Pattern that arms the assertions once a reset has been applied
  localparam logic [7:0] CHECKS_ARMED = 8'hA5;

  // Devices
  localparam logic DEVICE_HBM = 1'b0;
  localparam logic DEVICE_LINK = 1'b1;

  // Copy-engine operations and responses
  localparam logic [1:0] OP_POST = 2'd0;
  localparam logic [1:0] OP_LINE_REQUEST = 2'd1;
  localparam logic [1:0] OP_LINE_DONE = 2'd2;
  localparam logic [1:0] OP_COMMIT = 2'd3;

  localparam logic [1:0] STATUS_ACK = 2'd0;
  localparam logic [1:0] STATUS_GRANT = 2'd1;
  localparam logic [1:0] STATUS_COMMIT_DONE = 2'd2;
  localparam logic [1:0] STATUS_ERROR = 2'd3;

  // Request from ingress to a bank queue
  typedef struct packed {
    logic write;
    logic [TAG_BITS-1:0] tag;
    logic [PAGE_BITS-1:0] page;
    logic [OFFSET_BITS-1:0] offset;
    logic [SET_BITS-1:0] set;
  } request_t;

  // Slot state as the banks see it
  typedef struct packed {
    logic valid;
    logic [PAGE_BITS-1:0] page;
    logic old_device;
    logic [FRAME_BITS-1:0] old_frame;
    logic new_device;
    logic [FRAME_BITS-1:0] new_frame;
    logic [PROGRESS_BITS-1:0] progress;
    logic hold;
    logic phase;
  } slot_view_t;

  // Request on its way out of a bank
  typedef struct packed {
    logic write;
    logic [TAG_BITS-1:0] tag;
    logic [DEVICE_ADDR_BITS-1:0] addr;
    logic counted;
    logic [SLOT_BITS-1:0] slot;
    logic phase;
  } egress_entry_t;

  // Count event for a slot phase counter
  typedef struct packed {
    logic valid;
    logic [SLOT_BITS-1:0] slot;
    logic phase;
  } count_event_t;

  // Mapping update or fill install
  typedef struct packed {
    logic valid;
    logic [FILL_ID_BITS-2:0] id;
    logic [PAGE_BITS-1:0] page;
    logic device;
    logic [FRAME_BITS-1:0] frame;
  } install_t;

  typedef struct packed {
    logic valid;
    logic [FILL_ID_BITS-2:0] id;
    logic [PAGE_BITS-1:0] page;
  } fill_request_t;

  typedef struct packed {
    logic valid;
    logic write;
    logic [PAGE_BITS-1:0] page;
  } hot_report_t;

  // Register values as the core uses them
  typedef struct packed {
    logic count_enable;
    logic [31:0] epoch_length;
    logic [COUNT_BITS-1:0] read_threshold;
    logic [COUNT_BITS-1:0] write_threshold;
  } config_t;

  typedef struct packed {
    logic valid;
    logic [SET_BITS-1:0] set;
    logic [1:0] way;
    logic write;
  } query_t;

  // Page hash: bank bit and set index
  function automatic logic [SET_BITS:0] page_hash(input logic [PAGE_BITS-1:0] page);
    logic [SET_BITS:0] folded;
    folded = page[8:0] ^ page[17:9] ^ page[26:18] ^ {4'b0000, page[31:27]};
    return folded;
  endfunction

endpackage
