// ============================================================================
// cse_ring_node.v : configuration ring node and register file
// ============================================================================

module cse_ring_node #(
    parameter                   CFG_COUNT   = 8,
    parameter [8*CFG_COUNT-1:0] CFG_RESET   = 0,
    parameter [8*CFG_COUNT-1:0] CFG_MASK    = {8*CFG_COUNT{1'b1}},
    parameter [47:0]            STATUS_MASK = {48{1'b1}}
) (
    input                    ring_clk,
    input                    ring_rst_n,
    input                    clk,
    input                    rst_n,
    input                    test_mode,
    input  [7:0]             ring_in_data,
    input                    ring_in_frame,
    output [7:0]             ring_out_data,
    output                   ring_out_frame,
    output [8*CFG_COUNT-1:0] config_q,
    output                   config_load,
    input  [6*8-1:0]         status_d,
    input                    core_in_reset
);

    localparam [7:0] ADDRESS_COMMIT = 8'h0F;
    localparam [7:0] ADDRESS_STATUS = 8'h10;
    localparam [7:0] ADDRESS_SNAP   = 8'h11;
    localparam [7:0] ADDRESS_HELD   = 8'h12;

    // ------------------------------------------------------------------------
    // Resets and crossings
    // ------------------------------------------------------------------------

    wire ring_reset_n;
    wire core_reset_n;
    wire ring_settled;
    wire ring_cleared;
    wire core_held;
    wire ring_running;
    wire commit_arrived;
    wire snap_arrived;
    wire commit_returned;
    wire snap_returned;

    reg  commit_request;
    reg  snap_request;
    reg  commit_ack;
    reg  snap_ack;

    cse_reset_sync u_ring_reset (
        .clk       (ring_clk),
        .rst_n     (ring_rst_n),
        .test_mode (test_mode),
        .rst_n_out (ring_reset_n)
    );

    cse_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_reset_n)
    );

    // The ring-side state that the core reads is cleared only on ring_clk
    // edges, by this reset whose assertion is synchronized too. The core sees
    // ring_rst_n within two clk cycles, well before that clear, and stops
    // loading from the file first.
    cse_sync #(.WIDTH(1)) u_ring_hold (
        .clk   (ring_clk),
        .rst_n (1'b1),
        .d     (ring_rst_n),
        .q     (ring_settled)
    );

    // Neither reset clears these views of the other domain's reset, so they
    // are right from the first frame and the first cycle after either reset
    // ends. Both clocks run through a reset's minimum length.
    cse_sync #(.WIDTH(1)) u_core_held (
        .clk   (ring_clk),
        .rst_n (1'b1),
        .d     (core_in_reset),
        .q     (core_held)
    );

    cse_sync #(.WIDTH(1)) u_ring_running (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (ring_reset_n),
        .q     (ring_running)
    );

    assign ring_cleared = ~ring_settled | core_held;

    cse_sync #(.WIDTH(2)) u_request (
        .clk   (clk),
        .rst_n (core_reset_n),
        .d     ({snap_request, commit_request}),
        .q     ({snap_arrived, commit_arrived})
    );

    cse_sync #(.WIDTH(2)) u_ack (
        .clk   (ring_clk),
        .rst_n (ring_reset_n),
        .d     ({snap_ack, commit_ack}),
        .q     ({snap_returned, commit_returned})
    );

    wire commit_pending = commit_request ^ commit_returned;
    wire snap_pending   = snap_request ^ snap_returned;

    // A snapshot stays busy until the ring side has copied it
    reg  snap_pending_last;
    wire snap_busy      = snap_pending | snap_pending_last;

    // ------------------------------------------------------------------------
    // Pin registers
    // ------------------------------------------------------------------------

    reg [7:0] in_data;
    reg       in_frame;

    always @(posedge ring_clk or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            in_data  <= 8'd0;
            in_frame <= 1'b0;
        end else begin
            in_data  <= ring_in_data;
            in_frame <= ring_in_frame;
        end
    end

    // ------------------------------------------------------------------------
    // Frame decode
    // ------------------------------------------------------------------------

    // The command byte leaves before the address arrives, so acceptance is
    // decided from the access kind and the node state alone
    wire [2:0] hop       = in_data[6:4];
    wire       is_read   = in_data[7];
    wire       acked     = in_data[3];
    wire       serve_now = in_frame & ~acked & (hop == 3'd0);
    wire       reject    = ~is_read & (core_held | commit_pending | snap_busy);

    reg        out_frame;
    reg        data_next;
    reg        serving;
    reg        serve_read;
    reg        serve_reject;
    reg  [7:0] serve_address;

    // Address and data byte positions
    wire address_byte = ~in_frame & out_frame;
    wire data_byte    = ~in_frame & data_next;
    wire write_now    = data_byte & serving & ~serve_read & ~serve_reject;

    always @(posedge ring_clk or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            data_next     <= 1'b0;
            serving       <= 1'b0;
            serve_read    <= 1'b0;
            serve_reject  <= 1'b0;
            serve_address <= 8'd0;
        end else begin
            data_next <= address_byte;
            if (in_frame) begin
                serving      <= serve_now;
                serve_read   <= is_read;
                serve_reject <= reject;
            end
            if (address_byte) begin
                serve_address <= in_data;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Ring-side register file
    // ------------------------------------------------------------------------

    wire [8*CFG_COUNT-1:0] file;
    wire [8*CFG_COUNT-1:0] file_hits;

    genvar r;
    genvar b;
    generate
        for (r = 0; r < CFG_COUNT; r = r + 1) begin : g_file
            localparam [7:0] ADDRESS = r;

            wire hit  = serve_address == ADDRESS;
            wire load = write_now & hit;

            // Constant bits outside the mask
            for (b = 0; b < 8; b = b + 1) begin : g_bit
                if (CFG_MASK[8*r+b]) begin : g_stored
                    reg value;

                    always @(posedge ring_clk) begin
                        if (ring_cleared) begin
                            value <= CFG_RESET[8*r+b];
                        end else if (load) begin
                            value <= in_data[b];
                        end
                    end

                    assign file[8*r+b] = value;
                end else begin : g_fixed
                    assign file[8*r+b] = CFG_RESET[8*r+b];
                end
            end

            assign file_hits[8*r+7:8*r] = hit ? file[8*r+7:8*r] : 8'd0;
        end
    endgenerate

    always @(posedge ring_clk) begin
        if (ring_cleared) begin
            commit_request    <= 1'b0;
            snap_request      <= 1'b0;
            snap_pending_last <= 1'b0;
        end else begin
            if (write_now && serve_address == ADDRESS_COMMIT) begin
                commit_request <= ~commit_request;
            end
            if (write_now && serve_address == ADDRESS_SNAP) begin
                snap_request <= ~snap_request;
            end
            snap_pending_last <= snap_pending;
        end
    end

    // ------------------------------------------------------------------------
    // Snapshot
    // ------------------------------------------------------------------------

    wire [47:0] held;

    wire capture = snap_arrived != snap_ack;
    wire clear   = ~ring_running;

    // The core copy is stable once the acknowledge has returned
    wire copy = snap_pending_last & ~snap_pending;

    genvar s;
    generate
        for (s = 0; s < 48; s = s + 1) begin : g_status
            if (STATUS_MASK[s]) begin : g_stored
                reg core_value;
                reg ring_value;

                // The ring side may copy this register on any ring edge, so
                // no reset changes it; only a new snapshot does
                always @(posedge clk) begin
                    if (capture) begin
                        core_value <= status_d[s];
                    end
                end

                always @(posedge ring_clk) begin
                    if (ring_cleared) begin
                        ring_value <= 1'b0;
                    end else if (copy) begin
                        ring_value <= core_value;
                    end
                end

                assign held[s] = ring_value;
            end else begin : g_fixed
                assign held[s] = 1'b0;
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read data and ring output
    // ------------------------------------------------------------------------

    reg [7:0] read_value;
    reg [7:0] next_data;

    integer n;

    always @(*) begin
        read_value = 8'd0;
        for (n = 0; n < CFG_COUNT; n = n + 1) begin
            read_value = read_value | file_hits[8*n +: 8];
        end
        if (serve_address == ADDRESS_STATUS) begin
            read_value = {5'd0, core_held, snap_busy, commit_pending};
        end
        for (n = 0; n < 6; n = n + 1) begin
            if (serve_address == ADDRESS_HELD + n[7:0]) begin
                read_value = held[8*n +: 8];
            end
        end
    end

    always @(*) begin
        next_data = in_data;
        if (in_frame && !acked && hop != 3'd0) begin
            next_data = {is_read, hop - 3'd1, in_data[3:0]};
        end else if (serve_now) begin
            next_data = {is_read, 3'd0, 1'b1, reject, core_held, in_data[0]};
        end else if (data_byte && serving && serve_read) begin
            next_data = read_value;
        end
    end

    reg [7:0] out_data;

    always @(posedge ring_clk or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            out_data  <= 8'd0;
            out_frame <= 1'b0;
        end else begin
            out_data  <= next_data;
            out_frame <= in_frame;
        end
    end

    assign ring_out_data  = out_data;
    assign ring_out_frame = out_frame;

    // ------------------------------------------------------------------------
    // Core-side shadows
    // ------------------------------------------------------------------------

    wire commit = commit_arrived != commit_ack;

    reg load_q;

    // A ring reset clears the shadows as a commit of the reset values would
    always @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            commit_ack <= 1'b0;
            snap_ack   <= 1'b0;
            load_q     <= 1'b0;
        end else if (clear) begin
            commit_ack <= 1'b0;
            snap_ack   <= 1'b0;
            load_q     <= 1'b1;
        end else begin
            commit_ack <= commit_arrived;
            snap_ack   <= snap_arrived;
            load_q     <= commit;
        end
    end

    generate
        for (s = 0; s < 8 * CFG_COUNT; s = s + 1) begin : g_shadow
            if (CFG_MASK[s]) begin : g_stored
                reg value;

                always @(posedge clk or negedge core_reset_n) begin
                    if (!core_reset_n) begin
                        value <= CFG_RESET[s];
                    end else if (clear) begin
                        value <= CFG_RESET[s];
                    end else if (commit) begin
                        value <= file[s];
                    end
                end

                assign config_q[s] = value;
            end else begin : g_fixed
                assign config_q[s] = CFG_RESET[s];
            end
        end
    endgenerate

    assign config_load = load_q;

endmodule
