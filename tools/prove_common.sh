# Sourced by the proof scripts: proves a copy of one unit, edited by a line of
# Python, equal to the unit as written, from the reset on. OUT, THREADS, ROOT
# and LIB come from the caller.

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
