// Two descriptor banks of two single-port macros each. Layer L of bank b lives
// in macro 2b + L[0] at address {L[3:1], slot}. Each macro takes the write,
// the loader read or the fetch read aimed at it, through flops on every macro
// pin, and read data returns on load_rdata or fetch_rdata three cycles after
// the request.
//
// Nothing here arbitrates. The intake only writes a bank that is open, the
// loader and the fetcher only read closed banks, and within a closed bank they
// read macros of opposite layer parity, so at most one request reaches a macro
// in any cycle. A bank's first read must come at least one cycle after its last
// write, which holds because the loader answers bank_closed through a register.
module desc_buffer (
    input         clk,
    input         rst_n,

    input         wr_en,
    input         wr_bank,
    input  [3:0]  wr_layer,
    input  [4:0]  wr_slot,
    input  [63:0] wr_data,

    input         load_req,
    input         load_bank,
    input  [3:0]  load_layer,
    input  [4:0]  load_slot,
    output [63:0] load_rdata,

    input         fetch_req,
    input         fetch_bank,
    input  [3:0]  fetch_layer,
    input  [4:0]  fetch_slot,
    output [63:0] fetch_rdata
);

    wire [1:0] write_macro = {wr_bank, wr_layer[0]};
    wire [1:0] load_macro = {load_bank, load_layer[0]};
    wire [1:0] fetch_macro = {fetch_bank, fetch_layer[0]};

    wire [7:0] write_address = {wr_layer[3:1], wr_slot};
    wire [7:0] load_address = {load_layer[3:1], load_slot};
    wire [7:0] fetch_address = {fetch_layer[3:1], fetch_slot};

    // One write data register serves all four macros.
    reg [63:0] write_data_q;

    always @(posedge clk) begin
        write_data_q <= wr_data;
    end

    wire [4*64-1:0] read_q;

    genvar m;
    generate
        for (m = 0; m < 4; m = m + 1) begin : g_macro
            wire write_hit = wr_en && (write_macro == m);
            wire load_hit = load_req && (load_macro == m);
            wire fetch_hit = fetch_req && (fetch_macro == m);

            // macro pin registers
            reg       enable_q;
            reg       write_q;
            reg [7:0] address_q;

            always @(posedge clk) begin
                if (!rst_n) begin
                    enable_q <= 1'b0;
                    write_q <= 1'b0;
                end else begin
                    enable_q <= write_hit || load_hit || fetch_hit;
                    write_q <= write_hit;
                end
            end

            always @(posedge clk) begin
                if (write_hit)
                    address_q <= write_address;
                else if (load_hit)
                    address_q <= load_address;
                else
                    address_q <= fetch_address;
            end

            wire [63:0] read_data;

            sram_256x64 u_sram (
                .clk          (clk),
                .chip_enable  (enable_q),
                .write_enable (write_q),
                .address      (address_q),
                .write_data   (write_data_q),
                .read_data    (read_data)
            );

            // read data register
            reg [63:0] data_q;

            always @(posedge clk) begin
                data_q <= read_data;
            end

            assign read_q[m*64 +: 64] = data_q;
        end
    endgenerate

    // Each requester's macro number follows its read to the data register.
    reg [1:0] load_macro_1;
    reg [1:0] load_macro_2;
    reg [1:0] load_macro_3;
    reg [1:0] fetch_macro_1;
    reg [1:0] fetch_macro_2;
    reg [1:0] fetch_macro_3;

    always @(posedge clk) begin
        load_macro_1 <= load_macro;
        load_macro_2 <= load_macro_1;
        load_macro_3 <= load_macro_2;
        fetch_macro_1 <= fetch_macro;
        fetch_macro_2 <= fetch_macro_1;
        fetch_macro_3 <= fetch_macro_2;
    end

    assign load_rdata = read_q[load_macro_3*64 +: 64];
    assign fetch_rdata = read_q[fetch_macro_3*64 +: 64];

endmodule
