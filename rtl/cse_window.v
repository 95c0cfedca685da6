// ============================================================================
// cse_window.v : sixteen-sample candidate window
// ============================================================================

module cse_window (
    input         clk,
    input         rst_n,
    input         search_enable,
    input  [3:0]  sector_ratio,
    input         evaluated,
    input  [2:0]  detect,
    input  [5:0]  bin,
    input  [53:0] best,
    input  [23:0] index,
    output        cand_push,
    output [47:0] cand_push_data
);

    // ------------------------------------------------------------------------
    // Window state
    // ------------------------------------------------------------------------

    reg        open;
    reg        closing;
    reg [3:0]  position;
    reg [23:0] base;
    reg [2:0]  kept;
    reg [53:0] kept_best;
    reg [5:0]  kept_bin;
    reg [11:0] kept_offset;
    reg        taken;
    reg [2:0]  sector;

    wire [2:0] improve;

    genvar k;
    generate
        for (k = 0; k < 3; k = k + 1) begin : g_improve
            wire [17:0] offered = best[18*k+17:18*k];
            wire [17:0] held    = kept_best[18*k+17:18*k];

            // Earlier sample wins a tie
            assign improve[k] = detect[k] & (~kept[k] | (offered > held));
        end
    endgenerate

    integer n;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open        <= 1'b0;
            closing     <= 1'b0;
            position    <= 4'd0;
            base        <= 24'd0;
            kept        <= 3'd0;
            kept_best   <= 54'd0;
            kept_bin    <= 6'd0;
            kept_offset <= 12'd0;
        end else begin
            closing <= 1'b0;
            if (!search_enable) begin
                open <= 1'b0;
            end else if (evaluated && !open && detect != 3'd0) begin
                open        <= 1'b1;
                position    <= 4'd1;
                base        <= index;
                kept        <= detect;
                kept_best   <= best;
                kept_bin    <= bin;
                kept_offset <= 12'd0;
            end else if (evaluated && open) begin
                for (n = 0; n < 3; n = n + 1) begin
                    if (improve[n]) begin
                        kept[n]                 <= 1'b1;
                        kept_best[18*n +: 18]   <= best[18*n +: 18];
                        kept_bin[2*n +: 2]      <= bin[2*n +: 2];
                        kept_offset[4*n +: 4]   <= position;
                    end
                end
                position <= position + 4'd1;
                if (position == 4'd15) begin
                    open    <= 1'b0;
                    closing <= 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Candidate formation
    // ------------------------------------------------------------------------

    wire [17:0] best0   = kept_best[17:0];
    wire [17:0] best1   = kept_best[35:18];
    wire [17:0] best2   = kept_best[53:36];
    wire [3:0]  offset0 = kept_offset[3:0];
    wire [3:0]  offset1 = kept_offset[7:4];
    wire [3:0]  offset2 = kept_offset[11:8];

    // Order by maximum, sample, N_ID_2
    wire beats01 = kept[0] & (~kept[1] | (best0 > best1) | ((best0 == best1) & (offset0 <= offset1)));
    wire beats10 = kept[1] & (~kept[0] | (best1 > best0) | ((best1 == best0) & (offset1 < offset0)));
    wire beats02 = kept[0] & (~kept[2] | (best0 > best2) | ((best0 == best2) & (offset0 <= offset2)));
    wire beats20 = kept[2] & (~kept[0] | (best2 > best0) | ((best2 == best0) & (offset2 < offset0)));
    wire beats12 = kept[1] & (~kept[2] | (best1 > best2) | ((best1 == best2) & (offset1 <= offset2)));
    wire beats21 = kept[2] & (~kept[1] | (best2 > best1) | ((best2 == best1) & (offset2 < offset1)));

    wire       win0        = beats01 & beats02;
    wire       win1        = beats10 & beats12;
    wire       win2        = beats20 & beats21;
    wire [3:0] peak_offset = ({4{win0}} & offset0) | ({4{win1}} & offset1) | ({4{win2}} & offset2);
    wire [1:0]  peak_bin   = ({2{win0}} & kept_bin[1:0]) | ({2{win1}} & kept_bin[3:2]) | ({2{win2}} & kept_bin[5:4]);
    wire [17:0] peak_best  = ({18{win0}} & best0) | ({18{win1}} & best1) | ({18{win2}} & best2);

    // ------------------------------------------------------------------------
    // Sector test
    // ------------------------------------------------------------------------

    // One cycle after a sample is taken, the sample is the window's peak so
    // far when the entry that wins holds it. Its magnitudes stay on best
    // until the next sample's evaluation, at least 30 cycles later.
    wire        peak_here  = taken & (peak_offset == position - 4'd1);
    wire [21:0] peak_share = peak_best * sector_ratio;
    wire [2:0]  passed;

    generate
        for (k = 0; k < 3; k = k + 1) begin : g_passed
            assign passed[k] = (sector_ratio != 4'd0) & ({best[18*k+17:18*k], 4'd0} > peak_share);
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            taken  <= 1'b0;
            sector <= 3'd0;
        end else begin
            taken <= evaluated & search_enable & (open | (detect != 3'd0));
            if (peak_here) begin
                sector <= passed;
            end
        end
    end

    // Entries of the sector test take the peak entry's bin and offset 0
    wire [2:0] added       = sector & ~kept;
    wire [2:0] mask        = kept | added;
    wire [5:0] entry_bin   = {added[2] ? peak_bin : kept_bin[5:4],
                              added[1] ? peak_bin : kept_bin[3:2],
                              added[0] ? peak_bin : kept_bin[1:0]};
    wire [5:0] bin_mask    = {{2{mask[2]}}, {2{mask[1]}}, {2{mask[0]}}};

    // Offset of each entry from the peak, 0 for an N_ID_2 not kept
    wire [4:0] entry0 = kept[0] ? {1'b0, offset0} - {1'b0, peak_offset} : 5'd0;
    wire [4:0] entry1 = kept[1] ? {1'b0, offset1} - {1'b0, peak_offset} : 5'd0;
    wire [4:0] entry2 = kept[2] ? {1'b0, offset2} - {1'b0, peak_offset} : 5'd0;

    // The kept fields hold until the next evaluated sample, at least 32
    // cycles after the window closes, so the candidate word is taken from
    // them as it is pushed, two cycles after the close.
    reg formed;
    reg push;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            formed <= 1'b0;
            push   <= 1'b0;
        end else begin
            formed <= closing;
            push   <= formed;
        end
    end

    wire [47:0] push_data = {entry2, entry1, entry0, base + {20'd0, peak_offset}, mask, entry_bin & bin_mask};

    assign cand_push      = push;
    assign cand_push_data = push_data;

endmodule
