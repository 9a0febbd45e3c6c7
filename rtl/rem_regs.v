// Core registers: identity, status, sticky errors, event counters and scratch.
module rem_regs #(
    parameter DESC_PER_LAYER = 32
) (
    input             clk,
    input             rst_n,
    input             access,
    input             we,
    // Byte address, bits 1:0 are ignored.
    /* verilator lint_off UNUSEDSIGNAL */
    input      [11:0] addr,
    /* verilator lint_on UNUSEDSIGNAL */
    input      [31:0] wdata,
    // Read data follows addr combinationally and is taken at the end of the
    // access cycle, before that cycle's write or count takes effect.
    output reg [31:0] rdata,
    input             err_start,
    input             err_length,
    input             err_end,
    input             err_full,
    input             err_no_slot,
    input             err_overrun,
    input             accepted,
    input             rejected,
    input             symbol_done,
    input             underflow,
    input      [3:0]  status
);

    localparam [31:0] ID_VALUE = 32'h5245_4D01;

    localparam [9:0] INDEX_ID = 10'd0;
    localparam [9:0] INDEX_CONFIG = 10'd1;
    localparam [9:0] INDEX_STATUS = 10'd2;
    localparam [9:0] INDEX_ERROR = 10'd3;
    localparam [9:0] INDEX_SYMBOL = 10'd4;
    localparam [9:0] INDEX_UNDERFLOW = 10'd5;
    localparam [9:0] INDEX_ACCEPT = 10'd6;
    localparam [9:0] INDEX_REJECT = 10'd7;
    localparam [9:0] INDEX_SCRATCH = 10'd8;

    // decode
    wire [9:0] index;
    wire       write;
    wire       write_error;
    wire       write_scratch;

    assign index = addr[11:2];
    assign write = access & we;
    assign write_error = write & (index == INDEX_ERROR);
    assign write_scratch = write & (index == INDEX_SCRATCH);

    // sticky errors
    reg  [5:0] error;
    wire [5:0] error_set;
    wire [5:0] error_clear;

    assign error_set = {err_overrun, err_no_slot, err_full, err_end, err_length, err_start};
    assign error_clear = write_error ? wdata[5:0] : 6'd0;

    // An error that arrives in the cycle of a clearing write stays set, so the
    // host never loses an event it has not read.
    always @(posedge clk) begin
        if (!rst_n)
            error <= 6'd0;
        else
            error <= (error & ~error_clear) | error_set;
    end

    // event counters
    reg  [31:0] symbol_count;
    reg  [31:0] underflow_count;
    reg  [31:0] accept_count;
    reg  [31:0] reject_count;
    wire [1:0]  reject_step;

    // A rejected descriptor and a dropped one can meet in one cycle.
    assign reject_step = {1'b0, rejected} + {1'b0, err_no_slot};

    always @(posedge clk) begin
        if (!rst_n) begin
            symbol_count <= 32'd0;
            underflow_count <= 32'd0;
            accept_count <= 32'd0;
            reject_count <= 32'd0;
        end else begin
            if (symbol_done)
                symbol_count <= symbol_count + 32'd1;
            if (underflow)
                underflow_count <= underflow_count + 32'd1;
            if (accepted)
                accept_count <= accept_count + 32'd1;
            if (rejected || err_no_slot)
                reject_count <= reject_count + {30'd0, reject_step};
        end
    end

    // scratch
    reg [31:0] scratch;

    always @(posedge clk) begin
        if (!rst_n)
            scratch <= 32'd0;
        else if (write_scratch)
            scratch <= wdata;
    end

    // read mux
    always @(*) begin
        case (index)
            INDEX_ID:        rdata = ID_VALUE;
            INDEX_CONFIG:    rdata = DESC_PER_LAYER;
            INDEX_STATUS:    rdata = {28'd0, status};
            INDEX_ERROR:     rdata = {26'd0, error};
            INDEX_SYMBOL:    rdata = symbol_count;
            INDEX_UNDERFLOW: rdata = underflow_count;
            INDEX_ACCEPT:    rdata = accept_count;
            INDEX_REJECT:    rdata = reject_count;
            INDEX_SCRATCH:   rdata = scratch;
            default:         rdata = 32'd0;
        endcase
    end

endmodule
