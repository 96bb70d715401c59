#!/bin/sh
# Proves that tying a clock gate's enable high leaves its unit unchanged from the reset on, for
# the gated groups whose registers keep an enable of their own.
# Usage, from the repository root:
#   sh tools/prove_gate_enables.sh OUT_FOLDER [THREADS]
# Each proof writes OUT_FOLDER/<name>/ and ends with the verdict line of eqcheck.
set -e

OUT=${1:?an output folder}
THREADS=${2:-4}
ROOT=$(pwd)
LIB=$(realpath "${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
mkdir -p "$OUT"
OUT=$(realpath "$OUT")

. "$ROOT/tools/prove_common.sh"

failed=0

# LOOP SCHEDULER
for group in pending order start; do
    prove scheduler_${group}_enable loop_scheduler rtl/loop_scheduler.sv "
s = s.replace('.enable      (${group}_enable)', '.enable      (1\'b1)')" rtl/clock_gate.sv || failed=1
done

# LOOP SEQUENCER
prove sequencer_control_enable loop_sequencer rtl/loop_sequencer.sv "
s = s.replace('.enable      (control_enable)', '.enable      (1\'b1)')" \
    rtl/clock_gate.sv rtl/loop_multiplier.sv rtl/loop_cordic.sv rtl/loop_divider.sv || failed=1

exit $failed
