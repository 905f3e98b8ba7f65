#!/usr/bin/env bash
# Equivalence of the output line scheduler with its source at a reference commit
#
# Usage: tests/sched/equiv.sh [REFERENCE [SOURCE]]    (defaults be32c11 and 95be00d)
#
# SOURCE is a commit, or 'work' for the working tree. It proves the restructured adders of
# commit 95be00d equal to the scheduler of be32c11; later sources that change the cycle
# counts (the one-cycle delay of the distance's multiple) are not equal to it.
#
# Both sources keep the same registers under the same names, so Yosys's equiv_make pairs them
# and equiv_simple proves each register's next state and each output equal. The script then
# proves a copy of the source with one operand changed, and passes only if that proof fails.
# Any unproven cell, a missing source or a copy that did not change fails the script.
set -uo pipefail
cd "$(dirname "$0")/../.."

COMMIT=${1:-be32c11}
REVISION=${2:-95be00d}
FILE=rtl/top/dcr_resample_sched.sv
WORK=${SCHED_EQUIV_BUILD:-build/sched_equiv}
mkdir -p "$WORK"

if ! git show "$COMMIT:$FILE" > "$WORK/reference.sv"; then
    echo "sched equiv: no $FILE at $COMMIT"
    exit 1
fi
if [ "$REVISION" = work ]; then
    SOURCE=$FILE
else
    SOURCE=$WORK/source.sv
    if ! git show "$REVISION:$FILE" > "$SOURCE"; then
        echo "sched equiv: no $FILE at $REVISION"
        exit 1
    fi
fi

# Prove one source against the reference; returns yosys's exit code
prove() {
    local name=$1 source=$2
    cat > "$WORK/$name.ys" <<YS
read_slang $WORK/reference.sv --top dcr_resample_sched
rename dcr_resample_sched gold
design -stash gold
read_slang $source --top dcr_resample_sched
rename dcr_resample_sched gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
proc
opt_clean
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple
equiv_induct
equiv_status -assert
YS
    yosys -q -l "$WORK/$name.log" "$WORK/$name.ys" > "$WORK/$name.out" 2>&1
}

status=0
if prove current "$SOURCE"; then
    echo "sched equiv: $FILE at $REVISION equals $COMMIT: $(grep -o '[0-9]* are proven and [0-9]* are unproven' "$WORK/current.log" | tail -1)"
else
    echo "sched equiv: FAILED, $FILE at $REVISION does not equal $COMMIT (see $WORK/current.log)"
    grep -A3 "unproven" "$WORK/current.log" | tail -8
    status=1
fi

# The bad input: the twice sum of the division takes OUT_PITCH once
sed 's/assign distance_twice = distance_shift + {pitch\[18:0\], 1.b0};/assign distance_twice = distance_shift + pitch;/' \
    "$SOURCE" > "$WORK/mutant.sv"
if cmp -s "$SOURCE" "$WORK/mutant.sv"; then
    echo "sched equiv: FAILED, the mutant's line is not in $SOURCE"
    status=1
elif prove mutant "$WORK/mutant.sv"; then
    echo "sched equiv: FAILED, the mutant was proven equal"
    status=1
else
    echo "sched equiv: the mutant is not proven equal, as expected"
fi
exit $status
