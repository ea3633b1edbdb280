// IEEE 1149.1 TAP with IDCODE, BYPASS and the two BIST registers.
// The state machine and the shift registers move on the rising edge of TCK,
// while the instruction, the BIST run bit and TDO change on the falling edge
// as the standard asks. Test-Logic-Reset selects IDCODE and stops the BIST.
module tap_controller (
    input         tck,
    input         tms,
    input         tdi,
    input         trst_n,
    output        tdo,
    output        tdo_enable,
    output        bist_run,
    output        bist_selected,
    input  [11:0] bist_status
);

    localparam STATE_TEST_LOGIC_RESET = 4'd0;
    localparam STATE_RUN_TEST_IDLE    = 4'd1;
    localparam STATE_SELECT_DR        = 4'd2;
    localparam STATE_CAPTURE_DR       = 4'd3;
    localparam STATE_SHIFT_DR         = 4'd4;
    localparam STATE_EXIT1_DR         = 4'd5;
    localparam STATE_PAUSE_DR         = 4'd6;
    localparam STATE_EXIT2_DR         = 4'd7;
    localparam STATE_UPDATE_DR        = 4'd8;
    localparam STATE_SELECT_IR        = 4'd9;
    localparam STATE_CAPTURE_IR       = 4'd10;
    localparam STATE_SHIFT_IR         = 4'd11;
    localparam STATE_EXIT1_IR         = 4'd12;
    localparam STATE_PAUSE_IR         = 4'd13;
    localparam STATE_EXIT2_IR         = 4'd14;
    localparam STATE_UPDATE_IR        = 4'd15;

    localparam [3:0] INSTRUCTION_IDCODE      = 4'b0001;
    localparam [3:0] INSTRUCTION_BIST_CTRL   = 4'b1000;
    localparam [3:0] INSTRUCTION_BIST_STATUS = 4'b1001;

    localparam [31:0] IDCODE = 32'h0A5C1001;

    reg [3:0]  state;
    reg [3:0]  next_state;
    reg [3:0]  instruction_shift;
    reg [3:0]  instruction;
    reg [31:0] data_shift;
    reg        run_bit;
    reg        bist_instruction;
    reg        tdo_bit;
    reg        tdo_drive;

    // State machine
    always @(*) begin
        case (state)
            STATE_TEST_LOGIC_RESET: next_state = tms ? STATE_TEST_LOGIC_RESET : STATE_RUN_TEST_IDLE;
            STATE_RUN_TEST_IDLE:    next_state = tms ? STATE_SELECT_DR : STATE_RUN_TEST_IDLE;
            STATE_SELECT_DR:        next_state = tms ? STATE_SELECT_IR : STATE_CAPTURE_DR;
            STATE_CAPTURE_DR:       next_state = tms ? STATE_EXIT1_DR : STATE_SHIFT_DR;
            STATE_SHIFT_DR:         next_state = tms ? STATE_EXIT1_DR : STATE_SHIFT_DR;
            STATE_EXIT1_DR:         next_state = tms ? STATE_UPDATE_DR : STATE_PAUSE_DR;
            STATE_PAUSE_DR:         next_state = tms ? STATE_EXIT2_DR : STATE_PAUSE_DR;
            STATE_EXIT2_DR:         next_state = tms ? STATE_UPDATE_DR : STATE_SHIFT_DR;
            STATE_UPDATE_DR:        next_state = tms ? STATE_SELECT_DR : STATE_RUN_TEST_IDLE;
            STATE_SELECT_IR:        next_state = tms ? STATE_TEST_LOGIC_RESET : STATE_CAPTURE_IR;
            STATE_CAPTURE_IR:       next_state = tms ? STATE_EXIT1_IR : STATE_SHIFT_IR;
            STATE_SHIFT_IR:         next_state = tms ? STATE_EXIT1_IR : STATE_SHIFT_IR;
            STATE_EXIT1_IR:         next_state = tms ? STATE_UPDATE_IR : STATE_PAUSE_IR;
            STATE_PAUSE_IR:         next_state = tms ? STATE_EXIT2_IR : STATE_PAUSE_IR;
            STATE_EXIT2_IR:         next_state = tms ? STATE_UPDATE_IR : STATE_SHIFT_IR;
            default:                next_state = tms ? STATE_SELECT_DR : STATE_RUN_TEST_IDLE;
        endcase
    end

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state <= STATE_TEST_LOGIC_RESET;
        end else begin
            state <= next_state;
        end
    end

    // Instruction shift register
    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            instruction_shift <= 4'd0;
        end else if (state == STATE_CAPTURE_IR) begin
            instruction_shift <= INSTRUCTION_IDCODE;
        end else if (state == STATE_SHIFT_IR) begin
            instruction_shift <= {tdi, instruction_shift[3:1]};
        end
    end

    // Data shift register
    // Every register shares one chain and takes TDI at its own length.
    reg [31:0] data_shifted;

    always @(*) begin
        data_shifted = {tdi, data_shift[31:1]};
        case (instruction)
            INSTRUCTION_IDCODE:      data_shifted[31] = tdi;
            INSTRUCTION_BIST_STATUS: data_shifted[11] = tdi;
            default:                 data_shifted[0] = tdi;
        endcase
    end

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            data_shift <= 32'd0;
        end else if (state == STATE_CAPTURE_DR) begin
            case (instruction)
                INSTRUCTION_IDCODE:      data_shift <= IDCODE;
                INSTRUCTION_BIST_CTRL:   data_shift <= {31'd0, run_bit};
                INSTRUCTION_BIST_STATUS: data_shift <= {20'd0, bist_status};
                default:                 data_shift <= 32'd0;
            endcase
        end else if (state == STATE_SHIFT_DR) begin
            data_shift <= data_shifted;
        end
    end

    // Updates on the falling edge
    // The BIST selection has its own flop because it enables the SRAM clock
    // gate, and a decode of the instruction could glitch.
    always @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            instruction <= INSTRUCTION_IDCODE;
            bist_instruction <= 1'b0;
            run_bit <= 1'b0;
        end else if (state == STATE_TEST_LOGIC_RESET) begin
            instruction <= INSTRUCTION_IDCODE;
            bist_instruction <= 1'b0;
            run_bit <= 1'b0;
        end else if (state == STATE_UPDATE_IR) begin
            instruction <= instruction_shift;
            bist_instruction <= instruction_shift[3:1] == 3'b100;
        end else if ((state == STATE_UPDATE_DR) && (instruction == INSTRUCTION_BIST_CTRL)) begin
            run_bit <= data_shift[0];
        end
    end

    // TDO
    always @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tdo_bit <= 1'b0;
            tdo_drive <= 1'b0;
        end else begin
            tdo_bit <= (state == STATE_SHIFT_IR) ? instruction_shift[0] : data_shift[0];
            tdo_drive <= (state == STATE_SHIFT_IR) || (state == STATE_SHIFT_DR);
        end
    end

    assign tdo = tdo_bit;
    assign tdo_enable = tdo_drive;
    assign bist_run = run_bit;
    assign bist_selected = bist_instruction;

endmodule
