// ============================================================================
// cse_queue.v : candidate copy, two queue slots and fetch
// ============================================================================

module cse_queue (
    input         clk,
    input         rst_n,
    input  [8:0]  sss_offset,
    input         cand_push,
    input  [47:0] cand_push_data,
    input         take,
    input  [9:0]  take_index,
    output        history_request,
    output [7:0]  history_address,
    input         history_grant,
    input  [31:0] history_data,
    input         history_data_valid,
    input         fetch_req,
    input         cand_release,
    output        cand_valid,
    output [47:0] cand_data,
    output        fetch_valid,
    output [31:0] fetch_data,
    output [7:0]  drops
);

    localparam [8:0] OFFSET_MIN = 9'd128;
    localparam [8:0] OFFSET_MAX = 9'd380;

    // A waiting candidate may start its copy until its PSS start is 508
    // samples old, which leaves three sample periods before the history
    // overwrites the first word that the copy reads
    localparam [9:0] AGE_LIMIT  = 10'd382;

    // ------------------------------------------------------------------------
    // Pin registers and settings
    // ------------------------------------------------------------------------

    reg        fetch_req_q;
    reg        release_q;
    reg [8:0]  offset;
    reg [9:0]  newest;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_req_q <= 1'b0;
            release_q   <= 1'b0;
            offset      <= 9'd274;
            newest      <= 10'd0;
        end else begin
            fetch_req_q <= fetch_req;
            release_q   <= cand_release;
            if (sss_offset < OFFSET_MIN) begin
                offset <= OFFSET_MIN;
            end else if (sss_offset > OFFSET_MAX) begin
                offset <= OFFSET_MAX;
            end else begin
                offset <= sss_offset;
            end
            if (take) begin
                newest <= take_index;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Candidates waiting for their copy
    // ------------------------------------------------------------------------

    reg [47:0] pending0;
    reg [47:0] pending1;
    reg [1:0]  pending_count;
    reg [9:0]  age;
    reg        age_current;
    reg [7:0]  drop_count;

    reg        copy_busy;
    reg [1:0]  slot_count;

    wire       ready       = age_current & (age >= {1'b0, offset});
    wire       expired     = age_current & (age >= AGE_LIMIT);
    wire       start_copy  = ready & ~expired & ~copy_busy & (slot_count != 2'd2);
    wire       pop         = start_copy | expired;
    wire       push_accept = cand_push & ((pending_count != 2'd2) | pop);
    wire       push_drop   = cand_push & ~push_accept;
    wire       head_change = pop | (push_accept & (pending_count == 2'd0));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending0      <= 48'd0;
            pending1      <= 48'd0;
            pending_count <= 2'd0;
            age           <= 10'd0;
            age_current   <= 1'b0;
            drop_count    <= 8'd0;
        end else begin
            if (pop) begin
                pending0 <= pending_count == 2'd2 ? pending1 : cand_push_data;
                pending1 <= cand_push_data;
            end else if (push_accept && pending_count == 2'd0) begin
                pending0 <= cand_push_data;
            end else if (push_accept) begin
                pending1 <= cand_push_data;
            end
            pending_count <= pending_count + {1'b0, push_accept} - {1'b0, pop};

            // The head is dropped long before its age could pass 1023, so ten
            // bits suffice. The age takes a cycle and is ignored for a cycle
            // after the head changes.
            age         <= newest - pending0[18:9];
            age_current <= ~head_change & (pending_count != 2'd0);

            if ((push_drop || expired) && drop_count != 8'hFF) begin
                drop_count <= drop_count + 8'd1;
            end
        end
    end

    assign drops = drop_count;

    // ------------------------------------------------------------------------
    // Copy reads from the history
    // ------------------------------------------------------------------------

    reg        copy_slot;
    reg        reading;
    reg        read_symbol;
    reg [6:0]  read_count;
    reg [7:0]  read_address;
    reg        first_odd;
    reg [7:0]  second_address;
    reg        second_odd;

    wire [8:0] pss_start = pending0[17:9] - 9'd127;
    wire [8:0] sss_start = pss_start + offset;
    wire       read_odd  = read_symbol ? second_odd : first_odd;
    wire       read_last = read_count == 7'd64;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reading        <= 1'b0;
            read_symbol    <= 1'b0;
            read_count     <= 7'd0;
            read_address   <= 8'd0;
            first_odd      <= 1'b0;
            second_address <= 8'd0;
            second_odd     <= 1'b0;
        end else if (start_copy) begin
            reading        <= 1'b1;
            read_symbol    <= 1'b0;
            read_count     <= 7'd0;
            read_address   <= pss_start[8:1];
            first_odd      <= pss_start[0];
            second_address <= sss_start[8:1];
            second_odd     <= sss_start[0];
        end else if (history_grant) begin
            if (!read_last) begin
                read_count   <= read_count + 7'd1;
                read_address <= read_address + 8'd1;
            end else if (!read_symbol) begin
                read_symbol  <= 1'b1;
                read_count   <= 7'd0;
                read_address <= second_address;
            end else begin
                reading <= 1'b0;
            end
        end
    end

    assign history_request = reading;
    assign history_address = read_address;

    // ------------------------------------------------------------------------
    // Copy writes to the queue
    // ------------------------------------------------------------------------

    // Each symbol takes 65 reads, since an odd start spans one word more
    reg [1:0]  tag_granted;
    reg [1:0]  tag_data;
    reg [31:0] previous;
    reg        write_valid;
    reg        write_last;
    reg [7:0]  write_address;
    reg [31:0] write_data;
    reg [6:0]  write_count;

    wire       data_odd   = tag_data[1];
    wire       data_first = tag_data[0];
    wire       copy_done  = write_valid & write_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_granted   <= 2'd0;
            tag_data      <= 2'd0;
            previous      <= 32'd0;
            write_valid   <= 1'b0;
            write_last    <= 1'b0;
            write_address <= 8'd0;
            write_data    <= 32'd0;
            write_count   <= 7'd0;
        end else begin
            tag_granted <= {read_odd, read_count == 7'd0};
            tag_data    <= tag_granted;
            write_valid <= history_data_valid & ~data_first;
            if (start_copy) begin
                write_count <= 7'd0;
            end
            if (history_data_valid) begin
                previous <= history_data;
            end
            if (history_data_valid && !data_first) begin
                write_data    <= data_odd ? {history_data[15:0], previous[31:16]} : previous;
                write_address <= {copy_slot, write_count};
                write_last    <= write_count == 7'd127;
                write_count   <= write_count + 7'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Queue slots
    // ------------------------------------------------------------------------

    // Candidate words of the slots in the order presented, the oldest in
    // word0, which drives cand_data. slot_head gives the memory half of the
    // oldest slot.
    reg [47:0] word0;
    reg [47:0] word1;
    reg        slot_head;
    reg        shown_valid;
    reg        released;
    reg        cand_valid_q;
    reg        fetching;
    reg        fetch_streamed;

    wire release_accept = release_q & shown_valid & ~released;
    wire fetch_accept   = fetch_req_q & shown_valid & ~released & ~release_accept & ~fetch_streamed;
    wire copy_slot_next = slot_head ^ slot_count[0];

    // A candidate whose copy starts as a slot is released goes one word down
    wire copy_word = slot_count[0] & ~release_accept;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            copy_busy      <= 1'b0;
            copy_slot      <= 1'b0;
            word0          <= 48'd0;
            word1          <= 48'd0;
            slot_head      <= 1'b0;
            slot_count     <= 2'd0;
            shown_valid    <= 1'b0;
            released       <= 1'b0;
            cand_valid_q   <= 1'b0;
        end else begin
            if (start_copy) begin
                copy_busy <= 1'b1;
                copy_slot <= copy_slot_next;
            end else if (copy_done) begin
                copy_busy <= 1'b0;
            end

            // The candidate takes its word as the copy starts. It is counted
            // and presented only once the copy is done.
            if (release_accept) begin
                word0 <= word1;
            end
            if (start_copy && !copy_word) begin
                word0 <= pending0;
            end
            if (start_copy && copy_word) begin
                word1 <= pending0;
            end
            slot_head    <= slot_head ^ release_accept;
            slot_count   <= slot_count + {1'b0, copy_done} - {1'b0, release_accept};
            shown_valid  <= cand_valid_q;
            released     <= release_accept;
            cand_valid_q <= (slot_count != 2'd0) & ~release_accept;
        end
    end

    assign cand_valid = cand_valid_q;
    assign cand_data  = word0;

    // ------------------------------------------------------------------------
    // Fetch
    // ------------------------------------------------------------------------

    reg       fetch_slot;
    reg [6:0] fetch_count;
    reg       fetch_issued;
    reg       fetch_arrived;

    // Copy writes first, fetch reads in the gaps
    wire fetch_issue = fetching & ~write_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetching      <= 1'b0;
            fetch_slot    <= 1'b0;
            fetch_count   <= 7'd0;
            fetch_issued  <= 1'b0;
            fetch_arrived <= 1'b0;
        end else begin
            if (release_accept) begin
                fetching <= 1'b0;
            end else if (fetch_accept) begin
                fetching    <= 1'b1;
                fetch_slot  <= slot_head;
                fetch_count <= 7'd0;
            end else if (fetch_issue) begin
                fetch_count <= fetch_count + 7'd1;
                if (fetch_count == 7'd127) begin
                    fetching <= 1'b0;
                end
            end
            fetch_issued  <= fetch_issue & ~release_accept;
            fetch_arrived <= fetch_issued & ~release_accept;
        end
    end

    // ------------------------------------------------------------------------
    // Queue memory
    // ------------------------------------------------------------------------

    wire        queue_enable  = write_valid | fetch_issue;
    wire [7:0]  queue_address = write_valid ? write_address : {fetch_slot, fetch_count};
    wire [31:0] macro_data;

    cse_sram_256x32 u_sram (
        .clk        (clk),
        .enable     (queue_enable),
        .write      (write_valid),
        .address    (queue_address),
        .write_data (write_data),
        .write_mask (32'hFFFFFFFF),
        .read_data  (macro_data)
    );

    reg [31:0] read_q;

    always @(posedge clk) begin
        read_q <= macro_data;
    end

    reg        fetch_valid_q;
    reg [31:0] fetch_data_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_valid_q <= 1'b0;
            fetch_data_q  <= 32'd0;
        end else begin
            fetch_valid_q <= fetch_arrived & ~release_accept;
            if (fetch_arrived) begin
                fetch_data_q <= read_q;
            end
        end
    end

    // A fetch streams from the cycle after its request to the cycle of its
    // word 127, which is still in the read pipeline after its address has
    // gone. The registered request is judged by the cycle in which it came.
    wire streaming = fetch_accept | fetching | fetch_issued | fetch_arrived | fetch_valid_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_streamed <= 1'b0;
        end else begin
            fetch_streamed <= streaming;
        end
    end

    assign fetch_valid = fetch_valid_q;
    assign fetch_data  = fetch_data_q;

endmodule
