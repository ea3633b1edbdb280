// Eight strongest hypotheses of a window, sorted by energy
module hypothesis_list (
    input             clk,
    input             rst_n,
    input             insert_valid,
    input             insert_keep,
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
    output     [47:0] list_carrier
);

    reg [7:0]   entry_valid;
    reg [7:0]   entry_channel;
    reg [47:0]  entry_carrier;
    reg [199:0] entry_energy;

    // Start from an empty list at the first bin
    wire [7:0]   base_valid   = insert_first ? 8'd0 : entry_valid;
    wire [7:0]   base_channel = insert_first ? 8'd0 : entry_channel;
    wire [47:0]  base_carrier = insert_first ? 48'd0 : entry_carrier;
    wire [199:0] base_energy  = insert_first ? 200'd0 : entry_energy;
    wire [3:0]   base_count   = insert_first ? 4'd0 : list_count;

    // Compare with every entry
    reg [7:0] stays;
    reg [7:0] takes_new;
    reg [7:0] shifts;
    integer i;

    always @(*) begin
        for (i = 0; i < 8; i = i + 1) begin
            stays[i] = base_valid[i] & (base_energy[25*i +: 25] >= insert_energy);
        end
        for (i = 0; i < 8; i = i + 1) begin
            if (i == 0) begin
                takes_new[i] = ~stays[i];
                shifts[i]    = 1'b0;
            end else begin
                takes_new[i] = ~stays[i] & stays[i-1];
                shifts[i]    = ~stays[i-1];
            end
        end
    end

    // Pick the slot and shift the lower entries
    reg [7:0]   next_valid;
    reg [7:0]   next_channel;
    reg [47:0]  next_carrier;
    reg [199:0] next_energy;

    always @(*) begin
        next_valid   = base_valid;
        next_channel = base_channel;
        next_carrier = base_carrier;
        next_energy  = base_energy;
        if (insert_keep) begin
            for (i = 0; i < 8; i = i + 1) begin
                if (takes_new[i]) begin
                    next_valid[i]          = 1'b1;
                    next_channel[i]        = insert_channel;
                    next_carrier[6*i +: 6] = insert_carrier;
                    next_energy[25*i +: 25] = insert_energy;
                end else if (shifts[i]) begin
                    next_valid[i]          = base_valid[i-1];
                    next_channel[i]        = base_channel[i-1];
                    next_carrier[6*i +: 6] = base_carrier[6*(i-1) +: 6];
                    next_energy[25*i +: 25] = base_energy[25*(i-1) +: 25];
                end
            end
        end
    end

    wire       list_full  = base_count[3];
    wire [3:0] next_count = (insert_keep & ~list_full) ? base_count + 4'd1 : base_count;

    // List registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid   <= 8'd0;
            entry_channel <= 8'd0;
            entry_carrier <= 48'd0;
            entry_energy  <= 200'd0;
            list_count    <= 4'd0;
        end else if (insert_valid) begin
            entry_valid   <= next_valid;
            entry_channel <= next_channel;
            entry_carrier <= next_carrier;
            entry_energy  <= next_energy;
            list_count    <= next_count;
        end
    end

    // Hand-over after the last bin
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

endmodule
