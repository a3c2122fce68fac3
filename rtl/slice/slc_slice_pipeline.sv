module slc_slice_pipeline #(
  parameter int ENTRIES = 16
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            head_go,
  input  logic            head_read,
  input  logic            head_write,
  input  logic            head_fill,
  input  logic            head_inval,
  input  logic            head_error,
  input  logic            head_sampled,
  input  logic [3:0]      head_class,
  input  logic [32:0]     head_line,
  input  logic [4:0]      head_entry,
  input  logic            head_current,
  output logic            head_matched,

  input  logic            lookup_waiting,
  input  logic [32:0]     lookup_line,
  input  logic [3:0]      lookup_class,
  input  logic            lookup_way_valid,
  input  logic [3:0]      lookup_way,
  input  logic            lookup_in_mask,
  output logic [3:0]      mask_class,
  input  logic [15:0]     mask_ways,

  output logic [4:1]      stage_valid,
  output logic [4:1]      stage_read,
  output logic [3:1]      stage_write_inval,
  output logic [4:1]      stage_fill,
  output logic [3:1]      stage_writer,
  output logic [4:1][7:0] stage_set,
  output logic [4:1][4:0] stage_entry,

  output logic [4:0]      copy_entry,
  output logic [3:0]      s1_class_out,
  output logic            s1_exclude,
  input  logic [127:0]    copy_word,
  output logic            tag_read_valid,
  output logic [7:0]      tag_read_set,
  output logic            plru_read_valid,
  output logic [6:0]      plru_read_word,
  output logic            shadow_lookup_valid,
  output logic [1:0]      shadow_lookup_sample,
  output logic [3:0]      shadow_lookup_class,
  output logic [24:0]     shadow_lookup_tag,

  output logic            update_valid,
  output logic            update_late,
  output logic [7:0]      update_set,
  output logic [15:0]     update_way,
  output logic [31:0]     update_entry,
  output logic            late_inval,
  output logic            late_fill,
  output logic [3:0]      late_class,
  output logic            change_reserve,
  output logic [15:0]     change_reserve_way,
  output logic            change_release,
  output logic [15:0]     change_release_way,
  output logic            change_fill,
  output logic [15:0]     change_fill_way,
  output logic            change_fill_own,

  output logic            s2_same_set,
  output logic            s2_updated,
  output logic            s2_update_own,
  output logic            s2_same_line,
  output logic            s2_lookup,
  output logic            s2_plru,
  output logic [7:0]      s2_set,
  output logic [24:0]     s2_tag,
  output logic [3:0]      s2_class,
  output logic [15:0]     s2_mask,

  output logic            s3_lookup,
  output logic            s3_plru,
  output logic            s3_same_set,
  output logic            s3_same_word,
  output logic            s3_same_line,
  output logic [7:0]      s3_set,
  output logic [3:0]      s3_class,
  output logic [15:0]     s3_mask,
  input  logic [15:0]     s3_hit_early,
  input  logic [15:0]     s3_hit,
  input  logic [15:0]     s3_dirty,
  input  logic            s3_parity_error,
  output logic [15:0]     s3_hit_way,
  input  logic [31:0]     s3_hit_entry,
  input  logic            s3_line_busy,
  input  logic            s3_free_valid,
  input  logic [4:0]      s3_free_entry,
  input  logic            s3_victim_valid,
  input  logic [15:0]     s3_victim,

  output logic [7:0]      s4_set,
  output logic [15:0]     s4_way,
  input  logic [3:0]      s4_owner,
  input  logic [24:0]     s4_tag,
  input  logic            s4_entry_valid,
  input  logic            s4_entry_dirty,

  output logic            alloc_valid,
  output logic [4:0]      alloc_entry,
  output logic            alloc_read,
  output logic [32:0]     alloc_line,
  output logic [3:0]      alloc_class,
  output logic [3:0]      reserve_class,
  output logic            alloc_way_valid,
  output logic [3:0]      alloc_way,
  output logic [15:0]     alloc_way_select,
  output logic            fill_valid,
  output logic [4:0]      fill_entry,
  output logic            release_valid,
  output logic [15:0]     release_way,
  output logic [3:0]      release_class,
  output logic            fill_evict,
  output logic            fill_old_match,
  output logic [32:0]     fill_old_line,
  output logic [3:0]      fill_old_class,
  output logic            touch_valid,
  output logic            occupancy_add,
  output logic [3:0]      occupancy_add_class,
  output logic            occupancy_remove,
  output logic [3:0]      occupancy_remove_class,

  output logic            cmd_valid,
  output logic [23:0]     cmd_payload,
  output logic            cfg_error,
  output logic            cfg_stale,
  output logic            cfg_parity
);

  localparam logic [3:0] CMD_READ_HIT = 4'd1;
  localparam logic [3:0] CMD_READ_MISS = 4'd2;
  localparam logic [3:0] CMD_WRITE_HIT = 4'd3;
  localparam logic [3:0] CMD_WRITE_AROUND = 4'd4;
  localparam logic [3:0] CMD_FILL = 4'd5;
  localparam logic [3:0] CMD_FILL_BYPASS = 4'd6;
  localparam logic [3:0] CMD_INVAL_HIT = 4'd7;
  localparam logic [3:0] CMD_INVAL_MISS = 4'd8;
  localparam logic [3:0] CMD_RETRY = 4'd9;
  localparam logic [3:0] CMD_ERROR = 4'd10;
  localparam logic [3:0] CMD_STALE = 4'd11;

  localparam logic [1:0] STATE_CLEAN = 2'd1;
  localparam logic [1:0] STATE_DIRTY = 2'd2;

  // cycle 0: FILL check against its entry, mask of the class
  // Nothing older in flight can change the entry here, because the port holds
  // a FILL while a FILL to the same entry, or a READ to its set, is in flight.
  logic        c0_waiting;
  logic        c0_matched;
  logic        c0_keep;
  logic        c0_choose;
  logic [3:0]  c0_class;
  logic        c0_parity;

  always_comb begin
    c0_waiting = (32'(head_entry) < ENTRIES) & lookup_waiting & (lookup_line == head_line);
    c0_matched = head_fill & ~head_error & head_current & c0_waiting;
    c0_class = head_fill ? lookup_class : head_class;
    c0_keep = c0_matched & lookup_way_valid & lookup_in_mask;
    c0_choose = c0_matched & ~c0_keep;
    c0_parity = ^{c0_class, STATE_CLEAN, head_line[32:8]};
  end

  assign head_matched = c0_waiting;
  assign mask_class = c0_class;

  // stage registers
  logic        s1_valid;
  logic        s1_read;
  logic        s1_write;
  logic        s1_fill;
  logic        s1_inval;
  logic        s1_error;
  logic        s1_sampled;
  logic [3:0]  s1_class;
  logic [32:0] s1_line;
  logic [4:0]  s1_entry;
  logic        s1_keep;
  logic        s1_choose;
  logic [3:0]  s1_way;
  logic        s1_has_way;
  logic        s1_parity;
  logic [15:0] s1_mask;

  logic        s2_valid;
  logic        s2_read;
  logic        s2_write;
  logic        s2_fill;
  logic        s2_inval;
  logic        s2_error;
  logic [3:0]  s2_class_q;
  logic [32:0] s2_line;
  logic [4:0]  s2_entry_q;
  logic        s2_keep;
  logic        s2_choose;
  logic [3:0]  s2_way;
  logic        s2_has_way;
  logic        s2_parity;
  logic [15:0] s2_mask_q;
  logic [28:0] s2_old_entry;
  logic        s2_old_valid;
  logic        s2_old_dirty;

  logic        s3_valid;
  logic        s3_read;
  logic        s3_write;
  logic        s3_fill;
  logic        s3_inval;
  logic        s3_error;
  logic [3:0]  s3_class_q;
  logic [32:0] s3_line_q;
  logic [4:0]  s3_entry;
  logic        s3_keep;
  logic        s3_choose;
  logic [3:0]  s3_way;
  logic        s3_has_way;
  logic        s3_parity;
  logic [15:0] s3_mask_q;
  logic [28:0] s3_old_entry;
  logic        s3_old_valid;
  logic        s3_old_dirty;

  logic        s4_valid;
  logic        s4_read;
  logic        s4_write;
  logic        s4_fill;
  logic        s4_inval;
  logic        s4_error;
  logic        s4_stale;
  logic [3:0]  s4_class;
  logic [32:0] s4_line;
  logic [4:0]  s4_entry_id;
  logic        s4_has_way;
  logic [15:0] s4_reserved_way;
  logic        s4_keep;
  logic        s4_parity;
  logic [28:0] s4_old_entry;
  logic        s4_old_valid;
  logic        s4_old_dirty;
  logic [3:0]  s4_code;
  logic [15:0] s4_way_q;
  logic        s4_way_used;
  logic [31:0] s4_hit_entry;
  logic [4:0]  s4_cmd_entry;
  logic        s4_evict;
  logic        s4_alloc;
  logic        s4_way_valid;
  logic        s4_tag_write;
  logic        s4_touch;
  logic        s4_fill_way;
  logic        s4_inval_hit;

  // stage flags
  logic s1_lookup;
  logic s1_plru;
  logic s3_stale;

  always_comb begin
    s1_lookup = s1_valid & ~s1_error & (s1_read | s1_write | s1_inval | (s1_fill & s1_choose));
    s1_plru = s1_valid & ~s1_error & (s1_read | s1_write | (s1_fill & (s1_keep | s1_choose)));
    s2_lookup = s2_valid & ~s2_error & (s2_read | s2_write | s2_inval | (s2_fill & s2_choose));
    s2_plru = s2_valid & ~s2_error & (s2_read | s2_write | (s2_fill & (s2_keep | s2_choose)));
    s3_lookup = s3_valid & ~s3_error & (s3_read | s3_write | s3_inval | (s3_fill & s3_choose));
    s3_plru = s3_valid & ~s3_error & (s3_read | s3_write | (s3_fill & (s3_keep | s3_choose)));
    s3_stale = s3_fill & ~s3_error & ~s3_keep & ~s3_choose;
  end

  // valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s1_valid <= head_go;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  // matches between stages, one cycle early
  logic s3_evicted_line;
  logic s2_behind_set;

  always_ff @(posedge clk) begin
    s2_same_set <= s1_line[7:0] == s3_line_q[7:0];
    s2_same_line <= s1_line == s3_line_q;
    s2_behind_set <= head_line[7:0] == s1_line[7:0];
    s3_same_set <= s2_line[7:0] == s3_line_q[7:0];
    s3_same_word <= s2_line[7:1] == s3_line_q[7:1];
    s3_same_line <= s2_line == s3_line_q;
    s3_evicted_line <= s2_line == {s3_old_entry[24:0], s3_line_q[7:0]};
  end

  // cycle 1 registers
  logic s1_clock;

  slc_clock_gate u_s1_gate (
    .clk(clk),
    .enable(head_go),
    .scan_en(scan_en),
    .gated_clk(s1_clock)
  );

  always_ff @(posedge s1_clock) begin
    s1_read <= head_read;
    s1_write <= head_write;
    s1_fill <= head_fill;
    s1_inval <= head_inval;
    s1_error <= head_error;
    s1_sampled <= head_sampled;
    s1_class <= c0_class;
    s1_line <= head_line;
    s1_entry <= head_entry;
    s1_keep <= c0_keep;
    s1_choose <= c0_choose;
    s1_way <= lookup_way;
    s1_has_way <= lookup_way_valid;
    s1_parity <= c0_parity;
    s1_mask <= mask_ways;
  end

  // cycle 1: reads, the FILL write from the entry's copy, shadow look-up
  logic [31:0] c1_old_entry;
  logic        c1_old_valid;
  logic        c1_old_dirty;
  logic        c1_write;
  logic        c4_write;
  logic [31:0] c4_entry;

  always_comb begin
    tag_read_valid = s1_lookup;
    tag_read_set = s1_line[7:0];
    plru_read_valid = s1_plru;
    plru_read_word = s1_line[7:1];
    copy_entry = s1_entry;
    s1_class_out = s1_class;
    s1_exclude = s1_fill & s1_choose;

    shadow_lookup_valid = s1_valid & ~s1_error & (s1_read | s1_write) & s1_sampled;
    shadow_lookup_sample = s1_line[7:6];
    shadow_lookup_class = s1_class;
    shadow_lookup_tag = s1_line[32:8];

    c1_old_entry = copy_word[32*s1_way[1:0] +: 32];
    c1_old_valid = ~^c1_old_entry & ((c1_old_entry[26:25] == STATE_CLEAN) | (c1_old_entry[26:25] == STATE_DIRTY));
    c1_old_dirty = ~^c1_old_entry & (c1_old_entry[26:25] == STATE_DIRTY);

    // A cycle-4 write always finds cycle 1 empty, so there is one tag write a cycle.
    c1_write = s1_valid & s1_fill & ~s1_error & s1_keep;
    update_valid = c1_write | c4_write;
    update_late = c4_write;
    update_set = c4_write ? s4_line[7:0] : s1_line[7:0];
    update_way = c4_write ? s4_way_q : (16'd1 << s1_way);
    update_entry = c4_write ? c4_entry : {s1_parity, s1_class, STATE_CLEAN, s1_line[32:8]};
    s2_updated = c4_write ? s2_same_set : (c1_write & s2_behind_set);
    s2_update_own = c4_write ? (s4_class == s2_class_q) : (s1_class == s2_class_q);
    late_inval = s4_inval;
    late_fill = s4_fill;
    late_class = s4_class;
  end

  // cycle 2 registers
  logic s2_clock;

  slc_clock_gate u_s2_gate (
    .clk(clk),
    .enable(s1_valid),
    .scan_en(scan_en),
    .gated_clk(s2_clock)
  );

  always_ff @(posedge s2_clock) begin
    s2_read <= s1_read;
    s2_write <= s1_write;
    s2_fill <= s1_fill;
    s2_inval <= s1_inval;
    s2_error <= s1_error;
    s2_class_q <= s1_class;
    s2_line <= s1_line;
    s2_entry_q <= s1_entry;
    s2_keep <= s1_keep;
    s2_choose <= s1_choose;
    s2_way <= s1_way;
    s2_has_way <= s1_has_way;
    s2_parity <= s1_parity;
    s2_mask_q <= s1_mask;
    s2_old_entry <= {c1_old_entry[30:27], c1_old_entry[24:0]};
    s2_old_valid <= c1_old_valid;
    s2_old_dirty <= c1_old_dirty;
  end

  assign s2_set = s2_line[7:0];
  assign s2_tag = s2_line[32:8];
  assign s2_class = s2_class_q;
  assign s2_mask = s2_mask_q;

  // cycle 3 registers
  logic s3_clock;

  slc_clock_gate u_s3_gate (
    .clk(clk),
    .enable(s2_valid),
    .scan_en(scan_en),
    .gated_clk(s3_clock)
  );

  always_ff @(posedge s3_clock) begin
    s3_read <= s2_read;
    s3_write <= s2_write;
    s3_fill <= s2_fill;
    s3_inval <= s2_inval;
    s3_error <= s2_error;
    s3_class_q <= s2_class_q;
    s3_line_q <= s2_line;
    s3_entry <= s2_entry_q;
    s3_keep <= s2_keep;
    s3_choose <= s2_choose;
    s3_way <= s2_way;
    s3_has_way <= s2_has_way;
    s3_parity <= s2_parity;
    s3_mask_q <= s2_mask_q;
    s3_old_entry <= s2_old_entry;
    s3_old_valid <= s2_old_valid;
    s3_old_dirty <= s2_old_dirty;
  end

  assign s3_set = s3_line_q[7:0];
  assign s3_class = s3_class_q;
  assign s3_mask = s3_mask_q;

  // cycle 3: request outcome
  logic        c3_hit;
  logic [15:0] c3_hit_way;
  logic        c3_hit_dirty;
  logic [15:0] c3_reserved_way;
  logic [3:0]  c3_code;
  logic [15:0] c3_way;
  logic        c3_way_used;
  logic [4:0] c3_cmd_entry;
  logic       c3_evict;
  logic       c3_alloc;
  logic       c3_way_valid;
  logic       c3_tag_write;
  logic       c3_touch;
  logic       c3_fill_way;
  logic       c3_inval_hit;

  always_comb begin
    // a line is in at most one way of its set, so the hits are one-hot
    c3_hit = |s3_hit;
    c3_hit_way = s3_hit;
    c3_hit_dirty = |(c3_hit_way & s3_dirty);
    s3_hit_way = c3_hit_way;
    c3_reserved_way = 16'd1 << s3_way;

    // the way does not wait for the outcome, and the command drops it where unused
    if (s3_fill) begin
      c3_way = s3_keep ? c3_reserved_way : s3_victim;
    end else begin
      c3_way = c3_hit ? c3_hit_way : s3_victim;
    end
    c3_way_used = 1'b0;

    c3_code = CMD_RETRY;
    c3_cmd_entry = '0;
    c3_evict = 1'b0;
    c3_alloc = 1'b0;
    c3_way_valid = 1'b0;
    c3_tag_write = 1'b0;
    c3_touch = 1'b0;
    c3_fill_way = 1'b0;
    c3_inval_hit = 1'b0;

    if (s3_error) begin
      c3_code = CMD_ERROR;
    end else if (s3_fill) begin
      c3_cmd_entry = s3_entry;
      if (s3_keep) begin
        c3_code = CMD_FILL;
        c3_way_used = 1'b1;
        c3_fill_way = 1'b1;
        c3_touch = 1'b1;
      end else if (s3_choose & s3_victim_valid) begin
        c3_code = CMD_FILL;
        c3_way_used = 1'b1;
        c3_fill_way = 1'b1;
        c3_touch = 1'b1;
        c3_tag_write = 1'b1;
      end else if (s3_choose) begin
        c3_code = CMD_FILL_BYPASS;
      end else begin
        c3_code = CMD_STALE;
        c3_cmd_entry = '0;
      end
    end else if (s3_line_busy) begin
      c3_code = CMD_RETRY;
    end else if (s3_inval) begin
      if (!c3_hit) begin
        c3_code = CMD_INVAL_MISS;
      end else if (!c3_hit_dirty) begin
        c3_code = CMD_INVAL_HIT;
        c3_way_used = 1'b1;
        c3_tag_write = 1'b1;
        c3_inval_hit = 1'b1;
      end else if (s3_free_valid) begin
        c3_code = CMD_INVAL_HIT;
        c3_way_used = 1'b1;
        c3_cmd_entry = s3_free_entry;
        c3_evict = 1'b1;
        c3_alloc = 1'b1;
        c3_tag_write = 1'b1;
        c3_inval_hit = 1'b1;
      end
    end else if (c3_hit) begin
      c3_code = s3_read ? CMD_READ_HIT : CMD_WRITE_HIT;
      c3_way_used = 1'b1;
      c3_touch = 1'b1;
      c3_tag_write = s3_write;
    end else if (s3_free_valid) begin
      c3_code = s3_read ? CMD_READ_MISS : CMD_WRITE_AROUND;
      c3_cmd_entry = s3_free_entry;
      c3_alloc = 1'b1;
      c3_way_valid = s3_read & s3_victim_valid;
      c3_way_used = c3_way_valid;
    end
  end

  // cycle 4 registers
  logic s4_clock;

  slc_clock_gate u_s4_gate (
    .clk(clk),
    .enable(s3_valid),
    .scan_en(scan_en),
    .gated_clk(s4_clock)
  );

  always_ff @(posedge s4_clock) begin
    s4_read <= s3_read;
    s4_write <= s3_write;
    s4_fill <= s3_fill;
    s4_inval <= s3_inval;
    s4_error <= s3_error;
    s4_stale <= s3_stale;
    s4_class <= s3_class_q;
    s4_line <= s3_line_q;
    s4_entry_id <= s3_entry;
    s4_has_way <= s3_has_way;
    s4_reserved_way <= c3_reserved_way;
    s4_keep <= s3_keep;
    s4_parity <= s3_parity;
    s4_old_entry <= s3_old_entry;
    s4_old_valid <= s3_old_valid;
    s4_old_dirty <= s3_old_dirty;
    s4_code <= c3_code;
    s4_way_q <= c3_way;
    s4_way_used <= c3_way_used;
    s4_hit_entry <= s3_hit_entry;
    s4_cmd_entry <= c3_cmd_entry;
    s4_evict <= c3_evict;
    s4_alloc <= c3_alloc;
    s4_way_valid <= c3_way_valid;
    s4_tag_write <= c3_tag_write;
    s4_touch <= c3_touch;
    s4_fill_way <= c3_fill_way;
    s4_inval_hit <= c3_inval_hit;
  end

  // cycle 4: the line a FILL replaces comes from the copy or from the lookup
  logic [3:0]  s4_way_index;
  logic [24:0] c4_old_tag;
  logic [3:0]  c4_old_owner;
  logic        c4_old_valid;
  logic        c4_old_dirty;
  logic        c4_fill_evict;

  always_comb begin
    s4_set = s4_line[7:0];
    s4_way = s4_way_q;
    s4_way_index = '0;
    for (int w = 0; w < 16; w++) begin
      s4_way_index = s4_way_index | ({4{s4_way_q[w]}} & 4'(w));
    end

    c4_old_tag = s4_keep ? s4_old_entry[24:0] : s4_tag;
    c4_old_owner = s4_keep ? s4_old_entry[28:25] : s4_owner;
    c4_old_valid = s4_keep ? s4_old_valid : s4_entry_valid;
    c4_old_dirty = s4_keep ? s4_old_dirty : s4_entry_dirty;
    c4_fill_evict = s4_fill_way & c4_old_valid & c4_old_dirty;

    c4_write = s4_valid & s4_tag_write;
    if (s4_write) begin
      c4_entry = {s4_hit_entry[31] ^ s4_hit_entry[26] ^ s4_hit_entry[25] ^ 1'b1, s4_hit_entry[30:27], STATE_DIRTY,
                  s4_hit_entry[24:0]};
    end else if (s4_inval) begin
      c4_entry = '0;
    end else begin
      c4_entry = {s4_parity, s4_class, STATE_CLEAN, s4_line[32:8]};
    end

    alloc_valid = s4_valid & s4_alloc;
    alloc_entry = s4_cmd_entry;
    alloc_read = ~s4_write & ~s4_inval;
    alloc_line = s4_line;
    alloc_class = s4_inval ? s4_owner : s4_class;
    reserve_class = s4_class;
    alloc_way_valid = s4_way_valid;
    alloc_way = s4_way_index;
    alloc_way_select = s4_way_q;

    fill_valid = s4_valid & s4_fill & ~s4_error & ~s4_stale;
    release_valid = fill_valid & s4_has_way;
    release_way = s4_reserved_way;
    release_class = s4_class;
    fill_entry = s4_cmd_entry;
    fill_evict = c4_fill_evict;
    fill_old_match = s4_keep ? s3_evicted_line : (s3_same_set & (|(s3_hit_early & s4_way_q)));

    change_reserve = s4_valid & s4_alloc & s4_way_valid & s3_same_set;
    change_reserve_way = s4_way_q;
    change_release = release_valid & s3_same_set;
    change_release_way = s4_reserved_way;
    change_fill = c4_write & s4_fill & s3_same_set;
    change_fill_way = s4_way_q;
    change_fill_own = s4_class == s3_class_q;
    fill_old_line = {c4_old_tag, s4_line[7:0]};
    fill_old_class = c4_old_owner;

    touch_valid = s4_valid & s4_touch;

    occupancy_add = s4_valid & s4_fill_way;
    occupancy_add_class = s4_class;
    occupancy_remove = s4_valid & ((s4_fill_way & c4_old_valid) | s4_inval_hit);
    occupancy_remove_class = s4_inval_hit ? s4_owner : c4_old_owner;
  end

  // command output register
  logic [1:0] sequence_q;
  logic       c4_zero_set;

  assign c4_zero_set = (s4_code == CMD_RETRY) | (s4_code == CMD_ERROR) | (s4_code == CMD_STALE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_q <= '0;
      cmd_valid <= 1'b0;
      cfg_error <= 1'b0;
      cfg_stale <= 1'b0;
      cfg_parity <= 1'b0;
    end else begin
      cmd_valid <= s4_valid;
      if (s4_valid) begin
        sequence_q <= sequence_q + 2'd1;
      end
      cfg_error <= s4_valid & s4_error;
      cfg_stale <= s4_valid & s4_stale;
      cfg_parity <= s3_lookup & s3_parity_error;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_valid) begin
      cmd_payload <= {s4_code, c4_zero_set ? 8'd0 : s4_line[7:0], s4_way_used ? s4_way_index : 4'd0, s4_cmd_entry,
                      s4_evict | c4_fill_evict, sequence_q};
    end
  end

  // stage summary for the port
  always_comb begin
    stage_valid = {s4_valid, s3_valid, s2_valid, s1_valid};
    stage_read = {s4_read, s3_read, s2_read, s1_read};
    stage_write_inval = {s3_write | s3_inval, s2_write | s2_inval, s1_write | s1_inval};
    stage_fill = {s4_fill, s3_fill, s2_fill, s1_fill};
    stage_writer[1] = s1_valid & (s1_write | s1_inval | (s1_fill & ~s1_error & s1_choose));
    stage_writer[2] = s2_valid & (s2_write | s2_inval | (s2_fill & ~s2_error & s2_choose));
    stage_writer[3] = s3_valid & (s3_write | s3_inval | (s3_fill & ~s3_error & s3_choose));
    stage_set = {s4_line[7:0], s3_line_q[7:0], s2_line[7:0], s1_line[7:0]};
    stage_entry = {s4_entry_id, s3_entry, s2_entry_q, s1_entry};
  end

endmodule
