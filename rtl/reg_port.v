// Register port front end in reg_clk. The pins are registered as they come, and
// a new request loads the hold registers and raises host_req towards reg_cdc.
// When the synchronized host_ack arrives we take host_rdata, drop host_req and
// raise reg_ack, which falls once the host has dropped reg_req. The next request
// starts only after host_ack has fallen, so the crossing stays four-phase.
module reg_port (
    input             reg_clk,
    input             rst_n,
    input             reg_req,
    input             reg_we,
    input      [11:0] reg_addr,
    input      [31:0] reg_wdata,
    output reg        reg_ack,
    output reg [31:0] reg_rdata,
    output reg        host_req,
    output reg        host_we,
    output reg [11:0] host_addr,
    output reg [31:0] host_wdata,
    input             host_ack,
    input      [31:0] host_rdata
);

    // port registers
    reg        req_in;
    reg        we_in;
    reg [11:0] addr_in;
    reg [31:0] wdata_in;

    always @(posedge reg_clk) begin
        req_in <= reg_req;
        we_in <= reg_we;
        addr_in <= reg_addr;
        wdata_in <= reg_wdata;
    end

    // handshake
    wire start;
    wire finish;

    assign start = rst_n & req_in & ~host_req & ~reg_ack & ~host_ack;
    assign finish = rst_n & host_req & host_ack;

    always @(posedge reg_clk) begin
        if (!rst_n) begin
            host_req <= 1'b0;
            reg_ack <= 1'b0;
        end else begin
            if (start)
                host_req <= 1'b1;
            if (finish) begin
                host_req <= 1'b0;
                reg_ack <= 1'b1;
            end
            if (reg_ack && !req_in)
                reg_ack <= 1'b0;
        end
    end

    // The hold registers have no reset and load only when a request starts, so a
    // port reset never changes them under a request that reg_cdc may be taking.
    always @(posedge reg_clk) begin
        if (start) begin
            host_we <= we_in;
            host_addr <= addr_in;
            host_wdata <= wdata_in;
        end
    end

    // read data
    always @(posedge reg_clk) begin
        if (finish)
            reg_rdata <= host_rdata;
    end

endmodule
