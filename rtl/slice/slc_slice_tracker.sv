module slc_slice_tracker #(
  parameter int ENTRIES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [6:0]   slice_id,
  input  logic [19:0]  cfg_generation,

  input  logic [4:0]   lookup_entry,
  output logic         lookup_waiting,
  output logic [32:0]  lookup_line,
  output logic [3:0]   lookup_class,
  output logic         lookup_way_valid,
  output logic [3:0]   lookup_way,
  output logic         lookup_in_mask,

  input  logic [4:0]   copy_entry,
  output logic [127:0] copy_word,

  input  logic [7:0]   s1_set,
  input  logic [3:0]   s1_class,
  input  logic         s1_exclude,
  input  logic [4:0]   s1_entry,

  input  logic         s2_lookup,
  input  logic [32:0]  s2_line,
  input  logic [3:0]   s2_class,
  input  logic         s2_same_set,
  output logic [15:0]  s2_reserved,

  input  logic [3:0]   s3_class,
  input  logic         s3_same_set,
  input  logic         s3_same_line,
  input  logic         fill_old_match,
  output logic [15:0]  s3_reserved,
  output logic [4:0]   s3_class_reserved,
  output logic         s3_class_added,
  output logic         s3_class_removed,
  output logic         s3_line_busy,
  output logic         s3_free_valid,
  output logic [4:0]   s3_free_entry,

  input  logic         alloc_valid,
  input  logic [4:0]   alloc_entry,
  input  logic         alloc_read,
  input  logic [32:0]  alloc_line,
  input  logic [3:0]   alloc_class,
  input  logic [3:0]   reserve_class,
  input  logic         alloc_way_valid,
  input  logic [3:0]   alloc_way,
  input  logic [15:0]  alloc_way_select,
  input  logic [127:0] alloc_word,
  input  logic         alloc_in_mask,
  input  logic         mask_write,
  input  logic [3:0]   mask_write_class,
  input  logic [15:0]  mask_write_ways,
  input  logic         fill_valid,
  input  logic [4:0]   fill_entry,
  input  logic         release_valid,
  input  logic [15:0]  release_way,
  input  logic [3:0]   release_class,
  input  logic         fill_evict,
  input  logic [32:0]  fill_old_line,
  input  logic [3:0]   fill_old_class,

  input  logic         update_valid,
  input  logic [7:0]   update_set,
  input  logic [15:0]  update_way,
  input  logic [31:0]  update_entry,

  output logic         miss_valid,
  output logic [79:0]  miss_payload,
  input  logic         miss_ready
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] READ = 2'd1;
  localparam logic [1:0] WAIT = 2'd2;
  localparam logic [1:0] WRITEBACK = 2'd3;

  // bits below each position, as a prefix tree
  function automatic logic [ENTRIES-1:0] below(input logic [ENTRIES-1:0] vector);
    logic [ENTRIES-1:0] result;
    result = vector << 1;
    for (int step = 1; step < ENTRIES; step = step * 2) begin
      result = result | (result << step);
    end
    return result;
  endfunction

  function automatic logic [4:0] lowest(input logic [ENTRIES-1:0] vector);
    logic [ENTRIES-1:0] first;
    logic [4:0]         result;
    first = vector & ~below(vector);
    result = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      result = result | ({5{first[i]}} & 5'(i));
    end
    return result;
  endfunction

  // entries
  logic [1:0]   state_q [ENTRIES];
  logic [32:0]  line_q [ENTRIES];
  logic [3:0]   class_q [ENTRIES];
  logic         way_valid_q [ENTRIES];
  logic [3:0]   way_q [ENTRIES];
  logic [127:0] copy_q [ENTRIES];
  logic         in_mask_q [ENTRIES];

  logic [ENTRIES-1:0] waiting;
  logic [ENTRIES-1:0] reserving;
  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] alloc_select;
  logic [ENTRIES-1:0] fill_select;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      waiting[i] = (state_q[i] == READ) | (state_q[i] == WAIT);
      reserving[i] = waiting[i] & way_valid_q[i];
      free[i] = state_q[i] == FREE;
      alloc_select[i] = alloc_valid & (alloc_entry == 5'(i));
      fill_select[i] = fill_valid & (fill_entry == 5'(i));
    end
  end

  // cycle 0 and cycle 1 look-ups by entry
  always_comb begin
    lookup_waiting = 1'b0;
    lookup_line = '0;
    lookup_class = '0;
    lookup_way_valid = 1'b0;
    lookup_way = '0;
    lookup_in_mask = 1'b0;
    copy_word = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (lookup_entry == 5'(i)) begin
        lookup_waiting = waiting[i];
        lookup_line = line_q[i];
        lookup_class = class_q[i];
        lookup_way_valid = way_valid_q[i];
        lookup_way = way_q[i];
        lookup_in_mask = in_mask_q[i];
      end
      if (copy_entry == 5'(i)) begin
        copy_word = copy_q[i];
      end
    end
  end

  // reservation made in cycle 4
  logic reserve_valid;

  assign reserve_valid = alloc_valid & alloc_read & alloc_way_valid;

  // cycle 1: ways reserved in the set, and the entries of the request's class
  // A FILL that chooses its way again leaves its own entry out. The cycle-4
  // request of the same cycle is added on the way into cycle 2.
  logic [15:0]        c1_reserved;
  logic [ENTRIES-1:0] c1_class_entries;
  logic               c1_same_set;
  logic               c1_class_added;
  logic               c1_class_removed;

  always_comb begin
    c1_reserved = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      logic counted;
      counted = reserving[i] & (line_q[i][7:0] == s1_set) & ~(s1_exclude & (s1_entry == 5'(i)));
      if (counted) begin
        c1_reserved[way_q[i]] = 1'b1;
      end
      c1_class_entries[i] = counted & (class_q[i] == s1_class);
    end
    c1_same_set = alloc_line[7:0] == s1_set;
    c1_class_added = reserve_valid & c1_same_set & (reserve_class == s1_class);
    c1_class_removed = release_valid & c1_same_set & (release_class == s1_class);
    if (reserve_valid & c1_same_set) begin
      c1_reserved = c1_reserved | alloc_way_select;
    end
    if (release_valid & c1_same_set) begin
      c1_reserved = c1_reserved & ~release_way;
    end
  end

  logic [15:0]        s2_reserved_q;
  logic [ENTRIES-1:0] s2_class_entries_q;
  logic               s2_class_added_q;
  logic               s2_class_removed_q;

  always_ff @(posedge clk) begin
    s2_reserved_q <= c1_reserved;
    s2_class_entries_q <= c1_class_entries;
    s2_class_added_q <= c1_class_added;
    s2_class_removed_q <= c1_class_removed;
  end

  // cycle 2: the same after the cycle-4 request of this cycle
  logic [15:0] c2_reserved;
  logic [4:0]  c2_class_reserved;
  logic        c2_class_added;
  logic        c2_class_removed;

  always_comb begin
    c2_reserved = s2_reserved_q;
    c2_class_added = reserve_valid & s2_same_set & (reserve_class == s2_class);
    c2_class_removed = release_valid & s2_same_set & (release_class == s2_class);
    if (reserve_valid & s2_same_set) begin
      c2_reserved = c2_reserved | alloc_way_select;
    end
    if (release_valid & s2_same_set) begin
      c2_reserved = c2_reserved & ~release_way;
    end
    c2_class_reserved = 5'(s2_class_added_q) - 5'(s2_class_removed_q) + 5'(c2_class_added) - 5'(c2_class_removed);
    for (int i = 0; i < ENTRIES; i++) begin
      c2_class_reserved = c2_class_reserved + 5'(s2_class_entries_q[i]);
    end
  end

  assign s2_reserved = c2_reserved;

  // cycle 2: line match
  logic [ENTRIES-1:0] c2_line_match;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      c2_line_match[i] = ~free[i] & (line_q[i] == s2_line);
      if (alloc_select[i]) begin
        c2_line_match[i] = alloc_line == s2_line;
      end
      if (fill_select[i]) begin
        c2_line_match[i] = fill_evict & (fill_old_line == s2_line);
      end
    end
  end

  logic [15:0]        s3_reserved_q;
  logic [4:0]         s3_class_reserved_q;
  logic [ENTRIES-1:0] s3_line_match_q;

  always_ff @(posedge clk) begin
    if (s2_lookup) begin
      s3_line_match_q <= c2_line_match;
      s3_reserved_q <= c2_reserved;
      s3_class_reserved_q <= c2_class_reserved;
    end
  end

  // cycle 3: reservations after the cycle-4 request of this cycle
  always_comb begin
    s3_reserved = s3_reserved_q;
    if (reserve_valid & s3_same_set) begin
      s3_reserved = s3_reserved | alloc_way_select;
    end
    if (release_valid & s3_same_set) begin
      s3_reserved = s3_reserved & ~release_way;
    end
    s3_class_added = reserve_valid & s3_same_set & (reserve_class == s3_class);
    s3_class_removed = release_valid & s3_same_set & (release_class == s3_class);
    s3_class_reserved = s3_class_reserved_q;
  end

  // cycle 3: line match and free entries after the cycle-4 request
  // Whether a FILL in cycle 4 frees its entry is known late in the cycle, so
  // the lowest free entry is found both ways and picked at the end.
  logic [ENTRIES-1:0] free_kept;
  logic [ENTRIES-1:0] free_released;
  logic               fill_frees;

  always_comb begin
    s3_line_busy = (|(s3_line_match_q & ~alloc_select & ~fill_select)) | (alloc_valid & s3_same_line)
                 | (fill_valid & fill_evict & fill_old_match);

    free_kept = free & ~alloc_select;
    free_released = free_kept | fill_select;
    fill_frees = fill_valid & ~fill_evict;
    s3_free_valid = fill_frees ? (|free_released) : (|free_kept);
    s3_free_entry = fill_frees ? lowest(free_released) : lowest(free_kept);
  end

  // memory requests, one at a time in round-robin order
  // The pending entries are registered, and an entry is picked one cycle
  // before its request is loaded into the output register, so that the
  // round-robin search and the payload multiplexer sit in different cycles.
  // Entries are kept one-hot.
  logic               out_valid_q;
  logic [ENTRIES-1:0] out_select_q;
  logic               out_read_q;
  logic [79:0]        out_payload_q;
  logic               pick_valid_q;
  logic [ENTRIES-1:0] pick_q;
  logic [ENTRIES-1:0] last_q;
  logic [ENTRIES-1:0] pending_q;
  logic [ENTRIES-1:0] pending_ahead;
  logic [ENTRIES-1:0] pick_next;
  logic               load;
  logic               pick;
  logic               accepted;

  always_comb begin
    accepted = out_valid_q & miss_ready;
    load = pick_valid_q & (~out_valid_q | miss_ready);
    pick = (~pick_valid_q | load) & (|pending_q);
    pending_ahead = pending_q & below(last_q);
    if (|pending_ahead) begin
      pick_next = pending_ahead & ~below(pending_ahead);
    end else begin
      pick_next = pending_q & ~below(pending_q);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      pending_q[i] <= state_q[i][0] & ~(out_valid_q & out_select_q[i]) & ~(pick_valid_q & pick_q[i]) & ~(pick & pick_next[i]);
    end
    if (!rst_n) begin
      pick_valid_q <= 1'b0;
      last_q <= '0;
    end else if (pick) begin
      pick_valid_q <= 1'b1;
      last_q <= pick_next;
    end else if (load) begin
      pick_valid_q <= 1'b0;
    end
    if (pick) begin
      pick_q <= pick_next;
    end
  end

  logic        send_read;
  logic [3:0]  send_class;
  logic [32:0] send_line;
  logic [4:0]  send_entry;

  always_comb begin
    send_read = 1'b0;
    send_class = '0;
    send_line = '0;
    send_entry = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      send_read = send_read | (pick_q[i] & (state_q[i] == READ));
      send_class = send_class | ({4{pick_q[i]}} & class_q[i]);
      send_line = send_line | ({33{pick_q[i]}} & line_q[i]);
      send_entry = send_entry | ({5{pick_q[i]}} & 5'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (load) begin
      out_valid_q <= 1'b1;
    end else if (accepted) begin
      out_valid_q <= 1'b0;
    end
  end

  logic out_clock;

  slc_clock_gate u_out_gate (
    .clk(clk),
    .enable(load),
    .scan_en(scan_en),
    .gated_clk(out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_select_q <= pick_q;
    out_read_q <= send_read;
    out_payload_q <= {3'b0, ~send_read, send_class, send_line, slice_id, cfg_generation, slice_id, send_entry};
  end

  assign miss_valid = out_valid_q;
  assign miss_payload = out_payload_q;

  // entry state
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (!rst_n) begin
        state_q[i] <= FREE;
      end else if (alloc_select[i]) begin
        state_q[i] <= alloc_read ? READ : WRITEBACK;
      end else if (fill_select[i]) begin
        state_q[i] <= fill_evict ? WRITEBACK : FREE;
      end else if (accepted & out_select_q[i]) begin
        if (out_read_q & (state_q[i] == READ)) begin
          state_q[i] <= WAIT;
        end else if (~out_read_q & (state_q[i] == WRITEBACK)) begin
          state_q[i] <= FREE;
        end
      end
    end
  end

  // entry fields and word copies
  logic [3:0] update_word;
  logic [3:0] update_slot;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      update_word[k] = |update_way[4*k +: 4];
      update_slot[k] = update_way[k] | update_way[4+k] | update_way[8+k] | update_way[12+k];
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic entry_clock;
    logic copy_update;
    logic in_mask_r;

    // whether the reserved way is in the current mask of the entry's class
    always_ff @(posedge clk) begin
      if (alloc_select[i]) begin
        in_mask_r <= alloc_in_mask;
      end else if (mask_write & (class_q[i] == mask_write_class)) begin
        in_mask_r <= mask_write_ways[way_q[i]];
      end
    end

    assign in_mask_q[i] = in_mask_r;

    assign copy_update = update_valid & reserving[i] & (line_q[i][7:0] == update_set) & update_word[way_q[i][3:2]];

    slc_clock_gate u_entry_gate (
      .clk(clk),
      .enable(alloc_select[i] | (fill_select[i] & fill_evict)),
      .scan_en(scan_en),
      .gated_clk(entry_clock)
    );

    logic [32:0]  line_r;
    logic [3:0]   class_r;
    logic         way_valid_r;
    logic [3:0]   way_r;
    logic [127:0] copy_r;

    always_ff @(posedge entry_clock) begin
      if (alloc_select[i]) begin
        line_r <= alloc_line;
        class_r <= alloc_class;
        way_valid_r <= alloc_read & alloc_way_valid;
        way_r <= alloc_way;
      end else begin
        line_r <= fill_old_line;
        class_r <= fill_old_class;
        way_valid_r <= 1'b0;
      end
    end

    assign line_q[i] = line_r;
    assign class_q[i] = class_r;
    assign way_valid_q[i] = way_valid_r;
    assign way_q[i] = way_r;
    assign copy_q[i] = copy_r;

    // one clock gate for each way of the copy
    for (genvar j = 0; j < 4; j++) begin : g_slot
      logic        slot_clock;
      logic [31:0] slot_r;

      slc_clock_gate u_slot_gate (
        .clk(clk),
        .enable((alloc_select[i] & alloc_read) | (copy_update & update_slot[j])),
        .scan_en(scan_en),
        .gated_clk(slot_clock)
      );

      always_ff @(posedge slot_clock) begin
        slot_r <= alloc_select[i] ? alloc_word[32*j +: 32] : update_entry;
      end

      assign copy_r[32*j +: 32] = slot_r;
    end
  end

endmodule
