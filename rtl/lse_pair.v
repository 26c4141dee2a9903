module lse_pair (
    input              clk,
    input              rst_n,
    input              scan_en,
    input              d_event,
    input              d_sample,
    input              d_marker,
    input        [1:0] d_slice,
    input              d_kind,
    input        [3:0] d_service,
    input              d_epoch,
    input       [31:0] d_stamp,
    input       [31:0] d_opened,
    input              d_duplicate,
    input              d_drop,
    input              d_unmatched,
    input        [4:0] d_reclaim,
    input              d_displace,
    output reg   [3:0] smp_valid,
    output     [155:0] smp_data,
    output reg         st_marker,
    output reg         st_event,
    output reg         st_sample,
    output reg         st_duplicate,
    output reg         st_drop,
    output reg         st_unmatched,
    output reg   [4:0] st_reclaim,
    output reg         st_displace
);

    wire [31:0] latency = d_stamp - d_opened;
    wire [38:0] sample  = d_marker ? {1'b1, d_epoch, 37'd0} : {1'b0, d_epoch, d_kind, d_service, latency};
    wire [3:0]  target  = {4{d_marker}} | ({4{d_sample}} & (4'd1 << d_slice));

    // sample registers, one per slice port
    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_slice
            wire       sample_clk;
            reg [38:0] data;

            lse_clock_gate u_gate (
                .clk    (clk),
                .enable (target[k]),
                .rst_n  (rst_n),
                .scan_en(scan_en),
                .gclk   (sample_clk)
            );

            always @(posedge sample_clk) begin
                data <= sample;
            end

            assign smp_data[39*k +: 39] = data;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n)
            smp_valid <= 4'd0;
        else
            smp_valid <= target;
    end

    // statistics strobes
    always @(posedge clk) begin
        if (!rst_n) begin
            st_marker <= 1'b0;
            st_event <= 1'b0;
            st_sample <= 1'b0;
            st_duplicate <= 1'b0;
            st_drop <= 1'b0;
            st_unmatched <= 1'b0;
            st_reclaim <= 5'd0;
            st_displace <= 1'b0;
        end else begin
            st_marker <= d_marker;
            st_event <= d_event;
            st_sample <= d_sample;
            st_duplicate <= d_duplicate;
            st_drop <= d_drop;
            st_unmatched <= d_unmatched;
            st_reclaim <= d_reclaim;
            st_displace <= d_displace;
        end
    end

endmodule
