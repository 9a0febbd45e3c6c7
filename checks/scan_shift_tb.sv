// Scan shift of a rem_top netlist: all 17 chains at once, both clocks at 10 ns
`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = 17;
    localparam int EXTRA_BITS = 128;
    localparam int MAX_CYCLES = 4096;

    logic clk = 0;
    logic reg_clk = 0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    rem_top dut (
        .clk        (clk),
        .rst_n      (1'b1),
        .reg_clk    (reg_clk),
        .reg_rst_n  (1'b1),
        .desc_valid (1'b0),
        .desc_data  (64'd0),
        .strm_valid (1'b0),
        .strm_tag   (3'd0),
        .strm_data  (128'd0),
        .re_ready   (1'b1),
        .reg_req    (1'b0),
        .reg_we     (1'b0),
        .reg_addr   (12'd0),
        .reg_wdata  (32'd0),
        .scan_en    (1'b1),
        .test_mode  (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    always #5 clk = ~clk;
    always #5 reg_clk = ~reg_clk;

    int length [CHAINS];
    int errors [CHAINS];
    int compared [CHAINS];
    bit sent [CHAINS][MAX_CYCLES];
    bit seen [CHAINS][MAX_CYCLES];
    bit [31:0] state [CHAINS];

    // On a failure, look for the delay at which the chain does shift
    task automatic report_delay(int c, int cycles);
        for (int delay = 1; delay < cycles - EXTRA_BITS / 2; delay++) begin
            int same = 0;
            for (int n = delay; n < cycles; n++) same += (seen[c][n] === sent[c][n - delay]);
            if (same == cycles - delay || same == 0)
                $display("       chain %0d shifts with a delay of %0d, %s", c, delay, same ? "true" : "inverted");
        end
    endtask

    initial begin
        string path;
        int file;
        int chain;
        int count;
        int cycles;
        int failed;
        bit expected;

        // chain lengths, one "chain length" pair a line
        if (!$value$plusargs("lengths=%s", path)) $fatal(1, "no +lengths=FILE");
        file = $fopen(path, "r");
        if (file == 0) $fatal(1, "cannot open %s", path);
        for (int line = 0; line < CHAINS; line++) begin
            if ($fscanf(file, "%d %d\n", chain, count) != 2 || chain != line || count < 1)
                $fatal(1, "bad line %0d in %s", line, path);
            length[line] = count;
        end
        $fclose(file);

        cycles = EXTRA_BITS;
        foreach (length[c]) cycles = (length[c] + EXTRA_BITS > cycles) ? length[c] + EXTRA_BITS : cycles;
        if (cycles > MAX_CYCLES) $fatal(1, "chains longer than %0d", MAX_CYCLES - EXTRA_BITS);
        for (int c = 0; c < CHAINS; c++) state[c] = 32'h9e3779b9 * (c + 1);

        // Bits go in and come out at the falling edge. A bit driven before
        // rising edge n leaves the last flop after rising edge n + length - 1,
        // so it is seen length falling edges later, inverted at odd lengths.
        for (int n = 0; n < cycles; n++) begin
            @(negedge clk);
            foreach (length[c]) begin
                seen[c][n] = scan_out[c];
                if (n >= length[c]) begin
                    expected = sent[c][n - length[c]] ^ (length[c] % 2);
                    compared[c]++;
                    if (scan_out[c] !== expected) errors[c]++;
                end
                state[c] ^= state[c] << 13;
                state[c] ^= state[c] >> 17;
                state[c] ^= state[c] << 5;
                sent[c][n] = state[c][0];
                scan_in[c] = state[c][0];
            end
        end

        failed = 0;
        $display("chain  length  inverts  bits  errors  result");
        foreach (length[c]) begin
            $display("%5d  %6d  %-7s  %4d  %6d  %s", c, length[c], length[c] % 2 ? "yes" : "no",
                     compared[c], errors[c], errors[c] || compared[c] < EXTRA_BITS ? "FAIL" : "pass");
            if (errors[c] || compared[c] < EXTRA_BITS) begin
                failed++;
                report_delay(c, cycles);
            end
        end
        $display("scan shift: %0d cycles, %0d of %0d chains failed", cycles, failed, CHAINS);
        if (failed) $fatal(1, "scan shift failed");
        $finish;
    end

endmodule
