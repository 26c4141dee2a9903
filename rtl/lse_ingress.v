module lse_ingress (
    input             clk,
    input             rst_n,
    input             evt_valid,
    output            evt_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    input     [159:0] evt_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input      [31:0] cfg_scrub_interval,
    input             flip_req,
    output            flip_ack,
    output reg        epoch_bit,
    input       [3:0] smp_credit,
    input       [3:0] returned,
    input             block,
    input             bist_req,
    output            slot_valid,
    output      [1:0] slot_type,
    output            slot_close,
    output            slot_kind,
    output     [29:0] slot_tag,
    output      [6:0] slot_index0,
    output      [6:0] slot_index1,
    output     [31:0] slot_stamp,
    output      [5:0] slot_service,
    output            slot_epoch,
    output            idle
);

    localparam TYPE_EVENT  = 2'd0;
    localparam TYPE_SCRUB  = 2'd1;
    localparam TYPE_MARKER = 2'd2;

    // port register, captured in every cycle and qualified by the ready of that cycle;
    // timestamp bits 47:32 are not used by the table
    reg [159:56] port_key;
    reg [39:0]   port_data;
    reg         port_valid;
    reg         port_ready;
    reg         ready;

    always @(posedge clk) begin
        port_key <= evt_data[159:56];
        port_data <= evt_data[39:0];
        port_valid <= evt_valid;
    end

    always @(posedge clk) begin
        if (!rst_n)
            port_ready <= 1'b0;
        else
            port_ready <= ready;
    end

    wire accepted = port_valid & port_ready;

    assign evt_ready = ready;

    // hash
    wire [6:0]  event_index0;
    wire [6:0]  event_index1;
    wire [29:0] event_tag;

    lse_hash u_hash (
        .event_fields(port_key),
        .event_type  (port_data[7:6]),
        .index0    (event_index0),
        .index1    (event_index1),
        .tag       (event_tag)
    );

    // slot planning
    reg plan_marker;
    reg plan_scrub;
    reg slot_marker;
    reg slot_scrub;
    reg [3:0] credit_in;

    wire [3:0] reserve = {4{slot_marker}} | ({4{accepted}} & (4'b0001 << port_data[5:4]));
    wire       credit_ok;
    wire       scrub_due;
    wire [6:0] scrub_row;
    wire [31:0] now;

    lse_credit u_credit (
        .clk      (clk),
        .rst_n    (rst_n),
        .credit   (credit_in),
        .reserve  (reserve),
        .returned (returned),
        .offered  (ready | plan_marker),
        .available(credit_ok)
    );

    wire open         = ~block & ~bist_req;
    wire marker_next  = open & flip_req & ~plan_marker & ~slot_marker & credit_ok;
    wire scrub_next   = open & scrub_due & ~marker_next & ~plan_scrub & ~slot_scrub;
    wire ready_next   = open & credit_ok & ~marker_next & ~scrub_next;

    always @(posedge clk) begin
        if (!rst_n) begin
            ready <= 1'b0;
            plan_marker <= 1'b0;
            plan_scrub <= 1'b0;
            slot_marker <= 1'b0;
            slot_scrub <= 1'b0;
            credit_in <= 4'd0;
            epoch_bit <= 1'b0;
        end else begin
            ready <= ready_next;
            plan_marker <= marker_next;
            plan_scrub <= scrub_next;
            slot_marker <= plan_marker;
            slot_scrub <= plan_scrub;
            credit_in <= smp_credit;
            epoch_bit <= epoch_bit ^ plan_marker;
        end
    end

    assign flip_ack = slot_marker;

    lse_scrub u_scrub (
        .clk       (clk),
        .rst_n     (rst_n),
        .load      (accepted),
        .load_stamp(port_data[39:8]),
        .interval  (cfg_scrub_interval),
        .plan      (scrub_next),
        .taken     (slot_scrub),
        .due       (scrub_due),
        .row       (scrub_row),
        .now       (now)
    );

    // slot contents
    assign slot_valid   = accepted | slot_marker | slot_scrub;
    assign slot_type    = slot_marker ? TYPE_MARKER : (slot_scrub ? TYPE_SCRUB : TYPE_EVENT);
    assign slot_close   = port_data[6] & accepted;
    assign slot_kind    = port_data[7] & accepted;
    assign slot_tag     = event_tag;
    assign slot_index0  = slot_scrub ? scrub_row : event_index0;
    assign slot_index1  = slot_scrub ? scrub_row : event_index1;
    assign slot_stamp   = slot_scrub ? now : port_data[39:8];
    assign slot_service = port_data[5:0];
    assign slot_epoch   = epoch_bit;

    assign idle = ~ready & ~port_ready & ~plan_marker & ~plan_scrub & ~slot_marker & ~slot_scrub;

endmodule
