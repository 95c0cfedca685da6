// ============================================================================
// cse_sss_sched.v : candidate choice, fetch and SSS engine sequence
// ============================================================================

module cse_sss_sched (
    input              clk,
    input              rst_n,
    input      [3:0]   channel_enable,
    input              sss_enable,

    // Partitions, through their interface registers
    input      [3:0]   cand_valid,
    input      [191:0] cand_data,
    output reg [3:0]   fetch_req,
    output reg [3:0]   cand_release,

    // Fetch into pair A
    output reg         fetch_start,
    output reg [1:0]   fetch_channel,
    output reg [4:0]   fetch_offset,
    input              fetch_done,

    // Transform and search
    output reg         fft_start,
    output reg [1:0]   fft_operation,
    input              fft_done,

    // Job in the engine, its bin and offset also for the transform and its
    // N_ID_2 also for the search
    output reg [1:0]   search_channel,
    output reg [1:0]   search_bin,
    output reg [4:0]   search_offset,
    output     [23:0]  search_peak,
    output reg [1:0]   search_nid2
);

    localparam [1:0] OP_PSS    = 2'd0;
    localparam [1:0] OP_SSS    = 2'd1;
    localparam [1:0] OP_SEARCH = 2'd2;

    // ------------------------------------------------------------------------
    // Candidate choice
    // ------------------------------------------------------------------------

    // A released candidate is still seen here for some cycles, so its
    // channel waits until cand_valid has been low, which the partition
    // guarantees for at least one cycle after a release.
    reg [3:0] released;
    reg [1:0] last_channel;

    wire [3:0] eligible = cand_valid & ~released;

    // Round robin from the channel after the last one served
    wire [1:0] try1 = last_channel + 2'd1;
    wire [1:0] try2 = last_channel + 2'd2;
    wire [1:0] try3 = last_channel + 2'd3;

    wire       choice_valid = |eligible;
    wire [1:0] choice       = eligible[try1] ? try1 :
                              eligible[try2] ? try2 :
                              eligible[try3] ? try3 : last_channel;

    wire [47:0] choice_data = cand_data[48 * choice +: 48];
    wire        choice_used = channel_enable[choice] & sss_enable & (choice_data[8:6] != 3'd0);

    // ------------------------------------------------------------------------
    // Current candidate and its jobs
    // ------------------------------------------------------------------------

    // A job is a bin and an offset of the candidate with the N_ID_2 entries
    // that it serves. Pair A is empty, filling, full or read by a transform.
    localparam [1:0] A_EMPTY   = 2'd0;
    localparam [1:0] A_FILLING = 2'd1;
    localparam [1:0] A_FULL    = 2'd2;
    localparam [1:0] A_BUSY    = 2'd3;

    reg        current_valid;
    reg [1:0]  current_channel;
    reg [23:0] current_peak;
    reg [5:0]  current_bins;
    reg [14:0] current_offsets;
    reg [2:0]  remaining;
    reg [1:0]  pair_a;

    reg [1:0]  job_channel;
    reg [23:0] job_peak;
    reg [14:0] job_offsets;
    reg [1:0]  job_bin;
    reg [2:0]  job_mask;
    reg        job_last;

    wire [1:0] bin0 = current_bins[1:0];
    wire [1:0] bin1 = current_bins[3:2];
    wire [1:0] bin2 = current_bins[5:4];

    wire [4:0] offset0 = current_offsets[4:0];
    wire [4:0] offset1 = current_offsets[9:5];
    wire [4:0] offset2 = current_offsets[14:10];

    wire [1:0] lead_bin    = remaining[0] ? bin0 : (remaining[1] ? bin1 : bin2);
    wire [4:0] lead_offset = remaining[0] ? offset0 : (remaining[1] ? offset1 : offset2);

    // An entry joins the lead's job when its offset lies within two samples
    // of the lead's, where the block estimate follows it without a turn of
    // the window, so that sectors of one site need not split.
    wire [5:0] gap0 = {offset0[4], offset0} - {lead_offset[4], lead_offset};
    wire [5:0] gap1 = {offset1[4], offset1} - {lead_offset[4], lead_offset};
    wire [5:0] gap2 = {offset2[4], offset2} - {lead_offset[4], lead_offset};
    wire [5:0] near0 = gap0 + 6'd2;
    wire [5:0] near1 = gap1 + 6'd2;
    wire [5:0] near2 = gap2 + 6'd2;

    wire [2:0] lead_match = {(bin2 == lead_bin) & (near2 <= 6'd4),
                             (bin1 == lead_bin) & (near1 <= 6'd4),
                             (bin0 == lead_bin) & (near0 <= 6'd4)};
    wire [2:0] lead_set   = remaining & lead_match;

    wire pick      = ~current_valid & choice_valid;
    wire job_begin = current_valid & (remaining != 3'd0) & (pair_a == A_EMPTY);

    // Engine side of pair A, set below
    wire engine_take;
    wire engine_free;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current_valid   <= 1'b0;
            current_channel <= 2'd0;
            current_peak    <= 24'd0;
            current_bins    <= 6'd0;
            current_offsets <= 15'd0;
            remaining       <= 3'd0;
            pair_a          <= A_EMPTY;
            last_channel    <= 2'd3;
            job_channel     <= 2'd0;
            job_peak        <= 24'd0;
            job_offsets     <= 15'd0;
            job_bin         <= 2'd0;
            job_mask        <= 3'd0;
            job_last        <= 1'b0;
            fetch_req       <= 4'd0;
            cand_release    <= 4'd0;
            fetch_start     <= 1'b0;
            fetch_channel   <= 2'd0;
            fetch_offset    <= 5'd0;
            released        <= 4'd0;
        end else begin
            fetch_req    <= 4'd0;
            cand_release <= 4'd0;
            fetch_start  <= 1'b0;
            released     <= released & cand_valid;

            // New candidate, or an unused one returned at once
            if (pick) begin
                last_channel <= choice;
                if (choice_used) begin
                    current_valid   <= 1'b1;
                    current_channel <= choice;
                    current_peak    <= choice_data[32:9];
                    current_bins    <= choice_data[5:0];
                    current_offsets <= choice_data[47:33];
                    remaining       <= choice_data[8:6];
                end else begin
                    cand_release[choice] <= 1'b1;
                    released[choice]     <= 1'b1;
                end
            end

            // Fetch of the next job into pair A
            if (job_begin) begin
                remaining                  <= remaining & ~lead_set;
                job_channel                <= current_channel;
                job_peak                   <= current_peak;
                job_offsets                <= current_offsets;
                job_bin                    <= lead_bin;
                job_mask                   <= lead_set;
                job_last                   <= (remaining & ~lead_set) == 3'd0;
                fetch_start                <= 1'b1;
                fetch_req[current_channel] <= 1'b1;
                fetch_channel              <= current_channel;
                fetch_offset               <= lead_offset;
                pair_a                     <= A_FILLING;
            end

            // Slot released once its last job is in pair A
            if (fetch_done) begin
                pair_a <= A_FULL;
                if (job_last) begin
                    current_valid             <= 1'b0;
                    cand_release[job_channel] <= 1'b1;
                    released[job_channel]     <= 1'b1;
                end
            end

            if (engine_take) begin
                pair_a <= A_BUSY;
            end
            if (engine_free) begin
                pair_a <= A_EMPTY;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Transform and search sequence
    // ------------------------------------------------------------------------

    localparam [1:0] E_IDLE   = 2'd0;
    localparam [1:0] E_PSS    = 2'd1;
    localparam [1:0] E_SSS    = 2'd2;
    localparam [1:0] E_SEARCH = 2'd3;

    reg [1:0]  engine;
    reg [2:0]  search_mask;
    reg [23:0] search_base;
    reg [14:0] search_offsets;

    // Each search reports its own entry's sample, the peak plus the offset
    // of the N_ID_2 that it searches
    wire [4:0] entry_offset = search_offsets[5 * search_nid2 +: 5];

    assign search_peak = search_base + {{19{entry_offset[4]}}, entry_offset};

    wire [1:0] next_nid2 = search_mask[0] ? 2'd0 : (search_mask[1] ? 2'd1 : 2'd2);
    wire [2:0] next_bit  = search_mask[0] ? 3'b001 : (search_mask[1] ? 3'b010 : 3'b100);

    wire searches_left = search_mask != 3'd0;
    wire job_ready     = pair_a == A_FULL;

    assign engine_take = job_ready & ((engine == E_IDLE) | ((engine == E_SEARCH) & fft_done & ~searches_left));
    assign engine_free = (engine == E_SSS) & fft_done;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            engine         <= E_IDLE;
            search_mask    <= 3'd0;
            fft_start      <= 1'b0;
            fft_operation  <= OP_PSS;
            search_channel <= 2'd0;
            search_bin     <= 2'd0;
            search_offset  <= 5'd0;
            search_base    <= 24'd0;
            search_offsets <= 15'd0;
            search_nid2    <= 2'd0;
        end else begin
            fft_start <= 1'b0;

            case (engine)
                E_IDLE: begin
                    if (engine_take) begin
                        fft_start      <= 1'b1;
                        fft_operation  <= OP_PSS;
                        engine         <= E_PSS;
                        search_mask    <= job_mask;
                        search_channel <= job_channel;
                        search_bin     <= job_bin;
                        search_offset  <= fetch_offset;
                        search_base    <= job_peak;
                        search_offsets <= job_offsets;
                    end
                end
                E_PSS: begin
                    if (fft_done) begin
                        fft_start     <= 1'b1;
                        fft_operation <= OP_SSS;
                        engine        <= E_SSS;
                    end
                end
                E_SSS: begin
                    if (fft_done) begin
                        fft_start     <= 1'b1;
                        fft_operation <= OP_SEARCH;
                        search_nid2   <= next_nid2;
                        search_mask   <= search_mask & ~next_bit;
                        engine        <= E_SEARCH;
                    end
                end
                E_SEARCH: begin

                    // The next job's transform follows the last search at once
                    if (engine_take) begin
                        fft_start      <= 1'b1;
                        fft_operation  <= OP_PSS;
                        engine         <= E_PSS;
                        search_mask    <= job_mask;
                        search_channel <= job_channel;
                        search_bin     <= job_bin;
                        search_offset  <= fetch_offset;
                        search_base    <= job_peak;
                        search_offsets <= job_offsets;
                    end else if (fft_done & searches_left) begin
                        fft_start     <= 1'b1;
                        fft_operation <= OP_SEARCH;
                        search_nid2   <= next_nid2;
                        search_mask   <= search_mask & ~next_bit;
                    end else if (fft_done) begin
                        engine <= E_IDLE;
                    end
                end
            endcase
        end
    end

endmodule
