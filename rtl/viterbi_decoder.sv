// Viterbi decoder for one I/NAV page part, K = 7, rate 1/2, with traceback.
module viterbi_decoder (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        abort,
    input  logic        start,
    input  logic        start_bank,
    output logic        read_valid,
    output logic        read_bank,
    output logic [4:0]  read_column,
    input  logic [31:0] read_data,
    output logic        survivor_men,
    output logic        survivor_wen,
    output logic        survivor_ren,
    output logic [7:0]  survivor_addr,
    output logic [63:0] survivor_din,
    output logic [63:0] survivor_bm,
    input  logic [63:0] survivor_dout,
    output logic        bit_valid,
    output logic        bit_value,
    output logic        done
);

    localparam logic [8:0] START_METRIC = 9'd64;   // every state but 0 at the start of a part

    logic        forward;
    logic        traceback_busy;
    logic [6:0]  tick;
    logic        accept;
    logic [31:0] word;
    logic [1:0]  pair;
    logic [3:0]  first;
    logic [3:0]  second;
    logic [3:0]  first_one;
    logic [3:0]  second_one;
    logic [3:0]  first_zero;
    logic [3:0]  second_zero;
    logic [4:0]  branch [8][4];          // one copy per group of eight cells
    logic        branch_valid;
    logic [6:0]  branch_step;
    logic        metric_clk;
    logic        metric_enable;
    logic        branch_clk;
    logic        branch_enable;
    logic        word_clk;
    logic        word_enable;
    logic        tick_clk;
    logic        tick_enable;
    logic        survivor_clk;
    logic        survivor_enable;
    logic [8:0]  metric [64];
    logic [63:0] decision;
    logic [63:0] decision_word;
    logic        write_request;
    logic        traceback_start;
    logic        traceback_read;
    logic [6:0]  traceback_address;
    logic [6:0]  survivor_address;

    // FORWARD SEQUENCE
    // Tick 4c reads column c, 4c+3 loads it, 4c+4 to 4c+7 form the branch metrics of steps 4c to 4c+3.
    assign accept          = start & ~forward & ~traceback_busy;
    assign traceback_start = forward & (tick == 7'd124);

    assign tick_enable = ~abort & (accept | forward);

    clock_gate u_tick_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (tick_enable),
        .test_enable (scan_en),
        .gclk        (tick_clk)
    );

    always_ff @(posedge tick_clk or negedge rst_n) begin
        if (!rst_n) begin
            tick <= '0;
        end else if (accept) begin
            tick <= '0;
        end else begin
            tick <= tick + 7'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_bank <= 1'b0;
        end else if (accept && !abort) begin
            read_bank <= start_bank;
        end
    end

    assign read_valid  = forward & (tick[1:0] == 2'd0) & (tick < 7'd120);
    assign read_column = tick[6:2];

    assign word_enable = forward & (tick[1:0] == 2'd3) & (tick < 7'd120);

    clock_gate u_word_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (word_enable),
        .test_enable (scan_en),
        .gclk        (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
            word <= '0;
        end else begin
            word <= read_data;
        end
    end

    // BRANCH METRICS
    assign pair        = tick[1:0];
    assign first       = word[8*pair +: 4];
    assign second      = word[8*pair + 4 +: 4];
    assign first_one   = {~first[3], first[2:0]};
    assign second_one  = {~second[3], second[2:0]};
    assign first_zero  = ~first_one;
    assign second_zero = ~second_one;

    // The branch metrics and their step follow tick and word, which change only at a part start
    // and in the forward pass, so the gate opens in those cycles. The one update that it skips,
    // after the last step or an abort, is never read.
    assign branch_enable = accept | forward;

    clock_gate u_branch_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (branch_enable),
        .test_enable (scan_en),
        .gclk        (branch_clk)
    );

    always_ff @(posedge branch_clk or negedge rst_n) begin
        if (!rst_n) begin
            forward      <= 1'b0;
            branch_valid <= 1'b0;
            branch_step  <= '0;
            for (int copy = 0; copy < 8; copy++) begin
                for (int k = 0; k < 4; k++) begin
                    branch[copy][k] <= '0;
                end
            end
        end else begin
            forward      <= ~abort & (accept | (forward & ~traceback_start));
            branch_valid <= forward & ~abort & (tick >= 7'd4) & (tick < 7'd124);
            branch_step  <= tick - 7'd4;
            for (int copy = 0; copy < 8; copy++) begin
                branch[copy][0] <= {1'b0, first_zero} + {1'b0, second_zero};
                branch[copy][1] <= {1'b0, first_zero} + {1'b0, second_one};
                branch[copy][2] <= {1'b0, first_one} + {1'b0, second_zero};
                branch[copy][3] <= {1'b0, first_one} + {1'b0, second_one};
            end
        end
    end

    // ADD-COMPARE-SELECT ARRAY
    // A single branch register cannot drive all 64 cells within the step, so every four butterflies
    // (states j and j+32) read their own copy. Synthesis must keep these equal registers apart.
    assign metric_enable = accept | branch_valid;

    clock_gate u_metric_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (metric_enable),
        .test_enable (scan_en),
        .gclk        (metric_clk)
    );

    for (genvar state = 0; state < 64; state++) begin : g_acs
        localparam int         EVEN     = (state % 32) * 2;
        localparam logic [6:0] REGISTER = 7'((state / 32) * 64 + EVEN);
        localparam logic       CODE_1   = ^(REGISTER & 7'o171);
        localparam logic       CODE_2   = ~^(REGISTER & 7'o133);
        localparam int         INDEX    = {30'd0, CODE_1, CODE_2};
        localparam int         COPY     = (state % 32) / 4;

        viterbi_acs u_acs (
            .clk         (metric_clk),
            .rst_n       (rst_n),
            .load        (accept),
            .load_metric (state == 0 ? 9'd0 : START_METRIC),
            .metric_0    (metric[EVEN]),
            .metric_1    (metric[EVEN+1]),
            .branch_0    (branch[COPY][INDEX]),
            .branch_1    (branch[COPY][3-INDEX]),
            .decision    (decision[state]),
            .metric      (metric[state])
        );
    end

    always_ff @(posedge metric_clk or negedge rst_n) begin
        if (!rst_n) begin
            decision_word <= '0;
        end else begin
            decision_word <= decision;
        end
    end

    // SURVIVOR MEMORY PINS
    assign write_request = branch_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            survivor_men <= 1'b0;
            survivor_wen <= 1'b0;
            survivor_ren <= 1'b0;
        end else begin
            survivor_men <= write_request | traceback_read;
            survivor_wen <= write_request;
            survivor_ren <= traceback_read & ~write_request;
        end
    end

    assign survivor_enable = write_request | traceback_read;

    clock_gate u_survivor_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (survivor_enable),
        .test_enable (scan_en),
        .gclk        (survivor_clk)
    );

    always_ff @(posedge survivor_clk or negedge rst_n) begin
        if (!rst_n) begin
            survivor_address <= '0;
        end else if (write_request) begin
            survivor_address <= branch_step;
        end else begin
            survivor_address <= traceback_address;
        end
    end

    assign survivor_addr = {1'b0, survivor_address};
    assign survivor_din  = decision_word;
    assign survivor_bm   = '1;

    // TRACEBACK
    viterbi_traceback u_traceback (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .abort         (abort),
        .start         (traceback_start & ~abort),
        .read_request  (traceback_read),
        .read_address  (traceback_address),
        .survivor_data (survivor_dout),
        .bit_valid     (bit_valid),
        .bit_value     (bit_value),
        .done          (done)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            traceback_busy <= 1'b0;
        end else if (abort || done) begin
            traceback_busy <= 1'b0;
        end else if (traceback_start) begin
            traceback_busy <= 1'b1;
        end
    end

endmodule
