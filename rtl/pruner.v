// The pruner stores every bin, compares its energy with the carrier's noise
// floor and threshold scale, updates floor and frame energy, and passes the
// strong unmasked bins to the hypothesis list. Floor and energy are read in the
// bin's arrival cycle and written three cycles later, so with bins an even number
// of cycles apart the single-port macros alternate between reads and writes.
// Host accesses wait for a cycle that neither the bins nor the sweep after reset use.
module pruner (
    input             clk,
    input             rst_n,

    input             bin_valid,
    input             bin_first,
    input             bin_last,
    input      [15:0] bin_window,
    input             bin_channel,
    input      [5:0]  bin_carrier,
    input      [31:0] bin_re,
    input      [31:0] bin_im,

    input             win_done,
    input             frame_lock,
    input      [63:0] carrier_mask,
    input             mask_active,
    input             carried_active,
    input      [5:0]  carried_carrier,
    input             follow_active,
    input             frame_first,
    input             frame_parity,
    input      [23:0] cfg_floor_init,
    input      [7:0]  cfg_scale_init,

    input             sf_rd_en,
    input             sf_rd_bank,
    input      [7:0]  sf_rd_addr,
    output     [31:0] sf_rd_data,

    output            list_valid,
    output     [15:0] list_window,
    output     [3:0]  list_count,
    output     [7:0]  list_channel,
    output     [47:0] list_carrier,
    output            list_clear_peak,
    output            list_expected,

    input             hm_req,
    input             hm_we,
    input      [9:0]  hm_addr,
    input      [31:0] hm_wdata,
    output reg        hm_ack,
    output reg [31:0] hm_rdata,
    output reg        init_done,

    output            bin0_men,
    output            bin0_wen,
    output            bin0_ren,
    output     [7:0]  bin0_addr,
    output     [31:0] bin0_din,
    output     [31:0] bin0_bm,
    input      [31:0] bin0_dout,

    output            bin1_men,
    output            bin1_wen,
    output            bin1_ren,
    output     [7:0]  bin1_addr,
    output     [31:0] bin1_din,
    output     [31:0] bin1_bm,
    input      [31:0] bin1_dout,

    output reg        energy_men,
    output reg        energy_wen,
    output reg        energy_ren,
    output reg [7:0]  energy_addr,
    output reg [31:0] energy_din,
    output reg [31:0] energy_bm,
    input      [31:0] energy_dout,

    output reg        floor_men,
    output reg        floor_wen,
    output reg        floor_ren,
    output reg [7:0]  floor_addr,
    output reg [31:0] floor_din,
    output reg [31:0] floor_bm,
    input      [31:0] floor_dout
);

    // Lock state at win_done, fixed for the window as the mask is
    reg done_locked;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_locked <= 1'b0;
        end else if (win_done) begin
            done_locked <= frame_lock;
        end
    end

    // Window state, latched with the first bin
    reg [63:0] window_mask;
    reg        window_mask_active;
    reg        window_carried;
    reg [5:0]  window_carried_carrier;
    reg        window_follows;
    reg        window_locked;
    reg        window_frame_first;
    reg        window_parity;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_mask        <= 64'd0;
            window_mask_active <= 1'b0;
            window_carried     <= 1'b0;
            window_carried_carrier <= 6'd0;
            window_follows     <= 1'b0;
            window_locked      <= 1'b0;
            window_frame_first <= 1'b0;
            window_parity      <= 1'b0;
        end else if (bin_valid & bin_first) begin
            window_mask        <= carrier_mask;
            window_mask_active <= mask_active;
            window_carried     <= carried_active;
            window_carried_carrier <= carried_carrier;
            window_follows     <= follow_active;
            window_locked      <= done_locked;
            window_frame_first <= frame_first;
            window_parity      <= frame_parity;
        end
    end

    // The first bin reads its energy word before the latch above has loaded
    wire arrival_parity = bin_first ? frame_parity : window_parity;

    // Stage 1: bin fields
    reg               s1_valid;
    reg               s1_first;
    reg               s1_last;
    reg        [15:0] s1_window;
    reg               s1_channel;
    reg        [5:0]  s1_carrier;
    reg               s1_parity;
    reg signed [15:0] s1_part_re;
    reg               s1_round_re;
    reg        [31:0] s1_bin_im;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid   <= 1'b0;
            s1_first   <= 1'b0;
            s1_last    <= 1'b0;
            s1_window  <= 16'd0;
            s1_channel <= 1'b0;
            s1_carrier <= 6'd0;
            s1_parity  <= 1'b0;
            s1_part_re <= 16'sd0;
            s1_round_re <= 1'b0;
            s1_bin_im  <= 32'd0;
        end else begin
            s1_valid <= bin_valid;
            if (bin_valid) begin
                s1_first   <= bin_first;
                s1_last    <= bin_last;
                s1_window  <= bin_window;
                s1_channel <= bin_channel;
                s1_carrier <= bin_carrier;
                s1_parity  <= arrival_parity;
                s1_part_re <= bin_re[31:16];
                s1_round_re <= bin_re[15];
                s1_bin_im  <= bin_im;
            end
        end
    end

    wire signed [15:0] s1_part_im = s1_bin_im[31:16];
    wire               s1_masked  = window_mask_active & ~window_mask[s1_carrier];

    // In a frame that carries a carrier, that carrier and its neighbours (both
    // channels) go ahead of every other entry in the list.
    wire [6:0]         s1_carried_gap = {1'b0, s1_carrier} - {1'b0, window_carried_carrier};
    wire               s1_ahead = window_carried & ((s1_carried_gap == 7'd0) | (s1_carried_gap == 7'd1) | (s1_carried_gap == 7'h7F));

    // Components rounded to nearest. Bins stay under 2**30 in magnitude, so
    // the increment never overflows.
    wire signed [15:0] s1_rounded_re = s1_part_re + {15'd0, s1_round_re};
    wire signed [15:0] s1_rounded_im = s1_part_im + {15'd0, s1_bin_im[15]};

    // Read data registers
    reg [31:0] floor_read;
    reg [31:0] energy_read;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            floor_read  <= 32'd0;
            energy_read <= 32'd0;
        end else begin
            floor_read  <= floor_dout;
            energy_read <= energy_dout;
        end
    end

    // Stage 2: squares
    reg        s2_valid;
    reg        s2_first;
    reg        s2_last;
    reg [15:0] s2_window;
    reg        s2_channel;
    reg [5:0]  s2_carrier;
    reg        s2_parity;
    reg        s2_masked;
    reg        s2_ahead;
    reg        s2_frame_first;
    reg [31:0] s2_square_re;
    reg [31:0] s2_square_im;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s2_valid       <= 1'b0;
            s2_first       <= 1'b0;
            s2_last        <= 1'b0;
            s2_window      <= 16'd0;
            s2_channel     <= 1'b0;
            s2_carrier     <= 6'd0;
            s2_parity      <= 1'b0;
            s2_masked      <= 1'b0;
            s2_ahead       <= 1'b0;
            s2_frame_first <= 1'b0;
            s2_square_re   <= 32'd0;
            s2_square_im   <= 32'd0;
        end else begin
            s2_valid <= s1_valid;
            if (s1_valid) begin
                s2_first       <= s1_first;
                s2_last        <= s1_last;
                s2_window      <= s1_window;
                s2_channel     <= s1_channel;
                s2_carrier     <= s1_carrier;
                s2_parity      <= s1_parity;
                s2_masked      <= s1_masked;
                s2_ahead       <= s1_ahead;
                s2_frame_first <= window_frame_first;
                s2_square_re   <= s1_rounded_re * s1_rounded_re;
                s2_square_im   <= s1_rounded_im * s1_rounded_im;
            end
        end
    end

    // Stage 3: energy, floor difference and threshold product
    wire [31:0] s2_energy_full = s2_square_re + s2_square_im;
    wire [23:0] s2_floor       = floor_read[23:0];
    wire [7:0]  s2_scale       = floor_read[31:24];

    // The difference and the frame sum take the two squares directly, in
    // parallel with the saturation test, which then only picks a result. A
    // saturated e is 2**24 - 1, so its difference is ~F.
    wire        s2_saturated       = |s2_energy_full[31:24];
    wire [23:0] s2_energy          = s2_saturated ? 24'hFFFFFF : s2_energy_full[23:0];
    wire [25:0] s2_difference_full = {2'b00, s2_square_re[23:0]} + {2'b00, s2_square_im[23:0]} - {2'b00, s2_floor};
    wire [25:0] s2_difference      = s2_saturated ? {2'b00, ~s2_floor} : s2_difference_full;
    wire [32:0] s2_total_full      = {9'd0, s2_square_re[23:0]} + {9'd0, s2_square_im[23:0]} + {1'b0, energy_read};
    wire [32:0] s2_total_saturated = {1'b0, energy_read} + 33'h0FFFFFF;
    wire [32:0] s2_total           = s2_saturated ? s2_total_saturated : s2_total_full;

    reg        s3_valid;
    reg        s3_first;
    reg        s3_last;
    reg [15:0] s3_window;
    reg        s3_channel;
    reg [5:0]  s3_carrier;
    reg        s3_parity;
    reg        s3_masked;
    reg        s3_ahead;
    reg        s3_frame_first;
    reg [23:0] s3_energy;
    reg [25:0] s3_delta;
    reg [31:0] s3_threshold;
    reg [23:0] s3_floor;
    reg [32:0] s3_energy_total;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s3_valid        <= 1'b0;
            s3_first        <= 1'b0;
            s3_last         <= 1'b0;
            s3_window       <= 16'd0;
            s3_channel      <= 1'b0;
            s3_carrier      <= 6'd0;
            s3_parity       <= 1'b0;
            s3_masked       <= 1'b0;
            s3_ahead        <= 1'b0;
            s3_frame_first  <= 1'b0;
            s3_energy       <= 24'd0;
            s3_delta        <= 26'd0;
            s3_threshold    <= 32'd0;
            s3_floor        <= 24'd0;
            s3_energy_total <= 33'd0;
        end else begin
            s3_valid <= s2_valid;
            if (s2_valid) begin
                s3_first        <= s2_first;
                s3_last         <= s2_last;
                s3_window       <= s2_window;
                s3_channel      <= s2_channel;
                s3_carrier      <= s2_carrier;
                s3_parity       <= s2_parity;
                s3_masked       <= s2_masked;
                s3_ahead        <= s2_ahead;
                s3_frame_first  <= s2_frame_first;
                s3_energy       <= s2_energy;
                s3_delta        <= s2_difference;
                s3_threshold    <= s2_floor * s2_scale;
                s3_floor        <= s2_floor;
                s3_energy_total <= s2_total;
            end
        end
    end

    // Threshold test
    wire s3_pass = {4'b0000, s3_energy, 4'd0} > s3_threshold;

    // Floor update, both step sizes in parallel. A step that the shift
    // leaves at 0 for a positive difference becomes 1 through the adder's
    // carry in. The sum stays between e and F, so only the lower clip can
    // act, and only for e = 0 with F of 0 or 1, where the sum is 0 and bit 0
    // is forced.
    wire [23:0] s3_step_slow   = {{6{s3_delta[25]}}, s3_delta[25:8]};
    wire [23:0] s3_step_fast   = {{2{s3_delta[25]}}, s3_delta[25:4]};
    wire        s3_raise_slow  = (s3_delta[25:8] == 18'd0) & (s3_delta[7:0] != 8'd0);
    wire        s3_raise_fast  = (s3_delta[25:4] == 22'd0) & (s3_delta[3:0] != 4'd0);
    wire [23:0] s3_floor_slow  = s3_floor + s3_step_slow + {23'd0, s3_raise_slow};
    wire [23:0] s3_floor_fast  = s3_floor + s3_step_fast + {23'd0, s3_raise_fast};
    wire [23:0] s3_floor_sum   = s3_pass ? s3_floor_slow : s3_floor_fast;
    wire        s3_floor_empty = (s3_energy == 24'd0) & (s3_floor[23:1] == 23'd0);
    wire [23:0] s3_floor_next  = {s3_floor_sum[23:1], s3_floor_sum[0] | s3_floor_empty};

    // Frame energy, saturating
    reg [31:0] s3_frame_energy_next;

    always @(*) begin
        if (s3_frame_first) begin
            s3_frame_energy_next = {8'd0, s3_energy};
        end else if (s3_energy_total[32]) begin
            s3_frame_energy_next = 32'hFFFFFFFF;
        end else begin
            s3_frame_energy_next = s3_energy_total[31:0];
        end
    end

    // Stage 4: hypothesis list
    reg        s4_valid;
    reg        s4_keep;
    reg        s4_ahead;
    reg        s4_first;
    reg        s4_last;
    reg [15:0] s4_window;
    reg        s4_channel;
    reg [5:0]  s4_carrier;
    reg [23:0] s4_energy;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s4_valid   <= 1'b0;
            s4_keep    <= 1'b0;
            s4_ahead   <= 1'b0;
            s4_first   <= 1'b0;
            s4_last    <= 1'b0;
            s4_window  <= 16'd0;
            s4_channel <= 1'b0;
            s4_carrier <= 6'd0;
            s4_energy  <= 24'd0;
        end else begin
            s4_valid <= s3_valid;
            if (s3_valid) begin
                s4_keep    <= s3_pass & ~s3_masked;
                s4_ahead   <= s3_ahead;
                s4_first   <= s3_first;
                s4_last    <= s3_last;
                s4_window  <= s3_window;
                s4_channel <= s3_channel;
                s4_carrier <= s3_carrier;
                s4_energy  <= s3_energy;
            end
        end
    end

    hypothesis_list u_list (
        .clk            (clk),
        .rst_n          (rst_n),
        .insert_valid   (s4_valid),
        .insert_keep    (s4_keep),
        .insert_ahead   (s4_ahead),
        .insert_first   (s4_first),
        .insert_last    (s4_last),
        .insert_window  (s4_window),
        .insert_channel (s4_channel),
        .insert_carrier (s4_carrier),
        .insert_energy  ({1'b0, s4_energy}),
        .list_valid     (list_valid),
        .list_window    (list_window),
        .list_count     (list_count),
        .list_channel   (list_channel),
        .list_carrier   (list_carrier),
        .list_clear_peak (list_clear_peak)
    );

    // The list's first entry is the carrier that its window's frame expects:
    // its prediction or its carried carrier. A frame position 0 straddles the
    // hop, and its list can be headed by a neighbour of the new carrier, so it
    // expects nothing. The window state holds from the window's first bin to
    // its list.
    assign list_expected = (window_mask_active | window_carried) & ~window_frame_first & (list_carrier[5:0] == window_carried_carrier);

    // Initialization sweep
    reg       init_active;
    reg [7:0] init_address;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            init_active  <= 1'b1;
            init_address <= 8'd0;
            init_done    <= 1'b0;
        end else if (init_active) begin
            init_address <= init_address + 8'd1;
            if (init_address == 8'd255) begin
                init_active <= 1'b0;
                init_done   <= 1'b1;
            end
        end
    end

    // A masked bin carries no defined value, so it leaves floor and energy alone
    wire s3_write   = s3_valid & ~s3_masked;

    // While locked a passing bin keeps its floor, and while a mask is active
    // no floor is written at all. A beacon passes in most windows of its own
    // frames, and a floor that followed it would climb until the beacon no
    // longer passes. In a frame whose hop missed its last locked beacon the
    // passing bins follow their floors, the carried carrier and its
    // neighbours apart, so that a steady tone which began while locked climbs
    // off the list there, as it does in the search.
    wire s3_floor_write = s3_write & ~window_mask_active & ~(window_locked & s3_pass & (~window_follows | s3_ahead));

    // Host access in a free cycle
    wire macro_free = ~init_active & ~bin_valid & ~s3_valid;

    // host_step[3] keeps the cycle after hm_ack free of a new access while
    // the host drops hm_req.
    reg  [3:0] host_step;
    wire       host_idle  = host_step == 4'd0;
    wire       host_issue = hm_req & host_idle & macro_free;
    wire       host_floor = ~hm_addr[8];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_step <= 4'd0;
            hm_ack    <= 1'b0;
            hm_rdata  <= 32'd0;
        end else begin
            host_step <= {host_step[2:0], host_issue};
            hm_ack    <= host_step[1];
            if (host_step[1]) begin
                hm_rdata <= host_floor ? floor_read : energy_read;
            end
        end
    end

    // Floor macro port
    always @(*) begin
        floor_men  = 1'b0;
        floor_wen  = 1'b0;
        floor_ren  = 1'b0;
        floor_addr = {1'b0, bin_channel, bin_carrier};
        floor_din  = 32'd0;
        floor_bm   = 32'd0;
        if (init_active) begin
            floor_men  = 1'b1;
            floor_wen  = 1'b1;
            floor_addr = init_address;
            floor_din  = {cfg_scale_init, cfg_floor_init};
            floor_bm   = 32'hFFFFFFFF;
        end else if (bin_valid) begin
            floor_men  = 1'b1;
            floor_ren  = 1'b1;
        end else if (s3_floor_write) begin
            // Floor bits only, so a scale write between the read and here survives
            floor_men  = 1'b1;
            floor_wen  = 1'b1;
            floor_addr = {1'b0, s3_channel, s3_carrier};
            floor_din  = {8'd0, s3_floor_next};
            floor_bm   = 32'h00FFFFFF;
        end else if (host_issue & host_floor) begin
            floor_men  = 1'b1;
            floor_wen  = hm_we;
            floor_ren  = ~hm_we;
            floor_addr = hm_addr[7:0];
            floor_din  = {hm_wdata[31:24], 24'd0};
            floor_bm   = 32'hFF000000;
        end
    end

    // Energy macro port; the host may only read it
    always @(*) begin
        energy_men  = 1'b0;
        energy_wen  = 1'b0;
        energy_ren  = 1'b0;
        energy_addr = {arrival_parity, bin_channel, bin_carrier};
        energy_din  = 32'd0;
        energy_bm   = 32'd0;
        if (init_active) begin
            energy_men  = 1'b1;
            energy_wen  = 1'b1;
            energy_addr = init_address;
            energy_bm   = 32'hFFFFFFFF;
        end else if (bin_valid) begin
            energy_men  = 1'b1;
            energy_ren  = 1'b1;
        end else if (s3_write) begin
            energy_men  = 1'b1;
            energy_wen  = 1'b1;
            energy_addr = {s3_parity, s3_channel, s3_carrier};
            energy_din  = s3_frame_energy_next;
            energy_bm   = 32'hFFFFFFFF;
        end else if (host_issue & ~host_floor & ~hm_we) begin
            energy_men  = 1'b1;
            energy_ren  = 1'b1;
            energy_addr = hm_addr[7:0];
        end
    end

    // Bin store: real part in the arrival cycle, imaginary part in the next
    wire        store_valid = bin_valid | s1_valid;
    wire        store_bank  = bin_valid ? bin_window[0] : s1_window[0];
    wire [7:0]  store_addr  = bin_valid ? {bin_channel, bin_carrier, 1'b0} : {s1_channel, s1_carrier, 1'b1};
    wire [31:0] store_data  = bin_valid ? bin_re : s1_bin_im;

    wire store_bin0 = store_valid & ~store_bank;
    wire store_bin1 = store_valid & store_bank;

    assign bin0_wen  = store_bin0;
    assign bin0_ren  = sf_rd_en & ~sf_rd_bank & ~store_bin0;
    assign bin0_men  = bin0_wen | bin0_ren;
    assign bin0_addr = store_bin0 ? store_addr : sf_rd_addr;
    assign bin0_din  = store_data;
    assign bin0_bm   = 32'hFFFFFFFF;

    assign bin1_wen  = store_bin1;
    assign bin1_ren  = sf_rd_en & sf_rd_bank & ~store_bin1;
    assign bin1_men  = bin1_wen | bin1_ren;
    assign bin1_addr = store_bin1 ? store_addr : sf_rd_addr;
    assign bin1_din  = store_data;
    assign bin1_bm   = 32'hFFFFFFFF;

    // Symbol former read data, selected by the bank of its last read
    reg sf_bank_read;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sf_bank_read <= 1'b0;
        end else if (sf_rd_en) begin
            sf_bank_read <= sf_rd_bank;
        end
    end

    assign sf_rd_data = sf_bank_read ? bin1_dout : bin0_dout;

    // Bin to list in 5 cycles, within the budget of 8. Every bin takes the same
    // pipeline, so the list's hand-over after the last bin times them all.
    last_bin_to_list: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        list_valid === $past(bin_valid & bin_last, 5))
        else $error("list hand-over is not 5 cycles after the window's last bin");

    // No window's first bin comes between the last bin of the window before
    // and its list, which compares its first entry with the window state.
    window_state_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        (bin_valid & bin_first & ($past(bin_valid & bin_last, 1) | $past(bin_valid & bin_last, 2) | $past(bin_valid & bin_last, 3) | $past(bin_valid & bin_last, 4) | $past(bin_valid & bin_last, 5))) !== 1'b1)
        else $error("a window's first bin came before the list of the window before");

endmodule
