// Reference model of the replication engine, predicting the records of one descriptor.
package mre_model_pkg;

  // SIZES
  localparam int GROUPS = 1024;
  localparam int ENTRIES = 2048;
  localparam int PORTS = 52;
  localparam int WALK_LIMIT = 2048;
  localparam logic [5:0] RELEASE_PORT = 6'd63;
  localparam int STACK_COPY = -1;     // walk position of a stack copy
  localparam int RELEASE = -2;        // walk position of a release record

  // ERROR COUNTERS
  typedef enum int {
    ERR_NONE = -1,
    ERR_GROUP_PARITY = 0,
    ERR_LIST_PARITY = 1,
    ERR_LOOP = 2,
    ERR_MISMATCH = 3,
    ERR_WALK_LIMIT = 4
  } error_kind_t;

  localparam int ERROR_KINDS = 5;

  // FIELD HELPERS
  function automatic logic [39:0] make_record(logic [20:0] handle, logic [5:0] port, logic [11:0] info,
                                              logic last);
    return {handle, port, info, last};
  endfunction

  function automatic logic [47:0] make_descriptor(logic [20:0] handle, logic [9:0] group,
                                                  logic [2:0] src_module, logic [5:0] src_port,
                                                  logic [7:0] carried);
    return {handle, group, src_module, src_port, carried};
  endfunction

  function automatic logic [127:0] with_parity(logic [127:0] entry, logic inject);
    logic [127:0] result;
    result = entry;
    result[63] = ^entry[62:0] ^ inject;
    result[127] = ^entry[126:64] ^ inject;
    return result;
  endfunction

  function automatic logic parity_ok(logic [127:0] entry);
    return (^entry[63:0] == 1'b0) && (^entry[127:64] == 1'b0);
  endfunction

  function automatic logic [127:0] make_group_entry(logic [7:0] bitmap, logic [10:0] heads[8]);
    logic [127:0] entry;
    entry = '0;
    entry[7:0] = bitmap;
    for (int m = 0; m < 5; m++)
      entry[8 + 11 * m +: 11] = heads[m];
    for (int m = 5; m < 8; m++)
      entry[64 + 11 * (m - 5) +: 11] = heads[m];
    return with_parity(entry, 1'b0);
  endfunction

  function automatic logic [10:0] group_head(logic [127:0] entry, logic [2:0] module_id);
    if (module_id < 5)
      return entry[8 + 11 * module_id +: 11];
    return entry[64 + 11 * (module_id - 5) +: 11];
  endfunction

  function automatic logic [127:0] make_list_entry(logic [51:0] bitmap, logic [10:0] next, logic [11:0] encap,
                                                   logic last_entry);
    logic [127:0] entry;
    entry = '0;
    entry[51:0] = bitmap;
    entry[62:52] = next;
    entry[75:64] = encap;
    entry[76] = last_entry;
    return with_parity(entry, 1'b0);
  endfunction

  // PREDICTION
  class mre_prediction;
    logic [39:0] records[$];
    int positions[$];    // walk position of a local copy, STACK_COPY or RELEASE
    error_kind_t error;
    bit unwritten;       // an entry was used that the bench never wrote
    int group_choice;    // 0 old group entry, 1 pending one, -1 either
    int list_choice;
    int group_read;      // the table values this prediction was made from
    int list_read;

    // Port mask choice: walk positions below mask_either may take the mask before the latest write, those in
    // old_positions do, and mask_choices lists the ones where that changes the entry's copies.
    int mask_either;
    int old_positions[$];
    int mask_choices[$];
    int decided_through; // last walk position whose records have been seen

    function new();
      error = ERR_NONE;
      unwritten = 0;
      group_choice = 0;
      list_choice = 0;
      group_read = 0;
      list_read = 0;
      mask_either = 0;
      decided_through = -1;
    endfunction

    function bit same_choice(mre_prediction other);
      if (decided_through != other.decided_through || old_positions.size() != other.old_positions.size())
        return 0;
      foreach (old_positions[i])
        if (old_positions[i] != other.old_positions[i])
          return 0;
      return same(other);
    endfunction

    function bit same(mre_prediction other);
      if (records.size() != other.records.size())
        return 0;
      foreach (records[i])
        if (records[i] !== other.records[i])
          return 0;
      return error == other.error;
    endfunction
  endclass

  // MODEL
  class mre_model;
    logic [2:0] module_id;
    logic [5:0] east_port;
    logic [5:0] west_port;
    logic [7:0] east_mask[8];
    logic [7:0] west_mask[8];
    logic [51:0] port_disable;       // PORT_DISABLE1 and PORT_DISABLE0, bit p for port p
    logic [51:0] port_disable_old;   // the mask before the latest write
    logic [127:0] group_table[int];
    logic [127:0] list_table[int];

    // Pending table writes: while set, a lookup or a walk may see either value.
    logic [127:0] group_other[int];
    logic [127:0] list_other[int];

    function new();
      reset_registers();
    endfunction

    // A core reset can disturb stored entries, so nothing written before it is predicted from.
    function void forget_tables();
      group_table.delete();
      list_table.delete();
      group_other.delete();
      list_other.delete();
    endfunction

    function void reset_registers();
      module_id = '0;
      east_port = 6'd63;
      west_port = 6'd63;
      foreach (east_mask[s]) begin
        east_mask[s] = '0;
        west_mask[s] = '0;
      end
      port_disable = '0;
      port_disable_old = '0;
    endfunction

    function void write_port_disable(logic [51:0] value);
      port_disable_old = port_disable;
      port_disable = value;
    endfunction

    // Predicts every outcome that the tables allow, at most four when writes are pending. Each takes the new port
    // mask on every entry; the bench branches to the old one entry by entry as records arrive.
    function void predict_all(logic [47:0] descriptor, ref mre_prediction outcomes[$], input int mask_either = 0);
      mre_prediction candidate;
      int none[$];
      outcomes.delete();
      for (int group_choice = 0; group_choice < 2; group_choice++)
        for (int list_choice = 0; list_choice < 2; list_choice++) begin
          if (group_choice == 1 && group_other.size() == 0)
            continue;
          if (list_choice == 1 && list_other.size() == 0)
            continue;
          candidate = predict(descriptor, group_choice, list_choice, mask_either, none);
          candidate.group_choice = group_choice;
          candidate.list_choice = list_choice;
          merge(outcomes, candidate);
        end
    endfunction

    // Outcomes that the records cannot tell apart are kept once, with their choice marked unknown. With a choice
    // of port mask left, table values that agree under the new mask can differ under the old one, so all are kept.
    function void merge(ref mre_prediction outcomes[$], input mre_prediction candidate);
      foreach (outcomes[i])
        if (candidate.mask_choices.size() == 0 && outcomes[i].mask_choices.size() == 0
            && outcomes[i].same(candidate)) begin
          if (outcomes[i].group_choice != candidate.group_choice)
            outcomes[i].group_choice = -1;
          if (outcomes[i].list_choice != candidate.list_choice)
            outcomes[i].list_choice = -1;
          return;
        end
      outcomes.push_back(candidate);
    endfunction

    function logic [127:0] read_group(int index, int choice, mre_prediction result);
      if (choice == 1 && group_other.exists(index))
        return group_other[index];
      if (!group_table.exists(index)) begin
        result.unwritten = 1;
        return '0;
      end
      return group_table[index];
    endfunction

    function logic [127:0] read_list(int index, int choice, mre_prediction result);
      if (choice == 1 && list_other.exists(index))
        return list_other[index];
      if (!list_table.exists(index)) begin
        result.unwritten = 1;
        return with_parity(128'd0, 1'b0);
      end
      return list_table[index];
    endfunction

    function mre_prediction predict(logic [47:0] descriptor, int group_choice, int list_choice, int mask_either,
                                    int old_positions[$]);
      mre_prediction result;
      logic [20:0] handle;
      logic [9:0] group;
      logic [2:0] source;
      logic [5:0] src_port;
      logic [7:0] carried;
      logic from_east;
      logic from_west;
      logic [127:0] entry;
      logic [7:0] table_bitmap;
      logic [7:0] own_bit;
      logic [7:0] east_bitmap;
      logic [7:0] west_bitmap;
      logic walk;
      logic flagged;

      result = new();
      result.group_read = group_choice;
      result.list_read = list_choice;
      result.mask_either = mask_either;
      result.old_positions = old_positions;
      handle = descriptor[47:27];
      group = descriptor[26:17];
      source = descriptor[16:14];
      src_port = descriptor[13:8];
      carried = descriptor[7:0];
      from_east = (src_port == east_port);
      from_west = !from_east && (src_port == west_port);
      own_bit = 8'd1 << module_id;
      flagged = 0;

      // Loop guard, taken before the group entry is read, so it holds for an entry never written
      if ((from_east || from_west) && source == module_id) begin
        result.error = ERR_LOOP;
        add(result, make_record(handle, RELEASE_PORT, '0, 1'b1), RELEASE);
        return result;
      end

      entry = read_group(group, group_choice, result);
      table_bitmap = entry[7:0];

      if (!parity_ok(entry)) begin
        result.error = ERR_GROUP_PARITY;
        add(result, make_record(handle, RELEASE_PORT, '0, 1'b1), RELEASE);
        return result;
      end

      // Direction split
      if (from_east) begin
        east_bitmap = '0;
        west_bitmap = carried & ~own_bit & west_mask[source];
        walk = carried[module_id] && table_bitmap[module_id];
        if (carried[module_id] && !table_bitmap[module_id])
          result.error = ERR_MISMATCH;
      end else if (from_west) begin
        east_bitmap = carried & ~own_bit & east_mask[source];
        west_bitmap = '0;
        walk = carried[module_id] && table_bitmap[module_id];
        if (carried[module_id] && !table_bitmap[module_id])
          result.error = ERR_MISMATCH;
      end else begin
        east_bitmap = table_bitmap & ~own_bit & east_mask[source];
        west_bitmap = table_bitmap & ~own_bit & west_mask[source];
        walk = table_bitmap[module_id];
      end

      // Stack copies
      if (east_bitmap != 0)
        add(result, make_record(handle, east_port, {4'd0, east_bitmap}, 1'b0), STACK_COPY);
      if (west_bitmap != 0)
        add(result, make_record(handle, west_port, {4'd0, west_bitmap}, 1'b0), STACK_COPY);

      // Local walk
      if (walk)
        flagged = walk_list(result, handle, group_head(entry, module_id), !(from_east || from_west), src_port,
                            list_choice, mask_either, old_positions);
      else if (result.records.size() != 0)
        flagged = 1;

      if (flagged)
        result.records[result.records.size() - 1][0] = 1'b1;
      else
        add(result, make_record(handle, RELEASE_PORT, '0, 1'b1), RELEASE);
      return result;
    endfunction

    // Returns 1 when the final copy of the end entry can carry last.
    function bit walk_list(mre_prediction result, logic [20:0] handle, logic [10:0] head, logic suppress,
                           logic [5:0] src_port, int list_choice, int mask_either, int old_positions[$]);
      logic [10:0] pointer;
      logic [127:0] entry;
      logic [51:0] bitmap;
      int found[$];
      pointer = head;
      for (int position = 0; position < WALK_LIMIT; position++) begin
        entry = read_list(pointer, list_choice, result);
        if (!parity_ok(entry)) begin
          result.error = ERR_LIST_PARITY;
          return 0;
        end

        bitmap = entry[51:0];
        if (suppress && src_port < PORTS)
          bitmap[src_port] = 1'b0;

        // Port mask, one of the two for the whole entry
        if (position < mask_either && (bitmap & ~port_disable) != (bitmap & ~port_disable_old))
          result.mask_choices.push_back(position);
        found = old_positions.find_first_index(p) with (p == position);
        if (found.size() != 0)
          bitmap &= ~port_disable_old;
        else
          bitmap &= ~port_disable;

        for (int port = 0; port < PORTS; port++)
          if (bitmap[port])
            add(result, make_record(handle, 6'(port), entry[75:64], 1'b0), position);

        if (entry[76])
          return bitmap != 0;
        pointer = entry[62:52];
      end
      result.error = ERR_WALK_LIMIT;
      return 0;
    endfunction

    function void add(mre_prediction result, logic [39:0] record, int position);
      result.records.push_back(record);
      result.positions.push_back(position);
    endfunction
  endclass

endpackage
