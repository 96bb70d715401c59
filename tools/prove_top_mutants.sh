#!/bin/sh
# Proves mutants of single units equal to the unit as written, from the reset on.
# Usage, from the repository root after make eco-copy, which writes the ECO revision's RTL:
#   sh tools/prove_top_mutants.sh OUT_FOLDER [THREADS]
# Each proof writes OUT_FOLDER/<name>/ and ends with the verdict line of eqcheck.
set -e

OUT=${1:?an output folder}
THREADS=${2:-4}
ROOT=$(pwd)
LIB=$(realpath "${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
mkdir -p "$OUT"
OUT=$(realpath "$OUT")

. "$ROOT/tools/prove_common.sh"

# MUTANTS
# Each edit takes a register out of its unit's reset and loads it, as before, in a block of its
# own, which is the mutant that the sign-off command names "never reset".
failed=0

prove divider_multiplying loop_divider rtl/loop_divider.sv '
s = s.replace("""            remaining   <= '"'"'0;
            multiplying <= 1'"'"'b0;
""", """            remaining   <= '"'"'0;
""")
s = s.replace("""        end else if (start) begin
            multiplying <= multiply;
""", """        end else if (start) begin
""")
s = s.replace("""    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            work """, """    always_ff @(posedge clk) begin
        if (start) begin
            multiplying <= multiply;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            work """)' || failed=1

prove extractor_assembly rlm_extractor rtl/rlm_extractor.sv '
s = s.replace("""            pages    <= '"'"'0;
            assembly <= '"'"'0;
""", """            pages    <= '"'"'0;
""")
s = s.replace("""            if (take_page) begin
                assembly <= {assembly[59:0], sar[19:0]};
            end
""", "")
s = s.replace("""    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            pages """, """    always_ff @(posedge gated_clk) begin
        if (take_page) begin
            assembly <= {assembly[59:0], sar[19:0]};
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            pages """)' rtl/clock_gate.sv || failed=1

# The ECO revision's extractor: its clock gate enabled in every cycle, and its mismatch pulse
# out of the reset.
prove eco_extractor_gate rlm_extractor build/eco/rtl/rlm_extractor.sv '
s = s.replace("assign gate_enable = page_good | page_bad |", "assign gate_enable = page_good | 1'"'"'b1 |")' rtl/clock_gate.sv || failed=1

prove eco_extractor_mismatch rlm_extractor build/eco/rtl/rlm_extractor.sv '
s = s.replace("""            id_mismatch   <= 1'"'"'b0;
""", "")
s = s.replace("""            id_mismatch <= complete & ~identifier_match;
""", "")
s = s.replace("""    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            message """, """    always_ff @(posedge gated_clk) begin
        id_mismatch <= complete & ~identifier_match;
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            message """)' rtl/clock_gate.sv || failed=1

exit $failed
