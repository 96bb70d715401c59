#!/bin/bash
# Usage: tools/prove_pair_mutant.sh NUMBER [FOLDER] [SECONDS]
#
# Proves one surviving mutant of the track_pair draw against the frozen RTL with eqcheck.
# NUMBER is the mutant's number in mutants.csv of signoff/track_pair.toml's default draw.
# The mutant is written by hand into a copy of the RTL under FOLDER (build/mutant_proof by
# default), synthesized by gatesyn, and proved against gatesyn's reference of the unit.
# Exit 0 only on a proof.
set -euo pipefail

number=$1
folder=${2:-build/mutant_proof}
seconds=${3:-600}
root=$(cd "$(dirname "$0")/.." && pwd)

PDK_ROOT=${PDK_ROOT:-/opt/pdk}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# UNIT AND MUTATION
# The three channel mutants sit in one instance, so that instance takes a renamed copy.
top=track_pair
case $number in
    21|22|28)
        top=track_channel
        ;;
    91|96|105)
        ;;
    97)
        top=pair_bus
        ;;
    *)
        echo "mutant $number is not one of 21 22 28 91 96 97 105" >&2
        exit 4
        ;;
esac

mkdir -p "$folder"
work=$(cd "$folder" && pwd)/$number
rm -rf "$work"
mkdir -p "$work/golden" "$work/mutant"
cd "$root"
cp rtl/clock_gate.sv rtl/ram_256x32.sv rtl/code_port.sv rtl/pair_bus.sv rtl/track_channel.sv \
    rtl/track_pair.sv "$work/golden/"
cp "$work"/golden/*.sv "$work/mutant/"

python3 - "$work/mutant" "$number" <<'EOF'
import pathlib
import sys

folder = pathlib.Path(sys.argv[1])
number = sys.argv[2]


def change(name, old, new):
    path = folder / name
    text = path.read_text()
    if text.count(old) != 1:
        sys.exit(f"{name}: the text to change is not found once")
    path.write_text(text.replace(old, new))


if number == "21":
    change("track_channel.sv", "        end else if (fetch_valid) begin\n",
           "        end else if (fetch_valid) begin\n            next_ready <= 1'b1;\n")
elif number == "22":
    change("track_channel.sv", "            mix_epoch <= 1'b0;\n", "")
    change("track_channel.sv", "            mix_epoch <= epoch_sample;\n", "")
    change("track_channel.sv", "    // PRODUCT REGISTER (CYCLE 4)\n",
           "    always_ff @(posedge clk) begin\n        mix_epoch <= epoch_sample;\n    end\n\n"
           "    // PRODUCT REGISTER (CYCLE 4)\n")
elif number == "28":
    change("track_channel.sv", "                window_prev <= fetch_data;\n",
           "                window_prev <= fetch_data ^ 32'h0008_0000;\n")
elif number == "91":
    change("code_port.sv", "assign fetch_valid[0] = returning_valid && !returning_channel;",
           "assign fetch_valid[0] = 1'b1 && !returning_channel;")
elif number == "96":
    change("code_port.sv", "(bus_grant && !bus_write)", "(bus_grant && 1'b1)")
elif number == "97":
    change("pair_bus.sv", "            bus_ack       <= 1'b0;\n", "")
    change("pair_bus.sv", "            bus_ack       <= ack_d;\n", "")
    change("pair_bus.sv", "    // EPOCH EVENTS\n",
           "    always_ff @(posedge clk) begin\n        bus_ack <= ack_d;\n    end\n\n    // EPOCH EVENTS\n")
elif number == "105":
    change("pair_bus.sv", "assign code_req    = code_wanted || chip_loading || chip_write;",
           "assign code_req    = 1'b1 || chip_write;")
EOF

case $top in
    track_pair)
        sources="clock_gate.sv ram_256x32.sv code_port.sv pair_bus.sv track_channel.sv track_pair.sv"
        ;;
    track_channel)
        sources="clock_gate.sv track_channel.sv"
        ;;
    pair_bus)
        sources="pair_bus.sv"
        ;;
esac

# REFERENCE AND MUTANT NETLIST
# The code memory is built from the kit's functional model, because the mutants of the port
# differ only in memory reads that no output should take.
cd "$work"
gatesyn ref --top $top --lib "$liberty" -D FUNCTIONAL --findings golden/findings.txt \
    -o golden/reference.v $(printf 'golden/%s ' $sources) $models > reference.log 2>&1
gatesyn --top $top --lib "$liberty" -D FUNCTIONAL --effort 0 --threads 4 --mem-max-bits 10000 \
    --registers keep -o mutant/netlist.v $(printf 'mutant/%s ' $sources) $models > synthesis.log 2>&1

# PROOF
constants="scan_en: 0"
[ $top = track_channel ] && constants="test_enable: 0"
cat > job.yaml <<EOF
input_paths:
  - ['golden/reference.v', 'golden/reference.v.boxes']
  - ['mutant/netlist.v', 'golden/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$liberty']
mode: reset
reset: {rst_n: 0}
reset_cycles: 2
golden_x: free
coarse_cells: true
clock: ['clk']
threads: 4
budget_wall_s: $seconds
report_json: 'report.json'
log_file: 'eqcheck.log'
trace_vcd: 'difference.vcd'
EOF
[ $top = pair_bus ] || echo "constants: {$constants}" >> job.yaml

status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h -E "diagnosis|Verdict" eqcheck.log | sed 's/^\[[^]]*\] //' | tail -n 6
exit $status
