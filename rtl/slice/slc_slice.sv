module slc_slice #(
  parameter int TRACKER_ENTRIES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [6:0]  slice_id,
  input  logic [19:0] cfg_generation,

  input  logic        req_valid,
  input  logic [79:0] req_payload,
  output logic        req_ready,

  output logic        cmd_valid,
  output logic [23:0] cmd_payload,

  output logic        miss_valid,
  output logic [79:0] miss_payload,
  input  logic        miss_ready,

  output logic        sd_valid,
  output logic [3:0]  sd_class,
  output logic [3:0]  sd_position,

  input  logic        cfg_mask_valid,
  input  logic [3:0]  cfg_mask_class,
  input  logic [15:0] cfg_mask_ways,
  input  logic        cfg_occupancy_read,
  input  logic [3:0]  cfg_occupancy_class,
  output logic        cfg_occupancy_valid,
  output logic [12:0] cfg_occupancy_count,
  output logic        cfg_error,
  output logic        cfg_stale,
  output logic        cfg_parity,
  output logic        cfg_initializing,

  input  logic        bist_start,
  output logic        bist_busy,
  output logic        bist_done,
  output logic        bist_fail,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // sweep and test lock-out
  logic       clear_valid;
  logic [7:0] clear_addr;
  logic       clear_ending;
  logic       bist_lock_q;
  logic       accept_allowed;

  slc_slice_sweep u_sweep (
    .clk(clk),
    .rst_n(rst_n),
    .clear_valid(clear_valid),
    .clear_addr(clear_addr),
    .clear_ending(clear_ending)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_lock_q <= 1'b0;
    end else if (bist_start) begin
      bist_lock_q <= 1'b1;
    end
  end

  assign accept_allowed = clear_ending & ~bist_lock_q & ~bist_start;
  assign cfg_initializing = clear_valid;

  // request port
  logic            head_go;
  logic            head_read;
  logic            head_write;
  logic            head_fill;
  logic            head_inval;
  logic            head_error;
  logic            head_sampled;
  logic [3:0]      head_class;
  logic [32:0]     head_line;
  logic [4:0]      head_entry;
  logic            head_current;
  logic            head_matched;
  logic [4:1]      stage_valid;
  logic [4:1]      stage_read;
  logic [3:1]      stage_write_inval;
  logic [4:1]      stage_fill;
  logic [3:1]      stage_writer;
  logic [4:1][7:0] stage_set;
  logic [4:1][4:0] stage_entry;

  slc_slice_port u_port (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .slice_id(slice_id),
    .cfg_generation(cfg_generation),
    .accept_allowed(accept_allowed),
    .req_valid(req_valid),
    .req_payload(req_payload),
    .req_ready(req_ready),
    .head_go(head_go),
    .head_read(head_read),
    .head_write(head_write),
    .head_fill(head_fill),
    .head_inval(head_inval),
    .head_error(head_error),
    .head_sampled(head_sampled),
    .head_class(head_class),
    .head_line(head_line),
    .head_entry(head_entry),
    .head_current(head_current),
    .head_matched(head_matched),
    .stage_valid(stage_valid),
    .stage_read(stage_read),
    .stage_write_inval(stage_write_inval),
    .stage_fill(stage_fill),
    .stage_writer(stage_writer),
    .stage_set(stage_set),
    .stage_entry(stage_entry)
  );

  // pipeline control
  logic         lookup_waiting;
  logic [32:0]  lookup_line;
  logic [3:0]   lookup_class;
  logic         lookup_way_valid;
  logic [3:0]   lookup_way;
  logic         lookup_in_mask;
  logic         alloc_in_mask;
  logic         mask_write;
  logic [3:0]   mask_write_class;
  logic [15:0]  mask_write_ways;
  logic [3:0]   mask_class;
  logic [15:0]  mask_ways;
  logic [4:0]   copy_entry;
  logic [3:0]   s1_class;
  logic         s1_exclude;
  logic         s2_same_set;
  logic         s2_updated;
  logic         s2_update_own;
  logic         s2_same_line;
  logic [127:0] copy_word;
  logic         tag_read_valid;
  logic [7:0]   tag_read_set;
  logic         plru_read_valid;
  logic [6:0]   plru_read_word;
  logic         shadow_lookup_valid;
  logic [1:0]   shadow_lookup_sample;
  logic [3:0]   shadow_lookup_class;
  logic [24:0]  shadow_lookup_tag;
  logic         update_valid;
  logic         update_late;
  logic [7:0]   update_set;
  logic [15:0]  update_way;
  logic [31:0]  update_entry;
  logic         late_inval;
  logic         late_fill;
  logic [3:0]   late_class;
  logic         change_reserve;
  logic [15:0]  change_reserve_way;
  logic         change_release;
  logic [15:0]  change_release_way;
  logic         change_fill;
  logic [15:0]  change_fill_way;
  logic         change_fill_own;
  logic         s2_lookup;
  logic         s2_plru;
  logic [7:0]   s2_set;
  logic [24:0]  s2_tag;
  logic [3:0]   s2_class;
  logic [15:0]  s2_mask;
  logic [15:0]  s2_own;
  logic [15:0]  s2_reserved;
  logic         s3_lookup;
  logic         s3_plru;
  logic         s3_same_set;
  logic         s3_same_word;
  logic         s3_same_line;
  logic [7:0]   s3_set;
  logic [3:0]   s3_class;
  logic [15:0]  s3_mask;
  logic [15:0]  s3_hit_early;
  logic [15:0]  s3_hit;
  logic [15:0]  s3_valid;
  logic [15:0]  s3_own_early;
  logic [15:0]  s3_own;
  logic [15:0]  s3_dirty;
  logic         s3_parity_error;
  logic [15:0]  s3_hit_way;
  logic [31:0]  s3_hit_entry;
  logic [15:0]  s3_reserved;
  logic [4:0]   s3_class_reserved;
  logic         s3_class_added;
  logic         s3_class_removed;
  logic         s3_line_busy;
  logic         s3_free_valid;
  logic [4:0]   s3_free_entry;
  logic         s3_victim_valid;
  logic [15:0]  s3_victim;
  logic [7:0]   s4_set;
  logic [15:0]  s4_way;
  logic [3:0]   s4_owner;
  logic [24:0]  s4_tag;
  logic         s4_entry_valid;
  logic         s4_entry_dirty;
  logic [127:0] s4_word;
  logic         alloc_valid;
  logic [4:0]   alloc_entry;
  logic         alloc_read;
  logic [32:0]  alloc_line;
  logic [3:0]   alloc_class;
  logic [3:0]   reserve_class;
  logic         alloc_way_valid;
  logic [3:0]   alloc_way;
  logic [15:0]  alloc_way_select;
  logic         fill_valid;
  logic [4:0]   fill_entry;
  logic         release_valid;
  logic [15:0]  release_way;
  logic [3:0]   release_class;
  logic         fill_evict;
  logic         fill_old_match;
  logic [32:0]  fill_old_line;
  logic [3:0]   fill_old_class;
  logic         touch_valid;
  logic         occupancy_add;
  logic [3:0]   occupancy_add_class;
  logic         occupancy_remove;
  logic [3:0]   occupancy_remove_class;

  slc_slice_pipeline #(
    .ENTRIES(TRACKER_ENTRIES)
  ) u_pipeline (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .head_go(head_go),
    .head_read(head_read),
    .head_write(head_write),
    .head_fill(head_fill),
    .head_inval(head_inval),
    .head_error(head_error),
    .head_sampled(head_sampled),
    .head_class(head_class),
    .head_line(head_line),
    .head_entry(head_entry),
    .head_current(head_current),
    .head_matched(head_matched),
    .lookup_waiting(lookup_waiting),
    .lookup_line(lookup_line),
    .lookup_class(lookup_class),
    .lookup_way_valid(lookup_way_valid),
    .lookup_way(lookup_way),
    .lookup_in_mask(lookup_in_mask),
    .mask_class(mask_class),
    .mask_ways(mask_ways),
    .stage_valid(stage_valid),
    .stage_read(stage_read),
    .stage_write_inval(stage_write_inval),
    .stage_fill(stage_fill),
    .stage_writer(stage_writer),
    .stage_set(stage_set),
    .stage_entry(stage_entry),
    .copy_entry(copy_entry),
    .s1_class_out(s1_class),
    .s1_exclude(s1_exclude),
    .copy_word(copy_word),
    .tag_read_valid(tag_read_valid),
    .tag_read_set(tag_read_set),
    .plru_read_valid(plru_read_valid),
    .plru_read_word(plru_read_word),
    .shadow_lookup_valid(shadow_lookup_valid),
    .shadow_lookup_sample(shadow_lookup_sample),
    .shadow_lookup_class(shadow_lookup_class),
    .shadow_lookup_tag(shadow_lookup_tag),
    .update_valid(update_valid),
    .update_late(update_late),
    .update_set(update_set),
    .update_way(update_way),
    .update_entry(update_entry),
    .late_inval(late_inval),
    .late_fill(late_fill),
    .late_class(late_class),
    .change_reserve(change_reserve),
    .change_reserve_way(change_reserve_way),
    .change_release(change_release),
    .change_release_way(change_release_way),
    .change_fill(change_fill),
    .change_fill_way(change_fill_way),
    .change_fill_own(change_fill_own),
    .s2_same_set(s2_same_set),
    .s2_updated(s2_updated),
    .s2_update_own(s2_update_own),
    .s2_same_line(s2_same_line),
    .s2_lookup(s2_lookup),
    .s2_plru(s2_plru),
    .s2_set(s2_set),
    .s2_tag(s2_tag),
    .s2_class(s2_class),
    .s2_mask(s2_mask),
    .s3_lookup(s3_lookup),
    .s3_plru(s3_plru),
    .s3_same_set(s3_same_set),
    .s3_same_word(s3_same_word),
    .s3_same_line(s3_same_line),
    .s3_set(s3_set),
    .s3_class(s3_class),
    .s3_mask(s3_mask),
    .s3_hit_early(s3_hit_early),
    .s3_hit(s3_hit),
    .s3_dirty(s3_dirty),
    .s3_parity_error(s3_parity_error),
    .s3_hit_way(s3_hit_way),
    .s3_hit_entry(s3_hit_entry),
    .s3_line_busy(s3_line_busy),
    .s3_free_valid(s3_free_valid),
    .s3_free_entry(s3_free_entry),
    .s3_victim_valid(s3_victim_valid),
    .s3_victim(s3_victim),
    .s4_set(s4_set),
    .s4_way(s4_way),
    .s4_owner(s4_owner),
    .s4_tag(s4_tag),
    .s4_entry_valid(s4_entry_valid),
    .s4_entry_dirty(s4_entry_dirty),
    .alloc_valid(alloc_valid),
    .alloc_entry(alloc_entry),
    .alloc_read(alloc_read),
    .alloc_line(alloc_line),
    .alloc_class(alloc_class),
    .reserve_class(reserve_class),
    .alloc_way_valid(alloc_way_valid),
    .alloc_way(alloc_way),
    .alloc_way_select(alloc_way_select),
    .fill_valid(fill_valid),
    .fill_entry(fill_entry),
    .release_valid(release_valid),
    .release_way(release_way),
    .release_class(release_class),
    .fill_evict(fill_evict),
    .fill_old_match(fill_old_match),
    .fill_old_line(fill_old_line),
    .fill_old_class(fill_old_class),
    .touch_valid(touch_valid),
    .occupancy_add(occupancy_add),
    .occupancy_add_class(occupancy_add_class),
    .occupancy_remove(occupancy_remove),
    .occupancy_remove_class(occupancy_remove_class),
    .cmd_valid(cmd_valid),
    .cmd_payload(cmd_payload),
    .cfg_error(cfg_error),
    .cfg_stale(cfg_stale),
    .cfg_parity(cfg_parity)
  );

  // memory bist
  logic [3:0]   tag_bist_en;
  logic [3:0]   tag_bist_ce;
  logic [3:0]   tag_bist_we;
  logic [31:0]  tag_bist_addr;
  logic [3:0]   tag_bist_data;
  logic [511:0] tag_rdata;
  logic         plru_bist_en;
  logic         plru_bist_ce;
  logic         plru_bist_we;
  logic [6:0]   plru_bist_addr;
  logic         plru_bist_data;
  logic [63:0]  plru_rdata;
  logic         shadow_bist_en;
  logic         shadow_bist_ce;
  logic         shadow_bist_we;
  logic [5:0]   shadow_bist_addr;
  logic         shadow_bist_data;
  logic [255:0] shadow_rdata;

  slc_slice_bist u_bist (
    .clk(clk),
    .rst_n(rst_n),
    .start(bist_start),
    .busy(bist_busy),
    .done(bist_done),
    .fail(bist_fail),
    .tag_en(tag_bist_en),
    .tag_ce(tag_bist_ce),
    .tag_we(tag_bist_we),
    .tag_addr(tag_bist_addr),
    .tag_data(tag_bist_data),
    .tag_rdata(tag_rdata),
    .plru_en(plru_bist_en),
    .plru_ce(plru_bist_ce),
    .plru_we(plru_bist_we),
    .plru_addr(plru_bist_addr),
    .plru_data(plru_bist_data),
    .plru_rdata(plru_rdata),
    .shadow_en(shadow_bist_en),
    .shadow_ce(shadow_bist_ce),
    .shadow_we(shadow_bist_we),
    .shadow_addr(shadow_bist_addr),
    .shadow_data(shadow_bist_data),
    .shadow_rdata(shadow_rdata)
  );

  // tag array
  slc_slice_tags u_tags (
    .clk(clk),
    .scan_en(scan_en),
    .clear_valid(clear_valid),
    .clear_addr(clear_addr),
    .read_valid(tag_read_valid),
    .read_set(tag_read_set),
    .update_valid(update_valid),
    .update_late(update_late),
    .update_set(update_set),
    .update_way(update_way),
    .update_entry(update_entry),
    .update_base(copy_word),
    .late_inval(late_inval),
    .late_fill(late_fill),
    .late_class(late_class),
    .s2_lookup(s2_lookup),
    .s2_updated(s2_updated),
    .s2_update_own(s2_update_own),
    .s2_same_line(s2_same_line),
    .s2_tag(s2_tag),
    .s2_class(s2_class),
    .s2_own(s2_own),
    .s3_lookup(s3_lookup),
    .s3_same_set(s3_same_set),
    .s3_same_line(s3_same_line),
    .s3_set(s3_set),
    .s3_class(s3_class),
    .s3_hit_early(s3_hit_early),
    .s3_hit(s3_hit),
    .s3_valid(s3_valid),
    .s3_own_early(s3_own_early),
    .s3_own(s3_own),
    .s3_dirty(s3_dirty),
    .s3_parity_error(s3_parity_error),
    .s3_hit_way(s3_hit_way),
    .s3_hit_entry(s3_hit_entry),
    .s4_way(s4_way),
    .s4_owner(s4_owner),
    .s4_tag(s4_tag),
    .s4_entry_valid(s4_entry_valid),
    .s4_entry_dirty(s4_entry_dirty),
    .s4_word(s4_word),
    .bist_en(tag_bist_en),
    .bist_ce(tag_bist_ce),
    .bist_we(tag_bist_we),
    .bist_addr(tag_bist_addr),
    .bist_data(tag_bist_data),
    .sram_rdata(tag_rdata)
  );

  // replacement
  slc_slice_replace u_replace (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg_mask_valid(cfg_mask_valid),
    .cfg_mask_class(cfg_mask_class),
    .cfg_mask_ways(cfg_mask_ways),
    .lookup_class(mask_class),
    .lookup_mask(mask_ways),
    .alloc_class(reserve_class),
    .alloc_way(alloc_way),
    .alloc_in_mask(alloc_in_mask),
    .mask_write(mask_write),
    .mask_write_class(mask_write_class),
    .mask_write_ways(mask_write_ways),
    .clear_valid(clear_valid & ~clear_addr[7]),
    .clear_addr(clear_addr[6:0]),
    .read_valid(plru_read_valid),
    .read_word(plru_read_word),
    .s2_plru(s2_plru),
    .s2_word(s2_set[7:1]),
    .s2_mask(s2_mask),
    .s2_own(s2_own),
    .s2_reserved(s2_reserved),
    .s3_plru(s3_plru),
    .s3_same_word(s3_same_word),
    .s3_set_odd(s3_set[0]),
    .s3_mask(s3_mask),
    .s3_valid(s3_valid),
    .s3_own_early(s3_own_early),
    .s3_own(s3_own),
    .s3_reserved(s3_reserved),
    .s3_class_reserved(s3_class_reserved),
    .s3_class_added(s3_class_added),
    .s3_class_removed(s3_class_removed),
    .change_reserve(change_reserve),
    .change_reserve_way(change_reserve_way),
    .change_release(change_release),
    .change_release_way(change_release_way),
    .change_fill(change_fill),
    .change_fill_way(change_fill_way),
    .change_fill_own(change_fill_own),
    .s3_victim_valid(s3_victim_valid),
    .s3_victim(s3_victim),
    .touch_valid(touch_valid),
    .s4_set(s4_set),
    .s4_way(s4_way),
    .bist_en(plru_bist_en),
    .bist_ce(plru_bist_ce),
    .bist_we(plru_bist_we),
    .bist_addr(plru_bist_addr),
    .bist_data(plru_bist_data),
    .rf_rdata(plru_rdata)
  );

  // miss tracker
  slc_slice_tracker #(
    .ENTRIES(TRACKER_ENTRIES)
  ) u_tracker (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .slice_id(slice_id),
    .cfg_generation(cfg_generation),
    .lookup_entry(head_entry),
    .lookup_waiting(lookup_waiting),
    .lookup_line(lookup_line),
    .lookup_class(lookup_class),
    .lookup_way_valid(lookup_way_valid),
    .lookup_way(lookup_way),
    .lookup_in_mask(lookup_in_mask),
    .copy_entry(copy_entry),
    .copy_word(copy_word),
    .s1_set(tag_read_set),
    .s1_class(s1_class),
    .s1_exclude(s1_exclude),
    .s1_entry(copy_entry),
    .s2_lookup(s2_lookup),
    .s2_line({s2_tag, s2_set}),
    .s2_class(s2_class),
    .s2_same_set(s2_same_set),
    .s2_reserved(s2_reserved),
    .s3_class(s3_class),
    .s3_same_set(s3_same_set),
    .s3_same_line(s3_same_line),
    .fill_old_match(fill_old_match),
    .s3_reserved(s3_reserved),
    .s3_class_reserved(s3_class_reserved),
    .s3_class_added(s3_class_added),
    .s3_class_removed(s3_class_removed),
    .s3_line_busy(s3_line_busy),
    .s3_free_valid(s3_free_valid),
    .s3_free_entry(s3_free_entry),
    .alloc_valid(alloc_valid),
    .alloc_entry(alloc_entry),
    .alloc_read(alloc_read),
    .alloc_line(alloc_line),
    .alloc_class(alloc_class),
    .reserve_class(reserve_class),
    .alloc_way_valid(alloc_way_valid),
    .alloc_way(alloc_way),
    .alloc_way_select(alloc_way_select),
    .alloc_word(s4_word),
    .alloc_in_mask(alloc_in_mask),
    .mask_write(mask_write),
    .mask_write_class(mask_write_class),
    .mask_write_ways(mask_write_ways),
    .fill_valid(fill_valid),
    .fill_entry(fill_entry),
    .release_valid(release_valid),
    .release_way(release_way),
    .release_class(release_class),
    .fill_evict(fill_evict),
    .fill_old_line(fill_old_line),
    .fill_old_class(fill_old_class),
    .update_valid(update_valid),
    .update_set(update_set),
    .update_way(update_way),
    .update_entry(update_entry),
    .miss_valid(miss_valid),
    .miss_payload(miss_payload),
    .miss_ready(miss_ready)
  );

  // occupancy
  slc_slice_occupancy u_occupancy (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .add_valid(occupancy_add),
    .add_class(occupancy_add_class),
    .remove_valid(occupancy_remove),
    .remove_class(occupancy_remove_class),
    .read_valid(cfg_occupancy_read),
    .read_class(cfg_occupancy_class),
    .count_valid(cfg_occupancy_valid),
    .count(cfg_occupancy_count)
  );

  // shadow tags
  slc_slice_shadow u_shadow (
    .clk(clk),
    .rst_n(rst_n),
    .lookup_valid(shadow_lookup_valid),
    .lookup_sample(shadow_lookup_sample),
    .lookup_class(shadow_lookup_class),
    .lookup_tag(shadow_lookup_tag),
    .clear_valid(clear_valid & (clear_addr[7:6] == 2'b00)),
    .clear_addr(clear_addr[5:0]),
    .sd_valid(sd_valid),
    .sd_class(sd_class),
    .sd_position(sd_position),
    .bist_en(shadow_bist_en),
    .bist_ce(shadow_bist_ce),
    .bist_we(shadow_bist_we),
    .bist_addr(shadow_bist_addr),
    .bist_data(shadow_bist_data),
    .bist_rdata(shadow_rdata)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
