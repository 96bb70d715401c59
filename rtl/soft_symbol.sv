// Soft-symbol source select and quantization of the loop engine's prompt values.
module soft_symbol (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        flush,
    input  logic        sym_valid,
    input  logic [20:0] sym_value,
    input  logic [4:0]  sym_shift,
    input  logic        test_feed,
    input  logic        fifo_valid,
    input  logic [3:0]  fifo_data,
    output logic        symbol_valid,
    output logic [3:0]  symbol
);

    logic               engine_valid;
    logic signed [20:0] engine_value;
    logic               feed_valid;
    logic [3:0]         feed_data;
    logic               shifted_valid;
    logic signed [20:0] shifted_value;
    logic               feed_valid_delayed;
    logic [3:0]         feed_data_delayed;
    logic               in_range;
    logic [3:0]         saturated;

    logic valid_clk;
    logic engine_clk;
    logic feed_clk;
    logic shift_clk;
    logic feed_delay_clk;
    logic symbol_clk;
    logic valid_enable;
    logic symbol_enable;

    // VALID PIPELINE
    // The valid bits load their next value on every edge. The gate opens while any of them or
    // their inputs is set, which covers every change.
    assign valid_enable = sym_valid | fifo_valid | engine_valid | feed_valid | shifted_valid |
                          feed_valid_delayed | symbol_valid;

    clock_gate u_valid_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (valid_enable),
        .test_enable (scan_en),
        .gclk        (valid_clk)
    );

    always_ff @(posedge valid_clk or negedge rst_n) begin
        if (!rst_n) begin
            engine_valid       <= 1'b0;
            feed_valid         <= 1'b0;
            shifted_valid      <= 1'b0;
            feed_valid_delayed <= 1'b0;
            symbol_valid       <= 1'b0;
        end else begin
            engine_valid       <= sym_valid;
            feed_valid         <= fifo_valid;
            shifted_valid      <= engine_valid & ~flush;
            feed_valid_delayed <= feed_valid & ~flush;
            symbol_valid       <= (test_feed ? feed_valid_delayed : shifted_valid) & ~flush;
        end
    end

    // INPUT REGISTERS
    clock_gate u_engine_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (sym_valid),
        .test_enable (scan_en),
        .gclk        (engine_clk)
    );

    always_ff @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            engine_value <= '0;
        end else begin
            engine_value <= sym_value;
        end
    end

    clock_gate u_feed_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (fifo_valid),
        .test_enable (scan_en),
        .gclk        (feed_clk)
    );

    always_ff @(posedge feed_clk or negedge rst_n) begin
        if (!rst_n) begin
            feed_data <= '0;
        end else begin
            feed_data <= fifo_data;
        end
    end

    // SHIFT
    clock_gate u_shift_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (engine_valid),
        .test_enable (scan_en),
        .gclk        (shift_clk)
    );

    always_ff @(posedge shift_clk or negedge rst_n) begin
        if (!rst_n) begin
            shifted_value <= '0;
        end else begin
            shifted_value <= engine_value >>> sym_shift;
        end
    end

    clock_gate u_feed_delay_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (feed_valid),
        .test_enable (scan_en),
        .gclk        (feed_delay_clk)
    );

    always_ff @(posedge feed_delay_clk or negedge rst_n) begin
        if (!rst_n) begin
            feed_data_delayed <= '0;
        end else begin
            feed_data_delayed <= feed_data;
        end
    end

    // SATURATE AND SELECT
    assign in_range  = (&shifted_value[20:3]) | ~(|shifted_value[20:3]);
    assign saturated = in_range ? shifted_value[3:0] : {shifted_value[20], {3{~shifted_value[20]}}};

    assign symbol_enable = test_feed ? feed_valid_delayed : shifted_valid;

    clock_gate u_symbol_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (symbol_enable),
        .test_enable (scan_en),
        .gclk        (symbol_clk)
    );

    always_ff @(posedge symbol_clk or negedge rst_n) begin
        if (!rst_n) begin
            symbol <= '0;
        end else if (test_feed) begin
            symbol <= feed_data_delayed;
        end else begin
            symbol <= saturated;
        end
    end

endmodule
