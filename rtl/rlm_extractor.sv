// Short return-link message assembly, beacon identifier compare and readout.
module rlm_extractor (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        page_good,
    input  logic [21:0] sar,
    input  logic        page_bad,
    input  logic [59:0] beacon_id,
    input  logic [2:0]  msg_index,
    output logic [31:0] msg_data,
    output logic        msg_ready,
    output logic        id_mismatch
);

    logic        gated_clk;              // message store
    logic        gate_enable;
    logic        assembly_clk;
    logic        page_clk;
    logic        page_enable;
    logic        report_clk;
    logic        report_enable;
    logic [1:0]  pages;                  // pages of the open message, 0 = none open
    logic [79:0] assembly;
    logic        complete;
    logic [79:0] message;
    logic [7:0]  message_count;
    logic        start_bit;
    logic        take_page;
    logic        unused_long_flag;
    logic        identifier_match;

    // ASSEMBLY
    // Twenty bits shift in per page, so after four pages the first bit sits in bit 79.
    assign start_bit = sar[21];

    // The long-message flag is not honoured, so a flagged page is assembled like any other.
    assign unused_long_flag = sar[20];
    assign take_page = page_good & (start_bit | (pages != 2'd0));

    assign page_enable = page_bad | take_page;

    clock_gate u_page_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (page_enable),
        .test_enable (scan_en),
        .gclk        (page_clk)
    );

    always_ff @(posedge page_clk or negedge rst_n) begin
        if (!rst_n) begin
            pages <= '0;
        end else if (page_bad) begin
            pages <= '0;
        end else if (start_bit) begin
            pages <= 2'd1;
        end else begin
            pages <= pages + 2'd1;
        end
    end

    clock_gate u_assembly_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (take_page),
        .test_enable (scan_en),
        .gclk        (assembly_clk)
    );

    always_ff @(posedge assembly_clk or negedge rst_n) begin
        if (!rst_n) begin
            assembly <= '0;
        end else begin
            assembly <= {assembly[59:0], sar[19:0]};
        end
    end

    // IDENTIFIER COMPARE AND STORE
    assign identifier_match = assembly[79:20] == beacon_id;

    // REPORTS
    // These load their next value on every edge. A report follows only a page, and the gate stays
    // open while any of them is set.
    assign report_enable = page_good | complete | msg_ready | id_mismatch;

    clock_gate u_report_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (report_enable),
        .test_enable (scan_en),
        .gclk        (report_clk)
    );

    always_ff @(posedge report_clk or negedge rst_n) begin
        if (!rst_n) begin
            complete    <= 1'b0;
            msg_ready   <= 1'b0;
            id_mismatch <= 1'b0;
        end else begin
            complete    <= take_page & (pages == 2'd3) & ~start_bit;
            msg_ready   <= complete & identifier_match;
            id_mismatch <= complete & ~identifier_match;
        end
    end

    // The stored message and its count have their own gate, which the late change's registers
    // of the stored message join.
    assign gate_enable = complete & identifier_match;

    clock_gate u_clock_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gclk        (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            message       <= '0;
            message_count <= '0;
        end else begin
            message       <= assembly;
            message_count <= message_count + 8'd1;
        end
    end

    // READOUT
    always_comb begin
        case (msg_index)
            3'd0:    msg_data = message[31:0];
            3'd1:    msg_data = message[63:32];
            3'd2:    msg_data = {16'd0, message[79:64]};
            3'd3:    msg_data = {24'd0, message_count};
            default: msg_data = '0;
        endcase
    end

endmodule
