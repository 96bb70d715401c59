// I/NAV symbol path: page sync, deinterleaver, Viterbi decoder and CRC-24Q page check.
module symbol_path (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        sym_valid,
    input  logic [20:0] sym_value,
    input  logic [4:0]  sym_shift,
    input  logic        test_feed,
    input  logic        fifo_valid,
    input  logic [3:0]  fifo_data,
    input  logic        sync_clear,
    input  logic [3:0]  sync_fail_limit,
    output logic        page_good,
    output logic [21:0] sar,
    output logic        page_bad,
    output logic        sync,
    input  logic        scan_en
);

    logic        clear;
    logic        symbol_valid;
    logic [3:0]  symbol;
    logic        loss;
    logic        write_valid;
    logic        write_bank;
    logic [4:0]  write_column;
    logic [2:0]  write_row;
    logic [3:0]  write_symbol;
    logic        part_done;
    logic        part_bank;
    logic        read_valid;
    logic        read_bank;
    logic [4:0]  read_column;
    logic [31:0] read_data;
    logic        a_men;
    logic        a_wen;
    logic        a_ren;
    logic [7:0]  a_addr;
    logic [31:0] a_din;
    logic [31:0] a_bm;
    logic [31:0] a_dout;
    logic        b_men;
    logic        b_wen;
    logic        b_ren;
    logic [7:0]  b_addr;
    logic [31:0] b_din;
    logic [31:0] b_bm;
    logic [31:0] b_dout;
    logic        survivor_men;
    logic        survivor_wen;
    logic        survivor_ren;
    logic [7:0]  survivor_addr;
    logic [63:0] survivor_din;
    logic [63:0] survivor_bm;
    logic [63:0] survivor_dout;
    logic        bit_valid;
    logic        bit_value;
    logic        decoded;

    // SYNC CLEAR
    // Registered once here, because it fans out to most of the control state.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear <= 1'b0;
        end else begin
            clear <= sync_clear;
        end
    end

    // SOFT SYMBOLS
    soft_symbol u_soft_symbol (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .flush        (clear),
        .sym_valid    (sym_valid),
        .sym_value    (sym_value),
        .sym_shift    (sym_shift),
        .test_feed    (test_feed),
        .fifo_valid   (fifo_valid),
        .fifo_data    (fifo_data),
        .symbol_valid (symbol_valid),
        .symbol       (symbol)
    );

    // PAGE SYNC
    page_sync u_page_sync (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .sync_clear   (clear),
        .symbol_valid (symbol_valid),
        .symbol       (symbol),
        .loss         (loss),
        .sync         (sync),
        .write_valid  (write_valid),
        .write_bank   (write_bank),
        .write_column (write_column),
        .write_row    (write_row),
        .write_symbol (write_symbol),
        .part_done    (part_done),
        .part_bank    (part_bank)
    );

    // DEINTERLEAVER
    deinterleaver u_deinterleaver (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .write_valid  (write_valid),
        .write_bank   (write_bank),
        .write_column (write_column),
        .write_row    (write_row),
        .write_symbol (write_symbol),
        .read_valid   (read_valid),
        .read_bank    (read_bank),
        .read_column  (read_column),
        .read_data    (read_data),
        .a_men        (a_men),
        .a_wen        (a_wen),
        .a_ren        (a_ren),
        .a_addr       (a_addr),
        .a_din        (a_din),
        .a_bm         (a_bm),
        .a_dout       (a_dout),
        .b_men        (b_men),
        .b_wen        (b_wen),
        .b_ren        (b_ren),
        .b_addr       (b_addr),
        .b_din        (b_din),
        .b_bm         (b_bm),
        .b_dout       (b_dout)
    );

    ram_256x32 u_deint_a (
        .clk  (clk),
        .men  (a_men),
        .wen  (a_wen),
        .ren  (a_ren),
        .addr (a_addr),
        .din  (a_din),
        .bm   (a_bm),
        .dout (a_dout)
    );

    ram_256x32 u_deint_b (
        .clk  (clk),
        .men  (b_men),
        .wen  (b_wen),
        .ren  (b_ren),
        .addr (b_addr),
        .din  (b_din),
        .bm   (b_bm),
        .dout (b_dout)
    );

    // VITERBI DECODER
    viterbi_decoder u_decoder (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .abort         (clear),
        .start         (part_done),
        .start_bank    (part_bank),
        .read_valid    (read_valid),
        .read_bank     (read_bank),
        .read_column   (read_column),
        .read_data     (read_data),
        .survivor_men  (survivor_men),
        .survivor_wen  (survivor_wen),
        .survivor_ren  (survivor_ren),
        .survivor_addr (survivor_addr),
        .survivor_din  (survivor_din),
        .survivor_bm   (survivor_bm),
        .survivor_dout (survivor_dout),
        .bit_valid     (bit_valid),
        .bit_value     (bit_value),
        .done          (decoded)
    );

    ram_256x64 u_survivor (
        .clk  (clk),
        .men  (survivor_men),
        .wen  (survivor_wen),
        .ren  (survivor_ren),
        .addr (survivor_addr),
        .din  (survivor_din),
        .bm   (survivor_bm),
        .dout (survivor_dout)
    );

    // PAGE CHECK
    page_check u_page_check (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .sync_clear      (clear),
        .sync            (sync),
        .sync_fail_limit (sync_fail_limit),
        .bit_valid       (bit_valid),
        .bit_value       (bit_value),
        .part_done       (decoded),
        .page_good       (page_good),
        .page_bad        (page_bad),
        .sar             (sar),
        .loss            (loss)
    );

endmodule
