// March C- over all ten macros at once.
// One sequence of reads and writes, one a cycle, drives every macro's BIST
// port. Read data is registered the cycle after the read and compared the
// cycle after that with the background, all zeros or all ones, and every macro
// keeps a sticky fail flag. A rising run level starts a run and a falling one
// stops it, while done and the flags stay until the next start.
module march_bist (
    input             clk,
    input             rst_n,
    input             run,
    input      [15:0] dout_sb0,
    input      [15:0] dout_sb1,
    input      [31:0] dout_bin0,
    input      [31:0] dout_bin1,
    input      [31:0] dout_energy,
    input      [31:0] dout_floor,
    input      [63:0] dout_sym0,
    input      [63:0] dout_sym1,
    input      [31:0] dout_hop,
    input      [31:0] dout_report,
    output reg        bist_en,
    output            bist_men,
    output            bist_wen,
    output            bist_ren,
    output     [7:0]  bist_addr,
    output            bist_data,
    output reg        done,
    output reg        pass,
    output reg [9:0]  fail
);

    reg        run_previous;
    reg        running;
    reg [2:0]  element;
    reg [7:0]  address;
    reg        second_operation;
    reg        draining;
    reg [1:0]  drain_count;

    wire start = run & ~run_previous;
    wire stop = ~run & (running | draining);

    // Elements 1 to 4 read and then write each word, element 0 only writes
    // and element 5 only reads. Elements 3 and 4 run downwards.
    wire paired = (element != 3'd0) && (element != 3'd5);
    wire write_operation = (element == 3'd0) || (paired && second_operation);
    wire descending = (element == 3'd3) || (element == 3'd4);
    wire last_address = descending ? (address == 8'd0) : (address == 8'd255);

    // Element 0 writes zeros, then each element reads what the one before
    // wrote and writes the complement.
    wire background = write_operation ? element[0] : ~element[0];

    assign bist_men = running;
    assign bist_wen = running & write_operation;
    assign bist_ren = running & ~write_operation;
    assign bist_addr = address;
    assign bist_data = background;

    // Sequence
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_previous <= 1'b0;
            running <= 1'b0;
            element <= 3'd0;
            address <= 8'd0;
            second_operation <= 1'b0;
            draining <= 1'b0;
            drain_count <= 2'd0;
            bist_en <= 1'b0;
            done <= 1'b0;
        end else begin
            run_previous <= run;

            if (start) begin
                running <= 1'b1;
                element <= 3'd0;
                address <= 8'd0;
                second_operation <= 1'b0;
                draining <= 1'b0;
                bist_en <= 1'b1;
                done <= 1'b0;
            end else if (stop) begin
                running <= 1'b0;
                draining <= 1'b0;
                bist_en <= 1'b0;
            end else if (running) begin
                if (paired && !second_operation) begin
                    second_operation <= 1'b1;
                end else begin
                    second_operation <= 1'b0;
                    if (!last_address) begin
                        address <= descending ? address - 8'd1 : address + 8'd1;
                    end else if (element == 3'd5) begin
                        running <= 1'b0;
                        draining <= 1'b1;
                        drain_count <= 2'd0;
                    end else begin
                        element <= element + 3'd1;
                        // Elements 3 and 5 start where 2 and 4 ended.
                        if ((element != 3'd2) && (element != 3'd4)) begin
                            address <= descending ? address - 8'd1 : address + 8'd1;
                        end
                    end
                end
            end else if (draining) begin
                drain_count <= drain_count + 2'd1;
                if (drain_count == 2'd2) begin
                    draining <= 1'b0;
                    bist_en <= 1'b0;
                    done <= 1'b1;
                end
            end
        end
    end

    // Read data pipeline
    reg        check_read;
    reg        check_data;
    reg        expect_read;
    reg        expect_data;
    reg [15:0] data_sb0;
    reg [15:0] data_sb1;
    reg [31:0] data_bin0;
    reg [31:0] data_bin1;
    reg [31:0] data_energy;
    reg [31:0] data_floor;
    reg [63:0] data_sym0;
    reg [63:0] data_sym1;
    reg [31:0] data_hop;
    reg [31:0] data_report;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_read <= 1'b0;
            check_data <= 1'b0;
            expect_read <= 1'b0;
            expect_data <= 1'b0;
            data_sb0 <= 16'd0;
            data_sb1 <= 16'd0;
            data_bin0 <= 32'd0;
            data_bin1 <= 32'd0;
            data_energy <= 32'd0;
            data_floor <= 32'd0;
            data_sym0 <= 64'd0;
            data_sym1 <= 64'd0;
            data_hop <= 32'd0;
            data_report <= 32'd0;
        end else begin
            check_read <= bist_ren;
            expect_read <= background;
            check_data <= check_read;
            expect_data <= expect_read;
            if (check_read) begin
                data_sb0 <= dout_sb0;
                data_sb1 <= dout_sb1;
                data_bin0 <= dout_bin0;
                data_bin1 <= dout_bin1;
                data_energy <= dout_energy;
                data_floor <= dout_floor;
                data_sym0 <= dout_sym0;
                data_sym1 <= dout_sym1;
                data_hop <= dout_hop;
                data_report <= dout_report;
            end
        end
    end

    // Compare with the background
    wire [9:0] mismatch;

    assign mismatch[0] = |(data_sb0 ^ {16{expect_data}});
    assign mismatch[1] = |(data_sb1 ^ {16{expect_data}});
    assign mismatch[2] = |(data_bin0 ^ {32{expect_data}});
    assign mismatch[3] = |(data_bin1 ^ {32{expect_data}});
    assign mismatch[4] = |(data_energy ^ {32{expect_data}});
    assign mismatch[5] = |(data_floor ^ {32{expect_data}});
    assign mismatch[6] = |(data_sym0 ^ {64{expect_data}});
    assign mismatch[7] = |(data_sym1 ^ {64{expect_data}});
    assign mismatch[8] = |(data_hop ^ {32{expect_data}});
    assign mismatch[9] = |(data_report ^ {32{expect_data}});

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail <= 10'd0;
            pass <= 1'b0;
        end else if (start) begin
            fail <= 10'd0;
            pass <= 1'b0;
        end else begin
            if (check_data) begin
                fail <= fail | mismatch;
            end
            if (draining && (drain_count == 2'd2)) begin
                pass <= ~|fail;
            end
        end
    end

endmodule
