// Register handshake crossing from reg_clk to clk and back. host_req passes a
// synchronizer into clk, where the core half takes the held address and data
// once and issues one core_access in a cycle where the core is out of reset. The
// same edge captures core_rdata and raises the acknowledge, which passes a
// synchronizer back into reg_clk while host_rdata stays held.
module reg_cdc (
    input             reg_clk,
    // The reg_clk side holds only the acknowledge synchronizer, which needs no reset.
    /* verilator lint_off UNUSEDSIGNAL */
    input             port_rst_n,
    /* verilator lint_on UNUSEDSIGNAL */
    input             clk,
    input             cdc_rst_n,
    input             core_rst_n,
    input             host_req,
    input             host_we,
    input      [11:0] host_addr,
    input      [31:0] host_wdata,
    output            host_ack,
    output reg [31:0] host_rdata,
    output            core_access,
    output reg        core_we,
    output reg [11:0] core_addr,
    output reg [31:0] core_wdata,
    input      [31:0] core_rdata
);

    // request into clk
    wire req_sync;

    sync_cell u_req_sync (
        .clk (clk),
        .d   (host_req),
        .q   (req_sync)
    );

    // core half
    reg  busy;
    reg  pending;
    reg  ack;
    wire take;

    assign take = req_sync & ~busy;
    assign core_access = pending & core_rst_n & cdc_rst_n;

    // The core half is reset by reg_rst_n synchronized into clk, never by rst_n.
    // If rst_n alone falls during an access, the request, acknowledge and
    // read-data hold survive. A read performed before the core reset returns the
    // whole value from before it, and one not yet performed waits and runs once
    // after the reset, so it can neither return a half-cleared word nor run twice.
    //
    // If reg_rst_n alone falls during an access, this half is reset within three
    // clk cycles, long before the port. Reset leaves busy set, so a request still
    // up from before the reset is never taken again, and the access has been
    // performed once, with the address and data taken at its start, or not at all.
    always @(posedge clk) begin
        if (!cdc_rst_n) begin
            busy <= 1'b1;
            pending <= 1'b0;
            ack <= 1'b0;
        end else if (!req_sync) begin
            busy <= 1'b0;
            pending <= 1'b0;
            ack <= 1'b0;
        end else begin
            if (take) begin
                busy <= 1'b1;
                pending <= 1'b1;
            end
            if (core_access) begin
                pending <= 1'b0;
                ack <= 1'b1;
            end
        end
    end

    // held request
    always @(posedge clk) begin
        if (take) begin
            core_we <= host_we;
            core_addr <= host_addr;
            core_wdata <= host_wdata;
        end
    end

    // read-data hold
    always @(posedge clk) begin
        if (core_access)
            host_rdata <= core_rdata;
    end

    // acknowledge into reg_clk
    sync_cell u_ack_sync (
        .clk (reg_clk),
        .d   (ack),
        .q   (host_ack)
    );

endmodule
