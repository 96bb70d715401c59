// I/NAV page sync search and page-part framing into the deinterleaver.
module page_sync (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_en,
    input  logic       sync_clear,
    input  logic       symbol_valid,
    input  logic [3:0] symbol,
    input  logic       loss,
    output logic       sync,
    output logic       write_valid,
    output logic       write_bank,
    output logic [4:0] write_column,
    output logic [2:0] write_row,
    output logic [3:0] write_symbol,
    output logic       part_done,
    output logic       part_bank
);

    localparam logic [9:0] PATTERN      = 10'b0101100000;
    localparam int         HISTORY      = 259;
    localparam int         PART_SYMBOLS = 250;
    localparam int         DATA_SYMBOLS = 240;

    logic [HISTORY-1:0] history;          // hard decisions, newest in bit 0
    logic [8:0]         fill;             // symbols in history, saturates at 259
    logic               invert;
    logic [7:0]         position;         // 0..239 data, 240..249 sync pattern
    logic [4:0]         column;
    logic [2:0]         row;
    logic               bank;
    logic               loss_pending;

    logic [3:0] history_clk;              // one gate per quarter of the history
    logic       fill_clk;
    logic       position_clk;
    logic       column_clk;
    logic       write_clk;
    logic       fill_enable;
    logic       position_enable;
    logic       column_enable;
    logic       take;
    logic       hard;
    logic [9:0] new_window;
    logic [9:0] old_window;
    logic       found_normal;
    logic       found_inverse;
    logic       declare;
    logic       data_symbol;
    logic       part_end;

    // SEARCH
    assign take          = symbol_valid & ~sync_clear;
    assign hard          = symbol[3];
    assign new_window    = {history[8:0], hard};
    assign old_window    = history[HISTORY-1:HISTORY-10];
    assign found_normal  = (new_window == PATTERN) & (old_window == PATTERN);
    assign found_inverse = (new_window == ~PATTERN) & (old_window == ~PATTERN);
    assign declare       = take & ~sync & (fill == 9'(HISTORY)) & (found_normal | found_inverse);

    // HISTORY
    // The 259 registers spread far in placement, so each quarter has its own gate, which the
    // layout places among them. The quarters shift into each other, so all four gates must keep
    // the same enable. The history is never cleared with the search, because fill hides what is
    // stale.
    clock_gate u_history_gate_0 (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (symbol_valid),
        .test_enable (scan_en),
        .gclk        (history_clk[0])
    );

    clock_gate u_history_gate_1 (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (symbol_valid),
        .test_enable (scan_en),
        .gclk        (history_clk[1])
    );

    clock_gate u_history_gate_2 (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (symbol_valid),
        .test_enable (scan_en),
        .gclk        (history_clk[2])
    );

    clock_gate u_history_gate_3 (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (symbol_valid),
        .test_enable (scan_en),
        .gclk        (history_clk[3])
    );

    always_ff @(posedge history_clk[0] or negedge rst_n) begin
        if (!rst_n) begin
            history[64:0] <= '0;
        end else begin
            history[64:0] <= {history[63:0], hard};
        end
    end

    always_ff @(posedge history_clk[1] or negedge rst_n) begin
        if (!rst_n) begin
            history[129:65] <= '0;
        end else begin
            history[129:65] <= history[128:64];
        end
    end

    always_ff @(posedge history_clk[2] or negedge rst_n) begin
        if (!rst_n) begin
            history[194:130] <= '0;
        end else begin
            history[194:130] <= history[193:129];
        end
    end

    always_ff @(posedge history_clk[3] or negedge rst_n) begin
        if (!rst_n) begin
            history[258:195] <= '0;
        end else begin
            history[258:195] <= history[257:194];
        end
    end

    // FILL
    assign fill_enable = sync_clear | (symbol_valid & (fill != 9'(HISTORY)));

    clock_gate u_fill_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (fill_enable),
        .test_enable (scan_en),
        .gclk        (fill_clk)
    );

    always_ff @(posedge fill_clk or negedge rst_n) begin
        if (!rst_n) begin
            fill <= '0;
        end else if (sync_clear) begin
            fill <= '0;
        end else begin
            fill <= fill + 9'd1;
        end
    end

    // FRAMING
    assign data_symbol = take & sync & (position < 8'(DATA_SYMBOLS));
    assign part_end    = take & sync & (position == 8'(DATA_SYMBOLS - 1));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sync         <= 1'b0;
            invert       <= 1'b0;
            bank         <= 1'b0;
            loss_pending <= 1'b0;
        end else if (sync_clear) begin
            sync         <= 1'b0;
            invert       <= 1'b0;
            loss_pending <= 1'b0;
        end else begin
            if (declare) begin
                sync   <= 1'b1;
                invert <= found_inverse;
                bank   <= 1'b0;
            end

            // A loss takes effect at the next part boundary and that part is never decoded.
            if (part_end) begin
                bank <= ~bank;
                if (loss_pending) begin
                    sync   <= 1'b0;
                    invert <= 1'b0;
                end
            end

            if (part_end) begin
                loss_pending <= 1'b0;
            end else if (loss && sync) begin
                loss_pending <= 1'b1;
            end
        end
    end

    assign position_enable = declare | (take & sync);

    clock_gate u_position_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (position_enable),
        .test_enable (scan_en),
        .gclk        (position_clk)
    );

    always_ff @(posedge position_clk or negedge rst_n) begin
        if (!rst_n) begin
            position <= '0;
        end else if (declare || position == 8'(PART_SYMBOLS - 1)) begin
            position <= '0;
        end else begin
            position <= position + 8'd1;
        end
    end

    assign column_enable = declare | data_symbol;

    clock_gate u_column_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (column_enable),
        .test_enable (scan_en),
        .gclk        (column_clk)
    );

    always_ff @(posedge column_clk or negedge rst_n) begin
        if (!rst_n) begin
            column <= '0;
            row    <= '0;
        end else if (declare) begin
            column <= '0;
            row    <= '0;
        end else if (column == 5'd29) begin
            column <= '0;
            row    <= row + 3'd1;
        end else begin
            column <= column + 5'd1;
        end
    end

    // DEINTERLEAVER WRITE AND DECODER START
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
            part_done   <= 1'b0;
            part_bank   <= 1'b0;
        end else begin
            write_valid <= data_symbol;
            part_done   <= part_end & ~loss_pending;
            if (part_end) begin
                part_bank <= bank;
            end
        end
    end

    clock_gate u_write_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (data_symbol),
        .test_enable (scan_en),
        .gclk        (write_clk)
    );

    always_ff @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_bank   <= 1'b0;
            write_column <= '0;
            write_row    <= '0;
            write_symbol <= '0;
        end else begin
            write_bank   <= bank;
            write_column <= column;
            write_row    <= row;
            write_symbol <= invert ? ~symbol : symbol;
        end
    end

endmodule
