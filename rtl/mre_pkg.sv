// Shared sizes, field positions and the work item of the replication engine.
package mre_pkg;

  // SIZES
  localparam int LANES = 5;
  localparam int CONTEXTS = 4;
  localparam int CREDITS = 16;
  localparam int BANKS = 4;
  localparam int PORTS = 52;
  localparam int WALK_LIMIT = 2048;

  // DESCRIPTOR
  localparam int DESC_BITS = 48;
  localparam int DESC_HANDLE_LSB = 27;
  localparam int DESC_GROUP_LSB = 17;
  localparam int DESC_SRC_MODULE_LSB = 14;
  localparam int DESC_SRC_PORT_LSB = 8;
  localparam int DESC_CARRIED_LSB = 0;
  localparam int FLOW_BITS = 19;  // group ID, source module, source port

  // COPY RECORD
  localparam int RECORD_BITS = 40;
  localparam int RECORD_HANDLE_LSB = 19;
  localparam int RECORD_PORT_LSB = 13;
  localparam int RECORD_INFO_LSB = 1;
  localparam int RECORD_LAST = 0;
  localparam logic [5:0] RELEASE_PORT = 6'd63;

  // GROUP ENTRY
  localparam int GROUP_HEAD_LOW_LSB = 8;
  localparam int GROUP_HEAD_HIGH_LSB = 64;

  // LIST ENTRY
  localparam int LIST_NEXT_LSB = 52;
  localparam int LIST_ENCAP_LSB = 64;
  localparam int LIST_END = 76;
  localparam int PARITY_LOW = 63;
  localparam int PARITY_HIGH = 127;

  // WORK ITEM
  typedef struct packed {
    logic [20:0] handle;
    logic [9:0] group;
    logic [2:0] src_module;
    logic suppress;
    logic [5:0] src_port;
    logic walk;
    logic [10:0] head;
    logic stack0_valid;
    logic [5:0] stack0_port;
    logic [7:0] stack0_bitmap;
    logic stack1_valid;
    logic [5:0] stack1_port;
    logic [7:0] stack1_bitmap;
  } work_item_t;

endpackage
