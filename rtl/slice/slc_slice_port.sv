module slc_slice_port (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [6:0]      slice_id,
  input  logic [19:0]     cfg_generation,
  input  logic            accept_allowed,

  input  logic            req_valid,
  input  logic [79:0]     req_payload,
  output logic            req_ready,

  output logic            head_go,
  output logic            head_read,
  output logic            head_write,
  output logic            head_fill,
  output logic            head_inval,
  output logic            head_error,
  output logic            head_sampled,
  output logic [3:0]      head_class,
  output logic [32:0]     head_line,
  output logic [4:0]      head_entry,
  output logic            head_current,
  input  logic            head_matched,

  input  logic [4:1]      stage_valid,
  input  logic [4:1]      stage_read,
  input  logic [3:1]      stage_write_inval,
  input  logic [4:1]      stage_fill,
  input  logic [3:1]      stage_writer,
  input  logic [4:1][7:0] stage_set,
  input  logic [4:1][4:0] stage_entry
);

  localparam logic [3:0] OP_READ = 4'd0;
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_FILL = 4'd2;
  localparam logic [3:0] OP_INVAL = 4'd3;

  // input register
  logic        accept;
  logic        head_valid;
  logic        head_clock;
  logic [3:0]  head_opcode;
  logic [6:0]  head_route;

  assign accept = req_valid & req_ready;

  slc_clock_gate u_head_gate (
    .clk(clk),
    .enable(accept),
    .scan_en(scan_en),
    .gated_clk(head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_opcode <= req_payload[79:76];
    head_class <= req_payload[75:72];
    head_line <= req_payload[71:39];
    head_route <= req_payload[38:32];
    head_current <= req_payload[31:12] == cfg_generation;
    head_entry <= req_payload[4:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= accept | (head_valid & ~head_go);
    end
  end

  // decode and misroute check
  always_comb begin
    head_read = head_opcode == OP_READ;
    head_write = head_opcode == OP_WRITE;
    head_fill = head_opcode == OP_FILL;
    head_inval = head_opcode == OP_INVAL;
    head_error = (head_opcode[3:2] != 2'b00) | (head_route != slice_id);
    head_sampled = head_line[5:0] == 6'd0;
  end

  // A FILL waits here while a WRITE or INVAL to its set is in cycles 1 to 3,
  // while a FILL to its entry is in cycles 1 to 4, and, when it does not match
  // its entry, while a READ to its set is in cycles 1 to 4. Every request waits
  // while a cycle-4 tag write would take its cycle-1 slot.
  logic [3:1] head_set_write;
  logic [4:1] head_set_read;
  logic [4:1] head_entry_fill;
  logic       hold;

  always_comb begin
    for (int k = 1; k <= 4; k++) begin
      head_set_read[k] = stage_valid[k] & stage_read[k] & (stage_set[k] == head_line[7:0]);
      head_entry_fill[k] = stage_valid[k] & stage_fill[k] & (stage_entry[k] == head_entry);
    end
    for (int k = 1; k <= 3; k++) begin
      head_set_write[k] = stage_valid[k] & stage_write_inval[k] & (stage_set[k] == head_line[7:0]);
    end
    hold = stage_writer[3] | (head_fill & ((|head_set_write) | (|head_entry_fill) | ((|head_set_read) & ~head_matched)));
    head_go = head_valid & ~hold;
  end

  // ready for the next cycle
  // Ready rises only when the head register will empty in the next cycle, and
  // then only if a request taken now would not wait behind a cycle-4 write or
  // a shadow write-back. The head of the next cycle is either the request on
  // the port or the head held now. For a FILL, the holds are predicted from
  // the stages as they will be, without the entry match, which can only lower
  // ready once too often.
  logic [3:0] port_opcode;
  logic [7:0] port_set;
  logic [4:0] port_entry;
  logic       port_fill;
  logic       port_shadow;
  logic       port_conflict;
  logic       held;
  logic       held_conflict;
  logic       head_shadow;
  logic       ready_take;
  logic       ready_held;
  logic       ready_next;

  always_comb begin
    port_opcode = req_payload[79:76];
    port_set = req_payload[46:39];
    port_entry = req_payload[4:0];
    port_fill = port_opcode == OP_FILL;
    port_shadow = ((port_opcode == OP_READ) | (port_opcode == OP_WRITE)) & (port_set[5:0] == 6'd0);

    port_conflict = head_go & (((head_write | head_inval | head_read) & (head_line[7:0] == port_set))
                             | (head_fill & (head_entry == port_entry)));
    for (int k = 1; k <= 3; k++) begin
      port_conflict = port_conflict | (stage_valid[k] & stage_read[k] & (stage_set[k] == port_set))
                                    | (stage_valid[k] & stage_fill[k] & (stage_entry[k] == port_entry));
    end
    for (int k = 1; k <= 2; k++) begin
      port_conflict = port_conflict | (stage_valid[k] & stage_write_inval[k] & (stage_set[k] == port_set));
    end
    ready_take = ~stage_writer[2] & ~(port_fill & port_conflict) & ~port_shadow;

    held = head_valid & ~head_go;
    held_conflict = (|head_set_write[2:1]) | (|head_set_read[3:1]) | (|head_entry_fill[3:1]);
    head_shadow = (head_read | head_write) & head_sampled;
    ready_held = ~held | (~stage_writer[2] & ~(head_fill & held_conflict) & ~head_shadow);

    ready_next = accept_allowed & ~stage_writer[1] & (accept ? ready_take : ready_held);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= ready_next;
    end
  end

endmodule
