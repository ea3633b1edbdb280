// SPI target, mode 0, on spi_sclk.
// The shifter decodes a command byte and a 16-bit word address, then takes or
// sends 32-bit words, and restarts on the first spi_sclk edge after spi_cs_n was
// high. Every word crosses to the core as a four-phase request with its address
// and data held until the core acknowledges. The request lives outside the
// shifter's restart, so a write whose last bit arrived is still performed after
// the transfer has ended.
module spi_target (
    input             spi_sclk,
    input             spi_cs_n,
    input             spi_mosi,
    input             spi_rst_n,
    input             core_ready,
    output            spi_miso,
    output            spi_miso_oe,
    output reg        request,
    output reg        request_write,
    output reg [15:0] request_address,
    output reg [31:0] request_data,
    input             acknowledge,
    input      [31:0] response_data
);

    localparam PHASE_COMMAND = 3'd0;
    localparam PHASE_ADDRESS = 3'd1;
    localparam PHASE_DUMMY   = 3'd2;
    localparam PHASE_DATA    = 3'd3;
    localparam PHASE_IGNORE  = 3'd4;

    localparam COMMAND_WRITE = 8'h02;
    localparam COMMAND_READ  = 8'h03;

    // Transfer start
    // Only this flop is cleared by spi_cs_n. The shifter flops are reset by
    // spi_rst_n alone and restart on the first edge of a transfer instead, because
    // a clear held from power-on by spi_cs_n would hide the fall of rst_n from them
    // and leave the first transfer unknown in simulation.
    wire select_rst_n = spi_rst_n & ~spi_cs_n;
    reg  selected;

    always @(posedge spi_sclk or negedge select_rst_n) begin
        if (!select_rst_n) begin
            selected <= 1'b0;
        end else begin
            selected <= 1'b1;
        end
    end

    // Crossings from the core
    wire acknowledge_sync;
    wire ready_sync;

    sync_2ff u_sync_acknowledge (
        .clk   (spi_sclk),
        .rst_n (spi_rst_n),
        .d     (acknowledge),
        .q     (acknowledge_sync)
    );

    sync_2ff u_sync_ready (
        .clk   (spi_sclk),
        .rst_n (spi_rst_n),
        .d     (core_ready),
        .q     (ready_sync)
    );

    // Shifter state
    reg [2:0]  phase;
    reg [4:0]  bit_count;
    reg [30:0] shift_in;
    reg        read_command;
    reg [15:0] word_address;
    reg [31:0] shift_out;
    reg        fetch_pending;
    reg        response_wanted;
    reg        response_valid;
    reg        miso_bit;

    wire [31:0] incoming = {shift_in, spi_mosi};

    // The first edge of a transfer starts from the reset values. They are
    // also what spi_rst_n leaves, so a selected flop still unknown at the
    // first transfer after power-on changes nothing.
    wire        restart = ~selected;
    wire [2:0]  phase_now = restart ? PHASE_COMMAND : phase;
    wire [4:0]  count_now = restart ? 5'd0 : bit_count;
    wire        fetch_pending_now = restart ? 1'b0 : fetch_pending;
    wire        response_wanted_now = restart ? 1'b0 : response_wanted;
    wire        response_valid_now = restart ? 1'b0 : response_valid;

    wire command_end = (phase_now == PHASE_COMMAND) && (count_now == 5'd7);
    wire address_end = (phase_now == PHASE_ADDRESS) && (count_now == 5'd15);
    wire dummy_end = (phase_now == PHASE_DUMMY) && (count_now == 5'd7);
    wire word_end = (phase_now == PHASE_DATA) && (count_now == 5'd31);

    // A read word is loaded into the output shifter at the end of the dummy
    // byte and at the end of every word.
    wire load_word = read_command && (dummy_end || word_end);

    // Handshake
    wire handshake_idle = ~request & ~acknowledge_sync;
    wire response_arrived = request & acknowledge_sync & response_wanted_now;
    wire word_ready = response_valid_now | response_arrived;

    // The first fetch leaves on the last address bit, the later ones as soon
    // as the handshake is free again. No fetch leaves on a load edge, because
    // it would carry the address of the word just loaded.
    wire first_fetch = address_end & read_command;
    wire fetch_issue = (first_fetch | (fetch_pending_now & ~load_word)) & handshake_idle & ready_sync;
    wire write_issue = word_end & ~read_command & handshake_idle & ready_sync;
    wire [15:0] fetch_address = first_fetch ? incoming[15:0] : word_address;

    // Request to the core
    always @(posedge spi_sclk or negedge spi_rst_n) begin
        if (!spi_rst_n) begin
            request <= 1'b0;
            request_write <= 1'b0;
            request_address <= 16'd0;
            request_data <= 32'd0;
        end else if (request & acknowledge_sync) begin
            request <= 1'b0;
        end else if (write_issue) begin
            request <= 1'b1;
            request_write <= 1'b1;
            request_address <= word_address;
            request_data <= incoming;
        end else if (fetch_issue) begin
            request <= 1'b1;
            request_write <= 1'b0;
            request_address <= fetch_address;
        end
    end

    // Command, address and data fields
    always @(posedge spi_sclk or negedge spi_rst_n) begin
        if (!spi_rst_n) begin
            phase <= PHASE_COMMAND;
            bit_count <= 5'd0;
            shift_in <= 31'd0;
            read_command <= 1'b0;
            word_address <= 16'd0;
        end else begin
            shift_in <= incoming[30:0];
            phase <= phase_now;
            bit_count <= count_now + 5'd1;

            case (phase_now)
                PHASE_COMMAND: begin
                    if (command_end) begin
                        bit_count <= 5'd0;
                        read_command <= incoming[7:0] == COMMAND_READ;
                        if (incoming[7:0] == COMMAND_READ || incoming[7:0] == COMMAND_WRITE) begin
                            phase <= PHASE_ADDRESS;
                        end else begin
                            phase <= PHASE_IGNORE;
                        end
                    end
                end

                PHASE_ADDRESS: begin
                    if (address_end) begin
                        bit_count <= 5'd0;
                        word_address <= incoming[15:0];
                        phase <= read_command ? PHASE_DUMMY : PHASE_DATA;
                    end
                end

                PHASE_DUMMY: begin
                    if (dummy_end) begin
                        bit_count <= 5'd0;
                        word_address <= word_address + 16'd1;
                        phase <= PHASE_DATA;
                    end
                end

                PHASE_DATA: begin
                    if (word_end) begin
                        word_address <= word_address + 16'd1;
                    end
                end

                default: begin
                    bit_count <= 5'd0;
                end
            endcase
        end
    end

    // Read words and status byte
    always @(posedge spi_sclk or negedge spi_rst_n) begin
        if (!spi_rst_n) begin
            shift_out <= 32'd0;
            fetch_pending <= 1'b0;
            response_wanted <= 1'b0;
            response_valid <= 1'b0;
        end else begin
            if (first_fetch) begin
                shift_out <= {ready_sync, 31'd0};
            end else if (load_word) begin
                shift_out <= word_ready ? response_data : 32'd0;
            end else if (restart) begin
                shift_out <= 32'd0;
            end else begin
                shift_out <= {shift_out[30:0], 1'b0};
            end

            if (load_word | (first_fetch & ~fetch_issue)) begin
                fetch_pending <= 1'b1;
            end else if (fetch_issue) begin
                fetch_pending <= 1'b0;
            end else begin
                fetch_pending <= fetch_pending_now;
            end

            // A response that misses its word is dropped.
            if (fetch_issue) begin
                response_wanted <= 1'b1;
            end else if (response_arrived | load_word) begin
                response_wanted <= 1'b0;
            end else begin
                response_wanted <= response_wanted_now;
            end

            if (load_word) begin
                response_valid <= 1'b0;
            end else if (response_arrived) begin
                response_valid <= 1'b1;
            end else begin
                response_valid <= response_valid_now;
            end
        end
    end

    // MISO changes on the falling edge
    always @(negedge spi_sclk or negedge spi_rst_n) begin
        if (!spi_rst_n) begin
            miso_bit <= 1'b0;
        end else begin
            miso_bit <= shift_out[31];
        end
    end

    assign spi_miso = miso_bit;
    assign spi_miso_oe = select_rst_n;

endmodule
