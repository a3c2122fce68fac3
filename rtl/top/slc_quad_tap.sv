module slc_quad_tap (
  input jtag_tck,
  input rst_n,
  input jtag_tms,
  input jtag_tdi,
  output jtag_tdo,

  input [9:0] bist_status,
  output start_toggle
);

  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0] RUN_TEST_IDLE = 4'hC;
  localparam logic [3:0] SELECT_DR = 4'h7;
  localparam logic [3:0] CAPTURE_DR = 4'h6;
  localparam logic [3:0] SHIFT_DR = 4'h2;
  localparam logic [3:0] EXIT1_DR = 4'h1;
  localparam logic [3:0] PAUSE_DR = 4'h3;
  localparam logic [3:0] EXIT2_DR = 4'h0;
  localparam logic [3:0] UPDATE_DR = 4'h5;
  localparam logic [3:0] SELECT_IR = 4'h4;
  localparam logic [3:0] CAPTURE_IR = 4'hE;
  localparam logic [3:0] SHIFT_IR = 4'hA;
  localparam logic [3:0] EXIT1_IR = 4'h9;
  localparam logic [3:0] PAUSE_IR = 4'hB;
  localparam logic [3:0] EXIT2_IR = 4'h8;
  localparam logic [3:0] UPDATE_IR = 4'hD;

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] BIST_START = 4'b1000;
  localparam logic [3:0] BIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h151C_0001;

  logic [3:0] state;
  logic [3:0] state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state_next = jtag_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = jtag_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = jtag_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = jtag_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state_next = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = jtag_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = jtag_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = jtag_tms ? UPDATE_IR : SHIFT_IR;
      default: state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  // status from the core domain, held there between runs
  wire [9:0] status;

  slc_sync #(.WIDTH(10)) u_status_sync (
    .clk(jtag_tck),
    .d(bist_status),
    .q(status)
  );

  logic [3:0] instruction;
  logic [3:0] instruction_shift;
  logic [31:0] data_shift;
  logic start;

  // the TAP reset clears every flop at once, whether jtag_tck runs or not
  always_ff @(posedge jtag_tck or negedge rst_n) begin
    if (!rst_n) begin
      state <= TEST_LOGIC_RESET;
      instruction_shift <= '0;
      data_shift <= '0;
    end else begin
      state <= state_next;

      case (state)
        CAPTURE_IR: instruction_shift <= 4'b0001;
        SHIFT_IR: instruction_shift <= {jtag_tdi, instruction_shift[3:1]};
        default: begin
        end
      endcase

      // one shift register, its length set by the instruction
      if (state == CAPTURE_DR) begin
        case (instruction)
          IDCODE: data_shift <= IDCODE_VALUE;
          BIST_STATUS: data_shift <= {22'd0, status};
          default: data_shift <= '0;
        endcase
      end else if (state == SHIFT_DR) begin
        case (instruction)
          IDCODE: data_shift <= {jtag_tdi, data_shift[31:1]};
          BIST_STATUS: data_shift[9:0] <= {jtag_tdi, data_shift[9:1]};
          default: data_shift[0] <= jtag_tdi;
        endcase
      end
    end
  end

  // instruction and BIST start update on the falling edge in Test-Logic-Reset, Update-IR and
  // Update-DR (IEEE 1149.1), so that they take effect with TCK stopped low in those states
  always_ff @(negedge jtag_tck or negedge rst_n) begin
    if (!rst_n) begin
      instruction <= IDCODE;
      start <= 1'b0;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IDCODE;
        UPDATE_IR: instruction <= instruction_shift;
        default: begin
        end
      endcase

      if (state == UPDATE_DR && instruction == BIST_START && data_shift[0]) begin
        start <= !start;
      end
    end
  end

  // test data out on the falling edge
  logic tdo;

  always_ff @(negedge jtag_tck or negedge rst_n) begin
    if (!rst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

  assign jtag_tdo = tdo;
  assign start_toggle = start;

endmodule
