// Stack pruning of a looked-up descriptor into a work item.
module mre_prune (
  // DESCRIPTOR AND ENTRY
  input  logic [20:0]               handle,
  input  logic [9:0]                group,
  input  logic [2:0]                src_module,
  input  logic [5:0]                src_port,
  input  logic [7:0]                carried,
  input  logic [127:0]              entry,

  // CONFIGURATION
  input  logic [2:0]                cfg_module_id,
  input  logic [5:0]                cfg_east_port,
  input  logic [5:0]                cfg_west_port,
  input  logic [63:0]               cfg_east_mask,
  input  logic [63:0]               cfg_west_mask,

  // RESULT
  output mre_pkg::work_item_t       item,
  output logic                      group_parity_error,
  output logic                      loop_error,
  output logic                      mismatch
);

  import mre_pkg::*;

  logic        parity_ok;
  logic [7:0]  table_bitmap;
  logic [10:0] heads [8];
  logic [7:0]  own_bit;
  logic [7:0]  east_mask;
  logic [7:0]  west_mask;
  logic        from_east;
  logic        from_west;
  logic        stack;
  logic        blocked;
  logic        own_carried;
  logic        own_table;
  logic [7:0]  onward;
  logic [7:0]  east_bitmap;
  logic [7:0]  west_bitmap;
  logic        east_copy;
  logic        west_copy;

  // ENTRY FIELDS
  assign parity_ok = ~(^entry[PARITY_LOW:0]) & ~(^entry[PARITY_HIGH:PARITY_LOW+1]);
  assign table_bitmap = entry[7:0];

  for (genvar m = 0; m < 8; m++) begin : head_fields
    if (m < 5) begin : low_half
      assign heads[m] = entry[GROUP_HEAD_LOW_LSB + 11*m +: 11];
    end else begin : high_half
      assign heads[m] = entry[GROUP_HEAD_HIGH_LSB + 11*(m-5) +: 11];
    end
  end

  // DIRECTION
  assign from_east = (src_port == cfg_east_port);
  assign from_west = (src_port == cfg_west_port) & ~from_east;
  assign stack = from_east | from_west;

  assign own_bit = 8'd1 << cfg_module_id;
  assign east_mask = cfg_east_mask[8*src_module +: 8];
  assign west_mask = cfg_west_mask[8*src_module +: 8];

  // LOOP GUARD AND PARITY
  // The loop guard is checked first because it needs nothing from the entry.
  assign loop_error = stack & (src_module == cfg_module_id);
  assign group_parity_error = ~loop_error & ~parity_ok;
  assign blocked = loop_error | ~parity_ok;

  // COPY BITMAPS
  assign own_carried = |(carried & own_bit);
  assign own_table = |(table_bitmap & own_bit);
  assign onward = (stack ? carried : table_bitmap) & ~own_bit;
  assign east_bitmap = onward & east_mask;
  assign west_bitmap = onward & west_mask;
  assign east_copy = ~blocked & ~from_east & (east_bitmap != 8'd0);
  assign west_copy = ~blocked & ~from_west & (west_bitmap != 8'd0);

  assign mismatch = ~blocked & stack & own_carried & ~own_table;

  // WORK ITEM
  // A lone west copy goes in the first slot, so the second slot is used
  // only when both directions have a copy.
  always_comb begin
    item.handle = handle;
    item.group = group;
    item.src_module = src_module;
    item.suppress = ~stack;
    item.src_port = src_port;
    item.walk = ~blocked & own_table & (own_carried | ~stack);
    item.head = heads[cfg_module_id];
    item.stack0_valid = east_copy | west_copy;
    item.stack0_port = east_copy ? cfg_east_port : cfg_west_port;
    item.stack0_bitmap = east_copy ? east_bitmap : west_bitmap;
    item.stack1_valid = east_copy & west_copy;
    item.stack1_port = cfg_west_port;
    item.stack1_bitmap = west_bitmap;
  end

endmodule
