// ============================================================================
// cse_peak.v : magnitude, detection, PSS report and candidates
// ============================================================================

module cse_peak #(
    parameter LANES = 6
) (
    input                 clk,
    input                 rst_n,
    input                 search_enable,
    input  [3:0]          sector_ratio,
    input  [15:0]         thresh,
    input                 shift,
    input                 start,
    input  [11:0]         newest,
    input  [11:0]         dropped,
    input                 result_strobe,
    input  [18*LANES-1:0] result_re,
    input  [18*LANES-1:0] result_im,
    input                 store_strobe,
    input                 store_slot,
    input  [1:0]          store_pass,
    input                 store_final,
    input  [23:0]         done_index,
    output                pss_valid,
    output [56:0]         pss_data,
    output                cand_push,
    output [47:0]         cand_push_data
);

    // ------------------------------------------------------------------------
    // Threshold
    // ------------------------------------------------------------------------

    wire [17:0] threshold_root;

    cse_energy u_energy (
        .clk            (clk),
        .rst_n          (rst_n),
        .shift          (shift),
        .start          (start),
        .newest         (newest),
        .dropped        (dropped),
        .thresh         (thresh),
        .threshold_root (threshold_root)
    );

    // ------------------------------------------------------------------------
    // Magnitude per lane
    // ------------------------------------------------------------------------

    // max + min/2 of two parts below 2^17 in size stays below 2^18
    wire [18*LANES-1:0] magnitude;

    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_lane
            wire signed [17:0] re        = result_re[18*l+17:18*l];
            wire signed [17:0] im        = result_im[18*l+17:18*l];
            wire signed [18:0] both_sum  = re + im;
            wire signed [18:0] both_diff = re - im;
            wire        [17:0] abs_re    = re[17] ? 18'd0 - re : re;
            wire        [17:0] abs_im    = im[17] ? 18'd0 - im : im;

            // |re| >= |im| exactly when re + im and re - im share a sign. Where
            // either is zero the parts are equal, so both choices are right.
            wire re_major = both_sum[18] == both_diff[18];

            wire [17:0] major = re_major ? abs_re : abs_im;
            wire [16:0] minor = re_major ? abs_im[17:1] : abs_re[17:1];

            reg [17:0] sum;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    sum <= 18'd0;
                end else if (result_strobe) begin
                    sum <= major + {1'b0, minor};
                end
            end

            assign magnitude[18*l+17:18*l] = sum;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Magnitude store, one entry per hypothesis
    // ------------------------------------------------------------------------

    wire [18*12-1:0] store;

    genvar h;
    generate
        for (h = 0; h < 12; h = h + 1) begin : g_store
            // Hypothesis h comes from lane (h mod 2 LANES) / 2, in pass
            // h / 2 LANES and slot h mod 2
            localparam        SOURCE = (h % (2 * LANES)) / 2;
            localparam [31:0] PASS   = h / (2 * LANES);
            localparam [31:0] SLOT   = h % 2;

            wire write = store_strobe & (store_slot == SLOT[0]) & (store_pass == PASS[1:0]);

            reg [17:0] entry;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    entry <= 18'd0;
                end else if (write) begin
                    entry <= magnitude[18*SOURCE+17:18*SOURCE];
                end
            end

            assign store[18*h+17:18*h] = entry;
        end
    endgenerate

    reg final_store;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            final_store <= 1'b0;
        end else begin
            final_store <= store_final;
        end
    end

    // ------------------------------------------------------------------------
    // Best bin and detection per N_ID_2
    // ------------------------------------------------------------------------

    wire [2:0]  detect_next;
    wire [5:0]  bin_next;
    wire [53:0] best_next;

    genvar k;
    generate
        for (k = 0; k < 3; k = k + 1) begin : g_nid2
            wire [17:0] m0 = store[18*(4*k+0)+17:18*(4*k+0)];
            wire [17:0] m1 = store[18*(4*k+1)+17:18*(4*k+1)];
            wire [17:0] m2 = store[18*(4*k+2)+17:18*(4*k+2)];
            wire [17:0] m3 = store[18*(4*k+3)+17:18*(4*k+3)];

            // Pairwise order, the lower bin wins a tie
            wire above10 = m1 > m0;
            wire above20 = m2 > m0;
            wire above30 = m3 > m0;
            wire above21 = m2 > m1;
            wire above31 = m3 > m1;
            wire above32 = m3 > m2;

            wire win0 = ~above10 & ~above20 & ~above30;
            wire win1 = above10 & ~above21 & ~above31;
            wire win2 = above20 & above21 & ~above32;
            wire win3 = above30 & above31 & above32;

            wire [17:0] root = threshold_root;

            assign detect_next[k]          = (m0 > root) | (m1 > root) | (m2 > root) | (m3 > root);
            assign bin_next[2*k+1:2*k]     = {win2 | win3, win1 | win3};
            assign best_next[18*k+17:18*k] = ({18{win0}} & m0) | ({18{win1}} & m1) | ({18{win2}} & m2) | ({18{win3}} & m3);
        end
    endgenerate

    reg        evaluated;
    reg [2:0]  detect;
    reg [5:0]  bin;
    reg [53:0] best;
    reg [23:0] index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            evaluated <= 1'b0;
            detect    <= 3'd0;
            bin       <= 6'd0;
            best      <= 54'd0;
            index     <= 24'd0;
        end else begin
            evaluated <= final_store;
            if (final_store) begin
                detect <= detect_next;
                bin    <= bin_next;
                best   <= best_next;
                index  <= done_index;
            end
        end
    end

    // ------------------------------------------------------------------------
    // PSS report
    // ------------------------------------------------------------------------

    wire [29:0] fields;

    generate
        for (k = 0; k < 3; k = k + 1) begin : g_field
            wire [9:0]  scaled  = best[18*k+17:18*k+8];
            wire [7:0]  clipped = scaled[9:8] != 2'd0 ? 8'd255 : scaled[7:0];

            assign fields[10*k+9:10*k] = detect[k] ? {bin[2*k+1:2*k], clipped} : 10'd0;
        end
    endgenerate

    reg        report_valid;
    reg [56:0] report;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            report_valid <= 1'b0;
            report       <= 57'd0;
        end else begin
            report_valid <= evaluated & (detect != 3'd0);
            if (evaluated) begin
                report <= {index, detect, fields};
            end
        end
    end

    assign pss_valid = report_valid;
    assign pss_data  = report;

    // ------------------------------------------------------------------------
    // Candidate window
    // ------------------------------------------------------------------------

    cse_window u_window (
        .clk            (clk),
        .rst_n          (rst_n),
        .search_enable  (search_enable),
        .sector_ratio   (sector_ratio),
        .evaluated      (evaluated),
        .detect         (detect),
        .bin            (bin),
        .best           (best),
        .index          (index),
        .cand_push      (cand_push),
        .cand_push_data (cand_push_data)
    );

endmodule
