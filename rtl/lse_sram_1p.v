module lse_sram_1p (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         ce,
    input         we,
    input  [7:0]  addr,
    input  [63:0] wdata,
    output [63:0] rdata,
    input         bist_en,
    input         bist_we,
    input  [7:0]  bist_addr,
    input  [63:0] bist_wdata
);

    // bist mux
    wire        chip_enable  = bist_en | ce;
    wire        write_enable = bist_en ? bist_we : we;
    wire [7:0]  address      = bist_en ? bist_addr : addr;
    wire [63:0] write_data   = bist_en ? bist_wdata : wdata;

    wire ram_clk;

    lse_clock_gate u_gate (
        .clk    (clk),
        .enable (chip_enable),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .gclk   (ram_clk)
    );

    fakeram_256x64 u_ram (
        .clk    (ram_clk),
        .ce_in  (chip_enable),
        .we_in  (write_enable),
        .addr_in(address),
        .wd_in  (write_data),
        .rd_out (rdata)
    );

endmodule
