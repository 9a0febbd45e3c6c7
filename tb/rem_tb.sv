// Top-level testbench of rem_top, driven by the cases in tests/cases
`timescale 1ns/1ps

module rem_tb;

    localparam MAX_DESC     = 2048;
    localparam MAX_BEATS    = 16384;
    localparam MAX_EXPECT   = 65536;
    localparam LAYER_BEATS  = 819;
    localparam SYMBOL_BEATS = 16 * 819;
    localparam SYMBOL_LIMIT = 13616;
    localparam FIFO_BEATS   = 128;
    localparam REG_TIMEOUT  = 200;
    localparam STALL_LIMIT  = 20000;
    localparam RUN_LIMIT    = 400000;
    localparam MISMATCH_LIMIT = 8;

    localparam [11:0] ADDR_ID        = 12'h000;
    localparam [11:0] ADDR_CONFIG    = 12'h004;
    localparam [11:0] ADDR_STATUS    = 12'h008;
    localparam [11:0] ADDR_ERROR     = 12'h00C;
    localparam [11:0] ADDR_SYMBOLS   = 12'h010;
    localparam [11:0] ADDR_UNDERFLOW = 12'h014;
    localparam [11:0] ADDR_ACCEPT    = 12'h018;
    localparam [11:0] ADDR_REJECT    = 12'h01C;
    localparam [11:0] ADDR_SCRATCH   = 12'h020;
    localparam [31:0] ID_VALUE       = 32'h5245_4D01;
    localparam [31:0] ERROR_OVERRUN  = 32'h0000_0020;

    // clocks
    real clk_period = 0.904;
    reg  clk = 1'b0;
    reg  reg_clk = 1'b0;

    initial begin
        if (!$value$plusargs("period_ns=%f", clk_period))
            clk_period = 0.904;
        forever #(clk_period / 2.0) clk = ~clk;
    end

    // reg_clk starts off the clk grid and drifts against it, since 10 ns is no multiple of 904 ps
    initial begin
        #3.71;
        forever #5.0 reg_clk = ~reg_clk;
    end

    // block ports
    reg          rst_n = 1'b0;
    reg          reg_rst_n = 1'b0;
    reg          desc_valid = 1'b0;
    reg  [63:0]  desc_data = 64'h0;
    wire         desc_ready;
    reg          strm_valid = 1'b0;
    reg  [2:0]   strm_tag = 3'h0;
    reg  [127:0] strm_data = 128'h0;
    wire [7:0]   strm_credit;
    reg          re_ready = 1'b0;
    wire         re_valid;
    wire [127:0] re_data;
    wire [3:0]   re_layer;
    wire [3:0]   re_symbol;
    reg          reg_req = 1'b0;
    reg          reg_we = 1'b0;
    reg  [11:0]  reg_addr = 12'h0;
    reg  [31:0]  reg_wdata = 32'h0;
    wire         reg_ack;
    wire [31:0]  reg_rdata;
    wire [16:0]  scan_out;

    rem_top dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .reg_clk     (reg_clk),
        .reg_rst_n   (reg_rst_n),
        .desc_valid  (desc_valid),
        .desc_data   (desc_data),
        .desc_ready  (desc_ready),
        .strm_valid  (strm_valid),
        .strm_tag    (strm_tag),
        .strm_data   (strm_data),
        .strm_credit (strm_credit),
        .re_ready    (re_ready),
        .re_valid    (re_valid),
        .re_data     (re_data),
        .re_layer    (re_layer),
        .re_symbol   (re_symbol),
        .reg_req     (reg_req),
        .reg_we      (reg_we),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_ack     (reg_ack),
        .reg_rdata   (reg_rdata),
        .scan_en     (1'b0),
        .test_mode   (1'b0),
        .scan_in     (17'h0),
        .scan_out    (scan_out)
    );

    // failure exit
    task automatic bench_fail(input string reason);
        $display("BENCH FAIL %s", reason);
        $error("%s", reason);
        $finish;
    endtask

    // case data
    reg [63:0]  desc_mem   [0:MAX_DESC-1];
    reg [127:0] stream_mem [0:8*MAX_BEATS-1];
    reg [135:0] expect_mem [0:MAX_EXPECT-1];
    reg [31:0]  meta       [0:16];
    integer     layer_desc [0:255];

    integer desc_count   = 0;
    integer expect_count = 0;
    integer stream_count [0:7];

    task automatic need_file(input string path);
        integer handle;
        handle = $fopen(path, "r");
        if (handle == 0)
            bench_fail({"missing case file ", path});
        $fclose(handle);
    endtask

    // Loads one case folder into the arrays; the models pick it up on model_clear.
    task automatic load_case(input string dir);
        integer s;
        integer i;
        integer ordinal;
        for (i = 0; i <= 16; i = i + 1)
            meta[i] = 32'h0;
        need_file({dir, "/meta.hex"});
        need_file({dir, "/desc.hex"});
        need_file({dir, "/expect.hex"});
        $readmemh({dir, "/meta.hex"}, meta);
        if (meta[0] > MAX_DESC || meta[9] > MAX_EXPECT)
            bench_fail({dir, " is larger than the bench arrays"});
        if (meta[0] != 0)
            $readmemh({dir, "/desc.hex"}, desc_mem, 0, meta[0] - 1);
        if (meta[9] != 0)
            $readmemh({dir, "/expect.hex"}, expect_mem, 0, meta[9] - 1);
        for (s = 0; s < 8; s = s + 1) begin
            need_file($sformatf("%s/stream%0d.hex", dir, s));
            if (meta[1 + s] > MAX_BEATS)
                bench_fail($sformatf("%s stream %0d is larger than the bench arrays", dir, s));
            if (meta[1 + s] != 0)
                $readmemh($sformatf("%s/stream%0d.hex", dir, s), stream_mem,
                          s * MAX_BEATS, s * MAX_BEATS + meta[1 + s] - 1);
            stream_count[s] = meta[1 + s];
        end
        desc_count = meta[0];
        expect_count = meta[9];

        // descriptors per symbol and layer, for the layer time bound
        for (i = 0; i < 256; i = i + 1)
            layer_desc[i] = 0;
        ordinal = 0;
        for (i = 0; i < desc_count; i = i + 1) begin
            if (ordinal < 16)
                layer_desc[ordinal * 16 + 32'(desc_mem[i][43:40])] += 1;
            if (desc_mem[i][52])
                ordinal = ordinal + 1;
        end
        $display("case %s: %0d descriptors, %0d expected beats, %0d symbols",
                 dir, desc_count, expect_count, meta[15]);
    endtask

    // run controls, written by the sequencer only
    reg     model_clear = 1'b0;
    reg     sched_enable = 1'b0;
    integer desc_limit = 0;
    integer desc_gap_pct = 0;
    reg     mapper_rst = 1'b1;
    reg     mapper_garbage = 1'b0;
    integer mapper_gap_pct = 0;
    reg     rogue_fill = 1'b0;
    reg     rogue_request = 1'b0;
    reg     ready_random = 1'b0;
    reg     ready_throttle = 1'b0;
    reg     checker_on = 1'b0;
    reg     prefix_only = 1'b0;
    reg     measure_layers = 1'b0;

    // L1 scheduler model
    integer desc_index = 0;
    integer desc_taken = 0;

    always @(posedge clk) begin
        if (model_clear) begin
            desc_index = 0;
            desc_valid <= 1'b0;
        end else begin
            if (desc_valid && desc_ready) begin
                desc_index = desc_index + 1;
                desc_taken = desc_taken + 1;
            end
            if (!sched_enable) begin
                desc_valid <= 1'b0;
            end else if (desc_valid && !desc_ready) begin
                desc_valid <= 1'b1;
            end else if (desc_index < desc_limit && $urandom_range(99) >= desc_gap_pct) begin
                desc_valid <= 1'b1;
                desc_data <= desc_mem[desc_index];
            end else begin
                desc_valid <= 1'b0;
                desc_data <= {$urandom, $urandom};
            end
        end
    end

    // modulation mapper model
    integer credit [0:7];
    integer stream_sent [0:7];
    integer credit_pulses = 0;
    integer last_stream = 7;
    reg     rogue_done = 1'b0;

    always @(posedge clk) begin : mapper
        integer s;
        integer k;
        integer pick;
        if (model_clear) begin
            for (s = 0; s < 8; s = s + 1)
                stream_sent[s] = 0;
            last_stream = 7;
        end
        if (mapper_rst) begin
            for (s = 0; s < 8; s = s + 1)
                credit[s] = 0;
            rogue_done = rogue_request;
            strm_valid <= mapper_garbage;
            strm_tag <= 3'($urandom_range(7));
            strm_data <= {$urandom, $urandom, $urandom, $urandom};
        end else begin
            for (s = 0; s < 8; s = s + 1) begin
                if (strm_credit[s]) begin
                    credit[s] = credit[s] + 1;
                    credit_pulses = credit_pulses + 1;
                end
                if (credit[s] > FIFO_BEATS)
                    bench_fail($sformatf("stream %0d returned more than %0d credits", s, FIFO_BEATS));
            end

            // first credit goes out at once: a beat leaves in the cycle after the pulse is seen
            pick = -1;
            if (rogue_done != rogue_request) begin
                rogue_done = rogue_request;
                pick = 8;
            end else if (rogue_fill) begin
                if (credit[0] > 0)
                    pick = 9;
            end else if (!model_clear && $urandom_range(99) >= mapper_gap_pct) begin
                for (k = 1; k <= 8; k = k + 1) begin
                    s = (last_stream + k) % 8;
                    if (pick < 0 && credit[s] > 0 && stream_sent[s] < stream_count[s])
                        pick = s;
                end
            end

            if (pick >= 0 && pick < 8) begin
                strm_valid <= 1'b1;
                strm_tag <= pick[2:0];
                strm_data <= stream_mem[pick * MAX_BEATS + stream_sent[pick]];
                stream_sent[pick] = stream_sent[pick] + 1;
                credit[pick] = credit[pick] - 1;
                last_stream = pick;
            end else if (pick >= 8) begin
                // overrun test beats on stream 0, filling it and then one more without credit
                strm_valid <= 1'b1;
                strm_tag <= 3'd0;
                strm_data <= {$urandom, $urandom, $urandom, $urandom};
                credit[0] = credit[0] - 1;
            end else begin
                strm_valid <= 1'b0;
                strm_tag <= 3'($urandom_range(7));
                strm_data <= {$urandom, $urandom, $urandom, $urandom};
            end
        end
    end

    // precoder model: bursts of ready, single-cycle drops and long lows
    integer ready_run = 0;
    reg     ready_level = 1'b1;
    integer throttle_phase = 0;

    always @(posedge clk) begin : precoder
        integer pick;
        if (ready_throttle && check_index >= SYMBOL_BEATS) begin
            // one beat in three from the second symbol on, so the sweep stalls between groups
            throttle_phase = (throttle_phase + 1) % 3;
            re_ready <= (throttle_phase == 0);
        end else if (!ready_random) begin
            re_ready <= 1'b1;
        end else begin
            if (ready_run == 0) begin
                pick = $urandom_range(99);
                if (pick < 40) begin
                    ready_level = 1'b1;
                    ready_run = $urandom_range(30, 1);
                end else if (pick < 65) begin
                    ready_level = 1'b0;
                    ready_run = 1;
                end else if (pick < 80) begin
                    ready_level = ~ready_level;
                    ready_run = 1;
                end else if (pick < 97) begin
                    ready_level = 1'b0;
                    ready_run = $urandom_range(6, 2);
                end else begin
                    ready_level = 1'b0;
                    ready_run = $urandom_range(200, 20);
                end
            end
            ready_run = ready_run - 1;
            re_ready <= ready_level;
        end
    end

    // RE checker and timing
    integer cycle = 0;
    integer check_index = 0;
    integer beats_seen = 0;
    integer mismatches = 0;
    integer layer_start = -1;
    integer symbol_start = -1;
    integer symbol_cycles_max = 0;
    integer symbol_intervals = 0;
    integer symbol_span_max = 0;
    integer layer_cycles_max = 0;
    integer layer_over = 0;

    task automatic report_mismatch(input integer index, input [135:0] seen);
        integer j;
        integer found;
        integer lane;
        reg [135:0] wanted;
        string where;
        wanted = expect_mem[index];
        where = $sformatf("beat %0d (symbol %0d layer %0d group %0d)", index,
                          index / SYMBOL_BEATS, (index / LAYER_BEATS) % 16, index % LAYER_BEATS);
        // zero beats are too common to place, so only data beats are looked up nearby
        found = -1;
        for (j = index - 16; j < index + 256; j = j + 1)
            if (found < 0 && j >= 0 && j < expect_count && j != index && seen[127:0] != 128'h0 && expect_mem[j] == seen)
                found = j;
        $display("MISMATCH %s: expected %h seen %h", where, wanted, seen);
        if (seen[135:132] != wanted[135:132] || seen[131:128] != wanted[131:128])
            $display("  re_symbol/re_layer expected %0d/%0d seen %0d/%0d",
                     wanted[135:132], wanted[131:128], seen[135:132], seen[131:128]);
        for (lane = 0; lane < 4; lane = lane + 1)
            if (seen[32 * lane +: 32] != wanted[32 * lane +: 32])
                $display("  RE %0d (subcarrier %0d) expected %h seen %h", lane,
                         4 * (index % LAYER_BEATS) + lane, wanted[32 * lane +: 32], seen[32 * lane +: 32]);
        if (found >= 0 && found < index)
            $display("  seen beat is expected beat %0d: duplicate or reordered", found);
        else if (found > index)
            $display("  seen beat is expected beat %0d: %0d beats lost or reordered", found, found - index);
        else
            $display("  seen beat is not found near this place in the expected order");
        mismatches = mismatches + 1;
        if (mismatches >= MISMATCH_LIMIT)
            bench_fail($sformatf("RE mismatch, first at %s", where));
    endtask

    task automatic beat_timing(input integer index);
        integer bound;
        integer previous;
        if (index % LAYER_BEATS == 0) begin
            if (layer_start >= 0 && measure_layers) begin
                previous = (index / LAYER_BEATS) - 1;
                bound = LAYER_BEATS + layer_desc[previous % 256] + layer_desc[(previous + 1) % 256];
                if (cycle - layer_start > layer_cycles_max)
                    layer_cycles_max = cycle - layer_start;
                if (cycle - layer_start > bound) begin
                    $display("layer %0d of symbol %0d took %0d cycles, bound %0d",
                             previous % 16, previous / 16, cycle - layer_start, bound);
                    layer_over = layer_over + 1;
                end
            end
            layer_start = cycle;
        end
        if (index % SYMBOL_BEATS == 0) begin
            if (symbol_start >= 0) begin
                symbol_intervals = symbol_intervals + 1;
                if (cycle - symbol_start > symbol_cycles_max)
                    symbol_cycles_max = cycle - symbol_start;
            end
            symbol_start = cycle;
        end
        if (index % SYMBOL_BEATS == SYMBOL_BEATS - 1 && symbol_start >= 0)
            if (cycle - symbol_start + 1 > symbol_span_max)
                symbol_span_max = cycle - symbol_start + 1;
    endtask

    // a beat offered while re_ready is low stays unchanged until it is taken
    reg         offered = 1'b0;
    reg [135:0] offered_beat = 136'h0;

    always @(posedge clk) begin
        if (checker_on && rst_n && offered && (re_valid !== 1'b1 || {re_symbol, re_layer, re_data} !== offered_beat))
            bench_fail($sformatf("RE beat %0d withdrawn or changed while re_ready was low: offered %h, now valid %b %h",
                                 check_index, offered_beat, re_valid, {re_symbol, re_layer, re_data}));
        offered <= checker_on && rst_n && re_valid === 1'b1 && !re_ready;
        offered_beat <= {re_symbol, re_layer, re_data};
    end

    always @(posedge clk) begin : re_checker
        reg [135:0] seen;
        cycle = cycle + 1;
        if (model_clear) begin
            check_index = 0;
            layer_start = -1;
            symbol_start = -1;
        end else if (checker_on && re_valid && re_ready) begin
            seen = {re_symbol, re_layer, re_data};
            beats_seen = beats_seen + 1;
            if (check_index >= expect_count) begin
                if (!prefix_only)
                    bench_fail($sformatf("extra RE beat %0d after the %0d expected: %h",
                                         check_index, expect_count, seen));
            end else if (seen != expect_mem[check_index]) begin
                report_mismatch(check_index, seen);
            end else begin
                beat_timing(check_index);
            end
            check_index = check_index + 1;
        end
    end

    // reset quiet checks and unknown outputs
    integer core_reset_edges = 0;
    integer port_reset_edges = 0;

    always @(posedge clk) begin
        if (!rst_n)
            core_reset_edges = core_reset_edges + 1;
        else
            core_reset_edges = 0;
        if (core_reset_edges >= 6 && (desc_ready !== 1'b0 || re_valid !== 1'b0 || strm_credit !== 8'h0))
            bench_fail($sformatf("desc_ready %b re_valid %b strm_credit %h while rst_n is held",
                                 desc_ready, re_valid, strm_credit));
        if (checker_on && rst_n && ($isunknown(desc_ready) || $isunknown(re_valid) || $isunknown(strm_credit)))
            bench_fail("unknown control output on the clk ports after reset");
        if (checker_on && rst_n && re_valid && re_ready && ($isunknown(re_symbol) || $isunknown(re_layer) || $isunknown(re_data)))
            bench_fail($sformatf("unknown bits in RE beat %0d: symbol %h layer %h data %h, expected %h",
                                 check_index, re_symbol, re_layer, re_data, expect_mem[check_index]));
    end

    always @(posedge reg_clk) begin
        if (!reg_rst_n)
            port_reset_edges = port_reset_edges + 1;
        else
            port_reset_edges = 0;
        if (port_reset_edges >= 4 && reg_ack !== 1'b0)
            bench_fail("reg_ack high while reg_rst_n is held");
        if (checker_on && reg_rst_n && $isunknown(reg_ack))
            bench_fail("unknown reg_ack after reset");
    end

    // watchdog
    integer progress_last = 0;
    integer progress_cycle = 0;
    integer reg_done_count = 0;

    always @(posedge clk) begin : watchdog
        integer progress;
        progress = beats_seen + desc_taken + credit_pulses + reg_done_count;
        if (progress != progress_last) begin
            progress_last = progress;
            progress_cycle = cycle;
        end
        if (cycle - progress_cycle > STALL_LIMIT)
            bench_fail($sformatf("hung: no RE beat, descriptor, credit or register access for %0d cycles (beat %0d of %0d)",
                                 STALL_LIMIT, check_index, expect_count));
        if (cycle > RUN_LIMIT)
            bench_fail($sformatf("run passed %0d cycles (beat %0d of %0d)", RUN_LIMIT, check_index, expect_count));
    end

    // register host on reg_clk
    realtime request_time = 0.0;
    realtime ack_time = 0.0;
    realtime core_release_time = 0.0;

    // The host drives and samples 1 ns after each reg_clk edge, clear of the edge itself. The request goes
    // out after the next edge, so a call right after a reset edge issues it in the first reg_clk cycle.
    // done is low when reg_rst_n abandoned the access.
    task automatic reg_access(input bit we, input [11:0] addr, input [31:0] wdata,
                              output [31:0] rdata, output bit done);
        integer waited;
        bit acked;
        bit finished;
        @(posedge reg_clk);
        #1.0;
        rdata = 32'h0;
        done = 1'b0;
        acked = 1'b0;
        finished = !reg_rst_n;
        waited = 0;
        if (!finished) begin
            request_time = $realtime;
            reg_req = 1'b1;
            reg_we = we;
            reg_addr = addr;
            reg_wdata = wdata;
        end
        while (!finished) begin
            @(posedge reg_clk);
            #1.0;
            if (!reg_rst_n) begin
                reg_req = 1'b0;
                finished = 1'b1;
            end else if (!acked) begin
                if (reg_ack === 1'b1) begin
                    acked = 1'b1;
                    done = 1'b1;
                    rdata = reg_rdata;
                    ack_time = $realtime;
                    reg_done_count = reg_done_count + 1;
                    reg_req = 1'b0;
                    waited = 0;
                end
            end else if (reg_ack === 1'b0) begin
                finished = 1'b1;
            end else if (!we && reg_rdata !== rdata) begin
                bench_fail($sformatf("reg_rdata changed from %h to %h while reg_ack is high (address %h)",
                                     rdata, reg_rdata, addr));
            end
            if (rst_n && !finished)
                waited = waited + 1;
            if (waited > REG_TIMEOUT)
                bench_fail($sformatf("register %s of address %h got no %s in %0d reg_clk cycles",
                                     we ? "write" : "read", addr, acked ? "acknowledge drop" : "acknowledge",
                                     REG_TIMEOUT));
        end
    endtask

    task automatic reg_read(input [11:0] addr, output [31:0] rdata);
        bit done;
        reg_access(1'b0, addr, 32'h0, rdata, done);
        if (!done)
            bench_fail($sformatf("read of %h abandoned", addr));
    endtask

    task automatic reg_write(input [11:0] addr, input [31:0] wdata);
        bit done;
        reg [31:0] unused;
        reg_access(1'b1, addr, wdata, unused, done);
        if (!done)
            bench_fail($sformatf("write of %h abandoned", addr));
    endtask

    task automatic reg_expect(input [11:0] addr, input [31:0] expected, input [31:0] mask, input string name);
        reg [31:0] value;
        reg_read(addr, value);
        if ((value & mask) != (expected & mask))
            bench_fail($sformatf("%s read %h, expected %h (mask %h)", name, value, expected, mask));
    endtask

    // reg_ack may only rise on a request that stood at the edge before
    reg ack_seen = 1'b0;
    reg req_seen = 1'b0;

    always @(posedge reg_clk) begin
        if (checker_on && reg_rst_n && port_reset_edges == 0 && reg_ack === 1'b1 && !ack_seen && !req_seen)
            bench_fail("reg_ack rose without a request");
        ack_seen <= (reg_ack === 1'b1);
        req_seen <= reg_req;
    end

    // resets
    task automatic assert_core_reset;
        rst_n = 1'b0;
        mapper_rst = 1'b1;
        sched_enable = 1'b0;
    endtask

    // rst_n rises just after clk edge 0, so the synchronizer flops take it at edges 1 and 2 and the
    // block leaves reset at edge 3. The mapper model leaves reset at edge mapper_edge + 1: 1 and 3
    // put it one cycle before and one cycle after the block, -2 well before rst_n rises.
    task automatic release_core(input integer mapper_edge);
        integer edge_count;
        @(posedge clk);
        #0.1;
        if (mapper_edge < 0) begin
            mapper_rst = 1'b0;
            for (edge_count = 0; edge_count < -mapper_edge; edge_count = edge_count + 1)
                @(posedge clk);
            #0.1;
            rst_n = 1'b1;
            core_release_time = $realtime;
        end else begin
            rst_n = 1'b1;
            core_release_time = $realtime;
            for (edge_count = 0; edge_count < mapper_edge; edge_count = edge_count + 1)
                @(posedge clk);
            #0.1;
            mapper_rst = 1'b0;
        end
    endtask

    task automatic pulse_model_clear;
        @(posedge clk);
        #0.1;
        model_clear = 1'b1;
        repeat (2) @(posedge clk);
        #0.1;
        model_clear = 1'b0;
        @(posedge clk);
    endtask

    task automatic power_up(input integer mapper_edge);
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        mapper_rst = 1'b1;
        #60.3;
        reg_rst_n = 1'b1;
        pulse_model_clear();
        checker_on = 1'b1;
        release_core(mapper_edge);
    endtask

    // traffic
    task automatic start_traffic(input integer limit);
        desc_limit = limit;
        sched_enable = 1'b1;
    endtask

    // The throughput figures assume streams that never run dry, so these runs hold the descriptors
    // back until the mapper model has filled every FIFO it has data for.
    task automatic prefill_streams;
        integer quiet;
        quiet = 0;
        while (quiet < 32) begin
            @(posedge clk);
            if (strm_valid || strm_credit != 8'h0)
                quiet = 0;
            else
                quiet = quiet + 1;
        end
    endtask

    task automatic wait_output(input integer beats);
        while (check_index < beats)
            @(posedge clk);
    endtask

    task automatic wait_output_done;
        wait_output(expect_count);
        while (desc_index < desc_count)
            @(posedge clk);
        repeat (400) @(posedge clk);
    endtask

    // end-of-case checks against meta
    task automatic check_streams_drained;
        integer s;
        for (s = 0; s < 8; s = s + 1) begin
            if (stream_sent[s] != stream_count[s])
                bench_fail($sformatf("stream %0d sent %0d of %0d beats", s, stream_sent[s], stream_count[s]));
            if (credit[s] != FIFO_BEATS)
                bench_fail($sformatf("stream %0d holds %0d credits at the end, expected %0d", s, credit[s], FIFO_BEATS));
        end
    endtask

    task automatic check_registers;
        reg [31:0] value;
        reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
        reg_read(ADDR_CONFIG, value);
        if (value[5:0] != meta[14][5:0])
            bench_fail($sformatf("CONFIG gives DESC_PER_LAYER %0d, the case was made for %0d", value[5:0], meta[14]));
        reg_expect(ADDR_ERROR, meta[10], 32'hFFFF_FFFF, "ERROR");
        reg_expect(ADDR_SYMBOLS, meta[11], 32'hFFFF_FFFF, "SYMBOL_COUNT");
        reg_expect(ADDR_ACCEPT, meta[12], 32'hFFFF_FFFF, "ACCEPT_COUNT");
        reg_expect(ADDR_REJECT, meta[13], 32'hFFFF_FFFF, "REJECT_COUNT");
        reg_expect(ADDR_STATUS, 32'h1, 32'hF, "STATUS when idle");
    endtask

    task automatic finish_case;
        wait_output_done();
        check_streams_drained();
        check_registers();
    endtask

    task automatic scratch_checks;
        reg_write(ADDR_SCRATCH, 32'h1357_9BDF);
        reg_expect(ADDR_SCRATCH, 32'h1357_9BDF, 32'hFFFF_FFFF, "SCRATCH");
        reg_write(12'h0FC, 32'hFFFF_FFFF);
        reg_expect(12'h0FC, 32'h0, 32'hFFFF_FFFF, "unmapped 0x0FC");
        reg_expect(12'h023, 32'h1357_9BDF, 32'hFFFF_FFFF, "SCRATCH at byte address 0x023");
        reg_write(ADDR_SCRATCH, 32'hECA8_6420);
        reg_expect(ADDR_SCRATCH, 32'hECA8_6420, 32'hFFFF_FFFF, "SCRATCH");
    endtask

    // A core reset in mid-traffic, with the mapper model reset alongside. Beats on the
    // stream port while it holds must be dropped. The scheduler restarts with after/.
    task automatic core_reset_into(input string after_dir, input integer mapper_edge, input real hold_ns);
        reg [31:0] value;
        realtime first_request;
        @(posedge clk);
        #(0.05 + $urandom_range(800) / 1000.0);
        assert_core_reset();
        repeat (4) @(posedge clk);
        mapper_garbage = 1'b1;
        prefix_only = 1'b1;
        repeat (8) @(posedge clk);
        load_case(after_dir);
        pulse_model_clear();
        prefix_only = 1'b0;
        #(hold_ns);
        mapper_garbage = 1'b0;
        repeat (3) @(posedge clk);

        // register access in the first reg_clk cycle after the reset
        fork
            release_core(mapper_edge);
            begin
                wait (rst_n === 1'b1);
                reg_read(ADDR_SCRATCH, value);
                first_request = request_time;
            end
        join
        if (value != 32'h0)
            bench_fail($sformatf("SCRATCH read %h in the first reg_clk cycle after the core reset, expected 0", value));
        reg_expect(ADDR_SYMBOLS, 32'h0, 32'hFFFF_FFFF, "SYMBOL_COUNT after the core reset");
        $display("core reset: rst_n released at %0t ps, first register request raised at %0t ps", core_release_time, first_request);
        start_traffic(desc_count);
    endtask

    // Steps a reg_rst_n pulse across a read and a write while the core runs. A write is performed
    // exactly once or not at all; a late replay would show on a later read of SCRATCH.
    reg [31:0] scratch_now = 32'h0;

    task automatic reg_reset_sweep;
        realtime start;
        real span;
        real offset;
        integer kind;
        integer step;
        integer steps;
        reg [31:0] value;
        reg [31:0] next;
        reg [31:0] rdata;
        bit done;

        @(posedge reg_clk);
        #1.0;
        start = $realtime;
        reg_write(ADDR_SCRATCH, 32'h0BAD_F00D);
        span = $realtime - start;
        scratch_now = 32'h0BAD_F00D;
        $display("register write handshake takes %0.1f ns", span);

        steps = 0;
        for (kind = 0; kind < 2; kind = kind + 1) begin
            for (step = 0; 3.7 * step < span + 2.0; step = step + 1) begin
                offset = 10.3 + 3.7 * step;
                next = {$urandom} | 32'h0000_0001;
                @(posedge reg_clk);
                #1.0;
                fork
                    reg_access(kind == 1, kind == 1 ? ADDR_SCRATCH : ADDR_ID, next, rdata, done);
                    begin
                        #(offset);
                        reg_rst_n = 1'b0;
                    end
                join
                if (done && kind == 0 && rdata != ID_VALUE)
                    bench_fail($sformatf("ID read %h with reg_rst_n %0.1f ns into the read", rdata, offset - 10.0));
                #(42.0 + $urandom_range(80) / 10.0);
                reg_rst_n = 1'b1;
                reg_read(ADDR_SCRATCH, value);
                if (kind == 0 && value != scratch_now)
                    bench_fail($sformatf("SCRATCH read %h after an abandoned read, expected %h", value, scratch_now));
                if (kind == 1 && value != scratch_now && value != next)
                    bench_fail($sformatf("SCRATCH read %h after a write of %h cut by reg_rst_n at %0.1f ns, expected it or %h",
                                         value, next, offset - 10.0, scratch_now));
                if (kind == 1 && value != next) begin
                    reg_write(ADDR_SCRATCH, next);
                    reg_expect(ADDR_SCRATCH, next, 32'hFFFF_FFFF, "SCRATCH written again");
                end
                if (kind == 1)
                    scratch_now = next;
                steps = steps + 1;
            end
        end
        reg_expect(ADDR_SCRATCH, scratch_now, 32'hFFFF_FFFF, "SCRATCH after the reg_rst_n steps");
        $display("reg_rst_n stepped across %0d register accesses", steps);
    endtask

    // Register accesses that meet rst_n: issued while it holds, and with its edge stepped across
    // a read and a write. The core is idle, and every access must complete once the core is back.
    task automatic core_reset_accesses;
        reg [31:0] value;
        reg [31:0] rdata;
        bit done;
        real offset;
        integer kind;
        integer step;

        // read issued while rst_n is held
        assert_core_reset();
        #(15.0);
        fork
            reg_read(ADDR_SYMBOLS, rdata);
            begin
                #(50.0);
                release_core(-2);
            end
        join
        if (ack_time <= core_release_time)
            bench_fail("register read acknowledged while rst_n was held");
        if (rdata != 32'h0)
            bench_fail($sformatf("SYMBOL_COUNT read %h when issued in a core reset, expected 0", rdata));

        // write issued while rst_n is held
        reg_write(ADDR_SCRATCH, 32'h2468_ACE0);
        assert_core_reset();
        #(15.0);
        fork
            reg_write(ADDR_SCRATCH, 32'h5A5A_0FF0);
            begin
                #(50.0);
                release_core(-2);
            end
        join
        if (ack_time <= core_release_time)
            bench_fail("register write acknowledged while rst_n was held");
        reg_expect(ADDR_SCRATCH, 32'h5A5A_0FF0, 32'hFFFF_FFFF, "SCRATCH written during a core reset");

        // rst_n stepped across two reg_clk periods of a read and of a write
        for (kind = 0; kind < 2; kind = kind + 1) begin
            for (step = 0; step <= 8; step = step + 1) begin
                offset = 10.2 + 2.5 * step;
                reg_write(ADDR_SCRATCH, 32'hC3C3_A5A5);
                @(posedge reg_clk);
                #1.0;
                fork
                    reg_access(kind == 1, ADDR_SCRATCH, 32'h3C3C_5A5A, rdata, done);
                    begin
                        #(offset);
                        assert_core_reset();
                        #(42.0 + $urandom_range(50) / 10.0);
                        release_core(-2);
                    end
                join
                if (!done)
                    bench_fail("register access abandoned by rst_n");
                if (kind == 0 && rdata != 32'hC3C3_A5A5 && rdata != 32'h0)
                    bench_fail($sformatf("SCRATCH read %h with rst_n %0.1f ns into the read, expected c3c3a5a5 or 0",
                                         rdata, offset - 10.0));
                reg_read(ADDR_SCRATCH, value);
                if (kind == 0 && value != 32'h0)
                    bench_fail($sformatf("SCRATCH read %h after a core reset, expected 0", value));
                if (kind == 1 && value != 32'h0 && value != 32'h3C3C_5A5A)
                    bench_fail($sformatf("SCRATCH read %h after a write with rst_n %0.1f ns into it, expected 3c3c5a5a or 0",
                                         value, offset - 10.0));
            end
        end

        // A write that waits for the core is dropped when reg_rst_n clears the core half of the
        // handshake, two to three clk cycles after the pin, before rst_n ends. The port reset itself
        // drops the request only some 20 ns later, so a late write would land in the meantime.
        assert_core_reset();
        #(15.0);
        fork
            reg_access(1'b1, ADDR_SCRATCH, 32'h7E57_0DD5, rdata, done);
            begin
                #(60.0);
                reg_rst_n = 1'b0;
                #(8.0);
                release_core(-2);
                #(45.0);
                reg_rst_n = 1'b1;
            end
        join
        if (done)
            bench_fail("register write acknowledged while rst_n and then reg_rst_n were held");
        reg_expect(ADDR_SCRATCH, 32'h0, 32'hFFFF_FFFF, "SCRATCH after a waiting write cut by reg_rst_n");

        reg_expect(ADDR_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after the core resets");
        reg_expect(ADDR_SYMBOLS, 32'h0, 32'hFFFF_FFFF, "SYMBOL_COUNT after the core resets");
    endtask

    // ERROR is write-one-to-clear; a beat without credit sets overrun
    task automatic error_checks;
        integer quiet;
        reg_write(ADDR_ERROR, meta[10] & 32'h0000_0005);
        reg_expect(ADDR_ERROR, meta[10] & ~32'h0000_0005, 32'hFFFF_FFFF, "ERROR after clearing bits 0 and 2");
        reg_write(ADDR_ERROR, 32'hFFFF_FFFF);
        reg_expect(ADDR_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after clearing all");

        rogue_fill = 1'b1;
        quiet = 0;
        while (quiet < 200) begin
            @(posedge clk);
            if (credit[0] == 0 && strm_credit[0] == 1'b0)
                quiet = quiet + 1;
            else
                quiet = 0;
        end
        rogue_fill = 1'b0;
        @(posedge clk);
        rogue_request = ~rogue_request;
        repeat (20) @(posedge clk);
        reg_expect(ADDR_ERROR, ERROR_OVERRUN, 32'hFFFF_FFFF, "ERROR after a beat without credit");
        reg_write(ADDR_ERROR, ERROR_OVERRUN);
        reg_expect(ADDR_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after clearing overrun");
    endtask

    // sequencer
    localparam RUN_PLAIN        = 0;
    localparam RUN_CORE_RESET   = 1;
    localparam RUN_RESTART      = 2;
    localparam RUN_PORT_RESET   = 3;

    reg [8*32-1:0] test_name;
    string     case_dir;
    integer    seed;
    integer    run_kind = RUN_PLAIN;
    integer    power_up_mapper_edge = -2;
    reg        prefill = 1'b0;
    reg        status_checks = 1'b0;
    reg        figure_symbols = 1'b0;
    reg        check_span = 1'b0;
    reg        error_tests = 1'b0;
    reg [31:0] underflow;

    initial begin : sequencer
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if ($value$plusargs("seed=%d", seed))
            void'($urandom(seed));
        case_dir = $sformatf("tests/cases/%0s", test_name);

        case (test_name)
            "workload": begin
                prefill = 1'b1;
                status_checks = 1'b1;
                figure_symbols = 1'b1;
            end
            "random_ready": begin
                ready_random = 1'b1;
                desc_gap_pct = 20;
                mapper_gap_pct = 10;
                status_checks = 1'b1;
            end
            // credit skew runs here: the mapper model leaves reset one cycle before the block's
            // synchronized reset at power-up, and one cycle after it at the mid-traffic reset
            "reset_core": begin
                run_kind = RUN_CORE_RESET;
                power_up_mapper_edge = 1;
                desc_gap_pct = 5;
            end
            "reset_reg": begin
                run_kind = RUN_PORT_RESET;
                desc_gap_pct = 5;
            end
            "scheduler_restart": run_kind = RUN_RESTART;
            "bad_desc": error_tests = 1'b1;
            "partial_beats": mapper_gap_pct = 30;
            "live_groups": desc_gap_pct = 30;
            "full_band": begin
                prefill = 1'b1;
                measure_layers = 1'b1;
            end
            "dmrs_data_16": begin
                prefill = 1'b1;
                check_span = 1'b1;
            end
            "empty_layers": ready_random = 1'b1;
            "overlap_same_stream": ready_throttle = 1'b1;
            default: bench_fail($sformatf("unknown test %0s", test_name));
        endcase
        $display("run %0s, clk period %0.3f ns", test_name, clk_period);

        load_case(case_dir);
        power_up(power_up_mapper_edge);

        case (run_kind)
            RUN_CORE_RESET: begin
                @(posedge reg_clk);
                reg_write(ADDR_SCRATCH, 32'h600D_CAFE);
                start_traffic(meta[16]);
                while (desc_index < meta[16])
                    @(posedge clk);
                wait_output(SYMBOL_BEATS / 2);
                core_reset_into({case_dir, "/after"}, 3, 40.0);
                finish_case();
            end
            RUN_RESTART: begin
                start_traffic(meta[16]);
                while (desc_index < meta[16])
                    @(posedge clk);
                repeat ($urandom_range(20, 1)) @(posedge clk);
                core_reset_into({case_dir, "/after"}, -2, 45.0);
                finish_case();
            end
            RUN_PORT_RESET: begin
                start_traffic(desc_count);
                while (desc_index < meta[16])
                    @(posedge clk);
                reg_reset_sweep();
                finish_case();

                // after/ runs on the same core, counters go on
                load_case({case_dir, "/after"});
                pulse_model_clear();
                start_traffic(desc_count);
                finish_case();
                core_reset_accesses();
            end
            default: begin
                if (prefill)
                    prefill_streams();
                start_traffic(desc_count);
                if (status_checks) begin
                    wait_output(LAYER_BEATS * 3 / 2);
                    reg_expect(ADDR_STATUS, 32'hA, 32'hA, "STATUS bits 3 and 1 while bank 0 plays");
                    wait_output(expect_count - LAYER_BEATS / 2);
                    reg_expect(ADDR_STATUS, 32'h8, 32'h8, "STATUS bit 3 in the last layer");
                end
                finish_case();
            end
        endcase

        scratch_checks();

        if (figure_symbols) begin
            reg_read(ADDR_UNDERFLOW, underflow);
            if (symbol_intervals == 0)
                bench_fail("workload has fewer than two symbols");
            $display("FIGURE symbol_cycles %0d", symbol_cycles_max);
            $display("FIGURE underflow_cycles %0d", underflow);
        end

        if (check_span) begin
            reg_read(ADDR_UNDERFLOW, underflow);
            $display("symbol span %0d cycles, underflow %0d cycles", symbol_span_max, underflow);
            if (symbol_span_max > SYMBOL_LIMIT)
                bench_fail($sformatf("symbol took %0d cycles, limit %0d", symbol_span_max, SYMBOL_LIMIT));
        end

        if (measure_layers) begin
            $display("FIGURE layer_cycles %0d", layer_cycles_max);
            if (layer_over != 0)
                bench_fail($sformatf("%0d layers over 819 cycles plus admission stalls", layer_over));
        end

        if (error_tests)
            error_checks();

        $display("checked %0d RE beats, %0d descriptors, %0d register accesses", beats_seen, desc_taken, reg_done_count);
        if (mismatches != 0)
            bench_fail($sformatf("%0d RE mismatches", mismatches));
        $display("BENCH PASS");
        $finish;
    end

endmodule
