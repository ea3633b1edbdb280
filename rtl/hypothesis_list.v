// Eight strongest hypotheses of a window, sorted by energy, with the entries
// of a carried carrier ahead of the rest
module hypothesis_list (
    input             clk,
    input             rst_n,
    input             insert_valid,
    input             insert_keep,
    input             insert_ahead,
    input             insert_first,
    input             insert_last,
    input      [15:0] insert_window,
    input             insert_channel,
    input      [5:0]  insert_carrier,
    input      [24:0] insert_energy,
    output reg        list_valid,
    output reg [15:0] list_window,
    output reg [3:0]  list_count,
    output     [7:0]  list_channel,
    output     [47:0] list_carrier,
    output            list_clear_peak
);

    reg [7:0]   entry_valid;
    reg [7:0]   entry_ahead;
    reg [7:0]   entry_channel;
    reg [47:0]  entry_carrier;
    reg [199:0] entry_energy;

    // Start from an empty list at the first bin
    wire [7:0]   base_valid   = insert_first ? 8'd0 : entry_valid;
    wire [7:0]   base_ahead   = insert_first ? 8'd0 : entry_ahead;
    wire [7:0]   base_channel = insert_first ? 8'd0 : entry_channel;
    wire [47:0]  base_carrier = insert_first ? 48'd0 : entry_carrier;
    wire [199:0] base_energy  = insert_first ? 200'd0 : entry_energy;
    wire [3:0]   base_count   = insert_first ? 4'd0 : list_count;

    // Compare with every entry, pick the slot and shift the lower entries
    wire [7:0]   stays;
    wire [7:0]   next_valid;
    wire [7:0]   next_ahead;
    wire [7:0]   next_channel;
    wire [47:0]  next_carrier;
    wire [199:0] next_energy;

    genvar slot;

    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : g_slot
            wire        above_stays;
            wire        takes_new;
            wire        shifts;
            wire        above_valid;
            wire        above_ahead;
            wire        above_channel;
            wire [5:0]  above_carrier;
            wire [24:0] above_energy;

            assign stays[slot] = base_valid[slot] & ({base_ahead[slot], base_energy[25*slot +: 25]} >= {insert_ahead, insert_energy});

            if (slot == 0) begin : g_top
                assign above_stays   = 1'b1;
                assign above_valid   = 1'b0;
                assign above_ahead   = 1'b0;
                assign above_channel = 1'b0;
                assign above_carrier = 6'd0;
                assign above_energy  = 25'd0;
            end else begin : g_lower
                assign above_stays   = stays[slot-1];
                assign above_valid   = base_valid[slot-1];
                assign above_ahead   = base_ahead[slot-1];
                assign above_channel = base_channel[slot-1];
                assign above_carrier = base_carrier[6*(slot-1) +: 6];
                assign above_energy  = base_energy[25*(slot-1) +: 25];
            end

            assign takes_new = insert_keep & ~stays[slot] & above_stays;
            assign shifts    = insert_keep & ~above_stays;

            assign next_valid[slot]           = takes_new ? 1'b1           : shifts ? above_valid   : base_valid[slot];
            assign next_ahead[slot]           = takes_new ? insert_ahead   : shifts ? above_ahead   : base_ahead[slot];
            assign next_channel[slot]         = takes_new ? insert_channel : shifts ? above_channel : base_channel[slot];
            assign next_carrier[6*slot +: 6]  = takes_new ? insert_carrier : shifts ? above_carrier : base_carrier[6*slot +: 6];
            assign next_energy[25*slot +: 25] = takes_new ? insert_energy  : shifts ? above_energy  : base_energy[25*slot +: 25];
        end
    endgenerate

    wire       list_full  = base_count[3];
    wire [3:0] next_count = (insert_keep & ~list_full) ? base_count + 4'd1 : base_count;

    // List registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid   <= 8'd0;
            entry_ahead   <= 8'd0;
            entry_channel <= 8'd0;
            entry_carrier <= 48'd0;
            entry_energy  <= 200'd0;
            list_count    <= 4'd0;
        end else if (insert_valid) begin
            entry_valid   <= next_valid;
            entry_ahead   <= next_ahead;
            entry_channel <= next_channel;
            entry_carrier <= next_carrier;
            entry_energy  <= next_energy;
            list_count    <= next_count;
        end
    end

    // Hand-over after the last bin. The entries then hold until the next
    // window's first bin reaches the list, at least one cycle later.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            list_valid  <= 1'b0;
            list_window <= 16'd0;
        end else begin
            list_valid <= insert_valid & insert_last;
            if (insert_valid & insert_last) begin
                list_window <= insert_window;
            end
        end
    end

    assign list_channel = entry_channel;
    assign list_carrier = entry_carrier;

    // Clear peak for symbol timing: the first entry after the first on its
    // channel within two carriers has at most half its energy. The entries
    // are sorted, so that entry is the strongest of them unless a carried
    // carrier goes ahead.
    reg [7:0]  near;
    reg [6:0]  near_gap;
    reg [24:0] near_energy;
    integer    rank;

    always @* begin
        near = 8'd0;
        for (rank = 1; rank < 8; rank = rank + 1) begin
            near_gap = {1'b0, entry_carrier[6*rank +: 6]} - {1'b0, entry_carrier[5:0]};
            near[rank] = entry_valid[rank] & (entry_channel[rank] == entry_channel[0]) & ((near_gap <= 7'd2) | (near_gap >= 7'd126));
        end
    end

    always @* begin
        near_energy = 25'd0;
        for (rank = 1; rank < 8; rank = rank + 1) begin
            near_energy = near_energy | ({25{near[rank] & ~(|(near & ((8'd1 << rank) - 8'd1)))}} & entry_energy[25*rank +: 25]);
        end
    end

    assign list_clear_peak = ({near_energy, 1'b0} <= {1'b0, entry_energy[24:0]});

endmodule
