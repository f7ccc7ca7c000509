// Block path unit testbench

`timescale 1ns/1ps

module block_path_tb;

    parameter int MODE_LANES = 9;

    localparam int LATE = MODE_LANES < 9 ? 4 : 0;
    localparam int SLOT = 8 + LATE;
    localparam int MB_LINES = 25;
    localparam int MAX_PAIRS = 64;
    localparam int MAX_BLOCKS = 32 * MAX_PAIRS;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         mb_setup_valid = 1'b0;
    logic         mb_setup_mb = 1'b0;
    logic [3:0]   mb_setup_context = '0;
    logic [5:0]   mb_setup_qp = '0;
    logic [3:0]   mb_setup_avail = '0;
    logic         bank_load_valid = 1'b0;
    logic         bank_load_mb = 1'b0;
    logic [1:0]   bank_load_field = '0;
    logic [63:0]  bank_load_data = '0;
    logic         ctx_load_valid = 1'b0;
    logic         ctx_load_mb = 1'b0;
    logic [1:0]   ctx_load_field = '0;
    logic [63:0]  ctx_load_data = '0;
    logic         mode_load_valid = 1'b0;
    logic         mode_load_mb = 1'b0;
    logic         mode_load_field = 1'b0;
    logic [15:0]  mode_load_data = '0;
    logic         blk_start = 1'b0;
    logic         blk_mb = 1'b0;
    logic [3:0]   blk_index = '0;
    logic [127:0] blk_src = '0;

    logic         coef_out_valid;
    logic [63:0]  coef_out_data;
    logic [3:0]   coef_out_mode;
    logic         coef_out_coded;
    logic [3:0]   coef_out_context;
    logic [3:0]   coef_out_block;
    logic [1:0]   coef_out_row;
    logic         recon_out_valid;
    logic [31:0]  recon_out_data;
    logic [3:0]   recon_out_context;
    logic [3:0]   recon_out_block;
    logic [1:0]   recon_out_row;
    logic         edge_valid;
    logic         edge_mb;
    logic [3:0]   edge_block;
    logic [3:0]   edge_mode;
    logic [31:0]  edge_bottom;
    logic [31:0]  edge_right;

    block_path #(
        .MODE_LANES(MODE_LANES)
    ) dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
        .mb_setup_valid   (mb_setup_valid),
        .mb_setup_mb      (mb_setup_mb),
        .mb_setup_context (mb_setup_context),
        .mb_setup_qp      (mb_setup_qp),
        .mb_setup_avail   (mb_setup_avail),
        .bank_load_valid  (bank_load_valid),
        .bank_load_mb     (bank_load_mb),
        .bank_load_field  (bank_load_field),
        .bank_load_data   (bank_load_data),
        .ctx_load_valid   (ctx_load_valid),
        .ctx_load_mb      (ctx_load_mb),
        .ctx_load_field   (ctx_load_field),
        .ctx_load_data    (ctx_load_data),
        .mode_load_valid  (mode_load_valid),
        .mode_load_mb     (mode_load_mb),
        .mode_load_field  (mode_load_field),
        .mode_load_data   (mode_load_data),
        .blk_start        (blk_start),
        .blk_mb           (blk_mb),
        .blk_index        (blk_index),
        .blk_src          (blk_src),
        .coef_out_valid   (coef_out_valid),
        .coef_out_data    (coef_out_data),
        .coef_out_mode    (coef_out_mode),
        .coef_out_coded   (coef_out_coded),
        .coef_out_context (coef_out_context),
        .coef_out_block   (coef_out_block),
        .coef_out_row     (coef_out_row),
        .recon_out_valid  (recon_out_valid),
        .recon_out_data   (recon_out_data),
        .recon_out_context(recon_out_context),
        .recon_out_block  (recon_out_block),
        .recon_out_row    (recon_out_row),
        .edge_valid       (edge_valid),
        .edge_mb          (edge_mb),
        .edge_block       (edge_block),
        .edge_mode        (edge_mode),
        .edge_bottom      (edge_bottom),
        .edge_right       (edge_right)
    );

    always #5 clk = ~clk;

    // Vectors
    logic [31:0]  pair_line [MAX_PAIRS];
    logic [127:0] mb_line [2 * MAX_PAIRS * MB_LINES];
    logic [127:0] expect_line [4 * MAX_BLOCKS];
    int           pairs;
    int           expected_blocks;
    int           pair_start [MAX_PAIRS];
    int           block_start [MAX_BLOCKS];
    int           started;
    int           cycle;
    int           errors;

    function automatic logic [127:0] record(int pair, int mb, int line);
        return mb_line[(2 * pair + mb) * MB_LINES + line];
    endfunction

    function automatic bit has_b(int pair);
        return pair_line[pair][0];
    endfunction

    task automatic fail(string what);
        errors++;
        if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, what);
    endtask

    // Drive one cycle of every pair's schedule: setup, neighbor loads and block starts.
    // A field is loaded in the last four cycles of the slot before its first consumer,
    // as early as allowed in even pairs and as late as allowed in odd ones.
    task automatic drive(int now);
        int relative;
        int base;
        int first;
        int second;
        int slot;
        mb_setup_valid <= 1'b0;
        bank_load_valid <= 1'b0;
        ctx_load_valid <= 1'b0;
        mode_load_valid <= 1'b0;
        blk_start <= 1'b0;
        for (int p = 0; p < pairs; p++) begin
            relative = now - pair_start[p];
            first = p % 2 == 0 ? -4 : -2;
            second = p % 2 == 0 ? -3 : -1;
            for (int mb = 0; mb < 2; mb++) begin
                if (mb == 1 && !has_b(p)) continue;
                base = relative - mb * SLOT;

                if (relative == -6 + mb) begin
                    mb_setup_valid <= 1'b1;
                    mb_setup_mb <= 1'(mb);
                    mb_setup_context <= record(p, mb, 0)[3:0];
                    mb_setup_qp <= record(p, mb, 0)[9:4];
                    mb_setup_avail <= record(p, mb, 0)[13:10];
                end

                // Block 0: top pixels 0-7 and modes 10 and 11, then the left rows 0-7 and the
                // corner with modes 5 and 7, the corner first in even pairs
                if (base == second) begin
                    bank_load_valid <= 1'b1;
                    bank_load_mb <= 1'(mb);
                    bank_load_field <= 2'd0;
                    bank_load_data <= record(p, mb, 1)[63:0];
                    mode_load_valid <= 1'b1;
                    mode_load_mb <= 1'(mb);
                    mode_load_field <= 1'b0;
                    mode_load_data <= record(p, mb, 8)[15:0];
                end
                if (base == first || base == second) begin
                    ctx_load_valid <= 1'b1;
                    ctx_load_mb <= 1'(mb);
                    ctx_load_field <= (base == first) == (p % 2 == 0) ? 2'd2 : 2'd0;
                    ctx_load_data <= record(p, mb, (base == first) == (p % 2 == 0) ? 6 : 4)[63:0];
                end

                // Block 1: top pixels 8-15
                if (base == 2 * SLOT + first) begin
                    bank_load_valid <= 1'b1;
                    bank_load_mb <= 1'(mb);
                    bank_load_field <= 2'd1;
                    bank_load_data <= record(p, mb, 2)[63:0];
                end

                // Block 4: modes 14 and 15
                if (base == 8 * SLOT + second) begin
                    mode_load_valid <= 1'b1;
                    mode_load_mb <= 1'(mb);
                    mode_load_field <= 1'b1;
                    mode_load_data <= record(p, mb, 8)[15:0];
                end

                // Block 5: top-right pixels
                if (base == 10 * SLOT + second) begin
                    bank_load_valid <= 1'b1;
                    bank_load_mb <= 1'(mb);
                    bank_load_field <= 2'd2;
                    bank_load_data <= record(p, mb, 3)[63:0];
                end

                // Block 8: left rows 8-15, then modes 13 and 15
                if (base == 16 * SLOT + first) begin
                    ctx_load_valid <= 1'b1;
                    ctx_load_mb <= 1'(mb);
                    ctx_load_field <= 2'd1;
                    ctx_load_data <= record(p, mb, 5)[63:0];
                end
                if (base == 16 * SLOT + second) begin
                    ctx_load_valid <= 1'b1;
                    ctx_load_mb <= 1'(mb);
                    ctx_load_field <= 2'd3;
                    ctx_load_data <= record(p, mb, 7)[63:0];
                end
            end

            // Start the block of each slot
            if (relative >= 0 && relative < 32 * SLOT && relative % SLOT == 0) begin
                slot = relative / SLOT;
                if (slot % 2 == 0 || has_b(p)) begin
                    blk_start <= 1'b1;
                    blk_mb <= 1'(slot % 2);
                    blk_index <= 4'(slot / 2);
                    blk_src <= record(p, slot % 2, 9 + slot / 2);
                    block_start[started] = now;
                    started++;
                end
            end
        end
    endtask

    // Compare the streams and the edge bus with the expected blocks
    int          coef_block;
    int          coef_row;
    int          recon_block;
    int          recon_row;
    int          edge_count;
    logic [63:0] last_coef_data;
    logic [31:0] last_recon_data;
    logic [14:0] last_coef_fields;
    logic [9:0]  last_recon_fields;

    function automatic logic [127:0] expected(int block, int word);
        return expect_line[4 * block + word];
    endfunction

    task automatic check(int now);
        logic [127:0] fields;
        logic [63:0]  coef;
        if (coef_out_valid) begin
            fields = expected(coef_block, 3);
            coef = expected(coef_block, coef_row / 2)[64 * (coef_row % 2) +: 64];
            if (coef_row == 0 && now != block_start[coef_block] + 10 + LATE)
                fail($sformatf("block %0d coefficient row 0 at T + %0d", coef_block, now - block_start[coef_block]));
            if (coef_out_data !== coef)
                fail($sformatf("block %0d coefficient row %0d %h, expected %h", coef_block, coef_row, coef_out_data, coef));
            if (coef_out_row !== 2'(coef_row) || coef_out_mode !== fields[11:8] || coef_out_coded !== fields[12]
                || coef_out_context !== fields[3:0] || coef_out_block !== fields[7:4])
                fail($sformatf("block %0d coefficient fields row %0d mode %h coded %b context %0d block %0d",
                               coef_block, coef_out_row, coef_out_mode, coef_out_coded, coef_out_context, coef_out_block));
            coef_row++;
            if (coef_row == 4) begin
                coef_row = 0;
                coef_block++;
            end
        end else if ((coef_block > 0 || coef_row > 0) && (coef_out_data !== last_coef_data
                     || {coef_out_mode, coef_out_coded, coef_out_context, coef_out_block, coef_out_row} !== last_coef_fields)) begin
            fail($sformatf("coefficient stream changed between beats: %h %h / %h %h", coef_out_data, {coef_out_mode, coef_out_coded, coef_out_context, coef_out_block, coef_out_row}, last_coef_data, last_coef_fields));
        end

        if (recon_out_valid) begin
            fields = expected(recon_block, 3);
            if (recon_row == 0 && now != block_start[recon_block] + 13 + LATE)
                fail($sformatf("block %0d reconstructed row 0 at T + %0d", recon_block, now - block_start[recon_block]));
            if (recon_out_data !== expected(recon_block, 2)[32 * recon_row +: 32])
                fail($sformatf("block %0d reconstructed row %0d %h, expected %h", recon_block, recon_row, recon_out_data,
                               expected(recon_block, 2)[32 * recon_row +: 32]));
            if (recon_out_row !== 2'(recon_row) || recon_out_context !== fields[3:0] || recon_out_block !== fields[7:4])
                fail($sformatf("block %0d reconstructed fields", recon_block));
            recon_row++;
            if (recon_row == 4) begin
                recon_row = 0;
                recon_block++;
            end
        end else if ((recon_block > 0 || recon_row > 0) && (recon_out_data !== last_recon_data
                     || {recon_out_context, recon_out_block, recon_out_row} !== last_recon_fields)) begin
            fail("reconstructed stream changed between beats");
        end

        if (edge_valid) begin
            fields = expected(edge_count, 3);
            if (now != block_start[edge_count] + 13 + LATE)
                fail($sformatf("block %0d edge at T + %0d", edge_count, now - block_start[edge_count]));
            if (edge_mb !== fields[20] || edge_block !== fields[7:4] || edge_mode !== fields[19:16]
                || edge_bottom !== fields[63:32] || edge_right !== fields[95:64])
                fail($sformatf("block %0d edge mb %b block %0d mode %0d bottom %h right %h, expected %h %h",
                               edge_count, edge_mb, edge_block, edge_mode, edge_bottom, edge_right,
                               fields[63:32], fields[95:64]));
            edge_count++;
        end

        last_coef_data = coef_out_data;
        last_coef_fields = {coef_out_mode, coef_out_coded, coef_out_context, coef_out_block, coef_out_row};
        last_recon_data = recon_out_data;
        last_recon_fields = {recon_out_context, recon_out_block, recon_out_row};
    endtask

    initial begin
        string directory;
        int    last_cycle;

        if (!$value$plusargs("vectors=%s", directory)) directory = "build/rtl_dp/vectors";
        pair_line = '{default: '1};
        $readmemh({directory, "/pairs.hex"}, pair_line);
        $readmemh({directory, "/macroblocks.hex"}, mb_line);
        $readmemh({directory, "/expected.hex"}, expect_line);
        pairs = 0;
        expected_blocks = 0;
        while (pairs < MAX_PAIRS && pair_line[pairs] !== '1) begin
            expected_blocks += has_b(pairs) ? 32 : 16;
            pairs++;
        end
        $display("block path test: %0d lanes, %0d pairs, %0d blocks", MODE_LANES, pairs, expected_blocks);

        // Place the pairs, back to back or after their gap
        pair_start[0] = 20;
        for (int p = 1; p < pairs; p++) pair_start[p] = pair_start[p - 1] + 32 * SLOT + int'(pair_line[p][31:1]);
        last_cycle = pair_start[pairs - 1] + 32 * SLOT + 40;

        started = 0;
        errors = 0;
        coef_block = 0;
        coef_row = 0;
        recon_block = 0;
        recon_row = 0;
        edge_count = 0;
        repeat (3) @(posedge clk);
        rst_n <= 1'b1;

        // Drive and check at the falling edge, so every input is sampled at the end of its cycle
        for (cycle = 3; cycle < last_cycle; cycle++) begin
            @(negedge clk);
            check(cycle);
            drive(cycle);
            if (cycle % 2000 == 0) $display("cycle %0d: %0d blocks started, %0d checked", cycle, started, recon_block);
        end

        if (coef_block != expected_blocks || recon_block != expected_blocks || edge_count != expected_blocks)
            fail($sformatf("saw %0d coefficient, %0d reconstructed and %0d edge blocks of %0d",
                           coef_block, recon_block, edge_count, expected_blocks));
        if (errors == 0) $display("BLOCK PATH PASS: %0d blocks", expected_blocks);
        else $display("BLOCK PATH FAIL: %0d errors", errors);
        $finish;
    end

    initial begin
        #50ms;
        $display("BLOCK PATH FAIL: watchdog");
        $finish;
    end

endmodule
