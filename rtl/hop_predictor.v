// Frame timer, frame lock and hop prediction.
// We count windows into frames of FRAME_LEN and keep the position, frame and
// prediction of the last four windows, so a hit that arrives one or two
// windows late is placed in its own window. Four lock candidates follow hits
// one frame apart, and the third hit of one gives lock and aligns the timer
// to the beacon. While locked only hits next to the beacon's place count, the
// best hit of every frame goes to u_hop, and the word recorded HOP_PERIOD
// frames earlier predicts the carrier whose neighbourhood the scan is masked to.
// A frame whose hop missed its beacon carries that carrier instead, which the
// pruner lists first in a frame without a mask.
module hop_predictor (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        win_done,
    input  wire [15:0] win_index,

    input  wire        hit_valid,
    input  wire [2:0]  hit_protocol,
    input  wire        hit_channel,
    input  wire [5:0]  hit_carrier,
    input  wire [6:0]  hit_score,
    input  wire [15:0] hit_window,

    input  wire [7:0]  cfg_frame_len,
    input  wire [7:0]  cfg_hop_period,
    input  wire [55:0] cfg_sync_len,
    input  wire        payload_idle,

    input  wire        hm_req,
    input  wire        hm_we,
    input  wire [9:0]  hm_addr,
    input  wire [31:0] hm_wdata,
    output reg         hm_ack,
    output reg  [31:0] hm_rdata,

    output reg  [63:0] carrier_mask,
    output reg         mask_active,
    output reg         carried_active,
    output wire [5:0]  carried_carrier,
    output reg         follow_active,
    output reg         frame_first,
    output reg         frame_parity,
    output reg         sym_bank,
    output reg         hist_restart,
    output reg         frame_sync,
    output reg         frame_lock,
    output reg  [7:0]  frame_pos,
    output reg  [7:0]  frame_number,
    output wire        move_allowed,

    output reg         hop_men,
    output reg         hop_wen,
    output reg         hop_ren,
    output reg  [7:0]  hop_addr,
    output reg  [31:0] hop_din,
    output reg  [31:0] hop_bm,
    input  wire [31:0] hop_dout
);

    // Hits of a window come in the slot after its last bin, which ends well
    // within this many cycles of the next win_done. The frame before is
    // concluded then, and frame_sync rises with it.
    localparam CONCLUDE_DELAY = 8'd192;

    // timer of the newest window
    reg        started;
    reg [15:0] timer_window;
    reg [7:0]  timer_pos;
    reg [7:0]  timer_frame;
    reg        locked;
    reg [1:0]  misses;

    // A position beyond a shortened frame restarts at 0 in the same frame.
    wire [7:0] frame_len = (cfg_frame_len == 8'd0) ? 8'd1 : cfg_frame_len;
    wire       pos_beyond = (timer_pos >= frame_len);
    wire       pos_last = (timer_pos + 8'd1 == frame_len);
    wire [7:0] new_pos = (!started | pos_beyond | pos_last) ? 8'd0 : timer_pos + 8'd1;
    wire [7:0] new_frame = !started ? 8'd0 : (pos_last ? timer_frame + 8'd1 : timer_frame);
    wire       frame_changes = win_done & started & (new_frame != frame_number);

    // Only words of frames that began after the lock's frame predict. The
    // count includes a frame that begins at this win_done.
    reg  [8:0] frames_since_lock;
    wire [8:0] frames_begun = frames_since_lock + {8'd0, started & pos_last};
    wire       prediction_due = frames_begun > {1'b0, cfg_hop_period};

    // prediction cache for the current and the next frame
    reg       current_loaded;
    reg [7:0] current_tag;
    reg       current_valid;
    reg       current_carried;
    reg       current_follows;
    reg       current_hit;
    reg [5:0] current_carrier;
    reg       next_loaded;
    reg [7:0] next_tag;
    reg       next_valid;
    reg       next_carried;
    reg       next_follows;
    reg       next_hit;
    reg [5:0] next_carrier;

    wire use_current = current_loaded & (current_tag == new_frame);
    wire use_next = ~use_current & next_loaded & (next_tag == new_frame);
    wire lookup_valid = use_current ? current_valid : (use_next ? next_valid : 1'b0);
    wire [5:0] lookup_carrier = use_current ? current_carrier : next_carrier;
    wire       lookup_carried = use_current ? current_carried : (use_next ? next_carried : 1'b0);
    wire       lookup_follows = use_current ? current_follows : (use_next ? next_follows : 1'b0);
    wire       lookup_hit = use_current ? current_hit : (use_next ? next_hit : 1'b0);
    wire window_predicted = locked & lookup_valid & prediction_due;

    // In the lock's first frames, whose words may come from the search, a
    // word with a hit carries its carrier, but the floors stay as they are,
    // because a stray hit there would let a weak beacon's floor climb.
    wire window_carried = locked & (prediction_due ? lookup_carried : lookup_hit);
    wire window_follows = locked & lookup_follows & prediction_due;

    // records of the last four windows
    reg [7:0] record_pos [0:3];
    reg [7:0] record_frame [0:3];
    reg       record_predicted [0:3];
    reg [5:0] record_carrier [0:3];
    reg       record_drifted [0:3];
    integer   record_slot;

    // hit in its own window
    wire [15:0] base_window = win_done ? win_index : timer_window;
    wire [7:0]  base_pos = win_done ? new_pos : timer_pos;
    wire [7:0]  base_frame = win_done ? new_frame : timer_frame;
    wire [15:0] hit_age = base_window - hit_window;
    wire        hit_usable = hit_valid & started & (hit_age < 16'd4);
    wire [1:0]  slot = hit_window[1:0];
    wire [7:0]  hit_pos = record_pos[slot];
    wire [7:0]  hit_frame = record_frame[slot];
    wire        hit_parity = hit_frame[0];
    wire [6:0]  hit_sync_len = cfg_sync_len[7 * hit_protocol +: 7];
    wire [7:0]  sync_end = {1'b0, hit_sync_len} + 8'd1;

    // search: four candidates with the window of their last hit, and a
    // count of 1 or 2 (repeated)
    reg [3:0]  candidate_valid;
    reg [3:0]  candidate_repeated;
    reg [15:0] candidate_last [0:3];
    integer    index;

    wire        searching = hit_usable & ~locked;
    wire [3:0]  candidate_due;
    wire [3:0]  candidate_live;
    wire [3:0]  candidate_same;
    wire [3:0]  candidate_expired;
    wire [7:0]  candidate_age [0:3];
    wire [15:0] expiry_limit = {8'd0, frame_len} + 16'd3;

    genvar entry;
    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : g_candidate
            wire [15:0] age = hit_window - candidate_last[entry];
            wire [15:0] idle = win_index - candidate_last[entry];
            assign candidate_age[entry] = age[7:0];
            assign candidate_due[entry] = candidate_valid[entry] & (age == {8'd0, frame_len});
            assign candidate_live[entry] = candidate_valid[entry] & (age[15:8] == 8'd0) & (age[7:0] <= frame_len);
            assign candidate_same[entry] = candidate_valid[entry] & (age == 16'd0);
            assign candidate_expired[entry] = candidate_valid[entry] & (idle > expiry_limit);
        end
    endgenerate

    // A new candidate takes the lowest free entry, or else the youngest
    // count-1 candidate, the lowest entry on a tie.
    wire [3:0] free_pick = ~candidate_live & {&candidate_live[2:0], &candidate_live[1:0], candidate_live[0], 1'b1};
    reg  [3:0] young_pick;
    integer    pick;
    integer    other;

    always @(*) begin
        young_pick = 4'd0;
        for (pick = 0; pick < 4; pick = pick + 1) begin
            young_pick[pick] = ~candidate_repeated[pick];
            for (other = 0; other < 4; other = other + 1) begin
                if (other < pick) begin
                    young_pick[pick] = young_pick[pick] & (candidate_repeated[other] | (candidate_age[pick] < candidate_age[other]));
                end else if (other > pick) begin
                    young_pick[pick] = young_pick[pick] & (candidate_repeated[other] | (candidate_age[pick] <= candidate_age[other]));
                end
            end
        end
    end

    wire       any_due = |candidate_due;
    wire       any_same = |candidate_same;
    wire [3:0] start_pick = (candidate_live == 4'hF) ? young_pick : free_pick;
    wire       candidate_start = searching & ~any_due & ~any_same;
    wire       lock_now = searching & |(candidate_due & candidate_repeated);

    // timer set so that the third hit ends its sync at position L+1
    wire [8:0] aligned_total = {1'b0, sync_end} + {1'b0, hit_age[7:0]};
    wire       aligned_wraps = (aligned_total >= {1'b0, frame_len});
    wire [8:0] aligned_pos = aligned_wraps ? (aligned_total - {1'b0, frame_len}) : aligned_total;
    wire [7:0] aligned_frame = aligned_wraps ? hit_frame + 8'd1 : hit_frame;

    // While locked a hit counts only with its sync end at L, L+1 or L+2
    wire at_early = (hit_pos + 8'd1 == sync_end);
    wire at_place = (hit_pos == sync_end);
    wire at_late = (hit_pos == sync_end + 8'd1);
    wire hit_counts = hit_usable & (~locked | at_early | at_place | at_late);
    wire hit_in_place = locked & at_place;

    // tracking: a hit on the predicted carrier, one window early or late,
    // moves the timer once a window
    wire on_prediction = hit_counts & locked & record_predicted[slot] & (hit_carrier == record_carrier[slot]);
    wire drift_early = on_prediction & at_early & ~record_drifted[slot];
    wire drift_late = on_prediction & at_late & ~record_drifted[slot];
    wire [7:0] step_up = base_pos + 8'd1;
    wire       up_wraps = (step_up >= frame_len);
    wire       down_wraps = (base_pos == 8'd0);

    // frame conclusion
    reg        conclude_wait;
    reg [7:0]  conclude_count;
    reg [7:0]  conclude_frame;
    reg        conclude_predicted;
    // predicted or carried carrier of the window at win_done
    reg [5:0]  mask_carrier;
    assign carried_carrier = mask_carrier;
    reg        conclude_carry;
    reg [5:0]  conclude_carrier;
    wire       conclude = conclude_wait & (conclude_count == 8'd0);
    wire       conclude_parity = conclude_frame[0];

    // Accumulators are tagged with their frame number and restart with the
    // first hit of a new frame. A lock can renumber the frames, and a frame
    // that is concluded twice then keeps the hits of both passes.
    reg [7:0]  tally_frame_even, tally_frame_odd;
    reg        best_valid_even, best_valid_odd;
    reg [2:0]  best_protocol_even, best_protocol_odd;
    reg        best_channel_even, best_channel_odd;
    reg [5:0]  best_carrier_even, best_carrier_odd;
    reg [6:0]  best_score_even, best_score_odd;
    reg        best_in_place_even, best_in_place_odd;
    reg        any_hit_even, any_hit_odd;
    reg        predicted_hit_even, predicted_hit_odd;

    wire tally_current = ((conclude_parity ? tally_frame_odd : tally_frame_even) == conclude_frame);
    wire concluded_best = tally_current & (conclude_parity ? best_valid_odd : best_valid_even);

    // Without a prediction any hit in the frame keeps the lock.
    wire frame_kept = tally_current & (conclude_predicted ? (conclude_parity ? predicted_hit_odd : predicted_hit_even) :
                                                            (conclude_parity ? any_hit_odd : any_hit_even));
    wire lose_lock = conclude & locked & ~frame_kept & (misses == 2'd3);
    wire timer_moved = lock_now | drift_early | drift_late;
    wire [7:0] moved_frame = lock_now ? aligned_frame : (drift_early ? (up_wraps ? base_frame + 8'd1 : base_frame) : (down_wraps ? base_frame - 8'd1 : base_frame));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            started <= 1'b0;
            timer_window <= 16'd0;
            timer_pos <= 8'd0;
            timer_frame <= 8'd0;
            locked <= 1'b0;
            misses <= 2'd0;
            frames_since_lock <= 9'd0;
            conclude_wait <= 1'b0;
            conclude_count <= 8'd0;
            conclude_frame <= 8'd0;
            conclude_predicted <= 1'b0;
            conclude_carry <= 1'b0;
            conclude_carrier <= 6'd0;
            for (record_slot = 0; record_slot < 4; record_slot = record_slot + 1) begin
                record_pos[record_slot] <= 8'd0;
                record_frame[record_slot] <= 8'd0;
                record_predicted[record_slot] <= 1'b0;
                record_carrier[record_slot] <= 6'd0;
                record_drifted[record_slot] <= 1'b0;
            end
            for (index = 0; index < 4; index = index + 1) begin
                candidate_last[index] <= 16'd0;
            end
            candidate_valid <= 4'd0;
            candidate_repeated <= 4'd0;
        end else begin
            // records
            if (win_done) begin
                started <= 1'b1;
                timer_window <= win_index;
                record_pos[win_index[1:0]] <= new_pos;
                record_frame[win_index[1:0]] <= new_frame;
                record_predicted[win_index[1:0]] <= window_predicted;
                record_carrier[win_index[1:0]] <= lookup_carrier;
                record_drifted[win_index[1:0]] <= 1'b0;
            end
            if (drift_early | drift_late) begin
                record_drifted[slot] <= 1'b1;
            end

            // timer
            if (lock_now) begin
                timer_pos <= aligned_pos[7:0];
                timer_frame <= moved_frame;
            end else if (drift_early) begin
                timer_pos <= up_wraps ? 8'd0 : step_up;
                timer_frame <= moved_frame;
            end else if (drift_late) begin
                timer_pos <= down_wraps ? frame_len - 8'd1 : base_pos - 8'd1;
                timer_frame <= moved_frame;
            end else if (win_done) begin
                timer_pos <= new_pos;
                timer_frame <= new_frame;
            end

            // conclusion of the frame that has just ended
            if (frame_changes) begin
                conclude_wait <= 1'b1;
                conclude_count <= CONCLUDE_DELAY - 8'd1;
                conclude_frame <= frame_number;
                conclude_predicted <= mask_active;
                conclude_carry <= mask_active | carried_active;
                conclude_carrier <= mask_carrier;
            end else if (conclude) begin
                conclude_wait <= 1'b0;
            end else if (conclude_wait) begin
                conclude_count <= conclude_count - 8'd1;
            end

            // lock and loss of lock
            if (lock_now) begin
                locked <= 1'b1;
                misses <= 2'd0;
            end else if (lose_lock) begin
                locked <= 1'b0;
                misses <= 2'd0;
            end else if (conclude & locked) begin
                misses <= frame_kept ? 2'd0 : misses + 2'd1;
            end

            // frames begun since the lock's frame
            if (lock_now) begin
                frames_since_lock <= 9'd0;
            end else if (win_done & locked & ~frames_since_lock[8]) begin
                frames_since_lock <= frames_begun;
            end

            // search
            for (index = 0; index < 4; index = index + 1) begin
                if (lock_now | lose_lock) begin
                    candidate_valid[index] <= 1'b0;
                end else if (searching & candidate_due[index]) begin
                    candidate_repeated[index] <= 1'b1;
                    candidate_last[index] <= hit_window;
                end else if (candidate_start & start_pick[index]) begin
                    candidate_valid[index] <= 1'b1;
                    candidate_repeated[index] <= 1'b0;
                    candidate_last[index] <= hit_window;
                end else if (win_done & candidate_expired[index]) begin
                    candidate_valid[index] <= 1'b0;
                end
            end
        end
    end

    // Tie rule: of a carrier and both its neighbours on one channel hitting
    // in one window at one score, the middle one takes the best in any
    // order of the list. A tying hit one or two carriers from the best that
    // does not take it is remembered by side until the next win_done or a
    // new best. A later tying hit one carrier away, on the side where one
    // two away was seen, takes the best; one two away, on the side where
    // one a carrier away was passed over, makes that carrier the best unless
    // a neighbour on the other side was passed too. A masked window keeps
    // the first hit found, because its mask is centred on the prediction and
    // would make a predicted neighbour the middle.
    reg        passed_up;
    reg        passed_down;
    reg        two_up;
    reg        two_down;
    wire [6:0] carrier_step = {1'b0, hit_carrier} - {1'b0, hit_parity ? best_carrier_odd : best_carrier_even};
    wire       carrier_up = (carrier_step == 7'd1);
    wire       carrier_down = (carrier_step == 7'h7F);
    wire       carrier_two_up = (carrier_step == 7'd2);
    wire       carrier_two_down = (carrier_step == 7'h7E);
    wire       hit_best_in_place = hit_parity ? best_in_place_odd : best_in_place_even;
    wire [6:0] hit_best_score = hit_parity ? best_score_odd : best_score_even;
    wire       hit_ties = (hit_in_place == hit_best_in_place) & (hit_score == hit_best_score) &
                          (hit_channel == (hit_parity ? best_channel_odd : best_channel_even));
    wire       tie_open = hit_ties & ~record_predicted[slot];
    wire       tie_takes = tie_open & ((carrier_up & two_up) | (carrier_down & two_down));
    wire       tie_middle = tie_open & ((carrier_two_up & passed_up & ~passed_down) | (carrier_two_down & passed_down & ~passed_up));
    wire [5:0] middle_carrier = carrier_two_up ? hit_carrier - 6'd1 : hit_carrier + 6'd1;
    wire [5:0] best_carrier_next = tie_middle ? middle_carrier : hit_carrier;

    // best hit and tracking per frame parity
    wire tally_fresh = ((hit_parity ? tally_frame_odd : tally_frame_even) != hit_frame);
    wire better = tally_fresh | ~(hit_parity ? best_valid_odd : best_valid_even) | (hit_in_place & ~hit_best_in_place) |
                  ((hit_in_place == hit_best_in_place) & (hit_score > hit_best_score)) |
                  tie_takes | tie_middle;

    // The marks last until the next win_done, as a window's hits come in
    // one slot between two, or until the best changes.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            passed_up <= 1'b0;
            passed_down <= 1'b0;
            two_up <= 1'b0;
            two_down <= 1'b0;
        end else if (win_done | (hit_counts & better)) begin
            passed_up <= 1'b0;
            passed_down <= 1'b0;
            two_up <= 1'b0;
            two_down <= 1'b0;
        end else if (hit_counts & hit_ties) begin
            passed_up <= passed_up | carrier_up;
            passed_down <= passed_down | carrier_down;
            two_up <= two_up | carrier_two_up;
            two_down <= two_down | carrier_two_down;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            best_protocol_even <= 3'd0;
            best_protocol_odd <= 3'd0;
            best_carrier_even <= 6'd0;
            best_carrier_odd <= 6'd0;
            tally_frame_even <= 8'd0;
            tally_frame_odd <= 8'd0;
            best_valid_even <= 1'b0;
            best_valid_odd <= 1'b0;
            best_channel_even <= 1'b0;
            best_channel_odd <= 1'b0;
            best_score_even <= 7'd0;
            best_score_odd <= 7'd0;
            best_in_place_even <= 1'b0;
            best_in_place_odd <= 1'b0;
            any_hit_even <= 1'b0;
            any_hit_odd <= 1'b0;
            predicted_hit_even <= 1'b0;
            predicted_hit_odd <= 1'b0;
        end else if (hit_counts & hit_parity) begin
            tally_frame_odd <= hit_frame;
            any_hit_odd <= 1'b1;
            if (better) begin
                best_valid_odd <= 1'b1;
                best_channel_odd <= hit_channel;
                best_protocol_odd <= hit_protocol;
                best_carrier_odd <= best_carrier_next;
                best_score_odd <= hit_score;
                best_in_place_odd <= hit_in_place;
            end
            if (on_prediction) begin
                predicted_hit_odd <= 1'b1;
            end else if (tally_fresh) begin
                predicted_hit_odd <= 1'b0;
            end
        end else if (hit_counts) begin
            tally_frame_even <= hit_frame;
            any_hit_even <= 1'b1;
            if (better) begin
                best_valid_even <= 1'b1;
                best_channel_even <= hit_channel;
                best_protocol_even <= hit_protocol;
                best_carrier_even <= best_carrier_next;
                best_score_even <= hit_score;
                best_in_place_even <= hit_in_place;
            end
            if (on_prediction) begin
                predicted_hit_even <= 1'b1;
            end else if (tally_fresh) begin
                predicted_hit_even <= 1'b0;
            end
        end
    end

    // hop history access
    reg        sweep_active;
    reg [7:0]  sweep_addr;
    reg        write_pending;
    reg [7:0]  write_addr;
    reg [31:0] write_word;
    reg        read_next_pending;
    reg        read_current_pending;
    reg        host_busy;

    // A locked frame without a hit writes a missed word (bit 30). One that was
    // predicted or carried also carries its carrier (bit 29 and the carrier)
    // to the next frame of its hop, for as long as the lock lasts.
    wire [31:0] missed_word = {2'b01, conclude_carry, 7'd0, conclude_carry ? conclude_carrier : 6'd0, 16'd0};
    wire [31:0] concluded_word = concluded_best ? {1'b1, locked, 3'd0, (conclude_parity ? best_protocol_odd : best_protocol_even), (conclude_parity ? best_channel_odd : best_channel_even), 1'b0, (conclude_parity ? best_carrier_odd : best_carrier_even), 9'd0, (conclude_parity ? best_score_odd : best_score_even)} :
                                 (locked ? missed_word : 32'd0);

    // The next frame's word is read after the concluded word is written, so
    // a HOP_PERIOD of 2 sees the frame that has just been recorded.
    wire write_issue = ~sweep_active & write_pending;
    wire read_next_issue = ~sweep_active & ~write_pending & read_next_pending;
    wire read_current_issue = ~sweep_active & ~write_pending & ~read_next_pending & read_current_pending;
    wire host_request = hm_req & ~hm_we & ~host_busy & ~sweep_active;
    wire host_issue = host_request & ~write_pending & ~read_next_pending & ~read_current_pending;

    always @(*) begin
        hop_men = 1'b0;
        hop_wen = 1'b0;
        hop_ren = 1'b0;
        hop_addr = 8'd0;
        hop_din = 32'd0;
        hop_bm = 32'd0;
        if (sweep_active) begin
            hop_men = 1'b1;
            hop_wen = 1'b1;
            hop_addr = sweep_addr;
            hop_bm = 32'hFFFFFFFF;
        end else if (write_issue) begin
            hop_men = 1'b1;
            hop_wen = 1'b1;
            hop_addr = write_addr;
            hop_din = write_word;
            hop_bm = 32'hFFFFFFFF;
        end else if (read_next_issue) begin
            hop_men = 1'b1;
            hop_ren = 1'b1;
            hop_addr = next_tag - cfg_hop_period;
        end else if (read_current_issue) begin
            hop_men = 1'b1;
            hop_ren = 1'b1;
            hop_addr = current_tag - cfg_hop_period;
        end else if (host_issue) begin
            hop_men = 1'b1;
            hop_ren = 1'b1;
            hop_addr = hm_addr[7:0];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_active <= 1'b1;
            sweep_addr <= 8'd0;
            write_pending <= 1'b0;
            write_addr <= 8'd0;
            write_word <= 32'd0;
        end else begin
            if (sweep_active) begin
                sweep_addr <= sweep_addr + 8'd1;
                if (sweep_addr == 8'd255) begin
                    sweep_active <= 1'b0;
                end
            end
            if (conclude) begin
                write_pending <= 1'b1;
                write_addr <= conclude_frame;
                write_word <= concluded_word;
            end else if (write_issue) begin
                write_pending <= 1'b0;
            end
        end
    end

    // read data
    reg        tag1_valid;
    reg        tag1_host;
    reg        tag1_next;
    reg [7:0]  tag1_frame;
    reg        tag2_valid;
    reg        tag2_host;
    reg        tag2_next;
    reg [7:0]  tag2_frame;
    reg [31:0] hop_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag1_valid <= 1'b0;
            tag1_host <= 1'b0;
            tag1_next <= 1'b0;
            tag1_frame <= 8'd0;
            tag2_valid <= 1'b0;
            tag2_host <= 1'b0;
            tag2_next <= 1'b0;
            tag2_frame <= 8'd0;
            hop_data <= 32'd0;
        end else begin
            tag1_valid <= read_next_issue | read_current_issue | host_issue;
            tag1_host <= host_issue;
            tag1_next <= read_next_issue;
            tag1_frame <= read_next_issue ? next_tag : current_tag;
            tag2_valid <= tag1_valid;
            tag2_host <= tag1_host;
            tag2_next <= tag1_next;
            tag2_frame <= tag1_frame;
            if (tag1_valid) begin
                hop_data <= hop_dout;
            end
        end
    end

    // A locked word with a hit predicts, a locked carried word carries, and
    // every locked word without a hit lets passing bins follow their floors.
    wire data_predicts = hop_data[30] & hop_data[31];
    wire data_carries = hop_data[30] & hop_data[29];
    wire data_follows = hop_data[30] & ~hop_data[31];
    wire next_returns = tag2_valid & ~tag2_host & tag2_next & (tag2_frame == next_tag);
    wire current_returns = tag2_valid & ~tag2_host & ~tag2_next & (tag2_frame == current_tag);

    // prediction cache
    // A moved timer can renumber the frames, so both entries are read again
    // for the new numbering. A frame that still misses the cache at win_done
    // goes without a prediction until its word is back. Whenever the next
    // entry becomes the current one, the frame after it is read at once,
    // because a timer moved back onto the last position of a frame enters the
    // next frame without a frame change, and no conclusion then follows.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current_loaded <= 1'b0;
            current_tag <= 8'd0;
            current_valid <= 1'b0;
            current_carried <= 1'b0;
            current_follows <= 1'b0;
            current_hit <= 1'b0;
            current_carrier <= 6'd0;
            next_loaded <= 1'b0;
            next_tag <= 8'd0;
            next_valid <= 1'b0;
            next_carried <= 1'b0;
            next_follows <= 1'b0;
            next_hit <= 1'b0;
            next_carrier <= 6'd0;
            read_next_pending <= 1'b0;
            read_current_pending <= 1'b0;
        end else begin
            if (read_next_issue) begin
                read_next_pending <= 1'b0;
            end
            if (read_current_issue) begin
                read_current_pending <= 1'b0;
            end
            if (next_returns) begin
                next_loaded <= 1'b1;
                next_valid <= data_predicts;
                next_carried <= data_carries;
                next_follows <= data_follows;
                next_hit <= hop_data[31];
                next_carrier <= hop_data[21:16];
            end
            if (current_returns) begin
                current_loaded <= 1'b1;
                current_valid <= data_predicts;
                current_carried <= data_carries;
                current_follows <= data_follows;
                current_hit <= hop_data[31];
                current_carrier <= hop_data[21:16];
            end
            if (win_done) begin
                if (use_next) begin
                    current_loaded <= 1'b1;
                    current_tag <= next_tag;
                    current_valid <= next_valid;
                    current_carried <= next_carried;
                    current_follows <= next_follows;
                    current_hit <= next_hit;
                    current_carrier <= next_carrier;
                    next_loaded <= 1'b0;
                    next_tag <= next_tag + 8'd1;
                    read_next_pending <= 1'b1;
                end else if (!use_current) begin
                    current_loaded <= 1'b0;
                    current_tag <= new_frame;
                    read_current_pending <= 1'b1;
                end
            end
            if (conclude) begin
                next_loaded <= 1'b0;
                next_tag <= timer_frame + 8'd1;
                read_next_pending <= 1'b1;
            end
            if (timer_moved) begin
                current_loaded <= 1'b0;
                current_tag <= moved_frame;
                next_loaded <= 1'b0;
                next_tag <= moved_frame + 8'd1;
                read_current_pending <= 1'b1;
                read_next_pending <= 1'b1;
            end
        end
    end

    // Writes to the hop history are acknowledged and ignored. During the
    // sweep every word is empty or about to be, so reads answer zero.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_busy <= 1'b0;
            hm_ack <= 1'b0;
            hm_rdata <= 32'd0;
        end else begin
            hm_ack <= 1'b0;
            if (hm_ack) begin
                host_busy <= 1'b0;
            end else if (hm_req & ~host_busy & (hm_we | sweep_active)) begin
                host_busy <= 1'b1;
                hm_ack <= 1'b1;
                hm_rdata <= 32'd0;
            end else if (host_issue) begin
                host_busy <= 1'b1;
            end
            if (tag2_valid & tag2_host) begin
                hm_ack <= 1'b1;
                hm_rdata <= hop_data;
            end
        end
    end

    // Symbol timing may move the window that capture begins after this
    // win_done when locked only if that window starts a frame, and when not
    // locked only while no payload is pending.
    assign move_allowed = locked ? ({1'b0, new_pos} + 9'd1 >= {1'b0, frame_len}) : payload_idle;

    // outputs for the window at win_done
    wire start_of_frame = (new_pos == 8'd0);

    // predicted carrier and its neighbours, one of them at carriers 0 and 63
    wire [65:0] neighbourhood = 66'd7 << lookup_carrier;

    // The bins of masked carriers are stale while locked, so the first window
    // processed after a loss restarts the history, as a bank change does.
    reg history_stale;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            carrier_mask <= {64{1'b1}};
            mask_active <= 1'b0;
            mask_carrier <= 6'd0;
            carried_active <= 1'b0;
            follow_active <= 1'b0;
            frame_first <= 1'b0;
            frame_parity <= 1'b0;
            sym_bank <= 1'b0;
            hist_restart <= 1'b0;
            history_stale <= 1'b0;
            frame_sync <= 1'b0;
            frame_lock <= 1'b0;
            frame_pos <= 8'd0;
            frame_number <= 8'd0;
        end else begin
            frame_lock <= locked;
            if (win_done) begin
                carrier_mask <= window_predicted ? neighbourhood[64:1] : {64{1'b1}};
                mask_active <= window_predicted;
                mask_carrier <= lookup_carrier;
                carried_active <= window_carried;
                follow_active <= window_follows;
                frame_first <= start_of_frame;
                frame_parity <= new_frame[0];
                frame_pos <= new_pos;
                frame_number <= new_frame;
                hist_restart <= (locked & start_of_frame) | history_stale;
                if (locked & start_of_frame) begin
                    sym_bank <= ~sym_bank;
                end
            end

            // history restart after a loss
            if (lose_lock) begin
                history_stale <= 1'b1;
            end else if (win_done) begin
                history_stale <= 1'b0;
            end

            // frame sync pulse
            // It rises at a conclusion and falls at the next win_done. Lock
            // is lost only at a conclusion, so a loss never cuts a pulse.
            if (win_done) begin
                frame_sync <= 1'b0;
            end else if (conclude) begin
                frame_sync <= frame_first & locked & ~lose_lock;
            end
        end
    end

endmodule
