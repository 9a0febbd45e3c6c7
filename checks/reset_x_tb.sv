// Unknown control outputs of rem_top around reset, in four-state simulation
`timescale 1ns / 1ps

module reset_x_tb;

    localparam int HOLD_REG_CYCLES = 8;
    localparam int SETTLE_CYCLES = 20;
    localparam int CHECK_CYCLES = 200;
    // Three clk edges after the pin: two in the synchronizer and one in the
    // registers that take the reset.
    localparam int SEEN_INSIDE_CYCLES = 3;

    logic clk = 0;
    logic reg_clk = 0;
    logic rst_n = 0;
    logic reg_rst_n = 0;

    wire        desc_ready;
    wire        re_valid;
    wire [7:0]  strm_credit;
    wire        reg_ack;

    rem_top dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .reg_clk     (reg_clk),
        .reg_rst_n   (reg_rst_n),
        .desc_valid  (1'b0),
        .desc_data   (64'd0),
        .desc_ready  (desc_ready),
        .strm_valid  (1'b0),
        .strm_tag    (3'd0),
        .strm_data   (128'd0),
        .strm_credit (strm_credit),
        .re_ready    (1'b1),
        .re_valid    (re_valid),
        .re_data     (),
        .re_layer    (),
        .re_symbol   (),
        .reg_req     (1'b0),
        .reg_we      (1'b0),
        .reg_addr    (12'd0),
        .reg_wdata   (32'd0),
        .reg_ack     (reg_ack),
        .reg_rdata   (),
        .scan_en     (1'b0),
        .test_mode   (1'b0),
        .scan_in     (17'd0),
        .scan_out    ()
    );

    always #0.452 clk = ~clk;
    always #5 reg_clk = ~reg_clk;

    wire [10:0] controls = {desc_ready, re_valid, strm_credit, reg_ack};
    wire core_known = !$isunknown({desc_ready, re_valid, strm_credit});

    int failures = 0;

    task automatic check_known(string phase, int cycle);
        if ($isunknown(controls)) begin
            failures++;
            if (failures <= 10)
                $display("%s cycle %0d: desc_ready %b re_valid %b strm_credit %b reg_ack %b", phase, cycle,
                         desc_ready, re_valid, strm_credit, reg_ack);
        end
    endtask

    // Outputs are sampled at the falling edge of clk, half a cycle after they change.
    initial begin
        int first_known;

        first_known = -1;
        for (int cycle = 1; cycle <= 16; cycle++) begin
            @(negedge clk);
            if (core_known && first_known < 0) first_known = cycle;
            if (cycle >= SEEN_INSIDE_CYCLES && !core_known) begin
                failures++;
                $display("reset seen inside, cycle %0d: desc_ready %b re_valid %b strm_credit %b", cycle,
                         desc_ready, re_valid, strm_credit);
            end
        end
        $display("core outputs known from clk cycle %0d after rst_n falls", first_known);

        // Both pins are released together after eight reg_clk cycles, between edges.
        while ($realtime < HOLD_REG_CYCLES * 10.0) @(negedge reg_clk);
        #0.2;
        if ($isunknown(reg_ack)) begin
            failures++;
            $display("reg_ack %b at the end of the reset", reg_ack);
        end
        rst_n = 1;
        reg_rst_n = 1;

        repeat (SETTLE_CYCLES) @(negedge clk);
        for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
            @(negedge clk);
            check_known("after reset", SETTLE_CYCLES + cycle);
        end

        $display("reset_x: %0d unknown samples in the reset and %0d checked clk cycles after it",
                 failures, CHECK_CYCLES);
        if (failures) $fatal(1, "reset_x failed");
        $finish;
    end

endmodule
