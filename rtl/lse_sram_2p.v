module lse_sram_2p (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         ren,
    input  [6:0]  raddr,
    output [63:0] rdata,
    input         wen,
    input  [6:0]  waddr,
    input  [63:0] wdata,
    input         bist_en,
    input         bist_we,
    input  [6:0]  bist_addr,
    input  [63:0] bist_wdata
);

    // bist mux
    wire        read_enable  = bist_en ? ~bist_we : ren;
    wire [6:0]  read_addr    = bist_en ? bist_addr : raddr;
    wire        write_enable = bist_en ? bist_we : wen;
    wire [6:0]  write_addr   = bist_en ? bist_addr : waddr;
    wire [63:0] write_data   = bist_en ? bist_wdata : wdata;

    // clock gates
    wire read_clk;
    wire write_clk;

    lse_clock_gate u_read_gate (
        .clk    (clk),
        .enable (read_enable),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .gclk   (read_clk)
    );

    lse_clock_gate u_write_gate (
        .clk    (clk),
        .enable (write_enable),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .gclk   (write_clk)
    );

    fakeregfile_128x64 u_ram (
        .rclk     (read_clk),
        .ren_in   (read_enable),
        .raddr_in (read_addr),
        .rdata_out(rdata),
        .wclk     (write_clk),
        .wen_in   (write_enable),
        .waddr_in (write_addr),
        .wdata_in (write_data),
        .wmask_in ({64{1'b1}})
    );

endmodule
