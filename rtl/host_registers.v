// Core side of the host interface: registers, memory windows and the report buffer.
// A request from the SPI target is synchronized, decoded and performed, and the
// acknowledge level is raised with the read data held until the request falls.
// Register accesses take one more cycle than the others: the address decode is
// registered first, then the read mux feeds spi_rdata and the write enables act.
// Memory windows are passed to the owning unit as a level request held until
// its acknowledge, and the report buffer is read here between report writes.
// A request still high when the core leaves reset was made before the reset
// (the CONTROL[31] write itself, for one) and is acknowledged without being
// performed.
module host_registers (
    input              clk,
    input              rst_n,
    input              chip_rst_n,

    input              spi_request,
    input              spi_write,
    input      [15:0]  spi_address,
    input      [31:0]  spi_wdata,
    output reg         spi_acknowledge,
    output reg [31:0]  spi_rdata,

    input              frame_lock,
    input      [7:0]   frame_pos,
    input      [7:0]   frame_number,
    input      [15:0]  win_count,
    input      [17:0]  timing_status,
    input              init_done,

    input              rep_valid,
    input      [127:0] rep_data,
    output reg         rep_ready,

    output reg         hm_req_pruner,
    output reg         hm_req_correlator,
    output reg         hm_req_hop,
    output reg         hm_we,
    output reg [9:0]   hm_addr,
    output reg [31:0]  hm_wdata,
    input              hm_ack_pruner,
    input      [31:0]  hm_rdata_pruner,
    input              hm_ack_correlator,
    input      [31:0]  hm_rdata_correlator,
    input              hm_ack_hop,
    input      [31:0]  hm_rdata_hop,

    output reg         report_men,
    output reg         report_wen,
    output reg         report_ren,
    output reg [7:0]   report_addr,
    output reg [31:0]  report_din,
    output     [31:0]  report_bm,
    input      [31:0]  report_dout,

    output reg         irq,
    output reg         core_reset_request,
    output reg         cfg_swap,
    output reg         cfg_irq_enable,
    output reg [7:0]   cfg_frame_len,
    output reg [7:0]   cfg_hop_period,
    output reg [23:0]  cfg_carrier_base,
    output reg [23:0]  cfg_carrier_step,
    output reg [23:0]  cfg_floor_init,
    output reg [7:0]   cfg_scale_init,
    output reg [511:0] cfg_sync,
    output reg [55:0]  cfg_sync_len,
    output reg [55:0]  cfg_threshold,
    output reg [55:0]  cfg_payload_len
);

    localparam STATE_IDLE     = 3'd0;
    localparam STATE_EXECUTE  = 3'd1;
    localparam STATE_UNIT     = 3'd2;
    localparam STATE_SLOT     = 3'd3;
    localparam STATE_READ     = 3'd4;
    localparam STATE_CAPTURE  = 3'd5;
    localparam STATE_DONE     = 3'd6;
    localparam STATE_REGISTER = 3'd7;

    localparam [31:0] CHIP_ID = 32'h55AC0001;

    integer protocol;

    // Request synchronizer
    wire request_sync;

    sync_2ff u_sync_request (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (spi_request),
        .q     (request_sync)
    );

    // Access state
    reg [2:0]  state;
    reg [1:0]  settle_count;
    reg        armed;
    reg        access_write;
    reg [15:0] access_address;
    reg [31:0] access_data;

    reg        report_overflow;
    reg [7:0]  report_write_pointer;
    reg [7:0]  report_read_pointer;
    reg [2:0]  report_step;

    // The synchronizer output is only valid two cycles after reset.
    wire settled = settle_count == 2'd2;
    wire start = (state == STATE_IDLE) && armed && request_sync;

    // Page decode
    wire [7:0] page = access_address[15:8];
    wire [7:0] offset = access_address[7:0];
    wire register_page = page == 8'h00;
    wire floor_page = page == 8'h01;
    wire energy_page = page == 8'h02;
    wire hop_page = page == 8'h03;
    wire report_page = page == 8'h04;
    wire symbol_page = access_address[15:10] == 6'b000010;

    // Register decode
    wire [7:0] protocol_offset = offset - 8'h10;
    wire [2:0] protocol_index = protocol_offset[4:2];
    wire protocol_register = protocol_offset[7:5] == 3'd0;
    wire register_access = (state == STATE_EXECUTE) && register_page;
    wire decode_read = register_access && !access_write;
    wire decode_write = register_access && access_write;

    reg [7:0] protocol_select;

    always @(*) begin
        protocol_select = 8'd0;
        protocol_select[protocol_index] = protocol_register;
    end

    wire [7:0] select_sync_lo = (protocol_offset[1:0] == 2'd0) ? protocol_select : 8'd0;
    wire [7:0] select_sync_hi = (protocol_offset[1:0] == 2'd1) ? protocol_select : 8'd0;
    wire [7:0] select_proto = (protocol_offset[1:0] == 2'd2) ? protocol_select : 8'd0;

    // Registered decode
    // The decode is one-hot and registered during STATE_EXECUTE, so that the
    // read mux and the write enables of STATE_REGISTER start from flops.
    reg        read_id;
    reg        read_status;
    reg        read_control;
    reg        read_frame_len;
    reg        read_hop_period;
    reg        read_carrier_base;
    reg        read_carrier_step;
    reg        read_floor_init;
    reg        read_scale_init;
    reg        read_report_write;
    reg        read_report_read;
    reg        read_window;
    reg        read_frame;
    reg        read_timing;
    reg [7:0]  read_sync_lo;
    reg [7:0]  read_sync_hi;
    reg [7:0]  read_proto;

    reg        write_control;
    reg        write_frame_len;
    reg        write_hop_period;
    reg        write_carrier_base;
    reg        write_carrier_step;
    reg        write_floor_init;
    reg        write_scale_init;
    reg        write_report_read;
    reg [7:0]  write_sync_lo;
    reg [7:0]  write_sync_hi;
    reg [7:0]  write_proto;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_id <= 1'b0;
            read_status <= 1'b0;
            read_control <= 1'b0;
            read_frame_len <= 1'b0;
            read_hop_period <= 1'b0;
            read_carrier_base <= 1'b0;
            read_carrier_step <= 1'b0;
            read_floor_init <= 1'b0;
            read_scale_init <= 1'b0;
            read_report_write <= 1'b0;
            read_report_read <= 1'b0;
            read_window <= 1'b0;
            read_frame <= 1'b0;
            read_timing <= 1'b0;
            read_sync_lo <= 8'd0;
            read_sync_hi <= 8'd0;
            read_proto <= 8'd0;
            write_control <= 1'b0;
            write_frame_len <= 1'b0;
            write_hop_period <= 1'b0;
            write_carrier_base <= 1'b0;
            write_carrier_step <= 1'b0;
            write_floor_init <= 1'b0;
            write_scale_init <= 1'b0;
            write_report_read <= 1'b0;
            write_sync_lo <= 8'd0;
            write_sync_hi <= 8'd0;
            write_proto <= 8'd0;
        end else begin
            read_id <= decode_read && (offset == 8'h00);
            read_status <= decode_read && (offset == 8'h01);
            read_control <= decode_read && (offset == 8'h02);
            read_frame_len <= decode_read && (offset == 8'h03);
            read_hop_period <= decode_read && (offset == 8'h04);
            read_carrier_base <= decode_read && (offset == 8'h05);
            read_carrier_step <= decode_read && (offset == 8'h06);
            read_floor_init <= decode_read && (offset == 8'h07);
            read_scale_init <= decode_read && (offset == 8'h08);
            read_report_write <= decode_read && (offset == 8'h09);
            read_report_read <= decode_read && (offset == 8'h0A);
            read_window <= decode_read && (offset == 8'h0B);
            read_frame <= decode_read && (offset == 8'h0C);
            read_timing <= decode_read && (offset == 8'h0D);
            read_sync_lo <= decode_read ? select_sync_lo : 8'd0;
            read_sync_hi <= decode_read ? select_sync_hi : 8'd0;
            read_proto <= decode_read ? select_proto : 8'd0;

            write_control <= decode_write && (offset == 8'h02);
            write_frame_len <= decode_write && (offset == 8'h03);
            write_hop_period <= decode_write && (offset == 8'h04);
            write_carrier_base <= decode_write && (offset == 8'h05);
            write_carrier_step <= decode_write && (offset == 8'h06);
            write_floor_init <= decode_write && (offset == 8'h07);
            write_scale_init <= decode_write && (offset == 8'h08);
            write_report_read <= decode_write && (offset == 8'h0A);
            write_sync_lo <= decode_write ? select_sync_lo : 8'd0;
            write_sync_hi <= decode_write ? select_sync_hi : 8'd0;
            write_proto <= decode_write ? select_proto : 8'd0;
        end
    end

    // Register read mux
    reg [31:0] register_value;

    always @(*) begin
        register_value = 32'd0;
        register_value = register_value | ({32{read_id}} & CHIP_ID);
        register_value = register_value | ({32{read_status}} & {29'd0, init_done, report_overflow, frame_lock});
        register_value = register_value | ({32{read_control}} & {30'd0, cfg_irq_enable, cfg_swap});
        register_value = register_value | ({32{read_frame_len}} & {24'd0, cfg_frame_len});
        register_value = register_value | ({32{read_hop_period}} & {24'd0, cfg_hop_period});
        register_value = register_value | ({32{read_carrier_base}} & {8'd0, cfg_carrier_base});
        register_value = register_value | ({32{read_carrier_step}} & {8'd0, cfg_carrier_step});
        register_value = register_value | ({32{read_floor_init}} & {8'd0, cfg_floor_init});
        register_value = register_value | ({32{read_scale_init}} & {24'd0, cfg_scale_init});
        register_value = register_value | ({32{read_report_write}} & {24'd0, report_write_pointer});
        register_value = register_value | ({32{read_report_read}} & {24'd0, report_read_pointer});
        register_value = register_value | ({32{read_window}} & {16'd0, win_count});
        register_value = register_value | ({32{read_frame}} & {8'd0, frame_number, 8'd0, frame_pos});
        register_value = register_value | ({32{read_timing}} & {14'd0, timing_status});
        for (protocol = 0; protocol < 8; protocol = protocol + 1) begin
            register_value = register_value | ({32{read_sync_lo[protocol]}} & cfg_sync[64 * protocol +: 32]);
            register_value = register_value | ({32{read_sync_hi[protocol]}} & cfg_sync[64 * protocol + 32 +: 32]);
            register_value[6:0] = register_value[6:0] | ({7{read_proto[protocol]}} & cfg_sync_len[7 * protocol +: 7]);
            register_value[14:8] = register_value[14:8] | ({7{read_proto[protocol]}} & cfg_threshold[7 * protocol +: 7]);
            register_value[22:16] = register_value[22:16] | ({7{read_proto[protocol]}} & cfg_payload_len[7 * protocol +: 7]);
        end
    end

    // Unit answer
    wire unit_ack = (hm_req_pruner & hm_ack_pruner) | (hm_req_correlator & hm_ack_correlator) | (hm_req_hop & hm_ack_hop);

    reg [31:0] unit_rdata;

    always @(*) begin
        if (hm_req_pruner) begin
            unit_rdata = hm_rdata_pruner;
        end else if (hm_req_correlator) begin
            unit_rdata = hm_rdata_correlator;
        end else begin
            unit_rdata = hm_rdata_hop;
        end
    end

    // Access sequence
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            settle_count <= 2'd0;
            armed <= 1'b0;
            access_write <= 1'b0;
            access_address <= 16'd0;
            access_data <= 32'd0;
            spi_acknowledge <= 1'b0;
            spi_rdata <= 32'd0;
            hm_req_pruner <= 1'b0;
            hm_req_correlator <= 1'b0;
            hm_req_hop <= 1'b0;
            hm_we <= 1'b0;
            hm_addr <= 10'd0;
            hm_wdata <= 32'd0;
        end else begin
            if (!settled) begin
                settle_count <= settle_count + 2'd1;
            end

            case (state)
                STATE_IDLE: begin
                    if (start) begin
                        access_write <= spi_write;
                        access_address <= spi_address;
                        access_data <= spi_wdata;
                        state <= STATE_EXECUTE;
                    end else if (settled && !armed) begin
                        // Stale request from before the reset
                        if (request_sync) begin
                            spi_rdata <= 32'd0;
                            spi_acknowledge <= 1'b1;
                            state <= STATE_DONE;
                        end else begin
                            armed <= 1'b1;
                        end
                    end
                end

                STATE_EXECUTE: begin
                    hm_we <= access_write;
                    hm_wdata <= access_data;
                    if (register_page) begin
                        state <= STATE_REGISTER;
                    end else if (floor_page || (energy_page && !access_write)) begin
                        hm_req_pruner <= 1'b1;
                        hm_addr <= {1'b0, energy_page, offset};
                        state <= STATE_UNIT;
                    end else if (hop_page && !access_write) begin
                        hm_req_hop <= 1'b1;
                        hm_addr <= {2'b00, offset};
                        state <= STATE_UNIT;
                    end else if (symbol_page && !access_write) begin
                        hm_req_correlator <= 1'b1;
                        hm_addr <= access_address[9:0];
                        state <= STATE_UNIT;
                    end else if (report_page && !access_write) begin
                        state <= STATE_SLOT;
                    end else begin
                        spi_rdata <= 32'd0;
                        spi_acknowledge <= 1'b1;
                        state <= STATE_DONE;
                    end
                end

                // A write leaves register_value at zero.
                STATE_REGISTER: begin
                    spi_rdata <= register_value;
                    spi_acknowledge <= 1'b1;
                    state <= STATE_DONE;
                end

                STATE_UNIT: begin
                    if (unit_ack) begin
                        hm_req_pruner <= 1'b0;
                        hm_req_correlator <= 1'b0;
                        hm_req_hop <= 1'b0;
                        spi_rdata <= access_write ? 32'd0 : unit_rdata;
                        spi_acknowledge <= 1'b1;
                        state <= STATE_DONE;
                    end
                end

                STATE_SLOT: begin
                    if (report_step == 3'd0) begin
                        state <= STATE_READ;
                    end
                end

                STATE_READ: begin
                    state <= STATE_CAPTURE;
                end

                STATE_CAPTURE: begin
                    spi_rdata <= report_dout;
                    spi_acknowledge <= 1'b1;
                    state <= STATE_DONE;
                end

                STATE_DONE: begin
                    if (!request_sync) begin
                        spi_acknowledge <= 1'b0;
                        armed <= 1'b1;
                        state <= STATE_IDLE;
                    end
                end

                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // Configuration registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_swap <= 1'b0;
            cfg_irq_enable <= 1'b0;
            cfg_frame_len <= 8'd128;
            cfg_hop_period <= 8'd16;
            cfg_carrier_base <= 24'h020000;
            cfg_carrier_step <= 24'h020000;
            cfg_sync <= 512'd0;
            cfg_sync_len <= 56'd0;
            cfg_threshold <= 56'd0;
            cfg_payload_len <= 56'd0;
            core_reset_request <= 1'b0;
        end else begin
            core_reset_request <= write_control && access_data[31];

            if (write_control) begin
                cfg_swap <= access_data[0];
                cfg_irq_enable <= access_data[1];
            end
            if (write_frame_len) begin
                cfg_frame_len <= access_data[7:0];
            end
            if (write_hop_period) begin
                cfg_hop_period <= access_data[7:0];
            end
            if (write_carrier_base) begin
                cfg_carrier_base <= access_data[23:0];
            end
            if (write_carrier_step) begin
                cfg_carrier_step <= access_data[23:0];
            end

            for (protocol = 0; protocol < 8; protocol = protocol + 1) begin
                if (write_sync_lo[protocol]) begin
                    cfg_sync[64 * protocol +: 32] <= access_data;
                end
                if (write_sync_hi[protocol]) begin
                    cfg_sync[64 * protocol + 32 +: 32] <= access_data;
                end
                if (write_proto[protocol]) begin
                    cfg_sync_len[7 * protocol +: 7] <= access_data[6:0];
                    cfg_threshold[7 * protocol +: 7] <= access_data[14:8];
                    cfg_payload_len[7 * protocol +: 7] <= access_data[22:16];
                end
            end
        end
    end

    // Initial floor and scale
    // These keep their values through a core reset, so that the sweep after
    // it writes what the host set. Their write enables come from the core
    // reset's domain but are low for several cycles before that reset
    // asserts, because the CONTROL[31] write is the last access before it.
    always @(posedge clk or negedge chip_rst_n) begin
        if (!chip_rst_n) begin
            cfg_floor_init <= 24'h020000;
            cfg_scale_init <= 8'h40;
        end else begin
            if (write_floor_init) begin
                cfg_floor_init <= access_data[23:0];
            end
            if (write_scale_init) begin
                cfg_scale_init <= access_data[7:0];
            end
        end
    end

    // Report buffer
    // Report words go to the macro one a cycle straight from rep_data, which
    // the correlator holds until rep_ready. A host read takes the macro only
    // between reports and holds a new report back by one cycle.
    wire [7:0] report_space = report_read_pointer - report_write_pointer;
    wire report_full = (report_space != 8'd0) && (report_space <= 8'd4);
    wire host_slot = (state == STATE_SLOT) && (report_step == 3'd0);
    wire report_begin = (report_step == 3'd0) && rep_valid && !rep_ready && !host_slot;
    wire clear_overflow = write_control && access_data[4];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            report_step <= 3'd0;
            report_write_pointer <= 8'd0;
            report_read_pointer <= 8'd0;
            report_overflow <= 1'b0;
            rep_ready <= 1'b0;
            report_men <= 1'b0;
            report_wen <= 1'b0;
            report_ren <= 1'b0;
            report_addr <= 8'd0;
            report_din <= 32'd0;
            irq <= 1'b0;
        end else begin
            report_men <= 1'b0;
            report_wen <= 1'b0;
            report_ren <= 1'b0;
            rep_ready <= 1'b0;

            if (host_slot) begin
                report_men <= 1'b1;
                report_ren <= 1'b1;
                report_addr <= offset;
            end

            case (report_step)
                3'd0: begin
                    if (report_begin && report_full) begin
                        rep_ready <= 1'b1;
                    end else if (report_begin) begin
                        report_men <= 1'b1;
                        report_wen <= 1'b1;
                        report_addr <= report_write_pointer;
                        report_din <= rep_data[31:0];
                        report_step <= 3'd1;
                    end
                end

                3'd1, 3'd2, 3'd3: begin
                    report_men <= 1'b1;
                    report_wen <= 1'b1;
                    report_addr <= report_write_pointer + {6'd0, report_step[1:0]};
                    report_din <= rep_data[32 * report_step[1:0] +: 32];
                    report_step <= report_step + 3'd1;
                    rep_ready <= report_step == 3'd3;
                end

                default: begin
                    report_write_pointer <= report_write_pointer + 8'd4;
                    report_step <= 3'd0;
                end
            endcase

            if (report_begin && report_full) begin
                report_overflow <= 1'b1;
            end else if (clear_overflow) begin
                report_overflow <= 1'b0;
            end

            if (write_report_read) begin
                report_read_pointer <= access_data[7:0];
            end

            irq <= cfg_irq_enable && (report_write_pointer != report_read_pointer);
        end
    end

    assign report_bm = 32'hFFFFFFFF;

endmodule
