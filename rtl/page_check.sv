// Even-part buffer, CRC-24Q check and page reports of the symbol path.
module page_check (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        sync_clear,
    input  logic        sync,
    input  logic [3:0]  sync_fail_limit,
    input  logic        bit_valid,
    input  logic        bit_value,
    input  logic        part_done,
    output logic        page_good,
    output logic        page_bad,
    output logic [21:0] sar,
    output logic        loss
);

    typedef enum logic [1:0] {
        IDLE,
        CRC_EVEN,
        CRC_ODD,
        FINISH
    } check_state_t;

    check_state_t state;
    logic [119:0] part;                  // decoded part, bit 1 in bit 119
    logic [113:0] even;                  // held even part, bit 1 in bit 113
    logic         even_held;
    logic [6:0]   count;
    logic [3:0]   failures;
    logic         crc_clear;
    logic         crc_enable;
    logic         crc_data;
    logic [23:0]  crc;
    logic         odd_part;
    logic         crc_pass;
    logic         alert;
    logic         orphan;
    logic         fail;
    logic         pass;
    logic         limit_reached;
    logic         even_load;
    logic         crc_start;
    logic         part_clk;
    logic         even_clk;
    logic         count_clk;
    logic         failure_clk;
    logic         part_enable;
    logic         even_enable;
    logic         count_enable;
    logic         failure_enable;

    // DECODED BITS
    // Traceback delivers the last bit first, so shifting in from the top leaves bit 1 in bit 119.
    // For the CRC both buffers rotate, and after 82 turns the odd part's CRC sits in bits 119:96
    // and its SAR field in bits 23:2.
    assign part_enable = bit_valid | (state == CRC_ODD);

    clock_gate u_part_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (part_enable),
        .test_enable (scan_en),
        .gclk        (part_clk)
    );

    always_ff @(posedge part_clk or negedge rst_n) begin
        if (!rst_n) begin
            part <= '0;
        end else if (bit_valid) begin
            part <= {bit_value, part[119:1]};
        end else begin
            part <= {part[118:0], part[119]};
        end
    end

    assign even_load   = part_done & ~part[119];
    assign even_enable = even_load | (state == CRC_EVEN);

    clock_gate u_even_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (even_enable),
        .test_enable (scan_en),
        .gclk        (even_clk)
    );

    always_ff @(posedge even_clk or negedge rst_n) begin
        if (!rst_n) begin
            even <= '0;
        end else if (even_load) begin
            even <= part[119:6];
        end else begin
            even <= {even[112:0], even[113]};
        end
    end

    // CRC SEQUENCE
    assign odd_part   = part[119];
    assign crc_clear  = part_done;
    assign crc_enable = (state == CRC_EVEN) | (state == CRC_ODD);
    assign crc_data   = (state == CRC_EVEN) ? even[113] : part[119];

    crc24q u_crc (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .clear   (crc_clear),
        .enable  (crc_enable),
        .data    (crc_data),
        .crc     (crc)
    );

    assign crc_start = part_done & odd_part & even_held;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
        end else if (sync_clear) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (crc_start) begin
                        state <= CRC_EVEN;
                    end
                end
                CRC_EVEN: begin
                    if (count == 7'd0) begin
                        state <= CRC_ODD;
                    end
                end
                CRC_ODD: begin
                    if (count == 7'd0) begin
                        state <= FINISH;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    assign count_enable = ~sync_clear & (((state == IDLE) & crc_start) | (state == CRC_EVEN) |
                                         (state == CRC_ODD));

    clock_gate u_count_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (count_enable),
        .test_enable (scan_en),
        .gclk        (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= '0;
        end else if (state == IDLE) begin
            count <= 7'd113;
        end else if (state == CRC_EVEN && count == 7'd0) begin
            count <= 7'd81;
        end else begin
            count <= count - 7'd1;
        end
    end

    // RESULTS
    // An odd part without its even part is reported but not counted. Sync is often found again
    // on an odd part after a loss, and counting it would lose sync again at a low limit.
    assign crc_pass = crc == part[119:96];
    assign alert    = even[112] | part[80];
    assign pass     = (state == FINISH) & crc_pass;
    assign orphan   = part_done & odd_part & ~even_held;
    assign fail     = ((state == FINISH) & ~crc_pass) | (part_done & ~odd_part & even_held);

    assign limit_reached = ({1'b0, failures} + 5'd1) >= {1'b0, sync_fail_limit};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            even_held <= 1'b0;
            loss      <= 1'b0;
        end else if (sync_clear) begin
            even_held <= 1'b0;
            loss      <= 1'b0;
        end else begin
            loss <= fail & limit_reached;
            if (fail && limit_reached) begin
                even_held <= 1'b0;
            end else if (part_done) begin
                even_held <= ~odd_part;
            end
        end
    end

    assign failure_enable = sync_clear | fail | pass;

    clock_gate u_failure_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (failure_enable),
        .test_enable (scan_en),
        .gclk        (failure_clk)
    );

    always_ff @(posedge failure_clk or negedge rst_n) begin
        if (!rst_n) begin
            failures <= '0;
        end else if (sync_clear || !fail || limit_reached) begin
            failures <= '0;
        end else begin
            failures <= failures + 4'd1;
        end
    end

    // The extractor learns of a sync_clear only through page_bad. The SAR register keeps its
    // own enable on the free-running clock, because the late change's layout step finds sar[21]
    // as an enabled flop and builds the restored sar[20] beside it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            page_good <= 1'b0;
            page_bad  <= 1'b0;
            sar       <= '0;
        end else if (sync_clear) begin
            page_good <= 1'b0;
            page_bad  <= sync;
        end else begin
            page_good <= pass & ~alert;
            page_bad  <= fail | orphan | (pass & alert);
            if (pass && !alert) begin
                sar <= part[23:2];
            end
        end
    end

endmodule
