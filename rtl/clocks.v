// Clocks and resets of the core.
// The core clock comes straight from its pad. The ADC clock is a divide by 16
// register, and the core reset is released through a two-flop synchronizer,
// held for 16 cycles from the next low half of adc_clk when the host asks for
// a core reset. The chip reset has a synchronizer of its own, which that
// request leaves alone. In shift the four group clocks take 0 to 3 stagger
// steps of delay cells, and in every other mode they equal the core clock.
module clocks #(
    // Twelve sg13g2_dlygate4sd3_1 cells in a chain give 2.93 ns at the fast
    // corner (0.244 ns a cell), where eleven would fall short of the 2.75 ns
    // step. A step is 6.7 ns at the slow corner.
    parameter STAGGER_CELLS = 12
) (
    input        clk_pad,
    input        rst_n_pad,
    input        test_mode,
    input        scan_en,
    input        bist_active,
    input        core_reset_request,
    output       clk,
    output       rst_n,
    output       chip_rst_n,
    output       spi_rst_n,
    output       core_ready,
    output       clk_sram,
    output reg   adc_clk,
    output reg   adc_capture,
    output [3:0] clk_group
);

    assign clk = clk_pad;

    // Core reset request
    // The hold starts only on an edge that leaves adc_clk low (div 7 to 14
    // before it), and a request during the high phase waits in hold_pending.
    // The reset then finds adc_clk low, so it never cuts a high phase short.
    reg [3:0] div;
    reg       hold_pending;
    reg       hold_active;
    reg [3:0] hold_count;

    wire adc_clk_next = (div == 4'd15) | (div < 4'd7);
    wire hold_request = core_reset_request | hold_pending;
    wire hold_start = hold_request & ~adc_clk_next;

    // hold_count reloads all the while a request waits, so that its enable
    // leaves out div. Synthesis keeps a multiplexer for an enable that reads
    // div, whose clear comes from the hold itself.
    always @(posedge clk or negedge rst_n_pad) begin
        if (!rst_n_pad) begin
            hold_pending <= 1'b0;
            hold_active <= 1'b0;
            hold_count <= 4'd0;
        end else begin
            hold_pending <= hold_request & adc_clk_next;

            if (hold_request) begin
                hold_count <= 4'd15;
            end else if (hold_active && hold_count != 4'd0) begin
                hold_count <= hold_count - 4'd1;
            end

            if (hold_start) begin
                hold_active <= 1'b1;
            end else if (hold_count == 4'd0) begin
                hold_active <= 1'b0;
            end
        end
    end

    // Core reset synchronizer
    // In test mode only the pad resets the synchronizer, so that shifting a
    // one through hold_active never clears the flops of the chains.
    wire sync_rst_n = rst_n_pad & (test_mode | ~hold_active);
    wire sync_rst_out;

    sync_2ff u_rst_sync (
        .clk   (clk),
        .rst_n (sync_rst_n),
        .d     (1'b1),
        .q     (sync_rst_out)
    );

    // Test mode bypass
    // This is one kept mux cell, so that no hazard of gates that synthesis
    // might build here reaches the clear pins.
    clock_mux u_reset_mux (
        .clk0    (sync_rst_out),
        .clk1    (rst_n_pad),
        .select  (test_mode),
        .clk_out (rst_n)
    );

    // Chip reset synchronizer
    // FLOOR_INIT and SCALE_INIT take this reset, so that a core reset request
    // keeps them. In test mode it is bypassed like the core reset.
    wire chip_sync_out;

    sync_2ff u_chip_rst_sync (
        .clk   (clk),
        .rst_n (rst_n_pad),
        .d     (1'b1),
        .q     (chip_sync_out)
    );

    clock_mux u_chip_reset_mux (
        .clk0    (chip_sync_out),
        .clk1    (rst_n_pad),
        .select  (test_mode),
        .clk_out (chip_rst_n)
    );

    assign core_ready = rst_n;
    assign spi_rst_n = rst_n_pad & ~test_mode;

    // ADC divider
    // The count leaves reset at 15, so the first edge after reset takes it
    // to 0 and raises adc_clk.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            div <= 4'd15;
            adc_clk <= 1'b0;
            adc_capture <= 1'b0;
        end else begin
            div <= div + 4'd1;
            adc_clk <= adc_clk_next;
            adc_capture <= (div == 4'd6);
        end
    end

    // The ADC data path is a multicycle from adc_clk: the capture enable is high
    // only in the eighth core cycle after adc_clk rises, so the capture register
    // loads the sample 60 ns after the edge that presented it. The property is
    // stated on the count, which a reset clears together with both outputs,
    // because a history of adc_clk would reach back across a short reset.
    capture_phase: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        adc_capture === (div == 4'd7) && adc_clk === (div < 4'd8))
        else $error("ADC capture enable or clock outside its divider phase");

    // SRAM clock gate
    // bist_active comes from the TAP instruction register on spi_sclk and
    // changes only at Update-IR, when no BIST access is under way, so it goes
    // into the gate's latch without a synchronizer. A synchronizer here would
    // be a pair of scan flops that could open the gate in shift and capture.
    clock_gate u_sram_gate (
        .clk         (clk),
        .enable      (~test_mode | bist_active),
        .test_enable (1'b0),
        .clk_gated   (clk_sram)
    );

    // Stagger delay chain
    wire stagger_select = test_mode & scan_en;
    wire [3:0] stagger_tap;

    assign stagger_tap[0] = clk;

    delay_line #(.CELLS(STAGGER_CELLS)) u_stagger_1 (
        .delay_in  (stagger_tap[0]),
        .delay_out (stagger_tap[1])
    );

    delay_line #(.CELLS(STAGGER_CELLS)) u_stagger_2 (
        .delay_in  (stagger_tap[1]),
        .delay_out (stagger_tap[2])
    );

    delay_line #(.CELLS(STAGGER_CELLS)) u_stagger_3 (
        .delay_in  (stagger_tap[2]),
        .delay_out (stagger_tap[3])
    );

    // Group clock muxes
    assign clk_group[0] = clk;

    clock_mux u_group_mux_1 (
        .clk0    (clk),
        .clk1    (stagger_tap[1]),
        .select  (stagger_select),
        .clk_out (clk_group[1])
    );

    clock_mux u_group_mux_2 (
        .clk0    (clk),
        .clk1    (stagger_tap[2]),
        .select  (stagger_select),
        .clk_out (clk_group[2])
    );

    clock_mux u_group_mux_3 (
        .clk0    (clk),
        .clk1    (stagger_tap[3]),
        .select  (stagger_select),
        .clk_out (clk_group[3])
    );

endmodule
