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

# $1 proof name, $2 top module, $3 RTL file, $4 Python edit of the text in s, $5.. more sources
prove() {
    name=$1
    top=$2
    file=$3
    edit=$4
    shift 4
    dir="$OUT/$name"
    rm -rf "$dir"
    mkdir -p "$dir/in"
    cp "$ROOT/$file" "$dir/in/golden.sv"
    for extra in "$@"; do
        cp "$ROOT/$extra" "$dir/in/"
    done
    python3 -c "import sys
s = open(sys.argv[1]).read()
$edit
open(sys.argv[2], 'w').write(s)" "$dir/in/golden.sv" "$dir/in/mutant.sv"
    if cmp -s "$dir/in/golden.sv" "$dir/in/mutant.sv"; then
        echo "$name: the edit changed nothing"
        exit 1
    fi
    extras=""
    for extra in "$@"; do
        extras="$extras in/$(basename "$extra")"
    done

    cd "$dir"
    gatesyn ref --top "$top" --lib "$LIB" --findings in/findings.txt -o in/reference.v in/golden.sv $extras \
        > reference.log 2>&1
    gatesyn --top "$top" --lib "$LIB" --same-polarity --stages in/stages -o in/mutant.v in/mutant.sv $extras \
        > mutant.log 2>&1
    cat > in/job.yaml <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/mutant.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$LIB']
mode: reset
reset: {rst_n: 0}
reset_cycles: 2
golden_x: free
coarse_cells: true
clock: ['clk']
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 900
report_json: 'in/report.json'
log_file: 'in/eqcheck.log'
EOF
    status=0
    eqcheck --config in/job.yaml > eqcheck.log 2>&1 || status=$?
    echo "$name: $(grep -h 'Verdict' eqcheck.log | sed 's/^.*Verdict/Verdict/')"
    cd "$ROOT"
    return $status
}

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
