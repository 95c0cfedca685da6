// ============================================================================
// case_loader.sv : test case inputs and expected results
// ============================================================================

`timescale 1ns/1ps

module case_loader;

    localparam int SAMPLES    = 8192;
    localparam int REPORTS    = 4096;
    localparam int RESULTS    = 512;
    localparam int CANDIDATES = 256;
    localparam int GAINS      = 64;
    localparam int WRITES     = 256;
    localparam logic [63:0] EMPTY = '1;

    logic [15:0] samples [4][SAMPLES];
    logic [56:0] pss     [4][REPORTS];
    logic [35:0] sss     [4][RESULTS];
    logic [21:0] metric  [4][RESULTS];
    logic [47:0] cand    [4][CANDIDATES];
    logic [5:0]  gain    [4][GAINS];
    logic [23:0] writes  [WRITES];

    int          sample_count   = 0;
    int          pss_count  [4] = '{default: 0};
    int          sss_count  [4] = '{default: 0};
    int          cand_count [4] = '{default: 0};
    int          gain_count [4] = '{default: 0};
    int          write_count    = 0;
    int unsigned errors         = 0;
    string       loaded         = "";

    logic [63:0] scratch [SAMPLES];
    logic [31:0] info    [32];

    task automatic fail(input string message);
        errors++;
        $display("ERROR case %s: %s", loaded, message);
    endtask

    // One file into the scratch memory, checked against its count
    task automatic read_file(input string path, input int count, input int limit);
        for (int i = 0; i < SAMPLES; i++)
            scratch[i] = EMPTY;
        if (count > limit)
            fail($sformatf("%s holds %0d entries, more than the bench keeps (%0d)", path, count, limit));
        if (count == 0)
            return;
        $readmemh(path, scratch);
        if (scratch[count - 1] === EMPTY || (count < SAMPLES && scratch[count] !== EMPTY))
            fail($sformatf("%s does not hold the %0d entries that info.hex gives", path, count));
    endtask

    task automatic load(input string name);
        string folder;
        folder = {"tests/cases/", name, "/"};
        loaded = name;

        // Counts
        for (int i = 0; i < 32; i++)
            info[i] = '1;
        $readmemh({folder, "info.hex"}, info);
        if (info[16] === '1)
            fail("info.hex holds fewer than 17 lines");
        sample_count = info[0];
        for (int c = 0; c < 4; c++) begin
            pss_count[c]  = info[1 + c];
            sss_count[c]  = info[5 + c];
            cand_count[c] = info[9 + c];
            gain_count[c] = info[13 + c];
        end

        // Per channel files
        for (int c = 0; c < 4; c++) begin
            read_file($sformatf("%sch%0d_samples.hex", folder, c), sample_count, SAMPLES);
            for (int i = 0; i < SAMPLES; i++)
                samples[c][i] = scratch[i][15:0];
            read_file($sformatf("%sch%0d_pss.hex", folder, c), pss_count[c], REPORTS);
            for (int i = 0; i < REPORTS; i++)
                pss[c][i] = scratch[i][56:0];
            read_file($sformatf("%sch%0d_sss.hex", folder, c), sss_count[c], RESULTS);
            for (int i = 0; i < RESULTS; i++)
                sss[c][i] = scratch[i][35:0];
            read_file($sformatf("%sch%0d_metric.hex", folder, c), sss_count[c], RESULTS);
            for (int i = 0; i < RESULTS; i++)
                metric[c][i] = scratch[i][21:0];
            read_file($sformatf("%sch%0d_cand.hex", folder, c), cand_count[c], CANDIDATES);
            for (int i = 0; i < CANDIDATES; i++)
                cand[c][i] = scratch[i][47:0];
            read_file($sformatf("%sch%0d_gain.hex", folder, c), gain_count[c], GAINS);
            for (int i = 0; i < GAINS; i++)
                gain[c][i] = scratch[i][5:0];
        end

        // Ring writes, counted up to the first empty line
        for (int i = 0; i < SAMPLES; i++)
            scratch[i] = EMPTY;
        $readmemh({folder, "config.hex"}, scratch);
        write_count = 0;
        while (write_count < WRITES && scratch[write_count] !== EMPTY) begin
            writes[write_count] = scratch[write_count][23:0];
            write_count++;
        end

        $display("case %s: %0d samples, PSS %0d %0d %0d %0d, SSS %0d %0d %0d %0d, candidates %0d %0d %0d %0d, %0d ring writes",
                 name, sample_count, pss_count[0], pss_count[1], pss_count[2], pss_count[3],
                 sss_count[0], sss_count[1], sss_count[2], sss_count[3],
                 cand_count[0], cand_count[1], cand_count[2], cand_count[3], write_count);
    endtask

    // Candidates dropped for want of a place to wait, from the detection
    // windows of 16 samples that the expected reports open
    function automatic int candidate_drops(input int channel, input int offset, input int played = 0);
        int formed;
        int unfinished;
        int start;
        int index;
        int length;
        int presented;
        length     = played > 0 ? played : sample_count;
        formed     = 0;
        unfinished = 0;
        presented  = 0;
        start      = -1;
        for (int k = 0; k < pss_count[channel]; k++) begin
            index = pss[channel][k][56:33];
            if (start >= 0 && index <= start + 15)
                continue;
            start = index;
            if (start + 15 >= length)
                continue;
            formed++;
            if (start + offset >= length)
                unfinished++;
        end
        for (int k = 0; k < cand_count[channel]; k++)
            if (int'(cand[channel][k][32:9]) + offset < length)
                presented++;
        return formed - unfinished - presented;
    endfunction

endmodule
